Own checks on the routed layout
===============================

The sign-off command does not trace scan chains, does not run the design in
four states, and reports the clock skew at the port registers only as one
figure. The project's own checks cover these, and the utilization and trace
targets besides. You run them all on the current build with ``make
own-checks``, and each bad-input case with ``make own-checks-faults``. Every
check ends with ``CHECK NAME PASS`` or ``CHECK NAME FAIL reason`` and exits
non-zero on a failure. A missing input, a time-out, a crash or a line that the
check cannot read counts as a failure.

The run below used the layout that the flow built from the RTL with the new
ageing rule: 55,083 cells and 8,245 scan flops, in seven ``clk_core`` chains
of 1,166 or 1,167 flops and one ``clk_cfg`` chain of 79. Synthesis, floorplan,
chain record, routed netlist, DEF and SPEF all came from that one run of the
flow. The RTL runs used the same RTL.

Results
-------

======================= ====== ====== ==========================================================
Check                   Result Time   Figures
======================= ====== ====== ==========================================================
``scan-shift``          pass   3 s    8 chains shifted, 0 mismatches in 8,757 compared bits
``xcheck-rtl``          pass   1 s    17,827 ``clk_core`` and 2,138 ``clk_cfg`` samples, none unknown
``xcheck-netlist``      fail   4 s    2,907 unknown samples, all on ``scan_out``
``port-skew``           pass   82 s   worst port register 137 ps from the mean (ss, ``clk_core``)
``utilization``         pass   2 s    44.98% at the floorplan, 48.25% final
``trace-match-rtl``     pass   1 s    48 records equal, cycle for cycle
``trace-match-netlist`` pass   6 s    48 records equal, cycle for cycle
======================= ====== ====== ==========================================================

The whole of ``make own-checks`` took 99 s. Every simulation ran on the
kit's functional cell models at zero delay, with the SRAM models of
``tests/models``. The netlist copies leave out the 300,068 fill, decap and
tap cells, which hold no logic. The scan shift and the trace ran in under
5 s on the routed netlist, so every simulation check runs on it as well as on
the RTL.

The port registers are the 411 ``clk_core`` and 73 ``clk_cfg`` registers at
the ends of paths from and to the ``hit*``, ``cand_*`` and ``cfg_*`` ports.
Their arrival is compared with the mean arrival over every flop of the same
clock, the reference of the port budgets, and the SRAM clock pins are left
out of that mean. The design has macros, so a register may lie 3% of the
period or 500 ps from the mean, whichever is larger.

=============== ========== ================= ===================
Corner          Clock      Insertion (ns)    Skew to mean (ps)
=============== ========== ================= ===================
ss_100C_1v60    clk_core   3.360 to 3.621    -124 to +137
ss_100C_1v60    clk_cfg    1.032 to 1.052    -10 to +10
ff_n40C_1v95    clk_core   1.359 to 1.428    -43 to +26
ff_n40C_1v95    clk_cfg    0.408 to 0.419    -6 to +4
tt_025C_1v80    clk_core   1.956 to 2.078    -67 to +56
tt_025C_1v80    clk_cfg    0.591 to 0.605    -8 to +6
=============== ========== ================= ===================

Unknown scan outputs
--------------------

On the routed netlist the stream and register port outputs stayed known in
every sample after both resets, but six of the eight scan outputs did not::

    xcheck: scan_out[0] unknown in 663 samples, the last at 7956.0 ns
    xcheck: scan_out[1] unknown in 829 samples, the last at 9948.0 ns
    xcheck: scan_out[4] unknown in 603 samples, the last at 7236.0 ns
    xcheck: scan_out[6] unknown in 700 samples, the last at 8400.0 ns
    CHECK xcheck-netlist FAIL 2907 unknown samples, first scan_out[0] at 12.0 ns

In the RTL the scan outputs are tied low. After stitching, each drives the
last flop of its chain, and most chains end on a data flop without a reset
(``u_chainer.head_age[420][0]`` for chain 0). That flop stays unknown after
reset until traffic loads it. Chain 2 ends on ``u_regs.done_level``, which
has a reset, and its output stayed known. Gating each scan output with
``scan_en``, or ending every chain on a flop with a reset, would keep the
outputs known in operation. The check stays failed until one of these is
done.

Bad inputs
----------

Each check was run once on a bad input, and ``make own-checks-faults``
passed in 35 s. A fault case passes only if its check fails for the reason
that the case expects.

========================== ============================================================== ====== ======
Case                       Bad input                                                      Check  Time
========================== ============================================================== ====== ======
``scan-shift-cut``         netlist copy with the scan input of the middle flop of         failed 2 s
                           chain 3 tied low
``xcheck-forced``          bench forces ``cand_valid`` unknown for one cycle              failed 1 s
``port-skew-shifted``      clock pin of one port register moved onto the clock port's     failed 28 s
                           net, at tt_025C_1v80
``utilization-small-core`` floorplan rows in the top 10% of the core left out             failed 3 s
``trace-match-moved``      the run's own records with record 10 one cycle late            failed 1 s
========================== ============================================================== ====== ======

The lines that each case printed::

    scan-shift-cut: failed as expected: chain 3 (614 mismatches from bit 3)
    xcheck-forced: failed as expected: 1 unknown samples, first cand_valid at 6960.0 ns
    port-skew-shifted: failed as expected: tt_025C_1v80: u_ingress.u_skid0.count[0]$_DFF_PP0_/CLK
        lies -1943 ps from the mean arrival of clk_core, outside 500 ps
    utilization-small-core: failed as expected: starting utilization 50.01%, target 45% within 0.5 points
    trace-match-moved: failed as expected: record 10: expected 9a021e2004e40623 at cycle 11111,
        got 9a021e2004e40623 at cycle 11110

Earlier runs
------------

An earlier layout had been synthesized before the RTL changed. On it the
RTL trace differed from the committed trace from record 0 on (the first
record at cycle 5478 for 5434), and the testbench gave the same records
under Verilator, so the difference came from the RTL. The trace has since
been written again from the new RTL. The same earlier run showed two traps
that the checks now catch. A layout rebuilt while a check reads it mixes the
chain record of one run with the netlist of another, so the scan check traces
every chain in the netlist and fails when the record disagrees. A synthesis
newer than the floorplan fails the utilization check, because the two no
longer describe one layout.

Not checked
-----------

- Port skew is measured in functional mode only. It uses the flow's one
  extraction at every corner, so the fast and slow corners carry nominal
  wires, and the SRAM clock pins rest on their typical views.
- The scan shift runs at zero delay and does not time the shift. Shift
  timing is part of sign-off's shift mode.
- The four-state run uses one test case (``burst_tracks``), one seed and
  reset lengths of 400 ns. It samples on falling clock edges, where every
  control output, coming from a register, holds the value that the next
  rising edge takes.

Release 1.2
-----------

Release 1.2 adds checks of its own, each seen to fail on a bad input once.
The fault cases below ran on the base layout of commit 60074f9 in the
working build, the same RTL and flow as run 09's clean clone.

============================ ==========================================================================
Check                        Bad input and its failure
============================ ==========================================================================
``utilization-small-core``   A floorplan DEF with a tenth of the rows dropped: ``floorplan core 2884.200
                             x 1729.920 um, frozen at 2884.200 x 1923.040 um``
``power-window-shifted``     The window monitor's edges moved by one cycle: ``from_ns is 37218, the run
                             gives 37230``, and three more of both configurations
``diode-test-skip``          The spare-diode test with the ECO script's diode step skipped fails on the
                             planted net's violation (run 09 record)
``flow-power``               A dump scope that the dump does not hold (``godwit_trg_tb/nodut``): the
                             layout tool stops with ``STA-0800 ... the file has no scope``, and the
                             script also fails where a pin of the layout gets no activity
``run_bench.py``             With ``--bench-lines``, a run of an unknown test: ``CHECK bench-lines-fault
                             FAIL the testbench printed BENCH FAIL``
``power_parts.py``           A sign-off folder without ``report.json``: ``power parts: FAIL, no file
                             .../report.json``
============================ ==========================================================================

The fault cases of the earlier checks failed as before, with these lines::

    scan-shift-cut: failed as expected: chain 3 (616 mismatches from bit 3)
    xcheck-forced: failed as expected: 1 unknown samples, first cand_valid at 6960.0 ns
    port-skew-shifted: failed as expected: tt_025C_1v80: u_ingress.u_skid0.count[0]$_DFF_PP0_/CLK
        lies -2288 ps from the mean arrival of clk_core, outside 500 ps
    trace-match-moved: failed as expected: record 10: expected 9a021e2004e40623 at cycle 11111,
        got 9a021e2004e40623 at cycle 11110

The clock-gate section of the clock-tree report fails where a gate drives
no sink; no layout has given it that input, so that failure has not been
seen. The power-by-part table's check that the parts add up to sign-off's
totals has not been seen to fail either.

Directed test of the surviving mutants
--------------------------------------

Sign-off's mutant run of release 1.2 left mutants 3, 8, 93 and 101
uncaught by the locked testbench. The directed test catches all four
without changing ``tb/``, ``tests/cases`` or ``tests/models``. You run it
on the RTL with ``make directed-rtl``, on one mutant with ``make
directed-mutant-N`` and on all four with ``make directed-mutants``. Both
run in ``make ci``.

The test runs the unchanged testbench with a second top,
``tests/directed/gates_open.sv``, which holds open the clock gates of the
32 age words, the 32 home words and the replayed word. Every register
behind these gates holds through its own load multiplexer, so the records
must not change. A wrong update that a gate hides until its word opens for
another reason then acts in every cycle. Two runs make up the test. The
``scrub`` test brings its own cases, ``scrub`` and ``homes``, and the
``homes`` case takes all 512 homes. The directed case ``way1_ages``, which
``tests/directed/make_cases.py`` writes with the reference model, puts a
muon with its Michel electron into way 1 of channel 171 and another into
way 1 of channel 40. Head 171.1 is position 343 of the age map.

The testbench reads its cases from ``tests/cases`` under its working folder
and names them after the test. ``scripts/directed_test.py`` therefore runs
each test in a folder of its own under ``build/checks``, whose
``tests/cases`` holds the case, and the directed case takes the place of
the ``stalls`` test's one case. A run fails on ``BENCH FAIL``, on a failed
assertion of the design, on a simulator error, on a time-out, and when the
gates were not held open. A missing case file or simulator fails the
check too.

Each mutant copy comes from ``scripts/make_mutant.py``, which changes one
line of a copy of the RTL in ``build/mutants``. Each copy changes the one
register or gate that sign-off's mutated netlist changes.

======= ============================== ================================================================
Mutant  Line changed                   Change in the copy
======= ============================== ================================================================
3       ``home_allocator.sv:68``       The state of home 160 is not reset
8       ``delay_line.sv:229``          ``rep_tick[10]`` loads 1 where the register would hold
                                       (the hold input of its multiplexer)
93      ``chainer.sv:680``             The age update of head 343 has ``age_apply`` inverted
101     ``home_allocator.sv:39``       ``taken[386]`` ignores ``take_high[12]``
======= ============================== ================================================================

Results
^^^^^^^

============================ ====== ====== ====================================================================
Target                       Result Time   First error of the failing runs
============================ ====== ====== ====================================================================
``directed-rtl``             pass   3 s    none, both runs passed
``directed-mutant-3``        caught        ``scrub`` did not finish (STATUS X), with 310 failed assertions
                                           that a taken home is free
``directed-mutant-8``        caught        ``scrub`` and ``way1_ages`` missed Michel records, among them
                                           michel ch 171 tick 80 hits 5
``directed-mutant-93``       caught        ``way1_ages`` missed the record michel ch 171 tick 80 hits 5
``directed-mutant-101``      caught        ``homes`` did not finish and missed the record michel ch 0
                                           tick 90 hits 14
``directed-mutants``         pass   22 s   all four failed as expected
============================ ====== ====== ====================================================================

Without the second top, the same copies ran the locked testbench's
``scrub``, ``michel``, ``burst``, ``wrap``, ``quiet`` and ``stalls`` tests.
The copies of mutants 8, 93 and 101 passed all six, as in sign-off's run.
The copy of mutant 3 failed ``scrub`` and ``burst``, because the simulator
starts every register unknown and the state of home 160 is never reset.
The registers, reset and workload tests were not run on the copies.

Holding ``scan_en`` at 1 instead opens every gate. From the start of the
run, every test then failed on the RTL with unknown stream controls after
reset, and from 2,000 ns on, every test failed on the configuration
read-back (``register 2 reads 00000000``). The register file's registers
load on every edge of their gated clock, so their gates cannot be held
open. Forcing the ``test_enable`` pins of the chosen gates failed like
``scan_en`` from the start, probably because the pin and ``scan_en`` are
one net in the simulation, so the test forces the gates' enable pins.

Not checked
^^^^^^^^^^^

- Mutant 3 is caught only because the simulator starts registers
  unknown. A run that started every register at 0 would not see it, since
  0 is the reset value ``FREE``.
- Mutants 8, 93 and 101 are caught only with the gates held open.
  ``way1_ages`` passes on the copy of mutant 93 with the gates as they are.
- The test runs on the RTL only. In the netlist ``scan_en`` also switches
  the scan flops, and the gates are cells whose enable pins the test does
  not reach.

Chainer hold test
-----------------

No locked case raises ``hold_request``, so the scrubber's hold path is
tested on ``chainer`` alone. In ``tests/chainer/chainer_hold_tb.sv`` the
testbench takes the place of the ingress and the Bragg check. It issues
one word a slot, makes the slot after any cycle with ``hold_request`` a
tick-only word with the last live tick, pops every end entry at once and
never releases a home, since the test takes 71 of the 512. You run it with
``make chainer-hold`` and its fault case with ``make chainer-hold-never``.
Both run in ``make ci``.

The test sets a gap of 8, a low cut of 4 and a high cut of 40. It opens 40
one-hit segments in way 0 on the even channels 10 to 88, and a dense block
of 11 segments on channels 100 to 110, all at tick 100. The block's even
channels open with the high-charge bit and its odd channels with a charge
below the low cut, so no opening hit joins a neighbour. For 45 rounds the
block then takes one hit a slot, one tick a round, in the channel order
100, 102 to 110, 101, 103 to 109, and every hit joins in place in way 0.
Hits two slots apart are then at least two channels apart, so the head
write of the second cycle never covers the c-1, c or c+1 that the later
hit reads, and nine hits of each round take all four port cycles of way 0.
Between rounds 15 and 34 a second batch of 20 one-hit segments opens on
channels 130 to 187. Tick-only words then advance the tick until every
head is stale.

A run fails if any of these occurs:

- ``hold_request`` is never raised, or is unknown.
- A segment ends twice or never, ends on a channel where none was opened,
  or ends with another last tick, pointer, full bit or home than its own.
- A segment ends less than two age steps after its last hit, or a segment
  of the dense block ends before its last hit has been issued.
- A hit is tagged with no home or with a home other than its segment's,
  or a tick-only slot is tagged with a home.
- A head that the scrubber closes (``u_scrubber.close``) is not read on
  ``read_port0`` or ``read_port1`` within two cycles, that is by the first
  cycle of the slot after its close. A concurrent assertion of the
  testbench checks this.
- The end queue holds an entry or a segment is open at the end, a
  design assertion fails, or the simulator exits non-zero.

The fault case writes a copy of the RTL to ``build/mutants/never_hold``
with ``scripts/make_mutant.py --mutant never_hold``, in which line 194 of
``chainer_scrubber.sv`` loads ``hold_request`` with 0. It passes only if
the test fails with segments never ended, closed heads read late and no
held slot.

Results
^^^^^^^

======================== ====== ====== ==============================================================
Target                   Result Time   Figures
======================== ====== ====== ==============================================================
``chainer-hold``         pass   1 s    857 slots, 36 held slots, 71 closes, all 71 segments ended once
``chainer-hold-never``   pass   1 s    failed as expected: 35 of 71 segments never ended, 41 closed
                                       heads read late, 0 held slots
======================== ====== ====== ==============================================================

On the copy the scrubber's own assertion that a slot found free in its
first cycle has a port for the target fails as well, 151 times.

Not checked
^^^^^^^^^^^

- Every stale head lies in way 0, so a hold for a head of way 1 is not
  exercised.
- The end queue is never full, because every entry is popped at once, and
  ``cfg_flush`` stays 0.
- The test runs on the RTL only.

Chainer scrub test
------------------

Sign-off's mutant run on the repaired RTL, with the workload trace renewed
in a scratch copy, left mutants 8, 24, 97, 103 and 115 uncaught by the
locked testbench. Four of them change the scrubber or the early map in
ways that the locked cases never show, and ``tests/chainer/chainer_scrub_tb.sv``
is written to show them. It drives ``chainer`` alone, like the chainer hold
test, and honours ``hold_request`` in the same way. You run it with ``make
chainer-scrub``, and its fault cases with the targets in the table below.
All of them run in ``make ci``.

The testbench keeps a model of every segment by its home. No home is
released, so each home names one segment for the whole run. The model
takes each hit's home tag and ages the open segments by the specification's
age table, decided from the tick of the tagged slot. The tag arrives at the
same edge at which the chainer applies that slot's age step, so the model
knows at which step each head became stale. An end entry popped in a slot
was picked from the map of three slots before at the latest, and the
checks allow one slot more.

========== =================================================================== ===================================
Phase      Stimulus                                                            Check that it is written for
========== =================================================================== ===================================
flush      ``cfg_flush`` set, 16 one-hit segments, then 75 hits that join      No segment ends twice, and no hit
           three heads in turn on channels 200, 204 and 208                    joins a segment after its end
order      40 one-hit segments on channels 130 to 208, and one on channel 10   A head stale at an earlier step is
           an age step later, after which the tick stands still for 70 slots   ended before one stale later
ports      40 one-hit segments made stale at once, then pairs on channels      No slot is held after a hit with
           100 to 113 and 48 hits that join the odd channels in place          nothing to read on c+1
ageing     H1 at age 1 and H0 at age 0 when the tick jumps by 10 ticks, two    Each head ends after its step in
           and a half steps, and then by 1 tick every 20 or 30 slots           the model, and not long after
========== =================================================================== ===================================

A run fails if any of these occurs:

- A home ends twice, a hit joins a home that has ended, or a home ends
  that no hit opened.
- An end entry's channel, tick, pointer or full bit is not that of the
  segment's last hit.
- A head ends while a head that was stale at an earlier step still waits,
  and no later step can have reached the pick. A head of the same step on
  a lower channel must also end first.
- A slot is held after a tick-only word, or after a hit on channel c where
  no hit has ever been issued on c+1.
- A head ends before the model's step that makes it stale has reached the
  pick, or is not ended within two slots for each head that waits with it
  and twelve slots more.
- A hit is chained nowhere or a tick-only slot carries a home, a segment
  never ends, the simulator exits non-zero or the plan is not issued.

The checks of staleness and order are skipped for eight slots after
``cfg_flush`` was last set, because the flush makes every open head stale.
On the RTL, a one-off run with a probe of the scrubber's registers, which
is not kept, counted 72 picks dropped in the flush phase, 36 each of the
heads on channels 200 and 204. In the order phase the head on channel 10
ended after all 40 heads of the batch above it.

Mutant copies
^^^^^^^^^^^^^

``scripts/make_mutant.py`` names the survivors, because the numbers of
this draw clash with those of the release 1.2 draw. Mutant 103 holds a
register's output at 1, so its copy changes both lines that read it.

======= ===================== =============================== ==============================================
Mutant  Name                  Line changed                    Change in the copy
======= ===================== =============================== ==============================================
8       ``close_stuck``       ``chainer_scrubber.sv:199``     ``if (closing)`` reads ``if (1'b1)``, so a
                                                              dropped target is marked closed, read and ended
24      ``early_cleared``     ``chainer.sv:703``              Every early bit of a word is cleared when its
                                                              gate opens, so heads end lowest first
97      ``upper_read_forced`` ``chainer.sv:222``              The c+1 read of the second cycle is issued in
                                                              every slot
103     ``go_stuck``          ``chainer_scrubber.sv:50, 210`` ``t_go`` is read as 1, so a target is dropped
                                                              without its held read
none    ``two_steps_lost``    ``chainer.sv:603``              ``age_by_two`` loads 0, so a jump of two steps
                                                              ages no head
======= ===================== =============================== ==============================================

The last copy is a fault case of the ageing phase, which no survivor
reaches. Mutant 103 already fails the chainer hold test, whose held slots
are what it breaks. The scrub test holds no slot on the RTL and passes on
that copy, so mutant 103 is registered with the hold test.

Results
^^^^^^^

================================ ====== ====== ============================================================
Target                           Result Time   Figures
================================ ====== ====== ============================================================
``chainer-scrub``                pass   1 s    514 slots, 9 age steps, 110 segments ended once, 0 held slots
``chainer-scrub-close-stuck``    pass   1 s    failed as expected: 37 segments ended twice, 22 hits joined
                                               an ended segment
``chainer-scrub-early-cleared``  pass   1 s    failed as expected: 1 ends out of staleness order
``chainer-scrub-upper-read``     pass   1 s    failed as expected: 35 holds without a c+1 read
``chainer-scrub-two-steps-lost`` pass   1 s    failed as expected: 2 segments stale too long
``chainer-hold-go-stuck``        pass   1 s    failed as expected: 20 of 71 segments never ended, 20 closed
                                               heads read late
================================ ====== ====== ============================================================

The first error of each failing copy::

    close_stuck:       home 0 on channel 10 ended 2 times
    early_cleared:     home 59 on channel 10, stale at step 4, ended before home 23 on channel 138, stale at step 3
    upper_read_forced: slot 325 held, its hit on channel 101 had no head to read on c+1
    two_steps_lost:    home 108 on channel 50, stale at step 8, not ended by slot 434
    go_stuck:          head of channel 48, way 0, closed by the scrubber, was not read by the first cycle of the next slot

Each fault case passes only if the test fails with its own count above
zero. A run that crashes or stops before its ``RESULT`` line fails the
case. With the testbench file missing, ``chainer-scrub-close-stuck``
failed with ``got: exit status 1``.

On the copy of mutant 8, the chainer hold test's own checks pass, and only
the scrubber's assertion at ``chainer_scrubber.sv:180`` fails. The copies
of mutants 24 and 97 pass the chainer hold test.

Mutant 115
^^^^^^^^^^

Mutant 115 inverts the hold path of ``age_by_two`` at ``chainer.sv:601``,
the line ``end else if (!slot_start & l_valid) begin``. It is the mutant
that run 06 numbers 112 and the release 1.2 draw numbers 117, and it is
equivalent, so no test is added for it. The register is loaded in every
second cycle of a slot once ``l_valid`` is set, and it is read only through
``age_apply`` and under it, in first cycles. The mutant holds the
complement only in second cycles. ``make formal-age-by-two`` still passes
on the current RTL (``successful proof by k-induction``), since its copy
of the registers still matches ``ingress.sv`` and ``chainer.sv``, and a copy of
the RTL with the inverted hold path passed the scrub test, ageing phase
included. A copy that inverts the loaded value instead fails the locked
testbench's ``michel`` test and the scrub test, so that reading is not the
surviving mutant.

Not checked
^^^^^^^^^^^

- Every head lies in way 0 and no hit moves a head, so way 1 and moved
  heads are not exercised, and the order within a step is checked by
  channel only.
- An update reaches a picked head only under ``cfg_flush``. A word older
  than the live tick that joins a stale head is not issued.
- The end queue is never full, because every entry is popped at once.
- The order check holds only while no later age step can have reached
  the pick, so a backlog that spans two steps is checked in part.
- The lateness bound is loose by some slots. The ageing phase holds the
  tick for 20 to 30 slots after each change, so a step that comes one
  tick late is still seen.
- The test runs on the RTL only.
