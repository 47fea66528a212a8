// Stale head scrubber

module chainer_scrubber (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            slot_start,
    input  logic [511:0]    head_stale,
    input  logic [511:0]    head_early,
    input  logic            queue_spare,
    input  logic [1:0]      lower_read,
    input  logic [1:0]      center_read,
    input  logic [1:0]      upper_read,
    input  logic [1:0]      upper_next,
    input  logic [1:0]      head_write,
    input  logic [7:0]      write_channel,
    input  logic [1:0][31:0] port0_data,
    input  logic [1:0][31:0] port1_data,
    input  logic            update_act,
    input  logic [8:0]      update_dest,
    input  logic            update_moved,
    input  logic [8:0]      update_source,
    input  logic            previous_act,
    input  logic [8:0]      previous_dest,
    input  logic            previous_moved,
    input  logic [8:0]      previous_source,
    output logic [8:0]      target,
    output logic            read_port0,
    output logic            read_port1,
    output logic            close,
    output logic [8:0]      close_position,
    output logic [34:0]     close_entry,
    output logic            hold_request
);

    // Three stages, one slot each: the target is read in its slot (T), its
    // data arrive in the next (P), and it is closed at the start of the slot
    // after that (H). A new target is taken at the end of every slot in which
    // the last one was read, so one head can be ended in every slot.
    logic       t_valid;
    logic       t_dirty;
    logic       t_go;
    logic       t_done;
    logic       t_port1;
    logic       t_late;
    logic       p_valid;
    logic [8:0] p_position;
    logic       p_dirty;
    logic       p_port1;
    logic       p_late;
    logic       h_valid;
    logic [8:0] h_position;
    logic       h_dirty;

    // Positions that the pick must not return: the targets in flight, and the
    // pick itself when it is taken at the end of this cycle. A target closed
    // at a slot start has left the map by the next cycle.
    logic         pick_valid;
    logic         taking;
    logic [8:0]   pick;
    logic [15:0]  group_t;
    logic [31:0]  index_t;
    logic [15:0]  group_p;
    logic [31:0]  index_p;
    logic [15:0]  group_k;
    logic [31:0]  index_k;
    logic [511:0] in_flight;

    assign group_t = t_valid ? (16'd1 << target[8:5]) : 16'd0;
    assign index_t = 32'd1 << target[4:0];
    assign group_p = p_valid ? (16'd1 << p_position[8:5]) : 16'd0;
    assign index_p = 32'd1 << p_position[4:0];
    assign taking = ~slot_start & (~t_valid | t_go);
    assign group_k = (pick_valid & taking) ? (16'd1 << pick[8:5]) : 16'd0;
    assign index_k = 32'd1 << pick[4:0];

    always_comb begin
        for (int index = 0; index < 512; index++)
            in_flight[index] = (group_t[index / 32] & index_t[index % 32]) | (group_p[index / 32] & index_p[index % 32])
                             | (group_k[index / 32] & index_k[index % 32]);
    end

    // Find the lowest stale head in two stages, taking first the heads that were
    // already stale at the last age step (early), so that heads are ended in the
    // order in which they became stale
    logic [511:0]        request_any;
    logic [511:0]        request_early;
    logic [15:0]         found_any;
    logic [15:0][4:0]    index_any;
    logic [15:0]         found_early;
    logic [15:0][4:0]    index_early;
    logic [15:0]         found_any_q;
    logic [15:0][4:0]    index_any_q;
    logic [15:0]         found_early_q;
    logic [15:0][4:0]    index_early_q;
    logic                any_early;
    logic [3:0]          group_early;
    logic                any_group;
    logic [3:0]          group_any;

    assign request_any = head_stale & ~in_flight;
    assign request_early = request_any & head_early;

    for (genvar group = 0; group < 16; group++) begin : g_group
        priority_encoder #(.BITS(5)) u_any (
            .request (request_any[32*group +: 32]),
            .found   (found_any[group]),
            .index   (index_any[group])
        );

        priority_encoder #(.BITS(5)) u_early (
            .request (request_early[32*group +: 32]),
            .found   (found_early[group]),
            .index   (index_early[group])
        );
    end

    priority_encoder #(.BITS(4)) u_groups_early (
        .request (found_early_q),
        .found   (any_early),
        .index   (group_early)
    );

    priority_encoder #(.BITS(4)) u_groups_any (
        .request (found_any_q),
        .found   (any_group),
        .index   (group_any)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found_any_q <= 16'd0;
            found_early_q <= 16'd0;
            pick_valid <= 1'b0;
        end else begin
            found_any_q <= found_any;
            found_early_q <= found_early;
            pick_valid <= any_group;
        end
    end

    always_ff @(posedge clk) begin
        index_any_q <= index_any;
        index_early_q <= index_early;
        pick <= any_early ? {group_early, index_early_q[group_early]} : {group_any, index_any_q[group_any]};
    end

    // Free port cycles of the target's RAM. In the first cycle the slot's hit
    // has already decided its reads of c-1 and c, and its read of c+1 and the
    // head write of the second cycle, so the whole slot is known then.
    logic       target_way;
    logic [7:0] target_channel;
    logic       grant0;
    logic       grant1;
    logic       late_free;
    logic       slot_free;
    logic       issue;

    assign target_way = target[0];
    assign target_channel = target[8:1];

    always_comb begin
        if (slot_start) begin
            grant0 = ~lower_read[target_way];
            grant1 = ~center_read[target_way];
        end else begin
            grant0 = ~head_write[target_way];
            grant1 = ~upper_read[target_way] & ~(head_write[target_way] & (write_channel == target_channel));
        end
    end

    // The head write of the second cycle comes from the update that the maps take now
    assign late_free = ~(update_act & (update_dest[0] == target_way))
                     | ~upper_next[target_way] & (update_dest[8:1] != target_channel);
    assign slot_free = grant0 | grant1 | late_free;

    // Decide in the first cycle whether the target is read in this slot, which
    // needs room in the end queue for the heads in flight, and read it once
    logic go;

    assign go = slot_start ? (t_valid & queue_spare & slot_free) : t_go;
    assign read_port0 = go & ~t_done & grant0;
    assign read_port1 = go & ~t_done & ~grant0 & grant1;
    assign issue = read_port0 | read_port1;

    // A slot that the first cycle found free has a port for the target
    assert property (@(posedge clk) disable iff (!rst_n) (~slot_start & t_go & ~t_done) |-> issue);

    // The pick was stale and open when its map was read, two cycles before it is taken. Any
    // update that reaches a target from then on, in flight then or applied later, cancels its
    // close, so that neither a fresh head nor a word that the read missed is ended.
    logic touch_t;
    logic touch_p;
    logic touch_h;
    logic pick_touched;

    assign touch_t = (update_act & (update_dest == target)) | (update_moved & (update_source == target));
    assign touch_p = (update_act & (update_dest == p_position)) | (update_moved & (update_source == p_position));
    assign touch_h = (update_act & (update_dest == h_position)) | (update_moved & (update_source == h_position));
    assign pick_touched = (update_act & (update_dest == pick)) | (update_moved & (update_source == pick))
                        | (previous_act & (previous_dest == pick)) | (previous_moved & (previous_source == pick));

    // The read data arrive two cycles after the read: in the first cycle of the
    // next slot for a read in a first cycle, else in its second cycle
    logic [26:0] head;
    logic        data_due;

    assign data_due = p_valid & (slot_start ^ p_late);

    always_ff @(posedge clk) begin
        if (data_due)
            head <= p_port1 ? port1_data[p_position[0]][26:0] : port0_data[p_position[0]][26:0];
    end

    // Close at the slot start, unless the target changed
    assign close = h_valid & slot_start & ~h_dirty & ~touch_h;
    assign close_position = h_position;
    assign close_entry = {head[26:18], h_position[8:1], head[13:0], head[17], head[16:14]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t_valid <= 1'b0;
            target <= 9'd0;
            t_dirty <= 1'b0;
            t_go <= 1'b0;
            t_done <= 1'b0;
            t_port1 <= 1'b0;
            t_late <= 1'b0;
            p_valid <= 1'b0;
            p_position <= 9'd0;
            p_dirty <= 1'b0;
            p_port1 <= 1'b0;
            p_late <= 1'b0;
            h_valid <= 1'b0;
            h_position <= 9'd0;
            h_dirty <= 1'b0;
            hold_request <= 1'b0;
        end else begin
            // A target that no port of this slot can read holds the next slot,
            // which carries no hit, so that it is read then
            hold_request <= slot_start & t_valid & queue_spare & ~slot_free;
            if (issue) begin
                t_done <= 1'b1;
                t_port1 <= read_port1;
                t_late <= ~slot_start;
            end
            if (slot_start) begin
                t_go <= go;
                t_dirty <= t_dirty | touch_t;
                p_dirty <= p_dirty | touch_p;
                h_dirty <= h_dirty | touch_h;
            end else begin
                // End of the slot: each stage moves on
                h_valid <= p_valid;
                h_position <= p_position;
                h_dirty <= p_dirty;
                p_valid <= t_valid & t_go;
                p_position <= target;
                p_dirty <= t_dirty;
                p_port1 <= issue ? read_port1 : t_port1;
                p_late <= issue | t_late;
                if (taking) begin
                    t_valid <= pick_valid;
                    target <= pick;
                    t_dirty <= pick_touched;
                    t_go <= 1'b0;
                    t_done <= 1'b0;
                    t_port1 <= 1'b0;
                    t_late <= 1'b0;
                end
            end
        end
    end

endmodule
