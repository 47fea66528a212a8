#!/usr/bin/env python3
# Clock skew at the port registers

import argparse
import json
import os
import re

import checklib

NAME = "port-skew"
ARRIVAL = re.compile(r"arrival (\S+) (input|output|both|inner|macro) (-?[0-9.eE+-]+) (\S+)")


def limits(period, macros):
    # A register may lie within a share of the period or a fixed time of the
    # mean, whichever is larger; a design with macros gets the wider pair
    share, fixed = (0.03, 0.500) if macros else (0.02, 0.300)
    return max(share * period, fixed), f"{100 * share:.0f}% of {period:g} ns or {1000 * fixed:.0f} ps"


def judge(corner, rows, periods, table):
    # Hold every port register to the mean arrival of its clock's flops
    problems = []
    macros = any(kind == "macro" for _, kind, _, _ in rows)
    for clock in sorted({clock for clock, _, _, _ in rows}):
        flops = [arrival for name, kind, arrival, _ in rows if name == clock and kind != "macro"]
        ports = [(arrival, register, kind) for name, kind, arrival, register in rows
                 if name == clock and kind in ("input", "output", "both")]
        if clock not in periods:
            problems.append(f"{corner}: clock {clock} has no period in the design description")
            continue
        if not ports:
            problems.append(f"{corner}: no port registers found on {clock}")
            continue
        mean = sum(flops) / len(flops)
        limit, rule = limits(periods[clock], macros)
        for arrival, register, kind in sorted(ports, key=lambda row: row[1]):
            table.write(f"{corner}\t{clock}\t{kind}\t{register}\t{arrival:.4f}\t{1000 * (arrival - mean):+.1f}\n")
        early = min(ports)
        late = max(ports)
        print(f"skew: {corner} {clock}: {len(ports)} port registers, insertion {early[0]:.3f} to {late[0]:.3f} ns, "
              f"mean of {len(flops)} flops {mean:.3f} ns, "
              f"skew {1000 * (early[0] - mean):+.0f} to {1000 * (late[0] - mean):+.0f} ps, limit {1000 * limit:.0f} ps ({rule})")
        for arrival, register, _ in (early, late):
            if abs(arrival - mean) > limit:
                problems.append(f"{corner}: {register} lies {1000 * (arrival - mean):+.0f} ps from the mean "
                                f"arrival of {clock}, outside {1000 * limit:.0f} ps")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Measure the clock arrival at every port register")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--corners", default="ss_100C_1v60,ff_n40C_1v95,tt_025C_1v80")
    parser.add_argument("--work", required=True)
    parser.add_argument("--move-clock-pin", action="store_true",
                        help="fault case: clock one port register straight from the clock port")
    checklib.add_arguments(parser, timeout=900)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- timing command that runs scripts/port_skew.tcl")
    arguments = parser.parse_args()
    name = arguments.name or NAME
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

    missing = checklib.require([arguments.def_file, arguments.spef, arguments.design])
    if missing or not command:
        return checklib.finish(name, missing or "no timing command given", arguments.expect_fail)
    periods = {clock["port"]: float(clock["period_ns"]) for clock in json.load(open(arguments.design))["clocks"]}

    # Take the layout and parasitics of one run
    def_file = checklib.snapshot(arguments.def_file, arguments.work)
    spef = checklib.snapshot(arguments.spef, arguments.work)

    problems = []
    with open(os.path.join(arguments.work, "port_registers.tsv"), "w") as table:
        table.write("corner\tclock\tport side\tregister clock pin\tarrival ns\tfrom mean ps\n")
        for corner in arguments.corners.split(","):
            environment = dict(os.environ, SKEW_CORNER=corner, SKEW_DEF=def_file, SKEW_SPEF=spef,
                               SKEW_MOVE_PIN="1" if arguments.move_clock_pin else "0")
            log = os.path.join(arguments.work, f"{corner}.log")
            status, _ = checklib.run(command, log, arguments.timeout, show=r"^skew:", env=environment)
            if status is None:
                problems.append(f"{corner}: time-out after {arguments.timeout:.0f} s")
                continue
            rows = []
            finished = False
            for line in open(log, errors="replace"):
                if line.startswith("arrival"):
                    match = ARRIVAL.fullmatch(line.strip())
                    if not match:
                        problems.append(f"{corner}: unparsed line: {line.strip()}")
                        continue
                    rows.append((match.group(1), match.group(2), float(match.group(3)), match.group(4)))
                finished = finished or line.strip() == "skew: measured"
            if status != 0 or not finished:
                problems.append(f"{corner}: the timing run did not finish (exit status {status})")
                continue
            problems += judge(corner, rows, periods, table)

    for problem in problems:
        print(f"skew: {problem}")
    failure = problems[0] + (f", and {len(problems) - 1} more" if len(problems) > 1 else "") if problems else None
    return checklib.finish(name, failure, arguments.expect_fail)


if __name__ == "__main__":
    checklib.main_guard(NAME, main)
