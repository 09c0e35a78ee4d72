#!/usr/bin/env python3
# IR drop maps

import argparse
import csv
import gzip
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

BINS = 160
BIN_PIXELS = 4
MARGIN = 16
TEXT_SCALE = 2
BAR_WIDTH = 18
COLUMNS = ("Instance", "X location", "Y location", "Voltage")

# Colour scale from no drop (dark blue) to the largest drop (yellow)
SCALE = np.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], dtype=float)
EMPTY = (200, 200, 200)

# 5x7 glyphs, one row of five bits a byte, top row first
GLYPHS = {
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C",
    "A": "0E1111111F1111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1C12111111121C",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F",
    "a": "00000E010F110F", "b": "1010161911111E", "c": "00000E1010110E", "d": "01010D1311110F",
    "e": "00000E111F100E", "f": "0609081C080808", "g": "000F11110F010E", "h": "10101619111111",
    "i": "04000C0404040E", "j": "0200060202120C", "k": "10101214181412", "l": "0C04040404040E",
    "m": "00001A15151111", "n": "00001619111111", "o": "00000E1111110E", "p": "00001E111E1010",
    "q": "00000D130F0101", "r": "00001619101010", "s": "00000E100E011E", "t": "08081C08080906",
    "u": "0000111111130D", "v": "00001111110A04", "w": "0000111115150A", "x": "0000110A040A11",
    "y": "000011110F010E", "z": "00001F0204081F",
    " ": "00000000000000", ".": "00000000000C0C", ",": "000000000C0408", "%": "18190204081303",
    "(": "02040808080402", ")": "08040202020408", "-": "0000001F000000", ":": "000C0C000C0C00",
    "/": "00010204081000", "=": "00001F001F0000", "_": "0000000000001F",
}


def say(text):
    print(f"ir-map: {text}", flush=True)


def stop(text):
    say(f"FAILED: {text}")
    sys.exit(1)


def read_voltages(path):
    if not path.is_file():
        stop(f"no voltage file {path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            stop(f"{path}: the header lacks {', '.join(missing)}")
        for row in reader:
            try:
                rows.append((row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                stop(f"{path}:{reader.line_num}: cannot read the line")
    if not rows:
        stop(f"{path} holds no voltage")
    return rows


def nominal_voltage(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        for line in stream:
            match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", line)
            if match:
                return float(match[1])
    stop(f"{path} states no nom_voltage")


def colours(values):
    """Colours of values between 0 and 1."""
    position = np.clip(values, 0, 1) * (len(SCALE) - 1)
    low = np.minimum(position.astype(int), len(SCALE) - 2)
    part = (position - low)[..., None]
    return (SCALE[low] * (1 - part) + SCALE[low + 1] * part).astype(np.uint8)


def draw_text(image, x, y, text, colour=(0, 0, 0), scale=TEXT_SCALE):
    for character in text:
        code = GLYPHS.get(character, GLYPHS[" "])
        for row in range(7):
            bits = int(code[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    top = y + row * scale
                    left = x + column * scale
                    image[top:top + scale, left:left + scale] = colour
        x += 6 * scale


def text_width(text, scale=TEXT_SCALE):
    return len(text) * 6 * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def drop_grid(x, y, drop):
    """The largest drop in each bin, with empty bins filled from their neighbours."""
    left, right, bottom, top = x.min(), x.max(), y.min(), y.max()
    step = max(right - left, top - bottom) / BINS or 1.0
    columns = int((right - left) / step) + 1
    rows = int((top - bottom) / step) + 1
    grid = np.full((rows, columns), np.nan)
    column = ((x - left) / step).astype(int)
    row = (rows - 1) - ((y - bottom) / step).astype(int)
    order = np.argsort(drop)
    grid[row[order], column[order]] = drop[order]

    # fill the gaps between rails and cells
    for _ in range(4):
        empty = np.isnan(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=np.nan)
        neighbours = np.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                               for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        with np.errstate(all="ignore"):
            filled = np.nanmax(np.where(np.isnan(neighbours), -np.inf, neighbours), axis=0)
        grid[empty] = np.where(np.isfinite(filled[empty]), filled[empty], np.nan)
    return grid, (left, right, bottom, top, step)


def draw_map(level, net, rows, supply, limit_pct, path):
    x = np.array([row[1] for row in rows])
    y = np.array([row[2] for row in rows])
    volts = np.array([row[3] for row in rows])

    # measure the drop from the rail's own level
    power = np.median(volts) > supply / 2
    drop_mv = 1e3 * (supply - volts if power else volts)
    loads = np.array([bool(row[0]) for row in rows])
    judged = np.where(loads)[0] if loads.any() else np.arange(len(rows))
    worst = judged[np.argmax(drop_mv[judged])]
    worst_mv = drop_mv[worst]
    worst_pct = 100 * worst_mv / (1e3 * supply)
    limit_mv = limit_pct / 100 * supply * 1e3
    top_mv = worst_mv if worst_mv > 0 else limit_mv

    # lay out the picture
    grid, (left, right, bottom, top, step) = drop_grid(x, y, drop_mv)
    map_height, map_width = grid.shape[0] * BIN_PIXELS, grid.shape[1] * BIN_PIXELS
    line = 9 * TEXT_SCALE
    title = [f"{level} {net}: static IR drop, supply {supply:g} V, limit {limit_pct:g}% ({limit_mv:.2f} mV)",
             f"worst {worst_mv:.2f} mV ({worst_pct:.3f}%) at ({x[worst]:.1f}, {y[worst]:.1f}) um"
             + (", OVER THE LIMIT" if worst_pct > limit_pct else "")]
    footer = f"x {left:.1f} to {right:.1f} um, y {bottom:.1f} to {top:.1f} um, {len(rows)} nodes"
    above = limit_mv > top_mv
    labels = [f"{top_mv:.2f} mV", f"limit {limit_mv:.2f}" + (" off scale" if above else ""), "0 mV"]
    bar_left = MARGIN + map_width + MARGIN
    width = max(bar_left + BAR_WIDTH + 8 + max(map(text_width, labels)) + MARGIN,
                2 * MARGIN + max(map(text_width, title + [footer])))
    map_top = MARGIN + 2 * line + MARGIN
    height = map_top + map_height + MARGIN + line + MARGIN
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    # draw the map
    painted = np.empty(grid.shape + (3,), dtype=np.uint8)
    known = ~np.isnan(grid)
    painted[known] = colours(grid[known] / top_mv)
    painted[~known] = EMPTY
    image[map_top:map_top + map_height, MARGIN:MARGIN + map_width] = painted.repeat(BIN_PIXELS, 0).repeat(BIN_PIXELS, 1)

    # mark the worst point
    centre_x = MARGIN + int((x[worst] - left) / step * BIN_PIXELS)
    centre_y = map_top + map_height - 1 - int((y[worst] - bottom) / step * BIN_PIXELS)
    for radius, colour in ((9, (0, 0, 0)), (7, (255, 255, 255)), (5, (0, 0, 0))):
        rows_around, columns_around = np.ogrid[:height, :width]
        ring = np.abs(np.hypot(rows_around - centre_y, columns_around - centre_x) - radius) < 1.0
        image[ring] = colour
    image[max(centre_y - 14, 0):centre_y + 15, centre_x] = (255, 0, 0)
    image[centre_y, max(centre_x - 14, 0):centre_x + 15] = (255, 0, 0)

    # draw the colour bar and its limit
    levels = np.linspace(1, 0, map_height)[:, None].repeat(BAR_WIDTH, 1)
    image[map_top:map_top + map_height, bar_left:bar_left + BAR_WIDTH] = colours(levels)
    limit_row = map_top + int(max(1 - limit_mv / top_mv, 0) * (map_height - 1))
    if not above:
        image[limit_row, bar_left - 4:bar_left + BAR_WIDTH + 4] = (255, 0, 0)
    text_left = bar_left + BAR_WIDTH + 8
    draw_text(image, text_left, map_top, labels[0])
    draw_text(image, text_left, min(max(limit_row - line // 2, map_top + line), map_top + map_height - 2 * line), labels[1],
              (200, 0, 0))
    draw_text(image, text_left, map_top + map_height - 7 * TEXT_SCALE, labels[2])

    # write the titles
    draw_text(image, MARGIN, MARGIN, title[0])
    draw_text(image, MARGIN, MARGIN + line, title[1], (200, 0, 0) if worst_pct > limit_pct else (0, 0, 0))
    draw_text(image, MARGIN, map_top + map_height + MARGIN, footer)
    write_png(path, image)
    return worst_mv, worst_pct, rows[worst][0], x[worst], y[worst]


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of each supply net over the die.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--ir-dir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--limits", required=True, help="the level's limits file")
    parser.add_argument("--liberty", required=True, help="a Liberty file of the corner that sign-off uses")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    limits = tomllib.loads(Path(arguments.limits).read_text())
    limit_pct = limits.get("limits", {}).get("ir_drop_pct")
    if limit_pct is None:
        stop(f"{arguments.limits} sets no ir_drop_pct")
    supply = nominal_voltage(arguments.liberty)
    say(f"{arguments.level}: supply {supply:g} V, limit {limit_pct:g}% of it")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for net in arguments.nets:
        source = Path(arguments.ir_dir) / f"{net}.voltage.csv"
        say(f"{net}: reading {source}")
        rows = read_voltages(source)
        target = out / f"{net}.png"
        worst_mv, worst_pct, instance, x, y = draw_map(arguments.level, net, rows, supply, limit_pct, target)
        state = "over the limit" if worst_pct > limit_pct else "within the limit"
        say(f"{net}: {len(rows)} nodes, worst {worst_mv:.3f} mV ({worst_pct:.3f}%) at {instance or 'a grid node'} "
            f"({x:.2f}, {y:.2f}), {state}; wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
