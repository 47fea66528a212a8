// Held read data across a core reset

`timescale 1ns/1ps

module read_reset_tb;

  localparam logic [5:0] CHAIN = 6'h02;
  localparam logic [31:0] CHAIN_RESET = 32'h0028_0408;
  localparam logic [31:0] CHAIN_WRITTEN = 32'h0030_1005;
  localparam real RESET_NS = 400.0;

  // The core reset reaches one flop of the gate's enable and the rest of the
  // core a few ns before a rising clk_core edge, and the other flops of the
  // enable a few ns after it. The register file is then already cleared at
  // the edge, where a gate that opens would load its reset value.
  localparam real LEAD_NS = 3.0;
  localparam real LAG_NS = 3.0;
  localparam real DELAYS_NS [3] = '{110.0, 140.0, 170.0};

  typedef enum int {ALL, DONE_LEVEL, REQUEST, CFG_RUNNING, WAITING} first_t;

  // ports
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [5:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire         hit0_ready;
  wire         hit1_ready;
  wire  [63:0] cand_data;
  wire         cand_valid;
  wire  [7:0]  scan_out;

  godwit_trg dut (
    .hit0_data  (48'd0),
    .hit0_valid (1'b0),
    .hit0_ready (hit0_ready),
    .hit1_data  (48'd0),
    .hit1_valid (1'b0),
    .hit1_ready (hit1_ready),
    .cand_data  (cand_data),
    .cand_valid (cand_valid),
    .cand_ready (1'b1),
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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // clocks
  real core_period = 12.0;
  real cfg_period = 100.0;
  real cfg_phase = 37.3;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    void'($value$plusargs("cfg_phase_ns=%f", cfg_phase));
    #(cfg_phase);
    forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
  end

  int errors = 0;
  bit open_gate = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endtask

  // access cycle of the watched read, and the register value there
  bit          watch = 1'b0;
  bit          accessed = 1'b0;
  realtime     access_time;
  logic [31:0] access_value;
  int unsigned cfg_edges = 0;

  always @(posedge clk_core) begin
    if (watch && !accessed && dut.u_regs.access === 1'b1) begin
      accessed = 1'b1;
      access_time = $realtime;
      access_value = dut.u_regs.read_value;
    end
  end

  always @(posedge clk_cfg)
    cfg_edges++;

  // four-phase host, acting on falling clk_cfg edges
  task automatic host_access(input bit we, input logic [5:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit ok);
    int waited;
    ok = 1'b0;
    rdata = 'x;
    @(negedge clk_cfg);
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      if (++waited > 100) begin
        fail($sformatf("no cfg_ack for the %s of %0h", we ? "write" : "read", addr));
        cfg_req = 1'b0;
        return;
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      if (++waited > 100) begin
        fail("cfg_ack stays high");
        return;
      end
    end while (cfg_ack !== 1'b0);
    ok = 1'b1;
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    host_access(1'b1, addr, data, unused, ok);
    if (!ok)
      fail($sformatf("write of %0h did not complete", addr));
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] data);
    bit ok;
    host_access(1'b0, addr, '0, data, ok);
    if (!ok)
      fail($sformatf("read of %0h did not complete", addr));
  endtask

  function automatic string first_name(input first_t first);
    case (first)
      ALL: return "all flops at once";
      DONE_LEVEL: return "done_level first";
      REQUEST: return "request synchronizer first";
      CFG_RUNNING: return "cfg_reset synchronizer first";
      default: return "waiting first";
    endcase
  endfunction

  // Hold the flops of the enable that the reset reaches late at their values
  logic hold_done;
  logic hold_request;
  logic hold_running;
  logic hold_waiting;

  task automatic hold_late(input first_t first);
    if (first == ALL)
      return;
    if (first != DONE_LEVEL) begin
      hold_done = dut.u_regs.done_level;
      force dut.u_regs.done_level = hold_done;
    end
    if (first != REQUEST) begin
      hold_request = dut.u_regs.u_request_sync.stage1;
      force dut.u_regs.u_request_sync.stage1 = hold_request;
    end
    if (first != CFG_RUNNING) begin
      hold_running = dut.u_regs.u_cfg_reset_sync.stage1;
      force dut.u_regs.u_cfg_reset_sync.stage1 = hold_running;
    end
`ifdef WAITING_FLOP
    if (first != WAITING) begin
      hold_waiting = dut.u_regs.waiting;
      force dut.u_regs.waiting = hold_waiting;
    end
`endif
  endtask

  // Let the reset reach them: each takes its reset value and keeps it
  task automatic reach_late(input first_t first);
    if (first == ALL)
      return;
    if (first != DONE_LEVEL) begin
      force dut.u_regs.done_level = 1'b0;
      release dut.u_regs.done_level;
    end
    if (first != REQUEST) begin
      force dut.u_regs.u_request_sync.stage1 = 1'b0;
      release dut.u_regs.u_request_sync.stage1;
    end
    if (first != CFG_RUNNING) begin
      force dut.u_regs.u_cfg_reset_sync.stage1 = 1'b0;
      release dut.u_regs.u_cfg_reset_sync.stage1;
    end
`ifdef WAITING_FLOP
    if (first != WAITING) begin
      force dut.u_regs.waiting = 1'b0;
      release dut.u_regs.waiting;
    end
`endif
  endtask

  // One read of CHAIN with a core reset between its access and its acknowledge
  task automatic read_across_reset(input first_t first, input real delay_ns, output bit passed);
    logic [31:0] word;
    logic [31:0] after;
    int unsigned edges_at_access;
    realtime reset_time;
    string line;
    bit ok;
    passed = 1'b0;

    // write a value that the reset changes
    reg_write(CHAIN, CHAIN_WRITTEN);

    // start the read and find its access cycle
    accessed = 1'b0;
    watch = 1'b1;
    fork
      host_access(1'b0, CHAIN, '0, word, ok);
      begin
        wait (accessed);
        edges_at_access = cfg_edges;
        while ($realtime < access_time + delay_ns)
          @(posedge clk_core);
        #(core_period - LEAD_NS);

        // the reset reaches the first flop and the rest of the core, then the others
        if (cfg_edges == edges_at_access || cfg_ack !== 1'b0)
          fail($sformatf("%s: the reset at %0.1f ns does not fall between the access's next clk_cfg edge and cfg_ack",
                         first_name(first), $realtime));
        reset_time = $realtime;
        hold_late(first);
        if (open_gate)
          force dut.u_regs.u_gate_rdata.enable = 1'b1;
        rst_core_n = 1'b0;
        @(posedge clk_core);
        #(LAG_NS);
        reach_late(first);
        if (open_gate)
          release dut.u_regs.u_gate_rdata.enable;
        #(reset_time + RESET_NS - $realtime);
        rst_core_n = 1'b1;
      end
    join
    watch = 1'b0;
    repeat (4) @(posedge clk_cfg);

    // the host must have the value of the access cycle, and the register its reset value
    if (!ok) begin
      fail($sformatf("%s: the read did not complete", first_name(first)));
      return;
    end
    reg_read(CHAIN, after);
    line = $sformatf("read_reset: %s, reset %0.0f ns after the access:", first_name(first), reset_time - access_time);
    $display("%s host word %08h, register %08h in the access cycle, %08h after the reset", line, word, access_value,
             after);
    if (access_value !== CHAIN_WRITTEN)
      fail($sformatf("%s: CHAIN held %08h in the access cycle, %08h was written", first_name(first), access_value,
                     CHAIN_WRITTEN));
    if (word !== access_value)
      fail($sformatf("%s: the host received %08h, the register held %08h in the access cycle", first_name(first), word,
                     access_value));
    if (after !== CHAIN_RESET)
      fail($sformatf("%s: CHAIN reads %08h after the core reset, expected its reset value %08h", first_name(first),
                     after, CHAIN_RESET));
    passed = word === access_value && after === CHAIN_RESET;
  endtask

  initial begin
    int runs;
    int failed;
    bit passed;
    first_t orders [$];
    longint unsigned limit_ns;
    limit_ns = 200_000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    open_gate = $test$plusargs("open_gate");
    fork
      begin
        #(limit_ns);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // reset both domains
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(RESET_NS + 2.0);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
    $display("read_reset: clk_core %0.2f ns, clk_cfg %0.1f ns%s", core_period, cfg_period,
             open_gate ? ", gate of the held read data forced open across the reset" : "");

    orders = '{ALL, DONE_LEVEL, REQUEST, CFG_RUNNING};
`ifdef WAITING_FLOP
    orders.push_back(WAITING);
`else
    $display("read_reset: waiting first: skipped, the RTL has no flop waiting");
`endif

    runs = 0;
    failed = 0;
    foreach (orders[i]) begin
      foreach (DELAYS_NS[j]) begin
        read_across_reset(orders[i], DELAYS_NS[j], passed);
        runs++;
        if (!passed)
          failed++;
      end
    end

    $display("read_reset: %0d runs, %0d failed, %0d errors", runs, failed, errors);
    if (errors == 0 && failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
