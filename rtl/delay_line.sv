// Delay line of 1,024 slots

module delay_line (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        slot_start,
    input  logic        iss_hit,
    input  logic [7:0]  iss_channel,
    input  logic [13:0] iss_tick,
    input  logic [13:0] iss_integral,
    input  logic [9:0]  iss_ring,
    input  logic        tag_valid,
    input  logic [9:0]  tag_ring,
    input  logic        tag_has_home,
    input  logic [8:0]  tag_home,
    input  logic        join_valid,
    input  logic [9:0]  join_ring,
    input  logic        join_hit,
    output logic        rep_hit,
    output logic [7:0]  rep_channel,
    output logic [13:0] rep_tick,
    output logic [13:0] rep_integral,
    output logic        rep_has_home,
    output logic [8:0]  rep_home,
    output logic        rep_joined,
    output logic        ring_armed
);

    // Words wait here for their home tag and joined bit
    logic [7:0][36:0] pending_word;
    logic [7:0][9:0]  pending_tag;
    logic [7:0]  pending_joined;
    logic [7:0]  tag_seen;
    logic [7:0]  join_seen;
    logic [2:0]  entry;

    assign entry = iss_ring[2:0];

    // One clock gate a pending word, opened at its slot start
    logic in_reset;

    assign in_reset = !rst_n;

    for (genvar word = 0; word < 8; word++) begin : g_word
        logic word_clk;
        logic word_load;

        assign word_load = slot_start & (entry == 3'(word));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (word_load || in_reset),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            if (word_load)
                pending_word[word] <= {iss_integral, iss_tick, iss_channel, iss_hit};
        end
    end

    // One clock gate a pending tag, opened when its tag arrives
    for (genvar word = 0; word < 8; word++) begin : g_tag
        logic tag_clk;
        logic tag_load;

        assign tag_load = tag_valid & (tag_ring[2:0] == 3'(word));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (tag_load || in_reset),
            .test_enable (scan_en),
            .gated_clk   (tag_clk)
        );

        always_ff @(posedge tag_clk) begin
            if (tag_load)
                pending_tag[word] <= {tag_has_home, tag_home};
        end
    end

    always_ff @(posedge clk) begin
        if (join_valid)
            pending_joined[join_ring[2:0]] <= join_hit;
    end

    // Track which results have arrived
    logic [7:0] capture_mask;
    logic [7:0] tag_mask;
    logic [7:0] join_mask;

    assign capture_mask = slot_start ? (8'd1 << entry) : 8'd0;
    assign tag_mask = tag_valid ? (8'd1 << tag_ring[2:0]) : 8'd0;
    assign join_mask = join_valid ? (8'd1 << join_ring[2:0]) : 8'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_seen <= 8'd0;
            join_seen <= 8'd0;
        end else begin
            tag_seen <= (tag_seen & ~capture_mask) | tag_mask;
            join_seen <= (join_seen & ~capture_mask) | join_mask;
        end
    end

    // Count filled and issued slots after reset
    logic [3:0]  filled;
    logic [10:0] issued;
    logic        write_slot;

    assign write_slot = slot_start & filled[3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filled <= 4'd0;
            issued <= 11'd0;
        end else begin
            if (slot_start & ~filled[3])
                filled <= filled + 4'd1;
            if (slot_start & ~issued[10])
                issued <= issued + 11'd1;
        end
    end

    // Arm in the last cycle of slot 1,023, so that slot 1,024 replays the word of slot 0
    assign ring_armed = issued[10];

    // Write the word issued eight slots ago
    logic [9:0]  write_ring;
    logic [63:0] write_word;

    assign write_ring = iss_ring - 10'd8;
    assign write_word = {16'd0, pending_joined[entry], pending_tag[entry], pending_word[entry]};

    // Read the word replayed in the next slot
    logic [9:0]  read_ring;
    logic        read_upper;
    logic [31:0] rdata [4];
    // Bits 63 to 48 of a word are always zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign read_ring = iss_ring + 10'd1;

    always_ff @(posedge clk) begin
        if (slot_start)
            read_upper <= read_ring[9];
    end

    // Port 0 only writes, so its read data stays open
    /* verilator lint_off PINCONNECTEMPTY */
    sram_512x32 u_line0 (
        .clk        (clk),
        .rw_enable  (write_slot & ~write_ring[9]),
        .rw_write   (1'b1),
        .rw_mask    (4'hf),
        .rw_address (write_ring[8:0]),
        .rw_wdata   (write_word[31:0]),
        .rw_rdata   (),
        .rd_enable  (slot_start & ~read_ring[9]),
        .rd_address (read_ring[8:0]),
        .rd_rdata   (rdata[0])
    );

    sram_512x32 u_line1 (
        .clk        (clk),
        .rw_enable  (write_slot & ~write_ring[9]),
        .rw_write   (1'b1),
        .rw_mask    (4'hf),
        .rw_address (write_ring[8:0]),
        .rw_wdata   (write_word[63:32]),
        .rw_rdata   (),
        .rd_enable  (slot_start & ~read_ring[9]),
        .rd_address (read_ring[8:0]),
        .rd_rdata   (rdata[1])
    );

    sram_512x32 u_line2 (
        .clk        (clk),
        .rw_enable  (write_slot & write_ring[9]),
        .rw_write   (1'b1),
        .rw_mask    (4'hf),
        .rw_address (write_ring[8:0]),
        .rw_wdata   (write_word[31:0]),
        .rw_rdata   (),
        .rd_enable  (slot_start & read_ring[9]),
        .rd_address (read_ring[8:0]),
        .rd_rdata   (rdata[2])
    );

    sram_512x32 u_line3 (
        .clk        (clk),
        .rw_enable  (write_slot & write_ring[9]),
        .rw_write   (1'b1),
        .rw_mask    (4'hf),
        .rw_address (write_ring[8:0]),
        .rw_wdata   (write_word[63:32]),
        .rw_rdata   (),
        .rd_enable  (slot_start & read_ring[9]),
        .rd_address (read_ring[8:0]),
        .rd_rdata   (rdata[3])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign read_word = read_upper ? {rdata[3], rdata[2]} : {rdata[1], rdata[0]};

    // Register the replayed word at the slot boundary
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rep_hit <= 1'b0;
        else if (!slot_start)
            rep_hit <= read_word[0] & ring_armed;
    end

    // Replayed word, loaded in the second cycle of each slot
    logic clk_replay;

    clock_gate u_gate_replay (
        .clk         (clk),
        .enable      (!slot_start || in_reset),
        .test_enable (scan_en),
        .gated_clk   (clk_replay)
    );

    always_ff @(posedge clk_replay) begin
        if (!slot_start) begin
            rep_channel <= read_word[8:1];
            rep_tick <= read_word[22:9];
            rep_integral <= read_word[36:23];
            rep_home <= read_word[45:37];
            rep_has_home <= read_word[46];
            rep_joined <= read_word[47];
        end
    end

    // Results must be in before the word is written
    assert property (@(posedge clk) disable iff (!rst_n) write_slot |-> tag_seen[entry] && join_seen[entry]);
    assert property (@(posedge clk) disable iff (!rst_n) tag_valid |-> (10'(iss_ring - tag_ring) <= 10'd6));
    assert property (@(posedge clk) disable iff (!rst_n) join_valid |-> (10'(iss_ring - join_ring) <= 10'd6));

endmodule
