#!/usr/bin/env python3
# Bench runner

import argparse
import os

import checklib


def main():
    parser = argparse.ArgumentParser(description="Run a bench that ends with a RESULT line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", help="netlist to simulate, as {netlist} in the command")
    parser.add_argument("--show", default=r"^(\w+: (?!warning)|RESULT)", help="log lines to echo")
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
    failure = checklib.bench_verdict(log, status, arguments.timeout)
    return checklib.finish(name, failure, arguments.expect_fail)


if __name__ == "__main__":
    checklib.main_guard("bench", main)
