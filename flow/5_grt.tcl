# Stage 5, global route

source flow/settings.tcl
set stage_input $pnr_dir/4_cts.odb
set ::clock_tree_built 1
source flow/open.tcl
source flow/constraints.tcl
source flow/root_margin.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route on the gcell grid
global_route -congestion_iterations 100 -congestion_report_file $pnr_dir/5_grt.congestion.rpt
estimate_parasitics -global_routing

# Repair on the routed estimate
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
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $pnr_dir/5_grt.congestion_incremental.rpt

# Protect gates against long wires
repair_antennas -ratio_margin $antenna_margin
check_antennas -report_file $pnr_dir/5_grt.antenna.rpt
estimate_parasitics -global_routing

# Report the stage
set stage_name 5_grt
source flow/report.tcl

# Save the stage
write_db $pnr_dir/5_grt.odb
write_guides $pnr_dir/5_grt.guide
