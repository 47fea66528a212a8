# Stage 7, fill and final views

source flow/settings.tcl
set stage_input $pnr_dir/6_route.odb
set ::clock_tree_built 1
source flow/open.tcl
source flow/constraints.tcl

# Fill the empty sites with decap first, then plain fill
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement

# Time on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/7_final.spef
read_spef $pnr_dir/7_final.spef

# Report the stage
set stage_name 7_final
source flow/report.tcl

# Save the stage
write_db $pnr_dir/7_final.odb
write_def $pnr_dir/7_final.def
write_verilog $pnr_dir/7_final.v
write_sdc $pnr_dir/7_final.sdc
