Run 12: release 1.3, sign-off of all four levels
================================================

Run 12 is the clean sign-off of release 1.3: a fresh clone of 93446fb beside the lock folder, with empty build folders, on this machine (15 cores, 47 GB). ``make signoff SIGNOFF_ARGS=--record`` and then ``make release`` ran as make commands, each under ``scripts/peak_memory.py``, which keeps the command's exit status and samples the machine's memory in use every 5 s.

.. code-block:: text

   command: make signoff SIGNOFF_ARGS=--record
   exit status: 0
   run time: 135.3 min
   machine memory in use at the start: 10.5 GB
   peak machine memory in use: 38.8 GB (sampled every 5 s)

   command: make release
   exit status: 0
   run time: 110.9 min
   machine memory in use at the start: 0.7 GB
   peak machine memory in use: 33.8 GB (sampled every 5 s)

``make signoff`` built and signed off the two families side by side, the derivative's steps in ``build/compact/signoff.log``. During its first 34 minutes, while both families were synthesized, laid out and began their sign-off, the ECO sign-off of the stopped first pass (run 11) was still running its DRC deck on the same machine, so the memory figure counts that run too and is an upper bound. ``make release`` then ran the release bars of the two families side by side, each family's base and ECO in turn, with the record compared on every level. Together the two commands took 246 minutes, six minutes over the plan's four hours. The release's two rounds of about 55 minutes each are most of that. Two release runs at once peaked at 33.8 GB, so four at once would not fit the machine's 47 GB.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS godwit_trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS godwit_trg_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS godwit_trg_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS godwit_trg_compact_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff-family: compact ended with status 0
   signoff-family: product ended with status 0

   SIGNOFF PASS godwit_trg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS godwit_trg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS godwit_trg_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS godwit_trg_compact_eco: 31 passed; not applicable: rebuilt, levels, faults

Beside sign-off, each family ran the proofs of its final netlists with the equivalence checker (and the product's base against the release 1.1 RTL), the project's own checks on both layouts (scan shift through all eight chains, four-state runs, port-register skew, utilization, workload trace), the layout tool's power analysis, the spare report, the ECO record with the mask comparison, and the spare-diode test with its fault case. All passed. The product's sign-off ended with the comparison of its layouts against release 1.2:

.. code-block:: text

   sha256sum --strict -c runs/release_1_2_layouts.sha256
   build/pnr/7_final.def: OK
   build/pnr/7_final.v: OK
   build/eco/pnr/godwit_trg.def: OK
   build/eco/pnr/godwit_trg.v: OK

The product's base and ECO layouts and netlists are therefore release 1.2's, byte for byte, and so are their sign-off figures.

The derivative against release 1.2
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (product)
     - Compact derivative
   * - Die
     - 2904.44 x 1944.80 um, 5,648,555 um2
     - 2521.26 x 1689.12 um, 4,258,711 um2
   * - Utilization at the floorplan (cells and macros over the core)
     - 45.10%
     - 59.99%
   * - Utilization, final (cells, taps and macros)
     - 48.93%
     - 64.73%
   * - Cells placed, final (sign-off)
     - 59,552
     - 60,951
   * - Standard-cell area, final
     - 568,334 um2
     - 577,028 um2
   * - Wire length, met1 / met2 / met3 / met4
     - 3,057 mm: 925 / 969 / 731 / 432 mm
     - 3,260 mm: 929 / 1,086 / 738 / 507 mm
   * - Vias
     - 504,836
     - 514,042
   * - Global route: gcell edges over adjusted capacity
     - 602, by 711 tracks
     - 1,441, by 1,761 tracks
   * - Global route after repair: edges over all tracks
     - 17
     - 3
   * - Worst met3 / met4 gcell (guides)
     - 144% / 127%
     - 156% / 127%
   * - met3 in the corridor, the gap and the floor (mean, guides)
     - 26.6%, 47.7%, 57.2%
     - 52.2%, 35.3%, 83.4%
   * - met4 in the corridor, the gap and the floor (mean, guides)
     - 7.8%, 77.5%, 17.2%
     - 16.2%, 53.6%, 27.7%
   * - Detailed-route violations
     - 0
     - 0
   * - Setup, func, ss (base / ECO)
     - +0.900 / +0.887 ns
     - +0.994 / +0.967 ns
   * - Hold, ff (base / ECO)
     - +0.096 / +0.096 ns
     - +0.094 / +0.094 ns
   * - Scan shift, ss (base / ECO)
     - +12.716 / +12.695 ns
     - +13.127 / +13.122 ns
   * - Slack through the broadcast root, flow (base / ECO)
     - 4.41 / 1.65 ns
     - 4.51 / 1.89 ns
   * - ``clk_core`` tree: buffers, gates, levels
     - 1,006, 166, 9 to 11
     - 1,011, 166, 9 to 11
   * - ``clk_core`` insertion at ss, min / max, and sink skew
     - 3.925 / 4.417 ns, 0.492 ns
     - 3.727 / 4.200 ns, 0.473 ns
   * - Clock-tree power, sustained workload (sign-off)
     - 9.15 mW
     - 9.17 mW
   * - Static IR drop, VDD / VSS
     - 0.43% / 0.45%
     - 0.39% / 0.40%
   * - Power, sustained workload (base)
     - 124.23 mW
     - 124.52 mW
   * - Flops / clock tree / logic (base)
     - 7.59 / 9.15 / 9.35 mW
     - 7.57 / 9.17 / 9.64 mW
   * - Standard cells' power (base / ECO)
     - 26.09 / 26.13 mW
     - 26.38 / 26.43 mW
   * - Layout tool's power analysis, standard cells (quiet / workload)
     - 19.01 / 25.35 mW
     - 18.87 / 25.69 mW
   * - Spare cells, islands
     - 900 (1.53%), 38 islands
     - 948 (1.58%), 41 islands
   * - 100 um windows: matcher input, register port, read data
     - 47.5%, 57.9%, 31.8%
     - 27.0%, 48.7%, 38.1%
   * - ECO: spares used, nets routed again, cells changed
     - 111, 199, 0
     - 139, 225, 0
   * - ECO masks (XOR area of met1 / met2 / met3 / met4)
     - 1,652 / 1,174 / 3,280 / 1,520 um2
     - 2,134 / 1,741 / 3,768 / 1,574 um2
   * - Port-register skew, sign-off (base)
     - 0.245 ns
     - 0.118 ns

The product's column is run 10's and equals run 12's product levels. The global-route counts are the router's own (``GRT-9010`` and ``GRT-9014`` in stage 5's log). The gcell figures come from ``make congestion``, which reads demand from the route guides, and the corridor is the band above the head RAMs, the gap lies between them and the floor lies under them (``runs/11_compact_derivative.rst``). The clock-tree figures come from ``make reports`` (run 10's figures for the product). The derivative's tree has five buffers more than the product's, the same gates and levels, and 0.2 ns less insertion delay at ss, since the band is 250 um shorter.

The derivative routes more wire on met2 and met4 (+12% and +17%) through the denser band and keeps the same power: the standard cells draw 0.29 mW more, most of it in the logic's wires. Its IR drop is lower, because its straps are 380 um shorter and fed at both ends like the product's.

Excerpts
--------

.. code-block:: text

   godwit_trg_compact
   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed   (worst slew u_chainer.u_head1.u_macro/addr0[2] 0.544 ns, at most 0.75)
   PASS  ir           drop/VDD 0.38861 % (at most 3), 7 mV at u_chainer.u_head1.u_macro
                      drop/VSS 0.40256 % (at most 3), 7.25 mV at u_delay.u_line2.u_macro
   PASS  goals        4 of 4 items passed   (die_area_um2 4258710.69, at most 4260000; cell_power_mw 26.38, at most 32)

   godwit_trg_compact_eco
   PASS  frozen       5 of 5 items passed   (base_layers, pins, pin_order, outline, clock_tree; no exception)
   cells added 0, removed 0, resized 0, moved 0; nets routed again 560 (sign-off's count)
   PASS  drc          3 of 3 items passed

   make FAMILY=compact own-checks / eco-own-checks: every check passed
   make FAMILY=compact diode-test: PASS; diode-test-skip: PASS, the test failed on the net's violation
   spares: PASS: every spare cell is locked and every 100 um window is below 60%

Not checked
-----------

- The hand-off views of the four levels were written after ``make release`` in the same clone by ``make handoff eco-handoff`` and ``make FAMILY=compact handoff eco-handoff`` (exit 0, eleven files in each of the four folders), not in a clone of their own.
- Sign-off's ``nets_rerouted`` counts every net whose wires differ (560 for the derivative, 258 for the product), the ECO script's count only the nets it routed again (225 and 199).
- The derivative's open items are listed in run 11: the weak driver of the THRESH gate's enable, which a metal-only ECO cannot resize, and the hop reaches set from one trial each.
- The landing check, ``.ci/run`` with an empty HOME, passed on a fresh clone of 23cb62f in 13 min 35 s, with the derivative's placement, floorplan check and early sign-off beside the product's. The commits after it change run records and documents only.
