# Godwit-TRG integral ceiling ECO on metal

source flow/settings.tcl
set stage_input $build_dir/eco/base/7_final.odb
set ::clock_tree_built 1
source flow/open.tcl
set_thread_count $::env(ECO_THREADS)
source flow/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set eco_dir $build_dir/eco/pnr
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source eco/procs.tcl
source eco/diodes.tcl

# Find an instance or net by its netlist name, whose brackets the database escapes
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    foreach form [list $name [escaped $name]] {
        set inst [[ord::get_db_block] findInst $form]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    # The suffix after a register's name tells the kind of flop that
    # synthesis mapped, which may differ between families, such as a reset
    # read as active high in one and active low in another. Take the one
    # register of that name with any such suffix.
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> register]} {
        set found {}
        foreach form [lsort -unique [list $register [escaped $register]]] {
            foreach inst [[ord::get_db_block] getInsts] {
                if {[regexp {^(.*)\$_[A-Z0-9_]+$} [$inst getName] -> other] && $other eq $form} {
                    lappend found $inst
                }
            }
        }
        if {[llength $found] == 1} {
            set inst [lindex $found 0]
            puts "eco: $name taken as [$inst getName]"
            return $inst
        }
        if {[llength $found] > 1} {
            error "eco: [llength $found] instances of the register $register in the base layout"
        }
    }
    error "eco: no instance $name in the base layout"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Time the base layout on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/base.spef
read_spef $eco_dir/base.spef
set pnr_dir $eco_dir
set stage_name eco_before
source flow/report.tcl

# Remember every cell of the base layout, fill included
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco: [dict size $base_cells] cells in the base layout"

# Collect the spare cells by island and cell type
set spares [collect_spares $block]
if {[dict size $spares] == 0} {
    error "eco: the base layout has no spare cells"
}
set used {}
set usage {}
set touched {}

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Carry a net towards a point through free spare buffers on the way, each
# the one that gets closest to the point within 0.5 mm of the last
proc relay {net from to function} {
    set reach [expr {500 * $::dbu}]
    set hop 0
    while {[distance $from $to] > 450 * $::dbu} {
        set best ""
        set best_left [distance $from $to]
        dict for {key insts} $::spares {
            lassign [split $key /] island type
            if {$type ni {buf_4 buf_8}} {
                continue
            }
            foreach inst $insts {
                set here [location $inst]
                if {[lsearch -exact $::used $inst] < 0 && [distance $from $here] <= $reach &&
                    [distance $here $to] < $best_left - 150 * $::dbu} {
                    set best [list $island $type $inst]
                    set best_left [distance $here $to]
                }
            }
        }
        if {$best eq ""} {
            puts "eco: no spare buffer on the way for $function, [expr {[distance $from $to] / $::dbu}] um left"
            break
        }
        lassign $best island type inst
        set repeater [take_spare $island $type "$function, relay $hop" [location $inst]]
        set next [new_net eco_[string map {" " _} $function]_relay$hop]
        wire_gate $repeater [list A $net X $next]
        set net $next
        set from [location $repeater]
        incr hop
    }
    return $net
}

proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

# Join a spare gate's pins to nets, pin by pin
proc wire_gate {gate pins} {
    foreach {pin net} $pins {
        connect $gate $pin $net
    }
    return $gate
}

# Build a gate from the free spare of an island nearest to the drivers of
# its inputs, so that a chain of gates stays short
proc build {island cell function pins} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach {pin net} $pins {
        if {$pin in {X Y}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [location [$iterm getInst]] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    set point [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : $::term_point}]
    wire_gate [take_spare $island $cell $function $point] $pins
}

# Registers and nets of the base that the patch reads
set hit_valid [find_inst {u_matcher.hit_valid$_DFF_PP0_}]
set valid_net [pin_net $hit_valid Q]
set core_reset [pin_net $hit_valid RESET_B]
set gate_thresh [find_inst u_regs.u_gate_thresh.u_cell]
set load_source [pin_net $gate_thresh GATE]
set read_point [location [find_inst {u_regs.held_rdata[0]$_DFF_P_}]]
set wdata_source {}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend wdata_source [pin_net [find_inst "u_cfg.held_wdata\[[expr {24 + $bit}]\]\$_DFFE_PP_"] Q]
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [location [$iterm getInst]]
        }
    }
    error "eco: net [$net getName] has no driver"
}

# Tap a net of the base at the free spare buffer nearest its driver, so that
# the base paths see no more than that buffer's input, a small one first
proc tap {net function} {
    if {[catch {take_nearest buf_4 "$function tap" [driver_point $net]} buffer]} {
        set buffer [take_nearest buf_8 "$function tap" [driver_point $net]]
    }
    set tapped [new_net eco_[string map {" " _ , ""} $function]_tap]
    wire_gate $buffer [list A $net X $tapped]
    return $tapped
}

# Reach of a spare buffer's hop, in um of Manhattan distance from the buffer
# to the next, set for each level in the flow settings (eco_hop_reach)
set hop_reach $eco_hop_reach

proc reach_of {inst} {
    set master [[$inst getMaster] getName]
    foreach {cell reach} $::hop_reach {
        if {[string match *__$cell $master]} {
            return [expr {$reach * $::dbu}]
        }
    }
    return [expr {[dict get $::hop_reach buf_4] * $::dbu}]
}

# Carry a tapped net to a destination through free spare buffers of the
# repeater stops and the grid islands, on the path of least wire in which
# every hop, the last one to the destination included, stays within its
# driver's reach. Each buffer on the way counts as 50 um of wire and a buf_8
# as 250 um more, so that the strong buffers stay for the hops that need them.
proc carry {net function destination} {
    set nodes {}
    dict for {key insts} $::spares {
        lassign [split $key /] island type
        if {$type ni {buf_4 buf_8} || ![regexp {^(s\d+|g\d+_\d+)$} $island]} {
            continue
        }
        foreach inst $insts {
            if {[lsearch -exact $::used $inst] < 0} {
                lappend nodes [list $inst $island $type [location $inst] [reach_of $inst]]
            }
        }
    }
    # Node 0 is the net's driver, the last node the destination
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "eco: net [$net getName] has no driver"
    }
    set nodes [linsert $nodes 0 [list $driver - - [location $driver] [reach_of $driver]]]
    lappend nodes [list "" - - $destination 0]
    set count [llength $nodes]
    set target [expr {$count - 1}]
    set cost [lrepeat $count inf]
    set from [lrepeat $count -1]
    set done [lrepeat $count 0]
    lset cost 0 0
    while 1 {
        set best -1
        set best_cost inf
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $done $i] && [lindex $cost $i] < $best_cost} {
                set best $i
                set best_cost [lindex $cost $i]
            }
        }
        if {$best < 0 || $best == $target} {
            break
        }
        lset done $best 1
        lassign [lindex $nodes $best] - - - here reach
        for {set i 1} {$i < $count} {incr i} {
            if {[lindex $done $i]} {
                continue
            }
            lassign [lindex $nodes $i] - - type there
            set gap [distance $here $there]
            if {$gap > $reach} {
                continue
            }
            set step [expr {$gap + ($i == $target ? 0 : 50 * $::dbu) + ($type eq "buf_8" ? 250 * $::dbu : 0)}]
            if {$best_cost + $step < [lindex $cost $i]} {
                lset cost $i [expr {$best_cost + $step}]
                lset from $i $best
            }
        }
    }
    if {[lindex $from $target] < 0} {
        error "eco: no path of free spare buffers within reach for $function"
    }
    set path {}
    for {set i [lindex $from $target]} {$i > 0} {set i [lindex $from $i]} {
        set path [linsert $path 0 $i]
    }
    set hops {}
    set here [location $driver]
    set hop 0
    foreach i $path {
        lassign [lindex $nodes $i] inst island type there
        set repeater [take_spare $island $type "$function, repeater $hop at $island" $there]
        if {$repeater ne $inst} {
            error "eco: took [$repeater getName] for [$inst getName] for $function"
        }
        set next [new_net eco_[string map {" " _ , ""} $function]_repeater$hop]
        incr hop
        wire_gate $repeater [list A $net X $next]
        lappend hops "$island [expr {[distance $here $there] / $::dbu}] um"
        set net $next
        set here $there
    }
    lappend hops "end [expr {[distance $here $destination] / $::dbu}] um"
    puts "eco: $function carried by [join $hops {, }]"
    return $net
}

# Write data and load enable, from the register port to the matcher
set term_point [location $hit_valid]
set wdata_matcher {}
for {set bit 0} {$bit < 6} {incr bit} {
    set function "write data $bit"
    lappend wdata_matcher [carry [tap [lindex $wdata_source $bit] $function] $function $term_point]
}
set load_matcher [carry [tap $load_source "load enable"] "load enable" $term_point]

# Ceiling registers on spare flops of the matcher island, each loaded
# through a spare mux from the write data, with a buffer for the read-back
set ceiling {}
set ceiling_back {}
for {set bit 0} {$bit < 6} {incr bit} {
    set flop [take_spare m sdfstp_1 "ceiling register $bit" $term_point]
    set load [take_spare m mux2_1 "ceiling load enable $bit" [location $flop]]
    set ceiling_net [pin_net $flop Q]
    set next [new_net eco_ceiling_next$bit]
    wire_gate $load [list A0 $ceiling_net A1 [lindex $wdata_matcher $bit] S $load_matcher X $next]
    connect $flop D $next
    connect $flop SET_B $core_reset
    lappend ceiling $ceiling_net
    set back [take_spare m buf_4 "ceiling read-back $bit" [location $flop]]
    set back_net [new_net eco_ceiling_back$bit]
    wire_gate $back [list A $ceiling_net X $back_net]
    lappend ceiling_back [carry $back_net "read-back $bit" $read_point]
}
puts "eco: ceiling registers on [join [lmap net $ceiling {$net getName}] {, }]"

# Take each input of the term from the spare buffer nearest its register,
# so that the base paths from the register see no more than that buffer,
# and relay it to the matcher island
proc term_input {inst function} {
    set tapped [tap [pin_net $inst Q] $function]
    relay $tapped [driver_point $tapped] $::term_point $function
}

set charge {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend charge [term_input [find_inst "u_matcher.hit_charge\[$bit\]\$_DFF_P_"] "charge $bit"]
}
set remainder [term_input [find_inst {u_matcher.hit_remainder$_DFF_P_}] "remainder"]

# Compare charge bit i with ceiling bit i. The remainder stands below bit 0
# against a ceiling bit of 0, so it counts as greater on its own.
for {set bit 0} {$bit < 6} {incr bit} {
    set greater($bit) [new_net eco_term_greater$bit]
    set equal($bit) [new_net eco_term_equal$bit]
    build m and2b_1 "term greater $bit" \
        [list A_N [lindex $ceiling $bit] B [lindex $charge $bit] X $greater($bit)]
    build m xnor2_1 "term equal $bit" \
        [list A [lindex $charge $bit] B [lindex $ceiling $bit] Y $equal($bit)]
}

# Join bit pairs, then pairs of pairs, high bits first
foreach {high low} {5 4 3 2 1 0} {
    set greater($high$low) [new_net eco_term_greater$high$low]
    set equal($high$low) [new_net eco_term_equal$high$low]
    build m a21o_1 "term greater $high$low" \
        [list A1 $equal($high) A2 $greater($low) B1 $greater($high) X $greater($high$low)]
    build m and2_1 "term equal $high$low" \
        [list A $equal($high) B $equal($low) X $equal($high$low)]
}
set greater(10r) [new_net eco_term_greater10r]
build m a21o_1 "term greater 10r" \
    [list A1 $equal(10) A2 $remainder B1 $greater(10) X $greater(10r)]
set greater(5432) [new_net eco_term_greater5432]
set equal(5432) [new_net eco_term_equal5432]
build m a21o_1 "term greater 5432" \
    [list A1 $equal(54) A2 $greater(32) B1 $greater(54) X $greater(5432)]
build m and2_1 "term equal 5432" \
    [list A $equal(54) B $equal(32) X $equal(5432)]
set above [new_net eco_term_above]
build m a21o_1 "term above" \
    [list A1 $equal(5432) A2 $greater(10r) B1 $greater(5432) X $above]

# Follow a net through buffers and inverters to the scan inputs and ports it
# reaches, with the number of inversions on the way
proc scan_reach {net {inverted 0} {depth 0}} {
    if {$depth > 32} {
        error "eco: buffer tree of [$net getName] deeper than 32"
    }
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found [list port $bterm $inverted]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found [list scan $iterm $inverted]
            continue
        }
        if {[regexp {__(clk)?(bufinv|inv)_} $master]} {
            set next_inverted [expr {!$inverted}]
        } elseif {[regexp {__(clk)?(buf|bufbuf|dlygate|dlymetal|dlybuf|clkdlybuf)} $master]} {
            set next_inverted $inverted
        } else {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[scan_reach [$out getNet] $next_inverted [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# Pass the hit valid only for charge bits 7 and 6 clear and the integral not
# above, and move every load of the hit valid behind the term
set broadcast [new_net eco_term_broadcast]
set loads {}
foreach iterm [$valid_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend loads $iterm
    }
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $broadcast
}
lappend touched $valid_net $broadcast
set term_out [new_net eco_term_out]
build m nor4b_2 "term broadcast" \
    [list A [lindex $charge 7] B [lindex $charge 6] C $above D_N $valid_net Y $term_out]
build m buf_8 "broadcast root driver" [list A $term_out X $broadcast]
puts "eco: [llength $loads] loads of [$valid_net getName] moved behind the ceiling term"

# The scan input that the hit valid reached stays on the register itself
foreach reached [scan_reach $broadcast] {
    lassign $reached kind object inverted
    if {$kind ne "scan" || $inverted} {
        error "eco: the hit valid reaches a [expr {$inverted ? {inverted } : {}}]$kind behind the term"
    }
    connect [$object getInst] SCD $valid_net
    puts "eco: scan input of [[$object getInst] getName] kept on the hit valid"
}

# Patch the read data: the ID revision byte reads 0x02, and THRESH returns
# the ceiling. The old read multiplexer stays, and each bit gets one gate.
set address {}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend address [tap [pin_net [find_inst "u_cfg.held_address\[$bit\]\$_DFFE_PP_"] Q] "address $bit"]
}
lassign $address a0 a1 a2 a3 a4 a5
set thresh_low [new_net eco_rdata_thresh_low]
set thresh_select [new_net eco_rdata_thresh]
set id_low [new_net eco_rdata_id_low]
set id_select [new_net eco_rdata_id]
build r nor4b_1 "read THRESH decode low" [list A $a0 B $a1 C $a3 D_N $a2 Y $thresh_low]
set thresh_decoded [new_net eco_rdata_thresh_decoded]
build r nor3b_1 "read THRESH decode" [list A $a4 B $a5 C_N $thresh_low Y $thresh_decoded]
build r buf_4 "read THRESH select driver" [list A $thresh_decoded X $thresh_select]
build r nor4_1 "read ID decode low" [list A $a0 B $a1 C $a2 D $a3 Y $id_low]
build r nor3b_1 "read ID decode" [list A $a4 B $a5 C_N $id_low Y $id_select]

proc patch_bit {bit cell pins} {
    set flop [find_inst "u_regs.held_rdata\[$bit\]\$_DFF_P_"]
    set old_d [pin_net $flop D]
    set new_d [new_net eco_rdata_d$bit]
    set gate [take_spare r $cell "read data $bit" [location $flop]]
    set gate_out $new_d

    # Where the gate lies farther than eco_split_reach (in um, from the flow
    # settings of a level) from the old driver or from the register, drive
    # that wire from a spare buffer: the one nearest the driver, or one of the
    # read island
    if {[info exists ::eco_split_reach]} {
        set reach [expr {$::eco_split_reach * $::dbu}]
        if {[distance [driver_point $old_d] [location $gate]] > $reach} {
            set old_d [tap $old_d "read data $bit"]
        }
        if {[distance [location $gate] [location $flop]] > $reach} {
            set gate_out [new_net eco_rdata_gate$bit]
            wire_gate [take_spare r buf_4 "read data $bit driver" [location $gate]] [list A $gate_out X $new_d]
        }
    }
    connect $flop D $new_d
    wire_gate $gate [string map [list OLD $old_d NEW $gate_out] $pins]
}

patch_bit 0 and2b_1 [list A_N $id_select B OLD X NEW]
patch_bit 1 or2_1 [list A OLD B $id_select X NEW]
for {set bit 0} {$bit < 6} {incr bit} {
    patch_bit [expr {24 + $bit}] a21o_1 [list A1 $thresh_select A2 [lindex $ceiling_back $bit] B1 OLD X NEW]
}
puts "eco: [llength $used] spare cells in use"

# Walk a scan chain from its input port to its output port
proc walk_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        set scans {}
        set ports {}
        foreach reached [scan_reach $net] {
            lassign $reached kind object inverted
            if {$inverted} {
                error "eco: chain $chain inverts after [llength $flops] flops"
            }
            if {$kind eq "scan"} {
                lappend scans $object
            } elseif {[$object getName] eq "scan_out\[$chain\]"} {
                lappend ports $object
            }
        }
        if {[llength $ports] == 1 && [llength $scans] == 0} {
            return $flops
        }
        if {[llength $scans] != 1 || [llength $ports] != 0} {
            error "eco: chain $chain forks or ends after [llength $flops] flops"
        }
        set flop [[lindex $scans 0] getInst]
        lappend flops $flop
        set net [pin_net $flop Q]
        if {[llength $flops] > 20000} {
            error "eco: chain $chain does not end"
        }
    }
}

# Check every chain, which the ECO leaves as the base stitched them
set report [open $eco_dir/scan_chains.txt w]
for {set chain 0} {$chain <= $scan_cfg_chain} {incr chain} {
    set flops [walk_chain $chain]
    puts $report "chain $chain length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
    puts "eco: chain $chain holds [llength $flops] flops"
}
close $report

set touched [lsort -unique $touched]
set rerouted [lmap net $touched {$net getName}]
route_nets $touched 1

# Mend antenna violations with spare diodes
lassign [mend_antennas $rerouted] violations mended
lappend rerouted {*}$mended

# Fail on any change of the base cells
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        puts "eco: cell $name was added"
        incr changed
        continue
    }
    lassign [dict get $base_cells $name] master place orient status
    if {$master ne [[$inst getMaster] getName] || $place ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        puts "eco: cell $name was resized or moved"
        incr changed
    }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
    puts "eco: [expr {[dict size $base_cells] - [llength [$block getInsts]]}] cells were removed"
    incr changed
}
if {$changed} {
    error "eco: $changed base cells changed, which a metal-only change may not do"
}
check_placement

# Record which spare serves which function, and the nets routed again
set record [open $eco_dir/eco.spares w]
foreach row $usage {
    puts $record [join $row "\t"]
}
close $record
set record [open $eco_dir/eco.rerouted w]
foreach name [lsort -unique $rerouted] {
    puts $record $name
}
close $record
set figures [open $eco_dir/eco.changes w]
puts $figures "cells_added 0"
puts $figures "cells_resized 0"
puts $figures "cells_moved 0"
puts $figures "cells_removed 0"
puts $figures "spares_used [llength $used]"
puts $figures "nets_rerouted [llength [lsort -unique $rerouted]]"
puts $figures "antenna_violations $violations"
close $figures
puts "eco: [llength $used] spares used, [llength [lsort -unique $rerouted]] nets routed again, no cell added, resized or moved"

# Time on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/godwit_trg.spef
read_spef $eco_dir/godwit_trg.spef
set stage_name eco_after
source flow/report.tcl

# Report the paths that the term joins
set term_starts [get_pins -quiet [list [$hit_valid getName]/CLK [[find_inst {u_matcher.hit_remainder$_DFF_P_}] getName]/CLK]]
foreach bit {0 1 2 3 4 5 6 7} {
    lappend term_starts [get_pins [escaped [[find_inst "u_matcher.hit_charge\[$bit\]\$_DFF_P_"] getName]]/CLK]
}
foreach name [lmap row [lrange $usage 0 end] {lindex $row 1}] {
    if {[string match *sdfstp* $name]} {
        lappend term_starts [get_pins $name/CLK]
    }
}
report_checks -from $term_starts -through [get_nets eco_term_broadcast] -path_delay max -corner $slow_corner \
    -fields {fanout capacitance slew} -digits 3 > $eco_dir/eco_after.term.rpt

# Save the layout
write_db $eco_dir/godwit_trg.odb
write_def $eco_dir/godwit_trg.def
write_verilog $eco_dir/godwit_trg.v
write_sdc $eco_dir/godwit_trg.sdc
puts "eco: wrote $eco_dir/godwit_trg.def"
