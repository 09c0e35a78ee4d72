#!/usr/bin/env python3
# Unit-by-unit power

import argparse
import csv
import gzip
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clkinv)")
CLOCK_NETWORK = "clock network"
CLOCK_TREE = "clock network: tree buffers and inverters"
CLOCK_GATES = "clock network: clock gates"
CLOCK_WIRE = "clock network: wire"
CLOCK_PINS = "clock network: flop clock pins"
CLOCK_PARTS = [CLOCK_TREE, CLOCK_GATES, CLOCK_WIRE, CLOCK_PINS]
IDLE_TOGGLES = 0.01
MACRO_WIRING = "buffers between ports and tile pins"
LEAKAGE = "leakage of every cell"

# Units of each level, in table order, with the module paths that they hold
UNITS = {
    "dae_tile": [
        ("access unit and offset prefetch", ["u_access_unit", "chunk_valid_in", "chunk_none_in", "chunk_index_in"]),
        ("response ports (response router)", ["u_response_router", "response_valid", "response_flit"]),
        ("lane 0 gather queue", ["g_lane[0].u_gather_queue"]),
        ("lane 0 execute stage", ["g_lane[0].u_exec_lane"]),
        ("lane 1 gather queue", ["g_lane[1].u_gather_queue"]),
        ("lane 1 execute stage", ["g_lane[1].u_exec_lane"]),
        ("update buffer and reduce units", ["u_update_buffer"]),
        ("request arbiter", ["u_request_arbiter", "credit_in"]),
        ("configuration registers", ["u_addend", "u_frontier_base", "u_row_base", "u_col_base", "u_weight_base",
                                     "u_in_base", "u_out_base", "u_sum_base", "u_changed_base", "kernel",
                                     "cfg_valid_in", "cfg_addr_in", "cfg_data_in"]),
        ("reset input register", ["reset_n"]),
    ],
    "graph_cluster": [
        ("request FIFOs g_tile[*]", ["u_spine.g_tile", "u_spine.tile_credit_enable"]),
        ("allocator", ["u_spine.u_allocator"]),
        ("response side", ["u_spine.u_response"]),
        ("dispenser", ["u_spine.u_dispenser"]),
        ("configuration decoder", ["u_spine.u_config"]),
        ("completion unit", ["u_spine.u_completion"]),
        ("pass-through u_pt_west", ["u_spine.u_pt_west"]),
        ("pass-through u_pt_east", ["u_spine.u_pt_east"]),
        ("reset synchronizers and reset registers", ["u_spine.u_core_reset_sync", "u_spine.u_ring_reset_sync",
                                                     "u_spine.core_rst_n", "u_spine.tile_rst_n"]),
    ],
}

# Generate blocks whose index tells units apart, so register groups keep it
KEPT_INDICES = {"dae_tile": ("g_lane",), "graph_cluster": ()}


def say(text):
    print(f"power-table: {text}", flush=True)


def stop(text):
    say(f"FAILED: {text}")
    sys.exit(1)


def unit_pattern(level):
    alternatives = []
    for unit, prefixes in UNITS[level]:
        body = "|".join(re.escape(prefix) for prefix in prefixes)
        alternatives.append(f"(?P<u{len(alternatives)}>{body})")
    return re.compile(r"^(?:" + "|".join(alternatives) + r")(?=[.\[$]|$)")


def path_unit(pattern, level, name):
    match = pattern.match(name)
    if not match:
        return None
    return UNITS[level][int(match.lastgroup[1:])][0]


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Pin directions, clock pins, and the cells that store or gate."""
    cells = {}
    for path in paths:
        if not path.is_file():
            stop(f"no Liberty file {path}")
        stack = []
        cell = pin = None
        with open_text(path) as stream:
            for line in stream:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                text = line.strip()
                if text.endswith("{"):
                    match = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)", text)
                    group = match[1] if match else ""
                    stack.append(group)
                    if group == "cell" and len(stack) == 2:
                        cell = {"pins": {}, "clocks": set(), "caps": {}, "stores": False, "gates": False}
                        cells[match[2]] = cell
                    elif group == "pin" and cell is not None and len(stack) == 3:
                        pin = match[2]
                    elif group in ("ff", "latch", "statetable") and cell is not None:
                        cell["stores"] = True
                elif text.startswith("}"):
                    if stack:
                        closed = stack.pop()
                        if closed == "cell":
                            cell = None
                        elif closed == "pin":
                            pin = None
                elif cell is not None:
                    match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)", text)
                    if not match:
                        continue
                    if match[1] == "direction" and pin is not None and len(stack) == 3:
                        cell["pins"][pin] = match[2].strip()
                    elif match[1] == "capacitance" and pin is not None and len(stack) == 3:
                        cell["caps"][pin] = float(match[2])
                    elif match[1] == "clock" and match[2].strip() == "true" and pin is not None:
                        cell["clocks"].add(pin)
                    elif match[1] == "clock_gating_integrated_cell":
                        cell["gates"] = True
    return cells


def read_lef(paths):
    """Pin directions of macros, by pin name without its bit."""
    macros = {}
    for path in paths:
        if not path.is_file():
            stop(f"no LEF file {path}")
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {})
            elif words[0] == "PIN" and macro is not None:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin is not None:
                macro[pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                pin = None
    return macros


class Netlist:
    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)


def split_names(text):
    """Identifiers of a connection, escaped ones included, in order."""
    names = []
    for match in re.finditer(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-FxzXZ]+)", text):
        if match[3]:
            names.append(None)
        else:
            names.append(match[1] or match[2])
    return names


def read_netlist(path, liberty, macros):
    if not path.is_file():
        stop(f"no netlist {path}")
    text = path.read_text()
    netlist = Netlist()
    vectors = {}
    body = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not body:
        stop(f"{path}: no module")

    # declare ports and vectors
    for statement in body[2].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if declaration:
            kind, high, low = declaration[1], declaration[2], declaration[3]
            for name in split_names(declaration[4]):
                bits = [name]
                if high is not None:
                    step = 1 if int(high) >= int(low) else -1
                    bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
                    vectors[name] = bits[::-1]
                if kind != "wire":
                    for bit in bits:
                        netlist.ports[bit] = kind
            continue

        # read an instance
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            stop(f"{path}: cannot read the statement '{statement[:80]}'")
        cell_type, name = instance[1], instance[2].lstrip("\\")
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", instance[3]):
            nets = []
            for net in split_names(connection[2]):
                nets.extend(vectors.get(net, [net]))
            if len(nets) == 1:
                pins[connection[1]] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{connection[1]}[{len(nets) - 1 - index}]"] = net
        netlist.cells[name] = {"type": cell_type, "pins": pins}

        # join pins to nets
        for pin, net in pins.items():
            if net is None:
                continue
            direction = pin_direction(cell_type, pin, liberty, macros)
            if direction is None:
                stop(f"{path}: no direction for pin {pin} of {cell_type} ({name})")
            if direction == "output":
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return netlist


def pin_direction(cell_type, pin, liberty, macros):
    if cell_type in liberty:
        return liberty[cell_type]["pins"].get(pin)
    if cell_type in macros:
        return macros[cell_type].get(re.sub(r"\[\d+\]$", "", pin))
    return None


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        stop(f"no {path}")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            stop(f"{path}: the header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                stop(f"{path}:{number}: cannot read the line '{line.strip()[:80]}'")
            if fields[0] in rows:
                stop(f"{path}:{number}: {fields[0]} stands twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        stop(f"{path} holds no cell")
    return rows


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        stop(f"no {path}")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("power")
    if check is None:
        stop(f"{path} holds no power check")
    figures = {name: value.get("value") for name, value in check.get("figures", {}).items()}
    if figures.get("power_mw") is None:
        stop(f"{path}: the power check gave no figure ({check.get('status')})")
    run = "unknown"
    for item in check.get("items", []):
        match = re.search(r"on the run (.+?), mode ", item.get("text", ""))
        if item.get("name") == "total" and match:
            run = match[1]
    return figures, run, report.get("inputs", {})


def read_activity(folder):
    """Transitions a second at each pin, from the activity that power read."""
    path = folder / "activity" / "activity.tcl"
    if not path.is_file():
        stop(f"no {path}")
    density = {}
    duty = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                density[match[1].replace("\\", "")] = float(match[2])
                duty[match[1].replace("\\", "")] = float(match[3])
    if not density:
        stop(f"{path} gives no pin activity")
    return density, duty


def read_spef(path):
    """Wire capacitance of every net in pF, which the extraction gives
    without the pins."""
    if not path.is_file():
        stop(f"no parasitics {path}")
    names = {}
    caps = {}
    scale = None
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*D_NET":
                section = None
                if scale is None:
                    stop(f"{path}: a net comes before *C_UNIT")
                caps[names.get(words[1], words[1]).replace("\\", "")] = float(words[2]) * scale
            elif section == "names" and words[0].startswith("*") and len(words) == 2:
                names[words[0]] = words[1]
    if not caps:
        stop(f"{path} holds no net")
    return caps


def find_clock_network(netlist, liberty):
    """Clock buffers and inverters by name, clock gates by Liberty, and the
    buffers and inverters whose loads are all clock pins."""
    network = set()
    for name, cell in netlist.cells.items():
        library = liberty.get(cell["type"])
        if CLOCK_NAMES.match(name) or (library and library["gates"]):
            network.add(name)

    # add cells that feed only clock pins
    def clock_load(load):
        name, pin = load
        library = liberty.get(netlist.cells[name]["type"])
        if library is None:
            return False
        return pin in library["clocks"] or (name in network and not library["gates"])

    changed = True
    while changed:
        changed = False
        for name, cell in netlist.cells.items():
            library = liberty.get(cell["type"])
            if name in network or library is None or library["stores"] or len(cell["pins"]) != 2:
                continue
            outputs = [net for pin, net in cell["pins"].items() if library["pins"].get(pin) == "output"]
            if len(outputs) == 1 and netlist.loads.get(outputs[0]) and all(map(clock_load, netlist.loads[outputs[0]])):
                network.add(name)
                changed = True
    return network


def cone_masks(netlist, logic, endpoint_bit, port_bit, forward, liberty):
    """For every cell of logic, the endpoints that it reaches, as a bit mask."""
    masks = {}
    pending = set()

    def neighbours(name):
        cell = netlist.cells[name]
        library = liberty[cell["type"]]
        for pin, net in cell["pins"].items():
            if net is None or (library["pins"].get(pin) == "output") != forward:
                continue
            if forward:
                if netlist.ports.get(net) == "output":
                    yield ("bit", port_bit[net])
                for load, _ in netlist.loads.get(net, []):
                    yield ("cell", load)
            else:
                if netlist.ports.get(net) == "input":
                    yield ("bit", port_bit[net])
                driver = netlist.drivers.get(net)
                if driver:
                    yield ("cell", driver[0])

    loops = 0
    for start in logic:
        if start in masks:
            continue
        stack = [(start, iter(neighbours(start)), 0)]
        pending.add(start)
        while stack:
            name, walk, mask = stack[-1]
            descended = False
            for kind, value in walk:
                if kind == "bit":
                    mask |= 1 << value
                elif value in endpoint_bit:
                    mask |= 1 << endpoint_bit[value]
                elif value in masks:
                    mask |= masks[value]
                elif value in pending:
                    loops += 1
                elif value in logic:
                    stack[-1] = (name, walk, mask)
                    stack.append((value, iter(neighbours(value)), 0))
                    pending.add(value)
                    descended = True
                    break
            if descended:
                continue
            stack.pop()
            pending.discard(name)
            masks[name] = mask
            if stack:
                parent, parent_walk, parent_mask = stack[-1]
                stack[-1] = (parent, parent_walk, parent_mask | mask)
    return masks, loops


def leaders(counts):
    best = max(counts.values(), default=0)
    return [unit for unit, number in counts.items() if number == best and best > 0]


def place_cells(level, netlist, liberty, macros):
    pattern = unit_pattern(level)
    order = [unit for unit, _ in UNITS[level]] + [CLOCK_NETWORK]
    clock_network = find_clock_network(netlist, liberty)
    units = {}
    logic = set()
    unplaced = []

    # place named cells, the clock network and the macros
    for name, cell in netlist.cells.items():
        library = liberty.get(cell["type"])
        if PHYSICAL_CELLS.match(cell["type"]):
            units[name] = None
        elif cell["type"] in macros:
            units[name] = "macro"
        elif library is None:
            unplaced.append(f"{name} ({cell['type']}, in no Liberty file)")
        elif name in clock_network:
            units[name] = CLOCK_NETWORK
        elif path_unit(pattern, level, name):
            units[name] = path_unit(pattern, level, name)
        elif library["stores"]:
            unplaced.append(f"{name} ({cell['type']}, a register outside every unit)")
        else:
            logic.add(name)
    say(f"{len(netlist.cells) - len(logic) - len(unplaced)} cells placed by name, cell or clock, "
        f"{len(clock_network)} of them in the clock network; {len(logic)} flat cells to place by their cones")

    # number the endpoints of the walks
    endpoints = [name for name in netlist.cells if name not in logic and units.get(name) is not None]
    endpoint_bit = {name: index for index, name in enumerate(endpoints)}
    port_bit = {port: len(endpoints) + index for index, port in enumerate(netlist.ports)}

    # A clock gate counts for the unit that it gates, so that its enable logic
    # lands there and not in the clock network. Macro pins count as ports,
    # because the tiles' own power comes from their own run.
    unit_masks = defaultdict(int)
    macro_mask = 0
    for name, index in endpoint_bit.items():
        unit = path_unit(pattern, level, name) or units[name]
        if unit == "macro":
            macro_mask |= 1 << index
        else:
            unit_masks[unit] |= 1 << index

    def count(mask):
        return Counter({unit: (mask & unit_mask).bit_count() for unit, unit_mask in unit_masks.items()
                        if mask & unit_mask})

    # walk forward, then backward where forward gives no single unit
    fanout, loops = cone_masks(netlist, logic, endpoint_bit, port_bit, True, liberty)
    fanin, back_loops = cone_masks(netlist, logic, endpoint_bit, port_bit, False, liberty)
    if loops or back_loops:
        say(f"note: {loops + back_loops} steps met a combinational loop and were cut there")
    how = Counter()
    for name in logic:
        forward = count(fanout[name])
        backward = count(fanin[name])
        tied = leaders(forward)
        if len(tied) == 1:
            units[name] = tied[0]
            how["by fan-out"] += 1
            continue
        chosen = leaders(backward)
        rule = "by fan-in on a tie" if tied else "by fan-in, since the fan-out reaches only ports or macro pins"
        if len(chosen) != 1 and tied:
            chosen = leaders(Counter({unit: backward[unit] for unit in tied}))
            rule = "by fan-in among the tied units"

        # An even tie that the fan-in does not break goes to the first unit of the table.
        if len(chosen) != 1 and (tied or chosen):
            chosen = [min(tied or chosen, key=order.index)]
            rule = "by table order on an even tie"
        if not chosen and (fanout[name] | fanin[name]) & macro_mask:
            chosen = [MACRO_WIRING]
            rule = "as wiring between ports and macros"
        if chosen:
            units[name] = chosen[0]
            how[rule] += 1
        else:
            unplaced.append(f"{name} ({netlist.cells[name]['type']}, reaches no register or macro either way)")
    say("flat cells placed " + ", ".join(f"{number} {rule}" for rule, number in how.most_common()))
    if unplaced:
        for text in unplaced[:10]:
            say(f"no rule places {text}")
        stop(f"{len(unplaced)} cells are placed by no rule")
    return units, clock_network


def group_name(level, name):
    stem = name.split("$")[0]
    kept = KEPT_INDICES[level]
    parts = []
    for part in stem.split("."):
        if not part.startswith(kept):
            part = re.sub(r"\[\d+\]", "[*]", part)
        parts.append(part)
    return ".".join(parts)


def clock_source(netlist, liberty, clock_network, name):
    """The gate and the clock port behind a register's clock pin."""
    library = liberty[netlist.cells[name]["type"]]
    pins = [pin for pin in library["clocks"] if pin in netlist.cells[name]["pins"]]
    if not pins:
        return "none", "none"
    net = netlist.cells[name]["pins"][pins[0]]
    gate = "ungated"
    for _ in range(100):
        if netlist.ports.get(net) == "input":
            return gate, net
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] not in clock_network:
            return gate, "none"
        cell = netlist.cells[driver[0]]
        driver_library = liberty[cell["type"]]
        if driver_library["gates"] and gate == "ungated":
            gate = driver[0]
        inputs = [pin for pin, direction in driver_library["pins"].items()
                  if direction == "input" and (pin in driver_library["clocks"] or not driver_library["gates"])]
        net = cell["pins"].get(inputs[0]) if inputs else None
    return gate, "none"


def register_groups(level, netlist, liberty, units, clock_network, runs, names):
    groups = {}
    for name, cell in netlist.cells.items():
        library = liberty.get(cell["type"])
        if not library or not library["stores"] or library["gates"]:
            continue
        gate, clock = clock_source(netlist, liberty, clock_network, name)
        key = (units[name], group_name(level, name))
        group = groups.setdefault(key, {"flops": 0, "gates": set(), "clocks": set(), "gate_flops": Counter(),
                                        "open": Counter(), "toggles": Counter(), "dynamic": Counter()})
        group["flops"] += 1
        group["gate_flops"][gate] += 1
        group["gates"].add("ungated" if gate == "ungated" else group_name(level, gate))
        group["clocks"].add(clock)
        outputs = [pin for pin, direction in library["pins"].items() if direction == "output" and pin in cell["pins"]]
        clock_pins = [pin for pin in library["clocks"] if pin in cell["pins"]]
        for run in names:
            rows, activity = runs[run]["rows"], runs[run]["activity"]
            root = activity.get(clock, 0.0)
            if root and clock_pins:
                group["open"][run] += activity.get(f"{name}.{clock_pins[0]}", 0.0) / root
            if root and outputs:
                group["toggles"][run] += activity.get(f"{name}.{outputs[0]}", 0.0) / (root / 2)
            group["dynamic"][run] += rows[name][1] + rows[name][2]
    return groups


def is_flop(liberty, cell):
    library = liberty.get(cell["type"])
    return bool(library and library["stores"] and not library["gates"])


def clock_pin(liberty, cell):
    pins = [pin for pin in liberty[cell["type"]]["clocks"] if pin in cell["pins"]]
    return pins[0] if pins else None


def flop_state(liberty, cell, name, duty):
    """Share of the time that a flop's first output is high."""
    outputs = sorted(pin for pin in cell["pins"] if liberty[cell["type"]]["pins"].get(pin) == "output")
    return duty.get(f"{name}.{outputs[0]}", 0.5) if outputs else 0.5


def clock_pin_energy(netlist, liberty, runs, names):
    """Energy of a clock transition at each flop type and output state,
    measured on the flops whose other pins do not toggle, whose whole
    internal power is then the clock pin's."""
    samples = defaultdict(list)
    for run in names:
        density, duty, rows = runs[run]["activity"], runs[run]["duty"], runs[run]["rows"]
        for name, cell in netlist.cells.items():
            if not is_flop(liberty, cell):
                continue
            pin = clock_pin(liberty, cell)
            clock = density.get(f"{name}.{pin}", 0.0) if pin else 0.0
            others = [density.get(f"{name}.{other}", 0.0) for other in cell["pins"] if other != pin]
            if clock > 0 and not any(others):
                state = round(flop_state(liberty, cell, name, duty))
                samples[(cell["type"], state)].append(rows[name][1] / clock)
    energy = {}
    for (kind, state), values in samples.items():
        energy.setdefault(kind, {})[state] = sorted(values)[len(values) // 2]
    for states in energy.values():
        for state in (0, 1):
            states.setdefault(state, states[1 - state])

    # Types without an idle flop take the median energy per fF of clock pin.
    per_farad = []
    for kind, states in energy.items():
        pins = [pin for pin in liberty[kind]["clocks"] if pin in liberty[kind]["caps"]]
        if pins and liberty[kind]["caps"][pins[0]] > 0:
            per_farad.append((states[0] + states[1]) / 2 / liberty[kind]["caps"][pins[0]])
    per_farad.sort()
    return energy, (per_farad[len(per_farad) // 2] if per_farad else None), sum(map(len, samples.values()))


def split_clock(netlist, liberty, clock_network, runs, names, wire_caps, macro_liberty):
    """Power of the clock network's parts, and the clock pin power of each flop."""
    energy, per_farad, samples = clock_pin_energy(netlist, liberty, runs, names)
    parts = {run: Counter() for run in names}
    flop_pins = {run: {} for run in names}
    pin_internal = Counter()
    how = Counter()
    clamped = Counter()
    cut = Counter()

    # internal power of each flop's clock pin
    for name, cell in netlist.cells.items():
        if not is_flop(liberty, cell):
            continue
        pin = clock_pin(liberty, cell)
        if pin is None:
            continue
        kind = cell["type"]
        if kind in energy:
            states = energy[kind]
            how["measured on idle flops of their type"] += 1
        elif per_farad is not None and liberty[kind]["caps"].get(pin):
            states = {0: per_farad * liberty[kind]["caps"][pin], 1: per_farad * liberty[kind]["caps"][pin]}
            how["scaled by clock pin capacitance"] += 1
        else:
            stop(f"no idle flop gives the clock pin energy of {kind} ({name})")
        for run in names:
            internal = runs[run]["rows"][name][1]
            high = flop_state(liberty, cell, name, runs[run]["duty"])
            value = states[0] * (1 - high) + states[1] * high
            part = value * runs[run]["activity"].get(f"{name}.{pin}", 0.0)
            if part > internal:
                clamped[run] += 1
                cut[run] += part - internal
                part = internal
            flop_pins[run][name] = part
            parts[run][CLOCK_PINS] += part
            pin_internal[run] += part

    # internal power of tree cells and gates, and the switching of their nets
    # shared by capacitance between the wire and the pins that it drives
    nets = 0
    macro_pins = 0
    for name in clock_network:
        cell = netlist.cells[name]
        library = liberty[cell["type"]]
        own = CLOCK_GATES if library["gates"] else CLOCK_TREE
        outputs = [net for pin, net in cell["pins"].items() if library["pins"].get(pin) == "output" and net]
        shares = Counter()
        for net in outputs:
            if net not in wire_caps:
                stop(f"the parasitics hold no clock net {net} (driven by {name})")
            shares[CLOCK_WIRE] += wire_caps[net]
            for load, pin in netlist.loads.get(net, []):
                load_cell = netlist.cells[load]
                load_library = liberty.get(load_cell["type"]) or macro_liberty.get(load_cell["type"])
                if load_library is None or pin not in load_library["caps"]:
                    stop(f"no Liberty capacitance for pin {pin} of {load_cell['type']} ({load}) on the clock net {net}")
                if is_flop(liberty, load_cell) or load_cell["type"] in macro_liberty:
                    target = CLOCK_PINS
                    macro_pins += load_cell["type"] in macro_liberty
                elif load_library["gates"]:
                    target = CLOCK_GATES
                else:
                    target = CLOCK_TREE
                shares[target] += load_library["caps"][pin] * 1e-3
            nets += 1
        total = sum(shares.values())
        for run in names:
            _, internal, switching, _, _ = runs[run]["rows"][name]
            parts[run][own] += internal
            for target, capacitance in shares.items():
                parts[run][target] += switching * capacitance / total if total else 0.0
            if not total:
                parts[run][own] += switching

    notes = [
        f"{CLOCK_TREE}: internal power of the tree's buffers and inverters, and the switching of their clock nets "
        "in the share of the tree cells' own input pins",
        f"{CLOCK_GATES}: internal power of the clock gates, and the switching in the share of their clock input pins",
        f"{CLOCK_WIRE}: switching of the {nets} clock nets in the share of their wire, from the parasitics' net "
        "capacitance against the wire and pin capacitance",
        f"{CLOCK_PINS}: the flops' clock pin share of that switching, and their clock pin internal power, "
        f"the energy of a clock transition in each output state ({samples} idle flop samples) times its rate: "
        + ", ".join(f"{number} flops {rule}" for rule, number in how.most_common()),
    ]
    if macro_pins:
        notes.append(f"{CLOCK_PINS}: also the share of the {macro_pins} block clock pins that the clock nets reach, "
                     "from the blocks' Liberty views, while the blocks' own clock power stays with the blocks")
    for run in names:
        if clamped[run]:
            notes.append(f"{run}: {clamped[run]} flops' clock pin power was cut to their whole internal power, "
                         f"{cut[run] * 1e3:.4f} mW in all")
    return parts, flop_pins, pin_internal, notes


def gate_shares(netlist, liberty, clock_network, runs, names, groups, level):
    """How long each clock gate is open, from its output clock against its input clock."""
    flops = Counter()
    for (unit, group), data in groups.items():
        for gate, count in data["gate_flops"].items():
            flops[gate] += count
    rows = []
    for name in sorted(clock_network):
        cell = netlist.cells[name]
        library = liberty[cell["type"]]
        if not library["gates"]:
            continue
        clock = clock_pin(liberty, cell)
        output = [pin for pin in cell["pins"] if library["pins"].get(pin) == "output"]
        enables = [pin for pin in cell["pins"] if library["pins"].get(pin) == "input" and pin != clock]
        row = {"gate": name, "cell": cell["type"], "flops": flops[name]}
        for run in names:
            density, duty = runs[run]["activity"], runs[run]["duty"]
            root = density.get(f"{name}.{clock}", 0.0)
            row[f"open_{run}"] = density.get(f"{name}.{output[0]}", 0.0) / root if root and output else None
            for pin in enables:
                row[f"{pin}_high_{run}"] = duty.get(f"{name}.{pin}")
            _, internal, switching, _, _ = runs[run]["rows"][name]
            row[f"mw_{run}"] = (internal + switching) * 1e3
        rows.append(row)
    return rows


def format_ratio(virus, workload):
    if not workload:
        return "n/a"
    ratio = virus / workload
    return f"{ratio:,.0f}" if ratio >= 100 else f"{ratio:.3f}"


def format_row(cells):
    return ["   * - " + cells[0]] + [f"     - {cell}" for cell in cells[1:]]


def main():
    parser = argparse.ArgumentParser(description="Split sign-off's per-cell power of two runs into the units of a level.")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--netlist", required=True, help="the final netlist that both runs read")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF views of the hardened blocks")
    parser.add_argument("--workload", required=True, help="sign-off out folder of the workload's power run")
    parser.add_argument("--virus", required=True, help="sign-off out folder of the virus's power run")
    parser.add_argument("--csv", required=True, help="the table as CSV")
    parser.add_argument("--groups", help="register groups with their clock and output activity, as CSV")
    parser.add_argument("--spef", help="the parasitics that the runs read; default the workload run's own")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty views of the hardened blocks")
    arguments = parser.parse_args()

    # read the runs
    names = ("workload", "virus")
    runs = {}
    for run in names:
        folder = Path(getattr(arguments, run))
        figures, bench_run, inputs = read_report(folder)
        rows = read_instances(folder)
        density, duty = read_activity(folder)
        runs[run] = {"figures": figures, "bench": bench_run, "inputs": inputs, "rows": rows,
                     "activity": density, "duty": duty}
        say(f"{run}: {len(rows)} cells and {figures['power_mw']:.4f} mW on the bench run {bench_run}, from {folder}")
    if runs["workload"]["bench"] == runs["virus"]["bench"]:
        stop(f"both runs come from the bench run {runs['virus']['bench']}")
    differ = sorted(name for name in runs["workload"]["inputs"].keys() | runs["virus"]["inputs"].keys()
                    if runs["workload"]["inputs"].get(name) != runs["virus"]["inputs"].get(name))
    if differ:
        stop(f"the two runs read different files: {', '.join(differ[:5])}")

    # read the cells and the netlist
    say(f"reading {len(arguments.liberty)} Liberty files")
    liberty = read_liberty([Path(path) for path in arguments.liberty])
    macros = read_lef([Path(path) for path in arguments.macro_lef])
    say(f"reading the netlist {arguments.netlist}")
    netlist = read_netlist(Path(arguments.netlist), liberty, macros)
    say(f"{len(netlist.cells)} cells, {len(netlist.drivers)} driven nets, {len(netlist.ports)} port bits")
    for run in names:
        rows = runs[run]["rows"]
        missing = [name for name in netlist.cells if name not in rows]
        extra = [name for name in rows if name not in netlist.cells]
        if extra:
            stop(f"{run}: the power lists {len(extra)} cells that the netlist lacks, {', '.join(extra[:3])} first")
        if missing:
            stop(f"{run}: the power lacks {len(missing)} cells of the netlist, {', '.join(missing[:3])} first")
        changed = [name for name, row in rows.items() if row[0] != netlist.cells[name]["type"]]
        if changed:
            stop(f"{run}: {len(changed)} cells differ in type from the netlist, {changed[0]} first")

    # place every cell
    units, clock_network = place_cells(arguments.level, netlist, liberty, macros)

    # split the clock network into its parts
    spef = Path(arguments.spef) if arguments.spef else None
    if spef is None:
        found = sorted((Path(arguments.workload) / "parasitics").glob("*.spef"))
        if len(found) != 1:
            stop(f"the workload run holds {len(found)} parasitics files, give one with --spef")
        spef = found[0]
    say(f"reading the clock nets' wire capacitance from {spef}")
    macro_liberty = read_liberty([Path(path) for path in arguments.macro_liberty])
    parts, flop_pins, pin_internal, clock_notes = split_clock(netlist, liberty, clock_network, runs, names, read_spef(spef),
                                                              macro_liberty)

    # add up the power
    cells = Counter(unit for unit in units.values() if unit and unit != "macro")
    tree_cells = sum(1 for name in clock_network if not liberty[netlist.cells[name]["type"]]["gates"])
    cells[CLOCK_TREE], cells[CLOCK_GATES] = tree_cells, cells.pop(CLOCK_NETWORK, 0) - tree_cells
    order = [unit for unit, _ in UNITS[arguments.level]] + [MACRO_WIRING] * (MACRO_WIRING in cells) + CLOCK_PARTS
    dynamic = {run: Counter() for run in names}
    leakage = Counter()
    clock_leakage = Counter()
    flavours = {run: Counter() for run in names}
    enable_logic = set()
    for run in names:
        for name, (cell_type, internal, switching, leak, total) in runs[run]["rows"].items():
            unit = units[name]
            if unit is None and total != 0:
                stop(f"{run}: the physical cell {name} draws {total} W")
            if unit == CLOCK_NETWORK and name not in clock_network:
                dynamic[run][CLOCK_GATES] += internal + switching
                enable_logic.add(name)
            elif unit is not None and unit != CLOCK_NETWORK:
                dynamic[run][unit] += internal + switching - flop_pins[run].get(name, 0.0)
            if unit is not None:
                leakage[run] += leak
                flavour = re.search(r"_(R|L|SL)$", cell_type)
                flavours[run][flavour[1] if flavour else "other"] += leak
            if unit == CLOCK_NETWORK:
                clock_leakage[run] += leak
        for part in CLOCK_PARTS:
            dynamic[run][part] += parts[run][part]
    macro_count = sum(1 for unit in units.values() if unit == "macro")
    macro_power = {run: runs[run]["figures"].get("macro_power_mw") or 0.0 for run in names}
    if macro_count and not all(macro_power.values()):
        stop(f"{macro_count} macros, but a run reports no macro power")

    # build the table
    table = []
    for unit in order:
        table.append((unit, cells[unit], *(dynamic[run][unit] * 1e3 for run in names)))
    table.append((LEAKAGE, sum(cells.values()), *(leakage[run] * 1e3 for run in names)))
    if macro_count:
        table.append((f"tiles ({macro_count} macros, as sign-off counts them)", macro_count, *(macro_power[run] for run in names)))
    totals = [sum(row[2 + index] for row in table) for index in range(len(names))]
    table.append(("total", sum(cells.values()) + macro_count, *totals))

    if enable_logic:
        clock_notes.append(f"{CLOCK_GATES}: also the {len(enable_logic)} cells of enable logic that drive only "
                           "gates outside every unit")

    # check the sums against sign-off
    for index, run in enumerate(names):
        reported = runs[run]["figures"]["power_mw"]
        error = abs(totals[index] - reported) / reported
        verdict = "passed" if error <= TOLERANCE else "FAILED"
        say(f"{run}: units add up to {totals[index]:.4f} mW, sign-off gives {reported:.4f} mW, "
            f"{error * 100:.3f}% apart (at most {TOLERANCE * 100:g}%): {verdict}")
        if error > TOLERANCE:
            stop(f"{run}: the table does not add up to the run's total")
        # The clock cells' own power, leakage included, is sign-off's clock group.
        clock = runs[run]["figures"].get("clock_power_mw")
        network = sum(parts[run][part] for part in CLOCK_PARTS) - pin_internal[run] + clock_leakage[run]
        if clock is None:
            stop(f"{run}: sign-off gives no clock group power")
        error = abs(network * 1e3 - clock) / clock
        verdict = "passed" if error <= TOLERANCE else "FAILED"
        say(f"{run}: clock cells draw {network * 1e3:.4f} mW with their leakage and without the flops' clock pin "
            f"internal power, sign-off's clock group {clock:.4f} mW, {error * 100:.3f}% apart: {verdict}")
        if error > TOLERANCE:
            stop(f"{run}: the clock network's parts do not add up to sign-off's clock group")
    for note in clock_notes:
        say(f"measured: {note}")

    # leakage at the runs' corner, by threshold flavour
    for run in names:
        total = runs[run]["figures"]["power_mw"] * 1e-3
        say(f"{run}: leakage {leakage[run] * 1e3:.4f} mW, {100 * leakage[run] / total:.2f}% of {total * 1e3:.4f} mW; "
            + ", ".join(f"{flavour} {value * 1e3:.4f} mW ({100 * value / leakage[run]:.1f}%)"
                        for flavour, value in sorted(flavours[run].items())))

    # write the table
    Path(arguments.csv).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["unit", "cells", "workload_mw", "virus_mw", "virus_over_workload"])
        for unit, count, workload, virus in table:
            writer.writerow([unit, count, f"{workload:.5f}", f"{virus:.5f}", f"{virus / workload:.4f}" if workload else ""])
    say(f"wrote {arguments.csv}")

    # write the register groups
    if arguments.groups:
        groups = register_groups(arguments.level, netlist, liberty, units, clock_network, runs, names)
        with open(arguments.groups, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["unit", "group", "flops", "gate", "clock",
                             "clock_open_workload", "clock_open_virus", "toggles_workload", "toggles_virus",
                             "dynamic_mw_workload", "dynamic_mw_virus"])
            for (unit, group), data in sorted(groups.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
                flops = data["flops"]
                writer.writerow([unit, group, flops, " ".join(sorted(data["gates"])), " ".join(sorted(data["clocks"])),
                                 *(f"{data['open'][run] / flops:.3f}" for run in names),
                                 *(f"{data['toggles'][run] / flops:.3f}" for run in names),
                                 *(f"{data['dynamic'][run] * 1e3:.5f}" for run in names)])
        say(f"wrote {arguments.groups}, {len(groups)} register groups")

        # write how long each clock gate is open
        folder = Path(arguments.csv).parent
        gates = gate_shares(netlist, liberty, clock_network, runs, names, groups, arguments.level)
        columns = sorted({key for row in gates for key in row}, key=lambda key: (key not in ("gate", "cell", "flops"), key))
        with open(folder / "gates.csv", "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(columns)
            for row in sorted(gates, key=lambda row: -row["flops"]):
                writer.writerow([f"{row[key]:.4f}" if isinstance(row.get(key), float) else row.get(key, "") for key in columns])
        say(f"wrote {folder / 'gates.csv'}, {len(gates)} clock gates")
        for row in sorted(gates, key=lambda row: -row["flops"])[:10]:
            say(f"gate {row['gate']} ({row['flops']} flops) open " + ", ".join(
                f"{run} {row[f'open_{run}']:.3f}" if row[f"open_{run}"] is not None else f"{run} no clock" for run in names))

        # write the groups that draw the most while idle
        idle = [(key, data) for key, data in groups.items()
                if data["toggles"]["workload"] / data["flops"] < IDLE_TOGGLES]
        idle.sort(key=lambda item: -item[1]["dynamic"]["workload"])
        with open(folder / "idle.csv", "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["unit", "group", "flops", "gated", "clock_open_workload", "toggles_workload",
                             "workload_mw", "workload_uw_per_flop"])
            for (unit, group), data in idle:
                gated = "ungated" if data["gates"] == {"ungated"} else "gated" if "ungated" not in data["gates"] else "partly"
                writer.writerow([unit, group, data["flops"], gated, f"{data['open']['workload'] / data['flops']:.3f}",
                                 f"{data['toggles']['workload'] / data['flops']:.4f}",
                                 f"{data['dynamic']['workload'] * 1e3:.5f}",
                                 f"{data['dynamic']['workload'] * 1e6 / data['flops']:.3f}"])
        say(f"wrote {folder / 'idle.csv'}, {len(idle)} groups whose outputs toggle in under "
            f"{IDLE_TOGGLES:g} of the workload's clock cycles")
        for (unit, group), data in idle[:10]:
            gated = "ungated" if data["gates"] == {"ungated"} else "gated"
            say(f"idle {group} ({unit}, {data['flops']} flops, {gated}, clock open "
                f"{data['open']['workload'] / data['flops']:.3f}): {data['dynamic']['workload'] * 1e3:.4f} mW, "
                f"{data['dynamic']['workload'] * 1e6 / data['flops']:.2f} uW a flop")

    # write the leakage by threshold flavour
    folder = Path(arguments.csv).parent
    with open(folder / "leakage.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["run", "flavour", "leakage_mw", "share_of_leakage", "share_of_total"])
        for run in names:
            total = runs[run]["figures"]["power_mw"] * 1e-3
            for flavour, value in sorted(flavours[run].items()):
                writer.writerow([run, flavour, f"{value * 1e3:.5f}", f"{value / leakage[run]:.4f}", f"{value / total:.4f}"])
            writer.writerow([run, "all", f"{leakage[run] * 1e3:.5f}", "1.0000", f"{leakage[run] / total:.4f}"])
    say(f"wrote {folder / 'leakage.csv'}")

    # print the table
    lines = [f".. list-table:: {arguments.level} power in mW, dynamic for units and clock network", "   :header-rows: 1", ""]
    lines += format_row(["Unit", "Cells", f"Workload ({runs['workload']['bench']})",
                         f"Virus ({runs['virus']['bench']})", "Virus/workload"])
    for unit, count, workload, virus in table:
        lines += format_row([unit, f"{count:,}", f"{workload:.4f}", f"{virus:.4f}", format_ratio(virus, workload)])
    print("\n".join(lines), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
