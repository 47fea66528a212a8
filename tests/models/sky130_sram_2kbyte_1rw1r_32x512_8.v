// Simulation model of the 512 x 32 dual-port SRAM macro

`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
    vccd1,
    vssd1,
`endif
    clk0,
    csb0,
    web0,
    wmask0,
    addr0,
    din0,
    dout0,
    clk1,
    csb1,
    addr1,
    dout1
);

    localparam integer ADDRESS_BITS = 9;
    localparam integer WORDS = 1 << ADDRESS_BITS;

`ifdef USE_POWER_PINS
    inout vccd1;
    inout vssd1;
`endif
    input clk0;
    input csb0;
    input web0;
    input [3:0] wmask0;
    input [ADDRESS_BITS-1:0] addr0;
    input [31:0] din0;
    output reg [31:0] dout0;
    input clk1;
    input csb1;
    input [ADDRESS_BITS-1:0] addr1;
    output reg [31:0] dout1;

    reg [31:0] memory [0:WORDS-1];

    reg select0;
    reg write0;
    reg [3:0] mask0;
    reg [ADDRESS_BITS-1:0] address0;
    reg [31:0] data0;
    reg select1;
    reg [ADDRESS_BITS-1:0] address1;

    integer lane;

    // Register the inputs on the rising edge
    always @(posedge clk0) begin
        select0 <= !csb0;
        write0 <= !web0;
        mask0 <= wmask0;
        address0 <= addr0;
        data0 <= din0;
    end

    always @(posedge clk1) begin
        select1 <= !csb1;
        address1 <= addr1;
    end

    // Write the masked bytes, or read, on the falling edge
    always @(negedge clk0) begin
        if (select0 && write0) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (mask0[lane]) begin
                    memory[address0][lane*8 +: 8] <= data0[lane*8 +: 8];
                end
            end
        end
        if (select0 && !write0) begin
            dout0 <= memory[address0];
        end
    end

    always @(negedge clk1) begin
        if (select1) begin
            dout1 <= memory[address1];
        end
    end

    // Check that both ports share one clock in phase. The block runs every
    // macro on clk_core, and this model orders a write of port 0 and a read
    // of port 1 in the same cycle only for a common clock. A clock pin that
    // is inverted or from another source stops the run.
    always @(clk0 or clk1) begin
        #1;
        if (clk0 !== clk1) begin
            $fatal(1, "%m: clk0 is %b and clk1 is %b 1 ns after a clock edge", clk0, clk1);
        end
    end

endmodule
