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


def window_limit_paced(name="window_limit_paced", pattern=(21, 21, 21, 21, 20), end=89, tick_window=28, singles=41,
                       late=(63, 22), marker_extra=False, blocked=False):
    """A stopping muon in way 1 that ends behind eight full segments, at the lookback rule's limit.

    The streams together carry one word in every slot, as many in each tick
    as pattern gives: 21, and 20 in every fifth tick (ticks 4, 9, 14 and so
    on), which is 20.8 words a tick, the slots of a 2 MHz tick. Each stream
    has a word in every tick, a tick marker where it has no hit, so the
    marker spacing is one tick. With marker_extra, stream 0's marker of a
    tick of the block comes beside that tick's words, which is about 21.8
    words a tick, more than the ingress takes in a tick. Every word is due
    at the start, and the ingress takes them one a slot. The age base starts
    at tick 1, where the first heads open, and steps every 4 ticks.

    A block on channels 204 to 222 opens a way-0 head on each channel at
    tick 1, high charge on the even channels and then low charge on the odd
    ones. Its hits at tick 10 (even channels) and tick 11 (odd channels)
    find those heads too old and open way-1 heads. From tick 12 to 50 ticks
    after the end point every word that carries nothing else is a hit of
    the block that joins its own way-1 head in place, the channels 205 to
    221 taken three apart, and channels 204 and 222 take a hit about every
    third tick, placed away from the hits on 205 and 221. Such a hit reads
    three open way-1 heads and follows a head write in way 1, so it takes
    every port cycle of head RAM 1.

    The muon on channel 240 opens a way-0 head 48 ticks before its end
    point and a way-1 head nine ticks later, which it extends every 8 ticks
    and then in each of its last ten ticks (charges 60, 20, then 10 rising
    to 40).
    Its end point lies on an age step and passes the fit with scale 16.
    Eight segments on channels 182 to 198 and 226 to 234 open way 0 24
    ticks before the end point and way 1 nine ticks later, and take a hit in
    each of the muon's last eight ticks. They go stale with the muon, on
    lower channels, and fail the fit (scale 33). 92 one-hit segments on the
    even channels 0 to 180 and on 184 open way 0 from tick singles on, in
    channel order, ten a tick and none in a tick before an age step, and
    way 1 nine ticks later. Their way-1 heads go stale around the first
    Michel hit and wait for port cycles of head RAM 1 beside the block.
    Every free word of the end point's tick and the three ticks after it
    opens a one-hit way-0 segment on the even channels from 0 up, each
    stream's channels spread over the four ticks. These go stale with the
    muon and are read on free port cycles of head RAM 0.

    The Michel hits lie tick_window ticks before (channel 243, charge 2) and
    2 ticks after (channel 237, charge 1) the end point. Stream 0 has no hit
    from the first of them to tick late[0], and its marker of that tick is
    due late[1] slots after the slot in which the reference model's
    schedule, which has no held slots, issues the stream's marker before
    it. Without that marker the ingress cannot issue stream 1's words of
    the tick before, so it issues tick-only words meanwhile, for 20 slots on
    the RTL, less than the marker spacing of 20.8. After the block the streams carry tick markers alone,
    max(pattern) a tick, for 140 ticks.

    With the product's tick window of 28 the sum tick_window + 4 age steps +
    marker spacing is 28 + 16 + 1 = 45 ticks, the lookback rule's limit.
    The case gives its one record itself, as dense_block does: the muon's
    end point with both Michel hits in its cluster.
    """
    cfg = mc.gm.Config(tick_window=tick_window, chan_window=4, min_hits=1, chi2=5000, scale_min=8,
                       scale_max=24)
    first = 100
    case = mc.Case(name, cfg=cfg, pace=0, seed=105, marker_period=(0, 0), start=first, tail=0)
    case.start_tick = first
    case.given = [(240, first + end, 2, 3, 6, tick_window + 2, 16)]
    block_end = end + 50
    last = block_end + 140
    words = {t: pattern[t % len(pattern)] if t <= block_end else max(pattern) for t in range(1, last + 1)}
    listed = {}

    def put(tick, channel, charge):
        listed.setdefault(tick, []).append((channel, charge))

    # the blocks: lowest channel, the ticks of the way-0 and way-1 heads, the first in-place tick
    blocks = [dict(low=204, opens=(1, 10, 11), start=12, room=8, period=3)]
    if blocked:
        blocks = [dict(low=204, opens=(1, 10, 11), start=12, room=5, period=6),
                  dict(low=104, opens=(2, 11, 12), start=13, room=5, period=6)]
    for block in blocks:
        low = block["low"]
        block["inner"] = list(range(low + 1, low + 18))
        block["turn"] = 0
        block["edges"] = {low: block["opens"][1], low + 18: block["opens"][1]}

    # the blocks' heads, even channels first so that each odd one opens its own
    for block in blocks:
        low = block["low"]
        for channel in sorted(range(low, low + 19), key=lambda c: (c % 2, c)):
            put(block["opens"][0], channel, 50 if channel % 2 == 0 else 2)
        for channel in range(low, low + 19, 2):
            put(block["opens"][1], channel, 50)
        for channel in range(low + 1, low + 18, 2):
            put(block["opens"][2], channel, 2)

    # one-hit segments in way 0, and in way 1 nine ticks later
    if blocked:
        channels = list(range(0, 103, 2)) + list(range(124, 181, 2)) + [184, 200, 202] + list(range(246, 255, 2))
    else:
        channels = list(range(0, 181, 2)) + [184]
    ticks = [t for t in range(singles, singles + 20) if t % 4 != 0][:10]
    for n, channel in enumerate(channels):
        put(ticks[n // 10], channel, 50)
    for n, channel in enumerate(channels):
        put(ticks[n // 10] + 9, channel, 50)

    # the muon, the eight segments and the Michel hits
    muon = [(end - 48, 60), (end - 39, 60), (end - 31, 60), (end - 23, 60), (end - 15, 60), (end - 9, 60),
            (end - 8, 20)] + list(zip(range(end - 7, end + 1), (10, 11, 12, 14, 16, 20, 28, 40)))
    for tick, charge in muon:
        put(tick, 240, charge)
    for tick in [end - 24, end - 15] + list(range(end - 7, end + 1)):
        for channel in (182, 186, 190, 194, 198, 226, 230, 234):
            put(tick, channel, 50)
    put(end - tick_window, 243, 2)
    put(end + 2, 237, 1)

    # one-hit way-0 segments in every free word of four ticks, each stream's
    # channels spread over the ticks in proportion, so that both streams
    # have a hit in each tick
    if not blocked:
        free = {t: words[t] - len(listed.get(t, [])) for t in range(end, end + 4)}
        channels = list(range(0, 2 * sum(free.values()), 2))
        share = {}
        for stream in (0, 1):
            own = [c for c in channels if c >> 7 == stream]
            share.update({c: (n + 0.5) / len(own) for n, c in enumerate(own)})
        channels.sort(key=(lambda c: c) if marker_extra else (lambda c: share[c]))
        for tick in range(end, end + 4):
            for channel in sorted(channels[:free[tick]]):
                put(tick, channel, 50)
            channels = channels[free[tick]:]

    for tick in sorted(listed):
        for channel, charge in listed[tick]:
            if channel != 240:
                case.hit(channel, first + tick, charge)
    case.add("muon", [(240, first + t, q) for t, q in muon])

    # With both blocks the edge channels take no hit in the ticks in which the
    # muon goes stale and is read, since such a hit leaves its lower read's
    # port cycle free. They take one in the tick before, so that no edge
    # waits longer than CHAIN.gap and a later hit still joins it in place.
    quiet = range(end + 11, end + 17) if blocked else range(0)

    # every other word of ticks 12 to the block's end is a hit of a block,
    # and a stream without a hit in a tick carries a marker
    for tick in range(1, last + 1):
        hits = [0, 0]
        for channel, _ in listed.get(tick, []):
            hits[channel >> 7] += 1
        fill = words[tick] - sum(hits)
        if hits[0] == 0 and not (blocked and 12 <= tick <= block_end):
            if tick == late[0]:
                marker = mc.gm.Word(0, first + tick, True)
                case.extra_words.append(marker)
            else:
                case.hold(0, first + tick, 1)
            if not (marker_extra and 12 <= tick <= block_end):
                fill -= 1
        if fill < 0:
            raise SystemExit("case %s: tick %d holds more than %d words" % (name, tick, words[tick]))
        if 12 <= tick <= block_end:
            if fill == 0 and hits[1] == 0:
                if not marker_extra:
                    raise SystemExit("case %s: tick %d has no word on stream 1" % (name, tick))
                case.hold(1, first + tick, 1)
            active = [block for block in blocks if tick >= block["start"]]
            shares = [fill // len(active)] * (len(active) - 1)
            shares.insert(0, fill - sum(shares))
            for block, count in zip(active, shares):
                for channel in block_hits(block, tick, count, quiet):
                    case.hit(channel, first + tick, 50 if channel % 2 == 0 else 2)
        else:
            if hits[1] == 0:
                case.hold(1, first + tick, 1)
                fill -= 1
            if fill > 0:
                case.hold(0, first + tick, fill)

    if blocked:
        return case

    # time the late marker on the reference model's ingress schedule
    words0, words1 = case.words()
    mc.gm.Model(cfg, words0, words1, start_tick=first).merge()
    before = words0[next(n for n, w in enumerate(words0) if w is marker) - 1]
    marker.due = 2 * (before.slot + 1 + late[1]) - 3
    words0, words1 = case.words()
    mc.gm.Model(cfg, words0, words1, start_tick=first).merge()
    after = min(w.slot for w in words0 + words1 if w.slot is not None and w.slot > before.slot)
    if after - before.slot - 1 != late[1]:
        raise SystemExit("case %s: the schedule gives %d slots without a word, not %d"
                         % (name, after - before.slot - 1, late[1]))
    return case


def block_hits(block, tick, count, quiet):
    """Channels of count in-place hits of a block in one tick, the inner
    channels taken three apart, and each edge channel every period ticks."""
    low = block["low"]
    edges = block["edges"]

    # the edges wait for a tick with room to keep two slots from their neighbours
    due = []
    if count >= block["room"]:
        due = [c for c, t in edges.items()
               if tick not in quiet and (tick - t >= block["period"] or tick + 1 == quiet.start and tick > t)]
    sequence = []
    for _ in range(count - len(due)):
        sequence.append(block["inner"][(3 * block["turn"]) % len(block["inner"])])
        block["turn"] += 1
    for channel in due:
        neighbour = low + 1 if channel == low else low + 17
        spot = next((n for n in range(2, len(sequence) - 1) if neighbour not in sequence[n - 2:n + 2]), None)
        # an edge without such a spot waits for the next tick
        if spot is None:
            sequence.append(block["inner"][(3 * block["turn"]) % len(block["inner"])])
            block["turn"] += 1
            continue
        sequence.insert(spot, channel)
        edges[channel] = tick
    return sequence


def window_limit():
    """The paced window limit with stream 0's markers beside the words of the block's ticks.

    The streams carry about 21.8 words a tick, so the ingress falls behind
    the drift time by about one slot a tick. Before the scrubber's held slots
    end two heads each, with the end points ahead of the others, the muon's
    first Michel hit leaves the ring before its entry exists.
    """
    return window_limit_paced("window_limit", marker_extra=True)


def window_limit_fast():
    """The speed grade's window limit with stream 0's markers beside the words of the block's ticks."""
    return window_limit_paced("window_limit_fast", pattern=(25,), end=85, tick_window=21, singles=44, late=(66, 25),
                              marker_extra=True)


def window_limit_blocked(name="window_limit_blocked", tick_window=29, **changes):
    """The window limit beside a block of in-place hits on each stream, which take every port cycle of head RAM 1.

    A second block, on channels 104 to 122 of stream 0, is built as the
    first one, with its way-0 heads at tick 2, its way-1 heads at ticks 11
    and 12 and its in-place hits from tick 13. From tick 12 to 50 ticks after
    the end point every word of either stream that carries nothing else is a
    hit of a block, about half of them in each block. Each stream has a hit in
    every tick of the blocks and no tick marker, so the ingress never waits
    for one and the marker spacing is 0. The tick window is 29, and the sum
    is 29 + 16 + 0 = 45 ticks. The free words of the end point's tick and
    the three after it are hits of the blocks too. The 89 one-hit segments
    lie on the even channels 0 to 102, 124 to 180, 184, 200, 202 and 246 to
    254. The edge channels (104, 122, 204 and 222) take a hit every six
    ticks, and none from 11 to 16 ticks after the end point.

    Through the muon's window a slot that is not held takes every port
    cycle of head RAM 1, except the hits of the case's own segments and of
    the edge channels, all of them before the muon goes stale, and the slot
    two after each held slot. That slot has no head write in its second
    cycle, since the held slot carried no hit, so one waiting head is read
    there. On the RTL the muon goes stale 862 slots after the first Michel
    hit, with 21 held slots between, and it is read 39 slots later, two
    slots after the third held slot that the eight segments and the muon
    take. Its entry comes 98 slots before the first Michel hit's replay.
    A scrubber that takes its next target only after the held slot reads
    the muon in the fifth held slot, 71 slots after its staleness, as the
    latency table counts, and keeps both Michel hits with 73 slots to spare.
    It loses the first one from a tick window of 33 on, where this RTL still
    passes with 16 slots to spare; from 34 on both lose it.
    """
    return window_limit_paced(name, tick_window=tick_window, blocked=True, **changes)


def window_limit_blocked_fast():
    """The blocked window limit in the speed grade, 25 words a tick at 10.0 ns, at its limit of 38 ticks.

    The muon ends at tick 85 and the one-hit segments start at tick 44, as
    in window_limit_paced_fast. The marker spacing is 0, so the tick window
    is 22 and the sum 22 + 16 + 0 = 38 ticks. On the RTL the muon goes
    stale 857 slots after the first Michel hit, with 22 held slots between,
    is read 39 slots later, and its entry comes 103 slots before the first
    Michel hit's replay. The scrubber that takes its next target only after
    the held slot reads the muon 71 slots after its staleness and keeps both
    Michel hits with 82 slots to spare. It loses the first one from a tick
    window of 26 on, where this RTL passes with 3 slots to spare.
    """
    return window_limit_blocked("window_limit_blocked_fast", tick_window=22, pattern=(25,), end=85, singles=44)


def window_limit_paced_fast():
    """The window limit in the speed grade, 25 words a tick at 10.0 ns, at its limit of 38 ticks.

    The tick window is 21 and the muon ends at tick 85. Its hits and the
    eight segments' hits come 4 ticks earlier than in the product's case,
    and its Michel hits at ticks 64 and 87. The one-hit segments start 20
    ticks before the first Michel hit, at tick 44, as in the product's case,
    so that their way-1 heads also go stale around it. Stream 0's marker of
    tick 66 is due 25 slots late on the schedule, and the RTL waits 24
    slots for it, less than the 25 of a tick.
    The block runs to tick 135, and the free words of ticks 85 to 88 open 90
    one-hit way-0 segments on the even channels 0 to 178. The sum is 21 +
    16 + 1 = 38 ticks.
    """
    return window_limit_paced("window_limit_paced_fast", pattern=(25,), end=85, tick_window=21, singles=44, late=(66, 25))


CASES = [way1_ages, backlog, dense_block, dense_block_fast, dense_way1, window_limit_paced, window_limit_paced_fast,
         window_limit, window_limit_fast, window_limit_blocked, window_limit_blocked_fast]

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
