// Pending end-point tick

// A copy of the registers that decide when the matcher takes a new end
// point: the fit steps and result registers of bragg.sv, the slot phase of
// ingress.sv and the pending allocation of matcher.sv. A fit may start in
// any cycle the step counter allows, and may pass or fail.
module pending_tick (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fit_request,
    input  logic        fit_pass,
    input  logic [13:0] decide_tick
);

    // Fit steps
    logic [11:0] read_step;
    logic [9:0]  decide_step;
    logic        fit_start;

    assign fit_start = fit_request & ~|read_step[10:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_step <= 12'd0;
            decide_step <= 10'd0;
        end else begin
            read_step <= {read_step[10:0], fit_start};
            decide_step <= {decide_step[8:0], read_step[11]};
        end
    end

    // Fit result
    logic        alloc_valid;
    logic [13:0] alloc_tick;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_valid <= 1'b0;
        end else begin
            alloc_valid <= decide_step[9] & fit_pass;
        end
    end

    always_ff @(posedge clk) begin
        if (decide_step[9]) begin
            alloc_tick <= decide_tick;
        end
    end

    // Slot phase
    logic slot_start;
    logic hit_replayed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_start <= 1'b1;
            hit_replayed <= 1'b1;
        end else begin
            slot_start <= ~slot_start;
            hit_replayed <= !slot_start;
        end
    end

    // Pending allocation, as written and loaded in every cycle
    logic        alloc_pending;
    logic        allocate_now;
    logic [13:0] pending_tick;
    logic [13:0] every_cycle_tick;

    assign allocate_now = alloc_pending && hit_replayed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_pending <= 1'b0;
        end else begin
            alloc_pending <= alloc_valid || (alloc_pending && !allocate_now);
        end
    end

    always_ff @(posedge clk) begin
        if (alloc_valid) begin
            pending_tick <= alloc_tick;
        end
        every_cycle_tick <= alloc_tick;
    end

    // Check that an entry is allocated with the same tick either way
    initial assume (!rst_n);

    always_comb begin
        if (rst_n && allocate_now) begin
            assert (every_cycle_tick == pending_tick);
        end
    end

    // Reach an allocation, so that the check is not vacuous
    always_comb begin
        cover (rst_n && allocate_now);
    end

endmodule
