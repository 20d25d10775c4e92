#!/usr/bin/env python3
"""Runs the top bench's reset runs under the crossing checker (tb/cmc_top_crossing_tb.sv)."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

from four_state_sim import SRAMS, rtl_files
from scan_shift_sim import KIT

ROOT = Path(__file__).resolve().parent.parent
DESIGN = json.loads((ROOT / "designs/cmc_top.json").read_text())
RUNS = ["ring_reset", "core_reset", "reset_cross"]
SUMMARY = re.compile(r"CROSSING (\d+) changes read by ring_clk logic, (\d+) read by clk logic, (\d+) errors")


def fail(text):
    print(f"crossing: FAIL, {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--replace", nargs="*", type=Path, default=[], help="RTL files that stand in for those of the same name")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    bench = DESIGN["bench"]
    plusargs = {}
    for entry in bench["plusargs"]:
        name = re.search(r"\+test=(\w+)", entry).group(1)
        plusargs[name] = entry.split()
    missing_runs = [name for name in RUNS if name not in plusargs]
    if missing_runs:
        fail(f"no run {missing_runs} in the bench's list")
    period = DESIGN["clocks"][0]["period_ns"]

    srams = [KIT / f"sg13g2_sram/verilog/{name}.v" for name in SRAMS]
    srams.append(KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    cells = [KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
    sources = [*cells, *srams, *rtl_files(args.replace), *(ROOT / name for name in bench["files"]),
               ROOT / "tb/cmc_top_crossing_tb.sv"]
    missing = [str(path) for path in sources if not Path(path).is_file()]
    if missing:
        fail(f"missing {missing}")

    with tempfile.TemporaryDirectory(prefix="crossing_") as scratch:
        folder = Path(scratch)
        build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                 "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "cmc_top_crossing_tb", "-o", "bench",
                 "--Mdir", str(folder / "obj"), "-j", str(args.jobs), f"-I{ROOT}", f"-I{ROOT / 'tb'}",
                 f"-I{ROOT / 'rtl'}", *map(str, sources)]
        try:
            run = subprocess.run(build, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"verilator took over {args.timeout} s")
        if run.returncode != 0:
            fail("verilator stopped\n" + (run.stdout + run.stderr)[-3000:])

        failures = []
        for name in RUNS:
            command = [str(folder / "obj/bench"), *plusargs[name], f"+period_ns={period}"]
            try:
                run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                failures.append(f"{name}: over {args.timeout} s")
                continue
            lines = run.stdout.splitlines()
            errors = [line for line in lines if line.startswith("CROSSING ERROR")]
            summary = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
            bench_pass = "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
            print(f"{name}: exit {run.returncode}, {'BENCH PASS' if bench_pass else 'bench failed'}, "
                  f"{summary[0].group(0) if summary else 'no crossing summary'}")
            for line in errors[:5]:
                print(f"    {line}")
            if run.returncode != 0 or not bench_pass:
                failures.append(f"{name}: the bench did not pass")
            if not summary:
                failures.append(f"{name}: no crossing summary")
            elif int(summary[0].group(3)) or errors:
                failures.append(f"{name}: {summary[0].group(3)} crossing errors")
            elif int(summary[0].group(1)) == 0 or int(summary[0].group(2)) == 0:
                failures.append(f"{name}: no change seen at the crossing's outputs")

    if failures:
        fail("; ".join(failures))
    print("crossing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
