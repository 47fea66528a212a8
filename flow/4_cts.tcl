# Stage 4, clock tree

source flow/settings.tcl
set stage_input $pnr_dir/3_place.odb
source flow/open.tcl
source flow/constraints.tcl
source flow/root_margin.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Build the trees of both clocks. Skew is bounded, because the port budgets
# count from the mean arrival and allow 500 ps of spread at the port registers.
if {[llength $cts_leaf_gates] > 0} {
    set leaf_gates [get_cells $cts_leaf_gates]
    puts "cts: [llength $leaf_gates] clock gates built as leaves"
    set_cts_config -leaf_gates $leaf_gates
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# Time against the built tree
set ::clock_tree_built 1
source flow/constraints.tcl
estimate_parasitics -placement
report_clock_skew > $pnr_dir/4_cts.skew

# Repair slew and load on the tree's new loads, then setup and hold
if {$scan_en_held} { free_scan_en }
free_test_mode
repair_design -slew_margin 10 -cap_margin 10
hold_test_mode
hold_scan_en
repair_timing -setup -setup_margin $setup_margin
repair_root_margin
if {$scan_en_held} { free_scan_en }
repair_timing -hold -hold_margin $hold_margin
hold_scan_en
detailed_placement
check_placement
estimate_parasitics -placement

# Report the stage
set stage_name 4_cts
source flow/report.tcl

# Save the stage
write_db $pnr_dir/4_cts.odb
