module tcb_meter_gather #(
    parameter bit EAST = 1'b0
) (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         read_enable,
    input  logic         read_forward,
    input  logic [1:0]   read_bank,
    input  logic [7:0]   read_word,
    input  logic         write_enable,
    input  logic [1:0]   write_bank,
    input  logic [7:0]   write_word,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    logic [3:0]   write_select;
    logic [7:0]   write_word_held;
    logic         write_cycle;
    logic         read_pending;
    logic         bus_select;
    logic [3:0]   bank_select;
    logic [3:0]   bank_enable;
    logic [7:0]   bank_address;
    logic [127:0] bank_data [4];
    logic [127:0] selected;
    logic         read_clock;

    // write request, applied to the bank in the next cycle
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_select <= 4'b0000;
        end else if (write_enable) begin
            write_select <= 4'b0001 << write_bank;
        end else begin
            write_select <= 4'b0000;
        end
    end

    always_ff @(posedge clk) begin
        write_word_held <= write_word;
    end

    // The read address comes straight from the issue register, so a bank is
    // read at the end of the operation's first cycle. Writes fall in the
    // other cycle of a slot.
    assign write_cycle = |write_select;
    assign bank_address = write_cycle ? write_word_held : read_word;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_enable[bank] = write_select[bank] | (read_enable & (read_bank == 2'(bank)));
        end
    end

    // banks
    if (EAST) begin : east_banks
        tcb_sram_256x128 u_meter_sram_4 (
            .clk   (clk),
            .ce    (bank_enable[0]),
            .we    (write_select[0]),
            .addr  (bank_address),
            .wdata (write_data),
            .rdata (bank_data[0])
        );

        tcb_sram_256x128 u_meter_sram_5 (
            .clk   (clk),
            .ce    (bank_enable[1]),
            .we    (write_select[1]),
            .addr  (bank_address),
            .wdata (write_data),
            .rdata (bank_data[1])
        );

        tcb_sram_256x128 u_meter_sram_6 (
            .clk   (clk),
            .ce    (bank_enable[2]),
            .we    (write_select[2]),
            .addr  (bank_address),
            .wdata (write_data),
            .rdata (bank_data[2])
        );

        tcb_sram_256x128 u_meter_sram_7 (
            .clk   (clk),
            .ce    (bank_enable[3]),
            .we    (write_select[3]),
            .addr  (bank_address),
            .wdata (write_data),
            .rdata (bank_data[3])
        );
    end else begin : west_banks
        tcb_sram_256x128 u_meter_sram_0 (
            .clk   (clk),
            .ce    (bank_enable[0]),
            .we    (write_select[0]),
            .addr  (bank_address),
            .wdata (write_data),
            .rdata (bank_data[0])
        );

        tcb_sram_256x128 u_meter_sram_1 (
            .clk   (clk),
            .ce    (bank_enable[1]),
            .we    (write_select[1]),
            .addr  (bank_address),
            .wdata (write_data),
            .rdata (bank_data[1])
        );

        tcb_sram_256x128 u_meter_sram_2 (
            .clk   (clk),
            .ce    (bank_enable[2]),
            .we    (write_select[2]),
            .addr  (bank_address),
            .wdata (write_data),
            .rdata (bank_data[2])
        );

        tcb_sram_256x128 u_meter_sram_3 (
            .clk   (clk),
            .ce    (bank_enable[3]),
            .we    (write_select[3]),
            .addr  (bank_address),
            .wdata (write_data),
            .rdata (bank_data[3])
        );
    end

    // read select
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_enable;
        end
    end

    // A bucket whose write is one cycle short of its bank takes the write
    // bus instead, which holds that word in this cycle.
    always_ff @(posedge clk) begin
        bus_select <= read_forward;
        bank_select <= read_forward ? 4'b0000 : (4'b0001 << read_bank);
    end

    always_comb begin
        selected = write_data & {128{bus_select}};
        for (int bank = 0; bank < 4; bank++) begin
            selected = selected | (bank_data[bank] & {128{bank_select[bank]}});
        end
    end

    // read data register
    tcb_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
        read_data <= selected;
    end

endmodule
