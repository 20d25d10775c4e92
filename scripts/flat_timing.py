#!/usr/bin/env python3
"""Runs scripts/flat_timing.tcl in sta for every mode and corner, and sums up its figures."""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "func_fresh", "shift", "shift_fresh"]
CORNERS = ["slow", "fast"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default="build/cmc_top/6_final.v")
    parser.add_argument("--corr-netlist", default="build/cmc_corr/6_final.v")
    parser.add_argument("--top-spef", default="build/cmc_top/6_final_{corner}.spef",
                        help="{corner} stands for slow or fast; 'none' times the level without parasitics and fails")
    parser.add_argument("--corr-spef", default="build/cmc_corr/6_final_{corner}.spef")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--out", type=Path, default=ROOT / "build/flat_timing")
    parser.add_argument("--cell-liberty", choices=("platform", "kit"), default="platform",
                        help="the flow platform's copy that sign-off reads, or the kit's own")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at a time, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    def session(mode, corner):
        log = args.out / f"{mode}_{corner}.log"
        environment = dict(os.environ, MODE=mode, CORNER=corner, TOP_NETLIST=args.top_netlist,
                           CORR_NETLIST=args.corr_netlist, TOP_SPEF=args.top_spef.format(corner=corner),
                           CORR_SPEF=args.corr_spef.format(corner=corner), CELL_LIBERTY=args.cell_liberty)
        command = ["timeout", str(args.timeout), "sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/flat_timing.tcl"]
        with log.open("w") as output:
            code = subprocess.run(command, cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
        lines = log.read_text().splitlines()
        figures = [line.split(maxsplit=3)[3] for line in lines if line.startswith("FIGURE ")]
        misses = [line[5:] for line in lines if line.startswith("FAIL ")]
        verdict = "PASS" if code == 0 and figures and not misses else "FAIL"
        return mode, corner, code, verdict, figures, misses, log

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda pair: session(*pair), [(mode, corner) for mode in args.modes for corner in args.corners]))

    failed = 0
    for mode, corner, code, verdict, figures, misses, log in results:
        print(f"{mode:12s} {corner:5s} {verdict}  ({log.relative_to(ROOT) if log.is_relative_to(ROOT) else log})")
        for figure in figures:
            print(f"    {figure}")
        for miss in misses:
            print(f"    miss: {miss}")
        if verdict != "PASS":
            failed += 1
            if not misses:
                print(f"    miss: sta ended with exit code {code} and {len(figures)} figures")
    print(f"flat timing: {'FAIL' if failed else 'PASS'}, {len(results) - failed} of {len(results)} sessions pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
