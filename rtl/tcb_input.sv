module tcb_input
    import tcb_pkg::*;
(
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        desc_valid,
    input  logic [95:0] desc_data,
    output logic        ready,
    input  logic        slot_open,
    input  logic        handover,
    output logic        input_valid,
    output logic [95:0] input_data
);

    logic       data_clock;
    logic       credit_return;
    logic [4:0] in_flight;
    logic [4:0] in_flight_next;

    // input register
    // It loads at every edge that ends a cycle with ready high, accepted or not, and then holds
    // for the whole slot.
    tcb_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (ready),
        .test_enable (scan_en),
        .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
        input_data <= desc_data;
    end

    // credits
    // The verdict FIFO sits at the east edge, so its handover pulse is registered once more here
    // before it reaches the count.
    assign in_flight_next = in_flight + {4'd0, input_valid} - {4'd0, credit_return};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
            credit_return <= 1'b0;
            in_flight <= 5'd0;
            ready <= 1'b0;
        end else begin
            input_valid <= desc_valid & ready;
            credit_return <= handover;
            in_flight <= in_flight_next;
            ready <= slot_open & (in_flight_next < 5'(VERDICT_FIFO_DEPTH));
        end
    end

endmodule
