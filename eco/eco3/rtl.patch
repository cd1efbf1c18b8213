--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -45,7 +45,7 @@
 );
 
   localparam int K = ORIENTATIONS;
-  localparam logic [7:0] REVISION = 8'h07;  // bit 1 marks the tie hold, bit 2 the margin flag
+  localparam logic [7:0] REVISION = 8'h0F;  // bit 1 marks the tie hold, bit 2 the margin flag, bit 3 the saturating count
 
   // Word addresses, byte address bits 11:2
   localparam int CONTROL              = 0;
@@ -326,11 +326,17 @@
   end
 
   // A discarded frame and a failed word can come in the same cycle.
+  // The count stops at 255, since a count that wrapped would let firmware
+  // that polls slowly read 256 errors as none.
+  logic [8:0] error_sum;
+
+  assign error_sum = {1'b0, error_count} + {7'd0, frame_discarded && word_failed, frame_discarded != word_failed};
+
   always_ff @(posedge error_count_clock or posedge reset) begin
     if (reset) begin
       error_count <= '0;
     end else begin
-      error_count <= error_count + {6'd0, frame_discarded && word_failed, frame_discarded != word_failed};
+      error_count <= error_sum[8] ? 8'hFF : error_sum[7:0];
     end
   end
 
