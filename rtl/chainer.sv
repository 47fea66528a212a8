// Segment chainer

module chainer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        slot_start,
    input  logic        iss_hit,
    input  logic [7:0]  iss_channel,
    input  logic [13:0] iss_tick,
    // Only the charge, integral[13:6], is used here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [13:0] iss_integral,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [9:0]  iss_ring,
    input  logic [7:0]  cfg_gap,
    input  logic [7:0]  cfg_low,
    input  logic [7:0]  cfg_high,
    input  logic        cfg_flush,
    output logic        hold_request,
    output logic        tag_valid,
    output logic [9:0]  tag_ring,
    output logic        tag_has_home,
    output logic [8:0]  tag_home,
    output logic        end_valid,
    input  logic        end_ready,
    output logic [8:0]  end_home,
    output logic [7:0]  end_channel,
    output logic [13:0] end_tick,
    output logic        end_full,
    output logic [2:0]  end_pointer,
    input  logic        chg_read,
    input  logic [8:0]  chg_home,
    input  logic        chg_word,
    output logic        chg_valid,
    output logic [31:0] chg_data,
    input  logic        rel_valid,
    input  logic [8:0]  rel_home,
    output logic        segments_open,
    output logic        chainer_busy
);

    // Head word in the head RAMs:
    //   [13:0]  last tick
    //   [16:14] charge pointer, the slot that the next charge takes
    //   [17]    eight or more hits
    //   [26:18] home
    //   [28:27] direction: 00 none, 01 up, 10 down
    //   [29]    high charge seen
    //   [31:30] zero

    // Every position is {channel, way}, also as the index into the maps
    localparam int CENTER0 = 0;
    localparam int CENTER1 = 1;
    localparam int LOWER0 = 2;
    localparam int LOWER1 = 3;
    localparam int UPPER0 = 4;
    localparam int UPPER1 = 5;

    // Check one head against a hit. Kind 0 is the hit's own channel, 1 a head on c-1 and
    // 2 a head on c+1.
    function automatic logic head_fits(
        input logic [13:0] last_tick,
        input logic [1:0]  direction,
        input logic        high,
        input logic [13:0] tick,
        input logic [7:0]  gap,
        input logic        low_ok,
        input logic [1:0]  kind
    );
        logic [13:0] distance;
        logic        direction_ok;
        distance = tick - last_tick;
        case (kind)
            2'd1:    direction_ok = ~direction[1];
            2'd2:    direction_ok = ~direction[0];
            default: direction_ok = 1'b1;
        endcase
        head_fits = (distance <= {6'd0, gap}) & (~high | low_ok) & direction_ok;
    endfunction

    // Configuration copies, so that no register feeds the loop directly
    logic [7:0]  gap;
    logic [7:0]  half_gap;
    logic [7:0]  age_step;
    logic [8:0]  age_two_steps;
    logic [9:0]  age_three_steps;

    // Take half the gap, rounded up, as the age step
    assign half_gap = (cfg_gap < 8'd2) ? 8'd1 : 8'(cfg_gap[7:1]) + 8'(cfg_gap[0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap <= 8'd2;
            age_step <= 8'd1;
            age_two_steps <= 9'd2;
            age_three_steps <= 10'd3;
        end else begin
            gap <= (cfg_gap < 8'd2) ? 8'd2 : cfg_gap;
            age_step <= half_gap;
            age_two_steps <= {half_gap, 1'b0};
            age_three_steps <= {1'b0, half_gap, 1'b0} + 10'(half_gap);
        end
    end

    // Clock gates of the slot stages and the maps. Every gate stays open
    // during reset, like those of the register file.
    logic in_reset;
    logic clk_slot;
    logic clk_update;
    logic clk_charge;

    assign in_reset = !rst_n;

    clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (slot_start || in_reset),
        .test_enable (scan_en),
        .gated_clk   (clk_slot)
    );

    clock_gate u_gate_update (
        .clk         (clk),
        .enable      (!slot_start || in_reset),
        .test_enable (scan_en),
        .gated_clk   (clk_update)
    );

    // Head maps. Ages count 00, 01, 11, 10 in Gray code and stay at 10, which is stale.
    logic [511:0] head_open;
    logic [511:0][1:0] head_age;
    logic [511:0] head_stale;

    always_comb begin
        for (int index = 0; index < 512; index++)
            head_stale[index] = head_open[index] & ((head_age[index] == 2'b10) | cfg_flush);
    end

    // Latest update, made in the second cycle of the previous slot
    logic        update_act;
    logic        update_way;
    logic [7:0]  update_channel;
    logic        update_moved;
    logic [8:0]  update_source;
    logic [31:0] update_head;
    logic        update_opened;
    logic [8:0]  update_home;
    logic [2:0]  update_slot;
    logic [7:0]  update_charge;
    logic [9:0]  update_ring;
    logic [8:0]  update_dest;

    assign update_dest = {update_channel, update_way};

    // Update of the slot before
    logic        previous_act;
    logic [8:0]  previous_dest;
    logic [31:0] previous_head;
    logic        previous_moved;
    logic [8:0]  previous_source;

    // Scrubber close, taken at a slot start
    logic        close;
    logic [8:0]  close_position;

    // Stage A, first cycle: read c-1 and c where a head is open and not in flight
    logic [7:0] lower_channel;
    logic [7:0] upper_channel;
    logic       has_lower;
    logic       has_upper;
    logic [6:0] lower_pair;
    logic [7:0] window;
    logic [5:0] window_open;
    logic [1:0] lower_open;
    logic [1:0] center_open;
    logic [1:0] upper_open;
    logic [1:0] lower_read;
    logic [1:0] center_read;
    logic [1:0] upper_read_ok;
    logic [1:0] upper_if_closed;
    logic [5:0] stage_a_open;

    assign lower_channel = iss_channel - 8'd1;
    assign upper_channel = iss_channel + 8'd1;
    assign has_lower = iss_channel != 8'd0;
    assign has_upper = iss_channel != 8'd255;

    // Look up channels c-1 to c+1 as two aligned pairs of channels
    assign lower_pair = lower_channel[7:1];
    assign window = {head_open[{7'(lower_pair + 7'd1), 2'b00} +: 4], head_open[{lower_pair, 2'b00} +: 4]};
    assign window_open = lower_channel[0] ? window[7:2] : window[5:0];
    assign lower_open = window_open[1:0];
    assign center_open = window_open[3:2];
    assign upper_open = window_open[5:4];

    for (genvar way = 0; way < 2; way++) begin : g_stage_a
        logic [8:0] center_position;
        logic [8:0] lower_position;
        logic [8:0] upper_position;
        logic       center_written;
        logic       lower_written;
        logic       upper_written;
        logic       center_moved;
        logic       lower_moved;
        logic       upper_moved;
        logic       upper_closed;

        assign center_position = {iss_channel, 1'(way)};
        assign lower_position = {lower_channel, 1'(way)};
        assign upper_position = {upper_channel, 1'(way)};
        assign center_written = update_act & (update_dest == center_position);
        assign lower_written = update_act & (update_dest == lower_position);
        assign upper_written = update_act & (update_dest == upper_position);
        assign center_moved = update_moved & (update_source == center_position);
        assign lower_moved = update_moved & (update_source == lower_position);
        assign upper_moved = update_moved & (update_source == upper_position);
        assign upper_closed = close & (close_position == upper_position);

        assign center_read[way] = slot_start & iss_hit & center_open[way] & ~center_written & ~center_moved;
        assign lower_read[way] = slot_start & iss_hit & has_lower & lower_open[way] & ~lower_written & ~lower_moved;

        // The c+1 read in the second cycle skips the word written then
        assign upper_read_ok[way] = iss_hit & has_upper & upper_open[way] & ~upper_written & ~upper_moved & ~upper_closed;

        // The same read as the scrubber sees it when it asks whether its
        // target, if closed now, finds a port: the close itself waits for
        // that answer
        assign upper_if_closed[way] = iss_hit & has_upper & upper_open[way] & ~upper_written & ~upper_moved
                                    & (close_position != upper_position);

        // Open state after this slot start's map update
        assign stage_a_open[CENTER0 + way] = (center_open[way] | center_written) & ~center_moved & ~(close & (close_position == center_position));
        assign stage_a_open[LOWER0 + way] = (lower_open[way] | lower_written) & ~lower_moved & ~(close & (close_position == lower_position));
        assign stage_a_open[UPPER0 + way] = (upper_open[way] | upper_written) & ~upper_moved & ~upper_closed;
    end

    logic        a_valid;
    logic        a_hit;
    logic [7:0]  a_channel;
    logic [7:0]  a_lower_channel;
    logic [7:0]  a_upper_channel;
    logic        a_has_lower;
    logic        a_has_upper;
    logic [13:0] a_tick;
    logic [7:0]  a_charge;
    logic        a_low_ok;
    logic        a_high;
    logic [9:0]  a_ring;
    logic [5:0]  a_open;
    logic [3:0]  a_read;
    logic [1:0]  a_upper_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            a_hit <= 1'b0;
        end else if (slot_start) begin
            a_valid <= 1'b1;
            a_hit <= iss_hit;
        end
    end

    // Compute the per-hit values one stage before the loop
    always_ff @(posedge clk_slot) begin
        if (slot_start) begin
            a_channel <= iss_channel;
            a_lower_channel <= lower_channel;
            a_upper_channel <= upper_channel;
            a_has_lower <= has_lower;
            a_has_upper <= has_upper;
            a_tick <= iss_tick;
            a_charge <= iss_integral[13:6];
            a_low_ok <= iss_integral[13:6] >= cfg_low;
            a_high <= iss_integral[13:6] >= cfg_high;
            a_ring <= iss_ring;
            a_open <= stage_a_open;
            a_read <= {lower_read, center_read};
            a_upper_read <= upper_read_ok;
        end
    end

    // Stage B, second cycle: read c+1
    logic [1:0] upper_read;

    assign upper_read = slot_start ? 2'b00 : a_upper_read;

    // Head RAMs, one per way, with their read data registered beside them
    logic [1:0]       head_write;
    logic [1:0]       scrub_port0;
    logic [1:0]       scrub_port1;
    logic [8:0]       scrub_target;
    logic [8:0]       scrub_read_target;
    logic             scrub_read_port0;
    logic             scrub_read_port1;
    logic [1:0]       head_rw_enable;
    logic [1:0][7:0]  head_rw_address;
    logic [1:0]       head_rd_enable;
    logic [1:0][7:0]  head_rd_address;
    logic [1:0][31:0] port0_rdata;
    logic [1:0][31:0] port1_rdata;
    logic [1:0][31:0] port0_data;
    logic [1:0][31:0] port1_data;

    for (genvar way = 0; way < 2; way++) begin : g_head
        logic [7:0] rw_address;
        logic [7:0] rd_address;

        assign head_write[way] = ~slot_start & update_act & (update_way == 1'(way));
        assign scrub_port0[way] = scrub_read_port0 & (scrub_read_target[0] == 1'(way));
        assign scrub_port1[way] = scrub_read_port1 & (scrub_read_target[0] == 1'(way));

        always_comb begin
            if (lower_read[way])
                rw_address = lower_channel;
            else if (head_write[way])
                rw_address = update_channel;
            else
                rw_address = scrub_read_target[8:1];
            if (center_read[way])
                rd_address = iss_channel;
            else if (upper_read[way])
                rd_address = a_upper_channel;
            else
                rd_address = scrub_read_target[8:1];
        end

        assign head_rw_address[way] = rw_address;
        assign head_rd_address[way] = rd_address;
        assign head_rw_enable[way] = lower_read[way] | head_write[way] | scrub_port0[way];
        assign head_rd_enable[way] = center_read[way] | upper_read[way] | scrub_port1[way];

        always_ff @(posedge clk) begin
            port0_data[way] <= port0_rdata[way];
            port1_data[way] <= port1_rdata[way];
        end

        // Never read the word that the other port writes
        assert property (@(posedge clk) disable iff (!rst_n) (head_write[way] & head_rd_enable[way]) |-> (rd_address != update_channel));
    end

    sram_256x32 u_head0 (
        .clk        (clk),
        .rw_enable  (head_rw_enable[0]),
        .rw_write   (head_write[0]),
        .rw_mask    (4'hf),
        .rw_address (head_rw_address[0]),
        .rw_wdata   (update_head),
        .rw_rdata   (port0_rdata[0]),
        .rd_enable  (head_rd_enable[0]),
        .rd_address (head_rd_address[0]),
        .rd_rdata   (port1_rdata[0])
    );

    sram_256x32 u_head1 (
        .clk        (clk),
        .rw_enable  (head_rw_enable[1]),
        .rw_write   (head_write[1]),
        .rw_mask    (4'hf),
        .rw_address (head_rw_address[1]),
        .rw_wdata   (update_head),
        .rw_rdata   (port0_rdata[1]),
        .rd_enable  (head_rd_enable[1]),
        .rd_address (head_rd_address[1]),
        .rd_rdata   (port1_rdata[1])
    );

    // Stage C, first cycle of the next slot: apply the last two updates to the heads read
    logic [5:0][8:0]  position;
    logic [5:0]       exists;
    logic [5:0]       open_now;
    logic [5:0]       bypass_new;
    logic [5:0]       bypass_old;
    logic [5:0]       read_issued;
    logic [5:0][31:0] read_head;
    logic [5:0][31:0] bypass_head;
    logic [5:0][31:0] head_now;
    logic [3:0]       head_fit;
    logic [1:0]       bypass_fit;

    assign position[CENTER0] = {a_channel, 1'b0};
    assign position[CENTER1] = {a_channel, 1'b1};
    assign position[LOWER0] = {a_lower_channel, 1'b0};
    assign position[LOWER1] = {a_lower_channel, 1'b1};
    assign position[UPPER0] = {a_upper_channel, 1'b0};
    assign position[UPPER1] = {a_upper_channel, 1'b1};
    assign exists = {a_has_upper, a_has_upper, a_has_lower, a_has_lower, 2'b11};
    assign read_issued = {a_upper_read, a_read};
    assign read_head[CENTER0] = port1_data[0];
    assign read_head[CENTER1] = port1_data[1];
    assign read_head[LOWER0] = port0_data[0];
    assign read_head[LOWER1] = port0_data[1];
    assign read_head[UPPER0] = port1_data[0];
    assign read_head[UPPER1] = port1_data[1];

    for (genvar k = 0; k < 6; k++) begin : g_stage_c
        localparam logic [1:0] KIND = (k < 2) ? 2'd0 : (k < 4) ? 2'd1 : 2'd2;
        logic base_open;
        logic moved;

        assign base_open = a_open[k];
        assign bypass_new[k] = update_act & (update_dest == position[k]);
        assign bypass_old[k] = previous_act & (previous_dest == position[k]);
        assign moved = update_moved & (update_source == position[k]);
        assign open_now[k] = a_hit & exists[k] & (base_open | bypass_new[k]) & ~moved & ~(close & (close_position == position[k]));
        assign bypass_head[k] = bypass_new[k] ? update_head : previous_head;
        assign head_now[k] = (bypass_new[k] | bypass_old[k]) ? bypass_head[k] : read_head[k];
        if (k < 4) begin : g_early_fit
            assign head_fit[k] = open_now[k] & head_fits(head_now[k][13:0], head_now[k][28:27], head_now[k][29], a_tick, gap, a_low_ok, KIND);
        end else begin : g_late_fit
            assign bypass_fit[k-4] = open_now[k] & head_fits(bypass_head[k][13:0], bypass_head[k][28:27], bypass_head[k][29], a_tick, gap, a_low_ok, KIND);
        end

        // An open head that no update in flight covers has been read
        assert property (@(posedge clk) disable iff (!rst_n) (slot_start & open_now[k] & ~bypass_new[k] & ~bypass_old[k]) |-> read_issued[k]);
    end

    logic             l_valid;
    logic             l_hit;
    logic [7:0]       l_channel;
    logic [7:0]       l_lower_channel;
    logic [7:0]       l_upper_channel;
    logic [13:0]      l_tick;
    logic [7:0]       l_charge;
    logic             l_low_ok;
    logic             l_high;
    logic [9:0]       l_ring;
    logic [3:0]       l_fit;
    logic [3:0][15:0] l_fields;
    logic [1:0]       l_upper_ready;
    logic [1:0]       l_use_bypass;
    logic [1:0]       l_bypass_fit;
    logic [1:0][15:0] l_bypass_fields;
    logic [1:0]       l_free;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            l_valid <= 1'b0;
        else if (slot_start)
            l_valid <= a_valid;
    end

    always_ff @(posedge clk_slot) begin
        if (slot_start) begin
            l_hit <= a_hit;
            l_channel <= a_channel;
            l_lower_channel <= a_lower_channel;
            l_upper_channel <= a_upper_channel;
            l_tick <= a_tick;
            l_charge <= a_charge;
            l_low_ok <= a_low_ok;
            l_high <= a_high;
            l_ring <= a_ring;
            l_fit <= head_fit;
            for (int k = 0; k < 4; k++)
                l_fields[k] <= head_now[k][29:14];
            l_upper_ready <= open_now[5:4];
            l_use_bypass <= bypass_new[5:4] | bypass_old[5:4];
            l_bypass_fit <= bypass_fit;
            l_bypass_fields[0] <= bypass_head[UPPER0][29:14];
            l_bypass_fields[1] <= bypass_head[UPPER1][29:14];
            l_free <= ~open_now[1:0];
        end
    end

    // Stage D, the loop: compare six heads, select, update
    logic             pick_valid;
    logic [8:0]       pick_home;
    logic [5:0]       fit;
    logic [5:0][15:0] fields;
    logic [5:0]       select;
    logic [15:0]      chosen;
    logic             any_fit;
    logic             in_place;
    logic             from_lower;
    logic             from_upper;
    logic             can_move;
    logic             joins;
    logic             opens;

    for (genvar way = 0; way < 2; way++) begin : g_upper
        logic read_fit;

        assign read_fit = l_upper_ready[way] & head_fits(port1_data[way][13:0], port1_data[way][28:27], port1_data[way][29], l_tick, gap, l_low_ok, 2'd2);
        assign fit[UPPER0 + way] = l_use_bypass[way] ? l_bypass_fit[way] : read_fit;
        assign fields[UPPER0 + way] = l_use_bypass[way] ? l_bypass_fields[way] : port1_data[way][29:14];
    end

    assign fit[3:0] = l_fit;
    assign fields[3:0] = l_fields;

    // Take the first fitting head in the order of the positions
    always_comb begin
        select = 6'd0;
        for (int k = 5; k >= 0; k--) begin
            if (fit[k])
                select = 6'(1 << k);
        end
        chosen = 16'd0;
        for (int k = 0; k < 6; k++) begin
            if (select[k])
                chosen = chosen | fields[k];
        end
    end

    assign any_fit = |fit;
    assign in_place = select[CENTER0] | select[CENTER1];
    assign from_lower = select[LOWER0] | select[LOWER1];
    assign from_upper = select[UPPER0] | select[UPPER1];
    assign can_move = l_free[0] | l_free[1];
    assign joins = in_place | ((from_lower | from_upper) & can_move);
    assign opens = l_hit & ~any_fit & can_move & pick_valid;

    // Fields of the chosen head
    logic [2:0] chosen_pointer;
    logic       chosen_full;
    logic [8:0] chosen_home;
    logic [1:0] chosen_direction;
    logic       chosen_high;
    logic [1:0] new_direction;

    assign chosen_pointer = chosen[2:0];
    assign chosen_full = chosen[3];
    assign chosen_home = chosen[12:4];
    assign chosen_direction = chosen[14:13];
    assign chosen_high = chosen[15];

    always_comb begin
        if (from_lower)
            new_direction = 2'b01;
        else if (from_upper)
            new_direction = 2'b10;
        else
            new_direction = chosen_direction;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_act <= 1'b0;
            update_moved <= 1'b0;
            update_opened <= 1'b0;
            previous_act <= 1'b0;
            previous_moved <= 1'b0;
            tag_valid <= 1'b0;
        end else begin
            tag_valid <= ~slot_start & l_valid;
            if (!slot_start) begin
                update_act <= l_valid & (joins | opens);
                update_moved <= l_valid & joins & ~in_place;
                update_opened <= l_valid & ~joins & opens;
                previous_act <= update_act;
                previous_moved <= update_moved;
            end
        end
    end

    always_ff @(posedge clk_update) begin
        if (!slot_start) begin
            update_way <= in_place ? select[CENTER1] : ~l_free[0];
            update_channel <= l_channel;
            update_source <= {from_lower ? l_lower_channel : l_upper_channel, select[LOWER1] | select[UPPER1]};
            if (joins) begin
                update_head <= {2'b00, chosen_high | l_high, new_direction, chosen_home, chosen_full | (chosen_pointer == 3'd7), chosen_pointer + 3'd1, l_tick};
                update_home <= chosen_home;
                update_slot <= chosen_pointer;
            end else begin
                update_head <= {2'b00, l_high, 2'b00, pick_home, 1'b0, 3'd1, l_tick};
                update_home <= pick_home;
                update_slot <= 3'd0;
            end
            update_charge <= l_charge;
            update_ring <= l_ring;
            previous_dest <= update_dest;
            previous_head <= update_head;
            previous_source <= update_source;
        end
    end

    // Tag every slot for the delay line
    assign tag_ring = update_ring;
    assign tag_has_home = update_act;
    assign tag_home = update_home;

    // Age base. Decide from the slot whose hit is in the loop, so that its ages
    // reach the map at the same edge as that hit's update, which leaves its head at 0.
    logic [13:0] age_base;
    logic [13:0] base_distance;
    logic        any_open;
    logic        past_one;
    logic        past_two;
    logic        past_three;
    logic        age_by_one;
    logic        age_by_two;
    logic        age_to_stale;

    assign base_distance = l_tick - age_base;
    assign any_open = |head_open;

    // A live tick behind the base, as after a stream is enabled again, changes nothing
    assign past_one = ~base_distance[13] & (base_distance >= 14'(age_step));
    assign past_two = ~base_distance[13] & (base_distance >= 14'(age_two_steps));
    assign past_three = ~base_distance[13] & (base_distance >= 14'(age_three_steps));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age_base <= 14'd0;
            age_by_one <= 1'b0;
            age_by_two <= 1'b0;
            age_to_stale <= 1'b0;
        end else if (!slot_start & l_valid) begin
            age_by_one <= any_open & past_one & ~past_two;
            age_by_two <= any_open & past_two & ~past_three;
            age_to_stale <= any_open & past_three;
            if (~any_open | past_three)
                age_base <= l_tick;
            else if (past_two)
                age_base <= age_base + 14'(age_two_steps);
            else if (past_one)
                age_base <= age_base + 14'(age_step);
        end
    end

    // Select map entries by predecoded halves of their positions
    logic [15:0] dest_high;
    logic [31:0] dest_low;
    logic [15:0] source_high;
    logic [31:0] source_low;
    logic [15:0] close_high;
    logic [31:0] close_low;

    assign dest_high = (update_act & slot_start) ? (16'd1 << update_dest[8:5]) : 16'd0;
    assign dest_low = 32'd1 << update_dest[4:0];
    assign source_high = (update_moved & slot_start) ? (16'd1 << update_source[8:5]) : 16'd0;
    assign source_low = 32'd1 << update_source[4:0];
    assign close_high = close ? (16'd1 << close_position[8:5]) : 16'd0;
    assign close_low = 32'd1 << close_position[4:0];

    // Apply the update and the close to the maps at the slot start. The maps
    // are clocked by words of 32 bits, each gate opened by any write to its word.
    for (genvar word = 0; word < 16; word++) begin : g_open_word
        logic word_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (dest_high[word] || source_high[word] || close_high[word] || in_reset),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                head_open[word * 32 +: 32] <= 32'd0;
            end else begin
                for (int index = 0; index < 32; index++) begin
                    if (dest_high[word] & dest_low[index])
                        head_open[word * 32 + index] <= 1'b1;
                    else if ((source_high[word] & source_low[index]) | (close_high[word] & close_low[index]))
                        head_open[word * 32 + index] <= 1'b0;
                end
            end
        end
    end

    // Ages need no reset, because a head's age is cleared when it opens
    logic age_apply;
    logic age_jump;

    assign age_apply = slot_start & (age_by_one | age_by_two | age_to_stale);
    assign age_jump = age_by_two | age_to_stale;

    // Age words of 16 heads, opened by a head that opens there or by an age step
    for (genvar word = 0; word < 32; word++) begin : g_age_word
        logic word_clk;
        logic word_opened;

        assign word_opened = dest_high[word / 2] & (update_dest[4] == 1'(word % 2));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (word_opened || age_apply || in_reset),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            for (int index = word * 16; index < word * 16 + 16; index++) begin
                if (dest_high[index / 32] & dest_low[index % 32])
                    head_age[index] <= 2'b00;
                else if (age_apply)
                    head_age[index] <= {head_age[index][1] | head_age[index][0] | age_jump, ~head_age[index][1] & ~(head_age[index][0] & age_by_two) & ~age_to_stale};
            end
        end
    end

    // Heads that were already stale at the last age step, which the scrubber
    // ends first. A head leaves this map when it opens, moves or closes, so it
    // needs no reset either.
    logic [511:0] head_early;

    for (genvar word = 0; word < 16; word++) begin : g_early_word
        logic word_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (dest_high[word] || source_high[word] || close_high[word] || age_apply || in_reset),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            for (int index = 0; index < 32; index++) begin
                if ((dest_high[word] & dest_low[index]) | (source_high[word] & source_low[index]) | (close_high[word] & close_low[index]))
                    head_early[word * 32 + index] <= 1'b0;
                else if (age_apply & head_stale[word * 32 + index])
                    head_early[word * 32 + index] <= 1'b1;
            end
        end
    end

    // Heads of eight or more hits, bit 17 of each open head's word, which the
    // scrubber takes first when its target waits for a port. The bit is
    // written with the word whenever a head opens or takes a hit, so the map
    // needs no reset either.
    logic [511:0] head_full;

    for (genvar word = 0; word < 16; word++) begin : g_full_word
        logic word_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (dest_high[word] || in_reset),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            for (int index = 0; index < 32; index++) begin
                if (dest_high[word] & dest_low[index])
                    head_full[word * 32 + index] <= update_head[17];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            segments_open <= 1'b0;
        else
            segments_open <= |head_open;
    end

    // Track homes
    home_allocator u_homes (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .epoch_start   (slot_start & (iss_ring == 10'd0)),
        .take_valid    (slot_start & update_opened),
        .take_home     (update_home),
        .release_valid (rel_valid),
        .release_home  (rel_home),
        .pick_valid    (pick_valid),
        .pick_home     (pick_home)
    );

    // End stale heads through the queue
    logic        queue_spare;
    logic        push;
    logic [34:0] push_entry;
    logic [34:0] queue_head;

    chainer_scrubber u_scrubber (
        .clk           (clk),
        .rst_n         (rst_n),
        .slot_start    (slot_start),
        .head_stale    (head_stale),
        .head_early    (head_early),
        .head_full     (head_full),
        .queue_spare   (queue_spare),
        .lower_read    (lower_read),
        .center_read   (center_read),
        .upper_read    (upper_read),
        .upper_next    (upper_if_closed),
        .head_write    (head_write),
        .write_channel (update_channel),
        .port0_data    (port0_data),
        .port1_data    (port1_data),
        .update_act    (update_act),
        .update_dest   (update_dest),
        .update_moved  (update_moved),
        .update_source (update_source),
        .previous_act    (previous_act),
        .previous_dest   (previous_dest),
        .previous_moved  (previous_moved),
        .previous_source (previous_source),
        .target        (scrub_target),
        .read_target   (scrub_read_target),
        .read_port0    (scrub_read_port0),
        .read_port1    (scrub_read_port1),
        .close         (close),
        .push          (push),
        .push_entry    (push_entry),
        .hold_request  (hold_request)
    );

    assign close_position = scrub_target;

    end_queue u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (push),
        .push_data  (push_entry),
        .spare      (queue_spare),
        .head_valid (end_valid),
        .head_data  (queue_head),
        .pop        (end_ready)
    );

    assign end_home = queue_head[34:26];
    assign end_channel = queue_head[25:18];
    assign end_tick = queue_head[17:4];
    assign end_full = queue_head[3];
    assign end_pointer = queue_head[2:0];
    assign chainer_busy = end_valid;

    // Charge RAMs: home[8] picks the RAM, {home[7:0], word} the address
    logic [1:0]       charge_write;
    logic [8:0]       charge_write_address;
    logic [3:0]       charge_mask;
    logic [1:0]       charge_read;
    logic [8:0]       charge_read_address;
    logic [1:0][31:0] charge_rdata;
    logic             charge_pending;
    logic             charge_select;

    assign charge_write[0] = slot_start & update_act & ~update_home[8];
    assign charge_write[1] = slot_start & update_act & update_home[8];
    assign charge_write_address = {update_home[7:0], update_slot[2]};
    assign charge_mask = 4'd1 << update_slot[1:0];
    assign charge_read[0] = chg_read & ~chg_home[8];
    assign charge_read[1] = chg_read & chg_home[8];
    assign charge_read_address = {chg_home[7:0], chg_word};

    // Port 0 of a charge RAM only writes, so its read data stays open
    /* verilator lint_off PINCONNECTEMPTY */
    sram_512x32 u_charge0 (
        .clk        (clk),
        .rw_enable  (charge_write[0]),
        .rw_write   (1'b1),
        .rw_mask    (charge_mask),
        .rw_address (charge_write_address),
        .rw_wdata   ({4{update_charge}}),
        .rw_rdata   (),
        .rd_enable  (charge_read[0]),
        .rd_address (charge_read_address),
        .rd_rdata   (charge_rdata[0])
    );

    sram_512x32 u_charge1 (
        .clk        (clk),
        .rw_enable  (charge_write[1]),
        .rw_write   (1'b1),
        .rw_mask    (charge_mask),
        .rw_address (charge_write_address),
        .rw_wdata   ({4{update_charge}}),
        .rw_rdata   (),
        .rd_enable  (charge_read[1]),
        .rd_address (charge_read_address),
        .rd_rdata   (charge_rdata[1])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // An ended segment's charges are no longer written
    assert property (@(posedge clk) disable iff (!rst_n) (|(charge_write & charge_read)) |-> (charge_write_address != charge_read_address));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            charge_pending <= 1'b0;
            chg_valid <= 1'b0;
        end else begin
            charge_pending <= chg_read;
            chg_valid <= charge_pending;
        end
    end

    clock_gate u_gate_charge (
        .clk         (clk),
        .enable      (charge_pending || in_reset),
        .test_enable (scan_en),
        .gated_clk   (clk_charge)
    );

    always_ff @(posedge clk) begin
        if (chg_read)
            charge_select <= chg_home[8];
    end

    always_ff @(posedge clk_charge) begin
        if (charge_pending)
            chg_data <= charge_rdata[charge_select];
    end

endmodule
