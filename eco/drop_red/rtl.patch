diff --git a/rtl/tcb.sv b/rtl/tcb.sv
index a1d4bd0..8a0ddfe 100644
--- a/rtl/tcb.sv
+++ b/rtl/tcb.sv
@@ -63,6 +63,8 @@ module tcb
     logic         class_valid;
     logic [1:0]   descriptor_class;
     logic         color_blind;
+    logic         drop_red;
+    logic         verdict_drop_red;
     logic         classifier_done;
     logic [255:0] classifier_rdata;
 
@@ -168,7 +170,9 @@ module tcb
         .bucket_dscp       (bucket_dscp),
         .rewrite_egress    (rewrite_egress),
         .select_dscp       (select_dscp),
-        .verdict_handle    (verdict_handle)
+        .verdict_handle    (verdict_handle),
+        .class_drop_red    (drop_red),
+        .verdict_drop_red  (verdict_drop_red)
     );
 
     // classifier
@@ -185,6 +189,7 @@ module tcb
         .out_valid       (class_valid),
         .out_class       (descriptor_class),
         .out_color_blind (color_blind),
+        .out_drop_red    (drop_red),
         .access_valid    (classifier_access),
         .access_table    (cmd_table),
         .access_write    (access_write),
@@ -288,6 +293,7 @@ module tcb
         .select_dscp    (select_dscp),
         .handle         (verdict_handle),
         .color          (color),
+        .drop_red       (verdict_drop_red),
         .verdict        (verdict),
         .access_valid   (rewrite_access),
         .access_write   (access_write),
diff --git a/rtl/tcb_apb.sv b/rtl/tcb_apb.sv
index 743aed9..8ee5db5 100644
--- a/rtl/tcb_apb.sv
+++ b/rtl/tcb_apb.sv
@@ -33,7 +33,7 @@ module tcb_apb
     localparam logic [6:0]  BLOCK_DATA      = 7'h02;
     localparam logic [6:0]  BLOCK_READ      = 7'h04;
 
-    localparam logic [31:0] ID_VALUE = {16'h5443, 8'(RULES_PER_TEMPLATE), 8'h01};
+    localparam logic [31:0] ID_VALUE = {16'h5443, 8'(RULES_PER_TEMPLATE), 8'h02};
 
     logic        ready_flop;
     logic        error_flop;
diff --git a/rtl/tcb_classifier.sv b/rtl/tcb_classifier.sv
index 0f51e4e..5d6d944 100644
--- a/rtl/tcb_classifier.sv
+++ b/rtl/tcb_classifier.sv
@@ -13,6 +13,7 @@ module tcb_classifier
     output logic         out_valid,
     output logic [1:0]   out_class,
     output logic         out_color_blind,
+    output logic         out_drop_red,
     input  logic         access_valid,
     input  logic [2:0]   access_table,
     input  logic         access_write,
@@ -156,11 +157,13 @@ module tcb_classifier
     logic [5:0] template_number_2;
     logic [1:0] default_class_2;
     logic       color_blind_2;
+    logic       drop_red_2;
 
     always_ff @(posedge clk) begin
         template_number_2 <= profile_word[5:0];
         default_class_2   <= profile_word[7:6];
         color_blind_2     <= profile_word[8];
+        drop_red_2        <= profile_word[9];
     end
 
     // descriptor fields at the template read
@@ -171,6 +174,7 @@ module tcb_classifier
     logic [15:0] dst_port_3;
     logic [1:0]  default_class_3;
     logic        color_blind_3;
+    logic        drop_red_3;
 
     tcb_clock_gate u_stage_3_gate (
         .clk         (clk),
@@ -186,6 +190,7 @@ module tcb_classifier
         dst_port_3      <= dst_port_1;
         default_class_3 <= default_class_2;
         color_blind_3   <= color_blind_2;
+        drop_red_3      <= drop_red_2;
     end
 
     // template read
@@ -273,6 +278,7 @@ module tcb_classifier
     always_ff @(posedge clk) begin
         out_class       <= class_4;
         out_color_blind <= color_blind_3;
+        out_drop_red    <= drop_red_3;
     end
 
     // access data
diff --git a/rtl/tcb_transit.sv b/rtl/tcb_transit.sv
index 998dfc8..a9e42f6 100644
--- a/rtl/tcb_transit.sv
+++ b/rtl/tcb_transit.sv
@@ -10,13 +10,15 @@ module tcb_transit
     input  logic [5:0]  input_dscp,
     input  logic [6:0]  input_egress,
     input  logic [19:0] input_handle,
+    input  logic        class_drop_red,
     output logic [CLASSIFY_LATENCY + METER_LATENCY + 1:1] stage_valid,
     output logic [8:0]  bucket_subscriber,
     output logic [13:0] bucket_length,
     output logic [5:0]  bucket_dscp,
     output logic [6:0]  rewrite_egress,
     output logic [5:0]  select_dscp,
-    output logic [19:0] verdict_handle
+    output logic [19:0] verdict_handle,
+    output logic        verdict_drop_red
 );
 
     // Cycles are counted from the accept edge, so the input register holds cycles 1 and 2.
@@ -32,6 +34,10 @@ module tcb_transit
     localparam int DSCP_STAGE    = (SELECT_CYCLE - 1) / 2;
     localparam int HANDLE_STAGE  = (COLOR_CYCLE - 1) / 2;
 
+    // The profile's drop-red bit comes with the class in cycle BUCKET_CYCLE and goes east with the
+    // handle from the stage that loads at the end of that cycle.
+    localparam int DROP_RED_STAGE = BUCKET_CYCLE / 2;
+
     logic [COLOR_CYCLE:2] valid_line;
 
     logic [HANDLE_STAGE:1] stage_clock;
@@ -41,6 +47,7 @@ module tcb_transit
     logic [DSCP_STAGE:0][5:0]    dscp_stage;
     logic [EGRESS_STAGE:0][6:0]  egress_stage;
     logic [HANDLE_STAGE:0][19:0] handle_stage;
+    logic [HANDLE_STAGE:DROP_RED_STAGE - 1] drop_red_stage;
 
     // descriptor valid per cycle
     always_ff @(posedge clk) begin
@@ -59,6 +66,7 @@ module tcb_transit
     assign dscp_stage[0] = input_dscp;
     assign egress_stage[0] = input_egress;
     assign handle_stage[0] = input_handle;
+    assign drop_red_stage[DROP_RED_STAGE - 1] = class_drop_red;
 
     for (genvar stage = 1; stage <= HANDLE_STAGE; stage++) begin : stages
         tcb_clock_gate u_stage_gate (
@@ -90,6 +98,12 @@ module tcb_transit
                 egress_stage[stage] <= egress_stage[stage-1];
             end
         end
+
+        if (stage >= DROP_RED_STAGE) begin : drop_red_field
+            always_ff @(posedge stage_clock[stage]) begin
+                drop_red_stage[stage] <= drop_red_stage[stage-1];
+            end
+        end
     end
 
     // taps
@@ -99,5 +113,6 @@ module tcb_transit
     assign rewrite_egress = egress_stage[EGRESS_STAGE];
     assign select_dscp = dscp_stage[DSCP_STAGE];
     assign verdict_handle = handle_stage[HANDLE_STAGE];
+    assign verdict_drop_red = drop_red_stage[HANDLE_STAGE];
 
 endmodule
diff --git a/rtl/tcb_verdict.sv b/rtl/tcb_verdict.sv
index 69c0081..b3577d9 100644
--- a/rtl/tcb_verdict.sv
+++ b/rtl/tcb_verdict.sv
@@ -10,6 +10,7 @@ module tcb_verdict
     input  logic [5:0]  select_dscp,
     input  logic [19:0] handle,
     input  logic [1:0]  color,
+    input  logic        drop_red,
     output logic [31:0] verdict,
 
     // table access
@@ -83,7 +84,7 @@ module tcb_verdict
 
     // verdict
     assign new_dscp = add_color ? base_dscp + {3'd0, color, 1'b0} : base_dscp;
-    assign drop = expedited & (color != COLOR_GREEN);
+    assign drop = (expedited & (color != COLOR_GREEN)) | (drop_red & (color == COLOR_RED));
 
     always_comb begin
         verdict = '0;
