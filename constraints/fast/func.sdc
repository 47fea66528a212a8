# Godwit-TRG functional mode, 100 MHz speed grade
#
# The product's constraints with clk_core at 10.0 ns. The port budgets stay
# in nanoseconds, as the specification's speed grade gives them.

# Clocks
create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name clk_cfg -period 100.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold scan off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Keep the reset synchronizers in the reset path outside test
set_case_analysis 0 [get_ports test_mode]

# Bound the crossings under one clk_core period, with the product's 2.0 ns
# left for the synchronizer's first stage
set crossing_bound 8.0
source constraints/fast/common.sdc

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# Hit streams
set hit_inputs [get_ports {hit0_data[*] hit0_valid hit1_data[*] hit1_valid}]
set hit_outputs [get_ports {hit0_ready hit1_ready}]
set_input_delay {*}$core_clock -max 4.8 $hit_inputs
set_input_delay {*}$core_clock -min 0.0 $hit_inputs
set_output_delay {*}$core_clock -max 4.8 $hit_outputs
set_output_delay {*}$core_clock -min 0.0 $hit_outputs

# Candidate stream
set cand_outputs [get_ports {cand_data[*] cand_valid}]
set_input_delay {*}$core_clock -max 5.4 [get_ports cand_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports cand_ready]
set_output_delay {*}$core_clock -max 5.4 $cand_outputs
set_output_delay {*}$core_clock -min 0.0 $cand_outputs

# Register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_clock -max 50.0 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 50.0 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0.0 $cfg_outputs

# Resets, test and scan, chain 7 on clk_cfg
set core_controls [get_ports {rst_core_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set cfg_controls [get_ports {rst_cfg_n scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 6.0 $core_controls
set_input_delay {*}$core_clock -min 0.0 $core_controls
set_input_delay {*}$cfg_clock -max 6.0 $cfg_controls
set_input_delay {*}$cfg_clock -min 0.0 $cfg_controls
set_output_delay {*}$core_clock -max 6.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_output_delay {*}$cfg_clock -max 6.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports {scan_out[7]}]
# The scan outputs carry no function while scan_en is low, so their paths
# from the last flop of each chain are not timed in this mode.
set_false_path -to [get_ports {scan_out[*]}]
