# Antenna repair with spare diodes

# Mend antenna violations on the given nets with the spare diode nearest the
# failing gate, and route those nets again. Returns the count of violations
# left in the design and the names of the nets that took a diode.
proc mend_antennas {names} {
    set block [ord::get_db_block]
    set violations [check_antennas -report_file $::eco_dir/eco.antenna.rpt]
    puts "eco: $violations antenna violations after routing"
    set mended {}
    if {$violations == 0} {
        return [list $violations $mended]
    }
    global_route -start_incremental
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [check_antennas -net $name] == 0} {
            continue
        }

        # Sink farthest from the driver
        set sink ""
        set far -1
        set driver_point ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_point [location [$iterm getInst]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && $driver_point ne ""} {
                set gap [distance [location [$iterm getInst]] $driver_point]
                if {$gap > $far} {
                    set far $gap
                    set sink $iterm
                }
            }
        }

        set diode [take_nearest diode_2 "antenna diode on $name" [location [$sink getInst]]]
        connect $diode DIODE $net
        lappend mended $net
    }
    route_nets $mended 2
    set violations [check_antennas -report_file $::eco_dir/eco.antenna.rpt]
    puts "eco: $violations antenna violations after the spare diodes"
    list $violations [lmap net $mended {$net getName}]
}
