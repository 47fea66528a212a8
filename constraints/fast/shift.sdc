# Godwit-TRG scan shift mode, 100 MHz speed grade: the product's

# Clocks
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_cfg -period 50.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Select the scan input of every flop
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers so the reset pins reach the flops directly
set_case_analysis 1 [get_ports test_mode]

# Bound the crossings at 40 ns, under one shift period. No data crosses while
# every flop takes its scan input, and the bound leaves room for the 20 ns port
# budget of the resets, which reach synchronizers in the other domain.
set crossing_bound 40.0
source constraints/fast/common.sdc

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# Ports of the clk_core domain, chains 0 to 6 among them
set core_inputs [get_ports {hit0_data[*] hit0_valid hit1_data[*] hit1_valid cand_ready rst_core_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {hit0_ready hit1_ready cand_data[*] cand_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 20.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 20.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Ports of the clk_cfg domain, chain 7 among them
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] rst_cfg_n scan_in[7]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]
set_input_delay {*}$cfg_clock -max 20.0 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 20.0 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0.0 $cfg_outputs
