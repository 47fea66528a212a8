# Godwit-TRG 100 MHz speed grade settings
#
# The product's outline, pins, pin order, macro positions and power grid stand
# as the product's settings give them. What differs is set here, each with
# its reason.

# Build folder
set build_dir build/fast
set pnr_dir build/fast/pnr
set view_dir build/fast/views
set handoff_dir build/fast/handoff

# Design
# The speed grade reads its own copies of the matcher and its entry, and its
# own constraints with clk_core at 10.0 ns.
set rtl_list rtl/fast/files.f
set sdc_func constraints/fast/func.sdc
set sdc_shift constraints/fast/shift.sdc

# Synthesis
# Synthesis sees no wire. At 12.0 ns the product's arithmetic came out as
# ripple carries that lost 1 to 2 ns to placement and routing, so synthesis
# builds against this much more setup uncertainty than the constraints give,
# and maps the sums and compares for speed.
set synth_setup_margin 2.0

# Timing
# Hold scan_en at 0 in func, as sign-off does, so that setup repair does not
# size the scan-enable tree for the clock gates' test enables, which sign-off
# times only in shift.
set scan_en_held 1
# The speed grade's reset bypass is a kit mux whose select is test_mode. On
# the base of the scrubber that ends two heads in a held slot the core
# reset's mux stood far from the pin, and a buf_4 of the first repair drove
# its select with 1.016 ns of slew at sign-off, against 0.75 ns, where the
# flow's case analysis had hidden the net.
set test_mode_repaired 1

# Slack kept through the root of the matcher's broadcast tree for the
# metal-only ECO, at the speed grade's period
set core_period 10.0

# Clock tree
# The matcher entries' gates take the broadcast root's enables, and built as
# plain sinks they are clocked about 1.4 ns before the hit valid register
# that launches the root path. Built as tree leaves (cts_leaf_gates) the root
# path gained 0.7 ns before repair, but the tree then left each of those
# gates driving its 46 to 49 registers alone, 1.7 ns of slew at sign-off, so
# they stay plain sinks, as in the product.

# Repair
# Sign-off read the reset synchronizer's paths to the clock-gate enables
# 0.13 ns worse than the flow's final report, so setup repair keeps 0.15 ns
# in hand.
set setup_margin 0.15

# Spare cells
# At 280 um the repaired RTL's layout held 846 spares, 1.22% of its 69,178
# logic cells; 250 um gives about 1.5%.
set spare_grid_pitch 250.0
# The register port's 100 um window came to 58.6% at 300 um, and the
# read-data registers' to 64.3% on the repaired RTL's layout, against the
# limit of 60%, so partial blockages hold both to 45% up to legalization.
set spare_window_blockages {port 100.0 45.0 read 100.0 45.0}

# ECO taps
# In the speed grade's placement the register port's held address and data
# sit 150 to 250 um from the nearest spare buffers, and in the first trial
# ECO the taps on the address drove 0.86 to 0.92 ns of slew from their
# sdfxtp_1 flops, against 0.75 ns. The registers that the ECO script taps
# therefore get a drive of 4 before placement.
set eco_tap_registers {
    {^u_cfg\.held_address\[}
    {^u_cfg\.held_wdata\[2[4-9]\]}
    {^u_matcher\.hit_charge\[}
    {^u_matcher\.hit_remainder\$}
}
# The ECO script splits the data pins of eight read-data registers with a
# spare gate of the read island. In the same trial the read multiplexer of
# bit 27 drove 0.81 ns of slew into the gate 95 um away, so the drivers of
# those data pins get the same drive.
set eco_split_registers {
    {^u_regs\.held_rdata\[(0|1|2[4-9])\]}
}
# On the base of the scrubber that ends two heads in a held slot, the read
# island stood 250 to 290 um from the registers of bits 0 and 1 and 330 um
# from the drive-4 driver of bit 1, and those wires reached 0.78 to 0.81 ns
# of slew at sign-off, against 0.75 ns. Beyond 200 um the ECO drives them
# from spare buffers.
set eco_split_reach 200

# The ECO script takes the ceiling registers' load enable from the THRESH
# clock gate's enable net. On the base of the repaired RTL its o21ai_1
# driver drove that tap with 1.28 ns of slew, at the end of the core reset's
# buffer tree, and the trial ECO missed setup at the ceiling registers by
# 0.042 ns, so that driver gets the same drive.
set eco_tap_gates {
    {^u_regs\.u_gate_thresh\.u_cell$}
}
# Timing-driven placement sized that driver down again, and on the next base
# the core reset's release reached the net at 10.9 ns, so that the trial ECO
# missed setup at the ceiling registers by 1.07 ns. The tree and global-route
# stages therefore keep 3.4 ns of slack through the net, as through the
# broadcast root.
set eco_enable_margin 3.4

# ECO hop reaches
# 600 um for a buf_4 and 1000 um for a buf_8, the product's until it took
# the derivative's shorter hops: on the accepted base the trial ECO's hops
# reached up to 599 and 997 um and passed sign-off's slew limit.
set eco_hop_reach {buf_4 600 buf_8 1000}
