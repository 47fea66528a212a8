Godwit-TRG specification
========================

Godwit-TRG finds stopping muons and their decay electrons in the hit stream of a 256-channel liquid-argon TPC readout chip. A muon that stops in the argon leaves a track whose charge per hit rises towards its end (the Bragg peak). Within a few microseconds it decays, and the Michel electron leaves a short cluster of hits near the end point. The block chains hits into track segments, fits the last eight charges of every segment that ends to a Bragg template, and keeps each end point that passes in a table while it collects the hits around it. When the end point's window has closed it leaves as a candidate record.

The ports, the record and the registers are given in the Godwit-TRG interface. This page gives the behaviour behind them and the structure that implements it.

Structure
---------

The block is one flat level, ``godwit_trg``, with two clocks. ``clk_core`` (12.0 ns) runs the whole data path. ``clk_cfg`` (100 ns) runs only the host side of the register port.

=========== ================ ==================================================================================
Instance    Module           Function
=========== ================ ==================================================================================
u_ingress   ``ingress``      Skid buffers, tick-order merge, slot counter
u_chainer   ``chainer``      Head state, chaining loop, charge store, age map, scrubber, end queue
u_bragg     ``bragg``        Template terms and the Bragg fit
u_delay     ``delay_line``   Ring of 1,024 words in four SRAMs, replay
u_matcher   ``matcher``      End-point table, broadcast, compare, resolve, update, expiry
u_output    ``cand_output``  Four-entry FIFO to ``cand_*``
u_regs      ``core_regs``    Register file and the ``clk_core`` side of the register port
u_cfg       ``cfg_port``     The ``clk_cfg`` side of the register port
=========== ================ ==================================================================================

Slots
^^^^^

The merged stream runs in slots of two ``clk_core`` cycles. In every slot the ingress issues exactly one word to the chainer, the matcher and the delay line: a hit, or a tick-only word when no hit can be issued. Each slot has a ring address, the slot number modulo 1,024. The chainer takes one hit per slot. The matcher compares the live word in the first cycle of its slot and the replayed word, issued 1,024 slots earlier, in the second.

The live tick is the tick of the word of the current slot. It never moves backwards.

Ingress
-------

Each stream has a two-entry skid buffer. A stream head is the oldest word in its buffer. In each slot the ingress issues one word by these rules, in order:

1. If the chainer asks for a hold, the slot carries a tick-only word with the last live tick.
2. Among the heads of the enabled streams, the one with the lower tick is taken, stream 0 on equal ticks. A head can only be taken while the other enabled stream also has a head, so that no earlier hit can still arrive there. A disabled stream is not waited for.
3. If the taken head is a hit, it is issued. If it is a tick marker, it is consumed, and the slot carries a tick-only word with the marker's tick.
4. If no head can be taken, the slot carries a tick-only word with the last live tick.

The global channel of a hit is {stream, channel}. Ticks are compared by their difference modulo 2^14, taken as signed.

Chainer
-------

The chainer keeps up to two open segments on every channel, in way 0 and way 1. A segment's head is its latest state: the last tick, the channel of its last hit, the hit count, a three-bit charge pointer, its home, its direction and a high-charge bit. Its charges are kept at its home, one of 512 eight-charge stores in the two charge RAMs.

Chaining
^^^^^^^^

Hits are chained in issue order, and each hit sees every update made by the hits before it. For a hit on channel c with tick t and charge q, a head is eligible when all of these hold:

- it is open and lies on channel c-1, c or c+1 (within 0 to 255),
- t minus its last tick, modulo 2^14, is at most ``CHAIN.gap``,
- its high-charge bit is clear, or q is at least ``CHAIN.low``,
- its direction is none, or the step from its channel to c is zero or has the head's direction.

The first eligible head in this order is selected: (c, way 0), (c, way 1), (c-1, way 0), (c-1, way 1), (c+1, way 0), (c+1, way 1).

A selected head on channel c is updated in place. A selected head on c-1 or c+1 moves to channel c, into way 0 if it is free there, else way 1, and its direction becomes the sign of the step. If channel c has no free way, the hit does not join. The update sets the last tick to t, writes q at the charge pointer, advances the pointer modulo 8, counts the hit and sets the high-charge bit if q is at least ``CHAIN.high``.

A hit that joins no head opens a new segment on channel c when a way of c is free (way 0 first) and a home is free. The new head has the hit's tick, one hit, direction none and the high-charge bit if q is at least ``CHAIN.high``. It takes the lowest-numbered free home. A hit that can neither join nor open is not chained, and its delay-line word carries no home.

A head whose high-charge bit is set is not extended by a hit below ``CHAIN.low``, so a muon segment ends at its Bragg peak, and a Michel electron that leaves along the track opens a segment of its own.

Homes
^^^^^

A home is busy from the opening of its segment until the segment's fit fails, the segment ends with fewer than eight hits, or its end point has been given to the matcher (allocated or dropped). It then cools for at least 1,024 and at most 2,048 slots before it can be taken again. Cooling runs in epochs of 1,024 slots: a home released during one epoch stays unavailable through the next. All hits of the previous segment at a home have therefore left the delay line before the home is reused, so a replayed hit whose home tag equals an end point's home is always a hit of that end point's own segment.

Ageing and ending
^^^^^^^^^^^^^^^^^

Every head has a two-bit age, cleared when the head is updated. The chainer keeps an age base tick. When the live tick is at least half of ``CHAIN.gap`` (rounded down, at least 1) ahead of the base, the base advances by that step, once per slot at most, and every open head's age increases, saturating at 3. A head of age 3 is stale, which happens between one and one and a half gaps after its last hit. A stale head could not be extended anyway, because its tick difference is already beyond the gap.

The scrubber ends stale heads. It picks them from the age map, lowest channel and way first, reads each once on a free port cycle of its head RAM, closes it and puts it into the end queue. If an end read has waited 16 slots, the chainer asks the ingress to hold one slot. While the end queue (eight entries) is full the scrubber waits, and the stale head stays open until it can be queued. While ``CTRL.flush`` is set, every open head counts as stale.

Bragg check
-----------

An ended segment with fewer than eight hits releases its home and goes no further. For one with eight or more, the Bragg check reads its last eight charges Q0 to Q7 (Q0 of the last hit) from its home and compares them with the template T0 to T7:

- A = sum of Qi Ti, B = sum of Ti Ti, C = sum of Qi Qi, each at most 19 bits,
- the segment passes when B C - A A <= ``CUT.chi2`` B, and ``CUT.scale_min`` B <= 16 A <= ``CUT.scale_max`` B, and B is not zero,
- the fit scale is floor(16 A / B), saturating at 255.

B, ``CUT.chi2`` B, ``CUT.scale_min`` B and ``CUT.scale_max`` B depend on the registers alone and are computed after a write to ``TMPL0``, ``TMPL1`` or ``CUT``. A fit starts at most every 12 cycles. A segment that passes gives an end point (its last channel and tick, its home and its fit scale) to the matcher. One that fails releases its home.

Delay line
----------

The delay line is a ring of 1,024 words, one for each ring address, in four SRAMs. Each slot's word is written a few slots after issue, once the chainer's home tag and the matcher's live result are known, and read back 1,024 slots after issue, as the replayed word. A word holds whether it is a hit, the global channel, the tick, the integral, the home tag and whether it has one, and the joined bit, set when the hit joined an end point live.

After a core reset, replayed words are empty until 1,024 slots have been written, because the SRAM contents are not reset.

Matcher
-------

The matcher holds ``NUM_ENTRIES`` end points in flops. Each entry holds its end point (global channel and tick), its home, the ring address of its creation slot, a replay flag, the cluster hit count, the cluster charge, the smallest and largest channel and tick of the cluster and end point, and the fit scale.

Matching
^^^^^^^^

A hit matches an open entry when the hit's channel differs from the end point's by at most ``MATCH.chan_window`` and its tick differs from the end point's, modulo 2^14 taken as signed, by at most ``MATCH.tick_window``. The live hit of a slot is compared with every open entry. A replayed hit is compared only with the entries that have their replay flag set, and does not join one whose home equals the hit's home tag. A replayed word with the joined bit set joins nothing. Of the matching entries the lowest index wins, and its count, charge and extents take the hit.

An entry allocated during a slot is seen by the live hits of the following slots, and by the replayed words that were issued in the 1,024 slots up to and including its creation slot. Its replay flag clears after the replayed word with its own creation ring address has been compared. Each hit therefore joins at most one end point, either live or on replay, and a hit that precedes an end point by less than the lookback still joins it.

Allocation and expiry
^^^^^^^^^^^^^^^^^^^^^

A new end point takes the lowest free entry, with count and charge zero and its extents at the end point. When no entry is free it is dropped and counted in ``COUNT.dropped``. Either way its home is released.

An entry expires when its replay flag is clear and the live tick is more than ``MATCH.tick_window`` past its end tick, or, while ``CTRL.flush`` is set, as soon as its replay flag is clear. The lowest expired entry is turned into a record and moved to the output FIFO, one per cycle while the FIFO has room, and the entry is freed. It is a Michel candidate when its count is at least ``THRESH.min_hits``.

Latency and windows
-------------------

A hit that precedes its end point can only join on replay, so the end point's entry must exist before the hit leaves the delay line, 1,024 slots after issue. The slowest way from a segment's last hit to its entry is:

=============================== ======================================
Step                            Worst case
=============================== ======================================
ageing to stale                 1.5 gap + one age step in ticks
age base catching up            1 slot
waiting for an end read         16 slots
end queue (eight fits ahead)    48 slots
fit and allocation              12 slots
=============================== ======================================

With the TPC sampled at 2 MHz, one tick lasts 0.5 us, which is 20.8 slots of 24 ns. The fixed part is 77 slots, or about 3.7 ticks. A Michel hit at most ``MATCH.tick_window`` ticks before its end point joins when tick_window + 2 gap + 3.7 <= 1024 / 20.8 = 49.2 ticks. At the reset values (gap 8, tick window 24) the sum is 43.7 ticks. Keep tick_window + 2 gap at or below 45.

Register port
-------------

``u_cfg`` registers the host's request and holds the address, write data and direction while the request is pending. The request crosses to ``clk_core`` through a two-flop synchronizer. ``u_regs`` performs the access in one cycle, holds the read data and raises its done flag, which crosses back through a two-flop synchronizer. ``u_cfg`` then raises ``cfg_ack`` and stops requesting. When the host drops ``cfg_req`` and the done flag has fallen, ``cfg_ack`` drops. The held address, data and read data are qualified crossings: they are stable whenever the synchronized flag that selects them is set.

Only a domain's own reset clears its flops asynchronously. ``rst_cfg_n`` reaches the ``clk_core`` side of the handshake through a synchronizer and clears it on a ``clk_core`` edge, and ``rst_core_n`` reaches the ``clk_cfg`` side in the same way, where it only stops ``cfg_ack`` from rising. A core reset therefore never drops ``cfg_ack``, and a configuration reset never cuts a write in the core.

Resets
------

``rst_core_n`` clears the whole data path: open segments, the age map, the end queue, the end-point table, the output FIFO, the register file and the counters. SRAM contents are kept but are never used without a valid flag, and replay restarts only after 1,024 slots. ``rst_cfg_n`` clears the host side of the register port and the core side of its handshake, and nothing else. Each reset must last at least 400 ns. Release is synchronized to the reset's own clock by two flops. ``test_mode`` bypasses the reset synchronizers so that the reset pins control the flops directly during scan.
