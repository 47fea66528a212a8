// Chainer hold test

`timescale 1ns/1ps

module chainer_hold_tb;

  localparam real PERIOD = 12.0;
  localparam int GAP = 8;
  localparam int LOW = 4;
  localparam int HIGH = 40;
  localparam int AGE_STEP = (GAP + 1) / 2;
  localparam int START_TICK = 100;
  localparam int DENSE_LOW = 100;
  localparam int DENSE_HIGH = 110;
  localparam int DENSE_ROUNDS = 45;
  localparam int TAIL_SLOTS = 240;
  localparam int MAX_SLOTS = 2000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        slot_start = 1'b1;
  logic        iss_hit = 1'b0;
  logic [7:0]  iss_channel = 8'd0;
  logic [13:0] iss_tick = 14'd0;
  logic [13:0] iss_integral = 14'd0;
  logic [9:0]  iss_ring = 10'd0;
  logic        end_ready = 1'b1;
  wire         hold_request;
  wire         tag_valid;
  wire  [9:0]  tag_ring;
  wire         tag_has_home;
  wire  [8:0]  tag_home;
  wire         end_valid;
  wire  [8:0]  end_home;
  wire  [7:0]  end_channel;
  wire  [13:0] end_tick;
  wire         end_full;
  wire  [2:0]  end_pointer;
  wire         chg_valid;
  wire  [31:0] chg_data;
  wire         segments_open;
  wire         chainer_busy;

  chainer dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .slot_start   (slot_start),
    .iss_hit      (iss_hit),
    .iss_channel  (iss_channel),
    .iss_tick     (iss_tick),
    .iss_integral (iss_integral),
    .iss_ring     (iss_ring),
    .cfg_gap      (8'(GAP)),
    .cfg_low      (8'(LOW)),
    .cfg_high     (8'(HIGH)),
    .cfg_flush    (1'b0),
    .hold_request (hold_request),
    .tag_valid    (tag_valid),
    .tag_ring     (tag_ring),
    .tag_has_home (tag_has_home),
    .tag_home     (tag_home),
    .end_valid    (end_valid),
    .end_ready    (end_ready),
    .end_home     (end_home),
    .end_channel  (end_channel),
    .end_tick     (end_tick),
    .end_full     (end_full),
    .end_pointer  (end_pointer),
    .chg_read     (1'b0),
    .chg_home     (9'd0),
    .chg_word     (1'b0),
    .chg_valid    (chg_valid),
    .chg_data     (chg_data),
    .rel_valid    (1'b0),
    .rel_home     (9'd0),
    .segments_open (segments_open),
    .chainer_busy (chainer_busy)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  int unsigned errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("chainer_hold: error at %0.1f ns: %s", $realtime, text);
  endtask

  // Plan of issued words

  typedef struct {
    bit          hit;
    logic [7:0]  channel;
    logic [13:0] tick;
    logic [7:0]  charge;
  } word_t;

  word_t plan [$];

  function automatic void add_hit(input int channel, input int tick, input int charge);
    word_t word;
    word.hit = 1'b1;
    word.channel = 8'(channel);
    word.tick = 14'(tick);
    word.charge = 8'(charge);
    plan.push_back(word);
  endfunction

  function automatic void add_tick(input int tick);
    word_t word;
    word.hit = 1'b0;
    word.channel = 8'd0;
    word.tick = 14'(tick);
    word.charge = 8'd0;
    plan.push_back(word);
  endfunction

  // Order the dense channels so that hits two slots apart are two or more
  // channels apart. The update of a hit then never covers c-1, c or c+1 of
  // the hit two slots later, which reads all three in way 0.
  int dense_order [$];

  task automatic build_plan();
    int tick;
    int opener;

    for (int channel = DENSE_LOW; channel <= DENSE_HIGH; channel += 2)
      dense_order.push_back(channel);
    for (int channel = DENSE_LOW + 1; channel <= DENSE_HIGH; channel += 2)
      dense_order.push_back(channel);

    // Settle the age base
    for (int slot = 0; slot < 4; slot++)
      add_tick(START_TICK);

    // Open the first stale batch, one hit each
    for (int channel = 10; channel <= 88; channel += 2)
      add_hit(channel, START_TICK, 20);

    // Open the dense block. Even channels get the high-charge bit and odd
    // ones a charge below the low cut, so that no opening hit joins a
    // neighbour.
    for (int channel = DENSE_LOW; channel <= DENSE_HIGH; channel += 2)
      add_hit(channel, START_TICK, 50);
    for (int channel = DENSE_LOW + 1; channel <= DENSE_HIGH; channel += 2)
      add_hit(channel, START_TICK, 2);

    // Extend the dense block in place, one tick a round, and open a second
    // stale batch between rounds 15 and 34
    opener = 130;
    for (int round = 0; round < DENSE_ROUNDS; round++) begin
      tick = START_TICK + 1 + round;
      foreach (dense_order[index])
        add_hit(dense_order[index], tick, 20);
      if (round >= 15 && round < 35) begin
        add_hit(opener, tick, 20);
        opener += 3;
      end
    end

    // Let every head go stale
    for (int slot = 0; slot < TAIL_SLOTS; slot++)
      add_tick(tick + 1 + slot / 2);
  endtask

  // Segment scoreboard, one segment a channel

  bit          tracked [256];
  bit          dense [256];
  int unsigned hits [256];
  logic [13:0] last_tick [256];
  bit          home_known [256];
  logic [8:0]  home [256];
  int unsigned ends [256];
  bit          slot_hit [1024];
  logic [7:0]  slot_channel [1024];

  int unsigned segments = 0;
  int unsigned ended = 0;
  int unsigned hold_slots = 0;
  int unsigned hold_cycles = 0;
  int unsigned closes = 0;
  int unsigned late_reads = 0;
  int unsigned missing = 0;
  int unsigned slots = 0;
  int unsigned dense_hits_left = 0;
  bit          plan_done = 1'b0;

  // Issue one word a slot, as the ingress does

  bit          hold_seen = 1'b0;
  logic [13:0] live_tick = 14'd0;

  always @(posedge clk) begin
    if (rst_n) begin
      slot_start <= ~slot_start;
      if ($isunknown(hold_request))
        fail("hold_request is unknown");
      if (hold_request)
        hold_cycles++;
      if (slot_start) begin
        hold_seen <= hold_request;
      end else begin
        slots++;
        iss_ring <= iss_ring + 10'd1;
        slot_hit[10'(iss_ring + 10'd1)] = 1'b0;
        if (hold_seen || hold_request) begin
          hold_slots++;
          iss_hit <= 1'b0;
          iss_tick <= live_tick;
        end else if (plan.size() > 0) begin
          word_t word;
          word = plan.pop_front();
          live_tick = word.tick;
          iss_hit <= word.hit;
          iss_channel <= word.channel;
          iss_tick <= word.tick;
          iss_integral <= {word.charge, 6'd0};
          if (word.hit)
            issue_hit(10'(iss_ring + 10'd1), word.channel, word.tick);
        end else begin
          iss_hit <= 1'b0;
          plan_done = 1'b1;
        end
        if (slots % 100 == 0)
          $display("chainer_hold: slot %0d, live tick %0d, %0d segments, %0d ended, %0d held slots",
                   slots, live_tick, segments, ended, hold_slots);
      end
    end
  end

  task automatic issue_hit(input logic [9:0] ring, input logic [7:0] channel, input logic [13:0] tick);
    slot_hit[ring] = 1'b1;
    slot_channel[ring] = channel;
    if (!tracked[channel]) begin
      tracked[channel] = 1'b1;
      dense[channel] = channel >= DENSE_LOW && channel <= DENSE_HIGH;
      hits[channel] = 0;
      segments++;
    end
    hits[channel]++;
    last_tick[channel] = tick;
    if (dense[channel])
      dense_hits_left--;
  endtask

  // Check the home of every hit against its segment

  always @(posedge clk) begin
    if (rst_n && tag_valid) begin
      if (!slot_hit[tag_ring]) begin
        if (tag_has_home)
          fail($sformatf("tick-only slot %0d tagged with home %0d", tag_ring, tag_home));
      end else if (!tag_has_home) begin
        fail($sformatf("hit of slot %0d on channel %0d neither joined nor opened", tag_ring, slot_channel[tag_ring]));
      end else if (!home_known[slot_channel[tag_ring]]) begin
        home_known[slot_channel[tag_ring]] = 1'b1;
        home[slot_channel[tag_ring]] = tag_home;
      end else if (tag_home != home[slot_channel[tag_ring]]) begin
        fail($sformatf("hit of slot %0d on channel %0d took home %0d, its segment has %0d",
                       tag_ring, slot_channel[tag_ring], tag_home, home[slot_channel[tag_ring]]));
      end
    end
  end

  // Check every ended segment against the scoreboard

  always @(posedge clk) begin
    if (rst_n && end_valid && end_ready) begin
      ended++;
      if ($isunknown({end_channel, end_tick, end_home, end_full, end_pointer}))
        fail("end entry has unknown bits");
      else if (!tracked[end_channel])
        fail($sformatf("channel %0d ended, no segment was opened there", end_channel));
      else begin
        ends[end_channel]++;
        if (ends[end_channel] > 1)
          fail($sformatf("channel %0d ended %0d times", end_channel, ends[end_channel]));
        if (dense[end_channel] && dense_hits_left > 0)
          fail($sformatf("dense channel %0d ended while the block is extended", end_channel));
        if (end_tick != last_tick[end_channel])
          fail($sformatf("channel %0d ended with tick %0d, its last hit had %0d", end_channel, end_tick, last_tick[end_channel]));
        if (14'(live_tick - end_tick) <= 14'(2 * AGE_STEP))
          fail($sformatf("channel %0d ended at live tick %0d, before it was stale", end_channel, live_tick));
        if (end_pointer != 3'(hits[end_channel]) || end_full != (hits[end_channel] >= 8))
          fail($sformatf("channel %0d ended with pointer %0d and full %0b after %0d hits",
                         end_channel, end_pointer, end_full, hits[end_channel]));
        if (home_known[end_channel] && end_home != home[end_channel])
          fail($sformatf("channel %0d ended with home %0d, it opened with %0d", end_channel, end_home, home[end_channel]));
      end
    end
  end

  // A closed head is read in its slot, or in the first cycle of the held
  // slot after it
  property closed_head_read;
    logic [8:0] position;
    @(posedge clk) disable iff (!rst_n)
      (dut.u_scrubber.close, position = dut.u_scrubber.target)
      |-> ##[0:2] ((dut.u_scrubber.read_port0 || dut.u_scrubber.read_port1) && dut.u_scrubber.read_target == position);
  endproperty

  assert property (closed_head_read)
  else begin
    late_reads++;
    fail($sformatf("head of channel %0d, way %0d, closed by the scrubber, was not read by the first cycle of the next slot",
                   dut.u_scrubber.target[8:1], dut.u_scrubber.target[0]));
  end

  always @(posedge clk)
    if (rst_n && dut.u_scrubber.close)
      closes++;

  // A held slot ends two heads: the one closed for it in its first cycle,
  // and in its second cycle the next target, wherever another stale head is
  // open at its start and the end queue has room
  int unsigned single_reads = 0;
  bit          second_due = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (second_due && !(dut.u_scrubber.read_port0 || dut.u_scrubber.read_port1)) begin
        single_reads++;
        fail("a held slot read one head while another stale head was open");
      end
      second_due <= dut.u_scrubber.held_read && $countones(dut.head_stale) > 0 && dut.u_scrubber.queue_spare;
    end
  end

  // Run the plan and judge

  initial begin
    build_plan();
    foreach (plan[index])
      if (plan[index].hit && plan[index].channel >= DENSE_LOW && plan[index].channel <= DENSE_HIGH)
        dense_hits_left++;
    $display("chainer_hold: %0d words planned, gap %0d, low %0d, high %0d", plan.size(), GAP, LOW, HIGH);

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    while (!plan_done && slots < MAX_SLOTS)
      @(posedge clk);
    repeat (20) @(posedge clk);

    if (!plan_done)
      fail($sformatf("plan not issued after %0d slots", slots));
    for (int channel = 0; channel < 256; channel++) begin
      if (tracked[channel] && ends[channel] == 0) begin
        missing++;
        if (missing <= 5)
          $display("chainer_hold: channel %0d (%0d hits, last tick %0d) never ended", channel, hits[channel], last_tick[channel]);
      end
    end
    if (missing > 0)
      fail($sformatf("%0d of %0d segments never ended", missing, segments));
    if (hold_slots == 0)
      fail("hold_request was never raised");
    if (end_valid || segments_open)
      fail("segments still open or queued at the end");

    $display("chainer_hold: %0d slots, %0d held slots, %0d hold cycles, %0d closes, %0d segments, %0d ended",
             slots, hold_slots, hold_cycles, closes, segments, ended);
    if (errors == 0) begin
      $display("RESULT PASS");
      $finish;
    end
    $display("RESULT FAIL %0d segments never ended, %0d closed heads read late, %0d held slots, %0d held slots with one read, %0d errors",
             missing, late_reads, hold_slots, single_reads, errors);
    $fatal(1, "chainer hold test failed");
  end

endmodule
