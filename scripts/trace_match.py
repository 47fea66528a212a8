#!/usr/bin/env python3
# Workload trace match

import argparse
import os
import re

import checklib

NAME = "trace-match"
TRACE_LINE = re.compile(r"TRACE (\d+) ([0-9a-fA-F]{16})")


def read_trace(path):
    # One record a line, {cycle[31:0], record[63:0]} in hex, after the count
    words = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        if not re.fullmatch(r"[0-9a-fA-F]{24}", text):
            raise ValueError(f"{path} line {number} is not understood: {text}")
        words.append(int(text, 16))
    if not words or words[0] != len(words) - 1:
        raise ValueError(f"{path} announces {words[0] if words else 'no'} records and holds {max(len(words) - 1, 0)}")
    return [(word >> 64, word & (2**64 - 1)) for word in words[1:]]


def compare(expected, observed):
    # Describe every record that differs, and the count
    differences = []
    for index in range(min(len(expected), len(observed))):
        if expected[index] != observed[index]:
            differences.append(f"record {index}: expected {expected[index][1]:016x} at cycle {expected[index][0]}, "
                               f"got {observed[index][1]:016x} at cycle {observed[index][0]}")
    if len(expected) != len(observed):
        differences.append(f"the trace holds {len(expected)} records, the run gave {len(observed)}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Run the workload and compare its records with the trace")
    parser.add_argument("--trace", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", help="netlist to simulate, as {netlist} in the command")
    parser.add_argument("--open-list", help="open list whose row for the trace comparison turns a run whose records "
                        "differ from the trace only in their cycles into an open item")
    parser.add_argument("--change-data", action="store_true",
                        help="with --change-record, change the record's data instead of its cycle")
    parser.add_argument("--change-record", type=int,
                        help="compare with the run's own records, one of them a cycle late, to see the check fail")
    checklib.add_arguments(parser, timeout=900)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command")
    arguments = parser.parse_args()
    name = arguments.name or NAME
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

    missing = checklib.require([arguments.trace] + ([arguments.netlist] if arguments.netlist else []))
    if missing or not command:
        return checklib.finish(name, missing or "no simulator command given", arguments.expect_fail)
    try:
        expected = read_trace(arguments.trace)
    except ValueError as error:
        return checklib.finish(name, str(error), arguments.expect_fail)
    print(f"trace: {len(expected)} records in {arguments.trace}")

    # Run the workload
    values = {}
    if arguments.netlist:
        values["netlist"] = checklib.logic_netlist(arguments.netlist, os.path.join(arguments.work, "netlist.v"))
    log = os.path.join(arguments.work, "workload.log")
    status, _ = checklib.run(checklib.substitute(command, values), log, arguments.timeout,
                                   show=r"^(test |case |  workload|FIGURE|BENCH)")
    if status is None:
        return checklib.finish(name, f"time-out after {arguments.timeout:.0f} s", arguments.expect_fail)

    # Read the records of the run
    observed = []
    lines = open(log, errors="replace").read().splitlines()
    for line in lines:
        if line.startswith("TRACE"):
            match = TRACE_LINE.fullmatch(line.strip())
            if not match:
                return checklib.finish(name, f"unparsed line in {log}: {line}", arguments.expect_fail)
            observed.append((int(match.group(1)), int(match.group(2), 16)))
    print(f"trace: the run gave {len(observed)} records")

    if arguments.change_record is not None:
        expected = list(observed)
        cycle, record = expected[arguments.change_record]
        if arguments.change_data:
            expected[arguments.change_record] = (cycle + 2, record ^ 1)
            print(f"trace: comparing with the run's own records, record {arguments.change_record} moved to cycle "
                  f"{cycle + 2} with bit 0 flipped")
        else:
            expected[arguments.change_record] = (cycle + 1, record)
            print(f"trace: comparing with the run's own records, record {arguments.change_record} moved to cycle {cycle + 1}")

    # Judge the records and the bench
    problems = compare(expected, observed)
    for problem in problems:
        print(f"trace: {problem}")
    if problems:
        print(f"trace: {len(problems)} differences")
    bench = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if status != 0 or bench[-1:] != ["BENCH PASS"] or "BENCH FAIL" in bench:
        errors = [line for line in lines if line.startswith("ERROR")]
        problems.append(f"the bench did not pass (exit status {status}, {len(errors)} errors"
                        + (f", first: {errors[0]})" if errors else ")"))
    failure = None
    if len(problems) == 1:
        failure = problems[0]
    elif problems:
        failure = f"{problems[0]}, and {len(problems) - 1} more, the last: {problems[-1]}"

    # A run whose records equal the trace's but for their cycles, and whose
    # bench failed only on that comparison, is open where the open list says so
    if failure and arguments.open_list:
        errors = [line for line in lines if line.startswith("ERROR")]
        cycles_only = len(expected) == len(observed) and any(a != b for a, b in zip(expected, observed)) \
            and all(a[1] == b[1] for a, b in zip(expected, observed))
        bench_trace_only = status == 0 and errors and all(checklib.TRACE_ERROR.match(line) for line in errors)
        try:
            reason = checklib.trace_row(arguments.open_list)
        except ValueError as error:
            return checklib.finish(name, str(error), arguments.expect_fail)
        if reason and cycles_only and bench_trace_only:
            moved = sum(1 for a, b in zip(expected, observed) if a != b)
            print(f"trace: {moved} records move, each with the trace's data, listed open")
            if arguments.expect_fail is None:
                return checklib.finish_open(name, failure, reason)
    return checklib.finish(name, failure, arguments.expect_fail)


if __name__ == "__main__":
    checklib.main_guard(NAME, main)
