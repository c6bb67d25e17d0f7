--- a/tb/tcb_tb.sv
+++ b/tb/tcb_tb.sv
@@ -20,6 +20,7 @@
     localparam int STATUS_DONE       = 1;
     localparam int STATUS_ERROR      = 2;
     localparam int STATUS_CORE_RESET = 3;
+    localparam int STATUS_REFUSED    = 4;
 
     localparam int DRIVE_IDLE   = 0;
     localparam int DRIVE_STREAM = 1;
@@ -210,6 +211,9 @@
     int     profile_new_seen;
     word_t  read_expected;
     bit     read_expected_known;
+    bit     refused_expected;
+    bit     apb_back_to_back;
+    real    apb_end_time;
 
     // descriptor driver
     int          drive_mode;
@@ -615,6 +619,7 @@
     end
 
     always @(negedge presetn) begin
+        refused_expected = 0;
         if (apb_armed) begin
             #0.001;
             if (apb_pready !== 1'b0) fail("apb_pready is high just after presetn fell");
@@ -640,6 +645,18 @@
         @(posedge pclk);
     endtask
 
+    // refused in STATUS follows the accesses that software has seen end: set by one that ends
+    // with pslverr, cleared by a COMMAND write that starts a command and by the APB reset
+    function automatic void observe_access(bit write, logic [11:0] address, logic [31:0] rdata, bit error);
+        if (!write && !error && address == ADDR_STATUS) begin
+            if (rdata[31:5] != 0) fail($sformatf("STATUS %h has bits above 4", rdata));
+            if (rdata[STATUS_REFUSED] !== refused_expected)
+                fail($sformatf("STATUS %h, refused should read %0d", rdata, refused_expected));
+        end
+        if (error) refused_expected = 1;
+        else if (write && address == ADDR_COMMAND) refused_expected = 0;
+    endfunction
+
     // every transfer runs in one server process, because inlining it at each call made
     // the simulator's build take tens of minutes
     task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
@@ -661,6 +678,7 @@
             bit fresh;
             wait (apb_go);
             if ($realtime != last_pclk_rise) @(posedge pclk);
+            apb_back_to_back = $realtime == apb_end_time;
             waits = 0;
             fresh = apb_fresh_edges < 4;
             apb_psel <= 1'b1;
@@ -688,8 +706,10 @@
                 fail($sformatf("unknown apb_prdata from %h", apb_request_address));
             apb_psel <= 1'b0;
             apb_penable <= 1'b0;
+            apb_end_time = $realtime;
             if (waits != 1 && !fresh && presetn)
                 fail($sformatf("APB transfer to %h took %0d wait states", apb_request_address, waits));
+            observe_access(apb_request_write, apb_request_address, apb_reply_data, apb_reply_error);
             apb_go = 0;
         end
     endtask
@@ -716,6 +736,97 @@
         if (value !== expected) fail($sformatf("%s reads %h, expected %h", what, value, expected));
     endtask
 
+    // reads STATUS in the cycle right after the previous access ended, the first read that can
+    // see a change made at that access's last edge
+    task automatic read_status_next(output logic [31:0] value, input string what);
+        reg_read(ADDR_STATUS, value);
+        if (!apb_back_to_back) fail($sformatf("bench: the STATUS read %s did not follow the access before it", what));
+    endtask
+
+    task automatic expect_status_next(input logic [31:0] expected, input string what);
+        logic [31:0] value;
+        read_status_next(value, what);
+        if (value !== expected) fail($sformatf("STATUS %s reads %h, expected %h", what, value, expected));
+    endtask
+
+    task automatic unmapped_access(input int variant);
+        logic [11:0] addresses [4] = '{12'h010, 12'h0A0, 12'hFFC, 12'h046};
+        logic [31:0] value;
+        if (variant % 2) reg_write(addresses[variant % 4], $urandom, 1);
+        else reg_read(addresses[variant % 4], value, 1);
+    endtask
+
+    // one transfer whose setup phase is the pclk cycle in which the caller has just released a
+    // reset, so it can see more wait states while the APB reset synchronizer releases
+    task automatic access_at_release(input bit write, input logic [11:0] address, input logic [31:0] wdata,
+                                     output logic [31:0] rdata, output bit error);
+        real phase = $realtime - pclk_phase_ns;
+        int waits = 0;
+        if (apb_go) fail("bench: an access at a reset's release met another access");
+
+        // a release in the time step of a pclk edge would race that edge
+        phase = phase - 10.0 * $floor(phase / 10.0);
+        if (phase < 0.0005 || phase > 9.9995) #0.001;
+
+        apb_psel = 1'b1;
+        apb_penable = 1'b0;
+        apb_pwrite = write;
+        apb_paddr = address;
+        apb_pwdata = write ? wdata : $urandom;
+        @(posedge pclk);
+        apb_penable <= 1'b1;
+        forever begin
+            @(posedge pclk);
+            if (apb_pready === 1'b1) break;
+            if (apb_pready !== 1'b0) fail("apb_pready is unknown in an access phase");
+            waits++;
+            if (waits > 10) fail($sformatf("the access to %h at a reset's release never ended", address));
+        end
+        rdata = apb_prdata;
+        error = apb_pslverr;
+        if ($isunknown(error)) fail($sformatf("unknown apb_pslverr from %h at a reset's release", address));
+        apb_psel <= 1'b0;
+        apb_penable <= 1'b0;
+        apb_end_time = $realtime;
+        observe_access(write, address, rdata, error);
+    endtask
+
+    // An access in the first pclk cycle after a reset ends, then a STATUS read right after it.
+    // Kinds: 0 a STATUS read, 1 and 3 a read and a write of an undefined address, 2 a COMMAND
+    // write of a profile read. The interface bounds from above only the time that core_reset
+    // takes to clear, so that write may be refused or start the command.
+    task automatic access_after_release(input int kind, output logic [31:0] status, output bit started);
+        logic [31:0] value;
+        bit error;
+        started = 0;
+        case (kind)
+            0: begin
+                access_at_release(0, ADDR_STATUS, 0, value, error);
+                if (error) fail("a STATUS read in the first cycle after a reset ended with pslverr");
+            end
+            1, 3: begin
+                access_at_release(kind == 3, 12'h0A0, 32'hFFFF_FFFF, value, error);
+                if (!error || (kind == 1 && value != 0))
+                    fail($sformatf("an access to an undefined address in the first cycle after a reset ended with pslverr %0d and data %h",
+                                   error, value));
+            end
+            default: begin
+                access_at_release(1, ADDR_COMMAND, command_word(TABLE_PROFILE, OP_READ, 0), value, error);
+                note($sformatf("a COMMAND write in the first cycle after a reset %s", error ? "was refused" : "started"));
+                if (!error) begin
+                    started = 1;
+                    command_register = command_word(TABLE_PROFILE, OP_READ, 0);
+                    stage_less_start(TABLE_PROFILE, OP_READ);
+                end
+            end
+        endcase
+        read_status_next(status, "after the first access at a reset's release");
+        if (started) begin
+            wait_command();
+            check_read_registers(2);
+        end
+    endtask
+
     task automatic stage(input int table_code, input int index, input word_t value, input int words);
         reg_write(ADDR_INDEX, 32'(index));
         for (int i = 0; i < words; i++) reg_write(ADDR_DATA + 12'(4 * i), value[32 * i +: 32]);
@@ -797,7 +908,7 @@
         int polls = 0;
         forever begin
             reg_read(ADDR_STATUS, status);
-            if (status[31:4] != 0) fail($sformatf("STATUS %h has bits above 3", status));
+            if (status[31:5] != 0) fail($sformatf("STATUS %h has bits above 4", status));
             if (!status[STATUS_BUSY]) break;
             if (status[STATUS_DONE] || status[STATUS_ERROR])
                 fail($sformatf("STATUS %h shows busy with done or error", status));
@@ -936,14 +1047,14 @@
         presetn = 1'b1;
     endtask
 
-    // an ID read whose completing cycle meets the APB reset offset_ns after its edge.
-    task automatic apb_reset_in_transfer(input real offset_ns);
+    // a read whose completing cycle meets the APB reset offset_ns after its edge.
+    task automatic apb_reset_in_transfer(input real offset_ns, input logic [11:0] address = ADDR_ID);
         wait (!apb_go);
         @(posedge pclk);
         apb_psel <= 1'b1;
         apb_penable <= 1'b0;
         apb_pwrite <= 1'b0;
-        apb_paddr <= ADDR_ID;
+        apb_paddr <= address;
         @(posedge pclk);
         apb_penable <= 1'b1;
         @(posedge pclk);
@@ -992,7 +1103,7 @@
     task automatic check_id();
         logic [31:0] id;
         reg_read(ADDR_ID, id);
-        if (id[31:16] != 16'h5443 || id[7:0] != 8'd3 || id[15:8] < 4 || id[15:8] > 8)
+        if (id[31:16] != 16'h5443 || id[7:0] != 8'd4 || id[15:8] < 4 || id[15:8] > 8)
             fail($sformatf("ID reads %h", id));
         if (int'(id[15:8]) != tcb_pkg::RULES_PER_TEMPLATE)
             fail($sformatf("ID gives %0d rules per template, the package %0d", id[15:8], tcb_pkg::RULES_PER_TEMPLATE));
@@ -1374,6 +1485,7 @@
             reg_read(unmapped[i], value, 1);
         end
         reg_expect(ADDR_INDEX, 32'h155, "INDEX after writes to unmapped addresses");
+        reg_expect(ADDR_STATUS, 32'h12, "STATUS after accesses to unmapped addresses");
 
         // every register's address with one bit inverted is unmapped
         begin
@@ -1396,8 +1508,9 @@
             reg_expect(ADDR_INDEX, 32'h155, "INDEX after writes to addresses one bit away");
             for (int i = 0; i < 8; i++)
                 reg_expect(ADDR_DATA + 12'(4 * i), patterns[3] ^ 32'(i * 32'h1111_1111), "DATA after writes to addresses one bit away");
-            reg_expect(ADDR_STATUS, 32'h2, "STATUS after writes to addresses one bit away");
+            reg_expect(ADDR_STATUS, 32'h12, "STATUS after writes to addresses one bit away");
         end
+        check_refused();
 
         // every table written and read back, index bits above its width ignored
         for (int t = 0; t < 7; t++) begin
@@ -1438,33 +1551,34 @@
             if (t != TABLE_COUNTER) reg_write(ADDR_COMMAND, command_word(t, OP_READ_CLEAR, 1), 1);
         end
         reg_expect(ADDR_COMMAND, command_register, "COMMAND after refused writes");
-        reg_expect(ADDR_STATUS, 32'h2, "STATUS after refused writes");
+        reg_expect(ADDR_STATUS, 32'h12, "STATUS after refused writes");
 
         // busy: a meter command waits for the reserved slot under full traffic
         configure_traffic(2, 2, 1, 0, 7);
         drive_mode = DRIVE_STREAM;
         ready_percent = 100;
         set_traffic(1);
-        wait_core_cycle(cycle + 64);
-        while (slot_of_cycle(cycle) % COMMAND_SLOTS > COMMAND_SLOTS / 2 - 200 &&
-               slot_of_cycle(cycle) % COMMAND_SLOTS < COMMAND_SLOTS / 2 + 8) @(posedge clk);
-        apb_sync();
+        wait_for_command_window();
         stage(TABLE_METER, traffic_subscribers[0] << 2, '0, 0);
+        unmapped_access(2);
         start_command(TABLE_METER, OP_READ);
-        reg_expect(ADDR_STATUS, 32'h1, "STATUS while a command waits");
+        expect_status_next(32'h1, "while a command waits, right after its start cleared refused");
         reg_expect(ADDR_COMMAND, command_register, "COMMAND while busy");
         reg_write(ADDR_COMMAND, command_word(TABLE_PROFILE, OP_READ, 0), 1);
+        expect_status_next(32'h11, "after a COMMAND write refused while busy");
         reg_write(ADDR_COMMAND, command_word(TABLE_COUNTER, OP_READ, 0), 1);
         reg_expect(ADDR_COMMAND, command_register, "COMMAND after writes while busy");
         reg_expect(ADDR_INDEX, 32'(traffic_subscribers[0] << 2), "INDEX while busy");
         wait_command(4000);
+        if (last_status != 32'h12) fail($sformatf("STATUS %h at the end of a command that met a refused write", last_status));
         check_read_registers(5);
         stop_traffic();
 
         // core_reset: refused while the core is in reset, staging still usable
+        if (!refused_expected) fail("bench: refused should be set before the core reset");
         assert_core_reset();
         #40.0;
-        reg_expect(ADDR_STATUS, 32'h8 | (last_status & 32'h6), "STATUS during the core reset");
+        reg_expect(ADDR_STATUS, 32'h18 | (last_status & 32'h6), "STATUS during the core reset");
         reg_write(ADDR_COMMAND, command_word(TABLE_PROFILE, OP_READ, 0), 1);
         reg_write(ADDR_INDEX, 32'h2AA);
         reg_expect(ADDR_INDEX, 32'h2AA, "INDEX during the core reset");
@@ -1474,10 +1588,109 @@
         reg_expect(ADDR_COMMAND, command_register, "COMMAND after a write refused in reset");
         release_core_reset();
         wait_core_out_of_reset();
+        reg_expect(ADDR_STATUS, 32'h12, "STATUS after the core reset, refused set before it");
         table_read(TABLE_PROFILE, 77);
+
+        // refused clear through a core reset until a COMMAND write is refused in it
+        reg_expect(ADDR_STATUS, 32'h2, "STATUS before the core reset");
+        assert_core_reset();
+        #40.0;
+        reg_expect(ADDR_STATUS, 32'hA, "STATUS during the core reset, refused clear before it");
+        reg_write(ADDR_COMMAND, command_word(TABLE_PROFILE, OP_READ, 0), 1);
+        expect_status_next(32'h1A, "after a COMMAND write refused during the core reset");
+        release_core_reset();
+        wait_core_out_of_reset();
+        reg_expect(ADDR_STATUS, 32'h12, "STATUS after the core reset, refused set in it");
+
+        // a busy command with refused set meets the core reset, ends with error, and refused stays
+        restore_after_core_reset();
+        drive_mode = DRIVE_STREAM;
+        ready_percent = 100;
+        set_traffic(1);
+        wait_for_command_window();
+        stage(TABLE_METER, traffic_subscribers[1] << 2, '0, 0);
+        start_command(TABLE_METER, OP_READ);
+        reg_write(ADDR_COMMAND, command_word(TABLE_BAMAP, OP_READ, 0), 1);
+        expect_status_next(32'h11, "after a COMMAND write refused while busy");
+        assert_core_reset();
+        #50.0;
+        release_core_reset();
+        wait_command(100, 1);
+        if (last_status[STATUS_REFUSED] !== 1'b1 || last_status[2:0] != 3'b100)
+            fail($sformatf("STATUS %h after a busy command met the core reset with refused set", last_status));
+        wait_core_out_of_reset();
+        reg_expect(ADDR_STATUS, 32'h14, "STATUS after a busy command met the core reset");
+        stop_traffic();
         read_address_walk();
     endtask
 
+    // Under full traffic, waits until the next slot that a waiting command reserves is at least
+    // 400 slots away, so that a meter or counter command started now stays busy for a while.
+    task automatic wait_for_command_window();
+        wait_core_cycle(cycle + 64);
+        while (slot_of_cycle(cycle) % COMMAND_SLOTS > COMMAND_SLOTS / 2 - 400 &&
+               slot_of_cycle(cycle) % COMMAND_SLOTS < COMMAND_SLOTS / 2 + 8) @(posedge clk);
+        apb_sync();
+    endtask
+
+    // refused in STATUS access by access, each STATUS read right after the access before it
+    task automatic check_refused();
+        logic [31:0] value;
+        logic [31:0] writes [3] = '{32'h0, 32'h10, 32'hFFFF_FFFF};
+        logic [11:0] quiet [$] = '{ADDR_ID, ADDR_STATUS, ADDR_COMMAND, ADDR_INDEX, ADDR_DATA, ADDR_DATA + 12'h1C,
+                                    ADDR_READ, ADDR_READ + 12'h1C};
+        int tables_without_clear [7] = '{TABLE_PROFILE, TABLE_TEMPLATE_LOW, TABLE_TEMPLATE_HIGH, TABLE_BAMAP,
+                                         TABLE_METER, TABLE_REWRITE, TABLE_CONTROL};
+
+        // software cannot clear it by a write
+        foreach (writes[i]) begin
+            reg_write(ADDR_STATUS, writes[i]);
+            expect_status_next(32'h12, $sformatf("after a write of %h to STATUS", writes[i]));
+        end
+
+        // accesses that end without pslverr leave it as it is, set and then clear
+        for (int pass = 0; pass < 2; pass++) begin
+            logic [31:0] expected = pass == 0 ? 32'h12 : 32'h2;
+            foreach (quiet[m]) begin
+                reg_read(quiet[m], value);
+                expect_status_next(expected, $sformatf("after a read of %h", quiet[m]));
+                if (quiet[m] == ADDR_COMMAND) continue;
+                reg_write(quiet[m], value);
+                expect_status_next(expected, $sformatf("after a write to %h", quiet[m]));
+            end
+            if (pass == 0) table_read(TABLE_CONTROL, 0, 0, 1);
+        end
+
+        // every kind of refused access sets it, and the write that starts the next command clears it
+        for (int kind = 0; kind < 11; kind++) begin
+            string what;
+            reg_expect(ADDR_STATUS, 32'h2, "STATUS before a refused access");
+            if (kind < 2) begin
+                unmapped_access(kind);
+                what = kind ? "after a write to an undefined address" : "after a read of an undefined address";
+            end else if (kind == 2) begin
+                reg_write(ADDR_COMMAND, command_word($urandom_range(7), 3, $urandom_range(1)), 1);
+                what = "after a COMMAND write of operation 3";
+            end else if (kind < 10) begin
+                reg_write(ADDR_COMMAND, command_word(tables_without_clear[kind - 3], OP_READ_CLEAR, 0), 1);
+                what = $sformatf("after a read and clear of table %0d", tables_without_clear[kind - 3]);
+            end else if (rules_per_template <= 4) begin
+                reg_write(ADDR_COMMAND, command_word(TABLE_TEMPLATE_HIGH, OP_READ, 0), 1);
+                what = "after a command on the high template table";
+            end else begin
+                continue;
+            end
+            expect_status_next(32'h12, what);
+            stage(TABLE_CONTROL, 0, '0, 0);
+            start_command(TABLE_CONTROL, OP_READ);
+            read_status_next(value, "right after a starting COMMAND write");
+            if (value[STATUS_REFUSED] !== 1'b0 || (value[3:0] != 4'h1 && value[3:0] != 4'h2))
+                fail($sformatf("STATUS %h right after a COMMAND write that started a command", value));
+            wait_command();
+            check_read_registers(1);
+        end
+    endtask
+
     // resets
 
     task automatic restore_after_core_reset();
@@ -1500,25 +1713,53 @@
         configure_traffic(1, 2, 1, 1, 6);
         b = traffic_subscribers[0] << 2 | 3;
 
-        // the core reset alone in mid-traffic, at several points of a cycle
+        // The core reset alone in mid-traffic, at several points of a cycle. Refused is set
+        // before it or clear, read during it, and met by an access in the first cycle after it.
         drive_mode = DRIVE_STREAM;
         ready_percent = 100;
         foreach (offsets[i]) begin
+            int first_kinds [5] = '{0, 1, 2, 2, 3};
+            logic [31:0] status;
+            bit started;
             set_traffic(1);
+            if (i % 2 == 0) unmapped_access(i);
+            stage(TABLE_PROFILE, traffic_subscribers[0], '0, 0);
             wait_core_cycle(cycle + 60 + $urandom_range(40));
             ready_percent = i % 2 ? 100 : 40;
-            pulse_core_reset(offsets[i] * period_ns, 50.0 + i * 3.1);
+            fork
+                pulse_core_reset(offsets[i] * period_ns, 50.0 + i * 3.1);
+                begin
+                    wait (rst_n === 1'b0);
+                    #10.0;
+                    reg_read(ADDR_STATUS, status);
+                end
+            join
+            access_after_release(first_kinds[i], status, started);
             wait_core_out_of_reset();
             if (read_expected_known) check_read_registers(2);
             restore_after_core_reset();
         end
 
-        // the APB reset alone in mid-traffic, at several points of a pclk cycle
+        // The APB reset alone in mid-traffic, at several points of a pclk cycle, each with refused
+        // set before it. A reset in the last cycle of a read of ID or of an undefined address
+        // cuts it off, and the first cycle after a reset at its minimum length carries an access
+        // to an undefined address, a COMMAND write or a STATUS read.
         set_traffic(1);
         foreach (offsets[i]) begin
+            int first_kinds [3] = '{1, 2, 0};
+            bit started = 0;
             wait_core_cycle(cycle + 50);
-            if (i % 2) apb_reset_in_transfer(offsets[i] * 10.0);
-            else pulse_apb_reset(offsets[i] * 10.0, 30.0);
+            apb_sync();
+            unmapped_access(i + 1);
+            if (i % 2) begin
+                apb_reset_in_transfer(offsets[i] * 10.0, i == 3 ? 12'h0A0 : ADDR_ID);
+            end else begin
+                logic [31:0] status;
+                pulse_apb_reset(offsets[i] * 10.0, 30.0);
+                access_after_release(first_kinds[i / 2], status, started);
+                if (!started && status[2:0] != 0)
+                    fail($sformatf("STATUS %h right after the first access after the APB reset", status));
+            end
             apb_sync();
             check_id();
             reg_expect(ADDR_INDEX, 32'(staged_index & 32'h7FF), "INDEX after the APB reset");
@@ -1531,7 +1772,8 @@
                     polls++;
                     if (polls > 10) fail("STATUS core_reset stays set after the APB reset");
                 end while (status[STATUS_CORE_RESET]);
-                if (status != 0) fail($sformatf("STATUS %h after the APB reset", status));
+                if (status != {refused_expected, 2'b00, started, 1'b0})
+                    fail($sformatf("STATUS %h after the APB reset", status));
             end
             if (read_expected_known) check_read_registers(2);
             slot_command(TABLE_COUNTER, OP_READ, b, '0);
@@ -1558,7 +1800,13 @@
             wait_core_cycle(cycle + k);
             #0.2;
             assert_core_reset();
-            #50.0;
+            fork
+                #50.0;
+                if (k % 4 == 3) begin
+                    #5.0;
+                    unmapped_access(k);
+                end
+            join
             release_core_reset();
             apb_sync();
             wait_command(100, 1);
@@ -1606,6 +1854,7 @@
             stage(TABLE_METER, target, {128'b0, random_meter(6)}, 4);
             start_command(n == 0 ? TABLE_METER : TABLE_COUNTER, n == 0 ? OP_WRITE : OP_READ, 1);
             wait_core_cycle(cycle + 300);
+            unmapped_access(n);
             pulse_apb_reset(3.0, 30.0);
             apb_sync();
             wait_core_cycle(cycle + 40);
@@ -1614,6 +1863,7 @@
             if (cycle > reserved_cycle - 300) fail("bench: the waiting command is too close to its slot");
             reg_expect(ADDR_STATUS, 32'h0, "STATUS after the APB reset");
             reg_write(ADDR_COMMAND, command_word(TABLE_PROFILE, OP_READ, 0), 1);
+            expect_status_next(32'h10, "after a COMMAND write refused before the core side is idle");
             reg_expect(ADDR_COMMAND, command_register, "COMMAND after a refused write");
             wait (cmd_assigned || !cmd_active);
             if (cycle < reserved_cycle) fail("the dropped command ran before the reserved slot");
@@ -1622,7 +1872,7 @@
             read_expected = saved;
             read_expected_known = saved_known;
             check_read_registers(4);
-            reg_expect(ADDR_STATUS, 32'h0, "STATUS after the dropped command ended");
+            reg_expect(ADDR_STATUS, 32'h10, "STATUS after the dropped command ended");
             // the core side returns to idle, then a command is taken again
             begin
                 int tries = 0;
@@ -1643,10 +1893,12 @@
         end
         stop_traffic();
 
-        // both resets together at their minimum lengths, with accesses right after
+        // both resets together at their minimum lengths, refused set before them, with a STATUS
+        // read in the first cycle after the APB reset and an ID read after it
         set_traffic(1);
         drive_mode = DRIVE_STREAM;
         wait_core_cycle(cycle + 100);
+        unmapped_access(3);
         @(posedge pclk);
         #2.0;
         away_from_edge();
@@ -1656,9 +1908,13 @@
         apb_reset_asserted();
         #30.0;
         presetn = 1'b1;
-        @(posedge pclk);
         fork
-            check_id();
+            begin
+                logic [31:0] status;
+                bit started;
+                access_after_release(0, status, started);
+                check_id();
+            end
             begin
                 #20.0;
                 release_core_reset();
@@ -1666,6 +1922,7 @@
         join
         apb_sync();
         wait_core_out_of_reset();
+        reg_expect(ADDR_STATUS, 32'h0, "STATUS after both resets");
         restore_after_core_reset();
         set_traffic(1);
         wait_core_cycle(cycle + 200);
@@ -1675,6 +1932,7 @@
         // core resets that meet the refresh of slot 0 on its way, so the walker must start
         // again from bucket 0
         for (int bucket = 1; bucket < 4; bucket++) table_write(TABLE_METER, bucket, {128'b0, random_meter(5)}, 1);
+        unmapped_access(0);
         for (int d = 1; d < 14; d++) begin
             wait (core_on);
             wait_core_cycle(d);
@@ -1684,6 +1942,7 @@
             release_core_reset();
         end
         wait_core_out_of_reset();
+        reg_expect(ADDR_STATUS, 32'h12, "STATUS after core resets, refused set before them");
         for (int bucket = 1; bucket < 4; bucket++) table_read(TABLE_METER, bucket);
 
         // in test mode the reset pins act directly, so the first transfer after the APB
@@ -1692,6 +1951,7 @@
         for (int i = 0; i < 3; i++) begin
             logic [31:0] id;
             int waits = 0;
+            unmapped_access(i);
             @(posedge pclk);
             #(2.0 + 3.0 * i);
             presetn = 1'b0;
@@ -1724,6 +1984,7 @@
         apb_fresh_edges = 100;
         wait_core_out_of_reset();
         table_read(TABLE_METER, 2);
+        unmapped_access(1);
         test_mode = 1'b0;
         #20.0;
         presetn = 1'b0;
@@ -1733,6 +1994,7 @@
         presetn = 1'b1;
         release_core_reset();
         wait_core_out_of_reset();
+        reg_expect(ADDR_STATUS, 32'h0, "STATUS after both resets");
         table_read(TABLE_METER, 3);
     endtask
 
@@ -2007,6 +2269,9 @@
         window_latency_max = 0;
         align_meter_writes = 1;
         last_status = '0;
+        refused_expected = 0;
+        apb_back_to_back = 0;
+        apb_end_time = -1.0;
         foreach (rewrite_switched[i]) rewrite_switched[i] = 0;
         foreach (profile_switched[i]) profile_switched[i] = 0;
         foreach (bytes_sent[i]) bytes_sent[i] = 0;
