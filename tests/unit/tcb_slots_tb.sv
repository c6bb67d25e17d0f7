module tcb_slots_tb;
    import tcb_pkg::*;

    localparam longint SLOTS_PER_INTERVAL = 8192;
    localparam int BUCKETS = 2048;
    localparam int CLASS_DELAY = 5;

    // traffic of an interval
    typedef enum logic [1:0] {
        TRAFFIC_FULL,
        TRAFFIC_NONE,
        TRAFFIC_SPARSE,
        TRAFFIC_DISABLED
    } traffic_t;

    // The run ends through the C library, because $finish and $fatal print after the verdict
    // line and $finish gives no failing status.
    import "DPI-C" function void exit(input int status);

    logic        clk = 1'b0;
    logic        reset_n = 1'b0;
    logic        slot_second;
    logic        slot_open;
    logic        input_valid;
    logic        control_write;
    logic        control_value;
    logic        traffic_enable;
    logic        descriptor_valid;
    logic [8:0]  descriptor_subscriber;
    logic [1:0]  descriptor_class;
    logic        op_valid;
    logic [2:0]  op_kind;
    logic [10:0] op_bucket;
    logic [19:0] op_tick;

    logic        desc_valid;
    logic        ready;
    logic [CLASS_DELAY:1] class_line;

    // run state
    longint   cycle;
    longint   intervals;
    int       seed;
    int       errors;
    int       refreshes;
    int       mode_count [4];
    traffic_t mode;
    traffic_t interval_mode [2];
    longint   first_idle [2];
    bit       refresh_seen [2];
    int       expected_bucket;
    bit       checking;

    always #1 clk = ~clk;

    tcb_slots dut (
        .clk                   (clk),
        .reset_n               (reset_n),
        .scan_en               (1'b0),
        .slot_second           (slot_second),
        .slot_open             (slot_open),
        .input_valid           (input_valid),
        .command_assigned      (1'b0),
        .command_table         (TABLE_METER),
        .command_op            (OP_READ),
        .command_index         (11'd0),
        .control_write         (control_write),
        .control_value         (control_value),
        .traffic_enable        (traffic_enable),
        .descriptor_valid      (descriptor_valid),
        .descriptor_subscriber (descriptor_subscriber),
        .descriptor_class      (descriptor_class),
        .op_valid              (op_valid),
        .op_kind               (op_kind),
        .op_bucket             (op_bucket),
        .op_tick               (op_tick)
    );

    // input stage and classifier as the top has them
    // Credits are never short here, because verdicts leave as soon as they are made.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ready <= 1'b0;
            input_valid <= 1'b0;
            class_line <= '0;
        end else begin
            ready <= slot_open;
            input_valid <= desc_valid & ready;
            class_line <= {class_line[CLASS_DELAY-1:1], input_valid};
        end
    end

    assign descriptor_valid = class_line[CLASS_DELAY];
    assign descriptor_subscriber = 9'(cycle >> 1);
    assign descriptor_class = 2'(cycle >> 10);

    task automatic fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    task automatic start_interval_records(longint interval);
        interval_mode[interval[0]] = mode;
        first_idle[interval[0]] = -1;
        refresh_seen[interval[0]] = 1'b0;
    endtask

    // traffic of the next interval
    // Traffic enable and the descriptor valid both change at the edge that ends cycle 2n-2, where
    // 2n is the first cycle of the interval, so the last slot before it keeps the old traffic.
    always @(posedge clk) begin
        control_write <= 1'b0;
        if (!reset_n) begin
            mode <= TRAFFIC_DISABLED;
            desc_valid <= 1'b0;
        end else if (cycle % (2 * SLOTS_PER_INTERVAL) == 2 * SLOTS_PER_INTERVAL - 4) begin
            case ($urandom_range(0, 9))
                0, 1, 2, 3, 4: mode <= TRAFFIC_FULL;
                5, 6:          mode <= TRAFFIC_SPARSE;
                7:             mode <= TRAFFIC_NONE;
                default:       mode <= TRAFFIC_DISABLED;
            endcase
        end else if (cycle % (2 * SLOTS_PER_INTERVAL) == 2 * SLOTS_PER_INTERVAL - 3) begin
            control_write <= 1'b1;
            control_value <= mode != TRAFFIC_DISABLED;
        end else if (cycle % (2 * SLOTS_PER_INTERVAL) == 2 * SLOTS_PER_INTERVAL - 2) begin
            desc_valid <= mode != TRAFFIC_NONE;
        end else if (mode == TRAFFIC_SPARSE) begin
            desc_valid <= $urandom_range(0, 4095) != 0;
        end
    end

    // reference and checks
    // Slot n is made of cycles 2n and 2n+1, its descriptor is known in cycle 2n+1, and its
    // operation reaches the outputs in cycle 2n+6.
    always @(posedge clk) begin
        longint slot;
        longint interval;
        longint last_slot;
        if (!reset_n) begin
            cycle <= 0;
            expected_bucket = 0;
        end else begin
            cycle <= cycle + 1;

            if (slot_second !== cycle[0]) begin
                fail($sformatf("slot_second %b", slot_second));
            end

            if (cycle[0]) begin
                slot = cycle >> 1;
                interval = slot / SLOTS_PER_INTERVAL;
                if (slot % SLOTS_PER_INTERVAL == 0) begin
                    start_interval_records(interval);
                end
                if (!input_valid && first_idle[interval[0]] < 0) begin
                    first_idle[interval[0]] = slot;
                end
            end

            if (op_valid && (cycle[0] || cycle < 6)) begin
                fail("operation outside the bucket stage cycle");
            end else if (op_valid && op_kind == BUCKET_DESCRIPTOR) begin
                if (!descriptor_valid) begin
                    fail("descriptor operation without a descriptor");
                end
            end else if (op_valid && op_kind == BUCKET_REFRESH) begin
                slot = (cycle - 6) >> 1;
                interval = slot / SLOTS_PER_INTERVAL;
                refreshes++;
                if (refresh_seen[interval[0]]) begin
                    fail($sformatf("second refresh in interval %0d, slot %0d", interval, slot));
                end else if (slot != first_idle[interval[0]]) begin
                    fail($sformatf("refresh in slot %0d of interval %0d, first idle slot %0d", slot, interval, first_idle[interval[0]]));
                end
                if (op_bucket != 11'(expected_bucket)) begin
                    fail($sformatf("refresh of bucket %0d, expected %0d", op_bucket, expected_bucket));
                end
                if (op_tick != 20'(slot >> 7)) begin
                    fail($sformatf("refresh of slot %0d at tick %0d, expected %0d", slot, op_tick, 20'(slot >> 7)));
                end
                refresh_seen[interval[0]] = 1'b1;
                expected_bucket = (expected_bucket + 1) % BUCKETS;
            end else if (op_valid) begin
                fail($sformatf("operation kind %0d without a command", op_kind));
            end

            // The last slot of an interval reaches the outputs in cycle 2n+6, so the interval
            // is closed then.
            if (cycle >= 6 && cycle[0] == 1'b0 && ((cycle - 6) >> 1) % SLOTS_PER_INTERVAL == SLOTS_PER_INTERVAL - 1) begin
                last_slot = (cycle - 6) >> 1;
                interval = last_slot / SLOTS_PER_INTERVAL;
                if (!refresh_seen[interval[0]]) begin
                    fail($sformatf("no refresh in interval %0d", interval));
                end
                case (interval_mode[interval[0]])
                    TRAFFIC_FULL: begin
                        if (first_idle[interval[0]] != last_slot) begin
                            fail($sformatf("full traffic interval %0d idle in slot %0d", interval, first_idle[interval[0]]));
                        end
                    end
                    TRAFFIC_NONE, TRAFFIC_DISABLED: begin
                        if (first_idle[interval[0]] != interval * SLOTS_PER_INTERVAL) begin
                            fail($sformatf("idle interval %0d carried a descriptor in its first slot", interval));
                        end
                    end
                    default: begin
                    end
                endcase
                mode_count[interval_mode[interval[0]]]++;
                if (checking && interval + 1 >= intervals) begin
                    checking = 1'b0;
                end
            end
        end
    end

    task automatic run_intervals(longint count);
        intervals = count;
        checking = 1'b1;
        wait (!checking);
    endtask

    task automatic core_reset();
        @(negedge clk);
        reset_n = 1'b0;
        repeat (4) @(negedge clk);
        reset_n = 1'b1;
    endtask

    initial begin
        longint walk_intervals;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("intervals=%d", walk_intervals)) walk_intervals = longint'(BUCKETS) + 16;
        void'($urandom(seed));

        // traffic stays disabled until the first control write
        core_reset();
        run_intervals(walk_intervals);
        $display("walk: %0d intervals, %0d refreshes, next bucket %0d", walk_intervals, refreshes, expected_bucket);
        $display("traffic: full %0d, none %0d, sparse %0d, disabled %0d intervals",
                 mode_count[TRAFFIC_FULL], mode_count[TRAFFIC_NONE], mode_count[TRAFFIC_SPARSE], mode_count[TRAFFIC_DISABLED]);

        // reset in mid interval, with the walker away from bucket 0
        repeat (10000) @(negedge clk);
        core_reset();
        run_intervals(3);
        $display("after reset: %0d refreshes in all, next bucket %0d", refreshes, expected_bucket);

        if (errors == 0 && walk_intervals > longint'(BUCKETS) && expected_bucket == 3) begin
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
