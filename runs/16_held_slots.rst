Run 16: held slots at most one in 17, every level laid out again
================================================================

The scrubber of run 15 held the ingress for a slot whenever a target's head RAM had no free port cycle in the slot after its pick. Beside a dense block of in-place hits that costs a held slot for every stale head of that RAM, which stretches the stream until the Michel hits of an end point leave the replay ring. The scrubber was repaired, and the six levels (the product, the compact derivative and the speed grade, each base with its ECO made again on it) were laid out again and signed off with ``make signoff`` from fresh clones. The work ran on this machine (15 cores, 47 GB).

The defect
----------

A hit on channel c reads the open heads of c-1, c and c+1 of each way, on port 0 and port 1 in the first cycle and port 1 in the second, and the head write of two slots before takes port 0 in the second. A block of hits that each join their own head in place beside open heads of both neighbours in the same way, with the writes in that way, takes all four port cycles of that head RAM in nearly every slot. The scrubber of run 15 read a target in the slot after its pick or held the next slot, so every stale head of that RAM cost a held slot. The case of the dense block (channels 205 to 221 at 21 words a tick, two bursts of 200 one-hit heads on channels 0 to 199, a stopping muon on channel 240 that ends at tick 75, Michel hits 28 ticks before and 2 ticks after its end point, ``tests/directed/make_cases.py``) shows it on the RTL of 044a572, run with the slot monitor beside the testbench (the simulator, 12.0 ns): 234 of the run's 6,878 slots were held, 226 of them within 16 slots of the one before, and the muon's record has 1 cluster hit, charge 1, extents 3 and 2, so the Michel hit 28 ticks before the end point did not join.

The repair (a41f1d8)
--------------------

- A target that finds no free port cycle in a slot waits, open, instead of holding the next slot at once. At each slot start it is closed if a port cycle of its RAM is free in the slot, or if no slot has been held in the last 16, and then read in that slot or in the held slot after it. A counter of slots since the last held slot, which saturates at 16, decides. At most one slot in 17 is held.
- A map of 512 flops in 16 gated words (``head_full``) holds bit 17 of each open head's word, which is set once the segment has eight or more hits. It is written with the word, so it needs no reset, like the ages. A third bank of priority encoders finds the lowest stale head in it, the full pick.
- A waiting target gives way once to the full pick, which then gives way no more. While a full pick exists, only a target taken from it, or the full pick itself, may take a held slot. So an end point never waits behind a head of fewer hits for a held slot.
- The port forecast of the slot reads the c+1 read as it would be if the target were closed (``upper_if_closed``), since the close now waits for that forecast; the first version read the c+1 read itself, whose skip of a closed target made a combinational loop through the close, which synthesis reported.
- A target that an update reaches before its close is dropped, and the pick of a slot whose start closed or dropped a target passes over that target, since the pick shows the map of two cycles before.

The order of the scrubber is that of run 15 wherever no target waits, and the workload's 48 records come in the same cycles as in the renewed locked trace (``make trace-match-rtl``, and sign-off's bench run with its trace check). The synthesized netlist has 51,320 cells and 9,468 registers, against 48,231 and 8,843 (the speed grade 56,774 and 9,471).

The latency table of the specification now counts, for a segment of eight or more hits, one age step of reads on free port cycles ahead of it and nine held slots 17 apart, for the eight such segments that the table allows ahead of it and its own, which also covers their fits: a fixed part of 170 slots. The window rule becomes tick_window + 4 age steps + marker spacing at or below 40 ticks in the product and 34 in the speed grade, against 45 and 38 before; the reset values exceed both.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 22 44 17 17

   * - Run
     - What it checks
     - RTL of 044a572
     - Repaired RTL
   * - ``make directed-rtl``, dense_block
     - The dense block at 21 words a tick; the muon's record must hold both Michel hits (2 cluster hits, charge 3, extents 6 and 30), and the slot monitor fails any two held slots closer than 17 slots
     - fails: 1 cluster hit; 234 held slots, 226 pairs closer than 17
     - passes: 54 held slots in 6,695, the closest two 17 slots apart
   * - ``make directed-fast``, dense_block_fast
     - The same at 25 words a tick and 10.0 ns on the speed grade's RTL, tick window 21 (38 ticks)
     - fails (run on the product's RTL of 044a572 at 10.0 ns): missing record
     - passes: 60 held slots in 7,879
   * - ``make directed-rtl``, dense_way1
     - The muon on channel 159 in way 1 (position 319), beside the same block, its first Michel hit 34 ticks before the end point; it joins only if a waiting target gives way to the muon as the full pick
     - fails: 199 held slots, 193 pairs closer than 17, the first Michel hit lost
     - passes: 46 held slots
   * - ``make directed-dense-hold_unspaced``
     - The dense block on a copy that holds whenever a target finds no port; it must fail
     - 
     - fails as expected: record lost and 226 pairs of held slots closer than 17
   * - ``make directed-dense-no_full_pick``
     - The dense block on a copy whose waiting target never gives way; it must fail
     - 
     - fails as expected: the first Michel hit lost
   * - ``make directed-way1-full-request``
     - The muon in way 1 on a copy whose full pick never sees position 319 (sign-off's surviving mutant 1 of the first draw); it must fail
     - 
     - fails as expected: the first Michel hit lost

The reference model does not follow the head RAMs' port cycles, so it leaves these cases open (``way 0 of channel 0 may or may not be free``); each case gives its one record itself, with no latency bound. The dense_way1 case was placed to tell the full pick: on the repaired RTL its first Michel hit joins up to a tick window of 36 and is lost from 37, and on the copy whose full pick never sees position 319 it is lost from 32, so 34 lies two ticks inside either edge. The backlog, way1_ages and dense cases also run as a second bench of sign-off (``tests/bench/godwit_trg_directed_tb.sv``, generated from the testbench by ``scripts/make_directed_tb.py``, which ``make directed-bench-check`` holds to the committed copy), so that sign-off's coverage and mutant runs count them. A second bench does not count at the release bars.

The chainer tests of run 15 pass on the repaired RTL. The fault case with the c+1 read forced (``chainer-scrub-upper-read``) now fails because segments never end (35 of them), not on the check of holds without a c+1 read, since the port forecast reads the c+1 read without the forced term.

Mutants
-------

Sign-off's mutant run on the product's RTL (``signoff run ... --only lock,design,bench,mutants,coverage``) first caught 25 of 30 mutants over all modules, against a bar of 26, with only the locked testbench and the first three directed cases. The survivors were one head's bit of the full map held at 1 (position 288), one request bit of the full pick's encoder held at 0 (position 319), the early map's clear of position 18 held at 1, the home map's lost reset and the replayed tick's hold path. The dense_way1 case catches the second, and the run then passed both bars. The first survivor changes only which head takes a held slot; the last three are caught by the project's directed mutants 3 and 8 and by ``chainer-scrub-early-cleared``. The locked testbench alone catches 80% of the mutants over all modules (24 of 30), below the bar of 85% that binds at the release.

Layouts
-------

The flow settings of run 15 served the speed grade. The derivative's global route overflowed at its placement density of 0.50, up to 254% near the east edge of head RAM 1, in the chainer's band above the head RAMs, where the full map and its pick add 625 registers and about 3,100 cells (trial 16.1); at 0.46 it routed with no violation (trial 16.2). The run table (``runs/runs.csv``) gives each trial with the flow's figures at the final stage and the trial ECO. The trial ECOs on the chosen bases:

.. code-block:: text

   family       base setup  matcher loop  chainer loop  root    ECO setup  ECO root  spares  nets
   product      +0.210      0.231         0.210         3.945   +0.133     0.922     77      142
   derivative   +0.170      0.170         0.182         3.761   +0.140     0.733     129     216
   speed grade  +0.842      0.960         0.983         4.543   +0.498     1.671     122     210

These are the flow's figures at ss_100C_1v60 in ns (trial 16.2). The matcher loop of the product and the derivative keeps 0.23 and 0.17 ns, against 0.97 and 0.98 ns in run 15: its worst path in the product is the entry's charge adder, seven full adders in a ripple, from ``u_matcher.hit_charge[1]`` to ``g_entry[0].u_entry.charge[6]``, which the clock tree launches 0.59 ns later than it captures. The ECO does not touch that path, and its root path keeps 0.92 and 0.73 ns.

The first sign-off pass (below) found two more faults of the layouts, and both bases were laid out again (sources of 88a39d7):

- The product's spare report failed: the register port's 100 um window ended at 63.1%, against 60%, and the grid of 265 um gave 792 spares, 1.14% of the cells, against about 1.5%. At 230 um the grid gives 1,032 spares (1.49%). The window was held to 45% up to legalization; at 35% it ends at 60.7%, at 30% at 61.0%, and at 35% over 140 um with ``scan_en`` held at 0 in func at 62.4% (trials 16.3 to 16.5). The timing repair adds about 200 buffers in that window after legalization, traced back to their drivers: 42 on the register file's outputs, 13 on ``scan_en``, 12 on the core reset, 10 on ``u_cfg`` and 9 on the Bragg check, the rest on single nets. The chosen base holds it to 35% and ends at 60.7%, which stays open.
- The derivative's base closed at +0.002 ns at sign-off, on the core reset's path to the enables of the matcher entries' end-point gates (``u_rst_core.stage1`` to ``u_matcher.g_entry[9].u_entry.u_gate.u_cell/GATE``), which the flow read at +0.25 ns, and its ECO's rerouting took the path to -0.029 ns. The tree and global-route stages now keep 0.45 ns of slack through those 24 enables (``gate_margins`` in ``flow/settings_compact.tcl``, ``repair_gate_margins`` in ``flow/root_margin.tcl``): at global route the margin read +0.011 ns before its repair and +0.375 ns after, the path ends at +0.630 ns in the flow, and the whole base gained, to +0.605 ns (trial 16.6).

Sign-off
--------

First pass (5dc260f)
^^^^^^^^^^^^^^^^^^^^

Two fresh clones of 5dc260f with empty build folders ran ``make signoff FAMILIES="product compact" SIGNOFF_ARGS=--record`` and ``make signoff FAMILIES=fast SIGNOFF_ARGS=--record`` side by side, three families at once against the make target's two. Each family laid itself out again, and the base layouts equalled this checkout's by checksum. Three sign-off runs at once did not fit the machine: with each run's own process at 6 to 8 GB and a routing check's tile at 8 to 9 GB, the kernel killed a routing tile of the derivative's base and then one of the product's base, whose routing checks then ended in ERROR; a guard that paused the speed grade's run while less than 8 to 10 GB stayed free did not prevent that, since a paused run keeps its memory. The speed grade's run was then stopped and started again alone. What the first pass found:

.. code-block:: text

   SIGNOFF FAIL godwit_trg (not signed off): 28 passed; failed: routing
   SIGNOFF FAIL godwit_trg_compact (not signed off): 28 passed; failed: routing

Every other check of the two bases passed, DRC and LVS among them, with the mutants at the bar on both and power and drop measured: the product's standard cells at 28.78 mW and the derivative's at 29.51 mW. The derivative's base read +0.002 ns of setup. Beside them:

- the product's spare report failed on the register-port window (63.1%), as above;
- the derivative's ECO sign-off failed setup (-0.029 ns, as above), and its coverage and mutant runs ended in ERROR, since the directed bench, written from the base's testbench, expects THRESH's ceiling field to read zero, while the ECO revision reads back the 63 that the cases write. The ECO revisions now run a directed bench written from their patched testbench (a4d8f90);
- the ECO proof's own make laid each base out again, since with the ECO's synthesis folder the base's stages looked older than the ECO's synthesis; the results equalled the first ones by checksum, and the proof's make now takes the ECO netlist as made (9a34e96).

Second pass (9a34e96)
^^^^^^^^^^^^^^^^^^^^^

A fresh clone of 9a34e96 with empty build folders ran ``make signoff SIGNOFF_ARGS=--record`` under ``scripts/peak_memory.py``. The make target runs two families at once, the product and the derivative first; each family laid itself out again, and its base and ECO layouts equalled this checkout's by checksum.

.. code-block:: text

   command: make signoff SIGNOFF_ARGS=--record
   exit status: 2
   run time: 112.9 min
   machine memory in use at the start: 1.2 GB
   peak machine memory in use: 47.1 GB (sampled every 5 s), with the speed grade's run below beside it

   SIGNOFF PASS godwit_trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL godwit_trg_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS godwit_trg_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS godwit_trg_compact_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff-family: compact ended with status 0
   signoff-family: product ended with status 1

The product's family failed two steps: its ECO sign-off, on slew (``slew/func/ss_100C_1v60`` and ``slew/shift/ss_100C_1v60``: 0.860 ns at ``spare_r_048_buf_4/A`` and at ``u_regs.u_gate_thresh.u_cell/GATE``, against 0.75 ns, on the THRESH clock gate's enable net, which the ECO taps), and its spare report (the register-port window at 60.7%). Every other step of both families passed: the equivalence proofs, the own checks of both revisions (scan shift, four-state runs, port-register skew, utilization, workload trace), the layout tool's power analysis, the ECO records and mask comparisons, and the spare-diode tests with their fault cases. The speed grade's family would have run last; to save time it ran in a second fresh clone of 9a34e96 beside these two, and this clone's run of it was stopped when it started, so the make command ends with status 2.

The speed grade's first run in the second clone was paused by a guard whenever less than 7 to 10 GB of memory stayed free, and one mutant run then ran past its time limit (``mutant 4 was stopped from outside``), so that run was stopped and its steps ran again: the base's sign-off and checks in one command and the ECO's layout, proof, sign-off, record, own checks and diode tests in another, side by side, the same steps as the family run of ``make signoff``.

Both commands ended with status 0:

.. code-block:: text

   SIGNOFF PASS godwit_trg_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS godwit_trg_fast_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   fast base steps ended with status 0
   fast ECO steps ended with status 0

The base keeps +0.856 ns of setup at ss and +0.026 ns of hold at ff, the ECO +0.442 ns and +0.026 ns, and their standard cells draw 35.01 and 35.05 mW, against 38.4 mW.

The product then got the speed grade's fix of that net (c2a13e5): the driver of the THRESH gate's enable is given a drive of 4 and a dont_touch mark before placement, and the tree and global-route stages keep 3.4 ns of slack through the net (``eco_tap_gates``, ``eco_enable_margin``). The enable margin read +0.794 ns before the tree's repair and +1.994 ns after, and +1.981 ns after global route's. The base came out with +0.815 ns in the flow, the matcher loop at 1.041 ns, 1,140 spares (1.63%) and the register-port window at 36.0%, with every window below 60% (trial 16.7). On it the trial ECO's hops of up to 597 um from a ``buf_4`` read up to 0.87 ns of slew in the flow, so the product's hops now reach 450 and 800 um, as the derivative's do: 126 spares and 219 nets, +0.618 ns, and no pin over the flow's slew limit (trial 16.8).

The product's ``make signoff FAMILIES=product SIGNOFF_ARGS=--record`` of c2a13e5 started in a fresh clone; its first start was stopped after 12 minutes while the machine ran short of memory beside the speed grade's two runs, and it was started again once they had passed their routing checks. It signed off the product's base (``SIGNOFF PASS godwit_trg: 29 passed``) with +0.994 ns of setup at ss, +0.086 ns of hold at ff and the standard cells at 28.07 mW, and every step of the base's part of the family run passed: the equivalence proof, the own checks, the layout tool's power analysis and the spare report (1,140 spares, 1.63%, every window below 60%, the register port's at 36.0%). Its ECO reconnected 126 spares and routed 219 nets again, and the equivalence checker proved it equal to the patched RTL. Its ECO's sign-off then passed too, the slew at the THRESH gate's enable among its checks:

.. code-block:: text

   SIGNOFF PASS godwit_trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS godwit_trg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

With the derivative's and the speed grade's sign-off of 9a34e96, whose layouts c2a13e5 leaves as they were, every level of run 16 is signed off. The family run's last steps on the product's ECO passed too (its record and mask comparison, own checks and the spare-diode test with its fault case), and the family ended with status 0: ``make signoff FAMILIES=product SIGNOFF_ARGS=--record`` exited with status 0 after 105.3 minutes, with at most 42.9 GB of the machine's memory in use, the speed grade's last steps beside it at first.
