diff --git a/rtl/tcb.sv b/rtl/tcb.sv
index 8a0ddfe..da483de 100644
--- a/rtl/tcb.sv
+++ b/rtl/tcb.sv
@@ -65,6 +65,8 @@ module tcb
     logic         color_blind;
     logic         drop_red;
     logic         verdict_drop_red;
+    logic         yellow_pass;
+    logic         verdict_yellow_pass;
     logic         classifier_done;
     logic [255:0] classifier_rdata;
 
@@ -172,7 +174,9 @@ module tcb
         .select_dscp       (select_dscp),
         .verdict_handle    (verdict_handle),
         .class_drop_red    (drop_red),
-        .verdict_drop_red  (verdict_drop_red)
+        .verdict_drop_red  (verdict_drop_red),
+        .class_yellow_pass (yellow_pass),
+        .verdict_yellow_pass (verdict_yellow_pass)
     );
 
     // classifier
@@ -190,6 +194,7 @@ module tcb
         .out_class       (descriptor_class),
         .out_color_blind (color_blind),
         .out_drop_red    (drop_red),
+        .out_yellow_pass (yellow_pass),
         .access_valid    (classifier_access),
         .access_table    (cmd_table),
         .access_write    (access_write),
@@ -294,6 +299,7 @@ module tcb
         .handle         (verdict_handle),
         .color          (color),
         .drop_red       (verdict_drop_red),
+        .yellow_pass    (verdict_yellow_pass),
         .verdict        (verdict),
         .access_valid   (rewrite_access),
         .access_write   (access_write),
diff --git a/rtl/tcb_apb.sv b/rtl/tcb_apb.sv
index b158dd4..e465d7c 100644
--- a/rtl/tcb_apb.sv
+++ b/rtl/tcb_apb.sv
@@ -34,7 +34,7 @@ module tcb_apb
     localparam logic [6:0]  BLOCK_READ      = 7'h04;
 
     localparam logic [23:0] ID_VALUE = {16'h5443, 8'(RULES_PER_TEMPLATE)};
-    localparam logic [7:0]  REVISION = 8'h02;
+    localparam logic [7:0]  REVISION = 8'h03;
 
     logic        ready_flop;
     logic        error_flop;
diff --git a/rtl/tcb_classifier.sv b/rtl/tcb_classifier.sv
index 5d6d944..58a1aa6 100644
--- a/rtl/tcb_classifier.sv
+++ b/rtl/tcb_classifier.sv
@@ -14,6 +14,7 @@ module tcb_classifier
     output logic [1:0]   out_class,
     output logic         out_color_blind,
     output logic         out_drop_red,
+    output logic         out_yellow_pass,
     input  logic         access_valid,
     input  logic [2:0]   access_table,
     input  logic         access_write,
@@ -158,12 +159,14 @@ module tcb_classifier
     logic [1:0] default_class_2;
     logic       color_blind_2;
     logic       drop_red_2;
+    logic       yellow_pass_2;
 
     always_ff @(posedge clk) begin
         template_number_2 <= profile_word[5:0];
         default_class_2   <= profile_word[7:6];
         color_blind_2     <= profile_word[8];
         drop_red_2        <= profile_word[9];
+        yellow_pass_2     <= profile_word[10];
     end
 
     // descriptor fields at the template read
@@ -175,6 +178,7 @@ module tcb_classifier
     logic [1:0]  default_class_3;
     logic        color_blind_3;
     logic        drop_red_3;
+    logic        yellow_pass_3;
 
     tcb_clock_gate u_stage_3_gate (
         .clk         (clk),
@@ -193,6 +197,14 @@ module tcb_classifier
         drop_red_3      <= drop_red_2;
     end
 
+    // The yellow-pass bit was added as a metal-only change, so its registers are spare flops on
+    // the free clock and hold their value by an enable instead of a clock gate.
+    always_ff @(posedge clk) begin
+        if (valid_2) begin
+            yellow_pass_3 <= yellow_pass_2;
+        end
+    end
+
     // template read
     logic         template_low_ce;
     logic         template_we;
@@ -279,6 +291,7 @@ module tcb_classifier
         out_class       <= class_4;
         out_color_blind <= color_blind_3;
         out_drop_red    <= drop_red_3;
+        out_yellow_pass <= yellow_pass_3;
     end
 
     // access data
diff --git a/rtl/tcb_transit.sv b/rtl/tcb_transit.sv
index a9e42f6..a58a1b2 100644
--- a/rtl/tcb_transit.sv
+++ b/rtl/tcb_transit.sv
@@ -11,6 +11,7 @@ module tcb_transit
     input  logic [6:0]  input_egress,
     input  logic [19:0] input_handle,
     input  logic        class_drop_red,
+    input  logic        class_yellow_pass,
     output logic [CLASSIFY_LATENCY + METER_LATENCY + 1:1] stage_valid,
     output logic [8:0]  bucket_subscriber,
     output logic [13:0] bucket_length,
@@ -18,7 +19,8 @@ module tcb_transit
     output logic [6:0]  rewrite_egress,
     output logic [5:0]  select_dscp,
     output logic [19:0] verdict_handle,
-    output logic        verdict_drop_red
+    output logic        verdict_drop_red,
+    output logic        verdict_yellow_pass
 );
 
     // Cycles are counted from the accept edge, so the input register holds cycles 1 and 2.
@@ -48,6 +50,7 @@ module tcb_transit
     logic [EGRESS_STAGE:0][6:0]  egress_stage;
     logic [HANDLE_STAGE:0][19:0] handle_stage;
     logic [HANDLE_STAGE:DROP_RED_STAGE - 1] drop_red_stage;
+    logic [HANDLE_STAGE:DROP_RED_STAGE - 1] yellow_pass_stage;
 
     // descriptor valid per cycle
     always_ff @(posedge clk) begin
@@ -67,6 +70,7 @@ module tcb_transit
     assign egress_stage[0] = input_egress;
     assign handle_stage[0] = input_handle;
     assign drop_red_stage[DROP_RED_STAGE - 1] = class_drop_red;
+    assign yellow_pass_stage[DROP_RED_STAGE - 1] = class_yellow_pass;
 
     for (genvar stage = 1; stage <= HANDLE_STAGE; stage++) begin : stages
         tcb_clock_gate u_stage_gate (
@@ -104,6 +108,15 @@ module tcb_transit
                 drop_red_stage[stage] <= drop_red_stage[stage-1];
             end
         end
+
+        // spare flops on the free clock, as in the classifier
+        if (stage >= DROP_RED_STAGE) begin : yellow_pass_field
+            always_ff @(posedge clk) begin
+                if (stage_valid[2 * stage]) begin
+                    yellow_pass_stage[stage] <= yellow_pass_stage[stage-1];
+                end
+            end
+        end
     end
 
     // taps
@@ -114,5 +127,6 @@ module tcb_transit
     assign select_dscp = dscp_stage[DSCP_STAGE];
     assign verdict_handle = handle_stage[HANDLE_STAGE];
     assign verdict_drop_red = drop_red_stage[HANDLE_STAGE];
+    assign verdict_yellow_pass = yellow_pass_stage[HANDLE_STAGE];
 
 endmodule
diff --git a/rtl/tcb_verdict.sv b/rtl/tcb_verdict.sv
index b3577d9..b51e24a 100644
--- a/rtl/tcb_verdict.sv
+++ b/rtl/tcb_verdict.sv
@@ -11,6 +11,7 @@ module tcb_verdict
     input  logic [19:0] handle,
     input  logic [1:0]  color,
     input  logic        drop_red,
+    input  logic        yellow_pass,
     output logic [31:0] verdict,
 
     // table access
@@ -84,7 +85,8 @@ module tcb_verdict
 
     // verdict
     assign new_dscp = add_color ? base_dscp + {3'd0, color, 1'b0} : base_dscp;
-    assign drop = (expedited & (color != COLOR_GREEN)) | (drop_red & (color == COLOR_RED));
+    assign drop = (expedited & (color != COLOR_GREEN) & ~(yellow_pass & (color == COLOR_YELLOW)))
+                | (drop_red & (color == COLOR_RED));
 
     always_comb begin
         verdict = '0;
