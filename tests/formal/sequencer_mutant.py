#!/usr/bin/env python3
"""Writes solver_sequencer_mutant, a copy of the sequencer with one change to valid."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SOURCE = os.path.join(HERE, "..", "..", "rtl", "solver_sequencer.sv")

# Last write of the running equations, where valid is set once the write completes
SET_VALID = """              if (engine_index == 4'd14) begin
                valid[current] <= 1'b1;
                state <= NEUTRAL_CHECK;
              end"""
SET_VALID_REMOVED = """              if (engine_index == 4'd14) begin
                state <= NEUTRAL_CHECK;
              end"""
CASE_END = """        default: begin
          state <= IDLE;
        end
      endcase"""

# early: valid no longer waits for the completed write (top mutant 104 of sign-off).
# idle: valid is set for the waiting input while the sequencer is idle, so the next
# start of that input takes the wrong mu and the proof must fail.
CHANGES = {
    "early": ("state == UPDATE_WRITE && step[0] && engine_index == 4'd14", "current"),
    "idle": ("state == IDLE && !start", "input_number"),
}


def mutate(text, variant):
    for pattern in ("module solver_sequencer (", SET_VALID, CASE_END):
        if text.count(pattern) != 1:
            sys.exit(f"sequencer_mutant.py: expected one match of {pattern.splitlines()[0].strip()!r}")
    text = text.replace("module solver_sequencer (", "module solver_sequencer_mutant (")
    text = text.replace(SET_VALID, SET_VALID_REMOVED)
    condition, index = CHANGES[variant]
    extra = (f"{CASE_END}\n"
             f"      if ({condition}) begin\n"
             f"        valid[{index}] <= 1'b1;\n"
             f"      end")
    return text.replace(CASE_END, extra)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("variant", choices=sorted(CHANGES))
    parser.add_argument("output")
    args = parser.parse_args()
    with open(SOURCE) as handle:
        text = handle.read()
    with open(args.output, "w") as handle:
        handle.write(f"// Written by tests/formal/sequencer_mutant.py ({args.variant}) from rtl/solver_sequencer.sv\n")
        handle.write(mutate(text, args.variant))


if __name__ == "__main__":
    main()
