// Hit stream ingress

module ingress (
    input  logic        clk,
    input  logic        rst_n,
    // Flags 3 to 0 carry nothing
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [47:0] hit0_data,
    input  logic        hit0_valid,
    output logic        hit0_ready,
    input  logic [47:0] hit1_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hit1_valid,
    output logic        hit1_ready,
    input  logic [1:0]  cfg_enable,
    input  logic        hold_request,
    output logic        slot_start,
    output logic        iss_hit,
    output logic [7:0]  iss_channel,
    output logic [13:0] iss_tick,
    output logic [13:0] iss_integral,
    output logic [7:0]  iss_peak,
    output logic [9:0]  iss_ring
);

    // Buffered word: channel, tick, integral, peak, marker
    logic [43:0] head0;
    logic [43:0] head1;
    logic        head0_valid;
    logic        head1_valid;
    logic        pop0;
    logic        pop1;

    skid_buffer #(.WIDTH(44)) u_skid0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (cfg_enable[0]),
        .in_data    ({hit0_data[47:5], hit0_data[4]}),
        .in_valid   (hit0_valid),
        .in_ready   (hit0_ready),
        .head_data  (head0),
        .head_valid (head0_valid),
        .pop        (pop0)
    );

    skid_buffer #(.WIDTH(44)) u_skid1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (cfg_enable[1]),
        .in_data    ({hit1_data[47:5], hit1_data[4]}),
        .in_valid   (hit1_valid),
        .in_ready   (hit1_ready),
        .head_data  (head1),
        .head_valid (head1_valid),
        .pop        (pop1)
    );

    // Field views of the heads
    logic [13:0] tick0;
    logic [13:0] tick1;
    // Only the sign of the difference is needed
    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0] tick_difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        stream1_lower;

    assign tick0 = head0[36:23];
    assign tick1 = head1[36:23];

    // Compare ticks as a signed difference modulo 2^14
    assign tick_difference = tick1 - tick0;
    assign stream1_lower = tick_difference[13];

    // Remember a hold asked for in the first cycle of the slot
    logic hold_pending;
    logic hold;

    assign hold = hold_pending | hold_request;

    // Choose the head for the next slot
    logic take0;
    logic take1;

    always_comb begin
        take0 = 1'b0;
        take1 = 1'b0;
        if (!hold) begin
            if (cfg_enable[0] & cfg_enable[1]) begin
                if (head0_valid & head1_valid) begin
                    take1 = stream1_lower;
                    take0 = ~stream1_lower;
                end
            end else if (cfg_enable[0]) begin
                take0 = head0_valid;
            end else if (cfg_enable[1]) begin
                take1 = head1_valid;
            end
        end
    end

    // Pop in the last cycle of a slot
    logic        slot_end;
    logic [43:0] taken;

    assign slot_end = ~slot_start;
    assign pop0 = slot_end & take0;
    assign pop1 = slot_end & take1;
    assign taken = take1 ? head1 : head0;

    // Issue one word per slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_start <= 1'b1;
            hold_pending <= 1'b0;
            iss_hit <= 1'b0;
            iss_channel <= 8'd0;
            iss_tick <= 14'd0;
            iss_integral <= 14'd0;
            iss_peak <= 8'd0;
            iss_ring <= 10'd0;
        end else begin
            slot_start <= ~slot_start;
            hold_pending <= slot_start & hold_request;
            if (slot_end) begin
                iss_ring <= iss_ring + 10'd1;
                iss_hit <= (take0 | take1) & ~taken[0];
                if (take0 | take1) begin
                    iss_tick <= taken[36:23];
                end
                if ((take0 | take1) & ~taken[0]) begin
                    iss_channel <= {take1, taken[43:37]};
                    iss_integral <= taken[22:9];
                    iss_peak <= taken[8:1];
                end
            end
        end
    end

endmodule
