# Godwit-TRG common constraints, 100 MHz speed grade: the product's

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drive and load every port. The hand-off timing models are written without
# the drivers, because a model counts their delay into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports {cand_data[*] cand_valid}]

# Hold every net to 0.75 ns, half the cells' own limit. The SRAM address and
# mask pins ask for 0.04 ns, which no cell meets, and their tables end there,
# so a slow edge at those pins is only extrapolated.
set_max_transition 0.75 [current_design]

# Clock domain crossings

# Bound every crossing from clk_cfg, so that the held address and data settle
# before the synchronized request is sampled. The mode sets the bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Bound every crossing from clk_core alike, so that the held read data settles
# before the synchronized acknowledge is sampled.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Drop hold from clk_cfg to clk_core, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Drop hold from clk_core to clk_cfg, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
