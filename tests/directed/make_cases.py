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


def dense_block(name="dense_block", words=TICK_SLOTS, tick_window=28, burst_rate=18):
    """A stopping muon whose head goes stale beside a dense block of in-place hits.

    The streams together carry one word in every slot, words a tick, with a
    word on each stream in every tick, so the marker spacing is one tick. A
    block on channels 205 to 221 opens one way-0 head a channel at tick 1,
    high charge on the even and low charge on the odd channels, and from tick
    2 to tick 125 every word that carries nothing else is a hit of the block
    that joins its own head in place, the channels taken three apart. Such a
    hit reads the way-0 heads of c-1, c and c+1 and follows a head write in
    way 0, so it takes every port cycle of head RAM 0. Two bursts of 200
    one-hit segments on channels 0 to 199, at ticks 40 to 51 and 60 to 71,
    open way-0 heads that go stale while the block runs. The muon on channel
    240 ends at tick 75; its Michel hits lie tick_window ticks before and 2
    ticks after its end point, so that tick_window + 4 age steps + marker
    spacing is the lookback rule's limit. THRESH.min_hits is 1, so the record
    is a Michel candidate with both hits.

    The reference model leaves the case open, since it does not follow the
    head RAMs' port cycles, so it cannot tell when the bursts' heads end. The
    case therefore gives its one record itself: the muon's end point with
    both Michel hits in its cluster, as the specification's lookback rule
    promises, and with no latency bound.
    """
    cfg = mc.gm.Config(tick_window=tick_window, chan_window=4, min_hits=1, chi2=5000, scale_min=8,
                       scale_max=24)
    first = 100
    case = mc.Case(name, cfg=cfg, pace=2 * words, seed=103, marker_period=(0, 0), start=first, tail=0)
    case.start_tick = first
    end = 75
    case.given = [(240, first + end, 2, 3, 6, tick_window + 2, 16)]
    block = list(range(205, 222))
    charge = {c: 50 if c % 2 == 0 else 2 for c in block + list(range(0, 200))}
    muon = dict(zip(range(end - 9, end + 1), [60, 20, 10, 11, 12, 14, 16, 20, 28, 40]))
    michel = {end - tick_window: 243, end + 2: 237}

    # the block's heads: even channels first, so that each odd one opens its own
    for channel in sorted(block, key=lambda c: (c % 2, c)):
        case.hit(channel, first + 1, charge[channel])

    # the bursts, burst_rate a tick, one fewer in a tick with a hit of the muon
    bursts = {}
    burst_channels = list(range(0, 200, 2)) + list(range(1, 200, 2))
    for start in (40, 60):
        left = list(burst_channels)
        tick = start
        while left:
            take = burst_rate - (1 if tick in muon else 0)
            bursts[tick], left = left[:take], left[take:]
            tick += 1
    for tick in sorted(bursts):
        for channel in bursts[tick]:
            case.hit(channel, first + tick, charge[channel])

    # the muon and its Michel hits
    case.add("muon", [(240, first + t, q) for t, q in sorted(muon.items())])
    for tick, channel in sorted(michel.items()):
        case.hit(channel, first + tick, 2 if tick < end else 1)

    # every other word of ticks 2 to 125 is a hit of the block, and a stream
    # without a hit in a tick carries a marker
    turn = 0
    for tick in range(1, 126 + 140):
        hits = [0, 0]
        for channel in bursts.get(tick, []):
            hits[channel >> 7] += 1
        if tick in muon:
            hits[1] += 1
        if tick in michel:
            hits[1] += 1
        if tick == 1:
            hits[1] += len(block)
        fill = words - sum(hits)
        if 2 <= tick <= 125:
            hits[1] += 1
            fill -= 1 + (1 if hits[0] == 0 else 0)
            for _ in range(fill + 1):
                channel = block[(3 * turn) % len(block)]
                turn += 1
                case.hit(channel, first + tick, charge[channel])
            if hits[0] == 0:
                case.hold(0, first + tick, 1)
        else:
            for stream in (0, 1):
                if hits[stream] == 0:
                    case.hold(stream, first + tick, 1)
                    fill -= 1
            if fill > 0:
                case.hold(0, first + tick, fill)
    return case


def dense_block_fast():
    """The dense block at the speed grade's 25 slots a tick, its lookback limit of 38 ticks."""
    return dense_block("dense_block_fast", words=25, tick_window=21, burst_rate=22)


def dense_way1(name="dense_way1", tick_window=28):
    """A stopping muon in way 1 beside the dense block, ended in time only if the full pick finds it.

    As dense_block, with the bursts on channels 0 to 139 at ticks 40 and 66
    and the muon on channel 159. Heads on channels 204 and 222, opened with
    the block and extended every fourth tick, keep c-1 of the block's lowest
    channel and c+1 of its highest open, so that the block's own edge hits
    also take every port cycle of head RAM 0. A high-charge hit at tick 60
    opens way 0 of channel 159, and the muon's first seven hits, each below
    CHAIN.low, do not extend that head, so the muon opens way 1 (position
    319) and keeps it. From tick 69 that head is too old for the muon's last
    eight hits, which rise to the Bragg peak. The muon's head lies in head
    RAM 1, whose ports the block leaves free, while the second burst's stale
    heads wait in head RAM 0 for held slots. The muon's Michel hits lie
    tick_window ticks before and 2 ticks after its end point on channels 162
    and 156, and the hit that held way 0 of channel 159 joins the cluster
    too. The tick window of 28 with the marker spacing of one tick and four
    age steps of 4 ticks meets the lookback rule exactly.

    The RTL takes the muon as the full pick ahead of the waiting heads and
    ends it two slots after it goes stale. Its entry comes 826 slots after
    the first Michel hit, and that hit would still join at a tick window of
    37 and is lost at 38. On a copy whose full pick never sees position 319
    the muon waits 355 slots, while 93 heads at lower positions are ended,
    and its entry comes 1,179 slots after the hit, beyond the ring's 1,023.
    There the hit is lost at every tick window from 21 up, and joins at 20.
    The case gives its one record itself, as dense_block does.
    """
    cfg = mc.gm.Config(tick_window=tick_window, chan_window=4, min_hits=1, chi2=5000, scale_min=8,
                       scale_max=24)
    first = 100
    words = TICK_SLOTS
    case = mc.Case(name, cfg=cfg, pace=2 * words, seed=104, marker_period=(0, 0), start=first, tail=0)
    case.start_tick = first
    end = 76
    case.given = [(159, first + end, 3, 53, 6, tick_window + 2, 16)]
    block = list(range(205, 222))
    guards = [204, 222]
    charge = {c: 50 if c % 2 == 0 else 2 for c in guards + block + list(range(0, 140))}
    muon = dict(zip(range(end - 14, end + 1), [3] * 7 + [10, 11, 12, 14, 16, 20, 28, 40]))
    michel = {end - tick_window: 162, end + 2: 156}

    # the block's heads and its guards: even channels first, so that each odd
    # one opens its own
    for channel in sorted(block + guards, key=lambda c: (c % 2, c)):
        case.hit(channel, first + 1, charge[channel])

    # the bursts, 18 a tick, one fewer in a tick with a hit of the muon or the
    # head that holds way 0 of its channel
    bursts = {}
    for start in (40, 66):
        left = list(range(0, 140, 2)) + list(range(1, 140, 2))
        tick = start
        while left:
            take = 18 - (1 if tick in muon or tick == 60 else 0)
            bursts[tick], left = left[:take], left[take:]
            tick += 1
    for tick in sorted(bursts):
        for channel in bursts[tick]:
            case.hit(channel, first + tick, charge[channel])

    # way 0 of channel 159, the muon and its Michel hits
    case.hit(159, first + 60, 50)
    case.add("muon", [(159, first + t, q) for t, q in sorted(muon.items())])
    for tick, channel in sorted(michel.items()):
        case.hit(channel, first + tick, 2 if tick < end else 1)

    # every other word of ticks 2 to 125 is a hit of the block, or of a guard
    # in every fourth tick, and a stream without a hit in a tick carries a
    # marker
    turn = 0
    for tick in range(1, 126 + 140):
        hits = [0, 0]
        for channel in bursts.get(tick, []):
            hits[channel >> 7] += 1
        hits[1] += (tick in muon) + (tick in michel) + (tick == 60)
        if tick == 1:
            hits[1] += len(block) + len(guards)
        fill = words - sum(hits)
        if 2 <= tick <= 125:
            fill -= 1 if hits[0] == 0 else 0
            for index in range(fill):
                if tick % 4 == 0 and index < len(guards):
                    channel = guards[index]
                else:
                    channel = block[(3 * turn) % len(block)]
                    turn += 1
                case.hit(channel, first + tick, charge[channel])
            if hits[0] == 0:
                case.hold(0, first + tick, 1)
        else:
            for stream in (0, 1):
                if hits[stream] == 0:
                    case.hold(stream, first + tick, 1)
                    fill -= 1
            if fill > 0:
                case.hold(0, first + tick, fill)
    return case


CASES = [way1_ages, backlog, dense_block, dense_block_fast, dense_way1]

# Name the generator in the files
mc.COMMAND = "python3 tests/directed/make_cases.py"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Solve each case on the reference model and write its files, or write
    # the records that a case gives itself
    for build in CASES:
        case = build()
        if hasattr(case, "given"):
            write_given(case, arguments.out)
        else:
            case.solve()
            case.write(arguments.out)
    return 0


def write_given(case, folder):
    """Write a case's streams, configuration and its own records, each a
    Michel candidate anchored at its end point's hit on stream 1."""
    gm = mc.gm
    words0, words1 = case.words()
    header = "// generated by %s, case %s" % (mc.COMMAND, case.name)
    for k, words in ((0, words0), (1, words1)):
        lines = ["%020x" % (w.due << 48 | w.encode()) for w in words]
        mc.write_hex(os.path.join(folder, "%s_s%d.hex" % (case.name, k)), header, 20, lines)
    lines = ["%010x" % (addr << 32 | data) for addr, data in case.cfg.register_writes()]
    lines += ["%010x" % (addr << 32 | data) for addr, data in case.directives]
    mc.write_hex(os.path.join(folder, "%s_cfg.hex" % case.name), header, 10, lines)
    lines = []
    for channel, tick, count, charge, chan_extent, tick_extent, scale in case.given:
        anchors = [n for n, w in enumerate(words1) if not w.marker and w.channel == channel and w.tick == tick]
        if len(anchors) != 1:
            raise SystemExit("case %s: no single hit on channel %d at tick %d" % (case.name, channel, tick))
        value = gm.pack_record(count >= case.cfg.min_hits, channel, tick, count, charge, chan_extent,
                               tick_extent, scale)
        lines.append(mc.expect_line(mc.KIND_EXACT, 0, 1 << 31 | anchors[0], 0, gm.FIELD_MASK_ALL, value))
    mc.write_hex(os.path.join(folder, "%s_exp.hex" % case.name), header, 52, lines)
    print("%-16s %d words, %d records given" % (case.name, len(words0) + len(words1), len(lines)))


if __name__ == "__main__":
    sys.exit(main())
