#!/usr/bin/env python3
"""Clock periods of the hand-off constraints"""

import argparse
import re
import sys
from pathlib import Path

SOURCE_PERIOD = re.compile(r"^set\s+(clk_period|ring_period)\s+(\d+)\s*$", re.M)
CLOCK = re.compile(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)", re.M)
SOURCE_NAMES = {"clk_period": "clk", "ring_period": "ring_clk"}
TIMED_MODES = ("func", "capture")


def source_periods(path):
    periods = {}
    for name, value in SOURCE_PERIOD.findall(path.read_text()):
        periods[SOURCE_NAMES[name]] = int(value) / 1000.0
    if "clk" not in periods:
        raise SystemExit(f"handoff periods: no 'set clk_period' in {path}")
    return periods


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--constraints", required=True, type=Path)
    parser.add_argument("--levels", nargs="+", required=True)
    args = parser.parse_args()

    lines = []
    mismatches = 0
    for level in args.levels:
        expected = source_periods(args.constraints / level / f"{level}.sdc")
        for mode in TIMED_MODES:
            sdc = args.handoff / level / f"{level}_{mode}.sdc"
            if not sdc.is_file():
                print(f"handoff periods: missing {sdc}")
                mismatches += 1
                continue
            found = {name: float(value) for name, value in CLOCK.findall(sdc.read_text())}
            for clock, period in sorted(expected.items()):
                got = found.get(clock)
                verdict = "ok" if got is not None and abs(got - period) < 1e-6 else "MISMATCH"
                if verdict != "ok":
                    mismatches += 1
                shown = "none" if got is None else f"{got:.3f}"
                line = f"{level} {mode} {clock}: {shown} ns, source {period:.3f} ns, {verdict}"
                print(f"handoff periods: {line}")
                lines.append(line)

    (args.handoff / "periods.txt").write_text("\n".join(lines) + "\n")
    if mismatches:
        print(f"handoff periods: FAILED, {mismatches} clock periods differ from the constraints")
        return 1
    print("handoff periods: every clock period matches the constraints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
