#!/usr/bin/env python3
# IR drop hot spots

import argparse
import csv
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

VOLTAGE_COLUMNS = ("Instance", "X location", "Y location", "Voltage")
POWER_COLUMNS = ("instance", "cell", "total_w")
STRAP_LAYERS = ("M5", "M6", "M7", "M8", "M9")
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload)")
REPAIR_NAMES = re.compile(r"^(hold|rebuffer|load_slew|max_length|max_cap|split|wire|input|output)\d+$")
CLOCK_NETWORK = "clock network"
REPAIR_BUFFERS = "repair and port buffers"
FLAT_LOGIC = "flat logic"

# Lines of the SPECIALNETS section, with parentheses and semicolons spaced out
NET_LINE = re.compile(r"^- (\S+)(?: \( \S+ \S+ \))*((?: \+ \w+ \S+)*)(?: ;)?$")
OPTION_LINE = re.compile(r"^\+ \w+ \S+(?: \+ \w+ \S+)*(?: ;)?$|^;$")
WIRE_LINE = re.compile(r"^(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\w+) (\d+)(?: \+ (?:SHAPE|MASK|STYLE) \w+)*"
                       r"((?: \( [-\d*]+ [-\d*]+(?: \d+)? \))+)(?: \w+)?(?: ;)?$")


def say(text):
    print(f"ir-hotspots: {text}", flush=True)


def stop(text):
    say(f"FAILED: {text}")
    sys.exit(1)


def need_file(path):
    if not path.is_file():
        stop(f"no file {path}")
    return path


def nominal_voltage(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(need_file(path), "rt") as stream:
        for line in stream:
            match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", line)
            if match:
                return float(match[1])
    stop(f"{path} states no nom_voltage")


def read_voltages(path):
    pins = []
    with open(need_file(path), newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [column for column in VOLTAGE_COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            stop(f"{path}: the header lacks {', '.join(missing)}")
        for row in reader:
            try:
                if None in row or None in row.values():
                    raise ValueError
                name = row["Instance"].replace("\\", "")
                pins.append((name, float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (AttributeError, TypeError, ValueError):
                stop(f"{path}:{reader.line_num}: cannot read the line")
    if not pins:
        stop(f"{path} holds no pins")
    return pins


def read_power(path):
    power = {}
    with open(need_file(path), newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = [column for column in POWER_COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            stop(f"{path}: the header lacks {', '.join(missing)}")
        for row in reader:
            try:
                if None in row or None in row.values():
                    raise ValueError
                power[row["instance"].replace("\\", "")] = (row["cell"], float(row["total_w"]))
            except (AttributeError, TypeError, ValueError):
                stop(f"{path}:{reader.line_num}: cannot read the line")
    if not power:
        stop(f"{path} holds no instances")
    return power


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for number, line in enumerate(open(need_file(path)), 1):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                try:
                    sizes[name] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    stop(f"{path}:{number}: cannot read the SIZE line")
    return sizes


def read_special_line(line, nets, net, path, number):
    """Take one line of the SPECIALNETS section, and return the net that it belongs to."""
    text = " ".join(line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split())
    match = NET_LINE.match(text)
    if match:
        net = nets.setdefault(match[1], {"use": None, "straps": []})
        text = match[2].strip()
        if not text:
            return net
    if net is not None and OPTION_LINE.match(text):
        use = re.search(r"\+ USE (\w+)", text)
        if use:
            net["use"] = use[1]
        return net
    match = WIRE_LINE.match(text)
    if net is None or not match:
        stop(f"{path}:{number}: cannot read the line in SPECIALNETS")
    layer, width = match[1], int(match[2])
    if layer not in STRAP_LAYERS or width == 0:
        return net

    # keep each straight piece of wire with its centre line and box
    points = []
    for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", match[3]):
        previous = points[-1] if points else (None, None)
        points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
    half = width / 2
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 == x1 and y0 != y1:
            net["straps"].append((layer, "vertical", x0, (x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
        elif y0 == y1 and x0 != x1:
            net["straps"].append((layer, "horizontal", y0, (min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
        elif x0 != x1:
            stop(f"{path}:{number}: a diagonal wire on {layer}")
    return net


def read_def(path, macro_sizes):
    """Die area and units, macro boxes and special nets of a DEF."""
    units = die = None
    macros = []
    section = None
    special = None
    for number, line in enumerate(open(need_file(path)), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4:
                stop(f"{path}:{number}: the die area is not a rectangle")
            die = numbers
        elif words[0] in ("COMPONENTS", "SPECIALNETS"):
            section = words[0]
            net = None
            if section == "SPECIALNETS":
                special = {}
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "SPECIALNETS":
            net = read_special_line(line, special, net, path, number)
        elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in macro_sizes:
            match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not match:
                stop(f"{path}:{number}: cannot read the place of macro {words[1]}")
            width, height = (units * size for size in macro_sizes[words[2]])
            if match[3] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match[1]), int(match[2])
            macros.append((words[1], (x, y, x + width, y + height)))
    if units is None or die is None:
        stop(f"{path} states no UNITS or DIEAREA")
    if special is None:
        stop(f"{path} has no SPECIALNETS section")
    return units, die, macros, special


def unit_depth(names):
    """Levels of hierarchy to keep, past wrappers that hold every module."""
    paths = [name.split(".")[:-1] for name in names if "." in name]
    depth = 1
    while len({tuple(path[:depth]) for path in paths}) == 1 and any(len(path) > depth for path in paths):
        depth += 1
    return depth


def unit_of(name, depth, macro_names):
    if name in macro_names:
        return f"{name} (macro)"
    if CLOCK_NAMES.match(name):
        return CLOCK_NETWORK
    if REPAIR_NAMES.match(name):
        return REPAIR_BUFFERS
    if "." not in name:
        return FLAT_LOGIC
    return ".".join(name.split(".")[:-1][:depth])


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def hot_spots(pins, judged, drop_of, die, step, count):
    """The worst bins, each away from every worse bin already listed."""
    worst = {}
    for index in judged:
        name, x, y, volts = pins[index]
        key = (int((x - die[0]) // step), int((y - die[1]) // step))
        drop = drop_of(volts)
        if key not in worst or drop > worst[key][0]:
            worst[key] = (drop, index)
    listed = []
    for key, (drop, index) in sorted(worst.items(), key=lambda item: -item[1][0]):
        if any(abs(key[0] - other[0]) <= 1 and abs(key[1] - other[1]) <= 1 for other, _, _ in listed):
            continue
        listed.append((key, drop, index))
        if len(listed) == count:
            break
    return listed


def describe_bin(key, pins, step, die, power, depth, macros, special, units, groups_shown):
    left = die[0] + key[0] * step
    bottom = die[1] + key[1] * step
    box = (left, bottom, min(left + step, die[2]), min(bottom + step, die[3]))
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    macro_names = {name for name, _ in macros}

    # group the cells whose supply pin lies in the bin
    groups = defaultdict(lambda: [0, 0.0])
    unknown = 0
    for name, x, y, _ in pins:
        if not name or (int((x - die[0]) // step), int((y - die[1]) // step)) != key:
            continue
        if name not in power:
            unknown += 1
            continue
        cell, watts = power[name]
        if PHYSICAL_CELLS.match(cell):
            continue
        group = groups[unit_of(name, depth, macro_names)]
        group[0] += 1
        group[1] += watts

    # add the macros that the bin overlaps
    dbu_box = tuple(value * units for value in box)
    region = "core" if not macros else None
    for name, macro_box in macros:
        if overlaps(dbu_box, macro_box):
            groups.setdefault(f"{name} (macro)", [1, power.get(name, ("", 0.0))[1]])
            if macro_box[0] <= centre[0] * units < macro_box[2] and macro_box[1] <= centre[1] * units < macro_box[3]:
                region = f"over {name}"
    if region is None:
        in_row = any(macro_box[1] <= centre[1] * units < macro_box[3] for _, macro_box in macros)
        region = "channel" if in_row else "spine"

    # list the groups, largest first
    ranked = sorted(groups.items(), key=lambda item: (-item[1][1], item[0]))
    lines = []
    for name, (cells, watts) in ranked[:groups_shown]:
        if name.endswith("(macro)") and watts == 0:
            lines.append(f"{name}, no power in the power file")
        else:
            lines.append(f"{name} {watts * 1e6:.2f} uW ({plural(cells, 'cell')})")
    rest = ranked[groups_shown:]
    if rest:
        lines.append(f"{plural(len(rest), 'more group')} {sum(watts for _, (_, watts) in rest) * 1e6:.2f} uW")
    if unknown:
        lines.append(f"{unknown} pins of instances missing from the power file")
    if not lines:
        lines.append("no cells")

    # count the straps of each net over the bin
    straps = {}
    for net_name, net in special.items():
        seen = {layer: set() for layer in STRAP_LAYERS}
        for layer, direction, line, strap_box in net["straps"]:
            if overlaps(dbu_box, strap_box):
                seen[layer].add((direction, line))
        straps[net_name] = ", ".join(f"{layer} {len(seen[layer])}" for layer in STRAP_LAYERS)
    return centre, region, lines, straps


def list_table(title, header, rows):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            marker = "   * - " if column == 0 else "     - "
            if isinstance(cell, list):
                text.append(f"{marker}- {cell[0]}")
                text.extend(f"       - {item}" for item in cell[1:])
            else:
                text.append(f"{marker}{cell}")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="List the static IR drop hot spots of a level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--ir-dir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--power", required=True, help="the sign-off run's power of each instance")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="abstracts of the macros placed in the level")
    parser.add_argument("--liberty", required=True, help="a Liberty file of the corner that sign-off uses")
    parser.add_argument("--bin", type=float, required=True, help="bin size in um")
    parser.add_argument("--count", type=int, default=5, help="hot spots per net")
    parser.add_argument("--groups", type=int, default=4, help="groups of cells shown per hot spot")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", help="also write the tables to this file")
    arguments = parser.parse_args()
    if arguments.bin <= 0 or arguments.count < 1:
        stop("the bin size and the count must be positive")

    # read the layout, the power and the supply
    supply = nominal_voltage(Path(arguments.liberty))
    macro_sizes = read_macro_sizes([Path(path) for path in arguments.macro_lef])
    say(f"{arguments.level}: reading {arguments.def_file}")
    units, die_dbu, macros, special = read_def(Path(arguments.def_file), macro_sizes)
    die = [value / units for value in die_dbu]
    for net_name in arguments.nets:
        if net_name not in special or special[net_name]["use"] not in ("POWER", "GROUND"):
            stop(f"{arguments.def_file} has no special net {net_name} of use POWER or GROUND")
        say(f"{net_name}: {len(special[net_name]['straps'])} strap pieces on {STRAP_LAYERS[0]} to {STRAP_LAYERS[-1]}")
    say(f"{arguments.level}: {len(macros)} macros, supply {supply:g} V, bins of {arguments.bin:g} um")
    power = read_power(Path(arguments.power))
    depth = unit_depth(name for name in power if name not in {macro for macro, _ in macros})
    say(f"{len(power)} instances in {arguments.power}, units named by {plural(depth, 'level')} of hierarchy")

    tables = []
    for net_name in arguments.nets:
        source = Path(arguments.ir_dir) / f"{net_name}.voltage.csv"
        say(f"{net_name}: reading {source}")
        pins = read_voltages(source)
        if special[net_name]["use"] == "POWER":
            drop_of = lambda volts: supply - volts
        else:
            drop_of = lambda volts: volts

        # Leave out fill, decap and tap cells, which draw no current, so that
        # each hot spot is named after a cell that does.
        judged = [index for index, pin in enumerate(pins)
                  if not PHYSICAL_CELLS.match(power.get(pin[0], ("", 0.0))[0])]
        if not judged:
            stop(f"{source} holds no pins of cells that draw current")
        spots = hot_spots(pins, judged, drop_of, die, arguments.bin, arguments.count)
        rows = []
        for rank, (key, drop, index) in enumerate(spots, 1):
            centre, region, groups, straps = describe_bin(key, pins, arguments.bin, die, power, depth, macros,
                                                          special, units, arguments.groups)
            rows.append([str(rank), f"{drop * 1e3:.3f}", f"{100 * drop / supply:.3f}",
                         f"{centre[0]:.1f}, {centre[1]:.1f}", f"``{pins[index][0] or 'grid node'}``", region, groups]
                        + [straps[name] for name in arguments.nets])
        say(f"{net_name}: {len(pins)} pins, {len(pins) - len(judged)} of them on fill, decap and tap cells, "
            f"worst {spots[0][1] * 1e3:.3f} mV at {pins[spots[0][2]][0]}, {len(spots)} hot spots listed")
        title = f"{arguments.level} {net_name} hot spots, {arguments.bin:g} um bins, supply {supply:g} V"
        header = ["Rank", "Drop (mV)", "Drop (%)", "Centre (um)", "Worst instance", "Region", "Placed under it"] \
            + [f"{name} straps" for name in arguments.nets]
        tables.append(list_table(title, header, rows))

    text = "\n\n".join(tables) + "\n"
    print(text)
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
        say(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
