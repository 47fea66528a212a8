# Read the flow constraints

read_sdc $sdc_func
# Repair slew to 0.675 ns, a tenth under the SDC's limit. The flow's
# extraction rules give 6% less capacitance than sign-off's at the slow
# corner, where routed nets came out up to 3% over 0.75 ns.
set_max_transition 0.675 [current_design]
# Leave scan_en free in the flow, so that it gets a buffer tree and the
# shift paths get hold repair. Sign-off holds it in each mode by case analysis.
# Where the settings hold it (scan_en_held), it stays at 0 as sign-off holds
# it in func, and is freed only around the repair of slew and of hold.
proc free_scan_en {} {
    unset_case_analysis [get_ports scan_en]
    # Time scan_en against clk_core alone. Its paths into clk_cfg flops are
    # held constant in every mode that sign-off times.
    set_false_path -from [get_ports scan_en] -to [get_clocks clk_cfg]
}
proc hold_scan_en {} {
    if {$::scan_en_held} {
        set_case_analysis 0 [get_ports scan_en]
    }
}
# Where the settings ask for it (test_mode_repaired), test_mode is freed
# around the repair of slew as well, since its case analysis hides its slew
# from the flow while sign-off checks it
proc free_test_mode {} {
    if {$::test_mode_repaired} {
        unset_case_analysis [get_ports test_mode]
    }
}
proc hold_test_mode {} {
    if {$::test_mode_repaired} {
        set_case_analysis 0 [get_ports test_mode]
    }
}
if {$scan_en_held} {
    puts "constraints: scan_en held at 0 in func, freed for the repair of slew and hold"
} else {
    free_scan_en
}

source $platform_dir/setRC.tcl
run_hook estimates
set_dont_use $dont_use
