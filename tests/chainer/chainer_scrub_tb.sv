// Chainer scrub test

`timescale 1ns/1ps

module chainer_scrub_tb;

  localparam real PERIOD = 12.0;
  localparam int GAP = 8;
  localparam int LOW = 4;
  localparam int HIGH = 40;
  localparam int AGE_STEP = (GAP + 1) / 2;
  localparam int HELD_ROUNDS = 40;
  localparam int MAX_SLOTS = 4000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        slot_start = 1'b1;
  logic        iss_hit = 1'b0;
  logic [7:0]  iss_channel = 8'd0;
  logic [13:0] iss_tick = 14'd0;
  logic [13:0] iss_integral = 14'd0;
  logic [9:0]  iss_ring = 10'd0;
  logic        flush = 1'b0;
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
    .cfg_flush    (flush),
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
    if (errors <= 30)
      $display("chainer_scrub: error at %0.1f ns: %s", $realtime, text);
  endtask

  // Plan of issued words. An idle entry issues tick-only words until no
  // segment is open, and a phase entry only names the next phase.

  typedef enum {HIT, TICK, IDLE, PHASE} kind_t;

  typedef struct {
    kind_t       kind;
    logic [7:0]  channel;
    logic [13:0] tick;
    logic [7:0]  charge;
    bit          flush;
    string       name;
  } word_t;

  word_t plan [$];
  bit    plan_flush = 1'b0;
  int    plan_tick = 0;

  function automatic void add_hit(input int channel, input int charge);
    word_t word;
    word.kind = HIT;
    word.channel = 8'(channel);
    word.tick = 14'(plan_tick);
    word.charge = 8'(charge);
    word.flush = plan_flush;
    plan.push_back(word);
  endfunction

  function automatic void add_ticks(input int count);
    word_t word;
    word.kind = TICK;
    word.channel = 8'd0;
    word.tick = 14'(plan_tick);
    word.charge = 8'd0;
    word.flush = plan_flush;
    for (int slot = 0; slot < count; slot++)
      plan.push_back(word);
  endfunction

  function automatic void add_idle();
    word_t word;
    word.kind = IDLE;
    word.tick = 14'(plan_tick);
    word.flush = 1'b0;
    plan.push_back(word);
  endfunction

  function automatic void add_phase(input string name);
    word_t word;
    word.kind = PHASE;
    word.name = name;
    plan.push_back(word);
  endfunction

  // End every open head
  function automatic void end_all();
    plan_tick += 3 * AGE_STEP;
    add_ticks(1);
    add_idle();
  endfunction

  task automatic build_plan();
    plan_tick = 1000;
    add_ticks(4);

    // Hits keep joining three heads while the flush makes every head stale,
    // so that the scrubber picks heads that an update reaches before their
    // close. The one-hit heads below them are ended first.
    add_phase("flush");
    plan_flush = 1'b1;
    for (int channel = 10; channel <= 40; channel += 2)
      add_hit(channel, 20);
    for (int round = 0; round < 25; round++)
      for (int channel = 200; channel <= 208; channel += 4)
        add_hit(channel, 20);
    add_ticks(40);
    plan_flush = 1'b0;
    add_idle();

    // Batch A (40 heads) goes stale one age step before head B on channel
    // 10, and the tick then stands still, so that the early map must put
    // all of A ahead of B
    add_phase("order");
    plan_tick += 20;
    add_ticks(4);
    for (int channel = 130; channel <= 208; channel += 2)
      add_hit(channel, 20);
    plan_tick += AGE_STEP;
    add_hit(10, 20);
    for (int slot = 0; slot < 3 * AGE_STEP; slot++) begin
      plan_tick++;
      add_ticks(1);
    end
    add_ticks(70);
    end_all();

    // Batch C (40 heads) goes stale at once. Pairs then open above it, even
    // channels with the high-charge bit and odd ones below the low cut, and
    // hits join the odd heads in place. Each hit reads c-1 and c in way 0
    // and no head is ever open on c+1, so no slot may be held.
    add_phase("ports");
    plan_tick += 20;
    add_ticks(4);
    for (int channel = 10; channel <= 88; channel += 2)
      add_hit(channel, 20);
    plan_tick += 3 * AGE_STEP;
    add_ticks(1);
    for (int pair = 100; pair <= 112; pair += 4) begin
      add_hit(pair, 50);
      add_hit(pair + 1, 2);
    end
    for (int round = 0; round < 12; round++)
      for (int pair = 100; pair <= 112; pair += 4)
        add_hit(pair + 1, 20);
    end_all();

    // Head H1 on channel 50 reaches age 1 when H0 opens on channel 20. The
    // tick then jumps by two and a half steps, which makes H1 stale and
    // leaves H0 at age 2. The base then lies two ticks behind the live tick,
    // and H0 must go stale two ticks later, not a whole step later.
    add_phase("ageing");
    plan_tick += 20;
    add_ticks(4);
    add_hit(50, 20);
    add_ticks(2);
    plan_tick += AGE_STEP;
    add_hit(20, 20);
    add_ticks(20);
    plan_tick += 2 * AGE_STEP + AGE_STEP / 2;
    add_ticks(30);
    plan_tick += AGE_STEP / 2 - 1;
    add_ticks(20);
    plan_tick++;
    add_ticks(30);
    end_all();

    // Batch D (30 heads of one hit) goes stale in head RAM 0 while a dense
    // block on channels 99 to 111 takes its port cycles, so that the heads
    // wait and are ended lowest channel first, most of them two in a held
    // slot. Channels 100 to 110 are extended in place every tick, each hit
    // reading c-1, c and c+1 of way 0 beside the head write of the hit two
    // slots before, and the edge channels only every fourth tick, since
    // their own hits leave a port cycle free. A head of nine hits on channel
    // 90 goes stale two steps after batch D, while most of it waits, and
    // must be ended ahead of the rest.
    add_phase("held");
    plan_tick += 20;
    add_ticks(4);
    for (int channel = 10; channel <= 68; channel += 2)
      add_hit(channel, 20);
    add_hit(90, 20);

    // Open the block, the high-charge heads first, so that no opening hit
    // joins a neighbour
    for (int channel = 100; channel <= 110; channel += 2)
      add_hit(channel, 50);
    for (int channel = 99; channel <= 111; channel += 2)
      add_hit(channel, 2);

    // Extend it, and the head on channel 90 for eight ticks
    for (int round = 0; round < HELD_ROUNDS; round++) begin
      plan_tick++;
      for (int channel = 99; channel <= 111; channel += 2)
        if (round % 4 == 3 || (channel != 99 && channel != 111))
          add_hit(channel, 20);
      for (int channel = 100; channel <= 110; channel += 2)
        add_hit(channel, 20);
      if (round < 8)
        add_hit(90, 20);
    end
    end_all();
  endtask

  // Issued slots, by ring address

  bit          slot_hit [1024];
  logic [7:0]  slot_channel [1024];
  logic [13:0] slot_tick [1024];
  bit          channel_hit [256];

  // Issue one word a slot, as the ingress does

  int unsigned slots = 0;
  int unsigned hold_slots = 0;
  int unsigned phase_holds = 0;
  int unsigned close_holds = 0;
  int unsigned last_hold = 0;
  int unsigned bare_holds = 0;
  int unsigned idle_slots = 0;
  bit          hold_seen = 1'b0;
  bit          plan_done = 1'b0;
  logic [13:0] live_tick = 14'd0;
  string       phase = "start";
  int unsigned open_count = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      slot_start <= ~slot_start;
      if ($isunknown(hold_request))
        fail("hold_request is unknown");
      if (slot_start) begin
        hold_seen <= hold_request;
      end else begin
        // A hold is needed only where the slot's hit reads c+1 in its second cycle
        if (hold_request && (!iss_hit || iss_channel == 8'd255 || !channel_hit[8'(iss_channel + 8'd1)])) begin
          bare_holds++;
          fail($sformatf("slot %0d held, its %s had no head to read on c+1", slots,
                         iss_hit ? $sformatf("hit on channel %0d", iss_channel) : "tick-only word"));
        end
        slots++;
        iss_ring <= iss_ring + 10'd1;
        slot_hit[10'(iss_ring + 10'd1)] = 1'b0;
        slot_tick[10'(iss_ring + 10'd1)] = live_tick;
        if (hold_seen || hold_request) begin
          // At most one slot in 17 is held
          if (hold_slots > 0 && slots - last_hold < 17) begin
            close_holds++;
            fail($sformatf("held slots %0d and %0d lie %0d slots apart, fewer than 17", last_hold, slots, slots - last_hold));
          end
          last_hold = slots;
          hold_slots++;
          if (phase == "held")
            phase_holds++;
          iss_hit <= 1'b0;
          iss_tick <= live_tick;
        end else begin
          issue_next(10'(iss_ring + 10'd1));
        end
        if (slots % 100 == 0)
          $display("chainer_scrub: slot %0d, phase %s, live tick %0d, %0d segments open, %0d held slots",
                   slots, phase, live_tick, open_count, hold_slots);
      end
    end
  end

  task automatic issue_next(input logic [9:0] ring);
    word_t word;

    // Take the phase names and the idle entries that are done
    while (plan.size() > 0 && plan[0].kind inside {PHASE, IDLE}) begin
      if (plan[0].kind == PHASE) begin
        phase = plan[0].name;
        $display("chainer_scrub: phase %s from slot %0d", phase, slots);
        void'(plan.pop_front());
      end else if (open_count == 0 && !segments_open && !end_valid && idle_slots >= 4) begin
        idle_slots = 0;
        void'(plan.pop_front());
      end else begin
        if (open_count == 0 && !segments_open && !end_valid)
          idle_slots++;
        else
          idle_slots = 0;
        break;
      end
    end

    if (plan.size() == 0) begin
      iss_hit <= 1'b0;
      plan_done = 1'b1;
      return;
    end
    if (plan[0].kind == IDLE) begin
      iss_hit <= 1'b0;
      iss_tick <= live_tick;
      flush <= 1'b0;
      return;
    end

    word = plan.pop_front();
    live_tick = word.tick;
    flush <= word.flush;
    iss_hit <= word.kind == HIT;
    iss_channel <= word.channel;
    iss_tick <= word.tick;
    iss_integral <= {word.charge, 6'd0};
    slot_tick[ring] = word.tick;
    if (word.kind == HIT) begin
      slot_hit[ring] = 1'b1;
      slot_channel[ring] = word.channel;
      channel_hit[word.channel] = 1'b1;
    end
  endtask

  // Segment model, by home. Homes are never released here, so a home names
  // one segment for the whole run. The ages follow the specification's
  // table, decided from each slot's tick when its home tag arrives, which
  // is the edge at which the chainer applies the same step.

  bit          known [512];
  bit          open [512];
  int unsigned ended [512];
  int unsigned hits [512];
  logic [7:0]  last_channel [512];
  logic [13:0] last_tick [512];
  int          age [512];
  int          stale_step [512];
  int          deadline [512];
  bit          overdue [512];

  logic [13:0] base = 14'd0;
  int          steps = 0;
  int          step_slot [$];
  int          model_slot = 0;
  int          flush_slot = -100;

  int unsigned segments = 0;
  int unsigned ends = 0;
  int unsigned twice = 0;
  int unsigned joined_ended = 0;
  int unsigned out_of_order = 0;
  int unsigned before_stale = 0;
  int unsigned stale_too_long = 0;
  int unsigned missing = 0;

  task automatic age_heads(input logic [13:0] tick);
    logic [13:0] distance;
    int          added;
    int          waiting;

    distance = tick - base;
    added = 0;
    if (open_count == 0)
      base = tick;
    else if (!distance[13] && distance >= 14'(3 * AGE_STEP)) begin
      added = 3;
      base = tick;
    end else if (!distance[13] && distance >= 14'(2 * AGE_STEP)) begin
      added = 2;
      base = base + 14'(2 * AGE_STEP);
    end else if (!distance[13] && distance >= 14'(AGE_STEP)) begin
      added = 1;
      base = base + 14'(AGE_STEP);
    end
    if (added == 0)
      return;

    steps++;
    step_slot.push_back(model_slot);
    waiting = 0;
    for (int home = 0; home < 512; home++) begin
      if (open[home]) begin
        if (age[home] < 3 && age[home] + added >= 3)
          stale_step[home] = steps;
        age[home] = (age[home] + added > 3) ? 3 : age[home] + added;
        if (age[home] == 3)
          waiting++;
      end
    end

    // Give each new stale head two slots for every head waiting, and twelve
    // more. In the held phase the dense block leaves its head RAM no port,
    // so that the heads are ended two in a held slot, one slot in 17.
    for (int home = 0; home < 512; home++)
      if (open[home] && stale_step[home] == steps)
        deadline[home] = model_slot + (phase == "held" ? 17 * ((waiting + 1) / 2) : 2 * waiting) + 12;
  endtask

  task automatic take_tag(input logic [9:0] ring, input bit has_home, input logic [8:0] home);
    if (!slot_hit[ring]) begin
      if (has_home)
        fail($sformatf("tick-only slot %0d tagged with home %0d", ring, home));
      return;
    end
    if (!has_home) begin
      fail($sformatf("hit of slot %0d on channel %0d neither joined nor opened", ring, slot_channel[ring]));
      return;
    end
    if (!known[home]) begin
      known[home] = 1'b1;
      open[home] = 1'b1;
      hits[home] = 0;
      segments++;
      open_count++;
    end else if (ended[home] > 0) begin
      joined_ended++;
      fail($sformatf("hit of slot %0d on channel %0d joined home %0d, whose segment has ended",
                     ring, slot_channel[ring], home));
    end
    hits[home]++;
    last_channel[home] = slot_channel[ring];
    last_tick[home] = slot_tick[ring];
    age[home] = 0;
    stale_step[home] = 0;
    overdue[home] = 1'b0;
  endtask

  task automatic take_end();
    int  home;
    int  bound;
    int  full_bound;
    int  seen_steps;

    home = end_home;
    ends++;
    if ($isunknown({end_channel, end_tick, end_home, end_full, end_pointer})) begin
      fail("end entry has unknown bits");
      return;
    end
    if (!known[home]) begin
      fail($sformatf("home %0d ended on channel %0d, no segment has it", home, end_channel));
      return;
    end
    ended[home]++;
    if (ended[home] > 1) begin
      twice++;
      fail($sformatf("home %0d on channel %0d ended %0d times", home, end_channel, ended[home]));
      return;
    end
    if (end_channel != last_channel[home] || end_tick != last_tick[home])
      fail($sformatf("home %0d ended on channel %0d with tick %0d, its last hit was on channel %0d at tick %0d",
                     home, end_channel, end_tick, last_channel[home], last_tick[home]));
    if (end_pointer != 3'(hits[home]) || end_full != (hits[home] >= 8))
      fail($sformatf("home %0d ended with pointer %0d and full %0b after %0d hits",
                     home, end_pointer, end_full, hits[home]));
    open[home] = 1'b0;
    open_count--;

    // Skip the age checks near a flush, which makes every head stale
    if (model_slot - flush_slot <= 8)
      return;

    // The pick of an entry popped now saw the map of three slots ago at the
    // latest. Two slots are taken here, so that no check depends on the
    // order of the testbench's own blocks.
    bound = model_slot - 2;
    seen_steps = 0;
    while (seen_steps < steps && step_slot[seen_steps] <= bound)
      seen_steps++;
    if (stale_step[home] == 0 || stale_step[home] > seen_steps) begin
      before_stale++;
      fail($sformatf("home %0d on channel %0d (last tick %0d, age %0d) ended before it was stale",
                     home, last_channel[home], last_tick[home], age[home]));
      return;
    end

    // Heads of eight or more hits go first, lowest channel first, and a head
    // of fewer hits ends only while no such head has been stale for the
    // three slots that the pick and a close already under way can take.
    // Among the others, heads stale at an earlier step are early and go
    // first, unless a later step may have reached the pick, and heads of the
    // same step go lowest channel first.
    full_bound = model_slot - 3;
    for (int other = 0; other < 512; other++) begin
      if (!open[other] || stale_step[other] == 0)
        continue;
      if (hits[other] >= 8 && hits[home] < 8 && step_slot[stale_step[other] - 1] <= full_bound) begin
        out_of_order++;
        fail($sformatf("home %0d on channel %0d with %0d hits ended while home %0d on channel %0d with %0d hits was stale",
                       home, last_channel[home], hits[home], other, last_channel[other], hits[other]));
        break;
      end
      if ((hits[other] >= 8) != (hits[home] >= 8))
        continue;
      if ((stale_step[other] < stale_step[home] && seen_steps == stale_step[home] && hits[home] < 8)
          || (stale_step[other] == stale_step[home] && last_channel[other] < last_channel[home])) begin
        out_of_order++;
        fail($sformatf("home %0d on channel %0d, stale at step %0d, ended before home %0d on channel %0d, stale at step %0d",
                       home, last_channel[home], stale_step[home], other, last_channel[other], stale_step[other]));
        break;
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && tag_valid) begin
      model_slot++;
      if (flush)
        flush_slot = model_slot;
      age_heads(slot_tick[tag_ring]);
      take_tag(tag_ring, tag_has_home, tag_home);
      for (int home = 0; home < 512; home++) begin
        if (open[home] && stale_step[home] > 0 && !overdue[home] && model_slot > deadline[home]) begin
          overdue[home] = 1'b1;
          stale_too_long++;
          fail($sformatf("home %0d on channel %0d, stale at step %0d, not ended by slot %0d",
                         home, last_channel[home], stale_step[home], deadline[home]));
        end
      end
    end
    if (rst_n && end_valid && end_ready)
      take_end();
  end

  // Run the plan and judge

  initial begin
    build_plan();
    $display("chainer_scrub: %0d plan entries, gap %0d, low %0d, high %0d", plan.size(), GAP, LOW, HIGH);

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    while (!plan_done && slots < MAX_SLOTS)
      @(posedge clk);
    repeat (20) @(posedge clk);

    if (!plan_done)
      fail($sformatf("plan not issued after %0d slots, in phase %s", slots, phase));
    for (int home = 0; home < 512; home++) begin
      if (known[home] && ended[home] == 0) begin
        missing++;
        if (missing <= 5)
          $display("chainer_scrub: home %0d (%0d hits, channel %0d, last tick %0d) never ended",
                   home, hits[home], last_channel[home], last_tick[home]);
      end
    end
    if (missing > 0)
      fail($sformatf("%0d of %0d segments never ended", missing, segments));
    if (end_valid || segments_open)
      fail("segments still open or queued at the end");
    if (phase_holds == 0)
      fail("no slot was held in the held phase");

    $display("chainer_scrub: %0d slots, %0d held slots, %0d age steps, %0d segments, %0d ends",
             slots, hold_slots, steps, segments, ends);
    if (errors == 0) begin
      $display("RESULT PASS");
      $finish;
    end
    $display("RESULT FAIL %0d segments ended twice, %0d hits joined an ended segment, %0d ends out of staleness order, %0d holds without a c+1 read, %0d held slots closer than 17, %0d ends before stale, %0d segments stale too long, %0d never ended, %0d errors",
             twice, joined_ended, out_of_order, bare_holds, close_holds, before_stale, stale_too_long, missing, errors);
    $fatal(1, "chainer scrub test failed");
  end

endmodule
