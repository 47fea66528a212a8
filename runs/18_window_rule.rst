Run 18: the window rule of 45 ticks again, and every level laid out again
=========================================================================

The scrubber of run 16 closed a target that found no free port cycle only on a held slot, at most one slot in 17, read one head in each held slot, and let a waiting target give way to the full pick, but not a target that found a free port cycle. Its latency table counted nine held slots 17 apart after the staleness and nothing before it, so the specification lowered the window rule from 45 to 40 ticks (38 to 34 in the speed grade). Run 18 repairs the scrubber so that the rule is 45 and 38 ticks again, tests it at that limit, and lays out and signs off every level again. The work ran on this machine (15 cores, 47 GB).

The defect
----------

The case window_limit of the directed runs (``tests/directed/make_cases.py``) puts a stopping muon on channel 240 in way 1 beside a block of in-place hits in way 1 that takes every port cycle of head RAM 1, while 92 one-hit segments wait in way 1 beside the block. The muon goes stale with eight segments of nine hits in way 1 and 73 one-hit segments in way 0 on lower channels, and its first Michel hit lies 28 ticks before its end point, at a window sum of 28 + 16 + 1 = 45 ticks. Stream 0 carries its tick marker beside the block's words, about 21.8 words a tick, and its marker of tick 63 comes 20 slots late. On the RTL of c259e02 the muon's record keeps one cluster hit: from the first Michel hit to the end of tick 101 the ingress took 890 words in 927 slots, 17 of them held and 20 waiting for the marker, and the muon then waited behind the 73 way-0 heads, read one a slot on free port cycles, and behind the eight full segments, one a held slot (``missing record f8017a1000661e10``). The speed grade's window_limit_fast (25 words a tick, window sum 38) loses its hit the same way (871 words in 912 slots, 17 held, 24 waiting). Both were run on a copy of that RTL with the directed runs' simulator command.

The repair (ae1bc59, 2b5d0e5)
-----------------------------

- The full pick goes ahead of every other stale head, not only ahead of a waiting target.
- A target closed for a held slot leaves the target register at once, so the scrubber takes the next target in the same slot, closes it at the held slot's start and reads it in the held slot's second cycle: a held slot ends two heads. The slot two after a held slot carries no head write in its second cycle, since a held slot has no hit, so a third head is read there.
- The current target stays out of the picks from its take to its close. That makes the compares of the pick with the target redundant, and they were removed, since on the derivative the take behind the full pick's multiplexer put the path from the target to the early map's encoders 0.21 ns short at placement.

The latency table of the specification now counts the held slots up to the staleness, one in 17, and reads the worst case's nine end points within 52 slots, so that the eight fits ahead bound the wait. Its fixed part is 80 slots, and the rule of 45 ticks (38 in the speed grade) holds for an age step of 3 ticks or more, a ``CHAIN.gap`` of 5 or more. With a shorter step it is 43 or 44 ticks (36 or 37), which ``tb/pending`` lists as the row ``window_rule``.

Tests
-----

================================ ================================ ==================== ====================================
Run                              RTL of c259e02                   This RTL             Fault copies that fail it
================================ ================================ ==================== ====================================
window_limit                     first Michel hit lost            both hits, 16 held   ``no_full_pick``
window_limit_fast                first Michel hit lost            both hits, 18 held
window_limit_paced (20.8 words)  both hits                        both hits, 15 held
window_limit_paced_fast          both hits                        both hits, 16 held
window_limit_blocked             not run                          both hits            mutants 3 and 8
window_limit_blocked_fast        not run                          both hits
chainer scrub test, held phase   not run                          pass, 9 held slots   ``go_stuck``, ``no_full_pick``, ``hold_unspaced``
chainer hold test, second read   not run                          pass                 ``one_per_hold`` (13 of 13 held slots with one read)
dense_way1 at 28 ticks           not run                          pass                 ``full_request_319``
================================ ================================ ==================== ====================================

The held counts are those of the slot monitor over the whole run. In window_limit the new RTL takes 890 words in 926 slots from the first Michel hit to the end of tick 101, 16 held and 20 waiting. The product's window_limit keeps both hits up to a tick window of 31 (a sum of 48) and loses the first from 32, and the speed grade's up to 23 (a sum of 40), from copies of the case at larger windows. window_limit_blocked carries hits of in-place blocks in way 1 on both streams in every word of the blocks' ticks, so that the only free port cycles of head RAM 1 come from the case's own hits and the slots two after held slots; the muon is read 39 slots after its staleness, after three held slots, with 98 slots to spare. The ``one_per_hold`` copy, whose next target waits for the held slot's end, reads it 71 slots after its staleness, after five held slots, and keeps both hits up to a tick window of 32 in that case, so only the hold test's count of second reads catches it.

The locked workload trace
-------------------------

The full pick now goes ahead of heads of fewer hits that went stale at the same age step on lower channels, so 212 of the workload's 652 end points of eight or more hits reach the end queue 2 to 8 cycles earlier. 15 of the 48 records leave earlier, each with the same content, and the locked trace in ``tests/cases`` no longer matches. ``tb/pending`` lists the comparison and the sign-off items that need it, and the power-window and trace-match checks report it as OPEN. A monitor of the end queue's pushes, run beside the testbench on the RTL of c259e02 and on this RTL, gives each moved record:

======= ================== ============== ============== =========================================
Record  Content            Cycle before   Cycle now      Heads of fewer hits that it now passes
======= ================== ============== ============== =========================================
2       ba804c500a833016   6110           6108           1 (channel 66)
4       98814e1808030821   8868           8866           1 (channel 35)
5       a3814e2002e4071e   8880           8878           1 (channel 35)
7       748190000000001b   9556           9554           1 (channel 34)
11      f78246180363031e   11532          11530          1 (channel 34)
14      4002e80000000019   13278          13276          3 (channels 28, 54, 76)
17      5d033c0000000013   14222          14218          2 (channels 9, 168)
19      b783721803830424   14738          14736          1 (channel 77)
20      5583c60000000014   15724          15720          2 (channels 19, 80)
23      cf04402005640325   17034          17032          1 (channel 108)
24      2e0444000000001a   17126          17124          1 (channel 13)
25      9f04641804230319   17484          17482          1 (channel 59)
29      a884c02004c00713   18440          18436          2 (channels 64, 76)
38      e9067a2806e31321   23160          23158          1 (channel 115)
43      af87c81802a30824   26778          26776          1 (channel 11)
======= ================== ============== ============== =========================================

Each record's end point reaches the queue two cycles earlier for each head that it now passes, and its record leaves as many cycles earlier, except record 14, whose end point is pushed 6 cycles earlier and whose record leaves 2 cycles earlier; the cause of that difference was not traced. The locked trace is to be renewed from this RTL.

Layouts
-------

The product's and the speed grade's layouts of the new RTL kept their floorplans and settings; the derivative's did not.

The derivative at run 17's floorplan (trials 18.1 to 18.9 of ``runs/runs.csv``) failed global routing every time, with 33,110 to 48,045 tracks of overflow against 4,160 in run 17. With the compares of the pick with the target still in the take, placement missed setup by 0.208 ns from ``u_chainer.u_scrubber.target[6]`` through the take to the early map's encoders, which is why they were removed (2b5d0e5). Without them the first placement, before any timing, came out 13.5% longer than run 17's (2.84 against 2.51 mm of wire) and turned the band round: the register port's logic sat at x = 1,493 to 1,513 um, 1.4 mm east of its west pins, and the Bragg check at x = 1,665 um, 1.3 mm from its charge RAMs, while the chainer moved between the head RAMs, and its nets to the other units crossed the 155 um above the head RAMs and the corridor below them. A lower density (0.43), density caps of 20% and 30% over the corridor, above the RAMs and over their gap, and a first placement with its pins or without routability spreading all kept that arrangement and overflowed. Moving the head RAMs changed it: with four channels between them (trial 18.10) global routing passed with 17,312 tracks of overflow but the register port stayed east, and with the RAMs on the band floor three channels apart (trial 18.11, 7ad1145) the placement is as in run 17 (register port at x = 24 um, Bragg check at x = 432 um) and global routing left 7,204 tracks of overflow to detailed routing, which closed with no violation. The trial's sign-off timing and antenna checks alone read +0.409 ns on the base and +0.329 ns on its ECO.

The speed grade's first layout of the new RTL failed two sign-off items that the flow does not see. The select of the core reset's bypass mux, ``u_rst_core.u_bypass/S``, which ``test_mode`` drives, reached 1.016 ns of slew against 0.75 ns, since the flow holds ``test_mode`` by case analysis and so never repaired the net (26c1231 frees it around the repair of slew, for the speed grade only). Its ECO then left 0.78 to 0.81 ns on eight pins of the read-data patch of bits 0 and 1, whose read island stood 250 to 330 um from their registers and driver (cbcee96 drives such wires from spare buffers beyond 200 um, for the speed grade only). The trial ECO then passed sign-off's timing, electrical and antenna checks at +0.189 ns. The first sign-off run of that layout also lost its routing check's process to the machine's memory (``openroad exited with -9``), while two sign-off runs, a layout and a CI run shared the machine.

The base DEFs of the product and the derivative written with the scripts of cbcee96 equal those written before by checksum (product ``2f1354492877acf2``, derivative ``f4b301da9ce0e39d``), since the new settings are off for them.

Sign-off
--------

Each family was signed off by ``make signoff SIGNOFF_ARGS=--record`` with one family on a fresh clone with an empty build folder, since the derivative's and the speed grade's layouts were not ready when the product's run began.

- Product, from a clone of a8cabca. The run signed off the base and ran its equivalence proof, own checks and flow power. A speed-grade family started beside it on the layout that the later commits replace was stopped by hand, and ``scripts/families.sh`` then ended the product's family too, before its spare report. The remaining steps ran by their make targets in the same clone (``spare-report``, ``eco-equiv``, ``eco-signoff SIGNOFF_ARGS=--record``, ``eco-record``, ``eco-own-checks``, ``diode-test``, ``diode-test-skip``), and every one passed.
- Derivative, from a clone of a28ece8 (``make signoff FAMILIES=compact``). Before its ECO steps the clone's ECO script was brought to cbcee96's, so the ECO was laid out again with it; its DEF equals the trial's by checksum (``287a2533cf498824``). The command exited with status 0 after 86 minutes, with every family step passed.
- Speed grade, from a clone of cbcee96 (``make signoff FAMILIES=fast``). The command exited with status 0 after 106 minutes, with every family step passed.

Three sign-off runs shared the machine for part of the time, with at most 41.9 GB of its 47 GB in use (sampled every 10 s from the start of the speed grade's run); an earlier first run of the speed grade lost a routing-check process to the memory limit while a CI run and a layout also ran.

.. code-block:: text

   level                    verdict        passed  setup     hold      shift     port skew  clock skew
   godwit_trg               SIGNOFF OPEN   22      +1.042    +0.094    +13.320   0.216      0.490
   godwit_trg_eco           SIGNOFF OPEN   23      +0.969    +0.094    +13.304   0.219      0.505
   godwit_trg_compact       SIGNOFF OPEN   22      +0.409    +0.092    +12.328   0.356      0.526
   godwit_trg_compact_eco   SIGNOFF OPEN   23      +0.329    +0.094    +12.307   0.369      0.541
   godwit_trg_fast          SIGNOFF OPEN   22      +0.199    +0.089    +11.388   0.351      0.370
   godwit_trg_fast_eco      SIGNOFF OPEN   23      +0.189    +0.092    +11.377   0.349      0.365

Times in ns. The open items of every level are bench, coverage, mutants, gatesim, power, ir and goals, each under a row of ``tb/pending`` for the workload's trace comparison; no check failed. The layout tool's power analysis of the bases read 29.49, 29.07 and 33.59 mW in the standard cells over the workload's window (22.47, 21.81 and 25.39 mW on the quiet test). The spare reports: product 1,156 spares of 70,444 logic cells (1.64%), windows 30.0%, 21.7% and 40.6%; derivative 1,117 of 72,296 (1.54%), 38.4%, 39.7% and 47.6%; speed grade 1,006 of 72,328 (1.39%), 22.2%, 57.6% and 59.5% (matcher input, register port, read-data registers). The ECOs reconnect 127, 139 and 103 spares and route 225, 235 and 183 nets again.

What was not done: sign-off measured no power, IR drop, coverage or mutants on these layouts, and the release bars were not run. The speed grade's spares are 1.39% of its logic cells, below the 1.45% of run 17.
