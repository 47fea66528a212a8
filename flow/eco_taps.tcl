# Drivers of the nets that the ECO script taps or splits
#
# A tap adds a spare buffer's input and the wire to it to a net of the base,
# and a split puts a spare gate between a register's data pin and the net's
# driver; a metal-only ECO can resize neither driver. Each register that
# eco_tap_registers names by a pattern of its instance name, the driver of
# the data pin of each register that eco_split_registers names, and the
# driver of the enable of each clock gate that eco_tap_gates names, is
# therefore given a drive of at least eco_tap_drive before placement, within
# its own cell kind. The product's lists are empty.

# Give an instance the drive, where its kind has that size: name, instance
proc strengthen {name inst {keep 0}} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> kind drive]} {
        error "eco taps: $name is a $master, whose drive has no size"
    }
    if {$drive >= $::eco_tap_drive} {
        if {$keep} {
            $inst setDoNotTouch 1
        }
        return 0
    }
    set stronger [[ord::get_db] findMaster ${kind}_$::eco_tap_drive]
    if {$stronger eq "NULL"} {
        error "eco taps: no ${kind}_$::eco_tap_drive for $name"
    }
    $inst swapMaster $stronger
    # Keep a logic driver's drive, since timing-driven placement and repair
    # size such cells down again. A register is left free, because the tree
    # builder stops at a flop marked dont_touch.
    if {$keep} {
        $inst setDoNotTouch 1
    }
    return 1
}

# Instances whose names match a pattern, with the escaped brackets of the
# netlist read as brackets
proc matching_insts {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\[ [ \\] ]} [$inst getName]]
        if {[regexp -- $pattern $name]} {
            lappend found [list $name $inst]
        }
    }
    if {[llength $found] == 0} {
        error "eco taps: no instance matches $pattern"
    }
    return $found
}

proc strengthen_eco_taps {} {
    set resized 0
    foreach pattern $::eco_tap_registers {
        foreach entry [matching_insts $pattern] {
            lassign $entry name inst
            incr resized [strengthen $name $inst]
        }
    }
    set drivers 0
    foreach pattern $::eco_split_registers {
        foreach entry [matching_insts $pattern] {
            lassign $entry name inst
            set net [[$inst findITerm D] getNet]
            if {$net eq "NULL"} {
                error "eco taps: the data pin of $name is not connected"
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                error "eco taps: the data net of $name has no driver"
            }
            incr drivers [strengthen "the driver of $name" $driver 1]
        }
    }
    set enables 0
    foreach pattern $::eco_tap_gates {
        foreach entry [matching_insts $pattern] {
            lassign $entry name inst
            set net [[$inst findITerm GATE] getNet]
            if {$net eq "NULL"} {
                error "eco taps: the enable pin of $name is not connected"
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                error "eco taps: the enable net of $name has no driver"
            }
            incr enables [strengthen "the enable driver of $name" $driver 1]
        }
    }
    puts "eco taps: $resized registers, $drivers data-pin drivers and $enables gate-enable drivers given a drive of $::eco_tap_drive"
}

# Clock gates whose enable net the ECO script taps, by a pattern of the gate
# cell's instance name; the derivative's list is empty
if {![info exists eco_tap_gates]} {
    set eco_tap_gates {}
}

if {[llength $eco_tap_registers] + [llength $eco_split_registers] + [llength $eco_tap_gates] > 0} {
    strengthen_eco_taps
}
