#!/usr/bin/env python3
# Placed cells of the whole cluster

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Physical-only cells, which sign-off leaves out of its placed-cell count
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def say(text):
    print(f"cluster-cells: {text}", flush=True)


def stop(text):
    say(f"FAILED: {text}")
    sys.exit(1)


def cell_kind(master):
    if master.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "registers"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("BUF", "INV", "HB")):
        return "buffers and inverters"
    if master.startswith("TIE"):
        return "ties"
    return "logic"


def read_components(path):
    """Masters of every component in a DEF, with the count that it declares."""
    if not path.is_file():
        stop(f"no DEF {path}")
    masters = []
    declared = None
    inside = False
    with path.open() as lines:
        for line in lines:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    stop(f"{path}: cannot read the component line '{line.strip()}'")
                masters.append(match[2])
    if declared is None:
        stop(f"{path}: no COMPONENTS section")
    if len(masters) != declared:
        stop(f"{path}: COMPONENTS declares {declared} and lists {len(masters)}")
    return masters


def count_level(path, macro=None):
    masters = read_components(path)
    kinds = Counter()
    macros = 0
    for master in masters:
        if master == macro:
            macros += 1
        elif not PHYSICAL.match(master):
            kinds[cell_kind(master)] += 1
    say(f"{path}: {len(masters)} components, {sum(kinds.values())} placed cells")
    return kinds, macros


def main():
    parser = argparse.ArgumentParser(description="Count the placed cells of the tile, the top and the whole cluster.")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-module", default="dae_tile")
    parser.add_argument("--tiles", type=int, default=8, help="tile instances that the top must hold")
    parser.add_argument("--planned", type=int, required=True, help="the planned cell count of the whole cluster")
    arguments = parser.parse_args()

    tile, _ = count_level(Path(arguments.tile_def))
    top, instances = count_level(Path(arguments.top_def), arguments.tile_module)
    if instances != arguments.tiles:
        stop(f"the top holds {instances} instances of {arguments.tile_module}, not {arguments.tiles}")

    # table of kinds
    kinds = ["registers", "clock gates", "logic", "buffers and inverters", "ties"]
    print(f"{'cells':24s} {'tile':>8s} {'top':>8s} {'cluster':>9s}")
    for kind in kinds:
        print(f"{kind:24s} {tile[kind]:8d} {top[kind]:8d} {instances * tile[kind] + top[kind]:9d}")
    tile_total = sum(tile.values())
    top_total = sum(top.values())
    whole = instances * tile_total + top_total
    print(f"{'placed':24s} {tile_total:8d} {top_total:8d} {whole:9d}")
    say(f"{instances} x {tile_total} + {top_total} = {whole} placed cells, "
        f"{100.0 * whole / arguments.planned:.1f}% of the {arguments.planned} planned")


if __name__ == "__main__":
    main()
