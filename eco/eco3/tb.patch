--- a/tb/position_decoder_tb.sv
+++ b/tb/position_decoder_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [31:0] CONTROL_RESET   = 32'h0000_0030;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0080_0050;
   localparam logic [31:0] PITCH_RESET     = 32'h0000_0500;
-  localparam logic [7:0]  REVISION        = 8'h07;   // tie hold and vote-margin flag
+  localparam logic [7:0]  REVISION        = 8'h0F;   // tie hold, vote-margin flag and saturating error count
   localparam logic [31:0] INFO_VALUE      = {16'h0, REVISION, 4'h0, 4'(CASE_ORIENTATIONS)};
   localparam logic [31:0] TIE_HOLD        = 32'h0000_0100;
   localparam logic [31:0] MARGIN_FLAG     = 32'h0100_0000;
@@ -38,6 +38,7 @@
   localparam int TABLE_CYCLES   = 1024;
   localparam int FRAME_LIMIT    = 5000;
   localparam int WORD_LATENCY   = 12000;   // frame end to its word, with one frame ahead of it
+  localparam int ERROR_LIMIT    = 255;
 
   // Stream jobs
   localparam int JOB_WHOLE           = 0;
@@ -47,6 +48,7 @@
   localparam int JOB_START_LINE_END  = 4;  // beat position carries both markers
   localparam int JOB_STRAY           = 5;  // position beats without pix_frame_start
   localparam int JOB_IDLE            = 6;  // position cycles with pix_valid 0
+  localparam int JOB_RESTARTS        = 7;  // position beats with pix_frame_start, then one with both markers
 
   // Expectation variants for the settings run
   localparam int VARIANT_NONE        = 0;
@@ -440,8 +442,25 @@
   bit margin_flag_known = 1'b1;   // 0 after a clear that met a set, until the flag is read
   int margin_flag_set_cycle = -1;
 
+  // error events since the core reset, at the cycle of the beat or of pos_valid
+  int discard_cycles[$];
+  int failed_cycles[$];
+
+  typedef struct packed {
+    int accept;
+    int count;
+  } error_read_t;
+
+  error_read_t error_reads[$];   // STATUS reads since the core reset
+  int          core_resets = 0;
+
+  // The count only rises, so capping the sum gives what capping at every step gives.
+  function automatic int saturated(input int sum);
+    return sum > ERROR_LIMIT ? ERROR_LIMIT : sum;
+  endfunction
+
   function automatic int expected_error_count();
-    return model_discards + failed_since_reset;
+    return saturated(model_discards + failed_since_reset);
   endfunction
 
   // POSITION WORD MONITOR
@@ -465,7 +484,10 @@
           seen_word.push_back(pos_data);
           word_count++;
           words_since_reset++;
-          if (!e.fit_ok) failed_since_reset++;
+          if (!e.fit_ok) begin
+            failed_since_reset++;
+            failed_cycles.push_back(cycle);
+          end
           if (e.sets_flag) begin
             margin_flag_model = 1'b1;
             margin_flag_set_cycle = cycle;
@@ -695,6 +717,7 @@
     axi_result_t  result;
     bit address_taken;
     int guard;
+    int resets_at_accept;
     forever begin
       @(posedge axi_clk);
       if (read_requests.size() == 0) continue;
@@ -712,6 +735,7 @@
         guard++;
       end while (s_axi_arready !== 1'b1 && guard < axi_timeout && !axi_abort);
       result.accept_cycle = cycle;
+      resets_at_accept = core_resets;
       address_taken = s_axi_arready === 1'b1 && !axi_abort;
       input_slot();
       s_axi_arvalid = 1'b0;
@@ -727,6 +751,11 @@
           result.done = 1'b1;
         end
       end
+      // Every STATUS read joins the record of the error count, unless a core reset came between
+      // its acceptance and its response.
+      if (result.done && result.response === OKAY && request.address[11:2] == STATUS[11:2]
+          && core_resets == resets_at_accept && !$isunknown(result.data[23:16]))
+        error_reads.push_back({result.accept_cycle, int'(result.data[23:16])});
       if (request.check) begin
         if (!result.done) fail($sformatf("read of %h got no response", request.address));
         else if (result.response !== request.wanted_response)
@@ -836,6 +865,7 @@
       end
     end else if (first) begin
       model_discards++;
+      discard_cycles.push_back(cycle);
       if (line_end) begin
         model_in_frame = 1'b0;
       end else begin
@@ -847,6 +877,7 @@
       end
     end else if (line_end != (model_beat % 16 == 15)) begin
       model_discards++;
+      discard_cycles.push_back(cycle);
       model_in_frame = 1'b0;
     end else begin
       if (model_serial != job_serial || index != model_beat) fail("bench: one frame mixes two jobs");
@@ -908,10 +939,15 @@
         repeat (job.position) @(posedge clk);
         continue;
       end
-      beats = job.kind == JOB_TRUNCATED || job.kind == JOB_STRAY ? job.position : BEATS;
+      beats = job.kind == JOB_TRUNCATED || job.kind == JOB_STRAY ? job.position
+              : job.kind == JOB_RESTARTS ? job.position + 1 : BEATS;
       for (int n = 0; n < beats && !stream_abort; n++) begin
         first = n == 0 && job.kind != JOB_STRAY;
         line_end = n % 16 == 15;
+        if (job.kind == JOB_RESTARTS) begin
+          first = 1'b1;
+          line_end = n == job.position;
+        end
         if (n == job.position) begin
           case (job.kind)
             JOB_EARLY_LINE_END: line_end = 1'b1;
@@ -1038,7 +1074,7 @@
     logic [31:0] status;
     read_status(status);
     check_value("STATUS.frame_count", {24'h0, status[15:8]}, 32'(words_since_reset % 256));
-    check_value("STATUS.error_count", {24'h0, status[23:16]}, 32'(expected_error_count() % 256));
+    check_value("STATUS.error_count", {24'h0, status[23:16]}, 32'(expected_error_count()));
     check_value("STATUS reserved bits", status & 32'hFE00_000C, 32'h0);
     if (margin_flag_known) check_value("STATUS.margin_flag", {31'h0, status[24]}, {31'h0, margin_flag_model});
     if (expectations.size() != 0) fail($sformatf("%0d position words missing", expectations.size()));
@@ -1182,6 +1218,10 @@
     history = 0;
     margin_flag_model = 1'b0;
     margin_flag_known = 1'b1;
+    discard_cycles.delete();
+    failed_cycles.delete();
+    error_reads.delete();
+    core_resets++;
   endtask
 
   // Drives rst_n low for low_cycles clk cycles from the next edge and follows the core reset
@@ -2428,6 +2468,317 @@
     check_counts();
   endtask
 
+  // ERROR COUNT
+  // The interface gives no latency from a discarding beat or a failed word to the count, so both
+  // are measured at the ports, against the cycle at which a STATUS read is accepted. A read
+  // accepted at cycle a counts the discards accepted up to a + discard_offset and the failed
+  // words whose pos_valid came up to a + failed_offset. A discard and a failed word therefore
+  // reach the count at one clk edge when their cycles differ by discard_offset - failed_offset.
+  localparam int OFFSET_RANGE = 64;
+
+  int discard_offset = 0;
+  int failed_offset = 0;
+  int word_lead = 0;      // last beat of a blank frame on an idle block to its pos_valid
+  int count_steps [int];  // clk edges at which the count rose, by 4 x count before + rise
+  int reads_checked = 0;
+
+  function automatic int error_count_read(input int accept, input int discards, input int failed);
+    int sum;
+    sum = 0;
+    foreach (discard_cycles[i]) if (discard_cycles[i] <= accept + discards) sum++;
+    foreach (failed_cycles[i]) if (failed_cycles[i] <= accept + failed) sum++;
+    return saturated(sum);
+  endfunction
+
+  // whether the offsets give the count of every read from index first on
+  function automatic bit offsets_fit(input int first, input int discards, input int failed);
+    for (int i = first; i < error_reads.size(); i++)
+      if (error_count_read(error_reads[i].accept, discards, failed) != error_reads[i].count) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  task automatic read_error_count(output int count, output int accept);
+    logic [31:0] status;
+    logic [1:0]  response;
+    bit          done;
+    axi_read_timed(STATUS, status, response, accept, done);
+    count = int'(status[23:16]);
+    if (!done || response !== OKAY || $isunknown(status[23:16])) fail("a STATUS read of the error count failed");
+  endtask
+
+  // A read queued in cycle target - 3 is presented at the axi_clk edge after it and accepted at the next.
+  task automatic read_error_count_at(input int target);
+    int count;
+    int accept;
+    if (target % 2 != 0 || cycle > target - 3) fail($sformatf("bench: no read can be accepted at cycle %0d", target));
+    while (cycle < target - 3) @(posedge clk);
+    read_error_count(count, accept);
+    if (accept != target) fail($sformatf("bench: a read aimed at cycle %0d was accepted at %0d", target, accept));
+  endtask
+
+  task automatic expect_error_count(input int value, input string when);
+    int count;
+    int accept;
+    read_error_count(count, accept);
+    check_value($sformatf("STATUS.error_count %s", when), 32'(count), 32'(value));
+  endtask
+
+  task automatic poll_until_settled(input int limit);
+    int count;
+    int accept;
+    int start;
+    start = cycle;
+    @(posedge clk);
+    while ((jobs.size() != 0 || stream_busy) && cycle - start < limit) read_error_count(count, accept);
+    if (jobs.size() != 0 || stream_busy) fail("the polled stream did not settle");
+  endtask
+
+  // A run of discards, one a cycle, polled throughout
+  task automatic discard_run(input int discards);
+    queue_job(JOB_RESTARTS, CASE_BLANK, discards, 100, VARIANT_NONE);
+    poll_until_settled(4 * discards + 100);
+  endtask
+
+  task automatic single_discard();
+    queue_job(JOB_RESTARTS, CASE_BLANK, 1, 100, VARIANT_NONE);
+    wait_stream_idle(100);
+  endtask
+
+  // A beat with both markers, taken at the target cycle, discards the frame in progress.
+  task automatic discard_at(input int target);
+    if (!model_in_frame || jobs.size() != 0 || stream_busy || cycle > target - 2)
+      fail($sformatf("bench: no frame in progress to discard at cycle %0d", target));
+    while (cycle < target - 2) @(posedge clk);
+    @(negedge clk);
+    queue_job(JOB_RESTARTS, CASE_BLANK, 0, 100, VARIANT_NONE);
+    wait_stream_idle(100);
+    if (discard_cycles.size() == 0) fail("bench: the aimed beat discarded nothing");
+    else if (discard_cycles[$] != target)
+      fail($sformatf("bench: a discard aimed at cycle %0d came at %0d", target, discard_cycles[$]));
+  endtask
+
+  // A blank frame on an idle block, delayed by one or two cycles so that its word comes at a
+  // cycle of the given parity. Returns that cycle, once word_lead is known.
+  task automatic queue_blank(input int parity, output int word_cycle);
+    int queued;
+    int delay;
+    @(posedge clk);
+    queued = cycle;
+    delay = 1 + (queued + BEATS + word_lead + parity) % 2;
+    word_cycle = queued + delay + 1 + BEATS + word_lead;
+    @(negedge clk);
+    queue_job(JOB_IDLE, 0, delay, 100, VARIANT_NONE);
+    queue_frame(CASE_BLANK);
+  endtask
+
+  task automatic check_word_cycle(input int index, input int word_cycle);
+    if (word_count > index && seen_cycle[index] != word_cycle)
+      fail($sformatf("bench: the blank frame's word came at cycle %0d, expected at %0d", seen_cycle[index],
+                     word_cycle));
+  endtask
+
+  // The first frame of the bad-frame test is blank. Its word is polled, which brackets the
+  // failed-word offset and gives word_lead.
+  task automatic poll_first_word();
+    int count;
+    int accept;
+    wait (frames_whole >= 1);
+    while ((word_count == 0 || cycle < seen_cycle[0] + OFFSET_RANGE) && cycle - whole_end[0] < WORD_LATENCY)
+      read_error_count(count, accept);
+    if (word_count == 0 || seen_word[0] !== 96'h0) fail("bench: the bad-frame test gave no blank word first");
+    else word_lead = seen_cycle[0] - whole_end[0];
+  endtask
+
+  // Failed words lie thousands of cycles back, so the reads from index first on fit with any
+  // failed offset in the range.
+  task automatic find_discard_offset(input int first);
+    int fitting[$];
+    for (int x = -OFFSET_RANGE; x <= OFFSET_RANGE; x++) if (offsets_fit(first, x, 0)) fitting.push_back(x);
+    if (fitting.size() != 1) begin
+      fail($sformatf("the STATUS reads in a run of discards fit %0d discard offsets, not one", fitting.size()));
+      return;
+    end
+    discard_offset = fitting[0];
+  endtask
+
+  // Each blank frame halves the offsets that fit, with one read aimed relative to its word.
+  task automatic find_failed_offset();
+    int fitting[$];
+    int base;
+    int whole;
+    int word_cycle;
+    int split;
+    for (int k = 0; k < 7; k++) begin
+      fitting.delete();
+      for (int x = -OFFSET_RANGE; x <= OFFSET_RANGE; x++) if (offsets_fit(0, discard_offset, x)) fitting.push_back(x);
+      if (fitting.size() <= 1) break;
+      split = fitting[fitting.size() / 2];
+      base = word_count;
+      whole = frames_whole;
+      queue_blank(split % 2 == 0 ? 0 : 1, word_cycle);
+      while (frames_whole == whole) @(posedge clk);
+      read_error_count_at(word_cycle - split);
+      wait_words(base + 1, WORD_LATENCY);
+      check_word_cycle(base, word_cycle);
+    end
+    if (fitting.size() != 1) begin
+      fail($sformatf("the STATUS reads around blank words fit %0d failed-word offsets, not one", fitting.size()));
+      return;
+    end
+    failed_offset = fitting[0];
+    $display("error count offsets: %0d cycles for discards, %0d for failed words", discard_offset, failed_offset);
+  endtask
+
+  // A blank frame, a frame started behind it, and a discard of that frame aimed at the clk edge
+  // at which the blank frame's failed word counts
+  task automatic failed_word_with_discard();
+    int base;
+    int whole;
+    int word_cycle;
+    base = word_count;
+    whole = frames_whole;
+    queue_blank(0, word_cycle);
+    queue_job(JOB_TRUNCATED, CASE_BLANK, 1, 100, VARIANT_NONE);
+    while (frames_whole == whole || stream_busy) @(posedge clk);
+    discard_at(word_cycle + discard_offset - failed_offset);
+    wait_words(base + 1, WORD_LATENCY);
+    check_word_cycle(base, word_cycle);
+  endtask
+
+  // Checks every STATUS read since the core reset against the count, and records each step.
+  task automatic close_error_count();
+    int rises [int];
+    int count;
+    int wanted;
+    if (discard_cycles.size() != model_discards || failed_cycles.size() != failed_since_reset)
+      fail("bench: an error without a known cycle");
+    foreach (error_reads[i]) begin
+      reads_checked++;
+      wanted = error_count_read(error_reads[i].accept, discard_offset, failed_offset);
+      if (error_reads[i].count != wanted)
+        fail($sformatf("STATUS.error_count read at cycle %0d is %0d, expected %0d", error_reads[i].accept,
+                       error_reads[i].count, wanted));
+    end
+    foreach (discard_cycles[i]) rises[discard_cycles[i] - discard_offset]++;
+    foreach (failed_cycles[i]) rises[failed_cycles[i] - failed_offset]++;
+    count = 0;
+    foreach (rises[at]) begin
+      count_steps[4 * count + rises[at]]++;
+      count = saturated(count + rises[at]);
+    end
+  endtask
+
+  // A core reset after some discards of a run, with a STATUS read held from inside the reset
+  task automatic reset_in_discards(input int after);
+    logic [31:0] status;
+    logic [1:0]  response;
+    int          accept;
+    int          target;
+    bit          done;
+    target = model_discards + after;
+    queue_job(JOB_RESTARTS, CASE_BLANK, 400, 100, VARIANT_NONE);
+    while (model_discards < target) @(posedge clk);
+    close_error_count();
+    fork
+      core_reset_pulse(10);
+      begin
+        repeat (6) @(posedge clk);
+        axi_read_timed(STATUS, status, response, accept, done);
+      end
+    join
+    if (!done || response !== OKAY) fail("the first read after a core reset failed");
+    if (accept < reset_exit - 1 || accept > reset_exit + 4)
+      fail($sformatf("the first read after a core reset was accepted at %0d, the core left reset at %0d", accept,
+                     reset_exit));
+    check_value("STATUS in the first read after a core reset in a run of discards", status, 32'h0);
+  endtask
+
+  // This run starts with the bad-frame test, which it replaces in the run list.
+  task automatic test_error_count();
+    int          good;
+    int          first;
+    int          count;
+    int          accept;
+    int          required [7];
+    logic [31:0] status;
+    logic [1:0]  response;
+    bit          done;
+    good = WORKLOAD[0];
+    fork
+      test_bad_frames();
+      poll_first_word();
+    join
+    expect_register(INFO, INFO_VALUE, '1);
+
+    // one discard a cycle, an AXI reset alone in the run and a read in its first cycle
+    first = error_reads.size();
+    queue_job(JOB_RESTARTS, CASE_BLANK, 150, 100, VARIANT_NONE);
+    wait_model_beat(1, 100);
+    repeat (4) read_error_count(count, accept);
+    fork
+      axi_reset_alone(12);
+      begin
+        repeat (4) @(posedge clk);
+        axi_read_timed(STATUS, status, response, accept, done);
+      end
+    join
+    if (!done || response !== OKAY) fail("the first read after an AXI reset failed");
+    if (accept - reset_release > 10) fail("the first read after an AXI reset waited");
+    if (!model_in_frame) fail("bench: the run of discards ended before the AXI reset did");
+    poll_until_settled(1000);
+    find_discard_offset(first);
+    find_failed_offset();
+
+    // a core reset in mid-count, and the count again from 0: 252 + 2, 254 + 1, 255 + 1 and 255 + 2
+    reset_in_discards(20);
+    configure(good);
+    discard_run(252);
+    expect_error_count(252, "after the run to 252");
+    wait_table_ready();
+    failed_word_with_discard();
+    expect_error_count(254, "after a failed word and a discard at 252");
+    single_discard();
+    expect_error_count(255, "after a discard at 254");
+    single_discard();
+    expect_error_count(255, "after a discard at 255");
+    failed_word_with_discard();
+    expect_error_count(255, "after a failed word and a discard at 255");
+    discard_run(20);
+    check_counts();
+
+    // a core reset at 255 in a run of discards, 253 + 1 and 254 + 2
+    reset_in_discards(20);
+    configure(good);
+    discard_run(253);
+    expect_error_count(253, "after the run to 253");
+    wait_table_ready();
+    single_discard();
+    expect_error_count(254, "after a discard at 253");
+    failed_word_with_discard();
+    expect_error_count(255, "after a failed word and a discard at 254");
+    check_counts();
+
+    // 253 + 2
+    reset_in_discards(20);
+    configure(good);
+    discard_run(253);
+    wait_table_ready();
+    failed_word_with_discard();
+    expect_error_count(255, "after a failed word and a discard at 253");
+    wait_idle(WORD_LATENCY);
+    check_counts();
+    close_error_count();
+    $display("%0d STATUS reads checked against the error count", reads_checked);
+
+    required = '{4 * 252 + 2, 4 * 253 + 1, 4 * 253 + 2, 4 * 254 + 1, 4 * 254 + 2, 4 * 255 + 1, 4 * 255 + 2};
+    foreach (required[i]) begin
+      if (count_steps.exists(required[i]))
+        $display("error count %0d + %0d at %0d clk edges", required[i] / 4, required[i] % 4, count_steps[required[i]]);
+      else
+        fail($sformatf("bench: the count never rose by %0d from %0d", required[i] % 4, required[i] / 4));
+    end
+  endtask
+
   // Every good case that no other run decodes, and then the saturated case with its own settings.
   // The first frame runs alone and gives the latency from the end of a frame to its word. From the
   // third frame on, each frame starts so that its ingest meets the sampling of the frame before it
@@ -2499,6 +2850,7 @@
       "disable":      watchdog_cycles = 50000;
       "vote":         watchdog_cycles = 40000;
       "margin_flag":  watchdog_cycles = 300000;
+      "error_count":  watchdog_cycles = 140000;
       "cases":        watchdog_cycles = 80000;
       default: begin
         fail($sformatf("unknown test '%s'", test_name));
@@ -2523,6 +2875,7 @@
       "disable":      test_disable();
       "vote":         test_vote();
       "margin_flag":  test_margin_flag();
+      "error_count":  test_error_count();
       "cases":        test_cases();
       default: ;
     endcase
