module tcb_tb;
    import tcb_ref_pkg::*;

    // a command is taken to be waiting in the core this many core cycles after its
    // COMMAND write ends, an assumption of the bench because the interface gives no bound
    localparam int CROSS_CYCLES = 128;

    // a command must be seen done within this many core cycles of the slot that carries
    // it, which the interface does not bound either
    localparam int DONE_CYCLES = 300;

    localparam logic [11:0] ADDR_ID      = 12'h000;
    localparam logic [11:0] ADDR_STATUS  = 12'h004;
    localparam logic [11:0] ADDR_COMMAND = 12'h008;
    localparam logic [11:0] ADDR_INDEX   = 12'h00C;
    localparam logic [11:0] ADDR_DATA    = 12'h040;
    localparam logic [11:0] ADDR_READ    = 12'h080;

    localparam int STATUS_BUSY       = 0;
    localparam int STATUS_DONE       = 1;
    localparam int STATUS_ERROR      = 2;
    localparam int STATUS_CORE_RESET = 3;

    localparam int DRIVE_IDLE   = 0;
    localparam int DRIVE_STREAM = 1;
    localparam int DRIVE_RANDOM = 2;
    localparam int DRIVE_CASE   = 3;

    localparam int CASE_WORDS = 10 * 4096;
    localparam int KIND_STAGE = 1;
    localparam int KIND_AT    = 2;
    localparam int KIND_GO    = 3;
    localparam int KIND_WAIT  = 4;
    localparam int KIND_CHECK = 5;
    localparam int KIND_DESC  = 6;
    localparam int KIND_END   = 7;

    // run options
    string test_name;
    string case_path;
    int    seed;
    real   period_ns;
    real   clk_high_ns;
    real   clk_low_ns;
    real   pclk_phase_ns;
    real   limit_us;
    bit    verbose;
    bit    trace;

    // ports
    logic        clk;
    logic        rst_n;
    logic        pclk;
    logic        presetn;
    logic        desc_valid;
    logic        desc_ready;
    logic [95:0] desc_data;
    logic        verdict_valid;
    logic        verdict_ready;
    logic [31:0] verdict_data;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    tcb dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .desc_valid    (desc_valid),
        .desc_ready    (desc_ready),
        .desc_data     (desc_data),
        .verdict_valid (verdict_valid),
        .verdict_ready (verdict_ready),
        .verdict_data  (verdict_data),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // reporting

    int  failures;
    bit  armed;
    bit  apb_armed;
    bit  core_on;
    longint cycle;

    function automatic void fail(string message);
        failures++;
        $display("BENCH FAIL %s (test %s, core cycle %0d, %0t)", message, test_name, cycle, $time);
        $finish;
    endfunction

    function automatic void note(string message);
        $display("[%0t] %s", $time, message);
    endfunction

    // clocks

    real last_clk_rise;
    real last_pclk_rise;

    task automatic run_core_clock();
        forever begin
            #(clk_low_ns);
            clk = 1'b1;
            last_clk_rise = $realtime;
            #(clk_high_ns);
            clk = 1'b0;
        end
    endtask

    task automatic run_apb_clock();
        #(pclk_phase_ns);
        forever begin
            pclk = 1'b1;
            last_pclk_rise = $realtime;
            #5.0;
            pclk = 1'b0;
            #5.0;
        end
    endtask

    task automatic watchdog();
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: the run did not end within %0.1f us", limit_us));
    endtask

    // core-domain state kept by the monitor

    longint       accepted_total;
    longint       handed_total;
    longint       handed_at [8];
    expectation_t pending_verdicts [$];
    longint       refresh_interval;
    bit           refresh_pending;
    int           walker;
    bit           enable_certain;
    bit           enable_possible;
    longint       last_desc_slot [BUCKETS];
    longint       last_refresh_slot [BUCKETS];
    int           latency_fixed;
    bit           ready_always;
    int           latency_max;
    longint       window_start;
    longint       window_end;
    longint       window_accepts;
    int           window_latency_max;
    longint       bytes_sent [BUCKETS];

    // the one table command that software has started
    bit     cmd_active;
    bit     cmd_slot_table;
    bit     cmd_assigned;
    bit     cmd_dropped;
    int     cmd_table;
    int     cmd_op;
    int     cmd_index;
    word_t  cmd_data;
    bit     cmd_replace;
    longint cmd_issue_cycle;
    longint cmd_candidate;
    longint cmd_slot;
    word_t  cmd_result;
    bit     cmd_result_known;
    bit     cmd_lost_to_core_reset;
    int     staged_index;
    word_t  staged_data;
    logic [31:0] command_register;
    logic [31:0] last_status;
    bit     align_meter_writes;
    bit     apb_go;
    bit     apb_request_write;
    logic [11:0] apb_request_address;
    logic [31:0] apb_request_data;
    logic [31:0] apb_reply_data;
    bit     apb_reply_error;
    bit     table_go;
    bit     table_request_read;
    bit     table_request_clear;
    int     table_request_table;
    int     table_request_index;
    word_t  table_request_data;
    bit     table_request_replace;
    int     table_request_count;
    int     release_edges;
    int     apb_fresh_edges;
    bit     rewrite_switched [128];
    word_t  read_expected;
    bit     read_expected_known;

    // descriptor driver
    int          drive_mode;
    int          valid_percent;
    int          ready_percent;
    bit          ready_high;
    bit          force_stream;
    bit          gap_for_commands;
    bit          gap_slots [longint];
    bit          offering;
    logic [95:0] offer;
    int          next_handle;
    int          traffic_subscribers [$];
    int          traffic_dscps [$];
    int          traffic_egress [$];
    int          max_length;

    // case programs
    logic [63:0] case_words [CASE_WORDS];
    longint      case_slots [$];
    logic [95:0] case_descs [$];
    logic [31:0] case_verdicts [$];
    logic [31:0] case_expected [$];

    function automatic longint slot_of_cycle(longint c);
        return c / 2;
    endfunction

    // marks the meter and counter words that operations in flight may or may not have
    // changed when the core is reset.
    function automatic void forget_in_flight();
        longint now_slot = slot_of_cycle(cycle);
        for (int b = 0; b < BUCKETS; b++) begin
            if (last_desc_slot[b] >= now_slot - 40) begin
                forget(TABLE_METER, b);
                forget(TABLE_COUNTER, b);
            end
            if (last_refresh_slot[b] >= now_slot - 40) forget(TABLE_METER, b);
        end
        if (cmd_active || (cmd_assigned && cmd_slot >= now_slot - 40)) begin
            if (cmd_op != OP_READ) forget(cmd_table, cmd_index);
        end
    endfunction

    function automatic void core_state_reset();
        accepted_total = 0;
        handed_total = 0;
        for (int i = 0; i < 8; i++) handed_at[i] = 0;
        pending_verdicts.delete();
        refresh_interval = -1;
        refresh_pending = 0;
        walker = 0;
        enable_certain = 0;
        enable_possible = 0;
        for (int b = 0; b < BUCKETS; b++) begin
            last_desc_slot[b] = -1000;
            last_refresh_slot[b] = -1000;
        end
        gap_slots.delete();
        offering = 0;
        case_slots.delete();
        case_descs.delete();
        case_verdicts.delete();
    endfunction

    // called at the moment rst_n falls
    function automatic void core_reset_asserted();
        if (core_on) forget_in_flight();
        core_on = 0;
        core_state_reset();
        if (cmd_active && !cmd_dropped) cmd_lost_to_core_reset = 1;
        cmd_active = 0;
        cmd_assigned = 0;
    endfunction

    // slot commands

    function automatic void apply_command(longint slot, longint tick_slot);
        int b = cmd_index & (BUCKETS - 1);
        if (cmd_slot_table && cmd_candidate >= 0 && cmd_candidate < slot) begin
            // the command may have taken any free slot since the candidate
            if (last_desc_slot[b] >= cmd_candidate)
                fail("bench: a descriptor met the bucket of a command whose slot is uncertain");
            if (cmd_table == TABLE_METER && last_refresh_slot[b] >= cmd_candidate)
                fail("bench: a refresh met the bucket of a meter command whose slot is uncertain");
            if (cmd_table == TABLE_METER && cmd_op == OP_WRITE
                && tick_of_cycle(2 * cmd_candidate) != tick_of_cycle(2 * slot))
                fail("bench: a meter write whose slot is uncertain may fall in either of two ticks");
        end
        command(cmd_table, cmd_op, cmd_index, cmd_data, cmd_replace, tick_of_cycle(2 * tick_slot),
                cmd_result, cmd_result_known);
        cmd_assigned = 1;
        cmd_slot = slot;
        if (verbose) note($sformatf("command table %0d op %0d index %0d takes slot %0d", cmd_table, cmd_op,
                                    cmd_index, slot));
        if (cmd_dropped) cmd_active = 0;
    endfunction

    // a slot reserved for a waiting command carries the command even while the interval's
    // refresh is pending, so that the refresh keeps the last slot of a busy interval.
    function automatic void free_slot(longint s, bit reserved_seen);
        if (reserved_seen && cmd_active && cmd_slot_table && !cmd_assigned && 2 * s + 2 > cmd_issue_cycle) begin
            apply_command(s, s);
            return;
        end
        if (refresh_pending) begin
            refresh_pending = 0;
            refresh(walker, tick_of_cycle(2 * s));
            last_refresh_slot[walker] = s;
            walker = (walker + 1) % BUCKETS;
            return;
        end
        if (!cmd_active || !cmd_slot_table || cmd_assigned) return;
        if (2 * s + 2 <= cmd_issue_cycle) return;
        if (reserved_seen || 2 * s >= cmd_issue_cycle + CROSS_CYCLES) begin
            apply_command(s, cmd_candidate >= 0 ? cmd_candidate : s);
        end else if (cmd_candidate < 0) begin
            cmd_candidate = s;
        end
    endfunction

    // the monitor, one call per core edge, for the cycle that this edge ends

    function automatic void accept_descriptor(longint s, logic [95:0] d, longint c);
        expectation_t e;
        bit has_alternative = 0;
        logic [63:0] alternative = '0;
        if (cmd_active && !cmd_slot_table && cmd_op == OP_WRITE && !cmd_assigned) begin
            if (cmd_table == TABLE_REWRITE && entry(TABLE_REWRITE, cmd_index) == int'(d[95:89])) begin
                has_alternative = 1;
                alternative = cmd_data[63:0];
            end
        end
        if (!descriptor(d, tick_of_cycle(2 * s), e, has_alternative, alternative))
            fail($sformatf("bench: descriptor %h uses a table entry that is not known", d));
        if (cmd_active && !cmd_slot_table && cmd_op == OP_WRITE && !cmd_assigned
            && uses_entry(d, e.bucket, cmd_table, cmd_index))
            fail("bench: a descriptor uses a table entry whose write is in flight");
        e.accept_cycle = c;
        if (drive_mode == DRIVE_CASE) begin
            if (case_slots.size() == 0 || case_slots[0] != s || case_descs[0] != d)
                fail($sformatf("bench: slot %0d accepted a descriptor that the case did not offer", s));
            e.from_case = 1;
            e.case_verdict = case_verdicts[0];
            void'(case_slots.pop_front());
            void'(case_descs.pop_front());
            void'(case_verdicts.pop_front());
        end
        pending_verdicts.push_back(e);
        accepted_total++;
        last_desc_slot[e.bucket] = s;
        bytes_sent[e.bucket] += longint'(d[88:75]);
        if (c >= window_start && c < window_end) window_accepts++;
    endfunction

    function automatic bit uses_entry(logic [95:0] d, int bucket, int table_code, int index);
        int i = entry(table_code, index);
        int subscriber = int'(d[28:20]);
        logic [31:0] profile = tables[TABLE_PROFILE][subscriber][31:0];
        case (table_code)
            TABLE_PROFILE:       return i == subscriber;
            TABLE_TEMPLATE_LOW:  return i == int'(profile[5:0]);
            TABLE_TEMPLATE_HIGH: return i == int'(profile[5:0]);
            TABLE_BAMAP:         return i == ((bucket & 3) << 6 | int'(d[34:29]));
            default:             return 0;
        endcase
    endfunction

    function automatic void hand_over(logic [31:0] v, longint c);
        expectation_t e;
        int latency;
        if (pending_verdicts.size() == 0) begin
            fail($sformatf("verdict %h handed over with no descriptor outstanding", v));
            return;
        end
        e = pending_verdicts.pop_front();
        if (e.has_alternative && rewrite_switched[e.egress]) begin
            if ((v & e.care) != (e.alternative & e.care))
                fail($sformatf("verdict %h, expected %h after the rewrite entry changed", v, e.alternative));
        end else if ((v & e.care) != (e.verdict & e.care)) begin
            if (e.has_alternative && (v & e.care) == (e.alternative & e.care)) begin
                rewrite_switched[e.egress] = 1;
            end else begin
                fail($sformatf("verdict %h, expected %h (handle %h, bucket %0d, accepted in cycle %0d)",
                               v, e.verdict, e.verdict[19:0], e.bucket, e.accept_cycle));
            end
        end
        if (e.from_case && v != e.case_verdict)
            fail($sformatf("verdict %h, the case file expects %h", v, e.case_verdict));
        latency = int'(c - e.accept_cycle);
        if (ready_always) begin
            if (latency_fixed < 0) latency_fixed = latency;
            if (latency != latency_fixed)
                fail($sformatf("latency %0d cycles, earlier verdicts took %0d", latency, latency_fixed));
            if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d cycles is over the limit", latency));
        end
        if (latency > latency_max) latency_max = latency;
        if (e.accept_cycle >= window_start && e.accept_cycle < window_end && latency > window_latency_max)
            window_latency_max = latency;
        handed_total++;
    endfunction

    function automatic void monitor_cycle(longint c);
        logic        offered = desc_valid;
        logic        ready = desc_ready;
        logic [95:0] word = desc_data;
        logic        verdict_shown = verdict_valid;
        logic        verdict_taken = verdict_ready;
        logic [31:0] verdict = verdict_data;

        if ($isunknown(ready) || $isunknown(verdict_shown)) fail("desc_ready or verdict_valid is unknown");
        if (c % 2 == 1) begin
            if (ready) fail("desc_ready is high in the second cycle of a slot");
        end else begin
            longint s = slot_of_cycle(c);
            longint outstanding = accepted_total - handed_total;
            longint outstanding_late = accepted_total - (c >= 3 ? handed_at[(c - 3) % 8] : 0);
            bit reserved_refresh;
            bit command_slot;
            bit command_waiting;
            bit command_maybe;
            if (s / REFRESH_SLOTS != refresh_interval) begin
                refresh_interval = s / REFRESH_SLOTS;
                refresh_pending = 1;
            end
            reserved_refresh = (s % REFRESH_SLOTS == REFRESH_SLOTS - 1) && refresh_pending;
            command_slot = s % COMMAND_SLOTS == COMMAND_SLOTS / 2 - 1;
            command_maybe = cmd_active && cmd_slot_table && !cmd_assigned && 2 * s + 2 > cmd_issue_cycle;
            command_waiting = command_maybe && 2 * s >= cmd_issue_cycle + CROSS_CYCLES;
            if (ready) begin
                if (!enable_possible) fail("desc_ready is high while traffic is disabled");
                if (outstanding >= FIFO_DEPTH)
                    fail($sformatf("desc_ready is high with %0d verdicts outstanding", outstanding));
                if (reserved_refresh) fail("desc_ready is high in the slot that the refresh reserves");
                if (command_slot && command_waiting)
                    fail("desc_ready is high in the slot that a waiting command reserves");
            end else if (enable_certain && outstanding_late < FIFO_DEPTH && !reserved_refresh
                         && !(command_slot && command_maybe)) begin
                fail($sformatf("desc_ready is low in slot %0d with traffic enabled and %0d outstanding",
                               s, outstanding_late));
            end
            if (ready && !(cmd_active && cmd_table == TABLE_CONTROL)) enable_certain = 1;
            if (drive_mode == DRIVE_CASE && case_slots.size() != 0 && case_slots[0] <= s && !(offered && ready))
                fail($sformatf("the case descriptor of slot %0d was not accepted", case_slots[0]));
            if (offered && ready) begin
                accept_descriptor(s, word, c);
            end else begin
                free_slot(s, command_slot && (command_waiting
                                                   || (!ready && enable_certain && outstanding_late < FIFO_DEPTH)));
            end
        end
        if (trace && c % 2 == 0 && !(offered && ready)) note($sformatf("slot %0d free, ready %0d valid %0d", c / 2, ready, offered));
        if (trace && verdict_shown && verdict_taken) note($sformatf("cycle %0d verdict %h", c, verdict));
        if (verdict_shown && verdict_taken) hand_over(verdict, c);
        else if (ready_always && pending_verdicts.size() != 0
                 && c - pending_verdicts[0].accept_cycle > LATENCY_LIMIT)
            fail($sformatf("no verdict %0d cycles after its descriptor was accepted",
                           c - pending_verdicts[0].accept_cycle));
        if (verdict_shown && $isunknown(verdict)) fail("verdict_data is unknown while verdict_valid is high");
        handed_at[c % 8] = handed_total;
    endfunction

    // descriptor generation

    function automatic logic [95:0] random_descriptor();
        logic [95:0] d;
        int length;
        d[19:0] = 20'(next_handle);
        next_handle++;
        d[28:20] = 9'(traffic_subscribers[$urandom_range(traffic_subscribers.size() - 1)]);
        d[34:29] = 6'(traffic_dscps[$urandom_range(traffic_dscps.size() - 1)]);
        d[42:35] = 8'($urandom_range(3) == 0 ? $urandom : (32'd6 + 32'd11 * $urandom_range(1)));
        d[58:43] = 16'($urandom);
        d[74:59] = 16'($urandom);
        length = $urandom_range(7) == 0 ? $urandom_range(max_length) : $urandom_range(1600);
        d[88:75] = 14'(length);
        d[95:89] = 7'(traffic_egress[$urandom_range(traffic_egress.size() - 1)]);
        return d;
    endfunction

    // one call per core edge, after the monitor, for the cycle now starting
    function automatic void drive_cycle();
        bit even = cycle % 2 == 0;
        longint s = slot_of_cycle(cycle);
        bit want_gap = 0;
        if (force_stream || ready_percent >= 100) ready_high = 1;
        else if (ready_percent <= 0) ready_high = 0;
        else ready_high = $urandom_range(99) < ready_percent;
        verdict_ready <= ready_high;

        if (drive_mode == DRIVE_CASE) begin
            if (even && case_slots.size() != 0 && case_slots[0] == s) begin
                desc_valid <= 1'b1;
                desc_data <= case_descs[0];
            end else begin
                desc_valid <= 1'b0;
            end
            return;
        end
        if (drive_mode == DRIVE_IDLE && !force_stream) begin
            desc_valid <= 1'b0;
            return;
        end
        if (!offering) begin
            offer = random_descriptor();
            offering = drive_mode == DRIVE_STREAM || force_stream || $urandom_range(99) < valid_percent;
        end
        if (even && gap_slots.exists(s)) want_gap = 1;
        if (even && gap_for_commands && cmd_active && cmd_slot_table && !cmd_assigned
            && 2 * s >= cmd_issue_cycle + CROSS_CYCLES)
            want_gap = 1;
        desc_valid <= offering && !want_gap;
        desc_data <= offer;
    endfunction

    always @(posedge clk) begin
        if (!armed) begin
            release_edges = 0;
        end else if (!rst_n) begin
            release_edges = 0;
            if (armed && (desc_ready !== 1'b0 || verdict_valid !== 1'b0))
                fail("desc_ready or verdict_valid is not low during the core reset");
        end else if (!core_on) begin
            if (armed && (desc_ready !== 1'b0 || verdict_valid !== 1'b0))
                fail("desc_ready or verdict_valid is not low before the core leaves reset");
            release_edges++;
            if (release_edges == 2) begin
                core_on = 1;
                cycle = 0;
            end
        end else begin
            if (desc_valid && desc_ready && offering && desc_data == offer) offering = 0;
            monitor_cycle(cycle);
            cycle++;
        end
        drive_cycle();
    end

    // ports close at once when a reset falls
    always @(negedge rst_n) begin
        if (armed) begin
            #0.001;
            if (desc_ready !== 1'b0 || verdict_valid !== 1'b0)
                fail("desc_ready or verdict_valid is high just after rst_n fell");
        end
    end

    always @(posedge desc_ready or posedge verdict_valid) begin
        if (armed && !rst_n) fail("desc_ready or verdict_valid rose during the core reset");
    end

    always @(negedge presetn) begin
        if (apb_armed) begin
            #0.001;
            if (apb_pready !== 1'b0) fail("apb_pready is high just after presetn fell");
        end
    end

    always @(posedge apb_pready) begin
        if (apb_armed && !presetn) fail("apb_pready rose during the APB reset");
    end

    always @(posedge pclk) begin
        if (!presetn) begin
            apb_fresh_edges = 0;
            if (apb_armed && apb_pready !== 1'b0) fail("apb_pready is not low during the APB reset");
        end else if (apb_fresh_edges < 100) begin
            apb_fresh_edges++;
        end
    end

    // APB driver

    task automatic apb_sync();
        @(posedge pclk);
    endtask

    // every transfer runs in one server process, because inlining it at each call made
    // the simulator's build take tens of minutes
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
        apb_request_write = write;
        apb_request_address = address;
        apb_request_data = wdata;
        apb_go = 1;
        wait (!apb_go);
        rdata = apb_reply_data;
        error = apb_reply_error;
    endtask

    // exactly one wait state is expected, except within four pclk edges of the APB
    // reset's release.
    task automatic serve_apb();
        forever begin
            int waits;
            bit fresh;
            wait (apb_go);
            if ($realtime != last_pclk_rise) @(posedge pclk);
            waits = 0;
            fresh = apb_fresh_edges < 4;
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= apb_request_write;
            apb_paddr <= apb_request_address;
            apb_pwdata <= apb_request_write ? apb_request_data : $urandom;
            @(posedge pclk);
            apb_penable <= 1'b1;
            forever begin
                @(posedge pclk);
                if (apb_pready === 1'b1) break;
                if (apb_pready !== 1'b0) fail("apb_pready is unknown in an access phase");
                waits++;
                if (waits > 40) fail($sformatf("APB transfer to %h never ended", apb_request_address));
            end
            apb_reply_data = apb_prdata;
            apb_reply_error = apb_pslverr;
            // staging and read registers are not reset, so only ID, STATUS and refused
            // reads must be known from the start
            if ($isunknown(apb_pslverr))
                fail($sformatf("unknown apb_pslverr from %h", apb_request_address));
            if (!apb_request_write && $isunknown(apb_prdata)
                && (apb_pslverr || apb_request_address == ADDR_ID || apb_request_address == ADDR_STATUS))
                fail($sformatf("unknown apb_prdata from %h", apb_request_address));
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            if (waits != 1 && !fresh && presetn)
                fail($sformatf("APB transfer to %h took %0d wait states", apb_request_address, waits));
            apb_go = 0;
        end
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 0);
        logic [31:0] unused;
        bit error;
        apb_access(1, address, value, unused, error);
        if (error != expect_error)
            fail($sformatf("write of %h to %h ended with pslverr %0d", value, address, error));
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error = 0);
        bit error;
        apb_access(0, address, 0, value, error);
        if (error != expect_error)
            fail($sformatf("read of %h ended with pslverr %0d", address, error));
        if (expect_error && value != 0) fail($sformatf("refused read of %h returned %h", address, value));
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        reg_read(address, value);
        if (value !== expected) fail($sformatf("%s reads %h, expected %h", what, value, expected));
    endtask

    task automatic stage(input int table_code, input int index, input word_t value, input int words);
        reg_write(ADDR_INDEX, 32'(index));
        for (int i = 0; i < words; i++) reg_write(ADDR_DATA + 12'(4 * i), value[32 * i +: 32]);
        staged_index = index;
        for (int i = 0; i < words; i++) staged_data[32 * i +: 32] = value[32 * i +: 32];
    endtask


    task automatic wait_core_cycle(longint target);
        while (!core_on || cycle < target) @(posedge clk);
    endtask

    // keeps a meter write whose slot is uncertain inside one tick.
    task automatic align_to_tick();
        if (core_on && cycle % 256 > 60) begin
            wait_core_cycle(cycle - cycle % 256 + 256 + 4);
            apb_sync();
        end
    endtask

    function automatic logic [31:0] command_word(int table_code, int op, bit replace);
        return {23'b0, replace, 2'b0, 2'(op), 1'b0, 3'(table_code)};
    endfunction

    task automatic start_command(input int table_code, input int op, input bit replace = 0,
                                 input bit expect_refusal = 0);
        logic [31:0] value = command_word(table_code, op, replace);
        if (table_code == TABLE_METER && op == OP_WRITE && align_meter_writes && !expect_refusal) align_to_tick();
        reg_write(ADDR_COMMAND, value, expect_refusal);
        if (expect_refusal) return;
        command_register = value;
        cmd_active = 1;
        cmd_dropped = 0;
        cmd_lost_to_core_reset = 0;
        cmd_slot_table = table_code == TABLE_METER || table_code == TABLE_COUNTER;
        cmd_assigned = 0;
        cmd_table = table_code;
        cmd_op = op;
        cmd_index = table_code == TABLE_CONTROL ? 0 : entry(table_code, staged_index);
        cmd_data = staged_data & word_mask(table_code);
        cmd_replace = replace;
        cmd_issue_cycle = cycle;
        cmd_candidate = -1;
        if (verbose) note($sformatf("command table %0d op %0d index %0d starts in cycle %0d", table_code, op,
                                    cmd_index, cycle));
        if (table_code == TABLE_CONTROL && op == OP_WRITE) begin
            if (cmd_data[0]) enable_possible = 1;
            else enable_certain = 0;
        end
        if (table_code == TABLE_REWRITE && op == OP_WRITE) rewrite_switched[cmd_index] = 0;
    endtask

    // software sees the command end
    function automatic void command_done();
        if (!cmd_active) fail("bench: a command ended that was not started");
        if (verbose) note($sformatf("command table %0d op %0d index %0d seen done in cycle %0d (slot %0d)",
                                    cmd_table, cmd_op, cmd_index, cycle, cmd_assigned ? cmd_slot : -1));
        if (!cmd_slot_table) begin
            command(cmd_table, cmd_op, cmd_index, cmd_data, cmd_replace, tick_of_cycle(cycle),
                    cmd_result, cmd_result_known);
            if (cmd_table == TABLE_CONTROL && cmd_op == OP_WRITE) begin
                enable_certain = cmd_data[0];
                enable_possible = cmd_data[0];
            end
        end else if (!cmd_assigned) begin
            if (cmd_candidate < 0) fail("a meter or counter command ended without a free slot");
            apply_command(slot_of_cycle(cycle), cmd_candidate);
        end
        if (cmd_op != OP_WRITE) begin
            read_expected = cmd_result;
            read_expected_known = cmd_result_known;
        end
        cmd_active = 0;
    endfunction

    task automatic wait_command(input int max_polls = 2000, input bit expect_error = 0);
        logic [31:0] status;
        int polls = 0;
        forever begin
            reg_read(ADDR_STATUS, status);
            if (status[31:4] != 0) fail($sformatf("STATUS %h has bits above 3", status));
            if (!status[STATUS_BUSY]) break;
            if (status[STATUS_DONE] || status[STATUS_ERROR])
                fail($sformatf("STATUS %h shows busy with done or error", status));
            polls++;
            if (polls > max_polls) fail("a table command stayed busy");
            if (cmd_active && cmd_slot_table && cmd_assigned && !cmd_dropped && cycle > 2 * cmd_slot + DONE_CYCLES)
                fail($sformatf("a command is still busy %0d cycles after its slot %0d", cycle - 2 * cmd_slot, cmd_slot));
            if (cmd_active && !cmd_slot_table && cycle > cmd_issue_cycle + CROSS_CYCLES + DONE_CYCLES)
                fail("a table command that takes no slot is still busy");
        end
        last_status = status;
        if (expect_error) return;
        if (status[3:0] != 4'b0010) fail($sformatf("STATUS %h after a command, expected done", status));
        command_done();
    endtask

    task automatic check_read_registers(input int count, input bit compare_case = 0, input word_t case_word = '0);
        logic [31:0] value;
        for (int i = 0; i < count; i++) begin
            reg_read(ADDR_READ + 12'(4 * i), value);
            if (read_expected_known && value !== read_expected[32 * i +: 32])
                fail($sformatf("READ%0d is %h, expected %h (table %0d, index %0d)",
                               i, value, read_expected[32 * i +: 32], cmd_table, cmd_index));
            if (compare_case && value !== case_word[32 * i +: 32])
                fail($sformatf("READ%0d is %h, the case file expects %h", i, value, case_word[32 * i +: 32]));
        end
    endtask

    task automatic table_write(input int table_code, input int index, input word_t value, input bit replace = 0);
        table_request_read = 0;
        table_request_clear = 0;
        table_request_table = table_code;
        table_request_index = index;
        table_request_data = value;
        table_request_replace = replace;
        table_go = 1;
        wait (!table_go);
    endtask

    task automatic table_read(input int table_code, input int index, input bit clear = 0, input int count = -1);
        table_request_read = 1;
        table_request_clear = clear;
        table_request_table = table_code;
        table_request_index = index;
        table_request_count = count < 0 ? (data_words(table_code) < 8 ? data_words(table_code) + 1 : 8) : count;
        table_go = 1;
        wait (!table_go);
    endtask

    task automatic serve_tables();
        forever begin
            wait (table_go);
            if (table_request_read) begin
                stage(table_request_table, table_request_index, '0, 0);
                start_command(table_request_table, table_request_clear ? OP_READ_CLEAR : OP_READ);
                wait_command();
                check_read_registers(table_request_count);
            end else begin
                stage(table_request_table, table_request_index, table_request_data, data_words(table_request_table));
                start_command(table_request_table, OP_WRITE, table_request_replace);
                wait_command();
            end
            table_go = 0;
        end
    endtask

    // starts a meter or counter command under forced full traffic, so that the slot it
    // takes is the first gap after the crossing window or the reserved command slot.
    task automatic slot_command(input int table_code, input int op, input int index, input word_t value,
                                input bit replace = 0);
        stage(table_code, index, value, op == OP_WRITE ? data_words(table_code) : 0);
        force_stream = 1;
        gap_for_commands = 1;
        wait_core_cycle(cycle + 8);
        while (accepted_total - handed_total > 8) @(posedge clk);
        apb_sync();
        start_command(table_code, op, replace);
        wait_command();
        force_stream = 0;
        gap_for_commands = 0;
        if (op != OP_WRITE) check_read_registers(data_words(table_code) + 1);
    endtask

    // resets

    // resets never change at a core edge, where the order of events would decide the
    // outcome
    task automatic away_from_edge();
        real since = $realtime - last_clk_rise;
        if (since < 0.03 || since > period_ns - 0.03) #0.06;
    endtask

    task automatic assert_core_reset();
        away_from_edge();
        rst_n = 1'b0;
        core_reset_asserted();
    endtask

    task automatic release_core_reset();
        away_from_edge();
        rst_n = 1'b1;
    endtask

    // the reset falls offset_ns after an edge that opened a cycle with desc_ready and
    // verdict_valid both high, when traffic allows one
    task automatic pulse_core_reset(input real offset_ns, input real length_ns);
        for (int tries = 0; tries < 200; tries++) begin
            @(posedge clk);
            #0.01;
            if (desc_ready === 1'b1 && verdict_valid === 1'b1) break;
        end
        #(offset_ns - 0.01);
        assert_core_reset();
        #(length_ns);
        release_core_reset();
    endtask

    function automatic void apb_reset_asserted();
        if (cmd_active) begin
            cmd_dropped = 1;
            if (!cmd_slot_table) begin
                if (cmd_op == OP_WRITE) forget(cmd_table, cmd_index);
                cmd_active = 0;
            end else if (cmd_assigned) begin
                cmd_active = 0;
            end
        end
    endfunction

    task automatic pulse_apb_reset(input real offset_ns, input real length_ns);
        @(posedge pclk);
        #(offset_ns);
        presetn = 1'b0;
        apb_reset_asserted();
        #(length_ns);
        presetn = 1'b1;
    endtask

    // an ID read whose completing cycle meets the APB reset offset_ns after its edge.
    task automatic apb_reset_in_transfer(input real offset_ns);
        wait (!apb_go);
        @(posedge pclk);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'b0;
        apb_paddr <= ADDR_ID;
        @(posedge pclk);
        apb_penable <= 1'b1;
        @(posedge pclk);
        #(offset_ns);
        if (apb_pready !== 1'b1) fail("apb_pready is not high in the second cycle of an access");
        presetn = 1'b0;
        apb_reset_asserted();
        @(posedge pclk);
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        #30.0;
        presetn = 1'b1;
    endtask

    task automatic wait_core_out_of_reset();
        logic [31:0] status;
        int polls = 0;
        forever begin
            reg_read(ADDR_STATUS, status);
            if (!status[STATUS_CORE_RESET]) break;
            polls++;
            if (polls > 50) fail("STATUS core_reset stays set after the core reset");
        end
        wait (core_on);
    endtask

    // both resets are asserted from time 0. Outputs are judged once the first clock
    // edges have let the resets act.
    task automatic power_up();
        core_reset_asserted();
        apb_reset_asserted();
        #1.0;
        armed = 1;
        #10.0;
        apb_armed = 1;
        #50.0;
        presetn = 1'b1;
        #1.7;
        release_core_reset();
        apb_sync();
        check_id();
        wait_core_out_of_reset();
        apb_sync();
    endtask

    task automatic check_id();
        logic [31:0] id;
        reg_read(ADDR_ID, id);
        if (id[31:16] != 16'h5443 || id[7:0] != 8'd1 || id[15:8] < 4 || id[15:8] > 8)
            fail($sformatf("ID reads %h", id));
        if (int'(id[15:8]) != tcb_pkg::RULES_PER_TEMPLATE)
            fail($sformatf("ID gives %0d rules per template, the package %0d", id[15:8], tcb_pkg::RULES_PER_TEMPLATE));
        rules_per_template = int'(id[15:8]);
    endtask

    // table set-up for random traffic

    function automatic logic [63:0] random_rule();
        logic [63:0] rule = {$urandom, $urandom};
        logic [15:0] a = 16'($urandom);
        logic [15:0] b = 16'($urandom);
        rule[0] = $urandom_range(4) != 0;
        rule[12:7] = $urandom_range(2) == 0 ? 6'h3F : ($urandom_range(1) ? 6'h00 : 6'($urandom));
        if ($urandom_range(1)) rule[6:1] = 6'(traffic_dscps[$urandom_range(traffic_dscps.size() - 1)]);
        rule[21] = $urandom_range(1);
        rule[20:13] = $urandom_range(1) ? 8'd6 : 8'd17;
        rule[38:23] = a < b ? a : b;
        rule[54:39] = a < b ? b : a;
        return rule;
    endfunction

    function automatic logic [127:0] random_meter(int speed);
        logic [127:0] m = {$urandom, $urandom, $urandom, $urandom};
        logic [11:0] cbs = 12'($urandom_range(4095, 1));
        logic [11:0] pbs = 12'($urandom_range(4095, 1));
        m[11:0] = {4'($urandom_range(speed + 2, speed)), 8'($urandom)};
        m[23:12] = {4'($urandom_range(speed + 3, speed)), 8'($urandom)};
        m[35:24] = cbs;
        m[47:36] = pbs;
        m[77:48] = 30'($urandom_range(int'(cbs) << 18));
        m[107:78] = 30'($urandom_range(int'(pbs) << 18));
        if ($urandom_range(2) == 0) m[107:48] = {30'($urandom), 30'($urandom)};
        return m;
    endfunction

    task automatic configure_traffic(input int subscribers, input int dscps, input int egresses,
                                     input bit write_counters, input int speed = 6);
        int templates [2];
        traffic_subscribers.delete();
        traffic_dscps.delete();
        traffic_egress.delete();
        while (traffic_subscribers.size() < subscribers) begin
            int s = $urandom_range(511, 16);
            bit fresh = 1;
            foreach (traffic_subscribers[i]) if (traffic_subscribers[i] == s) fresh = 0;
            if (fresh) traffic_subscribers.push_back(s);
        end
        while (traffic_dscps.size() < dscps) begin
            int d = $urandom_range(63);
            bit fresh = 1;
            foreach (traffic_dscps[i]) if (traffic_dscps[i] == d) fresh = 0;
            if (fresh) traffic_dscps.push_back(d);
        end
        while (traffic_egress.size() < egresses) begin
            int g = $urandom_range(127);
            bit fresh = 1;
            foreach (traffic_egress[i]) if (traffic_egress[i] == g) fresh = 0;
            if (fresh) traffic_egress.push_back(g);
        end
        templates[0] = $urandom_range(31);
        templates[1] = $urandom_range(63, 32);
        foreach (templates[t]) begin
            word_t low = '0;
            word_t high = '0;
            for (int r = 0; r < 4; r++) low[64 * r +: 64] = random_rule();
            for (int r = 0; r < 4; r++) high[64 * r +: 64] = random_rule();
            table_write(TABLE_TEMPLATE_LOW, templates[t], low);
            table_write(TABLE_TEMPLATE_HIGH, templates[t], high);
        end
        foreach (traffic_subscribers[i]) begin
            logic [31:0] profile = $urandom;
            profile[5:0] = 6'(templates[i % 2]);
            table_write(TABLE_PROFILE, traffic_subscribers[i], {224'b0, profile});
        end
        for (int k = 0; k < 4; k++) begin
            foreach (traffic_dscps[i]) begin
                logic [31:0] ba = $urandom;
                ba[2:0] = 3'($urandom_range(5));
                table_write(TABLE_BAMAP, k << 6 | traffic_dscps[i], {224'b0, ba});
            end
        end
        foreach (traffic_egress[i]) table_write(TABLE_REWRITE, traffic_egress[i], {192'b0, $urandom, $urandom});
        foreach (traffic_subscribers[i]) begin
            for (int k = 0; k < 4; k++) begin
                int b = traffic_subscribers[i] << 2 | k;
                table_write(TABLE_METER, b, {128'b0, random_meter(speed)}, 1);
                if (write_counters) table_write(TABLE_COUNTER, b, {192'b0, $urandom, $urandom});
            end
        end
    endtask

    task automatic set_traffic(input bit on);
        table_write(TABLE_CONTROL, 0, {255'b0, on});
    endtask

    task automatic drain_verdicts(input int max_cycles = 2000);
        longint deadline = cycle + max_cycles;
        ready_percent = 100;
        while (pending_verdicts.size() != 0) begin
            @(posedge clk);
            if (cycle > deadline) fail($sformatf("%0d verdicts never left", pending_verdicts.size()));
        end
    endtask

    task automatic stop_traffic();
        drive_mode = DRIVE_IDLE;
        drain_verdicts();
        wait_core_cycle(cycle + 40);
        apb_sync();
    endtask

    // runs

    // sustained throughput and latency over two whole refresh intervals
    task automatic run_workload();
        real rate;
        configure_traffic(4, 4, 2, 0, 7);
        drive_mode = DRIVE_STREAM;
        ready_percent = 100;
        ready_always = 1;
        set_traffic(1);
        window_start = (cycle / (2 * REFRESH_SLOTS) + 1) * (2 * REFRESH_SLOTS);
        window_end = window_start + 4 * REFRESH_SLOTS;
        window_accepts = 0;
        window_latency_max = 0;
        wait_core_cycle(window_end + 40);
        rate = real'(window_accepts) * 1000.0 / (real'(window_end - window_start) * period_ns);
        $display("FIGURE mdesc_per_s %0.2f", rate);
        $display("FIGURE latency_cycles %0d", window_latency_max);
        note($sformatf("window cycles %0d to %0d: %0d descriptors accepted", window_start, window_end,
                       window_accepts));
        if (rate < 530.0) fail($sformatf("throughput %0.2f M descriptors/s is under 530", rate));
        if (window_latency_max > LATENCY_LIMIT) fail("latency over 22 cycles");
        if (window_accepts != 2 * REFRESH_SLOTS - 2)
            fail($sformatf("%0d descriptors in two refresh intervals, expected %0d", window_accepts,
                           2 * REFRESH_SLOTS - 2));
        stop_traffic();
    endtask

    // read-and-clear commands back to back under full traffic
    task automatic run_sweep();
        longint counted [BUCKETS];
        int buckets [$];
        int next = 0;
        int commands_done = 0;
        real rate;
        configure_traffic(2, 3, 2, 1, 6);
        foreach (traffic_subscribers[i]) for (int k = 0; k < 4; k++) buckets.push_back(traffic_subscribers[i] << 2 | k);
        foreach (buckets[i]) begin
            counted[buckets[i]] = 0;
            table_write(TABLE_COUNTER, buckets[i], '0);
            bytes_sent[buckets[i]] = 0;
        end
        drive_mode = DRIVE_STREAM;
        ready_percent = 100;
        ready_always = 1;
        set_traffic(1);
        window_start = (cycle / (2 * REFRESH_SLOTS) + 1) * (2 * REFRESH_SLOTS);
        window_end = window_start + 4 * REFRESH_SLOTS;
        window_accepts = 0;
        while (cycle < window_end + 100) begin
            int b = buckets[next % buckets.size()];
            next++;
            stage(TABLE_COUNTER, b, '0, 0);
            start_command(TABLE_COUNTER, OP_READ_CLEAR);
            wait_command(3000);
            check_read_registers(2);
            counted[b] += longint'(read_expected[31:0]) + longint'(read_expected[63:32]);
            commands_done++;
        end
        rate = real'(window_accepts) * 1000.0 / (real'(window_end - window_start) * period_ns);
        note($sformatf("sweep: %0d commands, %0d descriptors in the window, %0.2f M/s", commands_done,
                       window_accepts, rate));
        if (rate < 530.0) fail($sformatf("throughput %0.2f M descriptors/s under the counter sweep", rate));
        if (commands_done < 4) fail("the sweep ran fewer than four commands");
        stop_traffic();
        foreach (buckets[i]) begin
            table_read(TABLE_COUNTER, buckets[i]);
            counted[buckets[i]] += longint'(read_expected[31:0]) + longint'(read_expected[63:32]);
            if (counted[buckets[i]] != bytes_sent[buckets[i]])
                fail($sformatf("bucket %0d counted %0d bytes, %0d were sent", buckets[i],
                               counted[buckets[i]], bytes_sent[buckets[i]]));
        end
    endtask

    // the verdict FIFO fills, stalls the input and drains
    task automatic run_backpressure();
        configure_traffic(3, 4, 3, 1, 5);
        drive_mode = DRIVE_STREAM;
        ready_percent = 0;
        set_traffic(1);
        wait_core_cycle(cycle + 200);
        if (accepted_total - handed_total != FIFO_DEPTH)
            fail($sformatf("%0d descriptors outstanding with verdict_ready low", accepted_total - handed_total));
        apb_sync();
        // a counter command finds a free slot while the FIFO is full
        table_read(TABLE_COUNTER, traffic_subscribers[0] << 2);
        for (int phase = 0; phase < 6; phase++) begin
            ready_percent = phase % 2 ? 85 : 25;
            drive_mode = phase > 3 ? DRIVE_RANDOM : DRIVE_STREAM;
            valid_percent = 60;
            wait_core_cycle(cycle + 600);
        end
        ready_percent = 0;
        drive_mode = DRIVE_STREAM;
        wait_core_cycle(cycle + 100);
        ready_percent = 100;
        wait_core_cycle(cycle + 200);
        stop_traffic();
        foreach (traffic_subscribers[i]) begin
            for (int k = 0; k < 4; k++) begin
                table_read(TABLE_COUNTER, traffic_subscribers[i] << 2 | k);
                table_read(TABLE_METER, traffic_subscribers[i] << 2 | k);
            end
        end
    endtask

    // random traffic, back-pressure and table commands of every kind
    task automatic run_mixed();
        int spare_subscriber;
        configure_traffic(3, 5, 3, 1, 6);
        spare_subscriber = traffic_subscribers[0] ^ 1;
        foreach (traffic_subscribers[i]) if (traffic_subscribers[i] == spare_subscriber) spare_subscriber = 3;
        drive_mode = DRIVE_RANDOM;
        valid_percent = 80;
        ready_percent = 90;
        set_traffic(1);
        for (int step = 0; step < 40; step++) begin
            int choice = $urandom_range(11);
            int s = traffic_subscribers[$urandom_range(traffic_subscribers.size() - 1)];
            int b = s << 2 | $urandom_range(3);
            ready_percent = $urandom_range(3) == 0 ? 30 : 95;
            valid_percent = $urandom_range(40, 100);
            case (choice)
                0: slot_command(TABLE_METER, OP_WRITE, b, {128'b0, random_meter(6)}, $urandom_range(1));
                1: slot_command(TABLE_METER, OP_READ, b, '0);
                2: slot_command(TABLE_COUNTER, OP_READ_CLEAR, b, '0);
                3: slot_command(TABLE_COUNTER, OP_WRITE, b, {192'b0, $urandom, $urandom});
                4: slot_command(TABLE_COUNTER, OP_READ, b, '0);
                5: table_write(TABLE_REWRITE, traffic_egress[$urandom_range(traffic_egress.size() - 1)],
                               {192'b0, $urandom, $urandom});
                6: table_read(TABLE_PROFILE, s);
                7: table_read(TABLE_TEMPLATE_LOW + $urandom_range(1),
                              int'(tables[TABLE_PROFILE][s][5:0]));
                8: table_read(TABLE_BAMAP, $urandom_range(3) << 6 | traffic_dscps[0]);
                9: table_read(TABLE_REWRITE, traffic_egress[0]);
                10: begin
                    table_write(TABLE_PROFILE, spare_subscriber, {224'b0, $urandom});
                    table_read(TABLE_PROFILE, spare_subscriber);
                end
                default: begin
                    set_traffic(0);
                    wait_core_cycle(cycle + 100);
                    apb_sync();
                    set_traffic(1);
                end
            endcase
        end

        // table commands that take no slot, back to back under full traffic
        drive_mode = DRIVE_STREAM;
        ready_percent = 100;
        for (int step = 0; step < 32; step++) begin
            int s = traffic_subscribers[$urandom_range(traffic_subscribers.size() - 1)];
            int template_index = int'(tables[TABLE_PROFILE][s][5:0]);
            int spare_template = template_index ^ 32'h15;
            int spare_dscp = $urandom_range(63);
            int spare_egress = $urandom_range(127);
            foreach (traffic_subscribers[i])
                if (int'(tables[TABLE_PROFILE][traffic_subscribers[i]][5:0]) == spare_template) spare_template = -1;
            foreach (traffic_dscps[i]) if (traffic_dscps[i] == spare_dscp) spare_dscp = -1;
            foreach (traffic_egress[i]) if (traffic_egress[i] == spare_egress) spare_egress = -1;
            case (step % 8)
                0: table_read(TABLE_PROFILE, s);
                1: table_read(TABLE_TEMPLATE_LOW, template_index);
                2: table_read(TABLE_TEMPLATE_HIGH, template_index);
                3: table_read(TABLE_BAMAP, $urandom_range(3) << 6 | traffic_dscps[$urandom_range(traffic_dscps.size() - 1)]);
                4: table_read(TABLE_REWRITE, traffic_egress[$urandom_range(traffic_egress.size() - 1)]);
                5: begin
                    table_write(TABLE_PROFILE, spare_subscriber, {224'b0, $urandom});
                    if (spare_template >= 0) begin
                        table_write(step % 16 < 8 ? TABLE_TEMPLATE_LOW : TABLE_TEMPLATE_HIGH, spare_template,
                                    {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
                        table_read(step % 16 < 8 ? TABLE_TEMPLATE_LOW : TABLE_TEMPLATE_HIGH, spare_template);
                    end
                end
                6: if (spare_dscp >= 0) begin
                    table_write(TABLE_BAMAP, $urandom_range(3) << 6 | spare_dscp, {224'b0, $urandom});
                    table_read(TABLE_BAMAP, $urandom_range(3) << 6 | spare_dscp);
                end
                default: if (spare_egress >= 0) begin
                    table_write(TABLE_REWRITE, spare_egress, {192'b0, $urandom, $urandom});
                    table_read(TABLE_REWRITE, spare_egress);
                end
            endcase
        end
        table_read(TABLE_PROFILE, spare_subscriber);

        stop_traffic();
        foreach (traffic_subscribers[i]) begin
            for (int k = 0; k < 4; k++) begin
                table_read(TABLE_COUNTER, traffic_subscribers[i] << 2 | k);
                table_read(TABLE_METER, traffic_subscribers[i] << 2 | k);
            end
        end
    endtask

    // indexes that differ from a base in one bit each, so that a stuck or swapped address
    // bit of any macro aliases two written entries. Meter and counter words walk the word
    // address of each of the eight banks.
    function automatic void walk_indexes(int table_code, ref int indexes [$]);
        int low_bit = table_code == TABLE_METER || table_code == TABLE_COUNTER ? 3 : 0;
        int bases = table_code == TABLE_METER || table_code == TABLE_COUNTER ? 8 : (table_code == TABLE_PROFILE ? 2 : 1);
        indexes.delete();
        for (int b = 0; b < bases; b++) begin
            int base = table_code == TABLE_PROFILE ? b << 8 : b;
            indexes.push_back(base);
            for (int k = low_bit; k < index_bits(table_code); k++) begin
                if (table_code == TABLE_PROFILE && b == 1 && k == 8) continue;
                indexes.push_back(base | (1 << k));
            end
        end
    endfunction

    task automatic write_address_walk();
        int indexes [$];
        for (int t = 0; t < 7; t++) begin
            walk_indexes(t, indexes);
            foreach (indexes[i]) begin
                word_t data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
                if (t == TABLE_METER) data = {128'b0, random_meter(5)};
                table_write(t, indexes[i], data, 1);
            end
        end
    endtask

    task automatic read_address_walk();
        int indexes [$];
        for (int t = 0; t < 7; t++) begin
            walk_indexes(t, indexes);
            foreach (indexes[i]) table_read(t, indexes[i], 0, data_words(t));
        end
    endtask

    // every register, unmapped addresses, refusals and every table's read-back
    task automatic run_registers();
        logic [31:0] value;
        logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
        logic [11:0] unmapped [$] = '{12'h010, 12'h014, 12'h03C, 12'h060, 12'h07C, 12'h0A0, 12'h0C0,
                                       12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC, 12'h001, 12'h043,
                                       12'h08A, 12'h00E};
        word_t saved_read;
        int b;

        reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
        write_address_walk();
        foreach (patterns[p]) begin
            reg_write(ADDR_INDEX, patterns[p]);
            reg_expect(ADDR_INDEX, patterns[p] & 32'h7FF, "INDEX");
            for (int i = 0; i < 8; i++) reg_write(ADDR_DATA + 12'(4 * i), patterns[p] ^ 32'(i * 32'h1111_1111));
            for (int i = 0; i < 8; i++)
                reg_expect(ADDR_DATA + 12'(4 * i), patterns[p] ^ 32'(i * 32'h1111_1111), "DATA");
        end
        table_read(TABLE_TEMPLATE_LOW, 1, 0, 8);
        reg_write(ADDR_ID, 32'h0);
        reg_write(ADDR_STATUS, 32'hF);
        for (int i = 0; i < 8; i++) reg_write(ADDR_READ + 12'(4 * i), 32'hDEAD_BEEF);
        check_read_registers(8);
        check_id();
        reg_expect(ADDR_STATUS, 32'h2, "STATUS after a write to it");

        // unmapped addresses read zero, refuse writes and change nothing
        reg_write(ADDR_INDEX, 32'h155);
        foreach (unmapped[i]) begin
            reg_write(unmapped[i], 32'hFFFF_FFFF, 1);
            reg_read(unmapped[i], value, 1);
        end
        reg_expect(ADDR_INDEX, 32'h155, "INDEX after writes to unmapped addresses");

        // every register's address with one bit inverted is unmapped
        begin
            logic [11:0] mapped [$] = '{ADDR_ID, ADDR_STATUS, ADDR_COMMAND, ADDR_INDEX};
            for (int i = 0; i < 8; i++) begin
                mapped.push_back(ADDR_DATA + 12'(4 * i));
                mapped.push_back(ADDR_READ + 12'(4 * i));
            end
            foreach (mapped[m]) begin
                for (int k = 0; k < 12; k++) begin
                    logic [11:0] alias_address = mapped[m] ^ 12'(1 << k);
                    bit is_mapped = 0;
                    foreach (mapped[n]) if (mapped[n] == alias_address) is_mapped = 1;
                    if (is_mapped) continue;
                    reg_read(alias_address, value, 1);
                    if (mapped[m] == ADDR_COMMAND) reg_write(alias_address, command_word(TABLE_PROFILE, OP_READ, 0), 1);
                    else if (mapped[m] == ADDR_INDEX || mapped[m][6]) reg_write(alias_address, 32'hFFFF_FFFF, 1);
                end
            end
            reg_expect(ADDR_INDEX, 32'h155, "INDEX after writes to addresses one bit away");
            for (int i = 0; i < 8; i++)
                reg_expect(ADDR_DATA + 12'(4 * i), patterns[3] ^ 32'(i * 32'h1111_1111), "DATA after writes to addresses one bit away");
            reg_expect(ADDR_STATUS, 32'h2, "STATUS after writes to addresses one bit away");
        end

        // every table written and read back, index bits above its width ignored
        for (int t = 0; t < 7; t++) begin
            for (int n = 0; n < 3; n++) begin
                word_t data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
                int index = $urandom_range(2047);
                stage(t, index | (n << index_bits(t)), data, data_words(t));
                start_command(t, OP_WRITE, t == TABLE_METER || n % 2 == 1);
                wait_command();
                check_read_registers(8);
                table_read(t, index, 0, 8);
            end
        end
        // a write leaves the read registers as they were
        saved_read = read_expected;
        table_write(TABLE_PROFILE, 77, {224'b0, 32'h1234_5678});
        read_expected = saved_read;
        check_read_registers(8);
        table_read(TABLE_PROFILE, 77 | 12'h600, 0, 8);

        // control word
        set_traffic(1);
        table_read(TABLE_CONTROL, 1234, 0, 8);
        set_traffic(0);
        table_read(TABLE_CONTROL, 0, 0, 2);

        // counters: read and clear returns the word and leaves zero
        b = $urandom_range(2047, 64);
        table_write(TABLE_COUNTER, b, {192'b0, 64'hFEDC_BA98_7654_3210});
        table_read(TABLE_COUNTER, b, 1);
        table_read(TABLE_COUNTER, b);

        // refusals change no register
        reg_write(ADDR_INDEX, 32'(b));
        reg_expect(ADDR_COMMAND, command_register, "COMMAND");
        reg_write(ADDR_COMMAND, command_word(TABLE_COUNTER, 3, 0), 1);
        for (int t = 0; t < 8; t++) begin
            if (t != TABLE_COUNTER) reg_write(ADDR_COMMAND, command_word(t, OP_READ_CLEAR, 1), 1);
        end
        reg_expect(ADDR_COMMAND, command_register, "COMMAND after refused writes");
        reg_expect(ADDR_STATUS, 32'h2, "STATUS after refused writes");

        // busy: a meter command waits for the reserved slot under full traffic
        configure_traffic(2, 2, 1, 0, 7);
        drive_mode = DRIVE_STREAM;
        ready_percent = 100;
        set_traffic(1);
        wait_core_cycle(cycle + 64);
        while (slot_of_cycle(cycle) % COMMAND_SLOTS > COMMAND_SLOTS / 2 - 200 &&
               slot_of_cycle(cycle) % COMMAND_SLOTS < COMMAND_SLOTS / 2 + 8) @(posedge clk);
        apb_sync();
        stage(TABLE_METER, traffic_subscribers[0] << 2, '0, 0);
        start_command(TABLE_METER, OP_READ);
        reg_expect(ADDR_STATUS, 32'h1, "STATUS while a command waits");
        reg_expect(ADDR_COMMAND, command_register, "COMMAND while busy");
        reg_write(ADDR_COMMAND, command_word(TABLE_PROFILE, OP_READ, 0), 1);
        reg_write(ADDR_COMMAND, command_word(TABLE_COUNTER, OP_READ, 0), 1);
        reg_expect(ADDR_COMMAND, command_register, "COMMAND after writes while busy");
        reg_expect(ADDR_INDEX, 32'(traffic_subscribers[0] << 2), "INDEX while busy");
        wait_command(4000);
        check_read_registers(5);
        stop_traffic();

        // core_reset: refused while the core is in reset, staging still usable
        assert_core_reset();
        #40.0;
        reg_expect(ADDR_STATUS, 32'h8 | (last_status & 32'h6), "STATUS during the core reset");
        reg_write(ADDR_COMMAND, command_word(TABLE_PROFILE, OP_READ, 0), 1);
        reg_write(ADDR_INDEX, 32'h2AA);
        reg_expect(ADDR_INDEX, 32'h2AA, "INDEX during the core reset");
        reg_write(ADDR_DATA, 32'h0BAD_F00D);
        reg_expect(ADDR_DATA, 32'h0BAD_F00D, "DATA0 during the core reset");
        check_id();
        reg_expect(ADDR_COMMAND, command_register, "COMMAND after a write refused in reset");
        release_core_reset();
        wait_core_out_of_reset();
        table_read(TABLE_PROFILE, 77);
        read_address_walk();
    endtask

    // resets

    task automatic restore_after_core_reset();
        foreach (traffic_subscribers[i]) begin
            for (int k = 0; k < 4; k++) begin
                int b = traffic_subscribers[i] << 2 | k;
                if (!known[TABLE_METER][b]) table_write(TABLE_METER, b, {128'b0, random_meter(6)}, 1);
                if (!known[TABLE_COUNTER][b]) table_write(TABLE_COUNTER, b, '0);
            end
        end
    endtask

    task automatic run_resets();
        real offsets [5] = '{0.04, 0.2, 0.4715, 0.7, 0.95};

        word_t read_back;
        logic [31:0] value;
        int b;

        configure_traffic(1, 2, 1, 1, 6);
        b = traffic_subscribers[0] << 2 | 3;

        // the core reset alone in mid-traffic, at several points of a cycle
        drive_mode = DRIVE_STREAM;
        ready_percent = 100;
        foreach (offsets[i]) begin
            set_traffic(1);
            wait_core_cycle(cycle + 60 + $urandom_range(40));
            ready_percent = i % 2 ? 100 : 40;
            pulse_core_reset(offsets[i] * period_ns, 50.0 + i * 3.1);
            wait_core_out_of_reset();
            if (read_expected_known) check_read_registers(2);
            restore_after_core_reset();
        end

        // the APB reset alone in mid-traffic, at several points of a pclk cycle
        set_traffic(1);
        foreach (offsets[i]) begin
            wait_core_cycle(cycle + 50);
            if (i % 2) apb_reset_in_transfer(offsets[i] * 10.0);
            else pulse_apb_reset(offsets[i] * 10.0, 30.0);
            apb_sync();
            check_id();
            reg_expect(ADDR_INDEX, 32'(staged_index & 32'h7FF), "INDEX after the APB reset");
            reg_expect(ADDR_COMMAND, command_register, "COMMAND after the APB reset");
            begin
                logic [31:0] status;
                int polls = 0;
                do begin
                    reg_read(ADDR_STATUS, status);
                    polls++;
                    if (polls > 10) fail("STATUS core_reset stays set after the APB reset");
                end while (status[STATUS_CORE_RESET]);
                if (status != 0) fail($sformatf("STATUS %h after the APB reset", status));
            end
            if (read_expected_known) check_read_registers(2);
            slot_command(TABLE_COUNTER, OP_READ, b, '0);
        end
        stop_traffic();

        // the core reset in each core cycle of a table command, at its minimum length
        table_write(TABLE_PROFILE, traffic_subscribers[0] ^ 4, {224'b0, $urandom});
        for (int k = 0; k < 72; k++) begin
            int kind = k % 3;
            int table_code = kind == 0 ? TABLE_PROFILE : (kind == 1 ? TABLE_COUNTER : TABLE_METER);
            int index = kind == 0 ? traffic_subscribers[0] ^ 4 : b;
            word_t old_word;
            word_t new_word = {$urandom, $urandom, $urandom, $urandom};
            logic [31:0] ended;
            if (kind == 0) new_word[255:32] = '0;
            if (kind == 2) new_word = {128'b0, random_meter(6)};
            if (kind == 1) new_word[255:64] = '0;
            old_word = tables[table_code][entry(table_code, index)];
            if (!known[table_code][entry(table_code, index)]) fail("bench: the interrupted command's entry is not known");
            stage(table_code, index, new_word, data_words(table_code));
            if (kind == 2) align_to_tick();
            start_command(table_code, kind == 1 ? OP_READ_CLEAR : OP_WRITE, 1);
            wait_core_cycle(cycle + k);
            #0.2;
            assert_core_reset();
            #50.0;
            release_core_reset();
            apb_sync();
            wait_command(100, 1);
            ended = last_status;
            if (last_status[1:0] != 2'b10 && last_status[STATUS_BUSY])
                fail($sformatf("STATUS %h after a command met the core reset", last_status));
            if (last_status[STATUS_DONE] == last_status[STATUS_ERROR])
                fail($sformatf("STATUS %h shows neither or both of done and error", last_status));
            if (k < 2 && !last_status[STATUS_ERROR])
                fail("a command met by the core reset as it started did not end with error");
            wait_core_out_of_reset();
            // either outcome, then the entry is known again
            stage(table_code, index, '0, 0);
            start_command(table_code, OP_READ);
            wait_command();
            read_back = '0;
            for (int i = 0; i < data_words(table_code); i++) begin
                reg_read(ADDR_READ + 12'(4 * i), value);
                read_back[32 * i +: 32] = value;
            end
            if (kind == 0 && read_back != new_word && read_back != old_word)
                fail($sformatf("profile %0d reads %h after an interrupted write", index, read_back));
            if (kind == 1 && read_back != 0 && read_back != old_word)
                fail($sformatf("counter %0d reads %h after an interrupted read and clear", index, read_back));
            if (ended[STATUS_DONE] && kind != 2 && read_back != (kind == 0 ? new_word : '0))
                fail("a command that ended done had no effect");
            store(table_code, index, read_back);
            read_expected = read_back;
            read_expected_known = 1;
        end

        // the APB reset while a meter write and then a counter read wait for their slot
        configure_traffic(2, 2, 1, 1, 6);
        drive_mode = DRIVE_STREAM;
        ready_percent = 100;
        set_traffic(1);
        for (int n = 0; n < 2; n++) begin
            int target = traffic_subscribers[n] << 2 | 1;
            word_t saved = read_expected;
            bit saved_known = read_expected_known;
            longint reserved_cycle;
            while (slot_of_cycle(cycle) % COMMAND_SLOTS < COMMAND_SLOTS / 2
                   || slot_of_cycle(cycle) % COMMAND_SLOTS > COMMAND_SLOTS / 2 + 400) @(posedge clk);
            apb_sync();
            stage(TABLE_METER, target, {128'b0, random_meter(6)}, 4);
            start_command(n == 0 ? TABLE_METER : TABLE_COUNTER, n == 0 ? OP_WRITE : OP_READ, 1);
            wait_core_cycle(cycle + 300);
            pulse_apb_reset(3.0, 30.0);
            apb_sync();
            wait_core_cycle(cycle + 40);
            apb_sync();
            reserved_cycle = (slot_of_cycle(cycle) / COMMAND_SLOTS + 1) * 2 * COMMAND_SLOTS - 2;
            if (cycle > reserved_cycle - 300) fail("bench: the waiting command is too close to its slot");
            reg_expect(ADDR_STATUS, 32'h0, "STATUS after the APB reset");
            reg_write(ADDR_COMMAND, command_word(TABLE_PROFILE, OP_READ, 0), 1);
            reg_expect(ADDR_COMMAND, command_register, "COMMAND after a refused write");
            wait (cmd_assigned || !cmd_active);
            if (cycle < reserved_cycle) fail("the dropped command ran before the reserved slot");
            // its result is dropped, so the read registers keep the last result
            apb_sync();
            read_expected = saved;
            read_expected_known = saved_known;
            check_read_registers(4);
            reg_expect(ADDR_STATUS, 32'h0, "STATUS after the dropped command ended");
            // the core side returns to idle, then a command is taken again
            begin
                int tries = 0;
                bit error = 1;
                logic [31:0] unused;
                while (error) begin
                    apb_sync();
                    apb_access(1, ADDR_COMMAND, command_word(TABLE_METER, OP_READ, 0), unused, error);
                    tries++;
                    if (tries > 100) fail("COMMAND writes stay refused after the APB reset");
                end
                command_register = command_word(TABLE_METER, OP_READ, 0);
                stage_less_start(TABLE_METER, OP_READ);
            end
            wait_command(5000);
            check_read_registers(5);
            apb_sync();
        end
        stop_traffic();

        // both resets together at their minimum lengths, with accesses right after
        set_traffic(1);
        drive_mode = DRIVE_STREAM;
        wait_core_cycle(cycle + 100);
        @(posedge pclk);
        #2.0;
        away_from_edge();
        rst_n = 1'b0;
        presetn = 1'b0;
        core_reset_asserted();
        apb_reset_asserted();
        #30.0;
        presetn = 1'b1;
        @(posedge pclk);
        fork
            check_id();
            begin
                #20.0;
                release_core_reset();
            end
        join
        apb_sync();
        wait_core_out_of_reset();
        restore_after_core_reset();
        set_traffic(1);
        wait_core_cycle(cycle + 200);
        stop_traffic();
        foreach (traffic_subscribers[i]) table_read(TABLE_COUNTER, traffic_subscribers[i] << 2 | 1);

        // core resets that meet the refresh of slot 0 on its way, so the walker must start
        // again from bucket 0
        for (int bucket = 1; bucket < 4; bucket++) table_write(TABLE_METER, bucket, {128'b0, random_meter(5)}, 1);
        for (int d = 1; d < 14; d++) begin
            wait (core_on);
            wait_core_cycle(d);
            #0.2;
            assert_core_reset();
            #50.0;
            release_core_reset();
        end
        wait_core_out_of_reset();
        for (int bucket = 1; bucket < 4; bucket++) table_read(TABLE_METER, bucket);

        // in test mode the reset pins act directly, so the first transfer after the APB
        // reset takes one wait state
        test_mode = 1'b1;
        for (int i = 0; i < 3; i++) begin
            logic [31:0] id;
            int waits = 0;
            @(posedge pclk);
            #(2.0 + 3.0 * i);
            presetn = 1'b0;
            apb_reset_asserted();
            #15.0;
            presetn = 1'b1;
            apb_fresh_edges = 100;
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = 1'b0;
            apb_paddr = ADDR_ID;
            @(posedge pclk);
            apb_penable <= 1'b1;
            forever begin
                @(posedge pclk);
                if (apb_pready === 1'b1) break;
                waits++;
                if (waits > 10) fail("the first transfer after the APB reset in test mode never ended");
            end
            id = apb_prdata;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            if (waits != 1) fail($sformatf("the first transfer after the APB reset in test mode took %0d wait states", waits));
            if (id[31:16] != 16'h5443) fail($sformatf("ID reads %h in test mode", id));
            reg_expect(ADDR_STATUS, 32'h0, "STATUS in test mode after the APB reset");
        end
        assert_core_reset();
        #12.0;
        release_core_reset();
        apb_fresh_edges = 100;
        wait_core_out_of_reset();
        table_read(TABLE_METER, 2);
        test_mode = 1'b0;
        #20.0;
        presetn = 1'b0;
        assert_core_reset();
        apb_reset_asserted();
        #60.0;
        presetn = 1'b1;
        release_core_reset();
        wait_core_out_of_reset();
        table_read(TABLE_METER, 3);
    endtask

    // starts the command whose COMMAND write was just accepted by apb_access.
    task automatic stage_less_start(input int table_code, input int op);
        cmd_active = 1;
        cmd_dropped = 0;
        cmd_slot_table = table_code == TABLE_METER || table_code == TABLE_COUNTER;
        cmd_assigned = 0;
        cmd_table = table_code;
        cmd_op = op;
        cmd_index = entry(table_code, staged_index);
        cmd_data = staged_data & word_mask(table_code);
        cmd_replace = 0;
        cmd_issue_cycle = cycle;
        cmd_candidate = -1;
    endtask

    // directed cases written by the model

    task automatic run_case();
        int records;
        int position;
        $readmemh(case_path, case_words);
        records = 0;
        while (records < CASE_WORDS / 10 && case_words[10 * records][63:56] != KIND_END) begin
            if (case_words[10 * records][63:56] == KIND_DESC) begin
                case_slots.push_back(longint'(case_words[10 * records + 1]));
                case_descs.push_back({case_words[10 * records + 3][31:0], case_words[10 * records + 2]});
                case_verdicts.push_back(case_words[10 * records + 6][31:0]);
            end
            records++;
        end
        if (records == CASE_WORDS / 10) fail($sformatf("%s has no END record", case_path));
        note($sformatf("%s: %0d records, %0d descriptors", case_path, records + 1, case_slots.size()));
        drive_mode = DRIVE_CASE;
        ready_percent = 100;
        ready_always = 1;
        align_meter_writes = 0;
        for (position = 0; position <= records; position++) begin
            logic [63:0] head = case_words[10 * position];
            longint at = longint'(case_words[10 * position + 1]);
            word_t data;
            word_t expect_word;
            int kind = int'(head[63:56]);
            int table_code = int'(head[55:48]);
            int op = int'(head[47:40]);
            for (int i = 0; i < 4; i++) begin
                data[64 * i +: 64] = case_words[10 * position + 2 + i];
                expect_word[64 * i +: 64] = case_words[10 * position + 6 + i];
            end
            case (kind)
                KIND_STAGE: stage(table_code, int'(head[31:0]), data, op);
                KIND_AT: begin
                    if (cycle > at) fail($sformatf("case record %0d: cycle %0d is past its time %0d", position, cycle, at));
                    wait_core_cycle(at);
                    apb_sync();
                end
                KIND_GO: start_command(table_code, op, head[32]);
                KIND_WAIT: wait_command(6000);
                KIND_CHECK: check_read_registers(op, 1, expect_word);
                KIND_END: begin
                    wait_core_cycle(at);
                    if (case_slots.size() != 0) fail("case descriptors were left unsent");
                    drain_verdicts();
                end
                KIND_DESC: ;
                default: fail($sformatf("case record %0d has kind %0d", position, kind));
            endcase
        end
    endtask

    // top

    initial begin
        armed = 0;
        apb_armed = 0;
        clk = 1'b0;
        pclk = 1'b0;
        rst_n = 1'b0;
        presetn = 1'b0;
        desc_valid = 1'b0;
        desc_data = '0;
        verdict_ready = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = '0;
        apb_pwdata = '0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        failures = 0;
        core_on = 0;
        cycle = 0;
        release_edges = 0;
        apb_fresh_edges = 0;
        last_clk_rise = 0.0;
        last_pclk_rise = -1.0;
        apb_go = 0;
        apb_request_write = 0;
        apb_request_address = '0;
        apb_request_data = '0;
        apb_reply_data = '0;
        apb_reply_error = 0;
        table_go = 0;
        table_request_read = 0;
        table_request_clear = 0;
        table_request_table = 0;
        table_request_index = 0;
        table_request_data = '0;
        table_request_replace = 0;
        table_request_count = 0;
        cmd_active = 0;
        cmd_assigned = 0;
        cmd_dropped = 0;
        cmd_lost_to_core_reset = 0;
        cmd_slot_table = 0;
        cmd_table = 0;
        cmd_op = 0;
        cmd_index = 0;
        cmd_data = '0;
        cmd_replace = 0;
        cmd_issue_cycle = 0;
        cmd_candidate = -1;
        cmd_slot = 0;
        read_expected = '0;
        read_expected_known = 0;
        command_register = '0;
        staged_index = 0;
        staged_data = '0;
        drive_mode = DRIVE_IDLE;
        valid_percent = 100;
        ready_percent = 100;
        ready_high = 1;
        force_stream = 0;
        gap_for_commands = 0;
        offering = 0;
        offer = '0;
        next_handle = 0;
        max_length = 16383;
        latency_fixed = -1;
        latency_max = 0;
        ready_always = 0;
        window_start = -1;
        window_end = -1;
        window_accepts = 0;
        window_latency_max = 0;
        align_meter_writes = 1;
        last_status = '0;
        foreach (rewrite_switched[i]) rewrite_switched[i] = 0;
        foreach (bytes_sent[i]) bytes_sent[i] = 0;
        forget_all();
        core_state_reset();

        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("case=%s", case_path)) case_path = "";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
        if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 400.0;
        verbose = $test$plusargs("verbose");
        trace = $test$plusargs("trace");
        void'($urandom(seed));
        clk_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
        clk_low_ns = period_ns - clk_high_ns;
        pclk_phase_ns = 0.1 + real'($urandom_range(9700)) / 1000.0;
        note($sformatf("test %s, seed %0d, clk period %0.3f ns, pclk phase %0.3f ns", test_name, seed,
                       period_ns, pclk_phase_ns));

        fork
            run_core_clock();
            run_apb_clock();
            watchdog();
            serve_apb();
            serve_tables();
        join_none

        power_up();
        case (test_name)
            "workload":     run_workload();
            "sweep":        run_sweep();
            "backpressure": run_backpressure();
            "mixed":        run_mixed();
            "registers":    run_registers();
            "resets":       run_resets();
            "case":         run_case();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        drain_verdicts();
        if (failures == 0) begin
            note($sformatf("largest latency %0d cycles, %0d descriptors", latency_max, accepted_total));
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
