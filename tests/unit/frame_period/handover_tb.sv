// Hand-over testbench: the peak finder, the corner queue and the lattice fitter on preloaded maps at the sweep's pace.
`timescale 1ns / 1ps
`default_nettype none

module handover_tb #(
    parameter int ORIENTATIONS = 8,
    parameter int QUEUE_DEPTH  = 0
);

  localparam int  K         = ORIENTATIONS;
  localparam int  POSITIONS = 57;
  localparam int  SETTINGS  = 4 + 4 * K;  // as the frame period bench's settings
  localparam int  FRAMES    = 4;
  localparam real HALF      = 4.8075;

  // SWEEP TIMING
  // As the whole block gives them, counted in edges from the one that takes
  // frame_start: rows_written shows py + 1 from edge 64 (py + 1) + 10 on, and
  // the correlator is idle from edge 3,659. Frame control starts the next
  // frame one edge after the correlator, the peak finder and the fitter's
  // bank are all free.
  localparam int ROW_CYCLES     = 64;
  localparam int ROW_LATENCY    = 10;
  localparam int SWEEP_IDLE     = 3659;
  localparam int SAMPLER_CYCLES = 400;  // the fit is held while it is sampled

  // CLOCK AND RESET
  logic   clk = 1'b0;
  logic   reset = 1'b1;
  longint cycle = 0;

  initial begin
    forever begin
      #(HALF);
      clk = !clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic               frame_start = 1'b0;
  logic [5:0]         rows_written = '0;
  logic [10:0]        corner_threshold;
  logic [15:0]        frame_pitch;
  logic [3:0]         map_read_enable;
  logic [3:0][8:0]    map_read_address;
  logic [3:0][31:0]   map_read_data;
  logic               corner_valid;
  logic               corner_ready;
  logic               corner_end;
  logic [10:0]        corner_x;
  logic [10:0]        corner_y;
  logic               corner_polarity;
  logic [3:0]         corner_orientation;
  logic               peak_valid;
  logic               peak_ready;
  logic               peak_end;
  logic [10:0]        peak_x;
  logic [10:0]        peak_y;
  logic               peak_polarity;
  logic [3:0]         peak_orientation;
  logic               queue_valid;
  logic               queue_ready;
  logic               queue_end;
  logic [10:0]        queue_x;
  logic [10:0]        queue_y;
  logic               queue_polarity;
  logic [3:0]         queue_orientation;
  logic               peak_idle;
  logic [31:0]        corner_signature;
  logic [15:0]        corner_count;
  logic               bank_free;
  logic               fit_valid;
  logic               fit_ready = 1'b0;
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
  logic               fitter_idle;

  for (genvar b = 0; b < 4; b++) begin : banks
    map_bank u_bank (
        .clk             (clk),
        .test_enable     (1'b0),
        .port0_write     (1'b0),
        .port0_address   (9'd0),
        .port0_write_mask(4'd0),
        .port0_write_data(32'd0),
        .port1_enable    (map_read_enable[b]),
        .port1_address   (map_read_address[b]),
        .port1_read_data (map_read_data[b])
    );
  end

  peak_finder u_peak_finder (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (1'b0),
      .frame_start       (frame_start),
      .corner_threshold  (corner_threshold),
      .rows_written      (rows_written),
      .map_read_enable   (map_read_enable),
      .map_read_address  (map_read_address),
      .map_read_data     (map_read_data),
      .corner_valid      (peak_valid),
      .corner_ready      (peak_ready),
      .corner_end        (peak_end),
      .corner_x          (peak_x),
      .corner_y          (peak_y),
      .corner_polarity   (peak_polarity),
      .corner_orientation(peak_orientation),
      .idle              (peak_idle),
      .corner_signature  (corner_signature),
      .corner_count      (corner_count)
  );

  // A QUEUE_DEPTH of 0 keeps the block's own depth.
  if (QUEUE_DEPTH == 0) begin : block_queue
    corner_queue u_corner_queue (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (1'b0),
        .in_valid       (peak_valid),
        .in_ready       (peak_ready),
        .in_end         (peak_end),
        .in_x           (peak_x),
        .in_y           (peak_y),
        .in_polarity    (peak_polarity),
        .in_orientation (peak_orientation),
        .out_valid      (queue_valid),
        .out_ready      (queue_ready),
        .out_end        (queue_end),
        .out_x          (queue_x),
        .out_y          (queue_y),
        .out_polarity   (queue_polarity),
        .out_orientation(queue_orientation)
    );
  end else begin : other_queue
    corner_queue #(
        .DEPTH(QUEUE_DEPTH)
    ) u_corner_queue (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (1'b0),
        .in_valid       (peak_valid),
        .in_ready       (peak_ready),
        .in_end         (peak_end),
        .in_x           (peak_x),
        .in_y           (peak_y),
        .in_polarity    (peak_polarity),
        .in_orientation (peak_orientation),
        .out_valid      (queue_valid),
        .out_ready      (queue_ready),
        .out_end        (queue_end),
        .out_x          (queue_x),
        .out_y          (queue_y),
        .out_polarity   (queue_polarity),
        .out_orientation(queue_orientation)
    );
  end

  lattice_fitter #(
      .ORIENTATIONS(K)
  ) u_lattice_fitter (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (1'b0),
      .frame_start          (frame_start),
      .frame_buffer         (1'b0),
      .frame_pitch          (frame_pitch),
      .frame_pixel_threshold(8'd128),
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
      .idle                 (fitter_idle)
  );

  // CORNER PORT
  // With +alone the fitter takes the frame's corners from the bench, every
  // one offered from the frame start on, and the corner queue's stream is
  // taken and dropped; the fitter's own cost of the frame is then the cycles
  // from its first take to frame_indexed.
  bit          alone;
  logic        bench_valid = 1'b0;
  logic        bench_end = 1'b0;
  logic [31:0] bench_word = '0;

  assign queue_ready        = alone ? 1'b1 : corner_ready;
  assign corner_valid       = alone ? bench_valid : queue_valid;
  assign corner_end         = alone ? bench_end : queue_end;
  assign corner_x           = alone ? bench_word[26:16] : queue_x;
  assign corner_y           = alone ? bench_word[15:5] : queue_y;
  assign corner_polarity    = alone ? bench_word[4] : queue_polarity;
  assign corner_orientation = alone ? bench_word[3:0] : queue_orientation;

  int errors = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    errors++;
  endtask

  // MAP
  // Every frame is the same map, so the banks are loaded once; rows_written
  // alone keeps the peak finder to the sweep's pace.
  logic [15:0] entries[POSITIONS * POSITIONS];
  logic [31:0] settings[SETTINGS];
  logic [31:0] corner_list[784];

  task automatic put_word(input int bank, input int address, input logic [31:0] value);
    case (bank)
      0: banks[0].u_bank.u_sram.mem[address] = value;
      1: banks[1].u_bank.u_sram.mem[address] = value;
      2: banks[2].u_bank.u_sram.mem[address] = value;
      default: banks[3].u_bank.u_sram.mem[address] = value;
    endcase
  endtask

  task automatic load_map();
    for (int py = 0; py < POSITIONS; py++) begin
      for (int w = 0; w < 29; w++) begin
        logic [15:0] upper;
        upper = (2 * w + 1 < POSITIONS) ? entries[POSITIONS * py + 2 * w + 1] : 16'h0;
        put_word(py % 4, 29 * (py / 4) + w, {upper, entries[POSITIONS * py + 2 * w]});
      end
    end
  endtask

  // FRAME CONTROL
  // After each edge the bench sees the values that the next edge samples, so
  // the start condition is registered once more, as frame control does.
  longint started = -1;
  int     starts = 0;
  bit     running = 1'b0;
  bit     start_condition = 1'b0;

  always @(posedge clk) begin
    longint edges;
    if (!reset) begin
      if (frame_start) begin
        started = cycle;
        starts++;
      end
      edges = cycle - started;
      #1;
      frame_start     = start_condition;
      start_condition = running && (starts + int'(frame_start) < FRAMES) && !frame_start && peak_idle && bank_free
                        && ((started < 0) || (edges + 1 >= SWEEP_IDLE));
      if (started >= 0) begin
        rows_written = (edges + 1 <= ROW_LATENCY) ? 6'd0
                     : 6'((edges + 1 - ROW_LATENCY) / ROW_CYCLES > POSITIONS ? POSITIONS
                                                                              : (edges + 1 - ROW_LATENCY) / ROW_CYCLES);
      end
    end
  end

  // Corners at once with +alone.
  always @(posedge clk) begin
    if (alone && !reset && frame_start) begin
      #1;
      for (int c = 0; c <= int'(settings[3]); c++) begin
        bench_valid = 1'b1;
        bench_end   = c == int'(settings[3]);
        bench_word  = bench_end ? 32'h0 : corner_list[c];
        do begin
          @(posedge clk);
        end while (!corner_ready);
        #1;
      end
      bench_valid = 1'b0;
      bench_end   = 1'b0;
    end
  end

  // FIT SINK
  initial begin
    forever begin
      @(negedge clk);
      if (!reset && fit_valid) begin
        repeat (SAMPLER_CYCLES - 1) @(negedge clk);
        fit_ready = 1'b1;
        @(negedge clk);
        fit_ready = 1'b0;
      end
    end
  end

  // RECORD
  longint frame_cycle[FRAMES + 1];
  longint first_corner[FRAMES];
  longint last_corner[FRAMES];
  longint end_token[FRAMES];
  longint indexed[FRAMES];
  int     corners[FRAMES];
  int     pushes[FRAMES];
  int     peak_waits[FRAMES];
  int     fitter_waits[FRAMES];
  int     sums_waits[FRAMES];       // a push waits for the normal sums
  int     work[FRAMES];             // the indexer is out of WAITING
  int     pending_pushes[FRAMES];   // corners indexed from the pending store
  int     frames_seen = 0;
  int     tokens = 0;
  int     indexings = 0;

  wire take_corner = corner_valid && corner_ready;

  always @(posedge clk) begin
    if (!reset) begin
      if (frame_start) begin
        if (frames_seen <= FRAMES) begin
          frame_cycle[frames_seen] = cycle;
        end
        if (frames_seen < FRAMES) begin
          corners[frames_seen]      = 0;
          pushes[frames_seen]       = 0;
          peak_waits[frames_seen]   = 0;
          fitter_waits[frames_seen] = 0;
          sums_waits[frames_seen]   = 0;
          work[frames_seen]         = 0;
          pending_pushes[frames_seen] = 0;
        end
        frames_seen++;
      end
      if ((frames_seen > 0) && (frames_seen <= FRAMES)) begin
        if (take_corner && !corner_end && (tokens < frames_seen)) begin
          if (corners[frames_seen - 1] == 0) begin
            first_corner[frames_seen - 1] = cycle;
          end
          last_corner[frames_seen - 1] = cycle;
          corners[frames_seen - 1]++;
        end
        if ((tokens < frames_seen) && (corners[frames_seen - 1] > 0)) begin
          peak_waits[frames_seen - 1]   += int'(corner_valid && !corner_ready);
          fitter_waits[frames_seen - 1] += int'(corner_ready && !corner_valid);
        end
        if ((indexings < frames_seen) && u_lattice_fitter.index_valid && u_lattice_fitter.index_ready) begin
          pushes[frames_seen - 1]++;
          pending_pushes[frames_seen - 1] += int'(u_lattice_fitter.u_indexer.push_pending);
        end
        if ((indexings < frames_seen)
            && (u_lattice_fitter.u_indexer.state != u_lattice_fitter.u_indexer.WAITING)) begin
          work[frames_seen - 1]++;
        end
        if ((indexings < frames_seen) && !u_lattice_fitter.index_ready
            && ((u_lattice_fitter.u_indexer.state == u_lattice_fitter.u_indexer.ANCHOR)
                || (u_lattice_fitter.u_indexer.state == u_lattice_fitter.u_indexer.PUSH_ARRIVAL)
                || (u_lattice_fitter.u_indexer.state == u_lattice_fitter.u_indexer.RELOAD)
                || ((u_lattice_fitter.u_indexer.state == u_lattice_fitter.u_indexer.QUEUE)
                    && (u_lattice_fitter.u_indexer.held != '0)))) begin
          sums_waits[frames_seen - 1]++;
        end
      end
      if (take_corner && corner_end) begin
        if (tokens < FRAMES) begin
          end_token[tokens] = cycle;
        end
        tokens++;
      end
      if (u_lattice_fitter.frame_indexed) begin
        if (indexings < FRAMES) begin
          indexed[indexings] = cycle;
        end
        indexings++;
      end
    end
  end

  // ROW TRACE
  // With +trace, each map row of the second frame with the cycles of its
  // start and end, the corners that the fitter took in it, and the cycles in
  // which the indexer worked and waited.
  bit     trace;
  longint row_started;
  int     row_corners;
  int     row_work;
  int     row_waits;

  always @(posedge clk) begin
    if (trace && !reset && (frames_seen == 2) && (tokens == 1)) begin
      if (u_peak_finder.row_start) begin
        row_started = cycle;
        row_corners = 0;
        row_work    = 0;
        row_waits   = 0;
      end
      row_corners += int'(take_corner && !corner_end);
      if (u_lattice_fitter.u_indexer.state == u_lattice_fitter.u_indexer.WAITING) begin
        row_waits++;
      end else begin
        row_work++;
      end
      if (u_peak_finder.row_end) begin
        $display("row %0d: %0d to %0d, %0d cycles, %0d corners taken, indexer working %0d, waiting %0d",
                 u_peak_finder.row, row_started - frame_cycle[1], cycle - frame_cycle[1], cycle - row_started + 1,
                 row_corners, row_work, row_waits);
      end
    end
  end

  // CYCLE TRACE
  // With +detail=ROW, every cycle of the second frame from the start of the
  // peak finder's map row ROW to the start of row ROW + 2: the peak finder's
  // window word and stall, its candidate, divider and stream registers, the
  // hand-over, and the indexer's state and pushes.
  int detail_row = -1;
  bit detail_on = 1'b0;

  always @(posedge clk) begin
    if (!reset && (frames_seen == 2) && (detail_row >= 0)) begin
      if (u_peak_finder.row_start && (int'(u_peak_finder.row) == detail_row)) begin
        detail_on = 1'b1;
      end else if (u_peak_finder.row_start && (int'(u_peak_finder.row) == detail_row + 2)) begin
        detail_on = 1'b0;
      end
      if (detail_on) begin
        $display("cycle %0d: row %0d word %0d%s%s%s%s | valid %b ready %b%s | indexer %s%s%s",
                 cycle - frame_cycle[1], u_peak_finder.row, u_peak_finder.right_word,
                 u_peak_finder.stall ? " stall" : "", u_peak_finder.found ? " found" : "",
                 u_peak_finder.candidate_valid ? " candidate" : "", u_peak_finder.divider_valid ? " divider" : "",
                 corner_valid, corner_ready, take_corner ? " TAKEN" : "", u_lattice_fitter.u_indexer.state.name(),
                 u_lattice_fitter.u_indexer.arrival_full ? " arrival" : "",
                 (u_lattice_fitter.index_valid && u_lattice_fitter.index_ready) ? " push" : "");
      end
    end
  end

  // PERIOD BOUND
  // The bounds that the specification derives for a frame of n corners
  // (Frame buffers and the frame schedule): the fitter's work from a corner
  // that the sweep's pace lets through at map row r, on no more corners than
  // rows r to 55 can hold, 28 in each pair of rows, and on the pending
  // corners of the rows before.
  localparam int FIRST_TAKE = 213;  // a corner at map row 1, column 1
  localparam int ROW_REACH  = 34;
  localparam int CARRIED    = 96;   // 32 pending corners at 3 cycles
  localparam int NEXT_START = 3;

  function automatic int work_bound(input int corners);
    return 39 + 5 * (corners - 1) + 2 * ((corners < 255) ? corners : 255) + 1;
  endfunction

  function automatic int period_bound(input int corners);
    int bound = 0;
    for (int row = 1; row <= 55; row++) begin
      int capacity;
      int value;
      capacity = 28 * ((57 - row) / 2);
      value    = FIRST_TAKE + ROW_CYCLES * (row - 1) + ROW_REACH
               + work_bound((corners < capacity) ? corners : capacity) + ((row > 1) ? CARRIED : 0) + NEXT_START;
      bound    = (value > bound) ? value : bound;
    end
    return bound;
  endfunction

  // The design's assertions wait for the reset to act.
  initial $assertoff;

  // SEQUENCE
  initial begin
    string variant;
    int    limit;
    int    worst;
    int    guard;

    if (!$value$plusargs("variant=%s", variant)) begin
      $display("BENCH FAIL no +variant=PATH given");
      $finish;
    end
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 5000;
    end
    void'($value$plusargs("detail=%d", detail_row));
    alone = $test$plusargs("alone");
    trace = $test$plusargs("trace");
    entries  = '{default: 16'hxxxx};
    settings = '{default: 32'hxxxx_xxxx};
    $readmemh({variant, ".map.hex"}, entries);
    $readmemh({variant, ".settings.hex"}, settings);
    if ($isunknown(entries[POSITIONS * POSITIONS - 1]) || $isunknown(settings[SETTINGS - 1])) begin
      $display("BENCH FAIL the files of %s are missing or short for ORIENTATIONS %0d", variant, K);
      $finish;
    end
    if (alone) begin
      $readmemh({variant, ".corners.hex"}, corner_list);
      if ($isunknown(corner_list[int'(settings[3]) - 1])) begin
        $display("BENCH FAIL the corner list of %s is missing or short", variant);
        $finish;
      end
    end
    corner_threshold = settings[1][10:0];
    frame_pitch      = settings[2][15:0];
    load_map();

    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;
    $asserton;
    repeat (2) @(posedge clk);
    running = 1'b1;

    guard = 0;
    while ((indexings < FRAMES) && (guard < 2 * FRAMES * limit + 10000)) begin
      @(posedge clk);
      guard++;
    end
    repeat (20) @(posedge clk);

    worst = 0;
    for (int f = 0; f < FRAMES; f++) begin
      longint next_frame;
      next_frame = (f + 1 < frames_seen) ? frame_cycle[f + 1] - frame_cycle[f] : -1;
      $display("frame %0d: %0d corners, %0d indexed (%0d from the pending store), first taken %0d, last %0d, end token %0d, indexed %0d, next frame %0d; indexer working %0d, fitter busy %0d, fitter waiting %0d, sums waited on %0d cycles",
               f, corners[f], pushes[f], pending_pushes[f], first_corner[f] - frame_cycle[f],
               last_corner[f] - frame_cycle[f], end_token[f] - frame_cycle[f], indexed[f] - frame_cycle[f],
               next_frame, work[f], peak_waits[f], fitter_waits[f], sums_waits[f]);
      if (corners[f] != int'(settings[3])) begin
        fail($sformatf("frame %0d: %0d corners sent, the model finds %0d", f, corners[f], settings[3]));
      end
      worst = (next_frame > worst) ? int'(next_frame) : worst;
    end
    if (indexings != FRAMES) begin
      fail($sformatf("%0d frames indexed of %0d", indexings, FRAMES));
    end
    $display("FIGURE handover_period_cycles %0d", worst);
    $display("FIGURE indexer_working_cycles %0d", work[1]);
    $display("FIGURE indexed_after_first_take_cycles %0d", indexed[1] - first_corner[1]);
    $display("FIGURE indexer_waiting_cycles %0d", indexed[1] - first_corner[1] - work[1]);
    $display("FIGURE period_bound_cycles %0d", period_bound(int'(settings[3])));
    if (worst > limit) begin
      fail($sformatf("%0d cycles between frame starts, more than %0d", worst, limit));
    end
    if (worst > period_bound(int'(settings[3]))) begin
      fail($sformatf("%0d cycles between frame starts, above the bound of %0d for %0d corners", worst,
                     period_bound(int'(settings[3])), settings[3]));
    end
    for (int f = 1; f < FRAMES; f++) begin
      if (work[f] > work_bound(corners[f])) begin
        fail($sformatf("frame %0d: the indexer worked %0d cycles, above the bound of %0d for %0d corners", f,
                       work[f], work_bound(corners[f]), corners[f]));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

`default_nettype wire
