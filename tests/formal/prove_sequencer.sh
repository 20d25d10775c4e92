#!/bin/sh
# Proof of top mutant 104, from the project's root: tests/formal/prove_sequencer.sh
set -e
cd "$(dirname "$0")"
mkdir -p ../../build/formal
python3 sequencer_mutant.py early ../../build/formal/solver_sequencer_mutant_early.sv
python3 sequencer_mutant.py idle ../../build/formal/solver_sequencer_mutant_idle.sv
exec sby -f -j 1 --sequential --prefix ../../build/formal/sequencer_valid sequencer_valid.sby "$@"
