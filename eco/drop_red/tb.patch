diff --git a/tb/tcb_ref_pkg.sv b/tb/tcb_ref_pkg.sv
index 26eed87..9f72ab2 100644
--- a/tb/tcb_ref_pkg.sv
+++ b/tb/tcb_ref_pkg.sv
@@ -32,7 +32,9 @@ package tcb_ref_pkg;
         logic [31:0] care;
         bit          has_alternative;
         logic [31:0] alternative;
+        bit          alternative_profile;
         int          egress;
+        int          subscriber;
         int          bucket;
         longint      accept_cycle;
         bit          from_case;
@@ -256,14 +258,13 @@ package tcb_ref_pkg;
         end
 
         rewrite = tables[TABLE_REWRITE][d[95:89]][63:0];
-        drop = phb == PHB_EF && color != GREEN;
+        drop = (phb == PHB_EF && color != GREEN) || (profile[9] && color == RED);
         e.verdict = {drop, 2'(color), 3'(phb), new_dscp(rewrite, phb, color, dscp), d[19:0]};
         e.care = '1;
-        // the interface does not fix the PHB field or the rewrite of the reserved codes 6 and 7
-        if (phb > PHB_EF) e.care[28:20] = '0;
         e.has_alternative = has_rewrite_alternative;
         e.alternative = {e.verdict[31:26], new_dscp(rewrite_alternative, phb, color, dscp), e.verdict[19:0]};
         e.egress = int'(d[95:89]);
+        e.subscriber = int'(subscriber);
         e.bucket = bucket;
         return 1;
     endfunction
diff --git a/tb/tcb_tb.sv b/tb/tcb_tb.sv
index 71e92d6..2e2db7c 100644
--- a/tb/tcb_tb.sv
+++ b/tb/tcb_tb.sv
@@ -205,6 +205,9 @@ module tcb_tb;
     int     release_edges;
     int     apb_fresh_edges;
     bit     rewrite_switched [128];
+    bit     profile_switched [512];
+    int     profile_old_seen;
+    int     profile_new_seen;
     word_t  read_expected;
     bit     read_expected_known;
 
@@ -223,6 +226,7 @@ module tcb_tb;
     int          traffic_dscps [$];
     int          traffic_egress [$];
     int          max_length;
+    bit          zero_length;
 
     // case programs
     logic [63:0] case_words [CASE_WORDS];
@@ -334,15 +338,33 @@ module tcb_tb;
         expectation_t e;
         bit has_alternative = 0;
         logic [63:0] alternative = '0;
+        bit profile_in_flight = 0;
+        word_t profile_meters [4];
+        word_t profile_counters [4];
+        logic [31:0] profile_verdict;
         if (cmd_active && !cmd_slot_table && cmd_op == OP_WRITE && !cmd_assigned) begin
             if (cmd_table == TABLE_REWRITE && entry(TABLE_REWRITE, cmd_index) == int'(d[95:89])) begin
                 has_alternative = 1;
                 alternative = cmd_data[63:0];
             end
+            if (cmd_table == TABLE_PROFILE && entry(TABLE_PROFILE, cmd_index) == int'(d[28:20])) begin
+                profile_in_flight = 1;
+                profile_verdict = staged_profile_verdict(d, tick_of_cycle(2 * s), profile_meters, profile_counters);
+            end
         end
         if (!descriptor(d, tick_of_cycle(2 * s), e, has_alternative, alternative))
             fail($sformatf("bench: descriptor %h uses a table entry that is not known", d));
-        if (cmd_active && !cmd_slot_table && cmd_op == OP_WRITE && !cmd_assigned
+        if (profile_in_flight) begin
+            for (int k = 0; k < 4; k++) begin
+                int b = int'(d[28:20]) << 2 | k;
+                if (tables[TABLE_METER][b] != profile_meters[k] || tables[TABLE_COUNTER][b] != profile_counters[k])
+                    fail("bench: a profile write in flight changes the tokens or counts of a descriptor");
+            end
+            e.has_alternative = 1;
+            e.alternative = profile_verdict;
+            e.alternative_profile = 1;
+        end
+        if (cmd_active && !cmd_slot_table && cmd_op == OP_WRITE && !cmd_assigned && !profile_in_flight
             && uses_entry(d, e.bucket, cmd_table, cmd_index))
             fail("bench: a descriptor uses a table entry whose write is in flight");
         e.accept_cycle = c;
@@ -362,6 +384,32 @@ module tcb_tb;
         if (c >= window_start && c < window_end) window_accepts++;
     endfunction
 
+    // the verdict under the profile being written, with the meter and counter words of the
+    // subscriber's buckets as it would leave them. The shadow tables are restored.
+    function automatic logic [31:0] staged_profile_verdict(logic [95:0] d, logic [19:0] tick,
+                                                           output word_t meters [4], output word_t counters [4]);
+        int subscriber = int'(d[28:20]);
+        word_t saved_profile = tables[TABLE_PROFILE][subscriber];
+        word_t saved_meters [4];
+        word_t saved_counters [4];
+        expectation_t e;
+        for (int k = 0; k < 4; k++) begin
+            saved_meters[k] = tables[TABLE_METER][subscriber << 2 | k];
+            saved_counters[k] = tables[TABLE_COUNTER][subscriber << 2 | k];
+        end
+        tables[TABLE_PROFILE][subscriber] = cmd_data & word_mask(TABLE_PROFILE);
+        if (!descriptor(d, tick, e, 0, '0))
+            fail($sformatf("bench: descriptor %h under the staged profile uses an entry that is not known", d));
+        for (int k = 0; k < 4; k++) begin
+            meters[k] = tables[TABLE_METER][subscriber << 2 | k];
+            counters[k] = tables[TABLE_COUNTER][subscriber << 2 | k];
+            tables[TABLE_METER][subscriber << 2 | k] = saved_meters[k];
+            tables[TABLE_COUNTER][subscriber << 2 | k] = saved_counters[k];
+        end
+        tables[TABLE_PROFILE][subscriber] = saved_profile;
+        return e.verdict;
+    endfunction
+
     function automatic bit uses_entry(logic [95:0] d, int bucket, int table_code, int index);
         int i = entry(table_code, index);
         int subscriber = int'(d[28:20]);
@@ -383,17 +431,24 @@ module tcb_tb;
             return;
         end
         e = pending_verdicts.pop_front();
-        if (e.has_alternative && rewrite_switched[e.egress]) begin
+        // once a verdict shows a table write, every later one must show it
+        if (e.has_alternative && (e.alternative_profile ? profile_switched[e.subscriber] : rewrite_switched[e.egress])) begin
             if ((v & e.care) != (e.alternative & e.care))
-                fail($sformatf("verdict %h, expected %h after the rewrite entry changed", v, e.alternative));
+                fail($sformatf("verdict %h, expected %h after the %s entry changed", v, e.alternative,
+                               e.alternative_profile ? "profile" : "rewrite"));
         end else if ((v & e.care) != (e.verdict & e.care)) begin
             if (e.has_alternative && (v & e.care) == (e.alternative & e.care)) begin
-                rewrite_switched[e.egress] = 1;
+                if (e.alternative_profile) profile_switched[e.subscriber] = 1;
+                else rewrite_switched[e.egress] = 1;
             end else begin
                 fail($sformatf("verdict %h, expected %h (handle %h, bucket %0d, accepted in cycle %0d)",
                                v, e.verdict, e.verdict[19:0], e.bucket, e.accept_cycle));
             end
         end
+        if (e.alternative_profile && (e.alternative & e.care) != (e.verdict & e.care)) begin
+            if (profile_switched[e.subscriber]) profile_new_seen++;
+            else profile_old_seen++;
+        end
         if (e.from_case && v != e.case_verdict)
             fail($sformatf("verdict %h, the case file expects %h", v, e.case_verdict));
         latency = int'(c - e.accept_cycle);
@@ -482,6 +537,7 @@ module tcb_tb;
         d[58:43] = 16'($urandom);
         d[74:59] = 16'($urandom);
         length = $urandom_range(7) == 0 ? $urandom_range(max_length) : $urandom_range(1600);
+        if (zero_length) length = 0;
         d[88:75] = 14'(length);
         d[95:89] = 7'(traffic_egress[$urandom_range(traffic_egress.size() - 1)]);
         return d;
@@ -710,6 +766,7 @@ module tcb_tb;
             else enable_certain = 0;
         end
         if (table_code == TABLE_REWRITE && op == OP_WRITE) rewrite_switched[cmd_index] = 0;
+        if (table_code == TABLE_PROFILE && op == OP_WRITE) profile_switched[cmd_index] = 0;
     endtask
 
     // software sees the command end
@@ -935,7 +992,7 @@ module tcb_tb;
     task automatic check_id();
         logic [31:0] id;
         reg_read(ADDR_ID, id);
-        if (id[31:16] != 16'h5443 || id[7:0] != 8'd1 || id[15:8] < 4 || id[15:8] > 8)
+        if (id[31:16] != 16'h5443 || id[7:0] != 8'd2 || id[15:8] < 4 || id[15:8] > 8)
             fail($sformatf("ID reads %h", id));
         if (int'(id[15:8]) != tcb_pkg::RULES_PER_TEMPLATE)
             fail($sformatf("ID gives %0d rules per template, the package %0d", id[15:8], tcb_pkg::RULES_PER_TEMPLATE));
@@ -1014,7 +1071,7 @@ module tcb_tb;
         for (int k = 0; k < 4; k++) begin
             foreach (traffic_dscps[i]) begin
                 logic [31:0] ba = $urandom;
-                ba[2:0] = 3'($urandom_range(5));
+                ba[2:0] = 3'($urandom_range(7));
                 table_write(TABLE_BAMAP, k << 6 | traffic_dscps[i], {224'b0, ba});
             end
         end
@@ -1746,6 +1803,62 @@ module tcb_tb;
         end
     endtask
 
+    // the directed case, then profile writes of bits 8 and 9 under full traffic. Where bit 8
+    // changes, descriptors of length 0 take no tokens and add nothing, so both profiles leave
+    // the same tables and each verdict must come whole from the old profile or the new one.
+    task automatic run_drop_red();
+        int subscriber;
+        int other;
+        logic [31:0] profile;
+        logic [1:0] flips [6] = '{2'b10, 2'b00, 2'b11, 2'b00, 2'b01, 2'b10};
+        int phbs [4] = '{PHB_EF, 2, 7, 0};
+        int precolors [4] = '{RED, 3, RED, YELLOW};
+
+        run_case();
+        drive_mode = DRIVE_IDLE;
+        align_meter_writes = 1;
+
+        configure_traffic(2, 4, 1, 1, 6);
+        subscriber = traffic_subscribers[0];
+        other = traffic_subscribers[1];
+        for (int k = 0; k < 4; k++) begin
+            foreach (traffic_dscps[i])
+                table_write(TABLE_BAMAP, k << 6 | traffic_dscps[i], {224'b0, 27'(i), 2'(precolors[i]), 3'(phbs[i])});
+        end
+        profile = tables[TABLE_PROFILE][other][31:0];
+        profile[9:8] = 2'b10;
+        table_write(TABLE_PROFILE, other, {224'b0, profile});
+        profile = tables[TABLE_PROFILE][subscriber][31:0];
+        profile[9:8] = 2'b00;
+        table_write(TABLE_PROFILE, subscriber, {224'b0, profile});
+
+        drive_mode = DRIVE_STREAM;
+        ready_percent = 100;
+        set_traffic(1);
+        foreach (flips[f]) begin
+            int old_seen = profile_old_seen;
+            int new_seen = profile_new_seen;
+            zero_length = flips[f][0] != profile[8];
+            wait_core_cycle(cycle + 60 + $urandom_range(30));
+            apb_sync();
+            profile[9:8] = flips[f];
+            table_write(TABLE_PROFILE, subscriber, {224'b0, profile});
+            wait_core_cycle(cycle + 2 * LATENCY_LIMIT);
+            note($sformatf("profile bits 9:8 to %b: %0d verdicts in flight show the old profile, %0d the new",
+                           flips[f], profile_old_seen - old_seen, profile_new_seen - new_seen));
+            if (profile_new_seen == new_seen) fail("no verdict showed the profile write before it ended");
+        end
+        if (profile_old_seen == 0) fail("no descriptor after a profile write's start showed the old profile");
+        stop_traffic();
+        zero_length = 0;
+        foreach (traffic_subscribers[i]) begin
+            for (int k = 0; k < 4; k++) begin
+                table_read(TABLE_COUNTER, traffic_subscribers[i] << 2 | k);
+                table_read(TABLE_METER, traffic_subscribers[i] << 2 | k);
+            end
+        end
+    endtask
+
     // top
 
     initial begin
@@ -1815,6 +1928,9 @@ module tcb_tb;
         offer = '0;
         next_handle = 0;
         max_length = 16383;
+        zero_length = 0;
+        profile_old_seen = 0;
+        profile_new_seen = 0;
         latency_fixed = -1;
         latency_max = 0;
         ready_always = 0;
@@ -1825,6 +1941,7 @@ module tcb_tb;
         align_meter_writes = 1;
         last_status = '0;
         foreach (rewrite_switched[i]) rewrite_switched[i] = 0;
+        foreach (profile_switched[i]) profile_switched[i] = 0;
         foreach (bytes_sent[i]) bytes_sent[i] = 0;
         forget_all();
         core_state_reset();
@@ -1860,6 +1977,7 @@ module tcb_tb;
             "registers":    run_registers();
             "resets":       run_resets();
             "case":         run_case();
+            "drop_red":     run_drop_red();
             default:        fail($sformatf("unknown test %s", test_name));
         endcase
         drain_verdicts();
diff --git a/design.json b/design.json
index ce20672..9f19e62 100644
--- a/design.json
+++ b/design.json
@@ -75,7 +75,8 @@
       "+test=case +case=tests/cases/rules.hex",
       "+test=case +case=tests/cases/rates.hex",
       "+test=case +case=tests/cases/meter_write.hex",
-      "+test=case +case=tests/cases/buckets.hex"
+      "+test=case +case=tests/cases/buckets.hex",
+      "+test=drop_red +case=tests/cases/drop_red.hex"
     ]
   },
   "spec": "doc/specification.rst",
