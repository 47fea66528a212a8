Run 05, integral ceiling ECO
============================

The ECO revision rejects hits whose integral exceeds 64 times a 6-bit
ceiling in ``THRESH[29:24]``. The field resets to 63 and reads back, the ID
revision byte reads 0x02, and a rejected hit joins no cluster, live or
replayed. The frozen RTL, scripts and routed layout of run 04 stay as they
are. ``make eco-rtl`` applies ``eco/rtl.patch`` and ``eco/tests.patch`` to a
copy of the sources in ``build/eco/src``, ``make eco-synth`` synthesizes the
patched RTL with the base script, and ``make eco-layout`` runs
``eco/eco.tcl`` on a copy of the routed base layout in ``build/eco/base``.

The patched RTL synthesized to 43,494 cells and 8,251 registers, six more
registers than the base. The ECO takes the six ``u_regs.cfg_ceiling``
registers from that netlist, with their names and data inputs, and joins
them as scan flops to the clock leaf, reset and scan enable of
``u_regs.cfg_min_hits``. The ceiling term sits between the register
``u_matcher.hit_valid`` and the root of its broadcast tree, so every entry's
compare sees it and no pipeline register is added. The read data registers
take one gate each for the ID byte and the ceiling field.

Changes
-------

======================================================== =====
Change                                                   Cells
======================================================== =====
Ceiling registers (``sdfstp``, set by the core reset)    6
Ceiling term, greater and equal prefix                   23
Read data patch, address decode and one gate per bit     12
Buffers of the timing and slew repair                    35
Cells added                                              76
Cells of the base layout resized                         39
Cells of the base layout moved                           69
Cells removed                                            0
======================================================== =====

The moved cells are neighbours of resized cells, shifted by a few sites when
the repair legalized them, and two registers beside the new flops. Sign-off
counts the same figures (``cells_added=76 cells_removed=0 cells_resized=39
cells_moved=69 nets_rerouted=598``), within the limits of 200 added or
resized and 400 moved. Pins, pin order, outline and clock tree are unchanged
apart from the six new clock sinks.

Each ceiling register joined a different chain, shortest chains first, where
the chain passes closest:

======= ====== =====
Chain   Before After
======= ====== =====
0       1166   1167
1       1167   1168
2       1166   1167
3       1167   1168
4       1166   1167
5       1167   1168
6       1167   1167
7       79     79
======= ====== =====

The scan input that the hit valid register fed through its broadcast tree
(``u_chainer.u_homes.pick_home[7]``) was moved back onto the register, so
the chain does not pass through the term.

Timing
------

================================== ============== ============== ==============
Slack at ss_100C_1v60              Base, flow     ECO, flow      ECO, sign-off
================================== ============== ============== ==============
Setup, worst path                  1.150 ns       0.473 ns       0.436 ns
Matcher loop                       1.387 ns       0.730 ns
Chainer loop                       1.150 ns       1.137 ns
Hold, ss_100C_1v60                 0.436 ns       0.436 ns       0.404 ns
Hold, ff_n40C_1v95                 0.112 ns       0.112 ns       0.101 ns
================================== ============== ============== ==============

The flow figures are from ``build/eco/pnr/eco_before.figures`` and
``eco_after.figures``, both on the flow's extraction. The worst path now
starts at a ceiling register, which stands beside ``u_regs`` about 1 mm from
the matcher::

    pass setup/func/ss_100C_1v60: 0.43605 ns (at least 0), u_regs.cfg_ceiling[0]$_DFF_PP1_/Q
        to u_matcher.g_entry[7].u_entry.cluster_tick_min[8]$_DFFE_PP_/D

Cause and fix
-------------

The first layout copied the term's cone from the ECO synthesis as it stood.
It ripples through an inverter, ``o22ai``, ``o2bb2ai``, two ``maj3`` and an
``and4``, about 3 ns at the slow corner, ahead of a broadcast tree that had
about 2.9 ns to spare. Routed without repair it missed by 2.79 ns, with
slews near 5 ns on the long new nets to the ceiling registers and scan
chains. The flow's repair on extracted wires brought it to -0.010 ns, but
with 152 cells added and 135 resized, over the limit of 200. Of the added
cells, 75 were hold buffers padding ends that already met hold.

The term is now built in the ECO script as greater and equal terms of each
charge and ceiling bit, joined in a two-level prefix and gated by a
``nor4b`` with the two top charge bits and the hit valid. It has four levels
after the ``xnor2``. The repair (``tools/hooks/eco_repair.tcl``) aims
0.5 ns past zero setup slack, moves no cells along late paths and pads no
end that meets hold. That closed timing with 115 cells added or resized.

The read data registers keep their old multiplexer. A copy of the new one
would have repeated the address decode for each of the eight changed bits,
about 150 cells. Bits 24 to 29 OR in the ceiling when the address is
``THRESH``, and bits 0 and 1 of the ID are flipped when the address is
``ID``.

Checks
------

``make eco-equiv`` proved the ECO netlist equal to the patched RTL::

    equiv: PASS

A copy of the netlist in which one read data gate (``a21o``) was made an
``o21a`` was found not equivalent (exit status 1), and the target failed.

The ECO testbench passes all twelve runs in 14 s. The new run
``+test=ceiling`` writes no ``THRESH`` in case ceiling_reset, so the reset
value 63 applies, writes the standard configuration with 63 in case
ceiling_standard, and writes a ceiling of 10 in case ceiling_written. Each
case holds hits at exactly 64 times the ceiling, which join, and hits above
it, which must not join live (3 in each case) or on replay (4, 4 and 10).
``+test=registers`` checks the reset value, read-back of a written ceiling,
and the ceiling after a core reset. With the term removed from the matcher,
or with the compare made strict, the ceiling run fails on every case.

Hits above 4,032 counts now join no cluster, so the expected records of the
cases saturation, homes and table_saturated changed with the model. The
charge field of a record can no longer saturate in this revision, because a
hit adds at most 63 to it and a cluster holds at most 63 hits.

The project's scan shift check, run on the ECO netlist with its chain list
(``make scan-shift`` with ``CHECK_NETLIST`` and ``PNR_DIR`` set to the ECO
layout), shifted through all eight chains with no mismatch. The four-state
check of the netlist fails on the ECO layout exactly as on the base layout,
with 2,907 unknown samples, all on ``scan_out``::

    CHECK xcheck-netlist FAIL 2907 unknown samples, first scan_out[0] at 12.0 ns

Sign-off
--------

The ECO configuration ``signoff/godwit_trg_eco.toml`` includes the locked
limits, keeps the modes, macros, power sources, crossings and scan entries
of the base configuration, freezes pins, pin order, outline, clock tree and
placement against the base DEF, and bounds the added and resized cells
together at 200 and the moved cells at 400.

The first whole run was killed by the kernel at ten minutes, when a whole
run of the base level started beside it and memory ran out. The twenty
groups that had ended by then passed: lock, design, size, bench, structure,
crossings, equiv, parasitics, electrical, slack, corners, antenna, grid,
frozen, placement, exceptions, constrained, clocks, sdc and coverage. The
rest ran with ``--only`` beside the base run::

    PASS  lvs          11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    ERROR rtl          0 of 1 items passed
            error run: read_slang: yosys exited with -9: no output
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for godwit_trg_eco: run once with --record, and commit it

The ``rtl`` check ran out of memory beside the base run, as it did once in
run 04. Run again alone with ``--only rtl`` it passed::

    PASS  rtl          7 of 7 items passed, 817 s
            note: not a full proof: 61 of 25321 compare points rest on 20000 random cycles

Every group has therefore passed in one of three runs, but ``record`` needs
a run with ``--record``, and no single whole run of the ECO level has
passed yet, so the ECO revision is not signed off.

Not checked
-----------

The trace match, port skew and utilization checks were not run on the ECO
layout. The ECO testbench runs on the RTL only, and the netlist runs of
sign-off stand for it.

Second layout, on the final base
--------------------------------

The first ECO layout was made on a copy of the base layout from before the
scan chains were made to end on flops with reset. Run 04 then changed the
base, so the ECO was laid again on the final base layout of run 04. The same
script added 127 cells, resized 31 and moved 58, with 0.622 ns left on the
matcher loop at the slow corner. Its whole sign-off run failed one check
before the kernel killed it for memory, beside a CI run::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 2 pins over; worst u_regs.cfg_ceiling[0]$_DFF_PP1_/D
            0.8266 ns (at most 0.75), load_slew24083/X 0.8259 ns (at most 0.75)

The net from ``u_cfg.held_wdata[24]`` now runs about 1 mm further to the
first ceiling register behind a ``buf_2``. The layout tool read 0.626 ns on
it, under the flow's repair limit of 0.675 ns, so nothing was repaired. The
ECO script now repairs slew to 0.6 ns on its own extraction. The third
layout added 134 cells, resized 35 and moved 60, so 169 cells were added or
resized against the limit of 200. The chains took the ceiling registers as
before (chains 2, 4, 0, 3, 1 and 5), the matcher loop kept 1.099 ns and the
worst setup path 0.549 ns at the slow corner by the flow's extraction, and
``make eco-equiv`` again reported EQUIVALENT.

On the third layout, sign-off was run with these groups alone, and each
passed: lock, design, size, bench, structure, grid, equiv, antenna,
parasitics, macros, electrical, slack, corners, placement, frozen,
constrained, clocks, exceptions, sdc, routing and goals. Sign-off read 0.422 ns of setup slack at the slow corner and 0.079 ns of hold slack at the fast corner, and counted 134 cells added, 35 resized, 60 moved and none removed. The groups drc, lvs,
power, ir, gatesim, rtl, mutants, coverage and crossings passed on the first
layout and were not run again on the third, and ``record`` has not been
written for the ECO level. No single whole sign-off run of the ECO level
has passed, so the ECO revision is not signed off. Its open rows stand in
``signoff/pending``.
