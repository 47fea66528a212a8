include = "signoff/godwit_trg.limits.toml"
design = "design.json"

# Layout
# The flow writes every stage into build/pnr. Sign-off reads the routed DEF
# and the GDS merged with the SRAM layouts.

[files]
synth = "build/synth/godwit_trg.v"
def = "build/pnr/7_final.def"
gds = "build/pnr/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The run-time LEF copies give every SRAM input a gate area, so that the
# antenna repair protects the nets into the macros.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0[*]", "*.u_macro/addr1[*]", "*.u_macro/wmask0[*]"]
reason = "the SRAM views ask 0.04 ns of slew on address and mask pins, which no cell meets; the SDC holds these pins to 0.75 ns"

# The supplies are fed at both ends of every met5 strap, on the west and east
# edges, where the chip's own met5 straps continue across the block. The
# points follow the outline of the placed design, and the floorplan check
# holds them to the straps.
[power]
sources.VDD = [
    ["met5", 1.0, 24.88], ["met5", 2935.64, 24.88], ["met5", 1.0, 80.88], ["met5", 2935.64, 80.88],
    ["met5", 1.0, 136.88], ["met5", 2935.64, 136.88], ["met5", 1.0, 192.88], ["met5", 2935.64, 192.88],
    ["met5", 1.0, 248.88], ["met5", 2935.64, 248.88], ["met5", 1.0, 304.88], ["met5", 2935.64, 304.88],
    ["met5", 1.0, 360.88], ["met5", 2935.64, 360.88], ["met5", 1.0, 416.88], ["met5", 2935.64, 416.88],
    ["met5", 1.0, 472.88], ["met5", 2935.64, 472.88], ["met5", 1.0, 528.88], ["met5", 2935.64, 528.88],
    ["met5", 1.0, 584.88], ["met5", 2935.64, 584.88], ["met5", 1.0, 640.88], ["met5", 2935.64, 640.88],
    ["met5", 1.0, 696.88], ["met5", 2935.64, 696.88], ["met5", 1.0, 752.88], ["met5", 2935.64, 752.88],
    ["met5", 1.0, 808.88], ["met5", 2935.64, 808.88], ["met5", 1.0, 864.88], ["met5", 2935.64, 864.88],
    ["met5", 1.0, 920.88], ["met5", 2935.64, 920.88], ["met5", 1.0, 976.88], ["met5", 2935.64, 976.88],
    ["met5", 1.0, 1032.88], ["met5", 2935.64, 1032.88], ["met5", 1.0, 1088.88], ["met5", 2935.64, 1088.88],
    ["met5", 1.0, 1144.88], ["met5", 2935.64, 1144.88], ["met5", 1.0, 1200.88], ["met5", 2935.64, 1200.88],
    ["met5", 1.0, 1256.88], ["met5", 2935.64, 1256.88], ["met5", 1.0, 1312.88], ["met5", 2935.64, 1312.88],
    ["met5", 1.0, 1368.88], ["met5", 2935.64, 1368.88], ["met5", 1.0, 1424.88], ["met5", 2935.64, 1424.88],
    ["met5", 1.0, 1480.88], ["met5", 2935.64, 1480.88], ["met5", 1.0, 1536.88], ["met5", 2935.64, 1536.88],
    ["met5", 1.0, 1592.88], ["met5", 2935.64, 1592.88], ["met5", 1.0, 1648.88], ["met5", 2935.64, 1648.88],
    ["met5", 1.0, 1704.88], ["met5", 2935.64, 1704.88], ["met5", 1.0, 1760.88], ["met5", 2935.64, 1760.88],
    ["met5", 1.0, 1816.88], ["met5", 2935.64, 1816.88], ["met5", 1.0, 1872.88], ["met5", 2935.64, 1872.88],
    ["met5", 1.0, 1928.88], ["met5", 2935.64, 1928.88],
]
sources.VSS = [
    ["met5", 1.0, 52.88], ["met5", 2935.64, 52.88], ["met5", 1.0, 108.88], ["met5", 2935.64, 108.88],
    ["met5", 1.0, 164.88], ["met5", 2935.64, 164.88], ["met5", 1.0, 220.88], ["met5", 2935.64, 220.88],
    ["met5", 1.0, 276.88], ["met5", 2935.64, 276.88], ["met5", 1.0, 332.88], ["met5", 2935.64, 332.88],
    ["met5", 1.0, 388.88], ["met5", 2935.64, 388.88], ["met5", 1.0, 444.88], ["met5", 2935.64, 444.88],
    ["met5", 1.0, 500.88], ["met5", 2935.64, 500.88], ["met5", 1.0, 556.88], ["met5", 2935.64, 556.88],
    ["met5", 1.0, 612.88], ["met5", 2935.64, 612.88], ["met5", 1.0, 668.88], ["met5", 2935.64, 668.88],
    ["met5", 1.0, 724.88], ["met5", 2935.64, 724.88], ["met5", 1.0, 780.88], ["met5", 2935.64, 780.88],
    ["met5", 1.0, 836.88], ["met5", 2935.64, 836.88], ["met5", 1.0, 892.88], ["met5", 2935.64, 892.88],
    ["met5", 1.0, 948.88], ["met5", 2935.64, 948.88], ["met5", 1.0, 1004.88], ["met5", 2935.64, 1004.88],
    ["met5", 1.0, 1060.88], ["met5", 2935.64, 1060.88], ["met5", 1.0, 1116.88], ["met5", 2935.64, 1116.88],
    ["met5", 1.0, 1172.88], ["met5", 2935.64, 1172.88], ["met5", 1.0, 1228.88], ["met5", 2935.64, 1228.88],
    ["met5", 1.0, 1284.88], ["met5", 2935.64, 1284.88], ["met5", 1.0, 1340.88], ["met5", 2935.64, 1340.88],
    ["met5", 1.0, 1396.88], ["met5", 2935.64, 1396.88], ["met5", 1.0, 1452.88], ["met5", 2935.64, 1452.88],
    ["met5", 1.0, 1508.88], ["met5", 2935.64, 1508.88], ["met5", 1.0, 1564.88], ["met5", 2935.64, 1564.88],
    ["met5", 1.0, 1620.88], ["met5", 2935.64, 1620.88], ["met5", 1.0, 1676.88], ["met5", 2935.64, 1676.88],
    ["met5", 1.0, 1732.88], ["met5", 2935.64, 1732.88], ["met5", 1.0, 1788.88], ["met5", 2935.64, 1788.88],
    ["met5", 1.0, 1844.88], ["met5", 2935.64, 1844.88], ["met5", 1.0, 1900.88], ["met5", 2935.64, 1900.88],
]

# Verification
# The design and bench entries follow.
