Run 15: the scrubber and held read data repairs, every level laid out again
===========================================================================

Two defects of RTL units that every level shares were repaired, and the six levels (the product, the compact derivative and the speed grade, each base with its ECO made again on it) were laid out again from the repaired RTL and signed off. The layouts, sign-off and own checks below ran in one checkout on this machine (15 cores, 47 GB), with the build folder empty at the start of the work.

The stale-head backlog
----------------------

The scrubber ended one stale head at a time. It took a pick from the two-stage priority encoder, waited for a port, read, held the data until a slot start, closed, and kept the same target out of the next pick for two cycles: 8 cycles, 4 slots, for every head, even with no hit competing for the ports. It took the heads lowest channel and way first. A segment can open in every slot, so heads could go stale four times faster than they were ended, and a head on a high channel waited 4 slots for every stale head below it. Behind four bursts of 120 one-hit segments on the lower channels, a stopping track's end point on channel 250 got its entry about 1,370 slots after its last hit, after both of its Michel hits had left the 1,023-slot replay ring, and its record came out as a stopping muon with no cluster.

The repaired scrubber ends one head in every slot. It takes a target at the end of a slot, closes it at the next slot start and reads it in that slot, and the entry enters the end queue two cycles after the read. A closed head's RAM word stays until a head opens at its position, which is written two slots after the close at the earliest, so the read always finds it. If the slot's hit takes all four port cycles of the target's head RAM, the chainer holds the next slot, which carries no hit, and the head is read in its first cycle; the old scrubber waited 16 slots for that. A map of heads that were already stale at the last age step (512 flops in 16 gated words) sends those first, so heads are ended in the order in which they became stale, and no head can be passed over for ever by later ones on lower channels. The latency table of the specification now gives this bound: the wait adds at most one age step to the three of ageing, and the fixed part is 66 slots, so the window rule is tick window + 4 age steps + marker spacing at or below 45 ticks (38 in the speed grade), which for even gaps is the old rule.

The first version (1a98386) kept three heads in flight until their close and masked all three out of the pick. It synthesized to 49,243 cells against 43,911, and the derivative's global route failed with 8,464 congested gcell edges in its logic band (GRT-0116), where the timing repair had strung long chains of large inverters across the band. The second (f1049e7) closes a target before reading it, so only the pick being taken is masked: 48,239 cells, and every level routed with no violation.

The held read data across a core reset
--------------------------------------

The gate that loads ``held_rdata``, a register without reset that the host reads after a core reset, was enabled by ``request && !done_level && cfg_running``. The core reset clears all three flops, through a buffer tree in no fixed order. If it cleared ``done_level`` first, the enable rose until it cleared the other two, and over a rising edge the register took ``read_value`` while the register file was being cleared. The enable is now ``request && waiting && cfg_running``, where ``waiting`` is a flop with the value of ``!done_level`` that the reset clears to 0, so a reset reaching these flops in any order can only close the gate (c37edbd). Every access keeps its cycle. No other gate loads a register without reset that is read after a reset.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Test
     - What it checks
     - RTL of 32f8517
     - Repaired RTL
   * - ``make directed-rtl``, backlog run
     - The backlog stimulus (four bursts of one-hit segments on the lower channels, a stopping track on channel 250, Michel hits at e - 24 and e + 2), solved by the model; the record must hold 2 cluster hits, charge 3, extents 6 and 26
     - fails: the record of channel 250 has no cluster hit
     - passes
   * - ``make read-reset``
     - A core reset 110 to 170 ns after a read's access, reaching ``done_level``, either synchronizer or ``waiting`` first by 3 ns across a clock edge; the host must receive the access cycle's value
     - fails: 3 of 12 runs (``done_level`` first)
     - passes, 15 runs
   * - ``make chainer-hold``
     - The chainer alone, whose way-0 head RAM a dense block of in-place joins starves while 60 one-hit segments go stale; every segment must end once, and each closed head must be read by the next slot's first cycle
     - not run
     - passes: 36 held slots, 71 of 71 segments
   * - ``make chainer-scrub``
     - The chainer alone under flush, with a backlog of two age steps, with c+1 reads absent, and with a two-step jump of the live tick; order, single ends and exact ageing are checked
     - not run
     - passes

Each test has a fault case that CI runs and that must fail: the directed runs on sign-off's four surviving mutants of the first release, ``read-reset-open-gate`` with the gate forced open across the reset (15 of 15 runs fail), ``chainer-hold-never`` on a copy whose scrubber never holds (35 of 71 segments never ended), and the four ``chainer-scrub-*`` copies with sign-off's surviving mutants of the repaired scrubber and the early map. The reference model now ends one head a slot in the same order, and the directed cases' upper bounds moved by one to seven cycles. No locked case raises ``hold_request``, so the hold path rests on the chainer tests alone.

The first release's workload trace
----------------------------------

Every locked case but one passes on the repaired RTL. The workload with its trace check fails: it gives the same 48 records with the same content, but each comes 2 to 20 cycles earlier than in the first release's locked trace, because each end point's entry is made earlier. The table compares the repaired RTL's run (``+test=workload +trace_print``, the simulator at 12.0 ns) with the first release's RTL (32f8517), with a monitor on the end queue's pushes and the Bragg check's allocations; the queue shift is that of the segment's entry into the end queue, and the entry shift that of its allocation. Every record moves with its entry. A lone stale head now enters the queue one slot (2 cycles) sooner than before; a segment that waited behind other stale heads, four slots each before, enters it up to 32 cycles sooner. Where the entry moved less than the queue entry, its fit waited for the fits ahead, which start at most every 12 cycles.

.. code-block:: text

   record  value             cycle: trace  repaired  shift  end point          queue shift  entry shift
        0  cf0016200444031c          5478      5476     -2  ch 158, tick   11           -2           -2
        1  a10046d81da4161e          6022      6020     -2  ch  66, tick   35           -8           -2
        2  ba804c500a833016          6118      6110     -8  ch 117, tick   38          -14           -8
        3  f980d89815441815          7578      7576     -2  ch 243, tick  108           -8           -2
        4  98814e1808030821          8876      8868     -8  ch  49, tick  167           -8           -8
        5  a3814e2002e4071e          8888      8880     -8  ch  71, tick  167          -14           -8
        6  ac817e2004a40415          9388      9386     -2  ch  89, tick  191           -2           -2
        7  748190000000001b          9564      9556     -8  ch 233, tick  200           -8           -8
        8  dc819a2004c4071e          9666      9664     -2  ch 185, tick  205           -8           -2
        9  4201ee000000001b         10626     10624     -2  ch 132, tick  247          -14           -2
       10  9a021e2004e40623         11110     11108     -2  ch  52, tick  271           -8           -2
       11  f78246180363031e         11540     11532     -8  ch 239, tick  291          -14           -8
       12  f202701804630818         11974     11972     -2  ch 228, tick  312          -14           -2
       13  1b028a000000001c         12224     12222     -2  ch  54, tick  325           -2           -2
       14  4002e80000000019         13298     13278    -20  ch 128, tick  372          -26          -20
       15  938314180320071d         13792     13790     -2  ch  39, tick  394           -2           -2
       16  8483381802a00524         14140     14138     -2  ch   9, tick  412           -2           -2
       17  5d033c0000000013         14236     14222    -14  ch 186, tick  414          -14          -14
       18  c7834ec01ae31723         14392     14390     -2  ch 143, tick  423           -2           -2
       19  b783721803830424         14746     14738     -8  ch 111, tick  441           -8           -8
       20  5583c60000000014         15738     15724    -14  ch 171, tick  483          -14          -14
       21  4703d00800240814         15822     15820     -2  ch 142, tick  488           -8           -2
       22  fb841ed01dc41814         16734     16732     -2  ch 247, tick  527          -32           -2
       23  cf04402005640325         17042     17034     -8  ch 158, tick  544           -8           -8
       24  2e0444000000001a         17134     17126     -8  ch  92, tick  546           -8           -8
       25  9f04641804230319         17492     17484     -8  ch  62, tick  562           -8           -8
       26  82048e4009631817         17918     17916     -2  ch   4, tick  583           -2           -2
       27  ca048eb018c41526         17930     17928     -2  ch 148, tick  583           -8           -2
       28  930494600d83181d         18020     18018     -2  ch  38, tick  586          -14           -2
       29  a884c02004c00713         18454     18440    -14  ch  81, tick  608          -14          -14
       30  9105021804000714         19114     19112     -2  ch  34, tick  641           -8           -2
       31  df85902004640817         20650     20648     -2  ch 191, tick  712          -20           -2
       32  1f05aa0000000024         20880     20878     -2  ch  62, tick  725           -2           -2
       33  b885bc1803640d19         21118     21116     -2  ch 113, tick  734           -2           -2
       34  f5060e580c030e18         22090     22088     -2  ch 234, tick  775          -26           -2
       35  c8862a680e631819         22320     22318     -2  ch 145, tick  789          -14           -2
       36  c186381803400823         22470     22468     -2  ch 131, tick  796           -2           -2
       37  d9065cc01c04171a         22934     22920    -14  ch 178, tick  814          -26          -14
       38  e9067a2806e31321         23168     23160     -8  ch 210, tick  829           -8           -8
       39  31869a0000000014         23520     23518     -2  ch  99, tick  845           -8           -2
       40  1286d80801a40120         24192     24190     -2  ch  37, tick  876           -2           -2
       41  ec06ee2004e00820         24466     24460     -6  ch 216, tick  887          -14           -6
       42  8307bc2004e40614         26686     26684     -2  ch   6, tick  990           -2           -2
       43  af87c81802a30824         26786     26778     -8  ch  95, tick  996           -8           -8
       44  cb07e89815a4161e         27134     27132     -2  ch 150, tick 1012           -8           -2
       45  9988002002e40825         27382     27380     -2  ch  51, tick 1024           -2           -2
       46  290890000000001e         28952     28950     -2  ch  82, tick 1096           -2           -2
       47  9108dc500b641821         29796     29794     -2  ch  34, tick 1134           -2           -2

The README says where the trace is no longer the first release's. The open rows of ``tb/pending`` list the sign-off items that run the workload with its trace check: the bench's run, and the coverage, mutant, netlist, power and drop checks, which need that run to pass. The locked trace is to be renewed from the repaired RTL.


Layouts
-------

Every trial below ran the flow from synthesis in this checkout; the figures are the flow's at ss_100C_1v60 for the final layout (setup slack and slack through the broadcast root), and the ECO's report line for the trial ECO.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Base: setup, root
     - Trial ECO
     - Outcome
   * - 15.1, all three families (1a98386)
     - first scrubber, three heads masked out of the pick
     - product +0.866, 4.40; speed grade +0.168, 4.10; derivative not routed
     - product +0.214, root 1.48
     - the derivative's global route failed with 8,464 congested gcell edges (GRT-0116); rejected
   * - 15.2, all three (f1049e7)
     - the scrubber closes before it reads, one pick masked
     - product +0.388, 4.10; derivative +0.555, 4.41; speed grade +0.624, 3.89
     - product +0.278; derivative: no chain of spares for read-back 4; speed grade -0.042 at the ceiling registers
     - the product's register-port window at 60.5% and the speed grade's read-data window at 64.3%, against 60%; rejected
   * - 15.3, derivative (36662e9, then 436290c)
     - spare grid at 200 um; then the grid back at 230 um and six more buffers in each repeater stop
     - +0.370, 4.26; then +0.385, 4.26
     - no chain for read-back 5 at 200 um; then +0.358, root 1.37, 126 spares, 222 nets
     - the second chosen
   * - 15.4, speed grade (36662e9)
     - the THRESH enable's driver strengthened before placement
     - +0.286, 3.74
     - +0.292, root 1.16
     - the read-data window at 64.3%; rejected
   * - 15.5, product and speed grade (0debfce; a partial blockage at the port window, and at the speed grade's read-data window; spare grids at 265 and 250 um)
     - density windows and spare grids
     - product +0.723, 4.35; speed grade +0.628, 4.56
     - product +0.410, root 1.36, 109 spares, 185 nets; speed grade -1.074 at the ceiling registers
     - the product chosen; the speed grade's placement had sized the THRESH enable's driver down to o21ai_0 again, and the core reset reached the enable net at 10.9 ns
   * - 15.6, speed grade (97ffed8)
     - the tree and global-route stages keep 3.4 ns of slack through the THRESH enable net (the enable margin read +0.70 ns after the tree's repair and +1.20 ns after global route's, against its 6.6 ns limit)
     - +0.854, 4.56
     - +0.854, root 1.65, 99 spares, 178 nets
     - base SIGNOFF OPEN (only the trace items); the ECO's sign-off failed slew at the read-data split (0.789 ns at ``spare_r_004_and2b_1/B``, against 0.75 ns), where placement had sized the strengthened driver down to ``a211o_1``, and it also failed the items that read the ECO's patched sources and synthesis, which the run had started before building; rejected
   * - 15.7, speed grade (9921fd7)
     - the strengthened logic drivers marked dont_touch
     - +0.531, 4.65
     - +0.522, root 1.93, 100 spares, 177 nets; the flow read 0.69 ns of slew at the D pin of ``u_regs.held_rdata[1]``, under sign-off's 0.75 ns
     - chosen

The chosen layouts are those of 15.3 (derivative), 15.5 (product) and 15.7 (speed grade). Each family's spare report passed, with the density windows below 60%: the product's matcher input, register port and read-data windows at 28.5%, 41.2% and 35.4%, the derivative's at 41.8%, 47.8% and 41.5%, and the speed grade's at 40.1%, 55.4% and 55.3%.

Sign-off
--------

Each level was signed off with ``--record`` in this checkout, base and ECO side by side, on the chosen layouts. The verdicts:

.. code-block:: text

   SIGNOFF OPEN godwit_trg: 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals
   SIGNOFF OPEN godwit_trg_eco: 23 passed; open: bench, coverage, mutants, gatesim, power, ir, goals
   SIGNOFF FAIL godwit_trg_compact: 22 passed; failed: goals; open: bench, coverage, mutants, gatesim, power, ir
   SIGNOFF OPEN godwit_trg_compact_eco: 23 passed; open: bench, coverage, mutants, gatesim, power, ir, goals
   SIGNOFF OPEN godwit_trg_fast: 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals
   SIGNOFF OPEN godwit_trg_fast_eco: 23 passed; open: bench, coverage, mutants, gatesim, power, ir, goals

Every check that does not run the workload passed on every level: function and size checks that need no workload run, equivalence and the RTL check, structure, crossings, frozen base layers (ECO), placement, macros, grid, routing, antenna, DRC, LVS, corners, parasitics, slack, clocks, electrical, SDC, constrained paths and exceptions. The open items are the rows of ``tb/pending``, all of which follow from the first release's locked workload trace. The derivative's base run read the open list before the rows of the three goals that read the workload's figures were added, so its verdict is SIGNOFF FAIL on those goals, with its other failing items open; its run was not repeated.

The project's own checks passed on every level but the two trace comparisons, which fail on the locked trace for the same reason: scan shift through every chain, the four-state runs of the RTL and the final netlist, the port-register skew, the utilization, the speed grade's register and reset runs at two more ``clk_cfg`` phases and its RTL against the product's, the layout tool's power analysis, the spare report, the ECO record and mask comparison (every front-end layer identical), the equivalence checker's proofs of every final netlist against its RTL, and the spare-diode test with its fault case.

Figures outside this checkout's sign-off
----------------------------------------

Sign-off's coverage, mutant, power and drop analyses need the workload's run with its trace check to pass. They ran in a scratch clone of the repaired RTL whose ``tests/cases/workload_trace.hex`` was written anew by ``tests/cases/make_trace.sh``, with its build folders pointing at this checkout's layouts, which the reports name by checksum:

.. code-block:: text

   coverage      lines 100 % (865 of 865), branches 99.525 % (419 of 421)
   mutants       all 90 % (27 of 30 caught), control 80 % (16 of 20 caught)
   survivors     2 (home map reset), 8 (scrubber close), 24 (early map clear),
                 97 (c+1 read), 101 (home take), 103 (scrubber go), 115 (age_by_two hold path)
   power         product base 126.13 mW (standard cells 27.98 mW), drop 0.44 % / 0.45 %
                 derivative base 126.92 mW (28.78 mW), drop 0.39 % / 0.41 %
                 speed grade base 151.67 mW (33.93 mW), drop 0.52 % / 0.54 %

Survivors 8, 24, 97 and 103 are caught by ``make chainer-scrub`` and ``make chainer-hold`` on copies of the RTL, 2 and 101 by the directed runs (the first release's survivors 3 and 101), and 115 is the hold path of ``age_by_two``, which ``make formal`` proves equivalent. These figures are not sign-off's of this checkout, and the ECO revisions' power and drop were not measured.
