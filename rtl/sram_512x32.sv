// 512 x 32 dual-port SRAM

module sram_512x32 (
    input  logic        clk,
    input  logic        rw_enable,
    input  logic        rw_write,
    input  logic [3:0]  rw_mask,
    input  logic [8:0]  rw_address,
    input  logic [31:0] rw_wdata,
    output logic [31:0] rw_rdata,
    input  logic        rd_enable,
    input  logic [8:0]  rd_address,
    output logic [31:0] rd_rdata
);

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (!rw_enable),
        .web0   (!rw_write),
        .wmask0 (rw_mask),
        .addr0  (rw_address),
        .din0   (rw_wdata),
        .dout0  (rw_rdata),
        .clk1   (clk),
        .csb1   (!rd_enable),
        .addr1  (rd_address),
        .dout1  (rd_rdata)
    );

endmodule
