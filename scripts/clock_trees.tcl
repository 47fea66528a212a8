# Clock trees of a routed layout

source flow/settings.tcl
if {[info exists ::env(REPORT_THREADS)]} {
    set thread_count $::env(REPORT_THREADS)
}
set_thread_count $thread_count
set corner $::env(REPORT_CORNER)
set layout $::env(REPORT_DB)
set parasitics $::env(REPORT_SPEF)
set report_dir $::env(REPORT_DIR)
puts "clock trees: corner $corner, layout $layout, parasitics $parasitics"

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
    error "clock trees: $parasitics does not match $layout\n$annotation"
}
set dangling 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name] || [set pin [get_pins -quiet $name]] eq ""} {
        continue
    }
    if {[llength [pin_loads $pin]]} {
        error "clock trees: $name drives a net without parasitics in $parasitics"
    }
    incr dangling
}
puts "clock trees: parasitics on every driven net, $dangling dangling outputs without"

# Take the worse slew of a pin's two edges
proc pin_slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Write the header
set report [open $report_dir/clock_trees.$corner.txt w]
puts $report "Clock trees at $corner, func mode"
puts $report ""
puts $report "Layout      $layout"
puts $report "Parasitics  $parasitics"
puts $report "Constraints $sdc_func, propagated clocks"
puts $report ""
puts $report "An arrival is the late arrival of the rising edge at a pin, with the 5% derate of"
puts $report "the constraints, counted from the clock edge at the port. It includes the delay of"
puts $report "the driving cell that the constraints put on the port. A sink is a flop or SRAM"
puts $report "clock pin. Clock gates belong to the tree, and the flops behind them are sinks."
set summary {}

foreach clock [lmap item [all_clocks] {get_property $item name}] {
    set period [get_property [get_clocks $clock] period]
    set source [get_property [get_clocks $clock] sources]

    # Walk the tree from the port, one level of cells at a time
    set sinks {}
    set cells {}
    set others {}
    set tree_pins [list $source]
    set drivers [list $source]
    set owner [dict create [get_full_name $source] ""]
    set gate_sinks [dict create]
    set gate_info [dict create]
    set level 0
    while {[llength $drivers]} {
        set next {}
        foreach driver $drivers {
            set driver_gate [dict get $owner [get_full_name $driver]]
            foreach load [pin_loads $driver] {
                set cell [get_cells -of_objects $load]
                set outputs {}
                foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                    if {[llength [get_property $output clocks]]} {
                        lappend outputs $output
                    }
                }
                if {[llength $outputs]} {
                    set cell_name [get_full_name $cell]
                    dict set cells $cell_name $level
                    lappend tree_pins $load {*}$outputs
                    lappend next {*}$outputs

                    # A clock gate owns the sinks below it, through any buffers
                    set gate $driver_gate
                    if {[string match *dlclkp* [get_property $cell ref_name]]} {
                        set gate $cell_name
                        dict set gate_sinks $gate 0
                        dict set gate_info $gate [list [get_property $cell ref_name] $level \
                            [get_property $load arrival_max_rise] $driver_gate]
                    }
                    foreach output $outputs {
                        dict set owner [get_full_name $output] $gate
                    }
                } elseif {[get_property $load is_register_clock]} {
                    dict set sinks [get_full_name $load] $level
                    if {$driver_gate ne ""} {
                        dict incr gate_sinks $driver_gate
                    }
                } else {
                    lappend others [get_full_name $load]
                }
            }
        }
        set drivers $next
        incr level
    }
    if {![dict size $sinks]} {
        error "clock trees: $clock reaches no sink"
    }

    # Check the walk against the timer's register clock pins
    set registers 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![dict exists $sinks [get_full_name $pin]]} {
            error "clock trees: register clock pin [get_full_name $pin] of $clock is not in the walked tree"
        }
        incr registers
    }
    if {$registers != [dict size $sinks]} {
        error "clock trees: the walk of $clock found [dict size $sinks] sinks, the timer $registers register clock pins"
    }
    puts "clock trees: $clock, [dict size $sinks] sinks, [dict size $cells] cells, $level levels walked"

    # Sort the tree cells by master
    set masters {}
    set buffers 0
    set gates 0
    foreach name [dict keys $cells] {
        set master [get_property [get_cells $name] ref_name]
        dict incr masters $master
        if {[string match *dlclkp* $master]} {
            incr gates
        } else {
            incr buffers
        }
    }

    # Collect arrival and slew at the sinks
    set arrivals {}
    set flop_arrivals {}
    set macro_pins 0
    set sink_slew {0.0 none}
    foreach name [lsort [dict keys $sinks]] {
        set pin [get_pins $name]
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals [list $arrival $name]
        if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
            incr macro_pins
        } else {
            lappend flop_arrivals $arrival
        }
        set slew [pin_slew $pin]
        if {$slew > [lindex $sink_slew 0]} {
            set sink_slew [list $slew $name]
        }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
    set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set flop_spread [expr {[llength $flop_arrivals] ? [tcl::mathfunc::max {*}$flop_arrivals] - [tcl::mathfunc::min {*}$flop_arrivals] : 0.0}]
    set levels [lsort -integer -unique [dict values $sinks]]

    # Find the worst slew anywhere in the tree
    set tree_slew $sink_slew
    foreach pin $tree_pins {
        set slew [pin_slew $pin]
        if {$slew > [lindex $tree_slew 0]} {
            set tree_slew [list $slew [get_full_name $pin]]
        }
    }

    # Take the timer's own skew, setup and hold
    foreach check {setup hold} {
        with_output_to_variable text {report_clock_skew -$check -clock $clock -digits 3}
        set pattern "Clock $clock\\s+(\\S+) source latency (\\S+) \[v^\]\\s+(\\S+) target latency (\\S+) \[v^\]\\s+(\\S+) clock uncertainty\\s+(\\S+) CRPR\\s+-+\\s+(\\S+) $check skew"
        if {![regexp $pattern $text -> launch launch_pin capture capture_pin uncertainty crpr skew]} {
            error "clock trees: cannot read the $check skew of $clock\n$text"
        }
        dict set timer_skew $check [list $skew $launch $launch_pin $capture $capture_pin $uncertainty $crpr]
        dict set timer_text $check $text
    }
    with_output_to_variable latency_text {report_clock_latency -clock $clock -digits 3}

    # Write the clock's section
    puts $report ""
    set title "$clock, period [format %.3f $period] ns"
    puts $report $title
    puts $report [string repeat - [string length $title]]
    puts $report ""
    puts $report "Tree"
    puts $report [format "  %-36s %d" "buffers and inverters" $buffers]
    puts $report [format "  %-36s %d" "clock gates" $gates]
    puts $report "  cells by master"
    dict for {master count} [lsort -stride 2 $masters] {
        puts $report [format "    %-34s %d" $master $count]
    }
    puts $report [format "  %-36s %d to %d" "cells from the port to a sink" [lindex $levels 0] [lindex $levels end]]
    puts $report [format "  %-36s %d" "loads that are no clock pin" [llength $others]]
    foreach name $others {
        puts $report "    $name"
    }
    puts $report ""
    puts $report "Clock gates"
    set gated 0
    if {[dict size $gate_info]} {
        puts $report [format "  %-52s %-26s %5s %6s %9s" "gate" "master" "level" "sinks" "arrival"]
        foreach gate [lsort [dict keys $gate_info]] {
            lassign [dict get $gate_info $gate] master gate_level arrival parent
            set count [dict get $gate_sinks $gate]
            if {$count == 0} {
                error "clock trees: clock gate $gate of $clock drives no sink"
            }
            incr gated $count
            puts $report [format "  %-52s %-26s %5d %6d %6.3f ns" $gate $master $gate_level $count $arrival]
            if {$parent ne ""} {
                puts $report "    behind $parent"
            }
        }
        puts $report "  The level counts the cells from the port to the gate, the arrival is at its"
        puts $report "  clock pin, and the sinks are the clock pins behind it, through any buffers."
    }
    puts $report [format "  %-36s %d" "gated sinks" $gated]
    puts $report [format "  %-36s %d" "sinks on no gate" [expr {[dict size $sinks] - $gated}]]
    puts $report ""
    puts $report "Sinks"
    puts $report [format "  %-36s %d" "flop clock pins" [expr {[dict size $sinks] - $macro_pins}]]
    puts $report [format "  %-36s %d" "SRAM clock pins" $macro_pins]
    puts $report [format "  %-36s %d" "all sinks" [dict size $sinks]]
    puts $report ""
    puts $report "Insertion delay"
    puts $report [format "  %-36s %.3f ns  %s" "earliest sink" {*}$earliest]
    puts $report [format "  %-36s %.3f ns" "mean over the sinks" $mean]
    puts $report [format "  %-36s %.3f ns  %s" "latest sink" {*}$latest]
    puts $report ""
    puts $report "Skew"
    puts $report [format "  %-36s %.3f ns" "latest minus earliest sink" $spread]
    puts $report [format "  %-36s %.3f ns" "the same over flops alone" $flop_spread]
    foreach check {setup hold} {
        lassign [dict get $timer_skew $check] skew launch launch_pin capture capture_pin uncertainty crpr
        puts $report [format "  %-36s %.3f ns" "report_clock_skew -$check" $skew]
        foreach {role latency name} [list launch $launch $launch_pin capture [expr {-$capture}] $capture_pin] {
            set note [expr {[dict exists $sinks $name] ? "" : " (clock gate, no sink)"}]
            puts $report [format "    %-34s %.3f ns  %s%s" "$role latency" $latency $name $note]
        }
        puts $report [format "    %-34s %.3f ns" "uncertainty" $uncertainty]
        puts $report [format "    %-34s %.3f ns" "CRPR" $crpr]
    }
    puts $report "  The timer's figure is the worst launch against capture latency over register"
    puts $report "  pairs joined by a path, with the derates, the clock uncertainty and CRPR. It"
    puts $report "  also takes the clock pin of a clock gate as a capture register."
    puts $report ""
    puts $report "Slew"
    puts $report [format "  %-36s %.3f ns  %s" "worst at a sink" {*}$sink_slew]
    puts $report [format "  %-36s %.3f ns  %s" "worst at any pin of the tree" {*}$tree_slew]
    puts $report ""
    puts $report "Timer reports"
    foreach check {setup hold} {
        puts $report [string trimright [dict get $timer_text $check]]
        puts $report ""
    }
    puts $report [string trimright $latency_text]

    lappend summary [list $clock $corner [dict size $sinks] \
        [format %.3f [lindex $earliest 0]] [format %.3f $mean] [format %.3f [lindex $latest 0]] \
        [format %.3f $spread] [format %.3f $flop_spread] [format %.3f [lindex [dict get $timer_skew setup] 0]] \
        [format %.3f [lindex $sink_slew 0]] [format %.3f [lindex $tree_slew 0]] \
        $buffers $gates [lindex $levels 0] [lindex $levels end]]
}

# Write the figures for the summary table
puts $report ""
puts $report "Summary"
puts $report "-------"
puts $report ""
puts $report "clock corner sinks insertion_min insertion_mean insertion_max skew_sinks skew_flops clock_skew_setup sink_slew tree_slew buffers gates levels_min levels_max"
foreach row $summary {
    puts $report "summary [join $row]"
}
close $report
puts "clock trees: wrote $report_dir/clock_trees.$corner.txt"
