#!/usr/bin/env python3
# Activity files of the power runs

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
WINDOW = re.compile(r"activity is counted from (\S+) to (\S+) ns")
SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)")


def say(text):
    print(f"activity: {text}", flush=True)


def stop(text):
    say(f"FAILED: {text}")
    sys.exit(1)


def read_power_run(folder):
    """The bench run and counted window of one sign-off power run."""
    path = Path(folder) / "report.json"
    if not path.is_file():
        stop(f"no {path}; make power-ratio writes it")
    check = json.loads(path.read_text()).get("checks", {}).get("power")
    if check is None or check.get("status") != "pass":
        stop(f"{path}: the power check did not pass")
    run = None
    for item in check.get("items", []):
        match = re.search(r"on the run (.+?), mode ", item.get("text", ""))
        if item.get("name") == "total" and match:
            run = match[1]
    window = None
    for note in check.get("notes", []):
        match = WINDOW.search(note)
        if match:
            window = (float(match[1]), float(match[2]))
    if run is None or window is None:
        stop(f"{path} names no bench run or counted window")
    return run, window


def same_vt_copy(source, target):
    """Copy a netlist with every cell on its RVT name, since the kit's models hold RVT cells alone."""
    text = Path(source).read_text()
    Path(target).write_text(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text))
    return set(MODULE.findall(text))


def plain(name):
    """A netlist or SAIF name without its escapes."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def instance_name(name):
    """An instance name as OpenROAD's SAIF reader finds it, which takes no escapes in instance names."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$\[\].]*", name):
        return name
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_netlist(path, modules):
    """Add each module of a netlist with its instances and their pin connections."""
    text = re.sub(r"//.*", "", Path(path).read_text())
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
        instances = []
        for statement in match[2].split(";"):
            head = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not head or head[1] in ("input", "output", "inout", "wire", "assign", "reg"):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^(){}]*)\)", head[3])}
            instances.append((head[1], plain(head[2]), pins))
        modules[match[1]] = instances


def read_saif(path):
    """The header lines and the instance tree of a SAIF file, with each instance's net lines."""
    header = []
    root = {"name": None, "nets": [], "children": []}
    stack = [root]
    with Path(path).open() as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                node = {"name": text.split(None, 1)[1], "nets": [], "children": []}
                stack[-1]["children"].append(node)
                stack.append(node)
            elif text == "(SAIFILE":
                continue
            elif text.startswith("(NET"):
                stack.append(stack[-1])
            elif text == ")" and len(stack) > 1:
                stack.pop()
            elif text == ")":
                continue
            elif SAIF_NET.match(text):
                stack[-1]["nets"].append(text)
            elif len(stack) == 1:
                header.append(text)
            else:
                stop(f"{path}: cannot read the line '{text}'")
    return header, root


def write_node(handle, node, module, modules, counts, depth=0):
    handle.write(f"{' ' * depth}(INSTANCE {node['name']}\n")
    activity = {}
    if node["nets"]:
        handle.write(f"{' ' * depth} (NET\n")
        for line in node["nets"]:
            name, rest = line[1:].split(" ", 1)
            activity[plain(name)] = rest[:-1]
            handle.write(f"{' ' * depth}  {line}\n")
        handle.write(f"{' ' * depth} )\n")
    children = {plain(child["name"]): child for child in node["children"]}

    # Each cell pin takes the activity of its net, since a run without
    # delays gives every pin of a net the same toggles.
    for master, name, pins in modules.get(module, []) if module else []:
        if master in modules:
            if name not in children:
                stop(f"the run wrote no activity for the instance {name} of {module}")
            write_node(handle, children.pop(name), master, modules, counts, depth + 1)
            continue
        lines = []
        for pin, net in sorted(pins.items()):
            if not net or re.fullmatch(r"\d+'[bB][01]", net):
                counts["constant"] += 1
                continue
            if plain(net) not in activity:
                counts["missing"] += 1
                counts.setdefault("first_missing", f"{name}/{pin} on {net}")
                continue
            lines.append(f"{' ' * depth}   ({pin} {activity[plain(net)]})\n")
            counts["pins"] += 1
        if lines:
            counts["cells"] += 1
            handle.write(f"{' ' * depth} (INSTANCE {instance_name(name)}\n{' ' * depth}  (NET\n")
            handle.writelines(lines)
            handle.write(f"{' ' * depth}  )\n{' ' * depth} )\n")
    for child in children.values():
        write_node(handle, child, None, modules, counts, depth + 1)
    handle.write(f"{' ' * depth})\n")


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    config = tomllib.loads(Path(arguments.config).read_text())
    design = json.loads(Path(config["design"]).read_text())
    bench = design["bench"]
    power_run = Path(arguments.power_dir) / arguments.level / arguments.run
    run, (start_ns, end_ns) = read_power_run(power_run)
    say(f"{arguments.level}: bench run {run}, window {start_ns:g} to {end_ns:g} ns from {power_run}")

    # the level's netlist and each block's, with the block's power run
    blocks = [macro["name"] for macro in config.get("macro", [])]
    if len(blocks) > 1:
        stop(f"{arguments.config} names {len(blocks)} blocks, and the read check takes one")
    given = dict(entry.split("=", 1) for entry in arguments.block)
    if set(given) != set(blocks):
        stop(f"{arguments.config} names the blocks {blocks or 'none'}, and netlists were given for {sorted(given) or 'none'}")
    netlists = [arguments.netlist] + [given[name] for name in blocks]

    # netlists in place of the RTL that they implement
    replaced = set()
    copies = []
    for netlist in netlists:
        if not Path(netlist).is_file():
            stop(f"no netlist {netlist}")
        copy = out / f"{Path(netlist).parent.name}.v"
        modules = same_vt_copy(netlist, copy)
        say(f"{netlist}: modules {', '.join(sorted(modules))}")
        replaced |= modules
        copies.append(str(copy))
    sources = []
    for source in design["files"] + bench["files"]:
        if not Path(source).is_file():
            stop(f"no source {source}")
        if set(MODULE.findall(Path(source).read_text())) & replaced:
            say(f"{source}: replaced by the netlist")
        elif source not in sources:
            sources.append(source)
    files = out / "files.f"
    files.write_text("\n".join(sources + copies) + "\n")

    # the run's plusargs as sign-off gives them, with the first clock's period
    plusargs = [word if word.startswith("+") else f"+{word}" for word in run.split()]
    plusargs.append(f"+period_ns={design['clocks'][0]['period_ns']:g}")
    (out / "plusargs").write_text(" ".join(plusargs) + "\n")

    # window in picoseconds, the longest half period of the first clock, and
    # the instance whose nets are written
    scope = [bench["top"]] + bench.get("instance", "dut").split(".")
    half_period_ps = math.ceil(design["clocks"][0]["period_ns"] * 500 - 1e-6)
    (out / "window").write_text(f"{round(start_ns * 1000)} {round(end_ns * 1000)} {half_period_ps}\n")
    (out / "scope").write_text(".".join(scope) + "\n")
    (out / "top").write_text(bench["top"] + "\n")
    say(f"{arguments.level}: {len(sources)} sources and {len(copies)} netlists in {files}, scope {'.'.join(scope)}")

    # what the read check needs: the power run's mode, parasitics and report
    mode_name = config.get("power", {}).get("mode", config["mode"][0]["name"])
    mode = next((mode for mode in config["mode"] if mode["name"] == mode_name), None)
    if mode is None or not mode.get("sdc"):
        stop(f"{arguments.config} has no constraints for the power mode {mode_name}")
    settings = {
        "ACTIVITY_TOP": design["top"],
        "ACTIVITY_NETLISTS": " ".join(netlists),
        "ACTIVITY_BLOCK": " ".join(blocks),
        "ACTIVITY_BLOCK_SPEF": " ".join(str(Path(arguments.power_dir) / name / arguments.run / "parasitics" / "SS.spef")
                                        for name in blocks),
        "ACTIVITY_SDC": mode["sdc"][0],
        "ACTIVITY_MODE": mode_name,
        "ACTIVITY_SPEF": str(power_run / "parasitics" / "SS.spef"),
        "ACTIVITY_SCOPE": "/".join(scope),
        "ACTIVITY_REPORT": str(power_run / "report.json"),
    }
    (out / "read.env").write_text("".join(f"{name}='{value}'\n" for name, value in settings.items()))
    return 0


def finish(arguments):
    words = Path(arguments.window).read_text().split()
    if len(words) != 3 or not all(word.isdigit() for word in words):
        stop(f"{arguments.window} should hold the window's start and end and a half period, in ps")
    start_ps, end_ps, half_period_ps = (int(word) for word in words)

    # The run must have reached the window's end with no error. The simulator
    # stops at its last event before the time-out, which the free-running
    # clock puts less than a half period before the window's end when the
    # period is not a whole nanosecond.
    status = Path(arguments.status)
    if not status.is_file():
        stop(f"no {status}: the simulation did not end")
    lines = status.read_text().split("\n")
    ended = lines[1].split() if len(lines) > 1 else []
    errors = lines[0].split()[1] if len(lines[0].split()) > 1 else "?"
    stopped_ps = int(ended[1]) if len(ended) == 2 and ended[0] == "timeout" and ended[1].isdigit() else None
    if stopped_ps is None or not end_ps - half_period_ps < stopped_ps <= end_ps or errors != "0":
        stop(f"the run ended with '{' '.join(ended)}' and {errors} errors, where it should stop within "
             f"{half_period_ps} ps before {end_ps} ps with none")
    if stopped_ps != end_ps:
        say(f"the run stopped at {stopped_ps} ps, its last event before the window's end at {end_ps} ps")
    end_ps = stopped_ps
    failures = [line for line in Path(arguments.log).read_text(errors="replace").splitlines()
                if re.search(r"BENCH FAIL|ERROR|Assertion failed", line)]
    if failures:
        stop(f"{arguments.log}: {failures[0]}")

    # the file must cover exactly the window, with every net known
    raw = Path(arguments.raw)
    if not raw.is_file() or raw.stat().st_size == 0:
        stop(f"no {raw}")
    header, root = read_saif(raw)
    duration = next((int(line.split()[1].rstrip(")")) for line in header if line.startswith("(DURATION")), None)
    if duration != end_ps - start_ps:
        stop(f"{raw} lasts {duration} ps, the window {end_ps - start_ps} ps")
    # A net that stays unknown over the whole window without a toggle is a
    # register that nothing wrote since the start, which a two-state run
    # would hold at 0 or 1. It carries no switching and is allowed.
    nets = toggles = held = 0
    unknown = []
    pending = [(root, "")]
    while pending:
        node, path = pending.pop()
        pending += [(child, f"{path}/{plain(child['name'])}") for child in node["children"]]
        for line in node["nets"]:
            match = SAIF_NET.match(line)
            nets += 1
            toggles += int(match[5])
            if int(match[4]) == duration and int(match[5]) == 0:
                held += 1
            elif int(match[4]) > 0:
                unknown.append(f"{path}/{plain(match[1])}")
    if nets == 0:
        stop(f"{raw} holds no net")
    say(f"{raw}: {nets} nets over {start_ps / 1000:g} to {end_ps / 1000:g} ns, "
        f"{toggles / nets / (duration / 1000):.3f} toggles a net and ns, {held} held unknown over the window, "
        f"{len(unknown)} unknown for part of it")
    if unknown:
        stop(f"{len(unknown)} of {nets} nets are unknown for part of the window, {', '.join(unknown[:3])} first")

    # find the level's instance along the scope
    scope = Path(arguments.scope).read_text().split()[0].split(".")
    modules = {}
    for netlist in arguments.netlist:
        read_netlist(netlist, modules)
    top = next(iter(modules))
    chain = []
    node = root
    for name in scope:
        found = [child for child in node["children"] if plain(child["name"]) == name]
        if len(found) != 1:
            stop(f"{raw} has no single instance {name} along {'.'.join(scope)}")
        node = found[0]
        chain.append(node)

    # write the nets of every level and the pins of every cell
    counts = {"cells": 0, "pins": 0, "constant": 0, "missing": 0}
    with Path(arguments.saif).open("w") as handle:
        handle.write("(SAIFILE\n" + "\n".join(header) + "\n")
        for depth, ancestor in enumerate(chain[:-1]):
            handle.write(f"{' ' * depth}(INSTANCE {ancestor['name']}\n")
        write_node(handle, chain[-1], top, modules, counts, len(chain) - 1)
        for depth in reversed(range(len(chain) - 1)):
            handle.write(f"{' ' * depth})\n")
        handle.write(")\n")
    say(f"{arguments.saif}: {nets} nets, and {counts['pins']} pins of {counts['cells']} cells of {top} and its blocks, "
        f"{counts['constant']} pins tied to a constant")
    if counts["missing"]:
        stop(f"{counts['missing']} cell pins lie on nets that the run did not write, {counts['first_missing']} first")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Prepare the netlist run of a power run, and write its activity as SAIF.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--level", required=True)
    first.add_argument("--config", required=True, help="the level's sign-off configuration")
    first.add_argument("--run", required=True, help="the power run, as make power-ratio names its folder")
    first.add_argument("--power-dir", required=True, help="the folder of make power-ratio")
    first.add_argument("--netlist", required=True, help="the level's final netlist")
    first.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                       help="a hardened block and its final netlist")
    first.add_argument("--out", required=True)
    second = commands.add_parser("finish")
    second.add_argument("--window", required=True)
    second.add_argument("--scope", required=True)
    second.add_argument("--status", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--raw", required=True, help="the SAIF that the simulation wrote")
    second.add_argument("--netlist", action="append", default=[], help="a final netlist, the level's first")
    second.add_argument("--saif", required=True, help="the SAIF to write")
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == "prepare" else finish(arguments)


if __name__ == "__main__":
    sys.exit(main())
