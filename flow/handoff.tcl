# Hand-off views

source flow/settings.tcl
set_thread_count $thread_count
set view $::env(HANDOFF_VIEW)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : $slow_corner}]

# Take the base revision unless a revision's database and folder are given
set handoff_db [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$pnr_dir/7_final.odb"}]
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff_dir $::env(HANDOFF_DIR)
}
file mkdir $handoff_dir

# Read one corner alone. With several loaded, a timing model takes the slow
# clock-to-output at the fast corner too, which hides hold misses above it.
define_corners $corner
read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty -corner $corner $view_dir/$master.lib
}
read_db $handoff_db
set ::clock_tree_built 1

switch -- $view {
    lef {
        # Write the abstract
        write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
        puts "handoff: wrote $top.lef"
    }
    sdc {
        # Write the constraints of a mode as the timer reads them
        set mode $::env(HANDOFF_MODE)
        read_sdc [set sdc_$mode]
        write_sdc $handoff_dir/$top.$mode.sdc
        puts "handoff: wrote $top.$mode.sdc"
    }
    lib {
        # Extract with the rules of the corner
        extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
        write_spef $handoff_dir/$top.$corner.spef
        read_spef $handoff_dir/$top.$corner.spef
        puts "handoff: wrote $top.$corner.spef"

        # Write the timing model without port drivers, whose delay it would
        # count into every arc
        set ::port_drivers 0
        read_sdc $sdc_func
        write_timing_model -library_name ${top}_$corner $handoff_dir/$top.$corner.lib
        puts "handoff: wrote $top.$corner.lib"
    }
    default {
        error "handoff: no view '$view'"
    }
}
