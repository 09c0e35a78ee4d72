#!/usr/bin/env python3
# Power by unit from sign-off's instance table

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = ("Y", "Q", "QN", "CON", "SN", "GCLK")
FANIN_DEPTH = 6


def bare(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def read_netlist(path):
    """Driver of each net, and the input nets of each instance."""
    drivers = {}
    inputs = {}
    text = path.read_text()
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, instance, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instance = instance.lstrip("\\")
        inputs[instance] = []
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            if pin in OUTPUT_PINS:
                drivers[net.strip()] = instance
            else:
                inputs[instance].append(net.strip())
    return drivers, inputs


def fanin_sources(instance, drivers, inputs, depth=0, seen=None):
    """Registers and ports that reach an instance through at most FANIN_DEPTH cells."""
    seen = set() if seen is None else seen
    found = set()
    for net in inputs.get(instance, []):
        driver = drivers.get(net)
        if driver is None:
            found.add("port " + bare(net))
        elif driver not in seen:
            seen.add(driver)
            if "$_" in driver:
                found.add(bare(driver.split("$_", 1)[0]))
            elif depth < FANIN_DEPTH:
                found |= fanin_sources(driver, drivers, inputs, depth + 1, seen)
    return found


def group_of(instance, cell, netlist):
    """Name the unit that a cell belongs to."""
    if instance.startswith(("clkbuf", "clkload")):
        return "clock tree"
    if cell.startswith("ICG"):
        path = instance.rsplit(".", 2)[0] if instance.count(".") >= 2 else instance
        return "clock gates " + bare(path)
    if "$_" in instance:
        return "registers " + bare(instance.split("$_", 1)[0])
    if netlist:
        sources = fanin_sources(instance, *netlist)
        if len(sources) == 1:
            return "logic fed by " + sources.pop()
        return "logic, mixed"
    return "logic"


def load(path, prefix, netlist):
    units = defaultdict(lambda: [0.0, 0])
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            instance = row["instance"]
            if prefix:
                if not instance.startswith(prefix):
                    continue
                instance = instance[len(prefix):]
            total = float(row["total_w"])
            if total == 0.0:
                continue
            unit = group_of(instance, row["cell"], netlist)
            units[unit][0] += total * 1e3
            units[unit][1] += 1
    return units


def main():
    parser = argparse.ArgumentParser(description="Sum sign-off's instance power by unit, for one or two runs.")
    parser.add_argument("tables", nargs="+", type=Path, help="power/instances.tsv of one run, or of two to compare")
    parser.add_argument("--prefix", default="", help="keep instances under this path, and strip it")
    parser.add_argument("--netlist", type=Path, help="final netlist, to name flat logic after the register that feeds it")
    parser.add_argument("--top", type=int, default=40, help="rows to print")
    arguments = parser.parse_args()

    if len(arguments.tables) > 2:
        sys.exit("power-units: give one or two tables")
    netlist = read_netlist(arguments.netlist) if arguments.netlist else None
    runs = [load(path, arguments.prefix, netlist) for path in arguments.tables]
    if not runs[0]:
        sys.exit(f"power-units: no powered instances in {arguments.tables[0]}")

    # largest units first, by the larger of the two runs
    names = sorted(set().union(*runs), key=lambda unit: -max(run[unit][0] for run in runs if unit in run))
    totals = [sum(value for value, _ in run.values()) for run in runs]
    header = ["unit", "cells"] + [f"mW ({path.parent.parent.name})" for path in arguments.tables]
    if len(runs) == 2:
        header.append("ratio")
    print("\t".join(header))
    for unit in names[:arguments.top]:
        values = [run[unit][0] if unit in run else 0.0 for run in runs]
        row = [unit, str(max(run[unit][1] for run in runs if unit in run))] + [f"{value:.4f}" for value in values]
        if len(runs) == 2:
            row.append(f"{values[1] / values[0]:.2f}" if values[0] > 0 else "-")
        print("\t".join(row))
    row = ["total", ""] + [f"{total:.4f}" for total in totals]
    if len(runs) == 2:
        row.append(f"{totals[1] / totals[0]:.3f}")
    print("\t".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
