# Godwit-TRG flow settings

# Design
set top godwit_trg
set rtl_list rtl/files.f
set sdc_func constraints/func.sdc
set sdc_shift constraints/shift.sdc
set build_dir build
set pnr_dir build/pnr
set thread_count 8

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set view_dir build/views
set corners {ss_100C_1v60 ff_n40C_1v95}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set decap_cells {sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12}

# Cells kept out of synthesis and repair. Only the plain flops dfrtp, dfstp
# and dfxtp are left, because the scan swap has a scan twin for each of them.
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfrtn_*
    sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__edfxtp_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dl?b* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx*
    sky130_fd_sc_hd__dlclkp_*
}

# Floorplan
# Utilization counts standard cells and macros of the netlist over the core.
set core_utilization 0.45
set core_aspect 1.5
# Frozen core, the block's footprint since release 1.2. It was sized for
# core_utilization at the RTL freeze of the first release and is no longer
# derived from the synthesized area.
set core_width 2884.20
set core_height 1923.04
set core_margin 10.0
set macro_channel 80.0
set macro_edge 40.0
set north_pin_layer met2
set west_pin_layer met3

# Macro placement, by instance name
# Row A lies on the south core edge and row B above it, charge RAMs at the west.
set macro_row_a {*u_charge0.u_macro *u_line0.u_macro *u_line1.u_macro}
set macro_row_b {*u_charge1.u_macro *u_line2.u_macro *u_line3.u_macro}
set head_macros {*u_head0.u_macro *u_head1.u_macro}
# Height of the head RAMs above the floor of the logic band, in channels
set head_rise 1
# Channels between the two head RAMs
set head_gap 2
set macro_halo 5.0

# Pin order, west to east on the north edge and north to south on the west
# edge. A range [a:b] runs from bit a to bit b.
set north_hit_ports {hit0_data[0:47] hit0_valid hit0_ready hit1_data[0:47] hit1_valid hit1_ready}
set north_cand_ports {cand_data[0:63] cand_valid cand_ready}
set west_ports {
    cfg_req cfg_we cfg_addr[0:5] cfg_wdata[0:31] cfg_ack cfg_rdata[0:31]
    clk_cfg rst_cfg_n clk_core rst_core_n test_mode scan_en scan_in[0:7] scan_out[0:7]
}

# Pin groups over the ingress and the output FIFO, as fractions of the core width
set hit_pins_centre 0.30
set cand_pins_centre 0.80
set north_pin_pitch 3.68
set west_pin_pitch 6.80
set west_pins_top 40.0

# Power grid
set rail_width 0.48
set strap_met4_width 1.6
set strap_met4_pitch 56.0
set strap_met5_width 3.2
set strap_met5_pitch 56.0

# Placement
# The tree, repair and hold buffers add about two points to the density of
# the placement, and the register port and the matcher's input register must
# stay below 60%.
set place_density 0.55
# Partial placement blockages over congested ground, {x0 y0 x1 y1 percent ...}
# in um of the die, held up to legalization like the spare windows
set place_density_caps {}

# Clock tree
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
# With 166 gates the tree builder balanced gated against free branches with
# chains of single-fanout buffers: at 0.25 ns it built 1,374 buffers in 11 to
# 14 levels, 176 of them in such chains. At 0.40 ns it built 1,006 in 9 to
# 11 levels, with 23, and the port registers stay within 90 ps of the mean.
set cts_max_skew 0.40
set cts_max_sink_slew 0.20
# Clock gates that the tree builds as leaves, beside their registers, by
# instance name
set cts_leaf_gates {}
set hold_margin 0.10
set setup_margin 0.0
# scan_en is left free through the flow (0), or held at 0 in func as sign-off
# holds it, and freed only for the repair of slew and hold (1)
set scan_en_held 0
# test_mode stays at 0 in func through the flow (0), or is freed for the
# repair of slew (1)
set test_mode_repaired 0

# Slack kept through the root of the matcher's broadcast tree for the
# metal-only ECO: 3.4 ns at sign-off, with 0.2 ns for routing and extraction
set core_period 12.0
set broadcast_root u_matcher.hit_valid
set root_margin 3.6
# Clock gates whose enables keep a margin of setup slack at the tree and
# global-route stages, {pattern margin ...} (flow/root_margin.tcl)
set gate_margins {}

# Routing
set signal_layers met1-met4
set clock_layers met3-met4
set layer_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set antenna_margin 30
# Extraction rules of the repair on routed wires
set route_repair_rules $platform_dir/rcx_patterns.rules

# Scan
# Chains 0 to 6 hold the clk_core flops and chain 7 the clk_cfg flops. No
# chain may end on a flop of a synchronizer, found by its instance name, or
# on a spare flop, whose reset is tied inactive.
set scan_core_chains 7
set scan_cfg_chain 7
set scan_no_end {*u_sync* *u_rst* *sync* spare_*}

# Hand-off views
# Each corner is extracted with the kit's rules of its own RC corner.
set handoff_dir build/handoff
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

# Spare cells
# Each island holds twice the trial netlist's count of each cell type of its
# kind (eco/trial_netlist.v), and the extra cells listed here for fixes that
# nobody has planned. Counts are per island; names drop the kit's prefix.
set spare_trial eco/trial_netlist.v
set spare_extra {
    matcher {inv_2 2 buf_8 2 nand2_1 2 nor2_1 2 or2_1 2 a21oi_1 2 o21ai_1 2 nor3b_1 2 nor4_1 2
             sdfrtp_1 2 dlygate4sd3_1 4 diode_2 6}
    read    {inv_2 2 buf_4 2 buf_8 2 nand2_1 2 nor2_1 2 and2_1 2 xnor2_1 2 a21oi_1 2 o21ai_1 2 nor4b_1 2
             mux2_1 2 sdfrtp_1 2 dlygate4sd3_1 2 diode_2 4}
    stop    {dlygate4sd3_1 2 diode_2 4}
    enable  {buf_4 2 nand2_1 1 nor2_1 1 dlygate4sd3_1 1 diode_2 2}
    cfg     {inv_2 1 buf_4 1 nand2_1 1 nor2_1 1 a21o_1 1 mux2_1 1 sdfrtp_1 2 sdfstp_1 2 dlygate4sd3_1 1 diode_2 2}
    grid    {inv_2 1 buf_4 2 buf_8 1 nand2_1 1 nor2_1 1 xnor2_1 1 a21oi_1 1 o21ai_1 1 mux2_1 1
             dlygate4sd3_1 1 diode_2 2}
}
# Side of the square region that holds the matcher's input register
set spare_input_region 60.0
# Grid islands alternate one spare flop of each reset kind. At 265 um the
# layout with the full map held 792 spares, 1.14% of its 69,301 logic cells;
# 230 um gives about 1.5%.
set spare_grid_flops {sdfrtp_1 sdfstp_1}
set spare_grid_pitch 230.0
# Repeater stops every 0.4 mm between the register port and the matcher
set spare_stop_pitch 400.0
# A tie cell serves at most this many inputs
set spare_tie_fanout 12
# Islands fill every second row, with a free site between cells
set spare_row_length 40.0
# Grid points whose island would touch a macro or the channel blockage are
# left out. With a shift, such a point moves east or west by up to this many
# um to free ground first; 0 leaves it out at once.
set spare_grid_shift 0.0
# Partial placement blockages, each a square of the given side in um at an
# anchor (matcher, port or read) with a maximum density in percent:
# {anchor side percent ...}. The register port's 100 um window is held to
# 35% up to legalization. With the full map it still ends above 60%: 63.1%
# at 45%, 60.7% at 35%, 61.0% at 30%, and 62.4% at 35% over 140 um with
# scan_en held, since the timing repair adds about 200 buffers there after
# legalization, on the register file's outputs, scan_en, the core reset and
# the Bragg check.
set spare_window_blockages {port 100.0 35.0}

# ECO
# Registers whose outputs the ECO script taps, by patterns of their instance
# names, and the drive that each is given before placement (flow/eco_taps.tcl)
set eco_tap_registers {}
# Registers whose data pin the ECO script splits with a spare gate, whose
# data-pin drivers get the same drive
set eco_split_registers {}
# The ECO script takes the ceiling registers' load enable from the THRESH
# clock gate's enable net. On the base with the full map its sign-off read
# 0.860 ns of slew at that gate's GATE pin and at the spare buffer of the
# read island that the ECO hangs on the net (spare_r_048_buf_4), against
# 0.75 ns, so the net's driver gets a drive of 4 and a dont_touch mark, and
# the tree and global-route stages keep 3.4 ns of slack through it, as in
# the speed grade.
set eco_tap_gates {
    {^u_regs\.u_gate_thresh\.u_cell$}
}
set eco_enable_margin 3.4
set eco_tap_drive 4
# Reach of a spare buffer's hop, in um of Manhattan distance from the buffer
# to the next. In run 09 the write data and read-back crossed the 0.72 mm
# from repeater stop s2 to s3 on a buf_4 each: 750 to 826 um of routed wire
# gave 0.67 to 0.79 ns of slew at ss, against the limit of 0.75 ns, and the
# load enable's buf_8 gave 0.42 ns over 716 um. 600 um kept a buf_4 near
# 0.6 ns and 1000 um a buf_8 near the same, until the trial ECO on the base
# with the full map and the strengthened THRESH enable read up to 0.87 ns
# of slew at the ends of 597 um buf_4 hops in the flow; 450 and 800 um, as
# in the derivative, left no pin over the limit.
set eco_hop_reach {buf_4 450 buf_8 800}

# Family of levels
# The product's settings stand above. A derivative's settings file, named by
# the make variable FAMILY, is read after them and sets what differs,
# its build folder first.
if {[info exists ::env(FLOW_FAMILY)] && $::env(FLOW_FAMILY) ne "product"} {
    set family_settings flow/settings_$::env(FLOW_FAMILY).tcl
    if {![file exists $family_settings]} {
        error "settings: no settings file $family_settings for the family $::env(FLOW_FAMILY)"
    }
    source $family_settings
}
