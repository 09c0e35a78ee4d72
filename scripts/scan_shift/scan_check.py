#!/usr/bin/env python3
# Scan shift check

import argparse
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

# Cycles compared after the longest chain, and the extra lengths searched
WINDOW = 96
SLACK = 32

STAGE = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^SDF\w*_ASAP7_75t_")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}

TOKEN = re.compile(r"\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?|\S")


def say(text):
    print(f"scan: {text}", flush=True)


def stop(text):
    say(f"FAILED: {text}")
    sys.exit(1)


def plain_name(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    chains = {}
    chain = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("chain "):
            fields = line.split()
            if len(fields) != 6 or not fields[1].isdigit() or not fields[4].isdigit():
                stop(f"{path}:{number}: a chain line is 'chain NUMBER SCAN_IN SCAN_OUT LENGTH CLOCK'")
            chain = {"number": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                     "length": int(fields[4]), "clock": fields[5], "flops": []}
            chains[fields[3]] = chain
        elif chain is not None:
            chain["flops"].append(plain_name(line))
        else:
            stop(f"{path}:{number}: a flop comes before the first chain line")
    if not chains:
        stop(f"{path} holds no chain")
    for chain in chains.values():
        if len(chain["flops"]) != chain["length"]:
            stop(f"{path}: chain {chain['number']} lists {len(chain['flops'])} flops but states {chain['length']}")
    return chains


def module_text(path, name=None):
    text = Path(path).read_text()
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        if name is None or match[1] == name:
            return match[1], match[2]
    stop(f"{path} holds no module {name or ''}")


def read_ports(body):
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = abs(int(match[2]) - int(match[3])) + 1 if match[2] else 0
        for port in match[4].split(","):
            ports[port.strip()] = (match[1], width)
    return ports


def read_instances(body):
    """Each instance as (master, name, {pin: [net, ...] from the highest bit down}), and the assigns."""
    tokens = TOKEN.findall(body)
    instances = []
    assigns = []
    position = 0
    while position < len(tokens):
        word = tokens[position]
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if word == "assign":
            assigns.append((statement[1], statement[3]))
            continue
        if len(statement) < 3 or statement[2] != "(":
            stop(f"cannot read the statement starting '{' '.join(statement[:4])}'")
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                nets = []
                index += 2
                while True:
                    token = statement[index]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif token not in ("{", "}", ","):
                        nets.append(token)
                    index += 1
                pins[pin] = nets
            index += 1
        instances.append((word, plain_name(statement[1]), pins))
    return instances, assigns


class Netlist:
    """Connectivity of the top module, enough to follow scan paths through buffers."""

    def __init__(self, path, tile_module=None, tile_ports=None):
        self.name, body = module_text(path)
        self.ports = read_ports(body)
        self.instances, assigns = read_instances(body)
        self.tile_module = tile_module
        self.tile_ports = tile_ports or {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.alias_forward = defaultdict(list)
        self.alias_back = {}
        for left, right in assigns:
            self.alias_forward[right].append(left)
            self.alias_back[left] = right
        for number, (master, _, pins) in enumerate(self.instances):
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    bit = len(nets) - 1 - position
                    if self.is_output(master, pin):
                        self.drivers[net] = (number, pin, bit)
                    else:
                        self.loads[net].append((number, pin, bit))

    def is_output(self, master, pin):
        if master == self.tile_module:
            return self.tile_ports.get(pin, ("input",))[0] == "output"
        return pin in CELL_OUTPUTS

    def forward(self, net, scan_in_pin):
        """Scan inputs of flops and tiles that a net reaches through buffers: (kind, instance, bit, inversions)."""
        ends = []
        front = [(net, 0)]
        seen = set()
        while front:
            net, inversions = front.pop()
            if net in seen:
                continue
            seen.add(net)
            front.extend((alias, inversions) for alias in self.alias_forward.get(net, []))
            for number, pin, bit in self.loads.get(net, []):
                master, name, pins = self.instances[number]
                if STAGE.match(master) and pin == "A":
                    front.append((pins["Y"][0], inversions + bool(INVERTER.match(master))))
                elif master == self.tile_module and pin == scan_in_pin:
                    ends.append(("tile", name, bit, inversions))
                elif FLOP.match(master) and pin == "SI":
                    ends.append(("flop", name, None, inversions))
        return ends

    def back(self, net, scan_out_pin):
        """The flop or tile output that drives a net through buffers: (kind, instance, bit, inversions)."""
        inversions = 0
        for _ in range(10000):
            if net in self.alias_back:
                net = self.alias_back[net]
                continue
            if net not in self.drivers:
                return ("undriven", net, None, inversions)
            number, pin, bit = self.drivers[net]
            master, name, pins = self.instances[number]
            if STAGE.match(master):
                net = pins["A"][0]
                inversions += bool(INVERTER.match(master))
            elif master == self.tile_module and pin == scan_out_pin:
                return ("tile", name, bit, inversions)
            elif FLOP.match(master) and pin == "QN":
                return ("flop", name, None, inversions)
            else:
                return ("cell", f"{name} ({master}.{pin})", None, inversions)
        return ("loop", net, None, inversions)


def expected_chains(netlist, chains, tile_chains, scan_in, scan_out):
    """What each scan output must show: its chain's name, length and inversion, or why it cannot pass."""
    width = netlist.ports[scan_out][1]
    results = []
    tiles_reached = set()
    for bit in range(width):
        port_in = f"{scan_in}[{bit}]"
        port_out = f"{scan_out}[{bit}]"
        entry = {"bit": bit, "name": f"{port_in} to {port_out}", "length": None, "invert": None, "problem": None}
        results.append(entry)
        end = netlist.back(port_out, scan_out)
        starts = netlist.forward(port_in, scan_in)

        # judge a chain of this level
        if end[0] == "flop":
            chain = chains.get(port_out)
            if chain is None:
                entry["problem"] = f"{port_out} is driven by the flop {end[1]}, but no chain of the chain file ends there"
                continue
            entry["name"] = f"chain {chain['number']} ({port_in} to {port_out})"
            entry["length"] = chain["length"]
            first = [start for start in starts if start[0] == "flop"]
            if len(starts) != 1 or not first:
                entry["problem"] = f"{port_in} reaches {len(starts)} scan inputs, not one flop"
            elif first[0][1] != chain["flops"][0] or end[1] != chain["flops"][-1]:
                entry["problem"] = (f"the netlist runs from {first[0][1]} to {end[1]}, the chain file from "
                                    f"{chain['flops'][0]} to {chain['flops'][-1]}")
            else:
                entry["invert"] = (chain["length"] + first[0][3] + end[3]) % 2 == 1
            continue

        # judge a tile chain through the tile's scan ports
        if end[0] == "tile" and tile_chains:
            tile, tile_bit = end[1], end[2]
            chain = tile_chains.get(f"{scan_out}[{tile_bit}]")
            entry["name"] = f"{tile} chain {tile_bit} ({port_in} to {port_out})"
            if chain is None:
                entry["problem"] = f"the tile chain file has no chain ending at {scan_out}[{tile_bit}]"
                continue
            entry["length"] = chain["length"]
            matching = [start for start in starts if start[:3] == ("tile", tile, tile_bit)]
            if len(starts) != 1 or not matching:
                reached = ", ".join(f"{start[1]} {start[2] if start[2] is not None else ''}".strip() for start in starts)
                entry["problem"] = f"{port_in} reaches {reached or 'nothing'}, not {tile} {scan_in}[{tile_bit}]"
                continue
            entry["invert"] = (chain["length"] + matching[0][3] + end[3]) % 2 == 1
            tiles_reached.add((tile, tile_bit))
            continue

        entry["problem"] = f"{port_out} is driven by {end[0]} {end[1]}, not by a scan flop"

    # list tile chains that no top port reaches
    missing = []
    if tile_chains:
        tiles = sorted({name for master, name, _ in netlist.instances if master == netlist.tile_module})
        for tile in tiles:
            for chain in tile_chains.values():
                tile_bit = int(re.search(r"\[(\d+)\]", chain["scan_out"])[1])
                if (tile, tile_bit) not in tiles_reached:
                    missing.append(f"{tile} chain {chain['number']}")
    stray = [chain["number"] for port, chain in chains.items() if int(re.search(r"\[(\d+)\]", port)[1]) >= width]
    if stray:
        stop(f"chains {stray} end beyond {scan_out}[{width - 1}]")
    return results, missing


def same_vt_copy(source, target):
    """Copy a netlist with every cell on its RVT name, since the kit's models hold RVT cells alone."""
    text = Path(source).read_text()
    Path(target).write_text(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text))


def write_bench(path, top, ports, clocks, width, cycles, period_ns, pattern_file, names):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for clock in clocks:
        lines.append(f"  logic {clock} = 0;")
    lines += [f"  logic [{width - 1}:0] {names['scan_in']} = '0;",
              f"  wire [{width - 1}:0] {names['scan_out']};",
              f"  logic [{width - 1}:0] pattern [{cycles}];", ""]
    connections = []
    for port, (direction, port_width) in ports.items():
        if port in clocks or port in (names["scan_in"], names["scan_out"]):
            value = port
        elif port in (names["scan_enable"], names["test_mode"]):
            value = "1'b1"
        elif direction == "input":
            value = f"{max(port_width, 1)}'d0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines += [f"  {top} dut (", ",\n".join(connections), "  );", ""]
    for clock in clocks:
        lines.append(f"  always #({period_ns / 2}) {clock} = ~{clock};")
    lines += ["",
              "  initial begin",
              f"    $readmemb(\"{pattern_file}\", pattern);",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              f"      @(negedge {clocks[0]});",
              f"      $display(\"SHIFT %0d %b\", cycle, {names['scan_out']});",
              f"      {names['scan_in']} = pattern[cycle];",
              "    end",
              f"    $display(\"SHIFT DONE %0d\", {cycles});",
              "    $finish;",
              "  end",
              "",
              "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def prepare(arguments):
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    names = {"scan_in": arguments.scan_in, "scan_out": arguments.scan_out,
             "scan_enable": arguments.scan_enable, "test_mode": arguments.test_mode}

    # read the chain files
    chains = read_chains(arguments.chains)
    say(f"{arguments.chains}: {len(chains)} chains, {sum(c['length'] for c in chains.values())} flops")
    tile_chains = {}
    tile_ports = {}
    if arguments.tile_netlist:
        tile_chains = read_chains(arguments.tile_chains)
        say(f"{arguments.tile_chains}: {len(tile_chains)} chains in each {arguments.tile_module}")
        _, tile_body = module_text(arguments.tile_netlist, arguments.tile_module)
        tile_ports = read_ports(tile_body)

    # follow every scan port through the netlist
    say(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, arguments.tile_module if arguments.tile_netlist else None, tile_ports)
    for port in (arguments.scan_in, arguments.scan_out, arguments.scan_enable):
        if port not in netlist.ports:
            stop(f"{netlist.name} has no port {port}")
    expected, missing = expected_chains(netlist, chains, tile_chains, arguments.scan_in, arguments.scan_out)
    tiles = sum(1 for master, _, _ in netlist.instances if master == arguments.tile_module) if tile_chains else 0
    say(f"{netlist.name}: {len(expected)} scan ports, {len(netlist.instances)} instances"
        + (f", {tiles} of {arguments.tile_module}" if tile_chains else ""))

    # write the netlists, the pattern and the bench
    netlists = [folder / "top.v"]
    same_vt_copy(arguments.netlist, netlists[0])
    if arguments.tile_netlist:
        netlists.append(folder / "tile.v")
        same_vt_copy(arguments.tile_netlist, netlists[1])
    clocks = sorted({chain["clock"] for chain in list(chains.values()) + list(tile_chains.values())} & netlist.ports.keys())
    if not clocks:
        stop("no clock of the chain files is a port of the netlist")
    longest = max(entry["length"] or 0 for entry in expected)
    cycles = longest + SLACK + WINDOW
    width = len(expected)
    draw = random.Random(arguments.seed)
    pattern_file = (folder / "pattern.mem").resolve()
    pattern_file.write_text("".join(f"{draw.getrandbits(width):0{width}b}\n" for _ in range(cycles)))
    write_bench(folder / "scan_shift_tb.sv", netlist.name, netlist.ports, clocks, width, cycles,
                arguments.period_ns, pattern_file, names)
    (folder / "files.f").write_text("".join(f"{path.resolve()}\n" for path in netlists + [folder / "scan_shift_tb.sv"]))
    (folder / "expected.json").write_text(json.dumps({"cycles": cycles, "width": width, "longest": longest,
                                                      "chains": expected, "missing": missing}, indent=1))
    say(f"bench: {width} chains shifted together for {cycles} cycles of {arguments.period_ns} ns on {', '.join(clocks)}")


def measure(sent, seen, cycles, longest_lag):
    """The (length, inverted) under which the output repeats the input over the last cycles, or None."""
    window = range(cycles - WINDOW, cycles)
    for lag in range(0, longest_lag + 1):
        if all(seen[t] == sent[t - lag] for t in window):
            return lag, False
        if all(seen[t] in "01" and seen[t] != sent[t - lag] for t in window):
            return lag, True
    return None


def judge(arguments):
    folder = Path(arguments.out)
    expected = json.loads((folder / "expected.json").read_text())
    cycles = expected["cycles"]
    width = expected["width"]
    log = Path(arguments.log)
    if not log.exists():
        stop(f"no simulation log {log}")

    # read what the simulation printed
    rows = {}
    done = False
    for line in log.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SHIFT" and fields[1].isdigit():
            rows[int(fields[1])] = fields[2].lower().rjust(width, "0")
        elif fields[:2] == ["SHIFT", "DONE"]:
            done = True
    if not done or len(rows) != cycles:
        stop(f"the simulation stopped after {len(rows)} of {cycles} cycles; see {log}")
    patterns = (folder / "pattern.mem").read_text().split()

    # compare every output with its own input
    passed = 0
    broken = 0
    longest_lag = expected["longest"] + SLACK
    for entry in expected["chains"]:
        position = width - 1 - entry["bit"]
        sent = [pattern[position] for pattern in patterns]
        seen = [rows[cycle][position] for cycle in range(cycles)]
        found = measure(sent, seen, cycles, longest_lag)
        if found is None:
            tail = "".join(seen[cycles - WINDOW:])
            unknown = sum(value not in "01" for value in tail)
            if unknown:
                what = f"{unknown} unknown values over the last {WINDOW} cycles"
            elif len(set(tail)) == 1:
                what = f"a constant {tail[0]}"
            else:
                what = "no copy of its input"
            verdict = f"BROKEN: shows {what} within {longest_lag} cycles"
        else:
            length, inverted = found
            verdict = f"{length} flops{', inverted' if inverted else ''}"
            if entry["problem"]:
                verdict = f"BROKEN: shifts through {verdict}, but {entry['problem']}"
            elif length != entry["length"]:
                verdict = f"BROKEN: shifts through {length} flops, the chain file has {entry['length']}"
            elif inverted != entry["invert"]:
                verdict = f"BROKEN: {length} flops with the {'wrong' if entry['invert'] is not None else 'unknown'} inversion"
            else:
                verdict = f"passed, {verdict}"
        if verdict.startswith("BROKEN"):
            broken += 1
        else:
            passed += 1
        say(f"{entry['name']}: {verdict}")

    for chain in expected["missing"]:
        broken += 1
        say(f"{chain}: BROKEN: no scan port of the top reaches it")
    say(f"{passed} chains passed, {broken} broken")
    print(f"{passed} passed, {broken} failed", flush=True)
    return 1 if broken or not passed else 0


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--chains", required=True)
    first.add_argument("--tile-netlist")
    first.add_argument("--tile-chains")
    first.add_argument("--tile-module", default="dae_tile")
    first.add_argument("--scan-in", default="scan_in")
    first.add_argument("--scan-out", default="scan_out")
    first.add_argument("--scan-enable", default="scan_en")
    first.add_argument("--test-mode", default="test_mode")
    first.add_argument("--period-ns", type=float, default=10.0)
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--out", required=True)
    second = steps.add_parser("judge")
    second.add_argument("--out", required=True)
    second.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.step == "prepare":
        if bool(arguments.tile_netlist) != bool(arguments.tile_chains):
            stop("--tile-netlist and --tile-chains go together")
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
