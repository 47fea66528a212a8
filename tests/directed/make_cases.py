#!/usr/bin/env python3
"""Directed cases for the word gates"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import make_cases as mc  # noqa: E402


def way1_ages():
    """Muons in way 1, each behind a high-charge head in way 0.

    Head 171.1 is position 343 of the age map, in word 21 with channels 168
    to 175, and head 40.1 is position 81, in word 5. Each muon ends with a
    Michel electron, whose hits rejoin its end point on replay.
    """
    case = mc.Case("way1_ages", seed=101, tail=200)
    mc.way1_muon(case, 171, 60, 80, 1.5)
    case.michel(171, 80, +1, 4, delay=3)
    mc.way1_muon(case, 40, 100, 120, 1.7)
    case.michel(40, 120, -1, 3, delay=2)
    return case


CASES = [way1_ages]

# Name the generator in the files
mc.COMMAND = "python3 tests/directed/make_cases.py"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Solve each case on the reference model and write its files
    for build in CASES:
        case = build()
        case.solve()
        case.write(arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
