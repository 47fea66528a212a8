"""Godwit-TRG reference model"""

import bisect
import dataclasses
import heapq

TICK_MOD = 1 << 14
CHANNELS = 256
RING = 1024
HOMES = 512
MIN_ENTRIES = 24
QUEUE = 8
FIT_SLOTS = 6

# register addresses
CTRL, CHAIN, MATCH, THRESH, TMPL0, TMPL1, CUT = range(1, 8)


@dataclasses.dataclass
class Config:
    enable0: int = 1
    enable1: int = 1
    gap: int = 8
    low: int = 4
    high: int = 40
    tick_window: int = 24
    chan_window: int = 4
    min_hits: int = 3
    ceiling: int = 63
    template: tuple = (40, 28, 20, 16, 14, 12, 11, 10)
    chi2: int = 200
    scale_min: int = 8
    scale_max: int = 64

    @property
    def chain_gap(self):
        return max(2, self.gap)

    @property
    def age_step(self):
        return max(1, self.chain_gap // 2)

    def register_writes(self):
        """Standard configuration sequence, CTRL last."""
        tmpl0 = sum(self.template[i] << (8 * i) for i in range(4))
        tmpl1 = sum(self.template[4 + i] << (8 * i) for i in range(4))
        return [
            (CHAIN, self.gap | self.low << 8 | self.high << 16),
            (MATCH, self.tick_window | self.chan_window << 16),
            (THRESH, self.min_hits | self.ceiling << 24),
            (TMPL0, tmpl0),
            (TMPL1, tmpl1),
            (CUT, self.chi2 | self.scale_min << 16 | self.scale_max << 24),
            (CTRL, self.enable0 | self.enable1 << 1),
        ]


@dataclasses.dataclass
class Word:
    stream: int
    tick: int
    marker: bool = False
    channel: int = 0
    integral: int = 0
    peak: int = 0
    due: int = 0
    event: int = -1
    index: int = -1
    slot: int = None
    segment: int = None

    @property
    def charge(self):
        return (self.integral >> 6) & 0xFF

    def encode(self):
        flags = 0x10 if self.marker else 0
        return ((self.channel & 0x7F) << 41 | (self.tick % TICK_MOD) << 27
                | (self.integral & 0x3FFF) << 13 | (self.peak & 0xFF) << 5 | flags)


@dataclasses.dataclass
class Segment:
    ident: int
    channel: int
    way: int
    last_tick: int
    last_slot: int
    open_slot: int
    direction: int = 0
    high: bool = False
    charges: list = dataclasses.field(default_factory=list)
    hits: list = dataclasses.field(default_factory=list)
    stale_min: int = None
    stale_max: int = None
    end_max: int = None
    closed: bool = False


@dataclasses.dataclass
class EndPoint:
    segment: Segment
    channel: int
    tick: int
    scale: int
    create_min: int
    create_max: int
    anchor: Word
    hits: list = dataclasses.field(default_factory=list)
    group: int = 0
    expire_max: int = None
    order: int = 0


@dataclasses.dataclass
class Issue:
    text: str
    events: tuple


def bragg_fit(charges, cfg):
    """Fit of the last eight charges, Q0 of the last hit."""
    q = [charges[-1 - i] for i in range(8)]
    t = cfg.template
    a = sum(q[i] * t[i] for i in range(8))
    b = sum(t[i] * t[i] for i in range(8))
    c = sum(q[i] * q[i] for i in range(8))
    passed = (b != 0 and b * c - a * a <= cfg.chi2 * b
              and cfg.scale_min * b <= 16 * a <= cfg.scale_max * b)
    scale = min(255, (16 * a) // b) if b else 0
    return passed, scale, (a, b, c)


def pack_record(michel, channel, tick, count, charge, chan_extent, tick_extent, scale):
    return (int(michel) << 63 | (channel & 0xFF) << 55 | (tick % TICK_MOD) << 41
            | min(count, 63) << 35 | min(charge, 16383) << 21 | min(chan_extent, 31) << 16
            | min(tick_extent, 255) << 8 | (scale & 0xFF))


FIELD_MASK_FIXED = ((1 << 8) - 1) << 55 | ((1 << 14) - 1) << 41 | 0xFF
FIELD_MASK_ALL = (1 << 64) - 1


class Model:
    """Transaction-level model of one run from a core reset.

    Slots are estimated with a simple ingress schedule so that outcomes that
    the specification leaves to cycle timing can be detected and reported.
    """

    def __init__(self, cfg, words0, words1, flush=False, stall_slots=0, allow_drops=False,
                 start_tick=0, margin=4):
        self.cfg = cfg
        self.streams = [words0, words1]
        self.flush = flush
        self.stall_slots = stall_slots
        self.allow_drops = allow_drops
        self.start_tick = start_tick
        self.margin = margin
        self.issues = []
        self.events = []
        self.hits = []
        self.segments = []
        self.end_points = []
        self.failed_fits = 0
        self.short_segments = 0
        self.unchained = 0

    def flag(self, text, *words):
        self.issues.append(Issue(text, tuple(w.event for w in words if w is not None)))

    # ingress
    def merge(self):
        enabled = [k for k in (0, 1) if (self.cfg.enable0, self.cfg.enable1)[k]]
        for k in (0, 1):
            for i, w in enumerate(self.streams[k]):
                w.index = i
                w.stream = k
        accept = {0: [], 1: []}
        take = {0: [], 1: []}
        ptr = {0: 0, 1: 0}
        slot = 0
        live = self.start_tick

        def ready_slot(k):
            i = ptr[k]
            words = self.streams[k]
            if i >= len(words):
                return None
            while len(accept[k]) <= i:
                j = len(accept[k])
                cycle = words[j].due
                if j > 0:
                    cycle = max(cycle, accept[k][j - 1] + 1)
                if j > 1:
                    cycle = max(cycle, take[k][j - 2] * 2 + 1)
                accept[k].append(cycle)
            return (accept[k][i] + 3) // 2

        while enabled:
            ready = {k: ready_slot(k) for k in enabled}
            if any(r is None for r in ready.values()):
                break
            start = max(ready.values())
            if start > slot:
                slot = start
            k = min(enabled, key=lambda s: (self.streams[s][ptr[s]].tick, s))
            word = self.streams[k][ptr[k]]
            take[k].append(slot)
            ptr[k] += 1
            if word.tick < live:
                self.flag("stream %d out of tick order at word %d" % (k, word.index), word)
            live = word.tick
            word.slot = slot
            self.events.append(word)
            if not word.marker:
                self.hits.append(word)
            slot += 1
        self.last_slot = slot
        self.final_tick = live

    # age base, one step per slot at most
    def age_base(self):
        step = self.cfg.age_step
        base = self.start_tick
        live = self.start_tick
        prev = -1
        advances = []
        for word in self.events:
            idle = word.slot - prev - 1
            if idle > 0 and live - base >= step:
                n = min(idle, (live - base) // step)
                advances.extend(range(prev + 1, prev + 1 + n))
                base += n * step
            live = word.tick
            if live - base >= step:
                base += step
                advances.append(word.slot)
            prev = word.slot
        n = max(0, (live - base) // step)
        advances.extend(range(prev + 1, prev + 1 + n))
        self.advances = advances
        self.live_ticks = [w.tick for w in self.events]
        self.live_slots = [w.slot for w in self.events]

    def stale_range(self, last_slot):
        lo = bisect.bisect_left(self.advances, last_slot)
        hi = bisect.bisect_right(self.advances, last_slot + 1)
        smin = self.advances[lo + 2] if lo + 2 < len(self.advances) else None
        smax = self.advances[hi + 2] if hi + 2 < len(self.advances) else None
        return smin, smax

    def set_stale(self, seg):
        seg.stale_min, seg.stale_max = self.stale_range(seg.last_slot)
        if seg.stale_max is not None:
            # the end read may wait 16 slots, and a full end queue holds the scrubber
            seg.end_max = seg.stale_max + 17 + QUEUE * FIT_SLOTS + self.margin
        else:
            seg.end_max = None

    def way_state(self, seg, slot):
        if seg is None or seg.closed:
            return "free"
        if seg.stale_min is None or slot < seg.stale_min - 1:
            return "open"
        if seg.end_max is not None and slot > seg.end_max:
            return "free"
        return "unsure"

    def close(self, seg):
        if seg.closed:
            return
        seg.closed = True
        if self.ways[seg.channel][seg.way] is seg:
            self.ways[seg.channel][seg.way] = None
        self.open_count -= 1
        release = seg.end_max
        if len(seg.charges) < 8:
            self.short_segments += 1
        else:
            passed, scale, _ = bragg_fit(seg.charges, self.cfg)
            if passed:
                anchor = seg.hits[-1]
                cmin = seg.stale_min if seg.stale_min is not None else self.last_slot
                cmax = (seg.end_max if seg.end_max is not None else self.last_slot + 20) \
                    + QUEUE * FIT_SLOTS + 12 + self.margin
                self.end_points.append(EndPoint(seg, seg.channel, seg.last_tick, scale,
                                                cmin, cmax, anchor))
                release = cmax
            else:
                self.failed_fits += 1
                release = (release or self.last_slot) + QUEUE * FIT_SLOTS + 12
        if release is None:
            release = self.last_slot + 100
        # cooling runs in epochs of RING slots
        free_at = (release // RING + 2) * RING
        heapq.heappush(self.home_heap, free_at)

    def homes_held(self, slot):
        while self.home_heap and self.home_heap[0] <= slot:
            heapq.heappop(self.home_heap)
        return self.open_count + len(self.home_heap)

    # chainer
    def chain(self):
        cfg = self.cfg
        gap = cfg.chain_gap
        self.ways = [[None, None] for _ in range(CHANNELS)]
        self.home_heap = []
        self.open_count = 0
        ending = []
        order = [(0, 0), (0, 1), (-1, 0), (-1, 1), (1, 0), (1, 1)]
        for word in self.hits:
            slot = word.slot
            while ending and ending[0][0] < slot:
                _, _, seg, version = heapq.heappop(ending)
                if not seg.closed and version == seg.last_slot:
                    self.close(seg)
            c, t, q = word.channel, word.tick, word.charge
            selected = None
            for offset, way in order:
                cc = c + offset
                if cc < 0 or cc >= CHANNELS:
                    continue
                seg = self.ways[cc][way]
                if seg is None or seg.closed:
                    continue
                if not 0 <= t - seg.last_tick <= gap:
                    continue
                if seg.high and q < cfg.low:
                    continue
                if seg.direction and offset and -offset != seg.direction:
                    continue
                if seg.stale_min is not None and slot >= seg.stale_min - 1:
                    self.flag("hit at slot %d may meet a stale but extendable head" % slot,
                              word, seg.hits[-1])
                selected = seg
                break
            if selected is not None and selected.channel != c:
                way = self.free_way(c, slot, word)
                if way is None:
                    self.unchained += 1
                    continue
                self.ways[selected.channel][selected.way] = None
                selected.direction = 1 if c > selected.channel else -1
                selected.channel = c
                selected.way = way
                self.ways[c][way] = selected
            if selected is None:
                way = self.free_way(c, slot, word)
                if way is None:
                    self.unchained += 1
                    continue
                if self.homes_held(slot) >= HOMES - 8:
                    self.flag("home pool may be empty at slot %d" % slot, word)
                selected = Segment(len(self.segments), c, way, t, slot, slot)
                self.segments.append(selected)
                self.ways[c][way] = selected
                self.open_count += 1
            seg = selected
            seg.last_tick = t
            seg.last_slot = slot
            seg.charges.append(q)
            seg.hits.append(word)
            if q >= cfg.high:
                seg.high = True
            word.segment = seg.ident
            self.set_stale(seg)
            if seg.end_max is not None:
                heapq.heappush(ending, (seg.end_max, seg.ident, seg, seg.last_slot))
        # the end of the stimulus
        for seg in sorted(self.segments, key=lambda s: (s.end_max or 1 << 40, s.channel)):
            if seg.closed:
                continue
            if seg.stale_min is None and not self.flush:
                self.flag("segment %d never goes stale" % seg.ident, seg.hits[-1])
            self.close(seg)

    def free_way(self, channel, slot, word):
        states = [self.way_state(self.ways[channel][w], slot) for w in (0, 1)]
        for w in (0, 1):
            if states[w] == "unsure":
                self.flag("way %d of channel %d may or may not be free at slot %d"
                          % (w, channel, slot), word, self.ways[channel][w].hits[-1])
                return None
            if states[w] == "free":
                if self.ways[channel][w] is not None:
                    self.close(self.ways[channel][w])
                return w
        return None

    # matcher
    def match(self):
        cfg = self.cfg
        owners = {}
        for n, ep in enumerate(self.end_points):
            lo = bisect.bisect_left(self.live_ticks, ep.tick - cfg.tick_window)
            hi = bisect.bisect_right(self.live_ticks, ep.tick + cfg.tick_window)
            for word in self.events[lo:hi]:
                if word.marker or abs(word.channel - ep.channel) > cfg.chan_window:
                    continue
                if word.segment is not None and word.segment == ep.segment.ident:
                    continue
                if word.slot < ep.create_min - RING - 1:
                    continue
                if word.slot < ep.create_max - RING + 2:
                    self.flag("hit at slot %d may leave the delay line before its end point "
                              "at channel %d tick %d exists" % (word.slot, ep.channel, ep.tick),
                              word, ep.anchor)
                owners.setdefault(id(word), (word, []))[1].append(n)
            # expiry needs the replay and the live tick past the window
            past = bisect.bisect_right(self.live_ticks, ep.tick + cfg.tick_window)
            expire = ep.create_max + RING
            if past < len(self.events):
                expire = max(expire, self.events[past].slot)
            elif not self.flush:
                self.flag("end point at channel %d tick %d never expires" % (ep.channel, ep.tick),
                          ep.anchor)
            ep.expire_max = expire + 8 + self.stall_slots
        parent = list(range(len(self.end_points)))

        def find(x):
            while parent[x] != x:
                parent[x] = parent[parent[x]]
                x = parent[x]
            return x

        self.shared = []
        for word, entries in owners.values():
            if len(entries) == 1:
                self.end_points[entries[0]].hits.append(word)
            else:
                self.shared.append((word, entries))
                for e in entries[1:]:
                    parent[find(e)] = find(entries[0])
        roots = {}
        for n, ep in enumerate(self.end_points):
            r = find(n)
            if any(find(e) == r for _, entries in self.shared for e in entries):
                ep.group = roots.setdefault(r, len(roots) + 1)
        self.group_hits = {}
        for word, entries in self.shared:
            g = self.end_points[entries[0]].group
            self.group_hits.setdefault(g, []).append(word)
        # order of allocation and table occupancy
        ranked = sorted(self.end_points, key=lambda e: (e.segment.stale_min or 0, e.channel))
        for n, ep in enumerate(ranked):
            ep.order = n
        if not self.allow_drops:
            spans = sorted([(e.create_min, 1) for e in self.end_points]
                           + [(e.expire_max, -1) for e in self.end_points])
            live = 0
            for _, d in spans:
                live += d
                if live > MIN_ENTRIES:
                    self.flag("more than %d end points may be pending at once" % MIN_ENTRIES)
                    break

    def record(self, ep):
        hits = ep.hits
        count = len(hits)
        charge = sum(h.charge for h in hits)
        channels = [ep.channel] + [h.channel for h in hits]
        ticks = [0] + [h.tick - ep.tick for h in hits]
        return pack_record(count >= self.cfg.min_hits, ep.channel, ep.tick, count, charge,
                           max(channels) - min(channels), max(ticks) - min(ticks), ep.scale)

    def run(self):
        self.merge()
        self.age_base()
        self.chain()
        self.match()
        return self

    def expected(self):
        """Expected records as (kind, group, record, mask)."""
        rows = []
        for ep in sorted(self.end_points, key=lambda e: e.order):
            value = self.record(ep)
            if self.allow_drops:
                rows.append(("ordered", ep.order, value, FIELD_MASK_ALL, ep))
            elif ep.group:
                rows.append(("grouped", ep.group, value, FIELD_MASK_FIXED, ep))
            else:
                rows.append(("exact", 0, value, FIELD_MASK_ALL, ep))
        sums = []
        for g, words in sorted(self.group_hits.items()):
            members = [ep for ep in self.end_points if ep.group == g]
            count = len(words) + sum(len(ep.hits) for ep in members)
            charge = sum(w.charge for w in words) + sum(h.charge for ep in members for h in ep.hits)
            sums.append((g, count, charge))
        return rows, sums

    def summary(self):
        rows, sums = self.expected()
        michel = sum(1 for r in rows if r[2] >> 63)
        return ("%d words, %d hits, %d slots, %d segments, %d fits failed, %d end points "
                "(%d Michel), %d shared hits, %d unchained, %d issues"
                % (len(self.events), len(self.hits), self.last_slot, len(self.segments),
                   self.failed_fits, len(self.end_points), michel, len(self.shared),
                   self.unchained, len(self.issues)))
