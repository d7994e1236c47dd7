#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_tree.py: the patched copy of the design for release 1.2
# -----------------------------------------------------------------------------
# Release 1.2 changes the RTL, the bench, the reference model and the test
# generator by patches in eco/, so that the files of release 1.1 stay as
# they are. This script lays a copy of those files in one folder, applies
# every patch with patch -p1, generates the test cases there with the
# patched model, and writes a design.json whose paths name the copy. It
# fails on a patch that does not apply cleanly, and on a copy whose bench
# does not read its cases from the copy.
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["rtl", "tb", "model", "tests/gen_cases.py", "design.json"]
CASE_PREFIX = '"tests/cases/'


def fail(message):
    print(f"eco_tree: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project")
    parser.add_argument("patches", nargs="+", help="patches for patch -p1, applied in this order")
    args = parser.parse_args()

    out = Path(args.out)
    if out.is_absolute():
        fail("--out must be relative to the project's root, since design.json names files from there")
    target = ROOT / out
    if target.exists():
        shutil.rmtree(target)
    for name in COPIED:
        source = ROOT / name
        destination = target / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, destination, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        else:
            shutil.copy2(source, destination)

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-",
                                 "-d", str(target), "-i", str(ROOT / patch)],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            fail(f"{patch} does not apply")
        if "offset" in result.stdout or "fuzz" in result.stdout:
            fail(f"{patch} applies only with offset or fuzz; renew it against the files of release 1.1")

    # The bench reads its cases by a path from the project's root.
    bench = target / "tb" / "hop_estimator_tb.sv"
    text = bench.read_text()
    if text.count(CASE_PREFIX) < 1:
        fail(f"the bench holds no {CASE_PREFIX} path to redirect")
    bench.write_text(text.replace(CASE_PREFIX, f'"{out.as_posix()}/tests/cases/'))

    result = subprocess.run([sys.executable, str(target / "tests" / "gen_cases.py")],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        fail("the patched test generator failed")

    design = json.loads((ROOT / "design.json").read_text())
    prefix = out.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
    design["model"] = prefix + design["model"]
    for name in design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["model"]]:
        if not (ROOT / name).exists():
            fail(f"{name} is missing from the copy")
    with open(target / "design.json", "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")
    print(f"eco_tree: {len(args.patches)} patches applied in {out}")


if __name__ == "__main__":
    main()
