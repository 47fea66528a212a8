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
u_rst_core  ``reset_sync``   Release of ``rst_core_n`` on ``clk_core``
u_rst_cfg   ``reset_sync``   Release of ``rst_cfg_n`` on ``clk_cfg``
=========== ================ ==================================================================================

Slots
^^^^^

The merged stream runs in slots of two ``clk_core`` cycles. In every slot the ingress issues exactly one word to the chainer, the matcher and the delay line: a hit, or a tick-only word when no hit can be issued. Each slot has a ring address, the slot number modulo 1,024. The chainer takes one hit per slot. The matcher makes one comparison per cycle. It compares the live word of slot n in the second cycle of slot n, and the replayed word of slot n, issued 1,024 slots earlier, in the first cycle of slot n+1.

The live tick is the tick of the word of the current slot. A stream that is enabled again can hold words older than the live tick. They are issued first with their own ticks, so the live tick steps back, and ageing resumes once it passes the age base again.

Ingress
-------

Each stream has a two-entry skid buffer. A stream head is the oldest word in its buffer. In each slot the ingress issues one word by these rules, in order:

1. If the chainer asks for a hold, the slot carries a tick-only word with the last live tick.
2. Among the heads of the enabled streams, the one with the lower tick is taken, stream 0 on equal ticks. A head can only be taken while the other enabled stream also has a head, so that no earlier hit can still arrive there. A disabled stream is not waited for.
3. If the taken head is a hit, it is issued. If it is a tick marker, it is consumed, and the slot carries a tick-only word with the marker's tick.
4. If no head can be taken, the slot carries a tick-only word with the last live tick.

The global channel of a hit is {stream, channel}. Ticks are compared by their difference modulo 2^14, taken as signed. After a core reset, slot 0 carries a tick-only word with tick 0 and ring address 0.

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

Pipeline
^^^^^^^^

The head of a channel and way is one word of the head RAM of that way, at the channel's address. A head-valid map in flops says which words hold an open head, so the RAM contents are never used without it.

============ ========================================================================
Bits         Head word field
============ ========================================================================
13:0         Last tick
16:14        Charge pointer, the position that the next charge takes
17           Eight or more hits
26:18        Home
28:27        Direction: 00 none, 01 up (towards higher channels), 10 down
29           High charge seen
31:30        Zero
============ ========================================================================

A hit of slot n on channel c reads the heads of c-1 (port 0) and c (port 1) of both head RAMs in the first cycle of slot n, and the head of c+1 (port 1) in the second cycle. A head is read only where the map shows it open and no update in flight covers it. The read data are registered beside the macros. The stage before the loop runs in the first cycle of slot n+1. It applies the updates of the two slots before (the bypass) to the heads read and checks the heads of c-1 and c against the hit. The loop runs in the second cycle of slot n+1. It checks the heads of c+1, selects one head and forms the new head word. The maps, the ages and the charge RAM take the update at the start of slot n+2, and the head RAM is written in the second cycle of slot n+2. The home tag of slot n reaches the delay line in the first cycle of slot n+2.

The charge RAMs take one byte per hit at the home's address {home[7:0], pointer[2]}, byte pointer[1:0], in the RAM that home[8] selects.

Homes
^^^^^

A home is busy from the opening of its segment until the segment's fit fails, the segment ends with fewer than eight hits, or its end point has been given to the matcher (allocated or dropped). It then cools for at least 1,024 and at most 2,048 slots before it can be taken again. Cooling runs in epochs of 1,024 slots: a home released during one epoch stays unavailable through the next. All hits of the previous segment at a home have therefore left the delay line before the home is reused, so a replayed hit whose home tag equals an end point's home is always a hit of that end point's own segment.

Ageing and ending
^^^^^^^^^^^^^^^^^

Every head has a two-bit age, cleared when the head is updated. The age step is half of ``CHAIN.gap`` rounded up, and 1 for a gap below 2. The chainer keeps an age base tick and, in every slot, compares the live tick with it:

============================================== ==============================================================
Live tick minus base                           Action
============================================== ==============================================================
any, while no segment is open                  The base is set to the live tick.
less than one step                             Nothing changes.
one step or more, less than two                The base advances by one step, and every open head's age increases by 1.
two steps or more, less than three             The base advances by two steps, and every open head's age increases by 2.
three steps or more                            The base is set to the live tick, and every open head becomes stale.
============================================== ==============================================================

Ages saturate at 3, and a head of age 3 is stale. The head that the slot's own hit updates or opens has age 0 afterwards. Unless the live tick has stepped back, the base lies less than one step behind it after every slot, so a head becomes stale more than two steps, and at most three steps, after its last hit, which is between one and one and a half gaps. A stale head could not be extended anyway, because its tick difference is already beyond the gap.

After a core reset the live tick and the base are 0 until the first word is merged. Because the base follows the live tick while no segment is open, the first ticks may have any value.

The scrubber ends stale heads, one target at a time. A full map of 512 flops, written with each head's word, holds bit 17 of every open head, which is set once the segment has eight or more hits. The scrubber takes first the lowest stale head of eight or more hits (the full pick), then the heads that were already stale at the last age step, then the others, each group lowest channel and way first, so an end point never waits behind a head of fewer hits, and the others are ended in the order in which they became stale. A head taken at the end of slot n is closed at the start of the first slot from n+1 on in which a port cycle of its head RAM is free, and read once in that slot, and its entry goes into the end queue two cycles after the read. The RAM word of a closed head stays until a head opens at its position, which is written two slots after the close at the earliest, so the read always finds it. If the slot's hit takes all four port cycles of that head RAM and no slot has been held in the last 16, the head is closed all the same, the chainer asks the ingress to hold the next slot, which then carries no hit, and the head is read in the held slot's first cycle. The scrubber takes its next target in the same slot, closes it at the start of the held slot and reads it in the held slot's second cycle, where no hit reads c+1, so a held slot ends two heads. At most one slot in 17 is held. Otherwise the target waits, open, for a later slot. A waiting target of fewer hits gives way once to a full pick that appears, and while a full pick exists only a target of eight or more hits may take a held slot. The picks pass over the target from its take to its close. They show the maps of two cycles before, so a target that a slot start closed or dropped is not taken again. The scrubber takes a head only while the end queue (eight entries) holds at most five, so that every entry in flight finds room, and a stale head stays open until then. A head that an update reaches between its pick and its close is dropped, and it is taken again if it is stale again. While ``CTRL.flush`` is set, every open head counts as stale.

Bragg check
-----------

An ended segment with fewer than eight hits releases its home and goes no further. For one with eight or more, the Bragg check reads its last eight charges Q0 to Q7 (Q0 of the last hit) from its home and compares them with the template T0 to T7:

- A = sum of Qi Ti, B = sum of Ti Ti, C = sum of Qi Qi, each at most 19 bits,
- the segment passes when B C - A A <= ``CUT.chi2`` B, and ``CUT.scale_min`` B <= 16 A <= ``CUT.scale_max`` B, and B is not zero,
- the fit scale is floor(16 A / B), saturating at 255.

B, ``CUT.chi2`` B, ``CUT.scale_min`` B and ``CUT.scale_max`` B depend on the registers alone and are computed after a write to ``TMPL0``, ``TMPL1`` or ``CUT``. A segment that passes gives an end point (its last channel and tick, its home and its fit scale) to the matcher. One that fails releases its home.

Counting from the cycle in which the Bragg check pops a segment from the end queue, it reads the two charge words in cycles 1 and 2, sums Q T and Q Q on two 8x8 multipliers in cycles 5 to 12, forms B C and A A on a two-stage 19x19 multiplier and divides 16 A by B one bit a cycle. The release of the home, together with the allocation if the segment passes, comes in cycle 23. The next fit can start in cycle 12, so fits start at most every 12 cycles. A segment with fewer than eight hits is released in the cycle after its pop. The wide multiplier is 19x19 rather than 20x20, because A, B and C never exceed 19 bits (8 x 255 x 255 is below 2^19).

The template terms are updated in 11 cycles. The update waits for the fits in flight to finish, and no fit starts until it is done. It runs after every write of ``TMPL0``, ``TMPL1`` or ``CUT`` and once after a core reset. At the start of the update the Bragg check takes its own copy of the template, so a fit always uses the template from which its terms were computed.

Delay line
----------

The delay line is a ring of 1,024 words, one for each ring address, in four SRAMs. Each slot's word is written once the chainer's home tag and the matcher's live result are known, and read back 1,024 slots after issue, as the replayed word. A word holds whether it is a hit, the global channel, the tick, the integral, the home tag and whether it has one, and the joined bit, set when the hit joined an end point live.

The word of ring address r is written in slot r+8 (slot numbers modulo 1,024). Its home tag arrives two slots after issue and its live result one slot after issue. The word is read in slot r+1,023 and replayed in slot r+1,024, so a read never meets an unwritten word.

======= ================================
Bits    Delay-line word field
======= ================================
0       Hit
8:1     Global channel
22:9    Tick
36:23   Integral
45:37   Home tag
46      Has a home tag
47      Joined live
63:48   Zero
======= ================================

Ring addresses 0 to 511 are held in ``u_line0`` (bits 31:0) and ``u_line1`` (bits 63:32), and 512 to 1,023 in ``u_line2`` and ``u_line3``.

After a core reset, replayed words are empty until 1,024 slots have been issued, because the SRAM contents are not reset. The word replayed in slot n is then the one issued in slot n - 1,024, for every n from 1,024 on.

Matcher
-------

The matcher holds ``NUM_ENTRIES`` end points in flops. ``NUM_ENTRIES`` is 24. The first synthesis gave 50,324 cells with 32 entries, against the plan's 37,000, so the parameter was set to the smallest value that the architecture allows. Each entry holds its end point (global channel and tick), its home, the ring address of its creation slot, a replay flag, the cluster hit count, the cluster charge, the smallest and largest channel and tick of the cluster and end point, and the fit scale.

Matching
^^^^^^^^

A hit matches an open entry when the hit's channel differs from the end point's by at most ``MATCH.chan_window`` and its tick differs from the end point's, modulo 2^14 taken as signed, by at most ``MATCH.tick_window``. The live hit of a slot is compared with every open entry. A replayed hit is compared only with the entries that have their replay flag set, and does not join one whose home equals the hit's home tag. A replayed word with the joined bit set joins nothing. Of the matching entries the lowest index wins, and its count, charge and extents take the hit.

The matcher works one cycle behind the slot. The live word of slot n is compared in the second cycle of slot n, and the replayed word of slot n in the first cycle of slot n+1. The per-hit window bounds (channel plus and minus the channel window, tick plus and minus the tick window) are computed and registered in the cycle before the compare, so no register value enters the compare directly. The live result of slot n (``join_valid``) goes to the delay line in the first cycle of slot n+1.

An end point that arrives from the Bragg check in slot n, in either cycle, is written into its entry in the replay cycle of slot n, which is the first cycle of slot n+1, and its creation ring address is that of slot n. The entry is compared with neither word of slot n. It is compared with the live words from slot n+1 on, and with the replayed words of slots n+1 to n+1,024, which were issued in the 1,024 slots up to and including slot n. Its replay flag clears with the compare of the replayed word of its own creation ring address. Each hit therefore joins at most one end point, either live or on replay, and a hit that precedes an end point by less than the lookback still joins it.

Allocation and expiry
^^^^^^^^^^^^^^^^^^^^^

A new end point takes the lowest free entry, with count and charge zero and its extents at the end point. When no entry is free it is dropped and counted in ``COUNT.dropped``. Either way its home is released.

An entry expires when its replay flag is clear and the live tick is more than ``MATCH.tick_window`` past its end tick, or, while ``CTRL.flush`` is set, as soon as its replay flag is clear. Expiry is decided in the live compare cycle. Each entry that expires is turned into a record, moved to the output FIFO while the FIFO has room, and freed. Records leave in the order in which their entries expired, and entries that expire in the same cycle leave lowest index first. To keep that order each entry stores the number of its expiry group. A record is a Michel candidate when its count is at least ``THRESH.min_hits``.

The matcher counts one comparison for every live hit and, once the delay line is armed, for every replayed hit word, including a word whose joined bit is set, because each of them takes a compare cycle. ``LOOKUPS`` holds the count.

Latency and windows
-------------------

A hit that precedes its end point can only join on replay, so the end point's entry must be created no later than 1,023 slots after the hit was issued. The slowest way from a Michel hit to its end point's entry is:

================================================================ =============================================
Step                                                             Worst case
================================================================ =============================================
the hit to the end point's last hit                              ``MATCH.tick_window``
ageing to stale                                                  three age steps
live tick behind the quieter stream's tick markers               the marker spacing, at most 16 ticks
held slots up to the staleness                                   one in 17, 1/16 of the slots above
age map update and scrubber pick                                 2 slots
the first held slot, 17 slots after the one before               16 slots
read, queue write and pop                                        1 slot
eight fits ahead of it, one every 12 cycles                      48 slots
fit, release and allocation (cycle 23, then replay)              13 slots
================================================================ =============================================

The first three rows are ticks of issued words. Held slots carry no word, so the slots from the hit to the staleness exceed those words by the held slots among them, one in 17 at most, which is 1/16 of the words. Once the end point is stale, the scrubber takes only heads of eight or more hits ahead of it, the lowest first, and a target of fewer hits that was taken before gives way or is read within the first held slot. In the worst case the end point and the eight such heads that the table allows ahead of it lie in a head RAM whose ports a dense block takes in every slot. A held slot then ends two of them, and the slot two after it a third, since its second cycle carries the head write of the held slot, which has none. The first held slot comes at most 16 slots after the pick, since the last one may have been held just before, and the next two come 17 slots apart, so the nine are read within 16 + 2 x 17 + 2 = 52 slots. Heads ahead of it in a RAM with free port cycles are read one a slot, which takes less time. The fits take longer than the reads: a fit starts every 12 cycles, 6 slots, so the eight fits ahead of the end point, the first from the first held slot on, take 48 slots, and the end point's own fit starts after them.

With the TPC sampled at 2 MHz, one tick lasts 0.5 us, which is 20.8 slots of 24 ns, and 22.1 slots with the held slots. The fixed part is 80 slots, or 3.6 ticks. A Michel hit at most ``MATCH.tick_window`` ticks before its end point joins when

  (tick_window + 3 age steps + marker spacing) x 22.1 + 80 <= 1,023 slots,

that is, when tick_window + 3 age steps + marker spacing is at most 42.6 ticks. Keep tick_window + 4 age steps + marker spacing at or below 45 ticks, where the marker spacing is the longest time in ticks between the tick markers of a hit finder that has no hits. This holds for an age step of at least 3 ticks, a ``CHAIN.gap`` of 5 or more. With a shorter age step the limit drops by one tick for each tick by which the step is shorter than 3, to 44 ticks at a gap of 3 or 4 and 43 at a gap of 2 or less. The reset values (gap 8, tick window 24) with hit finders that send a marker every 4 ticks need 44 ticks, within the rule.

The table assumes that at most eight segments of eight or more hits are ended ahead of the one in question, and that no template write falls in between. It also assumes that the ingress keeps pace with the drift time apart from the scrubber's own held slots. A burst that holds the streams back spreads its ticks over more slots, and hits of such a burst can leave the ring before their end point's entry exists.

Register port
-------------

``u_cfg`` registers the host's request and holds the address, write data and direction while the request is pending. The request crosses to ``clk_core`` through a two-flop synchronizer. ``u_regs`` performs the access in one cycle, holds the read data and raises its done flag, which crosses back through a two-flop synchronizer. ``u_cfg`` then raises ``cfg_ack`` and stops requesting. When the host drops ``cfg_req`` and the done flag has fallen, ``cfg_ack`` drops. The held address, data and read data are qualified crossings: they are stable whenever the synchronized flag that selects them is set.

Only a domain's own reset clears its flops asynchronously. ``rst_cfg_n`` reaches the ``clk_core`` side of the handshake through a synchronizer and clears it on a ``clk_core`` edge, and ``rst_core_n`` reaches the ``clk_cfg`` side in the same way, where it only stops ``cfg_ack`` from rising. A core reset therefore never drops ``cfg_ack``, and a configuration reset never cuts a write in the core.

Resets
------

``rst_core_n`` clears the data path: the head-valid map (the open map, so no segment is open), the end queue, the end-point table, the output FIFO, the register file and the counters. Ages have no reset, because a head's age is cleared when the head opens. SRAM contents are kept but are never used without a valid flag, and replay restarts only after 1,024 slots. ``rst_cfg_n`` clears the host side of the register port and the core side of its handshake, and nothing else. Each reset must last at least 400 ns. Release is synchronized to the reset's own clock by two flops. ``test_mode`` bypasses the reset synchronizers so that the reset pins control the flops directly during scan.

Unit interfaces
---------------

Every signal below is in the ``clk_core`` domain, except the crossing signals of the register port. Every unit has the clock input ``clk`` and the reset ``rst_n`` (asynchronous, active low), which the top drives from the synchronized resets of ``u_rst_core`` (``core_rst_n``) and ``u_rst_cfg`` (``cfg_rst_n``). ``u_chainer``, ``u_bragg``, ``u_delay``, ``u_matcher`` and ``u_regs`` also take ``scan_en`` for the test enable of their clock gates.

Issued word
^^^^^^^^^^^

The ingress drives the issued word to the chainer, the delay line and the matcher. Every ``iss_*`` signal changes only at the start of a slot and holds for both cycles.

======================= ======================== ==================================================================
Signal                  From, to                 Meaning
======================= ======================== ==================================================================
``slot_start``          u_ingress, all three     1 in the first cycle of every slot, 0 in the second. It runs freely after reset.
``iss_hit``             u_ingress, all three     1 for a hit, 0 for a tick-only word
``iss_channel[7:0]``    u_ingress, all three     Global channel
``iss_tick[13:0]``      u_ingress, all three     Tick, the live tick
``iss_integral[13:0]``  u_ingress, all three     Integral. The charge is ``iss_integral[13:6]``.
``iss_peak[7:0]``       u_ingress                Peak. It travels with the word, but no unit uses it.
``iss_ring[9:0]``       u_ingress, all three     Ring address, the slot number modulo 1,024
``hold_request``        u_chainer, u_ingress     1 in any cycle of slot n makes slot n+1 a tick-only word with the last live tick
======================= ======================== ==================================================================

Home tags, live results and replay
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

======================= ======================== ==================================================================
Signal                  From, to                 Meaning
======================= ======================== ==================================================================
``tag_valid``           u_chainer, u_delay       One-cycle pulse per slot, in the first cycle of slot n+2 for slot n
``tag_ring[9:0]``       u_chainer, u_delay       Ring address of the tagged slot
``tag_has_home``        u_chainer, u_delay       The hit joined or opened a segment
``tag_home[8:0]``       u_chainer, u_delay       Home of that segment
``join_valid``          u_matcher, u_delay       One-cycle pulse per slot, in the first cycle of slot n+1 for slot n
``join_ring[9:0]``      u_matcher, u_delay       Ring address of the compared live word
``join_hit``            u_matcher, u_delay       The live hit joined an entry
``rep_hit``             u_delay, u_matcher       The replayed word is a hit, 0 before the ring is armed
``rep_channel[7:0]``    u_delay, u_matcher       Replayed global channel
``rep_tick[13:0]``      u_delay, u_matcher       Replayed tick
``rep_integral[13:0]``  u_delay, u_matcher       Replayed integral
``rep_has_home``        u_delay, u_matcher       The replayed word has a home tag
``rep_home[8:0]``       u_delay, u_matcher       Replayed home tag
``rep_joined``          u_delay, u_matcher       The replayed hit joined an entry live
``ring_armed``          u_delay, u_regs          1,024 slots have been issued since reset
======================= ======================== ==================================================================

The ``rep_*`` signals hold the word issued 1,024 slots earlier for the whole slot whose ``iss_ring`` equals its ring address, with the same timing as ``iss_*``.

Chainer and Bragg check
^^^^^^^^^^^^^^^^^^^^^^^

======================= ======================== ==================================================================
Signal                  From, to                 Meaning
======================= ======================== ==================================================================
``end_valid``           u_chainer, u_bragg       The end queue holds a segment
``end_ready``           u_bragg, u_chainer       Pop the head of the end queue. Combinational.
``end_home[8:0]``       u_chainer, u_bragg       Home of the ended segment
``end_channel[7:0]``    u_chainer, u_bragg       Channel of its last hit
``end_tick[13:0]``      u_chainer, u_bragg       Tick of its last hit
``end_full``            u_chainer, u_bragg       The segment has eight or more hits
``end_pointer[2:0]``    u_chainer, u_bragg       Charge pointer after the last write. Q0 is at pointer - 1, Q7 at the pointer.
``chg_read``            u_bragg, u_chainer       Read one charge word on port 1 of the charge RAMs, which only the Bragg check reads
``chg_home[8:0]``       u_bragg, u_chainer       Home to read
``chg_word``            u_bragg, u_chainer       0 for charges 0 to 3, 1 for charges 4 to 7. Byte k of word w holds charge 4w+k.
``chg_valid``           u_chainer, u_bragg       Charge word valid, exactly two cycles after ``chg_read``
``chg_data[31:0]``      u_chainer, u_bragg       Charge word, registered beside the macro
``rel_valid``           u_bragg, u_chainer       One-cycle pulse that releases a home
``rel_home[8:0]``       u_bragg, u_chainer       Home released
``segments_open``       u_chainer, u_regs        At least one segment is open
``chainer_busy``        u_chainer, u_regs        The end queue is not empty
======================= ======================== ==================================================================

The Bragg check releases a short segment, a failed fit, and an end point that it hands to the matcher, in the cycle in which it hands it over.

Matcher and output
^^^^^^^^^^^^^^^^^^

======================= ======================== ==================================================================
Signal                  From, to                 Meaning
======================= ======================== ==================================================================
``alloc_valid``         u_bragg, u_matcher       One-cycle pulse, at most one every 12 cycles
``alloc_channel[7:0]``  u_bragg, u_matcher       End channel
``alloc_tick[13:0]``    u_bragg, u_matcher       End tick
``alloc_home[8:0]``     u_bragg, u_matcher       Home of the segment
``alloc_scale[7:0]``    u_bragg, u_matcher       Fit scale
``bragg_busy``          u_bragg, u_regs          A fit is running
``rec_valid``           u_matcher, u_output      A record is offered
``rec_ready``           u_output, u_matcher      The FIFO has room. The matcher frees the entry when both are high.
``rec_data[63:0]``      u_matcher, u_output      Record in the format of the interface
``entries_pending``     u_matcher, u_regs        An entry is valid or an end point waits to be written
``drop_pulse``          u_matcher, u_regs        One-cycle pulse per dropped end point
``lookup_pulse``        u_matcher, u_regs        One-cycle pulse per comparison counted in ``LOOKUPS``
``sent_pulse``          u_output, u_regs         One-cycle pulse per record taken on ``cand_*``
``output_busy``         u_output, u_regs         The output FIFO is not empty
======================= ======================== ==================================================================

Configuration
^^^^^^^^^^^^^

``u_regs`` drives the register fields to the units from registers. ``cfg_terms_update`` is a one-cycle pulse in the cycle after a write of ``TMPL0``, ``TMPL1`` or ``CUT``.

==================== ============================================================================================
To                   Signals
==================== ============================================================================================
u_ingress            ``cfg_enable[1:0]``
u_chainer            ``cfg_gap[7:0]``, ``cfg_low[7:0]``, ``cfg_high[7:0]``, ``cfg_flush``
u_matcher            ``cfg_tick_window[12:0]``, ``cfg_chan_window[3:0]``, ``cfg_min_hits[5:0]``, ``cfg_flush``
u_bragg              ``cfg_template[63:0]`` (T0 in bits 7:0, T7 in bits 63:56), ``cfg_chi2[15:0]``, ``cfg_scale_min[7:0]``, ``cfg_scale_max[7:0]``, ``cfg_terms_update``
==================== ============================================================================================

Register port crossing
^^^^^^^^^^^^^^^^^^^^^^

======================= ======================== ==================================================================
Signal                  From, to                 Meaning
======================= ======================== ==================================================================
``req_level``           u_cfg, u_regs            Request, a ``clk_cfg`` flop synchronized in ``u_regs``
``held_write``          u_cfg, u_regs            Direction, a ``clk_cfg`` flop without reset
``held_address[5:0]``   u_cfg, u_regs            Address, a ``clk_cfg`` flop without reset
``held_wdata[31:0]``    u_cfg, u_regs            Write data, ``clk_cfg`` flops without reset
``done_level``          u_regs, u_cfg            Done, a ``clk_core`` flop synchronized in ``u_cfg``
``held_rdata[31:0]``    u_regs, u_cfg            Read data, ``clk_core`` flops without reset
``cfg_reset_n``         u_rst_cfg, u_regs        Synchronized ``rst_cfg_n``, sampled by a synchronizer in ``u_regs``
``core_reset_n``        u_rst_core, u_cfg        Synchronized ``rst_core_n``, sampled by a synchronizer in ``u_cfg``
======================= ======================== ==================================================================

Memories
^^^^^^^^

Every SRAM is reached through the wrapper ``sram_256x32`` or ``sram_512x32``, whose kit macro instance is ``u_macro``. A wrapper has a read-write port (``rw_*``) on port 0 and a read port (``rd_*``) on port 1, both on one clock, and holds no flop. Read data is valid after the falling edge of the cycle after the address, and a flop beside the macro captures it at the next rising edge. The two ports never read and write one address in the same cycle, because the macro leaves the result undefined.

======================================= ======================================= ===============================================
Instances                               Kit macro                               Use
======================================= ======================================= ===============================================
``u_chainer.u_head0``, ``u_head1``      ``sky130_sram_1kbyte_1rw1r_32x256_8``   Head word per channel, one macro per way. Port 0 reads c-1 and writes, port 1 reads c and c+1.
``u_chainer.u_charge0``, ``u_charge1``  ``sky130_sram_2kbyte_1rw1r_32x512_8``   Charges, byte writes on port 0, fit reads on port 1
``u_delay.u_line0`` to ``u_line3``      ``sky130_sram_2kbyte_1rw1r_32x512_8``   Delay-line ring, writes on port 0, replay reads on port 1
======================================= ======================================= ===============================================

Floorplan
---------

The floorplan stage of the flow draws the outline, places the macros and pins, and builds the power grid. It finds the macros and ports by name and derives every position from the outline, the macro sizes and the settings. Up to release 1.1 the stage sized the outline from the synthesized netlist, so the figures below followed each new synthesis until the RTL freeze of the first release, and both revisions keep the figures of run 04. Since release 1.2 the outline is frozen as the block's footprint in the chip. The flow settings give the core width and height, and the stage adds the margins to them.

Outline
^^^^^^^

The core is a 3:2 rectangle with its long edge north. It was sized at the RTL freeze of the first release for 45% utilization, which counts standard cells and macros over the core area. The eight macros take

  2 x 479.78 um x 397.5 um + 6 x 683.1 um x 416.54 um = 2,088,656 um2.

The frozen RTL (24 entries) synthesizes to 406,343 um2 of standard cells. The core area is then (406,343 + 2,088,656) um2 / 0.45 = 5.54 mm2. With a width of 1.5 times the height, the core is 2884.20 um by 1923.04 um, the width rounded up to the 0.46 um site and the height to the 2.72 um row. A margin of about 10 um on every side makes the die 2904.44 um by 1944.80 um (5,648,555 um2), which the locked limits hold as a goal. The first layout (run 01, 32 entries, 462,890 um2 of cells) had a die of 2936.64 um by 1966.56 um. The cells then fill about 15% of the area that the macro rows, the head RAMs and their channels leave free, which leaves room for repair buffers and for the cells of the ECO near the matcher.

A netlist of a later release keeps this outline, and only the utilization changes. The floorplan stage prints it for each netlist (44.98% for the frozen RTL), and the floorplan check holds the core to the frozen size and the die to the core plus the margins, both to the database unit.

Macros
^^^^^^

::

   north edge:            hit0   hit1                         cand
   +--------------------------------------------------------------------+
   |   ingress, port registers, u_cfg         matcher, u_regs, output   |
   |        [HEAD0]         [HEAD1]           Bragg, delay control      |  logic band
   |--------------------------------------------------------------------|
   |  [CHG1]         [LINE2]         [LINE3]         east strip         |  row B
   |  [CHG0]         [LINE0]         [LINE1]                            |  row A
   +--------------------------------------------------------------------+
   west edge: register port, clocks, resets, test and scan

The six 512x32 macros stand in two rows of three against the south and west core edges, with the charge RAMs below the chainer and the delay-line RAMs below the matcher. Each macro keeps 40 um to the core edge and a channel of 80 um to its neighbours, because the dual-port macros have pins on all four sides (port 0 on the south and west, port 1 on the north and east). In die coordinates row A stands at y = 51.68 um and row B at y = 549.44 um, with columns at x = 50.14, 813.28 and 1576.42 um. The rows end at x = 2259.52 um, which leaves a strip of 635 um for logic east of them. A soft placement blockage covers the rows and their channels, so that only repair buffers go there. Every macro keeps orientation N.

The logic band lies above row B and its channel, from y = 1046 um to the top of the core at y = 1933.92 um, about 888 um high. The two head RAMs are islands in its lower half at y = 1126.08 um and x = 210.22 and 850.08 um, with 160 um of chainer logic to their west and between them and 80 um below them. Their tops at y = 1523.6 um leave 410 um under the north edge for the ingress, the port registers and the output FIFO.

Pins
^^^^

The north pins are on met2 at a 3.68 um pitch, in the readout core's port order from west to east. The 100 pins of the hit streams are centred at 30% of the core width (x = 876 um, from 693.45 to 1057.77 um), above the ingress. The 66 pins of the candidate stream are centred at 80% (x = 2318 um, from 2198.11 to 2437.31 um), above the output FIFO. The 95 west pins are on met3 at a 6.80 um pitch, from 40 um below the top of the core (y = 1894.14 um) down to y = 1254.94 um. They all lie along the logic band, so no port wire runs past a macro row. The floorplan stage stops with an error if they would reach below the band. The order of every pin is given in the Godwit-TRG integration notes.

Power grid
^^^^^^^^^^

========== ======== ============================================================
Layer      Width    Use
========== ======== ============================================================
met1       0.48 um  Rails along the cell rows
met4       1.6 um   Vertical straps at a 56 um pitch
met5       3.2 um   Horizontal straps at a 56 um pitch, VDD and VSS 28 um apart
========== ======== ============================================================

The met5 straps cross the macros and connect to their met4 rings. They run to the west and east die edges, where they are the block's supply pins: 35 VDD straps and 34 VSS straps. The supplies are fed at both ends of every met5 strap, where the chip's own met5 straps continue across the block. Feeding both ends halves the longest path along a strap to about 1,450 um. No signal or clock is routed on met5. Static IR drop must stay within 3% on each rail with every SRAM counted at 8 mW. Run 07 measured 0.51% on VDD and 0.52% on VSS in both revisions.

Clock tree
^^^^^^^^^^

Both clocks enter on the west edge within the logic band, ``clk_core`` at y = 1384.14 um and ``clk_cfg`` at y = 1397.74 um, at the height of the head RAMs. The clock tree uses ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` cells with a ``clkbuf_16`` root, is routed on met3 and met4, and is built against 0.40 ns of skew and 0.20 ns of slew at the sinks. The SRAM clock pins are sinks of the ``clk_core`` tree like the flops. The Godwit-TRG integration notes, section Clock trees, give the measured skew.

Spare cells
^^^^^^^^^^^

From release 1.1 the base layers hold spare cells, so that the integral ceiling, or a late fix of its size, can go in on the metal and via masks alone. The placement stage creates them after the first global placement and before the scan stitch, on legal sites, and locks them, so the timing-driven placement and legalization that follow leave them where they are. Gates and tie cells are ``dont_touch``, with every input tied low through a tie cell of their island and the output open. A tie cell serves at most 12 inputs. Spare flops have D tied low and their reset or set tied inactive, take ``scan_en`` and the root net of their clock, and are stitched into the chains like the other flops. No chain ends on a spare flop.

Each island of a planned function holds at least twice the count of each cell type that the trial netlist of the ceiling ECO (``eco/trial_netlist.v``) needs there, and a few cells for fixes that nobody has planned. The cell types of an island are dealt out in turn along its rows, so that any part of it holds a mix. An island fills every second row, with a free site between cells.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Island
     - Place
     - Function
   * - ``m``
     - At the matcher's input register, whose ten bits are kept together in a 60 um region
     - Ceiling registers (``sdfstp``) with their load multiplexers and read-back buffers, the term, the broadcast root driver, taps of the input bits
   * - ``r``
     - At the read-data registers of the register port
     - Address taps and decode, ID byte and ceiling read-back into the read data
   * - ``e``
     - At the THRESH clock gate
     - Tap of the gate's enable, which loads the ceiling
   * - ``s0`` to ``s3``
     - Every 0.4 mm from the held write data to ``m``, the first at the write data
     - Repeaters for the six write-data nets, the load enable and the six read-back nets
   * - ``c``
     - Beside ``u_cfg``
     - Spare flops of both reset kinds on ``clk_cfg``
   * - ``gI_J``
     - A grid at a 230 um pitch over the rest of the standard-cell area, clear of the macro rows
     - Small mixed islands with one spare flop on ``clk_core`` each, ``sdfrtp`` and ``sdfstp`` in turn

Every island holds ``diode_2`` cells for antenna repair and ``dlygate4sd3`` cells for hold. The placement density is 0.55, because the tree, repair and hold buffers add about two points to it and the register port and the matcher's input register must stay below 60% in a 100 um window. A partial placement blockage holds the register port's 100 um window to 35% up to legalization, and the window ends at 21.7% (run 18). The driver of the THRESH clock gate's enable, which the ECO taps, gets a drive of 4 and a dont_touch mark before placement, and the tree and global-route stages keep 3.4 ns of slack through its net, since on the first base with the full map the ECO left 0.860 ns of slew on it; the ECO's hops reach 450 um from a ``buf_4`` and 800 um from a ``buf_8``.

The ECO revision reconnects spare cells on the routed base, deletes the wires of every net whose pins change and routes those nets again. A metal-only change cannot resize the broadcast tree. The metal-only ECO of release 1.1 took 2.86 ns through the root of the broadcast tree (``u_matcher.hit_valid``), so from release 1.2 the base keeps at least 3.4 ns of setup slack at ss_100C_1v60 through it: the clock-tree and global-route stages repair the paths through the root to 3.6 ns, and a base layout is accepted only once the ECO script has closed setup on it in the flow.

Compact derivative
^^^^^^^^^^^^^^^^^^

From release 1.3 the block also comes as a compact derivative, for a chip with less room for the trigger processor. It has the same RTL, macros, pin edges and order, constraints, workload and targets, and its two levels are ``godwit_trg_compact`` (the base revision) and ``godwit_trg_compact_eco`` (the ceiling ECO, metal-only on the derivative's routed base). The flow builds it with ``FAMILY=compact`` in ``build/compact``, and ``flow/settings_compact.tcl``, read after the product's settings, holds what differs.

The core is again a 3:2 rectangle with its long edge north, sized for 60% of release 1.2's synthesized cells and macros:

  (412,959 + 2,088,656) um2 / 0.60 = 4.17 mm2.

On the site and row grid this gives a core of 2,501.02 um by 1,667.36 um, and with the margins of 10.12 and 10.88 um a die of 2,521.26 um by 1,689.12 um (4,258,711 um2, 75% of the product's). The outline is frozen like the product's, and the floorplan check holds it.

::

   north edge, 2,521 um:     hit0  hit1             cand
   +---------------------------------------------------------+
   | u_cfg  ingress, port registers    matcher, output,      |
   |    [HEAD0]   [HEAD1]              Bragg, delay control  |  logic band, 632 um
   |---------------------------------------------+-----------|
   | [CHG1]        [LINE2]        [LINE3]        |  east     |  row B
   | [CHG0]        [LINE0]        [LINE1]        |  strip    |  row A
   +---------------------------------------------+-----------+
   west edge: register port, clocks, resets, test and scan

The macro rows keep the product's positions, so the rows end at x = 2,259.52 um and leave an east strip of 251 um, and the logic band runs from y = 1,046 um to the core's top at y = 1,678.24 um. The head RAMs stand on the band's floor at y = 1,047.20 um, at x = 210.22 and 930.12 um with three channels between them, so that 234 um remain above them for the ingress, the port registers and the wide buses, against 410 um in the product. One channel up and two apart, as in the product, they left 155 um above them, and the placement moved the register port and the Bragg check 1.3 to 1.4 mm east of their pins and charge RAMs, so that global routing overflowed above and below the head RAMs by 33,110 to 48,045 tracks (run 18).

The north pins keep their 3.68 um pitch and their centres at 30% and 80% of the core width: the hit streams from x = 578.45 to 942.77 um and the candidate stream from x = 1,891.29 to 2,130.49 um. The 95 west pins take a 6.0 um pitch, from y = 1,638.24 um down to y = 1,074.24 um, because at the product's 6.80 um they would reach below the band. ``clk_core`` enters at y = 1,188.24 um and ``clk_cfg`` at y = 1,200.24 um. The power grid is the product's, with 30 VDD and 30 VSS met5 straps fed at both ends on the west and east die edges.

The spare islands are made as in the product, at the same anchors. The grid has a pitch of 230 um, since at 300 um the band leaves few points clear of the fixed islands and the spares came to 1.23% of the cells, and each of its islands holds a second ``inv_2``, ``nand2_1``, ``nor2_1`` and ``o21ai_1``, since with the full map the layout has about 71,500 logic cells and the product's grid islands gave 1.32% of them. A grid point whose island would touch a macro row or its channel blockage moves east or west by up to 150 um to free ground, which puts a column of islands into the east strip. Partial placement blockages hold the 100 um windows at the matcher's input register and at the register port to 45% up to legalization. The window at the matcher leaves out the input register's 60 um region. The placement density is 0.46, against the product's 0.55, so that the cells also take the corridor's edges and the east strip and leave tracks free on the floor under the head RAMs and between them; at 0.50 the chainer's band above the head RAMs overflowed in global routing once the full map had joined it. The core reset reaches the enables of the matcher entries' end-point gates through the repair's long buffer tree, so the tree and global-route stages keep 0.45 ns of setup slack through those 24 enables (``gate_margins``); without that the path closed at +0.002 ns at sign-off and the ECO's rerouting took it to -0.029 ns.

The repair on routed wires extracts with the kit's maximum rules, because a net that detoured through the macro channels read 0.55 ns of slew with the flow's rules and 0.80 ns at sign-off. The ECO script's hops reach at most 450 um from a ``buf_4`` and 800 um from a ``buf_8``, set from the derivative's first trial ECO, where ``buf_4`` hops of 584 to 599 um reached up to 0.84 ns.

Clocking and reset
------------------

Clocks and modes
^^^^^^^^^^^^^^^^

============ =========== ====================================== =====================
Clock        Port        func                                   shift
============ =========== ====================================== =====================
clk_core     clk_core    12.0 ns                                50 ns
clk_cfg      clk_cfg     100 ns, asynchronous to clk_core       50 ns
============ =========== ====================================== =====================

====== ================================ ==========================================================
Mode   Case analysis                    Use
====== ================================ ==========================================================
func   ``scan_en`` 0, ``test_mode`` 0   Operation. The reset synchronizers are in the reset path.
shift  ``scan_en`` 1, ``test_mode`` 1   Scan shift at 20 MHz. Every flop takes its scan input and the reset pins reach the flops directly.
====== ================================ ==========================================================

Timing is checked at ss_100C_1v60 and ff_n40C_1v95 with 0.36 ns of setup uncertainty and 0.05 ns of hold uncertainty on every clock. Cells and nets are derated by 5% for on-chip variation, and the SRAMs by 10%, because their only timing view is typical. Every net is held to 0.75 ns of slew.

Port budgets count from the mean clock arrival at the block's registers. The hit streams have 4.8 ns outside the block in each direction, which leaves 7.2 ns inside for the path from the pin to the skid register and from the ready register to the pin. The candidate stream has 5.4 ns outside and 6.6 ns inside. Every port of both streams meets a register next to its pin, so no path joins two ports. The register port has 50 ns against ``clk_cfg``. In func mode the resets, ``test_mode``, ``scan_en`` and ``scan_in`` have 6.0 ns, and the scan outputs are not timed because they carry no function there. In shift mode every port has 20 ns.

SRAM read timing
^^^^^^^^^^^^^^^^

A macro drives its read data after the falling edge of its clock, 6.0 ns into the 12.0 ns cycle, with an output delay of at most 0.53 ns in its typical view. With the 10% derate the data is valid about 6.6 ns into the cycle. After the 0.36 ns uncertainty and the setup of the capture flop beside the macro, about 4.7 ns are left for the wire and as the allowance for 1.60 V and 100 C, which the typical view does not cover. These figures are estimates.

Crossings
^^^^^^^^^

All traffic between the clocks passes the register port.

=========================================================== ================== ==========================================
Signal                                                      Direction          Receiver
=========================================================== ================== ==========================================
``req_level``                                               clk_cfg, clk_core  ``u_regs.u_request_sync``, two flops
``held_write``, ``held_address``, ``held_wdata``            clk_cfg, clk_core  Qualified by the synchronized request
``done_level``                                              clk_core, clk_cfg  ``u_cfg.u_done_sync``, two flops
``held_rdata``                                              clk_core, clk_cfg  Qualified by the synchronized done flag
``cfg_rst_n`` from ``u_rst_cfg``                            clk_cfg, clk_core  ``u_regs.u_cfg_reset_sync``, two flops
``core_rst_n`` from ``u_rst_core``                          clk_core, clk_cfg  ``u_cfg.u_core_reset_sync``, two flops
=========================================================== ================== ==========================================

The held values are loaded on the ``clk_cfg`` edge that raises the request, and the core uses them two or three ``clk_core`` edges later. In func mode every path between the clocks is therefore bounded by a maximum delay of 10 ns, under one ``clk_core`` period, which the held read data meet with a whole ``clk_cfg`` period to spare. In shift mode the bound is 40 ns, under one 50 ns shift period. No data crosses there, and the bound leaves room for the 20 ns port budget of the resets, which reach synchronizers in the other domain. Hold is not checked between the two clocks, because they are asynchronous.

Reset synchronizers
^^^^^^^^^^^^^^^^^^^

``u_rst_core`` and ``u_rst_cfg`` each hold two flops that the reset pin clears asynchronously and that load 1, so a reset is asserted at once and released on the second edge of the domain's own clock. A multiplexer selects the pin instead of the second flop while ``test_mode`` is 1, so that the tester controls the reset of every flop during scan.

Clock gates
^^^^^^^^^^^

Every clock gate is a ``sky130_fd_sc_hd__sdlclkp_2`` in the ``clock_gate`` wrapper (instance ``u_cell``), with its test enable on ``scan_en`` so that every gated flop shifts. Synthesis infers no gate. Every gate added in release 1.2, and every gate of a configuration register, is open while its domain is in reset. The two gates of the first release on flops without a reset, the Bragg check datapath and the held read data, open only for their own loads, since those flops are loaded before they are read. No gate stands on a port register, a synchronizer or an SRAM clock pin. The only gated crossing register is the held read data. Its enable is the core's access to the register port, formed from the outputs of the request and cfg-reset synchronizers and from a flop ``waiting`` that holds the complement of ``done_level`` but resets to 0. The core reset clears all three to values that close the gate, so in whatever order it reaches them it can only close the gate and never loads the held read data.

Design change after the freeze. Release 1.2 adds the gates from the chainer's maps down in the table below to a design whose RTL was frozen for the first release. The reason is the power of the standard cells: on the sustained workload release 1.1 drew 52.6 mW in them (flops 27.2 mW, clock tree 17.1 mW, logic 8.3 mW), and 5,056 flops that hold their value in most cycles were clocked in every cycle behind a hold multiplexer. Release 1.2 holds the standard cells to at most 32 mW. The function does not change: every gated register keeps its load condition in the RTL, so that its next state equals release 1.1's with the gate read as an enable, and the interface is the same. The SRAM clocks stay ungated, since the macro's own control already gates its internals by chip select.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Group (instances)
     - Gates
     - Registers a gate
     - Enable
   * - Bragg check datapath (``u_bragg.u_gate``)
     - 1
     - 586
     - A fit starts, a read or decision step runs, or a template update starts or steps
   * - ``u_regs`` configuration registers (``u_gate_ctrl``, ``u_gate_chain``, ``u_gate_match``, ``u_gate_thresh``, ``u_gate_tmpl0``, ``u_gate_tmpl1``, ``u_gate_cut``)
     - 7
     - 3, 24, 17, 6, 32, 32, 32
     - A write of the register, or reset
   * - ``u_regs`` held read data (``u_gate_rdata``)
     - 1
     - 32
     - A register access
   * - Chainer open map, a word of 32 heads (``u_chainer.g_open_word[0:15].u_gate``)
     - 16
     - 32
     - Any head of the word is opened or closed, as destination or source of a chain step or by a close, or reset
   * - Chainer age map, a word of 16 heads (``u_chainer.g_age_word[0:31].u_gate``)
     - 32
     - 32
     - Any head of the word is opened, the age step of the live tick, or reset
   * - Chainer early map, a word of 32 heads (``u_chainer.g_early_word[0:15].u_gate``)
     - 16
     - 32
     - Any head of the word is opened or closed, as destination or source of a chain step or by a close, the age step of the live tick, or reset
   * - Chainer full map, a word of 32 heads (``u_chainer.g_full_word[0:15].u_gate``)
     - 16
     - 32
     - Any head of the word is written, as destination of a chain step or when it opens, or reset
   * - Chainer home map, a word of 16 homes (``u_chainer.u_homes.g_word[0:31].u_gate``)
     - 32
     - 32
     - A home of the word is taken or released, a new epoch, or reset
   * - Chainer slot stage (``u_chainer.u_gate_slot``)
     - 1
     - 213
     - The first cycle of a slot, or reset
   * - Chainer update stage (``u_chainer.u_gate_update``)
     - 1
     - 121
     - The second cycle of a slot, or reset
   * - Chainer charge register (``u_chainer.u_gate_charge``)
     - 1
     - 32
     - A charge read is pending, or reset
   * - Chainer end queue, an entry (``u_chainer.u_queue.g_entry[0:7].u_gate``)
     - 8
     - 35
     - A push into the entry, or reset
   * - Delay-line pending words (``u_delay.g_word[0:7].u_gate``)
     - 8
     - 37
     - The issued word is loaded into the pending slot, or reset
   * - Delay-line pending home tags (``u_delay.g_tag[0:7].u_gate``)
     - 8
     - 10
     - The slot's home tag is loaded, or reset
   * - Delay-line replayed word (``u_delay.u_gate_replay``)
     - 1
     - 47
     - The second cycle of a slot, or reset
   * - Matcher end point: end channel and tick, home, ring, scale (``u_matcher.g_entry[0:23].u_entry.u_gate``)
     - 24
     - 49
     - Allocation of the entry, or reset
   * - Matcher cluster: count, charge, channel and tick extent (``u_matcher.g_entry[0:23].u_entry.u_gate_cluster``)
     - 24
     - 46
     - Allocation of the entry, the entry wins a hit, or reset
   * - Matcher pending allocation (``u_matcher.u_gate_pending``)
     - 1
     - 39
     - An allocation is pending, or reset
   * - All
     - 198
     - 7,736 of 9,468 flops
     -

The register counts are those of the synthesized netlist. The early map and its gates came with the scrubber that ends one head a slot, after release 1.4, and the full map and its gates with the scrubber's held slots at most one in 17. The matcher entry's state stays on the free clock behind its hold multiplexer. The output queue's slots stay on the free clock as well, because the candidate port's ready reaches them, which makes them port registers. The clock-tree report of the layout lists every gate with the sinks behind it.

Scan
^^^^

Every flop is a scan flop. Synthesis uses only the flops ``dfrtp``, ``dfstp`` and ``dfxtp``, and the floorplan stage swaps each for its scan twin, with its scan enable on ``scan_en``. There are eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold the ``clk_core`` flops and are balanced to within one flop, and chain 7 holds the ``clk_cfg`` flops. The placement stage stitches them after a first placement. It cuts the ``clk_core`` flops into seven bands of equal count from north to south, and each chain runs east through the upper half of its band and back west through the lower half, so it starts and ends near the scan pins on the west edge. Chain 7 is ordered nearest flop first, starting from the west edge. No chain ends on a synchronizer flop, so that a value captured from the other domain passes one more flop before it reaches ``scan_out``. In the RTL ``scan_in`` is unused and ``scan_out`` is tied low until the chains are stitched.

Speed grade
-----------

From release 1.4 the block also comes as a speed grade at 100 MHz, for a module nearer the beam or one run with lower hit thresholds, which sees more hits per chip than the product takes at one hit every two cycles (41.7 million a second at 83.3 MHz). At 10.0 ns it takes 50 million. Its levels are ``godwit_trg_fast`` (the base revision with spare cells) and ``godwit_trg_fast_eco`` (the ceiling ECO, metal-only on the speed grade's routed base). It keeps the product's outline, pins, pin order, macro positions and power grid, so it drops into the product's place on a chip. The flow builds it with ``FAMILY=fast`` in ``build/fast``, and ``flow/settings_fast.tcl``, read after the product's settings, holds what differs, each setting with its reason.

Clock and port budgets
^^^^^^^^^^^^^^^^^^^^^^

``clk_core`` runs at 10.0 ns in func, with the product's uncertainties, corners and derates. ``clk_cfg``, the register port's 50 ns, scan shift at 20 MHz and the throughput per cycle are the product's. The port budgets outside the block stay in nanoseconds, because the hit finders' output delay, the wire across the chip to the link formatter and the chip's reset and test drivers do not get faster with the block's clock: 4.8 ns on the hit streams, 5.4 ns on the candidate stream and 6.0 ns on the resets, ``test_mode``, ``scan_en`` and ``scan_in``. The block therefore keeps 5.2 ns for the hit streams, 4.6 ns for the candidate stream and 4.0 ns for the other ports. The crossings of the register port are bounded at 8.0 ns, under one ``clk_core`` period with the product's 2.0 ns to spare. The speed grade reads its own constraint files in ``constraints/fast``, so that the product's, which hold 12.0 ns and its crossing bound as numbers, stay the released levels' sign-off input.

Lookback
^^^^^^^^

The ring holds the same 1,024 slots, but a slot lasts 20 ns. With the TPC sampled at 2 MHz a tick is 25 slots, 26.6 with the held slots, the ring reaches back 1,023 / 25 = 40.9 ticks, and the fixed part of 80 slots in the table of section Latency and windows is 3.2 ticks. A Michel hit at most ``MATCH.tick_window`` ticks before its end point joins when

  (tick_window + 3 age steps + marker spacing) x 26.6 + 80 <= 1,023 slots,

that is, when tick_window + 3 age steps + marker spacing is at most 35.5 ticks. Keep tick_window + 4 age steps + marker spacing at or below 38 ticks, against 45 in the product, for an age step of at least 3 ticks, and one tick lower for each tick by which the step is shorter, to 37 ticks at a gap of 3 or 4 and 36 at a gap of 2 or less. The reset values exceed it: a tick window of 24 and a gap of 8 (four steps of 4 ticks) with a marker every 4 ticks need 44 ticks. At the default gap and marker spacing the host must program a tick window of at most 18. The registers and their reset values stay the product's. The testbench sends the same ticks in the same cycles at either clock, which at 10.0 ns is a 2.4 MHz detector, so its trace cannot show this rule.

Units of its own
^^^^^^^^^^^^^^^^

The speed grade reads its own copies of three units, in ``rtl/fast``, and the product's sources stay as they are. Each copy is the product's unit cycle for cycle, and keeps every register of it by name, width, kind, reset value and clock. ``make product-rtl-equiv`` compares the registers of both RTL references and proves the speed grade's synthesized netlist equal to the product's RTL, beside the usual proofs of its netlists against its own RTL.

============================ ==============================================================================================================
Unit                         Change
============================ ==============================================================================================================
``matcher``                  The lowest entry is resolved from the entries' candidate flags, their match without the broadcast valid, and the valid then enables the winner: lowest(valid and c) = valid and lowest(c). The grants and wins are kept as nets, so that the hit valid drives one gate an entry.
``matcher_entry``            Gives its candidate flag beside its match. The extent compares take the offset's difference to the lower and upper extent in one sum each from the registers, beside the offset's own, instead of comparing after the offset's clamp.
``reset_sync``               The scan bypass is one kit mux (``sky130_fd_sc_hd__mux2_1``), so that ``test_mode`` at 0 blocks the reset pin's path to the reset loads in func, and the pin's 6.0 ns budget does not reach the clock-gate enables.
============================ ==============================================================================================================

The extent compares are exact. With the offset within 256 ticks it lies in [-256, 255], so the offset minus the lower extent lies in [-511, 511] and the upper extent minus the offset in [-255, 767], both within a 14-bit difference, whose sign is then that of the compare. A larger offset is clamped to -256, below every lower extent but -256 and above no upper one, or to 256, above every upper extent under 256 and below no lower one.

Synthesis and layout
^^^^^^^^^^^^^^^^^^^^

Synthesis reads the speed grade's constraints and builds ``clk_core`` against 2.0 ns more setup uncertainty, as room for the wires that it does not see, so that the sums and compares are mapped for speed: the worst Bragg sum now ends in a carry network of about 2.1 ns behind its compressor, where the product's rippled through seven full adders. The speed grade has 56,774 synthesized cells against the product's 51,320. Its layout keeps the product's floorplan and differs in these settings: the flow holds ``scan_en`` at 0 in func as sign-off does and frees it only for the repair of slew and hold, setup repair keeps 0.15 ns in hand, the registers that the ECO script taps, the drivers of the read-data pins that it splits and the driver of the THRESH gate's enable get a drive of 4 before placement, the logic drivers among them kept by a dont_touch mark, the tree and global-route stages keep 3.4 ns of slack through that enable net, the spare grid has a pitch of 250 um, partial blockages hold the register port's and the read-data registers' 100 um windows to 45% up to legalization, the flow frees ``test_mode`` for the repair of slew, since the reset bypass muxes take it on their select, and the ECO drives any wire of its read-data gates that is longer than 200 um from a spare buffer. The clock tree is built as the product's; building the matcher entries' gates as leaves gained 0.7 ns on the root path but left those gates driving their registers alone, with 1.7 ns of slew. Run 13 records each trial and the path classes at every stage.

At 10.0 ns the base keeps +0.199 ns of setup at sign-off and 4.037 ns through the broadcast root in the flow, and the ECO +0.189 ns and 1.187 ns (run 18). The layout tool's power analysis reads 33.59 mW in the standard cells over the sustained workload's window, within the 38.4 mW of the product's energy per hit.

Protocol models
---------------

Two Murphi models check the register port handshake and the matcher's replay at the smallest size at which accesses and end points collide. You run them with ``make model``, which needs the checker from the Debian package ``rumur`` and runs outside CI. Each model finishes within five minutes on two threads. The same run also checks each model once more for every seeded fault in the table below, and expects it to fail.

Register port handshake
^^^^^^^^^^^^^^^^^^^^^^^

The model holds the host, ``u_cfg``, the handshake side of ``u_regs``, both reset pins and their release synchronizers. Edges of ``clk_cfg`` and ``clk_core`` interleave freely, so every frequency ratio is covered. Each two-flop synchronizer is two flops, so a change of level is a message that arrives two edges of the receiving clock after it was sent. The first flop of a reset synchronizer may resolve to the old value once. Each reset is held for at least four edges of each clock. The host issues writes and reads back to back, and drops ``cfg_req`` while it asserts ``rst_cfg_n``. The register file is one register in two halves, and each write stores a new value, so that a torn write shows as two different halves.

The model checks that:

- ``cfg_ack`` rises only while the host waits, once per request, and never from the third ``clk_cfg`` edge after ``rst_core_n`` is asserted,
- ``cfg_ack`` rises only once the access has taken effect, or once a core reset has lost that effect,
- an access is performed at most once between core resets and never after its acknowledge,
- the two halves of the register and of the read data are always equal,
- ``cfg_ack`` is low during ``rst_cfg_n``, and otherwise falls only after ``cfg_req``,
- the held request is loaded only while the core cannot sample it,
- neither side receives a request or done flag that its state does not expect,
- from every state the host can finish its access without another reset.

It leaves out the address decode, the other registers, all but two data bits, scan and ``test_mode``. The last check asks only that a path to completion exists from every state, not that every run completes.

Matcher replay
^^^^^^^^^^^^^^

The model runs the matcher cycle by cycle, with the live compare and then the replayed compare in every slot. The ring has 4 addresses instead of 1,024, a word is written into it 2 slots after issue, and the cooling epoch is 4 slots. There are 2 entries, each with its replay flag, creation ring address and home, and 2 homes. In each slot the chainer gives no hit, a hit without a home, a hit that joins an open segment, or a hit that opens a segment at the lowest free home. A segment can end at any slot boundary. Its end point can then fail the fit, or be allocated in either cycle of any slot, or be dropped while both entries are taken. An entry can expire at any time after its replay flag clears. Whether a hit lies in an entry's window is chosen anew at every compare.

The model checks that:

- each entry is compared with every live hit from the slot after its creation on, and with exactly the replayed words issued in the ring length up to and including its creation slot,
- each hit joins at most one entry,
- a hit in an entry's window that passed live at most one ring length before the entry's creation joins it, unless it joined another entry or belongs to the entry's own segment,
- no hit joins the entry of its own segment, and the own-home rule never refuses a foreign hit,
- no hit of an earlier segment at a home is in the ring while an entry of that home replays,
- a replayed word has been written.

It leaves out ticks, channels and windows (membership is free, which covers every geometry), cluster counts, charges and extents, expiry by tick, ``CTRL.flush``, the output FIFO and the chainer's ways and pipeline. Segments are told apart by a one-bit generation per home. That is exact while homes cool, because a home is then reused at most once within the span of one replay. Live compares need no own-home check, because a segment takes no hit after it has ended.

Results
^^^^^^^

======================== =========== ============= =================================
Model                    States      Time          Result
======================== =========== ============= =================================
Register port handshake  195,040     about 15 s    no error, six cover points reached
Matcher replay           7,880,715   about 2 min   no error, five cover points reached
======================== =========== ============= =================================

================================================================ ==============================================
Seeded fault                                                     Check that fails
================================================================ ==============================================
Either reset clears both sides of the handshake at once          no partial write
Host holds ``cfg_req`` through ``rst_cfg_n``                     access performed twice between core resets
Reset table that allows no acknowledge of a lost access          ``cfg_ack`` rose before the access took effect
``rst_cfg_n`` held for one ``clk_cfg`` edge                      access performed again after its acknowledge
``rst_cfg_n`` held for two ``clk_core`` edges                    held request reloaded while the core can sample it
Done flag never released                                         host completes without further resets
Released homes reused at once                                    no foreign hit of a replaying entry's home in the ring
Entry compared in its creation slot                              entry compared live in its creation slot
No joined bit                                                    hit joined two entries
No own-home refusal                                              own hit joined on replay
Replay armed by words written instead of slots issued            hit missed an entry created after it passed live
Ring write as late as the replay read                            replay read an unwritten word
================================================================ ==============================================

The models fixed these rules:

- A core reset asserted after an access has taken effect but before ``cfg_ack`` has risen is seen too late on the ``clk_cfg`` side. If the done flag has entered its synchronizer, ``cfg_ack`` still rises, at the first or second ``clk_cfg`` edge after the assertion, and the access is not repeated, so its effect is lost with the register file. Otherwise the access is served again after the reset. Either way ``cfg_ack`` rises once, and the register then holds its reset value or the written value.
- Each domain samples the other's synchronized reset, not its pin, and its own reset sets that synchronizer to "other domain in reset".
- A request starts only while the synchronized done flag is low, so the core never receives a request while its done flag is still set.
- The handshake needs a reset of at least two ``clk_cfg`` edges and three ``clk_core`` edges. The 400 ns minimum gives four and 33.
- An entry is compared with neither word of its creation slot. The word replayed in that slot was issued 1,024 slots earlier at the same ring address, so comparing it would clear the replay flag at once and the entry would miss every earlier hit. Allocating only in the replay cycle of a slot meets this rule.
- After a core reset, replay is armed when 1,024 slots have been issued, not when 1,024 words have been written. Writes lag issue, so arming on writes suppresses the replay of the first slots after reset, and an end point allocated before slot 1,024 loses those hits.
- Cooling alone keeps a home tag unique within one replay, so no generation number is stored.

The testbench covers the counterexamples in these runs (``+test=NAME``):

============================================= ================================= ==================================================
Counterexample                                Run                               Case
============================================= ================================= ==================================================
Core reset between the access and ``cfg_ack`` reset_core                        The reset sweep asserts ``rst_core_n`` at 51 offsets 25 ns apart, from before the request to after the acknowledge, over reads and writes. ``cfg_ack`` rises once and the register holds its reset value or the written value.
Reset inside a write's setup window           reset_cfg                         The same sweep with ``rst_cfg_n`` over a write that changes every bit of ``CHAIN``. The register then holds the old or the new value.
``cfg_ack`` dropped while ``cfg_req`` is high reset_core                        The offsets after the acknowledge assert ``rst_core_n`` while ``cfg_ack`` and ``cfg_req`` are high. ``cfg_ack`` stays high until ``cfg_req`` falls and the write is not repeated.
Short resets                                  reset_core, reset_cfg, reset_both Every reset lasts 400 ns, and the sweep moves it across the phases of both clocks, for each reset alone and both together.
Reused home                                   michel                            Case home_reuse. An eight-hit track without a Bragg rise fails its fit and frees its home shortly before a muon ends beside it. The track's hits lie in the muon's window and count in its record.
Entry compared in its creation slot           michel                            In every case of the run with an electron, its hits pass live before their end point is allocated and join on replay.
Replay armed by words written                 none yet                          The case needs Michel hits in the first eight slots after ``rst_core_n`` is released and their end point allocated before slot 1,024. Every run writes the configuration before it sends hits, so no run has hits that early.
Hit joins two entries                         michel                            Case overlap. Two end points with overlapping windows and a hit between them that joins the first live before the second is allocated. The hit counts in one cluster.
Own hits join their entry                     michel                            Case lone_muon. Lone stopping muons with ``THRESH.min_hits`` at 1. The records are stopping muons.
Host holds ``cfg_req`` through ``rst_cfg_n``  every run                         The testbench host drops ``cfg_req`` as soon as ``rst_cfg_n`` is asserted.
============================================= ================================= ==================================================
