--- a/tb/position_decoder_tb.sv
+++ b/tb/position_decoder_tb.sv
@@ -21,9 +21,11 @@
   localparam logic [31:0] CONTROL_RESET   = 32'h0000_0030;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0080_0050;
   localparam logic [31:0] PITCH_RESET     = 32'h0000_0500;
-  localparam logic [31:0] INFO_VALUE      = {16'h0, 8'd1, 4'h0, 4'(CASE_ORIENTATIONS)};
+  localparam logic [7:0]  REVISION        = 8'h03;   // tie hold
+  localparam logic [31:0] INFO_VALUE      = {16'h0, REVISION, 4'h0, 4'(CASE_ORIENTATIONS)};
+  localparam logic [31:0] TIE_HOLD        = 32'h0000_0100;
 
-  localparam logic [31:0] CONTROL_MASK   = 32'h0000_00F1;
+  localparam logic [31:0] CONTROL_MASK   = 32'h0000_01F1;
   localparam logic [31:0] THRESHOLD_MASK = 32'h00FF_07FF;
   localparam logic [31:0] PITCH_MASK     = 32'h0000_FFFF;
 
@@ -50,12 +52,15 @@
   localparam int VARIANT_NO_CORNERS  = 1;  // corner threshold above every score
   localparam int VARIANT_NO_PITCH    = 2;  // PITCH 0, nothing but the anchor is indexed
   localparam int VARIANT_ZERO_SCORES = 3;  // score shift 15, every score is 0
+  localparam int VARIANT_HOLD        = 4;  // tie hold on, with the history of the previous swept frame
 
   // TEST CASES
   logic [31:0] frames            [CASE_COUNT * BEATS];
   logic [31:0] expected          [CASE_COUNT * 16];
   logic [31:0] templates_default [TEMPLATE_WORDS];
   logic [31:0] templates_tie     [TEMPLATE_WORDS];
+  logic [31:0] templates_hold    [TEMPLATE_WORDS];
+  logic [31:0] expected_hold     [HOLD_CASE_COUNT * HISTORY_VALUES * 16];
 
   // CLOCKS
   real period_ns = 9.615;
@@ -222,7 +227,7 @@
   endfunction
 
   function automatic logic [31:0] template_word(input int set, input int word);
-    return set == 1 ? templates_tie[word] : templates_default[word];
+    return set == 2 ? templates_hold[word] : set == 1 ? templates_tie[word] : templates_default[word];
   endfunction
 
   function automatic int template_term(input int set, input int orientation, input int u, input int v);
@@ -273,20 +278,33 @@
     return crc;
   endfunction
 
+  // The case files lie beside cases.svh, wherever the sources were copied to.
+  function automatic string case_folder();
+    for (int i = CASE_FILE.len() - 1; i >= 0; i--) if (CASE_FILE[i] == "/") return CASE_FILE.substr(0, i);
+    return "./";
+  endfunction
+
   task automatic load_cases();
+    string folder;
+    folder = case_folder();
     frames[CASE_COUNT * BEATS - 1] = 32'h5A5A_A5A5;
     for (int i = 0; i < CASE_COUNT * 16; i++) expected[i] = 32'hDEAD_BEEF;
+    for (int i = 0; i < HOLD_CASE_COUNT * HISTORY_VALUES * 16; i++) expected_hold[i] = 32'hDEAD_BEEF;
     templates_default[TEMPLATE_WORDS - 1] = 32'hDEAD_BEEF;
     templates_tie[TEMPLATE_WORDS - 1] = 32'hDEAD_BEEF;
+    templates_hold[TEMPLATE_WORDS - 1] = 32'hDEAD_BEEF;
 
-    $readmemh("tests/cases/frames.hex", frames);
-    $readmemh("tests/cases/expected.hex", expected);
-    $readmemh("tests/cases/templates.hex", templates_default);
-    $readmemh("tests/cases/templates_tie.hex", templates_tie);
+    $readmemh({folder, "frames.hex"}, frames);
+    $readmemh({folder, "expected.hex"}, expected);
+    $readmemh({folder, "expected_hold.hex"}, expected_hold);
+    $readmemh({folder, "templates.hex"}, templates_default);
+    $readmemh({folder, "templates_tie.hex"}, templates_tie);
+    $readmemh({folder, "templates_hold.hex"}, templates_hold);
 
     if (frames[CASE_COUNT * BEATS - 1] === 32'h5A5A_A5A5) fail("frames.hex is missing or short");
     if (templates_default[TEMPLATE_WORDS - 1] === 32'hDEAD_BEEF) fail("templates.hex is missing or short");
     if (templates_tie[TEMPLATE_WORDS - 1] === 32'hDEAD_BEEF) fail("templates_tie.hex is missing or short");
+    if (templates_hold[TEMPLATE_WORDS - 1] === 32'hDEAD_BEEF) fail("templates_hold.hex is missing or short");
     for (int f = 0; f < CASE_COUNT; f++) begin
       for (int i = 12; i < 16; i++) begin
         if (expected[16 * f + i] !== 32'h0) begin
@@ -295,6 +313,14 @@
         end
       end
     end
+    for (int r = 0; r < HOLD_CASE_COUNT * HISTORY_VALUES; r++) begin
+      for (int i = 12; i < 16; i++) begin
+        if (expected_hold[16 * r + i] !== 32'h0) begin
+          fail($sformatf("expected_hold.hex is missing, short or malformed at record %0d", r));
+          return;
+        end
+      end
+    end
   endtask
 
   // EXPECTATIONS
@@ -310,6 +336,7 @@
   } expectation_t;
 
   bit injected = 1'b0;
+  int history = 0;   // frame orientation of the last swept frame, as the tie hold copies it
 
   function automatic expectation_t expectation_of(input int index, input int variant);
     expectation_t e;
@@ -323,6 +350,15 @@
     e.corner_count     = expected[base + 5];
     e.orientation      = expected[base + 6][3:0];
     e.fit_ok           = expected[base + 7][0];
+    if (variant == VARIANT_HOLD && CASE_HOLD_SLOT[index] >= 0) begin
+      base = 16 * (HISTORY_VALUES * CASE_HOLD_SLOT[index] + history);
+      e.word             = {expected_hold[base], expected_hold[base + 1], expected_hold[base + 2]};
+      e.map_signature    = expected_hold[base + 3];
+      e.corner_signature = expected_hold[base + 4];
+      e.corner_count     = expected_hold[base + 5];
+      e.orientation      = expected_hold[base + 6][3:0];
+      e.fit_ok           = expected_hold[base + 7][0];
+    end
     case (variant)
       VARIANT_NO_CORNERS: begin
         e.word             = '0;
@@ -799,6 +835,8 @@
         whole_start.push_back(frame_start_cycle);
         whole_end.push_back(cycle);
         expectations.push_back(with_injection(expectation_of(model_case, model_variant)));
+        // Every whole frame is swept in order, a failed fit included.
+        history = int'(expectations[$].orientation[2:0]);
       end
     end
   endtask
@@ -908,8 +946,10 @@
     return {8'h0, 8'(CASE_PIXEL_THRESHOLD[index]), 5'h0, 11'(CASE_CORNER_THRESHOLD[index])};
   endfunction
 
+  bit tie_hold_value = 1'b0;
+
   function automatic logic [31:0] settings_control(input int index, input bit enable);
-    return {24'h0, 4'(CASE_SCORE_SHIFT[index]), 3'h0, enable};
+    return {23'h0, tie_hold_value, 4'(CASE_SCORE_SHIFT[index]), 3'h0, enable};
   endfunction
 
   task automatic load_templates(input int set);
@@ -1115,6 +1155,8 @@
     threshold_value = THRESHOLD_RESET;
     pitch_value = PITCH_RESET;
     control_value = CONTROL_RESET;
+    tie_hold_value = 1'b0;
+    history = 0;
   endtask
 
   // Drives rst_n low for low_cycles clk cycles from the next edge and follows the core reset
@@ -1825,6 +1867,153 @@
     check_counts();
   endtask
 
+  // TIE HOLD
+  task automatic queue_held(input int index);
+    if (CASE_HOLD_SLOT[index] < 0) fail($sformatf("bench: case %0d has no results with the tie hold on", index));
+    queue_job(JOB_WHOLE, index, 0, 100, VARIANT_HOLD);
+  endtask
+
+  task automatic switch_case(input int index);
+    set_control(settings_control(index, 1'b0));
+    wait_idle(WORD_LATENCY);
+    configure(index);
+  endtask
+
+  task automatic write_tie_hold(input bit value);
+    tie_hold_value = value;
+    control_value = {control_value[31:9], value, control_value[7:0]};
+    write_and_check(CONTROL, control_value, '1);
+  endtask
+
+  // Resets the AXI domain alone while no transfer is in flight, and waits for the port to open.
+  task automatic axi_reset_alone(input int low_cycles);
+    int start;
+    axi_reset_expected = 1'b1;
+    @(posedge clk);
+    input_slot();
+    axi_rst_n = 1'b0;
+    repeat (low_cycles) @(posedge clk);
+    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
+      fail("AXI port open during an AXI reset");
+    input_slot();
+    axi_rst_n = 1'b1;
+    start = cycle;
+    while (s_axi_arready !== 1'b1 && cycle - start < 20) @(posedge clk);
+    if (s_axi_arready !== 1'b1) fail("the AXI port did not open after an AXI reset");
+    axi_reset_expected = 1'b0;
+  endtask
+
+  // The bench may list twelve runs at most, so this run starts with the templates test in its
+  // place. Each later frame depends on the history that the frame swept before it leaves.
+  task automatic test_tie_hold();
+    int          base;
+    int          whole;
+    logic [31:0] control;
+    test_templates();
+
+    // both groups with the hold off take the lowest index
+    switch_case(CASE_HOLD_TRIPLE);
+    base = word_count;
+    queue_frame(CASE_HOLD_TRIPLE);
+    queue_frame(CASE_HOLD_PAIR);
+    check_words_until(base + 2, WORD_LATENCY);
+
+    // a default-set frame leaves the top orientation as history
+    switch_case(CASE_YAW44);
+    base = word_count;
+    queue_frame(CASE_YAW44);
+    check_words_until(base + 1, WORD_LATENCY);
+    if (history != CASE_ORIENTATIONS - 1) fail($sformatf("bench: the seed frame leaves history %0d", history));
+
+    // CONTROL.tie_hold is written by byte 1 alone
+    switch_case(CASE_HOLD_PAIR);
+    control = settings_control(CASE_HOLD_PAIR, 1'b1);
+    write_register(CONTROL, {24'hFF_FFFF, control[7:0]}, 4'b1101, OKAY);
+    expect_register(CONTROL, control, '1);
+    write_register(CONTROL, {16'h0, 8'hFF, ~control[7:0]}, 4'b0010, OKAY);
+    expect_register(CONTROL, control | TIE_HOLD, '1);
+    write_register(CONTROL, {16'h0, 8'hFE, ~control[7:0]}, 4'b0010, OKAY);
+    expect_register(CONTROL, control, '1);
+    write_register(CONTROL, {16'h0, 8'h01, control[7:0]}, 4'b0011, OKAY);
+    expect_register(CONTROL, control | TIE_HOLD, '1);
+    tie_hold_value = 1'b1;
+    control_value = control | TIE_HOLD;
+
+    // pair with the history on its negated member, a failed fit, the pair again, a discarded
+    // frame, the pair, and the triple with the history outside it
+    base = word_count;
+    queue_held(CASE_HOLD_PAIR);
+    queue_held(CASE_HOLD_FEW);
+    queue_held(CASE_HOLD_PAIR);
+    queue_job(JOB_TRUNCATED, CASE_HOLD_TRIPLE, 600, 100, VARIANT_NONE);
+    queue_held(CASE_HOLD_PAIR);
+    queue_held(CASE_HOLD_TRIPLE);
+    check_words_until(base + 5, WORD_LATENCY);
+    if (seen_word[base + 1] !== 96'h0) fail("the failed-fit frame gave a position");
+
+    // writes in the middle of a sweep, off and then on
+    wait_idle(WORD_LATENCY);
+    base = word_count;
+    whole = frames_whole + 1;
+    queue_held(CASE_HOLD_PAIR);
+    // On an idle block the sweep starts as the frame completes and lasts 3,648 cycles.
+    while (frames_whole < whole) @(posedge clk);
+    repeat (1800) @(posedge clk);
+    write_tie_hold(1'b0);
+    queue_frame(CASE_HOLD_TRIPLE);
+    // The next sweep starts as this one ends, and the word of this frame leaves at most about
+    // 1,600 cycles into it.
+    check_words_until(base + 1, WORD_LATENCY);
+    repeat (100) @(posedge clk);
+    write_tie_hold(1'b1);
+    expect_register(MAP_SIGNATURE, seen[base].map_signature, '1);
+    queue_held(CASE_HOLD_PAIR);
+    check_words_until(base + 3, WORD_LATENCY);
+
+    // a second seed, which puts the history on the triple's negated member
+    switch_case(CASE_YAW10);
+    base = word_count;
+    queue_held(CASE_YAW10);
+    check_words_until(base + 1, WORD_LATENCY);
+    switch_case(CASE_HOLD_TRIPLE);
+
+    // an AXI reset alone in mid-frame keeps the bit and the hold
+    base = word_count;
+    queue_held(CASE_HOLD_TRIPLE);
+    wait_model_beat(500, WORD_LATENCY);
+    axi_reset_alone(12);
+    expect_register(CONTROL, control_value, '1);
+    check_words_until(base + 1, WORD_LATENCY);
+
+    // a core reset in mid-frame clears the bit and the history
+    base = word_count;
+    queue_held(CASE_HOLD_PAIR);
+    wait_model_beat(400, WORD_LATENCY);
+    core_reset_pulse(8);
+    expect_reset_values(1'b0, THRESHOLD_RESET);
+    tie_hold_value = 1'b1;
+    configure(CASE_HOLD_TRIPLE);
+    expect_register(CONTROL, control_value, '1);
+    expect_register(INFO, INFO_VALUE, '1);
+    wait_table_ready();
+    base = word_count;
+    queue_held(CASE_HOLD_TRIPLE);
+    check_words_until(base + 1, WORD_LATENCY);
+
+    // two flat frames after a seed of orientation ORIENTATIONS - 2
+    // Every position of a flat frame ties at score 0, position (0, 0) among them, so its frame
+    // orientation is the history, and the second flat frame holds it again.
+    switch_case(CASE_HISTORY_SEED);
+    base = word_count;
+    queue_held(CASE_HISTORY_SEED);
+    queue_held(CASE_FLAT);
+    queue_held(CASE_FLAT);
+    check_words_until(base + 3, WORD_LATENCY);
+    if (history != CASE_ORIENTATIONS - 2) fail($sformatf("bench: the flat frames leave history %0d", history));
+    wait_idle(WORD_LATENCY);
+    check_counts();
+  endtask
+
   task automatic test_bad_frames();
     int good;
     int other;
@@ -2073,6 +2262,7 @@
       "reset_short":  watchdog_cycles = 60000;
       "registers":    watchdog_cycles = 60000;
       "templates":    watchdog_cycles = 60000;
+      "tie_hold":     watchdog_cycles = 250000;
       "bad_frames":   watchdog_cycles = 80000;
       "settings":     watchdog_cycles = 60000;
       "disable":      watchdog_cycles = 50000;
@@ -2095,6 +2285,7 @@
       "reset_short":  test_reset_short();
       "registers":    test_registers();
       "templates":    test_templates();
+      "tie_hold":     test_tie_hold();
       "bad_frames":   test_bad_frames();
       "settings":     test_settings();
       "disable":      test_disable();
