--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -45,7 +45,7 @@
 );
 
   localparam int K = ORIENTATIONS;
-  localparam logic [7:0] REVISION = 8'h03;  // bit 1 marks the tie hold
+  localparam logic [7:0] REVISION = 8'h07;  // bit 1 marks the tie hold, bit 2 the margin flag
 
   // Word addresses, byte address bits 11:2
   localparam int CONTROL              = 0;
@@ -226,6 +226,27 @@
     end
   end
 
+  // MARGIN FLAG
+  // A failed word is all zeros, so its margins would read as 0 and must not
+  // set the flag. A set wins over a clear in the same cycle, so that no word
+  // is lost.
+  logic margin_flag;
+  logic margin_set;
+  logic margin_clear;
+
+  assign margin_set   = word_sent && !word_failed && (position_word[15:13] == 3'd0 || position_word[11:9] == 3'd0);
+  assign margin_clear = register_write && select[STATUS] && request_write_strobe[3] && request_write_data[24];
+
+  always_ff @(posedge clk or posedge reset) begin
+    if (reset) begin
+      margin_flag <= 1'b0;
+    end else if (margin_set) begin
+      margin_flag <= 1'b1;
+    end else if (margin_clear) begin
+      margin_flag <= 1'b0;
+    end
+  end
+
   // THRESHOLD
   logic [7:0] corner_threshold_low;
   logic [2:0] corner_threshold_high;
@@ -354,7 +375,7 @@
       read_value = read_value | {23'd0, tie_hold, score_shift, 3'd0, enable};
     end
     if (select[STATUS]) begin
-      read_value = read_value | {8'd0, error_count, frame_count, frame_orientation, 2'd0, busy, table_ready};
+      read_value = read_value | {7'd0, margin_flag, error_count, frame_count, frame_orientation, 2'd0, busy, table_ready};
     end
     if (select[THRESHOLD]) begin
       read_value = read_value | {8'd0, pixel_threshold, 5'd0, corner_threshold};
@@ -411,4 +432,16 @@
       @(posedge clk) disable iff (reset) !$stable(tie_hold) |-> $past(tie_hold_write)
   );
 
+  margin_flag_rises_on_set : assert property (
+      @(posedge clk) disable iff (reset) $rose(margin_flag) |-> $past(margin_set)
+  );
+
+  margin_flag_falls_on_clear : assert property (
+      @(posedge clk) disable iff (reset) $fell(margin_flag) |-> $past(margin_clear && !margin_set)
+  );
+
+  margin_set_wins : assert property (
+      @(posedge clk) disable iff (reset) margin_set |=> margin_flag
+  );
+
 endmodule
