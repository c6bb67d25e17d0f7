diff --git a/tb/tcb_ref_pkg.sv b/tb/tcb_ref_pkg.sv
index 9f72ab2..1514782 100644
--- a/tb/tcb_ref_pkg.sv
+++ b/tb/tcb_ref_pkg.sv
@@ -258,7 +258,8 @@ package tcb_ref_pkg;
         end
 
         rewrite = tables[TABLE_REWRITE][d[95:89]][63:0];
-        drop = (phb == PHB_EF && color != GREEN) || (profile[9] && color == RED);
+        drop = (phb == PHB_EF && color == RED) || (phb == PHB_EF && color == YELLOW && !profile[10])
+               || (profile[9] && color == RED);
         e.verdict = {drop, 2'(color), 3'(phb), new_dscp(rewrite, phb, color, dscp), d[19:0]};
         e.care = '1;
         e.has_alternative = has_rewrite_alternative;
diff --git a/tb/tcb_tb.sv b/tb/tcb_tb.sv
index e8a84c9..23aac76 100644
--- a/tb/tcb_tb.sv
+++ b/tb/tcb_tb.sv
@@ -992,7 +992,7 @@ module tcb_tb;
     task automatic check_id();
         logic [31:0] id;
         reg_read(ADDR_ID, id);
-        if (id[31:16] != 16'h5443 || id[7:0] != 8'd2 || id[15:8] < 4 || id[15:8] > 8)
+        if (id[31:16] != 16'h5443 || id[7:0] != 8'd3 || id[15:8] < 4 || id[15:8] > 8)
             fail($sformatf("ID reads %h", id));
         if (int'(id[15:8]) != tcb_pkg::RULES_PER_TEMPLATE)
             fail($sformatf("ID gives %0d rules per template, the package %0d", id[15:8], tcb_pkg::RULES_PER_TEMPLATE));
@@ -1066,6 +1066,8 @@ module tcb_tb;
         foreach (traffic_subscribers[i]) begin
             logic [31:0] profile = $urandom;
             profile[5:0] = 6'(templates[i % 2]);
+            // bit 10 by subscriber 0, 1, 1, 0, so two subscribers meet both values and four do on each template
+            profile[10] = 1'(((i + 1) / 2) % 2);
             table_write(TABLE_PROFILE, traffic_subscribers[i], {224'b0, profile});
         end
         for (int k = 0; k < 4; k++) begin
@@ -1859,6 +1861,71 @@ module tcb_tb;
         end
     endtask
 
+    // The directed case, then profile writes of bits 8 to 10 under full traffic, checked as in
+    // the drop-red run. The subscriber's buckets have no committed rate or tokens, so every EF
+    // descriptor that is not red and not of length 0 is yellow while the peak tokens last.
+    task automatic run_ef_yellow();
+        int subscriber;
+        int other;
+        logic [31:0] profile;
+        logic [127:0] meter;
+        logic [2:0] flips [9] = '{3'b100, 3'b000, 3'b010, 3'b110, 3'b111, 3'b011, 3'b111, 3'b100, 3'b001};
+        int phbs [4] = '{PHB_EF, PHB_EF, PHB_EF, 1};
+        int precolors [4] = '{YELLOW, GREEN, RED, 3};
+
+        run_case();
+        drive_mode = DRIVE_IDLE;
+        align_meter_writes = 1;
+
+        configure_traffic(3, 4, 1, 1, 6);
+        subscriber = traffic_subscribers[0];
+        other = traffic_subscribers[1];
+        for (int k = 0; k < 4; k++) begin
+            foreach (traffic_dscps[i])
+                table_write(TABLE_BAMAP, k << 6 | traffic_dscps[i], {224'b0, 27'(i), 2'(precolors[i]), 3'(phbs[i])});
+        end
+        meter = '0;
+        meter[23:12] = {4'd8, 8'd255};
+        meter[47:36] = 12'd4095;
+        meter[107:78] = 30'(4095 << 18);
+        for (int k = 0; k < 4; k++) table_write(TABLE_METER, subscriber << 2 | k, {128'b0, meter}, 1);
+        profile = tables[TABLE_PROFILE][other][31:0];
+        profile[10:8] = 3'b110;
+        table_write(TABLE_PROFILE, other, {224'b0, profile});
+        profile = tables[TABLE_PROFILE][subscriber][31:0];
+        profile[10:8] = 3'b000;
+        table_write(TABLE_PROFILE, subscriber, {224'b0, profile});
+
+        // lengths up to 1,600 bytes keep the peak tokens from running out during the writes
+        max_length = 1600;
+        drive_mode = DRIVE_STREAM;
+        ready_percent = 100;
+        set_traffic(1);
+        foreach (flips[f]) begin
+            int old_seen = profile_old_seen;
+            int new_seen = profile_new_seen;
+            zero_length = flips[f][0] != profile[8];
+            wait_core_cycle(cycle + 60 + $urandom_range(30));
+            apb_sync();
+            profile[10:8] = flips[f];
+            table_write(TABLE_PROFILE, subscriber, {224'b0, profile});
+            wait_core_cycle(cycle + 2 * LATENCY_LIMIT);
+            note($sformatf("profile bits 10:8 to %b: %0d verdicts in flight show the old profile, %0d the new",
+                           flips[f], profile_old_seen - old_seen, profile_new_seen - new_seen));
+            if (profile_new_seen == new_seen) fail("no verdict showed the profile write before it ended");
+        end
+        if (profile_old_seen == 0) fail("no descriptor after a profile write's start showed the old profile");
+        stop_traffic();
+        zero_length = 0;
+        max_length = 16383;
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
@@ -1978,6 +2045,7 @@ module tcb_tb;
             "resets":       run_resets();
             "case":         run_case();
             "drop_red":     run_drop_red();
+            "ef_yellow":    run_ef_yellow();
             default:        fail($sformatf("unknown test %s", test_name));
         endcase
         drain_verdicts();
