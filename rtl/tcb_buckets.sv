module tcb_buckets
    import tcb_pkg::*;
(
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         op_valid,
    input  logic [2:0]   op_kind,
    input  logic [10:0]  op_bucket,
    input  logic [19:0]  op_tick,
    input  logic [13:0]  op_length,
    input  logic         op_color_blind,
    input  logic         op_replace_tokens,
    input  logic [127:0] op_wdata,
    input  logic [1:0]   op_precolor,
    output logic         color_valid,
    output logic [1:0]   color,
    output logic         cmd_done,
    output logic [127:0] cmd_rdata
);

    function automatic logic meter_operation(input logic [2:0] kind);
        return kind == BUCKET_DESCRIPTOR || kind == BUCKET_REFRESH || kind == BUCKET_METER_READ || kind == BUCKET_METER_WRITE;
    endfunction

    function automatic logic meter_update(input logic [2:0] kind);
        return kind == BUCKET_DESCRIPTOR || kind == BUCKET_REFRESH || kind == BUCKET_METER_WRITE;
    endfunction

    function automatic logic counter_operation(input logic [2:0] kind);
        return kind == BUCKET_DESCRIPTOR || kind == BUCKET_COUNTER_READ || kind == BUCKET_COUNTER_WRITE || kind == BUCKET_COUNTER_CLEAR;
    endfunction

    function automatic logic counter_update(input logic [2:0] kind);
        return kind == BUCKET_DESCRIPTOR || kind == BUCKET_COUNTER_WRITE || kind == BUCKET_COUNTER_CLEAR;
    endfunction

    function automatic logic counter_read(input logic [2:0] kind);
        return kind == BUCKET_DESCRIPTOR || kind == BUCKET_COUNTER_READ || kind == BUCKET_COUNTER_CLEAR;
    endfunction

    function automatic logic command(input logic [2:0] kind);
        return kind == BUCKET_METER_READ || kind == BUCKET_METER_WRITE || kind == BUCKET_COUNTER_READ || kind == BUCKET_COUNTER_WRITE || kind == BUCKET_COUNTER_CLEAR;
    endfunction

    logic [6:1]   issued;
    logic         same_as_slot1;
    logic         same_as_slot2;
    logic         same_as_slot3;
    logic         meter_hit_1;
    logic         meter_hit_2;
    logic         meter_hit_3;
    logic         counter_hit;
    logic         bus_hit;

    logic         slot1_clock;
    logic [2:0]   slot1_kind;
    logic [10:0]  slot1_bucket;
    logic [19:0]  slot1_tick;
    logic [13:0]  slot1_length;
    logic         slot1_color_blind;
    logic         slot1_from_loop;
    logic         slot1_from_state;
    logic         slot1_tick_step;
    logic         slot1_counter_forward;

    logic         source_from_state;
    logic         source_east;

    logic         slot2_clock;
    logic [2:0]   slot2_kind;
    logic [10:0]  slot2_bucket;
    logic [19:0]  slot2_tick;
    logic [13:0]  slot2_length;
    logic         slot2_color_blind;
    logic         slot2_from_loop;
    logic         slot2_tick_step;
    logic         slot2_counter_forward;

    logic         slot3_clock;
    logic [2:0]   slot3_kind;
    logic [10:0]  slot3_bucket;
    logic [19:0]  slot3_tick;
    logic [13:0]  slot3_length;
    logic         slot3_color_blind;
    logic         slot3_counter_forward;

    logic         meter_read;
    logic [127:0] west_word;
    logic [127:0] east_word;
    logic [127:0] meter_state;
    logic [63:0]  counter_word;
    logic         done_from_counter;

    // operation age in cycles
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            issued <= 6'd0;
        end else begin
            issued <= {issued[5:1], op_valid};
        end
    end

    assign color_valid = issued[6];

    // Slots 1, 2 and 3 hold the three previous operations while a new one
    // arrives. Each younger operation takes the word of the youngest older
    // update on its bucket, since none of them has reached its bank yet.
    assign same_as_slot1 = op_bucket == slot1_bucket;
    assign same_as_slot2 = op_bucket == slot2_bucket;
    assign same_as_slot3 = op_bucket == slot3_bucket;
    assign meter_hit_1 = issued[2] && meter_update(slot1_kind) && same_as_slot1;
    assign meter_hit_2 = issued[4] && meter_update(slot2_kind) && same_as_slot2;
    assign meter_hit_3 = issued[6] && meter_update(slot3_kind) && same_as_slot3;
    assign counter_hit = issued[2] && counter_update(slot1_kind) && same_as_slot1;
    assign bus_hit = !meter_hit_1 && !meter_hit_2 && meter_hit_3;

    // slot 1, cycles 1 and 2
    tcb_clock_gate u_slot1_gate (
        .clk         (clk),
        .enable      (op_valid),
        .test_enable (scan_en),
        .gated_clk   (slot1_clock)
    );

    always_ff @(posedge slot1_clock) begin
        slot1_kind <= op_kind;
        slot1_bucket <= op_bucket;
        slot1_tick <= op_tick;
        slot1_length <= op_length;
        slot1_color_blind <= op_color_blind;
        slot1_from_loop <= meter_hit_1;
        slot1_from_state <= !meter_hit_1 && meter_hit_2;
        slot1_tick_step <= op_tick != slot1_tick;
        slot1_counter_forward <= counter_hit;
    end

    // older word select, cycles 2 and 3
    always_ff @(posedge clk) begin
        if (issued[1]) begin
            source_from_state <= slot1_from_state;
            source_east <= slot1_bucket[2];
        end
    end

    // slot 2, cycles 3 and 4
    tcb_clock_gate u_slot2_gate (
        .clk         (clk),
        .enable      (issued[2]),
        .test_enable (scan_en),
        .gated_clk   (slot2_clock)
    );

    always_ff @(posedge slot2_clock) begin
        slot2_kind <= slot1_kind;
        slot2_bucket <= slot1_bucket;
        slot2_tick <= slot1_tick;
        slot2_length <= slot1_length;
        slot2_color_blind <= slot1_color_blind;
        slot2_from_loop <= slot1_from_loop;
        slot2_tick_step <= slot1_tick_step;
        slot2_counter_forward <= slot1_counter_forward;
    end

    // slot 3, cycles 5 and 6
    tcb_clock_gate u_slot3_gate (
        .clk         (clk),
        .enable      (issued[4]),
        .test_enable (scan_en),
        .gated_clk   (slot3_clock)
    );

    always_ff @(posedge slot3_clock) begin
        slot3_kind <= slot2_kind;
        slot3_bucket <= slot2_bucket;
        slot3_tick <= slot2_tick;
        slot3_length <= slot2_length;
        slot3_color_blind <= slot2_color_blind;
        slot3_counter_forward <= slot2_counter_forward;
    end

    // meter banks
    assign meter_read = op_valid && meter_operation(op_kind);

    tcb_meter_gather #(
        .EAST (1'b0)
    ) u_gather_west (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .read_enable  (meter_read && !op_bucket[2]),
        .read_forward (bus_hit),
        .read_bank    (op_bucket[1:0]),
        .read_word    (op_bucket[10:3]),
        .write_enable (issued[6] && meter_update(slot3_kind) && !slot3_bucket[2]),
        .write_bank   (slot3_bucket[1:0]),
        .write_word   (slot3_bucket[10:3]),
        .write_data   (meter_state),
        .read_data    (west_word)
    );

    tcb_meter_gather #(
        .EAST (1'b1)
    ) u_gather_east (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .read_enable  (meter_read && op_bucket[2]),
        .read_forward (bus_hit),
        .read_bank    (op_bucket[1:0]),
        .read_word    (op_bucket[10:3]),
        .write_enable (issued[6] && meter_update(slot3_kind) && slot3_bucket[2]),
        .write_bank   (slot3_bucket[1:0]),
        .write_word   (slot3_bucket[10:3]),
        .write_data   (meter_state),
        .read_data    (east_word)
    );

    // meter datapath
    // Write data and the replace bit are read late, in cycles 4 to 6. They come
    // from the command register, which holds them until the command is done.
    tcb_meter u_meter (
        .clk                (clk),
        .scan_en            (scan_en),
        .source_from_state  (source_from_state),
        .source_east        (source_east),
        .west_word          (west_word),
        .east_word          (east_word),
        .scale_load         (issued[2] && meter_operation(slot1_kind)),
        .scale_tick         (slot1_tick),
        .refill_load        (issued[3] && meter_operation(slot2_kind)),
        .refill_from_loop   (slot2_from_loop),
        .refill_tick_step   (slot2_tick_step),
        .refill_read        (slot2_kind == BUCKET_METER_READ),
        .refill_precolor    (op_precolor),
        .clamp_load         (issued[4] && meter_operation(slot2_kind)),
        .clamp_from_loop    (slot2_from_loop),
        .clamp_write        (slot2_kind == BUCKET_METER_WRITE),
        .staged             (op_wdata[107:0]),
        .update_load        (issued[5] && meter_operation(slot3_kind)),
        .update_kind        (slot3_kind),
        .update_tick        (slot3_tick),
        .update_length      (slot3_length),
        .update_color_blind (slot3_color_blind),
        .update_replace     (op_replace_tokens),
        .state              (meter_state),
        .color              (color)
    );

    // counters
    tcb_counters u_counters (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .read_enable    (issued[3] && counter_read(slot2_kind)),
        .read_bucket    (slot2_bucket),
        .update_load    (issued[6] && counter_operation(slot3_kind)),
        .write_enable   (issued[6] && counter_update(slot3_kind)),
        .update_bucket  (slot3_bucket),
        .update_kind    (slot3_kind),
        .update_length  (slot3_length),
        .update_forward (slot3_counter_forward),
        .update_color   (color),
        .staged         (op_wdata[63:0]),
        .word           (counter_word)
    );

    // command results
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            cmd_done <= 1'b0;
        end else begin
            cmd_done <= issued[6] && command(slot3_kind);
        end
    end

    always_ff @(posedge clk) begin
        done_from_counter <= counter_operation(slot3_kind);
    end

    assign cmd_rdata = done_from_counter ? {64'd0, counter_word} : meter_state;

endmodule
