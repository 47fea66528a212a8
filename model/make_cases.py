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

KIND_EXACT, KIND_GROUPED, KIND_SUM, KIND_ALTERNATIVE = 1, 2, 4, 5

# bench directives in the configuration file
READY_MODE = 0x80
END_CTRL = 0x81
DROPS = 0x82
NO_RESET = 0x83
HIT_RATE = 0x84
AT_RELEASE = 0x86
FIRST_HITS = 0x87
ALIGN = 0x88
END_DELAY = 0x89

READY_ALWAYS = 0
READY_RANDOM = 1 << 28
READY_STALL = 2 << 28
READY_HOLD = 3 << 28

# slack of the record latency bounds, in cycles
BOUND_SLACK = 80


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
        self.flush_delay = None
        self.bounds = True
        self.start_tick = 0
        self.prune = False
        self.extra_words = []
        self.holds = []
        self.quiet = []
        self.due_offset = 0
        self.epoch_aligned = False
        self.sequence = False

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

    def hold(self, stream, tick, count):
        """Repeat a tick marker, so that the live tick rests there for as many slots."""
        self.holds.append((stream, tick, count))

    @property
    def ready_delay(self):
        for addr, data in self.directives:
            if addr == READY_MODE and data >> 28 in (1, 3):
                return None
            if addr == READY_MODE and data >> 28 == 2:
                return (data & 0xFFFFFFF) // 2 + 200
        return 8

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
            # lead markers bring the live tick up to the first hit
            lead_end = first if self.marker_period[k] else min(ticks)
            for t in range(self.start_tick, lead_end - 4, 4):
                streams[k].append((t, 0, -1, 0, gm.Word(k, t, True)))
            period = self.marker_period[k]
            if period:
                for t in range(first, last + 1, period):
                    if not any(lo <= t <= hi for lo, hi in self.quiet):
                        streams[k].append((t, 0, -1, 0, gm.Word(k, t, True)))
            for t in range(last + self.tail_period, last + self.tail + 1, self.tail_period):
                streams[k].append((t, 2, -1, 0, gm.Word(k, t, True)))
        for stream, tick, count in self.holds:
            for n in range(count):
                streams[stream].append((tick, 0, -2, n, gm.Word(stream, tick, True)))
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
                             ready_delay=self.ready_delay or 100000,
                             start_tick=self.start_tick, epoch_aligned=self.epoch_aligned)
            model.merge()
            if self.flush and self.flush_delay is not None:
                model.flush_slot = model.last_slot + self.flush_delay // 2
            model.chain()
            model.match()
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

    def bounds_of(self, ep):
        """Cycles from the acceptance of an end point's last hit to its record."""
        if not self.bounds or self.ready_delay is None:
            return 0, 0
        lower = max(0, 2 * (ep.create_min + gm.RING) - ep.anchor.accept - BOUND_SLACK)
        if ep.release_max is None:
            return lower, 0
        upper = 2 * ep.release_max - ep.anchor.accept + BOUND_SLACK
        if upper > 0xFFFF:
            return lower, 0
        return lower, upper

    def write(self, folder):
        model = self.model
        header = "// generated by %s, case %s" % (COMMAND, self.name)
        for k, words in ((0, self.words0), (1, self.words1)):
            lines = ["%020x" % (w.due << 48 | w.encode()) for w in words]
            write_hex(os.path.join(folder, "%s_s%d.hex" % (self.name, k)), header, 20, lines)
        lines = []
        if not any(addr == AT_RELEASE for addr, _ in self.directives):
            lines += ["%010x" % (addr << 32 | data) for addr, data in self.cfg.register_writes()]
        directives = list(self.directives)
        if model.drops_known and not any(addr == DROPS for addr, _ in directives):
            directives.append((DROPS, model.dropped))
        lines += ["%010x" % (addr << 32 | data) for addr, data in directives]
        write_hex(os.path.join(folder, "%s_cfg.hex" % self.name), header, 10, lines)
        rows, sums = model.expected()
        sequence = {}
        if self.sequence:
            together = [r[4] for r in rows if r[0] == "exact" and r[4].index is not None]
            for n, ep in enumerate(sorted(together, key=lambda e: e.index)):
                sequence[id(ep)] = n + 1
        lines = []
        for kind, group, value, mask, ep in rows:
            code = {"exact": KIND_EXACT, "grouped": KIND_GROUPED, "alternative": KIND_ALTERNATIVE}[kind]
            if kind == "exact":
                group = sequence.get(id(ep), 0)
            anchor = ep.anchor.stream << 31 | ep.anchor.index
            lower, upper = self.bounds_of(ep)
            lines.append(expect_line(code, group, anchor, lower << 16 | upper, mask, value))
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


def product_bits(a, b):
    """Bits of the three partial products of the fit's 19 x 19 multiplier, with their weights."""
    bits = {}
    for part, (low, high) in enumerate(((0, 7), (7, 13), (13, 19))):
        value = a * ((b >> low) & ((1 << (high - low)) - 1))
        for k in range(26):
            bits[(part, k)] = (value >> k & 1, 1 << (k + low))
    return bits


def fit_cuts():
    """Muons exactly at the chi-square cut and just over it, for many A and C.

    A product bit stuck at 0 lowers A*A or chi2*B, which fails a muon at the
    cut, or lowers B*C by more than the excess of a muon over it, which then
    passes. A bit stuck at 1 does the opposite. The muons are chosen so that
    these cover as many bits of the partial products as possible.
    """
    template = square_template()
    b = sum(t * t for t in template)
    rng = random.Random(87)
    found = {}
    for scale in (2, 3, 4):
        for _ in range(20000):
            q = [scale * t + rng.randint(-6, 6) for t in template]
            if any(x < 1 or x > 255 for x in q):
                continue
            a = sum(x * t for x, t in zip(q, template))
            c = sum(x * x for x in q)
            if (b * c - a * a) % b or not 0 < (b * c - a * a) // b < 60000:
                continue
            if 8 * b <= 16 * a <= 64 * b:
                found.setdefault((b * c - a * a) // b, set()).add(tuple(q))
    chi2, exact = max(found.items(), key=lambda item: len(item[1]))

    # each muon at the cut has a partner one charge step over it
    edges = []
    for q in sorted(exact):
        a = sum(x * t for x, t in zip(q, template))
        c = sum(x * x for x in q)
        best = None
        for i, step in itertools.product(range(8), (1, -1)):
            over = list(q)
            over[i] += step
            a2 = sum(x * t for x, t in zip(over, template))
            c2 = sum(x * x for x in over)
            excess = b * c2 - a2 * a2 - chi2 * b
            if 0 < excess and 8 * b <= 16 * a2 <= 64 * b and (best is None or excess < best[0]):
                best = (excess, over, a2, c2)
        if best is None:
            continue
        excess, over, a2, c2 = best
        cover = set()
        for name, (x, y), flips in (("aa", (a, a), 1), ("bc", (b, c), 0), ("cb", (chi2, b), 1)):
            for bit, (value, _) in product_bits(x, y).items():
                if value == flips:
                    cover.add((name, bit, 1 - value))
        for name, (x, y), flips in (("aa", (a2, a2), 0), ("bc", (b, c2), 1), ("cb", (chi2, b), 0)):
            for bit, (value, weight) in product_bits(x, y).items():
                if value == flips and weight >= excess:
                    cover.add((name, bit, 1 - value))
        edges.append((cover, q, over))
    chosen = []
    covered = set()
    for _ in range(6):
        pick = max(edges, key=lambda e: len(e[0] - covered))
        chosen.append(pick)
        covered |= pick[0]
    cfg = standard_config(template=template, chi2=chi2)
    case = Case("fit_cuts", cfg=cfg, seed=88)
    for n, (_, q, over) in enumerate(chosen):
        case.muon_with(12 + 40 * n, 60 + 20 * n, +1, list(q))
        case.muon_with(32 + 40 * n, 70 + 20 * n, -1, list(over))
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
    # a lone stopping muon, whose own hits must not make it a Michel candidate
    case.muon(70, 200, +1, 12, scale=1.6)
    case.directives.append((READY_MODE, READY_RANDOM | 200))
    return case


def edges():
    """End points whose lookback starts among hits issued in consecutive slots.

    Each muon has a block of hits about 1,023 slots before its allocation
    and another around the allocation slot. The live tick jumps from two
    steps past the muon's last hit to three, so that the head is stale in a
    known slot. The first block joins from the slot at exactly 1,023 slots
    before the allocation on, which the model knows only within its bounds,
    so the record may hold any suffix of that block in issue order. The
    second block joins in full, live or on replay.
    """
    cfg = standard_config(tick_window=170, chan_window=4)
    case = Case("edges", cfg=cfg, pace=16, seed=81, tail=200)
    step = cfg.age_step
    for n, channel in enumerate((20, 84, 150, 214)):
        end = 200 + 25 * n
        case.muon(channel, end, 0, 10, scale=1.4 + 0.1 * n, tick_steps=(1,))
        case.quiet.append((end + 2 * step + 1, end + 3 * step - 1))
        # early block, two hits a tick, in consecutive slots
        for tick in range(end - 124, end - 110):
            side = (2, -2, 3, -3)[tick % 4]
            case.hit(channel + side, tick, 5)
            case.hit(channel - side, tick, 5)
        # late block, a hit in nearly every slot around the allocation
        for tick in range(end + 3 * step, end + 3 * step + 5):
            for side in (1, -1, 2, -2, 3, -3, 4):
                case.hit(channel + side, tick, 9)
            # the other stream shows this tick, so that the block is not held back
            case.hold(1 - channel // 128, tick, 1)
    return case


def way1_muon(case, channel, start, end, scale, turn=0):
    """A muon in way 1 of its channel, behind a high-charge head in way 0.

    The low first hits cannot join the head in way 0, and the later ones
    come more than a gap after it. The last hit moves by turn channels.
    """
    case.hit(channel, start, 60)
    hits = [(channel, start, 6), (channel, start + 5, 6)]
    ticks = list(range(end - 7, end + 1))
    assert start + case.cfg.chain_gap < ticks[0] <= start + 5 + case.cfg.chain_gap
    charges = case.bragg_charges(8, scale)
    for k, (tick, q) in enumerate(zip(ticks, charges)):
        hits.append((channel + (turn if k == 7 else 0), tick, q))
    return case.add("muon", hits)


def low_rule():
    """A hit below CHAIN.low never extends a high-charge head, in any of the six positions."""
    case = Case("low_rule", seed=65)
    for n, (way, offset) in enumerate(itertools.product((0, 1), (0, 1, -1))):
        channel = 20 + 40 * n
        end = 60 + 30 * n
        if way == 0:
            case.muon(channel, end, 0, 10, scale=1.5, tick_steps=(1,))
        else:
            way1_muon(case, channel, end - 20, end, 1.5)
        case.hit(channel + offset, end + 2, 6)
    return case


def bypass():
    """Hits of one segment two slots apart, so that each sees the update before last in flight.

    Two muons on the two streams share their ticks and take turns. Others
    share a stream. Each direction of travel and both ways are used.
    """
    case = Case("bypass", pace=0, seed=66, marker_period=(0, 0), tail=60)
    # moving down and up, on both streams, taking turns
    case.muon(91, 60, -1, 10, scale=1.5, tick_steps=(1,))
    case.muon(149, 60, +1, 10, scale=1.7, tick_steps=(1,))
    # two on one stream, then a third, so three slots apart
    case.muon(20, 100, +1, 10, scale=1.4, tick_steps=(1,))
    case.muon(60, 100, -1, 10, scale=1.6, tick_steps=(1,))
    case.muon(200, 140, -1, 10, scale=1.5, tick_steps=(1,))
    case.muon(230, 140, +1, 10, scale=1.8, tick_steps=(1,))
    case.muon(170, 140, 0, 10, scale=1.3, tick_steps=(1,))
    # in way 1, turning up and down at the last hit
    way1_muon(case, 40, 170, 190, 1.5, turn=-1)
    way1_muon(case, 168, 170, 190, 1.6, turn=+1)
    way1_muon(case, 80, 210, 230, 1.7, turn=0)
    way1_muon(case, 120, 210, 230, 1.4, turn=-1)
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


def ages(gap, seed):
    """Heads at exactly two steps stay open, heads at three steps end.

    A repeated tick marker holds the live tick at the boundary for many
    slots, long enough for the scrubber to end a head that is wrongly stale.
    Four muons meet the boundary at ticks of each phase of the age step.
    """
    cfg = standard_config(gap=gap, tick_window=30)
    case = Case("ages_gap%d" % gap, cfg=cfg, pace=16, seed=seed)
    step = cfg.age_step
    spacing = cfg.chain_gap
    # muons whose last hit comes one gap after the one before, on stream 1
    for n in range(4):
        channel = 140 + 30 * n
        end = 100 + 41 * n
        hits = [(channel, end - spacing - 8 + k) for k in range(9)] + [(channel, end)]
        charges = case.bragg_charges(10, 1.5)
        case.add("muon", [(c, t, q) for (c, t), q in zip(hits, charges)])
        case.hold(0, end, 40)
        case.michel(channel, end, +1, 3, delay=2)
    # two heads fill a channel, and a muon of eight hits needs a way there once the
    # live tick has reached three steps, in one jump or in several
    for n, jumps in enumerate(([3], [2, 3], [1, 3], [1, 2, 3])):
        channel = 40 + 20 * n
        last = 300 + 60 * n
        case.hit(channel, last, 60)
        case.hit(channel, last, 6)
        case.quiet.append((last + 1, last + 3 * step - 1))
        for jump in jumps[:-1]:
            case.hold(0, last + jump * step, 2)
            case.hold(1, last + jump * step, 2)
        case.hold(0, last + 3 * step, 80)
        case.hold(1, last + 3 * step, 1)
        first = last + 3 * step + 1
        hits = [(channel, first + k) for k in range(8)]
        charges = case.bragg_charges(8, 1.6)
        case.add("muon", [(c, t, q) for (c, t), q in zip(hits, charges)])
        case.michel(channel, first + 7, -1, 3, delay=3)
    return case


def flush_case(name, ctrl, seed):
    case = Case(name, seed=seed, tail=6, tail_period=2)
    case.muon(90, 60, +1, 12, scale=1.5)
    case.michel(90, 60, +1, 4, delay=2)
    case.muon(160, 58, -1, 12, scale=1.7)
    case.michel(160, 58, 0, 3, delay=3)
    case.flush = True
    case.bounds = False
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


def table():
    """Thirty end points that age together fill the table in channel order.

    The last six are dropped. Every entry collects hits before and after its
    end tick at offsets that differ from entry to entry, and late hits that
    lie in the windows of two neighbouring entries go to the lower one. A
    flush after the replays have finished expires all entries in one cycle,
    so that the records leave in entry order.
    """
    cfg = standard_config(tick_window=200, chan_window=4, min_hits=2)
    case = Case("table", cfg=cfg, pace=8, seed=32, tail=40)
    end = 300
    for k in range(30):
        channel = 4 + 8 * k
        case.muon(channel, end, 0, 9, scale=1.3 + 0.02 * k, tick_steps=(1,))
        # before the end, away from the muon's own channel, most of them ended before the muons age
        case.hit(channel + 2, end - 40 - (k * 37) % 71, 5 + k % 7)
        case.hit(channel - 3, end - 41 - (k * 11) % 53, 3 + k % 5)
        if k % 3 == 1:
            case.hit(channel + 2, end - 1 - k % 8, 9)
        # after the end, once every entry is allocated
        case.hit(channel + 1, end + 70 + (k * 13) % 29, 4 + k % 9)
        if k % 3 == 0:
            case.hit(channel - 1, end + 72 + (k * 5) % 17, 6)
        # between two entries
        if k < 29:
            case.hit(channel + 4, end + 100 + k, 7 + k % 4)
    # all muons age together, and the end reads finish before the late hits come
    case.hold(0, end + 12, 160)
    case.hold(1, end + 12, 160)
    case.flush = True
    case.flush_delay = 2 * gm.RING + 1200
    case.sequence = True
    case.directives.append((END_DELAY, case.flush_delay))
    case.directives.append((END_CTRL, 0x7))
    return case


def table_saturated(previous):
    """Every entry saturates its count and charge, and the low bits of its tick
    extent are the complement of those it had in the table case."""
    cfg = standard_config(tick_window=240, chan_window=4)
    case = Case("table_saturated", cfg=cfg, pace=6, seed=35, tail=40)
    end = 400
    earliest = {}
    for ep in previous.model.end_points:
        if ep.index is not None:
            earliest[ep.index] = min([0] + [h.tick - ep.tick for h in ep.hits + ep.suffix])
    for k in range(gm.NUM_ENTRIES):
        channel = 4 + 8 * k
        case.muon(channel, end, 0, 9, scale=1.3 + 0.02 * k, tick_steps=(1,))
        # the earliest hit sets the tick extent, 257 - x when the table case had x
        before = 257 + earliest.get(k, -1)
        case.hit(channel + 2, end - before, 5 + k % 7)
        # 66 hits of the highest charge, more than a gap after the end
        for tick in range(end + 13, end + 24):
            for side in (2, 3, 4):
                case.hit(channel + side, tick, 255)
                case.hit(channel - side, tick, 255)
                # the lower neighbour takes the hits between two entries
                if k == gm.NUM_ENTRIES - 1:
                    case.hit(channel + 1, tick, 255)
    case.hold(0, end + 12, 160)
    case.hold(1, end + 12, 160)
    case.flush = True
    case.flush_delay = 2 * gm.RING + 1200
    case.sequence = True
    case.directives.append((END_DELAY, case.flush_delay))
    case.directives.append((END_CTRL, 0x7))
    return case


def long_stall():
    case = Case("long_stall", seed=33)
    for n in range(10):
        channel = 12 + 25 * n
        case.muon(channel, 60 + 9 * n, (+1, -1)[n % 2], 10, scale=1.3 + 0.05 * n)
        case.michel(channel, 60 + 9 * n, (-1, +1)[n % 2], 3)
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
    rng = case.rng
    for bands in (range(0, 80, 12), range(130, 250, 12)):
        for round_tick in range(10, 700, 32):
            for n, band in enumerate(bands):
                case.track(band, round_tick + 3 * n, +1, rng.randint(8, 9), charge=9, tick_steps=(1,))
    case.muon(100, 200, +1, 10, scale=1.6, tick_steps=(1,))
    case.michel(100, 200, +1, 3, delay=3)
    return case


def homes():
    """The home pool runs out at exactly 512 segments, and comes back two epochs later.

    Single hits open 511 segments, on both ways of every channel but 0, and
    again on channel 2 once its first heads have ended. A muon on channel
    0, the first that the scrubber serves, takes the last home and gives a
    record. Muons there later find no home, in this epoch and in the next,
    when the first homes have cooled for more than 1,024 slots. A muon in
    the epoch after that takes a home again.
    """
    cfg = standard_config(tick_window=30)
    case = Case("homes", cfg=cfg, pace=16, seed=42, marker_period=(4, 4), tail=40)
    case.epoch_aligned = True
    case.directives.append((ALIGN, 1))
    start = 20
    # even channels, both ways: a high charge opens way 0, a low one way 1, and
    # a second hit a tick later joins each, so that a head that ages too early
    # opens one segment more
    for n, channel in enumerate(range(2, 256, 2)):
        tick = start + n // 32
        for offset in (0, 4):
            case.hit(channel, tick + offset, 60)
            case.hit(channel, tick + offset, 6)
    # odd channels a gap later
    for n, channel in enumerate(range(1, 256, 2)):
        tick = start + 17 + n // 32
        for offset in (0, 4):
            case.hit(channel, tick + offset, 60)
            case.hit(channel, tick + offset, 6)
    # one more on channel 2, once both its old heads have ended
    case.hit(2, start + 50, 60)
    # the 512th segment
    case.muon(0, start + 70, 0, 9, scale=1.5, tick_steps=(1,))
    for k in range(4):
        case.hit(3 + (k % 2), start + 65 + 3 * k, 6 + k)
    # no home left, in this epoch and in the next
    case.muon(0, start + 100, 0, 9, scale=1.6, tick_steps=(1,))
    case.hit(3, start + 103, 8)
    case.muon(0, start + 160, 0, 9, scale=1.7, tick_steps=(1,))
    case.hit(3, start + 163, 9)
    # two epochs on, homes are free again
    case.muon(0, start + 300, 0, 9, scale=1.8, tick_steps=(1,))
    case.hit(3, start + 303, 10)
    case.hit(2, start + 305, 11)
    case.hit(4, start + 306, 12)
    return case


def wrap():
    case = Case("wrap", seed=51, marker_period=(4, 4))
    case.start = 16290
    case.start_tick = 16290
    case.muon(80, 16378, +1, 12, scale=1.5)
    case.michel(80, 16378, +1, 5, delay=3)
    case.muon(180, 16390, -1, 12, scale=1.8, tick_steps=(1,))
    case.michel(180, 16390, 0, 4, delay=2)
    case.muon(30, 16420, +1, 10, scale=1.4)
    case.michel(30, 16420, -1, 3)
    return case


def age_jump():
    """Ticks start far from zero and jump by more than three steps while heads are open."""
    cfg = standard_config(tick_window=40)
    case = Case("age_jump", cfg=cfg, seed=52, marker_period=(4, 4), tail=100)
    first = 11000
    case.start = first
    case.start_tick = first
    case.muon(60, first + 30, +1, 12, scale=1.6, tick_steps=(1, 2))
    case.michel(60, first + 30, +1, 3, delay=2)
    case.track(150, first + 10, +1, 12, charge=9, tick_steps=(1, 2))
    jump = first + 50
    case.hold(0, first + 35, 4)
    case.hold(1, first + 35, 4)
    case.hold(0, jump, 2)
    case.hold(1, jump, 2)
    # the track goes on after the jump, as a new segment
    case.track(163, jump + 1, +1, 10, charge=9, tick_steps=(1,))
    case.hit(63, jump + 2, 7)
    case.muon(120, jump + 20, -1, 12, scale=1.5, tick_steps=(1,))
    case.michel(120, jump + 20, -1, 4, delay=2)
    return case


def reset_traffic():
    case = Case("reset_traffic", seed=61)
    case.bounds = False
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


def first_slots():
    """Michel hits in the first slots after a core reset, before their muon ends.

    The registers keep their reset values and the streams start as the core
    leaves reset, so the hits are issued in the first eight slots, and the
    end point is allocated long before slot 1,024. They join on replay.
    """
    case = Case("first_slots", cfg=gm.Config(), pace=0, seed=63, marker_period=(0, 4), start=40,
                tail=60)
    case.start_tick = 40
    for k in range(6):
        case.hit(102 + k % 3, 40 + k // 2, 5 + k)
    case.muon(100, 61, +1, 10, scale=1.5, tick_steps=(1, 2))
    case.directives.append((AT_RELEASE, 1))
    case.directives.append((FIRST_HITS, 6 << 16 | 16))
    return case


def read_hold():
    """Records for the register test, the first of which waits at the port."""
    case = Case("read_hold", seed=64)
    case.muon(50, 60, +1, 10, scale=1.5)
    case.michel(50, 60, +1, 3)
    case.muon(180, 70, -1, 10, scale=1.7)
    case.directives.append((READY_MODE, READY_HOLD))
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
    case.directives.append((READY_MODE, READY_RANDOM | 64))
    return case


DIRECTED = [michel_forward, michel_along, lone_muon, overlap, fit_edges, saturation, home_reuse,
            channel0_moved, three_tracks, channel_edges, edges, low_rule, bypass, fit_cuts, quiet_markers,
            idle_stream,
            disabled_stream, end_burst, table, long_stall, burst_tracks, scrub, homes, wrap,
            age_jump, reset_traffic, reset_after, first_slots, read_hold, stalls]
GAPS = {"ages_gap1": (1, 91), "ages_gap7": (7, 92), "ages_gap8": (8, 93)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    builders = {b.__name__: b for b in DIRECTED + [workload]}
    for name, (gap, seed) in GAPS.items():
        builders[name] = lambda gap=gap, seed=seed: ages(gap, seed)
    flushes = ["flush_disable", "flush_enabled", "flush_after"]
    names = args.cases or list(builders) + flushes + ["table_saturated"]
    for name in names:
        if name in flushes or name == "table_saturated":
            continue
        case = builders[name]()
        case.solve()
        case.write(args.out)
    if "table_saturated" in names:
        previous = table()
        previous.solve()
        case = table_saturated(previous)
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
