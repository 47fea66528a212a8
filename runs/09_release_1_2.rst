Run 09, power recovery, release 1.2
===================================

Run 09 rebuilt both revisions of release 1.2 from a fresh clone of commit
0b6469a beside the lock folder, with an empty build folder, and signed both
off with ``make signoff SIGNOFF_ARGS=--record``. The base revision passed,
and its release bars passed in the same clone. The ECO revision failed one
check, the slew at a repeater stop, which stands open. Before the clean
run, the working copy went through the base layouts below, each built by
``make final`` and the ECO script, and judged by the flow's reports and
``signoff run --only power`` over the power window.

What changed since run 08
-------------------------

- 166 clock gates in all, 157 of them new, each a ``clock_gate`` wrapper
  with ``scan_en`` on its test enable and open while its domain is in
  reset: the chainer's open, age and home maps by words of 32 flops, the
  matcher entries' end point and cluster fields, the chainer's slot,
  update and charge stages, the end queue, the delay line's pending words,
  tags and replayed word, and the matcher's pending allocation. 6,712 of
  the 8,245 flops are gated. Every gated register keeps its load condition
  in the RTL. The specification's clock-gate table gives each group with
  its register count and enable.
- The arrays under per-word gates are packed vectors, so that no memory
  with several write clocks is left in the RTL.
- The outline is frozen at the release 1.0 core, and the floorplan and
  utilization checks hold it there.
- The clock-tree and global-route stages repair the paths through the
  broadcast root (``u_matcher.hit_valid``) to 3.6 ns at ss_100C_1v60.
- Sign-off takes power over the workload's streaming part, from 37,218 ns
  to 336,642 ns (24,952 cycles of the 30,611), as ``from_ns`` and
  ``to_ns`` of the ``[power]`` section of both configurations.
- ``make signoff`` also runs ``make release-equiv`` (the final base
  netlist against the release 1.1 RTL, gates read as enables), the
  layout tool's power analysis of the quiet test and the workload
  (``make flow-power``), and the spare-diode test with its fault case.
- The tree builder's skew bound rose from 0.25 ns to 0.40 ns (below).
- The clock-tree report lists every clock gate with its level, arrival
  and sinks.

Bases judged
------------

Every base was built by ``make final``, and the ECO script ran on each
but the first as a trial. Slacks are the flow's at ss_100C_1v60, the power is sign-off's
``power_mw`` less ``macro_power_mw`` over the window.

.. list-table::
   :header-rows: 1

   * - Base
     - Root slack
     - Base setup
     - Trial ECO setup (root)
     - Cell power
   * - db8d555, maps and end points gated, before the root repair
     - 2.654 ns
     - +1.27 ns
     - not run
     - 32.04 mW
   * - dc66e25, queues and tags gated, root repair, loop fields behind hold multiplexers
     - 4.766 ns
     - +0.589 ns
     - +0.584 ns (1.494 ns)
     - 29.57 mW
   * - a392dba, cluster fields gated per entry
     - 4.379 ns
     - +0.208 ns
     - +0.205 ns (1.546 ns)
     - 25.75 mW
   * - 993dd3f, a392dba with packed arrays
     - 4.536 ns
     - +0.443 ns
     - +0.440 ns (1.637 ns)
     - 25.91 mW
   * - 60074f9, output queue back on the free clock
     - 4.175 ns
     - +1.116 ns
     - +1.116 ns (1.468 ns)
     - 28.08 mW
   * - 0b6469a, tree skew bound 0.40 ns (signed off)
     - 4.409 ns
     - +0.811 ns
     - +0.806 ns (1.656 ns)
     - 26.09 mW

The first base kept 2.654 ns through the root, below the 3.4 ns that the
ECO needs, and 32.04 mW in the standard cells. Its build was lost with its
machine, and its figures come from the working notes. The flow's repair of
the paths through the root then gave both later bases more than 4.3 ns.
With the loop fields behind their hold multiplexers the cells drew
29.57 mW, 2.4 mW inside the goal. A gate per entry on the cluster fields,
whose enable is the entry's allocation or its win of a hit, took 3.8 mW
more off the flops and the tree and kept 4.38 ns through the root, and its
trial ECO closed setup. The entry's state stays on the free clock. The
mutant run on that RTL could not try its survivors for equivalence,
because arrays written from several gated clocks were left as memories
with several write clocks. Declared as packed vectors they became plain
registers. A whole sign-off of that layout then passed every check but
the record, which it had not been asked to write. Its port-register skew
check listed the output queue's slots among the port registers, since the
candidate port's ready reaches them through the pop, and three of the
gates as ends of port paths. The plan keeps gates off port registers, so
the queue went back to the free clock. The standard cells of that layout
drew 28.08 mW, 2.2 mW more, 1.6 mW of it in a clock tree built anew.

That tree held 1,374 buffers in 11 to 14 levels, against 568 in 9 to 14
in release 1.1, and 0.6 ns more insertion delay at its mean at ss. A walk of the
tree from the clock pin found 862 buffers behind the gates and 512 above
them, and 176 buffers that drive one buffer alone: chains with which the
tree builder held the gated branches, whose gate adds a stage, within the
0.25 ns skew bound of the free ones. The bound protects the port budgets,
which allow 500 ps of spread at the port registers. With the bound at
0.40 ns the tree held
1,006 buffers in 9 to 11 levels, 23 of them in such chains, the port
registers stayed within 89 ps of the mean, the clock tree's power fell by
1.9 mW, and the base lost 0.3 ns of setup slack to +0.811 ns. That base,
0b6469a, is the one signed off below.

Clean sign-off
--------------

The clean clone was made from 0b6469a at 20:06 and ``make signoff
SIGNOFF_ARGS=--record`` ran in it. It took 2 hours 31 minutes (9,044 s) at a peak of 11.2 GB in its largest process, and ended with exit status 2, because the ECO revision's sign-off failed; every other step passed. A selection of its lines, without the
notes left out::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rtl          7 of 7 items passed, 1354 s
    PASS  drc          3 of 3 items passed, 3215 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS godwit_trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    equiv: PASS
    equiv: PASS
    own-checks: every check passed
    CHECK flow-power-quiet PASS
    flow power: quiet, standard cells 19.014 mW, total 53.149 mW, in build/power/quiet/power.txt
    CHECK flow-power-workload PASS
    flow power: workload, standard cells 25.352 mW, total 59.495 mW, in build/power/workload/power.txt
    spares: PASS: 27 of 27 cell types hold twice the trial count
    spares: PASS: all 900 spare cells are FIXED
    spares: PASS: 100 um window at the matcher input register: 47.5% below 60%
    spares: PASS: 100 um window at the register port: 57.9% below 60%
    spares: PASS: 100 um window at the read-data registers: 31.8% below 60%
    equiv: PASS
    PASS  lock         2 of 2 items passed, 2 s
    FAIL  electrical   17 of 19 items passed, 247 s
    PASS  frozen       5 of 5 items passed, 529 s
    PASS  rtl          7 of 7 items passed, 1168 s
    PASS  drc          3 of 3 items passed, 3230 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL godwit_trg_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
    mask_diff: PASS: every front-end layer is identical
    own-checks: every check passed
    diode-test: PASS, see build/eco/diode_test/result.txt
    diode-test-skip: PASS, the test failed on the net's violation
    make signoff exit 2 after 9044 s

The first ``equiv: PASS`` is the proof of the final base netlist against
this release's RTL from any power-up state, the second the proof against
release 1.1's RTL with the clock gates read as enables, which starts from a
reset of both domains held for four cycles. Their verdicts are in
``tools/logs/equiv_release_1_2.rst``. The own checks shifted patterns
through all eight chains of both layouts with the spare flops in them, ran
the four-state tests of the RTL and of both final netlists, held the
port-register skew and the utilization, and reproduced the first
release's workload trace on both revisions.

Sign-off times every clock gate's enable as the setup and hold checks of
its ``sdlclkp`` cell, from ``GATE`` to ``CLK``: the arc tables of its
timing runs (``timing/MODE/CORNER/sta.tsv``) list those checks for the
``sdlclkp_1``, ``_2`` and ``_4`` cells in func and shift mode at both
ss_100C_1v60 and ff_n40C_1v95, and its slack check passed in all four.

The ECO revision failed sign-off's ``electrical`` check, and only it:

    fail slew/func/ss_100C_1v60: 7 pins over; worst spare_s3_024_buf_4/A 0.7869 ns (at most 0.75),
        spare_s3_014_buf_4/A 0.7828 ns (at most 0.75)
    fail slew/shift/ss_100C_1v60: 7 pins over; worst spare_s3_024_buf_4/A 0.7869 ns (at most 0.75),
        spare_s3_014_buf_4/A 0.7828 ns (at most 0.75)

The seven pins, from ``timing/func/ss_100C_1v60/max_slew.rpt``: the inputs
of ``spare_s3_024``, ``_014``, ``_013`` and ``_012`` (``buf_4``, 0.787,
0.783, 0.782 and 0.751 ns), and the outputs of ``spare_s2_031``, ``_021``
and ``_019`` (0.756, 0.755 and 0.753 ns). The ECO's other 29 checks
passed: setup +0.887 ns and hold +0.096 ns, the frozen check with
``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``
unchanged and an empty except list, the goals on cells changed (0 of 200)
and moved (0 of 400), and the standard cells' power of 26.13 mW.

The repeater stops of the ECO's write data are placed every 0.4 mm on the
straight line from the register port's write data to the matcher's island.
In release 1.1 that line ran along the head RAMs' north edge, and the
stops stood in the channel above them. The 1.2 placer put the
matcher's input register, and with it island ``m``, about 0.3 mm further
south, so the line now crosses the head RAMs, and stop ``s3`` was legalized
below them, 0.71 mm (Manhattan) from ``s2``. A ``buf_4`` of ``s2`` drives
each write-data bit over that hop. The ECO's flow run checked setup, not
slew, so the trial ECO did not show it. A first mend in the ECO script
gave every net that reaches over 550 um from its driver a routing rule of
twice the wire width (13 nets); sign-off's slew then read 23 pins over,
worst 1.199 ns, since the wider wire adds capacitance to a hop that the
driver limits. That script change was not kept. The mend belongs in the
base layers: stops that follow the route around the macros at a pitch
that keeps each hop within about 0.45 mm. It needs a new base layout and
a whole sign-off of both revisions, which did not fit in this release's
run, so the item stands in ``signoff/pending`` with its figure. A
metal-only detour remains untried: the failing bits are data 1, 2, 4 and
5, and the grid islands south of the head RAMs (``g0_4``, ``g0_3``,
``g1_3``, ``g2_3``, three buffers each, unused by the ECO) give a path of
hops of 0.23 to 0.39 mm for three of them, with ``s2``'s free ``buf_8``
for the fourth.

In the clean run ``make release-equiv`` laid the base out again from
stage 1, because its synthesis override made the 1.1 synthesis a newer
prerequisite of the base netlist; the stages read the release 1.2
synthesis, and the DEF, netlist and SPEF came out identical to those of
the first build (same checksums as the same commit's working build). The
Makefile now takes the netlist as it stands.

Release run
-----------

``make release`` runs the release bars on both revisions, one after the
other. Its base half, ``signoff run signoff/godwit_trg.toml --release``,
ran in the clean clone as soon as the base's rows stood in
``runs/signoff.csv``, while the ECO revision was still being signed off,
and took 54 minutes 33 seconds (exit status 0)::

    PASS  lock         3 of 3 items passed, 4 s
    PASS  drc          3 of 3 items passed, 3262 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS godwit_trg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release base exit 0 after 3273 s

The base rows that it compared are the ones committed with the record.
The base files that it read were rewritten once while it ran, by the
layout again of ``make release-equiv`` (above), with the same content.
``make handoff eco-handoff reports eco-reports`` then wrote the views
and reports of both revisions in the same clone in 92 seconds (exit status
0), and the base reports equal those of the working build of the same
commit, from which the integration notes and this record took their
tables before the clean run ended.

The ECO half was not run: with the slew item open, the release bars, which
allow nothing open, cannot pass it, and a whole run would not have ended
before this release's deadline.

Power by part
-------------

Sign-off's figures over the power window, in mW. The SRAM allowance is the
limits' 8 mW a macro, and the SRAM line is the typical view's own power,
which charges every clock edge alike. ``scripts/power_parts.py`` wrote the
table from each run's ``report.json`` and instance table.

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.1, run 09 rebuild of 40f6d7f
     - Release 1.2 base, run 09
     - Release 1.2 ECO, run 09
   * - SRAM allowance (limits)
     - 64.00
     - 64.00
     - 64.00
   * - SRAM clock pins (view)
     - 34.14
     - 34.14
     - 34.14
   * - flops
     - 27.38
     - 7.59
     - 7.59
   * - clock tree
     - 17.25
     - 9.15
     - 9.16
   * - logic
     - 9.47
     - 9.35
     - 9.38
   * - standard cells
     - 54.10
     - 26.09
     - 26.13
   * - total
     - 152.24
     - 124.23
     - 124.27

Release 1.1 was rebuilt for this table from commit 40f6d7f, whose RTL,
flow and constraints are those of 0ffbad5. Over the whole workload it drew
150.76 mW (flops 27.16, clock tree 17.13, logic 8.33 mW), run 08's
figures. Over the window it draws 152.24 mW.

The layout tool's own power analysis (``make flow-power``,
``scripts/flow_power.tcl``) read a dump of the final base netlist's
simulation at tt_025C_1v80, with the SRAMs' view alone:

================================ ================== ==================
mW                               Quiet test         Workload, window
================================ ================== ==================
Flops                            6.38               7.60
Clock tree                       8.66               9.19
Logic                            3.98               8.56
Standard cells                   19.01              25.35
SRAM view                        34.14              34.14
================================ ================== ==================

The quiet test (``+test=quiet``) runs 69,853 cycles of tick markers, idle
and disabled streams, flushes and ageing cases. Over the window the layout
tool reads 25.35 mW in the standard cells where sign-off reads 26.09 mW.
Both take their activity from zero-delay runs of the testbench, and the
tool's figures use the hand-off SPEF at tt_025C_1v80. Excerpt of
``build/power/quiet/power.txt``::

    Flow power of quiet at tt_025C_1v80
    Dump        build/power/quiet/dump.vcd, scope godwit_trg_tb/dut, whole dump
    Activity annotation
    vcd         216567
    unannotated     0
    summary quiet 6.375 3.980 8.659 34.135 19.014 53.149

Clock tree against release 1.1
------------------------------

``make reports`` read both trees of ``clk_core`` one corner a session,
with the SPEF of the hand-off views: release 1.1 rebuilt from 40f6d7f,
and the 1.2 base of this run. ``scripts/clock_tree_walk.tcl`` walked both
final DEFs from the clock pin, and counts a chain buffer where a buffer
drives a single buffer and nothing else. The clock-tree power is
sign-off's clock group over the power window.

======================================== ======================= =======================
``clk_core``                             Release 1.1             Release 1.2 base
======================================== ======================= =======================
Sinks (flops and SRAM clock pins)        8,228                   8,227
Sinks behind a clock gate                764                     6,712
Clock gates                              9                       166
Buffers and inverters                    568                     1,006
of which above the gates / behind them   486 / 82                267 / 739
of which chain buffers                   35                      23
clkbuf_16 / clkbuf_8 / clkbuf_4          454 / 69 / 45           444 / 369 / 192
Cells from the pin to a sink             9 to 14                 9 to 11
Insertion at ss, min / mean / max        3.714 / 3.834 / 3.996   3.925 / 4.038 / 4.417 ns
Insertion at ff, min / max               1.367 / 1.483 ns        1.415 / 1.600 ns
Skew of the sinks at ss (flops alone)    0.281 (0.276) ns        0.492 (0.338) ns
Worst slew at a sink / in the tree, ss   0.198 / 0.431 ns        0.192 / 0.468 ns
Clock-tree power, window                 17.25 mW                9.15 mW
======================================== ======================= =======================

The gates sit 5 to 9 cells from the pin, most at 6 or 7, so that two to
four levels of buffers lie behind each one. A gate stands a median of
16 um from the centroid of its flops, nine in ten within 27 um, and at
most 132 um (the Bragg check's gate, whose 586 flops spread over 790 um). Behind a
gate of 32 or 49 flops the tree builder put about four ``clkbuf_4`` or
``clkbuf_8`` leaves, the gate being a ``sdlclkp_1``, ``_2`` or ``_4``
by its load. The tree grew by 438 buffers because every gate's group
gets its own leaves, and the insertion delay grew by 0.2 ns at its mean
because the gate is one more stage. Release 1.1's branches of 12 to 14
cells are gone, and its 35 chain buffers are down to 23. The tree still takes
9.15 mW, most of it in the 267 buffers and inverters above the gates and the free
branches, which run in every cycle: in the quiet test the layout tool
reads 8.66 mW for the tree, nearly what it reads under load.

Utilization
-----------

``make utilization`` on the final layouts, against the frozen core of
2884.20 by 1923.04 um:

=============================== ================= =================
Figure                          Release 1.1       Release 1.2 base
=============================== ================= =================
Synthesized cell area           406,343 um2       412,959 um2
Utilization at the floorplan    44.98%            45.10%
Final cells                     59,310            59,552
Final cell area                 570,196 um2       568,334 um2
Final utilization               48.96%            48.93%
=============================== ================= =================

The release 1.1 figures come from its rebuild from 40f6d7f. The
utilization at the floorplan did not fall as the plan expected, because
every gated register keeps its load multiplexer, so that its next state
is release 1.1's with the gate read as an enable, and the 157 new gates
add their own area. After routing the 1.2 base holds 1,862 um2 less cell
area; the cause was not traced.

Mutants and survivors
---------------------

Sign-off's mutant run on the release 1.2 RTL, with the locked testbench
alone, caught 28 of 30 mutants of the draw over all modules (93%, bar
85%) and 17 of 20 in control logic (85%, bar 70%), after replacing 3 and
6 mutants that its prover showed change no output and setting aside 1 and
2 that change only idle SRAM pins or scan mode. Coverage reached 100% of lines
(849 of 849) and 99.5% of branches (420 of 422), against 90%. Five survivors stay; the testbench is locked, so none got
a new test.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mutant
     - Change
     - Status
   * - 3 (all)
     - ``u_chainer.u_homes.state`` loses its reset
     - Listed, not proved. The testbench's two-state runs start every flop at 0, which is the reset value ``FREE``, so the loss is not seen.
   * - 8 (all)
     - ``u_delay.rep_tick[10]`` loads 1 in place of the read word's bit
     - Listed, not proved: the prover did not settle it, and no proof was written.
   * - 93 (control)
     - ``age_apply`` inverted as the condition of the age update inside a gated age word
     - Listed, not equivalent. A word of the age map then ages its heads when another head of the word opens, and not at the age step. No test of the locked testbench sees the ages of heads that stay open without a new head in their word.
   * - 101 (control)
     - ``take_high[12]`` stuck at 1 in the home map's ``taken``
     - Listed, not equivalent. The homes of words 24 and 25 turn busy when their word's gate opens for another reason. Before release 1.2 the same mutant acted in every cycle.
   * - 117 (control)
     - ``age_by_two`` inverted on its hold path
     - Proved equivalent by ``make formal`` (``formal-age-by-two``): every reader, the age words' gates included, reads the register under ``slot_start``, where the mutant and the design agree. It is release 1.1's mutant 112.

Mutants 93 and 101 show that gating by word lets a wrong update hide
until a word's clock runs for another reason. Both stay listed as
weaknesses of the locked testbench.

Spare-diode test
----------------

``make diode-test`` re-routed, one by one and farthest first, the nets
that the ECO had routed again, with the router's antenna cure held off,
until one broke the antenna rule, and then ran the ECO script's own
spare-diode step on it, in a copy of the ECO layout. Its result in run 09,
``build/eco/diode_test/result.txt``::

    planted net                              eco_read-back_4_s3
    sink                                     spare_s2_027_buf_4/A, 719.5 um from its driver
    violated rule                            spare_s2_027_buf_4/A on met3, side area ratio 443.25 against 400.00
    antenna violations in the design         0 before the plant, 1 after it, 0 after the step
    antenna violations on the net            1 before the step, 0 after it
    worst ratio on the net, share of limit   111% before the step, 86% after it, 91% after it without the diode
    diode                                    spare_s2_007_diode_2 at 670.2 1530.0, 16.9 um from the sink
    design-rule violations after the step    0 on the net, 0 around it
    cells changed                            0
    result: PASS

The step connected a former spare diode 16.9 um from the failing gate and
routed the net again. The net's worst ratio fell from 111% of the limit to
86%; with the diode taken off again it reads 91%, so the new route did
most of the mend and the diode the rest. ``make diode-test-skip`` ran the
same plant with the step skipped, and failed on the net's violation, as
it must. On the base of dc66e25 the same test planted a violation of 129%
on another net, which the step brought to 69% (99% without the diode).

Landing check
-------------

``.ci/run``, which runs ``make ci``, passed with an empty ``HOME`` on a
fresh clone of eece524 in 671 seconds (``ci exit 0``); the commits after
it change documents and run records only.

Not checked
-----------

- Five mutants survive the locked testbench; four of them are listed
  and not proved (above). No test outside the testbench was written for
  them.
- The base netlist is proved against the release 1.1 RTL from a reset of
  both domains held for four cycles, and the ECO netlist against the
  patched RTL from a reset as well. Only the proof against this release's
  own RTL starts from any power-up state.
- The layout tool's power analysis ran on the base layout only, at the
  typical corner, from zero-delay simulations, so glitch power is left
  out there as in sign-off.
- The SRAM lines of the power table are the limits' allowance and the
  typical view's figure. The view charges every clock edge alike, so
  neither line is a measurement of the macros.
- The spare-diode test plants its violation by routing one net again
  without the router's antenna cure; the planted net, not a net broken by
  a real ECO, is what the diode step mended.
- The clock-gate section of the clock-tree report and the power-by-part
  table's sum check have not been seen to fail on a bad input.
- Sign-off counts the first flop of each scan chain, which takes
  ``scan_in``, among the port registers (418 in func mode, against the 411
  of the hit, candidate and register ports that the own check counts), and
  a few of those stand behind a clock gate, such as
  ``u_chainer.u_homes.state[406][0]``. Sign-off's port-register skew holds
  them within 0.5 ns (0.104 ns at ss); the gates were kept off the
  functional ports' registers only.
- Release 1.0 was not rebuilt in this run.
- Sign-off does not read density fill, judge the inside of the SRAMs,
  search the shift mode for crossings, or judge Gray coding, pulse widths
  and reconvergence.
