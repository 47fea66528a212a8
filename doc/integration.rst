Godwit-TRG integration notes
============================

Godwit-TRG is a hard block with one flat level, ``godwit_trg``, built in sky130hd with eight SRAM macros of the kit. From release 1.3 it comes in two outlines, the product's and a compact derivative's, and from release 1.4 also as a speed grade at 100 MHz on the product's outline; each is described in its own section below. Everything else here is the product's. It is delivered in two revisions. The base revision is the frozen RTL of the first release with the clock gates of release 1.2, which change no register's next state, and its base layers hold spare cells. The ECO revision adds the integral ceiling of ``THRESH[29:24]`` by a metal-only change of the routed base layout, made from those spare cells. Both have the same outline, pins, macros, supply straps, clock tree and front-end layers, so you can place either one in the same spot of the chip, and the ECO needs new metal and via masks only.

The die is 2904.44 um by 1944.80 um (5,648,555 um2) with the long edge north, and the core is 2884.20 um by 1923.04 um. The outline was sized for 45% utilization at the RTL freeze of the first release, and since release 1.2 it is frozen as the block's footprint in the chip, so later netlists do not change it. The hit streams and the candidate stream have their pins on the north edge, and the register port, clocks, resets and scan pins are on the west edge. Signals are routed on met1 to met4, and met5 carries only the power straps, whose ends on the west and east edges are the supply pins.

The function, ports and registers are given in the Godwit-TRG interface, and the floorplan, clocking and scan are derived in the Godwit-TRG specification. The figures below come from run 18, the layouts of the RTL in which a held slot ends two heads, unless another run is named.

Views
-----

``make handoff`` writes the views of the base revision into ``build/handoff`` and ``make eco-handoff`` those of the ECO revision into ``build/eco/handoff``. Both build from a clean checkout, each from the routed database of its revision. Run 18 wrote the Liberty and SPEF views of each corner of the layouts whose clock-tree and SRAM reports it gives, which those reports and the layout tool's power analysis read, but not the GDS, LEF, netlist and SDC views.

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

The static IR drop is measured from these 138 feed points, on the activity of the sustained workload with every SRAM at 8 mW.

Sign-off takes the power of the sustained workload over its streaming part, from the clock edge that takes the first hit to the edge that takes the last one (37,218 ns to 336,642 ns of the testbench's workload run, 24,952 cycles at 12.0 ns), so that idle cycles before and after do not lower the average.

Sign-off measured no power and no IR drop on run 18's layouts. Both checks take their activity from the testbench's workload run with the trace comparison, and that comparison is an open item. The scrubber now takes a stale head of eight or more hits ahead of every other, so 15 of the workload's 48 records leave 2 or 4 cycles earlier than in the locked trace, each with the same content, and the locked trace has not yet been renewed from this RTL. For comparison, run 17's sign-off of both revisions of 27c313a, the layouts that run 18 replaces, gave these figures:

================================ =============== ===============
Figure (sign-off, run 17)        Base            ECO
================================ =============== ===============
Power, sustained workload        126.22 mW       126.26 mW
of which SRAM allowance (limits) 64.00 mW        64.00 mW
of which SRAM view               34.14 mW        34.14 mW
of which flops                   8.45 mW         8.46 mW
of which clock tree              10.08 mW        10.10 mW
of which logic                   9.54 mW         9.56 mW
Standard cells                   28.07 mW        28.11 mW
Worst static drop, ``VDD``       0.44% (7.83 mV) 0.44% (7.83 mV)
Worst static drop, ``VSS``       0.45% (8.14 mV) 0.45% (8.15 mV)
================================ =============== ===============

The two SRAM lines are not a measurement. The allowance is the 8 mW a macro that the limits add for power and IR drop, and the view line is the kit's typical view, which charges the same energy on every edge of both clock pins whatever the chip select, so it does not fall when a macro is idle. The SRAM clocks are not gated, because the macro's own control already gates its internals by chip select. In run 17 the worst drop of both rails lay at ``u_delay.u_line0.u_macro`` for ``VDD`` (x = 1155 um, y = 260 um) and ``u_delay.u_line2.u_macro`` for ``VSS`` (x = 1155 um, y = 758 um).

The block is held to 3% on each rail. The drop of the chip's grid up to the block's pins adds to it, so the chip must keep its own share within the rest of the budget.

At a low rate the block draws less. The layout tool's own power analysis of the base layout (``make flow-power``, run 18) read a simulation dump of the final netlist at tt_025C_1v80, with the SRAMs' view alone and no allowance. Its workload run has no trace comparison, and it passed. These are the only power figures of run 18:

============================ ========== ================
Figure (layout tool, run 18) Quiet test Workload, window
============================ ========== ================
Flops                        7.17 mW    8.48 mW
Clock tree                   11.29 mW   11.95 mW
Logic                        4.01 mW    9.06 mW
Standard cells               22.47 mW   29.49 mW
SRAM view                    34.14 mW   34.14 mW
============================ ========== ================

The quiet test is the testbench's run of tick markers, idle and disabled streams, flushes and ageing cases (``+test=quiet``), in which few hits arrive. Its standard cells draw 22.47 mW, of which the free-running part of the clock tree and the ungated flops are most. The same analysis of the workload over sign-off's window reads 29.49 mW. On run 17's layouts it read 27.38 mW, against that sign-off's 28.07 mW. Add 8 mW a macro for the SRAMs, as the limits do, at any rate.

The clocks of 7,736 of the 9,477 flops are gated. Each gate is a ``sky130_fd_sc_hd__sdlclkp`` cell in front of one group of registers, with ``scan_en`` on its test enable, so that every flop shifts in scan mode. The specification's clock-gate table gives each group, its register count and its enable; the clock-tree report (``make reports``) lists every gate with its sinks.

============================================= ===== =====================
Group                                         Gates Registers a gate
============================================= ===== =====================
Chainer open map, words of 32 heads           16    32
Chainer age map, words of 16 heads            32    32
Chainer early map, words of 32 heads          16    32
Chainer full map, words of 32 heads           16    32
Chainer home map, words of 16 homes           32    32
Chainer slot, update and charge stages        3     213, 121, 32
Chainer end queue entries                     8     35
Delay-line pending words and home tags        16    37 and 10
Delay-line replayed word                      1     47
Matcher end points, one per entry             24    49
Matcher clusters, one per entry               24    46
Matcher pending allocation                    1     39
Bragg check datapath (since release 1.0)      1     586
Register file (since release 1.0)             8     3 to 32
============================================= ===== =====================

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
- The budgets count from the mean arrival of ``clk_core`` at the block's port registers, so any skew between that arrival and the clock at your registers comes out of your side. The ``clk_core`` port registers lie within 0.132 ns (base) and 0.134 ns (ECO) of the mean arrival of the block's flops at ss_100C_1v60 in func mode (run 18, ``make port-skew``). None of them has a clock gate.
- Every port has a buffer next to its pin. A wire load beyond 10 fF (25 fF on the candidate stream) must be counted in your side of the budget.

Clock trees
-----------

Each clock has its own tree from its pin. The insertion delay is the arrival of the rising edge at the flop and SRAM clock pins, counted from the pin, with the 5% derate of late paths. The skew is the latest minus the earliest of these arrivals, and the flops' skew that among the flops alone. The figures are run 18's, read from the final layout of each revision by ``make reports`` and ``make eco-reports`` (``scripts/clock_trees.tcl``), one corner a session, with the SPEF of the hand-off views.

============ ============== ========== ====== =================== ======== ======== =========
Clock        Corner         Revision   Sinks  Insertion min / max Skew     Flops    Sink slew
============ ============== ========== ====== =================== ======== ======== =========
``clk_core`` ss_100C_1v60   base       9,475  4.212 / 4.663 ns    0.451 ns 0.451 ns 0.196 ns
``clk_core`` ss_100C_1v60   ECO        9,475  4.218 / 4.686 ns    0.468 ns 0.468 ns 0.200 ns
``clk_core`` ff_n40C_1v95   base       9,475  1.527 / 1.680 ns    0.153 ns 0.153 ns 0.089 ns
``clk_core`` ff_n40C_1v95   ECO        9,475  1.528 / 1.688 ns    0.159 ns 0.159 ns 0.091 ns
``clk_cfg``  ss_100C_1v60   base       83     1.036 / 1.045 ns    0.008 ns 0.008 ns 0.140 ns
``clk_cfg``  ss_100C_1v60   ECO        83     1.042 / 1.050 ns    0.008 ns 0.008 ns 0.141 ns
``clk_cfg``  ff_n40C_1v95   base       83     0.394 / 0.397 ns    0.003 ns 0.003 ns 0.063 ns
``clk_cfg``  ff_n40C_1v95   ECO        83     0.396 / 0.399 ns    0.004 ns 0.004 ns 0.064 ns
============ ============== ========== ====== =================== ======== ======== =========

The sinks include the spare flops on ``clk_core`` and on ``clk_cfg``, which the tree builder clocks like the other flops. The ECO revision keeps every cell of both trees and its sinks, and the ceiling registers are spare flops that were sinks already. On the extracted wires its earliest and mean insertion delays differ from the base's by at most 7 ps and its latest by at most 23 ps (``clk_core`` at ss_100C_1v60). The tree of ``clk_core`` holds 1,526 buffers and 198 clock gates in 10 to 14 levels, and its worst slew at any pin is 0.441 ns at ss_100C_1v60, against the limit of 0.75 ns. The tree of ``clk_cfg`` holds 9 buffers in 3 levels.

Since release 1.2 the flops of most registers sit behind a clock gate, 7,736 of the 9,477 flops of the synthesized netlist, and the clock-tree report lists each gate with its level, its arrival and its sinks.

Among flops alone the skew of ``clk_core`` is 0.451 ns at ss_100C_1v60 in the base, above the 0.40 ns that the tree is built against, and setup and hold are met with it at every corner. The SRAM clock pins lie inside the flops' spread, so the skew of all sinks is the same. The port registers' spread is given in Port timing. The setup skew that ``report_clock_skew`` gives (2.315 ns) pairs a flop with the clock pin of a clock gate near the root, so it measures the gate's enable check and not the tree.

Register port
-------------

The host must follow these rules:

- Use the four-phase handshake of the Godwit-TRG interface, section Register port. Hold ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` until ``cfg_ack`` rises, then drop ``cfg_req``, and raise the next request only after ``cfg_ack`` has fallen.
- Drop ``cfg_req`` while ``rst_cfg_n`` is asserted. You may raise it in the first ``clk_cfg`` cycle after the release.
- Write 63 to ``THRESH[29:24]`` in every write of ``THRESH``. The base revision ignores the field, and the ECO revision uses it as its integral ceiling, whose widest setting is 63.
- Keep ``MATCH.tick_window`` + 4 age steps + the tick-marker spacing of the hit finders at or below 45 ticks (the Godwit-TRG specification, section Latency and windows). An age step is half of ``CHAIN.gap`` rounded up, so four steps are 2 ``CHAIN.gap`` for an even gap and 2 ``CHAIN.gap`` + 2 for an odd one. The limit holds for a gap of 5 or more. With a gap of 3 or 4 keep the sum at 44 ticks, and with 2 or less at 43. The bound allows for eight segments of eight or more hits ending ahead of a muon in a head RAM whose port cycles a block of hits fills, read three in each 17 slots, and for held slots at most one in 17 before the muon goes stale. The reset values (24 and 8) with a marker every 4 ticks need 44 ticks, within the limit. Set the windows for your hit finders, which may space their markers by up to 16 ticks.
- After a write of ``TMPL0``, ``TMPL1`` or ``CUT`` the Bragg check stops starting fits for 11 ``clk_core`` cycles while it updates its template terms. Write the template and cuts before the run starts.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low, asserted asynchronously and released inside the block on their own clocks. Hold each for at least 400 ns, which is four ``clk_cfg`` periods and 33 ``clk_core`` periods, and keep both clocks running while either reset is asserted. ``clk_cfg`` may stop between register accesses while neither reset is asserted, because the data path does not use it. Each reset reaches the other domain's side of the register port through a synchronizer, which clears on that domain's clock edges. You may assert the resets alone or together, in any order. The outcome of a reset during a register access is given in the Godwit-TRG interface, section Resets.

After ``rst_core_n`` is released, ``hit0_ready`` and ``hit1_ready`` rise as given in the Godwit-TRG interface, section Hit streams, and replay starts after 1,024 slots (2,048 cycles). Set ``CTRL.flush`` at the end of a run to end every open segment and let every end point leave.

Scan
----

There are eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold the ``clk_core`` flops and are balanced to within one flop, and chain 7 holds the ``clk_cfg`` flops.

======= ====== ====== ===========
Chain   Base   ECO    Clock
======= ====== ====== ===========
0       1,351  1,351  ``clk_core``
1       1,351  1,351  ``clk_core``
2       1,351  1,351  ``clk_core``
3       1,352  1,352  ``clk_core``
4       1,351  1,351  ``clk_core``
5       1,351  1,351  ``clk_core``
6       1,352  1,352  ``clk_core``
7       83     83     ``clk_cfg``
======= ====== ====== ===========

The chains hold the spare flops too, 61 on ``clk_core`` and 4 on ``clk_cfg``. Chain 6 starts at a spare flop (``spare_g0_4_011_sdfrtp_1``), and no chain ends on one. The ECO keeps every chain as it is, because its ceiling registers are spare flops that were stitched in the base.

====== ================================= ================================================ ==========================================
Mode   ``scan_en``, ``test_mode``         Clocks                                           Use
====== ================================= ================================================ ==========================================
func   0, 0                              ``clk_core`` 12.0 ns, ``clk_cfg`` 100 ns         Operation
shift  1, 1                              both at 50 ns (20 MHz)                           Scan shift
====== ================================= ================================================ ==========================================

In shift mode ``test_mode`` bypasses the reset synchronizers, so the reset pins control the flops directly, and ``scan_en`` opens every clock gate. Only these two modes are timed. Capture with ``scan_en`` low and ``test_mode`` high is not a timed mode of this release. Hold ``scan_en`` and ``test_mode`` at 0 in operation.

Spare cells
-----------

The base layers hold 1,012 spare cells and 144 tie cells in 54 islands, 1.64% of the 70,444 logic cells of run 18's final base layout (1.44% without the tie cells). They let you make the ceiling ECO, or a late fix of its size, on the metal and via masks alone. Every spare is named ``spare_ISLAND_NNN_CELL`` (for example ``spare_m_012_a21o_1``) and every tie cell ``spare_ISLAND_tieN``, and all are placed ``FIXED`` in the DEF. ``make spare-report`` lists each spare with its cell and position from the final DEF (``build/reports/spares.txt``), and checks that every island of a planned function holds at least twice the cells that the trial netlist of the ceiling ECO needs there (``eco/trial_netlist.v``).

========= ============== ===== ===== ===================================================================
Island    Centre (um)    Cells Ties  Use
========= ============== ===== ===== ===================================================================
``m``     1422.8, 1175.0 132   23    Ceiling registers (12 ``sdfstp``), term, broadcast root driver, taps of
                                     the matcher's input register, which a 60 um region keeps beside it
``r``     364.3, 1561.3  68    13    Address taps and decode, ID byte and ceiling read-back into the read data
``e``     676.2, 1618.4  9     1     Tap of the THRESH clock gate's enable
``s0``    24.8, 1648.3   32    3     Repeater stop at the held write data
``s1``    321.1, 1547.7  32    3     Repeater stop
``s2``    615.9, 1534.1  32    3     Repeater stop
``s3``    921.8, 1536.8  32    3     Repeater stop
``s4``    1218.1, 1109.8 32    3     Repeater stop, the last before ``m``
``c``     63.5, 1632.0   13    2     Two spare flops of each reset kind on ``clk_cfg``, beside ``u_cfg``
``gI_J``  see below      14    2     One spare flop on ``clk_core`` each, ``sdfrtp`` and ``sdfstp`` in turn
========= ============== ===== ===== ===================================================================

The centre is the median of the lower-left corners of an island's cells, in um. The 45 grid islands lie at a 230 um pitch over the standard-cell area outside the macro rows, their channels and the head RAMs, where a site is free: ``g0_4`` (121, 1047), ``g0_5`` (122, 1276), ``g0_6`` (120, 1507), ``g1_4`` (353, 1047), ``g1_7`` (350, 1735), ``g2_4`` (580, 1047), ``g2_7`` (584, 1735), ``g3_4`` (812, 1047), ``g3_6`` (810, 1507), ``g3_7`` (810, 1735), ``g4_4`` (1043, 1047), ``g4_7`` (1040, 1735), ``g5_4`` (1270, 1047), ``g5_7`` (1274, 1735), ``g6_4`` (1501, 1047), ``g6_6`` (1500, 1507), ``g6_7`` (1500, 1735), ``g7_4`` (1733, 1047), ``g7_5`` (1733, 1276), ``g7_6`` (1730, 1507), ``g7_7`` (1730, 1735), ``g8_4`` (1960, 1047), ``g8_5`` (1960, 1276), ``g8_6`` (1964, 1507), ``g8_7`` (1964, 1735), ``g9_4`` (2192, 1047), ``g9_5`` (2191, 1276), ``g9_6`` (2190, 1507), ``g9_7`` (2190, 1735), ``g10_0`` (2425, 125), ``g10_1`` (2420, 356), ``g10_2`` (2420, 585), ``g10_3`` (2425, 816), ``g10_4`` (2423, 1047), ``g10_5`` (2423, 1276), ``g10_6`` (2420, 1507), ``g10_7`` (2420, 1735), ``g11_0`` (2650, 125), ``g11_1`` (2652, 356), ``g11_2`` (2652, 585), ``g11_3`` (2650, 816), ``g11_4`` (2650, 1047), ``g11_5`` (2650, 1276), ``g11_6`` (2654, 1507), ``g11_7`` (2654, 1735).

The 100 um windows at the matcher's input register, at the register port and at the read-data registers hold 30.0%, 21.7% and 40.6% of their area in cells, below the 60% target. A partial placement blockage holds the register port's window to 35% up to legalization.

Each grid island holds ``inv_2``, two ``buf_4``, ``buf_8``, ``nand2_1``, ``nor2_1``, ``xnor2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``dlygate4sd3_1``, two ``diode_2`` and a flop. The planned islands also hold ``a21o``, ``and2``, ``and2b``, ``or2``, ``nor3b``, ``nor4``, ``nor4b``, ``buf_16`` and spares of both reset kinds, and every island holds ``diode_2`` cells for antenna repair and delay cells for hold.

To use a spare gate, take the ``dont_touch`` mark off it, disconnect its inputs from the tie net, connect its pins, delete the wires of every net whose pins changed and route those nets again. A spare flop is already clocked by a leaf of its clock tree and stitched into a chain, with ``scan_en`` on its scan enable. Connect its D and its reset or set pin, and leave its scan pins, so that the chains keep their length. A flop whose register has an enable takes a spare ``mux2`` as its load enable, because its clock must stay on its leaf. Carry a long net through spare buffers of the repeater stops and the grid islands, with each hop within 600 um (Manhattan) of a ``buf_4`` and 1000 um of a ``buf_8``, which keeps the slew near 0.6 ns at ss_100C_1v60 against the limit of 0.75 ns. The stops lie on the straight line from the held write data to ``m``, which crosses ``u_chainer.u_head1.u_macro`` between ``s3`` and ``s4``, so a net that follows the stops alone has a hop of 0.72 mm there. Where a long net breaks the antenna rule, break it at a spare buffer or connect a spare ``diode_2``, since the router's own antenna repair adds cells. ``eco/eco.tcl`` does all of this for the ceiling ECO, and chooses each net's buffers on the path of least wire within those reaches.

ECO revision
------------

The ECO revision rejects hits whose integral exceeds 64 times the 6-bit ceiling in ``THRESH[29:24]``. Such a hit joins no cluster, live or on replay, but is still chained, fitted and replayed. The field resets to 63 and reads back, and ``ID`` reads 0x47545202. A host that writes 63 to the field, as it must for the base revision, keeps the ECO revision at its widest ceiling. On the sustained workload of the testbench this changes no record, because none of the 41 hits above 4,032 counts lies in the window of an end point.

From release 1.1 the ECO is a metal-only change of the routed base layout. On run 18's base it reconnects 127 spare cells and routes 225 nets again, and no cell of the base is added, removed, resized or moved, fill and decap included. Macros, pins, outline, clock tree, scan chains and every front-end layer are those of the base. You order new masks only for the layers below, which the per-layer comparison of the two GDS files gives (``make eco-masks``, ``build/eco/pnr/masks.txt``). The areas in the table below and the spares of the functions after it are those of run 18's ECO, from its mask comparison and its ECO record.

=================== ========= ============================
Mask                GDS layer Changed area (XOR)
=================== ========= ============================
``mcon``            67/44     11.6 um2
``met1``            68/20     1,721.7 um2
``via``             68/44     35.0 um2
``met2``            69/20     1,271.1 um2
``via2``            69/44     31.4 um2
``met3``            70/20     3,855.0 um2
``via3``            70/44     18.1 um2
``met4``            71/20     1,741.4 um2
=================== ========= ============================

``via4``, ``met5``, the pin and label layers and all 34 front-end layers, ``li1`` and ``licon1`` among them, are identical in both files. Sign-off's frozen check finds the base layers, pins, pin order, outline and clock tree unchanged.

=============================================== =============================================================
Function of the patch                           Spares
=============================================== =============================================================
Ceiling registers                               6 ``sdfstp_1`` of ``m``, on ``clk_core`` leaves, set by the core reset
Load enables of the ceiling registers           6 ``mux2_1`` of ``m``
Read-back of the ceiling                        6 ``buf_4`` of ``m``, then spare buffers of ``s4``, ``s3``, ``s2`` and five grid islands
Write data and load enable to ``m``             taps at ``c``, ``s0`` and ``g2_7``, then ``buf_4`` and ``buf_8`` of ``s1`` to ``s4`` and 14 grid islands
Taps of the matcher's input register            9 ``buf_4`` of ``m``
Ceiling term and broadcast root                 ``and2b``, ``xnor2``, ``a21o``, ``and2``, ``nor4b_2`` and ``buf_8`` of ``m``
Address decode, ID byte, THRESH read data       ``buf_4`` taps of ``s0``, then ``nor4b``, ``nor3b``, ``nor4``, ``and2b``, ``or2``, ``a21o`` and a ``buf_4`` of ``r``
=============================================== =============================================================

The ECO record (``make eco-record``, ``build/eco/pnr/eco_record.rst``) names the spare of every function with its position, and the nets routed again. The ceiling term sits between ``u_matcher.hit_valid`` and the root of its broadcast tree, so every entry's compare sees it in the same cycle. At ss_100C_1v60 the flow reads 4.38 ns of setup slack through the root of the broadcast tree in the base and 1.76 ns in the ECO, and sign-off reads a worst setup slack of +1.042 ns in the base and +0.969 ns in the ECO (run 18).

SRAM timing estimate
--------------------

The SRAM macros have only a typical timing view, which sign-off derates by 10%, and no view covers 1.60 V and 100 C. The table gives, for each macro at ss_100C_1v60, the worst setup slack of the paths into its inputs and of the paths from its read data. The setup time of a port may grow by its input slack, and the typical clock-to-output by its read slack divided by the derate of 1.10, before a path fails. The figures come from ``make reports`` and ``make eco-reports`` (``scripts/sram_timing.tcl``) and are estimates. This is an analysis for the chip team and no sign-off check.

=============================== ====================== ================== ================== ==============================
Macro                           Worst input pin (base) Input slack,       Read slack,        Clock-to-output may grow by,
                                                       base / ECO         base / ECO         base / ECO
=============================== ====================== ================== ================== ==============================
``u_chainer.u_head0.u_macro``   ``csb0``               1.515 / 1.508 ns   3.690 / 3.698 ns   3.354 / 3.361 ns
``u_chainer.u_head1.u_macro``   ``csb1``               1.621 / 1.611 ns   3.524 / 3.529 ns   3.204 / 3.208 ns
``u_chainer.u_charge0.u_macro`` ``din0[6]``            6.504 / 6.487 ns   2.830 / 2.831 ns   2.572 / 2.574 ns
``u_chainer.u_charge1.u_macro`` ``addr0[4]``           7.138 / 7.119 ns   3.641 / 3.642 ns   3.310 / 3.311 ns
``u_delay.u_line0.u_macro``     ``din0[11]``           3.858 / 3.849 ns   2.809 / 2.817 ns   2.553 / 2.561 ns
``u_delay.u_line1.u_macro``     ``addr1[7]``           4.097 / 4.091 ns   2.649 / 2.652 ns   2.408 / 2.411 ns
``u_delay.u_line2.u_macro``     ``din0[11]``           4.247 / 4.239 ns   3.436 / 3.444 ns   3.124 / 3.131 ns
``u_delay.u_line3.u_macro``     ``csb1``               4.614 / 4.607 ns   3.151 / 3.154 ns   2.865 / 2.867 ns
=============================== ====================== ================== ================== ==============================

The head RAMs' inputs have the least input margin (1.515 ns at ``u_chainer.u_head0.u_macro``'s ``csb0``, and 3.858 ns at the delay line's ``u_delay.u_line0.u_macro``), and the ECO revision changes each margin by at most 0.02 ns. The smallest margin on read data is 2.408 ns of clock-to-output on ``u_delay.u_line1.u_macro``. Neither figure includes a derate of the macros' setup times, which the constraints do not derate. The figures are run 18's.

Compact derivative
------------------

From release 1.3 the block also comes as a compact derivative, for a chip with less room for the trigger processor. Its levels are ``godwit_trg_compact``, the base revision with spare cells, and ``godwit_trg_compact_eco``, the ceiling ECO made metal-only on the derivative's routed base. The top module is ``godwit_trg`` in both, with the same ports, function, registers, constraints and targets as the product, so the interface, port timing, register port, resets and scan above apply unchanged. Only the outline, the pin positions, the supply pins and the layout differ. The derivative's floorplan is derived in the Godwit-TRG specification, section Compact derivative.

The die is 2,521.26 um by 1,689.12 um (4,258,711 um2, 75% of the product's), with the long edge north, and the core is 2,501.02 um by 1,667.36 um at (10.12, 10.88) um. Like the product's, the outline is frozen. In run 18 the head RAMs stand on the floor of the logic band, three channels apart, with their lower-left corners at y = 1,047.20 um and x = 210.22 and 930.12 um.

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
     - x = 578.45 to 942.77 um, west to east
   * - north
     - ``cand_data[0]`` to ``[63]``, ``cand_valid``, ``cand_ready``
     - met2
     - 3.68 um
     - x = 1,891.29 to 2,130.49 um, west to east
   * - west
     - The product's west ports in the product's order
     - met3
     - 6.12 or 5.44 um
     - y = 1,638.46 down to 1,074.06 um, north to south

The north pins lie at y = 1,688.12 um and the west pins at x = 1.00 um. The west pins sit on met3 tracks, 6.12 um apart with 16 steps of 5.44 um among them. ``clk_cfg`` enters at y = 1,200.54 um and ``clk_core`` at y = 1,188.30 um.

The supply pins are the product's met5 straps, 3.2 um wide with ``VDD`` and ``VSS`` alternating every 28 um, cut to the derivative's width: 30 ``VDD`` straps at y = 24.88 + 56 k um and 30 ``VSS`` straps at y = 52.88 + 56 k um, each reaching the west and east die edges. As for the product, you must connect the chip's met5 straps to both ends of every strap, at x = 1.0 and 2,520.26 um, which is where sign-off feeds the supplies.

The derivative's figures of run 18, from the sign-off of both revisions:

================================ =============== ===============
Figure (sign-off, run 18)        Base            ECO
================================ =============== ===============
Setup, func, ss_100C_1v60        +0.409 ns       +0.329 ns
Hold, func and shift             +0.092 ns (ff)  +0.094 ns (ff)
Scan shift, ss_100C_1v60         +12.328 ns      +12.307 ns
Port-register skew               0.356 ns        0.369 ns
================================ =============== ===============

Sign-off measured no power and no IR drop on the derivative's run 18 layouts, for the reason given in Power. The layout tool's own analysis (``make FAMILY=compact flow-power``) reads 21.81 mW in the standard cells on the quiet test and 29.07 mW over the workload's window at tt_025C_1v80. On run 17's layouts, which run 18 replaces, sign-off read 29.48 mW in the standard cells of the base over the product's power window and a worst drop of 0.41% (7.33 mV), on ``VSS``.

The tree of ``clk_core`` holds 1,417 buffers and 198 clock gates in 10 to 13 levels, with 4.235 to 4.723 ns of insertion delay at ss_100C_1v60 and 0.488 ns of skew among its 9,461 sinks, the same as among its flops (``make FAMILY=compact reports``). The tree builder spent skew on timing within its limit of 0.40 ns (269.6 ps at the tree stage, by its own estimate), and routing added to it. The ECO revision keeps every cell of the tree. At ss_100C_1v60 its least and mean insertion delays are 9 and 12 ps longer than the base's and its largest 35 ps longer, which takes the skew among its sinks to 0.514 ns (``make FAMILY=compact eco-reports``).

Each repeater stop of the derivative holds six more spare buffers than the product's, because all of its ECO's chains leave the matcher through the stop nearest it, and each grid island a second ``inv_2``, ``nand2_1``, ``nor2_1`` and ``o21ai_1``. The derivative's base layers hold 1,117 spare cells with their tie cells in 40 islands, 1.55% of its 72,296 logic cells, and its 100 um windows at the matcher's input register, the register port and the read-data registers hold 38.4%, 39.7% and 47.6% (``make FAMILY=compact spare-report``). Its ECO reconnects 139 spare cells and routes 235 nets again.

``make FAMILY=compact handoff`` writes the views of the derivative's base revision into ``build/compact/handoff`` and ``make FAMILY=compact eco-handoff`` those of its ECO revision into ``build/compact/eco/handoff``, with the same file names as the product's. The scan chain order is in ``build/compact/pnr/scan_chains.txt`` and ``build/compact/eco/pnr/scan_chains.txt``.

Speed grade
-----------

From release 1.4 the block also comes as a speed grade at 100 MHz. Its levels are ``godwit_trg_fast``, the base revision with spare cells, and ``godwit_trg_fast_eco``, the ceiling ECO made metal-only on the speed grade's routed base. It has the product's outline, pins, pin order, supply pins and macro positions, so it takes the product's place on a chip, and the same ports, function, registers, reset values, register port, resets and scan. What differs is the core clock, the port timing that follows from it, the lookback rule and the layout. The speed grade is derived in the Godwit-TRG specification, section Speed grade.

Clock and port timing
^^^^^^^^^^^^^^^^^^^^^

``clk_core`` runs at 10.0 ns (100 MHz), with 0.36 ns of setup and 0.05 ns of hold uncertainty, the same derates and the same corners. ``clk_cfg`` stays at 100 ns and scan shift at 50 ns. The outside budgets stay in nanoseconds, so the block keeps less of the cycle:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14

   * - Ports
     - Clock
     - Outside
     - Inside
   * - ``hit0_*``, ``hit1_*``
     - clk_core
     - 4.8 ns
     - 5.2 ns
   * - ``cand_*``
     - clk_core
     - 5.4 ns
     - 4.6 ns
   * - ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[6]``
     - clk_core
     - 6.0 ns
     - 4.0 ns
   * - the register port, ``rst_cfg_n``, ``scan_in[7]``, shift mode
     - as the product
     - as the product
     - as the product

The budgets count from the mean arrival of ``clk_core`` at the port registers, as for the product. The crossings of the register port are bounded at 8.0 ns.

Lookback
^^^^^^^^

At 10.0 ns the replay ring of 1,024 slots reaches back 40.9 ticks of a 2 MHz TPC, against 49.1 at 12.0 ns. Keep ``MATCH.tick_window`` + 4 age steps + the tick-marker spacing of the hit finders at or below 38 ticks for a gap of 5 or more, 37 for a gap of 3 or 4 and 36 for a gap of 2 or less (the Godwit-TRG specification, section Speed grade). The reset values exceed it: a tick window of 24 and a gap of 8 with a marker every 4 ticks need 44 ticks, so a Michel hit more than about 18 ticks before its end point could leave the ring before its entry exists. At the default gap and marker spacing, program a tick window of at most 18 before the run starts.

Figures
^^^^^^^

The speed grade's figures of run 18, from the sign-off of both revisions:

================================ =============== ===============
Figure (sign-off, run 18)        Base            ECO
================================ =============== ===============
Setup, func, ss_100C_1v60        +0.199 ns       +0.189 ns
Hold, func and shift             +0.089 ns (ff)  +0.092 ns (ff)
Scan shift, ss_100C_1v60         +11.388 ns      +11.377 ns
Port-register skew               0.135 ns        0.133 ns
================================ =============== ===============

The port-register skew is that of ``clk_core``. Sign-off's summary figure ``port_skew_ns`` (0.351 ns in the base and 0.349 ns in the ECO) is the spread of the ``clk_cfg`` port registers, against their limit of 3 ns. Sign-off measured no power and no IR drop on the speed grade's run 18 layouts, for the reason given in Power. Its power window is that of its workload at 10.0 ns (31,215 ns to 280,735 ns of the testbench's workload run, 24,952 cycles), with every SRAM at 9.6 mW. The standard cells are held to 38.4 mW on the sustained workload, the product's energy per hit at 20% more hits a second. The layout tool's own analysis of the base (``make FAMILY=fast flow-power``) reads 25.39 mW in the standard cells on the quiet test and 33.59 mW on the workload's window. On run 17's layouts, which run 18 replaces, sign-off read 35.01 mW in the standard cells of the base and a worst drop of 0.54% (9.74 mV), on ``VSS``. Every figure that touches an SRAM rests on the typical-only views and is an estimate.

The tree of ``clk_core`` holds 1,255 buffers and 198 clock gates in 9 to 12 levels, with 4.304 to 4.724 ns of insertion delay at ss_100C_1v60, 0.420 ns of skew among its 9,470 sinks and 0.290 ns among its flops (``make FAMILY=fast reports``, run 18). Its worst slew is 0.206 ns at a sink and 0.490 ns at any pin of the tree. The tree of ``clk_cfg`` holds 20 buffers in 4 to 5 levels, with 0.349 ns of skew at ss_100C_1v60. The ECO revision keeps every cell of both trees, and its insertion delays differ from the base's by at most 14 ps, with 0.417 ns of skew among the sinks of ``clk_core`` and 0.292 ns among its flops at ss_100C_1v60 (``make FAMILY=fast eco-reports``). The speed grade's base layers hold 1,006 spare cells with their tie cells in 47 islands, 1.39% of its 72,328 logic cells, and its 100 um windows at the matcher's input register, the register port and the read-data registers hold 22.2%, 57.6% and 59.5%. Its ECO reconnects 103 spare cells and routes 183 nets again. Six of those spares are the buffers that drive read-data gate wires longer than 200 um, four beside the old drivers in ``s1`` and two in ``r``.

Views
^^^^^

``make FAMILY=fast handoff`` writes the views of the speed grade's base revision into ``build/fast/handoff`` and ``make FAMILY=fast eco-handoff`` those of its ECO revision into ``build/fast/eco/handoff``, with the same file names as the product's, each timing model and SPEF in a session of its own. The timing models carry the speed grade's constraints at 10.0 ns. The scan chain order is in ``build/fast/pnr/scan_chains.txt`` and ``build/fast/eco/pnr/scan_chains.txt``.


Estimates and open items
------------------------

Every path that starts or ends at an SRAM, and the power of the SRAMs, rests on the typical-only views with a 10% derate and 8 mW a macro, so these figures are estimates. Sign-off does not read density fill, judge the inside of the SRAMs, search the shift mode for crossings, or judge Gray coding, pulse widths and reconvergence.

The sign-off verdict of run 18 is SIGNOFF OPEN on all six levels, because the workload's trace comparison against the locked trace is listed open (15 of its 48 records leave 2 or 4 cycles earlier, each with the same content). The items that need that run are open with it: the testbench's workload run, coverage, mutants, the netlist runs of the workload, power, IR drop and the goals that read their figures. Every other check of sign-off passed on the six levels, and the layouts and their figures in these notes are those of run 18.
