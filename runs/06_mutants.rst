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
once. The copy lives outside the repository. All eleven runs of the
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
