#!/usr/bin/env python3
# Power window of the workload

import argparse
import os
import re
import tomllib

import checklib

NAME = "power-window"
WINDOW_LINE = re.compile(r"WINDOW (\w+) (\S+) (\S+)")
BENCH_HITS = re.compile(r"  workload: (\d+) hits taken in (\d+) cycles")
KEYS = ("from_ns", "to_ns")
COMMENT = [
    "# The window is the workload's streaming part, from the clock edge that takes\n",
    "# the first hit to the edge that takes the last one. The tick markers that\n",
    "# close each stream are not hits and come after it. Both times are written by\n",
    "# scripts/power_window.py (make power-window-write).\n",
]


def number(value):
    # Whole nanoseconds without a fraction, as the configurations hold them
    return str(int(value)) if float(value).is_integer() else f"{value:.3f}"


def read_window(log):
    # The monitor's lines, by name, and the bench's own figures
    window = {}
    figures = {}
    for line in open(log, errors="replace"):
        match = WINDOW_LINE.fullmatch(line.strip())
        if match:
            window[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        match = BENCH_HITS.match(line)
        if match:
            figures["hits"] = int(match.group(1))
            figures["span"] = int(match.group(2))
        if line.startswith("FIGURE cycles "):
            figures["cycles"] = int(line.split()[2])
    return window, figures


def power_section(lines, path):
    # First and end line of the [power] table
    start = next((index for index, line in enumerate(lines) if re.match(r"\[power\]\s*(#.*)?$", line)), None)
    if start is None:
        raise ValueError(f"{path} has no [power] section")
    end = next((index for index in range(start + 1, len(lines)) if lines[index].startswith("[")), len(lines))
    return start, end


def write_config(path, values):
    # Replace both keys in place, or put them with their comment below the workload
    lines = open(path).read().splitlines(keepends=True)
    start, end = power_section(lines, path)
    places = {}
    for index in range(start + 1, end):
        for key in KEYS:
            if re.match(rf"{key}\s*=", lines[index]):
                places[key] = index
    if len(places) == len(KEYS):
        for key in KEYS:
            lines[places[key]] = f"{key} = {number(values[key])}\n"
    else:
        kept = [line for index, line in enumerate(lines[start + 1:end], start + 1)
                if index not in places.values() and line not in COMMENT]
        anchor = next((index for index, line in enumerate(kept) if re.match(r"workload\s*=", line)), -1)
        block = COMMENT + [f"{key} = {number(values[key])}\n" for key in KEYS]
        lines = lines[:start + 1] + kept[:anchor + 1] + block + kept[anchor + 1:] + lines[end:]
    text = "".join(lines)
    written = tomllib.loads(text)["power"]
    if any(abs(written.get(key, -1.0) - values[key]) > 0.0005 for key in KEYS):
        raise ValueError(f"{path} does not read back the written window")
    with open(path, "w") as output:
        output.write(text)
    print(f"window: wrote {path}")


def check_config(path, values):
    # Both keys present and equal to the run's times
    problems = []
    power = tomllib.load(open(path, "rb")).get("power", {})
    for key in KEYS:
        held = power.get(key)
        if held is None:
            problems.append(f"{path}: [power] has no {key}, the run gives {number(values[key])}")
        elif isinstance(held, bool) or not isinstance(held, (int, float)):
            problems.append(f"{path}: {key} is {held!r}, not a time; the run gives {number(values[key])}")
        elif abs(held - values[key]) > 0.0005:
            problems.append(f"{path}: {key} is {number(held)}, the run gives {number(values[key])}")
        else:
            print(f"window: {path} {key} = {number(held)} agrees")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Find the workload's power window and compare it with the sign-off configurations")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--write", action="store_true", help="write from_ns and to_ns into each configuration")
    mode.add_argument("--check", action="store_true", help="fail unless each configuration holds the run's window")
    parser.add_argument("--config", action="append", required=True, help="sign-off configuration, once for each")
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", help="netlist to simulate, as {netlist} in the command")
    parser.add_argument("--open-list", help="open list whose row for the trace comparison lets a run that "
                        "differs from the trace only in record cycles go on, as an open item")
    parser.add_argument("--shift-ns", type=float, default=0.0,
                        help="move the run's window by this much before the comparison, to see the check fail")
    checklib.add_arguments(parser, timeout=600)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command")
    arguments = parser.parse_args()
    name = arguments.name or NAME
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

    missing = checklib.require(arguments.config + ([arguments.netlist] if arguments.netlist else []))
    if missing or not command:
        return checklib.finish(name, missing or "no simulator command given", arguments.expect_fail)

    # Run the workload with the monitor beside the bench
    values = {}
    if arguments.netlist:
        values["netlist"] = checklib.logic_netlist(arguments.netlist, os.path.join(arguments.work, "netlist.v"))
    log = os.path.join(arguments.work, "workload.log")
    status, _ = checklib.run(checklib.substitute(command, values), log, arguments.timeout,
                             show=r"^(test |case |  workload: \d+ hits|FIGURE cycles|BENCH|WINDOW)")
    if status is None:
        return checklib.finish(name, f"time-out after {arguments.timeout:.0f} s", arguments.expect_fail)
    lines = [line.strip() for line in open(log, errors="replace")]
    bench = [line for line in lines if line.startswith("BENCH")]
    trace_open = None
    if status != 0 or bench != ["BENCH PASS"]:
        failure = f"the bench did not pass (exit status {status}, {', '.join(bench) or 'no verdict'})"
        errors = [line for line in lines if line.startswith("ERROR")]
        moved = [checklib.TRACE_ERROR.match(line) for line in errors]
        if arguments.open_list and status == 0 and bench == ["BENCH FAIL"] and errors and all(moved) \
                and all(match.group(2) == match.group(4) for match in moved):
            try:
                reason = checklib.trace_row(arguments.open_list)
            except ValueError as error:
                return checklib.finish(name, str(error), arguments.expect_fail)
            if reason:
                trace_open = (f"{failure}: {errors[0]}", reason)
                print(f"power-window: the trace comparison fails, listed open: {errors[0]}")
        if trace_open is None:
            return checklib.finish(name, f"{failure}{': ' + errors[0] if errors else ''}", arguments.expect_fail)

    # Read the monitor and hold it to the bench's own count
    window, figures = read_window(log)
    absent = [key for key in ("first_hit", "last_hit", "last_marker", "words", "end") if key not in window]
    if absent:
        return checklib.finish(name, f"the monitor printed no {absent[0]} line", arguments.expect_fail)
    first_edge, first_ns = window["first_hit"]
    last_edge, last_ns = window["last_hit"]
    end_edges, end_ns = window["end"]
    hits, markers = window["words"]
    if hits == 0:
        return checklib.finish(name, "no hit was taken in the run", arguments.expect_fail)
    disagreements = []
    if figures.get("cycles") != end_edges:
        disagreements.append(f"the bench ran {figures.get('cycles')} cycles, the monitor counted {end_edges:.0f}")
    if figures.get("hits") != hits or figures.get("span") != last_edge - first_edge + 1:
        disagreements.append(f"the bench took {figures.get('hits')} hits in {figures.get('span')} cycles, "
                             f"the monitor {hits:.0f} in {last_edge - first_edge + 1:.0f}")
    if disagreements:
        return checklib.finish(name, "; ".join(disagreements), arguments.expect_fail)

    # Report the window and the cycles on either side
    inside = int(last_edge - first_edge)
    before = int(first_edge)
    after = int(end_edges - last_edge)
    print(f"window: first hit taken at edge {first_edge:.0f}, {number(first_ns)} ns")
    print(f"window: last hit taken at edge {last_edge:.0f}, {number(last_ns)} ns")
    print(f"window: {hits:.0f} hits and {markers:.0f} tick markers taken, the last marker at edge "
          f"{window['last_marker'][0]:.0f}, {number(window['last_marker'][1])} ns")
    print(f"window: {inside} cycles inside (edges {before + 1} to {last_edge:.0f}), {before + after} of the run's "
          f"{end_edges:.0f} outside ({before} before, {after} after), the run ends at {number(end_ns)} ns")
    result = {"from_ns": first_ns + arguments.shift_ns, "to_ns": last_ns + arguments.shift_ns}
    if arguments.shift_ns:
        print(f"window: moved by {number(arguments.shift_ns)} ns to {number(result['from_ns'])} .. "
              f"{number(result['to_ns'])} ns")
    print(f"from_ns = {number(result['from_ns'])}")
    print(f"to_ns = {number(result['to_ns'])}")

    # Write or compare the configurations
    problems = []
    for path in arguments.config:
        if arguments.write:
            write_config(path, result)
        elif arguments.check:
            problems += check_config(path, result)
    for problem in problems:
        print(f"window: {problem}")
    failure = None
    if len(problems) == 1:
        failure = problems[0]
    elif problems:
        failure = f"{problems[0]}, and {len(problems) - 1} more, the last: {problems[-1]}"
    if failure is None and trace_open and arguments.expect_fail is None:
        return checklib.finish_open(name, *trace_open)
    return checklib.finish(name, failure, arguments.expect_fail)


if __name__ == "__main__":
    checklib.main_guard(NAME, main)
