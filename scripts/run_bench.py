#!/usr/bin/env python3
# Bench runner

import argparse
import os

import checklib


def bench_lines_verdict(log, status, timeout):
    # Judge a run of the testbench: its last BENCH line passes, and none fails
    if status is None:
        return f"time-out after {timeout:.0f} s"
    lines = [line.strip() for line in open(log, errors="replace") if line.startswith("BENCH")]
    if "BENCH FAIL" in lines:
        return "the testbench printed BENCH FAIL"
    if status != 0:
        return f"exit status {status}"
    if not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS line at the end of the log"
    return None


def main():
    parser = argparse.ArgumentParser(description="Run a bench that ends with a RESULT line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", help="netlist to simulate, as {netlist} in the command")
    parser.add_argument("--show", default=r"^(\w+: (?!warning)|RESULT|BENCH)", help="log lines to echo")
    parser.add_argument("--bench-lines", action="store_true",
                        help="judge the run by the testbench's BENCH PASS and BENCH FAIL lines, not RESULT lines")
    checklib.add_arguments(parser, timeout=600)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command")
    arguments = parser.parse_args()
    name = arguments.name or "bench"
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        return checklib.finish(name, "no simulator command given", arguments.expect_fail)

    # Take a copy of the netlist without its physical cells
    values = {}
    if arguments.netlist:
        missing = checklib.require([arguments.netlist])
        if missing:
            return checklib.finish(name, missing, arguments.expect_fail)
        values["netlist"] = checklib.logic_netlist(arguments.netlist, os.path.join(arguments.work, "netlist.v"))

    log = os.path.join(arguments.work, "simulation.log")
    status, _ = checklib.run(checklib.substitute(command, values), log, arguments.timeout,
                                   show=arguments.show)
    if arguments.bench_lines:
        failure = bench_lines_verdict(log, status, arguments.timeout)
    else:
        failure = checklib.bench_verdict(log, status, arguments.timeout)
    return checklib.finish(name, failure, arguments.expect_fail)


if __name__ == "__main__":
    checklib.main_guard("bench", main)
