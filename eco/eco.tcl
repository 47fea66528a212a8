# Godwit-TRG integral ceiling ECO

set stage_input build/eco/base/7_final.odb
set ::clock_tree_built 1
source flow/open.tcl
set_thread_count $::env(ECO_THREADS)
source flow/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set eco_dir build/eco/pnr
set block [ord::get_db_block]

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
    error "eco: no instance $name in the base layout"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Time the base layout on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/base.spef
read_spef $eco_dir/base.spef
set pnr_dir $eco_dir
set stage_name eco_before
source flow/report.tcl

# Remember where every cell stands
set base_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} {
        continue
    }
    dict set base_cells $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco: [dict size $base_cells] cells in the base layout"

# Take out the fill, which covers every free site
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "eco: $fillers fill and decap cells removed"
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Read the cones copied from the ECO synthesis
source $eco_dir/cones.tcl
set touched {}
set new_cells {}

proc edge_net {kind args} {
    switch -- $kind {
        register {
            lassign $args name pin
            return [pin_net [find_inst $name] $pin]
        }
        port {
            return [[[ord::get_db_block] findBTerm [lindex $args 0]] getNet]
        }
        net {
            set name [escaped [lindex $args 0]]
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] $name]
            }
            return $net
        }
    }
    error "eco: unknown edge kind $kind"
}

proc add_cell {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master [escaped $name]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
    lappend ::touched $net
}

# Add the ceiling registers as scan flops on the clock leaf, reset and scan
# enable of the other THRESH field
set sibling [find_inst {u_regs.cfg_min_hits[0]$_DFF_PP1_}]
lassign [location $sibling] sibling_x sibling_y
set new_flops {}
foreach row $eco_registers {
    lassign $row name master pins
    regsub {^sky130_fd_sc_hd__} $master {sky130_fd_sc_hd__s} scan_master
    set flop [add_cell $name $scan_master $sibling_x $sibling_y]
    foreach pin_row $pins {
        connect $flop [lindex $pin_row 0] [edge_net {*}[lrange $pin_row 1 end]]
    }
    foreach pin {CLK SET_B SCE} {
        connect $flop $pin [pin_net $sibling $pin]
    }
    lappend new_flops $flop
}
puts "eco: [llength $new_flops] ceiling registers on clock net [[pin_net $sibling CLK] getName]"

# Copy the gates of the register cones beside the other THRESH field
foreach row $eco_cells {
    lassign $row name master pins
    set gate [add_cell $name $master $sibling_x $sibling_y]
    foreach pin_row $pins {
        connect $gate [lindex $pin_row 0] [edge_net {*}[lrange $pin_row 1 end]]
    }
}
puts "eco: [llength $eco_cells] gates copied from the ECO synthesis"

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

# Build the ceiling term by hand, as greater and equal terms of the integral
# and ceiling bits joined in a two-level prefix. The synthesized cone ripples
# through two majority gates, and closing the loop behind it took about 120
# resized cells of the broadcast tree.
proc add_gate {name master x y pins} {
    set gate [add_cell u_$name $master $x $y]
    foreach {pin net} $pins {
        connect $gate $pin $net
    }
    return $gate
}

proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

set hit_valid [find_inst {u_matcher.hit_valid$_DFF_PP0_}]
lassign [location $hit_valid] term_x term_y
set valid_net [pin_net $hit_valid Q]
set remainder [pin_net [find_inst {u_matcher.hit_remainder$_DFF_P_}] Q]
set charge {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend charge [pin_net [find_inst "u_matcher.hit_charge\[$bit\]\$_DFF_P_"] Q]
}

# Compare charge bit i with ceiling bit i. The remainder stands below bit 0
# against a ceiling bit of 0, so it counts as greater on its own.
for {set bit 0} {$bit < 6} {incr bit} {
    set ceiling [pin_net [lindex $new_flops $bit] Q]
    set greater($bit) [new_net eco_term_greater$bit]
    set equal($bit) [new_net eco_term_equal$bit]
    add_gate eco_term_greater$bit sky130_fd_sc_hd__and2b_1 $term_x $term_y \
        [list A_N $ceiling B [lindex $charge $bit] X $greater($bit)]
    add_gate eco_term_equal$bit sky130_fd_sc_hd__xnor2_1 $term_x $term_y \
        [list A [lindex $charge $bit] B $ceiling Y $equal($bit)]
}

# Join bit pairs, then pairs of pairs, high bits first
foreach {high low} {5 4 3 2 1 0} {
    set greater($high$low) [new_net eco_term_greater$high$low]
    set equal($high$low) [new_net eco_term_equal$high$low]
    add_gate eco_term_greater$high$low sky130_fd_sc_hd__a21o_1 $term_x $term_y \
        [list A1 $equal($high) A2 $greater($low) B1 $greater($high) X $greater($high$low)]
    add_gate eco_term_equal$high$low sky130_fd_sc_hd__and2_1 $term_x $term_y \
        [list A $equal($high) B $equal($low) X $equal($high$low)]
}
set greater(10r) [new_net eco_term_greater10r]
add_gate eco_term_greater10r sky130_fd_sc_hd__a21o_1 $term_x $term_y \
    [list A1 $equal(10) A2 $remainder B1 $greater(10) X $greater(10r)]
set greater(5432) [new_net eco_term_greater5432]
set equal(5432) [new_net eco_term_equal5432]
add_gate eco_term_greater5432 sky130_fd_sc_hd__a21o_1 $term_x $term_y \
    [list A1 $equal(54) A2 $greater(32) B1 $greater(54) X $greater(5432)]
add_gate eco_term_equal5432 sky130_fd_sc_hd__and2_1 $term_x $term_y \
    [list A $equal(54) B $equal(32) X $equal(5432)]
set above [new_net eco_term_above]
add_gate eco_term_above sky130_fd_sc_hd__a21o_1 $term_x $term_y \
    [list A1 $equal(5432) A2 $greater(10r) B1 $greater(5432) X $above]

# Pass the hit valid only for charge bits 7 and 6 clear and the integral not above
set broadcast [new_net eco_term_broadcast]
add_gate eco_term_broadcast sky130_fd_sc_hd__nor4b_2 $term_x $term_y \
    [list A [lindex $charge 7] B [lindex $charge 6] C $above D_N $valid_net Y $broadcast]
set term_cells [expr {[llength $new_cells] - [llength $new_flops] - [llength $eco_cells]}]
puts "eco: ceiling term built of $term_cells gates"

# Move every load of the hit valid behind the term. The scan input that the
# register reached stays on the register itself.
set moved 0
foreach iterm [$valid_net getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $new_cells [$iterm getInst]] >= 0} {
        continue
    }
    $iterm disconnect
    $iterm connect $broadcast
    incr moved
}
lappend touched $valid_net $broadcast
foreach reached [scan_reach $broadcast] {
    lassign $reached kind object inverted
    if {$kind ne "scan" || $inverted} {
        error "eco: the hit valid reaches a [expr {$inverted ? {inverted } : {}}]$kind behind the term"
    }
    lappend touched [$object getNet]
    $object disconnect
    $object connect $valid_net
    puts "eco: scan input of [[$object getInst] getName] kept on the hit valid"
}
puts "eco: $moved loads of [$valid_net getName] moved behind the ceiling term"

# Patch the read data: the ID revision byte reads 0x02, and THRESH returns
# the ceiling. A copy of the new read multiplexer would repeat the address
# decode for every bit, so the old one stays and each bit gets one gate.
set address {}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend address [pin_net [find_inst "u_cfg.held_address\[$bit\]\$_DFFE_PP_"] Q]
}
set read_bit0 [find_inst {u_regs.held_rdata[0]$_DFF_P_}]
lassign [location $read_bit0] read_x read_y

lassign $address a0 a1 a2 a3 a4 a5
set thresh_low [new_net eco_rdata_thresh_low]
set thresh_select [new_net eco_rdata_thresh]
set id_low [new_net eco_rdata_id_low]
set id_select [new_net eco_rdata_id]
add_gate eco_rdata_thresh_low sky130_fd_sc_hd__nor4b_1 $read_x $read_y [list A $a0 B $a1 C $a3 D_N $a2 Y $thresh_low]
add_gate eco_rdata_thresh sky130_fd_sc_hd__nor3b_1 $read_x $read_y [list A $a4 B $a5 C_N $thresh_low Y $thresh_select]
add_gate eco_rdata_id_low sky130_fd_sc_hd__nor4_1 $read_x $read_y [list A $a0 B $a1 C $a2 D $a3 Y $id_low]
add_gate eco_rdata_id sky130_fd_sc_hd__nor3b_1 $read_x $read_y [list A $a4 B $a5 C_N $id_low Y $id_select]

proc patch_bit {bit master pins} {
    set flop [find_inst "u_regs.held_rdata\[$bit\]\$_DFF_P_"]
    set old_d [pin_net $flop D]
    set new_d [new_net eco_rdata_d$bit]
    [$flop findITerm D] disconnect
    connect $flop D $new_d
    add_gate eco_rdata_bit$bit $master $::read_x $::read_y [string map [list OLD $old_d NEW $new_d] $pins]
}

patch_bit 0 sky130_fd_sc_hd__and2b_1 [list A_N $id_select B OLD X NEW]
patch_bit 1 sky130_fd_sc_hd__or2_1 [list A OLD B $id_select X NEW]
for {set bit 0} {$bit < 6} {incr bit} {
    set ceiling [pin_net [lindex $new_flops $bit] Q]
    patch_bit [expr {24 + $bit}] sky130_fd_sc_hd__a21o_1 [list A1 $thresh_select A2 $ceiling B1 OLD X NEW]
}
puts "eco: read data patched with 12 gates"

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

# Give each ceiling register its own chain, shortest chains first, and
# splice it in where the chain passes closest
set chains {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set flops [walk_chain $chain]
    set nearest inf
    foreach flop $flops {
        set nearest [expr {min($nearest, [distance [location $flop] [list $sibling_x $sibling_y]])}]
    }
    lappend chains [list $chain [llength $flops] $nearest $flops]
    puts "eco: chain $chain holds [llength $flops] flops before the ECO"
}
set chains [lsort -real -index 2 $chains]
set chains [lsort -integer -index 1 $chains]
foreach flop $new_flops row [lrange $chains 0 [expr {[llength $new_flops] - 1}]] {
    lassign $row chain length nearest flops
    set here [list $sibling_x $sibling_y]
    set best 1
    set best_cost inf
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set before [location [lindex $flops [expr {$index - 1}]]]
        set after [location [lindex $flops $index]]
        set cost [expr {[distance $before $here] + [distance $here $after] - [distance $before $after]}]
        if {$cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
    }
    set next [[lindex $flops $best] findITerm SCD]
    set scan_net [$next getNet]
    connect $flop SCD $scan_net
    $next disconnect
    connect [lindex $flops $best] SCD [pin_net $flop Q]
    puts "eco: [$flop getName] joins chain $chain before [[lindex $flops $best] getName]"
}

# Check every chain again and write their lengths
set report [open $eco_dir/scan_chains.txt w]
for {set chain 0} {$chain <= $scan_cfg_chain} {incr chain} {
    set flops [walk_chain $chain]
    puts $report "chain $chain length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
    puts "eco: chain $chain holds [llength $flops] flops"
}
close $report

# Move each new gate to the middle of the pins it connects, a few times
# over, so that chains of new gates settle between their registers. The
# registers stay on the clock leaf of the other THRESH field, and their
# outputs, which change only between runs, do not pull the gates.
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        if {[lsearch -exact $new_flops $inst] >= 0} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && [lsearch -exact $new_flops [$other getInst]] < 0} {
                    lassign [location [$other getInst]] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
        }
    }
}

# Legalize the new cells with every other cell locked in place
proc legalize {} {
    set status [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::base_cells $name]} {
            lassign [dict get $::base_cells $name] master place
            if {$master eq [[$inst getMaster] getName] && $place eq [$inst getLocation]} {
                dict set status $inst [$inst getPlacementStatus]
                $inst setPlacementStatus LOCKED
            }
        }
    }
    set_placement_padding -masters $::tie_cell -left 1 -right 1
    detailed_placement
    dict for {inst placement} $status {
        $inst setPlacementStatus $placement
    }

    # Check without the padding, which the repair after routing did not keep
    # around some tie cells of the base layout
    set_placement_padding -masters $::tie_cell -left 0 -right 0
    check_placement
}
legalize

# Route the nets of every added, resized or moved cell, and those that the
# edits touched
proc changed_nets {} {
    set nets $::touched
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::base_cells $name]} {
            lassign [dict get $::base_cells $name] master place
            if {$master eq [[$inst getMaster] getName] && $place eq [$inst getLocation]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return [lsort -unique $nets]
}

proc route_changes {} {
    foreach net [changed_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_connect
    global_route -end_incremental -congestion_report_file $::eco_dir/eco.congestion.rpt
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $::eco_dir/eco.drc.rpt -verbose 1
}

route_changes

# Repair slew to 0.6 ns on the ECO's extraction. On the long net into the
# first ceiling register the layout tool read 0.626 ns where sign-off, with
# the kit's maximum RC, read 0.827 ns against the limit of 0.75 ns.
set_max_transition 0.6 [current_design]

# Repair timing on extracted wires and route the changes again
run_hook eco_repair
check_antennas -report_file $eco_dir/eco.antenna.rpt

# Fill again
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement

# Count what changed
set added 0
set resized 0
set moved 0
set removed 0
set moved_names {}
set removed_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} {
        continue
    }
    if {![dict exists $base_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $base_cells $name] master place
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$place ne [$inst getLocation]} {
        incr moved
        lappend moved_names $name
    }
}
dict for {name row} $base_cells {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
        lappend removed_names $name
    }
}

# List the moved and removed base cells, which the frozen placement excepts
set listing [open $eco_dir/eco.moved w]
foreach name [lsort $moved_names] {
    puts $listing "moved $name"
}
foreach name [lsort $removed_names] {
    puts $listing "removed $name"
}
close $listing
set figures [open $eco_dir/eco.changes w]
puts $figures "cells_added $added"
puts $figures "cells_resized $resized"
puts $figures "cells_moved $moved"
puts $figures "cells_removed $removed"
close $figures
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"

# Time on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/godwit_trg.spef
read_spef $eco_dir/godwit_trg.spef
set stage_name eco_after
source flow/report.tcl

# Save the layout
write_db $eco_dir/godwit_trg.odb
write_def $eco_dir/godwit_trg.def
write_verilog $eco_dir/godwit_trg.v
write_sdc $eco_dir/godwit_trg.sdc
puts "eco: wrote $eco_dir/godwit_trg.def"
