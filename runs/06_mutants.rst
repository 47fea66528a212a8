Run 06, surviving mutants
=========================

The mutant check of sign-off run t2 caught 28 of 30 mutants over all
modules and 19 of 20 in control logic. Both bars were met, but three
mutants survived. Each was studied on a hand-mutated copy of the RTL outside
the repository, built and run like sign-off's bench in Verilator. Two are
now caught, one by a new check in the testbench and one by a clock check in
the SRAM simulation models. The third changes no output, and no test can
catch it.

======= ======= ========================= ================================================== ========================
Mutant  Draw    Place                     Change                                             Outcome
======= ======= ========================= ================================================== ========================
13      all     ``rtl/sram_512x32.sv:16`` ``clk0`` of ``u_delay.u_line1.u_macro`` inverted   caught by SRAM models 
19      all     ``rtl/sync_2ff.sv:15``    ``u_cfg.u_done_sync.stage1`` never reset           caught by ``reset_cfg``
112     control ``rtl/chainer.sv:577``    hold path of ``u_chainer.age_by_two`` inverted     equivalent, survives
======= ======= ========================= ================================================== ========================

No run was added. The ECO revision already has twelve runs, the most that
sign-off allows, so the new check went into an existing run, and the bench
sections of ``design.json`` and ``designs/godwit_trg_eco.json`` are
unchanged.

Write clock of the delay line
-----------------------------

Port 0 of each delay-line SRAM only writes. With its clock inverted, the
macro model registers the write on the falling edge and stores it on the
next rising edge, half a cycle early. The word written in a slot is read
back about 1,015 slots later (written at ring address r in slot r+8, read in
slot r+1,023), so no read can tell the early write from the right one, and
nothing changes at the ports with zero-delay models. On silicon the write
would miss its setup time.

A checker bound to both kit macro modules, ``sram_clock_check``, required
each clock pin of every macro to take the value of ``clk_core`` whenever it
changed. It failed every run on mutant 13 within the first clock cycle, in
Verilator and in the simulator, and passed the RTL, both netlists and the
mutant check (run h1_mut on commit b9e18bd, 30 of 30 over all modules).
Sign-off's design check then failed the testbench for it::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 2 places where the bench reaches inside the design:
            tb/godwit_trg_tb.sv:1449 bind sky130_sram_1kbyte_1rw1r_32x256_8, ...

The checker was taken out again (commit 2219959). The SRAM simulation
models in ``tests/models`` now stop a run with ``$fatal`` when ``clk0`` and
``clk1`` of a macro differ 1 ns after a clock edge (commit c89da94). They
are models of the kit macros, not part of the testbench, and sign-off uses
them for the bench, the netlists and the mutants alike. Mutant 13 now stops
every run in the first cycle::

    %Fatal: sky130_sram_2kbyte_1rw1r_32x512_8.v:95: Assertion failed in godwit_trg_tb.dut.u_delay.u_line1.u_macro:
    ... clk0 is 0 and clk1 is 1 1 ns after a clock edge

Done flag synchronizer
----------------------

In functional mode ``u_rst_cfg`` keeps the ``clk_cfg`` side in reset for two
``clk_cfg`` edges after ``rst_cfg_n`` is released, and the unreset flop then
loads the cleared first flop. Because the reset must last 400 ns with the
clocks running, the mutant never shows there. ``test_mode`` takes the reset
pin straight to the flops, and the tester may stop the clocks. A reset
pulse taken with ``clk_cfg`` stopped, while the done flag of a read is set
and before ``cfg_ack`` has risen, then leaves the mutant's done flag at 1.
The next request cannot start until the first ``clk_cfg`` edge has cleared
it, one edge later than after a reset of an idle port.

The ``reset_cfg`` run now ends with a test-mode check (``scan_en`` at 0).
It measures a read of ``ID`` in test mode, and then pulses ``rst_cfg_n``
for 400 ns with ``clk_cfg`` stopped low, once with the port idle and once
one edge before ``cfg_ack`` would rise. After each pulse it raises a read
and restarts ``clk_cfg`` 3 ns after a ``clk_core`` edge, so both reads see
the same clock phases. A reset clears every handshake flop of the port in
test mode, so both reads must take the same number of edges. On the RTL::

    cfg_ack 4 clk_cfg edges after the request, 4 after an idle reset, 4 after a cut one

and on mutant 19::

    cfg_ack 4 clk_cfg edges after the request, 4 after an idle reset, 5 after a cut one
    ERROR 694853.0 ns: a test-mode reset cut into a read left the port 1 edges slower

The check relies on the exact edge count of a crossing, which zero-delay
simulation makes repeatable. It would not hold on silicon, where a
synchronizer may resolve one edge later.

Ageing by two steps
-------------------

The mutant inverts the register's hold path, not its enable, so
``age_by_two`` is inverted in every cycle in which it is not loaded. It is
loaded in the second cycle of a slot once ``l_valid`` is set, and it is read
only through ``age_apply``, which holds ``slot_start``, in the first cycle.
Every first cycle therefore inverts it and every second cycle either loads
it again or, in the two slots after a core reset, inverts it back. In every
first cycle the mutant holds the same value as the RTL, and the complement
only in second cycles, where nothing reads it. No test can catch it.

This was proved by k-induction with SBY on a copy of the registers involved
(``slot_start`` of ``ingress.sv``, ``a_valid`` and ``l_valid`` of
``chainer.sv``, and ``age_by_two`` as written and as mutated, with a free new
value and a free core reset). The assertion that both agree whenever
``slot_start`` is 1 passed, and the same assertion in every cycle failed at
once. The copy was later committed as ``tests/formal/age_by_two.sv``, and
``make formal-age-by-two`` (part of ``make formal`` and of CI) runs both:
the proof must pass and the comparison in every cycle must fail. With the
assertion moved to the cycles in which ``slot_start`` is 0, the proof failed,
as it must. Note that the copy must follow the RTL by hand. All eleven runs of the
testbench also gave the same records, cycle for cycle, on the RTL and on
the hand mutant. Sign-off's own proof gives up after about a minute on the
whole design, so the mutant stays a survivor in the report.

Results
-------

======================== ============= =============== =============== ===============
Mutant check             Run t2        h1_mut, first   h1_mut, second  h1_mut, third
======================== ============= =============== =============== ===============
Testbench commit         before        b9e18bd         2219959         2219959
SRAM models              before        before          before          c89da94
Over all modules         28 of 30, 93% 30 of 30, 100%  29 of 30, 97%   30 of 30, 100%
Control logic            19 of 20, 95% 19 of 20, 95%   19 of 20, 95%   19 of 20, 95%
Survivors                13, 19, 112   112             13, 112         112
Design check             not run       not run         pass            pass
======================== ============= =============== =============== ===============

The h1_mut runs were ``signoff run signoff/godwit_trg.toml --only
bench,mutants`` on four cores, the second and third with ``design`` added.
The first had the bound checker, which the design check refuses. The third,
on commit 129259e, is the one that stands::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 13 s
    PASS  mutants      2 of 2 items passed, 486 s
            note: survivor 112 (control): rtl/chainer.sv:577: u_chainer.age_by_two inverted in ...

The mutant draw was the same as in run t2, because the RTL did not change.
Mutant 13 was first caught by ``test=wrap`` and mutant 19 by
``test=reset_cfg``. The workload run still matches its frozen trace, 48
records cycle for cycle. With the new SRAM models every run takes under
1.3 s in Verilator, the longest being ``michel``, and ``reset_cfg`` takes
1.2 s.

``eco/tests.patch`` still applies to the new testbench with ``--fuzz=0``,
at an offset, and ``make eco-rtl`` gave the same ECO tests, with the new
SRAM models. The ECO level's ``signoff run signoff/godwit_trg_eco.toml
--only design,bench`` passed the design check and 16 of 16 bench items,
including the test-mode check in ``reset_cfg``.

Also run
--------

The simulator ran ``reset_cfg`` with the command line of the own checks on
the RTL, on the hand mutant of 19 and on the current routed netlist
(``build/pnr/7_final.v``), with the new SRAM models at zero delay. The RTL
and the netlist passed with 4, 4 and 4 edges, and the mutant failed with 4,
4 and 5.

Sign-off's gate-level runs (``--only gatesim``, run h1_gatesim on
2219959) passed all eleven runs on the synthesized and the routed netlist,
from three random starts and from all ones, so the test-mode check also
holds there. The coverage check (run h1_cov) passed.

Not checked
-----------

The coverage, gatesim and mutant checks of the ECO level were not run again.
The gate-level runs and the coverage check ran before the SRAM models
changed. Mutant 112 stays in every mutant report as a survivor.

ECO revision
------------

The ECO revision draws its own mutants, because the patched RTL text
differs from the base revision's. The mutant check of the ECO level in run
eco_trial caught 28 of 30 mutants over all modules and 19 of 20 in control
logic. Its survivors were 13, 19, 28 and 105. Mutants 13 and 19 are the
base revision's survivors of the same numbers, and the run predates the
SRAM models' clock check and the test-mode check in ``reset_cfg`` that now
catch them. Mutant 28 is now caught by a new case. Mutant 105 changes no
output, and no test can catch it.

======= ======= ================================ ============================================== =========================
Mutant  Draw    Place in the patched RTL         Change                                         Outcome
======= ======= ================================ ============================================== =========================
28      all     ``rtl/matcher_entry.sv:105``     saturated charge ``14'h3fff`` of               caught by ``ceiling``
                                                 ``g_entry[22]`` read as ``14'h3ffb``
105     control ``rtl/matcher.sv:247``           ``pending_tick`` loaded in every cycle,        equivalent, survives
                                                 not only with ``alloc_valid``
======= ======= ================================ ============================================== =========================

Charge saturation in entry 22
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the base revision the cases ``saturation`` and ``table_saturated`` drive
a cluster charge to 16,383 with hits of charge 235 to 255. The standard
configuration of the ECO writes ceiling 63, so every hit with an integral
above 4,032 counts joins nothing, and the ECO's expected records of both
cases stay below saturation. The highest charge that can still join is
63, and a cluster needs 261 such hits to saturate. The mutant changes one
entry only, so its cluster must be the one that saturates.

The ``ceiling`` run now has a fourth case, ``ceiling_table``, laid out like
``table_saturated``. A stopping muon ends at tick 400 on each of the
channels 4, 12 and so on up to 188, so that all 24 entries are open at
once. From tick 413 to 456 each end point takes 264 hits with an integral
of exactly 4,032 (charge 63, at the ceiling), two to four channels on
either side, inside MATCH windows of 4 channels and 240 ticks. Every record
carries 63 hits and charge 16,383, so the case catches this change in any
entry, not only in the entry that this draw picked. The expected records
come from the patched model.

A hand-mutated copy of the patched RTL, with the change in entry 22 only,
was built and run in Verilator like sign-off's bench. The ``ceiling`` run
failed on the new case and passed on the patched RTL::

    ERROR 513127.0 ns: ceiling_table: missing record da0321ffffe7381a (michel ch 180 tick 400 hits 63 charge 16383 extent 7/56 scale 26)
    ERROR 513127.0 ns: ceiling_table: unexpected record da0321ffff67381a (michel ch 180 tick 400 hits 63 charge 16379 extent 7/56 scale 26)
    test ceiling: 2 errors, 42820 cycles, 30 records

Pending end-point tick
~~~~~~~~~~~~~~~~~~~~~~

The fit unit loads ``alloc_tick`` in every cycle in which a fit decides
(``decide_step[9]``), whether the fit passes or fails, and raises
``alloc_valid`` the cycle after only for a passing fit. A fit can start
only when ``read_step[10:0]`` is clear, so two decisions are at least 12
cycles apart. The matcher keeps a passing end point in ``alloc_pending``
until the next cycle with ``hit_replayed``, which is every second cycle
because ``slot_start`` toggles in every cycle. The entry is therefore
allocated one or two cycles after ``alloc_valid``, long before
``alloc_tick`` can change, and the mutant allocates with the same tick as
the RTL. No test can catch it.

The proof in ``tests/formal`` (``make formal-pending-tick``) holds a copy
of the registers involved: the fit steps and result registers of
``bragg.sv``, the slot phase of ``ingress.sv`` and the pending allocation of
``matcher.sv``, with a free fit request, fit result and tick. It proves by
k-induction that the tick loaded in every cycle equals the pending tick in
every cycle that allocates, and covers an allocation so that the
assertion is not vacuous. Note that the copy must follow the RTL by hand.

On the copy the proof passed at depth 30, and the cover was reached in
step 25::

    SBY [pending_tick_prove] summary: successful proof by k-induction.
    SBY [pending_tick_prove] DONE (PASS, rc=0)
    SBY [pending_tick_cover] DONE (PASS, rc=0)

With the step counter taken out of the fit start, so that fits may decide
in consecutive cycles, the same assertion failed in the base case, as it
must. That variant was run outside the repository. Sign-off's own proof
does not settle the mutant, so it stays a survivor in every report of this
draw.

ECO results
~~~~~~~~~~~

======================== ======================= =======================
Mutant check             Run eco_trial           Run h3_mut
======================== ======================= =======================
Over all modules         28 of 30, 93%           30 of 30, 100%
Control logic            19 of 20, 95%           19 of 20, 95%
Survivors                13, 19, 28, 105         105
======================== ======================= =======================

Run h3_mut was ``signoff run signoff/godwit_trg_eco.toml --only
design,bench,mutants`` on four cores, with the new case in
``eco/tests.patch``. The draw was the same as in run eco_trial, mutant for
mutant, and three further mutants were proved equivalent by sign-off in
both runs (12, 101 and 109). Mutant 13 was caught by ``test=wrap``, 19 by
``test=reset_cfg`` and 28 by ``test=ceiling``::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 13 s
    PASS  mutants      2 of 2 items passed, 470 s
            note: survivor 105 (control): .../eco/src/rtl/matcher.sv:247: u_bragg.alloc_valid stuck at 1 as ...

``make eco-rtl`` applies the new ``eco/tests.patch`` with ``--fuzz=0`` and
without offsets. All the other cases of the ECO, written again by the
patched model, are unchanged. In Verilator the ``ceiling`` run takes 0.88 s
instead of 0.47 s, and the twelve runs together take 8.8 s. The workload run
still matches its frozen trace.

The gate-level runs and the coverage check of the ECO level were not run
again, and the new case has not been run on the ECO's netlists. The proof
holds for a copy of the registers, not for the RTL itself.
