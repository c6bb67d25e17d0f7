module tcb_counters
    import tcb_pkg::*;
(
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    // bank read, cycle 3
    input  logic        read_enable,
    input  logic [10:0] read_bucket,
    // update and bank write, cycle 6
    input  logic        update_load,
    input  logic        write_enable,
    input  logic [10:0] update_bucket,
    input  logic [2:0]  update_kind,
    input  logic [13:0] update_length,
    input  logic        update_forward,
    input  logic [1:0]  update_color,
    input  logic [63:0] staged,
    output logic [63:0] word
);

    logic [7:0]  bank_enable;
    logic        bank_write;
    logic [7:0]  bank_address;
    logic [63:0] bank_data [8];
    logic [7:0]  read_select;
    logic [63:0] selected;
    logic        read_clock;
    logic [63:0] bank_word;
    logic        word_clear;
    logic [63:0] written;
    logic [63:0] base;
    logic        green;
    logic [31:0] green_bytes;
    logic [31:0] other_bytes;
    logic [63:0] next_word;
    logic        update_clock;

    // bank access: reads end in odd cycles, writes in even ones
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            bank_enable <= 8'd0;
            bank_write <= 1'b0;
        end else if (read_enable) begin
            bank_enable <= 8'd1 << read_bucket[2:0];
            bank_write <= 1'b0;
        end else if (write_enable) begin
            bank_enable <= 8'd1 << update_bucket[2:0];
            bank_write <= 1'b1;
        end else begin
            bank_enable <= 8'd0;
            bank_write <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (read_enable) begin
            bank_address <= read_bucket[10:3];
        end else begin
            bank_address <= update_bucket[10:3];
        end
    end

    // a read and clear leaves zero in the bank and in the forwarded word
    assign written = word & {64{!word_clear}};

    tcb_sram_256x64 u_counter_sram_0 (
        .clk   (clk),
        .ce    (bank_enable[0]),
        .we    (bank_write),
        .addr  (bank_address),
        .wdata (written),
        .rdata (bank_data[0])
    );

    tcb_sram_256x64 u_counter_sram_1 (
        .clk   (clk),
        .ce    (bank_enable[1]),
        .we    (bank_write),
        .addr  (bank_address),
        .wdata (written),
        .rdata (bank_data[1])
    );

    tcb_sram_256x64 u_counter_sram_2 (
        .clk   (clk),
        .ce    (bank_enable[2]),
        .we    (bank_write),
        .addr  (bank_address),
        .wdata (written),
        .rdata (bank_data[2])
    );

    tcb_sram_256x64 u_counter_sram_3 (
        .clk   (clk),
        .ce    (bank_enable[3]),
        .we    (bank_write),
        .addr  (bank_address),
        .wdata (written),
        .rdata (bank_data[3])
    );

    tcb_sram_256x64 u_counter_sram_4 (
        .clk   (clk),
        .ce    (bank_enable[4]),
        .we    (bank_write),
        .addr  (bank_address),
        .wdata (written),
        .rdata (bank_data[4])
    );

    tcb_sram_256x64 u_counter_sram_5 (
        .clk   (clk),
        .ce    (bank_enable[5]),
        .we    (bank_write),
        .addr  (bank_address),
        .wdata (written),
        .rdata (bank_data[5])
    );

    tcb_sram_256x64 u_counter_sram_6 (
        .clk   (clk),
        .ce    (bank_enable[6]),
        .we    (bank_write),
        .addr  (bank_address),
        .wdata (written),
        .rdata (bank_data[6])
    );

    tcb_sram_256x64 u_counter_sram_7 (
        .clk   (clk),
        .ce    (bank_enable[7]),
        .we    (bank_write),
        .addr  (bank_address),
        .wdata (written),
        .rdata (bank_data[7])
    );

    // read select
    always_ff @(posedge clk) begin
        read_select <= bank_write ? 8'd0 : bank_enable;
    end

    always_comb begin
        selected = 64'd0;
        for (int bank = 0; bank < 8; bank++) begin
            selected = selected | (bank_data[bank] & {64{read_select[bank]}});
        end
    end

    tcb_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (|read_select),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
        bank_word <= selected;
    end

    // The previous slot's write reaches the bank one cycle after this read,
    // so its word is taken from the update register instead.
    assign base = update_forward ? written : bank_word;
    assign green = update_color == COLOR_GREEN;
    assign green_bytes = base[31:0] + (green ? {18'd0, update_length} : 32'd0);
    assign other_bytes = base[63:32] + (green ? 32'd0 : {18'd0, update_length});

    always_comb begin
        case (update_kind)
            BUCKET_DESCRIPTOR: next_word = {other_bytes, green_bytes};
            BUCKET_COUNTER_WRITE: next_word = staged;
            default: next_word = base;
        endcase
    end

    tcb_clock_gate u_update_gate (
        .clk         (clk),
        .enable      (update_load),
        .test_enable (scan_en),
        .gated_clk   (update_clock)
    );

    always_ff @(posedge update_clock) begin
        word <= next_word;
        word_clear <= update_kind == BUCKET_COUNTER_CLEAR;
    end

endmodule
