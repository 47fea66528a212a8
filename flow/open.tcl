# Open a stage

source flow/settings.tcl
set_thread_count $thread_count

# Run a step of the layout tool's own, where the tool has one
proc run_hook {name} {
    if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/$name.tcl]} {
        puts "hook: $name"
        uplevel #0 [list source $::env(LAYOUT_HOOKS)/$name.tcl]
    }
}

# Read both corners
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach master $sram_masters {
        read_liberty -corner $corner $view_dir/$master.lib
    }
}

# Read the previous stage
if {$stage_input eq ""} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $view_dir/$master.lef
    }
} else {
    puts "open: reading $stage_input"
    read_db $stage_input
}
