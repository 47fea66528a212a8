# ECO layout procedures

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Collect the spare cells by island and cell type
proc collect_spares {block} {
    set spares [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_([a-z0-9_]+?)_\d{3}_(\w+)$} [$inst getName] -> island cell]} {
            dict lappend spares $island/$cell $inst
        }
    }
    return $spares
}

# Take a free spare of a cell type from an island, nearest to a point, and
# free its inputs from the tie cell
proc take_spare {island cell function {point ""}} {
    set key $island/$cell
    if {![dict exists $::spares $key]} {
        error "eco: island $island holds no $cell"
    }
    set best ""
    set best_distance inf
    foreach inst [dict get $::spares $key] {
        if {[lsearch -exact $::used $inst] >= 0} {
            continue
        }
        set gap [expr {$point eq "" ? 0 : [distance [location $inst] $point]}]
        if {$gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "eco: no free $cell left in island $island for $function"
    }
    lappend ::used $best
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [string match spare_*_tie* [$net getName]]} {
            $net setDoNotTouch 0
            $iterm disconnect
            lappend ::touched $net
        }
    }
    lassign [location $best] x y
    lappend ::usage [list $function [$best getName] $island $cell \
        [format %.2f [expr {double($x) / $::dbu}]] [format %.2f [expr {double($y) / $::dbu}]]]
    return $best
}

# Take the free spare nearest to a point of any of the given cell types, in
# any island
proc take_nearest {cells function point} {
    set best_island ""
    set best_cell ""
    set best_distance inf
    dict for {key insts} $::spares {
        lassign [split $key /] island type
        if {[lsearch -exact $cells $type] < 0} {
            continue
        }
        foreach inst $insts {
            if {[lsearch -exact $::used $inst] < 0 && [distance [location $inst] $point] < $best_distance} {
                set best_island $island
                set best_cell $type
                set best_distance [distance [location $inst] $point]
            }
        }
    }
    if {$best_island eq ""} {
        error "eco: no free [join $cells { or }] left for $function"
    }
    take_spare $best_island $best_cell $function $point
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::touched [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
}

# Route again every net whose pins changed. The router cures antenna
# violations with metal bridges only, since its diodes would add cells.
proc route_nets {nets round} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $::eco_dir/eco_$round.congestion.rpt
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $::eco_dir/eco_$round.drc.rpt -verbose 1 -bridge_antennas
}
