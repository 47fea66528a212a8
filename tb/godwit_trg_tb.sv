// Godwit-TRG testbench

`timescale 1ns/1ps

module godwit_trg_tb;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_EXPECT = 1024;
  localparam int MAX_CONFIG = 64;
  localparam int MAX_TRACE = 4096;
  localparam string CASES = "tests/cases/";

  // register map
  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CTRL = 6'h01;
  localparam logic [5:0] CHAIN = 6'h02;
  localparam logic [5:0] MATCH = 6'h03;
  localparam logic [5:0] THRESH = 6'h04;
  localparam logic [5:0] TMPL0 = 6'h05;
  localparam logic [5:0] TMPL1 = 6'h06;
  localparam logic [5:0] CUT = 6'h07;
  localparam logic [5:0] STATUS = 6'h08;
  localparam logic [5:0] COUNT = 6'h09;
  localparam logic [5:0] LOOKUPS = 6'h0A;
  localparam logic [31:0] ID_VALUE = 32'h47545201;

  // bench directives in a case's configuration file
  localparam logic [7:0] READY_MODE = 8'h80;
  localparam logic [7:0] END_CTRL = 8'h81;
  localparam logic [7:0] DROPS = 8'h82;
  localparam logic [7:0] NO_RESET = 8'h83;
  localparam logic [7:0] HIT_RATE = 8'h84;
  localparam logic [7:0] AT_RELEASE = 8'h86;
  localparam logic [7:0] FIRST_HITS = 8'h87;
  localparam logic [7:0] ALIGN = 8'h88;
  localparam logic [7:0] END_DELAY = 8'h89;

  // kinds of expected records
  localparam logic [7:0] EXACT = 8'd1;
  localparam logic [7:0] GROUPED = 8'd2;
  localparam logic [7:0] GROUP_SUM = 8'd4;
  localparam logic [7:0] ALTERNATIVE = 8'd5;

  localparam real RESET_NS = 400.0;

  // ports
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;
  logic [47:0] hit0_data;
  logic        hit0_valid;
  wire         hit0_ready;
  logic [47:0] hit1_data;
  logic        hit1_valid;
  wire         hit1_ready;
  wire  [63:0] cand_data;
  wire         cand_valid;
  logic        cand_ready = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [5:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;

  godwit_trg dut (
    .hit0_data  (hit0_data),
    .hit0_valid (hit0_valid),
    .hit0_ready (hit0_ready),
    .hit1_data  (hit1_data),
    .hit1_valid (hit1_valid),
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

  // run state
  string       test_name = "workload";
  int          errors = 0;
  real         core_period = 12.0;
  real         cfg_period = 100.0;
  real         cfg_phase = 37.3;
  longint unsigned cycle = 0;
  realtime     last_core_edge = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // clk_cfg stops low on request, and restarts with a whole low phase
  bit          cfg_clock_stop = 1'b0;

  initial begin
    void'($value$plusargs("cfg_phase_ns=%f", cfg_phase));
    #(cfg_phase);
    forever begin
      #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
      if (!clk_cfg && cfg_clock_stop)
        wait (!cfg_clock_stop);
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    last_core_edge = $realtime;
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endtask

  function automatic string decode(input logic [63:0] r);
    return $sformatf("%016h (%s ch %0d tick %0d hits %0d charge %0d extent %0d/%0d scale %0d)",
                     r, r[63] ? "michel" : "muon", r[62:55], r[54:41], r[40:35], r[34:21],
                     r[20:16], r[15:8], r[7:0]);
  endfunction

  // resets

  longint unsigned core_release_cycle = 0;

  // the host drops its request before it asserts rst_cfg_n
  task automatic reset_pulse(input bit core, input bit cfg);
    if (cfg)
      cfg_req = 1'b0;
    if (core)
      rst_core_n = 1'b0;
    if (cfg)
      rst_cfg_n = 1'b0;
    #(RESET_NS);
    if (core) begin
      rst_core_n = 1'b1;
      core_release_cycle = cycle;
    end
    if (cfg)
      rst_cfg_n = 1'b1;
  endtask

  always @(posedge rst_core_n)
    core_release_cycle = cycle;

  // protocol checks

  // core outputs only move on a clock edge, and are quiet in reset
  always @(hit0_ready or hit1_ready or cand_valid or cand_data) begin
    if ($realtime > 0 && rst_core_n === 1'b1 && $realtime != last_core_edge)
      fail("a clk_core output changed away from a clock edge");
  end

  always @(negedge rst_core_n) begin
    #1;
    if (hit0_ready === 1'b1 || hit1_ready === 1'b1 || cand_valid === 1'b1)
      fail("ready or cand_valid is not low at once in core reset");
  end

  int unsigned after_release = 0;
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      after_release <= 0;
      if (hit0_ready === 1'b1 || hit1_ready === 1'b1 || cand_valid === 1'b1)
        fail("ready or cand_valid high in core reset");
    end else begin
      if (after_release < 2 && (hit0_ready !== 1'b0 || hit1_ready !== 1'b0))
        fail($sformatf("hit ready not low %0d cycles after core reset release", after_release));
      if ($isunknown({hit0_ready, hit1_ready, cand_valid}))
        fail("a stream control output is unknown after core reset");
      after_release <= after_release + 1;
    end
  end

  // candidate stream: ready pattern, capture and stability
  int unsigned ready_mode = 0;
  int unsigned ready_value = 0;
  longint unsigned case_start = 0;
  logic [63:0] observed_record [$];
  longint unsigned observed_cycle [$];
  bit          cand_stalled = 1'b0;
  logic [63:0] cand_held;
  bit          trace_print = 1'b0;
  longint unsigned trace_base = 0;

  bit          manual_ready = 1'b0;

  always @(negedge clk_core) begin
    case (ready_mode)
      1: cand_ready = $urandom_range(255) < (ready_value & 32'hFF);
      2: cand_ready = cycle - case_start >= ready_value;
      3: cand_ready = manual_ready;
      default: cand_ready = 1'b1;
    endcase
    if (rst_core_n !== 1'b1) begin
      cand_stalled = 1'b0;
    end else begin
      if (cand_stalled && (cand_valid !== 1'b1 || cand_data !== cand_held))
        fail("cand_data or cand_valid changed while stalled");
      if (cand_valid === 1'b1 && cand_ready) begin
        observed_record.push_back(cand_data);
        observed_cycle.push_back(cycle + 1);
        if (trace_print)
          $display("TRACE %0d %016h", cycle + 1 - trace_base, cand_data);
      end
      cand_stalled = cand_valid === 1'b1 && !cand_ready;
      cand_held = cand_data;
    end
  end

  int unsigned sent_base = 0;
  always @(negedge rst_core_n)
    sent_base = observed_record.size();

  // register port: one acknowledge per request, none in reset
  int unsigned request_id = 0;
  int unsigned acked_id = 0;
  int unsigned core_reset_edges = 0;
  bit          ack_seen = 1'b0;
  realtime     ack_rise_time = 0;
  int unsigned ack_rise_edges = 0;
  bit          ack_rise_in_core_reset = 1'b0;

  always @(posedge clk_cfg) begin
    if (rst_core_n)
      core_reset_edges <= 0;
    else
      core_reset_edges <= core_reset_edges + 1;
  end

  always @(negedge clk_cfg) begin
    if (cfg_ack === 1'b1 && !ack_seen) begin
      ack_rise_time = $realtime;
      ack_rise_edges = core_reset_edges;
      ack_rise_in_core_reset = !rst_core_n;
      if (!cfg_req)
        fail("cfg_ack rose with no request");
      else if (acked_id == request_id)
        fail($sformatf("cfg_ack rose twice for request %0d", request_id));
      acked_id = request_id;
      if (!rst_core_n && core_reset_edges >= 3)
        fail("cfg_ack rose in core reset");
    end
    if (!rst_cfg_n && cfg_ack === 1'b1)
      fail("cfg_ack high in cfg reset");
    if (ack_seen && cfg_ack === 1'b0 && cfg_req === 1'b1 && rst_cfg_n === 1'b1)
      fail("cfg_ack fell while cfg_req was high");
    if (rst_cfg_n && $isunknown(cfg_ack) && $realtime > RESET_NS + 2 * cfg_period)
      fail("cfg_ack is unknown after cfg reset");
    ack_seen = cfg_ack === 1'b1;
  end

  always @(negedge rst_cfg_n) begin
    #1;
    if (cfg_ack === 1'b1)
      fail("cfg_ack not low at once in cfg reset");
  end

  // the host's own rule: cfg_req is low whenever rst_cfg_n is asserted
  always @(rst_cfg_n or cfg_req) begin
    if (rst_cfg_n === 1'b0 && cfg_req === 1'b1)
      fail("the host holds cfg_req while rst_cfg_n is asserted");
  end

  // register host

  bit          access_ok;
  logic [31:0] access_data;
  realtime     request_time = 0;

  int unsigned host_hold = 0;
  bit          host_go = 1'b0;
  bit          host_we;
  logic [5:0]  host_addr;
  logic [31:0] host_wdata;

  task automatic cfg_access(input bit we, input logic [5:0] addr, input logic [31:0] wdata);
    host_we = we;
    host_addr = addr;
    host_wdata = wdata;
    host_go = 1'b1;
    wait (!host_go);
  endtask

  initial begin
    forever begin
      wait (host_go);
      host_access(host_we, host_addr, host_wdata);
      host_go = 1'b0;
    end
  end

  // four-phase access, acting half a cycle after each observation
  task automatic host_access(input bit we, input logic [5:0] addr, input logic [31:0] wdata);
    int waited;
    access_ok = 1'b0;
    access_data = 'x;
    @(negedge clk_cfg);
    while (!rst_cfg_n)
      @(negedge clk_cfg);
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    request_id++;
    request_time = $realtime;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
      if (!rst_cfg_n)
        return;
      if (waited > 400) begin
        fail($sformatf("no cfg_ack for %s of address %0h", we ? "write" : "read", addr));
        cfg_req = 1'b0;
        return;
      end
    end while (cfg_ack !== 1'b1);
    access_data = cfg_rdata;
    repeat (1 + host_hold) begin
      @(negedge clk_cfg);
      if (!rst_cfg_n)
        return;
    end
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
      if (!rst_cfg_n)
        return;
      if (waited > 400) begin
        fail("cfg_ack stays high");
        return;
      end
    end while (cfg_ack !== 1'b0);
    access_ok = 1'b1;
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] data);
    cfg_access(1'b1, addr, data);
    if (!access_ok)
      fail($sformatf("write of %0h did not complete", addr));
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, '0);
    if (!access_ok)
      fail($sformatf("read of %0h did not complete", addr));
    data = access_data;
  endtask

  task automatic reg_expect(input logic [5:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %0h reads %08h, expected %08h under mask %08h",
                     what, addr, data, value, mask));
  endtask

  function automatic logic [31:0] read_mask(input logic [5:0] addr);
    case (addr)
      ID, TMPL0, TMPL1, CUT, COUNT, LOOKUPS: return 32'hFFFF_FFFF;
      CTRL: return 32'h0000_0007;
      CHAIN: return 32'h00FF_FFFF;
      MATCH: return 32'h000F_1FFF;
      THRESH: return 32'h0000_003F;
      STATUS: return 32'h0000_000F;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [5:0] addr);
    case (addr)
      ID: return ID_VALUE;
      CTRL: return 32'h0000_0003;
      CHAIN: return 32'h0028_0408;
      MATCH: return 32'h0004_0018;
      THRESH: return 32'h0000_0003;
      TMPL0: return 32'h1014_1C28;
      TMPL1: return 32'h0A0B_0C0E;
      CUT: return 32'h4008_00C8;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // case files

  logic [79:0]  stream_mem0 [0:MAX_WORDS];
  logic [79:0]  stream_mem1 [0:MAX_WORDS];
  logic [39:0]  config_mem [0:MAX_CONFIG];
  logic [207:0] expect_mem [0:MAX_EXPECT];
  logic [95:0]  trace_mem [0:MAX_TRACE];
  int           words [2];
  int           expects;
  int           configs;
  longint unsigned accept_cycle [2][MAX_WORDS];

  function automatic logic [79:0] stream_word(input int k, input int i);
    return k == 0 ? stream_mem0[i + 1] : stream_mem1[i + 1];
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string base;
    base = {CASES, name};
    foreach (stream_mem0[i]) stream_mem0[i] = '0;
    foreach (stream_mem1[i]) stream_mem1[i] = '0;
    if (!file_exists({base, "_s0.hex"}) || !file_exists({base, "_exp.hex"})) begin
      fail($sformatf("case files of %s are missing; run python3 model/make_cases.py", name));
      words[0] = 0;
      words[1] = 0;
      configs = 0;
      expects = 0;
      return;
    end
    $readmemh({base, "_s0.hex"}, stream_mem0);
    $readmemh({base, "_s1.hex"}, stream_mem1);
    $readmemh({base, "_cfg.hex"}, config_mem);
    $readmemh({base, "_exp.hex"}, expect_mem);
    words[0] = int'(stream_mem0[0]);
    words[1] = int'(stream_mem1[0]);
    configs = int'(config_mem[0]);
    expects = int'(expect_mem[0]);
  endtask

  // stimulus

  logic [47:0] drive_data [2];
  logic        drive_valid [2];
  assign hit0_data = drive_data[0];
  assign hit0_valid = drive_valid[0];
  assign hit1_data = drive_data[1];
  assign hit1_valid = drive_valid[1];

  bit          stream_done [2];
  bit          stream_abort = 1'b0;
  bit          stream_disabled [2];
  longint unsigned first_hit_cycle = 0;
  longint unsigned last_hit_cycle = 0;
  int unsigned hits_accepted = 0;
  int unsigned early_hits = 0;

  function automatic longint unsigned last_due();
    longint unsigned due;
    logic [79:0] entry;
    due = 0;
    for (int k = 0; k < 2; k++) begin
      if (words[k] > 0) begin
        entry = stream_word(k, words[k] - 1);
        if (entry[79:48] > due)
          due = entry[79:48];
      end
    end
    return due;
  endfunction

  function automatic bit port_ready(input int k);
    return k == 0 ? hit0_ready === 1'b1 : hit1_ready === 1'b1;
  endfunction

  task automatic drive_stream(input int k);
    int index;
    bit transfer;
    logic [79:0] entry;
    index = 0;
    transfer = 1'b0;
    drive_valid[k] = 1'b0;
    while (!stream_abort && (stream_disabled[k] || index < words[k])) begin
      @(negedge clk_core);
      if (stream_abort || !rst_core_n)
        break;
      if (transfer) begin
        entry = stream_word(k, index);
        accept_cycle[k][index] = cycle;
        if (!entry[4]) begin
          if (cycle - case_start <= first_cycles)
            early_hits++;
          if (hits_accepted == 0)
            first_hit_cycle = cycle;
          last_hit_cycle = cycle;
          hits_accepted++;
        end
        index++;
        drive_valid[k] = 1'b0;
      end
      if (stream_disabled[k]) begin
        if (port_ready(k))
          fail($sformatf("hit%0d_ready high on a disabled stream", k));
        if (words[k] > 0) begin
          entry = stream_word(k, 0);
          drive_data[k] = entry[47:0];
          drive_valid[k] = 1'b1;
        end
        transfer = 1'b0;
        continue;
      end
      if (index < words[k]) begin
        entry = stream_word(k, index);
        if (drive_valid[k] || cycle - case_start >= longint'(entry[79:48])) begin
          drive_data[k] = entry[47:0];
          drive_valid[k] = 1'b1;
        end
      end else begin
        drive_valid[k] = 1'b0;
      end
      transfer = drive_valid[k] && port_ready(k);
    end
    if (!stream_disabled[k] || stream_abort)
      drive_valid[k] = 1'b0;
    stream_done[k] = 1'b1;
  endtask

  always @(negedge rst_core_n) begin
    drive_valid[0] = 1'b0;
    drive_valid[1] = 1'b0;
  end


  // case runner

  int unsigned observed_base = 0;
  bit          hit_rate_check;
  int unsigned expected_drops;
  bit          at_release;
  int unsigned first_hits;
  int unsigned first_cycles;
  bit          align_epoch;
  int unsigned end_delay;

  task automatic configure_case(output logic [31:0] end_ctrl, output bit no_reset);
    logic [7:0] addr;
    logic [31:0] data;
    logic [31:0] ctrl;
    end_ctrl = 32'hFFFF_FFFF;
    no_reset = 1'b0;
    ready_mode = 0;
    hit_rate_check = 1'b0;
    expected_drops = 0;
    at_release = 1'b0;
    first_hits = 0;
    first_cycles = 0;
    align_epoch = 1'b0;
    end_delay = 0;
    ctrl = 32'h3;
    for (int i = 1; i <= configs; i++) begin
      addr = config_mem[i][39:32];
      data = config_mem[i][31:0];
      case (addr)
        READY_MODE: begin
          ready_mode = data[31:28];
          ready_value = data[27:0];
        end
        END_CTRL: end_ctrl = data;
        DROPS: expected_drops = data;
        NO_RESET: no_reset = 1'b1;
        HIT_RATE: hit_rate_check = 1'b1;
        AT_RELEASE: at_release = 1'b1;
        FIRST_HITS: begin
          first_hits = data[31:16];
          first_cycles = data[15:0];
        end
        ALIGN: align_epoch = 1'b1;
        END_DELAY: end_delay = data;
        default: if (addr == CTRL) ctrl = data;
      endcase
    end
    stream_disabled[0] = !ctrl[0];
    stream_disabled[1] = !ctrl[1];
  endtask

  task automatic write_config();
    logic [7:0] addr;
    for (int i = 1; i <= configs; i++) begin
      addr = config_mem[i][39:32];
      if (addr < 8'h40) begin
        reg_write(addr[5:0], config_mem[i][31:0]);
        reg_expect(addr[5:0], config_mem[i][31:0] & read_mask(addr[5:0]), 32'hFFFF_FFFF,
                   "configuration read-back");
      end
    end
  endtask

  task automatic wait_idle(input longint unsigned limit, input int mandatory);
    logic [31:0] status;
    longint unsigned start;
    start = cycle;
    forever begin
      repeat (600) @(posedge clk_core);
      reg_read(STATUS, status);
      if (status[2:0] == 3'b000 && observed_record.size() - observed_base >= mandatory)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("case did not finish: STATUS %0h, %0d of %0d records", status,
                       observed_record.size() - observed_base, mandatory));
        break;
      end
    end
    repeat (400) @(posedge clk_core);
  endtask

  // compare the records with the expected multiset
  task automatic check_records(input string name, input bit optional_all, input longint unsigned cutoff);
    int unsigned total;
    bit matched [];
    bit alternative_done [256];
    int alternative_rows [256];
    int group_count [256];
    int group_charge [256];
    int sequence_place [256];
    int sequence_last;
    int sequence_count;
    logic [7:0] kind;
    logic [7:0] group;
    logic [31:0] anchor;
    logic [31:0] bound;
    logic [63:0] mask;
    logic [63:0] value;
    int found;
    int rows;
    int bounded;
    longint unsigned latency;

    total = observed_record.size() - observed_base;
    bounded = 0;
    matched = new[total];
    foreach (group_count[g]) begin
      group_count[g] = 0;
      group_charge[g] = 0;
      alternative_done[g] = 1'b0;
      alternative_rows[g] = 0;
    end
    foreach (sequence_place[g])
      sequence_place[g] = -1;
    rows = 0;
    for (int e = 1; e <= expects; e++) begin
      {kind, group, anchor, bound, mask, value} = expect_mem[e];
      if (kind == GROUP_SUM)
        continue;
      if (kind == ALTERNATIVE) begin
        alternative_rows[group]++;
        if (alternative_done[group])
          continue;
      end
      found = -1;
      for (int o = 0; o < total; o++) begin
        if (!matched[o] && (observed_record[observed_base + o] & mask) == (value & mask)) begin
          found = o;
          break;
        end
      end
      if (found < 0) begin
        if (kind != ALTERNATIVE && !optional_all) begin
          rows++;
          fail($sformatf("%s: missing record %s", name, decode(value)));
          for (int o = 0; o < total; o++)
            if (!matched[o] && observed_record[observed_base + o][62:41] == value[62:41])
              $display("      observed instead %s", decode(observed_record[observed_base + o]));
        end
        continue;
      end
      rows++;
      matched[found] = 1'b1;
      if (kind == ALTERNATIVE)
        alternative_done[group] = 1'b1;
      if (optional_all && observed_cycle[observed_base + found] > cutoff)
        fail($sformatf("%s: record after the core reset %s", name, decode(value)));
      if (kind == GROUPED) begin
        group_count[group] += observed_record[observed_base + found][40:35];
        group_charge[group] += observed_record[observed_base + found][34:21];
      end

      // records that expire together leave in entry order
      if (kind == EXACT && group != 0)
        sequence_place[group] = found;

      // latency from the last hit of the segment
      if (bound != 0) begin
        latency = observed_cycle[observed_base + found] - accept_cycle[anchor[31]][anchor[30:0]];
        if (bound[15:0] != 0 && latency > bound[15:0])
          fail($sformatf("%s: record %s came %0d cycles after its last hit, bound %0d",
                         name, decode(value), latency, bound[15:0]));
        if (latency < bound[31:16])
          fail($sformatf("%s: record %s came %0d cycles after its last hit, before its replay could end (%0d)",
                         name, decode(value), latency, bound[31:16]));
        bounded++;
      end
    end
    for (int g = 0; g < 256; g++) begin
      if (alternative_rows[g] != 0 && !alternative_done[g] && !optional_all) begin
        rows++;
        fail($sformatf("%s: no record matches any of the %0d forms of end point %0d", name,
                       alternative_rows[g], g));
        for (int e = 1; e <= expects; e++) begin
          {kind, group, anchor, bound, mask, value} = expect_mem[e];
          if (kind == ALTERNATIVE && group == g) begin
            $display("      expected one of %s", decode(value));
            for (int o = 0; o < total; o++)
              if (!matched[o] && observed_record[observed_base + o][62:41] == value[62:41])
                $display("      observed instead %s", decode(observed_record[observed_base + o]));
            break;
          end
        end
      end
    end
    for (int e = 1; e <= expects; e++) begin
      {kind, group, anchor, bound, mask, value} = expect_mem[e];
      if (kind != GROUP_SUM || optional_all)
        continue;
      if (group_count[group] != value[15:0] || group_charge[group] != value[47:16])
        fail($sformatf("%s: group %0d holds %0d hits of charge %0d, expected %0d of %0d", name, group,
                       group_count[group], group_charge[group], value[15:0], value[47:16]));
      else
        $display("  %s: group %0d of overlapping end points holds %0d hits, as expected",
                 name, group, value[15:0]);
    end
    for (int o = 0; o < total; o++)
      if (!matched[o])
        fail($sformatf("%s: unexpected record %s", name, decode(observed_record[observed_base + o])));
    sequence_last = -1;
    sequence_count = 0;
    for (int g = 1; g < 256; g++) begin
      if (sequence_place[g] < 0)
        continue;
      if (sequence_place[g] < sequence_last)
        fail($sformatf("%s: record %0d of a flush left before record %0d", name, g, sequence_count));
      sequence_last = sequence_place[g];
      sequence_count++;
    end
    if (sequence_count > 0)
      $display("  %s: %0d records of one flush left in entry order", name, sequence_count);
    if (bounded > 0)
      $display("  %s: %0d records checked against their latency bounds", name, bounded);
    $display("  %s: %0d records observed, %0d expected", name, total, rows);
  endtask

  task automatic check_counters(input string name, input int dropped_expected);
    logic [31:0] count;
    int unsigned sent;
    reg_read(COUNT, count);
    sent = observed_record.size() - sent_base;
    if (count[15:0] != (sent > 65535 ? 65535 : sent))
      fail($sformatf("%s: COUNT.sent is %0d, %0d records were taken", name, count[15:0], sent));
    if (count[31:16] != dropped_expected)
      fail($sformatf("%s: COUNT.dropped is %0d, expected %0d", name, count[31:16], dropped_expected));
    else if (dropped_expected != 0)
      $display("  %s: COUNT.dropped is %0d, as expected", name, count[31:16]);
  endtask

  // A read returns the value of the cycle in which the core performs it. Hold
  // a record at the port, read COUNT, and let the record go 150 ns after the
  // request, when the read has been performed but not yet acknowledged.
  task automatic read_hold_check(input string name);
    logic [31:0] during;
    logic [31:0] after;
    longint unsigned limit;
    manual_ready = 1'b0;
    limit = cycle + 40000;
    while (cand_valid !== 1'b1 && cycle < limit)
      @(posedge clk_core);
    if (cand_valid !== 1'b1) begin
      fail($sformatf("%s: no record came to the port", name));
    end else begin
      fork
        reg_read(COUNT, during);
        begin
          wait (cfg_req === 1'b1);
          #150;
          @(posedge clk_core);
          manual_ready = 1'b1;
          @(posedge clk_core);
          manual_ready = 1'b0;
        end
      join
      reg_read(COUNT, after);
      if (during[15:0] != 0 || after[15:0] != 1)
        fail($sformatf("%s: COUNT.sent read %0d while the record left and %0d after, expected 0 and 1",
                       name, during[15:0], after[15:0]));
      else
        $display("  %s: a read keeps the value of its access cycle", name);
    end
    ready_mode = 0;
  endtask

  // one case from tests/cases: reset, configure, stream, drain and compare
  task automatic run_case(input string name, input int reset_kind = 0, input longint unsigned reset_at = 0,
                          input bit skip_reset = 1'b0);
    logic [31:0] end_ctrl;
    bit no_reset;
    longint unsigned limit;
    longint unsigned reset_cycle;
    int mandatory;
    logic [31:0] count;
    real rate;

    $display("case %s: %0.1f ns", name, $realtime);
    load_case(name);
    configure_case(end_ctrl, no_reset);
    if (!no_reset && !skip_reset)
      reset_pulse(1'b1, 1'b0);
    observed_base = observed_record.size();
    if (!at_release)
      write_config();
    if (name == "workload") begin
      while (cycle < core_release_cycle + 3000)
        @(posedge clk_core);
    end
    mandatory = 0;
    for (int e = 1; e <= expects; e++)
      if (expect_mem[e][207:200] inside {EXACT, GROUPED})
        mandatory++;
    for (int g = 1; g < 256; g++) begin
      for (int e = 1; e <= expects; e++) begin
        if (expect_mem[e][207:200] == ALTERNATIVE && expect_mem[e][199:192] == g) begin
          mandatory++;
          break;
        end
      end
    end

    // start the streams as the core leaves reset, or at a ring address of zero, or now
    if (at_release) begin
      case_start = core_release_cycle;
    end else begin
      if (align_epoch) begin
        while (((cycle - core_release_cycle) & 2047) != 0)
          @(posedge clk_core);
        $display("  %s: streams start at slot %0d after the core reset", name,
                 (cycle - core_release_cycle) / 2);
      end
      @(negedge clk_core);
      case_start = cycle;
    end
    trace_base = core_release_cycle;
    hits_accepted = 0;
    early_hits = 0;
    stream_abort = 1'b0;
    stream_done[0] = 1'b0;
    stream_done[1] = 1'b0;
    reset_cycle = 0;
    fork
      drive_stream(0);
      drive_stream(1);
    join_none
    if (ready_mode == 3)
      read_hold_check(name);
    if (reset_kind != 0) begin
      while (cycle < case_start + reset_at)
        @(posedge clk_core);
      @(negedge clk_core);
      #3;
      $display("  %s: %s reset in mid-traffic at cycle %0d", name, reset_label(reset_kind),
               cycle - case_start);
      reset_cycle = cycle;
      if (reset_kind != 2)
        stream_abort = 1'b1;
      reset_pulse(reset_kind != 2, reset_kind != 1);
    end
    limit = 0;
    while (!(stream_done[0] || stream_disabled[0]) || !(stream_done[1] || stream_disabled[1])) begin
      @(posedge clk_core);
      if (++limit > last_due() + 60000) begin
        fail($sformatf("%s: streams not taken, %0d and %0d words left", name,
                       words[0], words[1]));
        break;
      end
    end
    if (reset_kind == 1 || reset_kind == 3) begin
      stream_abort = 1'b1;
      repeat (3000) @(posedge clk_core);
      check_records(name, 1'b1, reset_cycle);
      return;
    end
    if (hits_accepted > 1) begin
      rate = real'(hits_accepted) / real'(last_hit_cycle - first_hit_cycle + 1);
      $display("  %s: %0d hits taken in %0d cycles, %0.5f a cycle", name, hits_accepted,
               last_hit_cycle - first_hit_cycle + 1, rate);
      if (hit_rate_check && rate < 0.5)
        fail($sformatf("%s: %0.3f hits a cycle, below 0.5", name, rate));
    end
    if (first_hits != 0) begin
      if (early_hits < first_hits)
        fail($sformatf("%s: %0d hits taken in the first %0d cycles after the core reset, expected %0d",
                       name, early_hits, first_cycles, first_hits));
      else
        $display("  %s: %0d hits taken in the first %0d cycles after the core reset", name,
                 early_hits, first_cycles);
    end
    if (end_ctrl != 32'hFFFF_FFFF) begin
      repeat (end_delay) @(posedge clk_core);
      $display("  %s: CTRL set to %0h after the streams", name, end_ctrl);
      reg_write(CTRL, end_ctrl);
    end
    wait_idle(80000, mandatory);
    stream_abort = 1'b1;
    #1;
    drive_valid[0] = 1'b0;
    drive_valid[1] = 1'b0;
    check_records(name, 1'b0, 0);
    check_counters(name, int'(expected_drops));
  endtask

  // workload

  bit trace_check = 1'b0;

  task automatic lookup_figure();
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] second;
    longint unsigned first_cycle;
    longint unsigned second_cycle;
    real per_cycle;
    while (hits_accepted == 0)
      @(posedge clk_core);
    while (cycle < first_hit_cycle + 2400)
      @(posedge clk_core);
    do
      reg_read(STATUS, status);
    while (!status[3] && cycle < first_hit_cycle + 20000);
    if (!status[3])
      fail("STATUS.armed never set in the workload");
    reg_read(LOOKUPS, first);
    first_cycle = cycle;
    repeat (12000) @(posedge clk_core);
    reg_read(LOOKUPS, second);
    second_cycle = cycle;
    if (stream_done[0] || stream_done[1])
      fail("the workload ended before the second LOOKUPS read");
    per_cycle = real'(second - first) / real'(second_cycle - first_cycle);
    $display("  workload: %0d lookups in %0d cycles, %0.5f a cycle", second - first,
             second_cycle - first_cycle, per_cycle);
    $display("FIGURE matcher_lookups_per_cycle %0.3f", per_cycle);
    if ($rtoi(per_cycle * 1000.0 + 0.5) < 1000)
      fail($sformatf("%0.4f matcher lookups a cycle, below 1.0", per_cycle));
  endtask

  task automatic compare_trace(input longint unsigned base);
    string path;
    int count;
    int limit;
    path = {CASES, "workload_trace.hex"};
    if (!file_exists(path)) begin
      fail("tests/cases/workload_trace.hex is missing; run tests/cases/make_trace.sh");
      return;
    end
    $readmemh(path, trace_mem);
    count = int'(trace_mem[0]);
    if (count != observed_record.size() - base)
      fail($sformatf("trace holds %0d records, the run gave %0d", count, observed_record.size() - base));
    limit = count < observed_record.size() - base ? count : observed_record.size() - base;
    for (int i = 0; i < limit; i++) begin
      if (trace_mem[i + 1][63:0] !== observed_record[base + i]
          || trace_mem[i + 1][95:64] != observed_cycle[base + i] - trace_base) begin
        fail($sformatf("trace record %0d: expected %016h at cycle %0d, got %016h at cycle %0d", i,
                       trace_mem[i + 1][63:0], trace_mem[i + 1][95:64], observed_record[base + i],
                       observed_cycle[base + i] - trace_base));
        break;
      end
    end
    if (errors == 0)
      $display("  workload: %0d records equal the trace, cycle for cycle", count);
  endtask

  task automatic workload_figures();
    real rate;
    rate = real'(hits_accepted) / real'(last_hit_cycle - first_hit_cycle + 1);
    $display("FIGURE hits_per_cycle %0.3f", rate);
    if (rate < 0.5)
      fail($sformatf("%0.3f hits a cycle, below 0.5", rate));
    $display("FIGURE cycles %0d", cycle);
    if (trace_check)
      compare_trace(observed_base);
  endtask

  // registers

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] patterns [4];
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_A5A5;
    patterns[3] = 32'h5A5A_5A5A;

    $display("registers: reset values");
    for (int a = 0; a < 11; a++)
      reg_expect(a[5:0], reset_value(a[5:0]), 32'hFFFF_FFF7, "reset value");
    reg_read(STATUS, status);
    if (status != 0)
      fail($sformatf("STATUS is %0h straight after reset", status));

    $display("registers: STATUS.armed stays low for 1,024 slots");
    while (cycle < core_release_cycle + 1850)
      @(posedge clk_core);
    reg_expect(STATUS, 32'h0, 32'hFFFF_FFFF, "not armed before slot 1,024");

    $display("registers: write and read back");
    for (int a = 1; a < 8; a++) begin
      foreach (patterns[p]) begin
        reg_write(a[5:0], patterns[p]);
        reg_expect(a[5:0], patterns[p] & read_mask(a[5:0]), 32'hFFFF_FFFF, "read-back");
      end
      reg_write(a[5:0], reset_value(a[5:0]));
    end

    $display("registers: read-only and unmapped addresses");
    for (int a = 0; a < 64; a++) begin
      if (a >= 1 && a < 8)
        continue;
      reg_write(a[5:0], 32'hFFFF_FFFF);
      reg_expect(a[5:0], reset_value(a[5:0]), a == 8 ? 32'hFFFF_FFF7 : 32'hFFFF_FFFF, "ignored write");
    end

    $display("registers: THRESH ceiling field");
    reg_write(THRESH, 32'h3F00_0005);
    reg_expect(THRESH, 32'h0000_0005, 32'hFFFF_FFFF, "THRESH[29:24] reads zero");

    $display("registers: STATUS.armed after 1,024 slots");
    while (cycle < core_release_cycle + 2100)
      @(posedge clk_core);
    reg_expect(STATUS, 32'h8, 32'hFFFF_FFFF, "armed and idle");
    reg_expect(LOOKUPS, 32'h0, 32'hFFFF_FFFF, "no comparisons without hits");
    reg_expect(COUNT, 32'h0, 32'hFFFF_FFFF, "no records");

    $display("registers: core reset restores the register file");
    reg_write(CHAIN, 32'h0012_3456);
    reset_pulse(1'b1, 1'b0);
    reg_expect(CHAIN, reset_value(CHAIN), 32'hFFFF_FFFF, "after core reset");
    reg_write(CHAIN, 32'h0012_3456);
    reset_pulse(1'b0, 1'b1);
    reg_expect(CHAIN, 32'h0012_3456, 32'hFFFF_FFFF, "kept through cfg reset");
    reg_write(CHAIN, reset_value(CHAIN));

    $display("registers: read data held from the access cycle");
    run_case("read_hold");
  endtask

  // reset sweeps

  int outcomes [5];

  function automatic string reset_label(input int kind);
    if (kind == 1)
      return "core";
    if (kind == 2)
      return "cfg";
    return "core and cfg";
  endfunction

  // one access cut by a reset that starts offset ns after the request
  task automatic reset_trial(input int kind, input bit we, input real offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] final_value;
    realtime assert_time;
    realtime release_time;
    realtime start_time;
    bit acked;
    bit acked_before;
    bit started_after;
    logic [31:0] read_data;
    bit core;
    bit cfg;
    core = kind != 2;
    cfg = kind != 1;
    old_value = 32'h0012_3456 ^ {8'h0, $urandom()} & 32'h00FF_FFFF;
    new_value = ~old_value & 32'h00FF_FFFF;
    reg_write(CHAIN, old_value);
    @(negedge clk_cfg);
    start_time = $realtime + 3 * cfg_period;
    acked = 1'b0;
    fork
      begin
        repeat (2) @(negedge clk_cfg);
        cfg_access(we, CHAIN, new_value);
        acked = access_ok;
        read_data = access_data;
      end
      begin
        #(start_time - $realtime + offset);
        assert_time = $realtime;
        reset_pulse(core, cfg);
        release_time = $realtime;
      end
    join
    started_after = request_time >= release_time;
    acked_before = ack_rise_time >= request_time
                   && (ack_rise_time < assert_time || (core && !cfg && ack_rise_edges <= 2 && ack_rise_in_core_reset));
    if (!cfg && !acked)
      fail($sformatf("core reset %0.0f ns into a %s: the access was not acknowledged", offset,
                     we ? "write" : "read"));

    // an access in the first cycle after release
    reg_expect(ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("first access after reset at %0.0f ns", offset));
    reg_read(CHAIN, final_value);

    if (started_after)
      outcomes[0]++;
    else if (acked_before)
      outcomes[1]++;
    else if (!cfg)
      outcomes[2]++;
    else if (final_value === (we ? new_value : old_value) && we)
      outcomes[3]++;
    else
      outcomes[4]++;

    if (!we && acked_before && read_data !== old_value)
      fail($sformatf("reset at %0.0f ns: read before reset gave %08h, expected %08h", offset, read_data,
                     old_value));
    case (kind)
      1: begin
        if (acked_before) begin
          if (final_value !== reset_value(CHAIN))
            fail($sformatf("core reset at %0.0f ns after the %s: CHAIN %08h, expected reset value",
                           offset, we ? "write" : "read", final_value));
        end else begin
          if (we && final_value !== new_value)
            fail($sformatf("core reset at %0.0f ns: write not served after the reset, CHAIN %08h",
                           offset, final_value));
          if (!we && (read_data !== reset_value(CHAIN) || final_value !== reset_value(CHAIN)))
            fail($sformatf("core reset at %0.0f ns: read gave %08h, CHAIN %08h, expected reset values",
                           offset, read_data, final_value));
        end
      end
      2: begin
        if (started_after || acked_before) begin
          if (final_value !== (we ? new_value : old_value))
            fail($sformatf("cfg reset at %0.0f ns after a completed %s: CHAIN %08h", offset,
                           we ? "write" : "read", final_value));
        end else if (final_value !== old_value && !(we && final_value === new_value)) begin
          fail($sformatf("cfg reset at %0.0f ns: CHAIN %08h is neither %08h nor %08h", offset,
                         final_value, old_value, new_value));
        end
      end
      default: begin
        if (started_after) begin
          if (final_value !== (we ? new_value : reset_value(CHAIN)))
            fail($sformatf("both resets before the access at %0.0f ns: CHAIN %08h", offset, final_value));
        end else if (final_value !== reset_value(CHAIN)) begin
          fail($sformatf("both resets at %0.0f ns: CHAIN %08h, expected the reset value", offset,
                         final_value));
        end
      end
    endcase
  endtask

  // the core keeps the acknowledge of an access that a core reset overtakes,
  // while a slow host holds its request
  task automatic slow_host_trial(input int hold, input int after);
    logic [31:0] final_value;
    reg_write(CHAIN, 32'h0033_2211);
    host_hold = hold;
    fork
      cfg_access(1'b1, CHAIN, 32'h00CC_DDEE);
      begin
        wait (cfg_ack === 1'b1);
        repeat (after) @(negedge clk_cfg);
        #7;
        reset_pulse(1'b1, 1'b0);
      end
    join
    host_hold = 0;
    if (!access_ok)
      fail($sformatf("slow host, core reset %0d cycles after cfg_ack: the access did not complete", after));
    reg_read(CHAIN, final_value);
    if (final_value !== reset_value(CHAIN))
      fail($sformatf("slow host, core reset %0d cycles after cfg_ack: CHAIN %08h, the write was repeated",
                     after, final_value));
  endtask

  task automatic reset_sweep(input int kind);
    string label;
    string access;
    real jitter;
    label = reset_label(kind);
    $display("reset sweep: %s reset over a register access", label);
    for (int we = 0; we < 2; we++) begin
      access = we ? "write" : "read";
      outcomes = '{default: 0};
      for (int step = -6; step <= 44; step++) begin
        jitter = kind == 3 ? real'($urandom_range(0, 240)) / 10.0 : 0.0;
        reset_trial(kind, we[0], 25.0 * step + 3.0 + jitter);
      end
      $display("  %s reset over 51 %s accesses: %0d before the request, %0d after the acknowledge,",
               label, access, outcomes[0], outcomes[1]);
      $display("    %0d served after the reset, %0d cut and performed, %0d cut and lost; %0d errors so far",
               outcomes[2], outcomes[3], outcomes[4], errors);
    end

    // every clk_core cycle around the core's write, and every clk_cfg cycle up to the acknowledge
    outcomes = '{default: 0};
    if (kind == 2) begin
      for (int step = 0; step < 48; step++)
        reset_trial(kind, 1'b1, 30.0 + 3.0 * step);
      $display("  cfg reset in 48 steps of 3 ns around the core's write: %0d performed, %0d lost; %0d errors so far",
               outcomes[3], outcomes[4], errors);
    end else begin
      for (int step = 0; step < 50; step++)
        reset_trial(kind, 1'b1, 60.0 + 8.0 * step);
      $display("  %s reset in 50 steps of 8 ns from the core's write to cfg_ack: %0d acknowledged before,",
               label, outcomes[1]);
      $display("    %0d served after the reset, %0d cut; %0d errors so far", outcomes[2],
               outcomes[3] + outcomes[4], errors);
    end

    // a core reset while cfg_ack and cfg_req are both high
    if (kind == 1) begin
      for (int after = 0; after < 4; after++)
        slow_host_trial(4, after);
      $display("  core reset while a slow host holds cfg_req after cfg_ack: %0d errors so far", errors);
    end

    // an access in the first cycle after a reset with nothing in flight
    reset_pulse(kind != 2, kind != 1);
    reg_write(MATCH, 32'h0003_0015);
    reg_expect(MATCH, 32'h0003_0015, 32'hFFFF_FFFF, "access straight after reset");
    reg_write(MATCH, reset_value(MATCH));
  endtask

  // test-mode reset of the register port

  task automatic raise_read();
    cfg_we = 1'b0;
    cfg_addr = ID;
    request_id++;
    request_time = $realtime;
    cfg_req = 1'b1;
  endtask

  // count clk_cfg edges up to cfg_ack, then finish the handshake
  task automatic count_to_ack(input string what, output int edges);
    edges = 0;
    do begin
      @(posedge clk_cfg);
      edges++;
      @(negedge clk_cfg);
    end while (cfg_ack !== 1'b1 && edges < 40);
    if (cfg_ack !== 1'b1)
      fail($sformatf("%s: no cfg_ack", what));
    else if (cfg_rdata !== ID_VALUE)
      fail($sformatf("%s: ID reads %08h", what, cfg_rdata));
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    repeat (40) begin
      @(negedge clk_cfg);
      if (cfg_ack === 1'b0)
        break;
    end
    if (cfg_ack !== 1'b0)
      fail($sformatf("%s: cfg_ack stays high", what));
  endtask

  // With test_mode set, rst_cfg_n clears the clk_cfg flops without a clock
  // edge. Pulse it with clk_cfg stopped low, optionally while a read waits
  // for cfg_ack, and restart clk_cfg at the same phase to clk_core each time,
  // so that the read after the reset takes the same number of edges.
  task automatic stopped_clock_reset(input bit cut, input int cut_edges, output int edges);
    if (cut) begin
      @(negedge clk_cfg);
      raise_read();
      repeat (cut_edges) @(posedge clk_cfg);
    end
    cfg_clock_stop = 1'b1;
    @(negedge clk_cfg);
    if (cut && cfg_ack !== 1'b0)
      fail("cfg_ack rose before the test-mode reset");
    reset_pulse(1'b0, 1'b1);
    #(2 * cfg_period);
    raise_read();
    @(posedge clk_core);
    #3;
    cfg_clock_stop = 1'b0;
    count_to_ack(cut ? "read after a reset cut into a read" : "read after an idle reset", edges);
  endtask

  task automatic test_mode_reset();
    int running;
    int idle;
    int cut;
    $display("test mode: cfg reset with clk_cfg stopped");
    @(negedge clk_cfg);
    test_mode = 1'b1;
    @(negedge clk_cfg);
    raise_read();
    count_to_ack("read in test mode", running);
    stopped_clock_reset(1'b0, 0, idle);
    stopped_clock_reset(1'b1, running - 1, cut);
    $display("  cfg_ack %0d clk_cfg edges after the request, %0d after an idle reset, %0d after a cut one",
             running, idle, cut);
    if (cut != idle)
      fail($sformatf("a test-mode reset cut into a read left the port %0d edges slower", cut - idle));
    @(negedge clk_cfg);
    test_mode = 1'b0;
    reg_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "first access after test mode");
  endtask

  // main

  initial begin
    longint unsigned limit_ns;
    int seed;
    int reset_kind;
    string names [$];
    limit_ns = 10_000_000;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_ns=%d", limit_ns));
    trace_print = $test$plusargs("trace_print");
    trace_check = $test$plusargs("trace_check");
    void'($urandom(seed));
    drive_valid[0] = 1'b0;
    drive_valid[1] = 1'b0;
    drive_data[0] = '0;
    drive_data[1] = '0;
    stream_disabled[0] = 1'b0;
    stream_disabled[1] = 1'b0;
    $display("test %s: clk_core %0.2f ns, clk_cfg %0.1f ns", test_name, core_period, cfg_period);

    fork
      begin
        #(limit_ns);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // assert both resets on a falling edge, so that no flop keeps its start value
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(RESET_NS + 2.0);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_cfg);

    reset_kind = 0;
    case (test_name)
      "workload": names = '{"workload"};
      "scrub": names = '{"scrub", "homes"};
      "quiet": names = '{"quiet_markers", "idle_stream", "disabled_stream", "flush_disable",
                         "flush_enabled", "flush_after", "ages_gap1", "ages_gap7", "ages_gap8"};
      "michel": names = '{"michel_forward", "michel_along", "lone_muon", "overlap", "fit_edges", "saturation",
                          "home_reuse", "channel0_moved", "three_tracks", "channel_edges", "edges",
                          "low_rule", "bypass", "fit_cuts"};
      "burst": names = '{"burst_tracks", "end_burst", "table", "table_saturated", "long_stall"};
      "wrap": names = '{"wrap", "age_jump"};
      "stalls": names = '{"stalls"};
      "registers": ;
      "reset_core": reset_kind = 1;
      "reset_cfg": reset_kind = 2;
      "reset_both": reset_kind = 3;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (reset_kind != 0)
      names = '{"reset_traffic", "reset_after"};
    if (reset_kind == 1)
      names.push_back("first_slots");

    foreach (names[i]) begin
      if (names[i] == "workload") begin
        fork
          lookup_figure();
        join_none
      end
      run_case(names[i], names[i] == "reset_traffic" ? reset_kind : 0, 1500,
               names[i] == "reset_after" && reset_kind != 2);
    end
    if (test_name == "workload")
      workload_figures();
    if (test_name == "registers")
      test_registers();
    if (reset_kind != 0)
      reset_sweep(reset_kind);
    if (reset_kind == 2)
      test_mode_reset();

    $display("test %s: %0d errors, %0d cycles, %0d records", test_name, errors, cycle,
             observed_record.size());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
