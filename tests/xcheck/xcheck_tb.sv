// Unknown-state check of the control outputs

`timescale 1ns/1ps

module xcheck_tb;

  localparam int MAX_WORDS = 4096;
  localparam int MAX_CONFIG = 64;
  // Core clock period, +period_ns=N for the family's clock
  real core_period = 12.0;
  localparam real CFG_PERIOD = 100.0;
  localparam real CFG_PHASE = 37.3;
  localparam real RESET_NS = 400.0;

  // Every input starts unknown and only the controls are driven later. Data
  // inputs stay unknown whenever their valid or request is low.
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [47:0] hit_data [2];
  logic        hit_valid [2];
  logic        cand_ready;
  logic        cfg_req;
  logic        cfg_we;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  wire         hit0_ready;
  wire         hit1_ready;
  wire  [63:0] cand_data;
  wire         cand_valid;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [7:0]  scan_out;

  godwit_trg dut (
    .hit0_data  (hit_data[0]),
    .hit0_valid (hit_valid[0]),
    .hit0_ready (hit0_ready),
    .hit1_data  (hit_data[1]),
    .hit1_valid (hit_valid[1]),
    .hit1_ready (hit1_ready),
    .cand_data  (cand_data),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  longint unsigned cycle = 0;
  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Unknown control outputs

  bit          armed = 1'b0;
  int unsigned core_samples = 0;
  int unsigned cfg_samples = 0;
  int unsigned unknowns = 0;
  string       first_unknown = "";
  int unsigned unknown_count [string];
  realtime     unknown_last [string];
  string       force_x = "";

  task automatic report_unknown(input string name, input logic value);
    unknowns++;
    if (!unknown_count.exists(name))
      unknown_count[name] = 0;
    unknown_count[name]++;
    unknown_last[name] = $realtime;
    if (first_unknown == "")
      first_unknown = $sformatf("%s at %0.1f ns", name, $realtime);
    if (unknowns <= 10)
      $display("xcheck: %s is %b at %0.1f ns", name, value, $realtime);
  endtask

  // Sample on the falling edge, where every registered output holds the value
  // that the next rising edge takes
  always @(negedge clk_core) begin
    if (armed) begin
      core_samples++;
      if ($isunknown(hit0_ready))
        report_unknown("hit0_ready", hit0_ready);
      if ($isunknown(hit1_ready))
        report_unknown("hit1_ready", hit1_ready);
      if ($isunknown(cand_valid))
        report_unknown("cand_valid", cand_valid);
      for (int chain = 0; chain < 7; chain++)
        if ($isunknown(scan_out[chain]))
          report_unknown($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
  end

  always @(negedge clk_cfg) begin
    if (armed) begin
      cfg_samples++;
      if ($isunknown(cfg_ack))
        report_unknown("cfg_ack", cfg_ack);
      if ($isunknown(scan_out[7]))
        report_unknown("scan_out[7]", scan_out[7]);
    end
  end

  // Bench fault, which the check must catch: one cycle of unknown cand_valid
  task automatic inject_fault();
    if (force_x == "cand_valid") begin
      $display("xcheck: forcing cand_valid unknown for one cycle");
      @(negedge clk_core);
      #1;
      force cand_valid = 1'bx;
      @(negedge clk_core);
      #1;
      release cand_valid;
    end
  endtask

  // Resets

  task automatic reset_pulse(input bit core, input bit cfg);
    $display("xcheck: %s reset at cycle %0d", core && cfg ? "core and cfg" : core ? "core" : "cfg", cycle);
    if (core)
      rst_core_n = 1'b0;
    if (cfg)
      rst_cfg_n = 1'b0;
    if (cfg)
      cfg_req = 1'b0;
    #(RESET_NS);
    if (core)
      rst_core_n = 1'b1;
    if (cfg)
      rst_cfg_n = 1'b1;
  endtask

  // Register port, four-phase, acting on falling clk_cfg edges

  task automatic access(input bit we, input logic [5:0] addr, input logic [31:0] data);
    int waited;
    @(negedge clk_cfg);
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = we ? data : 'x;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && rst_cfg_n === 1'b1 && waited < 200) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (rst_cfg_n !== 1'b1)
      return;
    cfg_req = 1'b0;
    cfg_we = 'x;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    waited = 0;
    while (cfg_ack !== 1'b0 && rst_cfg_n === 1'b1 && waited < 200) begin
      @(negedge clk_cfg);
      waited++;
    end
  endtask

  // Traffic from a test case of the project

  logic [79:0] stream_mem [2][0:MAX_WORDS];
  logic [39:0] config_mem [0:MAX_CONFIG];
  int          words [2];
  bit          stream_stop = 1'b0;
  int unsigned taken = 0;
  int unsigned records = 0;

  always @(negedge clk_core)
    if (cand_valid === 1'b1 && cand_ready === 1'b1)
      records++;

  // Random readiness of the candidate stream
  always @(negedge clk_core)
    if (armed)
      cand_ready = $urandom_range(3) != 0;

  task automatic configure();
    for (int i = 1; i <= int'(config_mem[0]); i++)
      if (config_mem[i][39:32] < 8'h40)
        access(1'b1, config_mem[i][37:32], config_mem[i][31:0]);
    access(1'b0, 6'h00, 'x);
  endtask

  task automatic drive_stream(input int k, input longint unsigned limit);
    longint unsigned start;
    int index;
    bit transfer;
    logic [79:0] entry;
    start = cycle;
    index = 0;
    transfer = 1'b0;
    while (index < words[k] && !stream_stop && cycle - start < limit) begin
      @(negedge clk_core);
      if (rst_core_n !== 1'b1)
        break;
      if (transfer) begin
        index++;
        taken++;
        hit_valid[k] = 1'b0;
        hit_data[k] = 'x;
      end
      if (index < words[k]) begin
        entry = stream_mem[k][index + 1];
        if (hit_valid[k] || cycle - start >= longint'(entry[79:48])) begin
          hit_data[k] = entry[47:0];
          hit_valid[k] = 1'b1;
        end
      end
      transfer = hit_valid[k] && (k == 0 ? hit0_ready === 1'b1 : hit1_ready === 1'b1);
    end
    hit_valid[k] = 1'b0;
    hit_data[k] = 'x;
  endtask

  task automatic traffic(input longint unsigned limit);
    stream_stop = 1'b0;
    fork
      drive_stream(0, limit);
      drive_stream(1, limit);
    join
  endtask

  always @(negedge rst_core_n) begin
    hit_valid[0] = 1'b0;
    hit_valid[1] = 1'b0;
  end

  // Main sequence

  initial begin
    string name;
    int seed;
    name = "burst_tracks";
    seed = 1;
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("force_x=%s", force_x));
    void'($urandom(seed));
    $readmemh({"tests/cases/", name, "_s0.hex"}, stream_mem[0]);
    $readmemh({"tests/cases/", name, "_s1.hex"}, stream_mem[1]);
    $readmemh({"tests/cases/", name, "_cfg.hex"}, config_mem);
    if ($isunknown(stream_mem[0][0]) || $isunknown(stream_mem[1][0]) || $isunknown(config_mem[0])) begin
      $display("RESULT FAIL the files of case %s could not be read", name);
      $finish;
    end
    words[0] = int'(stream_mem[0][0]);
    words[1] = int'(stream_mem[1][0]);
    $display("xcheck: case %s, %0d and %0d words, seed %0d", name, words[0], words[1], seed);

    fork
      begin
        #(2_000_000);
        $display("RESULT FAIL watchdog at %0.1f ns", $realtime);
        $finish;
      end
    join_none

    // Make sure the run starts unknown, or the check proves nothing
    #2;
    if (!$isunknown({hit0_ready, hit1_ready, cand_valid, cfg_ack})) begin
      $display("RESULT FAIL the control outputs are known before any reset, so the run did not start unknown");
      $finish;
    end

    // Assert both resets from the unknown start
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    hit_valid[0] = 1'b0;
    hit_valid[1] = 1'b0;
    cfg_req = 1'b0;
    cand_ready = 1'b0;
    #1;
    armed = 1'b1;
    $display("xcheck: both resets asserted, sampling from %0.1f ns", $realtime);
    #(RESET_NS);
    rst_cfg_n = 1'b1;
    #(core_period * 3.5);
    rst_core_n = 1'b1;

    // Configure and run the whole case
    configure();
    fork
      inject_fault();
    join_none
    traffic(20000);
    $display("xcheck: %0d words taken, %0d records at cycle %0d", taken, records, cycle);

    // Core reset alone in mid-traffic
    fork
      traffic(20000);
      begin
        repeat (1500) @(posedge clk_core);
        @(negedge clk_core);
        #3;
        reset_pulse(1'b1, 1'b0);
      end
    join
    configure();
    traffic(3000);

    // Configuration reset alone during an access
    fork
      access(1'b1, 6'h03, 32'h0004_0018);
      begin
        #(1.5 * CFG_PERIOD);
        reset_pulse(1'b0, 1'b1);
      end
    join
    access(1'b0, 6'h08, 'x);

    // Both resets together, then traffic again
    reset_pulse(1'b1, 1'b1);
    configure();
    traffic(3000);
    repeat (2000) @(posedge clk_core);

    $display("xcheck: %0d words taken, %0d records, %0d clk_core and %0d clk_cfg samples", taken, records,
             core_samples, cfg_samples);
    foreach (unknown_count[output_name])
      $display("xcheck: %s unknown in %0d samples, the last at %0.1f ns", output_name, unknown_count[output_name],
               unknown_last[output_name]);
    if (taken == 0 || records == 0)
      $display("RESULT FAIL no traffic: %0d words taken, %0d records", taken, records);
    else if (unknowns != 0)
      $display("RESULT FAIL %0d unknown samples, first %s", unknowns, first_unknown);
    else
      $display("RESULT PASS");
    $finish;
  end

endmodule
