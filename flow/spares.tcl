# Spare cells, created after the first global placement and before the scan
# stitch, at legal sites and locked, so that the timing-driven placement and
# legalization that follow leave the islands where they are.
#
# Islands:
#   m      at the matcher's input register and the root of its broadcast tree
#   r      beside the read-data registers of the register port
#   s0..   repeater stops every 0.4 mm from the register port to the matcher
#   c      beside u_cfg, with spare flops on clk_cfg
#   e      at the THRESH clock gate, whose enable loads the ceiling
#   gI_J   a grid over the rest of the standard-cell area
# Gates and tie cells are dont_touch, with inputs tied low and outputs open.
# Flops have D tied low, reset or set tied inactive, scan enable on scan_en
# and the clock on the root net of their domain, so that the tree builder
# clocks them and the stitch takes them into the chains.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix sky130_fd_sc_hd__

# Count the cell types of each module of the trial netlist. A generate loop
# of N turns counts its instances N times.
proc trial_counts {path} {
    set counts [dict create]
    set module ""
    set repeat 1
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*module\s+trial_(\w+)} $line -> name]} {
            set module $name
            dict set counts $module [dict create]
        } elseif {[regexp {for\s*\(\s*\w+\s*=\s*0\s*;\s*\w+\s*<\s*(\d+)\s*;} $line -> turns]} {
            set repeat $turns
        } elseif {[regexp {^\s*end\s*$} $line]} {
            set repeat 1
        } elseif {[regexp {^\s*sky130_fd_sc_hd__(\w+)\s+u_\w+\s*\(} $line -> cell]} {
            if {$module eq ""} {
                error "spares: instance outside a module in $path"
            }
            dict update counts $module inner {
                dict incr inner $cell $repeat
            }
        }
    }
    close $handle
    return $counts
}

set trial [trial_counts $spare_trial]
foreach kind {matcher read stop enable} {
    if {![dict exists $trial $kind] || [dict size [dict get $trial $kind]] == 0} {
        error "spares: the trial netlist has no cells for the $kind island"
    }
    puts "spares: trial $kind: [dict get $trial $kind]"
}

# Contents of an island kind: twice the trial count, plus the extra cells
proc island_contents {kind {flop ""}} {
    set contents [dict create]
    if {[dict exists $::trial $kind]} {
        dict for {cell count} [dict get $::trial $kind] {
            dict set contents $cell [expr {2 * $count}]
        }
    }
    foreach {cell count} [dict get $::spare_extra $kind] {
        dict incr contents $cell $count
    }
    if {$flop ne ""} {
        dict incr contents $flop 1
    }
    return $contents
}

# Anchors from the placed registers
proc centroid {patterns} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "spares: no instance matches $patterns"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "spares: %d instances around %.1f %.1f for %s" $count [expr {$sum_x / $count / $dbu}] \
        [expr {$sum_y / $count / $dbu}] [join $patterns]]
    list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]
}

set matcher_input {{^u_matcher\.hit_(valid|remainder)\$} {^u_matcher\.hit_charge\\\[[0-7]\\\]\$}}
set anchor_matcher [centroid $matcher_input]
set anchor_read [centroid {{^u_regs\.held_rdata\\\[\d+\\\]\$}}]
set anchor_source [centroid {{^u_cfg\.held_wdata\\\[2[4-9]\\\]\$}}]
set anchor_enable [centroid {{^u_regs\.u_gate_thresh\.u_cell$}}]
set anchor_cfg [centroid {{^u_cfg\.\S+\$_DFF}}]

# Keep the matcher's input register in a region at its centroid, beside the
# island, because the ceiling term joins every bit of it. Left free, the
# placer spreads the bits over a millimetre, each towards its own loads.
lassign $anchor_matcher matcher_x matcher_y
set half_region [expr {round($spare_input_region * $dbu / 2)}]
set region [odb::dbRegion_create $block matcher_input]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($matcher_x * $dbu) - $half_region}] [expr {round($matcher_y * $dbu) - $half_region}] \
    [expr {round($matcher_x * $dbu) + $half_region}] [expr {round($matcher_y * $dbu) + $half_region}]
set group [odb::dbGroup_create $region matcher_input]
set members 0
foreach inst [$block getInsts] {
    foreach pattern $matcher_input {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            $inst setLocation [expr {round($matcher_x * $dbu)}] [expr {round($matcher_y * $dbu)}]
            incr members
        }
    }
}
puts "spares: $members registers of the matcher's input in a region of $spare_input_region um"

# Islands: name, anchor, contents, clock domain of their flops
set islands {}
lappend islands [list m $anchor_matcher [island_contents matcher] clk_core]
lappend islands [list r $anchor_read [island_contents read] clk_core]
lappend islands [list c $anchor_cfg [island_contents cfg] clk_cfg]
lappend islands [list e $anchor_enable [island_contents enable] clk_core]

# Repeater stops along the way from the write-data source to the matcher,
# the first at the source itself, where it taps the register port's nets
lassign $anchor_source source_x source_y
lassign $anchor_matcher matcher_x matcher_y
set length [expr {abs($matcher_x - $source_x) + abs($matcher_y - $source_y)}]
set stop 0
for {set along 0.0} {$along < $length - $spare_stop_pitch / 4} {set along [expr {$along + $spare_stop_pitch}]} {
    set fraction [expr {$along / $length}]
    set x [expr {$source_x + $fraction * ($matcher_x - $source_x)}]
    set y [expr {$source_y + $fraction * ($matcher_y - $source_y)}]
    lappend islands [list s$stop [list $x $y] [island_contents stop] clk_core]
    incr stop
}
puts [format "spares: %.0f um from the register port to the matcher, %d repeater stops" $length $stop]

# Rows, cut around the macros, by height
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$site getWidth] [$site getHeight]]
}
set row_heights [lsort -integer [dict keys $rows]]

# Areas to keep clear: fixed cells and macros with their halo, blockages
set keep_out {}
set macro_keep_out {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend macro_keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        } else {
            lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend macro_keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend keep_out {*}$macro_keep_out

proc overlaps {x0 y0 x1 y1 {boxes keep_out}} {
    foreach box [set ::$boxes] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# Move a grid point east or west to the nearest ground clear of the macros,
# in steps of 10 um up to spare_grid_shift; none if there is no such ground
proc free_grid_x {x y reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set step [expr {round(10 * $dbu)}]
    set limit [expr {round($::spare_grid_shift * $dbu)}]
    for {set shift 0} {$shift <= $limit} {incr shift $step} {
        foreach candidate [lsort -unique [list [expr {$x + $shift}] [expr {$x - $shift}]]] {
            if {$candidate - $reach < [$core xMin] || $candidate + $reach > [$core xMax]} {
                continue
            }
            if {![overlaps [expr {$candidate - $reach}] [expr {$y - $reach}] [expr {$candidate + $reach}] [expr {$y + $reach}] macro_keep_out]} {
                return $candidate
            }
        }
    }
    return ""
}

# Grid islands, away from the macros, the channel blockage and the other islands
set core [$block getCoreArea]
set grid_step [expr {round($spare_grid_pitch * $dbu)}]
set clearance [expr {round(0.5 * $spare_grid_pitch * $dbu)}]
set grid_count 0
for {set i 0} {[$core xMin] + ($i + 0.5) * $grid_step < [$core xMax]} {incr i} {
    for {set j 0} {[$core yMin] + ($j + 0.5) * $grid_step < [$core yMax]} {incr j} {
        set x [expr {round([$core xMin] + ($i + 0.5) * $grid_step)}]
        set y [expr {round([$core yMin] + ($j + 0.5) * $grid_step)}]
        set reach [expr {round(20 * $dbu)}]
        set x [free_grid_x $x $y $reach]
        if {$x eq ""} {
            continue
        }
        set near 0
        foreach island $islands {
            lassign [lindex $island 1] ix iy
            if {abs($ix * $dbu - $x) < $clearance && abs($iy * $dbu - $y) < $clearance} {
                set near 1
            }
        }
        if {$near} {
            continue
        }
        set flop [lindex $spare_grid_flops [expr {$grid_count % [llength $spare_grid_flops]}]]
        lappend islands [list g${i}_$j [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            [island_contents grid $flop] clk_core]
        incr grid_count
    }
}
puts "spares: $grid_count grid islands at a pitch of $spare_grid_pitch um"

# Inputs that a cell ties: every signal input of a gate, D and the reset of a flop
proc tied_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        set name [$mterm getName]
        if {[string match *__diode_* [$master getName]] || $name in {CLK SCD SCE}} {
            continue
        }
        lappend pins $name
    }
    return $pins
}

# Root nets of the two clocks and the scan enable
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: port $name has no net"
    }
    return [$bterm getNet]
}
set clock_nets [dict create clk_core [port_net clk_core] clk_cfg [port_net clk_cfg]]
set scan_enable_net [port_net scan_en]

# Place the cells of one island on every second row from its anchor, left to
# right with a free site between cells, skipping what is kept clear. Rows
# between them are taken only when those are full.
set placed_count 0
proc place_island {name anchor cells} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $anchor ax ay
    set ax [expr {round($ax * $dbu)}]
    set ay [expr {round($ay * $dbu)}]
    set half [expr {round($::spare_row_length * $dbu / 2)}]

    # Rows by distance from the anchor, every second one
    set nearest 0
    set best inf
    set index 0
    foreach y $::row_heights {
        if {abs($y - $ay) < $best} {
            set best [expr {abs($y - $ay)}]
            set nearest $index
        }
        incr index
    }
    set order {}
    foreach first {0 1} {
        for {set step $first} {$step < [llength $::row_heights]} {incr step 2} {
            foreach index [list [expr {$nearest + $step}] [expr {$nearest - $step}]] {
                if {$index >= 0 && $index < [llength $::row_heights] && [lsearch -exact $order $index] < 0} {
                    lappend order $index
                }
            }
        }
    }

    set placed {}
    set queue $cells
    foreach index $order {
        if {[llength $queue] == 0} {
            break
        }
        set y [lindex $::row_heights $index]
        foreach segment [dict get $::rows $y] {
            lassign $segment row_x0 row_x1 orient site_width site_height
            set x [expr {max($row_x0, $row_x0 + (($ax - $half - $row_x0) / $site_width) * $site_width)}]
            set stop [expr {min($row_x1, $ax + $half)}]
            while {[llength $queue] && $x < $stop} {
                lassign [lindex $queue 0] cell_name master
                set width [$master getWidth]
                if {$x + $width > $row_x1 || $x + $width > $stop + $site_width} {
                    break
                }
                # One free site on each side
                if {[overlaps [expr {$x - $site_width}] $y [expr {$x + $width + $site_width}] [expr {$y + $site_height}]]} {
                    incr x $site_width
                    continue
                }
                set inst [odb::dbInst_create [ord::get_db_block] $master $cell_name]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus LOCKED
                lappend ::keep_out [list $x $y [expr {$x + $width}] [expr {$y + $site_height}]]
                lappend placed $inst
                set queue [lrange $queue 1 end]
                set x [expr {$x + $width + $site_width}]
            }
        }
    }
    if {[llength $queue]} {
        error "spares: island $name has no room for [llength $queue] cells"
    }
    return $placed
}

set report [open $pnr_dir/spares_plan.txt w]
set spare_total 0
foreach island $islands {
    lassign $island name anchor contents domain

    # Cells of the island, each tie cell in the middle of the inputs it serves
    set cells {}
    set pending {}
    set pending_inputs 0
    set ties 0
    set serial 0
    # Deal the cell types out in turn, so that every part of an island holds a
    # mix and a fix can be built from cells that stand close together
    set dealt {}
    set left $contents
    while {[dict size $left]} {
        dict for {cell count} $left {
            lappend dealt $cell
            if {$count > 1} {
                dict set left $cell [expr {$count - 1}]
            } else {
                dict unset left $cell
            }
        }
    }
    foreach cell $dealt {
        set master [[ord::get_db] findMaster $prefix$cell]
        if {$master eq "NULL"} {
            error "spares: no cell $prefix$cell"
        }
        set inputs [llength [tied_pins $master]]
        if {$pending_inputs + $inputs > $spare_tie_fanout} {
            set middle [expr {[llength $pending] / 2}]
            set tie [list spare_${name}_tie$ties [[ord::get_db] findMaster $tie_cell]]
            lappend cells {*}[linsert $pending $middle $tie]
            incr ties
            set pending {}
            set pending_inputs 0
        }
        lappend pending [list [format "spare_%s_%03d_%s" $name $serial $cell] $master]
        incr serial
        incr pending_inputs $inputs
    }
    if {[llength $pending]} {
        set middle [expr {[llength $pending] / 2}]
        lappend cells {*}[linsert $pending $middle [list spare_${name}_tie$ties [[ord::get_db] findMaster $tie_cell]]]
        incr ties
    }

    set insts [place_island $name $anchor $cells]

    # Tie the inputs, each group to the tie cell placed among it
    set tie_low NULL
    set tie_high NULL
    set group {}
    set flush {}
    foreach inst $insts {
        set master [$inst getMaster]
        if {[$master getName] eq $tie_cell} {
            set low [odb::dbNet_create $block [$inst getName]_lo]
            set high [odb::dbNet_create $block [$inst getName]_hi]
            [$inst findITerm LO] connect $low
            [$inst findITerm HI] connect $high
            $inst setDoNotTouch 1
            lappend flush [list $low $high $group]
            set group {}
            continue
        }
        lappend group $inst
    }
    # Cells after the last tie cell join the last group
    if {[llength $group]} {
        lset flush end 2 [concat [lindex $flush end 2] $group]
    }
    foreach row $flush {
        lassign $row low high members
        foreach inst $members {
            set master [$inst getMaster]
            set is_flop [string match *__sdf* [$master getName]]
            foreach pin [tied_pins $master] {
                if {$pin in {SET_B RESET_B}} {
                    [$inst findITerm $pin] connect $high
                } else {
                    [$inst findITerm $pin] connect $low
                }
            }
            if {$is_flop} {
                [$inst findITerm CLK] connect [dict get $clock_nets $domain]
                [$inst findITerm SCE] connect $scan_enable_net
            } else {
                $inst setDoNotTouch 1
            }
        }
        $low setDoNotTouch 1
        $high setDoNotTouch 1
    }

    lassign $anchor ax ay
    puts $report [format "island %s at %.1f %.1f cells %d ties %d clock %s" $name $ax $ay [llength $insts] $ties $domain]
    incr spare_total [llength $insts]
}
close $report
global_connect

# Cap the density around the matcher's input register, the register port and
# the read-data registers.
# The matcher's window leaves out the input register's own region, whose
# members must stay inside it beside the island. The blockages steer the
# placement up to legalization only, because the placement check fails on
# the fixed taps beneath them.
set window_blockages {}
set window_anchors [dict create matcher $anchor_matcher]
if {[llength $spare_window_blockages]} {
    dict set window_anchors port [centroid {{^u_regs\.}}]
    dict set window_anchors read $anchor_read
}
foreach {anchor side percent} $spare_window_blockages {
    lassign [dict get $window_anchors $anchor] x y
    set outer [expr {$side / 2}]
    set boxes [list [list [expr {$x - $outer}] [expr {$y - $outer}] [expr {$x + $outer}] [expr {$y + $outer}]]]
    if {$anchor eq "matcher"} {
        set inner [expr {$spare_input_region / 2}]
        set boxes [list \
            [list [expr {$x - $outer}] [expr {$y - $outer}] [expr {$x + $outer}] [expr {$y - $inner}]] \
            [list [expr {$x - $outer}] [expr {$y + $inner}] [expr {$x + $outer}] [expr {$y + $outer}]] \
            [list [expr {$x - $outer}] [expr {$y - $inner}] [expr {$x - $inner}] [expr {$y + $inner}]] \
            [list [expr {$x + $inner}] [expr {$y - $inner}] [expr {$x + $outer}] [expr {$y + $inner}]]]
    }
    foreach box $boxes {
        lappend window_blockages [create_blockage -region $box -max_density $percent]
    }
    puts [format "spares: %.0f um window at the %s anchor %.1f %.1f held to %.0f%% by %d blockages" \
        $side $anchor $x $y $percent [llength $boxes]]
}
