Run 04, first full sign-off pass
================================

The RTL with 24 matcher entries, the new ageing rule and replay armed by
slots issued was synthesized and taken through all seven layout stages, and
the sign-off command was run on it in full for the first time: every group,
both modes and all three corners, with the testbench, crossings, power, IR
drop, DRC and LVS. The SRAM wrappers now stand outside generate blocks, so
the macros are named ``u_chainer.u_head0.u_macro`` and so on. The floorplan
finds them by pattern and needed no change.

Sizes
-----

============================================ =================
Figure                                       Run 04
============================================ =================
Synthesized cells                            43,528
Synthesized registers                        8,245
Synthesized standard-cell area               406,343 um2
Macro area (eight SRAMs)                     2,088,656 um2
Core                                         2884.20 x 1923.04 um
Die                                          2904.44 x 1944.80 um
Placed cells, final (fill, decap, taps out)  57,345
Cell area, final                             542,632 um2
Utilization, cells, taps and macros          48.5%
============================================ =================

What failed
-----------

The first runs by group, on the layout of the 32-entry RTL, found the
configuration incomplete::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": hit0_data[0], ...
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 430 crossings with no [[crossing]] entry: u_cfg.held_address[5] (clk_cfg)
            to u_regs.u_gate_tmpl1.u_cell.GATE (clk_core), ...
    ERROR power        0 of 1 items passed
            error run: the workload test=workload,trace_check fails on the final netlist: BENCH FAIL

The first whole run, on the 24-entry layout, found slew over the limit at
the slow corner, and was stopped after four minutes::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 3 pins over; worst u_chainer.age_two_steps[0]$_DFF_PP0_/D
            0.7717 ns (at most 0.75), u_chainer.age_three_steps[9]$_DFF_PP0_/D 0.7704 ns (at most 0.75)
    ERROR rtl          0 of 1 items passed
            error run: read_slang: yosys exited with -9: no output

The second whole run passed every check but one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for godwit_trg: run once with --record, and commit it
    SIGNOFF FAIL godwit_trg (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A third whole run wrote ``runs/signoff.csv`` and passed, but the project's
own checks that ``make signoff`` runs after it found scan outputs unknown
after reset in the four-state run of the final netlist::

    xcheck: scan_out[0] unknown in 663 samples, the last at 7956.0 ns
    CHECK xcheck-netlist FAIL 2907 unknown samples, first scan_out[0] at 12.0 ns

Diagnosis and fixes
-------------------

Every crossing of the register port is now listed in the sign-off
configuration: the request and done levels and each domain's released reset
as two-flop synchronizers, the held address, write data and direction and
the held read data as qualified crossings behind the synchronized request
and done flags, and both reset pins with the reset scheme in functional
mode. In shift mode ``test_mode`` bypasses the reset synchronizers, so the
reset pins have an entry of their own there, which sign-off takes on its
reason alone. The peak (bits 12:5) and flags 3:0 of both hit words are read
by no unit and are listed as unread inputs with that reason.

The workload run failed on the RTL too, at record 2, two cycles late: the
RTL had moved to the new ageing rule before the bench's expected trace
did. Once both were in line, power and IR drop were measured.

The three pins over 0.75 ns are on long nets that the flow saw under the
limit. The flow extracts with the platform's rules, which give 6% less
capacitance than the kit's maximum rules that sign-off uses at the slow
corner (558 against 591 pF, summed over the nets of the final layout). The
flow now repairs slew against 0.675 ns, a tenth under the SDC's limit. That
cost 2% of cell area (530,993 to 542,384 um2) and no setup slack.

The stages that write a DEF and a netlist beside their database had these
files as targets of an empty make rule, so make did not see them change and
left the merged GDS of the previous layout in place. Sign-off would have
failed it against the database. The stage rules now name every file that a
stage writes. The ``rtl`` check of the first whole run was killed for
memory (9 GB for each Yosys proof while other jobs shared the machine). The
second whole run used 8 cores and finished in 29 minutes.

Seven of the eight chains ended on a flop without reset (chain 0 on
``u_chainer.head_age[420][0]``, chain 7 on ``u_cfg.cfg_rdata[23]``), whose
output stays unknown until the logic writes it. The stitch now ends each
chain on the last flop of its path that has a reset and belongs to no
synchronizer, so every scan output is known once reset is asserted.

The floorplan check failed once on the real layout, in the chain trace of
chain 4, which stopped after 489 flops. The placer's repair had put a
``bufbuf_8`` into the scan path of ``u_matcher.pick_select[13]``, and the
trace did not follow that cell. The chain was whole, and the trace now
follows ``bufbuf`` cells too.

Power and IR drop
-----------------

Power is 149.6 mW on the workload run, of which 98.1 mW are the eight SRAMs
at 8 mW each plus their Liberty's share, and 16.5 mW the clock tree. The
supplies are fed at both ends of each met5 strap (35 of VDD and 34 of VSS),
on the west and east die edges, where the chip's met5 straps join the
block's. The worst static drop is 9.1 mV on VDD (0.51%) and 9.4 mV on VSS
(0.52%), against the limit of 3%.

Final run
---------

``make signoff`` on the layout with the new chain ends took 33 minutes and
ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS godwit_trg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own-checks: every check passed

The own checks are the scan shift through every chain, the four-state runs
of the RTL and the final netlist, the port register skew, the utilization
and the workload trace on the RTL and the final netlist. ``runs/signoff.csv``
was then written again from this layout. ``make ci`` took 9 minutes 17
seconds from an empty build folder.

Figures
-------

The first column takes timing, DRC and LVS from the group runs on the
32-entry layout, the scan outputs from the third whole run, and the rest
from the first whole run on the 24-entry layout.

====================================== ===================== =====================
Figure (sign-off)                      Before the fixes      Final run of run 04
====================================== ===================== =====================
Unlisted crossings                     430                   0
Unlisted unread inputs                 24                    0
Slew over 0.75 ns, ss_100C_1v60        3 pins (0.772 ns)     0
Setup slack, func, ss_100C_1v60        +0.722 ns             +1.222 ns
Hold slack, worst (ff_n40C_1v95)       +0.106 ns             +0.078 ns
Clock skew, clk_core                   not run               0.250 ns
Port register skew                     not run               0.163 ns
Clock slew at typical                  not run               108 ps
Scan outputs unknown after reset       7 of 8                0
Power                                  not measured          149.6 mW
Static IR drop, VDD / VSS              not measured          0.51% / 0.52%
Router violations, DRC markers         0, 0                  0, 0
LVS                                    pass                  pass
Cell area                              530,993 um2           542,632 um2
====================================== ===================== =====================

The flow's own figures of the final layout at the slow corner are +1.224 ns
on the matcher loop and +1.205 ns on the chainer loop, so the matcher loop
keeps more than the 0.5 ns that the ECO needs. Global routing left 1,601
gcell edges over their adjusted capacity, all within their free tracks, and
one edge over its free tracks after the incremental pass. Detailed routing
cleared them with no violation.

Not checked
-----------

Paths and power that touch an SRAM rest on its typical-only views, with a
10% derate for timing and 8 mW a macro for power, and are estimates.
Sign-off does not read density fill, judge the inside of the SRAMs, search
the shift mode for crossings, or judge Gray coding, pulse widths and
reconvergence. The hand-off views are written by ``make handoff`` and are
not compared with the layout by any check.

RTL freeze
----------

With this pass complete, the RTL of commit bae9a96 is ready to freeze. It
synthesizes to 43,520 cells and 406,343 um2 of standard cells beside
2,088,656 um2 of SRAM macros. At 45% utilization the core is 2884.20 um by
1923.04 um and the die 2904.44 um by 1944.80 um. Coverage joins the CI
checks from here on.
