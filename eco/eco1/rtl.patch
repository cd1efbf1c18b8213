--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -20,6 +20,7 @@
 
     output logic                      enable,
     output logic [3:0]                score_shift,
+    output logic                      tie_hold,
     output logic [10:0]               corner_threshold,
     output logic [7:0]                pixel_threshold,
     output logic [15:0]               pitch,
@@ -44,7 +45,7 @@
 );
 
   localparam int K = ORIENTATIONS;
-  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [7:0] REVISION = 8'h03;  // bit 1 marks the tie hold
 
   // Word addresses, byte address bits 11:2
   localparam int CONTROL              = 0;
@@ -118,12 +119,14 @@
   // WRITE STROBES
   logic       register_write;
   logic       control_write;
+  logic       tie_hold_write;
   logic [2:0] threshold_write;
   logic [1:0] pitch_write;
   logic       hold_load;
 
   assign register_write     = perform && request_write;
   assign control_write      = register_write && select[CONTROL] && request_write_strobe[0];
+  assign tie_hold_write     = register_write && select[CONTROL] && request_write_strobe[1];
   assign threshold_write[0] = register_write && select[THRESHOLD] && request_write_strobe[0];
   assign threshold_write[1] = register_write && select[THRESHOLD] && request_write_strobe[1];
   assign threshold_write[2] = register_write && select[THRESHOLD] && request_write_strobe[2];
@@ -212,6 +215,17 @@
     end
   end
 
+  // TIE HOLD
+  // This flop stands on the ungated clock with its own enable, because the
+  // revision adds no clock gate to the frozen netlist.
+  always_ff @(posedge clk or posedge reset) begin
+    if (reset) begin
+      tie_hold <= 1'b0;
+    end else if (tie_hold_write) begin
+      tie_hold <= request_write_data[8];
+    end
+  end
+
   // THRESHOLD
   logic [7:0] corner_threshold_low;
   logic [2:0] corner_threshold_high;
@@ -337,7 +351,7 @@
   always_comb begin
     read_value = '0;
     if (select[CONTROL]) begin
-      read_value = read_value | {24'd0, score_shift, 3'd0, enable};
+      read_value = read_value | {23'd0, tie_hold, score_shift, 3'd0, enable};
     end
     if (select[STATUS]) begin
       read_value = read_value | {8'd0, error_count, frame_count, frame_orientation, 2'd0, busy, table_ready};
@@ -393,4 +407,8 @@
       @(posedge clk) disable iff (reset) (request_ack && !request) |=> !request_ack
   );
 
+  tie_hold_only_by_write : assert property (
+      @(posedge clk) disable iff (reset) !$stable(tie_hold) |-> $past(tie_hold_write)
+  );
+
 endmodule
--- a/rtl/correlator.sv
+++ b/rtl/correlator.sv
@@ -11,6 +11,8 @@
     input  logic                        sweep_start,
     input  logic                        sweep_buffer,
     input  logic [3:0]                  score_shift,
+    input  logic                        tie_hold,
+    input  logic [2:0]                  history,
     input  logic [ORIENTATIONS-1:0]     template_write,
     input  logic [1:0]                  template_word,
     input  logic [31:0]                 template_write_data,
@@ -169,8 +171,9 @@
   // Each orientation has one key, compared once with every other key. An
   // orientation wins when its key is greater than those of all lower
   // orientations and no higher orientation has a greater key, so exactly one
-  // wins and a tie goes to the lower index. All comparisons run side by side,
-  // which keeps the cycle shallow.
+  // wins and a tie goes to the lower index. The tie hold below may then give
+  // the tie to the history orientation instead. All comparisons run side by
+  // side, which keeps the cycle shallow.
   logic [ORIENTATIONS-1:0][KEY_WIDTH-1:0]    key;
   logic [ORIENTATIONS-1:0][ORIENTATIONS-1:0] upper_greater;  // [upper][lower]
   logic [ORIENTATIONS-1:0]                   wins;
@@ -213,6 +216,38 @@
     end
   end
 
+  // TIE HOLD
+  // The history orientation's score is checked for equality with the winning
+  // score behind the compare, so the compare itself stays as it is. On a tie
+  // the entry takes the history orientation and its polarity.
+  logic [10:0] held_score;
+  logic        held_polarity;
+  logic        held_valid;
+  logic        held_tie;
+
+  if (ORIENTATIONS == 8) begin : held_index
+    assign held_score    = compare_score[history];
+    assign held_polarity = compare_polarity[history];
+    assign held_valid    = 1'b1;
+  end else begin : held_select
+    // With another orientation count, a history that names no orientation
+    // never ties.
+    always_comb begin
+      held_score    = '0;
+      held_polarity = 1'b0;
+      held_valid    = 1'b0;
+      for (int k = 0; k < ORIENTATIONS; k++) begin
+        if ({1'b0, history} == 4'(k)) begin
+          held_score    = compare_score[k];
+          held_polarity = compare_polarity[k];
+          held_valid    = 1'b1;
+        end
+      end
+    end
+  end
+
+  assign held_tie = tie_hold && held_valid && (held_score == best_entry[15:5]);
+
   // MAP WRITER
   // Row py goes to bank py mod 4 at word 29 (py div 4) + px div 2.
   logic [5:0]  write_column;
@@ -264,7 +299,7 @@
   always_ff @(posedge clk) begin
     map_write_address <= row_base + 9'(write_column[5:1]);
     upper_half        <= write_column[0];
-    entry             <= best_entry;
+    entry             <= held_tie ? {held_score, held_polarity, 1'b0, history} : best_entry;
   end
 
   assign entry_valid    = |map_write;
@@ -285,18 +320,27 @@
   );
 
   // FRAME ORIENTATION
-  // Starting from score 0 at orientation 0 with a strict compare keeps the
-  // first position that holds the greatest score.
+  // The sweep's first entry sets the orientation whatever its score, and a
+  // later one only with a strictly greater score. A frame whose scores are all
+  // 0 therefore keeps the orientation of position (0, 0), which is the history
+  // under the tie hold. The score needs no such rule, because it starts at 0.
   logic [10:0] best_score;
   logic [3:0]  best_orientation;
+  logic        best_empty;
 
   always_ff @(posedge clk) begin
     if (sweep_start) begin
       best_score       <= '0;
       best_orientation <= '0;
-    end else if (entry_valid && entry[15:5] > best_score) begin
-      best_score       <= entry[15:5];
-      best_orientation <= entry[3:0];
+      best_empty       <= 1'b1;
+    end else if (entry_valid) begin
+      best_empty <= 1'b0;
+      if (entry[15:5] > best_score) begin
+        best_score <= entry[15:5];
+      end
+      if (best_empty || entry[15:5] > best_score) begin
+        best_orientation <= entry[3:0];
+      end
     end
   end
 
@@ -339,6 +383,12 @@
   // Templates and the score shift hold still while positions are in flight.
   assert property (@(posedge clk) disable iff (reset) !idle |-> template_write == '0);
   assert property (@(posedge clk) disable iff (reset) !idle && $past(!idle) |-> $stable(score_shift));
+  assert property (@(posedge clk) disable iff (reset) !idle && $past(!idle) |-> $stable(tie_hold) && $stable(history));
+  assert property (@(posedge clk) disable iff (reset) !idle && best_empty |-> best_score == '0);
+
+  // The tie hold changes an entry only on a tie, and then keeps its score.
+  assert property (@(posedge clk) disable iff (reset) entry != $past(best_entry) |-> $past(held_tie));
+  assert property (@(posedge clk) disable iff (reset) $past(held_tie) |-> entry[15:5] == $past(best_entry[15:5]));
 
   // Every position is written exactly nine cycles after the cycle of its last
   // column, at the bank, word and half of its map entry. A reset leaves idle
--- a/rtl/frame_control.sv
+++ b/rtl/frame_control.sv
@@ -11,6 +11,8 @@
     input  logic [10:0] corner_threshold,
     input  logic [15:0] pitch,
     input  logic [7:0]  pixel_threshold,
+    input  logic        tie_hold,
+    input  logic [2:0]  frame_orientation,
 
     output logic        fill_available,
     output logic        fill_buffer,
@@ -31,6 +33,8 @@
     output logic [10:0] frame_corner_threshold,
     output logic [15:0] frame_pitch,
     output logic [7:0]  frame_pixel_threshold,
+    output logic        frame_tie_hold,
+    output logic [2:0]  frame_history,
     output logic        busy
 );
 
@@ -136,6 +140,8 @@
   end
 
   // PER-FRAME SETTINGS
+  // The history is the previous sweep's frame orientation, taken with the
+  // settings so that the enable and the history of a sweep come from one edge.
   logic copy_clock;
 
   clock_gate u_copy_gate (
@@ -150,6 +156,8 @@
     frame_corner_threshold <= corner_threshold;
     frame_pitch            <= pitch;
     frame_pixel_threshold  <= pixel_threshold;
+    frame_tie_hold         <= tie_hold;
+    frame_history          <= frame_orientation;
   end
 
   // CHECKS
--- a/rtl/position_decoder.sv
+++ b/rtl/position_decoder.sv
@@ -103,6 +103,7 @@
 
   logic            enable;
   logic [3:0]      score_shift;
+  logic            tie_hold;
   logic [10:0]     corner_threshold;
   logic [7:0]      pixel_threshold;
   logic [15:0]     pitch;
@@ -140,6 +141,7 @@
       .request_error        (request_error),
       .enable               (enable),
       .score_shift          (score_shift),
+      .tie_hold             (tie_hold),
       .corner_threshold     (corner_threshold),
       .pixel_threshold      (pixel_threshold),
       .pitch                (pitch),
@@ -232,6 +234,8 @@
   logic [10:0] frame_corner_threshold;
   logic [15:0] frame_pitch;
   logic [7:0]  frame_pixel_threshold;
+  logic        frame_tie_hold;
+  logic [2:0]  frame_history;
   logic        correlator_idle;
   logic        peak_idle;
   logic        fitter_bank_free;
@@ -250,6 +254,8 @@
       .corner_threshold      (corner_threshold),
       .pitch                 (pitch),
       .pixel_threshold       (pixel_threshold),
+      .tie_hold              (tie_hold),
+      .frame_orientation     (frame_orientation[2:0]),
       .fill_available        (fill_available),
       .fill_buffer           (fill_buffer),
       .fill_start            (fill_start),
@@ -267,6 +273,8 @@
       .frame_corner_threshold(frame_corner_threshold),
       .frame_pitch           (frame_pitch),
       .frame_pixel_threshold (frame_pixel_threshold),
+      .frame_tie_hold        (frame_tie_hold),
+      .frame_history         (frame_history),
       .busy                  (busy)
   );
 
@@ -305,6 +313,8 @@
       .sweep_start          (sweep_start),
       .sweep_buffer         (sweep_buffer),
       .score_shift          (frame_score_shift),
+      .tie_hold             (frame_tie_hold),
+      .history              (frame_history),
       .template_write       (template_write),
       .template_word        (template_word),
       .template_write_data  (template_write_data),
