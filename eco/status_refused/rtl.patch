--- a/rtl/tcb_apb.sv
+++ b/rtl/tcb_apb.sv
@@ -34,7 +34,7 @@
     localparam logic [6:0]  BLOCK_READ      = 7'h04;
 
     localparam logic [23:0] ID_VALUE = {16'h5443, 8'(RULES_PER_TEMPLATE)};
-    localparam logic [7:0]  REVISION = 8'h03;
+    localparam logic [7:0]  REVISION = 8'h04;
 
     logic        ready_flop;
     logic        error_flop;
@@ -67,6 +67,7 @@
     logic        failed;
     logic        reading;
     logic        read_load;
+    logic        refused;
 
     logic [7:0][31:0] data_words;
     logic [255:0]     read_words;
@@ -134,7 +135,7 @@
             read_value = {ID_VALUE, revision};
         end
         if (status_selected) begin
-            read_value = {28'd0, core_in_reset, failed, done, busy};
+            read_value = {27'd0, refused, core_in_reset, failed, done, busy};
         end
         if (command_selected) begin
             read_value = {23'd0, staged_replace_tokens, 2'd0, staged_op, 1'b0, staged_table};
@@ -225,6 +226,20 @@
 
     assign request = busy;
 
+    // refused access: set at the end of every access that ends with the error response, cleared
+    // when a command starts and by the APB reset. The bit was added as a metal-only change, so
+    // its register is a spare flop on the free pclk, with no reset pin, that holds its value
+    // through its own input.
+    always_ff @(posedge pclk) begin
+        if (!reset_n) begin
+            refused <= 1'b0;
+        end else if (command_start) begin
+            refused <= 1'b0;
+        end else if (access & error_flop) begin
+            refused <= 1'b1;
+        end
+    end
+
     // read registers
     // The holding register stays stable while the acknowledge is high, so it is copied as held
     // data. The copy is blocked in an APB reset, because the result of a command is then dropped.
