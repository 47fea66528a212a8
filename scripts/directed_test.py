#!/usr/bin/env python3
# Directed runs of the testbench

import argparse
import os
import re
import shutil

import checklib
from run_bench import bench_lines_verdict

# Folders that the simulator command names, relative to the repository
LINKED = ["rtl", "tb", "build", "tests/models", "tests/directed"]

# Failed assertions of the design and errors of the simulator
ASSERTION = re.compile(r"assertion failed|ProcAssertFail|^ERROR: ", re.IGNORECASE)


def prepare(work, test, case, cases, root):
    # Make a run folder whose tests/cases holds what the test reads
    folder = os.path.join(work, f"{test}_{case}" if case else test)
    os.makedirs(os.path.join(folder, "tests"), exist_ok=True)
    for name in LINKED:
        link = os.path.join(folder, name)
        if not os.path.lexists(link):
            os.symlink(os.path.join(root, name), link)
    link = os.path.join(folder, "tests", "cases")
    if os.path.islink(link):
        os.remove(link)
    elif os.path.isdir(link):
        shutil.rmtree(link)
    if not case:
        os.symlink(os.path.join(root, "tests", "cases"), link)
        return folder
    # The testbench names its cases after the test, so the directed case
    # takes the place of the test's one case
    os.makedirs(link)
    for suffix in ("cfg", "s0", "s1", "exp"):
        source = os.path.join(root, cases, f"{case}_{suffix}.hex")
        if not os.path.isfile(source):
            raise FileNotFoundError(f"missing case file {source}")
        os.symlink(source, os.path.join(link, f"{test}_{suffix}.hex"))
    return folder


def verdict(log, status, timeout, required=()):
    # Judge one run by its BENCH lines, the design's assertions and the lines
    # that its monitors must print
    failure = bench_lines_verdict(log, status, timeout) if os.path.isfile(log) else "no log"
    lines = open(log, errors="replace").readlines() if os.path.isfile(log) else []
    errors = [line.strip() for line in lines if line.startswith("ERROR ")]
    asserts = [line.strip() for line in lines if ASSERTION.search(line)]
    if failure and errors:
        failure += f", {len(errors)} errors, first: {errors[0][:200]}"
    if asserts:
        failure = (failure + ", " if failure else "") + f"{len(asserts)} assertion or simulator error lines, first: {asserts[0][:160]}"
    if not any(line.startswith("gates open:") for line in lines):
        failure = (failure + ", " if failure else "") + "the gates were not held open"
    for pattern in required:
        if not any(re.search(pattern, line) for line in lines):
            failure = (failure + ", " if failure else "") + f"no line matches '{pattern}'"
    return failure


def main():
    parser = argparse.ArgumentParser(description="Run the testbench on its own cases and on directed ones")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cases", default="tests/directed/cases", help="folder of the directed cases")
    parser.add_argument("--run", action="append", default=[], metavar="TEST[=CASE]",
                        help="a test of the testbench, on its own cases or with CASE in place of its one case")
    parser.add_argument("--require", action="append", default=[], metavar="REGEX",
                        help="a line that every run's log must hold, such as a monitor's summary")
    checklib.add_arguments(parser, timeout=300)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command")
    arguments = parser.parse_args()
    name = arguments.name or "directed"
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        return checklib.finish(name, "no simulator command given", arguments.expect_fail)
    if not arguments.run:
        return checklib.finish(name, "no run given", arguments.expect_fail)
    root = os.getcwd()
    work = os.path.abspath(arguments.work)

    # Run each test in a folder of its own, to the end
    failures = []
    for run in arguments.run:
        test, _, case = run.partition("=")
        label = f"{test} with {case}" if case else test
        print(f"{name}: {label}", flush=True)
        try:
            folder = prepare(work, test, case, arguments.cases, root)
        except FileNotFoundError as error:
            failures.append(f"{label}: {error}")
            continue
        log = os.path.join(folder, "simulation.log")
        status, _ = run_in(folder, command + [f"+test={test}"], log, arguments.timeout)
        failure = verdict(log, status, arguments.timeout, arguments.require)
        print(f"{name}: {label}: {'FAIL ' + failure if failure else 'PASS'}", flush=True)
        if failure:
            failures.append(f"{label}: {failure}")

    failure = f"{len(failures)} of {len(arguments.run)} runs failed, {failures[0]}" if failures else None
    return checklib.finish(name, failure, arguments.expect_fail)


def run_in(folder, command, log, timeout):
    # Run the simulator from the run folder
    here = os.getcwd()
    os.chdir(folder)
    try:
        return checklib.run(command, log, timeout, show=r"^(case |BENCH|test |gates open|slot monitor)")
    finally:
        os.chdir(here)


if __name__ == "__main__":
    checklib.main_guard("directed", main)
