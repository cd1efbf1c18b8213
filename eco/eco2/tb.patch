--- a/tb/position_decoder_tb.sv
+++ b/tb/position_decoder_tb.sv
@@ -21,9 +21,10 @@
   localparam logic [31:0] CONTROL_RESET   = 32'h0000_0030;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0080_0050;
   localparam logic [31:0] PITCH_RESET     = 32'h0000_0500;
-  localparam logic [7:0]  REVISION        = 8'h03;   // tie hold
+  localparam logic [7:0]  REVISION        = 8'h07;   // tie hold and vote-margin flag
   localparam logic [31:0] INFO_VALUE      = {16'h0, REVISION, 4'h0, 4'(CASE_ORIENTATIONS)};
   localparam logic [31:0] TIE_HOLD        = 32'h0000_0100;
+  localparam logic [31:0] MARGIN_FLAG     = 32'h0100_0000;
 
   localparam logic [31:0] CONTROL_MASK   = 32'h0000_01F1;
   localparam logic [31:0] THRESHOLD_MASK = 32'h00FF_07FF;
@@ -307,7 +308,7 @@
     if (templates_hold[TEMPLATE_WORDS - 1] === 32'hDEAD_BEEF) fail("templates_hold.hex is missing or short");
     for (int f = 0; f < CASE_COUNT; f++) begin
       for (int i = 12; i < 16; i++) begin
-        if (expected[16 * f + i] !== 32'h0) begin
+        if (i == 12 ? expected[16 * f + i] > 32'h1 : expected[16 * f + i] !== 32'h0) begin
           fail($sformatf("expected.hex is missing, short or malformed at case %0d", f));
           return;
         end
@@ -315,7 +316,7 @@
     end
     for (int r = 0; r < HOLD_CASE_COUNT * HISTORY_VALUES; r++) begin
       for (int i = 12; i < 16; i++) begin
-        if (expected_hold[16 * r + i] !== 32'h0) begin
+        if (i == 12 ? expected_hold[16 * r + i] > 32'h1 : expected_hold[16 * r + i] !== 32'h0) begin
           fail($sformatf("expected_hold.hex is missing, short or malformed at record %0d", r));
           return;
         end
@@ -333,6 +334,7 @@
     logic [31:0] corner_count;
     logic [3:0]  orientation;
     logic        fit_ok;
+    logic        sets_flag;
   } expectation_t;
 
   bit injected = 1'b0;
@@ -350,6 +352,7 @@
     e.corner_count     = expected[base + 5];
     e.orientation      = expected[base + 6][3:0];
     e.fit_ok           = expected[base + 7][0];
+    e.sets_flag        = expected[base + 12][0];
     if (variant == VARIANT_HOLD && CASE_HOLD_SLOT[index] >= 0) begin
       base = 16 * (HISTORY_VALUES * CASE_HOLD_SLOT[index] + history);
       e.word             = {expected_hold[base], expected_hold[base + 1], expected_hold[base + 2]};
@@ -358,6 +361,7 @@
       e.corner_count     = expected_hold[base + 5];
       e.orientation      = expected_hold[base + 6][3:0];
       e.fit_ok           = expected_hold[base + 7][0];
+      e.sets_flag        = expected_hold[base + 12][0];
     end
     case (variant)
       VARIANT_NO_CORNERS: begin
@@ -365,11 +369,13 @@
         e.corner_signature = 32'hFFFF_FFFF;
         e.corner_count     = '0;
         e.fit_ok           = 1'b0;
+        e.sets_flag        = 1'b0;
       end
       VARIANT_NO_PITCH: begin
         e.word         = '0;
         e.corner_count = {8'h0, 8'd1, expected[base + 5][15:0]};
         e.fit_ok       = 1'b0;
+        e.sets_flag    = 1'b0;
       end
       VARIANT_ZERO_SCORES: begin
         e.word             = '0;
@@ -378,6 +384,7 @@
         e.corner_count     = '0;
         e.orientation      = '0;
         e.fit_ok           = 1'b0;
+        e.sets_flag        = 1'b0;
       end
       default: ;
     endcase
@@ -428,6 +435,11 @@
   int whole_end[$];
   int ready_low_between_frames = 0;
 
+  // STATUS.margin_flag as the words and clears so far leave it
+  bit margin_flag_model = 1'b0;
+  bit margin_flag_known = 1'b1;   // 0 after a clear that met a set, until the flag is read
+  int margin_flag_set_cycle = -1;
+
   function automatic int expected_error_count();
     return model_discards + failed_since_reset;
   endfunction
@@ -454,6 +466,10 @@
           word_count++;
           words_since_reset++;
           if (!e.fit_ok) failed_since_reset++;
+          if (e.sets_flag) begin
+            margin_flag_model = 1'b1;
+            margin_flag_set_cycle = cycle;
+          end
         end
         held_word = pos_data;
       end else if (core_reset_expected) begin
@@ -657,6 +673,12 @@
           result.done = 1'b1;
         end
       end
+      // A set between the acceptance of a clear and its response may come before or after it.
+      if (result.done && result.response === OKAY && request.address[11:2] == STATUS[11:2] && request.strobe[3]
+          && request.data[24]) begin
+        if (margin_flag_set_cycle >= result.accept_cycle) margin_flag_known = 1'b0;
+        else margin_flag_model = 1'b0;
+      end
       if (request.check) begin
         if (!result.done) fail($sformatf("write of %h to %h got no response", request.data, request.address));
         else if (result.response !== request.wanted_response)
@@ -1017,7 +1039,8 @@
     read_status(status);
     check_value("STATUS.frame_count", {24'h0, status[15:8]}, 32'(words_since_reset % 256));
     check_value("STATUS.error_count", {24'h0, status[23:16]}, 32'(expected_error_count() % 256));
-    check_value("STATUS reserved bits", status & 32'hFF00_000C, 32'h0);
+    check_value("STATUS reserved bits", status & 32'hFE00_000C, 32'h0);
+    if (margin_flag_known) check_value("STATUS.margin_flag", {31'h0, status[24]}, {31'h0, margin_flag_model});
     if (expectations.size() != 0) fail($sformatf("%0d position words missing", expectations.size()));
   endtask
 
@@ -1157,6 +1180,8 @@
     control_value = CONTROL_RESET;
     tie_hold_value = 1'b0;
     history = 0;
+    margin_flag_model = 1'b0;
+    margin_flag_known = 1'b1;
   endtask
 
   // Drives rst_n low for low_cycles clk cycles from the next edge and follows the core reset
@@ -1848,6 +1873,7 @@
     repeat (low_cycles) @(posedge clk);
     if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
       fail("AXI port open during an AXI reset");
+    reset_release = cycle;
     input_slot();
     axi_rst_n = 1'b1;
     start = cycle;
@@ -2139,6 +2165,222 @@
     check_counts();
   endtask
 
+  // MARGIN FLAG
+  task automatic expect_margin_flag(input bit value, input string when);
+    logic [31:0] status;
+    read_status(status);
+    check_value($sformatf("STATUS.margin_flag %s", when), {31'h0, status[24]}, {31'h0, value});
+    margin_flag_model = value;
+    margin_flag_known = 1'b1;
+  endtask
+
+  task automatic clear_margin_flag();
+    write_register(STATUS, MARGIN_FLAG, 4'b1000, OKAY);
+  endtask
+
+  // The interface gives no write latency, so it is measured here. With both buffers taken and a
+  // frame waiting, pix_ready is 0 until CONTROL.enable falls, and as a register it rises two clk
+  // edges after the edge at which enable takes the write. A STATUS write is taken to reach its
+  // register at the same edge as a CONTROL write accepted in the same cycle.
+  task automatic measure_write_latency(input int index, output int latency);
+    int          whole;
+    int          base;
+    int          start;
+    int          rise;
+    logic [1:0]  response;
+    int          accept;
+    bit          done;
+    logic [31:0] control;
+    base = word_count;
+    whole = frames_whole;
+    control = settings_control(index, 1'b0);
+    for (int i = 0; i < 3; i++) queue_frame(index);
+    start = cycle;
+    while (!(frames_whole == whole + 2 && pix_valid && pix_ready === 1'b0) && cycle - start < WORD_LATENCY)
+      @(posedge clk);
+    repeat (20) @(posedge clk);
+    if (pix_ready !== 1'b0) fail("bench: pix_ready did not hold the third frame");
+
+    // No beat is taken before the write acts, so the stream model may drop enable at once.
+    model_enable = 1'b0;
+    rise = -1;
+    start = cycle;
+    fork
+      axi_write_timed(CONTROL, control, 4'hF, 0, 0, response, accept, done);
+      while (rise < 0 && cycle - start < 100) begin
+        @(posedge clk);
+        if (pix_ready === 1'b1) rise = cycle;
+      end
+    join
+    if (!done || response !== OKAY) fail("the CONTROL write that clears enable failed");
+    if (rise < 0) fail("pix_ready did not rise after enable fell");
+    enable_surely_zero = 1'b1;
+    control_value = control;
+    latency = rise - 2 - accept;
+    $display("CONTROL write accepted at cycle %0d, pix_ready rose at %0d, write latency %0d cycles", accept, rise,
+             latency);
+    if (latency < 0 || latency > 12) fail($sformatf("a CONTROL write took %0d cycles to act", latency));
+    check_words_until(base + 2, WORD_LATENCY);
+    wait_idle(WORD_LATENCY);
+    set_control(settings_control(index, 1'b1));
+  endtask
+
+  // Each frame runs alone, so that its word follows the end of the frame by a fixed lead, and a
+  // clear is aimed at a clk edge near the word. The clear acts at its acceptance plus the write
+  // latency, and where that is the word's own edge the set must win.
+  task automatic meet_set_and_clear(input int latency);
+    int          lead;
+    int          base;
+    int          whole;
+    int          target;
+    int          offset;
+    logic [1:0]  response;
+    int          accept;
+    bit          done;
+    bit          met [int];
+    lead = 0;
+    for (int t = 0; t < 7; t++) begin
+      wait_idle(WORD_LATENCY);
+      base = word_count;
+      whole = frames_whole + 1;
+      queue_job(JOB_IDLE, 0, 1 + t % 2, 100, VARIANT_NONE);
+      queue_frame(CASE_MARGIN_X1);
+      while (frames_whole < whole) @(posedge clk);
+      if (t == 0) begin
+        wait_words(base + 1, WORD_LATENCY);
+        lead = seen_cycle[base] - whole_end[whole - 1];
+        expect_margin_flag(1'b1, "after a frame with an x margin of 1");
+        clear_margin_flag();
+        continue;
+      end
+      // A write is accepted about three cycles after it is queued.
+      target = whole_end[whole - 1] + lead - latency + (t - 1) / 2 - 1;
+      while (cycle < target - 3) @(posedge clk);
+      axi_write_timed(STATUS, MARGIN_FLAG, 4'b1000, 0, 0, response, accept, done);
+      if (!done || response !== OKAY) fail("a clear of margin_flag failed");
+      wait_words(base + 1, WORD_LATENCY);
+      offset = accept + latency - seen_cycle[base];
+      met[offset] = 1'b1;
+      expect_margin_flag(offset <= 0, $sformatf("after a clear acting %0d cycles from the set", offset));
+      if (offset <= 0) clear_margin_flag();
+    end
+    foreach (met[offset]) $display("a clear acted %0d cycles from the set", offset);
+    if (!met.exists(-1) || !met.exists(0) || !met.exists(1))
+      fail("bench: the clears did not act one cycle before, at and after the set");
+  endtask
+
+  // This run starts with the vote test, which it replaces in the run list.
+  task automatic test_margin_flag();
+    int          good;
+    int          base;
+    int          order [6];
+    int          latency;
+    logic [1:0]  write_response;
+    logic [1:0]  read_response;
+    logic [31:0] status;
+    int          write_cycle;
+    int          read_cycle;
+    bit          write_done;
+    bit          read_done;
+    good = WORKLOAD[0];
+    test_vote();
+    expect_margin_flag(1'b1, "after the scrambled-dot frame");
+
+    // writes that leave the flag, a clear, and a clear of a clear flag
+    write_register(STATUS, MARGIN_FLAG, 4'b0111, OKAY);
+    expect_margin_flag(1'b1, "after a write without wstrb[3]");
+    write_register(STATUS, ~MARGIN_FLAG, 4'b1111, OKAY);
+    expect_margin_flag(1'b1, "after a write with wdata[24] 0");
+    clear_margin_flag();
+    expect_margin_flag(1'b0, "after a clear");
+    write_register(STATUS, 32'hFFFF_FFFF, 4'b1000, OKAY);
+    expect_margin_flag(1'b0, "after a clear of a clear flag");
+    check_counts();
+
+    // each margin and a failed fit, cleared after every word
+    order = '{CASE_MARGIN_X1, CASE_MARGIN_Y1, CASE_MARGIN_X2, CASE_MARGIN_Y2, CASE_BLANK, CASE_MARGIN_Y0};
+    foreach (order[i]) begin
+      if (settings_threshold(order[i]) != settings_threshold(good) || CASE_TEMPLATE_SET[order[i]] != 0)
+        fail($sformatf("bench: case %0d needs settings of its own", order[i]));
+    end
+    if (expected[16 * CASE_MARGIN_X2 + 10] != 2 || expected[16 * CASE_MARGIN_Y2 + 11] != 2)
+      fail("bench: the margin-2 cases do not have a margin of 2");
+    base = word_count;
+    foreach (order[i]) queue_frame(order[i]);
+    foreach (order[i]) begin
+      check_words_until(base + i + 1, WORD_LATENCY);
+      expect_margin_flag(expected[16 * order[i] + 12][0], $sformatf("after the word of case %0d", order[i]));
+      if (expected[16 * order[i] + 12][0]) begin
+        clear_margin_flag();
+        expect_margin_flag(1'b0, "after a clear");
+      end
+    end
+    wait_idle(WORD_LATENCY);
+    check_counts();
+
+    // a set and a clear in one clk cycle
+    measure_write_latency(good, latency);
+    meet_set_and_clear(latency);
+
+    // two AXI resets alone in one frame: the flag stays, and a read and then a clear in the first
+    // cycle after each reset are served
+    base = word_count;
+    queue_frame(CASE_MARGIN_X1);
+    check_words_until(base + 1, WORD_LATENCY);
+    queue_frame(good);
+    for (int k = 0; k < 2; k++) begin
+      wait_model_beat(300 + 400 * k, WORD_LATENCY);
+      fork
+        axi_reset_alone(12);
+        begin
+          repeat (4) @(posedge clk);
+          if (k == 0) axi_read_timed(STATUS, status, read_response, read_cycle, read_done);
+          else axi_write_timed(STATUS, MARGIN_FLAG, 4'b1000, 0, 0, write_response, write_cycle, write_done);
+        end
+      join
+      if (k == 0) begin
+        if (!read_done || read_response !== OKAY) fail("the first read after an AXI reset failed");
+        if (read_cycle - reset_release > 10) fail("the first read after an AXI reset waited");
+        check_value("STATUS.margin_flag in the first read after an AXI reset", {31'h0, status[24]}, 32'h1);
+      end else begin
+        if (!write_done || write_response !== OKAY) fail("the first write after an AXI reset failed");
+        if (write_cycle - reset_release > 10) fail("the first write after an AXI reset waited");
+      end
+      expect_margin_flag(k == 0, "after an AXI reset");
+    end
+    check_words_until(base + 2, WORD_LATENCY);
+
+    // a core reset in mid-frame clears the flag, and a clear in its first cycle changes nothing
+    base = word_count;
+    queue_frame(CASE_MARGIN_X1);
+    check_words_until(base + 1, WORD_LATENCY);
+    expect_margin_flag(1'b1, "before a core reset");
+    queue_frame(good);
+    wait_model_beat(400, WORD_LATENCY);
+    fork
+      core_reset_pulse(10);
+      begin
+        repeat (6) @(posedge clk);
+        axi_write_timed(STATUS, MARGIN_FLAG, 4'b1000, 0, 0, write_response, write_cycle, write_done);
+      end
+    join
+    if (!write_done || write_response !== OKAY) fail("the first write after a core reset failed");
+    if (write_cycle < reset_exit - 1 || write_cycle > reset_exit + 4)
+      fail($sformatf("the first write after a core reset was accepted at %0d, the core left reset at %0d",
+                     write_cycle, reset_exit));
+    expect_margin_flag(1'b0, "after a core reset");
+
+    // and a word sets it again
+    configure(good);
+    wait_table_ready();
+    base = word_count;
+    queue_frame(CASE_MARGIN_Y1);
+    check_words_until(base + 1, WORD_LATENCY);
+    expect_margin_flag(1'b1, "after the first word after a core reset");
+    wait_idle(WORD_LATENCY);
+    check_counts();
+  endtask
+
   // Every good case that no other run decodes, and then the saturated case with its own settings.
   // The first frame runs alone and gives the latency from the end of a frame to its word. From the
   // third frame on, each frame starts so that its ingest meets the sampling of the frame before it
@@ -2209,6 +2451,7 @@
       "settings":     watchdog_cycles = 60000;
       "disable":      watchdog_cycles = 50000;
       "vote":         watchdog_cycles = 40000;
+      "margin_flag":  watchdog_cycles = 300000;
       "cases":        watchdog_cycles = 80000;
       default: begin
         fail($sformatf("unknown test '%s'", test_name));
@@ -2232,6 +2475,7 @@
       "settings":     test_settings();
       "disable":      test_disable();
       "vote":         test_vote();
+      "margin_flag":  test_margin_flag();
       "cases":        test_cases();
       default: ;
     endcase
