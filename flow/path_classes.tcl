# Slack of the path classes that bind at the core clock, on a saved stage
#
# The classes are those of the speed grade's plan: the Bragg fit sums, the
# matcher and chainer loops, the broadcast root, the core reset's recovery and
# the SRAM read paths, each at the slow corner, setup. A stage with the clock
# tree built is timed with propagated clocks, and a routed one on its SPEF.
# The session reads the flow's constraints of the family; nothing is saved.
#
# Environment: CLASS_STAGE (3_place, 5_grt, 7_final), CLASS_DB (the stage's
# database), CLASS_SPEF (optional), CLASS_REPORT (the table), CLASS_PATHS (the
# worst path of each class)

source flow/settings.tcl
set stage $::env(CLASS_STAGE)
set stage_input $::env(CLASS_DB)
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
source flow/open.tcl
source flow/constraints.tcl
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef $::env(CLASS_SPEF)
} elseif {$stage eq "3_place"} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# Registers' clock and data pins of a pattern of instance names
proc register_pins {pattern pin} {
    set pins [get_pins -quiet $pattern/$pin]
    if {[llength $pins] == 0} {
        error "path classes: no pin $pin on $pattern"
    }
    return $pins
}

# name, then the arguments of find_timing_paths and report_checks
set classes [list \
    bragg_sums [list -to [register_pins u_bragg.sum_* D]] \
    matcher_loop [list -from [register_pins u_matcher.* CLK] -to [register_pins u_matcher.* D]] \
    chainer_loop [list -from [register_pins u_chainer.* CLK] -to [register_pins u_chainer.* D]] \
    broadcast_root [list -through [get_nets $broadcast_root]] \
    core_reset [list -from [register_pins u_rst_core.stage1* CLK]] \
    sram_read [list -from [get_pins -quiet {*.u_macro/clk0 *.u_macro/clk1}]] \
]

set table [open $::env(CLASS_REPORT) w]
set paths_file $::env(CLASS_PATHS)
file delete $paths_file
puts $table "# path class slack at $slow_corner, setup, stage $stage of $stage_input"
puts $table [format "%-16s %9s  %s" class slack_ns endpoint]
foreach {name arguments} $classes {
    set paths [find_timing_paths {*}$arguments -path_delay max -corner $slow_corner]
    if {[llength $paths] == 0} {
        error "path classes: no path in the class $name"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $table [format "%-16s %9.3f  %s" $name $slack $endpoint]
    puts "path classes: $name [format %.3f $slack] ns at $endpoint"
    report_checks {*}$arguments -path_delay max -corner $slow_corner -fields {fanout capacitance slew} \
        -digits 3 >> $paths_file
}
set worst [worst_slack -max -corner $slow_corner]
puts $table [format "%-16s %9.3f" whole_design $worst]
close $table
