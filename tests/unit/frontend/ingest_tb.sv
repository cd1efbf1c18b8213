// Ingest testbench: pixel ingest and frame control against a reference of the stream rules.
`timescale 1ns / 1ps

module ingest_tb;

  localparam real HALF = 4.8075;

  logic clk;

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF);
      clk = !clk;
    end
  end

  // DUT
  logic        reset;
  logic        scan_en;
  logic        enable;
  logic [31:0] pix_data;
  logic        pix_valid;
  logic        pix_frame_start;
  logic        pix_line_end;
  logic        pix_ready;
  logic        fill_available;
  logic        fill_buffer;
  logic        fill_start;
  logic        fill_done;
  logic        fill_abort;
  logic        write;
  logic [2:0]  write_bank;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  logic [3:0]  score_shift;
  logic [10:0] corner_threshold;
  logic [15:0] pitch;
  logic [7:0]  pixel_threshold;
  logic        correlator_idle;
  logic        peak_idle;
  logic        fitter_bank_free;
  logic        release_frame;
  logic        release_buffer;
  logic        units_idle;
  logic        sweep_start;
  logic        sweep_buffer;
  logic [3:0]  frame_score_shift;
  logic [10:0] frame_corner_threshold;
  logic [15:0] frame_pitch;
  logic [7:0]  frame_pixel_threshold;
  logic        busy;

  pixel_ingest u_pixel_ingest (
      .clk            (clk),
      .reset          (reset),
      .enable         (enable),
      .pix_data       (pix_data),
      .pix_valid      (pix_valid),
      .pix_frame_start(pix_frame_start),
      .pix_line_end   (pix_line_end),
      .pix_ready      (pix_ready),
      .fill_available (fill_available),
      .fill_buffer    (fill_buffer),
      .fill_start     (fill_start),
      .fill_done      (fill_done),
      .fill_abort     (fill_abort),
      .write          (write),
      .write_bank     (write_bank),
      .write_address  (write_address),
      .write_data     (write_data)
  );

  frame_control u_frame_control (
      .clk                   (clk),
      .reset                 (reset),
      .scan_en               (scan_en),
      .score_shift           (score_shift),
      .corner_threshold      (corner_threshold),
      .pitch                 (pitch),
      .pixel_threshold       (pixel_threshold),
      .fill_available        (fill_available),
      .fill_buffer           (fill_buffer),
      .fill_start            (fill_start),
      .fill_done             (fill_done),
      .fill_abort            (fill_abort),
      .correlator_idle       (correlator_idle),
      .peak_idle             (peak_idle),
      .fitter_bank_free      (fitter_bank_free),
      .release_frame         (release_frame),
      .release_buffer        (release_buffer),
      .units_idle            (units_idle),
      .sweep_start           (sweep_start),
      .sweep_buffer          (sweep_buffer),
      .frame_score_shift     (frame_score_shift),
      .frame_corner_threshold(frame_corner_threshold),
      .frame_pitch           (frame_pitch),
      .frame_pixel_threshold (frame_pixel_threshold),
      .busy                  (busy)
  );

  // CHECKING
  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s at %0t", text, $time);
  endtask

  // FRAME BANKS
  logic [31:0] banks [8][256];

  always @(posedge clk) begin
    if (write) begin
      banks[write_bank][write_address] <= write_data;
    end
  end

  // REFERENCE OF THE STREAM RULES
  // Each accepted beat is judged with the enable that the ingest gives it,
  // the value in the cycle before the one in which the beat was presented. A
  // buffer is taken from a frame start until its frame is discarded or
  // released.
  typedef logic [31:0] frame_t [1024];

  frame_t      completed [$];
  logic [31:0] current [1024];
  int          current_beats = -1;     // -1 while waiting for a frame
  int          reference_discards = 0;
  int          reference_frames = 0;
  int          releases = 0;
  logic [2:0]  enable_history;

  always @(posedge clk) begin
    bit beat_enable;
    enable_history = {enable_history[1:0], enable};
    beat_enable    = enable_history[1];
    if (release_frame) begin
      releases++;
    end
    if (reset) begin
      current_beats = -1;
      releases      = reference_frames;
    end else if (pix_valid && pix_ready) begin
      if (!beat_enable) begin
        if (current_beats >= 0) begin
          reference_discards++;
        end
        current_beats = -1;
      end else if (current_beats < 0) begin
        if (pix_frame_start && !pix_line_end) begin
          checks++;
          if (reference_frames - releases >= 2) begin
            fail("frame start accepted with no buffer free");
          end
          current[0]    = pix_data;
          current_beats = 1;
        end
      end else if (pix_frame_start) begin
        reference_discards++;
        if (!pix_line_end) begin
          current[0]    = pix_data;
          current_beats = 1;
        end else begin
          current_beats = -1;
        end
      end else if (pix_line_end != (current_beats % 16 == 15)) begin
        reference_discards++;
        current_beats = -1;
      end else begin
        current[current_beats] = pix_data;
        current_beats++;
        if (current_beats == 1024) begin
          completed.push_back(current);
          reference_frames++;
          current_beats = -1;
        end
      end
    end else if (!beat_enable && current_beats >= 0) begin
      // A frame in progress is discarded when enable falls, without a beat.
      reference_discards++;
      current_beats = -1;
    end
  end

  // DOWNSTREAM UNITS
  int sweep_cycles = 300;
  int release_delay = 200;
  int sweep_remaining = 0;
  int release_timer [2] = '{-1, -1};
  logic swept_buffer;
  frame_t in_buffer [2];
  int sweeps = 0;
  int fills_done = 0;
  int aborts = 0;

  always @(posedge clk) begin
    bit   releasing;
    logic which;
    releasing = 0;
    which     = 1'b0;
    if (reset) begin
      sweep_remaining = 0;
      release_timer   = '{-1, -1};
    end else begin
      if (sweep_start) begin
        if (sweep_remaining > 0) begin
          fail("sweep started while the correlator was busy");
        end
        sweep_remaining = sweep_cycles;
        swept_buffer    = sweep_buffer;
      end else if (sweep_remaining > 0) begin
        sweep_remaining--;
        if (sweep_remaining == 0) begin
          release_timer[swept_buffer] = release_delay;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (release_timer[b] == 0 && !releasing) begin
          releasing        = 1;
          which            = 1'(b);
          release_timer[b] = -1;
        end else if (release_timer[b] > 0) begin
          release_timer[b]--;
        end
      end
    end
    release_frame   <= releasing;
    release_buffer  <= which;
    correlator_idle <= (sweep_remaining == 0);
    peak_idle       <= (sweep_remaining == 0);
    units_idle      <= (sweep_remaining == 0) && (release_timer[0] < 0) && (release_timer[1] < 0) && !releasing;
  end

  // Buffer contents at the sweep and at the release
  function automatic int mismatches(input logic buffer, input frame_t expected);
    int count;
    count = 0;
    for (int n = 0; n < 1024; n++) begin
      if (banks[(n / 16) % 8][128 * buffer + 16 * (n / 128) + n % 16] !== expected[n]) begin
        count++;
      end
    end
    return count;
  endfunction

  logic [3:0]  last_score_shift;
  logic [10:0] last_corner_threshold;
  logic [15:0] last_pitch;
  logic [7:0]  last_pixel_threshold;

  always @(posedge clk) begin
    if (!reset) begin
      if (fill_done) begin
        fills_done++;
      end
      if (fill_abort) begin
        aborts++;
      end
      if (sweep_start) begin
        frame_t expected;
        checks++;
        if (completed.size() == 0) begin
          fail("sweep without a completed frame");
        end else begin
          expected = completed.pop_front();
          in_buffer[sweep_buffer] = expected;
          if (mismatches(sweep_buffer, expected) != 0) begin
            fail($sformatf("buffer %0d holds %0d wrong words at its sweep", sweep_buffer, mismatches(sweep_buffer, expected)));
          end
        end
        if (frame_score_shift != last_score_shift || frame_corner_threshold != last_corner_threshold
            || frame_pitch != last_pitch || frame_pixel_threshold != last_pixel_threshold) begin
          fail("per-frame settings not copied at the sweep start");
        end
        sweeps++;
      end
      if (release_frame) begin
        checks++;
        if (mismatches(release_buffer, in_buffer[release_buffer]) != 0) begin
          fail($sformatf("buffer %0d changed while held", release_buffer));
        end
      end
    end
    last_score_shift      = score_shift;
    last_corner_threshold = corner_threshold;
    last_pitch            = pitch;
    last_pixel_threshold  = pixel_threshold;
  end

  // READY RULES
  // Inside a frame and while disabled the stream is never stalled, and
  // pix_ready falls right after a last beat that leaves no buffer free.
  int stalls_after_last = 0;
  int cycles_out_of_reset = 0;

  always @(posedge clk) begin
    cycles_out_of_reset = reset ? 0 : cycles_out_of_reset + 1;
    if (cycles_out_of_reset > 2) begin
      if (current_beats > 0 && enable_history == 3'b111 && !pix_ready) begin
        fail("pix_ready low inside a frame");
      end
      if (enable_history == 3'b000 && !pix_ready) begin
        fail("pix_ready low while enable is 0");
      end
      if (fill_done && !fill_available) begin
        checks++;
        if (pix_ready) begin
          fail("pix_ready high after the last beat with no buffer free");
        end else begin
          stalls_after_last++;
        end
      end
    end
  end

  // STREAM
  int stall_percent = 0;   // chance of a pause before a beat

  task automatic send_beat(input logic [31:0] data, input bit frame_start, input bit line_end);
    while ($urandom_range(0, 99) < stall_percent) begin
      pix_valid = 1'b0;
      @(posedge clk);
      #1;
    end
    pix_data        = data;
    pix_frame_start = frame_start;
    pix_line_end    = line_end;
    pix_valid       = 1'b1;
    do begin
      @(posedge clk);
    end while (!pix_ready);
    #1;
    pix_valid       = 1'b0;
    pix_frame_start = 1'b0;
    pix_line_end    = 1'b0;
    pix_data        = $urandom;
  endtask

  // Sends beats 0 to count-1 of a frame; a break makes beat break_at carry
  // the wrong line marker.
  task automatic send_frame(input int count, input int break_at);
    for (int n = 0; n < count; n++) begin
      bit line_end;
      line_end = (n % 16 == 15);
      if (n == break_at) begin
        line_end = !line_end;
      end
      send_beat($urandom, n == 0, line_end);
    end
  endtask

  task automatic idle(input int cycles);
    pix_valid = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic drain();
    int n;
    n = 0;
    idle(1);
    while (busy || completed.size() != 0) begin
      @(posedge clk);
      n++;
      if (n > 40000) begin
        fail($sformatf("frames did not drain: busy %0d, %0d waiting, states %0d %0d, idle %0d %0d %0d", busy, completed.size(), u_frame_control.state[0], u_frame_control.state[1], correlator_idle, peak_idle, units_idle));
        return;
      end
    end
    #1;
  endtask

  task automatic expect_counts(input string what);
    checks++;
    if (fills_done != reference_frames || aborts != reference_discards) begin
      fail($sformatf("%s: %0d frames and %0d discards, reference %0d and %0d",
                     what, fills_done, aborts, reference_frames, reference_discards));
    end
  endtask

  // TESTS
  task automatic test_good_frames();
    stall_percent = 0;
    release_delay = 100;
    repeat (3) send_frame(1024, -1);
    drain();
    expect_counts("good frames");
    stall_percent = 30;
    repeat (2) send_frame(1024, -1);
    drain();
    expect_counts("good frames with pauses");
  endtask

  task automatic test_broken_frames();
    stall_percent = 10;
    // Short frame, restarted by the next frame start
    send_frame(500, -1);
    send_frame(1024, -1);
    // Missing line end in line 5, then beats without a frame start
    send_frame(200, 16 * 5 + 15);
    repeat (40) send_beat($urandom, 0, 0);
    send_frame(1024, -1);
    // Line end in the wrong place
    send_frame(300, 77);
    send_frame(1024, -1);
    // Frame start with line end inside a frame
    send_frame(100, -1);
    send_beat($urandom, 1, 1);
    send_frame(1024, -1);
    // A frame start alone, then a frame start with line end while waiting
    send_beat($urandom, 1, 0);
    send_beat($urandom, 1, 1);
    send_beat($urandom, 0, 1);
    send_frame(1024, -1);
    // A short frame at the very end of a line and just before the last beat
    send_frame(1023, -1);
    send_frame(1024, -1);
    drain();
    expect_counts("broken frames");
  endtask

  task automatic test_enable_cleared();
    stall_percent = 5;
    send_frame(600, -1);
    #1;
    enable = 1'b0;
    idle(10);
    // Beats while disabled are dropped
    send_frame(1024, -1);
    enable = 1'b1;
    idle(4);
    send_frame(1024, -1);
    // Clear enable while a whole frame waits for its sweep
    release_delay = 2000;
    send_frame(1024, -1);
    send_frame(1024, -1);
    enable = 1'b0;
    send_frame(1024, -1);
    drain();
    enable = 1'b1;
    idle(4);
    expect_counts("enable cleared");
  endtask

  task automatic test_back_pressure();
    int stalls_before;
    stall_percent = 0;
    release_delay = 6000;
    stalls_before = stalls_after_last;
    repeat (5) send_frame(1024, -1);
    drain();
    expect_counts("back-pressure");
    checks++;
    if (stalls_after_last == stalls_before) begin
      fail("both buffers were never taken");
    end
    release_delay = 100;
  endtask

  task automatic test_random(input int count);
    for (int n = 0; n < count; n++) begin
      int kind;
      stall_percent = $urandom_range(0, 40);
      release_delay = $urandom_range(10, 5000);
      sweep_cycles  = $urandom_range(20, 1500);
      score_shift       = 4'($urandom);
      corner_threshold  = 11'($urandom);
      pitch             = 16'($urandom);
      pixel_threshold   = 8'($urandom);
      kind = $urandom_range(0, 9);
      case (kind)
        0: send_frame($urandom_range(1, 1023), -1);
        1: send_frame(1024, $urandom_range(0, 1023));
        2: repeat ($urandom_range(1, 30)) send_beat($urandom, $urandom_range(0, 1), $urandom_range(0, 1));
        3: begin
          send_frame($urandom_range(1, 1023), -1);
          #1;
          enable = 1'b0;
          idle($urandom_range(0, 5));
          enable = 1'b1;
        end
        default: send_frame(1024, -1);
      endcase
    end
    // A partly received frame stays until the next frame start.
    send_frame(1024, -1);
    drain();
    expect_counts("random streams");
  endtask

  task automatic test_core_reset();
    send_frame(1024, -1);
    send_frame(700, -1);
    @(posedge clk);
    #1;
    reset = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    checks++;
    if (pix_ready || busy || !fill_available) begin
      fail("state not reset during core reset");
    end
    reset = 1'b0;
    completed.delete();
    reference_frames   = fills_done;
    reference_discards = aborts;
    // pix_ready is still low in the first cycle after the reset.
    checks++;
    if (pix_ready) begin
      fail("pix_ready high in the first cycle after reset");
    end
    @(posedge clk);
    #1;
    checks++;
    if (!pix_ready) begin
      fail("pix_ready low in the second cycle after reset");
    end
    send_frame(1024, -1);
    drain();
    expect_counts("after core reset");
  endtask

  // WATCHDOG
  initial begin
    #(20ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // SEQUENCE
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    // Reset rises after time 0, so that it acts from a random start too.
    reset            = 1'b0;
    #1;
    reset            = 1'b1;
    scan_en          = 1'b0;
    enable           = 1'b0;
    pix_valid        = 1'b0;
    pix_data         = 32'd0;
    pix_frame_start  = 1'b0;
    pix_line_end     = 1'b0;
    score_shift      = 4'd3;
    corner_threshold = 11'h050;
    pitch            = 16'h500;
    pixel_threshold  = 8'h80;
    fitter_bank_free = 1'b1;
    enable_history   = 3'b000;
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;
    enable = 1'b1;
    idle(4);

    test_good_frames();
    test_broken_frames();
    test_enable_cleared();
    test_back_pressure();
    test_random(60);
    test_core_reset();

    $display("ingest_tb: %0d frames swept, %0d discarded, %0d stalls after a last beat, %0d checks, %0d errors",
             sweeps, aborts, stalls_after_last, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
