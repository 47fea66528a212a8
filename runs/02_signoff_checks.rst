Run 02 and 03, sign-off of timing and layout
============================================

The routed layout of run 02 was given to the sign-off command with the
groups ``timing`` and ``layout`` alone, because the design and bench entries
of the sign-off configuration did not exist yet. For these runs a design
description kept in the build folder named the RTL, clocks and resets.

What failed
-----------

Functional timing met at every corner, with 0.910 ns of setup slack at the
slow corner and 0.083 ns of hold slack at the fast corner. Two checks failed::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 52 ports meet logic with no buffer or pad between: cfg_addr[0], ...
    FAIL  slack        45 of 48 items passed
            fail setup/shift/ss_100C_1v60: -18.347 ns (at least 0), rst_core_n to
            u_cfg.u_core_reset_sync.stage0$_DFF_PP0_/D; 2 of 18475 endpoints miss

Diagnosis and fix
-----------------

The register port has a 50 ns budget, so no repair ever buffered its ports,
and the layout had no step that puts a cell on every port. Stage 3 now
buffers every input and output once the chains are stitched, so that the
scan outputs are buffered from their last flop.

``rst_core_n`` reaches a synchronizer in the ``clk_cfg`` domain. In shift
mode the port carries a 20 ns input delay against ``clk_core``, and the
crossing bound of 10 ns, taken over from functional mode, left it no room.
Each mode now sets its own bound: 10 ns in functional mode and 40 ns, under
one 50 ns shift period, in shift mode, where no data crosses.

Figures
-------

====================================== ============== ==============
Figure (sign-off, timing and layout)   Run 02         Run 03
====================================== ============== ==============
Setup slack, func, ss_100C_1v60        +0.910 ns      +0.685 ns
Setup slack, shift, ss_100C_1v60       -18.347 ns     +13.433 ns
Hold slack, worst (ff_n40C_1v95)       +0.083 ns      +0.092 ns
Clock skew, clk_core                   0.417 ns       0.284 ns
Port register skew                     0.290 ns       0.157 ns
Clock slew at typical                  101 ps         106 ps
Unbuffered ports                       52             0
Router violations                      0              0
Cell area                              602,900 um2    601,021 um2
Utilization, cells, taps and macros    n/a            48.5%
====================================== ============== ==============

The worst functional paths of run 03 at the slow corner are the first stage
of the 20x20 multiplier in the Bragg check (+0.685 ns), the charge sum of a
matcher entry from the live hit's charge register (+0.721 ns), and the
chainer's fit flag (+0.756 ns). Every path that touches an SRAM rests on the
typical-only SRAM views with a 10% derate and is an estimate.

Not run: power and IR drop, which need the testbench's workload, and every
group outside timing and layout (function, logic, decks, project).
