// Lowest set bit

module matcher_lowest #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] request,
    output logic [WIDTH-1:0] grant
);

    localparam int LEVELS = $clog2(WIDTH);

    // below[k][i] is set when a request lies in the 2**k positions under i
    logic [WIDTH-1:0] below [LEVELS+1];

    assign below[0] = {request[WIDTH-2:0], 1'b0};

    for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
        assign below[level+1] = below[level] | (below[level] << (1 << level));
    end

    assign grant = request & ~below[LEVELS];

endmodule
