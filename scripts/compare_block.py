#!/usr/bin/env python3
# Compare a block's build with a reference build

import argparse
import filecmp
import sys
from pathlib import Path

import klayout.db as db


def say(text):
    print(f"compare-block: {text}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--block", required=True)
parser.add_argument("--reference", required=True, help="build folder of the reference")
parser.add_argument("--build", required=True, help="build folder to compare")
args = parser.parse_args()

reference = Path(args.reference)
build = Path(args.build)
block = args.block
differences = 0

# Compare the netlists, the layout database and the views byte for byte
files = [f"synth/{block}.v", "5_final.v", "5_final.def", "5_final.lef", "5_final.spef",
         f"views/{block}_slow.lib", f"views/{block}_typical.lib", f"views/{block}_fast.lib"]
for name in files:
    old = reference / name
    new = build / name
    if not old.is_file() or not new.is_file():
        say(f"FAILED: {name} is missing in {old if not old.is_file() else new}")
        differences += 1
    elif filecmp.cmp(old, new, shallow=False):
        say(f"{name}: identical")
    else:
        say(f"{name}: DIFFERS")
        differences += 1

# Compare the GDS by its cells and shapes, since its header holds the date
old_gds = reference / "5_final.gds"
new_gds = build / "5_final.gds"
if not old_gds.is_file() or not new_gds.is_file():
    say("FAILED: 5_final.gds is missing")
    differences += 1
else:
    old_layout = db.Layout()
    old_layout.read(str(old_gds))
    new_layout = db.Layout()
    new_layout.read(str(new_gds))
    if db.LayoutDiff().compare(old_layout, new_layout, db.LayoutDiff.Silent):
        say(f"5_final.gds: same geometry ({new_layout.cells()} cells)")
    else:
        say("5_final.gds: geometry DIFFERS")
        differences += 1

if differences:
    say(f"FAILED: {differences} of {len(files) + 1} views differ from {reference}")
    sys.exit(1)
say(f"{block} in {build} equals {reference} in all {len(files) + 1} views")
