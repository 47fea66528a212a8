// Reset synchronizer, speed grade
//
// The product's synchronizer, with the scan bypass built as one kit mux.
// Written as a choice, it was mapped as the reset pin and the second stage
// together (a stage is cleared while the pin is low), so that the pin reached
// every reset load and clock-gate enable of clk_core through gates that
// test_mode does not block, and its 6.0 ns port budget bound those paths. The
// mux's select holds the pin's path at the mux in func, where sign-off holds
// test_mode at 0.

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage0;
    logic stage1;

    // Assert at once, release on the second edge
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage0 <= 1'b0;
            stage1 <= 1'b0;
        end else begin
            stage0 <= 1'b1;
            stage1 <= stage0;
        end
    end

    // Let the reset pin reach the flops directly during scan
    sky130_fd_sc_hd__mux2_1 u_bypass (
        .A0 (stage1),
        .A1 (rst_in_n),
        .S  (test_mode),
        .X  (rst_out_n)
    );

endmodule
