// Two-entry skid buffer

module skid_buffer #(
    parameter int WIDTH = 44
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             enable,
    input  logic [WIDTH-1:0] in_data,
    input  logic             in_valid,
    output logic             in_ready,
    output logic [WIDTH-1:0] head_data,
    output logic             head_valid,
    input  logic             pop
);

    logic [1:0]       count;
    logic [1:0]       count_next;
    logic [WIDTH-1:0] second_data;
    logic             push;
    logic             load_head;
    logic             load_second;

    assign push = in_valid & in_ready;
    assign head_valid = count != 2'd0;

    // Count entries
    always_comb begin
        count_next = count;
        if (push & ~pop)
            count_next = count + 2'd1;
        else if (pop & ~push)
            count_next = count - 2'd1;
    end

    // Keep the oldest word in the head register
    assign load_head = (push & (count == 2'd0)) | (pop & (count == 2'd2)) | (pop & push & (count == 2'd1));
    assign load_second = push & (((count == 2'd1) & ~pop) | ((count == 2'd2) & pop));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
            in_ready <= 1'b0;
        end else begin
            count <= count_next;
            in_ready <= enable & (count_next != 2'd2);
        end
    end

    always_ff @(posedge clk) begin
        if (load_head)
            head_data <= (count == 2'd2) ? second_data : in_data;
        if (load_second)
            second_data <= in_data;
    end

    // Accept only with room, pop only a held word
    assert property (@(posedge clk) disable iff (!rst_n) push |-> count != 2'd2);
    assert property (@(posedge clk) disable iff (!rst_n) pop |-> count != 2'd0);

endmodule
