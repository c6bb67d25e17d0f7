module tcb_command_port
    import tcb_pkg::*;
(
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         request_synced,
    input  logic [2:0]   staged_table,
    input  logic [1:0]   staged_op,
    input  logic [10:0]  staged_index,
    input  logic         staged_replace_tokens,
    input  logic [255:0] staged_wdata,
    output logic         ack,
    output logic         busy,
    output logic [255:0] read_word,

    output logic         cmd_start,
    output logic [2:0]   cmd_table,
    output logic [1:0]   cmd_op,
    output logic [10:0]  cmd_index,
    output logic         cmd_replace_tokens,
    output logic [255:0] cmd_wdata,
    input  logic         cmd_done,
    input  logic [255:0] cmd_rdata
);

    logic take;
    logic active;
    logic finish;
    logic copy_clk;
    logic hold_clk;

    // Busy follows the request through a core reset, so a request left from before the reset
    // is never taken, and the core is idle as soon as it leaves a reset of the minimum length.
    assign take = request_synced & ~busy;
    assign finish = active & cmd_done;

    // handshake
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            busy <= request_synced;
            active <= 1'b0;
            ack <= 1'b0;
            cmd_start <= 1'b0;
        end else begin
            busy <= request_synced | active;
            cmd_start <= take;
            if (take) begin
                active <= 1'b1;
            end else if (cmd_done) begin
                active <= 1'b0;
            end
            if (finish) begin
                ack <= 1'b1;
            end else if (!request_synced) begin
                ack <= 1'b0;
            end
        end
    end

    // command copy
    // The staging registers hold for three pclk periods after the request rises, far longer
    // than the request synchronizer and this copy take.
    tcb_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        cmd_table <= staged_table;
        cmd_op <= staged_op;
        cmd_index <= staged_index;
        cmd_replace_tokens <= staged_replace_tokens;
        cmd_wdata <= staged_wdata;
    end

    // read holding register
    tcb_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (finish),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        read_word <= cmd_rdata;
    end

endmodule
