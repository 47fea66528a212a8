// Stale head scrubber

module chainer_scrubber (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            slot_start,
    input  logic [511:0]    head_stale,
    input  logic [511:0]    head_early,
    input  logic [511:0]    head_full,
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
    output logic [8:0]      read_target,
    output logic            read_port0,
    output logic            read_port1,
    output logic            close,
    output logic            push,
    output logic [34:0]     push_entry,
    output logic            hold_request
);

    // A target is taken at the end of a slot. At each slot start after that
    // it is closed if a port of its RAM is free in the slot, or else if no
    // slot has been held in the last 16, and it is then read in that slot, or
    // in the first cycle of the held slot after it. Until then it waits, open.
    // Its RAM word stays until a head opens there, which is written two slots
    // after the close at the earliest. A target closed for a held slot leaves
    // the target register at once, so that the next target is taken in the
    // same slot, closed at the held slot's start and read in its second cycle.
    logic t_valid;
    logic t_dirty;
    logic t_closed;
    logic t_go;
    logic t_done;
    logic t_full;

    // Take a new target once the last one is read, the lowest stale head of
    // eight or more hits (the full pick) ahead of every other. A target of
    // fewer hits that waits gives way once to a full pick that appears, so
    // that an end point waits for no head of fewer hits. A target taken from
    // the full pick is marked and gives way no more. While a full pick exists,
    // only a marked target may take a held slot.
    logic       pick_valid;
    logic [8:0] pick;
    logic       full_valid;
    logic [8:0] full_pick;
    logic       waiting;
    logic       taking;
    logic       preempting;
    logic       taking_any;
    logic       taking_full;
    logic [8:0] next_pick;
    logic [8:0] taking_position;

    assign next_pick = full_valid ? full_pick : pick;
    assign waiting = t_valid & ~t_closed;
    assign taking = ~slot_start & (pick_valid | full_valid) & queue_spare & (~t_valid | t_go);
    assign preempting = ~slot_start & full_valid & queue_spare & waiting & ~t_full;
    assign taking_any = taking | preempting;
    assign taking_full = full_valid;
    assign taking_position = next_pick;

    // Keep the pick that is being taken, and the target until its close, out
    // of the next picks. The map shows a target until its close, and the picks
    // show the map of two cycles before, so no target that a slot start closed
    // or dropped is taken again.
    logic [15:0]  group_k;
    logic [31:0]  index_k;
    logic [511:0] taken;
    logic [8:0]   kept_position;

    assign kept_position = taking_any ? taking_position : target;
    assign group_k = (taking_any | waiting) ? (16'd1 << kept_position[8:5]) : 16'd0;
    assign index_k = 32'd1 << kept_position[4:0];

    always_comb begin
        for (int index = 0; index < 512; index++)
            taken[index] = group_k[index / 32] & index_k[index % 32];
    end

    // Find the lowest stale head in two stages, taking first the heads that were
    // already stale at the last age step (early), so that heads are ended in the
    // order in which they became stale, and beside it the lowest stale full head
    logic [511:0]        request_any;
    logic [511:0]        request_early;
    logic [511:0]        request_full;
    logic [15:0]         found_any;
    logic [15:0][4:0]    index_any;
    logic [15:0]         found_early;
    logic [15:0][4:0]    index_early;
    logic [15:0]         found_full;
    logic [15:0][4:0]    index_full;
    logic [15:0]         found_any_q;
    logic [15:0][4:0]    index_any_q;
    logic [15:0]         found_early_q;
    logic [15:0][4:0]    index_early_q;
    logic [15:0]         found_full_q;
    logic [15:0][4:0]    index_full_q;
    logic                any_early;
    logic [3:0]          group_early;
    logic                any_group;
    logic [3:0]          group_any;
    logic                any_full;
    logic [3:0]          group_full;

    assign request_any = head_stale & ~taken;
    assign request_early = request_any & head_early;
    assign request_full = request_any & head_full;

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

        priority_encoder #(.BITS(5)) u_full (
            .request (request_full[32*group +: 32]),
            .found   (found_full[group]),
            .index   (index_full[group])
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

    priority_encoder #(.BITS(4)) u_groups_full (
        .request (found_full_q),
        .found   (any_full),
        .index   (group_full)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found_any_q <= 16'd0;
            found_early_q <= 16'd0;
            found_full_q <= 16'd0;
            pick_valid <= 1'b0;
            full_valid <= 1'b0;
        end else begin
            found_any_q <= found_any;
            found_early_q <= found_early;
            found_full_q <= found_full;
            pick_valid <= any_group;
            full_valid <= any_full;
        end
    end

    always_ff @(posedge clk) begin
        index_any_q <= index_any;
        index_early_q <= index_early;
        index_full_q <= index_full;
        pick <= any_early ? {group_early, index_early_q[group_early]} : {group_any, index_any_q[group_any]};
        full_pick <= {group_full, index_full_q[group_full]};
    end

    // The pick was stale and open when its map was read, two cycles before it is taken. Any
    // update that reaches it from then on, in flight then or applied at a slot start before
    // its close, drops the target, so that neither a fresh head nor a word that the read would
    // miss is ended.
    logic touch;
    logic pick_touched;
    logic closing;
    logic dropping;
    logic slot_free;
    logic hold_allowed;
    logic may_hold;

    assign touch = (update_act & (update_dest == target)) | (update_moved & (update_source == target));
    assign pick_touched = (update_act & (update_dest == taking_position)) | (update_moved & (update_source == taking_position))
                        | (previous_act & (previous_dest == taking_position)) | (previous_moved & (previous_source == taking_position));
    assign may_hold = hold_allowed & (t_full | ~full_valid);
    assign closing = slot_start & waiting & ~t_dirty & ~touch & (slot_free | may_hold);
    assign dropping = slot_start & waiting & (t_dirty | touch);
    assign close = closing;

    // Slots since the last held slot, counted to 16. A hold is asked for at a
    // slot start only when the count is 16, so that at most one slot in 17
    // is held.
    logic [4:0] since_hold;

    assign hold_allowed = since_hold[4];

    // Free port cycles of the target's RAM. In the first cycle the slot's hit
    // has already decided its reads of c-1 and c, and its read of c+1 and the
    // head write of the second cycle, so the whole slot is known then. The
    // first cycle of a held slot reads the target closed for it.
    logic       target_way;
    logic [7:0] target_channel;
    logic       grant0;
    logic       grant1;
    logic       late_free;
    logic       held_valid;
    logic [8:0] held_position;
    logic       held_read;

    assign target_way = target[0];
    assign target_channel = target[8:1];
    assign held_read = slot_start & held_valid;

    always_comb begin
        if (slot_start) begin
            grant0 = ~lower_read[target_way] & ~held_valid;
            grant1 = ~center_read[target_way] & ~held_valid;
        end else begin
            grant0 = ~head_write[target_way];
            grant1 = ~upper_read[target_way] & ~(head_write[target_way] & (write_channel == target_channel));
        end
    end

    // The head write of the second cycle comes from the update that the maps take now
    assign late_free = ~(update_act & (update_dest[0] == target_way))
                     | ~upper_next[target_way] & (update_dest[8:1] != target_channel);
    assign slot_free = grant0 | grant1 | late_free;

    // Read the closed target once, and the held target on port 0
    logic readable;

    assign readable = t_valid & ~t_done & (closing | t_closed);
    assign read_port0 = held_read | (readable & grant0);
    assign read_port1 = readable & ~grant0 & grant1;
    assign read_target = held_read ? held_position : target;

    // A held slot carries no hit, so port 0 is free in its first cycle
    assert property (@(posedge clk) disable iff (!rst_n) held_read |-> ~lower_read[held_position[0]]);

    // A slot that the first cycle found free has a port for the target
    assert property (@(posedge clk) disable iff (!rst_n) (~slot_start & t_go & ~t_done) |-> (read_port0 | read_port1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t_valid <= 1'b0;
            target <= 9'd0;
            t_dirty <= 1'b0;
            t_closed <= 1'b0;
            t_go <= 1'b0;
            t_done <= 1'b0;
            t_full <= 1'b0;
            since_hold <= 5'd16;
            hold_request <= 1'b0;
            held_valid <= 1'b0;
            held_position <= 9'd0;
        end else begin
            // A target closed in a slot in which no port of its RAM is free
            // holds the next slot, which carries no hit, so that it is read in
            // its first cycle
            hold_request <= closing & ~slot_free;
            if ((read_port0 & ~held_read) | read_port1)
                t_done <= 1'b1;
            if (slot_start) begin
                held_valid <= closing & ~slot_free;
                if (closing & ~slot_free) begin
                    held_position <= target;
                    since_hold <= 5'd0;
                end else if (~since_hold[4]) begin
                    since_hold <= since_hold + 5'd1;
                end
                t_go <= t_closed | (closing & slot_free);
                if (closing & ~slot_free)
                    t_valid <= 1'b0;
                else if (closing)
                    t_closed <= 1'b1;
                else if (dropping)
                    t_valid <= 1'b0;
            end else if (taking_any) begin
                t_valid <= 1'b1;
                target <= taking_position;
                t_full <= preempting | taking_full;
                t_dirty <= pick_touched;
                t_closed <= 1'b0;
                t_go <= 1'b0;
                t_done <= 1'b0;
            end else if (t_go) begin
                t_valid <= 1'b0;
                t_go <= 1'b0;
            end
        end
    end

    // The read data arrive two cycles after the read, and go straight into the end queue
    logic       read_valid;
    logic [8:0] read_position;
    logic       read_port;
    logic       data_valid;
    logic [8:0] data_position;
    logic       data_port;
    logic [31:0] data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            read_valid <= read_port0 | read_port1;
            data_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_position <= read_target;
        read_port <= read_port1;
        data_position <= read_position;
        data_port <= read_port;
    end

    assign data = data_port ? port1_data[data_position[0]] : port0_data[data_position[0]];
    assign push = data_valid;
    assign push_entry = {data[26:18], data_position[8:1], data[13:0], data[17], data[16:14]};

endmodule
