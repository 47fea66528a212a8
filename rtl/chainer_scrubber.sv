// Stale head scrubber

module chainer_scrubber (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            slot_start,
    input  logic [511:0]    head_stale,
    input  logic            queue_room,
    input  logic [1:0]      lower_read,
    input  logic [1:0]      center_read,
    input  logic [1:0]      upper_read,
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
    output logic [34:0]     close_entry,
    output logic            hold_request
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT_READ,
        READING,
        HAVE_DATA
    } scrub_state_t;

    scrub_state_t state;
    logic         target_way;
    logic [7:0]   target_channel;

    assign target_way = target[0];
    assign target_channel = target[8:1];

    // Find the lowest stale head in two stages
    logic [15:0]         group_found;
    logic [15:0][4:0]    group_index;
    logic [15:0]         group_found_q;
    logic [15:0][4:0]    group_index_q;
    logic                any_group;
    logic [3:0]          lowest_group;
    logic                pick_valid;
    logic [8:0]          pick;

    for (genvar group = 0; group < 16; group++) begin : g_group
        priority_encoder #(.BITS(5)) u_group (
            .request (head_stale[32*group +: 32]),
            .found   (group_found[group]),
            .index   (group_index[group])
        );
    end

    priority_encoder #(.BITS(4)) u_groups (
        .request (group_found_q),
        .found   (any_group),
        .index   (lowest_group)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_found_q <= 16'd0;
            pick_valid <= 1'b0;
        end else begin
            group_found_q <= group_found;
            pick_valid <= any_group;
        end
    end

    always_ff @(posedge clk) begin
        group_index_q <= group_index;
        pick <= {lowest_group, group_index_q[lowest_group]};
    end

    // Take a free port cycle of the target's RAM
    logic grant0;
    logic grant1;
    logic issue;

    always_comb begin
        if (slot_start) begin
            grant0 = ~lower_read[target_way];
            grant1 = ~center_read[target_way];
        end else begin
            grant0 = ~head_write[target_way];
            grant1 = ~upper_read[target_way] & ~(head_write[target_way] & (write_channel == target_channel));
        end
    end

    assign read_port0 = (state == WAIT_READ) & grant0;
    assign read_port1 = (state == WAIT_READ) & ~grant0 & grant1;
    assign issue = read_port0 | read_port1;

    // The pick was stale and open when its map was read, two cycles before it is taken. Any
    // update that reaches it from then on, in flight then or applied later, cancels the close,
    // so that neither a fresh head nor a word that the read missed is ended.
    logic touch;
    logic pick_touched;
    logic dirty;

    assign touch = (update_act & (update_dest == target)) | (update_moved & (update_source == target));
    assign pick_touched = (update_act & (update_dest == pick)) | (update_moved & (update_source == pick)) | (previous_act & (previous_dest == pick)) | (previous_moved & (previous_source == pick));

    // Close at a slot start, unless the target changed
    logic        data_port1;
    logic        data_due;
    logic [26:0] head;
    logic        finish;

    assign finish = (state == HAVE_DATA) & slot_start;
    assign close = finish & ~dirty & ~touch;

    always_ff @(posedge clk) begin
        if ((state == READING) & data_due)
            head <= data_port1 ? port1_data[target_way][26:0] : port0_data[target_way][26:0];
    end

    assign close_entry = {head[26:18], target_channel, head[13:0], head[17], head[16:14]};

    // Sequence one head at a time. A finished target may still show in the pick for two
    // cycles, until the map update has passed both stages, so it is not taken again then.
    logic [3:0] wait_slots;
    logic [1:0] recent;
    logic       take;

    assign take = (state == IDLE) & pick_valid & queue_room & ~((recent != 2'd0) & (pick == target));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            target <= 9'd0;
            dirty <= 1'b0;
            data_port1 <= 1'b0;
            data_due <= 1'b0;
            wait_slots <= 4'd0;
            recent <= 2'd0;
            hold_request <= 1'b0;
        end else begin
            hold_request <= 1'b0;
            if (recent != 2'd0)
                recent <= recent - 2'd1;
            if ((state != IDLE) & slot_start)
                dirty <= dirty | touch;
            case (state)
                IDLE: begin
                    if (take) begin
                        state <= WAIT_READ;
                        target <= pick;
                        dirty <= pick_touched;
                        wait_slots <= 4'd0;
                    end
                end
                WAIT_READ: begin
                    if (issue) begin
                        state <= READING;
                        data_port1 <= read_port1;
                        data_due <= 1'b0;
                    end else if (slot_start) begin
                        wait_slots <= wait_slots + 4'd1;
                        hold_request <= wait_slots == 4'd15;
                    end
                end
                READING: begin
                    data_due <= 1'b1;
                    if (data_due)
                        state <= HAVE_DATA;
                end
                HAVE_DATA: begin
                    if (slot_start) begin
                        state <= IDLE;
                        recent <= 2'd2;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

endmodule
