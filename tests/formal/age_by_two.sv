// Ageing by two steps

// A copy of the registers that decide when the chainer loads and reads
// age_by_two: the slot phase of ingress.sv, the loop valid flags of
// chainer.sv, and age_by_two as written and with its hold path inverted.
// The new value and the core reset are free.
module age_by_two (
    input  logic clk,
    input  logic rst_n,
    input  logic next_value
);

    logic slot_start;
    logic a_valid;
    logic l_valid;
    logic written;
    logic inverted;

    // Slot phase and loop valid flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slot_start <= 1'b1;
        else
            slot_start <= ~slot_start;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            a_valid <= 1'b0;
        else if (slot_start)
            a_valid <= 1'b1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            l_valid <= 1'b0;
        else if (slot_start)
            l_valid <= a_valid;
    end

    // Register as written and as mutated
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            written <= 1'b0;
        else if (!slot_start & l_valid)
            written <= next_value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            inverted <= 1'b0;
        else if (!slot_start & l_valid)
            inverted <= next_value;
        else
            inverted <= ~inverted;
    end

    // Start in reset
    logic first = 1'b1;

    always_ff @(posedge clk)
        first <= 1'b0;

    always_comb begin
        if (first)
            assume (!rst_n);
    end

    // Compare where age_apply reads the register, under slot_start
    always_comb begin
`ifdef EVERY_CYCLE
        assert (written == inverted);
`else
        if (slot_start)
            assert (written == inverted);
`endif
    end

endmodule
