Run 01, first layout of the RTL
===============================

The first RTL release was taken through all seven layout stages with the
floorplan of the architecture: outline sized for 45% from the synthesized
area, six 512x32 macros in two rows on the south and west core edges, the
two head RAMs in the lower half of the logic band, and every flop swapped
for its scan twin and stitched into eight chains.

Synthesis gave 50,324 cells, 9,039 of them registers, and 462,890 um2 of
standard cells beside 2,088,656 um2 of macros. The core came out at
2916.4 um by 1944.8 um.

What was seen
-------------

Placed timing at the slow corner, with scan flops, derates and uncertainty,
met the 12.0 ns clock with 0.544 ns to spare, and the worst path was one
of the matcher loop. The routed stage then reported a hold miss of 0.335 ns at the slow corner,
from ``scan_in[3]`` into the first flop of chain 3, which sits behind a
clock gate::

    Startpoint: scan_in[3] (input port clocked by clk_core)
    Endpoint: u_regs.held_rdata[21]$_DFF_P_
                                    -0.335   slack (VIOLATED)

Diagnosis and fix
-----------------

The layout tool warned on the same report that the placed design had no wire
parasitics (the excerpt is in ``tools/logs/route_without_parasitics.txt``),
so the routed stage timed the design without any wire load. The extraction was run, but its result never reached the timer, so
the clock tree lost most of its delay and the gated branches came out 0.6 ns
late against the mean arrival. The figures of the routed stage in this run
are therefore not valid.

The routed and final stages now write the extracted parasitics to SPEF and
read them back before timing. The placement and clock tree stages estimate
wires from the same extraction rules, and the routed stage repairs timing
once more on extracted wires before it is timed.

Figures
-------

============================== ============== ==============
Figure                         Run 01         Run 02
============================== ============== ==============
Placed setup slack, ss         +0.544 ns      +0.698 ns
Placed matcher loop slack, ss  +0.544 ns      +0.698 ns
Placed chainer loop slack, ss  +0.998 ns      +0.918 ns
Routed setup slack, ss         not valid      +0.858 ns
Routed hold slack, ss / ff     not valid      +0.364 / +0.094 ns
Router violations              0              0
Cell area, routed              610,282 um2    602,902 um2
============================== ============== ==============

In run 02 the worst matcher path ran from the live hit's tick register
through the window compare to an entry's extent register::

    Startpoint: u_matcher.hit_tick[0]$_DFF_P_
    Endpoint: u_matcher.g_entry[14].u_entry.cluster_tick_max[0]$_DFFE_PP_
                                    10.461   data arrival time
                                     0.698   slack (MET)

Run 02 figures are from the layout tool's own extraction. The SRAM timing
rests on their typical-only views with a 10% derate, so every path that
touches an SRAM is an estimate.
