// End queue of eight segments

module end_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [34:0] push_data,
    output logic        spare,
    output logic        head_valid,
    output logic [34:0] head_data,
    input  logic        pop
);

    logic [7:0][34:0] entries;
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  count;
    logic        taken;
    logic        room;

    assign taken = pop & head_valid;
    assign head_valid = count != 4'd0;
    assign room = ~count[3];
    // Room for the heads that the scrubber has in flight when it takes one more
    assign spare = count <= 4'd5;
    assign head_data = entries[read_pointer];

    // One clock gate an entry, opened by a push into it
    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
        logic entry_clk;
        logic entry_push;

        assign entry_push = push & (write_pointer == 3'(entry));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_push || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (entry_push)
                entries[entry] <= push_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 3'd1;
            if (taken)
                read_pointer <= read_pointer + 3'd1;
            if (push & ~taken)
                count <= count + 4'd1;
            else if (taken & ~push)
                count <= count - 4'd1;
        end
    end

    // The scrubber holds a stale head rather than overfill the queue
    assert property (@(posedge clk) disable iff (!rst_n) push |-> room);

endmodule
