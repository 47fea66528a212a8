# Godwit-TRG compact derivative settings

# Build folder
set build_dir build/compact
set pnr_dir build/compact/pnr
set view_dir build/compact/views
set handoff_dir build/compact/handoff

# Floorplan
# A 3:2 core sized for 60% of release 1.2's synthesized cells and macros
# (412,959 and 2,088,659 um2), on the site and row grid, frozen at the first
# floorplan of the derivative.
set core_utilization 0.60
set core_width 2501.02
set core_height 1667.36

# The 95 west pins must fit the 592 um between the top pin and the floor of
# the logic band.
set west_pin_pitch 6.0

# Spare cells
# The grid column at 2,250 um touches the channel blockage of the macro rows,
# so its points move east into the strip beside the rows.
set spare_grid_shift 150.0
# The register port and the matcher's input register sit in a band twice as
# full as the product's, where the port's window already reached 57.9%.
set spare_window_blockages {matcher 100.0 45.0 port 100.0 45.0}

# Placement
# At the product's 0.55 the band filled to the target everywhere, and global
# routing overflowed on the floor under the head RAMs and in the gap between
# them. At 0.50 the cells also take the east strip and the corridor's edges.
# The full-head map and its pick add 625 registers and about 3,100 cells to
# the chainer, whose band above the head RAMs then overflowed at 0.50 (up to
# 254% near the east edge of head RAM 1), so the band is spread to 0.46.
set place_density 0.46
# The head RAMs stand on the floor of the logic band with three channels
# between them. One channel up and two apart, with the scrubber that ends two
# heads in a held slot, the placement put the chainer between the head RAMs
# and the register port and the Bragg check 1.4 mm east of their pins and
# charge RAMs, and global routing overflowed by 33,110 to 48,045 tracks in the
# 155 um above the head RAMs and in the corridor below them. On the floor the
# band keeps 234 um above them, the register port and the Bragg check sit
# beside their pins and charge RAMs again, and global routing leaves 7,204
# tracks of overflow to detailed routing, against 4,160 in run 17.
set head_rise 0
set head_gap 3

# Routing
# A net that detoured through the macro channels read 0.55 ns of slew with
# the flow's rules, 0.72 ns with the kit's maximum rules and 0.80 ns at
# sign-off, so the repair on routed wires extracts with the kit's rules.
set route_repair_rules $rc_rules_dir/rules.openrcx.sky130A.max.calibre

# ECO
# In the first trial ECO, buf_4 hops of 584 to 599 um reached 0.75 to
# 0.84 ns of slew at sign-off in this denser band.
set eco_hop_reach {buf_4 450 buf_8 800}

# Spare grid
# At the product's 300 um the grid gave 19 islands and 1.23% of the cells,
# since the band has few points clear of the fixed islands. 230 um gives 30
# islands, but with the full map the layout has 71,845 logic cells, and the
# 946 spares came to 1.32%. Each grid island of the derivative therefore
# holds a second inv_2, nand2_1, nor2_1 and o21ai_1, which with their tie
# cell add five cells an island.
set spare_grid_pitch 230.0
dict set spare_extra grid {inv_2 2 buf_4 2 buf_8 1 nand2_1 2 nor2_1 2 xnor2_1 1 a21oi_1 1 o21ai_1 2
                           mux2_1 1 dlygate4sd3_1 1 diode_2 2}

# Repeater stops
# On the base of the repaired RTL the ECO's thirteen chains between the
# register port and the matcher all leave the matcher through the stop
# nearest it, and with a stop's twelve buf_4 the chain of the sixth
# read-back bit found no free buffer within reach, at a grid of 230 um as at
# 200 um. Each stop of the derivative holds four more buf_4 and two more
# buf_8.
dict set spare_extra stop {dlygate4sd3_1 2 diode_2 4 buf_4 4 buf_8 2}

# Clock-gate enables
# The core reset reaches the enables of the matcher entries' end-point gates
# through the repair's long buffer tree. On the base with the full map that
# path kept +0.25 ns in the flow but +0.002 ns at sign-off, and the ECO's
# rerouting took it to -0.029 ns (u_rst_core.stage1 to
# u_matcher.g_entry[7].u_entry.u_gate.u_cell/GATE), so the tree and
# global-route stages keep 0.45 ns of slack through those enables.
# The database escapes the brackets of instance names, so the pattern takes
# either form.
set gate_margins {{^u_matcher\.g_entry\\?\[[0-9]+\\?\]\.u_entry\.u_gate\.u_cell$} 0.45}

# The derivative's ECO met sign-off's slew limit at the THRESH gate's enable
# without a stronger driver, so it keeps the first release's layout there.
set eco_tap_gates {}
