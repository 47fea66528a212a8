# Walk of a routed clock tree from its DEF: where the buffers stand against
# the clock gates, chains of single-fanout buffers, the buffers' fanout, and
# how far each gate stands from the flops behind it. It reads the layout
# alone, with no timing. Run with openroad -exit -no_init, WALK_DEF set to
# the DEF and WALK_CLOCK to the clock port.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $view_dir/$master.lef
}
read_def $::env(WALK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm $::env(WALK_CLOCK)]
if {$port eq "NULL"} {
    error "walk: no port $::env(WALK_CLOCK)"
}

proc is_tree_cell {master} {
    expr {[string match *clkbuf* $master] || [string match *clkinv* $master] || [string match *dlclkp* $master]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Walk from the port, marking whether a cell lies behind a gate
set queue [list [list [$port getNet] 0]]
set above 0
set behind 0
set gates 0
set chains 0
set sinks_behind 0
set sinks_free 0
set fanout [dict create]
while {[llength $queue]} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![is_tree_cell $master]} {
            if {$gated} {incr sinks_behind} else {incr sinks_free}
            continue
        }
        set gate [string match *dlclkp* $master]
        if {$gate} {incr gates} elseif {$gated} {incr behind} else {incr above}
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set loads 0
            set buffers 0
            foreach load [[$output getNet] getITerms] {
                if {![$load isOutputSignal]} {
                    incr loads
                    if {[string match *clkbuf* [[[$load getInst] getMaster] getName]]} {
                        incr buffers
                    }
                }
            }
            if {!$gate} {
                dict incr fanout [expr {$loads >= 20 ? "20 or more" : ($loads >= 10 ? "10 to 19" : ($loads >= 4 ? "4 to 9" : $loads))}]
                if {$loads == 1 && $buffers == 1} {
                    incr chains
                }
            }
            lappend queue [list [$output getNet] [expr {$gated || $gate}]]
        }
    }
}
if {$sinks_free + $sinks_behind == 0} {
    error "walk: the tree of $::env(WALK_CLOCK) reaches no sink"
}
puts "walk: $::env(WALK_CLOCK), buffers above the gates $above, behind them $behind, gates $gates"
puts "walk: chain buffers, which drive one buffer alone: $chains"
puts "walk: sinks behind a gate $sinks_behind, on free branches $sinks_free"
foreach key {1 2 3 {4 to 9} {10 to 19} {20 or more}} {
    puts "walk: buffers with fanout $key: [expr {[dict exists $fanout $key] ? [dict get $fanout $key] : 0}]"
}

# Distance from each gate to the centroid of the flops behind it
set distances {}
set spreads {}
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} {
        continue
    }
    set queue [list [[$inst findITerm GCLK] getNet]]
    set points {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_tree_cell [[$load getMaster] getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend points [centre $load]
            }
        }
    }
    if {![llength $points]} {
        error "walk: gate [$inst getName] drives no sink"
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lassign [centre $inst] gx gy
    lappend distances [expr {(abs($gx - $cx) + abs($gy - $cy)) / $dbu}]
    set far 0.0
    foreach point $points {
        set far [expr {max($far, (abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)) / $dbu)}]
    }
    lappend spreads $far
}
if {[llength $distances]} {
    set distances [lsort -real $distances]
    set spreads [lsort -real $spreads]
    set count [llength $distances]
    puts [format "walk: %d gates, gate to the centroid of its flops: median %.1f um, 90%% %.1f um, max %.1f um" \
        $count [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {int($count * 0.9)}]] [lindex $distances end]]
    puts [format "walk: farthest flop from its group's centroid: median %.1f um, max %.1f um" \
        [lindex $spreads [expr {$count / 2}]] [lindex $spreads end]]
}
