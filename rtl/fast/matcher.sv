// End-point matcher, speed grade
//
// The product's matcher, with the lowest entry resolved from the entries'
// candidate flags and the broadcast valid applied after the resolve.

module matcher #(
    parameter int NUM_ENTRIES = 24
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Issued word
    input  logic        slot_start,
    input  logic        iss_hit,
    input  logic [7:0]  iss_channel,
    input  logic [13:0] iss_tick,
    input  logic [13:0] iss_integral,
    input  logic [9:0]  iss_ring,

    // Replayed word
    input  logic        rep_hit,
    input  logic [7:0]  rep_channel,
    input  logic [13:0] rep_tick,
    input  logic [13:0] rep_integral,
    input  logic        rep_has_home,
    input  logic [8:0]  rep_home,
    input  logic        rep_joined,

    // New end points
    input  logic        alloc_valid,
    input  logic [7:0]  alloc_channel,
    input  logic [13:0] alloc_tick,
    input  logic [8:0]  alloc_home,
    input  logic [7:0]  alloc_scale,

    // Configuration
    input  logic        cfg_flush,
    input  logic [12:0] cfg_tick_window,
    input  logic [3:0]  cfg_chan_window,
    input  logic [5:0]  cfg_min_hits,

    // Live result to the delay line
    output logic        join_valid,
    output logic [9:0]  join_ring,
    output logic        join_hit,

    // Records
    output logic        rec_valid,
    input  logic        rec_ready,
    output logic [63:0] rec_data,

    // Status
    output logic        entries_pending,
    output logic        drop_pulse,
    output logic        lookup_pulse
);

    localparam int GROUP_BITS = $clog2(NUM_ENTRIES) + 1;

    // Select the live word in the first cycle of a slot and the replayed word in the second
    logic        source_valid;
    logic [7:0]  source_channel;
    logic [13:0] source_tick;
    logic [13:0] source_integral;

    assign source_valid = slot_start ? iss_hit : (rep_hit && !rep_joined);
    assign source_channel = slot_start ? iss_channel : rep_channel;
    assign source_tick = slot_start ? iss_tick : rep_tick;
    assign source_integral = slot_start ? iss_integral : rep_integral;

    // Bound the windows one stage ahead of the compare
    logic [8:0]  channel_below;
    logic [8:0]  channel_above;
    logic [7:0]  source_channel_low;
    logic [7:0]  source_channel_high;
    logic [13:0] source_tick_low;
    logic [13:0] source_tick_high;

    assign channel_below = {1'b0, source_channel} - {5'd0, cfg_chan_window};
    assign channel_above = {1'b0, source_channel} + {5'd0, cfg_chan_window};
    assign source_channel_low = channel_below[8] ? 8'd0 : channel_below[7:0];
    assign source_channel_high = channel_above[8] ? 8'd255 : channel_above[7:0];
    assign source_tick_low = source_tick - {1'b0, cfg_tick_window};
    assign source_tick_high = source_tick + {1'b0, cfg_tick_window};

    // Input register of the loop
    logic        hit_valid;
    logic        hit_replayed;
    logic [4:0]  hit_channel_low_bits;
    logic [13:0] hit_tick;
    logic [7:0]  hit_charge;
    // The integral ceiling of the next revision needs to know whether the
    // integral has bits below the charge, so keep that bit although nothing
    // reads it in this revision.
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) logic hit_remainder;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        hit_has_home;
    logic [8:0]  hit_home;
    logic [9:0]  hit_ring;
    logic [7:0]  channel_low;
    logic [7:0]  channel_high;
    logic [13:0] tick_low;
    logic [13:0] tick_high;
    logic        tick_wrap;
    logic        flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_valid <= 1'b0;
            hit_replayed <= 1'b1;
            flush <= 1'b0;
        end else begin
            hit_valid <= source_valid;
            hit_replayed <= !slot_start;
            flush <= cfg_flush;
        end
    end

    always_ff @(posedge clk) begin
        hit_channel_low_bits <= source_channel[4:0];
        hit_tick <= source_tick;
        hit_charge <= source_integral[13:6];
        hit_remainder <= |source_integral[5:0];
        hit_has_home <= rep_has_home;
        hit_home <= rep_home;
        hit_ring <= iss_ring;
        channel_low <= source_channel_low;
        channel_high <= source_channel_high;
        tick_low <= source_tick_low;
        tick_high <= source_tick_high;
        tick_wrap <= source_tick_low > source_tick_high;
    end

    // Keep this a single net, because the integral ceiling of the next
    // revision is ANDed in here.
    logic broadcast_valid;

    assign broadcast_valid = hit_valid;

    // Entries
    logic [NUM_ENTRIES-1:0] match;
    logic [NUM_ENTRIES-1:0] candidate;
    // Kept as nets, so that synthesis neither folds the valid back into the
    // resolve nor into every register of the entries: the hit valid then
    // drives one gate an entry, and each entry's win its own registers
    (* keep *) logic [NUM_ENTRIES-1:0] grant;
    (* keep *) logic [NUM_ENTRIES-1:0] win;
    logic [NUM_ENTRIES-1:0] allocate;
    logic [NUM_ENTRIES-1:0] newly_expired;
    logic [NUM_ENTRIES-1:0] release_entry;
    logic [NUM_ENTRIES-1:0] valid;
    logic [NUM_ENTRIES-1:0] expired;
    logic [GROUP_BITS-1:0]  group [NUM_ENTRIES];
    logic [7:0]             end_channel [NUM_ENTRIES];
    logic [13:0]            end_tick [NUM_ENTRIES];
    logic [5:0]             count [NUM_ENTRIES];
    logic [13:0]            charge [NUM_ENTRIES];
    logic [3:0]             cluster_channel_below [NUM_ENTRIES];
    logic [3:0]             cluster_channel_above [NUM_ENTRIES];
    logic signed [8:0]      cluster_tick_min [NUM_ENTRIES];
    logic [8:0]             cluster_tick_max [NUM_ENTRIES];
    logic [7:0]             scale [NUM_ENTRIES];

    logic                   alloc_pending;
    logic [7:0]             pending_channel;
    logic [13:0]            pending_tick;
    logic [8:0]             pending_home;
    logic [7:0]             pending_scale;
    logic [GROUP_BITS-1:0]  expiry_tail;

    for (genvar entry = 0; entry < NUM_ENTRIES; entry++) begin : g_entry
        matcher_entry #(
            .GROUP_BITS (GROUP_BITS)
        ) u_entry (
            .clk                   (clk),
            .rst_n                 (rst_n),
            .scan_en               (scan_en),
            .broadcast_valid       (broadcast_valid),
            .hit_replayed          (hit_replayed),
            .hit_channel_low_bits  (hit_channel_low_bits),
            .hit_tick              (hit_tick),
            .hit_charge            (hit_charge),
            .hit_has_home          (hit_has_home),
            .hit_home              (hit_home),
            .hit_ring              (hit_ring),
            .channel_low           (channel_low),
            .channel_high          (channel_high),
            .tick_low              (tick_low),
            .tick_high             (tick_high),
            .tick_wrap             (tick_wrap),
            .flush                 (flush),
            .match                 (match[entry]),
            .candidate             (candidate[entry]),
            .win                   (win[entry]),
            .allocate              (allocate[entry]),
            .alloc_channel         (pending_channel),
            .alloc_tick            (pending_tick),
            .alloc_home            (pending_home),
            .alloc_scale           (pending_scale),
            .alloc_ring            (hit_ring),
            .expiry_tail           (expiry_tail),
            .newly_expired         (newly_expired[entry]),
            .release_entry         (release_entry[entry]),
            .valid                 (valid[entry]),
            .expired               (expired[entry]),
            .group                 (group[entry]),
            .end_channel           (end_channel[entry]),
            .end_tick              (end_tick[entry]),
            .count                 (count[entry]),
            .charge                (charge[entry]),
            .cluster_channel_below (cluster_channel_below[entry]),
            .cluster_channel_above (cluster_channel_above[entry]),
            .cluster_tick_min      (cluster_tick_min[entry]),
            .cluster_tick_max      (cluster_tick_max[entry]),
            .scale                 (scale[entry])
        );
    end

    // Let the lowest matching entry take the hit. Every entry's match is its
    // candidate flag and the broadcast valid, so the lowest candidate is
    // resolved while the valid is on its way, and the valid then enables the
    // winner beside the resolve: lowest(valid & c) = valid & lowest(c). The
    // path from the hit valid register to the entries' update crosses one
    // gate of each entry instead of the resolve.
    matcher_lowest #(
        .WIDTH (NUM_ENTRIES)
    ) u_resolve (
        .request (candidate),
        .grant   (grant)
    );

    assign win = grant & {NUM_ENTRIES{broadcast_valid}};

    // Report the live result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            join_valid <= 1'b0;
            lookup_pulse <= 1'b0;
        end else begin
            join_valid <= !hit_replayed;
            lookup_pulse <= slot_start ? iss_hit : rep_hit;
        end
    end

    always_ff @(posedge clk) begin
        join_ring <= hit_ring;
        join_hit <= |match;
    end

    // Hold a new end point until the replayed compare of the next slot
    logic allocate_now;

    assign allocate_now = alloc_pending && hit_replayed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_pending <= 1'b0;
        end else begin
            alloc_pending <= alloc_valid || (alloc_pending && !allocate_now);
        end
    end

    // The pending end point is clocked only when loaded
    logic in_reset;
    logic clk_pending;

    assign in_reset = !rst_n;

    clock_gate u_gate_pending (
        .clk         (clk),
        .enable      (alloc_valid || in_reset),
        .test_enable (scan_en),
        .gated_clk   (clk_pending)
    );

    always_ff @(posedge clk_pending) begin
        if (alloc_valid) begin
            pending_channel <= alloc_channel;
            pending_tick <= alloc_tick;
            pending_home <= alloc_home;
            pending_scale <= alloc_scale;
        end
    end

    // Allocate the lowest free entry, or drop
    logic [NUM_ENTRIES-1:0] free_first;

    matcher_lowest #(
        .WIDTH (NUM_ENTRIES)
    ) u_free (
        .request (~valid),
        .grant   (free_first)
    );

    assign allocate = allocate_now ? free_first : '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_pulse <= 1'b0;
        end else begin
            drop_pulse <= allocate_now && (&valid);
        end
    end

    assign entries_pending = (|valid) || alloc_pending;

    // Number expiry groups in the order they occur
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expiry_tail <= '0;
        end else if (|newly_expired) begin
            expiry_tail <= expiry_tail + 1'b1;
        end
    end

    // Pick the lowest entry of the oldest group, or of the next group once
    // the oldest has nothing left outside the record pipeline
    logic [GROUP_BITS-1:0]  expiry_head;
    logic [GROUP_BITS-1:0]  expiry_next;
    logic                   pick_valid;
    logic [NUM_ENTRIES-1:0] pick_select;
    logic [NUM_ENTRIES-1:0] rec_select;
    logic [NUM_ENTRIES-1:0] in_flight;
    logic [NUM_ENTRIES-1:0] waiting;
    logic [NUM_ENTRIES-1:0] head_members;
    logic [NUM_ENTRIES-1:0] next_members;
    logic [NUM_ENTRIES-1:0] candidates;
    logic [NUM_ENTRIES-1:0] pick;
    logic                   head_remains;
    logic                   pick_load;
    logic                   rec_load;

    assign expiry_next = expiry_head + 1'b1;
    assign in_flight = (pick_valid ? pick_select : '0) | (rec_valid ? rec_select : '0);
    assign waiting = valid & expired & ~in_flight;

    for (genvar entry = 0; entry < NUM_ENTRIES; entry++) begin : g_group
        assign head_members[entry] = waiting[entry] && (group[entry] == expiry_head);
        assign next_members[entry] = waiting[entry] && (group[entry] == expiry_next);
    end

    assign head_remains = |head_members;
    assign candidates = head_remains ? head_members : next_members;

    matcher_lowest #(
        .WIDTH (NUM_ENTRIES)
    ) u_pick (
        .request (candidates),
        .grant   (pick)
    );

    assign rec_load = !rec_valid || rec_ready;
    assign pick_load = !pick_valid || rec_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expiry_head <= '0;
        end else if (pick_load && !head_remains && (|next_members)) begin
            expiry_head <= expiry_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            pick_select <= '0;
        end else if (pick_load) begin
            pick_valid <= |candidates;
            pick_select <= pick;
        end
    end

    // Gather the picked entry
    logic [7:0]        picked_channel;
    logic [13:0]       picked_tick;
    logic [5:0]        picked_count;
    logic [13:0]       picked_charge;
    logic [3:0]        picked_channel_below;
    logic [3:0]        picked_channel_above;
    logic signed [8:0] picked_tick_min;
    logic [8:0]        picked_tick_max;
    logic [7:0]        picked_scale;

    always_comb begin
        picked_channel = '0;
        picked_tick = '0;
        picked_count = '0;
        picked_charge = '0;
        picked_channel_below = '0;
        picked_channel_above = '0;
        picked_tick_min = '0;
        picked_tick_max = '0;
        picked_scale = '0;
        for (int entry = 0; entry < NUM_ENTRIES; entry++) begin
            picked_channel = picked_channel | (pick_select[entry] ? end_channel[entry] : '0);
            picked_tick = picked_tick | (pick_select[entry] ? end_tick[entry] : '0);
            picked_count = picked_count | (pick_select[entry] ? count[entry] : '0);
            picked_charge = picked_charge | (pick_select[entry] ? charge[entry] : '0);
            picked_channel_below = picked_channel_below | (pick_select[entry] ? cluster_channel_below[entry] : '0);
            picked_channel_above = picked_channel_above | (pick_select[entry] ? cluster_channel_above[entry] : '0);
            picked_tick_min = picked_tick_min | (pick_select[entry] ? cluster_tick_min[entry] : '0);
            picked_tick_max = picked_tick_max | (pick_select[entry] ? cluster_tick_max[entry] : '0);
            picked_scale = picked_scale | (pick_select[entry] ? scale[entry] : '0);
        end
    end

    // Build the record
    logic [4:0]  channel_extent;
    logic [9:0]  tick_extent;
    logic [7:0]  tick_extent_saturated;
    logic        michel;
    logic [63:0] record;

    assign channel_extent = {1'b0, picked_channel_below} + {1'b0, picked_channel_above};
    assign tick_extent = {1'b0, picked_tick_max} - 10'(picked_tick_min);
    assign tick_extent_saturated = (tick_extent > 10'd255) ? 8'd255 : tick_extent[7:0];
    assign michel = picked_count >= cfg_min_hits;
    assign record = {michel, picked_channel, picked_tick, picked_count, picked_charge, channel_extent, tick_extent_saturated, picked_scale};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
            rec_select <= '0;
        end else if (rec_load) begin
            rec_valid <= pick_valid;
            rec_select <= pick_select;
        end
    end

    always_ff @(posedge clk) begin
        if (rec_load) begin
            rec_data <= record;
        end
    end

    // Free the entry once its record is taken
    assign release_entry = (rec_valid && rec_ready) ? rec_select : '0;

    // Invariants
    // The assertions read the reset only to stay quiet during it.
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk) begin
        if (rst_n) begin
            a_one_winner: assert ($onehot0(win))
                else $error("matcher: more than one entry won a hit");
            a_one_pending: assert (!(alloc_valid && alloc_pending && !allocate_now))
                else $error("matcher: new end point before the previous one was placed");
            a_free_target: assert (!(|(allocate & valid)))
                else $error("matcher: allocation into a live entry");
            a_record_expired: assert (!rec_valid || (|(rec_select & valid & expired)))
                else $error("matcher: record of an entry that has not expired");
            a_group_count: assert (GROUP_BITS'(expiry_tail - expiry_head) <= GROUP_BITS'(NUM_ENTRIES))
                else $error("matcher: more expiry groups than entries");
        end
    end
    /* verilator lint_on SYNCASYNCNET */

endmodule
