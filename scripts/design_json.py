#!/usr/bin/env python3
# Design descriptions for sign-off

import json
import pathlib
import re
import sys

root = pathlib.Path(__file__).resolve().parent.parent


def file_list(path):
    lines = (root / path).read_text().splitlines()
    return [line.split("#")[0].split("//")[0].strip() for line in lines if line.split("#")[0].split("//")[0].strip()]


def period_ns(sdc, variable):
    """The first 'set VARIABLE PS' of a constraint file, in ns"""
    text = (root / sdc).read_text()
    found = re.search(rf"^set {variable} (\d+)\s*$", text, re.MULTILINE)
    if found is None:
        sys.exit(f"{sdc}: no 'set {variable}' line")
    return int(found.group(1)) / 1000


# read the clock periods from each level's constraints
tile_sdc = "constraints/dae_tile/dae_tile.sdc"
cluster_sdc = "constraints/graph_cluster/graph_cluster.sdc"
tile_clk_ns = period_ns(tile_sdc, "clk_period")
cluster_clk_ns = period_ns(cluster_sdc, "clk_period")
cluster_ring_ns = period_ns(cluster_sdc, "ring_period")

# read the file lists
tile_files = file_list("rtl/dae_tile.f")
cluster_files = file_list("rtl/graph_cluster.f")
bench_files = file_list("tb/bench.f") + file_list("tb/gate_checks.f")
bench_runs = [line for line in file_list("tb/runs.f")]
rest_of_rtl = [path for path in cluster_files if path not in tile_files]

common = {
    "inc": [],
    "spec": "doc/interface.rst",
    "model": "model/graph_model_pkg.sv",
    "macros": [],
    "platform": "asap7",
    "lineage": {"kind": "own", "documents": []},
}

# the cluster, with the tile as a hardened partition
cluster = {
    "top": "graph_cluster",
    "files": cluster_files,
    "clocks": [
        {"port": "clk", "period_ns": cluster_clk_ns, "target_ns": cluster_clk_ns},
        {"port": "ring_clk", "period_ns": cluster_ring_ns, "target_ns": cluster_ring_ns},
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": False}],
    "bench": {"top": "graph_cluster_tb", "files": bench_files, "inc": [], "data": [],
              "seconds": 40, "plusargs": bench_runs},
    "flow": {"config": "flow/graph_cluster/config.mk",
             "sdc": [cluster_sdc]},
    "goal": {"figure": "bench_edge_updates_per_kcycle", "claimed": None},
    **common,
    "macros": ["dae_tile"],
}

# The tile is tested where it stands in the cluster.
tile = {
    "top": "dae_tile",
    "files": tile_files,
    "clocks": [{"port": "clk", "period_ns": tile_clk_ns, "target_ns": tile_clk_ns}],
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "bench": {"top": "graph_cluster_tb", "files": rest_of_rtl + bench_files, "inc": [], "data": [],
              "seconds": 40, "instance": "dut.u_tile0", "plusargs": bench_runs},
    "flow": {"config": "flow/dae_tile/config.mk",
             "sdc": [tile_sdc]},
    "goal": {"figure": "cells", "claimed": None},
    **common,
}

# write or compare
check = "--check" in sys.argv
stale = 0
for name, design in (("graph_cluster", cluster), ("dae_tile", tile)):
    path = root / "designs" / f"{name}.json"
    text = json.dumps(design, indent=2) + "\n"
    if check:
        if not path.exists() or path.read_text() != text:
            print(f"designs/{name}.json is out of date: run scripts/design_json.py")
            stale += 1
        else:
            print(f"designs/{name}.json is up to date")
    else:
        path.parent.mkdir(exist_ok=True)
        path.write_text(text)
        print(f"wrote designs/{name}.json")
sys.exit(1 if stale else 0)
