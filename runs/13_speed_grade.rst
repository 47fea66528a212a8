Run 13: the 100 MHz speed grade
================================

Release 1.4 adds a speed grade of the trigger processor at 100 MHz (10.0 ns) as two new levels, ``godwit_trg_fast`` (its base revision with spare cells) and ``godwit_trg_fast_eco`` (the ceiling ECO, metal-only on its routed base), on the product's outline, pins, pin order, macro positions and power grid. The four released levels stay as released.

The speed grade builds with ``FAMILY=fast`` in ``build/fast``, with ``flow/settings_fast.tcl`` read after ``flow/settings.tcl``, its own constraints in ``constraints/fast`` and its own copies of three RTL units in ``rtl/fast``. Every figure below comes from the working builds of this run, each a clone of the commit named beside it with its own build folder. The product's figures come from run 12's clean rebuild of release 1.2's product (the flow's reports and ``make path-classes`` on its stage databases). The release's clean sign-off is run 14 (``runs/14_release_1_4.rst``).

Function first
--------------

Before any layout, the locked workload ran on the product's RTL at ``+period_ns=10.0`` (``make trace-match-rtl`` with the period set to 10.0 ns, on 1ea722a): 0 errors, 30,674 cycles and 48 records, and the trace equal to the first release's cycle for cycle (``CHECK trace-match-rtl PASS``). The register writes after the core reset and the 3,000 cycles before the streams start leave the trace where it was at 12.0 ns.

The register and reset tests then ran on the speed grade's RTL at two more ``clk_cfg`` phases (``make FAMILY=fast phase-runs-rtl``). At 10.0 ns the testbench's own phase of 37.3 ns puts every ``clk_cfg`` edge 2.3 ns after a ``clk_core`` edge. The first phases tried, 40.8 and 44.6 ns, failed ``reset_both`` at both: the testbench times its jittered resets from ``clk_cfg`` in steps of 0.1 ns, and at 127,705.000 ns a core reset fell on a ``clk_core`` edge to the picosecond (a monitor printed the falling edge there), where the testbench's check that the outputs are low in reset races the reset itself. The phases of 40.83 and 44.57 ns (5.83 ns after a ``clk_core`` edge and 0.43 ns before the next) keep the resets off the edges, and all eight runs passed. The race is a property of the locked testbench at phases on the 0.1 ns grid, and is listed below.

Synthesis
---------

The speed grade's synthesis reads its constraints at 10.0 ns and builds ``clk_core`` against 2.0 ns more setup uncertainty than they give (``synth_setup_margin``), as room for the wires that synthesis does not see.

================================ ================== ==================
Synthesis                        Product (run 12)   Speed grade (13.5)
================================ ================== ==================
Cells                            43,919             47,573
Registers                        8,245              8,245
Area with the SRAMs, um2         2,501,614          2,516,289
Estimate of the layout           met by 0.03 ns     missed by 0.51 ns
================================ ================== ==================

Layout trials
-------------

Each trial ran from synthesis in a clone of the commit named; the figures are the flow's at ss_100C_1v60 (setup slack of the whole design, of the matcher and chainer loops, and through the broadcast root), with the period at 10.0 ns for the speed grade and 12.0 ns for the product.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placement: setup, matcher, chainer, root
     - Clock tree
     - Global route
     - Final
     - Outcome
   * - Product, run 12
     - release 1.2 at 12.0 ns
     - +0.217, +0.217, +0.528, 3.380
     - +0.192, +0.246, +0.400, 4.095
     - +0.818, +0.872, +0.889, 4.466
     - +0.811, +0.867, +0.883, 4.409
     - released
   * - 13.1 (6855cd5 without the extent sums)
     - synthesis at 10.0 ns with 2.0 ns of margin; the matcher resolves the candidates and the valid enables the winner after the resolve
     - -0.494, +0.057, -0.065, 3.848
     - -0.698, +0.506, -0.293, 3.310
     - -0.698, +0.506, -0.293, 3.310
     - not routed
     - setup missed by the reset pin's paths to the clock-gate enables, and the root at 3.31 ns
   * - 13.2 (6855cd5)
     - the entry's extent compares in one sum each
     - -0.319, +0.500, +0.001, 4.132
     - -1.163, +0.036, -0.078, 3.011
     - stopped
     - \-
     - the matcher loop gained 0.44 ns at placement; the reset pin's paths remained
   * - 13.3 (bef4a5e)
     - the reset bypass as one kit mux; the grants kept as nets; the matcher entries' gates built as tree leaves
     - +0.753, +1.202, +1.224, 2.905
     - +0.113, +0.974, +0.995, 4.643
     - +0.055, +1.041, +0.965, 4.590
     - +0.117, +1.087, +0.931, 4.616
     - rejected at sign-off: the leaf gates drove their 46 to 49 registers alone, with 1.7 ns of slew at 2,328 pins
   * - 13.4 (492c8ec)
     - the entries' wins kept as nets too
     - +0.272, +0.628, +0.272, 3.862
     - +0.325, +0.508, +0.779, 4.535
     - +0.293, +1.005, +1.050, 4.842
     - stopped
     - leaf gates rejected in 13.3
   * - 13.5 (3d9407f)
     - the gates as plain sinks again; setup repair keeps 0.15 ns in hand
     - +0.272, +0.628, +0.272, 3.862
     - +1.130, +1.296, +1.240, 4.782
     - +0.714, +1.262, +0.960, 4.879
     - +0.842, +1.331, +1.151, 4.829
     - base passed sign-off's timing and antenna checks; trial ECO failed slew on the register port's taps
   * - 13.6 (0d32723)
     - the spare grid at 280 um and the register port's window held by a partial blockage
     - stopped during placement
     - \-
     - \-
     - \-
     - its changes were taken into 13.7 with the drives of the tapped registers
   * - 13.7 (35ab6bb, the release's)
     - the registers that the ECO script taps, and the drivers of the read-data pins that it splits, get a drive of 4 before placement
     - +0.390, +1.130, +0.830, 4.021
     - +0.339, +0.857, +0.961, 4.826
     - +0.671, +1.235, +0.974, 4.888
     - +0.682, +1.178, +1.155, 4.892
     - base and trial ECO passed sign-off's timing and antenna checks; chosen

In 13.1 the worst paths after the clock tree ran from the ``rst_core_n`` pin to the enables of the clock gates: synthesis had mapped the reset synchronizer's scan bypass (``test_mode ? rst_in_n : stage1``) as the pin and the second stage together, since a stage is cleared while the pin is low, so the pin's 6.0 ns budget reached every gate enable through gates that ``test_mode`` at 0 does not block. The speed grade's own ``reset_sync`` builds the bypass as one kit mux, and in 13.3 these paths were gone.

In 13.3 the hit valid still fanned out to every cluster register, since synthesis folded the valid into each register's multiplexer (a buffer tree of eight levels, 3.4 ns at placement). Keeping the wins as nets in 13.4 gave the hit valid one gate an entry, and the root path at placement rose from 2.905 to 3.862 ns.

Clock tree trials
-----------------

On 13.1's placement the tree alone was built four ways in a session of its own, with the slack through the root before any repair:

================================================ ===================== ====== ============ =============
Tree                                             Insertion, ss         Levels Buffers      Root, before repair
================================================ ===================== ====== ============ =============
as the product's (13.1's stage 4)                3.52 to 3.89 ns       9-12   1,099        2.95 ns
matcher entries' gates as leaves                 4.14 to 4.39 ns       9-14   1,026        3.65 ns
leaves, clusters of 32 sinks within 100 um       4.22 to 4.60 ns       9-15   1,299        not taken
the same, buffers up to 300 um apart             6.38 to 6.71 ns       15-22  1,396        not taken
================================================ ===================== ====== ============ =============

Larger clusters and longer hops made the tree deeper and later. Built as leaves, the matcher entries' gates were clocked later, and the root path gained 0.7 ns, so 13.3 took them. Sign-off then found that the tree had left each of those gates driving its 46 to 49 registers with no leaf buffer, 387 fF on a ``sdlclkp`` and 1.7 ns of slew at 2,328 clock pins, and a setup miss of 0.016 ns from ``u_rst_core.stage1`` to a leaf gate's enable. The gates stay plain sinks, as in the product, and 13.5 on showed the root at 4.8 ns without them. The chosen tree of ``clk_core`` has 1,051 buffers in 10 to 13 levels with 3.49 to 3.73 ns of insertion at stage 4 (the product's: 1,005 buffers, 9 to 11 levels, 3.39 to 3.71 ns).

Trial ECOs
----------

A base is accepted only after the ECO script has run on it and its trial ECO passes sign-off's timing (slew included) and antenna checks (``signoff run ... --only timing,antenna`` with its own ``--out``).

.. list-table::
   :header-rows: 1

   * - Base judged
     - Root slack (flow)
     - Base, sign-off timing and antenna
     - Trial ECO, sign-off timing and antenna
     - Outcome
   * - 13.3
     - 4.616 ns
     - FAIL: slew 1.735 ns at 2,328 clock pins behind the leaf gates; setup -0.016 ns (``u_rst_core.stage1`` to a leaf gate's enable)
     - FAIL: the same, setup -0.031 ns; root 1.860 ns after the ECO (flow)
     - rejected
   * - 13.5
     - 4.829 ns
     - PASS: setup and hold met, antenna clean
     - FAIL: slew up to 0.922 ns at 35 pins, the taps on ``u_cfg.held_address[1]`` to ``[5]`` from their ``sdfxtp_1`` flops 150 to 250 um from the ``s0`` island, and 0.806 ns where the read multiplexer of bit 27 drove its split to a spare ``a21o_1`` 95 um away
     - rejected
   * - 13.7
     - 4.892 ns
     - PASS: setup +0.688 ns, hold +0.093 ns, antenna clean
     - PASS: setup +0.462 ns, hold +0.093 ns, antenna clean; root 1.785 ns after the ECO (flow); 115 spares, 201 nets
     - chosen

In the speed grade's placement the register port's held address and data sit near ``u_regs`` at x = 1,000 to 1,070 um, where the product's lie beside the west pins, since the crossings are bounded at 8.0 ns instead of 10.0 ns. The stops and islands follow them, but the nearest spare buffers still lie 150 to 250 um from the address registers. The ECO cannot resize a driver, so the base gives the registers that the ECO script taps (``eco_tap_registers``) and the drivers of the read-data pins that it splits (``eco_split_registers``) a drive of 4 before placement: 19 registers and 8 drivers. This is also the remedy for the weak-driver hazard of run 11, for the nets that it covers; the THRESH enable's driver is not among them, and stays listed. The ECO's hops reached up to 599 um on a ``buf_4`` and 997 um on a ``buf_8`` and passed, so the speed grade keeps the product's reaches of 600 and 1000 um.

Path classes
------------

Slack at ss_100C_1v60 of the plan's path classes (``make path-classes``), at 12.0 ns for the product (run 12's rebuild of release 1.2) and at 10.0 ns for the speed grade (13.7):

================ ======================= ======================= =======================
Class            Placement, product/fast Global route            Final
================ ======================= ======================= =======================
Bragg fit sums   +0.595 / +0.390         +0.818 / +1.325         +0.811 / +1.324
Matcher loop     +0.204 / +1.144         +0.872 / +1.235         +0.867 / +1.178
Chainer loop     +0.610 / +0.872         +0.889 / +0.974         +0.883 / +1.155
Broadcast root   3.477 / 3.866           4.466 / 4.888           4.409 / 4.892
Core reset       +1.193 / +2.117         +2.708 / +2.025         +2.842 / +2.036
SRAM read        +1.886 / +1.031         +2.868 / +1.609         +2.822 / +1.664
Whole design     +0.204 / +0.390         +0.818 / +0.671         +0.811 / +0.682
================ ======================= ======================= =======================

Placement is timed with ideal clocks, the later stages with the built tree. At 10.0 ns the product's layout would read about -1.19, -1.13 and -1.12 ns in the three arithmetic classes; the speed grade's read +1.32, +1.18 and +1.16 ns. Synthesis at 10.0 ns with 2.0 ns of margin mapped the sums for speed: the worst Bragg sum now passes a compressor (``xor3``) and then a carry network of nand and and-or cells, 2.1 ns from the compressor to the register, where the product's rippled through seven full-adder cells. The matcher's and chainer's worst paths are no longer the tick-window subtraction and the six-carry ripple: the matcher's runs into an entry's charge sum and the chainer's through the home allocator's 512-home priority search. The broadcast root keeps 4.89 ns at 10.0 ns against the product's 4.41 ns at 12.0 ns, which is the resolve and enable restructuring. The core reset keeps 2.04 ns: its recovery runs from ``u_rst_core.stage1`` through a buffered tree that the flow built from the synchronizer. The SRAM read paths keep 1.66 ns at half a cycle.

Congestion at global route
--------------------------

The router's counts after repair at stage 5, and the congestion map's met3 and met4 usage from the guides (``make congestion``):

============================================== ===================== =====================
Figure                                         Product (run 12)      Speed grade (13.7)
============================================== ===================== =====================
Edges over the adjusted capacity (tracks)      602 (711)             234 (275)
Edges over all tracks                          17                    6
met3 usage, core mean / gcells over 100%       23.6% / 1,133         23.2% / 1,275
met3, corridor mean / over 100%                26.6% / 36            47.4% / 653
met4 usage, core mean / gcells over 100%       13.0% / 232           13.3% / 141
met4, gap mean / over 100%                     77.5% / 164           60.2% / 86
============================================== ===================== =====================

The corridor above the head RAMs carries more met3 than the product's, since the register port's registers moved east beside ``u_regs``, and the gap between the head RAMs less. Both routed with no violation.

Core reset distribution
-----------------------

The reset of ``clk_core`` leaves the synchronizer at its bypass mux, and the flow's repair buffers it to its 2,365 loads (2,159 ``RESET_B`` and 42 ``SET_B`` pins, and the clock-gate enables and other logic). Counted on the final netlists from the mux:

================================= ======================== ========================
Figure                            Product (run 12)         Speed grade (13.7)
================================= ======================== ========================
Driver                            ``mux2i_1`` (inverting)  ``mux2_4`` (the kit mux)
Buffers and inverters             290                      328
Levels to the loads               5 to 29                  1 to 21, most 10 to 18
Recovery slack of the class       +2.842 ns at 12.0 ns     +2.036 ns at 10.0 ns
================================= ======================== ========================

The distribution is the repair's buffer tree from the synchronizer, not a tree planned level by level; it is eight levels shallower than the product's, and its recovery keeps 2.0 ns. A planned, balanced reset tree was not built, and is listed below.

Spares
------

With the spare grid at 280 um the speed grade has 916 spares in 39 islands, 1.49% of its 61,344 logic cells (the product 900 in 1.53%), with every cell type at twice the trial netlist's count. The partial blockage holds the register port's 100 um window to 49.7%, where 13.5's reached 58.6%; the matcher's input register reads 50.1% and the read-data registers 35.4%. The register port's stops grew from three to five (``s0`` to ``s4``), since the port's registers lie further east.

Power in trial 13.3
-------------------

Sign-off's power and IR checks on 13.3's base (``--only power,ir``) read 149.72 mW on the workload's window at 10.0 ns, of which the SRAMs' allowance and view 117.74 mW and the standard cells 31.98 mW, against the limit of 38.4 mW, and a static drop of 0.54%. Run 14 gives the chosen base's figures.

Weaknesses found
----------------

- The locked testbench times its jittered resets from ``clk_cfg`` in steps of 0.1 ns, and at ``clk_cfg`` phases on that grid a core reset can fall on a ``clk_core`` edge to the picosecond, where its check of the outputs in reset races the reset. The phase runs use 40.83 and 44.57 ns for that reason.
- The reset distribution is the repair's tree, up to 21 buffers deep (above).
- The registers that the ECO taps get their drive by a list of instance-name patterns in the settings; a new tap in a later patch needs its register added there before the base is laid out.
- The THRESH gate's enable, which the ECO also taps, is driven by logic that the lists do not cover; the trial ECO passed on this base.
