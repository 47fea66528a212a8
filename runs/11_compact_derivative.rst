Run 11: floorplan of the compact derivative
===========================================

Release 1.3 adds the compact derivative of the trigger processor as two new levels, ``godwit_trg_compact`` (its base revision with spare cells) and ``godwit_trg_compact_eco`` (the ceiling ECO, metal-only on the derivative's routed base). The RTL, macros, pin edges and order, constraints, workload and targets are release 1.2's, and the outline is a 3:2 core of 2,501.02 x 1,667.36 um, sized for 60% of release 1.2's synthesized cells and macros. The product's two levels stay as released.

The derivative builds with ``FAMILY=compact`` in ``build/compact``, with ``flow/settings_compact.tcl`` read after ``flow/settings.tcl``. Every figure below comes from the working builds of this run, each a clone of the commit named beside it with its own build folder, and from the first clean pass at its end. The release's clean sign-off is run 12 (``runs/12_release_1_3.rst``).

Floorplan cuts, judged at global route
--------------------------------------

The first cut kept the product's arrangement: the macro rows at the south-west, the head RAMs one channel above the floor of the logic band, and the product's placement density of 0.55. The west pins moved to a 6.0 um pitch, since 95 pins at 6.80 um do not fit between the top pin and the band floor. Global routing then overflowed more than the product's (run 10), and the congestion map (``make congestion``, from the route guides) placed the excess on met3 on the floor under the head RAMs and in the gap between them, and on met3 in the corridor above them:

.. code-block:: text

   met3 (horizontal) usage from the guides, gcells outside macros
   layout                     corridor mean / >100%   gap mean / >100%   floor mean / >100%
   product, run 10            26.6% / 36              47.7% / 33         57.2% / 222
   compact, first cut         52.4% / 128             51.8% / 143        74.4% / 524
   compact, density 0.50      51.7% / 154             31.9% / 12         83.7% / 769

   met4 (vertical)
   product, run 10            7.8% / 0                77.5% / 164        17.2% / 20
   compact, first cut         14.5% / 7               56.4% / 182        23.6% / 30
   compact, density 0.50      16.2% / 7               51.2% / 80         26.1% / 11

The corridor is the 210 to 1,330 um span above the head RAMs up to the core's north edge, the gap lies between the two head RAMs, and the floor is the strip from the top of macro row B to the head RAMs. The guides put a box at every pin on met1 and met2, so only met3 and met4 are read as routing demand. The router's own counts are below.

Each remedy was run from the same synthesis to global route, and the cuts that routed were taken through the trial ECO:

.. list-table::
   :header-rows: 1

   * - Cut
     - Change from the first cut
     - Edges over adjusted capacity (tracks)
     - Overflow after repair, tracks
     - Edges over all tracks
     - Setup at global route
     - Outcome
   * - Product, run 10
     - \-
     - 602 (711)
     - 924
     - 17
     - +0.818 ns
     - routed clean in run 10
   * - 1
     - none
     - 891 (1,082)
     - 1,977
     - 18
     - +0.108 ns
     - not routed
   * - A
     - head RAMs on the band floor
     - 2,305 (6,382)
     - 9,508
     - 3,852
     - +0.644 ns
     - rejected: the channel under the heads took the floor's traffic
   * - J
     - three channels between the head RAMs
     - 4,363 (6,894)
     - 7,726
     - 994
     - +0.212 ns
     - rejected
   * - H
     - floor and gap held to 40% by partial blockages
     - 951 (1,190)
     - 1,672
     - 3
     - +0.722 ns
     - routed clean; trial ECO failed setup and slew
   * - I
     - placement density 0.50
     - 1,277 (1,452)
     - 2,242
     - 2
     - +0.907 ns
     - routed clean; chosen
   * - H and I
     - both
     - 1,003 (1,730)
     - 2,014
     - 42
     - +0.438 ns
     - rejected

Placing with ``-routability_driven`` as well gave the first cut's figures exactly, so it was dropped. Setting the head RAMs on the band floor, the first remedy of the plan, moved the floor's east-west traffic into the 80 um channel between macro row B and the heads, which then carried 3,852 edges over their tracks. The plan's second remedy, both heads side by side in the band's east half, was not tried, since it would lengthen every path between the chainer at the west and its head RAMs, the worst paths of the first cut at global route. At the product's density of 0.55 the placer filled the band to the target everywhere, so the floor and gap had no free tracks. At 0.50 the cells spread into the corridor's edges and the east strip, the gap's met3 and met4 load fell by half, and the routed base had no violation.

Trial ECOs
----------

A compact base is accepted only after the ECO script has run on it and its trial ECO passes sign-off's timing (slew included) and antenna checks (``signoff run ... --only timing,antenna`` with its own ``--out``).

.. list-table::
   :header-rows: 1

   * - Base judged
     - Root slack (flow)
     - Base, sign-off timing and antenna
     - Trial ECO, sign-off timing and antenna
     - Outcome
   * - Cut H
     - 4.272 ns
     - setup +0.638 ns, hold +0.100 ns
     - FAIL: setup -0.744 ns (``u_rst_core.stage1`` to a ceiling register), slew up to 0.801 ns at 28 pins
     - rejected
   * - Cut I (b7b33eb)
     - 4.661 ns
     - FAIL: slew 0.800 ns at ``rebuffer12049/A``
     - FAIL: slew up to 0.845 ns at 11 pins on ``buf_4`` hops of 584 to 599 um; setup +0.746 ns, hold +0.089 ns
     - rejected
   * - Cut I, repair on the kit's rules, hops of 450 and 800 um (6030ab6)
     - 4.661 ns
     - PASS: setup +0.759 ns, hold +0.089 ns
     - PASS: setup +0.730 ns, hold +0.089 ns
     - spares 1.23% of the cells
   * - Spare grid at 250 um
     - 4.150 ns
     - PASS: setup +0.575 ns, hold +0.093 ns
     - FAIL: slew 1.105 ns at ``spare_e_007_buf_4/A``; setup +0.573 ns
     - rejected
   * - Spare grid at 230 um (3bda279)
     - 4.505 ns
     - PASS: setup +0.994 ns, hold +0.094 ns
     - PASS: setup +0.967 ns, hold +0.094 ns
     - chosen, 1.58% spares

The root slack is the flow's ``broadcast_root_slack_ns`` of the base at stage 7, which must be at least 3.4 ns. The base of cut I failed sign-off's slew limit on its own: a net from ``rebuffer26555`` to ``rebuffer12049`` was routed down the channel between ``u_charge1`` and ``u_line2``, along the channel between the macro rows and up beside ``u_line3``, because the floor above row B was full. The flow's extraction read 0.55 ns there, the kit's maximum rules 0.72 ns and sign-off 0.80 ns, so the derivative's repair on routed wires now extracts with the kit's maximum rules. The same trial showed the ECO's ``buf_4`` hops of 584 to 599 um at 0.75 to 0.84 ns of slew, where the product's 600 um reach had kept them near 0.6 ns, so the derivative's reaches are 450 um for a ``buf_4`` and 800 um for a ``buf_8``.

With those two changes the base and its trial ECO passed, but the spares came to 1.23% of the cells, since at a 300 um pitch the band has few grid points clear of the fixed islands. At 250 um the spares came to 1.40%, and the trial ECO failed on the tap of the THRESH gate's enable: in that base the enable's driver was an ``o21ai_0``, which cannot drive the 82 um of wire to the ``e`` island's ``buf_4`` (1.105 ns). A metal-only ECO cannot resize it, so that base was rejected. At 230 um the spares came to 1.58%, and the base and its trial ECO passed. The weak-driver hazard is listed below, since a base can still give the enable a weak driver.

The product after the flow changes
----------------------------------

The stage scripts, the ECO script, the hooks and the checks now take their folders and several settings from the family. A clone of d360085 and then one of 6030ab6 rebuilt the product's base and ECO layouts (``make final eco-layout``), and ``sha256sum --strict -c runs/release_1_2_layouts.sha256`` passed on both: the base DEF ``452defa9...``, the base netlist ``537b1144...``, the ECO DEF ``b96ba142...`` and the ECO netlist ``c343eacd...`` are release 1.2's, as run 10 wrote them. On copies of run 10's four files with one space added to the base DEF's ``DESIGN`` line, the same command printed ``build/pnr/7_final.def: FAILED`` and exited with 1.

First clean pass
----------------

The first clean pass ran ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 3bda279 with empty build folders. Both base levels passed sign-off (``godwit_trg`` and ``godwit_trg_compact``, 29 checks each), and the product's base DEF and netlist equalled release 1.2's checksums. The derivative's proofs, own checks, layout power analysis and spare report passed, and so did the spare-diode test with its fault case in a working build of the same layout.

The derivative's ECO revision failed sign-off's ``bench`` and ``gatesim`` checks on every test:

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 47 s
           fail run/test=workload,trace_check: BENCH FAIL, after: ERROR 787.3 ns: case files of workload are missing; run python3 model/make_cases.py
   FAIL  gatesim      0 of 24 items passed, 408 s

The ECO's testbench patch names the case folder of the product's ECO copy, ``build/eco/src/tests/cases/``, so the derivative's ECO bench read the product's folder, which the product's family had not written yet. The patch is applied as before, and ``eco/eco.mk`` now points the patched testbench at its own family's copy and fails if the path is not found. The product's copy is unchanged by this. The rest of that ECO run passed, the frozen check, DRC, LVS, antennas and timing among them (23 checks), and the checks that follow from the bench (``coverage``, ``mutants``, ``power``, ``ir`` and ``goals``) failed with it. The pass was stopped after these results, and the second clean pass (run 12) was started from the fixed commit.

Not done and open
-----------------

- The plan's second remedy, both head RAMs side by side in the band's east half, was not tried.
- The congestion map reads demand from the route guides, not the router's own edge usage, and its met1 and met2 figures count every pin access box, so only met3 and met4 are compared.
- The ECO taps the THRESH gate's enable at its driver, and a metal-only change cannot resize that driver. The base of the 250 um grid gave it an ``o21ai_0``, which failed slew with the tap, and nothing in the flow keeps a stronger driver there. A new base of the derivative must pass its trial ECO before it is accepted, as this run's did.
- The derivative's hop reaches of 450 and 800 um were set from one trial each and are not a characterization of the buffers over wire length.
