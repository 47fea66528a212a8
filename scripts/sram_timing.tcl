# SRAM timing of a routed layout

source flow/settings.tcl
if {[info exists ::env(REPORT_THREADS)]} {
    set thread_count $::env(REPORT_THREADS)
}
set_thread_count $thread_count
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : $slow_corner}]
set layout $::env(REPORT_DB)
set parasitics $::env(REPORT_SPEF)
set report_dir $::env(REPORT_DIR)
puts "sram timing: corner $corner, layout $layout, parasitics $parasitics"

# Read one corner alone, as the hand-off sessions do. With several corners
# in one session the fast corner can be timed with slow delays.
define_corners $corner
read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty -corner $corner $view_dir/$master.lib
}
read_db $layout
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc_func

# List the input pins on a pin's net, none for a dangling output
proc pin_loads {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        return {}
    }
    get_pins -quiet -of_objects $net -filter "direction==input"
}

# Refuse parasitics that leave a driven net without wires. Only dangling
# outputs may go without, because extraction writes no net for them.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
    error "sram timing: $parasitics does not match $layout\n$annotation"
}
set dangling 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name] || [set pin [get_pins -quiet $name]] eq ""} {
        continue
    }
    if {[llength [pin_loads $pin]]} {
        error "sram timing: $name drives a net without parasitics in $parasitics"
    }
    incr dangling
}
puts "sram timing: parasitics on every driven net, $dangling dangling outputs without"

# Find the macros
set macros {}
foreach master $sram_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        lappend macros [get_full_name $cell]
    }
}
set macros [lsort $macros]
if {![llength $macros]} {
    error "sram timing: no instance of $sram_masters in $layout"
}
puts "sram timing: [llength $macros] macros"

# Find the worst setup path of a pin group, as {slack start macro_pin end},
# or nothing when no timed path passes the group
proc worst_path {direction pins} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    } else {
        set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1]
    }
    set names [lmap pin $pins {get_full_name $pin}]
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {[llength $worst] && $slack >= [lindex $worst 0]} {
            continue
        }
        set macro_pin ""
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            if {$name in $names} {
                set macro_pin $name
                break
            }
        }
        if {$macro_pin eq ""} {
            error "sram timing: a path of [lindex $names 0] does not pass the macro"
        }
        set worst [list $slack [get_full_name [get_property $path startpoint]] $macro_pin \
            [get_full_name [get_property $path endpoint]]]
    }
    return $worst
}

# Say why a pin group has no timed path
proc untimed_reason {direction pins} {
    global tie_cell
    if {$direction eq "output"} {
        foreach pin $pins {
            if {[llength [pin_loads $pin]]} {
                return "not timed"
            }
        }
        return "unused"
    }
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        set drivers [expr {$net in {"" NULL} ? {} : [get_pins -quiet -of_objects $net -filter "direction==output"]}]
        if {[llength $drivers] != 1 || [get_property [get_cells -of_objects $drivers] ref_name] ne $tie_cell} {
            return "not timed"
        }
    }
    return "tied"
}

# Find the worst path of every pin group and write it out in full
set found {}
set detail [open $report_dir/sram_timing_paths.txt w]
puts $detail "Worst setup paths of the SRAM pins at $corner, func mode"
close $detail
foreach macro $macros {
    set groups {}
    set group_pins {}
    foreach pin [get_pins -of_objects [get_cells $macro]] {
        set name [get_property $pin name]
        set direction [get_property $pin direction]
        if {[regexp {^clk[01]$} $name] || ![regexp {^([a-z]+)([01])(\[\d+\])?$} $name -> stem port]} {
            continue
        }
        dict set groups $stem$port [list $direction $port]
        dict lappend group_pins $stem$port $pin
    }
    foreach group [lsort [dict keys $groups]] {
        lassign [dict get $groups $group] direction port
        set worst [worst_path $direction [dict get $group_pins $group]]
        if {![llength $worst]} {
            set reason [untimed_reason $direction [dict get $group_pins $group]]
            dict set found $macro $group [list $direction $port [list $reason]]
            if {$reason eq "not timed"} {
                puts "sram timing: $macro/$group is connected but not timed"
            }
            continue
        }
        dict set found $macro $group [list $direction $port $worst]
        set macro_pin [lindex $worst 2]
        set option [expr {$direction eq "input" ? "-to" : "-through"}]
        report_checks $option [get_pins $macro_pin] -path_delay max -format full_clock_expanded \
            -fields {slew capacitance} -digits 3 >> $report_dir/sram_timing_paths.txt
    }
    puts "sram timing: $macro, [dict size $groups] pin groups"
}

# Take the delay of a read arc from the late arrivals at its pins
proc read_arc_delay {data_pin clock_pin} {
    set data [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall])}]
    expr {$data - [get_property $clock_pin arrival_max_fall]}
}

# Measure the late derate of each macro's read arc, as the clock-to-output
# with the derates over the same without them. Nothing is timed after this,
# because the derates are gone.
set read_arcs {}
dict for {macro groups} $found {
    dict for {group entry} $groups {
        lassign $entry direction port worst
        if {$direction eq "output" && [llength $worst] == 4} {
            set data_pin [get_pins [lindex $worst 2]]
            set clock_pin [get_pins $macro/clk$port]
            dict set read_arcs $macro $group [list $data_pin $clock_pin]
        }
    }
}
set derated {}
dict for {macro groups} $read_arcs {
    dict for {group pins} $groups {
        dict set derated $macro $group [read_arc_delay {*}$pins]
    }
}
unset_timing_derate
set derates {}
dict for {macro groups} $read_arcs {
    dict for {group pins} $groups {
        set derate [expr {[dict get $derated $macro $group] / [read_arc_delay {*}$pins]}]
        if {$derate < 1.001} {
            error "sram timing: the read arc of $macro/$group has no late derate ([format %.4f $derate])"
        }
        dict set derates $macro $group $derate
    }
}

# Write the report
set report [open $report_dir/sram_timing.txt w]
puts $report "SRAM timing at $corner, func mode"
puts $report ""
puts $report "Layout      $layout"
puts $report "Parasitics  $parasitics"
puts $report "Constraints $sdc_func, propagated clocks"
puts $report ""
puts $report "The SRAM views are typical only. The constraints derate every cell delay by 5%"
puts $report "and the SRAM cell delays by 10% (late 1.10, early 0.90). They derate no setup"
puts $report "or hold check."
puts $report ""
puts $report "The setup time of a macro port may grow by the worst setup slack of the"
puts $report "paths into that port's inputs, because a longer setup time moves the required"
puts $report "time of each such path earlier by the same amount."
puts $report ""
puts $report "A longer clock-to-output moves the arrival of every path from that read port"
puts $report "later by the increase times the late derate, because the derate scales the"
puts $report "arc. The typical view's clock-to-output may therefore grow by the worst slack"
puts $report "of the read data paths divided by the derate, which is measured below as the"
puts $report "read arc with the derates over the same arc without them. Both figures hold"
puts $report "for one change at a time, leave out the slew that a slower output would"
puts $report "carry to its load, and count the paths of this corner and mode alone."
puts $report "Full paths are in sram_timing_paths.txt."

set summary {}
foreach macro $macros {
    set title "$macro ([get_property [get_cells $macro] ref_name])"
    puts $report ""
    puts $report $title
    puts $report [string repeat - [string length $title]]
    set worst_input {}
    set worst_output {}
    set setup_margin {}
    set read_margin {}
    foreach {heading kind} {"Setup paths into the inputs" input "Setup paths from the read data" output} {
        puts $report ""
        puts $report $heading
        puts $report [format "  %-7s %8s  %-12s %s" group "slack" pin [expr {$kind eq "input" ? "startpoint" : "endpoint"}]]
        dict for {group entry} [dict get $found $macro] {
            lassign $entry direction port worst
            if {$direction ne $kind} {
                continue
            }
            if {[llength $worst] == 1} {
                puts $report [format "  %-7s %8s  %s" $group "-" [lindex $worst 0]]
                continue
            }
            lassign $worst slack start macro_pin end
            set pin [lindex [split $macro_pin /] end]
            if {$kind eq "input"} {
                puts $report [format "  %-7s %8.3f  %-12s %s" $group $slack $pin $start]
                if {![llength $worst_input] || $slack < [lindex $worst_input 0]} {
                    set worst_input [list $slack $pin $start]
                }
                if {![dict exists $setup_margin $port] || $slack < [dict get $setup_margin $port]} {
                    dict set setup_margin $port $slack
                }
            } else {
                puts $report [format "  %-7s %8.3f  %-12s %s" $group $slack $pin $end]
                set derate [dict get $derates $macro $group]
                if {![llength $worst_output] || $slack < [lindex $worst_output 0]} {
                    set worst_output [list $slack $pin $end $derate]
                }
                dict set read_margin $group [list $slack $derate]
            }
        }
    }
    if {![llength $worst_input] || ![llength $worst_output]} {
        error "sram timing: $macro has no timed path into its inputs or out of its read data"
    }

    puts $report ""
    puts $report "Margins"
    dict for {port slack} [lsort -stride 2 $setup_margin] {
        puts $report [format "  %-44s %6.3f ns" "setup time of port $port may grow by" $slack]
    }
    dict for {group figures} $read_margin {
        lassign $figures slack derate
        puts $report [format "  %-44s %6.3f ns  (%.3f ns / %.4f)" "clock-to-output of $group may grow by" \
            [expr {$slack / $derate}] $slack $derate]
    }
    lassign $worst_output out_slack out_pin out_end out_derate
    lappend summary [list $macro [format %.3f [lindex $worst_input 0]] [lindex $worst_input 1] [lindex $worst_input 2] \
        [format %.3f $out_slack] $out_pin $out_end [format %.3f [lindex $worst_input 0]] \
        [format %.3f [expr {$out_slack / $out_derate}]] [format %.4f $out_derate]]
}

# Write the figures for the tables
puts $report ""
puts $report "Summary"
puts $report "-------"
puts $report ""
puts $report "macro input_slack input_pin startpoint read_slack read_pin endpoint setup_growth clock_to_output_growth derate"
foreach row $summary {
    puts $report "summary [join $row]"
}
close $report
puts "sram timing: wrote $report_dir/sram_timing.txt"

# Write the table
set table [open $report_dir/sram_timing.rst w]
puts $table "SRAM timing at $corner"
puts $table [string repeat = [string length "SRAM timing at $corner"]]
puts $table ""
puts $table "Worst setup paths of each SRAM in func mode, timed on $layout with"
puts $table "[file tail $parasitics] and the SRAM views derated by 10%. The setup time"
puts $table "may grow by the input slack, and the typical clock-to-output by the read slack"
puts $table "over the late derate. Times are in ns."
puts $table ""
puts $table ".. list-table::"
puts $table "   :header-rows: 1"
puts $table ""
foreach heading {Instance "Worst input pin" "Launched by" "Input slack" "Worst read pin" "Captured by" \
    "Read slack" "Setup time may grow by" "Typical clock-to-output may grow by"} {
    puts $table [expr {$heading eq "Instance" ? "   * - $heading" : "     - $heading"}]
}
foreach row $summary {
    lassign $row macro in_slack in_pin start out_slack out_pin end setup_growth read_growth
    set cells [list "``$macro``" "``$in_pin``" "``$start``" $in_slack "``$out_pin``" "``$end``" $out_slack \
        $setup_growth $read_growth]
    puts $table "   * - [lindex $cells 0]"
    foreach cell [lrange $cells 1 end] {
        puts $table "     - $cell"
    }
}
close $table
puts "sram timing: wrote $report_dir/sram_timing.rst"
