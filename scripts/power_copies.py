#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_copies.py: partition power with each copy's activity
# -----------------------------------------------------------------------------
"""Write a design description for each partition copy, or sum their power.

The sign-off power check simulates the partition at the instance that the
design description names (correlator_0). With --write-designs, one
description a copy is written, each naming its own instance. With
--summary, the power of each copy's sign-off run is read and compared with
the partition's own run, which must equal copy 0's.
"""

import argparse
import json
import sys
from pathlib import Path

COPIES = 4
TOLERANCE_MW = 0.001


def write_designs(design, folder):
    source = json.loads(Path(design).read_text())
    instance = source["bench"]["instance"]
    if not instance.endswith("correlator_0"):
        sys.exit(f"power_copies: {design} names {instance}, not correlator_0")
    folder.mkdir(parents=True, exist_ok=True)
    for copy in range(COPIES):
        described = json.loads(json.dumps(source))
        described["bench"]["instance"] = instance[:-1] + str(copy)
        path = folder / f"correlator_copy{copy}.json"
        path.write_text(json.dumps(described, indent=2) + "\n")
        print(f"wrote {path}")


def power_of(report_path):
    if not report_path.is_file():
        sys.exit(f"power_copies: {report_path} is missing")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"power_copies: {report_path} has no power_mw figure")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        sys.exit(f"power_copies: the power check of {report_path} did not pass ({status})")
    return float(figures["power_mw"])


def summary(signoff_dir, output):
    partition = power_of(signoff_dir / "correlator" / "report.json")
    copies = [power_of(signoff_dir / f"correlator_copy{copy}" / "report.json") for copy in range(COPIES)]
    lines = [
        "Partition power with each copy's workload activity, mW",
        "",
        f"{'instance':<16}{'power':>10}",
    ]
    for copy, value in enumerate(copies):
        lines.append(f"{'correlator_' + str(copy):<16}{value:>10.3f}")
    lines += [
        f"{'sum of copies':<16}{sum(copies):>10.3f}",
        f"{'4 x correlator_0':<16}{4 * partition:>10.3f}",
        f"{'sign-off run':<16}{partition:>10.3f}",
    ]
    text = "\n".join(lines) + "\n"
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(text, end="")
    if abs(copies[0] - partition) > TOLERANCE_MW:
        sys.exit(f"power_copies: copy 0 gives {copies[0]:.3f} mW and the partition's run {partition:.3f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="designs/correlator.json")
    parser.add_argument("--write-designs", type=Path)
    parser.add_argument("--summary", type=Path, help="folder holding the sign-off runs")
    parser.add_argument("--out", type=Path, default=Path("build/power/copies.txt"))
    arguments = parser.parse_args()
    if arguments.write_designs:
        write_designs(arguments.design, arguments.write_designs)
    if arguments.summary:
        summary(arguments.summary, arguments.out)
    if not arguments.write_designs and not arguments.summary:
        parser.error("give --write-designs or --summary")


if __name__ == "__main__":
    main()
