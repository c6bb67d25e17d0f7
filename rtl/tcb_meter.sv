module tcb_meter
    import tcb_pkg::*;
(
    input  logic         clk,
    input  logic         scan_en,
    // older word, cycles 2 and 3
    input  logic         source_from_state,
    input  logic         source_east,
    input  logic [127:0] west_word,
    input  logic [127:0] east_word,
    // elapsed time, cycle 2
    input  logic         scale_load,
    input  logic [19:0]  scale_tick,
    // multiply and refill select, cycle 3
    input  logic         refill_load,
    input  logic         refill_from_loop,
    input  logic         refill_tick_step,
    input  logic         refill_read,
    input  logic [1:0]   refill_precolor,
    // refill and clamp, cycle 4
    input  logic         clamp_load,
    input  logic         clamp_from_loop,
    input  logic         clamp_write,
    input  logic [107:0] staged,
    // metering, cycle 5
    input  logic         update_load,
    input  logic [2:0]   update_kind,
    input  logic [19:0]  update_tick,
    input  logic [13:0]  update_length,
    input  logic         update_color_blind,
    input  logic         update_replace,
    output logic [127:0] state,
    output logic [1:0]   color
);

    // meter word
    localparam int CIR_LSB  = 0;
    localparam int PIR_LSB  = 12;
    localparam int CBS_LSB  = 24;
    localparam int PBS_LSB  = 36;
    localparam int TC_LSB   = 48;
    localparam int TP_LSB   = 78;
    localparam int LAST_LSB = 108;

    function automatic logic [3:0] exponent_limit(input logic [3:0] exponent);
        return (exponent > 4'd8) ? 4'd8 : exponent;
    endfunction

    // Elapsed ticks times 2**exponent are held at 2**23 when larger, since
    // any nonzero mantissa then fills the largest burst.
    function automatic logic [23:0] scale_elapsed(input logic [19:0] elapsed, input logic [3:0] exponent);
        logic [27:0] shifted;
        shifted = {8'd0, elapsed} << exponent_limit(exponent);
        return (|shifted[27:23]) ? 24'h80_0000 : {1'b0, shifted[22:0]};
    endfunction

    function automatic logic [15:0] rate_step(input logic [11:0] rate);
        return {8'd0, rate[7:0]} << exponent_limit(rate[11:8]);
    endfunction

    logic [127:0] source_word;
    logic [19:0]  elapsed;
    logic         scale_clock;
    logic [23:0]  scaled_committed;
    logic [23:0]  scaled_peak;
    logic [7:0]   mantissa_committed;
    logic [7:0]   mantissa_peak;

    logic [31:0]  product_committed;
    logic [31:0]  product_peak;
    logic [47:0]  rates;
    logic         refill_clock;
    logic [22:0]  refill_committed;
    logic [22:0]  refill_peak;
    logic         refill_committed_full;
    logic         refill_peak_full;
    logic [47:0]  refill_rates;
    logic [29:0]  older_committed;
    logic [29:0]  older_peak;
    logic [19:0]  older_last;
    logic         clamp_bypass;
    logic [1:0]   precolor;

    logic [29:0]  base_committed;
    logic [29:0]  base_peak;
    logic [30:0]  sum_committed;
    logic [30:0]  sum_peak;
    logic [29:0]  limit_committed;
    logic [29:0]  limit_peak;
    logic         over_committed;
    logic         over_peak;
    logic         clamp_clock;
    logic [29:0]  clamped_committed;
    logic [29:0]  clamped_peak;
    logic [47:0]  clamped_rates;
    logic [19:0]  clamped_last;

    logic [24:0]  need;
    logic [30:0]  spare_committed;
    logic [30:0]  spare_peak;
    logic         red;
    logic         yellow;
    logic [29:0]  written_committed;
    logic [29:0]  written_peak;
    logic [29:0]  new_limit_committed;
    logic [29:0]  new_limit_peak;
    logic [29:0]  next_committed;
    logic [29:0]  next_peak;
    logic [19:0]  next_last;
    logic [1:0]   next_color;
    logic         update_clock;

    // older word: a bank, a write still in flight, or the last state
    assign source_word = source_from_state ? state : (source_east ? east_word : west_word);

    // elapsed time scaled by each exponent
    assign elapsed = scale_tick - source_word[LAST_LSB +: 20];

    tcb_clock_gate u_scale_gate (
        .clk         (clk),
        .enable      (scale_load),
        .test_enable (scan_en),
        .gated_clk   (scale_clock)
    );

    always_ff @(posedge scale_clock) begin
        scaled_committed <= scale_elapsed(elapsed, source_word[CIR_LSB + 8 +: 4]);
        scaled_peak <= scale_elapsed(elapsed, source_word[PIR_LSB + 8 +: 4]);
        mantissa_committed <= source_word[CIR_LSB +: 8];
        mantissa_peak <= source_word[PIR_LSB +: 8];
    end

    // rate multiply
    assign product_committed = mantissa_committed * scaled_committed;
    assign product_peak = mantissa_peak * scaled_peak;

    // The previous slot's state is at most one tick old, so its refill is
    // one rate step or nothing, taken from the rates it left.
    assign rates = refill_from_loop ? clamped_rates : source_word[CIR_LSB +: 48];

    tcb_clock_gate u_refill_gate (
        .clk         (clk),
        .enable      (refill_load),
        .test_enable (scan_en),
        .gated_clk   (refill_clock)
    );

    always_ff @(posedge refill_clock) begin
        if (refill_read) begin
            refill_committed <= 23'd0;
            refill_peak <= 23'd0;
            refill_committed_full <= 1'b0;
            refill_peak_full <= 1'b0;
        end else if (refill_from_loop) begin
            refill_committed <= refill_tick_step ? {7'd0, rate_step(rates[CIR_LSB +: 12])} : 23'd0;
            refill_peak <= refill_tick_step ? {7'd0, rate_step(rates[PIR_LSB +: 12])} : 23'd0;
            refill_committed_full <= 1'b0;
            refill_peak_full <= 1'b0;
        end else begin
            refill_committed <= product_committed[22:0];
            refill_peak <= product_peak[22:0];
            refill_committed_full <= |product_committed[31:23];
            refill_peak_full <= |product_peak[31:23];
        end
        refill_rates <= rates;
        older_committed <= source_word[TC_LSB +: 30];
        older_peak <= source_word[TP_LSB +: 30];
        older_last <= source_word[LAST_LSB +: 20];
        clamp_bypass <= refill_read;
        precolor <= refill_precolor;
    end

    // loop, first cycle: select, refill, clamp to the burst
    assign base_committed = clamp_from_loop ? state[TC_LSB +: 30] : older_committed;
    assign base_peak = clamp_from_loop ? state[TP_LSB +: 30] : older_peak;
    assign sum_committed = {1'b0, base_committed} + {1'b0, refill_committed, 7'd0};
    assign sum_peak = {1'b0, base_peak} + {1'b0, refill_peak, 7'd0};
    assign limit_committed = {refill_rates[CBS_LSB +: 12], 18'd0};
    assign limit_peak = {refill_rates[PBS_LSB +: 12], 18'd0};
    assign over_committed = !clamp_bypass && (refill_committed_full || sum_committed > {1'b0, limit_committed});
    assign over_peak = !clamp_bypass && (refill_peak_full || sum_peak > {1'b0, limit_peak});

    tcb_clock_gate u_clamp_gate (
        .clk         (clk),
        .enable      (clamp_load),
        .test_enable (scan_en),
        .gated_clk   (clamp_clock)
    );

    always_ff @(posedge clamp_clock) begin
        clamped_committed <= over_committed ? limit_committed : sum_committed[29:0];
        clamped_peak <= over_peak ? limit_peak : sum_peak[29:0];
        clamped_rates <= clamp_write ? staged[CIR_LSB +: 48] : refill_rates;
        clamped_last <= clamp_from_loop ? state[LAST_LSB +: 20] : older_last;
    end

    // loop, second cycle: conform test and token update
    assign need = {update_length, 11'd0};
    assign spare_committed = {1'b0, clamped_committed} - {6'd0, need};
    assign spare_peak = {1'b0, clamped_peak} - {6'd0, need};
    assign red = spare_peak[30] || (!update_color_blind && precolor[1]);
    assign yellow = !red && (spare_committed[30] || (!update_color_blind && precolor == COLOR_YELLOW));

    always_comb begin
        if (red) begin
            next_color = COLOR_RED;
        end else if (yellow) begin
            next_color = COLOR_YELLOW;
        end else begin
            next_color = COLOR_GREEN;
        end
    end

    // meter write: staged or refilled tokens, clamped to the new bursts
    assign written_committed = update_replace ? staged[TC_LSB +: 30] : clamped_committed;
    assign written_peak = update_replace ? staged[TP_LSB +: 30] : clamped_peak;
    assign new_limit_committed = {clamped_rates[CBS_LSB +: 12], 18'd0};
    assign new_limit_peak = {clamped_rates[PBS_LSB +: 12], 18'd0};

    always_comb begin
        next_committed = clamped_committed;
        next_peak = clamped_peak;
        if (update_kind == BUCKET_DESCRIPTOR) begin
            if (!red && !yellow) begin
                next_committed = spare_committed[29:0];
            end
            if (!red) begin
                next_peak = spare_peak[29:0];
            end
        end else if (update_kind == BUCKET_METER_WRITE) begin
            next_committed = (written_committed > new_limit_committed) ? new_limit_committed : written_committed;
            next_peak = (written_peak > new_limit_peak) ? new_limit_peak : written_peak;
        end
    end

    assign next_last = (update_kind == BUCKET_METER_READ) ? clamped_last : update_tick;

    tcb_clock_gate u_update_gate (
        .clk         (clk),
        .enable      (update_load),
        .test_enable (scan_en),
        .gated_clk   (update_clock)
    );

    always_ff @(posedge update_clock) begin
        state <= {next_last, next_peak, next_committed, clamped_rates};
        color <= next_color;
    end

endmodule
