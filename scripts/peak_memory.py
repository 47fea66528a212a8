#!/usr/bin/env python3
# Run time and peak memory of a command

import argparse
import subprocess
import sys
import time


def used_memory_gb():
    fields = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0])
    if "MemTotal" not in fields or "MemAvailable" not in fields:
        raise RuntimeError("/proc/meminfo has no MemTotal or MemAvailable")
    return (fields["MemTotal"] - fields["MemAvailable"]) / 1024 / 1024


def main():
    parser = argparse.ArgumentParser(description="Run a command and record its run time and the machine's peak memory")
    parser.add_argument("--out", required=True, help="file for the figures")
    parser.add_argument("--interval", type=float, default=5.0, help="seconds between samples")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command given")

    # Sample the machine's used memory while the command runs
    start = time.time()
    baseline = used_memory_gb()
    peak = baseline
    process = subprocess.Popen(command)
    while process.poll() is None:
        peak = max(peak, used_memory_gb())
        time.sleep(arguments.interval)
    elapsed = time.time() - start

    # Write the figures with the command's status
    lines = [
        f"command: {' '.join(command)}",
        f"exit status: {process.returncode}",
        f"run time: {elapsed / 60:.1f} min",
        f"machine memory in use at the start: {baseline:.1f} GB",
        f"peak machine memory in use: {peak:.1f} GB (sampled every {arguments.interval:.0f} s)",
    ]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"peak_memory: {line}")
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
