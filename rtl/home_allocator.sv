// Home states and the next free home

module home_allocator (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       epoch_start,
    input  logic       take_valid,
    input  logic [8:0] take_home,
    input  logic       release_valid,
    input  logic [8:0] release_home,
    output logic       pick_valid,
    output logic [8:0] pick_home
);

    // States: free, busy, cooling since the last epoch, cooling since this epoch
    localparam logic [1:0] FREE = 2'b00;
    localparam logic [1:0] BUSY = 2'b01;
    localparam logic [1:0] COOL_LAST = 2'b10;
    localparam logic [1:0] COOL_THIS = 2'b11;

    logic [1:0] state [512];

    // Select homes by predecoded halves of their numbers
    logic [15:0] take_high;
    logic [31:0] take_low;
    logic [15:0] release_high;
    logic [31:0] release_low;
    logic [511:0] taken;
    logic [511:0] released;

    assign take_high = take_valid ? (16'd1 << take_home[8:5]) : 16'd0;
    assign take_low = 32'd1 << take_home[4:0];
    assign release_high = release_valid ? (16'd1 << release_home[8:5]) : 16'd0;
    assign release_low = 32'd1 << release_home[4:0];

    always_comb begin
        for (int home = 0; home < 512; home++) begin
            taken[home] = take_high[home / 32] & take_low[home % 32];
            released[home] = release_high[home / 32] & release_low[home % 32];
        end
    end

    // Clock the states by words of 16 homes. A word's gate opens for a take or
    // a release in it, for a new epoch and during reset.
    logic in_reset;

    assign in_reset = !rst_n;

    for (genvar word = 0; word < 32; word++) begin : g_word
        logic word_clk;
        logic word_taken;
        logic word_released;

        assign word_taken = take_high[word / 2] & (take_home[4] == 1'(word % 2));
        assign word_released = release_high[word / 2] & (release_home[4] == 1'(word % 2));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (word_taken || word_released || epoch_start || in_reset),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int home = word * 16; home < word * 16 + 16; home++)
                    state[home] <= FREE;
            end else begin
                for (int home = word * 16; home < word * 16 + 16; home++) begin
                    if (taken[home])
                        state[home] <= BUSY;
                    else if (released[home])
                        state[home] <= COOL_THIS;
                    else if (epoch_start && state[home] == COOL_THIS)
                        state[home] <= COOL_LAST;
                    else if (epoch_start && state[home] == COOL_LAST)
                        state[home] <= FREE;
                end
            end
        end
    end

    // Pick the lowest free home, leaving out the one taken at this edge
    logic [511:0] free_homes;
    logic         found;
    logic [8:0]   lowest;

    always_comb begin
        for (int home = 0; home < 512; home++)
            free_homes[home] = (state[home] == FREE) & ~taken[home];
    end

    priority_encoder #(.BITS(9)) u_pick (
        .request (free_homes),
        .found   (found),
        .index   (lowest)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            pick_home <= 9'd0;
        end else begin
            pick_valid <= found;
            pick_home <= lowest;
        end
    end

    // Only free homes are taken and only busy homes released
    assert property (@(posedge clk) disable iff (!rst_n) take_valid |-> state[take_home] == FREE);
    assert property (@(posedge clk) disable iff (!rst_n) release_valid |-> state[release_home] == BUSY);

endmodule
