include = "signoff/godwit_trg_fast.limits.toml"
name = "godwit_trg_fast_eco"
design = "designs/godwit_trg_fast_eco.json"

# ECO revision
# The ECO script writes its layout into build/fast/eco/pnr, from a copy of the
# routed base layout in build/fast/eco/base. The reference netlist is the
# synthesis of the patched RTL. Everything below the files and the frozen
# table follows the base configuration.

[files]
synth = "build/fast/eco/synth/godwit_trg.v"
def = "build/fast/eco/pnr/godwit_trg.def"
gds = "build/fast/eco/pnr/godwit_trg.gds"

# The ECO is a metal-only change on the routed base: the spare cells of the
# base serve every function of the patch, so no cell is added, removed,
# resized or moved, fill and decap included.
[frozen]
start = "build/fast/eco/base/7_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ceiling ECO reconnects spare cells of the base layout and routes the changed nets again, on the metal and via masks only"

# At most 200 cells may be added or resized together, and 400 moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized"
max = 200

[[goal]]
figure = "cells_moved"
max = 400

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# The run-time LEF copies give every SRAM input a gate area, so that the
# antenna repair protects the nets into the macros.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/fast/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/fast/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0[*]", "*.u_macro/addr1[*]", "*.u_macro/wmask0[*]"]
reason = "the SRAM views ask 0.04 ns of slew on address and mask pins, which no cell meets; the SDC holds these pins to 0.75 ns"

# The directed cases of the project's own tests as a second bench of the
# same design, the ECO's patched testbench with its cases folder and table
# of tests changed (scripts/make_directed_tb.py, run when the ECO's copy of
# the sources is made): a stopping track behind a backlog
# of stale one-hit heads, muons kept open in way 1, a stopping track beside
# a block of hits that fills every port cycle of head RAM 0, and one in way 1
# beside that block that only the full pick ends in time
[[extra_bench]]
top = "godwit_trg_directed_tb"
files = ["tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v", "tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
         "build/fast/eco/src/tests/bench/godwit_trg_directed_tb.sv"]
plusargs = ["+test=backlog", "+test=way1_ages", "+test=dense_block", "+test=dense_way1"]

# The supplies are fed at both ends of every met5 strap, on the west and east
# edges, where the chip's own met5 straps continue across the block. The
# points follow the outline of the placed design, and the floorplan check
# holds them to the straps.
[power]
workload = "test=workload,trace_check"
# The window is the workload's streaming part, from the clock edge that takes
# the first hit to the edge that takes the last one. The tick markers that
# close each stream are not hits and come after it. Both times are written by
# scripts/power_window.py (make power-window-write).
from_ns = 31215
to_ns = 280735
sources.VDD = [
    ["met5", 1.0, 24.88], ["met5", 2903.44, 24.88],
    ["met5", 1.0, 80.88], ["met5", 2903.44, 80.88],
    ["met5", 1.0, 136.88], ["met5", 2903.44, 136.88],
    ["met5", 1.0, 192.88], ["met5", 2903.44, 192.88],
    ["met5", 1.0, 248.88], ["met5", 2903.44, 248.88],
    ["met5", 1.0, 304.88], ["met5", 2903.44, 304.88],
    ["met5", 1.0, 360.88], ["met5", 2903.44, 360.88],
    ["met5", 1.0, 416.88], ["met5", 2903.44, 416.88],
    ["met5", 1.0, 472.88], ["met5", 2903.44, 472.88],
    ["met5", 1.0, 528.88], ["met5", 2903.44, 528.88],
    ["met5", 1.0, 584.88], ["met5", 2903.44, 584.88],
    ["met5", 1.0, 640.88], ["met5", 2903.44, 640.88],
    ["met5", 1.0, 696.88], ["met5", 2903.44, 696.88],
    ["met5", 1.0, 752.88], ["met5", 2903.44, 752.88],
    ["met5", 1.0, 808.88], ["met5", 2903.44, 808.88],
    ["met5", 1.0, 864.88], ["met5", 2903.44, 864.88],
    ["met5", 1.0, 920.88], ["met5", 2903.44, 920.88],
    ["met5", 1.0, 976.88], ["met5", 2903.44, 976.88],
    ["met5", 1.0, 1032.88], ["met5", 2903.44, 1032.88],
    ["met5", 1.0, 1088.88], ["met5", 2903.44, 1088.88],
    ["met5", 1.0, 1144.88], ["met5", 2903.44, 1144.88],
    ["met5", 1.0, 1200.88], ["met5", 2903.44, 1200.88],
    ["met5", 1.0, 1256.88], ["met5", 2903.44, 1256.88],
    ["met5", 1.0, 1312.88], ["met5", 2903.44, 1312.88],
    ["met5", 1.0, 1368.88], ["met5", 2903.44, 1368.88],
    ["met5", 1.0, 1424.88], ["met5", 2903.44, 1424.88],
    ["met5", 1.0, 1480.88], ["met5", 2903.44, 1480.88],
    ["met5", 1.0, 1536.88], ["met5", 2903.44, 1536.88],
    ["met5", 1.0, 1592.88], ["met5", 2903.44, 1592.88],
    ["met5", 1.0, 1648.88], ["met5", 2903.44, 1648.88],
    ["met5", 1.0, 1704.88], ["met5", 2903.44, 1704.88],
    ["met5", 1.0, 1760.88], ["met5", 2903.44, 1760.88],
    ["met5", 1.0, 1816.88], ["met5", 2903.44, 1816.88],
    ["met5", 1.0, 1872.88], ["met5", 2903.44, 1872.88],
    ["met5", 1.0, 1928.88], ["met5", 2903.44, 1928.88],
]
sources.VSS = [
    ["met5", 1.0, 52.88], ["met5", 2903.44, 52.88],
    ["met5", 1.0, 108.88], ["met5", 2903.44, 108.88],
    ["met5", 1.0, 164.88], ["met5", 2903.44, 164.88],
    ["met5", 1.0, 220.88], ["met5", 2903.44, 220.88],
    ["met5", 1.0, 276.88], ["met5", 2903.44, 276.88],
    ["met5", 1.0, 332.88], ["met5", 2903.44, 332.88],
    ["met5", 1.0, 388.88], ["met5", 2903.44, 388.88],
    ["met5", 1.0, 444.88], ["met5", 2903.44, 444.88],
    ["met5", 1.0, 500.88], ["met5", 2903.44, 500.88],
    ["met5", 1.0, 556.88], ["met5", 2903.44, 556.88],
    ["met5", 1.0, 612.88], ["met5", 2903.44, 612.88],
    ["met5", 1.0, 668.88], ["met5", 2903.44, 668.88],
    ["met5", 1.0, 724.88], ["met5", 2903.44, 724.88],
    ["met5", 1.0, 780.88], ["met5", 2903.44, 780.88],
    ["met5", 1.0, 836.88], ["met5", 2903.44, 836.88],
    ["met5", 1.0, 892.88], ["met5", 2903.44, 892.88],
    ["met5", 1.0, 948.88], ["met5", 2903.44, 948.88],
    ["met5", 1.0, 1004.88], ["met5", 2903.44, 1004.88],
    ["met5", 1.0, 1060.88], ["met5", 2903.44, 1060.88],
    ["met5", 1.0, 1116.88], ["met5", 2903.44, 1116.88],
    ["met5", 1.0, 1172.88], ["met5", 2903.44, 1172.88],
    ["met5", 1.0, 1228.88], ["met5", 2903.44, 1228.88],
    ["met5", 1.0, 1284.88], ["met5", 2903.44, 1284.88],
    ["met5", 1.0, 1340.88], ["met5", 2903.44, 1340.88],
    ["met5", 1.0, 1396.88], ["met5", 2903.44, 1396.88],
    ["met5", 1.0, 1452.88], ["met5", 2903.44, 1452.88],
    ["met5", 1.0, 1508.88], ["met5", 2903.44, 1508.88],
    ["met5", 1.0, 1564.88], ["met5", 2903.44, 1564.88],
    ["met5", 1.0, 1620.88], ["met5", 2903.44, 1620.88],
    ["met5", 1.0, 1676.88], ["met5", 2903.44, 1676.88],
    ["met5", 1.0, 1732.88], ["met5", 2903.44, 1732.88],
    ["met5", 1.0, 1788.88], ["met5", 2903.44, 1788.88],
    ["met5", 1.0, 1844.88], ["met5", 2903.44, 1844.88],
    ["met5", 1.0, 1900.88], ["met5", 2903.44, 1900.88],
]

# Hit word bits that the trigger never reads
[[allow]]
what = "unread_input"
names = [
    "hit0_data[0]", "hit0_data[1]", "hit0_data[2]", "hit0_data[3]",
    "hit0_data[5]", "hit0_data[6]", "hit0_data[7]", "hit0_data[8]",
    "hit0_data[9]", "hit0_data[10]", "hit0_data[11]", "hit0_data[12]",
    "hit1_data[0]", "hit1_data[1]", "hit1_data[2]", "hit1_data[3]",
    "hit1_data[5]", "hit1_data[6]", "hit1_data[7]", "hit1_data[8]",
    "hit1_data[9]", "hit1_data[10]", "hit1_data[11]", "hit1_data[12]",
]
reason = "the peak (bits 12:5) and flags 3:0 of each hit word are carried by the interface but used by no unit; only the marker flag (bit 4) is read"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.req_level", "u_regs.done_level"]
reason = "request and done levels of the four-phase register port, each through a two-flop synchronizer in the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_cfg.stage1", "u_rst_core.stage1"]
reason = "each domain's released reset, sampled as a level by a two-flop synchronizer on the other side of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.held_address", "u_cfg.held_wdata", "u_cfg.held_write"]
reason = "held without change while the request is pending, and used in clk_core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_rdata"]
to = ["u_cfg.cfg_rdata"]
reason = "held without change while done is raised, and loaded in clk_cfg only behind the synchronized done flag"

# Reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so that the reset pins reach the flops directly during scan"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer of each domain"

# Scan, added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains; the RTL ties scan_out low and leaves scan_in unread"
