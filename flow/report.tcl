# Stage report

set report_file $pnr_dir/$stage_name.timing
set figures [open $pnr_dir/$stage_name.figures w]

# Collect slack at each corner
foreach corner $corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts $figures "setup_wns_${corner}_ns [format %.3f [expr {min($setup, 0.0)}]]"
    puts $figures "setup_slack_${corner}_ns [format %.3f $setup]"
    puts $figures "hold_slack_${corner}_ns [format %.3f $hold]"
}
puts $figures "setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts $figures "hold_tns_ns [format %.3f [total_negative_slack -min]]"

# Collect the slack of the two one-cycle loops
foreach {loop pattern} {matcher u_matcher.* chainer u_chainer.*} {
    set starts [get_pins -quiet $pattern/CLK]
    set ends [get_pins -quiet $pattern/D]
    if {[llength $starts] == 0 || [llength $ends] == 0} {
        error "report: no registers of $loop match $pattern"
    }
    set paths [find_timing_paths -from $starts -to $ends -path_delay max -corner $slow_corner]
    set slack [get_property [lindex $paths 0] slack]
    puts $figures "${loop}_loop_slack_ns [format %.3f $slack]"
    report_checks -from $starts -to $ends -path_delay max -corner $slow_corner -fields {fanout capacitance slew} -digits 3 > $pnr_dir/$stage_name.$loop.rpt
}

# Collect the slack through the root of the matcher's broadcast tree, which
# the ceiling term of the ECO revision drives
set root_net [get_nets -quiet eco_term_broadcast]
if {[llength $root_net] == 0} {
    set root_net [get_nets -quiet u_matcher.hit_valid]
}
if {[llength $root_net] == 0} {
    error "report: no net at the root of the broadcast tree"
}
set paths [find_timing_paths -through $root_net -path_delay max -corner $slow_corner]
puts $figures "broadcast_root_slack_ns [format %.3f [get_property [lindex $paths 0] slack]]"
report_checks -through $root_net -path_delay max -corner $slow_corner -fields {fanout capacitance slew} -digits 3 \
    > $pnr_dir/$stage_name.broadcast.rpt

# Count cells and area
set cell_count 0
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {tapvpwrvgnd|__fill_|__decap_} [$master getName]]} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $figures "cells $cell_count"
puts $figures "cell_area_um2 [format %.0f $cell_area]"
close $figures

# Write the worst paths and the unconstrained endpoints
report_checks -path_delay max -corner $slow_corner -group_path_count 10 -fields {fanout capacitance slew} -digits 3 > $report_file
report_checks -path_delay min -corner $fast_corner -group_path_count 5 -digits 3 >> $report_file
check_setup -verbose > $pnr_dir/$stage_name.check_setup
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/$stage_name.electrical
set figures [open $pnr_dir/$stage_name.figures]
puts "report: [string map {"\n" ", "} [string trim [read $figures]]]"
close $figures
