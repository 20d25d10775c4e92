#!/usr/bin/env python3
"""Antenna check of a GDS with a stricter copy of the kit's antenna deck.

The kit's deck lets a gate pass when any diode sits on its net, even one that only
a higher metal joins, so nets into a hardened partition can pass unseen. The copy
made here counts no diode at all, so it reads ratios that the rule itself, with
its diodes, passes. Items with a ratio up to --allowed (220 against the rule's 200)
may stand, the margin that the sign-off command's closing notes for ihp-sg13g2 give
for this stricter copy. The kit's own deck, which sign-off's DRC runs, must still
be clean. Any other item fails the check.

    strict_antenna.py GDS TOPCELL --out DIR        run the deck, then judge
    strict_antenna.py --report DIR/antenna.lyrdb    judge an existing report
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.rdb as rdb


def strict_deck(kit_deck: Path) -> str:
    text = kit_deck.read_text()
    edits = [
        # no diode counts as present
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        # each metal ratio is taken without the diode's relief
        (r"\{ var =>", '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            sys.exit(f"strict_antenna: {kit_deck} has no '{pattern}'; the deck has changed")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{kit_deck.parent}'", text, flags=re.M)
    if count != 1:
        sys.exit(f"strict_antenna: {kit_deck} sets script_dir {count} times")
    return text


def judge(report: Path, allowed: float) -> int:
    if not report.is_file():
        sys.exit(f"strict_antenna: {report} is missing")
    database = rdb.ReportDatabase("")
    database.load(str(report))
    categories = list(database.each_category())
    if not any(category.name().startswith("Ant.b") for category in categories):
        sys.exit(f"strict_antenna: {report} has no Ant.b rule, so the deck did not run to its end")
    standing = 0
    failing = 0
    for category in categories:
        for item in database.each_item_per_category(category.rdb_id()):
            ratios = [value.float() for value in item.each_value() if value.is_float()]
            # The largest stored figure is the cumulative ratio, which contains all the others
            worst = max(ratios, default=float("inf"))
            ratio_rule = re.match(r"Ant\.[bdef]_", category.name()) is not None
            if ratio_rule and worst <= allowed:
                standing += 1
            else:
                failing += 1
                print(f"strict_antenna: {category.name()} ratio {worst:.1f} over {allowed:.0f}")
    print(f"strict_antenna: {database.num_items()} items, {standing} with a ratio up to {allowed:.0f}, "
          f"{failing} failing")
    return 1 if failing else 0


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds", nargs="?", type=Path)
    parser.add_argument("topcell", nargs="?")
    parser.add_argument("--out", type=Path, default=Path("build/strict_antenna"))
    parser.add_argument("--report", type=Path, help="judge this report without running the deck")
    parser.add_argument("--allowed", type=float, default=220.0)
    parser.add_argument("--timeout", type=int, default=3 * 3600)
    arguments = parser.parse_args()

    if arguments.report:
        return judge(arguments.report, arguments.allowed)
    if arguments.gds is None or arguments.topcell is None:
        parser.error("give a GDS and its top cell, or --report")
    if not arguments.gds.is_file():
        sys.exit(f"strict_antenna: {arguments.gds} is missing")

    kit_deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    arguments.out.mkdir(parents=True, exist_ok=True)
    deck = arguments.out / "strict_antenna.drc"
    deck.write_text(strict_deck(kit_deck))
    report = arguments.out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={arguments.gds.resolve()}",
               "-rd", f"topcell={arguments.topcell}", "-rd", f"report={report.resolve()}"]
    with open(arguments.out / "klayout.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    if result.returncode != 0:
        sys.exit(f"strict_antenna: klayout stopped with {result.returncode}, see {arguments.out}/klayout.log")
    return judge(report, arguments.allowed)


if __name__ == "__main__":
    sys.exit(main())
