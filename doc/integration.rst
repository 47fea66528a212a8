Godwit-TRG integration notes
============================

Godwit-TRG is a hard block with one flat level, ``godwit_trg``, built in sky130hd with eight SRAM macros of the kit. It is delivered in two revisions. The base revision is the frozen RTL of the first release, and the ECO revision adds the integral ceiling of ``THRESH[29:24]`` by a change of the routed base layout. Both have the same outline, pins, macros, supply straps and clock tree, so you can place either one in the same spot of the chip.

The die is 2904.44 um by 1944.80 um (5,648,555 um2) with the long edge north, and the core is 2884.20 um by 1923.04 um. The hit streams and the candidate stream have their pins on the north edge, and the register port, clocks, resets and scan pins are on the west edge. Signals are routed on met1 to met4, and met5 carries only the power straps, whose ends on the west and east edges are the supply pins.

The function, ports and registers are given in the Godwit-TRG interface, and the floorplan, clocking and scan are derived in the Godwit-TRG specification. The figures below come from release run 07 unless another run is named.

Views
-----

``make handoff`` writes the views of the base revision into ``build/handoff`` and ``make eco-handoff`` those of the ECO revision into ``build/eco/handoff``. Both build from a clean checkout, each from the routed database of its revision.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - File in each folder
     - Note
   * - GDS
     - ``godwit_trg.gds``
     - Cell and SRAM layouts merged in
   * - LEF abstract
     - ``godwit_trg.lef``
     - Pins, and obstructions from li1 to met5
   * - Netlist
     - ``godwit_trg.v``
     - After layout, with scan chains and clock tree
   * - Liberty
     - ``godwit_trg.ss_100C_1v60.lib``, ``godwit_trg.tt_025C_1v80.lib``, ``godwit_trg.ff_n40C_1v95.lib``
     - Timing models, each written in a session of its own
   * - SPEF
     - ``godwit_trg.ss_100C_1v60.spef`` and the same for the other two corners
     - Extracted with the kit's rules of each corner
   * - SDC
     - ``godwit_trg.func.sdc``, ``godwit_trg.shift.sdc``
     - The constraints of each mode as the timer reads them

Each timing model is written with one corner loaded, because with several corners loaded the fast model takes the slow clock-to-output and hides hold misses at the chip level. The models are written without port drivers, whose delay would otherwise be counted into every arc. The scan chain order of each revision is in ``build/pnr/scan_chains.txt`` and ``build/eco/pnr/scan_chains.txt``.

Pins
----

The signal pins are placed in the readout core's port order. A range such as ``hit0_data[0]`` to ``[47]`` runs from bit 0 to bit 47 in the direction given. The positions are the pin centres in the final DEF of both revisions, which are equal.

.. list-table::
   :header-rows: 1
   :widths: 8 50 8 10 24

   * - Edge
     - Ports, in order
     - Layer
     - Pitch
     - Position (die)
   * - north
     - ``hit0_data[0]`` to ``[47]``, ``hit0_valid``, ``hit0_ready``, ``hit1_data[0]`` to ``[47]``, ``hit1_valid``, ``hit1_ready``
     - met2
     - 3.68 um
     - x = 693.45 to 1057.77 um, west to east
   * - north
     - ``cand_data[0]`` to ``[63]``, ``cand_valid``, ``cand_ready``
     - met2
     - 3.68 um
     - x = 2198.11 to 2437.31 um, west to east
   * - west
     - ``cfg_req``, ``cfg_we``, ``cfg_addr[0]`` to ``[5]``, ``cfg_wdata[0]`` to ``[31]``, ``cfg_ack``, ``cfg_rdata[0]`` to ``[31]``, ``clk_cfg``, ``rst_cfg_n``, ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - met3
     - 6.80 um
     - y = 1894.14 down to 1254.94 um, north to south

The north pins lie at y = 1943.80 um and the west pins at x = 1.00 um. ``clk_cfg`` enters at y = 1397.74 um and ``clk_core`` at y = 1384.14 um.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the SRAMs. Its pins are horizontal met5 straps 3.2 um wide that reach both the west and east die edges, with ``VDD`` and ``VSS`` alternating every 28 um. There are 35 ``VDD`` straps at y = 24.88 + 56 k um and 34 ``VSS`` straps at y = 52.88 + 56 k um. You must connect the chip's met5 straps to both ends of every strap, which is where sign-off feeds the supplies. Feeding one end only doubles the longest path along a strap to the full width of the block.

The static IR drop is measured from these 138 feed points, on the activity of the sustained workload with every SRAM at 8 mW. The worst drop of both rails lies at ``u_chainer.u_head1.u_macro``, at x = 1090 um and y = 1325 um.

================================ ================ ================
Figure                           Base             ECO
================================ ================ ================
Power, workload                  149.6 mW         149.6 mW
Worst static drop, ``VDD``       0.51% (9.14 mV)  0.51% (9.14 mV)
Worst static drop, ``VSS``       0.52% (9.41 mV)  0.52% (9.41 mV)
================================ ================ ================

The block is held to 3% on each rail. The drop of the chip's grid up to the block's pins adds to it, so the chip must keep its own share within the rest of the budget.

Port timing
-----------

Port budgets count from the mean arrival of the clock at the block's registers. The outside figure is the part of the period that you may use on your side of the pin, and the block meets the rest. Both revisions have the same port timing.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 12 28

   * - Ports
     - Clock
     - Outside
     - Inside
     - Drive or load
   * - ``hit0_data``, ``hit0_valid``, ``hit1_data``, ``hit1_valid``
     - clk_core
     - 4.8 ns
     - 7.2 ns
     - driven by a ``buf_2``
   * - ``hit0_ready``, ``hit1_ready``
     - clk_core
     - 4.8 ns
     - 7.2 ns
     - 10 fF
   * - ``cand_ready``
     - clk_core
     - 5.4 ns
     - 6.6 ns
     - driven by a ``buf_2``
   * - ``cand_data``, ``cand_valid``
     - clk_core
     - 5.4 ns
     - 6.6 ns
     - 25 fF
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - clk_cfg
     - 50 ns
     - 50 ns
     - driven by a ``buf_2``
   * - ``cfg_ack``, ``cfg_rdata``
     - clk_cfg
     - 50 ns
     - 50 ns
     - 10 fF
   * - ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[6]``
     - clk_core
     - 6.0 ns
     - 6.0 ns
     - driven by a ``buf_2``
   * - ``rst_cfg_n``, ``scan_in[7]``
     - clk_cfg
     - 6.0 ns
     - 94 ns
     - driven by a ``buf_2``
   * - ``scan_out``
     - none
     - not timed in func mode
     - not timed in func mode
     - 10 fF
   * - every port, shift mode
     - both, 50 ns
     - 20 ns
     - 30 ns
     - as in func mode

What the neighbours must meet:

- The hit finders abut the block. They must launch ``hit*_data`` and ``hit*_valid`` from a register and bring them to the pins within 4.8 ns of the ``clk_core`` edge, and must capture ``hit*_ready`` with at most 4.8 ns from the pin.
- The link formatter lies across the chip. It has 5.4 ns on each side of the candidate stream, wire included.
- The minimum delays are 0 ns, so each side meets hold on its own.
- The budgets count from the mean arrival of ``clk_core`` at the block's port registers, so any skew between that arrival and the clock at your registers comes out of your side. In both revisions the ``clk_core`` port registers lie within 0.086 ns of their mean arrival at ss_100C_1v60 in func mode.
- Every port has a buffer next to its pin. A wire load beyond 10 fF (25 fF on the candidate stream) must be counted in your side of the budget.

Clock trees
-----------

Each clock has its own tree from its pin. The insertion delay is the arrival of the rising edge at the flop and SRAM clock pins, counted from the pin, with the 5% derate of late paths. The skew is the latest minus the earliest of these arrivals. The figures are read from the final layout of each revision by ``make reports`` and ``make eco-reports`` (``scripts/clock_trees.tcl``), one corner a session, with the SPEF of the hand-off views.

============ ============== ========== ====== =================== ======== =========
Clock        Corner         Revision   Sinks  Insertion min / max Skew     Sink slew
============ ============== ========== ====== =================== ======== =========
``clk_core`` ss_100C_1v60   base       8,182  3.557 / 3.831 ns    0.274 ns 0.183 ns
``clk_core`` ss_100C_1v60   ECO        8,188  3.558 / 3.832 ns    0.274 ns 0.213 ns
``clk_core`` ff_n40C_1v95   base       8,182  1.290 / 1.408 ns    0.118 ns 0.083 ns
``clk_core`` ff_n40C_1v95   ECO        8,188  1.290 / 1.408 ns    0.118 ns 0.094 ns
``clk_cfg``  ss_100C_1v60   both       79     1.019 / 1.037 ns    0.018 ns 0.134 ns
``clk_cfg``  ff_n40C_1v95   both       79     0.387 / 0.395 ns    0.008 ns 0.060 ns
============ ============== ========== ====== =================== ======== =========

The ECO revision adds six sinks to ``clk_core`` on existing leaf buffers and changes the tree nowhere else, and ``clk_cfg`` is equal in both revisions to 1 ps. Its worst sink slew is at the clock pin of ``u_regs.cfg_ceiling[5]``. The tree of ``clk_core`` holds 805 buffers and 9 clock gates in 9 to 13 levels, and its worst slew at any pin is 0.414 ns at ss_100C_1v60, against the limit of 0.75 ns. The tree of ``clk_cfg`` holds 10 buffers in 3 levels.

The latest and earliest ``clk_core`` sinks at ss_100C_1v60 are the two clock pins of ``u_chainer.u_charge1.u_macro`` (3.831 and 3.557 ns). Among flops alone the skew is 0.225 ns. The setup skew that ``report_clock_skew`` gives (2.420 ns) pairs a flop with the clock pin of the Bragg check's clock gate near the root, so it measures the gate's enable check and not the tree.

Register port
-------------

The host must follow these rules:

- Use the four-phase handshake of the Godwit-TRG interface, section Register port. Hold ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` until ``cfg_ack`` rises, then drop ``cfg_req``, and raise the next request only after ``cfg_ack`` has fallen.
- Drop ``cfg_req`` while ``rst_cfg_n`` is asserted. You may raise it in the first ``clk_cfg`` cycle after the release.
- Write 63 to ``THRESH[29:24]`` in every write of ``THRESH``. The base revision ignores the field, and the ECO revision uses it as its integral ceiling, whose widest setting is 63.
- Keep ``MATCH.tick_window`` + 2 ``CHAIN.gap`` + the tick-marker spacing of the hit finders at or below 45 ticks (the Godwit-TRG specification, section Latency and windows). The reset values (24 and 8) leave room for a marker every 4 ticks only, while the hit finders may space them by up to 16 ticks. Set the windows for your hit finders.
- After a write of ``TMPL0``, ``TMPL1`` or ``CUT`` the Bragg check stops starting fits for 11 ``clk_core`` cycles while it updates its template terms. Write the template and cuts before the run starts.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low, asserted asynchronously and released inside the block on their own clocks. Hold each for at least 400 ns, which is four ``clk_cfg`` periods and 33 ``clk_core`` periods, and keep both clocks running while either reset is asserted. Each reset reaches the other domain's side of the register port through a synchronizer, which clears on that domain's clock edges. You may assert the resets alone or together, in any order. The outcome of a reset during a register access is given in the Godwit-TRG interface, section Resets.

After ``rst_core_n`` is released, ``hit0_ready`` and ``hit1_ready`` stay low for two ``clk_core`` cycles, and replay starts after 1,024 slots (2,048 cycles). Set ``CTRL.flush`` at the end of a run to end every open segment and let every end point leave.

Scan
----

There are eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold the ``clk_core`` flops and are balanced to within one flop, and chain 7 holds the ``clk_cfg`` flops.

======= ====== ====== ===========
Chain   Base   ECO    Clock
======= ====== ====== ===========
0       1,166  1,167  ``clk_core``
1       1,167  1,168  ``clk_core``
2       1,166  1,167  ``clk_core``
3       1,167  1,168  ``clk_core``
4       1,166  1,167  ``clk_core``
5       1,167  1,168  ``clk_core``
6       1,167  1,167  ``clk_core``
7       79     79     ``clk_cfg``
======= ====== ====== ===========

====== ================================= ================================================ ==========================================
Mode   ``scan_en``, ``test_mode``         Clocks                                           Use
====== ================================= ================================================ ==========================================
func   0, 0                              ``clk_core`` 12.0 ns, ``clk_cfg`` 100 ns         Operation
shift  1, 1                              both at 50 ns (20 MHz)                           Scan shift
====== ================================= ================================================ ==========================================

In shift mode ``test_mode`` bypasses the reset synchronizers, so the reset pins control the flops directly, and ``scan_en`` opens every clock gate. Only these two modes are timed. Capture with ``scan_en`` low and ``test_mode`` high is not a timed mode of this release. Hold ``scan_en`` and ``test_mode`` at 0 in operation.

ECO revision
------------

The ECO revision rejects hits whose integral exceeds 64 times the 6-bit ceiling in ``THRESH[29:24]``. Such a hit joins no cluster, live or on replay, but is still chained, fitted and replayed. The field resets to 63 and reads back, and ``ID`` reads 0x47545202. A host that writes 63 to the field, as it must for the base revision, keeps the ECO revision at its widest ceiling. On the sustained workload of the testbench this changes no record, because none of the 41 hits above 4,032 counts lies in the window of an end point.

The change was made on the routed base layout. Macros, pins, outline and clock tree are unchanged apart from the six new clock sinks.

=============================================== =========
Change                                          Count
=============================================== =========
Ceiling registers (scan flops set by reset)     6
Cells added, registers included                 134
Cells of the base layout resized                35
Cells of the base layout moved                  60
Cells removed                                   0
=============================================== =========

The ceiling registers stand in ``u_regs`` beside ``u_regs.cfg_min_hits`` and share its clock leaf and reset. Each joined a different chain of ``clk_core``, so that the chains stay balanced. The ceiling term sits between ``u_matcher.hit_valid`` and the root of its broadcast tree, so every entry's compare sees it in the same cycle.

SRAM timing estimate
--------------------

The SRAM macros have only a typical timing view, which sign-off derates by 10%, and no view covers 1.60 V and 100 C. The table gives, for each macro at ss_100C_1v60, the worst setup slack of the paths into its inputs and of the paths from its read data. The setup time of a port may grow by its input slack, and the typical clock-to-output by its read slack divided by the derate of 1.10, before a path fails. The figures come from ``make reports`` and ``make eco-reports`` (``scripts/sram_timing.tcl``) and are estimates. This is an analysis for the chip team and no sign-off check.

=============================== ====================== ================== ================== ==============================
Macro                           Worst input pin        Input slack,       Read slack,        Clock-to-output may grow by,
                                                       base / ECO         base / ECO         base / ECO
=============================== ====================== ================== ================== ==============================
``u_chainer.u_head0.u_macro``   ``addr0[6]``           1.324 / 1.188 ns   3.343 / 3.319 ns   3.039 / 3.017 ns
``u_chainer.u_head1.u_macro``   ``addr1[7]``           1.674 / 1.370 ns   3.702 / 3.700 ns   3.365 / 3.363 ns
``u_chainer.u_charge0.u_macro`` ``csb0``               4.823 / 4.812 ns   2.137 / 2.138 ns   1.943 / 1.943 ns
``u_chainer.u_charge1.u_macro`` ``csb0``               5.169 / 5.159 ns   3.449 / 3.450 ns   3.136 / 3.136 ns
``u_delay.u_line0.u_macro``     ``din0[20]``           3.347 / 3.345 ns   2.099 / 2.099 ns   1.908 / 1.908 ns
``u_delay.u_line1.u_macro``     ``csb1``               3.217 / 3.213 ns   2.305 / 2.305 ns   2.095 / 2.095 ns
``u_delay.u_line2.u_macro``     ``din0[29]``           3.606 / 3.603 ns   3.230 / 3.230 ns   2.937 / 2.936 ns
``u_delay.u_line3.u_macro``     ``csb1``               3.630 / 3.626 ns   3.309 / 3.313 ns   3.008 / 3.012 ns
=============================== ====================== ================== ================== ==============================

The head RAMs' address and select inputs, which come from ``u_ingress.iss_channel[0]``, have the least margin, and the ECO revision takes 0.14 to 0.30 ns of it, where its worst pins are ``addr1[6]`` of ``u_head0`` and ``csb1`` of ``u_head1``. The smallest margin on read data is 1.91 ns of clock-to-output on ``u_delay.u_line0.u_macro``. Neither figure includes a derate of the macros' setup times, which the constraints do not derate.

Estimates and open items
------------------------

Every path that starts or ends at an SRAM, and the power of the SRAMs, rests on the typical-only views with a 10% derate and 8 mW a macro, so these figures are estimates. Sign-off does not read density fill, judge the inside of the SRAMs, search the shift mode for crossings, or judge Gray coding, pulse widths and reconvergence.
