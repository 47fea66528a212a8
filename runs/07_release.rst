Run 07, clean sign-off of both revisions and release 1.0
========================================================

Run 07 rebuilt both revisions from a fresh clone of commit 9c1f068 with an
empty build folder and an empty home folder, signed both off with
``make signoff SIGNOFF_ARGS=--record``, wrote the hand-off views and the
reports of both, and then applied the release bars with ``make release``.
Nothing else ran on the machine during the sign-off runs. The locked
limits now carry the frozen outline as a goal, and ``signoff/pending`` was
empty.

What changed since run 05
-------------------------

- The ECO revision's own checks (scan shift through all eight chains,
  four-state runs of the patched RTL and the final ECO netlist, port
  register skew, utilization, and the workload trace on the patched RTL and
  the final ECO netlist) run from ``make signoff`` after the ECO sign-off,
  through ``make eco-own-checks``.
- The workload of the ECO revision is held to ``eco/workload_trace.hex``,
  written by ``eco/make_trace.py`` from both models. The sustained workload
  holds 41 hits above 4,032 counts (the widest ceiling, which the
  workload's configuration writes). The ECO model rejects none of them from
  a cluster, because none lies in the window of an end point, and its 48
  expected records equal the base model's. The expected trace of the ECO
  revision is therefore the first release's trace, cycle for cycle, and no
  record differs.
- The ``[frozen]`` except list of the ECO configuration is generated from
  the ECO script's report ``build/eco/pnr/eco.moved`` (``make
  eco-frozen-list``), and ``make eco-signoff`` fails while they differ.
- Mutants 13 and 19 of the base draw and 28 of the ECO draw are caught,
  and mutants 112 and 105 are shown to be equivalent (run 06).
- ``.ci/run`` installs make, tcl, patch, git and python3 where missing.

A whole sign-off run of the ECO layout (eco_trial, commit be10ce3, on 8
cores) came first. It passed 30 checks and left only ``record`` open,
because no row had been written, in 29 minutes with a peak of 20.4 GB.
Group runs of the tests (bench and mutants, on four cores) shared the
machine, and the ECO layout was rebuilt once during the run, from unchanged
inputs and with the same result. Nothing was killed.

Clean sign-off
--------------

``make signoff`` took 51 minutes 32 seconds with a peak of 20.5 GB, and
ended with exit status 0::

    PASS  drc          3 of 3 items passed, 1366 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS godwit_trg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own-checks: every check passed
    equiv: PASS
    frozen_except: PASS, 60 moved or removed cells listed as the ECO script reports them
    PASS  drc          3 of 3 items passed, 1306 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS godwit_trg_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    own-checks: every check passed

The lock check had nothing to compare in the clone, whose folder has no
lock beside it. It passed in the release run below. The four-state run of
the final ECO netlist passed, so the unknown ``scan_out`` of run 05, which
was seen on the ECO layout made from the earlier base, does not recur.
The ECO's scan shift compared 1,167 or 1,168 flops on chains 0 to 6 and
79 on chain 7 with no mismatch.

``make handoff eco-handoff reports eco-reports`` then wrote both sets of
views and reports in 37 seconds. The reports equal those of the working
build, from which the integration notes took their tables.

Release run
-----------

The recorded rows were committed as 89400ea. ``make release`` ran in a
fresh clone of that commit placed beside the lock folder, on the build of
the clean run, since the two commits differ in ``runs/signoff.csv`` alone.

``make release`` took 50 minutes 24 seconds with a peak of 20.0 GB, and
ended with exit status 0. The lock and the record were compared in both
runs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS godwit_trg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 216 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS godwit_trg_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO goals are the die area of the frozen outline, the 169 cells added
or resized against 200, the 60 moved against 400, and the two throughput
figures of the bench.

Figures
-------

====================================== ===================== =====================
Figure (sign-off, run 07)              Base                  ECO
====================================== ===================== =====================
Setup slack, func, ss_100C_1v60        +1.222 ns             +0.422 ns
Setup slack, shift, ss_100C_1v60       +12.831 ns            +12.812 ns
Hold slack, worst (ff_n40C_1v95)       +0.078 ns             +0.079 ns
Port register skew, func, clk_core     0.086 ns              0.086 ns
Clock slew at typical                  108 ps                120 ps
Power, workload                        149.6 mW              149.6 mW
Static IR drop, VDD / VSS              0.51% / 0.52%         0.51% / 0.52%
Router violations, DRC markers         0, 0                  0, 0
LVS                                    pass                  pass
Synthesized cells                      43,520                43,486
Cells added / resized / moved          none                  134 / 35 / 60
Cell area, final                       542,632 um2           543,918 um2
Utilization, final                     48.5%                 48.5%
Coverage, lines and branches           100% and 99.5%        100% and 99.3%
Mutants, all and control               100% and 95%          100% and 95%
====================================== ===================== =====================

The base figures equal those of run 04, because the RTL, the scripts and
the thread counts are unchanged, so the layout is the same. The ECO
synthesis has 34 cells fewer than the base, because the patched RTL
synthesizes differently, but only its ceiling registers and their cones
enter the layout.

Not checked
-----------

Paths and power that touch an SRAM rest on its typical-only views, with a
10% derate for timing and 8 mW a macro for power, and are estimates.
Sign-off does not read density fill, judge the inside of the SRAMs, search
the shift mode for crossings, or judge Gray coding, pulse widths and
reconvergence. The hand-off views are written from the signed-off
databases and are not compared with the layout by any check. The
test-mode reset check of ``reset_cfg`` relies on an exact edge count across
a synchronizer, which holds in zero-delay simulation only.
