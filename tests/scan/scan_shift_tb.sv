// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CFG_CHAIN = 7;
  localparam real PERIOD = 50.0;

  logic       clk_core = 1'b0;
  logic       clk_cfg = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire        hit0_ready;
  wire        hit1_ready;
  wire [63:0] cand_data;
  wire        cand_valid;
  wire        cfg_ack;
  wire [31:0] cfg_rdata;

  // Shift mode with the resets released. test_mode passes the reset pins
  // straight to the flops, so no synchronizer needs a clock to let go.
  godwit_trg dut (
    .hit0_data  (48'h0),
    .hit0_valid (1'b0),
    .hit0_ready (hit0_ready),
    .hit1_data  (48'h0),
    .hit1_valid (1'b0),
    .hit1_ready (hit1_ready),
    .cand_data  (cand_data),
    .cand_valid (cand_valid),
    .cand_ready (1'b0),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (6'h0),
    .cfg_wdata  (32'h0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (1'b1),
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks at the shift period
  always #(PERIOD / 2.0) clk_core = ~clk_core;
  always #(PERIOD / 2.0) clk_cfg = ~clk_cfg;

  int length [CHAINS];
  bit invert [CHAINS];
  int extra = 64;
  int seed = 1;
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit finished [CHAINS];

  // Shift one chain: drive a bit on each falling edge and compare scan_out
  // with the bit driven exactly length cycles earlier, inverted where the
  // chain holds an odd number of inverters
  task automatic shift_chain(input int chain);
    bit pattern [];
    int bits;
    int cycles;
    logic expected;

    bits = length[chain] + extra;
    cycles = bits + length[chain];
    pattern = new[bits];
    foreach (pattern[i])
      pattern[i] = $urandom_range(1);
    mismatches[chain] = 0;
    first_mismatch[chain] = -1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (chain == CFG_CHAIN)
        @(negedge clk_cfg);
      else
        @(negedge clk_core);
      if (cycle >= length[chain]) begin
        expected = pattern[cycle - length[chain]] ^ invert[chain];
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 4)
            $display("scan: chain %0d bit %0d reads %b, expected %b", chain, cycle - length[chain],
                     scan_out[chain], expected);
          if (first_mismatch[chain] < 0)
            first_mismatch[chain] = cycle - length[chain];
          mismatches[chain]++;
        end
      end
      scan_in[chain] = cycle < bits ? pattern[cycle] : 1'b0;
    end

    $display("scan: chain %0d, %0d flops, %0d bits compared, %0d mismatches", chain, length[chain], bits,
             mismatches[chain]);
    finished[chain] = 1'b1;
  endtask

  initial begin
    int failed;
    int longest;
    string reason;

    // Read the chain lengths
    failed = 0;
    longest = 0;
    void'($value$plusargs("extra=%d", extra));
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("RESULT FAIL no length given for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        invert[chain] = 1'b0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    void'($urandom(seed));
    $display("scan: %0d chains, longest %0d flops, %0d extra bits, seed %0d", CHAINS, longest, extra, seed);

    // Stop a hung run
    fork
      begin
        #((2 * longest + extra + 10) * PERIOD);
        $display("RESULT FAIL watchdog after %0d shift cycles", 2 * longest + extra + 10);
        $finish;
      end
    join_none

    // Shift all chains at once
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    wait (finished.and());

    reason = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        failed++;
        reason = {reason, $sformatf(" chain %0d (%0d mismatches from bit %0d)", chain, mismatches[chain],
                                    first_mismatch[chain])};
      end
    end
    if (failed == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL%s", reason);
    $finish;
  end

endmodule
