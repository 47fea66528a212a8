Run 14: release 1.4, sign-off of the speed grade
================================================

Run 14 is the clean sign-off of release 1.4: a fresh clone of e4c479e beside the lock folder, with empty build folders, on this machine (15 cores, 47 GB). The procedure of the README ran as make commands under ``scripts/peak_memory.py``, which keeps the command's exit status and samples the machine's memory in use every 5 s: the speed grade's ``make signoff`` with ``--record`` and, beside it, ``make released-levels``, then the speed grade's ``make release``.

.. code-block:: text

   command: make signoff FAMILIES=fast SIGNOFF_ARGS=--record, with make released-levels beside it
   exit status: 0 (make signoff exit 0, make released-levels exit 0)
   run time: 145.3 min
   machine memory in use at the start: 0.7 GB
   peak machine memory in use: 20.1 GB (sampled every 5 s)

.. code-block:: text

   command: make release FAMILIES=fast
   exit status: 0
   run time: 116.9 min
   machine memory in use at the start: 0.8 GB
   peak machine memory in use: 21.1 GB (sampled every 5 s)

``make release FAMILIES=fast`` was meant to run the speed grade's two release bars side by side. The family runner's loop counted its running families with ``set --``, which cleared the make arguments, so ``RELEASE_SIDE_BY_SIDE=1`` did not reach the family's make and the two bars ran one after the other (the base's in about 55 minutes, then the ECO's). 055d9e7 fixes the runner, which was then seen to pass the arguments to each of three families and to fail when one fails. Beside the ECO's bar ran the continuous integration check on a fresh clone of 055d9e7 (``.ci/run`` with an empty HOME, passed in 25 min 14 s under that load), ``make FAMILY=fast handoff eco-handoff`` and ``make FAMILY=fast reports eco-reports`` in this clone, so the memory figure and the run time are upper bounds. The whole procedure took 262.2 minutes (4 hours 22 minutes) against the plan's about 3 hours 10 minutes; with the bars side by side it would have taken about 55 minutes less.

While the first command ran, light timing sessions of this session's work (path-class reports on the product's stage databases of run 12, the clock-tree and SRAM reports of run 12's product, a layout picture and a congestion map of trial 13.7) ran on the same machine, so the figures above include them. No layout, synthesis or sign-off run other than run 14's ran beside it.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS godwit_trg_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS godwit_trg_fast_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff-family: fast ended with status 0

.. code-block:: text

   SIGNOFF PASS godwit_trg_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS godwit_trg_fast_eco: 31 passed; not applicable: rebuilt, levels, faults

Beside sign-off, the speed grade's ``make signoff`` ran the proofs of both final netlists against their RTL with the equivalence checker, ``make product-rtl-equiv`` (1,171 registers, 8,329 bits, equal by name, width, kind, reset value and clock net in both references, and the speed grade's synthesized netlist proved equal to the product's RTL), the own checks on both layouts at 10.0 ns (scan shift through all eight chains, four-state runs, port-register skew, utilization, the workload trace, and the register and reset tests at the ``clk_cfg`` phases of 40.83 and 44.57 ns on the RTL and the final netlist), the layout tool's power analysis, the spare report, the ECO record with the mask comparison, and the spare-diode test with its fault case. All passed.

The released levels
-------------------

``make released-levels`` rebuilt the product's and the derivative's base and ECO layouts from the checkout, one family after the other, in 19 minutes beside the speed grade's sign-off, and compared them:

.. code-block:: text

   sha256sum --strict -c runs/released_levels.sha256
   build/pnr/7_final.def: OK
   build/pnr/7_final.v: OK
   build/eco/pnr/godwit_trg.def: OK
   build/eco/pnr/godwit_trg.v: OK
   build/compact/pnr/7_final.def: OK
   build/compact/pnr/7_final.v: OK
   build/compact/eco/pnr/godwit_trg.def: OK
   build/compact/eco/pnr/godwit_trg.v: OK
   constraints/func.sdc: OK
   constraints/shift.sdc: OK
   constraints/common.sdc: OK
   design.json: OK
   designs/godwit_trg_eco.json: OK
   designs/godwit_trg_compact_eco.json: OK
   signoff/godwit_trg.toml: OK
   signoff/godwit_trg_eco.toml: OK
   signoff/godwit_trg_compact.toml: OK
   signoff/godwit_trg_compact_eco.toml: OK
   signoff/godwit_trg.limits.toml: OK
   signoff/godwit_trg_compact.limits.toml: OK
   released-levels: ended with status 0

The product's sums are release 1.2's (run 10) and the derivative's those of run 12's clean rebuild of release 1.3. No covered file changed, so the released levels' sign-off of runs 10 and 12 stands, and it was not run again. As the fault case, the same target ran in a clone of main whose layouts were those of run 12 and up to date, with one space appended to ``signoff/godwit_trg_compact_eco.toml``: ``signoff/godwit_trg_compact_eco.toml: FAILED``, ``1 computed checksum did NOT match``, ``released-levels: ended with status 1``, make's exit status 2. That clone had also rebuilt the product's layout from stage 3 with the flow scripts of ece2f62 and its sums were equal.

The speed grade against the product
-----------------------------------

Every figure of the speed grade is from run 14 at 10.0 ns, and the product's from release 1.2 at 12.0 ns (run 10, rebuilt byte for byte in runs 12 and 14). The stage-by-stage path classes, trees, congestion and trials are in ``runs/13_speed_grade.rst``; run 14's base and ECO DEF files are byte for byte those of trial 13.7 (sha256 ``7fe752117de6ebd7`` and ``c42b5d330b4c7634``, first 16 digits).

.. list-table::
   :header-rows: 1

   * - Figure
     - Product base / ECO
     - Speed grade base / ECO
   * - Setup at ss, func
     - +0.900 / +0.887 ns at 12.0 ns
     - +0.688 / +0.462 ns at 10.0 ns
   * - Hold at ff
     - +0.096 / +0.096 ns
     - +0.093 / +0.093 ns
   * - Slack through the broadcast root (flow)
     - 4.41 / 1.65 ns
     - 4.89 / 1.79 ns
   * - Path classes at the final stage: Bragg sums, matcher, chainer, core reset, SRAM read (flow, base)
     - +0.811, +0.867, +0.883, +2.842, +2.822 ns
     - +1.324, +1.178, +1.155, +2.036, +1.664 ns
   * - Cells placed (base), cell area
     - 59,552, 568,334 um2
     - 62,260, 571,056 um2
   * - Synthesized cells, base / ECO
     - 43,911 / 43,782
     - 47,565 / 47,090
   * - Utilization, floorplan / final
     - 45.10% / 48.93%
     - 45.37% / 48.97%
   * - Wire length, base
     - 3,086,141 um (ECO)
     - 3,049,076 um
   * - Clock latency and skew (sign-off, ss)
     - 3.96 ns, 0.370 ns (ECO)
     - 3.95 / 3.96 ns, 0.401 / 0.403 ns
   * - Port-register skew
     - 0.245 / 0.242 ns
     - 0.131 / 0.128 ns
   * - Static IR drop, VDD / VSS
     - 0.43% / 0.45%
     - 0.52% / 0.54%
   * - Power over the window
     - 124.23 / 124.28 mW
     - 149.65 / 149.70 mW
   * - Flops, clock tree, logic
     - 7.59, 9.15, 9.35 mW (base)
     - 9.11, 11.46, 11.34 mW (base)
   * - Standard cells
     - 26.09 / 26.13 mW, at most 32
     - 31.91 / 31.96 mW, at most 38.4
   * - Spares, share of the logic cells
     - 900, 1.53%
     - 916, 1.49%
   * - ECO spares used, nets routed again (script)
     - 111, 199
     - 115, 201
   * - ECO nets rerouted (sign-off's count)
     - 258
     - 503
   * - Masks that the ECO changes
     - mcon, met1 to met4, via to via3
     - mcon, met1 to met4, via to via3
   * - Cells added, removed, resized, moved by the ECO
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Coverage, lines and branches (base)
     - 100%, 99.5%
     - 100%, 99.5%
   * - Mutants, all and control
     - 93%, 85%
     - 93%, 80%

Sign-off's nets-rerouted figure counts every net whose wiring differs from the base, neighbours that the router moved among them, and the ECO script's counts the nets it routed again. The speed grade's standard cells draw 22% more than the product's at 20% more cycles a second, within the limit of the same energy per hit. Its SRAMs' allowance is 9.6 mW a macro (the product's 8 mW at 83.3 MHz scaled to 100 MHz), so its total rises by 25.4 mW.

Clock tree
----------

The clock-tree reports of the final layouts (``make FAMILY=fast reports eco-reports`` in the clean clone after the release bars, with the SPEF of the hand-off views, one corner a session), against run 12's report of the product's base:

============================== ======================== ======================== ========================
``clk_core``, ss_100C_1v60     Product base (12.0 ns)   Fast base (10.0 ns)      Fast ECO
============================== ======================== ======================== ========================
Sinks                          8,227                    8,228                    8,228
Insertion min / mean / max     3.925 / 4.038 / 4.417 ns 3.944 / 4.097 / 4.338 ns 3.950 / 4.101 / 4.349 ns
Skew, sinks / flops            0.492 / 0.338 ns         0.394 / 0.394 ns         0.400 / 0.400 ns
Slew, sinks / tree             0.192 / 0.468 ns         0.234 / 0.487 ns         0.234 / 0.487 ns
Buffers, clock gates           1,006, 166               1,034, 166               1,034, 166
Levels                         9 to 11                  9 to 12                  9 to 12
Power on the workload          9.15 mW                  11.46 mW                 11.48 mW
============================== ======================== ======================== ========================

The tree is built as the product's, for the speed grade's placement; building the matcher entries' gates as leaves was tried and rejected (run 13). Its power rises by 25%, of which 20% is the clock's rate.

Notes
-----

- Sign-off's ``rtl`` check of the speed grade's base rests 64 of its 25,321 compare points (bits of ``u_bragg.sum_a``) on 20,000 random cycles rather than a proof, and says so; the equivalence checker's proof of the final netlist against the RTL (``make final-equiv``) is complete.
- The own port-skew check of this run read the product's design description and named its limit as 3% of 12 ns or 500 ps; the limit is 500 ps at 10.0 ns too, and the worst port register lay 129 ps from the mean at ss. After e4c479e the check reads the family's description (706ac87).
