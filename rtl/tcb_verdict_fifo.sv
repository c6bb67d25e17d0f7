module tcb_verdict_fifo
    import tcb_pkg::*;
(
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [31:0] push_data,
    input  logic        verdict_ready,
    output logic        verdict_valid,
    output logic [31:0] verdict_data,
    output logic        handover
);

    // The pointers wrap at 16, the depth of the FIFO.
    logic [VERDICT_FIFO_DEPTH-1:0][31:0] entry;
    logic [3:0]  read_pointer;
    logic [3:0]  write_pointer;
    logic [3:0]  head_pointer;
    logic        taken;
    logic        stored;
    logic        next_valid;
    logic [31:0] next_data;
    logic        hold_valid;
    logic [31:0] hold_data;

    // entries
    // Every verdict is written, also one that goes straight to the output register, and the
    // read pointer then steps over it.
    for (genvar index = 0; index < VERDICT_FIFO_DEPTH; index++) begin : entries
        logic        entry_clock;
        logic [31:0] word;

        tcb_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (push & (write_pointer == 4'(index))),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            word <= push_data;
        end

        assign entry[index] = word;
    end

    // next verdict
    // An entry taken by the output register at the last edge is still counted by the read
    // pointer in this cycle, so the head is one further on.
    assign head_pointer = read_pointer + {3'd0, taken};
    assign stored = head_pointer != write_pointer;
    assign next_valid = stored | push;
    assign next_data = stored ? entry[head_pointer] : push_data;
    assign hold_valid = verdict_valid | next_valid;
    assign hold_data = verdict_valid ? verdict_data : next_data;

    // output register
    // verdict_ready arrives late from across the spine, so it only selects between two values
    // that are ready before it, and the pointers follow one cycle later through taken.
    always_ff @(posedge clk) begin
        verdict_data <= verdict_ready ? next_data : hold_data;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            verdict_valid <= 1'b0;
            taken <= 1'b0;
            handover <= 1'b0;
            read_pointer <= 4'd0;
            write_pointer <= 4'd0;
        end else begin
            verdict_valid <= verdict_ready ? next_valid : hold_valid;
            taken <= next_valid & (verdict_ready | ~verdict_valid);
            handover <= verdict_valid & verdict_ready;
            read_pointer <= head_pointer;
            write_pointer <= write_pointer + {3'd0, push};
        end
    end

endmodule
