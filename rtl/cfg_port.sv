// Register port, host side

module cfg_port (
    input  logic        clk,
    input  logic        rst_n,

    // Host
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [5:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    // Crossing to the core
    input  logic        core_reset_n,
    output logic        req_level,
    output logic        held_write,
    output logic [5:0]  held_address,
    output logic [31:0] held_wdata,
    input  logic        done_level,
    input  logic [31:0] held_rdata
);

    // Synchronize the done flag and the state of the core reset
    logic done;
    logic core_running;

    sync_2ff u_done_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (done_level),
        .q     (done)
    );

    sync_2ff u_core_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_reset_n),
        .q     (core_running)
    );

    // Start only once the previous access has cleared in the core
    logic start;
    logic acknowledge;

    assign start = cfg_req && !req_level && !cfg_ack && !done;
    assign acknowledge = req_level && done && core_running;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_level <= 1'b0;
        end else if (start) begin
            req_level <= 1'b1;
        end else if (acknowledge) begin
            req_level <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
        end else if (acknowledge) begin
            cfg_ack <= 1'b1;
        end else if (!cfg_req && !done) begin
            cfg_ack <= 1'b0;
        end
    end

    // Held request and read data, without reset
    always_ff @(posedge clk) begin
        if (start) begin
            held_write <= cfg_we;
            held_address <= cfg_addr;
            held_wdata <= cfg_wdata;
        end
    end

    always_ff @(posedge clk) begin
        if (acknowledge) begin
            cfg_rdata <= held_rdata;
        end
    end

endmodule
