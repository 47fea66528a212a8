Run 10, release 1.2 signed off in both revisions
================================================

Run 10 rebuilt both revisions of release 1.2 from a fresh clone of commit
a04d0a0 beside the lock folder, with an empty build folder, signed both off
with ``make signoff SIGNOFF_ARGS=--record``, and then ran the release bars
of both. Both revisions passed sign-off and the release bars with nothing
open. The only change since run 09 is in the ECO script, which closes the
slew item that run 09 left open in the ECO revision.

What changed since run 09
-------------------------

In run 09 the ECO carried its write data, its load enable and the ceiling's
read-back through the repeater stops ``s0`` to ``s4``, one spare buffer at
each stop. The stops stand every 0.4 mm on the straight line from the held
write data to island ``m``, and on the 1.2 base that line crosses the head
RAMs between ``s2`` and ``s3``, whose hop is 0.72 mm (Manhattan). Twelve
nets crossed it on a ``buf_4``. With 750 to 826 um of routed wire they
reached 0.67 to 0.79 ns of slew at ss_100C_1v60, and seven pins of four of
them broke the limit of 0.75 ns. The load enable's ``buf_8`` reached
0.42 ns over the same hop.

The ECO script now carries each of these nets on the path of least wire
through the free spare buffers of the stops and of the grid islands, in
which no hop, the last one to the destination included, is longer than a
driver's reach: 600 um for a ``buf_4`` and 1000 um for a ``buf_8``. Each
buffer counts as 50 um of wire and a ``buf_8`` as 250 um more, so that the
strong buffers stay for the hops that need them. If no such path is left,
the script stops with an error. The base layers did not change, and the
base layout of run 10 is that of run 09, byte for byte in its DEF and
netlist.

The paths that the script chose, from the ECO's log (each hop's Manhattan
length, ``end`` being the hop to the destination)::

    eco: write data 0 carried by g0_4 388 um, g1_3 598 um, s3 502 um, end 579 um
    eco: write data 1 carried by g0_4 378 um, g1_3 599 um, s3 521 um, end 575 um
    eco: write data 2 carried by s1 389 um, s2 298 um, g2_3 596 um, s3 205 um, end 572 um
    eco: write data 3 carried by s1 392 um, s2 287 um, g2_3 594 um, s3 227 um, end 569 um
    eco: write data 4 carried by s1 399 um, s3 991 um, end 584 um
    eco: write data 5 carried by s1 413 um, s3 981 um, end 577 um
    eco: load enable carried by g3_5 467 um, g4_4 596 um, end 403 um
    eco: read-back 0 carried by g4_4 355 um, s2 859 um, end 343 um
    eco: read-back 1 carried by s4 244 um, s2 983 um, end 340 um
    eco: read-back 2 carried by s4 250 um, s2 968 um, end 338 um
    eco: read-back 3 carried by s3 534 um, s2 696 um, end 337 um
    eco: read-back 4 carried by s3 578 um, s2 682 um, end 334 um
    eco: read-back 5 carried by g4_4 325 um, g4_5 316 um, g3_5 299 um, s2 518 um, end 306 um

Every long hop over the head RAMs now has a ``buf_8`` behind it (hops of
680 to 990 um), or goes round them through ``g1_3`` or ``g2_3`` south of
the RAMs in hops under 600 um.

================================== ======================= =======================
ECO revision                       Run 09                  Run 10
================================== ======================= =======================
Pins over 0.75 ns, ss              7                       0
Worst slew of the carried nets     0.787 ns                0.648 ns
Worst slew of the layout, ss       0.787 ns                0.599 ns (SRAM address)
Spare cells used                   129                     111
Nets routed again                  209                     199
Setup slack, ss                    +0.887 ns               +0.887 ns
Slack through the broadcast root   1.66 ns (flow)          1.65 ns (flow)
Standard cells' power              26.13 mW                26.13 mW
Sign-off                           FAIL, electrical        PASS
================================== ======================= =======================

The worst slews of the carried nets come from a timing session of the
trial ECO layout on the same base with sign-off's ss_100C_1v60 parasitics
(``spare_s3_005_buf_8/A``, 0.648 ns, the first hop of a read-back bit from
``m``); sign-off itself lists the worst two pins of the layout, which are
SRAM address pins of the base. The trial's ECO DEF has the same checksum
as run 10's.

Clean sign-off
--------------

The clean clone was made from a04d0a0 at 23:17 and ``make signoff
SIGNOFF_ARGS=--record`` ran in it. It ended at 01:31, after 2 hours 13
minutes (about 8,000 s), without an error from make, and every step
passed. Its exit status was not kept, because the shell that started it
was stopped so that the two release runs could start side by side as soon
as it ended (below). A selection of its lines, without the notes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 500 s
    PASS  rtl          7 of 7 items passed, 1311 s
    PASS  drc          3 of 3 items passed, 3092 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS godwit_trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    equiv: PASS
    equiv: PASS
    own-checks: every check passed
    flow power: quiet, standard cells 19.014 mW, total 53.149 mW, in build/power/quiet/power.txt
    flow power: workload, standard cells 25.352 mW, total 59.495 mW, in build/power/workload/power.txt
    spares: PASS
    equiv: PASS
    PASS  lock         2 of 2 items passed, 3 s
    PASS  electrical   19 of 19 items passed, 225 s
    PASS  frozen       5 of 5 items passed, 545 s
    PASS  rtl          7 of 7 items passed, 1143 s
    PASS  drc          3 of 3 items passed, 2761 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS godwit_trg_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    mask_diff: PASS: every front-end layer is identical
    own-checks: every check passed
    diode-test: PASS, see build/eco/diode_test/result.txt
    diode-test-skip: PASS, the test failed on the net's violation

The first ``equiv: PASS`` is the proof of the final base netlist against
this release's RTL, the second the proof against release 1.1's RTL with
the clock gates read as enables, from a reset of both domains held for
four cycles, and the third the proof of the ECO netlist against the
patched RTL. The base layout's DEF and netlist have the same checksums as
run 09's, so the base figures are run 09's: setup +0.900 ns, hold
+0.096 ns, 26.09 mW in the standard cells. The ECO revision reads setup
+0.887 ns, hold +0.096 ns, 26.13 mW in the standard cells, no cell
changed (0 of 200) or moved (0 of 400), and the frozen check's base
layers, pins, pin order, outline and clock tree unchanged with an empty
except list. The figures that it recorded in ``runs/signoff.csv`` were
committed as 8c2e2a0, and ``runs/10_eco_record.rst`` gives the spare of
every function and the masks that differ.

Sign-off's mutant run gave the same survivors as in run 09 (3, 8, 93, 101
and 117) in both revisions.

Release run
-----------

``make release`` runs the release bars of both revisions, one after the
other. In run 10 its two commands, ``signoff run signoff/godwit_trg.toml
--release`` and ``signoff run signoff/godwit_trg_eco.toml --release``, were
started side by side in the clean clone as soon as ``make signoff`` had
ended, at 01:31, to save the hour of the second run. Both ended with exit
status 0, after 46 minutes 14 seconds and 47 minutes 52 seconds::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  drc          3 of 3 items passed, 2763 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS godwit_trg: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 2 s
    PASS  frozen       5 of 5 items passed, 610 s
    PASS  drc          3 of 3 items passed, 2857 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS godwit_trg_eco: 31 passed; not applicable: rebuilt, levels, faults

The rows that they compared are the ones committed as 8c2e2a0. ``make
handoff eco-handoff`` then wrote the GDS, LEF, netlist, Liberty and SPEF of
each corner and the SDC of each mode of both revisions in the same clone,
in 64 seconds (exit status 0).

The ECO's figures at the release bars: setup +0.887 ns at ss, hold
+0.096 ns at ff, scan shift +12.695 ns, port-register skew of ``clk_core``
0.106 ns (base 0.104 ns), static drop 0.43% and 0.45%, coverage 100% of
lines and 99.3% of branches, mutants 93% and 85%.

Power by part
-------------

Sign-off's figures over the power window (37,218 ns to 336,642 ns of the
workload run), in mW, from the release runs' ``report.json`` and instance
tables, written by ``scripts/power_parts.py``. Release 1.1's column, from
run 09's rebuild of 40f6d7f over the same window, is in
``runs/09_release_1_2.rst``: 54.10 mW in the standard cells, 152.24 mW in
all.

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.2 base, run 10
     - Release 1.2 ECO, run 10
   * - SRAM allowance (limits)
     - 64.00
     - 64.00
   * - SRAM clock pins (view)
     - 34.14
     - 34.14
   * - flops
     - 7.59
     - 7.59
   * - clock tree
     - 9.15
     - 9.17
   * - logic
     - 9.35
     - 9.38
   * - standard cells
     - 26.09
     - 26.13
   * - total
     - 124.23
     - 124.28

The layout tool's own analysis of the base (``make flow-power``) read
19.01 mW in the standard cells on the quiet test and 25.35 mW on the
workload over the window, as in run 09.

Spare-diode test
----------------

``make diode-test`` re-routed the ECO's nets one by one, farthest first,
with the router's antenna cure held off, in a copy of the ECO layout. The
fourth net, a read-back bit's ``buf_8`` hop of 968 um over the head RAMs,
broke the antenna rule, and the ECO script's spare-diode step mended it.
Its result, ``build/eco/diode_test/result.txt``::

    planted net                              eco_read-back_2_repeater0
    sink                                     spare_s2_028_buf_4/A, 968.5 um from its driver
    violated rule                            spare_s2_028_buf_4/A on met3, side area ratio 549.56 against 400.00
    antenna violations in the design         0 before the plant, 1 after it, 0 after the step
    worst ratio on the net, share of limit   137% before the step, 24% after it, 92% after it without the diode
    diode                                    spare_s2_007_diode_2 at 670.2 1530.0, 13.6 um from the sink
    cells changed                            0
    result: PASS

``make diode-test-skip`` ran the same plant with the step skipped and
failed on the net's violation, as it must.

Release 1.0 rebuilt
-------------------

``make final`` in a fresh clone of 9c1f068, the release 1.0 commit, gave
57,345 cells and 542,632 um2 of cell area in the final layout, with the
flow's setup slack of +1.204 ns at ss_100C_1v60, in 2 minutes 35 seconds.
The cells and the area equal run 07's record of that layout. Sign-off was
not run on the rebuild.

Landing check
-------------

``.ci/run``, which runs ``make ci``, passed with an empty ``HOME`` on a
fresh clone of 0a1a3b1, which adds the directed test of the surviving
mutants, in 632 seconds, and again on a fresh clone of 2026967, which
holds this record, in 620 seconds (``ci exit 0`` both times). The commits
after 2026967 change documents only.

Not checked
-----------

- The reaches of 600 um and 1000 um come from the slews of run 09's hops
  and the trial, not from a characterization of the buffers over wire
  length.
- The base netlist is proved against the release 1.1 RTL from a reset of
  both domains held for four cycles, and the ECO netlist against the
  patched RTL from a reset as well. Only the proof against this release's
  own RTL starts from any power-up state.
- The directed test of the surviving mutants catches mutants 8, 93 and
  101 only with the word gates held open, and runs on the RTL only
  (Own checks on the routed layout). Sign-off's mutant run, on the
  locked testbench, still counts them as survivors.
- The layout tool's power analysis ran on the base layout only.
- The SRAM lines of the power table are the limits' allowance and the
  typical view's figure, not a measurement of the macros.
- Sign-off does not read density fill, judge the inside of the SRAMs,
  search the shift mode for crossings, or judge Gray coding, pulse widths
  and reconvergence.
