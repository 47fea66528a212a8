# Godwit-TRG synthesis

source flow/settings.tcl
set out_dir [lindex $argv 0]
set rtl_list [lindex $argv 1]
file mkdir $out_dir
set_thread_count $thread_count

# Read the slow corner and the SRAM views
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$slow_corner.lib
foreach master $sram_masters {
    read_liberty $view_dir/$master.lib
}
read_lef $tech_lef $cell_lef
foreach master $sram_masters {
    read_lef $view_dir/$master.lef
}
set_dont_use $dont_use

# Read the RTL in list order
set sources {}
set list_file [open $rtl_list]
while {[gets $list_file line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list_file
puts "synth: [llength $sources] sources from $rtl_list"
read_rtl -top $top {*}$sources

# Keep registers by name and polarity for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high "$tie_cell HI" -low "$tie_cell LO" -per_port

# Build for the functional mode
read_sdc -read_dir /opt/signoff $sdc_func
# A family may build against more setup uncertainty on clk_core than its
# constraints give, as room for the wires that synthesis does not see
if {[info exists synth_setup_margin]} {
    set_clock_uncertainty -setup [expr {0.36 + $synth_setup_margin}] [get_clocks clk_core]
    puts "synth: clk_core built with [expr {0.36 + $synth_setup_margin}] ns of setup uncertainty"
}
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
