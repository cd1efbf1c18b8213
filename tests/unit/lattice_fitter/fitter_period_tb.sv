// Lattice fitter period testbench: corner streams of heavy frames at the peak finder's pace against the frame period.
`timescale 1ns / 1ps

module fitter_period_tb;

  `include "frames.svh"

  localparam int  K = PERIOD_ORIENTATIONS;
  localparam real HALF = 4.8075;

  // FRAME SCHEDULE
  // A sweep takes 64 cycles a map row, and a map entry is written at most
  // 10 cycles after the read of its last column. The peak finder starts on
  // row py once row py + 1 is written, and ends about 120 cycles after the
  // sweep.
  localparam int ROW_CYCLES       = 64;
  localparam int SWEEP_CYCLES     = 57 * ROW_CYCLES;
  localparam int WRITE_LATENCY    = 10;
  localparam int PEAK_TAIL        = 120;
  localparam int SAMPLER_CYCLES   = 400;  // the fit is held while it is sampled

  // The next sweep starts when the peak finder is idle, which it is from the
  // cycle after the fitter takes the end token, and frame control registers
  // the start one cycle later. The period is therefore the end token's cycle
  // plus 2, when the fitter has a free bank of sums by then, and the end
  // token must be taken within END_TOKEN_LIMIT cycles of the frame start.
  localparam int PERIOD_LIMIT     = 5000;
  localparam int RESTART_CYCLES   = 2;
  localparam int END_TOKEN_LIMIT  = PERIOD_LIMIT - RESTART_CYCLES;

  // CLOCK
  logic clk;

  initial begin
    clk = 1'b0;
    forever #(HALF) clk = !clk;
  end

  // DUT
  logic               reset;
  logic               frame_start;
  logic               frame_buffer;
  logic [15:0]        frame_pitch;
  logic [7:0]         frame_pixel_threshold;
  logic               bank_free;
  logic               corner_valid;
  logic               corner_ready;
  logic               corner_end;
  logic [10:0]        corner_x;
  logic [10:0]        corner_y;
  logic               corner_polarity;
  logic [3:0]         corner_orientation;
  logic               fit_valid;
  logic               fit_ready;
  logic               fit_ok;
  logic signed [21:0] fit_origin_x;
  logic signed [21:0] fit_origin_y;
  logic signed [21:0] fit_a_x;
  logic signed [21:0] fit_a_y;
  logic signed [21:0] fit_b_x;
  logic signed [21:0] fit_b_y;
  logic signed [23:0] fit_u;
  logic signed [23:0] fit_v;
  logic               fit_polarity;
  logic [7:0]         fit_count;
  logic [7:0]         fit_pixel_threshold;
  logic               fit_buffer;
  logic               idle;

  lattice_fitter #(
      .ORIENTATIONS(K)
  ) dut (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (1'b0),
      .frame_start          (frame_start),
      .frame_buffer         (frame_buffer),
      .frame_pitch          (frame_pitch),
      .frame_pixel_threshold(frame_pixel_threshold),
      .bank_free            (bank_free),
      .corner_valid         (corner_valid),
      .corner_ready         (corner_ready),
      .corner_end           (corner_end),
      .corner_x             (corner_x),
      .corner_y             (corner_y),
      .corner_polarity      (corner_polarity),
      .corner_orientation   (corner_orientation),
      .fit_valid            (fit_valid),
      .fit_ready            (fit_ready),
      .fit_ok               (fit_ok),
      .fit_origin_x         (fit_origin_x),
      .fit_origin_y         (fit_origin_y),
      .fit_a_x              (fit_a_x),
      .fit_a_y              (fit_a_y),
      .fit_b_x              (fit_b_x),
      .fit_b_y              (fit_b_y),
      .fit_u                (fit_u),
      .fit_v                (fit_v),
      .fit_polarity         (fit_polarity),
      .fit_count            (fit_count),
      .fit_pixel_threshold  (fit_pixel_threshold),
      .fit_buffer           (fit_buffer),
      .idle                 (idle)
  );

  // FRAMES
  logic [31:0] corner_words[PERIOD_CORNERS];
  logic [31:0] index_words[PERIOD_CORNERS];
  logic [31:0] fit_words[16 * PERIOD_FRAMES];

  int     errors;
  longint cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic longint signed32(input logic [31:0] word);
    return longint'(signed'(word));
  endfunction

  // INDEX CHECK
  // Every corner that the indexer hands to the sums is compared with the
  // model's indices. The order in which a frame's corners are indexed is
  // left free, the matches are not.
  int        collecting;
  bit [21:0] seen[$];

  always @(posedge clk) begin
    if (!reset && dut.index_valid && dut.index_ready) begin
      int   found;
      logic [31:0] want;
      found = -1;
      for (int c = PERIOD_FIRST[collecting]; c < PERIOD_FIRST[collecting] + PERIOD_COUNT[collecting]; c++) begin
        if ((corner_words[c][26:16] == dut.index_x) && (corner_words[c][15:5] == dut.index_y)) begin
          found = c;
        end
      end
      if (found < 0) begin
        $display("BENCH FAIL frame %0d: corner (%0d, %0d) indexed, which the frame does not hold", collecting,
                 dut.index_x, dut.index_y);
        errors++;
      end else begin
        want = index_words[found];
        if (!want[16]) begin
          $display("BENCH FAIL frame %0d: corner (%0d, %0d) indexed (%0d, %0d), the model leaves it unindexed",
                   collecting, dut.index_x, dut.index_y, dut.index_i, dut.index_j);
          errors++;
        end else if ((dut.index_i != 7'(want[15:8])) || (dut.index_j != 7'(want[7:0]))) begin
          $display("BENCH FAIL frame %0d: corner (%0d, %0d) indexed (%0d, %0d), the model (%0d, %0d)", collecting,
                   dut.index_x, dut.index_y, dut.index_i, dut.index_j, signed'(want[15:8]), signed'(want[7:0]));
          errors++;
        end
        if ({dut.index_x, dut.index_y} inside {seen}) begin
          $display("BENCH FAIL frame %0d: corner (%0d, %0d) indexed twice", collecting, dut.index_x, dut.index_y);
          errors++;
        end
        seen.push_back({dut.index_x, dut.index_y});
      end
    end
  end

  task automatic check_indexed(input int f);
    int expected;
    expected = 0;
    for (int c = PERIOD_FIRST[f]; c < PERIOD_FIRST[f] + PERIOD_COUNT[f]; c++) begin
      expected += int'(index_words[c][16]);
    end
    if ((seen.size() != expected) || (expected != int'(fit_words[16 * f + 14]))) begin
      $display("BENCH FAIL frame %0d: %0d corners indexed, the model %0d", f, seen.size(), expected);
      errors++;
    end
    seen.delete();
  endtask

  // FIT CHECK
  int fits_checked;

  task automatic compare(input int f, input string field, input longint got, input longint want);
    if (got != want) begin
      $display("BENCH FAIL frame %0d: fit %s is %0d, the model %0d", f, field, got, want);
      errors++;
    end
  endtask

  initial begin
    fit_ready    = 1'b0;
    fits_checked = 0;
    forever begin
      @(negedge clk);
      if (!reset && fit_valid) begin
        int f;
        f = fits_checked;
        if (f >= PERIOD_FRAMES) begin
          $display("BENCH FAIL a fit came with no frame left");
          errors++;
        end else begin
          compare(f, "ok", longint'(fit_ok), signed32(fit_words[16 * f]));
          compare(f, "count", longint'(fit_count), signed32(fit_words[16 * f + 10]));
          compare(f, "pixel threshold", longint'(fit_pixel_threshold), signed32(fit_words[16 * f + 11]));
          compare(f, "buffer", longint'(fit_buffer), longint'(f % 2));
          if (fit_words[16 * f] != 0) begin
            compare(f, "origin x", longint'(fit_origin_x), signed32(fit_words[16 * f + 1]));
            compare(f, "origin y", longint'(fit_origin_y), signed32(fit_words[16 * f + 2]));
            compare(f, "a x", longint'(fit_a_x), signed32(fit_words[16 * f + 3]));
            compare(f, "a y", longint'(fit_a_y), signed32(fit_words[16 * f + 4]));
            compare(f, "b x", longint'(fit_b_x), signed32(fit_words[16 * f + 5]));
            compare(f, "b y", longint'(fit_b_y), signed32(fit_words[16 * f + 6]));
            compare(f, "u", longint'(fit_u), signed32(fit_words[16 * f + 7]));
            compare(f, "v", longint'(fit_v), signed32(fit_words[16 * f + 8]));
            compare(f, "polarity", longint'(fit_polarity), signed32(fit_words[16 * f + 9]));
          end
        end
        repeat (SAMPLER_CYCLES - 1) @(negedge clk);
        fit_ready = 1'b1;
        @(negedge clk);
        fit_ready = 1'b0;
        fits_checked++;
      end
    end
  end

  // CORNER STREAM
  // A corner of map row py is offered once the sweep has written row py + 1
  // and is held until the fitter takes it; the end token comes after the
  // peak finder's tail. The bench offers a row's corners as fast as the
  // handshake takes them, faster than the peak finder sends them, to judge
  // the fitter alone.
  longint frame_started;
  longint corner_taken;
  longint end_taken;
  int     worst_end;
  int     worst_period;
  int     worst_corner;

  task automatic offer(input logic [31:0] word, input bit last, input int release_cycle);
    while (cycle - frame_started < longint'(release_cycle)) @(negedge clk);
    corner_valid       = 1'b1;
    corner_end         = last;
    corner_x           = word[26:16];
    corner_y           = word[15:5];
    corner_polarity    = word[4];
    corner_orientation = word[3:0];
    while (!corner_ready) begin
      @(negedge clk);
      if (cycle - frame_started > 40 * PERIOD_LIMIT) begin
        $display("BENCH FAIL no corner_ready %0d cycles after the frame start", cycle - frame_started);
        $finish;
      end
    end
    if (last) begin
      end_taken = cycle;
    end else begin
      corner_taken = cycle;
    end
    @(negedge clk);
    corner_valid = 1'b0;
  endtask

  task automatic start_frame(input int f);
    frame_start           = 1'b1;
    frame_buffer          = 1'(f % 2);
    frame_pitch           = 16'(fit_words[16 * f + 12]);
    frame_pixel_threshold = 8'(fit_words[16 * f + 11]);
    frame_started         = cycle;
    collecting            = f;
    @(negedge clk);
    frame_start           = 1'b0;
    frame_pitch           = '0;
    frame_pixel_threshold = '0;
  endtask

  // The start that frame control would give once the end token is taken.
  task automatic next_start(input int f);
    int corner_cycles;
    int end_cycles;
    int period;
    while (!bank_free) @(negedge clk);
    @(negedge clk);
    corner_cycles = int'(corner_taken - frame_started);
    end_cycles    = int'(end_taken - frame_started);
    period        = int'(cycle - frame_started);
    $display("frame %0d: %0d corners, last corner taken after %0d cycles, end token after %0d, next start after %0d",
             f, PERIOD_COUNT[f], corner_cycles, end_cycles, period);
    if (end_cycles > END_TOKEN_LIMIT) begin
      $display("BENCH FAIL frame %0d: end token taken %0d cycles after the frame start, more than %0d", f,
               end_cycles, END_TOKEN_LIMIT);
      errors++;
    end
    if (period > PERIOD_LIMIT) begin
      $display("BENCH FAIL frame %0d: %0d cycles to the next frame start, more than %0d", f, period, PERIOD_LIMIT);
      errors++;
    end
    worst_end    = (end_cycles > worst_end) ? end_cycles : worst_end;
    worst_period = (period > worst_period) ? period : worst_period;
    worst_corner = (corner_cycles > worst_corner) ? corner_cycles : worst_corner;
  endtask

  // SEQUENCE
  initial begin
    errors                = 0;
    cycle                 = 0;
    collecting            = 0;
    worst_end             = 0;
    worst_period          = 0;
    worst_corner          = 0;
    reset                 = 1'b1;
    frame_start           = 1'b0;
    frame_buffer          = 1'b0;
    frame_pitch           = '0;
    frame_pixel_threshold = '0;
    corner_valid          = 1'b0;
    corner_end            = 1'b0;
    corner_x              = '0;
    corner_y              = '0;
    corner_polarity       = 1'b0;
    corner_orientation    = '0;
    corner_words          = '{default: 32'hxxxx_xxxx};
    index_words           = '{default: 32'hxxxx_xxxx};
    fit_words             = '{default: 32'hxxxx_xxxx};
    $readmemh("tests/cases/fitter_period/corners.hex", corner_words);
    $readmemh("tests/cases/fitter_period/indices.hex", index_words);
    $readmemh("tests/cases/fitter_period/fits.hex", fit_words);
    if ($isunknown(corner_words[PERIOD_CORNERS - 1]) || $isunknown(index_words[PERIOD_CORNERS - 1])
        || $isunknown(fit_words[16 * PERIOD_FRAMES - 1])) begin
      $display("BENCH FAIL the frame files are missing or shorter than frames.svh says");
      $finish;
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);
    if (!bank_free || !idle || corner_ready || fit_valid) begin
      $display("BENCH FAIL wrong outputs after reset");
      errors++;
    end

    // Frames back to back, each started as frame control would start it.
    for (int f = 0; f < PERIOD_FRAMES; f++) begin
      start_frame(f);
      for (int c = PERIOD_FIRST[f]; c < PERIOD_FIRST[f] + PERIOD_COUNT[f]; c++) begin
        offer(corner_words[c], 1'b0, ROW_CYCLES * (int'(index_words[c][31:26]) + 2) + WRITE_LATENCY);
      end
      offer('0, 1'b1, SWEEP_CYCLES + PEAK_TAIL);
      check_indexed(f);
      next_start(f);
    end
    while ((fits_checked < PERIOD_FRAMES) && (cycle - end_taken < 4 * PERIOD_LIMIT)) @(negedge clk);

    $display("FIGURE fitter_last_corner_cycles %0d", worst_corner);
    $display("FIGURE fitter_end_token_cycles %0d", worst_end);
    $display("FIGURE fitter_frame_period_cycles %0d", worst_period);
    if ((fits_checked != PERIOD_FRAMES) || (errors != 0)) begin
      $display("BENCH FAIL %0d errors, %0d of %0d fits checked", errors, fits_checked, PERIOD_FRAMES);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(HALF * 2.0 * 50.0 * PERIOD_LIMIT * PERIOD_FRAMES);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
