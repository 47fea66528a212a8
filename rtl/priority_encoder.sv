// Lowest-index priority encoder

module priority_encoder #(
    parameter int BITS = 9
) (
    input  logic [2**BITS-1:0] request,
    output logic               found,
    output logic [BITS-1:0]    index
);

    // Combine pairs of nodes, level by level
    for (genvar level = 1; level <= BITS; level++) begin : g_level
        localparam int NODES = 2 ** (BITS - level);
        logic [NODES-1:0]            any;
        logic [NODES-1:0][level-1:0] lowest;

        for (genvar node = 0; node < NODES; node++) begin : g_node
            if (level == 1) begin : g_leaf
                assign any[node] = request[2*node] | request[2*node+1];
                assign lowest[node] = ~request[2*node];
            end else begin : g_join
                assign any[node] = g_level[level-1].any[2*node] | g_level[level-1].any[2*node+1];
                assign lowest[node] = g_level[level-1].any[2*node] ? {1'b0, g_level[level-1].lowest[2*node]} : {1'b1, g_level[level-1].lowest[2*node+1]};
            end
        end
    end

    assign found = g_level[BITS].any[0];
    assign index = g_level[BITS].lowest[0];

endmodule
