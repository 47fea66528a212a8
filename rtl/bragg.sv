// Bragg check

module bragg (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        end_valid,
    output logic        end_ready,
    input  logic [8:0]  end_home,
    input  logic [7:0]  end_channel,
    input  logic [13:0] end_tick,
    input  logic        end_full,
    input  logic [2:0]  end_pointer,
    output logic        chg_read,
    output logic [8:0]  chg_home,
    output logic        chg_word,
    input  logic        chg_valid,
    input  logic [31:0] chg_data,
    output logic        rel_valid,
    output logic [8:0]  rel_home,
    output logic        alloc_valid,
    output logic [7:0]  alloc_channel,
    output logic [13:0] alloc_tick,
    output logic [8:0]  alloc_home,
    output logic [7:0]  alloc_scale,
    input  logic [63:0] cfg_template,
    input  logic [15:0] cfg_chi2,
    input  logic [7:0]  cfg_scale_min,
    input  logic [7:0]  cfg_scale_max,
    input  logic        cfg_terms_update,
    output logic        bragg_busy
);

    // Step flags. A fit reads its charges and sums them in read steps 0 to 11 (the cycles after
    // its start), then decides in steps 0 to 9. The template terms take steps 0 to 9.
    logic [11:0] read_step;
    logic [9:0]  decide_step;
    logic [9:0]  terms_step;
    logic        terms_pending;
    logic        terms_valid;
    logic        terms_start;
    logic        fit_start;
    logic        short_release;

    // Start a fit at most every 12 cycles, never while the terms are stale
    assign fit_start = end_valid & end_full & ~|read_step[10:0] & terms_valid & ~terms_pending & ~|terms_step;
    assign terms_start = terms_pending & ~|read_step & ~|decide_step & ~|terms_step;

    // Release short segments, except in the cycle a fit decides
    assign short_release = end_valid & ~end_full & ~decide_step[9];
    assign end_ready = fit_start | short_release;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_step <= 12'd0;
            decide_step <= 10'd0;
            terms_step <= 10'd0;
            terms_pending <= 1'b1;
            terms_valid <= 1'b0;
        end else begin
            read_step <= {read_step[10:0], fit_start};
            decide_step <= {decide_step[8:0], read_step[11]};
            terms_step <= {terms_step[8:0], terms_start};
            if (cfg_terms_update)
                terms_pending <= 1'b1;
            else if (terms_start)
                terms_pending <= 1'b0;
            if (terms_start)
                terms_valid <= 1'b0;
            else if (terms_step[9])
                terms_valid <= 1'b1;
        end
    end

    assign bragg_busy = |read_step | |decide_step;

    // Gate the datapath clock while nothing runs
    logic datapath_clk;
    logic datapath_enable;

    assign datapath_enable = fit_start | |read_step | |decide_step | terms_start | |terms_step;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    // Read both charge words, the one that holds Q0 first
    logic first_word;

    assign first_word = (end_pointer == 3'd0) | (end_pointer > 3'd4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chg_read <= 1'b0;
            chg_home <= 9'd0;
            chg_word <= 1'b0;
        end else begin
            chg_read <= fit_start | read_step[0];
            if (fit_start) begin
                chg_home <= end_home;
                chg_word <= first_word;
            end else if (read_step[0]) begin
                chg_word <= ~chg_word;
            end
        end
    end

    // Keep the segment through both stages
    logic [7:0]  read_channel;
    logic [13:0] read_tick;
    logic [2:0]  read_pointer;
    logic [7:0]  decide_channel;
    logic [13:0] decide_tick;
    logic [8:0]  decide_home;

    always_ff @(posedge datapath_clk) begin
        if (fit_start) begin
            read_channel <= end_channel;
            read_tick <= end_tick;
            read_pointer <= end_pointer;
        end
        if (read_step[11]) begin
            decide_channel <= read_channel;
            decide_tick <= read_tick;
            decide_home <= chg_home;
        end
    end

    // Capture the charge words as they arrive
    logic [63:0] charges;

    always_ff @(posedge datapath_clk) begin
        if (read_step[2] | read_step[3]) begin
            if (chg_word ^ read_step[2])
                charges[63:32] <= chg_data;
            else
                charges[31:0] <= chg_data;
        end
    end

    // Sum Q*T and Q*Q over eight steps, or T*T for the terms
    logic [63:0] template_copy;
    logic [2:0]  charge_slot;
    logic [2:0]  term_index;
    logic        fit_summing;
    logic        terms_summing;
    logic        first_sum;
    logic [7:0]  charge;
    logic [7:0]  template_value;
    logic [7:0]  template_even;
    logic [7:0]  template_odd;
    logic [7:0]  factor_a;
    logic [7:0]  factor_b;
    logic [7:0]  factor_c;
    logic [15:0] product_first;
    logic [15:0] product_second;
    logic [18:0] sum_a;
    logic [18:0] sum_c;

    assign fit_summing = |read_step[11:4];
    assign terms_summing = |terms_step[3:0];
    assign first_sum = read_step[4] | terms_step[0];
    assign charge = charges[{charge_slot, 3'd0} +: 8];
    assign template_value = template_copy[{term_index, 3'd0} +: 8];
    assign template_even = template_copy[{term_index[1:0], 4'd0} +: 8];
    assign template_odd = template_copy[{term_index[1:0], 4'd8} +: 8];

    assign factor_a = terms_summing ? template_even : charge;
    assign factor_b = terms_summing ? template_even : template_value;
    assign factor_c = terms_summing ? template_odd : charge;
    assign product_first = factor_a * factor_b;
    assign product_second = factor_c * factor_c;

    always_ff @(posedge datapath_clk) begin
        if (read_step[3]) begin
            charge_slot <= read_pointer - 3'd1;
            term_index <= 3'd0;
        end else if (terms_start) begin
            term_index <= 3'd0;
        end else if (fit_summing | terms_summing) begin
            charge_slot <= charge_slot - 3'd1;
            term_index <= term_index + 3'd1;
        end
        if (fit_summing | terms_summing) begin
            sum_a <= (first_sum ? 19'd0 : sum_a) + 19'(product_first);
            sum_c <= (first_sum ? 19'd0 : sum_c) + 19'(product_second);
        end
        if (terms_start)
            template_copy <= cfg_template;
    end

    // Wide multiplier for B*C, A*A and the cut terms
    logic [18:0] operand_a;
    logic [18:0] operand_b;
    logic [37:0] wide_product;
    logic [18:0] term_b;
    logic [18:0] term_b_next;

    assign term_b_next = sum_a + sum_c;

    always_ff @(posedge datapath_clk) begin
        if (decide_step[0]) begin
            operand_a <= term_b;
            operand_b <= sum_c;
        end else if (decide_step[1]) begin
            operand_a <= sum_a;
            operand_b <= sum_a;
        end else if (terms_step[4]) begin
            operand_a <= 19'(cfg_chi2);
            operand_b <= term_b_next;
        end else if (terms_step[5]) begin
            operand_a <= 19'(cfg_scale_min);
            operand_b <= term_b;
        end else if (terms_step[6]) begin
            operand_a <= 19'(cfg_scale_max);
            operand_b <= term_b;
        end
    end

    wide_multiplier u_multiplier (
        .clk       (datapath_clk),
        .operand_a (operand_a),
        .operand_b (operand_b),
        .product   (wide_product)
    );

    // Template terms
    logic [34:0] term_chi2;
    logic [26:0] term_scale_min;
    logic [26:0] term_scale_max;

    always_ff @(posedge datapath_clk) begin
        if (terms_step[4])
            term_b <= term_b_next;
        if (terms_step[7])
            term_chi2 <= wide_product[34:0];
        if (terms_step[8])
            term_scale_min <= wide_product[26:0];
        if (terms_step[9])
            term_scale_max <= wide_product[26:0];
    end

    // Compare B*C - A*A with chi2*B as B*C <= A*A + chi2*B
    logic [37:0] product_bc;
    logic        chi2_pass;
    logic        scale_pass;
    logic [22:0] scaled_a;

    assign scaled_a = {sum_a, 4'd0};

    always_ff @(posedge datapath_clk) begin
        if (decide_step[0])
            scale_pass <= (27'(scaled_a) >= term_scale_min) & (27'(scaled_a) <= term_scale_max) & (term_b != 19'd0);
        if (decide_step[3])
            product_bc <= wide_product;
        if (decide_step[4])
            chi2_pass <= 39'(product_bc) <= 39'(wide_product) + 39'(term_chi2);
    end

    // Divide 16A by B, one quotient bit per step
    logic [26:0] remainder;
    logic [25:0] divisor;
    logic [7:0]  quotient;
    logic        saturate;
    logic        divide_step;

    assign divide_step = |decide_step[8:1];

    always_ff @(posedge datapath_clk) begin
        if (decide_step[0]) begin
            remainder <= 27'(scaled_a);
            divisor <= {term_b, 7'd0};
            saturate <= 23'(sum_a) >= {term_b, 4'd0};
        end else if (divide_step) begin
            if (remainder >= 27'(divisor)) begin
                remainder <= remainder - 27'(divisor);
                quotient <= {quotient[6:0], 1'b1};
            end else begin
                quotient <= {quotient[6:0], 1'b0};
            end
            divisor <= divisor >> 1;
        end
    end

    // Hand the result over and release the home
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rel_valid <= 1'b0;
            alloc_valid <= 1'b0;
        end else begin
            rel_valid <= decide_step[9] | short_release;
            alloc_valid <= decide_step[9] & chi2_pass & scale_pass;
        end
    end

    always_ff @(posedge clk) begin
        if (decide_step[9]) begin
            rel_home <= decide_home;
            alloc_home <= decide_home;
            alloc_channel <= decide_channel;
            alloc_tick <= decide_tick;
            alloc_scale <= saturate ? 8'd255 : quotient;
        end else if (short_release) begin
            rel_home <= end_home;
        end
    end

    // The charge words arrive exactly two cycles after each read
    assert property (@(posedge clk) disable iff (!rst_n) (read_step[2] | read_step[3]) |-> chg_valid);

endmodule
