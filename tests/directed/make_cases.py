#!/usr/bin/env python3
"""Directed cases for the word gates"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import make_cases as mc  # noqa: E402

# Slots of a tick for a TPC sampled at 2 MHz
TICK_SLOTS = 21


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


def backlog():
    """A stopping track whose head goes stale behind bursts of one-hit segments.

    The streams together carry one word in every slot, 21 slots a tick as for
    a TPC sampled at 2 MHz, except that a tick whose 21 hits lie on one
    stream also carries the other stream's marker. Four bursts of 120 one-hit
    segments on the even or odd channels below 240 keep the scrubber busy
    when the track on channel 250, the highest position, goes stale. Its
    Michel hits lie 24 ticks before and 2 ticks after its end point, so the
    first joins on replay only if the end point's entry exists within the
    ring. THRESH keeps its reset value, so the two hits give a record of a
    stopping muon, which is checked with its cluster.
    """
    cfg = mc.gm.Config(chi2=5000, scale_min=0, scale_max=255)
    first = 100
    case = mc.Case("backlog", cfg=cfg, pace=2 * TICK_SLOTS, seed=102, marker_period=(0, 0), start=first,
                   tail=0)
    case.start_tick = first
    rng = case.rng

    # bursts on the even, odd, even and odd channels
    for tick, parity in ((2, 0), (12, 1), (22, 0), (32, 1)):
        for n, channel in enumerate(range(parity, 240, 2)):
            case.hit(channel, first + tick + n // TICK_SLOTS, rng.randint(5, 30))

    # the stopping track and its Michel hits
    end = 40
    charges = [60, 20, 10, 11, 12, 14, 16, 20, 28, 40]
    case.add("muon", [(250, first + end - 9 + k, q) for k, q in enumerate(charges)])
    case.hit(253, first + end - 24, 2)
    case.hit(247, first + end + 2, 1)

    # a marker on each stream without a hit in the tick, then markers up to one word a slot
    hits = {}
    for _, events in case.events.values():
        for channel, tick, _ in events:
            hits.setdefault(tick, [0, 0])[channel >> 7] += 1
    for tick in range(first, first + end + 2 + 140):
        count = hits.get(tick, [0, 0])
        for stream in (0, 1):
            if count[stream] == 0:
                case.hold(stream, tick, 1)
        filler = TICK_SLOTS - sum(count) - count.count(0)
        if filler > 0:
            case.hold(0, tick, filler)
    return case


CASES = [way1_ages, backlog]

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
