# SRAM run-time views

source flow/settings.tcl
file mkdir $view_dir

# Drop the 0.04 ns slew limit on address and mask pins, which no cell meets
foreach master $sram_masters {
    set source [lindex [glob $sram_dir/lib/${master}_TT_1p8V_25C.lib] 0]
    set in [open $source]
    set out [open $view_dir/$master.lib w]
    set dropped 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
            incr dropped
            continue
        }
        puts $out $line
    }
    close $in
    close $out
    puts "macro_views: $master.lib without $dropped pin slew limits"
    if {$dropped == 0} {
        error "macro_views: no slew limit found in $source"
    }
}

# Give every input pin a gate area, so that antenna repair protects it
foreach master $sram_masters {
    set in [open $sram_dir/lef/$master.lef]
    set out [open $view_dir/$master.lef w]
    set added 0
    while {[gets $in line] >= 0} {
        puts $out $line
        if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            puts $out "      ANTENNAGATEAREA 0.06 ;"
            incr added
        }
    }
    close $in
    close $out
    puts "macro_views: $master.lef with gate area on $added input pins"
    if {$added == 0} {
        error "macro_views: no input pin found in $master.lef"
    }
}
