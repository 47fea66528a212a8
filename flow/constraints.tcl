# Read the flow constraints

read_sdc $sdc_func
# Leave scan_en free in the flow, so that it gets a buffer tree and the
# shift paths get hold repair. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
# Time scan_en against clk_core alone. Its paths into clk_cfg flops are held
# constant in every mode that sign-off times.
set_false_path -from [get_ports scan_en] -to [get_clocks clk_cfg]

source $platform_dir/setRC.tcl
run_hook estimates
set_dont_use $dont_use
