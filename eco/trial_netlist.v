// Trial netlist of the integral ceiling ECO, in the cells that the spare
// islands of the base revision hold.
//
// Written by hand from eco/rtl.patch before the spare cells were placed: the
// ceiling registers with their load enables and read-back buffers, the
// ceiling term, the read-data patch with the ID change, and one repeater
// stop of the long nets between the register port and the matcher, with the
// buffers that tap the base registers. The base
// flow's spare stage (flow/spares.tcl) sizes each island from this file, at
// twice its count of each cell type. Each module is one kind of island. The
// ECO script (eco/eco.tcl) builds the same functions from the spare cells.

// Island at the matcher's input register and the broadcast root
module trial_matcher (
    input  wire       clk_core,
    input  wire       core_rst_n,
    input  wire       load,           // THRESH write enable, from a repeater stop
    input  wire [5:0] wdata,          // held write data [29:24], from a repeater stop
    input  wire [7:0] hit_charge,
    input  wire       hit_remainder,
    input  wire       hit_valid,
    output wire       broadcast_valid,
    output wire [5:0] ceiling_back    // read-back branch to the register port
);
    wire [5:0] ceiling;
    wire [5:0] next;
    wire [5:0] greater;
    wire [5:0] equal;
    wire greater54, greater32, greater10, equal54, equal32, equal10;
    wire greater10r, greater5432, equal5432, above, broadcast;
    wire [7:0] charge;
    wire remainder;

    // Taps of the input register, so that its base paths see one buffer
    genvar tap_bit;
    generate
        for (tap_bit = 0; tap_bit < 8; tap_bit = tap_bit + 1) begin : g_tap
            sky130_fd_sc_hd__buf_4 u_tap (.A(hit_charge[tap_bit]), .X(charge[tap_bit]));
        end
    endgenerate
    sky130_fd_sc_hd__buf_4 u_tap_remainder (.A(hit_remainder), .X(remainder));

    // Ceiling registers on clk_core leaves, reset to 63, each loaded by a mux
    genvar bit;
    generate
        for (bit = 0; bit < 6; bit = bit + 1) begin : g_ceiling
            sky130_fd_sc_hd__mux2_1 u_load (.A0(ceiling[bit]), .A1(wdata[bit]), .S(load), .X(next[bit]));
            sky130_fd_sc_hd__sdfstp_1 u_flop (.CLK(clk_core), .D(next[bit]), .SCD(1'b0), .SCE(1'b0),
                .SET_B(core_rst_n), .Q(ceiling[bit]));
            sky130_fd_sc_hd__buf_4 u_back (.A(ceiling[bit]), .X(ceiling_back[bit]));
            sky130_fd_sc_hd__and2b_1 u_greater (.A_N(ceiling[bit]), .B(charge[bit]), .X(greater[bit]));
            sky130_fd_sc_hd__xnor2_1 u_equal (.A(charge[bit]), .B(ceiling[bit]), .Y(equal[bit]));
        end
    endgenerate

    // Two-level prefix of greater and equal terms, high bits first
    sky130_fd_sc_hd__a21o_1 u_greater54 (.A1(equal[5]), .A2(greater[4]), .B1(greater[5]), .X(greater54));
    sky130_fd_sc_hd__a21o_1 u_greater32 (.A1(equal[3]), .A2(greater[2]), .B1(greater[3]), .X(greater32));
    sky130_fd_sc_hd__a21o_1 u_greater10 (.A1(equal[1]), .A2(greater[0]), .B1(greater[1]), .X(greater10));
    sky130_fd_sc_hd__and2_1 u_equal54 (.A(equal[5]), .B(equal[4]), .X(equal54));
    sky130_fd_sc_hd__and2_1 u_equal32 (.A(equal[3]), .B(equal[2]), .X(equal32));
    sky130_fd_sc_hd__and2_1 u_equal10 (.A(equal[1]), .B(equal[0]), .X(equal10));
    sky130_fd_sc_hd__a21o_1 u_greater10r (.A1(equal10), .A2(remainder), .B1(greater10), .X(greater10r));
    sky130_fd_sc_hd__a21o_1 u_greater5432 (.A1(equal54), .A2(greater32), .B1(greater54), .X(greater5432));
    sky130_fd_sc_hd__and2_1 u_equal5432 (.A(equal54), .B(equal32), .X(equal5432));
    sky130_fd_sc_hd__a21o_1 u_above (.A1(equal5432), .A2(greater10r), .B1(greater5432), .X(above));

    // Hit valid passes for charge bits 7 and 6 clear and the integral not above
    sky130_fd_sc_hd__nor4b_2 u_broadcast (.A(charge[7]), .B(charge[6]), .C(above), .D_N(hit_valid),
        .Y(broadcast));
    sky130_fd_sc_hd__buf_16 u_root (.A(broadcast), .X(broadcast_valid));
endmodule

// Island beside the read-data registers of the register port
module trial_read (
    input  wire [5:0] address,        // held address
    input  wire [5:0] ceiling_back,   // from a repeater stop
    input  wire [1:0] old_id,         // read multiplexer, bits 1:0
    input  wire [5:0] old_thresh,     // read multiplexer, bits 29:24
    output wire [1:0] new_id,
    output wire [5:0] new_thresh
);
    wire thresh_low, thresh_decoded, thresh_select, id_low, id_select;
    wire [5:0] held;

    // Taps of the held address
    genvar tap_bit;
    generate
        for (tap_bit = 0; tap_bit < 6; tap_bit = tap_bit + 1) begin : g_tap
            sky130_fd_sc_hd__buf_4 u_tap (.A(address[tap_bit]), .X(held[tap_bit]));
        end
    endgenerate

    // Decode THRESH (0x03) and ID (0x00) from the held address
    sky130_fd_sc_hd__nor4b_1 u_thresh_low (.A(held[0]), .B(held[1]), .C(held[3]), .D_N(held[2]), .Y(thresh_low));
    sky130_fd_sc_hd__nor3b_1 u_thresh (.A(held[4]), .B(held[5]), .C_N(thresh_low), .Y(thresh_decoded));
    sky130_fd_sc_hd__buf_4 u_thresh_driver (.A(thresh_decoded), .X(thresh_select));
    sky130_fd_sc_hd__nor4_1 u_id_low (.A(held[0]), .B(held[1]), .C(held[2]), .D(held[3]), .Y(id_low));
    sky130_fd_sc_hd__nor3b_1 u_id (.A(held[4]), .B(held[5]), .C_N(id_low), .Y(id_select));

    // The ID's revision byte reads 0x02, and THRESH returns the ceiling
    sky130_fd_sc_hd__and2b_1 u_id0 (.A_N(id_select), .B(old_id[0]), .X(new_id[0]));
    sky130_fd_sc_hd__or2_1 u_id1 (.A(old_id[1]), .B(id_select), .X(new_id[1]));
    genvar bit;
    generate
        for (bit = 0; bit < 6; bit = bit + 1) begin : g_thresh
            sky130_fd_sc_hd__a21o_1 u_bit (.A1(thresh_select), .A2(ceiling_back[bit]), .B1(old_thresh[bit]),
                .X(new_thresh[bit]));
        end
    endgenerate
endmodule

// One repeater stop on the way between the register port and the matcher
module trial_stop (
    input  wire [5:0] wdata_in,
    input  wire       load_in,
    input  wire [5:0] back_in,
    output wire [5:0] wdata_out,
    output wire       load_out,
    output wire [5:0] back_out
);
    genvar bit;
    generate
        for (bit = 0; bit < 6; bit = bit + 1) begin : g_repeat
            sky130_fd_sc_hd__buf_4 u_wdata (.A(wdata_in[bit]), .X(wdata_out[bit]));
            sky130_fd_sc_hd__buf_4 u_back (.A(back_in[bit]), .X(back_out[bit]));
        end
    endgenerate
    sky130_fd_sc_hd__buf_8 u_load (.A(load_in), .X(load_out));
endmodule

// Island at the THRESH clock gate, whose enable becomes the load enable
module trial_enable (
    input  wire enable,
    output wire load
);
    sky130_fd_sc_hd__buf_8 u_tap (.A(enable), .X(load));
endmodule
