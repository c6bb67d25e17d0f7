module tcb_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_n_out
);

    logic stage_1;
    logic stage_2;

    // asserts at once, releases on the second edge
    always_ff @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= 1'b1;
            stage_2 <= stage_1;
        end
    end

    // Shift mode takes the pin directly, so the chains see no asynchronous flop.
    // An OR rather than a mux: stage_2 is cleared whenever the pin is low, and a mux
    // would let synthesis add a consensus term that keeps the pin live in func mode.
    assign reset_n_out = stage_2 | (test_mode & reset_n_in);

endmodule
