// Candidate output FIFO

module cand_output (
    input  logic        clk,
    input  logic        rst_n,

    // Records from the matcher
    input  logic        rec_valid,
    output logic        rec_ready,
    input  logic [63:0] rec_data,

    // Candidate stream
    output logic [63:0] cand_data,
    output logic        cand_valid,
    input  logic        cand_ready,

    // Status
    output logic        sent_pulse,
    output logic        output_busy
);

    localparam int DEPTH = 4;

    // Slot 0 drives the port, the others queue behind it
    logic [DEPTH-1:0] slot_valid;
    logic             push;
    logic             pop;
    logic [DEPTH-1:0] shifted_valid;
    logic [DEPTH-1:0] write_slot;

    assign rec_ready = !slot_valid[DEPTH-1];
    assign push = rec_valid && rec_ready;
    assign pop = slot_valid[0] && cand_ready;
    assign shifted_valid = pop ? (slot_valid >> 1) : slot_valid;

    // Write into the first slot left empty after the shift
    assign write_slot = push ? (~shifted_valid & {shifted_valid[DEPTH-2:0], 1'b1}) : '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= '0;
        end else begin
            slot_valid <= shifted_valid | write_slot;
        end
    end

    // Reset the port slot so that the pins never carry an unknown value
    logic [63:0] port_data;
    logic [63:0] queue_data [DEPTH-1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_data <= '0;
        end else if (write_slot[0]) begin
            port_data <= rec_data;
        end else if (pop && slot_valid[1]) begin
            port_data <= queue_data[0];
        end
    end

    // Queue slot k holds FIFO position k + 1
    for (genvar slot = 0; slot < DEPTH - 2; slot++) begin : g_queue
        always_ff @(posedge clk) begin
            if (write_slot[slot+1]) begin
                queue_data[slot] <= rec_data;
            end else if (pop && slot_valid[slot+2]) begin
                queue_data[slot] <= queue_data[slot+1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_slot[DEPTH-1]) begin
            queue_data[DEPTH-2] <= rec_data;
        end
    end

    assign cand_data = port_data;
    assign cand_valid = slot_valid[0];
    assign output_busy = slot_valid[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sent_pulse <= 1'b0;
        end else begin
            sent_pulse <= pop;
        end
    end

    // Invariants
    // The assertion reads the reset only to stay quiet during it.
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk) begin
        if (rst_n && $past(rst_n)) begin
            a_hold_record: assert (!$past(cand_valid && !cand_ready) || (cand_valid && (cand_data == $past(cand_data))))
                else $error("cand_output: record changed before it was taken");
        end
    end
    /* verilator lint_on SYNCASYNCNET */

endmodule
