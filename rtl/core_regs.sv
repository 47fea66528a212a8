// Register file

module core_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Register port crossing
    input  logic        cfg_reset_n,
    input  logic        req_level,
    input  logic        held_write,
    input  logic [5:0]  held_address,
    input  logic [31:0] held_wdata,
    output logic        done_level,
    output logic [31:0] held_rdata,

    // Configuration
    output logic [1:0]  cfg_enable,
    output logic        cfg_flush,
    output logic [7:0]  cfg_gap,
    output logic [7:0]  cfg_low,
    output logic [7:0]  cfg_high,
    output logic [12:0] cfg_tick_window,
    output logic [3:0]  cfg_chan_window,
    output logic [5:0]  cfg_min_hits,
    output logic [63:0] cfg_template,
    output logic [15:0] cfg_chi2,
    output logic [7:0]  cfg_scale_min,
    output logic [7:0]  cfg_scale_max,
    output logic        cfg_terms_update,

    // Status
    input  logic        segments_open,
    input  logic        chainer_busy,
    input  logic        bragg_busy,
    input  logic        entries_pending,
    input  logic        drop_pulse,
    input  logic        lookup_pulse,
    input  logic        sent_pulse,
    input  logic        output_busy,
    input  logic        ring_armed
);

    localparam logic [5:0] ADDRESS_ID      = 6'h00;
    localparam logic [5:0] ADDRESS_CTRL    = 6'h01;
    localparam logic [5:0] ADDRESS_CHAIN   = 6'h02;
    localparam logic [5:0] ADDRESS_MATCH   = 6'h03;
    localparam logic [5:0] ADDRESS_THRESH  = 6'h04;
    localparam logic [5:0] ADDRESS_TMPL0   = 6'h05;
    localparam logic [5:0] ADDRESS_TMPL1   = 6'h06;
    localparam logic [5:0] ADDRESS_CUT     = 6'h07;
    localparam logic [5:0] ADDRESS_STATUS  = 6'h08;
    localparam logic [5:0] ADDRESS_COUNT   = 6'h09;
    localparam logic [5:0] ADDRESS_LOOKUPS = 6'h0a;

    localparam logic [31:0] IDENTITY = 32'h4754_5201;

    // Synchronize the request and the state of the other reset
    logic request;
    logic cfg_running;

    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_level),
        .q     (request)
    );

    sync_2ff u_cfg_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_reset_n),
        .q     (cfg_running)
    );

    // Serve a request in its first cycle, and hold done until the request falls.
    // The access also loads the held read data through a clock gate, and that
    // register has no reset. Its enable is therefore formed from flops that the
    // core reset clears to a value that blocks it: waiting is done_level's
    // complement, but is cleared by the reset. A reset that reaches these flops
    // in any order can only close the gate.
    logic access;
    logic write_access;
    logic waiting;

    assign access = request && waiting && cfg_running;
    assign write_access = access && held_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_level <= 1'b0;
            waiting <= 1'b0;
        end else begin
            done_level <= request && cfg_running;
            waiting <= !(request && cfg_running);
        end
    end

    // Gate the clock of each configuration register by its write
    logic write_ctrl;
    logic write_chain;
    logic write_match;
    logic write_thresh;
    logic write_tmpl0;
    logic write_tmpl1;
    logic write_cut;
    logic clk_ctrl;
    logic clk_chain;
    logic clk_match;
    logic clk_thresh;
    logic clk_tmpl0;
    logic clk_tmpl1;
    logic clk_cut;
    logic clk_rdata;

    assign write_ctrl = write_access && (held_address == ADDRESS_CTRL);
    assign write_chain = write_access && (held_address == ADDRESS_CHAIN);
    assign write_match = write_access && (held_address == ADDRESS_MATCH);
    assign write_thresh = write_access && (held_address == ADDRESS_THRESH);
    assign write_tmpl0 = write_access && (held_address == ADDRESS_TMPL0);
    assign write_tmpl1 = write_access && (held_address == ADDRESS_TMPL1);
    assign write_cut = write_access && (held_address == ADDRESS_CUT);

    // Keep the gates open during reset. A simulator that starts with the
    // reset already low sees no reset edge, and the gated registers would
    // otherwise never load their reset values there.
    logic in_reset;

    assign in_reset = !rst_n;

    clock_gate u_gate_ctrl (
        .clk         (clk),
        .enable      (write_ctrl || in_reset),
        .test_enable (scan_en),
        .gated_clk   (clk_ctrl)
    );

    clock_gate u_gate_chain (
        .clk         (clk),
        .enable      (write_chain || in_reset),
        .test_enable (scan_en),
        .gated_clk   (clk_chain)
    );

    clock_gate u_gate_match (
        .clk         (clk),
        .enable      (write_match || in_reset),
        .test_enable (scan_en),
        .gated_clk   (clk_match)
    );

    clock_gate u_gate_thresh (
        .clk         (clk),
        .enable      (write_thresh || in_reset),
        .test_enable (scan_en),
        .gated_clk   (clk_thresh)
    );

    clock_gate u_gate_tmpl0 (
        .clk         (clk),
        .enable      (write_tmpl0 || in_reset),
        .test_enable (scan_en),
        .gated_clk   (clk_tmpl0)
    );

    clock_gate u_gate_tmpl1 (
        .clk         (clk),
        .enable      (write_tmpl1 || in_reset),
        .test_enable (scan_en),
        .gated_clk   (clk_tmpl1)
    );

    clock_gate u_gate_cut (
        .clk         (clk),
        .enable      (write_cut || in_reset),
        .test_enable (scan_en),
        .gated_clk   (clk_cut)
    );

    clock_gate u_gate_rdata (
        .clk         (clk),
        .enable      (access),
        .test_enable (scan_en),
        .gated_clk   (clk_rdata)
    );

    // Configuration registers
    always_ff @(posedge clk_ctrl or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable <= 2'b11;
            cfg_flush <= 1'b0;
        end else begin
            cfg_enable <= held_wdata[1:0];
            cfg_flush <= held_wdata[2];
        end
    end

    always_ff @(posedge clk_chain or negedge rst_n) begin
        if (!rst_n) begin
            cfg_gap <= 8'd8;
            cfg_low <= 8'd4;
            cfg_high <= 8'd40;
        end else begin
            cfg_gap <= held_wdata[7:0];
            cfg_low <= held_wdata[15:8];
            cfg_high <= held_wdata[23:16];
        end
    end

    always_ff @(posedge clk_match or negedge rst_n) begin
        if (!rst_n) begin
            cfg_tick_window <= 13'd24;
            cfg_chan_window <= 4'd4;
        end else begin
            cfg_tick_window <= held_wdata[12:0];
            cfg_chan_window <= held_wdata[19:16];
        end
    end

    // THRESH[29:24] is reserved in this revision and is not stored
    always_ff @(posedge clk_thresh or negedge rst_n) begin
        if (!rst_n) begin
            cfg_min_hits <= 6'd3;
        end else begin
            cfg_min_hits <= held_wdata[5:0];
        end
    end

    logic [31:0] template_low;
    logic [31:0] template_high;

    always_ff @(posedge clk_tmpl0 or negedge rst_n) begin
        if (!rst_n) begin
            template_low <= 32'h1014_1c28;
        end else begin
            template_low <= held_wdata;
        end
    end

    always_ff @(posedge clk_tmpl1 or negedge rst_n) begin
        if (!rst_n) begin
            template_high <= 32'h0a0b_0c0e;
        end else begin
            template_high <= held_wdata;
        end
    end

    assign cfg_template = {template_high, template_low};

    always_ff @(posedge clk_cut or negedge rst_n) begin
        if (!rst_n) begin
            cfg_chi2 <= 16'd200;
            cfg_scale_min <= 8'd8;
            cfg_scale_max <= 8'd64;
        end else begin
            cfg_chi2 <= held_wdata[15:0];
            cfg_scale_min <= held_wdata[23:16];
            cfg_scale_max <= held_wdata[31:24];
        end
    end

    // Announce new template terms once the write is visible
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_terms_update <= 1'b0;
        end else begin
            cfg_terms_update <= write_tmpl0 || write_tmpl1 || write_cut;
        end
    end

    // Counters
    logic [15:0] sent_count;
    logic [15:0] dropped_count;
    logic [31:0] lookup_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sent_count <= '0;
        end else if (sent_pulse && (sent_count != 16'hffff)) begin
            sent_count <= sent_count + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_count <= '0;
        end else if (drop_pulse && (dropped_count != 16'hffff)) begin
            dropped_count <= dropped_count + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_count <= '0;
        end else if (lookup_pulse) begin
            lookup_count <= lookup_count + 32'd1;
        end
    end

    // Read
    logic [3:0]  status;
    logic [31:0] read_value;

    assign status = {ring_armed, output_busy, entries_pending || chainer_busy || bragg_busy, segments_open};

    always_comb begin
        case (held_address)
            ADDRESS_ID:      read_value = IDENTITY;
            ADDRESS_CTRL:    read_value = {29'd0, cfg_flush, cfg_enable};
            ADDRESS_CHAIN:   read_value = {8'd0, cfg_high, cfg_low, cfg_gap};
            ADDRESS_MATCH:   read_value = {12'd0, cfg_chan_window, 3'd0, cfg_tick_window};
            ADDRESS_THRESH:  read_value = {26'd0, cfg_min_hits};
            ADDRESS_TMPL0:   read_value = template_low;
            ADDRESS_TMPL1:   read_value = template_high;
            ADDRESS_CUT:     read_value = {cfg_scale_max, cfg_scale_min, cfg_chi2};
            ADDRESS_STATUS:  read_value = {28'd0, status};
            ADDRESS_COUNT:   read_value = {dropped_count, sent_count};
            ADDRESS_LOOKUPS: read_value = lookup_count;
            default:         read_value = '0;
        endcase
    end

    // Read data is held without reset and read only behind the synchronized done
    always_ff @(posedge clk_rdata) begin
        held_rdata <= read_value;
    end

endmodule
