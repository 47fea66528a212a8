// Two-stage 19x19 multiplier

module wide_multiplier (
    input  logic        clk,
    input  logic [18:0] operand_a,
    input  logic [18:0] operand_b,
    output logic [37:0] product
);

    // Form three partial products
    logic [25:0] low_product;
    logic [24:0] middle_product;
    logic [24:0] high_product;

    always_ff @(posedge clk) begin
        low_product <= operand_a * operand_b[6:0];
        middle_product <= operand_a * operand_b[12:7];
        high_product <= operand_a * operand_b[18:13];
    end

    // Add them
    always_ff @(posedge clk) begin
        product <= 38'(low_product) + {6'd0, middle_product, 7'd0} + {high_product, 13'd0};
    end

endmodule
