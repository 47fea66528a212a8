#!/usr/bin/env python3
"""Godwit-TRG test cases"""

import argparse
import itertools
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import godwit_model as gm  # noqa: E402

COMMAND = "python3 model/make_cases.py"
BRAGG = (40, 28, 20, 16, 14, 12, 11, 10)

KIND_EXACT, KIND_GROUPED, KIND_ORDERED, KIND_SUM = 1, 2, 3, 4

# bench directives in the configuration file
READY_MODE = 0x80
END_CTRL = 0x81
DROPS = 0x82
NO_RESET = 0x83
HIT_RATE = 0x84
BOUNDS = 0x85

READY_ALWAYS = 0
READY_RANDOM = 1 << 28
READY_STALL = 2 << 28


def standard_config(**changes):
    cfg = gm.Config(low=16)
    for key, value in changes.items():
        setattr(cfg, key, value)
    return cfg


class Case:
    def __init__(self, name, cfg=None, pace=16, seed=1, marker_period=(4, 4), start=8, tail=120,
                 tail_period=4):
        self.name = name
        self.cfg = cfg or standard_config()
        self.pace = pace
        self.rng = random.Random(seed)
        self.marker_period = marker_period
        self.start = start
        self.tail = tail
        self.tail_period = tail_period
        self.events = {}
        self.directives = []
        self.flush = False
        self.stall_slots = 0
        self.allow_drops = False
        self.bounds = False
        self.start_tick = 0
        self.prune = False
        self.extra_words = []
        self.due_offset = 0

    # physics
    def charge_word(self, q):
        q = max(1, min(255, q))
        return q * 64 + self.rng.randrange(64), min(255, q * 3 + self.rng.randrange(6))

    def add(self, kind, hits):
        ident = len(self.events)
        self.events[ident] = (kind, hits)
        return ident

    def bragg_charges(self, length, scale):
        """Charges of a stopping muon, first hit first, rising to the Bragg peak."""
        charges = []
        for k in range(length):
            base = BRAGG[k] if k < 8 else 10
            q = int(round(base * scale)) + self.rng.randint(-1, 1)
            charges.append(max(q, 42) if k == 0 else q)
        return charges[::-1]

    def muon(self, channel, tick, direction, length, scale=1.5, tick_steps=(1, 1, 2),
             turn=0):
        """Stopping muon ending at (channel, tick), arriving in the given direction."""
        points = []
        c, t = channel, tick
        for k in range(length):
            points.append((c, t))
            if k >= turn:
                c -= direction
            t -= self.rng.choice(tick_steps)
        points.reverse()
        hits = [(c, t, q) for (c, t), q in zip(points, self.bragg_charges(length, scale))]
        assert all(0 <= h[0] < gm.CHANNELS for h in hits), (self.name, hits)
        return self.add("muon", hits)

    def muon_with(self, channel, tick, direction, last8, lead=4, lead_charge=20):
        """Stopping muon whose last eight charges are given, last hit first."""
        charges = [lead_charge] * lead + list(reversed(last8))
        points = [(channel - direction * (len(charges) - 1 - k), tick - (len(charges) - 1 - k))
                  for k in range(len(charges))]
        return self.add("muon", [(c, t, q) for (c, t), q in zip(points, charges)])

    def track(self, channel, tick, direction, length, charge=10, tick_steps=(1, 1, 2)):
        """Minimum-ionizing track starting at (channel, tick), with no Bragg rise."""
        hits = []
        c, t = channel, tick
        for _ in range(length):
            if not 0 <= c < gm.CHANNELS:
                break
            hits.append((c, t, charge + self.rng.randint(-1, 1)))
            c += direction
            t += self.rng.choice(tick_steps)
        return self.add("track", hits)

    def michel(self, channel, tick, direction, length, delay=3, charge=(5, 12)):
        """Decay electron leaving (channel, tick) after a short delay."""
        hits = []
        c, t = channel + direction, tick + delay
        for _ in range(length):
            if not 0 <= c < gm.CHANNELS:
                break
            hits.append((c, t, self.rng.randint(*charge)))
            c += direction
            t += self.rng.choice((0, 1, 1))
        return self.add("michel", hits)

    def hit(self, channel, tick, q):
        return self.add("hit", [(channel, tick, q)])

    def noise(self, channels, ticks, count):
        for _ in range(count):
            self.hit(self.rng.randrange(*channels), self.rng.randrange(*ticks), self.rng.randint(1, 5))

    # stimulus
    def words(self):
        streams = [[], []]
        for ident, (_, hits) in sorted(self.events.items()):
            for seq, (c, t, q) in enumerate(hits):
                integral, peak = self.charge_word(q)
                streams[c >> 7].append((t, 1, ident, seq, gm.Word(c >> 7, t, False, c, integral,
                                                                  peak, event=ident)))
        ticks = [t for s in streams for t, *_ in s] or [self.start]
        first = min(ticks + [self.start])
        last = max(ticks)
        for k in (0, 1):
            # lead markers bring the age base up to the first hit
            lead_end = first if self.marker_period[k] else min(ticks)
            for t in range(self.start_tick, lead_end - 4, 4):
                streams[k].append((t, 0, -1, 0, gm.Word(k, t, True)))
            period = self.marker_period[k]
            if period:
                for t in range(first, last + 1, period):
                    streams[k].append((t, 0, -1, 0, gm.Word(k, t, True)))
            for t in range(last + self.tail_period, last + self.tail + 1, self.tail_period):
                streams[k].append((t, 2, -1, 0, gm.Word(k, t, True)))
        for k in (0, 1):
            for entry in streams[k]:
                entry[-1].due = self.due_offset + max(0, entry[0] - first) * self.pace if self.pace else 0
        for word in self.extra_words:
            streams[word.stream].append((word.tick, 0, -1, 0, word))
        result = []
        for k in (0, 1):
            result.append([entry[-1] for entry in sorted(streams[k], key=lambda e: e[:4])])
        return result

    def solve(self):
        for attempt in range(40):
            words0, words1 = self.words()
            model = gm.Model(self.cfg, words0, words1, flush=self.flush,
                             stall_slots=self.stall_slots, allow_drops=self.allow_drops,
                             start_tick=self.start_tick).run()
            if not model.issues:
                break
            if not self.prune:
                for issue in model.issues[:10]:
                    print("  %s: %s" % (self.name, issue.text))
                raise SystemExit("case %s depends on timing that the specification leaves open"
                                 % self.name)
            drop = set()
            for issue in model.issues:
                drop.update(e for e in issue.events if e >= 0 and self.events[e][0] != "muon")
                if not drop:
                    drop.update(e for e in issue.events if e >= 0)
            if not drop:
                raise SystemExit("case %s: %s" % (self.name, model.issues[0].text))
            for e in drop:
                self.events.pop(e, None)
        else:
            raise SystemExit("case %s does not settle" % self.name)
        self.model = model
        self.words0, self.words1 = words0, words1
        return model

    def write(self, folder):
        model = self.model
        header = "// generated by %s, case %s" % (COMMAND, self.name)
        for k, words in ((0, self.words0), (1, self.words1)):
            lines = ["%020x" % (w.due << 48 | w.encode()) for w in words]
            write_hex(os.path.join(folder, "%s_s%d.hex" % (self.name, k)), header, 20, lines)
        lines = ["%010x" % (addr << 32 | data) for addr, data in self.cfg.register_writes()]
        lines += ["%010x" % (addr << 32 | data) for addr, data in self.directives]
        write_hex(os.path.join(folder, "%s_cfg.hex" % self.name), header, 10, lines)
        rows, sums = model.expected()
        lines = []
        for kind, group, value, mask, ep in rows:
            code = {"exact": KIND_EXACT, "grouped": KIND_GROUPED, "ordered": KIND_ORDERED}[kind]
            anchor = ep.anchor.stream << 31 | ep.anchor.index
            bound = 0
            if self.bounds:
                bound = 2 * (ep.expire_max - ep.anchor.slot) + 400
            lines.append(expect_line(code, group, anchor, bound, mask, value))
        for group, count, charge in sums:
            lines.append(expect_line(KIND_SUM, group, 0, 0, 0, count | charge << 16))
        write_hex(os.path.join(folder, "%s_exp.hex" % self.name), header, 52, lines)
        print("%-16s %s" % (self.name, model.summary()))


def expect_line(kind, group, anchor, bound, mask, value):
    return "%052x" % (kind << 200 | group << 192 | anchor << 160 | bound << 128 | mask << 64 | value)


def write_hex(path, header, width, lines):
    with open(path, "w") as out:
        out.write(header + "\n")
        out.write("%0*x\n" % (width, len(lines)))
        for line in lines:
            out.write(line + "\n")


# directed cases
def michel_forward():
    case = Case("michel_forward", seed=11)
    case.muon(60, 100, +1, 12, scale=1.5)
    case.michel(60, 100, +1, 5)
    case.muon(190, 140, -1, 10, scale=2.0)
    case.michel(190, 140, -1, 4, delay=4)
    case.noise((0, 256), (20, 200), 12)
    case.directives.append((READY_MODE, READY_RANDOM | 128))
    return case


def michel_along():
    case = Case("michel_along", seed=12)
    case.muon(40, 100, +1, 12, scale=1.6, turn=3)
    case.michel(40, 100, 0, 5, delay=2)
    case.muon(200, 150, 0, 10, scale=1.2)
    case.michel(200, 150, 0, 4, delay=3)
    return case


def lone_muon():
    case = Case("lone_muon", cfg=standard_config(min_hits=1), seed=13)
    case.muon(100, 80, -1, 14, scale=1.4)
    case.muon(220, 90, 0, 10, scale=2.2)
    case.muon(30, 160, +1, 9, scale=1.8)
    case.hit(32, 164, 7)
    return case


def overlap():
    case = Case("overlap", cfg=standard_config(min_hits=1), seed=14)
    case.muon(50, 100, +1, 12, scale=1.5)
    case.muon(56, 104, -1, 11, scale=1.7)
    case.hit(53, 102, 6)
    case.hit(47, 103, 7)
    case.hit(46, 105, 5)
    case.hit(58, 107, 8)
    case.hit(59, 109, 6)
    # the shared hit joins the first entry live and is replayed to the second
    case.muon(180, 100, +1, 12, scale=1.6)
    case.muon(186, 126, -1, 11, scale=1.8)
    case.hit(183, 122, 7)
    case.hit(178, 104, 6)
    case.hit(189, 130, 5)
    case.directives.append((READY_MODE, READY_RANDOM | 180))
    return case


def square_template():
    """A Bragg-like template of even charges whose B is a perfect square."""
    base = (40, 28, 20, 16, 14, 12, 10, 8)
    for change in itertools.product((0, -2, 2), repeat=8):
        template = tuple(b + d for b, d in zip(base, change))
        if any(template[i] <= template[i + 1] for i in range(7)):
            continue
        b = sum(t * t for t in template)
        if math.isqrt(b) ** 2 == b:
            return template
    raise SystemExit("no template with a square B")


def chi2_edge(template):
    """Charges near the template whose B C - A A is an exact multiple of B."""
    b = sum(t * t for t in template)
    for where in range(8):
        for bump in range(1, 60):
            q = [2 * t for t in template]
            q[where] += bump
            a = sum(x * t for x, t in zip(q, template))
            c = sum(x * x for x in q)
            if (b * c - a * a) % b == 0 and 0 < (b * c - a * a) // b < 60000:
                return q, (b * c - a * a) // b
    raise SystemExit("no chi-square edge found")


def fit_edges():
    template = square_template()
    q_chi2, chi2 = chi2_edge(template)
    cfg = standard_config(template=template, chi2=chi2)
    case = Case("fit_edges", cfg=cfg, seed=19)
    # scale exactly at the upper and lower cuts, and one step outside each
    case.muon_with(30, 60, +1, [4 * t for t in template])
    over = [4 * t for t in template]
    over[7] += 1
    case.muon_with(70, 60, -1, over)
    case.muon_with(110, 60, +1, [t // 2 for t in template])
    under = [t // 2 for t in template]
    under[7] -= 1
    case.muon_with(150, 60, -1, under, lead_charge=6)
    # chi-square exactly at the cut, and one step over
    case.muon_with(190, 60, +1, q_chi2)
    worse = list(q_chi2)
    worse[0] += 1
    case.muon_with(230, 60, -1, worse)
    case.michel(30, 60, +1, 3)
    case.michel(110, 60, -1, 3)
    case.michel(190, 60, +1, 3)
    return case


def saturation():
    cfg = standard_config(chan_window=15, tick_window=200)
    case = Case("saturation", cfg=cfg, pace=4, seed=20, marker_period=(4, 4), tail=240)
    case.prune = True
    case.muon(128, 300, +1, 11, scale=1.5, tick_steps=(1,))
    rng = case.rng
    placed = 0
    while placed < 140:
        channel = rng.randrange(113, 144)
        tick = rng.randrange(100, 500)
        if 115 <= channel <= 130 and 280 <= tick <= 312:
            continue
        case.hit(channel, tick, rng.randint(235, 255))
        placed += 1
    return case


def home_reuse():
    case = Case("home_reuse", cfg=standard_config(tick_window=29), pace=32, seed=15)
    case.track(50, 100, +1, 8, charge=10, tick_steps=(1,))
    case.muon(54, 130, +1, 10, scale=1.6, tick_steps=(1,))
    return case


def channel0_moved():
    case = Case("channel0_moved", seed=16)
    case.track(0, 20, +1, 30, charge=10, tick_steps=(1,))
    case.track(0, 30, +1, 26, charge=9, tick_steps=(1,))
    case.muon(0, 51, 0, 12, scale=1.5)
    case.michel(0, 51, +1, 4)
    return case


def three_tracks():
    case = Case("three_tracks", seed=17)
    a = case.muon(141, 21, +1, 12, scale=1.4, tick_steps=(1,))
    b = case.muon(119, 25, -1, 12, scale=1.9, tick_steps=(1,))
    c = case.muon(130, 27, 0, 10, scale=1.6, tick_steps=(1,))
    assert case.events[a][1][0][:2] == (130, 10)
    assert case.events[b][1][0][:2] == (130, 14)
    assert case.events[c][1][0][:2] == (130, 18)
    case.michel(141, 21, +1, 3)
    case.michel(119, 25, -1, 4)
    return case


def channel_edges():
    case = Case("channel_edges", seed=18)
    case.muon(0, 60, -1, 10, scale=1.5)
    case.michel(0, 60, 0, 3, delay=2)
    case.muon(255, 62, +1, 10, scale=1.7)
    case.michel(255, 62, 0, 3, delay=3)
    case.muon(127, 64, +1, 11, scale=1.3)
    case.michel(127, 64, +1, 3)
    case.muon(128, 170, -1, 11, scale=2.0)
    case.michel(128, 170, -1, 3)
    case.muon(132, 260, +1, 12, scale=1.5, tick_steps=(1,))
    case.michel(132, 260, -1, 3, delay=4)
    case.directives.append((READY_MODE, READY_RANDOM | 200))
    return case


def quiet_markers():
    case = Case("quiet_markers", seed=21, tail=320, tail_period=16)
    case.muon(70, 60, +1, 12, scale=1.5)
    case.michel(70, 60, +1, 4)
    case.muon(170, 66, -1, 10, scale=1.8)
    case.michel(170, 66, 0, 3)
    return case


def idle_stream():
    case = Case("idle_stream", seed=22, marker_period=(4, 16), tail_period=16)
    case.muon(40, 60, +1, 12, scale=1.5)
    case.michel(40, 60, +1, 4)
    case.muon(100, 120, -1, 10, scale=1.8)
    case.michel(100, 120, -1, 3)
    case.noise((0, 128), (20, 160), 8)
    return case


def disabled_stream():
    case = Case("disabled_stream", cfg=standard_config(enable1=0), seed=23)
    case.muon(80, 60, +1, 12, scale=1.5)
    case.michel(80, 60, +1, 4)
    case.muon(200, 64, -1, 12, scale=1.5)
    case.michel(200, 64, -1, 4)
    return case


def flush_case(name, ctrl, seed):
    case = Case(name, seed=seed, tail=6, tail_period=2)
    case.muon(90, 60, +1, 12, scale=1.5)
    case.michel(90, 60, +1, 4, delay=2)
    case.muon(160, 58, -1, 12, scale=1.7)
    case.michel(160, 58, 0, 3, delay=3)
    case.flush = True
    case.directives.append((END_CTRL, ctrl))
    return case


def flush_after(previous):
    first = previous.model.final_tick + 24
    case = Case("flush_after", seed=26, start=first)
    case.start_tick = previous.model.final_tick
    case.muon(110, first + 20, -1, 10, scale=1.6)
    case.michel(110, first + 20, -1, 4)
    case.directives.append((NO_RESET, 1))
    return case


def end_burst():
    case = Case("end_burst", seed=31)
    for n, channel in enumerate((20, 60, 100, 140, 180, 220)):
        case.muon(channel, 100, (+1, -1, 0)[n % 3], 10, scale=1.3 + 0.1 * n)
        case.michel(channel, 100, (+1, -1)[n % 2], 3)
    for n in range(12):
        channel = 10 + 21 * n
        case.muon(channel, 200, (-1, +1, 0)[n % 3], 9, scale=1.2 + 0.1 * n, tick_steps=(1,))
        case.michel(channel, 200, (+1, -1)[n % 2], 2 + n % 3)
    case.directives.append((READY_MODE, READY_RANDOM | 96))
    return case


def table_full():
    cfg = standard_config(tick_window=4, chan_window=1, min_hits=1)
    case = Case("table_full", cfg=cfg, pace=0, seed=32, marker_period=(0, 0), tail=80)
    for k in range(48):
        channel = (k // 2) * 5 + (128 if k % 2 else 0)
        end = 20 + 8 * k
        case.muon(channel, end, 0, 8, scale=1.2 + 0.02 * k, tick_steps=(1,))
        case.hit(channel + 1, end + 2, 6)
        case.hit(channel + 1, end + 3, 5)
    case.allow_drops = True
    case.directives.append((READY_MODE, READY_STALL | 8000))
    case.directives.append((DROPS, 0xFFFFFFFF))
    return case


def long_stall():
    case = Case("long_stall", seed=33)
    for n in range(10):
        channel = 12 + 25 * n
        case.muon(channel, 60 + 9 * n, (+1, -1)[n % 2], 10, scale=1.3 + 0.05 * n)
        case.michel(channel, 60 + 9 * n, (-1, +1)[n % 2], 3)
    case.stall_slots = 15000
    case.directives.append((READY_MODE, READY_STALL | 30000))
    return case


def burst_tracks():
    case = Case("burst_tracks", pace=0, seed=34, marker_period=(0, 0), tail=100)
    for stream in (0, 1):
        for j in range(200):
            band = (j * 5) % 16
            start = 1 + 4 * j + 2 * stream
            base = stream * 128 + band * 8
            if j % 8 == 3:
                case.muon(base + 7, start + 7, +1, 8, scale=1.3 + 0.05 * (j % 5), tick_steps=(1,))
            else:
                direction = (+1, -1)[j % 2]
                case.track(base if direction > 0 else base + 7, start, direction, 8,
                           charge=9, tick_steps=(1,))
    case.directives.append((HIT_RATE, 1))
    return case


def scrub():
    case = Case("scrub", pace=0, seed=41, marker_period=(8, 8), tail=120)
    case.bounds = True
    rng = case.rng
    for bands in (range(0, 80, 12), range(130, 250, 12)):
        for round_tick in range(10, 700, 32):
            for n, band in enumerate(bands):
                case.track(band, round_tick + 3 * n, +1, rng.randint(8, 9), charge=9, tick_steps=(1,))
    case.muon(100, 200, +1, 10, scale=1.6, tick_steps=(1,))
    case.michel(100, 200, +1, 3, delay=3)
    return case


def wrap():
    case = Case("wrap", seed=51, marker_period=(4, 4))
    first = 16290
    preamble = []
    for t in range(8, first, 6):
        for k in (0, 1):
            preamble.append(gm.Word(k, t, True))
    case.extra_words = preamble
    case.start = first
    case.due_offset = 2 * len(preamble) + 400
    for word in preamble:
        word.due = 0
    case.muon(80, 16378, +1, 12, scale=1.5)
    case.michel(80, 16378, +1, 5, delay=3)
    case.muon(180, 16390, -1, 12, scale=1.8, tick_steps=(1,))
    case.michel(180, 16390, 0, 4, delay=2)
    case.muon(30, 16420, +1, 10, scale=1.4)
    case.michel(30, 16420, -1, 3)
    return case


def reset_traffic():
    case = Case("reset_traffic", seed=61)
    for n in range(6):
        channel = 20 + 40 * n
        case.muon(channel, 40 + 12 * n, (+1, -1)[n % 2], 10, scale=1.5)
        case.michel(channel, 40 + 12 * n, (+1, -1)[n % 2], 4)
    return case


def reset_after():
    case = Case("reset_after", seed=62)
    case.muon(22, 46, -1, 10, scale=1.7)
    case.michel(22, 46, +1, 2)
    case.muon(142, 76, +1, 10, scale=1.4)
    return case


# sustained workload
def workload(seed=71, ticks=1150, rate=8, name="workload"):
    case = Case(name, pace=0, seed=seed, marker_period=(0, 0), tail=120)
    case.prune = True
    rng = case.rng
    cfg = case.cfg
    busy = [0] * gm.CHANNELS
    scheduled = [0] * (ticks + 80)
    planned = []
    hold = 16 + (17 + gm.QUEUE * gm.FIT_SLOTS + 8) // rate + 4

    def free(channels, tick):
        return all(0 <= c < gm.CHANNELS and busy[c] < tick for c in channels)

    def reserve(hits):
        for c, t, _ in hits:
            for n in (c - 1, c, c + 1):
                if 0 <= n < gm.CHANNELS:
                    busy[n] = max(busy[n], t + hold)
            if t < len(scheduled):
                scheduled[t] += 1

    def path(channel, tick, direction, length, every):
        points = []
        for k in range(length):
            points.append((channel, tick + k))
            if (k + 1) % every == 0:
                channel += direction
        return points

    def span(points):
        channels = set()
        for c, _ in points:
            channels.update((c - 1, c, c + 1))
        return channels

    for tick in range(1, ticks):
        attempts = 0
        while sum(scheduled[tick:tick + 8]) < 8 * rate and attempts < 40:
            attempts += 1
            roll = rng.random()
            channel = rng.randrange(0, gm.CHANNELS)
            direction = rng.choice((-1, 0, 0, 1))
            every = rng.choice((2, 3, 4))
            if roll < 0.16:
                length = rng.randint(9, 15)
                points = path(channel, tick, direction, length, every)
                end_channel, end_tick = points[-1]
                michel = rng.random() < 0.8
                around = {end_channel + d for d in range(-5, 6)} if michel else set()
                if not free(span(points) | around, tick - 1):
                    continue
                if not all(abs(end_channel - c) > 2 * cfg.chan_window + 1
                           or abs(end_tick - t) > 2 * cfg.tick_window + 4 for c, t in planned):
                    continue
                planned.append((end_channel, end_tick))
                charges = case.bragg_charges(length, rng.uniform(1.2, 2.4))
                hits = [(c, t, q) for (c, t), q in zip(points, charges)]
                case.add("muon", hits)
                reserve(hits)
                if michel:
                    ident = case.michel(end_channel, end_tick, rng.choice((-1, 0, 1)),
                                        rng.randint(3, 5), delay=rng.randint(2, 6))
                    reserve(case.events[ident][1])
            elif roll < 0.55:
                length = rng.randint(10, 28)
                points = path(channel, tick, direction, length, every)
                if not free(span(points), tick - 1):
                    continue
                hits = [(c, t, rng.randint(8, 10)) for c, t in points]
                case.add("track", hits)
                reserve(hits)
            elif roll < 0.7:
                length = rng.randint(3, 6)
                points = path(channel, tick, direction, length, 1)
                if not free(span(points), tick - 1):
                    continue
                hits = [(c, t, rng.randint(10, 30)) for c, t in points]
                case.add("delta", hits)
                reserve(hits)
            elif roll < 0.76:
                if not free({channel - 1, channel, channel + 1} & set(range(gm.CHANNELS)), tick - 1):
                    continue
                hits = [(channel, tick, rng.randint(1, 5))]
                case.add("noise", hits)
                reserve(hits)
            else:
                length = rng.randint(12, 24)
                points = path(channel, tick, 0, length, 1)
                if not free(span(points), tick - 1):
                    continue
                hits = [(c, t, rng.randint(8, 10)) for c, t in points]
                case.add("track", hits)
                reserve(hits)
    return case


def stalls():
    case = workload(seed=72, ticks=500, name="stalls")
    case.stall_slots = 64
    case.directives.append((READY_MODE, READY_RANDOM | 64))
    return case


DIRECTED = [michel_forward, michel_along, lone_muon, overlap, fit_edges, saturation, home_reuse,
            channel0_moved,
            three_tracks, channel_edges, quiet_markers, idle_stream, disabled_stream,
            end_burst, table_full, long_stall, burst_tracks, scrub, wrap, reset_traffic,
            reset_after, stalls]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    builders = {b.__name__: b for b in DIRECTED + [workload]}
    names = args.cases or list(builders) + ["flush_disable", "flush_enabled", "flush_after"]
    for name in names:
        if name in ("flush_disable", "flush_enabled", "flush_after"):
            continue
        case = builders[name]()
        case.solve()
        case.write(args.out)
    if not args.cases or any(n.startswith("flush") for n in args.cases):
        disable = flush_case("flush_disable", 0x4, 24)
        disable.solve()
        disable.write(args.out)
        enabled = flush_case("flush_enabled", 0x7, 25)
        enabled.solve()
        enabled.write(args.out)
        after = flush_after(enabled)
        after.solve()
        after.write(args.out)


if __name__ == "__main__":
    main()
