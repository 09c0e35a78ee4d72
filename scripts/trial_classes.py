#!/usr/bin/env python3
# Slack histogram and path classes of a trial stage

import argparse
import pathlib
import re
import sys


def say(text):
    print(f"trial: {text}", flush=True)


def stop(text):
    print(f"trial: FAILED: {text}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("folder", type=pathlib.Path)
parser.add_argument("--level", required=True)
parser.add_argument("--bin-ps", type=float, default=10.0)
parser.add_argument("--last-bin-ps", type=float, default=200.0)
parser.add_argument("--skew-ps", type=float, default=15.0, help="early capture that makes a path a skew path")
parser.add_argument("--wire-share", type=float, default=0.25, help="share of wire delay that makes a path a wire path")
arguments = parser.parse_args()

# read every endpoint's slack
endpoint_file = arguments.folder / "endpoints.txt"
path_file = arguments.folder / "paths.txt"
for file in (endpoint_file, path_file):
    if not file.exists():
        stop(f"{file} is missing")
slacks = []
for line in endpoint_file.read_text().splitlines():
    found = re.match(r"^(\S+).*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$", line)
    if found:
        slacks.append(float(found.group(2)))
if not slacks:
    stop(f"{endpoint_file} holds no endpoint")
say(f"{arguments.level}: {len(slacks)} endpoints, worst {min(slacks):.1f} ps")

# count endpoints in bins of slack
rows = ["| Setup slack (ps) | Endpoints |", "|---|---|"]
low = arguments.bin_ps * (min(slacks) // arguments.bin_ps)
while low < arguments.last_bin_ps:
    high = low + arguments.bin_ps
    count = sum(1 for slack in slacks if low <= slack < high)
    rows.append(f"| {low:.0f} to {high:.0f} | {count} |")
    low = high
rows.append(f"| {arguments.last_bin_ps:.0f} and above | {sum(1 for slack in slacks if slack >= arguments.last_bin_ps)} |")
(arguments.folder / "histogram.md").write_text("\n".join(rows) + "\n")

# split the path report into paths
text = path_file.read_text()
blocks = [block for block in re.split(r"^Startpoint: ", text, flags=re.MULTILINE)[1:]]
if not blocks:
    stop(f"{path_file} holds no path")
arithmetic = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")
chain_cell = re.compile(r"^(AND|OR|NAND|NOR|AO|OA|AOI|OAI)\d")
point = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
table = ["| Slack (ps) | Start | End | Levels | Carry cells | Wire share | Clock skew (ps) | Class |",
         "|---|---|---|---|---|---|---|---|"]
parsed = []
for block in blocks:
    start = block.split()[0]
    end = re.search(r"^Endpoint: (\S+)", block, re.MULTILINE).group(1)
    slack = float(re.search(r"(-?[0-9.]+)\s+slack", block).group(1))
    launch, capture = block.split("data arrival time", 1)
    capture = capture.split("data required time", 1)[0]
    edge = re.search(r"^\s*([0-9.]+)\s+[0-9.]+\s+clock \S+ \(rise edge\)", capture, re.MULTILINE)
    if edge is None:
        # a set_max_delay bound without a capture clock
        parsed.append((slack, f"| {slack:.1f} | {start} | {end} | | | | | bound without a clock |"))
        continue
    period = float(edge.group(1))

    # launch and capture clock arrival at the registers
    launch_clock = None
    capture_clock = None
    data = []
    in_data = False
    from_port = "input external delay" in launch
    for line in launch.splitlines():
        found = point.match(line)
        if not found:
            continue
        delay, time, pin, master = float(found.group(1)), float(found.group(2)), found.group(3), found.group(4)
        if not in_data and not from_port and pin.rsplit("/", 1)[0] == start:
            launch_clock = time
            in_data = True
            continue
        if from_port and not in_data and pin == start:
            in_data = True
        if in_data:
            data.append((delay, pin, master))
    for line in capture.splitlines():
        found = point.match(line)
        if found and found.group(3).rsplit("/", 1)[0] == end.rsplit("/", 1)[0] and capture_clock is None:
            capture_clock = float(found.group(2)) - period
    to_port = "output external delay" in capture

    # cell and wire delay of the data path
    cells = [(delay, master) for delay, pin, master in data if pin.rsplit("/", 1)[-1] in ("Y", "QN", "Q", "CON", "SN", "GCLK")]
    wires = sum(delay for delay, pin, master in data if pin.rsplit("/", 1)[-1] not in ("Y", "QN", "Q", "CON", "SN", "GCLK"))
    total = sum(delay for delay, pin, master in data)
    carry = sum(1 for delay, master in cells if arithmetic.match(master))
    run = longest = 0
    for delay, master in cells:
        run = run + 1 if chain_cell.match(master) else 0
        longest = max(longest, run)
    # The late launch and early capture derates of the shared tree come
    # back as the reconvergence credit, so the skew is taken net of it.
    credit = re.search(r"^\s*(-?[0-9.]+)\s+[0-9.]+\s+clock reconvergence pessimism", capture, re.MULTILINE)
    skew = None
    if launch_clock is not None and capture_clock is not None:
        skew = launch_clock - capture_clock - (float(credit.group(1)) if credit else 0.0)

    # sort the path by its first cause
    if from_port or to_port:
        kind = "port budget"
    elif skew is not None and skew > arguments.skew_ps:
        kind = "clock skew"
    elif carry >= 3 or longest >= 8:
        kind = "adder or comparator"
    elif total > 0 and wires / total > arguments.wire_share:
        kind = "wire"
    else:
        kind = "logic depth"
    skew_text = "" if skew is None else f"{skew:+.1f}"
    parsed.append((slack, f"| {slack:.1f} | {start} | {end} | {len(cells)} | {max(carry, longest)} | "
                          f"{wires / total if total else 0:.2f} | {skew_text} | {kind} |"))

# keep the worst 20 over every path group
classes = {}
for slack, row in sorted(parsed, key=lambda item: item[0])[:20]:
    kind = row.rsplit("|", 2)[1].strip()
    classes[kind] = classes.get(kind, 0) + 1
    table.append(row)
(arguments.folder / "classes.md").write_text("\n".join(table) + "\n")
for kind, count in sorted(classes.items(), key=lambda item: -item[1]):
    say(f"{arguments.level}: {count} of the worst {min(20, len(parsed))} paths: {kind}")
say(f"wrote {arguments.folder}/histogram.md and classes.md")
