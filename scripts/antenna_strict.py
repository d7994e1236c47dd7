#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# antenna_strict.py: the kit's antenna deck on the top's GDS, diodes not counted
# -----------------------------------------------------------------------------
"""Runs a stricter copy of the kit's antenna deck on the top's merged GDS,
and fails on any item that it reports.

The kit's deck judges a net against the larger limit "with protection diode"
wherever any diffusion of more than 0.16 um2 lies on it, a driver that only
a higher metal joins included. The copy drops that flag, and sets a net's
ratios to zero only where a diode of more than 0.16 um2 (the deck's diode
layer) stands on it; every other net is judged against the limit without a
diode. A long top wire that ends on a partition gate then shows unless a
diode guards it. The sign-off command's own antenna check is not this one:
it judges the routed database.

The changed deck is a run-time copy in a temporary folder; the kit's file is
read, never changed. --judge reads a finished report only, so that the
judgement can be tried on a report with items in it.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
TIMEOUT_S = 5400

# The edits of the kit's deck: the flag "with protection diode" is always 0,
# and the diode layer is passed into each ratio's evaluation, where it sets
# the ratio to zero (strict_deck). script_dir points at the kit's folder, so
# that the copy finds the kit's rule values.
EDITS = (
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
)


def strict_deck(work):
    text = DECK.read_text()
    for old, new in EDITS:
        if old not in text:
            sys.exit(f"antenna_strict: the kit's deck no longer holds '{old}'; NOT RUN")
        text = text.replace(old, new)
    # Each ratio counts only where no diode larger than 0.16 um2 stands.
    count = len(re.findall(r"area\(#\{var\}\)", text))
    if count == 0:
        sys.exit("antenna_strict: the kit's deck has no per-layer ratio to change; NOT RUN")
    text = text.replace("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})")
    text = re.sub(r"^ *script_dir = .*$", f"  script_dir = '{DECK.parent}'", text, flags=re.M)
    path = Path(work) / "antenna_strict.drc"
    path.write_text(text)
    return path


def judge(report):
    path = Path(report)
    if not path.is_file():
        print(f"ANTENNA STRICT FAIL: no report {path}")
        return 1
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        print(f"ANTENNA STRICT FAIL: unreadable report {path}: {error}")
        return 1
    declared = root.find("categories")
    categories = [] if declared is None else [element.findtext("name") for element in declared.iter("category")]
    if not categories:
        print(f"ANTENNA STRICT FAIL: {path} names no rule, so the deck did not run its rules")
        return 1
    counts = {}
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        counts[name] = counts.get(name, 0) + 1
    total = sum(counts.values())
    print(f"antenna strict: {len(categories)} rules, {total} items")
    for name, count in sorted(counts.items()):
        print(f"  {name}: {count}")
    print(f"ANTENNA STRICT {'PASS' if total == 0 else 'FAIL'}")
    return 0 if total == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", help="the top's GDS, partitions merged")
    parser.add_argument("--top", default="hop_estimator", help="top cell")
    parser.add_argument("--report", required=True, help="report database written by the deck")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--judge", action="store_true", help="judge an existing report only")
    parser.add_argument("--run-only", action="store_true", help="write the report without judging it")
    arguments = parser.parse_args()

    if not arguments.judge:
        if not arguments.gds or not Path(arguments.gds).is_file():
            print(f"ANTENNA STRICT FAIL: no GDS {arguments.gds}")
            sys.exit(1)
        # The deck opens a relative report path from the GDS's folder, and
        # klayout still ends with 0 when it cannot write there.
        gds = Path(arguments.gds).resolve()
        report = Path(arguments.report).resolve()
        report.parent.mkdir(parents=True, exist_ok=True)
        report.unlink(missing_ok=True)
        with tempfile.TemporaryDirectory(prefix="antenna_strict_") as work:
            deck = strict_deck(work)
            command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}",
                       "-rd", f"topcell={arguments.top}", "-rd", f"report={report}",
                       "-rd", f"threads={arguments.threads}"]
            print("antenna strict: " + " ".join(command), flush=True)
            try:
                result = subprocess.run(command, timeout=TIMEOUT_S)
            except subprocess.TimeoutExpired:
                print(f"ANTENNA STRICT FAIL: the deck did not end within {TIMEOUT_S} s")
                sys.exit(1)
            if result.returncode != 0:
                print(f"ANTENNA STRICT FAIL: klayout ended with {result.returncode}")
                sys.exit(1)
            if not report.is_file():
                print(f"ANTENNA STRICT FAIL: klayout ended without writing {report}")
                sys.exit(1)
        if arguments.run_only:
            print(f"antenna strict: report written to {arguments.report}, to be judged with --judge")
            sys.exit(0)
    sys.exit(judge(arguments.report))


if __name__ == "__main__":
    main()
