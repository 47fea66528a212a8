# Common steps of the own checks

import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

# Cells with no logic, left out of simulation copies of a netlist
PHYSICAL_CELL = re.compile(r"^\s*sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd|diode)_\w+\s+\S+\s*\(\s*\)\s*;\s*$")


# Keep the order of the check's own lines and the tools' lines
sys.stdout.reconfigure(line_buffering=True)


def add_arguments(parser, timeout=None):
    parser.add_argument("--name", help="name on the CHECK line")
    if timeout is not None:
        parser.add_argument("--timeout", type=float, default=timeout, help="seconds for each tool run")
    parser.add_argument("--expect-fail", metavar="PATTERN",
                        help="pass only if the check fails with a reason that matches PATTERN")


def finish(name, failure, expect=None):
    # Print the verdict line and return the exit status
    if expect is not None:
        if failure is None:
            failure = f"expected a failure matching '{expect}', but the check passed"
        elif re.search(expect, failure):
            print(f"{name}: failed as expected: {failure}")
            failure = None
        else:
            failure = f"expected a failure matching '{expect}', got: {failure}"
    if failure is None:
        print(f"CHECK {name} PASS")
        return 0
    print(f"CHECK {name} FAIL {failure}")
    return 1


# Row of the open list under which the workload's trace comparison fails
TRACE_ROW = re.compile(r"^godwit_trg\*?:bench:run/test=workload,trace_check$")
TRACE_ERROR = re.compile(r"^ERROR [0-9.]+ ns: trace record (\d+): expected ([0-9a-f]{16}) at cycle (\d+), "
                         r"got ([0-9a-f]{16}) at cycle (\d+)$")


def trace_row(path):
    # Reason of the open list's row for the workload's trace comparison, or None
    if not os.path.isfile(path):
        raise ValueError(f"missing open list {path}")
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 1)
        if len(fields) != 2:
            raise ValueError(f"{path} line {number} has no reason: {text}")
        if TRACE_ROW.match(fields[0]):
            return fields[1]
    return None


def finish_open(name, failure, reason):
    # Print the verdict of a failure that the open list names, and pass
    print(f"CHECK {name} OPEN {failure}; listed open: {reason}")
    return 0


def require(paths):
    # Name the first input that is missing
    for path in paths:
        if not os.path.isfile(path):
            return f"missing input {path}"
    return None


def describe(path, note=""):
    stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(path)))
    print(f"input: {path}, written {stamp}{note}", flush=True)


def snapshot(path, folder):
    # Copy an input, so that a layout rebuilt meanwhile cannot mix two runs
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    describe(path)
    shutil.copyfile(path, copy)
    return copy


def logic_netlist(path, copy):
    # Write a netlist without fill, decap, tap and diode cells
    dropped = 0
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(path) as source, open(copy, "w") as target:
        for line in source:
            if PHYSICAL_CELL.match(line):
                dropped += 1
                continue
            target.write(line)
    describe(path, f", {dropped} physical cells left out of the copy")
    return copy


def run(command, log, timeout, show=None, env=None):
    # Run a tool with a time limit, keep its output in log and echo the
    # lines that match show. Returns the exit status, or None on time-out.
    print("run: " + " ".join(command), flush=True)
    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", start_new_session=True, env=env)

        def copy_output():
            for line in process.stdout:
                output.write(line)
                if show and re.search(show, line):
                    print(line.rstrip(), flush=True)

        reader = threading.Thread(target=copy_output, daemon=True)
        reader.start()
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
        reader.join(30)
    seconds = time.monotonic() - start
    if status is None:
        print(f"run: stopped after {seconds:.0f} s", flush=True)
    else:
        print(f"run: exit status {status} after {seconds:.1f} s, log {log}", flush=True)
    return status, seconds


def bench_verdict(log, status, timeout):
    # Judge a run by its exit status and its RESULT lines
    if status is None:
        return f"time-out after {timeout:.0f} s"
    results = [line.strip() for line in open(log, errors="replace") if line.startswith("RESULT")]
    for line in results:
        if line.startswith("RESULT FAIL"):
            return line[len("RESULT FAIL"):].strip() or "the bench failed without a reason"
        if line != "RESULT PASS":
            return f"unparsed line: {line}"
    if status != 0:
        return f"exit status {status}"
    if len(results) != 1:
        return "no RESULT line in the log" if not results else f"{len(results)} RESULT lines in the log"
    return None


def substitute(command, values):
    # Fill the {name} fields of a command
    filled = []
    for word in command:
        for key, value in values.items():
            word = word.replace("{" + key + "}", value)
        filled.append(word)
    return filled


def main_guard(name, function):
    # A crash of the check itself is a failure too
    if "--name" in sys.argv[1:-1]:
        name = sys.argv[sys.argv.index("--name") + 1]
    try:
        status = function()
    except Exception as error:
        print(f"CHECK {name} FAIL crashed: {error!r}")
        status = 2
    sys.exit(status)
