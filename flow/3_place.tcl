# Stage 3, placement

source flow/settings.tcl
set stage_input $pnr_dir/2_floorplan.odb
source flow/open.tcl
source flow/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Cap the cell density where global routing of an earlier cut overflowed
set density_caps {}
foreach {x0 y0 x1 y1 percent} $place_density_caps {
    lappend density_caps [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $percent]
}

# Give the registers that the ECO script taps their drive
source flow/eco_taps.tcl

# Place once for wire length, lock the spare islands beside the registers
# that they serve, then stitch the chains by location
global_placement -density $place_density -skip_io

# Give every load of a constant its own tie cell beside it. A shared tie
# cell drives long wires whose slew the flow does not time, because the
# constant has no arrival, while sign-off checks it.
repair_tie_fanout -separation 1 [lindex [get_lib_pins -of_objects [lindex [get_lib_cells */$tie_cell] 0] -filter "name == LO"] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins -of_objects [lindex [get_lib_cells */$tie_cell] 0] -filter "name == HI"] 0]
source flow/spares.tcl
source flow/scan_stitch.tcl

# Put a buffer on every port, the scan ports among them
buffer_ports -inputs -outputs

# Place again for timing with the chains in
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement

# Repair slew, load and fanout, scan_en among them
if {$scan_en_held} { free_scan_en }
free_test_mode
repair_design -slew_margin 10 -cap_margin 10
hold_test_mode
hold_scan_en
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach blockage [concat $window_blockages $density_caps] {
    odb::dbBlockage_destroy $blockage
}
check_placement
estimate_parasitics -placement

# Check that every supply pin reaches the grid
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Report the stage
set stage_name 3_place
source flow/report.tcl

# Fail on an unconstrained endpoint, a missing clock or a loop
if {[file size $pnr_dir/3_place.check_setup] > 0} {
    error "place: check_setup has findings in $pnr_dir/3_place.check_setup"
}

# Save the stage
write_db $pnr_dir/3_place.odb
write_def $pnr_dir/3_place.def
write_verilog $pnr_dir/3_place.v
