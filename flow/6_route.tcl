# Stage 6, detailed route

source flow/settings.tcl
set stage_input $pnr_dir/5_grt.odb
set ::clock_tree_built 1
source flow/open.tcl
source flow/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route the wires on the tracks
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $pnr_dir/6_route.drc.rpt -verbose 1

# Repair timing on extracted wires and route again. Slew is repaired to
# 0.6 ns here, because on long met3 and met4 routes sign-off's extraction
# read up to 14% more slew than the flow's (0.77 ns against 0.75 ns).
set_max_transition 0.6 [current_design]
run_hook route_repair
check_antennas -report_file $pnr_dir/6_route.antenna.rpt

# Time on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/6_route.spef
read_spef $pnr_dir/6_route.spef

# Report the stage
set stage_name 6_route
source flow/report.tcl

# Save the stage
write_db $pnr_dir/6_route.odb
