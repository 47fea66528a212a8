// Godwit-TRG trigger processor

module godwit_trg #(
    parameter int NUM_ENTRIES = 24
) (
    // Hit streams
    input  logic [47:0] hit0_data,
    input  logic        hit0_valid,
    output logic        hit0_ready,
    input  logic [47:0] hit1_data,
    input  logic        hit1_valid,
    output logic        hit1_ready,

    // Candidate stream
    output logic [63:0] cand_data,
    output logic        cand_valid,
    input  logic        cand_ready,

    // Register port
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [5:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    // Clocks, resets and test
    input  logic        clk_cfg,
    input  logic        rst_cfg_n,
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Resets
    // Each reset also crosses as data into the other domain of the
    // register port, where a synchronizer samples it.
    /* verilator lint_off SYNCASYNCNET */
    logic core_rst_n;
    logic cfg_rst_n;
    /* verilator lint_on SYNCASYNCNET */

    reset_sync u_rst_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_rst_cfg (
        .clk       (clk_cfg),
        .rst_in_n  (rst_cfg_n),
        .test_mode (test_mode),
        .rst_out_n (cfg_rst_n)
    );

    // The scan chains are stitched in the layout, which replaces these ties
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] scan_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_unused = scan_in;
    assign scan_out = '0;

    // Configuration
    logic [1:0]  cfg_enable;
    logic        cfg_flush;
    logic [7:0]  cfg_gap;
    logic [7:0]  cfg_low;
    logic [7:0]  cfg_high;
    logic [12:0] cfg_tick_window;
    logic [3:0]  cfg_chan_window;
    logic [5:0]  cfg_min_hits;
    logic [63:0] cfg_template;
    logic [15:0] cfg_chi2;
    logic [7:0]  cfg_scale_min;
    logic [7:0]  cfg_scale_max;
    logic        cfg_terms_update;

    // Issued word
    logic        hold_request;
    logic        slot_start;
    logic        iss_hit;
    logic [7:0]  iss_channel;
    logic [13:0] iss_tick;
    logic [13:0] iss_integral;
    logic [9:0]  iss_ring;
    // The peak travels with the issued word, but no unit uses it
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]  iss_peak;
    /* verilator lint_on UNUSEDSIGNAL */

    ingress u_ingress (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .hit0_data    (hit0_data),
        .hit0_valid   (hit0_valid),
        .hit0_ready   (hit0_ready),
        .hit1_data    (hit1_data),
        .hit1_valid   (hit1_valid),
        .hit1_ready   (hit1_ready),
        .cfg_enable   (cfg_enable),
        .hold_request (hold_request),
        .slot_start   (slot_start),
        .iss_hit      (iss_hit),
        .iss_channel  (iss_channel),
        .iss_tick     (iss_tick),
        .iss_integral (iss_integral),
        .iss_peak     (iss_peak),
        .iss_ring     (iss_ring)
    );

    // Chaining
    logic        tag_valid;
    logic [9:0]  tag_ring;
    logic        tag_has_home;
    logic [8:0]  tag_home;
    logic        end_valid;
    logic        end_ready;
    logic [8:0]  end_home;
    logic [7:0]  end_channel;
    logic [13:0] end_tick;
    logic        end_full;
    logic [2:0]  end_pointer;
    logic        chg_read;
    logic [8:0]  chg_home;
    logic        chg_word;
    logic        chg_valid;
    logic [31:0] chg_data;
    logic        rel_valid;
    logic [8:0]  rel_home;
    logic        segments_open;
    logic        chainer_busy;

    chainer u_chainer (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .slot_start    (slot_start),
        .iss_hit       (iss_hit),
        .iss_channel   (iss_channel),
        .iss_tick      (iss_tick),
        .iss_integral  (iss_integral),
        .iss_ring      (iss_ring),
        .cfg_gap       (cfg_gap),
        .cfg_low       (cfg_low),
        .cfg_high      (cfg_high),
        .cfg_flush     (cfg_flush),
        .hold_request  (hold_request),
        .tag_valid     (tag_valid),
        .tag_ring      (tag_ring),
        .tag_has_home  (tag_has_home),
        .tag_home      (tag_home),
        .end_valid     (end_valid),
        .end_ready     (end_ready),
        .end_home      (end_home),
        .end_channel   (end_channel),
        .end_tick      (end_tick),
        .end_full      (end_full),
        .end_pointer   (end_pointer),
        .chg_read      (chg_read),
        .chg_home      (chg_home),
        .chg_word      (chg_word),
        .chg_valid     (chg_valid),
        .chg_data      (chg_data),
        .rel_valid     (rel_valid),
        .rel_home      (rel_home),
        .segments_open (segments_open),
        .chainer_busy  (chainer_busy)
    );

    // Bragg check
    logic        alloc_valid;
    logic [7:0]  alloc_channel;
    logic [13:0] alloc_tick;
    logic [8:0]  alloc_home;
    logic [7:0]  alloc_scale;
    logic        bragg_busy;

    bragg u_bragg (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .end_valid        (end_valid),
        .end_ready        (end_ready),
        .end_home         (end_home),
        .end_channel      (end_channel),
        .end_tick         (end_tick),
        .end_full         (end_full),
        .end_pointer      (end_pointer),
        .chg_read         (chg_read),
        .chg_home         (chg_home),
        .chg_word         (chg_word),
        .chg_valid        (chg_valid),
        .chg_data         (chg_data),
        .rel_valid        (rel_valid),
        .rel_home         (rel_home),
        .alloc_valid      (alloc_valid),
        .alloc_channel    (alloc_channel),
        .alloc_tick       (alloc_tick),
        .alloc_home       (alloc_home),
        .alloc_scale      (alloc_scale),
        .cfg_template     (cfg_template),
        .cfg_chi2         (cfg_chi2),
        .cfg_scale_min    (cfg_scale_min),
        .cfg_scale_max    (cfg_scale_max),
        .cfg_terms_update (cfg_terms_update),
        .bragg_busy       (bragg_busy)
    );

    // Delay line
    logic        join_valid;
    logic [9:0]  join_ring;
    logic        join_hit;
    logic        rep_hit;
    logic [7:0]  rep_channel;
    logic [13:0] rep_tick;
    logic [13:0] rep_integral;
    logic        rep_has_home;
    logic [8:0]  rep_home;
    logic        rep_joined;
    logic        ring_armed;

    delay_line u_delay (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .slot_start   (slot_start),
        .iss_hit      (iss_hit),
        .iss_channel  (iss_channel),
        .iss_tick     (iss_tick),
        .iss_integral (iss_integral),
        .iss_ring     (iss_ring),
        .tag_valid    (tag_valid),
        .tag_ring     (tag_ring),
        .tag_has_home (tag_has_home),
        .tag_home     (tag_home),
        .join_valid   (join_valid),
        .join_ring    (join_ring),
        .join_hit     (join_hit),
        .rep_hit      (rep_hit),
        .rep_channel  (rep_channel),
        .rep_tick     (rep_tick),
        .rep_integral (rep_integral),
        .rep_has_home (rep_has_home),
        .rep_home     (rep_home),
        .rep_joined   (rep_joined),
        .ring_armed   (ring_armed)
    );

    // Matcher
    logic        rec_valid;
    logic        rec_ready;
    logic [63:0] rec_data;
    logic        entries_pending;
    logic        drop_pulse;
    logic        lookup_pulse;

    matcher #(
        .NUM_ENTRIES (NUM_ENTRIES)
    ) u_matcher (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .slot_start      (slot_start),
        .iss_hit         (iss_hit),
        .iss_channel     (iss_channel),
        .iss_tick        (iss_tick),
        .iss_integral    (iss_integral),
        .iss_ring        (iss_ring),
        .rep_hit         (rep_hit),
        .rep_channel     (rep_channel),
        .rep_tick        (rep_tick),
        .rep_integral    (rep_integral),
        .rep_has_home    (rep_has_home),
        .rep_home        (rep_home),
        .rep_joined      (rep_joined),
        .alloc_valid     (alloc_valid),
        .alloc_channel   (alloc_channel),
        .alloc_tick      (alloc_tick),
        .alloc_home      (alloc_home),
        .alloc_scale     (alloc_scale),
        .cfg_flush       (cfg_flush),
        .cfg_tick_window (cfg_tick_window),
        .cfg_chan_window (cfg_chan_window),
        .cfg_min_hits    (cfg_min_hits),
        .join_valid      (join_valid),
        .join_ring       (join_ring),
        .join_hit        (join_hit),
        .rec_valid       (rec_valid),
        .rec_ready       (rec_ready),
        .rec_data        (rec_data),
        .entries_pending (entries_pending),
        .drop_pulse      (drop_pulse),
        .lookup_pulse    (lookup_pulse)
    );

    // Output FIFO
    logic sent_pulse;
    logic output_busy;

    cand_output u_output (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .rec_valid   (rec_valid),
        .rec_ready   (rec_ready),
        .rec_data    (rec_data),
        .cand_data   (cand_data),
        .cand_valid  (cand_valid),
        .cand_ready  (cand_ready),
        .sent_pulse  (sent_pulse),
        .output_busy (output_busy)
    );

    // Register port
    logic        req_level;
    logic        held_write;
    logic [5:0]  held_address;
    logic [31:0] held_wdata;
    logic        done_level;
    logic [31:0] held_rdata;

    core_regs u_regs (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .cfg_reset_n      (cfg_rst_n),
        .req_level        (req_level),
        .held_write       (held_write),
        .held_address     (held_address),
        .held_wdata       (held_wdata),
        .done_level       (done_level),
        .held_rdata       (held_rdata),
        .cfg_enable       (cfg_enable),
        .cfg_flush        (cfg_flush),
        .cfg_gap          (cfg_gap),
        .cfg_low          (cfg_low),
        .cfg_high         (cfg_high),
        .cfg_tick_window  (cfg_tick_window),
        .cfg_chan_window  (cfg_chan_window),
        .cfg_min_hits     (cfg_min_hits),
        .cfg_template     (cfg_template),
        .cfg_chi2         (cfg_chi2),
        .cfg_scale_min    (cfg_scale_min),
        .cfg_scale_max    (cfg_scale_max),
        .cfg_terms_update (cfg_terms_update),
        .segments_open    (segments_open),
        .chainer_busy     (chainer_busy),
        .bragg_busy       (bragg_busy),
        .entries_pending  (entries_pending),
        .drop_pulse       (drop_pulse),
        .lookup_pulse     (lookup_pulse),
        .sent_pulse       (sent_pulse),
        .output_busy      (output_busy),
        .ring_armed       (ring_armed)
    );

    cfg_port u_cfg (
        .clk          (clk_cfg),
        .rst_n        (cfg_rst_n),
        .cfg_req      (cfg_req),
        .cfg_we       (cfg_we),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack),
        .cfg_rdata    (cfg_rdata),
        .core_reset_n (core_rst_n),
        .req_level    (req_level),
        .held_write   (held_write),
        .held_address (held_address),
        .held_wdata   (held_wdata),
        .done_level   (done_level),
        .held_rdata   (held_rdata)
    );

endmodule
