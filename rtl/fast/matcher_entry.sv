// End-point table entry, speed grade
//
// The product's entry, cycle for cycle and register for register, with two
// changes for the shorter clock: its match is also given without the
// broadcast valid, so that the matcher can resolve the lowest entry before
// the valid arrives, and the extent compares take their differences in one
// sum each instead of after the clamp of the offset.

module matcher_entry #(
    parameter int GROUP_BITS = 6
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    // Broadcast hit
    input  logic                  broadcast_valid,
    input  logic                  hit_replayed,
    input  logic [4:0]            hit_channel_low_bits,
    input  logic [13:0]           hit_tick,
    input  logic [7:0]            hit_charge,
    input  logic                  hit_has_home,
    input  logic [8:0]            hit_home,
    input  logic [9:0]            hit_ring,
    input  logic [7:0]            channel_low,
    input  logic [7:0]            channel_high,
    input  logic [13:0]           tick_low,
    input  logic [13:0]           tick_high,
    input  logic                  tick_wrap,
    input  logic                  flush,
    output logic                  match,
    output logic                  candidate,
    input  logic                  win,

    // Allocation
    input  logic                  allocate,
    input  logic [7:0]            alloc_channel,
    input  logic [13:0]           alloc_tick,
    input  logic [8:0]            alloc_home,
    input  logic [7:0]            alloc_scale,
    input  logic [9:0]            alloc_ring,

    // Expiry and release
    input  logic [GROUP_BITS-1:0] expiry_tail,
    output logic                  newly_expired,
    input  logic                  release_entry,

    // State
    output logic                  valid,
    output logic                  expired,
    output logic [GROUP_BITS-1:0] group,
    output logic [7:0]            end_channel,
    output logic [13:0]           end_tick,
    output logic [5:0]            count,
    output logic [13:0]           charge,
    output logic [3:0]            cluster_channel_below,
    output logic [3:0]            cluster_channel_above,
    output logic signed [8:0]     cluster_tick_min,
    output logic [8:0]            cluster_tick_max,
    output logic [7:0]            scale
);

    logic       replay;
    logic [8:0] home;
    logic [9:0] ring;

    // Window compare
    logic        channel_inside;
    logic        tick_above_low;
    logic        tick_below_high;
    logic        tick_inside;
    logic        home_refused;
    logic        replay_allowed;
    logic [13:0] tick_offset;

    assign channel_inside = (end_channel >= channel_low) && (end_channel <= channel_high);
    assign tick_above_low = end_tick >= tick_low;
    assign tick_below_high = end_tick <= tick_high;
    assign tick_inside = tick_wrap ? (tick_above_low || tick_below_high) : (tick_above_low && tick_below_high);
    assign home_refused = hit_has_home && (home == hit_home);
    assign replay_allowed = !hit_replayed || (replay && !home_refused);
    assign candidate = valid && !expired && replay_allowed && channel_inside && tick_inside;
    assign match = broadcast_valid && candidate;

    // Offset of the hit from the end tick, modulo 2**14 taken as signed
    assign tick_offset = hit_tick - end_tick;

    // Expire once the live tick is ahead of the end tick and outside the window
    logic tick_ahead;

    assign tick_ahead = !tick_offset[13];
    assign newly_expired = !hit_replayed && valid && !expired && !replay && (flush || (tick_ahead && !tick_inside));

    // Replay ends after the word of the creation slot
    logic replay_done;

    assign replay_done = hit_replayed && (ring == hit_ring);

    // Next cluster state, used only when the entry wins
    logic [5:0]         count_next;
    logic [14:0]        charge_sum;
    logic [13:0]        charge_next;
    logic [4:0]         channel_offset;
    logic [3:0]         channel_distance;
    logic [3:0]         channel_below_next;
    logic [3:0]         channel_above_next;
    logic               offset_small;
    logic signed [9:0]  offset_clamped;
    logic signed [8:0]  tick_min_next;
    logic [8:0]         tick_max_next;

    assign count_next = (count == 6'd63) ? count : count + 6'd1;
    assign charge_sum = {1'b0, charge} + {7'd0, hit_charge};
    assign charge_next = charge_sum[14] ? 14'h3fff : charge_sum[13:0];

    // A joining hit lies within 15 channels, so five offset bits suffice
    assign channel_offset = hit_channel_low_bits - end_channel[4:0];
    assign channel_distance = channel_offset[4] ? 4'(-channel_offset) : channel_offset[3:0];
    assign channel_below_next = (channel_offset[4] && (channel_distance > cluster_channel_below)) ? channel_distance : cluster_channel_below;
    assign channel_above_next = (!channel_offset[4] && (channel_distance > cluster_channel_above)) ? channel_distance : cluster_channel_above;

    // Tick offsets beyond 256 saturate the extent, so clamp them there
    assign offset_small = (tick_offset[13:8] == 6'b000000) || (tick_offset[13:8] == 6'b111111);
    assign offset_clamped = offset_small ? {tick_offset[13], tick_offset[8:0]} : (tick_offset[13] ? -10'sd256 : 10'sd256);
    // The extent compares take the difference to the extent in one sum from
    // the registers, beside the offset's own, instead of after the clamp.
    // With the offset small it lies in [-256, 255], so the offset minus the
    // lower extent lies in [-511, 511] and the upper extent minus the offset
    // in [-255, 767], and bit 13 of each sum is its sign. A large offset is
    // clamped to -256, below every lower extent but -256 and no upper one, or
    // to 256, above every upper extent under 256 and no lower one.
    logic [13:0] below_min;
    logic [13:0] above_max;
    logic        min_lower;
    logic        max_higher;

    assign below_min = hit_tick - end_tick - {{5{cluster_tick_min[8]}}, cluster_tick_min};
    assign above_max = end_tick + {5'd0, cluster_tick_max} - hit_tick;
    assign min_lower = offset_small ? below_min[13] : (tick_offset[13] && (cluster_tick_min != 9'b1_0000_0000));
    assign max_higher = offset_small ? above_max[13] : (!tick_offset[13] && !cluster_tick_max[8]);
    assign tick_min_next = min_lower ? offset_clamped[8:0] : cluster_tick_min;
    assign tick_max_next = max_higher ? offset_clamped[8:0] : cluster_tick_max;

    // Control state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 1'b0;
        end else if (allocate) begin
            valid <= 1'b1;
        end else if (release_entry) begin
            valid <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay <= 1'b0;
        end else if (allocate) begin
            replay <= 1'b1;
        end else if (replay_done) begin
            replay <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expired <= 1'b0;
        end else if (allocate) begin
            expired <= 1'b0;
        end else if (newly_expired) begin
            expired <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (newly_expired) begin
            group <= expiry_tail;
        end
    end

    // End point, clocked only at allocation
    logic end_point_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (allocate || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (end_point_clk)
    );

    always_ff @(posedge end_point_clk) begin
        if (allocate) begin
            end_channel <= alloc_channel;
            end_tick <= alloc_tick;
            home <= alloc_home;
            ring <= alloc_ring;
            scale <= alloc_scale;
        end
    end

    // Cluster, clocked at allocation and when the entry wins a hit
    logic cluster_clk;

    clock_gate u_gate_cluster (
        .clk         (clk),
        .enable      (allocate || win || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (cluster_clk)
    );

    always_ff @(posedge cluster_clk) begin
        if (allocate) begin
            count <= 6'd0;
            charge <= 14'd0;
            cluster_channel_below <= 4'd0;
            cluster_channel_above <= 4'd0;
            cluster_tick_min <= 9'sd0;
            cluster_tick_max <= 9'd0;
        end else if (win) begin
            count <= count_next;
            charge <= charge_next;
            cluster_channel_below <= channel_below_next;
            cluster_channel_above <= channel_above_next;
            cluster_tick_min <= tick_min_next;
            cluster_tick_max <= tick_max_next;
        end
    end

endmodule
