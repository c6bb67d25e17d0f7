module tcb_buckets_tb;
    import tcb_pkg::*;

    localparam longint RING = 64;
    localparam int BUCKET_SET = 6;

    // The run ends through the C library, because $finish and $fatal print after the verdict
    // line and $finish gives no failing status.
    import "DPI-C" function void exit(input int status);

    logic         clk = 1'b0;
    logic         reset_n = 1'b0;
    logic         op_valid = 1'b0;
    logic [2:0]   op_kind = '0;
    logic [10:0]  op_bucket = '0;
    logic [19:0]  op_tick = '0;
    logic [13:0]  op_length = '0;
    logic         op_color_blind = 1'b0;
    logic         op_replace_tokens = 1'b0;
    logic [127:0] op_wdata = '0;
    logic [1:0]   op_precolor = '0;
    logic         color_valid;
    logic [1:0]   color;
    logic         cmd_done;
    logic [127:0] cmd_rdata;

    always #1 clk = ~clk;

    tcb_buckets dut (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (1'b0),
        .op_valid          (op_valid),
        .op_kind           (op_kind),
        .op_bucket         (op_bucket),
        .op_tick           (op_tick),
        .op_length         (op_length),
        .op_color_blind    (op_color_blind),
        .op_replace_tokens (op_replace_tokens),
        .op_wdata          (op_wdata),
        .op_precolor       (op_precolor),
        .color_valid       (color_valid),
        .color             (color),
        .cmd_done          (cmd_done),
        .cmd_rdata         (cmd_rdata)
    );

    // reference of the meter arithmetic
    function automatic longint unsigned rate_units(logic [11:0] rate);
        int exponent;
        exponent = rate[11:8] > 4'd8 ? 8 : int'(rate[11:8]);
        return longint'(rate[7:0]) << (exponent + 7);
    endfunction

    function automatic longint unsigned burst_units(logic [11:0] burst);
        return longint'(burst) << 18;
    endfunction

    function automatic longint unsigned lower(longint unsigned a, longint unsigned b);
        return a < b ? a : b;
    endfunction

    function automatic logic [19:0] elapsed_of(logic [19:0] tick, logic [19:0] last);
        return 20'((longint'(tick) - longint'(last) + (longint'(1) << 20)) % (longint'(1) << 20));
    endfunction

    function automatic logic [127:0] refill(logic [127:0] word, logic [19:0] tick);
        longint unsigned elapsed;
        longint unsigned committed;
        longint unsigned peak;
        elapsed = longint'(elapsed_of(tick, word[127:108]));
        committed = lower(longint'(word[77:48]) + rate_units(word[11:0]) * elapsed, burst_units(word[35:24]));
        peak = lower(longint'(word[107:78]) + rate_units(word[23:12]) * elapsed, burst_units(word[47:36]));
        word[77:48] = 30'(committed);
        word[107:78] = 30'(peak);
        return word;
    endfunction

    logic [127:0] meter [2048];

    // expected outputs by cycle
    bit           expect_color [RING];
    logic [1:0]   expected_color [RING];
    bit           expect_done [RING];
    bit           expect_data [RING];
    logic [127:0] expected_data [RING];
    logic [1:0]   precolor_at [RING];

    longint       cycle;
    int           slot_of_command;
    int           errors;
    int           checked_colors;
    int           checked_words;
    int           color_count [4];
    int           wrapped_refills;
    int           largest_elapsed;
    logic [19:0]  tick;
    logic [10:0]  buckets [BUCKET_SET];
    logic [10:0]  last_bucket;

    task automatic fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // one operation in the slot that starts in this cycle
    task automatic issue(logic [2:0] kind, logic [10:0] bucket, logic [13:0] length, bit blind,
                         logic [1:0] precolor, bit replace, logic [127:0] staged);
        logic [127:0] word;
        logic [19:0]  elapsed;
        longint unsigned need;
        longint unsigned committed;
        longint unsigned peak;
        logic [1:0]   result;
        int           later;

        word = meter[bucket];
        elapsed = elapsed_of(tick, word[127:108]);
        if (kind != BUCKET_METER_READ) begin
            if (int'(elapsed) > largest_elapsed) largest_elapsed = int'(elapsed);
            if (tick < word[127:108]) wrapped_refills++;
        end

        case (kind)
            BUCKET_DESCRIPTOR: begin
                word = refill(word, tick);
                need = longint'(length) * 2048;
                committed = longint'(word[77:48]);
                peak = longint'(word[107:78]);
                if (peak < need || (!blind && precolor[1])) begin
                    result = COLOR_RED;
                end else if (committed < need || (!blind && precolor == COLOR_YELLOW)) begin
                    result = COLOR_YELLOW;
                    peak -= need;
                end else begin
                    result = COLOR_GREEN;
                    peak -= need;
                    committed -= need;
                end
                word[77:48] = 30'(committed);
                word[107:78] = 30'(peak);
                word[127:108] = tick;
                later = int'((cycle + 6) % RING);
                expect_color[later] = 1'b1;
                expected_color[later] = result;
                color_count[result]++;
            end
            BUCKET_REFRESH: begin
                word = refill(word, tick);
                word[127:108] = tick;
            end
            BUCKET_METER_READ: begin
                later = int'((cycle + 7) % RING);
                expect_done[later] = 1'b1;
                expect_data[later] = 1'b1;
                expected_data[later] = word;
            end
            default: begin
                word = refill(word, tick);
                word[47:0] = staged[47:0];
                if (replace) begin
                    word[107:48] = staged[107:48];
                end
                word[77:48] = 30'(lower(longint'(word[77:48]), burst_units(word[35:24])));
                word[107:78] = 30'(lower(longint'(word[107:78]), burst_units(word[47:36])));
                word[127:108] = tick;
                later = int'((cycle + 7) % RING);
                expect_done[later] = 1'b1;
            end
        endcase
        meter[bucket] = word;

        op_valid = 1'b1;
        op_kind = kind;
        op_bucket = bucket;
        op_tick = tick;
        op_length = length;
        op_color_blind = blind;
        precolor_at[int'((cycle + 3) % RING)] = precolor;

        // Write data and the replace bit are read late, from the command register, which holds
        // them until the next command.
        if (kind == BUCKET_METER_WRITE) begin
            op_wdata = staged;
            op_replace_tokens = replace;
        end
    endtask

    task automatic check_cycle();
        int index;
        index = int'(cycle % RING);
        if (expect_color[index]) begin
            if (!color_valid) begin
                fail("no color");
            end else if (color !== expected_color[index]) begin
                fail($sformatf("color %0d, expected %0d", color, expected_color[index]));
            end
            checked_colors++;
        end
        if (cmd_done !== expect_done[index]) begin
            fail($sformatf("cmd_done %b, expected %b", cmd_done, expect_done[index]));
        end else if (expect_data[index]) begin
            if (cmd_rdata !== expected_data[index]) begin
                fail($sformatf("meter word %h, expected %h", cmd_rdata, expected_data[index]));
            end
            checked_words++;
        end
        expect_color[index] = 1'b0;
        expect_done[index] = 1'b0;
        expect_data[index] = 1'b0;
    endtask

    task automatic next_cycle();
        @(negedge clk);
        cycle++;
        check_cycle();
        op_valid = 1'b0;
        op_kind = 3'($urandom);
        op_bucket = 11'($urandom);
        op_tick = 20'($urandom);
        op_length = 14'($urandom);
        op_color_blind = 1'($urandom);
        op_precolor = precolor_at[int'(cycle % RING)];
        precolor_at[int'(cycle % RING)] = 2'($urandom);
    endtask

    task automatic next_slot();
        next_cycle();
        next_cycle();
        slot_of_command++;
    endtask

    task automatic idle(int slots);
        repeat (slots) next_slot();
    endtask

    function automatic logic [127:0] random_word();
        logic [127:0] word;
        word = {$urandom, $urandom, $urandom, $urandom};
        case ($urandom_range(0, 5))
            0: begin
                word[11:0] = 12'h001;
                word[23:12] = 12'(32'h000 | $urandom_range(1, 3));
                word[35:24] = 12'hfff;
                word[47:36] = 12'hfff;
            end
            1: begin
                word[11:8] = 4'($urandom_range(0, 2));
                word[23:20] = 4'($urandom_range(0, 3));
                word[35:24] = 12'($urandom_range(2048, 4095));
                word[47:36] = 12'($urandom_range(2048, 4095));
            end
            2: begin
                word[11:8] = 4'($urandom_range(8, 15));
                word[23:20] = 4'($urandom_range(8, 15));
            end
            3: begin
                word[7:0] = 8'd0;
                word[35:24] = 12'($urandom_range(0, 3));
            end
            4: begin
                word[35:24] = 12'($urandom_range(1, 40));
                word[47:36] = 12'($urandom_range(1, 80));
            end
            default: begin
            end
        endcase
        if ($urandom_range(0, 3) != 0) begin
            word[77:48] = 30'($urandom) % 30'(burst_units(word[35:24]) + 1);
            word[107:78] = 30'($urandom) % 30'(burst_units(word[47:36]) + 1);
        end
        return word;
    endfunction

    // lengths near the tokens that the bucket holds after its refill
    function automatic logic [13:0] random_length(logic [10:0] bucket);
        logic [127:0] word;
        longint       bytes;
        word = refill(meter[bucket], tick);
        case ($urandom_range(0, 3))
            0: bytes = longint'(word[77:48]) / 2048 + longint'($urandom_range(0, 2)) - 1;
            1: bytes = longint'(word[107:78]) / 2048 + longint'($urandom_range(0, 2)) - 1;
            2: bytes = longint'($urandom_range(40, 1500));
            default: bytes = longint'($urandom_range(0, 16383));
        endcase
        if (bytes < 0) bytes = 0;
        if (bytes > 16383) bytes = 16383;
        return 14'(bytes);
    endfunction

    task automatic pick_buckets();
        logic [2:0] bank;
        logic [7:0] word;
        bank = 3'($urandom);
        word = 8'($urandom);
        buckets[0] = {word, bank};
        buckets[1] = {word ^ 8'($urandom_range(1, 255)), bank};
        buckets[2] = {word, bank ^ 3'd4};
        buckets[3] = {8'($urandom), bank ^ 3'($urandom_range(1, 3))};
        buckets[4] = 11'($urandom);
        buckets[5] = {word ^ 8'd1, bank ^ 3'd5};
        for (int i = 1; i < BUCKET_SET; i++) begin
            for (int j = 0; j < i; j++) begin
                if (buckets[i] == buckets[j]) buckets[i] = buckets[i] ^ 11'h400;
            end
        end
    endtask

    // a command needs the command register to itself until it is done
    task automatic command_gap();
        while (slot_of_command < 4) begin
            if ($urandom_range(0, 3) == 0) tick++;
            next_slot();
        end
        slot_of_command = 0;
    endtask

    task automatic write_bucket(logic [10:0] bucket, bit replace);
        command_gap();
        issue(BUCKET_METER_WRITE, bucket, 0, 0, 0, replace, random_word());
        next_slot();
    endtask

    task automatic read_bucket(logic [10:0] bucket);
        command_gap();
        issue(BUCKET_METER_READ, bucket, 0, 0, 0, 0, '0);
        next_slot();
    endtask

    // busy slots, with the tick stepping now and then
    task automatic traffic(int slots, int tick_percent);
        logic [10:0] bucket;
        int choice;
        repeat (slots) begin
            if ($urandom_range(0, 99) < tick_percent) tick++;
            bucket = $urandom_range(0, 9) < 4 ? last_bucket : buckets[$urandom_range(0, BUCKET_SET - 1)];
            choice = $urandom_range(0, 99);
            if (choice < 60) begin
                issue(BUCKET_DESCRIPTOR, bucket, random_length(bucket), 1'($urandom), 2'($urandom), 0, '0);
            end else if (choice < 75) begin
                issue(BUCKET_REFRESH, bucket, 0, 0, 0, 0, '0);
            end else if (choice < 85 && slot_of_command >= 4) begin
                issue(BUCKET_METER_READ, bucket, 0, 0, 0, 0, '0);
                slot_of_command = 0;
            end else if (choice < 95 && slot_of_command >= 4) begin
                issue(BUCKET_METER_WRITE, bucket, 0, 0, 0, 1'($urandom), random_word());
                slot_of_command = 0;
            end
            last_bucket = bucket;
            next_slot();
        end
    endtask

    // elapsed ticks for the first bucket after a long gap
    function automatic int gap_ticks(int round);
        case (round % 8)
            0: return (1 << 20) - 1;
            1: return (1 << 20) - 2;
            2: return 1 << 19;
            3: return 5;
            4: return $urandom_range(1 << 18, (1 << 20) - 1);
            5: return $urandom_range(2, 4096);
            6: return (1 << 20) - 1 - $urandom_range(0, 300);
            default: return $urandom_range(0, (1 << 20) - 1);
        endcase
    endfunction

    task automatic round(int number);
        logic [127:0] word;
        pick_buckets();
        last_bucket = buckets[0];

        // Every bucket is written with its tokens, in most rounds a few ticks before the wrap.
        tick = 20'((1 << 20) - 3 - $urandom_range(0, 3));
        if (number % 4 == 3) tick = 20'($urandom);
        for (int i = 0; i < BUCKET_SET; i++) begin
            write_bucket(buckets[i], 1'b1);
        end

        // busy slots across the wrap, then the words read back
        traffic(40, 25);
        for (int i = 0; i < BUCKET_SET; i++) begin
            read_bucket(buckets[i]);
        end

        // a long gap, then every bucket refilled over its own elapsed time
        // The tick moves by at most one from slot to slot, as in the slice, and jumps only
        // while the pipeline is empty.
        idle(4);
        tick = 20'(int'(meter[buckets[0]][127:108]) + gap_ticks(number));
        issue(BUCKET_DESCRIPTOR, buckets[0], random_length(buckets[0]), 1'($urandom), 2'($urandom), 0, '0);
        next_slot();
        traffic(30, 3);
        for (int i = 0; i < BUCKET_SET; i++) begin
            read_bucket(buckets[i]);
        end
        idle(4);
    endtask

    initial begin
        int seed;
        int rounds;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("rounds=%d", rounds)) rounds = 2000;
        void'($urandom(seed));
        for (int i = 0; i < int'(RING); i++) precolor_at[i] = 2'($urandom);

        repeat (4) @(negedge clk);
        reset_n = 1'b1;
        cycle = 0;
        slot_of_command = 4;
        for (int number = 0; number < rounds; number++) begin
            round(number);
        end
        idle(8);

        $display("%0d rounds, %0d colors (green %0d, yellow %0d, red %0d) and %0d meter words checked",
                 rounds, checked_colors, color_count[COLOR_GREEN], color_count[COLOR_YELLOW], color_count[COLOR_RED], checked_words);
        $display("%0d refills across the tick wrap, largest elapsed %0d ticks", wrapped_refills, largest_elapsed);
        if (errors == 0 && wrapped_refills > 0 && largest_elapsed == (1 << 20) - 1) begin
            $display("PASS");
            $fflush();
            exit(0);
        end
        $display("%0d errors", errors);
        $display("FAIL");
        $fflush();
        exit(1);
    end

endmodule
