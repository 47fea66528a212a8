"""Godwit-TRG reference model"""

import bisect
import dataclasses
import heapq
import itertools

TICK_MOD = 1 << 14
CHANNELS = 256
RING = 1024
HOMES = 512
NUM_ENTRIES = 24
QUEUE = 8
QUEUE_SPARE = 5

# End path in slots. The scrubber can take a head at the end of the third
# slot after the word that makes it stale and takes one head a slot while the
# end queue holds at most five. It closes the head at the start of the next
# slot and reads it then, and the head enters the queue in the slot after.
# The model counts the head open until it enters the queue. Fits start six
# apart and reach the matcher twelve later.
PICK_SLOTS = 3
CLOSE_SLOTS = 2
FIT_SLOTS = 6
FIT_LATENCY = 12
SLOT_MARGIN = 2
CLOSE_MARGIN = 2 * CLOSE_SLOTS + SLOT_MARGIN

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
        return (self.chain_gap + 1) // 2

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
    accept: int = None
    order: int = None
    segment: int = None

    @property
    def charge(self):
        return (self.integral >> 6) & 0xFF

    def encode(self):
        flags = 0x10 if self.marker else 0
        return ((self.channel & 0x7F) << 41 | (self.tick % TICK_MOD) << 27
                | (self.integral & 0x3FFF) << 13 | (self.peak & 0xFF) << 5 | flags)


@dataclasses.dataclass(eq=False)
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
    stale_min_order: int = None
    stale_max_order: int = None
    close_min: int = None
    close_max: int = None
    create_min: int = None
    create_max: int = None
    release_min: int = None
    release_max: int = None
    closed: bool = False
    picked: bool = False
    sim_take: int = None
    sim_close: int = None
    fit_after: object = None
    fit_slack: int = None
    sim_create: int = None
    passed: bool = False
    end_point: object = None

    @property
    def position(self):
        return self.channel * 2 + self.way

    @property
    def long(self):
        return len(self.charges) >= 8


@dataclasses.dataclass(eq=False)
class EndPoint:
    segment: Segment
    channel: int
    tick: int
    scale: int
    create_min: int
    create_max: int
    anchor: Word
    hits: list = dataclasses.field(default_factory=list)
    suffix: list = dataclasses.field(default_factory=list)
    group: int = 0
    rank: int = None
    index: int = None
    dropped: bool = False
    drop_known: bool = True
    expire_min: int = None
    expire_max: int = None
    release_min: int = None
    release_max: int = None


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

    Slots are estimated with a simple ingress schedule. Where the
    specification gives only a bound (ageing within one step, end reads,
    the end queue, fits, cooling), the model keeps the earliest and latest
    slot, and reports an issue wherever an output would depend on which.
    """

    def __init__(self, cfg, words0, words1, flush=False, ready_delay=8, start_tick=0,
                 epoch_aligned=False, flush_slot=None):
        self.cfg = cfg
        self.streams = [words0, words1]
        self.flush = flush
        self.ready_delay = ready_delay
        self.start_tick = start_tick
        self.epoch_aligned = epoch_aligned
        self.flush_slot = flush_slot
        self.issues = []
        self.events = []
        self.hits = []
        self.segments = []
        self.end_points = []
        self.failed_fits = 0
        self.unchained = 0
        self.homeless = 0
        self.dropped = 0
        self.drops_known = True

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
            word.accept = accept[k][ptr[k] - 1]
            word.order = len(self.events)
            self.events.append(word)
            if not word.marker:
                self.hits.append(word)
            slot += 1
        self.last_slot = slot
        self.final_tick = live
        self.live_ticks = [w.tick for w in self.events]

    # ageing: a head is stale more than two and at most three steps after its last hit
    def set_stale(self, seg):
        step = self.cfg.age_step
        lo = bisect.bisect_right(self.live_ticks, seg.last_tick + 2 * step)
        hi = bisect.bisect_left(self.live_ticks, seg.last_tick + 3 * step)
        events = self.events
        seg.stale_min_order = lo if lo < len(events) else None
        seg.stale_max_order = hi if hi < len(events) else None
        seg.stale_min = events[lo].slot if lo < len(events) else None
        seg.stale_max = events[hi].slot if hi < len(events) else None

    # scrubber, end queue and fit
    def scrub_until(self, slot):
        """Run the scrubber and the end queue up to this slot.

        A head can be taken PICK_SLOTS after the word that makes it stale at
        the latest, and that word counts as its age step. The scrubber takes
        one head at the end of every slot in which its last target was read,
        first those that went stale at an earlier age step than the latest,
        then the lowest position. A target is read in the next slot once the
        end queue holds at most QUEUE_SPARE segments, and enters the queue
        CLOSE_SLOTS after it was taken. Fits start FIT_SLOTS
        apart. A read that the scrubber must move to a held slot is left to
        the margins, and so is a target that waits for a port cycle and the
        full pick that may take its place: the model does not follow the
        head RAMs' port cycles, and a case that depends on them, such as a
        block of hits that fills them, is left open.
        """
        while True:
            time = self.scrub_time
            self.admit(time)
            ident = self.next_pending()
            if ident is None:
                if not self.arrivals or self.arrivals[0][0] > slot:
                    return
                self.scrub_time = max(self.scrub_time, self.arrivals[0][0])
                continue
            if time > slot:
                return
            heapq.heappop(self.early if self.early else self.latest)
            seg = self.segments[ident]
            seg.picked = True
            seg.sim_take = time
            # wait for room in the end queue
            self.queue = [entry for entry in self.queue if entry[1] > time]
            read = time + 1
            while sum(1 for close, leave in self.queue if close < read < leave) > QUEUE_SPARE:
                read += 1
            seg.sim_close = read + CLOSE_SLOTS - 1
            bisect.insort(self.closes, seg.sim_close)
            head = max([seg.sim_close] + [leave for _, leave in self.queue[-1:]])
            if seg.long:
                start = max(head, self.last_fit + FIT_SLOTS)
                if start > head:
                    seg.fit_after = self.last_fit_segment
                self.last_fit = start
                self.last_fit_segment = seg
                seg.sim_create = start + FIT_LATENCY
                self.queue.append((seg.sim_close, start))
            else:
                self.queue.append((seg.sim_close, head + 1))
            self.scrub_time = read

    def admit(self, time):
        """Move the heads that can be taken by this slot into the pick.

        Every age step turns the heads that wait in the pick early, and so
        does a head that goes stale at a later step than the last one seen.
        """
        while True:
            word = self.events[self.age_word] if self.age_word < len(self.events) else None
            if word is not None and word.slot + PICK_SLOTS <= time and (
                    not self.arrivals or word.slot + PICK_SLOTS <= self.arrivals[0][0]):
                self.age_word += 1
                if self.age_step_at(word):
                    self.turn_early(word.slot)
                continue
            if not self.arrivals or self.arrivals[0][0] > time:
                return
            _, step, position, ident, version = heapq.heappop(self.arrivals)
            seg = self.segments[ident]
            if seg.last_slot != version or seg.picked:
                continue
            self.turn_early(step)
            heapq.heappush(self.latest if step == self.latest_step else self.early,
                           (position, ident, version))

    def age_step_at(self, word):
        """Follow the age base through one word, and tell whether the heads age there.

        A head counts as open from the slot after its first hit until its
        simulated close.
        """
        step = self.cfg.age_step
        opened = bisect.bisect_left(self.open_slots, word.slot)
        closed = bisect.bisect_right(self.closes, word.slot + 1)
        distance = (word.tick - self.age_base) % TICK_MOD
        if opened <= closed:
            self.age_base = word.tick
            return False
        if distance >= TICK_MOD // 2:
            return False
        if distance >= 3 * step:
            self.age_base = word.tick
            return True
        if distance >= 2 * step:
            self.age_base += 2 * step
        elif distance >= step:
            self.age_base += step
        else:
            return False
        return True

    def turn_early(self, step):
        """Start an age step: the heads that wait so far are early."""
        if step <= self.latest_step:
            return
        for entry in self.latest:
            heapq.heappush(self.early, entry)
        self.latest = []
        self.latest_step = step

    def next_pending(self):
        """Head that the scrubber takes next, or None."""
        for pick in (self.early, self.latest):
            while pick and (self.segments[pick[0][1]].last_slot != pick[0][2]
                            or self.segments[pick[0][1]].picked):
                heapq.heappop(pick)
            if pick:
                return pick[0][1]
        return None

    def close_margin(self, seg, fits=False):
        """Slots by which other heads and held slots can delay this one.

        Every head that could be taken first but was not in the simulation
        costs a slot, if it can be stale before this head's latest close: one
        with a lower position, and one that may have gone stale at an earlier
        age step, but the latter only while this head still belongs to the
        latest step. So does every slot that the scrubber may hold. For the
        fit, such a head of eight hits or more costs a whole fit. The latest
        close depends on the margin, so the count is repeated until it
        settles.
        """
        margin = CLOSE_MARGIN
        low = bisect.bisect_left(self.by_stale, (seg.stale_min - 4 * RING, -1))
        while True:
            end = seg.sim_close + margin
            high = bisect.bisect_right(self.by_stale, (end - PICK_SLOTS, 1 << 30))
            lower = 0
            older = []
            for _, ident in self.by_stale[low:high]:
                other = self.segments[ident]
                if other is seg or (other.picked and other.sim_take < seg.sim_take):
                    continue
                cost = FIT_SLOTS if fits and other.long else 1
                if other.position < seg.position:
                    lower += cost
                elif other.stale_min < seg.stale_max:
                    older.append(cost)
            older = sorted(older, reverse=True)[:self.latest_span(seg)]
            wider = CLOSE_MARGIN + lower + sum(older) + self.held_between(seg.stale_min, end)
            if wider <= margin:
                return margin
            margin = wider

    def fit_margin(self, seg):
        """Slots by which this segment's fit can start later than simulated.

        A fit that waited for the one before it can start as late as that one
        allows.
        """
        chain = []
        while seg is not None and seg.fit_slack is None:
            chain.append(seg)
            seg = seg.fit_after
        slack = 0 if seg is None else seg.fit_slack
        for seg in reversed(chain):
            slack = max(self.close_margin(seg, fits=True), slack if seg.fit_after else 0)
            seg.fit_slack = slack
        return slack

    def latest_span(self, seg):
        """Slots in which a head can belong to the latest age step.

        The age base lies less than one step behind the live tick, so the
        heads age again at the latest when the live tick has moved one step
        past the word that makes this head stale at the latest.
        """
        tick = self.events[seg.stale_max_order].tick + self.cfg.age_step
        after = bisect.bisect_left(self.live_ticks, tick)
        if after >= len(self.events):
            return 1 << 30
        return self.events[after].slot - seg.stale_min + 1

    def held_between(self, first, last):
        """Slots from first to last in which the scrubber may hold the ingress."""
        return bisect.bisect_right(self.held, last) - bisect.bisect_left(self.held, first)

    def cooled(self, release):
        """Earliest and latest slot at which a home released then is free again."""
        if self.epoch_aligned:
            return ((release[0] // RING + 2) * RING - SLOT_MARGIN - 1,
                    (release[1] // RING + 2) * RING + SLOT_MARGIN + 1)
        return release[0] + RING - SLOT_MARGIN, release[1] + 2 * RING + SLOT_MARGIN

    def close(self, seg, flushed=False):
        if seg.closed:
            return
        if flushed:
            seg.close_min = self.last_slot
            seg.close_max = self.flush_slot + 400 if self.flush_slot else self.last_slot + 600
            create = seg.close_max + QUEUE * FIT_SLOTS + FIT_LATENCY
        else:
            if not seg.picked:
                self.scrub_until(seg.stale_max + PICK_SLOTS)
            while not seg.picked:
                self.scrub_until(self.scrub_time + 1)
            seg.close_min = seg.stale_min + 1
            seg.close_max = seg.sim_close + self.close_margin(seg)
            create = (seg.sim_create or seg.sim_close + FIT_LATENCY) + self.fit_margin(seg)
        seg.closed = True
        if self.ways[seg.channel][seg.way] is seg:
            self.ways[seg.channel][seg.way] = None
        if not seg.long:
            seg.release_min = seg.close_min
            seg.release_max = create
        else:
            passed, scale, _ = bragg_fit(seg.charges, self.cfg)
            seg.create_min = seg.close_min + 2
            seg.create_max = create
            seg.release_min = seg.create_min
            seg.release_max = seg.create_max + 1
            if passed:
                seg.passed = True
                seg.end_point = EndPoint(seg, seg.channel, seg.last_tick, scale, seg.create_min,
                                         seg.create_max, seg.hits[-1])
                self.end_points.append(seg.end_point)
            else:
                self.failed_fits += 1
        free_min, free_max = self.cooled((seg.release_min, seg.release_max))
        heapq.heappush(self.free_early, free_min)
        heapq.heappush(self.free_late, free_max)

    def homes_held(self, slot):
        """Homes held for certain and homes that may be held at this slot."""
        while self.free_early and self.free_early[0] <= slot:
            heapq.heappop(self.free_early)
            self.maybe_freed += 1
        while self.free_late and self.free_late[0] <= slot:
            heapq.heappop(self.free_late)
            self.surely_freed += 1
        return self.opened - self.maybe_freed, self.opened - self.surely_freed

    def way_state(self, seg, slot):
        if seg is None or seg.closed:
            return "free"
        if seg.stale_min is None or slot <= seg.stale_min:
            return "open"
        if seg.stale_max is not None and slot > seg.stale_max + PICK_SLOTS:
            self.scrub_until(slot)
            if seg.picked and slot > seg.sim_close + self.close_margin(seg) + 1:
                self.close(seg)
                return "free"
        return "unsure"

    def restale(self, seg):
        if seg.stale_min is not None:
            key = (seg.stale_min, seg.ident)
            at = bisect.bisect_left(self.by_stale, key)
            if at < len(self.by_stale) and self.by_stale[at] == key:
                self.by_stale.pop(at)
        self.set_stale(seg)
        if seg.stale_min is not None:
            bisect.insort(self.by_stale, (seg.stale_min, seg.ident))

    # chainer
    def chain(self):
        cfg = self.cfg
        gap = cfg.chain_gap
        self.ways = [[None, None] for _ in range(CHANNELS)]
        self.by_stale = []
        self.arrivals = []
        self.early = []
        self.latest = []
        self.latest_step = -1
        self.age_word = 0
        self.age_base = 0
        self.open_slots = []
        self.closes = []
        self.held = []
        self.queue = []
        self.scrub_time = 0
        self.last_fit = -FIT_SLOTS
        self.last_fit_segment = None
        self.free_early = []
        self.free_late = []
        self.maybe_freed = 0
        self.surely_freed = 0
        self.opened = 0
        ending = []
        updates = []
        order = [(0, 0), (0, 1), (-1, 0), (-1, 1), (1, 0), (1, 1)]
        for word in self.hits:
            slot = word.slot
            self.scrub_until(slot)
            while ending and ending[0][0] < slot:
                _, _, seg, version = heapq.heappop(ending)
                if seg.closed or version != seg.last_slot:
                    continue
                if not seg.picked:
                    heapq.heappush(ending, (max(slot, self.scrub_time), seg.ident, seg, version))
                    continue
                bound = seg.sim_close + self.close_margin(seg)
                if bound < slot:
                    self.close(seg)
                else:
                    heapq.heappush(ending, (bound, seg.ident, seg, version))
            c, t, q = word.channel, word.tick, word.charge
            # A hit that reads c-1, c and c+1 of one way, in a slot whose head
            # write goes to that way too, leaves a target there no port, and the
            # scrubber then holds a slot. The model counts every such slot in
            # which a stale head of that way may wait.
            written = {way for when, way in updates[-3:] if slot - 3 <= when < slot}
            if 0 < c < CHANNELS - 1 and any(all(self.open_at(n, w) for n in (c - 1, c, c + 1))
                                            and any(self.open_at(n, w, slot) for n in range(CHANNELS))
                                            for w in written):
                self.held.append(slot)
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
                if seg.stale_min is not None and slot > seg.stale_min:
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
                surely, maybe = self.homes_held(slot)
                if surely >= HOMES:
                    self.unchained += 1
                    self.homeless += 1
                    continue
                way = self.free_way(c, slot, word)
                if way is None:
                    self.unchained += 1
                    continue
                if maybe >= HOMES:
                    self.flag("home pool may be empty at slot %d" % slot, word)
                    self.unchained += 1
                    continue
                selected = Segment(len(self.segments), c, way, t, slot, slot)
                self.segments.append(selected)
                self.open_slots.append(slot)
                self.ways[c][way] = selected
                self.opened += 1
            seg = selected
            seg.last_tick = t
            seg.last_slot = slot
            updates.append((slot, seg.way))
            seg.charges.append(q)
            seg.hits.append(word)
            if q >= cfg.high:
                seg.high = True
            word.segment = seg.ident
            self.restale(seg)
            if seg.stale_max is not None:
                heapq.heappush(ending, (seg.stale_max, seg.ident, seg, seg.last_slot))
                heapq.heappush(self.arrivals, (seg.stale_max + PICK_SLOTS, seg.stale_max, seg.position,
                                               seg.ident, seg.last_slot))
        # the end of the stimulus
        self.scrub_until(1 << 40)
        remaining = [s for s in self.segments if not s.closed]
        for seg in sorted(remaining, key=lambda s: (s.stale_max is None, s.stale_max or 0, s.position)):
            if seg.stale_max is None:
                if not self.flush:
                    self.flag("segment %d never goes stale" % seg.ident, seg.hits[-1])
                self.close(seg, flushed=True)
            else:
                self.close(seg)

    def open_at(self, channel, way, stale_by=None):
        """A head may be open at this place, and stale by this slot if one is given."""
        seg = self.ways[channel][way]
        if seg is None or seg.closed:
            return False
        return stale_by is None or (seg.stale_min is not None and seg.stale_min + PICK_SLOTS <= stale_by)

    def free_way(self, channel, slot, word):
        states = [self.way_state(self.ways[channel][w], slot) for w in (0, 1)]
        if states[0] == "free":
            return 0
        if states[0] == "open" and states[1] == "free":
            return 1
        if states == ["open", "open"]:
            return None
        w = 0 if states[0] == "unsure" else 1
        self.flag("way %d of channel %d may or may not be free at slot %d" % (w, channel, slot),
                  word, self.ways[channel][w].hits[-1])
        return None

    # matcher
    def allocation(self):
        """Order of allocation, entry indices and drops where they are certain."""
        last = len(self.events)
        eps = sorted(self.end_points, key=lambda e: (
            last if e.segment.stale_max_order is None else e.segment.stale_max_order,
            e.segment.position))
        known = True
        for n, ep in enumerate(eps):
            ep.rank = n
        for a, b in zip(eps, eps[1:]):
            sa, sb = a.segment, b.segment
            # heads with the same last tick age together, and the lower one is scrubbed first
            together = sa.last_tick == sb.last_tick or (
                sa.stale_max_order is not None and sb.stale_min_order is not None
                and sa.stale_max_order <= sb.stale_min_order)
            before = sa.close_max < sb.close_min or (together and sa.position < sb.position)
            if not before:
                known = False
        cfg = self.cfg
        allocated = []
        for ep in eps:
            past = bisect.bisect_right(self.live_ticks, ep.tick + cfg.tick_window)
            tick_slot = self.events[past].slot if past < len(self.events) else None
            ep.expire_min = ep.create_min + RING + 1
            if tick_slot is not None and not self.flush:
                ep.expire_min = max(ep.expire_min, tick_slot)
            late = ep.create_max + RING + SLOT_MARGIN
            if tick_slot is not None:
                ep.expire_max = max(late, tick_slot + SLOT_MARGIN) + NUM_ENTRIES // 2
            elif self.flush:
                ep.expire_max = None
            else:
                self.flag("end point at channel %d tick %d never expires" % (ep.channel, ep.tick),
                          ep.anchor)
                ep.expire_max = None
            ep.release_min = ep.expire_min + 2
            ep.release_max = None if ep.expire_max is None else ep.expire_max + self.ready_delay
            busy_sure = 0
            busy_maybe = 0
            taken = set()
            taken_sure = set()
            for other in allocated:
                if other.release_max is not None and other.release_max < ep.create_min:
                    continue
                busy_maybe += 1
                if other.release_min > ep.create_max and (known or other.rank < ep.rank):
                    busy_sure += 1
                    taken_sure.add(other.index)
                taken.add(other.index)
            if busy_sure >= NUM_ENTRIES:
                ep.dropped = True
                self.dropped += 1
                continue
            if busy_maybe >= NUM_ENTRIES:
                ep.drop_known = False
                self.drops_known = False
                self.flag("end point at channel %d tick %d may be dropped" % (ep.channel, ep.tick),
                          ep.anchor)
                allocated.append(ep)
                continue
            if known and None not in taken and taken == taken_sure:
                ep.index = min(k for k in range(NUM_ENTRIES) if k not in taken)
            allocated.append(ep)

    def outcome(self, word, entries):
        """Possible winners of one hit: entries, None, or a frozenset for any of a group."""
        s = word.slot
        options = []
        for ep in entries:
            choice = []
            cmin, cmax = ep.create_min, ep.create_max
            if cmin < s + SLOT_MARGIN:
                choice.append("live")
            # a held slot between the hit and the entry puts them a slot further apart
            cmax += self.held_between(s, cmax)
            if cmax >= s - SLOT_MARGIN and cmin <= s + RING - 1 + SLOT_MARGIN:
                choice.append("replay")
            if cmax > s + RING - 1 - SLOT_MARGIN:
                choice.append("none")
            if not ep.drop_known:
                choice.append("none")
            options.append(choice)
        results = set()
        for combo in itertools.product(*options):
            live = [ep for ep, c in zip(entries, combo) if c == "live"]
            replay = [ep for ep, c in zip(entries, combo) if c == "replay"]
            for pool in (live, replay):
                if pool:
                    if len(pool) == 1:
                        results.add(pool[0])
                    elif all(ep.index is not None for ep in pool):
                        results.add(min(pool, key=lambda e: e.index))
                    else:
                        results.add(frozenset(pool))
                    break
            else:
                results.add(None)
        return results

    def match(self):
        cfg = self.cfg
        self.allocation()
        live_eps = [ep for ep in self.end_points if not ep.dropped]
        by_tick = sorted(live_eps, key=lambda e: e.tick)
        ticks = [e.tick for e in by_tick]
        self.shared = []
        for word in self.hits:
            lo = bisect.bisect_left(ticks, word.tick - cfg.tick_window)
            hi = bisect.bisect_right(ticks, word.tick + cfg.tick_window)
            entries = [ep for ep in by_tick[lo:hi]
                       if abs(word.channel - ep.channel) <= cfg.chan_window
                       and word.segment != ep.segment.ident]
            if not entries:
                continue
            results = self.outcome(word, entries)
            if len(results) == 1:
                (result,) = results
                if isinstance(result, EndPoint):
                    result.hits.append(word)
                elif isinstance(result, frozenset):
                    self.shared.append((word, list(result)))
                continue
            single = [r for r in results if r is not None]
            if None in results and len(single) == 1 and isinstance(single[0], EndPoint):
                # a hit at the edge of the lookback: it joins if its slot is late enough
                single[0].suffix.append(word)
                continue
            if None not in results and all(isinstance(r, EndPoint) for r in results):
                self.shared.append((word, list(results)))
                continue
            self.flag("hit at slot %d has no certain outcome at end points %s" % (
                word.slot, ", ".join("channel %d tick %d" % (e.channel, e.tick) for e in entries)),
                word, *[e.anchor for e in entries])
        # end points that share hits form groups, whose records are checked by their sums
        parent = {id(ep): ep for ep in live_eps}

        def find(ep):
            while parent[id(ep)] is not ep:
                ep = parent[id(ep)]
            return ep

        for _, entries in self.shared:
            root = find(entries[0])
            for ep in entries[1:]:
                other = find(ep)
                if other is not root:
                    parent[id(other)] = root
        roots = {}
        for ep in live_eps:
            if any(find(e) is find(ep) for _, entries in self.shared for e in entries):
                ep.group = roots.setdefault(id(find(ep)), len(roots) + 1)
                if ep.suffix:
                    self.flag("end point at channel %d tick %d shares hits and has hits at the "
                              "edge of its lookback" % (ep.channel, ep.tick), ep.anchor)
        self.group_hits = {}
        for word, entries in self.shared:
            self.group_hits.setdefault(entries[0].group, []).append(word)

    def record(self, ep, hits):
        count = len(hits)
        charge = sum(h.charge for h in hits)
        channels = [ep.channel] + [h.channel for h in hits]
        ticks = [0] + [h.tick - ep.tick for h in hits]
        return pack_record(count >= self.cfg.min_hits, ep.channel, ep.tick, count, charge,
                           max(channels) - min(channels), max(ticks) - min(ticks), ep.scale)

    def run(self):
        self.merge()
        self.chain()
        self.match()
        return self

    def expected(self):
        """Expected records as (kind, group, record, mask, end point), and the group sums."""
        rows = []
        alternative = 0
        for ep in sorted(self.end_points, key=lambda e: e.rank):
            if ep.dropped:
                continue
            if ep.group:
                rows.append(("grouped", ep.group, self.record(ep, ep.hits), FIELD_MASK_FIXED, ep))
            elif ep.suffix:
                alternative += 1
                for k in range(len(ep.suffix) + 1):
                    hits = ep.hits + ep.suffix[len(ep.suffix) - k:]
                    rows.append(("alternative", alternative, self.record(ep, hits), FIELD_MASK_ALL, ep))
            else:
                rows.append(("exact", 0, self.record(ep, ep.hits), FIELD_MASK_ALL, ep))
        sums = []
        for g, words in sorted(self.group_hits.items()):
            members = [ep for ep in self.end_points if ep.group == g and not ep.dropped]
            count = len(words) + sum(len(ep.hits) for ep in members)
            charge = sum(w.charge for w in words) + sum(h.charge for ep in members for h in ep.hits)
            sums.append((g, count, charge))
        return rows, sums

    def summary(self):
        rows, sums = self.expected()
        michel = sum(1 for r in rows if r[2] >> 63 and r[0] != "alternative")
        return ("%d words, %d hits, %d slots, %d segments, %d fits failed, %d end points "
                "(%d Michel, %d dropped), %d shared hits, %d at a lookback edge, %d unchained "
                "(%d for want of a home), %d issues"
                % (len(self.events), len(self.hits), self.last_slot, len(self.segments),
                   self.failed_fits, len(self.end_points), michel, self.dropped, len(self.shared),
                   sum(len(ep.suffix) for ep in self.end_points), self.unchained, self.homeless,
                   len(self.issues)))
