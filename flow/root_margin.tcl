# ECO margin through the root of the matcher's broadcast tree
#
# The metal-only ECO puts its ceiling term at the root of the matcher's
# broadcast tree, and in release 1.1 it took 2.86 ns of slack there. The base
# keeps at least 3.4 ns through the root. Repair therefore aims at the paths
# through the root with a limit below the period, a flow target only: the
# limit is lifted before the stage reports and saves, so the sign-off
# constraints never carry it.
proc repair_root_margin {} {
    set net [get_nets $::broadcast_root]
    if {[llength $net] != 1} {
        error "root margin: no net $::broadcast_root"
    }
    set limit [expr {$::core_period - $::root_margin}]
    set_max_delay $limit -through $net
    set paths [find_timing_paths -through $net -path_delay max -corner $::slow_corner]
    puts [format "root margin: %.3f ns through $::broadcast_root against a limit of %.2f ns" \
        [get_property [lindex $paths 0] slack] $limit]
    repair_timing -setup -setup_margin 0.0
    set paths [find_timing_paths -through $net -path_delay max -corner $::slow_corner]
    puts [format "root margin: %.3f ns after repair" [get_property [lindex $paths 0] slack]]
    unset_path_exceptions -through $net
    repair_enable_margins
    repair_gate_margins
}

# ECO margin through the clock-gate enables that the ECO taps
#
# The ECO takes the ceiling registers' load enable from the THRESH gate's
# enable net and carries it through three spare buffers and a spare mux,
# about 2.6 ns at ss. The core reset's release reaches that net through the
# repair's buffer tree, so the base keeps eco_enable_margin of slack through
# it, in the same way as through the broadcast root.
proc repair_enable_margins {} {
    if {![info exists ::eco_tap_gates] || [llength $::eco_tap_gates] == 0} {
        return
    }
    set limit [expr {$::core_period - $::eco_enable_margin}]
    foreach pattern $::eco_tap_gates {
        set nets {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[regexp -- $pattern [$inst getName]]} {
                lappend nets [[[$inst findITerm GATE] getNet] getName]
            }
        }
        if {[llength $nets] == 0} {
            error "enable margin: no clock gate matches $pattern"
        }
        foreach name $nets {
            set net [get_nets $name]
            set_max_delay $limit -through $net
            set paths [find_timing_paths -through $net -path_delay max -corner $::slow_corner]
            puts [format "enable margin: %.3f ns through $name against a limit of %.2f ns" \
                [get_property [lindex $paths 0] slack] $limit]
            repair_timing -setup -setup_margin 0.0
            set paths [find_timing_paths -through $net -path_delay max -corner $::slow_corner]
            puts [format "enable margin: %.3f ns through $name after repair" [get_property [lindex $paths 0] slack]]
            unset_path_exceptions -through $net
        }
    }
}

# Setup margin through the enables of groups of clock gates
#
# gate_margins holds {pattern margin ...}: the enable nets of the clock gates
# whose names match a pattern keep that margin of slack in the flow, a flow
# target only, lifted before the stage reports and saves. All nets of a
# pattern are repaired together.
proc repair_gate_margins {} {
    if {![info exists ::gate_margins]} {
        return
    }
    foreach {pattern margin} $::gate_margins {
        set nets {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[regexp -- $pattern [$inst getName]]} {
                lappend nets [get_nets [[[$inst findITerm GATE] getNet] getName]]
            }
        }
        if {[llength $nets] == 0} {
            error "gate margin: no clock gate matches $pattern"
        }
        set limit [expr {$::core_period - $margin}]
        set_max_delay $limit -through $nets
        set paths [find_timing_paths -through $nets -path_delay max -corner $::slow_corner]
        puts [format "gate margin: %.3f ns through the enables of %d gates matching %s against a limit of %.2f ns" \
            [get_property [lindex $paths 0] slack] [llength $nets] $pattern $limit]
        repair_timing -setup -setup_margin 0.0
        set paths [find_timing_paths -through $nets -path_delay max -corner $::slow_corner]
        puts [format "gate margin: %.3f ns after repair" [get_property [lindex $paths 0] slack]]
        unset_path_exceptions -through $nets
    }
}
