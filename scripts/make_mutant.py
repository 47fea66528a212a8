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
    93: ("rtl/chainer.sv", 688, "else if (age_apply)", "else if (index == 343 ? !age_apply : age_apply)"),
    101: ("rtl/home_allocator.sv", 39, "taken[home] = take_high[home / 32] & take_low[home % 32];",
          "taken[home] = (home == 386 ? 1'b1 : take_high[home / 32]) & take_low[home % 32];"),
}

# Fault cases of the project's own tests, by name
MUTANTS["never_hold"] = ("rtl/chainer_scrubber.sv", 277, "hold_request <= closing & ~slot_free;",
                         "hold_request <= 1'b0;")
MUTANTS["two_steps_lost"] = ("rtl/chainer.sv", 611, "age_by_two <= any_open & past_two & ~past_three;",
                             "age_by_two <= 1'b0;")

# Survivors 8, 24, 97 and 103 of sign-off's mutant run on the repaired RTL,
# named, since that draw's numbers clash with those above. Mutant 103 holds a
# register's output at 1, which changes every line that reads it, so it is
# given as a list of edits.
MUTANTS["close_stuck"] = ("rtl/chainer_scrubber.sv", 291, "if (closing)", "if (1'b1)")
MUTANTS["early_cleared"] = ("rtl/chainer.sv", 711, "(dest_high[word] & dest_low[index])", "1'b1")
MUTANTS["upper_read_forced"] = ("rtl/chainer.sv", 223,
                                "iss_hit & has_upper & upper_open[way] & ~upper_written & ~upper_moved",
                                "1'b1")
MUTANTS["go_stuck"] = [("rtl/chainer_scrubber.sv", 72, "(~t_valid | t_go)", "(~t_valid | 1'b1)"),
                       ("rtl/chainer_scrubber.sv", 303, "end else if (t_go) begin", "end else if (1'b1) begin")]

# Fault cases of the dense block's and the window limit's runs: a scrubber
# that holds whenever its target finds no port, one that takes its next
# target only after the held slot, so that a held slot ends one head, and
# one that neither takes the full pick first nor lets a waiting target give
# way to it
MUTANTS["hold_unspaced"] = ("rtl/chainer_scrubber.sv", 212, "assign hold_allowed = since_hold[4];",
                            "assign hold_allowed = 1'b1;")
MUTANTS["full_request_319"] = ("rtl/chainer_scrubber.sv", 123, "assign request_full = request_any & head_full;",
                               "assign request_full = request_any & head_full & ~(512'd1 << 319);")
MUTANTS["one_per_hold"] = ("rtl/chainer_scrubber.sv", 72, "(~t_valid | t_go)", "((~t_valid & ~held_valid) | t_go)")
MUTANTS["no_full_pick"] = [("rtl/chainer_scrubber.sv", 70, "assign next_pick = full_valid ? full_pick : pick;",
                             "assign next_pick = pick;"),
                            ("rtl/chainer_scrubber.sv", 73, "assign preempting = ", "assign preempting = 1'b0 & ")]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the RTL with one mutant in it")
    parser.add_argument("--mutant", required=True, choices=[str(name) for name in MUTANTS])
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--files", default="rtl/files.f", help="source list of the RTL")
    arguments = parser.parse_args()
    mutant = next(name for name in MUTANTS if str(name) == arguments.mutant)
    edits = MUTANTS[mutant] if isinstance(MUTANTS[mutant], list) else [MUTANTS[mutant]]

    # Copy every source of the list
    sources = [line.strip() for line in open(arguments.files) if line.strip() and not line.startswith("#")]
    for path, _, _, _ in edits:
        if path not in sources:
            print(f"mutant {arguments.mutant}: FAIL, {path} is not in {arguments.files}")
            return 1
    shutil.rmtree(arguments.out, ignore_errors=True)
    for source in sources:
        os.makedirs(os.path.join(arguments.out, os.path.dirname(source)), exist_ok=True)
        shutil.copyfile(source, os.path.join(arguments.out, source))

    # Change each line, which must hold its text exactly once
    for path, line_number, old, new in edits:
        target = os.path.join(arguments.out, path)
        lines = open(target).readlines()
        line = lines[line_number - 1]
        if line.count(old) != 1:
            print(f"mutant {arguments.mutant}: FAIL, line {line_number} of {path} does not hold '{old}' once")
            return 1
        lines[line_number - 1] = line.replace(old, new)
        open(target, "w").writelines(lines)
        print(f"mutant {arguments.mutant}: {path}:{line_number} now reads: {lines[line_number - 1].strip()}")

    # List the copy's sources
    with open(os.path.join(arguments.out, "files.f"), "w") as listing:
        for source in sources:
            listing.write(os.path.join(arguments.out, source) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
