# Spare-diode test of the ECO script

source flow/settings.tcl
set stage_input $build_dir/eco/pnr/godwit_trg.odb
source flow/open.tcl
set_thread_count $::env(ECO_THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set eco_dir $::env(DIODE_TEST_DIR)
set fault $::env(DIODE_TEST_FAULT)
if {$fault ni {"" skip}} {
    error "diode-test: unknown fault case $fault"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $eco_dir

source eco/procs.tcl
source eco/diodes.tcl

proc microns {value} {
    format %.1f [expr {double($value) / $::dbu}]
}

proc count_text {count} {
    expr {$count < 0 ? "not checked" : $count}
}

# Check one net against the antenna rules, and read from the verbose report
# its violated rules and its worst partial ratio as a share of the limit
proc antenna_check {name report} {
    set count [check_antennas -net $name -verbose -report_file $report]
    set violated {}
    set worst 0.0
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        regexp {^\s*Pin:\s+(\S+)} $line -> pin
        regexp {^\s*Layer:\s+(\S+)} $line -> layer
        regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio
        if {[regexp {Required ratio:\s+([0-9.]+) \(([^)]+)\)} $line -> required rule] && $required > 0} {
            set worst [expr {max($worst, $ratio / $required)}]
            if {[string match *VIOLATED* $line]} {
                lappend violated "$pin on $layer, [string tolower $rule] ratio $ratio against $required"
            }
        }
    }
    close $handle
    list $count [format %.0f%% [expr {100 * $worst}]] $violated
}

# Remember every cell of the ECO layout
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set design_before [check_antennas]
puts "diode-test: [dict size $base_cells] cells, $design_before antenna violations in the ECO layout"

# Collect the spares as the ECO left them. A spare diode is free while its
# pin is open.
set spares [collect_spares $block]
set used {}
set usage {}
set touched {}
set free_diodes {}
dict for {key insts} $spares {
    if {[lindex [split $key /] 1] ne "diode_2"} {
        continue
    }
    foreach inst $insts {
        if {[[$inst findITerm DIODE] getNet] eq "NULL"} {
            lappend free_diodes $inst
        } else {
            lappend used $inst
        }
    }
}
puts "diode-test: [llength $free_diodes] free spare diodes, [llength $used] in use"
if {[llength $free_diodes] == 0} {
    error "diode-test: the ECO layout has no free spare diode"
}

# Rank the nets that the ECO routed again by the distance from the driver to
# the farthest sink, where that sink is a logic gate
set handle [open $build_dir/eco/pnr/eco.rerouted]
set rerouted [split [string trim [read $handle]] "\n"]
close $handle
set candidates {}
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        continue
    }
    set driver_point [location [[lindex $drivers 0] getInst]]
    set sink ""
    set far -1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set gap [distance [location [$iterm getInst]] $driver_point]
            if {$gap > $far} {
                set far $gap
                set sink $iterm
            }
        }
    }
    if {$sink ne "" && [[[$sink getInst] getMaster] getType] eq "CORE"} {
        lappend candidates [list $far $name $sink]
    }
}
set candidates [lsort -integer -decreasing -index 0 $candidates]
puts "diode-test: [llength $candidates] candidate nets of [llength $rerouted] routed again by the ECO"

# Route the candidates again one by one, farthest first, without the
# router's antenna cure, until one is left with a violation. The router's own
# option that holds off the cure is kept with the tool commands.
lassign [split $signal_layers -] bottom_layer top_layer
set victim ""
set planted 0
set planted_share ""
set violated {}
foreach candidate [lrange $candidates 0 9] {
    lassign $candidate far name sink
    set net [$block findNet $name]
    global_route -start_incremental
    odb::dbWire_destroy [$net getWire]
    global_route -end_incremental -congestion_report_file $eco_dir/plant.congestion.rpt
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $eco_dir/plant.drc.rpt -verbose 1 {*}$::env(DIODE_TEST_ROUTE_ARGS)
    lassign [antenna_check $name $eco_dir/plant.antenna.rpt] planted planted_share violated
    set sink_name [[$sink getInst] getName]/[[$sink getMTerm] getName]
    puts "diode-test: $name, sink $sink_name [microns $far] um from its driver, $planted antenna violations as routed"
    if {$planted > 0} {
        set victim $name
        break
    }
}
set design_planted [check_antennas]

# Mend it with the ECO script's own step
set net_after -1
set design_after -1
set mended {}
if {$victim eq ""} {
    puts "diode-test: no candidate was left with an antenna violation"
} elseif {$fault eq "skip"} {
    puts "diode-test: fault case, the spare-diode step is skipped"
    set design_after [check_antennas]
} else {
    lassign [mend_antennas $rerouted] design_after mended
}
if {$victim ne ""} {
    lassign [antenna_check $victim $eco_dir/net.antenna.rpt] net_after after_share
}

# Find the former spare diode on the planted net
set diode ""
if {$victim ne ""} {
    foreach iterm [[$block findNet $victim] getITerms] {
        if {[lsearch -exact $free_diodes [$iterm getInst]] >= 0} {
            set diode [$iterm getInst]
        }
    }
}
if {$diode ne ""} {
    lassign [location $diode] x y
    set diode_text "[$diode getName] at [microns $x] [microns $y],\
        [microns [distance [location $diode] [location [$sink getInst]]]] um from the sink"
} else {
    set diode_text none
}

# Check the net again with the diode taken off its pin, which tells how much
# of the mend is the diode's and how much the new route's
set without_share ""
if {$diode ne ""} {
    set diode_pin [$diode findITerm DIODE]
    $diode_pin disconnect
    set without_share [lindex [antenna_check $victim $eco_dir/net_without_diode.antenna.rpt] 1]
    $diode_pin connect [$block findNet $victim]
}

# Check the design rules around the planted net's wire
set drc_net -1
set drc_box -1
if {$victim ne "" && [[$block findNet $victim] getWire] ne "NULL"} {
    set box [[[$block findNet $victim] getWire] getBBox]
    set margin [expr {10 * $dbu}]
    drt::check_drc -output_file $eco_dir/net.drc.rpt -box [list [expr {[$box xMin] - $margin}] \
        [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    set drc_net 0
    set drc_box 0
    set handle [open $eco_dir/net.drc.rpt]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            incr drc_box
            if {[lsearch -exact $sources net:$victim] >= 0} {
                incr drc_net
            }
        }
    }
    close $handle
}

# Count the cells that changed
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name] ||
        [dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
incr changed [expr {abs([dict size $base_cells] - [llength [$block getInsts]])}]

# Write the result
set checks [list \
    "planted violation on the net" [expr {$victim ne ""}] \
    "no antenna violation on the net after the step" [expr {$net_after == 0}] \
    "no antenna violation in the design after the step" [expr {$design_after == 0}] \
    "net mended with a former spare diode" [expr {$diode ne "" && [lsearch -exact $mended $victim] >= 0}] \
    "no design-rule violation on the net" [expr {$drc_net == 0}] \
    "no cell added, removed, resized or moved" [expr {$changed == 0}]]
set failed 0
set result [open $eco_dir/result.txt w]
proc row {label text} {
    puts $::result [format "%-40s %s" $label $text]
}
puts $result "Spare-diode test on $stage_input[expr {$fault eq {} ? {} : ", fault case $fault"}]"
puts $result ""
row "planted net" [expr {$victim eq "" ? "none" : $victim}]
if {$victim ne ""} {
    set sink_name [[$sink getInst] getName]/[[$sink getMTerm] getName]
    row "sink" "$sink_name, [microns $far] um from its driver"
}
foreach rule $violated {
    row "violated rule" $rule
}
row "antenna violations in the design" \
    "$design_before before the plant, $design_planted after it, [count_text $design_after] after the step"
row "antenna violations on the net" "$planted before the step, [count_text $net_after] after it"
if {$victim ne ""} {
    set shares "$planted_share before the step, $after_share after it"
    if {$without_share ne ""} {
        append shares ", $without_share after it without the diode"
    }
    row "worst ratio on the net, share of limit" $shares
}
row "diode" $diode_text
row "design-rule violations after the step" "[count_text $drc_net] on the net, [count_text $drc_box] around it"
row "cells changed" $changed
puts $result ""
foreach {check passed} $checks {
    puts $result [format "%-50s %s" $check [expr {$passed ? "PASS" : "FAIL"}]]
    puts "diode-test: $check: [expr {$passed ? "PASS" : "FAIL"}]"
    if {!$passed} {
        incr failed
    }
}
puts $result ""
puts $result "result: [expr {$failed ? "FAIL" : "PASS"}]"
close $result
if {$failed} {
    error "diode-test: FAIL, $failed of [expr {[llength $checks] / 2}] checks failed, see $eco_dir/result.txt"
}
puts "diode-test: PASS, see $eco_dir/result.txt"
