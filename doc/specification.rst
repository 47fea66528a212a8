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

Ages saturate at 3, and a head of age 3 is stale. The head that the slot's own hit updates or opens has age 0 afterwards. After every slot the base lies less than one step behind the live tick, so a head becomes stale more than two steps, and at most three steps, after its last hit, which is between one and one and a half gaps. A stale head could not be extended anyway, because its tick difference is already beyond the gap.

After a core reset the live tick and the base are 0 until the first word is merged. Because the base follows the live tick while no segment is open, the first ticks may have any value.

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

After a core reset, replayed words are empty until 1,024 slots have been issued, because the SRAM contents are not reset. The word replayed in slot n is then the one issued in slot n - 1,024, for every n from 1,024 on.

Matcher
-------

The matcher holds ``NUM_ENTRIES`` end points in flops. ``NUM_ENTRIES`` is 24. The first synthesis gave 50,324 cells with 32 entries, against the plan's 37,000, so the parameter was set to the smallest value that the architecture allows. Each entry holds its end point (global channel and tick), its home, the ring address of its creation slot, a replay flag, the cluster hit count, the cluster charge, the smallest and largest channel and tick of the cluster and end point, and the fit scale.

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

Each counterexample is a case of the testbench:

============================================================= ============== ==================================================
Counterexample                                                Run            Case
============================================================= ============== ==================================================
Core reset between the access and ``cfg_ack``                 reset_core     Assert ``rst_core_n`` in each ``clk_cfg`` cycle from the core's write to the rise of ``cfg_ack``. ``cfg_ack`` rises once and the register holds its reset value or the written value.
Reset inside a write's setup window                           reset_cfg      Assert ``rst_cfg_n`` in each ``clk_core`` cycle around the write of a value that changes every bit. The register then holds the old or the new value.
``cfg_ack`` dropped while ``cfg_req`` is high                 reset_core     Assert ``rst_core_n`` while ``cfg_ack`` and ``cfg_req`` are high. ``cfg_ack`` stays high until ``cfg_req`` falls and the write is not repeated.
Short resets                                                  reset_both     Every reset case at exactly 400 ns, at random phases of both clocks.
Reused home                                                   michel         A Michel electron whose segment of eight or more hits fails its fit before the muon's last segment opens and takes the freed home. The record counts the electron's hits.
Entry compared in its creation slot                           edges          End points allocated in consecutive cycles, with Michel hits issued from 1,023 slots before to the slot of the allocation. Every hit joins.
Replay armed by words written                                 reset_core     Michel hits in the first slots after ``rst_core_n`` is released, and their end point allocated before slot 1,024. The hits join.
Hit joins two entries                                         overlap        Two end points with overlapping windows and a hit between them that passes live before the second is allocated. The hit counts in one cluster.
Own hits join their entry                                     michel         A lone stopping muon with ``THRESH.min_hits`` at 3 and at 1. The record is a stopping muon.
Host holds ``cfg_req`` through ``rst_cfg_n``                  every run      The testbench host drops ``cfg_req`` whenever it asserts ``rst_cfg_n``, and checks that it does.
============================================================= ============== ==================================================
