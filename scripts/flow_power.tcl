# Power of a routed layout from a simulation dump, in the layout tool's own
# power analysis, at the typical corner that sign-off's power also takes

source flow/settings.tcl

set corner tt_025C_1v80
set layout $::env(POWER_DB)
set parasitics $::env(POWER_SPEF)
set dump $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set name $::env(POWER_NAME)
set report_file $::env(POWER_REPORT)
set read_args [expr {[info exists ::env(POWER_READ_ARGS)] ? $::env(POWER_READ_ARGS) : ""}]
if {[info exists ::env(POWER_THREADS)]} {
    set thread_count $::env(POWER_THREADS)
}
set_thread_count $thread_count
puts "flow power: $name, layout $layout, parasitics $parasitics, dump $dump"

foreach file [list $layout $parasitics $dump] {
    if {![file exists $file]} {
        error "flow power: no file $file"
    }
}

# One corner, the SRAMs with their typical views
define_corners $corner
read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty -corner $corner $view_dir/$master.lib
}
read_db $layout
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc_func

# Read the dump's time unit and last time, to give the read span in ns
set handle [open $dump]
set unit ""
set header ""
while {[gets $handle line] >= 0} {
    append header $line " "
    if {[string match {*$enddefinitions*} $line]} {
        break
    }
}
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> magnitude unit]} {
    close $handle
    error "flow power: no time scale in the header of $dump"
}
close $handle
set scale [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]
set step_ns [expr {$magnitude * $scale}]

# Activities from the dump; every pin of the layout's logic must get one
read_vcd -scope $scope {*}$read_args $dump
with_output_to_variable activity_text {report_activity_annotation}
puts $activity_text
if {![regexp -line {^\s*vcd\s+(\d+)\s*$} $activity_text -> from_dump] ||
    ![regexp -line {^\s*unannotated\s+(\d+)\s*$} $activity_text -> unannotated]} {
    error "flow power: cannot read the activity annotation\n$activity_text"
}
if {$from_dump == 0 || $unannotated > 0} {
    error "flow power: $unannotated pins without activity, $from_dump from the dump, scope $scope"
}

# Power by group, from the tool's table: a row of internal, switching,
# leakage and total power in watts for each group
with_output_to_variable power_text {report_power -corner $corner -digits 6}
set figures [dict create]
foreach line [split $power_text "\n"] {
    if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        if {![string is double -strict $total]} {
            error "flow power: unparsed row of the tool's table: $line"
        }
        dict set figures [string tolower $group] [expr {1e3 * $total}]
    }
}
foreach group {sequential combinational clock macro total} {
    if {![dict exists $figures $group]} {
        error "flow power: the tool's table has no row $group\n$power_text"
    }
}
set cells [expr {[dict get $figures total] - [dict get $figures macro]}]

set report [open $report_file w]
puts $report "Flow power of $name at $corner"
puts $report ""
puts $report "Layout      $layout"
puts $report "Parasitics  $parasitics"
puts $report "Dump        $dump, scope $scope, [expr {$read_args eq {} ? {whole dump} : $read_args}]"
puts $report "Time step   $step_ns ns"
puts $report ""
foreach group {sequential combinational clock macro} {
    puts $report [format "%-28s %9.3f mW" $group [dict get $figures $group]]
}
puts $report [format "%-28s %9.3f mW" "standard cells" $cells]
puts $report [format "%-28s %9.3f mW" "total" [dict get $figures total]]
puts $report ""
puts $report "Activity annotation"
puts $report [string trimright $activity_text]
puts $report ""
puts $report "Tool table"
puts $report [string trimright $power_text]
puts $report ""
puts $report [format "summary %s %.3f %.3f %.3f %.3f %.3f %.3f" $name [dict get $figures sequential] \
    [dict get $figures combinational] [dict get $figures clock] [dict get $figures macro] $cells \
    [dict get $figures total]]
close $report
puts [format "flow power: %s, standard cells %.3f mW, total %.3f mW, in %s" $name $cells \
    [dict get $figures total] $report_file]
