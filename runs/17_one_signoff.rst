Run 17: the derivative's spares at about 1.5%, and one sign-off of every level
==============================================================================

Run 16 signed off every level of the repaired RTL, but from clean clones of two commits (the product's two levels of c2a13e5, the derivative's and the speed grade's of 9a34e96, the speed grade's by the family steps rather than by ``make signoff``), and it left the derivative's spares at 946 cells, 1.32% of its logic cells, against about 1.5%. Run 17 gives the derivative's grid islands four more spare gates each and signs off all three families from one ``make signoff`` of one commit. The work ran on this machine (15 cores, 47 GB).

The derivative's spares (27c313a)
---------------------------------

With the full map and its pick, the derivative's final base layout of run 16 has 71,845 logic cells, against about 60,000 in release 1.3, while its 30 grid islands at a 230 um pitch, each of 14 spare cells and 2 tie cells, and its planned islands kept their counts. Its band leaves few grid points clear of the fixed islands, so a finer grid adds few islands, and the cell count of each grid island was raised instead: each holds a second ``inv_2``, ``nand2_1``, ``nor2_1`` and ``o21ai_1`` (``spare_extra`` in ``flow/settings_compact.tcl``), which with their inputs' tie cell adds five cells an island.

The spare report of the new base (trial 17.1, ``make FAMILY=compact spare-report``) and of run 16's:

.. code-block:: text

   base                   spares (with ties)  logic cells  share   windows: matcher input / register port / read data
   run 16 (34b1f1b)       946                 71,845       1.32%   29.1% / 50.2% / 48.3%
   trial 17.1 (27c313a)   1,096               71,459       1.53%   33.1% / 50.2% / 49.5%

Every cell type of the trial netlist is held twice in its island, and every spare is FIXED. The flow's figures at ss_100C_1v60, in ns, stage by stage:

.. code-block:: text

   stage      run 16: setup  matcher loop  root     trial 17.1: setup  matcher loop  root
   3_place    +0.062         0.155         2.397    -0.010             0.054         2.648
   4_cts      +0.840         0.998         2.627    +0.824             1.026         2.885
   5_grt      +0.317         0.689         3.736    +0.165             0.165         3.894
   6_route    +0.635         0.752         3.708    +0.179             0.179         3.837
   7_final    +0.605         0.746         3.696    +0.144             0.144         3.796

The tree builder built 1,509 clock buffers, against 1,243, and by its own estimate at the tree stage (CTS-0901) gave the tree 359 ps of skew, against 149 ps, within its limit of 0.40 ns: it spends skew on timing up to that limit, and routing adds to it. From global route on the worst path is the matcher loop: at the final stage the entry's charge adder from ``u_matcher.hit_charge[0]`` to ``u_matcher.g_entry[8].u_entry.charge[11]``, a ripple of full adders, whose capture register the tree clocks 0.124 ns before its launch register (run 16's worst path there, to an entry's ``cluster_tick_max``, lost 0.451 ns so). The ECO does not touch that path. Sign-off's timing and antenna checks alone (``signoff run ... --only timing,antenna`` with their own ``--out``) then read +0.278 ns of setup and +0.096 ns of hold on the base. The trial ECO on it reconnected 130 spares and routed 214 nets again, with +0.103 ns of setup and 0.910 ns through the broadcast root in the flow, no antenna violation, and the equivalence checker proved it equal to the patched RTL; sign-off's timing and antenna checks alone read +0.280 ns and +0.095 ns, and every one of their items passed, slew among them. The base was chosen.

Sign-off (27c313a)
------------------

A first start of the same command on a fresh clone of 34b1f1b was stopped after 24 minutes, in its bases' sign-off, once the derivative's new spares had passed their trial; it decided nothing. A fresh clone of 27c313a beside the lock folder, with empty build folders, ran ``make signoff SIGNOFF_ARGS=--record`` under ``scripts/peak_memory.py``. The make target ran the product and the derivative first and the speed grade when the product's family had ended. Each family laid itself out again; the derivative's base and ECO layouts equalled the trial's by checksum.

.. code-block:: text

   command: make signoff SIGNOFF_ARGS=--record
   exit status: 0
   run time: 191.4 min
   machine memory in use at the start: 4.0 GB
   peak machine memory in use: 38.7 GB (sampled every 5 s)

   SIGNOFF PASS godwit_trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS godwit_trg_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS godwit_trg_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS godwit_trg_compact_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS godwit_trg_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS godwit_trg_fast_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   families: product signoff-family passed
   families: compact signoff-family passed
   families: fast signoff-family passed

Every step of the three family runs passed: the equivalence proofs of the six final netlists against their RTL, the speed grade's netlist against the product's RTL, the own checks of every layout (scan shift, four-state runs, port-register skew, utilization and the workload trace on the RTL and the netlist), the layout tool's power analysis, the spare reports, the ECO records and mask comparisons, and the spare-diode tests with their fault cases. The derivative's family ended after 74 minutes and the product's after 95; the family runner waits for the oldest family first, so the speed grade started only then and ran alone for the last 96 minutes. The peak memory also counts the rebuilds of the same layouts in another checkout, for the pictures and the clock-tree and SRAM reports, which ran beside this one for about 25 minutes after its first hour.

The sign-off figures that ``--record`` wrote (``runs/signoff.csv``, now with the line ends that sign-off writes) equal run 16's for the product's and the speed grade's four levels in every digit, and the derivative's differ as its new layout does:

.. code-block:: text

   figure (derivative)          run 16 base  run 17 base  run 16 ECO  run 17 ECO
   setup, ss (ns)               +0.490       +0.278       +0.478      +0.280
   hold, ff (ns)                +0.098       +0.096       +0.098      +0.095
   port-register skew (ns)      0.161        0.363        0.168       0.360
   clock skew, sign-off (ns)    -            0.666        -           0.659
   power, workload (mW)         127.94       127.62       127.99      127.67
   standard cells (mW)          29.79        29.48        29.85       29.53
   of which clock tree (mW)     11.08        10.74        11.10       10.76
   cell area (um2)              664,037      662,231      664,037     662,231
   wire (m)                     4.044        3.999        4.076       4.031
   spares, ECO spares / nets    946          1,096        129 / 216   130 / 214

Run 16's clock skew at sign-off was not recorded. The derivative's tree (``make FAMILY=compact reports`` on the same layout) holds 1,509 buffers in 10 to 13 levels, with 4.087 to 4.764 ns of insertion at ss_100C_1v60, 0.677 ns of skew among its sinks and 0.563 ns among its flops, against run 16's 1,243 buffers, 11 to 15 levels, 4.501 to 4.901 ns, 0.401 ns and 0.341 ns. The static drop is 0.39% on VDD and 0.41% on VSS, as in run 16.

Checksums of the final DEF files (first 16 hexadecimal digits of SHA-256):

.. code-block:: text

   build/pnr/7_final.def                  426c00b46be34bdf
   build/eco/pnr/godwit_trg.def           0671e99252bde77c
   build/compact/pnr/7_final.def          f18e81d37bfb128c
   build/compact/eco/pnr/godwit_trg.def   09ad9835d932b7c1
   build/fast/pnr/7_final.def             440f87cbd09a093f
   build/fast/eco/pnr/godwit_trg.def      a8ef8197c9f3cb01

The layout pictures and congestion maps in ``doc/`` were drawn from layouts with these checksums (the product's and the derivative's in 435edaf and 7f02e53; the speed grade's drawing of run 16 came out byte for byte the same).

Continuous integration
----------------------

``.ci/run`` passed with an empty HOME on a fresh clone of 7f02e53 (the derivative's new spares and its pictures) in about 17 minutes, beside this sign-off's first hour.
