# Godwit-TRG trigger processor, 100 MHz speed grade: limits from the specification
kind = "block"
kit = "sky130hd"

# planned size was about 37,000 cells, about 43,500 after trial synthesis;
# the ceiling stays at twice the first plan
cells = 74000

[limits]
ir_drop_pct = 3

# every SRAM macro is counted at 9.6 mW for power and IR drop, the
# specification's 8 mW at the product's 83.3 MHz scaled to 100 MHz
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 9.6
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 9.6

# signals on met1 to met4, met5 carries power only
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.36]

# scan shift at 20 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

# hit streams from the abutting hit finders
[[timing.port]]
name = ["hit0_*", "hit1_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# candidate stream to the link formatter across the chip
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 25

# register port on clk_cfg
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 50.0]
output_ns = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# clocks, resets, test and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# sustained throughput: one hit every two cycles into the chainer
[[goal]]
figure = "bench_hits_per_cycle"
min = 0.5

# one comparison per cycle in the matcher, live and replayed hits together
[[goal]]
figure = "bench_matcher_lookups_per_cycle"
min = 1.0

# the product's frozen outline: 3:2 core at 45% utilization of the frozen
# RTL's synthesized cells and macros (2884.2 x 1923.0 um core, 2904.4 x 1944.8 um die)
[[goal]]
figure = "die_area_um2"
max = 5650000

# power of the standard cells on the sustained workload at 10.0 ns,
# without the SRAMs' allowance and view: the same energy per hit as the
# product's 32 mW at 12.0 ns
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 38.4
