Godwit-TRG integration notes
============================

Godwit-TRG is a hard block with one flat level, ``godwit_trg``, built in sky130hd with eight SRAM macros of the kit. Its outline is a rectangle with the long edge north. In the first layout (run 01) the die is 2936.64 um by 1966.56 um. The hit streams and the candidate stream have their pins on the north edge, and the register port, clocks, resets and scan pins are on the west edge. The supply pins are the ends of the met5 straps on the west and east edges. Signals are routed on met1 to met4, and met5 carries only the power straps. The outline follows the synthesized area until RTL freeze, so take the final size from the DEF of the release.

The function, ports and registers are given in the Godwit-TRG interface, and the floorplan, clocking and scan are derived in the Godwit-TRG specification.

Views
-----

You build the views from a clean checkout with ``make final``, which runs synthesis and the seven layout stages and writes the layout views into ``build/pnr``.

=========================== ============================================ ===================================================
View                        File                                         Note
=========================== ============================================ ===================================================
GDS                         ``build/pnr/7_final.gds``                    Cell and SRAM layouts merged in
DEF                         ``build/pnr/7_final.def``                    Routed, with fill
Netlist                     ``build/pnr/7_final.v``                      After layout, with scan chains and clock tree
SPEF                        ``build/pnr/7_final.spef``                   Extracted by the layout tool
SDC, func mode              ``constraints/func.sdc``                     Read with ``constraints/common.sdc``
SDC, shift mode             ``constraints/shift.sdc``                    Read with ``constraints/common.sdc``
Scan chain order            ``build/pnr/scan_chains.txt``                Length, first and last flop of each chain
LEF abstract                not written yet                              See Estimates and open items
Liberty, per corner         not written yet                              See Estimates and open items
=========================== ============================================ ===================================================

The SDC files source the script ``sdc.tcl`` of the sign-off installation, which sets the port delays from the mean clock arrival, so read them from the top folder of the checkout on a machine that has it. The layout also writes ``build/pnr/7_final.sdc``, which is the flow's working copy with ``scan_en`` left free. Use the two mode files instead.

Pins
----

The signal pins are placed in the readout core's port order. A range such as ``hit0_data[0]`` to ``hit0_data[47]`` runs from bit 0 to bit 47 in the direction of the edge.

.. list-table::
   :header-rows: 1
   :widths: 8 52 8 10 22

   * - Edge
     - Ports, in order
     - Layer
     - Pitch
     - Position in run 01 (die)
   * - north
     - ``hit0_data[0]`` to ``[47]``, ``hit0_valid``, ``hit0_ready``, ``hit1_data[0]`` to ``[47]``, ``hit1_valid``, ``hit1_ready``
     - met2
     - 3.68 um
     - x = 702.9 to 1067.2 um, west to east
   * - north
     - ``cand_data[0]`` to ``[63]``, ``cand_valid``, ``cand_ready``
     - met2
     - 3.68 um
     - x = 2223.6 to 2462.8 um, west to east
   * - west
     - ``cfg_req``, ``cfg_we``, ``cfg_addr[0]`` to ``[5]``, ``cfg_wdata[0]`` to ``[31]``, ``cfg_ack``, ``cfg_rdata[0]`` to ``[31]``, ``clk_cfg``, ``rst_cfg_n``, ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - met3
     - 6.80 um
     - y = 1915.68 down to 1276.48 um, north to south

The hit pins are centred at 30% of the core width and the candidate pins at 80%, and the west pins start 40 um below the top of the core. The positions therefore move with the outline until RTL freeze, but the order, the layers and the pitches stay. ``clk_core`` enters at y = 1405.7 um and ``clk_cfg`` at y = 1419.3 um in run 01.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the SRAMs. Its pins are horizontal met5 straps 3.2 um wide that reach both the west and east die edges, 56 um apart for each net with ``VDD`` and ``VSS`` alternating every 28 um. In the run 01 outline there are 35 ``VDD`` straps at y = 24.88 + 56 k um and 34 ``VSS`` straps at y = 52.88 + 56 k um. You must connect the chip's met5 straps to both ends of every strap, which is where sign-off feeds the supplies. Feeding one end only doubles the longest path along a strap to the full width of the block.

The block is held to 3% of static IR drop on each rail, measured from its met5 pins with every SRAM at 8 mW. The drop of the chip's grid up to those pins adds to it, so the chip must keep its own share within what remains of its budget. The block's IR drop has not been run yet.

Port timing
-----------

Port budgets count from the mean arrival of the clock at the block's registers. The outside figure is the part of the period that you may use on your side of the pin, and the block meets the rest.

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
- The budgets count from the mean arrival of ``clk_core`` at the block's port registers, so any skew between that arrival and the clock at your registers comes out of your side. Sign-off checks the spread of the block's own port registers (0.157 ns in run 03).
- Every port has a buffer next to its pin. A wire load beyond 10 fF (25 fF on the candidate stream) must be counted in your side of the budget.

Register port
-------------

The host must follow these rules:

- Use the four-phase handshake of the Godwit-TRG interface, section Register port. Hold ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` until ``cfg_ack`` rises, then drop ``cfg_req``, and raise the next request only after ``cfg_ack`` has fallen.
- Drop ``cfg_req`` while ``rst_cfg_n`` is asserted. You may raise it in the first ``clk_cfg`` cycle after the release.
- Write 63 to ``THRESH[29:24]`` in every write of ``THRESH``. The base revision ignores the field, and the ECO revision uses it as an integral ceiling whose widest setting is 63.
- Keep ``MATCH.tick_window`` + 2 ``CHAIN.gap`` + the tick-marker spacing of the hit finders at or below 45 ticks (the Godwit-TRG specification, section Latency and windows). The reset values (24 and 8) leave room for a marker every 4 ticks.
- After a write of ``TMPL0``, ``TMPL1`` or ``CUT`` the Bragg check stops starting fits for 11 ``clk_core`` cycles while it updates its template terms. Write the template and cuts before the run starts.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low, asserted asynchronously and released inside the block on their own clocks. Hold each for at least 400 ns, which is four ``clk_cfg`` periods and 33 ``clk_core`` periods, and keep both clocks running while either reset is asserted. Each reset reaches the other domain's side of the register port through a synchronizer, which clears on that domain's clock edges. You may assert the resets alone or together, in any order. The outcome of a reset during a register access is given in the Godwit-TRG interface, section Resets.

After ``rst_core_n`` is released, ``hit0_ready`` and ``hit1_ready`` stay low for two ``clk_core`` cycles, and replay starts after 1,024 slots (2,048 cycles). Set ``CTRL.flush`` at the end of a run to end every open segment and let every end point leave.

Scan
----

There are eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold the ``clk_core`` flops and are balanced to within one flop, and chain 7 holds the ``clk_cfg`` flops.

====== ================================= ================================================ ==========================================
Mode   ``scan_en``, ``test_mode``         Clocks                                           Use
====== ================================= ================================================ ==========================================
func   0, 0                              ``clk_core`` 12.0 ns, ``clk_cfg`` 100 ns         Operation
shift  1, 1                              both at 50 ns (20 MHz)                           Scan shift
====== ================================= ================================================ ==========================================

In shift mode ``test_mode`` bypasses the reset synchronizers, so the reset pins control the flops directly, and ``scan_en`` opens every clock gate. Only these two modes are timed. Capture with ``scan_en`` low and ``test_mode`` high is not a timed mode of this release. Hold ``scan_en`` and ``test_mode`` at 0 in operation.

Estimates and open items
------------------------

The SRAM macros have only a typical timing view. Sign-off derates it by 10%, so every path that starts or ends at an SRAM is an estimate, and no corner view of the macros covers 1.60 V and 100 C. The sign-off of run 03, on the first RTL release with 32 end-point entries, gave these figures for timing and layout:

====================================== ==============
Figure                                 Run 03
====================================== ==============
Setup slack, func, ss_100C_1v60        +0.685 ns
Setup slack, shift, ss_100C_1v60       +13.433 ns
Hold slack, worst (ff_n40C_1v95)       +0.092 ns
Clock skew, clk_core                   0.284 ns
Port register skew                     0.157 ns
Router violations                      0
Utilization, cells, taps and macros    48.5%
====================================== ==============

Power and IR drop were not run, and neither was any sign-off group outside timing and layout. The LEF abstract and the Liberty views are not written by the build yet.
