Run 08, spare cells and a metal-only ECO, release 1.1
=====================================================

Run 08 rebuilt both revisions of release 1.1 from a fresh clone of commit
0ffbad5 beside the lock folder, with an empty build folder, signed both
off with ``make signoff SIGNOFF_ARGS=--record``, and applied the release
bars with ``make release`` on f3b41b1, which adds the recorded figures.
The RTL, the constraints and the targets are those of release 1.0.
Before it, the working copy went through the layouts below, each built
by ``make final`` and the ECO script, and judged by the flow's reports and
``signoff run --only`` on electrical, slack, frozen and the logic checks.

What changed since run 07
-------------------------

- The placement stage creates 881 spare cells in 38 islands after the
  first global placement, locks them, and stitches the spare flops into
  the chains (``flow/spares.tcl``). Each planned island holds at least
  twice the cells of the trial netlist ``eco/trial_netlist.v``.
- The ECO script reconnects spares, deletes the wires of every net whose
  pins change and routes those nets again. The router cures antennas with
  metal bridges only, and the script fails if any base cell is added,
  moved or resized. ``[frozen]`` keeps ``base_layers``, ``pins``,
  ``pin_order``, ``outline`` and ``clock_tree`` with no except list.
- The ECO keeps the step that moves a scan input off the broadcast tree
  back onto the hit-valid register. In the 1.1 base the chain runs from
  ``u_matcher.hit_valid`` to ``u_matcher.hit_charge[0]``, so the step
  moves that flop's scan input, where in 1.0 it moved the one of
  ``u_chainer.u_homes.pick_home[7]``.
- New records and checks: ``make spare-report``, ``make eco-masks`` with
  ``eco/mask_diff.py``, ``make eco-record`` and ``make final-equiv``, all
  run by ``make signoff``. ``make ci`` runs the tests of the spare report
  and of the mask comparison, which must fail on a bad layout.

Layouts before the clean run
----------------------------

The first base placed the matcher's island at the mean position of the
matcher's ten input bits. The placer had spread those bits over more than
a millimetre, each towards its own loads, so the term's inputs came from
far away, and the broadcast gate drove a long wire into the root of the
tree. The ECO missed setup by 3.14 ns. Taps beside each register and
relays through the grid islands brought that to -1.66 ns, and an island
anchored at ``u_matcher.hit_valid`` alone left the bits even further off
(-2.85 ns). The fix was to keep the ten bits in a 60 um region at their
centroid, with the island around it. The ECO then missed by 0.73 ns, on a
load enable of 2.67 ns slew: the THRESH gate's enable comes from an
``o21ai_0``, 160 um from the nearest stop. An island at the clock gate
(``e``), island cells dealt out by type, each gate taken from the spares
nearest its inputs and a ``buf_8`` root driver closed it.

==================================================== ================ =================
Layout                                               ECO setup, flow  Base density,
                                                                      register port
==================================================== ================ =================
Island at the mean of the input bits, density 0.60   -3.141 ns        61.5%
Same base, taps and relays                           -1.658 ns        61.5%
Island at ``hit_valid``, density 0.55                -2.847 ns        59.5%
Input bits in a region, island around it              -0.727 ns        59.0%
Island at the clock gate, mixed islands               +0.431 ns        59.0%
Tie repair and slew at 0.6 ns (clean run)             +0.629 ns        58.7%
==================================================== ================ =================

The first ECO build stopped at the script's own freeze check, because the
router's antenna cure had added a diode cell (``ANTENNA_19``) while it
routed the changed nets. Detailed routing in the ECO now cures antennas
with metal bridges alone, and none was left to mend with a spare diode.

The register port's 100 um window stood at 61.5% with a placement density
of 0.60, against the target of below 60%. Without spares the same window
read 59.3% in release 1.0, and it is filled by repair buffers of the later stages, so the
placement density went down to 0.55.

Sign-off then failed the base's electrical check on one net: a tie cell
shared by two registers drove 700 um of wire through a buffer, at 0.77 ns
of slew against 0.75 ns. A constant has no arrival, so the flow's repair
never saw it. The placement stage now gives every constant load its own
tie cell, before the spares are created, and the route stage repairs slew
to 0.6 ns.

The equivalence checker gave no answer on the ECO netlist in 1,800 s,
also with the base synthesis's stages as hints, and reported that no
relation between the registers was found without a reset. With both
domains held in reset for four cycles, and clock gates read as enables,
it proved the ECO netlist equal to the patched RTL in about six minutes.

Clean sign-off
--------------

``make signoff`` took 68 minutes and ended with exit status 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 870 s
    PASS  drc          3 of 3 items passed, 1578 s
    SIGNOFF PASS godwit_trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    equiv: PASS
    own-checks: every check passed
    spares: PASS: all 881 spare cells are FIXED
    spares: PASS: 25 of 25 cell types hold twice the trial count
    spares: PASS: 100 um window at the matcher input register: 29.0% below 60%
    spares: PASS: 100 um window at the register port: 58.7% below 60%
    equiv: PASS
    PASS  frozen       5 of 5 items passed, 274 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS godwit_trg_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    mask_diff: PASS: every front-end layer is identical
    own-checks: every check passed

The first ``equiv: PASS`` is the proof of the final base netlist from any
power-up state, the second that of the ECO netlist from a reset of both
domains. Their verdicts are in ``tools/logs/equiv_release_1_1.rst``.
The own checks shifted patterns through all eight chains of both layouts,
with the spare flops in them, ran the four-state tests of the RTL and of
both final netlists, held the port register skew and the utilization,
and reproduced the first release's workload trace on both revisions.

Release run
-----------

The recorded rows were committed as f3b41b1. ``make release`` ran in the
same clone at that commit, on the build of the clean run, since the two
commits differ in ``runs/signoff.csv`` and in documents alone. It took
55 minutes 13 seconds and ended with exit status 0. The lock and the
record were compared in both runs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS godwit_trg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 241 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS godwit_trg_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO goals are the die area of the frozen outline, no cell added or
resized against 200, none moved against 400, and the two throughput
figures of the bench. ``make handoff eco-handoff reports eco-reports``
then wrote the views and reports of both revisions in 57 seconds in the
same clone, and the reports equal those of the working build, from which
the integration notes took their tables.

Figures
-------

====================================== ===================== =====================
Figure (sign-off, run 08)              Base                  ECO
====================================== ===================== =====================
Setup slack, func, ss_100C_1v60        +1.420 ns             +0.681 ns
Setup slack, shift, ss_100C_1v60       +12.765 ns            +12.755 ns
Hold slack, worst (ff_n40C_1v95)       +0.091 ns             +0.091 ns
Slack through the broadcast root, flow +3.490 ns             +0.629 ns
Port register skew, func, clk_core     0.098 ns              0.103 ns
Clock slew at typical                  112 ps                112 ps
Power, workload                        150.8 mW              150.8 mW
Static IR drop, VDD / VSS              0.51% / 0.52%         0.51% / 0.52%
Router violations, DRC markers         0, 0                  0, 0
LVS                                    pass                  pass
Synthesized cells                      43,520                43,486
Cells added / resized / moved          none                  0 / 0 / 0
Nets whose wires differ (frozen)       none                  403, 191 routed again
Cell area, final                       570,196 um2           570,196 um2
Utilization, final                     49.0%                 49.0%
Coverage, lines and branches           100% and 99.5%        100% and 99.3%
Mutants, all and control               100% and 95%          100% and 95%
====================================== ===================== =====================

Against release 1.0 the base lost 0.20 ns of setup slack (1.222 ns), the
cell area grew by 27,564 um2, and the ECO kept 0.26 ns more (0.422 ns)
while it changed no cell. The ECO's 115 spares and the masks it changes
are in ``runs/08_eco_record.rst``, which ``eco/eco_record.py`` wrote from
this run.

=========== ====== ===== ============================================
Island      Cells  Ties  Spares used by the ECO
=========== ====== ===== ============================================
``m``       132    23    51
``r``       68     13    13
``e``       9      1     1
``s0``      32     3     11
``s1``      32     3     12
``s2``      32     3     13
``s3``      32     3     13
``c``       13     2     1
30 grid     14     2     0
=========== ====== ===== ============================================

Not checked
-----------

No net failed the antenna rule after the ECO's routing, so the step that
connects a spare diode has not run on a real violation. The register
port's window is 1.3 points below the density target. The ECO's
equivalence holds from a reset of both domains, and the trial netlist is
checked only for the cell counts of the islands, not proved against the
patch. The grid islands in the east strip stand where little logic is.
Paths and power that touch an SRAM rest on its typical-only views, with
a 10% derate for timing and 8 mW a macro for power, and are estimates.
Sign-off does not read density fill, judge the inside of the SRAMs,
search the shift mode for crossings, or judge Gray coding, pulse widths
and reconvergence. The hand-off views are written from the signed-off
databases and are not compared with the layout by any check.
