#!/usr/bin/env python3
# Bench clock and reset edge check

import argparse
import bisect
import pathlib
import re
import sys
from fractions import Fraction

WINDOW = 1000
MARGIN_PS = 40
CLOCKS = ("clk", "ring_clk")
RESETS = ("rst_n", "ring_rst_n")
OWN_CLOCK = {"rst_n": "clk", "ring_rst_n": "ring_clk"}
END_MARK = "end of run"
UNIT_FS = {"s": 10**15, "ms": 10**12, "us": 10**9, "ns": 10**6, "ps": 10**3, "fs": 1}


class VcdError(Exception):
    pass


class Trace:
    """Value changes of the wanted signals of one VCD file, in ps"""

    def __init__(self):
        self.changes = {}
        self.end_ps = None
        self.ended = False

    def rising(self, name):
        return [time for time, old, new in self.changes[name] if new == "1" and old != "1"]

    def falling(self, name):
        return [time for time, old, new in self.changes[name] if new == "0" and old != "0"]


def plural(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def show(time):
    return str(time) if time.denominator == 1 else f"{float(time):.3f}"


def read_vcd(path, wanted):
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise VcdError(f"cannot read: {error}")
    if not text.strip():
        raise VcdError("empty file")
    tokens = text.split()
    position = 0

    # take the tokens of a command up to its $end
    def command_body(name):
        nonlocal position
        body = []
        while position < len(tokens) and tokens[position] != "$end":
            body.append(tokens[position])
            position += 1
        if position == len(tokens):
            raise VcdError(f"{name} without $end")
        position += 1
        return body

    # read the header
    tick_ps = None
    codes = {}
    declared = set()
    scopes = []
    while True:
        if position == len(tokens):
            raise VcdError("no $enddefinitions")
        token = tokens[position]
        position += 1
        if token == "$enddefinitions":
            command_body(token)
            break
        if not token.startswith("$"):
            raise VcdError(f"unexpected '{token}' in the header")
        body = command_body(token)
        if token == "$timescale":
            found = re.fullmatch(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", " ".join(body))
            if found is None:
                raise VcdError(f"timescale '{' '.join(body)}' not understood")
            tick_ps = Fraction(int(found.group(1)) * UNIT_FS[found.group(2)], 1000)
        elif token == "$scope":
            scopes.append(body[-1] if body else "")
        elif token == "$upscope":
            if scopes:
                scopes.pop()
        elif token == "$var":
            if len(body) < 4:
                raise VcdError(f"$var {' '.join(body)} is incomplete")
            code, name = body[2], body[3]
            declared.add(code)
            if name in wanted:
                if name in codes.values():
                    raise VcdError(f"{name} is declared twice")
                codes[code] = name
    if tick_ps is None:
        raise VcdError("no $timescale")
    missing = [name for name in wanted if name not in codes.values()]
    if missing:
        raise VcdError(f"missing signal {', '.join(missing)}")

    # read the value changes
    trace = Trace()
    trace.changes = {name: [] for name in wanted}
    current = {}
    time = None

    def record(code, value):
        if code not in declared:
            raise VcdError(f"value change of undeclared code '{code}'")
        if time is None:
            raise VcdError("value change before the first time")
        name = codes.get(code)
        if name is None:
            return
        if name not in current:
            current[name] = value
        elif current[name] != value:
            trace.changes[name].append((time, current[name], value))
            current[name] = value

    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token.startswith("#"):
            try:
                ticks = int(token[1:])
            except ValueError:
                raise VcdError(f"bad time '{token}'")
            now = ticks * tick_ps
            if time is not None and now < time:
                raise VcdError(f"time goes back to {show(now)} ps after {show(time)} ps")
            time = now
        elif token == "$comment":
            if " ".join(command_body(token)) == END_MARK:
                trace.ended = True
        elif token in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"):
            continue
        elif token.startswith("$"):
            raise VcdError(f"unexpected {token} after the header")
        elif token[0] in "01xXzZ":
            if len(token) < 2:
                raise VcdError(f"value change '{token}' without a code")
            record(token[1:], token[0].lower())
        elif token[0] in "bBrR":
            if position == len(tokens):
                raise VcdError(f"value change '{token}' without a code")
            record(tokens[position], token[1:].lower())
            position += 1
        else:
            raise VcdError(f"unexpected '{token}'")
        if trace.ended and position < len(tokens):
            raise VcdError("changes after the end-of-run mark")
    if not trace.ended:
        raise VcdError(f"no '{END_MARK}' mark, so the file is cut short or the run did not end")
    trace.end_ps = time
    return trace


def check_windows(name, edges, period_ps, say, need_window):
    """Every period, and every span of WINDOW cycles from a rising edge"""
    expected = WINDOW * period_ps
    periods = [later - earlier for earlier, later in zip(edges, edges[1:])]
    if not periods:
        say(f"  {name}: FAIL, {plural(len(edges), 'rising edge')}")
        return False, None
    wrong_periods = [index for index, period in enumerate(periods) if period != period_ps]
    if wrong_periods:
        say(f"  {name}: FAIL, {len(wrong_periods)} of {len(periods)} periods differ from {period_ps} ps "
            f"(first after edge {wrong_periods[0] + 1}: {show(periods[wrong_periods[0]])} ps)")
    if len(edges) < WINDOW + 1:
        if need_window:
            say(f"  {name}: FAIL, {plural(len(edges), 'rising edge')}, a window of {WINDOW} cycles needs {WINDOW + 1}")
            return False, None
        say(f"  {name}: {plural(len(edges), 'rising edge')}, shorter than a window of {WINDOW} cycles, "
            f"periods {show(min(periods))} to {show(max(periods))} ps")
        return not wrong_periods, None
    spans = [edges[index + WINDOW] - edges[index] for index in range(len(edges) - WINDOW)]
    last = len(spans) - 1
    say(f"  {name}: {len(edges)} rising edges, {len(spans)} windows of {WINDOW} cycles, "
        f"periods {show(min(periods))} to {show(max(periods))} ps")
    say(f"  {name}: first window, edges 1 to {WINDOW + 1}: {show(edges[0])} to {show(edges[WINDOW])} ps, "
        f"{show(spans[0])} ps")
    say(f"  {name}: last window, edges {last + 1} to {last + WINDOW + 1}: {show(edges[last])} to "
        f"{show(edges[-1])} ps, {show(spans[last])} ps")
    wrong = [index for index, span in enumerate(spans) if span != expected]
    if wrong:
        say(f"  {name}: FAIL, {len(wrong)} of {len(spans)} windows differ from {show(expected)} ps "
            f"(first at edge {wrong[0] + 1}: {show(spans[wrong[0]])} ps, spans {show(min(spans))} to "
            f"{show(max(spans))} ps)")
        return False, (last, edges[last], edges[-1], spans[last])
    say(f"  {name}: every window takes {show(expected)} ps")
    return not wrong_periods, (last, edges[last], edges[-1], spans[last])


def nearest(edges, time):
    """Distance from time to the nearest of the sorted edges, before or after"""
    if not edges:
        return None
    index = bisect.bisect_left(edges, time)
    return min(abs(edges[candidate] - time) for candidate in (index - 1, index) if 0 <= candidate < len(edges))


def check_resets(trace, say, every_clock):
    """Distance of every reset edge from the edges of both clocks"""
    clock_edges = {}
    for clock in CLOCKS:
        clock_edges[(clock, "rise")] = trace.rising(clock)
        clock_edges[(clock, "fall")] = trace.falling(clock)
    rows = []
    for reset in RESETS:
        for time, old, new in trace.changes[reset]:
            edge = {"1": "rise", "0": "fall"}.get(new, f"to {new}")
            distances = {key: nearest(edges, time) for key, edges in clock_edges.items()}
            rows.append((time, reset, edge, distances))
    rows.sort(key=lambda row: row[0])
    if not rows:
        say("  resets: FAIL, no edge of rst_n or ring_rst_n")
        return False, None

    def closest(kind):
        best = None
        for index, (time, reset, edge, distances) in enumerate(rows):
            for clock in CLOCKS:
                distance = distances[(clock, kind)]
                if distance is not None and (best is None or distance < best[0]):
                    best = (distance, index, clock)
        return best

    def under(row, kind):
        return any(row[3][(clock, kind)] is not None and row[3][(clock, kind)] < MARGIN_PS for clock in CLOCKS)

    # Each reset input reaches only the synchronizer on its own clock, so
    # outside the longest run an edge is judged against that clock alone.
    def judged_under(row):
        clocks = CLOCKS if every_clock else (OWN_CLOCK[row[1]],)
        return [clock for clock in clocks if row[3][(clock, "rise")] is not None and row[3][(clock, "rise")] < MARGIN_PS]

    rising = closest("rise")
    falling = closest("fall")
    near_rises = [row for row in rows if under(row, "rise")]
    judged_rises = [row for row in rows if judged_under(row)]
    near_falls = [row for row in rows if under(row, "fall")]

    # print the table of reset edges
    columns = [(clock, kind) for clock in CLOCKS for kind in ("rise", "fall")]
    say(f"  {'time ps':>12}  {'signal':<10}  {'edge':<5}" + "".join(f"  {clock + ' ' + kind:>13}" for clock, kind in columns))
    for index, (time, reset, edge, distances) in enumerate(rows):
        cells = "".join(f"  {'-' if distances[key] is None else show(distances[key]):>13}" for key in columns)
        marks = []
        if under(rows[index], "rise"):
            marks.append(f"under {MARGIN_PS} ps from a rising edge")
        if under(rows[index], "fall"):
            marks.append(f"under {MARGIN_PS} ps from a falling edge")
        if rising is not None and index == rising[1]:
            marks.append("closest to a rising edge")
        if falling is not None and index == falling[1]:
            marks.append("closest to a falling edge")
        say(f"  {show(time):>12}  {reset:<10}  {edge:<5}{cells}" + (f"  <- {', '.join(marks)}" if marks else ""))

    # judge the rising edges and report the falling ones
    if rising is None:
        say("  resets: FAIL, no rising clock edge to measure against")
        return False, rows[-1]
    distance, index, clock = rising
    say(f"  resets: {plural(len(rows), 'edge')}, closest to a rising edge {show(distance)} ps "
        f"({rows[index][1]} {rows[index][2]} at {show(rows[index][0])} ps, to {clock})")
    if judged_rises:
        say(f"  resets: FAIL, {plural(len(judged_rises), 'edge')} under {MARGIN_PS} ps from a rising edge of "
            f"{'either clock' if every_clock else 'its own clock'}")
    elif near_rises:
        say(f"  resets: {plural(len(near_rises), 'edge')} under {MARGIN_PS} ps from a rising edge of the other "
            f"clock, whose registers that reset does not reach (not judged)")
    if falling is not None:
        distance, index, clock = falling
        say(f"  resets: closest to a falling edge {show(distance)} ps ({rows[index][1]} {rows[index][2]} at "
            f"{show(rows[index][0])} ps, to {clock}), {plural(len(near_falls), 'edge')} under {MARGIN_PS} ps "
            f"from a falling edge (not judged)")
    return not judged_rises, rows[-1]


def main():
    parser = argparse.ArgumentParser(description="Check the bench clocks and reset edges in clock probe VCD files.")
    parser.add_argument("--clk-period-ps", type=int, required=True)
    parser.add_argument("--ring-period-ps", type=int, required=True)
    parser.add_argument("--ring-offset-ps", type=int, default=130)
    parser.add_argument("vcd", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()
    periods = {"clk": arguments.clk_period_ps, "ring_clk": arguments.ring_period_ps}

    def say(line=""):
        print(line, flush=True)

    say(f"bench_clock: {plural(len(arguments.vcd), 'file')}, clk {periods['clk']} ps, ring_clk {periods['ring_clk']} ps, "
        f"every period and every window of {WINDOW} cycles; reset edges at least {MARGIN_PS} ps from the rising edges "
        f"of both clocks in the longest run, and of their own clock in the others")
    verdicts = []
    traces = {}
    for path in arguments.vcd:
        say(f"bench_clock: reading {path}")
        try:
            traces[path] = read_vcd(path, CLOCKS + RESETS)
        except VcdError as error:
            say(f"  FAIL, {error}")
            say(f"bench_clock: FAIL {path.stem}")
            verdicts.append((path.stem, False))
    longest_path = max(traces, key=lambda path: len(traces[path].rising("clk")), default=None)

    longest = None
    for path, trace in traces.items():
        run = path.stem
        every_clock = path == longest_path
        say()
        say(f"bench_clock: judging {run}{', the longest run' if every_clock else ''}")
        changes = sum(len(changes) for changes in trace.changes.values())
        say(f"  {changes} value changes, end of run at {show(trace.end_ps)} ps")

        # check the clock periods and windows and the reset edges
        passed = True
        last_windows = {}
        for clock in CLOCKS:
            clock_passed, last_windows[clock] = check_windows(clock, trace.rising(clock), periods[clock], say,
                                                              every_clock)
            passed = passed and clock_passed
        resets_passed, last_reset = check_resets(trace, say, every_clock)
        passed = passed and resets_passed
        say(f"bench_clock: {'PASS' if passed else 'FAIL'} {run}")
        verdicts.append((run, passed))

        cycles = len(trace.rising("clk"))
        if longest is None or cycles > longest[1]:
            longest = (run, cycles, trace.end_ps, last_windows, last_reset)

    # name the longest run
    say()
    if longest is not None:
        run, cycles, end_ps, last_windows, last_reset = longest
        say(f"bench_clock: longest run {run}, {cycles} clk cycles, ending at {show(end_ps)} ps")
        for clock in CLOCKS:
            if last_windows[clock] is not None:
                last, start, end, span = last_windows[clock]
                say(f"  {clock} last window: edges {last + 1} to {last + WINDOW + 1}, {show(start)} to "
                    f"{show(end)} ps, {show(span)} ps")
        if last_reset is not None:
            time, reset, edge, distances = last_reset
            cells = ", ".join(f"{show(distances[(clock, kind)])} ps from {clock} {kind}"
                              for clock in CLOCKS for kind in ("rise", "fall") if distances[(clock, kind)] is not None)
            say(f"  last reset edge: {reset} {edge} at {show(time)} ps, {cells}")

    # The bench keeps asynchronous edges clear of rising edges that it puts
    # at half a period plus whole periods (ring_clk after its offset). Any
    # drift of the real edges from that grid at the end of the longest run
    # would eat into the 40 ps.
    if longest_path is not None:
        trace = traces[longest_path]
        for clock, first in (("clk", Fraction(periods["clk"], 2)),
                             ("ring_clk", arguments.ring_offset_ps + Fraction(periods["ring_clk"], 2))):
            edges = trace.rising(clock)
            offsets = [edge - (first + index * periods[clock]) for index, edge in enumerate(edges)]
            worst = max(offsets, key=abs)
            drifted = abs(worst) >= 1
            say(f"  {clock}: the bench's edge grid is {show(offsets[0])} ps from the first rising edge and "
                f"{show(offsets[-1])} ps from the last, at most {show(abs(worst))} ps"
                f"{', FAIL' if drifted else ''}")
            if drifted:
                verdicts.append((f"{longest_path.stem} {clock} grid", False))

    failed = [run for run, passed in verdicts if not passed]
    if failed:
        say(f"bench_clock: FAIL, {len(failed)} of {len(verdicts)} files: {' '.join(failed)}")
        return 1
    say(f"bench_clock: PASS, {len(verdicts)} of {len(verdicts)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
