Floorplan check on a moved pin
==============================

``scripts/check_floorplan.py`` holds the placed DEF and the flow settings
to the floorplan and scan targets. To see it fail, a copy of the placed DEF
of run 02 was made with ``hit0_valid`` moved from x = 879.75 um to
x = 2900.0 um on the north edge, past the candidate stream, and the check
was run on it with the same netlist, settings, chain record and sign-off
configuration as on the real layout::

    check_floorplan: build/bad/3_place_moved_pin.def, 109063 components, 263 pins
    FAIL: north ports run west to east in port order
    FAIL: north_hit_ports centred at 1802 um, planned 885
    check_floorplan: 2 failures

It exited with 1, and every other check still passed. On the unchanged DEF
the same command reports 0 failures.

A second copy, of the placed DEF of run 03, had ``u_delay.u_line1`` turned
to FS and ``u_delay.u_line3`` moved 40 um west, into the channel beside
``u_line2``::

    FAIL: u_delay.u_line1.u_macro orientation FS, planned N
    FAIL: u_delay.u_line1.u_macro port 0 pins face ['north', 'west'], planned south and west
    FAIL: channel 40.04 um between u_delay.u_line2.u_macro and u_delay.u_line3.u_macro, at least 80
    check_floorplan: 3 failures

An unbalanced chain and a signal wire on met5 were not tried.

The check also failed once on the real layout of run 03, in the chain
trace: the placer's repair had put an inverting buffer (``bufinv_8``) behind
a functional inverter into two scan paths, and the trace did not follow it.
The chains were whole, so the trace was mended to follow inverting buffers
and delay cells as well.
