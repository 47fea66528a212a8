# Read the flow constraints

read_sdc $sdc_func
# Repair slew to 0.675 ns, a tenth under the SDC's limit. The flow's
# extraction rules give 6% less capacitance than sign-off's at the slow
# corner, where routed nets came out up to 3% over 0.75 ns.
set_max_transition 0.675 [current_design]
# Leave scan_en free in the flow, so that it gets a buffer tree and the
# shift paths get hold repair. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
# Time scan_en against clk_core alone. Its paths into clk_cfg flops are held
# constant in every mode that sign-off times.
set_false_path -from [get_ports scan_en] -to [get_clocks clk_cfg]

source $platform_dir/setRC.tcl
run_hook estimates
set_dont_use $dont_use
