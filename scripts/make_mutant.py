#!/usr/bin/env python3
# Mutant copies of the RTL

import argparse
import os
import shutil
import sys

# Sign-off's surviving mutants, each as one edit of one source line:
# number, file, line, text on that line, replacement. Each acts on the one
# register or gate that sign-off's mutant acts on: home 160 of the home map,
# the hold path of rep_tick[10], head 343 of the age map and taken[386].
MUTANTS = {
    3: ("rtl/home_allocator.sv", 68, "state[home] <= FREE;", "if (home != 160) state[home] <= FREE;"),
    8: ("rtl/delay_line.sv", 229, "if (!slot_start) begin", "if (slot_start) rep_tick[10] <= 1'b1; if (!slot_start) begin"),
    93: ("rtl/chainer.sv", 680, "else if (age_apply)", "else if (index == 343 ? !age_apply : age_apply)"),
    101: ("rtl/home_allocator.sv", 39, "taken[home] = take_high[home / 32] & take_low[home % 32];",
          "taken[home] = (home == 386 ? 1'b1 : take_high[home / 32]) & take_low[home % 32];"),
}

# Fault cases of the project's own tests, by name
MUTANTS["never_hold"] = ("rtl/chainer_scrubber.sv", 194, "hold_request <= closing & ~slot_free;",
                         "hold_request <= 1'b0;")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the RTL with one mutant in it")
    parser.add_argument("--mutant", required=True, choices=[str(name) for name in MUTANTS])
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--files", default="rtl/files.f", help="source list of the RTL")
    arguments = parser.parse_args()
    mutant = next(name for name in MUTANTS if str(name) == arguments.mutant)
    path, line_number, old, new = MUTANTS[mutant]

    # Copy every source of the list
    sources = [line.strip() for line in open(arguments.files) if line.strip() and not line.startswith("#")]
    if path not in sources:
        print(f"mutant {arguments.mutant}: FAIL, {path} is not in {arguments.files}")
        return 1
    shutil.rmtree(arguments.out, ignore_errors=True)
    for source in sources:
        os.makedirs(os.path.join(arguments.out, os.path.dirname(source)), exist_ok=True)
        shutil.copyfile(source, os.path.join(arguments.out, source))

    # Change the one line, which must hold the text exactly once
    target = os.path.join(arguments.out, path)
    lines = open(target).readlines()
    line = lines[line_number - 1]
    if line.count(old) != 1:
        print(f"mutant {arguments.mutant}: FAIL, line {line_number} of {path} does not hold '{old}' once")
        return 1
    lines[line_number - 1] = line.replace(old, new)
    open(target, "w").writelines(lines)

    # List the copy's sources
    with open(os.path.join(arguments.out, "files.f"), "w") as listing:
        for source in sources:
            listing.write(os.path.join(arguments.out, source) + "\n")
    print(f"mutant {arguments.mutant}: {path}:{line_number} now reads: {lines[line_number - 1].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
