#!/usr/bin/env python3
"""Copy the design and bench named in design.json, apply one or more patches
to the copy in order, and write the copy's design.json with the copied paths.
--clock PORT=NS sets a clock's period and target in the copy's design.json
(the 90 MHz grade's description)."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("patches", nargs="+", metavar="patch")
parser.add_argument("dest")
parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS")
args = parser.parse_args()

design = json.loads(pathlib.Path("design.json").read_text())
dest = pathlib.Path(args.dest)
if dest.exists():
    shutil.rmtree(dest)
dest.mkdir(parents=True)

# files of the design, the bench and its data
files = design["files"] + design["bench"]["files"] + design["bench"].get("data", [])
for name in files:
    target = dest / name
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(name, target)

patched = []
for patch in args.patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(dest),
                             "-i", str(pathlib.Path(patch).resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        sys.exit(f"eco source: {patch} does not apply to the copy")
    # A patched file that design.json does not list would be left out of every check.
    names = [line.split(maxsplit=2)[2] for line in result.stdout.splitlines() if line.startswith("patching file")]
    unlisted = [name for name in names if name not in files]
    if unlisted:
        sys.exit(f"eco source: {patch} changes files that design.json does not list: {', '.join(unlisted)}")
    patched += [name for name in names if name not in patched]

# The sign-off command reads the paths of design.json from the project's root.
def moved(name):
    return str(dest / name)

design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [moved(name) for name in design["bench"].get("data", [])]
if design.get("model"):
    design["model"] = moved(design["model"])
for setting in args.clock:
    port, _, period = setting.partition("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1 or not period:
        sys.exit(f"eco source: --clock {setting} names no single clock of design.json")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
(dest / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"eco source: {len(files)} files copied to {dest}, {len(patched)} patched")
