module tcb_host
    import tcb_pkg::*;
(
    // pclk domain
    input  logic         pclk,
    input  logic         apb_reset_n,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    input  logic         scan_en,

    // clk domain
    input  logic         clk,
    input  logic         core_reset_n,
    output logic         cmd_start,
    output logic [2:0]   cmd_table,
    output logic [1:0]   cmd_op,
    output logic [10:0]  cmd_index,
    output logic         cmd_replace_tokens,
    output logic [255:0] cmd_wdata,
    input  logic         cmd_done,
    input  logic [255:0] cmd_rdata
);

    logic         request;
    logic         request_synced;
    logic         ack;
    logic         ack_synced;
    logic         core_busy;
    logic         core_busy_synced;
    logic         core_running_synced;
    logic [2:0]   staged_table;
    logic [1:0]   staged_op;
    logic [10:0]  staged_index;
    logic         staged_replace_tokens;
    logic [255:0] staged_wdata;
    logic [255:0] read_word;

    tcb_apb u_apb (
        .pclk                  (pclk),
        .reset_n               (apb_reset_n),
        .scan_en               (scan_en),
        .psel                  (apb_psel),
        .penable               (apb_penable),
        .pwrite                (apb_pwrite),
        .paddr                 (apb_paddr),
        .pwdata                (apb_pwdata),
        .prdata                (apb_prdata),
        .pready                (apb_pready),
        .pslverr               (apb_pslverr),
        .request               (request),
        .ack_synced            (ack_synced),
        .core_busy_synced      (core_busy_synced),
        .core_running_synced   (core_running_synced),
        .staged_table          (staged_table),
        .staged_op             (staged_op),
        .staged_index          (staged_index),
        .staged_replace_tokens (staged_replace_tokens),
        .staged_wdata          (staged_wdata),
        .read_word             (read_word)
    );

    // pclk to clk
    // Not reset, so the core sees the request fall while it is still in reset.
    tcb_sync u_request_sync (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (request),
        .data_out (request_synced)
    );

    // clk to pclk
    tcb_sync u_ack_sync (
        .clk      (pclk),
        .reset_n  (apb_reset_n),
        .data_in  (ack),
        .data_out (ack_synced)
    );

    tcb_sync u_busy_sync (
        .clk      (pclk),
        .reset_n  (apb_reset_n),
        .data_in  (core_busy),
        .data_out (core_busy_synced)
    );

    // After an APB reset this reads "core in reset" until the core's state has passed both
    // stages, so no command starts against an acknowledge or busy level from before the reset.
    tcb_sync #(
        .RESET_VALUE (1'b0)
    ) u_core_running_sync (
        .clk      (pclk),
        .reset_n  (apb_reset_n),
        .data_in  (core_reset_n),
        .data_out (core_running_synced)
    );

    tcb_command_port u_command_port (
        .clk                   (clk),
        .reset_n               (core_reset_n),
        .scan_en               (scan_en),
        .request_synced        (request_synced),
        .staged_table          (staged_table),
        .staged_op             (staged_op),
        .staged_index          (staged_index),
        .staged_replace_tokens (staged_replace_tokens),
        .staged_wdata          (staged_wdata),
        .ack                   (ack),
        .busy                  (core_busy),
        .read_word             (read_word),
        .cmd_start             (cmd_start),
        .cmd_table             (cmd_table),
        .cmd_op                (cmd_op),
        .cmd_index             (cmd_index),
        .cmd_replace_tokens    (cmd_replace_tokens),
        .cmd_wdata             (cmd_wdata),
        .cmd_done              (cmd_done),
        .cmd_rdata             (cmd_rdata)
    );

endmodule
