module tcb_apb
    import tcb_pkg::*;
(
    input  logic         pclk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [11:0]  paddr,
    input  logic [31:0]  pwdata,
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,

    output logic         request,
    input  logic         ack_synced,
    input  logic         core_busy_synced,
    input  logic         core_running_synced,
    output logic [2:0]   staged_table,
    output logic [1:0]   staged_op,
    output logic [10:0]  staged_index,
    output logic         staged_replace_tokens,
    output logic [255:0] staged_wdata,
    input  logic [255:0] read_word
);

    localparam logic [11:0] ADDRESS_ID      = 12'h000;
    localparam logic [11:0] ADDRESS_STATUS  = 12'h004;
    localparam logic [11:0] ADDRESS_COMMAND = 12'h008;
    localparam logic [11:0] ADDRESS_INDEX   = 12'h00C;
    localparam logic [6:0]  BLOCK_DATA      = 7'h02;
    localparam logic [6:0]  BLOCK_READ      = 7'h04;

    localparam logic [31:0] ID_VALUE = {16'h5443, 8'(RULES_PER_TEMPLATE), 8'h01};

    logic        ready_flop;
    logic        error_flop;
    logic        access;
    logic        access_first;
    logic        write_enable;

    logic        aligned;
    logic [2:0]  word;
    logic        id_selected;
    logic        status_selected;
    logic        command_selected;
    logic        index_selected;
    logic        data_selected;
    logic        read_selected;
    logic        mapped;
    logic [31:0] read_value;

    logic [2:0]  write_table;
    logic [1:0]  write_op;
    logic        core_in_reset;
    logic        core_idle;
    logic        command_refused;
    logic        command_start;
    logic        command_end;
    logic        command_abort;
    logic        busy;
    logic        done;
    logic        failed;
    logic        reading;
    logic        read_load;

    logic [7:0][31:0] data_words;
    logic [255:0]     read_words;
    logic [7:0]       data_clk;
    logic             index_clk;
    logic             read_clk;

    // transfer phases
    assign access = psel & penable;
    assign access_first = access & ~ready_flop;
    assign pready = ready_flop & reset_n;
    assign pslverr = error_flop;
    assign write_enable = access & pready & pwrite & ~error_flop;

    // address decode
    assign aligned = paddr[1:0] == 2'b00;
    assign word = paddr[4:2];
    assign id_selected = paddr == ADDRESS_ID;
    assign status_selected = paddr == ADDRESS_STATUS;
    assign command_selected = paddr == ADDRESS_COMMAND;
    assign index_selected = paddr == ADDRESS_INDEX;
    assign data_selected = aligned & (paddr[11:5] == BLOCK_DATA);
    assign read_selected = aligned & (paddr[11:5] == BLOCK_READ);
    assign mapped = id_selected | status_selected | command_selected | index_selected | data_selected | read_selected;

    // refusal of a command write
    assign write_table = pwdata[2:0];
    assign write_op = pwdata[5:4];
    assign core_in_reset = ~core_running_synced;
    assign core_idle = ~core_busy_synced & ~ack_synced;

    always_comb begin
        command_refused = busy | core_in_reset | ~core_idle;
        if (write_op == 2'd3) begin
            command_refused = 1'b1;
        end
        if (write_op == OP_READ_CLEAR && write_table != TABLE_COUNTER) begin
            command_refused = 1'b1;
        end
        if (RULES_PER_TEMPLATE <= 4 && write_table == TABLE_TEMPLATE_HIGH) begin
            command_refused = 1'b1;
        end
    end

    // wait state and error
    always_ff @(posedge pclk) begin
        if (!reset_n) begin
            ready_flop <= 1'b0;
            error_flop <= 1'b0;
        end else begin
            ready_flop <= access_first;
            error_flop <= access_first & (~mapped | (pwrite & command_selected & command_refused));
        end
    end

    // read data
    always_comb begin
        read_value = '0;
        if (id_selected) begin
            read_value = ID_VALUE;
        end
        if (status_selected) begin
            read_value = {28'd0, core_in_reset, failed, done, busy};
        end
        if (command_selected) begin
            read_value = {23'd0, staged_replace_tokens, 2'd0, staged_op, 1'b0, staged_table};
        end
        if (index_selected) begin
            read_value = {21'd0, staged_index};
        end
        if (data_selected) begin
            read_value = data_words[word];
        end
        if (read_selected) begin
            read_value = read_words[32 * word +: 32];
        end
    end

    // zero outside the ready cycle, so the bus can be ORed with other slaves
    always_ff @(posedge pclk) begin
        if (reset_n && access_first && !pwrite) begin
            prdata <= read_value;
        end else begin
            prdata <= '0;
        end
    end

    // command register
    assign command_start = write_enable & command_selected;

    always_ff @(posedge pclk) begin
        if (command_start) begin
            staged_table <= pwdata[2:0];
            staged_op <= pwdata[5:4];
            staged_replace_tokens <= pwdata[8];
        end
    end

    // index and data staging
    tcb_clock_gate u_index_gate (
        .clk         (pclk),
        .enable      (write_enable & index_selected),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
        staged_index <= pwdata[10:0];
    end

    for (genvar i = 0; i < 8; i++) begin : g_data
        logic [31:0] value;

        tcb_clock_gate u_data_gate (
            .clk         (pclk),
            .enable      (write_enable & data_selected & (word == 3'(i))),
            .test_enable (scan_en),
            .gated_clk   (data_clk[i])
        );

        always_ff @(posedge data_clk[i]) begin
            value <= pwdata;
        end

        assign data_words[i] = value;
    end

    assign staged_wdata = data_words;

    // status and request
    assign command_end = busy & ack_synced & ~core_in_reset;
    assign command_abort = busy & core_in_reset;

    always_ff @(posedge pclk) begin
        if (!reset_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            failed <= 1'b0;
        end else if (command_start) begin
            busy <= 1'b1;
            done <= 1'b0;
            failed <= 1'b0;
        end else if (command_abort) begin
            busy <= 1'b0;
            failed <= 1'b1;
        end else if (command_end) begin
            busy <= 1'b0;
            done <= 1'b1;
        end
    end

    assign request = busy;

    // read registers
    // The holding register stays stable while the acknowledge is high, so it is copied as held
    // data. The copy is blocked in an APB reset, because the result of a command is then dropped.
    assign reading = staged_op != OP_WRITE;
    assign read_load = command_end & reading & reset_n;

    tcb_clock_gate u_read_gate (
        .clk         (pclk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_words <= read_word;
    end

endmodule
