# Scan chain stitch

set block [ord::get_db_block]

# Follow a clock net back through buffers and clock gates to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match *sdlclkp* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?buf_|__(clk)?dlybuf} $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: clock of [$inst getName] passes [$cell], which the stitch does not follow"
        }
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the scan flops by clock domain
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [location $inst] x y
    switch -- $port {
        clk_core { lappend core_flops [list $inst $x $y] }
        clk_cfg { lappend cfg_flops [list $inst $x $y] }
        default { error "scan: [$inst getName] is clocked from '$port'" }
    }
}
puts "scan: [llength $core_flops] clk_core flops, [llength $cfg_flops] clk_cfg flops"

# Cut the clk_core flops into bands of equal count, from north to south, and
# run each band east along its upper half and back west along its lower half,
# so that every chain starts and ends near the west edge.
set chains {}
set by_height [lsort -real -decreasing -index 2 $core_flops]
set total [llength $by_height]
set start 0
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set stop [expr {($chain + 1) * $total / $scan_core_chains}]
    set band [lrange $by_height $start [expr {$stop - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -real -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -real -decreasing -index 1 [lrange $band $half end]]
    lappend chains [concat $outward $inward]
    set start $stop
}

# Order the clk_cfg flops by nearest neighbour from the west edge
set remaining [lsort -real -increasing -index 1 $cfg_flops]
set ordered {}
set here_x 0
set here_y [lindex [lindex $remaining 0] 2]
while {[llength $remaining]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $remaining {
        set distance [expr {abs([lindex $flop 1] - $here_x) + abs([lindex $flop 2] - $here_y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set flop [lindex $remaining $best]
    lappend ordered $flop
    set here_x [lindex $flop 1]
    set here_y [lindex $flop 2]
    set remaining [lreplace $remaining $best $best]
}
lappend chains $ordered

# End each chain on the last flop that has a reset and is no synchronizer
# flop. A flop without reset would leave scan_out unknown after reset.
proc reset_end {chain patterns} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex [lindex $chain $index] 0]
        set eligible [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set eligible 0
            }
        }
        if {$eligible} {
            set flop [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $flop]]
        }
    }
    error "scan: no flop of a chain has a reset outside a synchronizer"
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]__scan_q]
        $iterm connect $net
    }
    return $net
}

# Connect each chain from its scan_in port to its scan_out port
set report [open $pnr_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [reset_end [lindex $chains $chain] $scan_no_end]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $previous
    }
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # Move scan_out from its tie cell to the last flop
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out_port getNet]
    $out_port disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            if {![string match *conb* [[$tie getMaster] getName]]} {
                error "scan: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
            }
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
        odb::dbNet_destroy $tied
    }
    $out_port connect $previous

    set first [[lindex [lindex $flops 0] 0] getName]
    set last [[lindex [lindex $flops end] 0] getName]
    puts $report "chain $chain length [llength $flops] first $first last $last"
    puts "scan: chain $chain holds [llength $flops] flops"
}
close $report
