// Bit sampler testbench: synthetic frames and fits against a reference of the cell centre rule.
`timescale 1ns / 1ps

module bit_sampler_tb;

  `include "cases.svh"

  localparam real HALF = 4.8075;
  localparam int  SAMPLER_BUDGET = 369;             // a good fit taken to its buffer released
  localparam int  WAIT_LIMIT     = 4 * SAMPLER_BUDGET;

  // CLOCK AND RESET
  logic clk;
  logic reset;

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF);
      clk = !clk;
    end
  end

  // DUT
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
  logic               ingest_write;
  logic [2:0]         ingest_write_bank;
  logic [7:0]         ingest_write_address;
  logic [31:0]        ingest_write_data;
  logic               column_read;
  logic [7:0][7:0]    column_address;
  logic [7:0][31:0]   column_data;
  logic               read;
  logic [2:0]         read_bank;
  logic [7:0]         read_address;
  logic [7:0][31:0]   read_data;
  logic               release_frame;
  logic               release_buffer;
  logic               cells_valid;
  logic               cells_ready;
  logic               cells_ok;
  logic [168:0]       cell_bits;
  logic [168:0]       cell_valid;
  logic signed [21:0] cells_a_x;
  logic signed [21:0] cells_a_y;
  logic signed [23:0] cells_u;
  logic signed [23:0] cells_v;
  logic               cells_polarity;
  logic [7:0]         cells_count;
  logic               idle;

  bit_sampler dut (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (1'b0),
      .fit_valid          (fit_valid),
      .fit_ready          (fit_ready),
      .fit_ok             (fit_ok),
      .fit_origin_x       (fit_origin_x),
      .fit_origin_y       (fit_origin_y),
      .fit_a_x            (fit_a_x),
      .fit_a_y            (fit_a_y),
      .fit_b_x            (fit_b_x),
      .fit_b_y            (fit_b_y),
      .fit_u              (fit_u),
      .fit_v              (fit_v),
      .fit_polarity       (fit_polarity),
      .fit_count          (fit_count),
      .fit_pixel_threshold(fit_pixel_threshold),
      .fit_buffer         (fit_buffer),
      .column_read        (column_read),
      .read               (read),
      .read_bank          (read_bank),
      .read_address       (read_address),
      .read_data          (read_data),
      .release_frame      (release_frame),
      .release_buffer     (release_buffer),
      .cells_valid        (cells_valid),
      .cells_ready        (cells_ready),
      .cells_ok           (cells_ok),
      .cell_bits          (cell_bits),
      .cell_valid         (cell_valid),
      .cells_a_x          (cells_a_x),
      .cells_a_y          (cells_a_y),
      .cells_u            (cells_u),
      .cells_v            (cells_v),
      .cells_polarity     (cells_polarity),
      .cells_count        (cells_count),
      .idle               (idle)
  );

  // FRAME BANKS
  // The ports are shared as in the top: ingest writes port 0, and on port 1
  // the column reads take every bank and the sampler's read waits.
  logic [7:0]      port0_write;
  logic [7:0]      port1_sample;
  logic [7:0]      port1_enable;
  logic [7:0][7:0] port1_address;

  for (genvar b = 0; b < 8; b++) begin : banks
    assign port0_write[b]   = ingest_write && (ingest_write_bank == 3'(b));
    assign port1_sample[b]  = read && (read_bank == 3'(b)) && !column_read;
    assign port1_enable[b]  = column_read || port1_sample[b];
    assign port1_address[b] = column_read ? column_address[b] : read_address;

    frame_bank u_bank (
        .clk              (clk),
        .test_enable      (1'b0),
        .port0_write      (port0_write[b]),
        .port0_address    (ingest_write_address),
        .port0_write_data (ingest_write_data),
        .port1_enable     (port1_enable[b]),
        .port1_sample     (port1_sample[b]),
        .port1_address    (port1_address[b]),
        .port1_read_data  (column_data[b]),
        .port1_sample_data(read_data[b])
    );
  end

  task automatic put_word(input int bank, input int address, input logic [31:0] value);
    case (bank)
      0: banks[0].u_bank.u_sram.mem[address] = value;
      1: banks[1].u_bank.u_sram.mem[address] = value;
      2: banks[2].u_bank.u_sram.mem[address] = value;
      3: banks[3].u_bank.u_sram.mem[address] = value;
      4: banks[4].u_bank.u_sram.mem[address] = value;
      5: banks[5].u_bank.u_sram.mem[address] = value;
      6: banks[6].u_bank.u_sram.mem[address] = value;
      default: banks[7].u_bank.u_sram.mem[address] = value;
    endcase
  endtask

  // FRAME CONTENTS
  // The sampled buffer holds the frame and the other buffer random data.
  // Traffic pauses while the frame is loaded, so that no write in flight
  // lands in the new frame, and then goes to the other buffer.
  logic [7:0] frame [64][64];  // [y][x]

  function automatic logic [31:0] get_word(input int bank, input int address);
    case (bank)
      0: return banks[0].u_bank.u_sram.mem[address];
      1: return banks[1].u_bank.u_sram.mem[address];
      2: return banks[2].u_bank.u_sram.mem[address];
      3: return banks[3].u_bank.u_sram.mem[address];
      4: return banks[4].u_bank.u_sram.mem[address];
      5: return banks[5].u_bank.u_sram.mem[address];
      6: return banks[6].u_bank.u_sram.mem[address];
      default: return banks[7].u_bank.u_sram.mem[address];
    endcase
  endfunction

  task automatic load_frame(input logic buffer);
    for (int y = 0; y < 64; y++) begin
      for (int w = 0; w < 16; w++) begin
        put_word(y % 8, 128 * int'(buffer) + 16 * (y / 8) + w,
                 {frame[y][4 * w + 3], frame[y][4 * w + 2], frame[y][4 * w + 1], frame[y][4 * w]});
        put_word(y % 8, 128 * int'(!buffer) + 16 * (y / 8) + w, $urandom);
      end
    end
  endtask

  task automatic switch_buffers(input logic buffer);
    traffic_pause = 1'b1;
    repeat (3) @(negedge clk);
    load_frame(buffer);
    other_buffer  = !buffer;
    traffic_pause = 1'b0;
  endtask

  // TRAFFIC
  // Ingest writes port 0 and the column reads take port 1 of every bank, each
  // in a mode of its own. Ingest mode 0 writes nothing, 1 rows of 16 beats
  // back to back at the full stream rate, 2 a random bank in most cycles.
  // Modes 3 to 5 write in every cycle: 3 a stream that restarts its frame
  // within every 16 beats, so that each beat lands in bank 0; 4 each bank in
  // turn; 5 the bank of the read that the sampler presents in that cycle.
  // Column mode 0 reads nothing, 1 reads at every other cycle as a sweep
  // does, 2 at random but never in two cycles running.
  int   ingest_mode;
  int   column_mode;
  logic traffic_pause;
  logic other_buffer;
  int   ingest_beat;
  int   restart_length;

  always @(negedge clk) begin
    logic last_read;
    last_read    = column_read === 1'b1;
    ingest_write = 1'b0;
    column_read  = 1'b0;
    if (!reset && !traffic_pause) begin
      // ingest
      if (ingest_mode == 1) begin
        ingest_write         = 1'b1;
        ingest_write_bank    = 3'((ingest_beat / 16) % 8);
        ingest_write_address = 8'(128 * int'(other_buffer) + 16 * ((ingest_beat / 128) % 8) + ingest_beat % 16);
        ingest_beat          = ingest_beat + 1;
      end else if (ingest_mode == 2 && ($urandom % 4 != 0)) begin
        ingest_write         = 1'b1;
        ingest_write_bank    = 3'($urandom);
        ingest_write_address = 8'(128 * int'(other_buffer) + ($urandom % 128));
      end else if (ingest_mode == 3) begin
        if (ingest_beat >= restart_length) begin
          ingest_beat    = 0;
          restart_length = 1 + int'($urandom % 16);
        end
        ingest_write         = 1'b1;
        ingest_write_bank    = 3'd0;
        ingest_write_address = 8'(128 * int'(other_buffer) + ingest_beat);
        ingest_beat          = ingest_beat + 1;
      end else if (ingest_mode == 4) begin
        ingest_write         = 1'b1;
        ingest_write_bank    = 3'(ingest_beat % 8);
        ingest_write_address = 8'(128 * int'(other_buffer) + ($urandom % 128));
        ingest_beat          = ingest_beat + 1;
      end else if (ingest_mode == 5) begin
        ingest_write         = 1'b1;
        ingest_write_bank    = read ? read_bank : 3'($urandom);
        ingest_write_address = 8'(128 * int'(other_buffer) + (read ? int'(read_address[6:0]) : ($urandom % 128)));
      end

      // column reads
      if (column_mode == 1) begin
        column_read = !last_read;
      end else if (column_mode == 2) begin
        column_read = !last_read && ($urandom % 3 != 0);
      end
    end
    ingest_write_data = $urandom;
    for (int b = 0; b < 8; b++) begin
      column_address[b] = 8'(128 * int'(other_buffer) + ($urandom % 128));
    end

    // Here ingest and the column reads share the other buffer, which they
    // never do in the top, so a column read is moved off the word being
    // written to keep clear of the macro's read-during-write hazard.
    if (ingest_write && column_address[ingest_write_bank] == ingest_write_address) begin
      column_address[ingest_write_bank][0] = !column_address[ingest_write_bank][0];
    end
  end

  // Each column read's word stays in the bank's port 1 capture for the two
  // cycles after the read, whatever the sampler reads in between.
  logic [7:0][31:0] column_expected [3];
  logic [2:0]       column_pending;

  always @(posedge clk) begin
    if (reset) begin
      column_pending <= '0;
    end else begin
      for (int k = 1; k < 3; k++) begin
        for (int b = 0; b < 8; b++) begin
          if (column_pending[k] && column_data[b] !== column_expected[k][b]) begin
            fail($sformatf("bank %0d port 1 capture %h, the column read gave %h", b, column_data[b],
                           column_expected[k][b]));
          end
        end
      end
      column_pending <= {column_pending[1:0], column_read === 1'b1};
      column_expected[2] <= column_expected[1];
      column_expected[1] <= column_expected[0];
      for (int b = 0; b < 8; b++) begin
        column_expected[0][b] <= get_word(b, int'(column_address[b]));
      end
    end
  end

  // REFERENCE
  logic [168:0] expected_bits;
  logic [168:0] expected_valid;

  task automatic build_reference();
    longint ic;
    longint jc;
    ic = longint'(fit_u) >>> 16;
    jc = longint'(fit_v) >>> 16;
    expected_bits  = '0;
    expected_valid = '0;
    for (int rj = 0; rj < 13; rj++) begin
      for (int ri = 0; ri < 13; ri++) begin
        longint i;
        longint j;
        longint qx;
        longint qy;
        longint x;
        longint y;
        logic   light;
        i     = ic - 6 + ri;
        j     = jc - 6 + rj;
        qx    = 2 * longint'(fit_origin_x) + (2 * i + 1) * longint'(fit_a_x) + (2 * j + 1) * longint'(fit_b_x);
        qy    = 2 * longint'(fit_origin_y) + (2 * i + 1) * longint'(fit_a_y) + (2 * j + 1) * longint'(fit_b_y);
        x     = qx >>> 14;
        y     = qy >>> 14;
        light = ((i + j + longint'(fit_polarity)) % 2) == 0;
        if (x >= 0 && x < 64 && y >= 0 && y < 64) begin
          expected_valid[ri + 13 * rj] = 1'b1;
          expected_bits[ri + 13 * rj]  = (frame[y][x] >= fit_pixel_threshold) ^ light;
        end
      end
    end
  endtask

  // CHECKS
  int errors;
  int cycle;
  int releases;
  int longest;

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    errors = errors + 1;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset && release_frame) begin
      releases <= releases + 1;
      if (release_buffer != fit_buffer) begin
        fail("release of the wrong buffer");
      end
    end
    if (!reset && fit_ready && !fit_valid) begin
      fail("fit_ready without fit_valid");
    end
  end

  // FIT SOURCE AND CELL SINK
  task automatic run_fit(input string label, input int sink_delay, input int budget);
    int start_cycle;
    int done_cycle;
    int release_count;

    release_count = releases;
    if (fit_ok) begin
      build_reference();
    end
    @(negedge clk);
    if (!idle) begin
      fail($sformatf("%s: not idle before the fit", label));
    end
    fit_valid   = 1'b1;
    start_cycle = cycle;
    do begin
      @(posedge clk);
    end while (!fit_ready && (cycle - start_cycle < WAIT_LIMIT));

    // A sampler that the traffic starves gets the banks back once it stops,
    // so that the matrix is still checked and the bench goes on.
    if (!fit_ready) begin
      fail($sformatf("%s: no matrix %0d cycles after the fit, ingest mode %0d, column mode %0d", label, WAIT_LIMIT,
                     ingest_mode, column_mode));
      ingest_mode = 0;
      column_mode = 0;
      do begin
        @(posedge clk);
      end while (!fit_ready && (cycle - start_cycle < 2 * WAIT_LIMIT));
      if (!fit_ready) begin
        fail($sformatf("%s: no matrix with the traffic stopped either", label));
        reset = 1'b1;
        @(negedge clk);
        reset     = 1'b0;
        fit_valid = 1'b0;
        @(negedge clk);
        return;
      end
    end
    @(negedge clk);

    // The bundle is gone once it has been taken.
    fit_valid    = 1'b0;
    fit_origin_x = 22'($urandom);
    fit_origin_y = 22'($urandom);
    fit_a_x      = 22'($urandom);
    fit_a_y      = 22'($urandom);
    fit_b_x      = 22'($urandom);
    fit_b_y      = 22'($urandom);
    fit_u        = 24'($urandom);
    fit_v        = 24'($urandom);
    fit_count    = 8'($urandom);
    fit_pixel_threshold = 8'($urandom);

    if (!cells_valid) begin
      fail($sformatf("%s: no cells with the fit taken", label));
    end
    done_cycle = cycle;
    if (releases != release_count + 1) begin
      fail($sformatf("%s: %0d releases", label, releases - release_count));
    end
    repeat (sink_delay) begin
      @(negedge clk);
      if (!cells_valid || idle) begin
        fail($sformatf("%s: cells dropped before they were taken", label));
      end
    end
    cells_ready = 1'b1;
    @(negedge clk);
    cells_ready = 1'b0;
    @(negedge clk);
    if (cells_valid || !idle) begin
      fail($sformatf("%s: cells still held after they were taken", label));
    end
    if (done_cycle - start_cycle > longest) begin
      longest = done_cycle - start_cycle;
    end
    if (done_cycle - start_cycle > budget) begin
      fail($sformatf("%s: %0d cycles, more than %0d", label, done_cycle - start_cycle, budget));
    end
    $display("fit %-28s cycles %4d valid cells %3d", label, done_cycle - start_cycle, $countones(expected_valid));
  endtask

  // Checks the bundle while it is offered.
  logic               sent_ok;
  logic signed [21:0] sent_a_x;
  logic signed [21:0] sent_a_y;
  logic signed [23:0] sent_u;
  logic signed [23:0] sent_v;
  logic               sent_polarity;
  logic [7:0]         sent_count;

  always @(posedge clk) begin
    if (!reset && fit_valid) begin
      sent_ok       <= fit_ok;
      sent_a_x      <= fit_a_x;
      sent_a_y      <= fit_a_y;
      sent_u        <= fit_u;
      sent_v        <= fit_v;
      sent_polarity <= fit_polarity;
      sent_count    <= fit_count;
    end
    if (!reset && cells_valid && !fit_valid) begin
      if (cells_ok != sent_ok || cells_a_x != sent_a_x || cells_a_y != sent_a_y || cells_u != sent_u
          || cells_v != sent_v || cells_polarity != sent_polarity || cells_count != sent_count) begin
        fail("passed values differ from the fit");
      end
      if (sent_ok && (cell_valid != expected_valid)) begin
        fail($sformatf("valid mask %h, expected %h", cell_valid, expected_valid));
      end
      if (sent_ok && ((cell_bits & expected_valid) != expected_bits)) begin
        fail($sformatf("bits %h, expected %h", cell_bits & expected_valid, expected_bits));
      end
    end
  end

  // FITS
  task automatic random_frame();
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        frame[y][x] = 8'($urandom);
      end
    end
  endtask

  // A lattice of pitch and yaw that covers the frame, with the origin so
  // placed that cell (u, v) lies on the frame centre.
  task automatic realistic_fit(input real pitch, input real yaw);
    real    angle;
    longint ax;
    longint ay;
    longint u;
    longint v;
    angle   = yaw * 3.14159265358979 / 180.0;
    ax      = longint'(pitch * 8192.0 * $cos(angle));
    ay      = longint'(pitch * 8192.0 * $sin(angle));
    u       = longint'($urandom % (40 * 65536)) - 20 * 65536;
    v       = longint'($urandom % (40 * 65536)) - 20 * 65536;
    fit_a_x = 22'(ax);
    fit_a_y = 22'(ay);
    fit_b_x = 22'(-ay);
    fit_b_y = 22'(ax);
    fit_u   = 24'(u);
    fit_v   = 24'(v);
    fit_origin_x = 22'(262144 - (u * ax - v * ay) / 65536);
    fit_origin_y = 22'(262144 - (u * ay + v * ax) / 65536);
  endtask

  // Lattice vectors near 2^21 that cancel along the diagonal, so that Q uses
  // its full width and still lands in the frame.
  task automatic cancelling_fit(input int sign);
    longint big;
    big          = (longint'(1) << 21) - 1 - longint'($urandom % 64);
    fit_a_x      = 22'(sign * big);
    fit_b_x      = 22'(-sign * big);
    fit_a_y      = 22'(sign * big);
    fit_b_y      = 22'(-sign * (big - 300));
    fit_u        = 24'(sign > 0 ? (longint'(1) << 23) - 1 : -(longint'(1) << 23) + 1);
    fit_v        = fit_u;
    fit_origin_x = 22'(200000 + longint'($urandom % 100000));
    fit_origin_y = 22'(200000 + longint'($urandom % 100000));
  endtask

  task automatic random_fit();
    fit_origin_x = 22'($urandom);
    fit_origin_y = 22'($urandom);
    fit_a_x      = 22'($urandom);
    fit_a_y      = 22'($urandom);
    fit_b_x      = 22'($urandom);
    fit_b_y      = 22'($urandom);
    fit_u        = 24'($urandom);
    fit_v        = 24'($urandom);
  endtask

  task automatic fit_fields(input logic ok);
    fit_ok              = ok;
    fit_polarity        = 1'($urandom);
    fit_count           = 8'($urandom);
    fit_pixel_threshold = 8'($urandom);
    fit_buffer          = 1'($urandom);
  endtask

  // MODEL CASES
  logic [31:0] case_beats [CASE_COUNT * 1024];
  logic [31:0] case_fits [CASE_COUNT * 16];
  logic [31:0] case_cells [CASE_COUNT * 12];

  task automatic run_case(input int f, input string note = "");
    logic [168:0] model_bits;
    logic [168:0] model_valid;
    for (int n = 0; n < 1024; n++) begin
      for (int k = 0; k < 4; k++) begin
        frame[n / 16][4 * (n % 16) + k] = case_beats[1024 * f + n][8 * k +: 8];
      end
    end
    fit_fields(case_fits[16 * f] != 0);
    fit_origin_x        = 22'(case_fits[16 * f + 1]);
    fit_origin_y        = 22'(case_fits[16 * f + 2]);
    fit_a_x             = 22'(case_fits[16 * f + 3]);
    fit_a_y             = 22'(case_fits[16 * f + 4]);
    fit_b_x             = 22'(case_fits[16 * f + 5]);
    fit_b_y             = 22'(case_fits[16 * f + 6]);
    fit_u               = 24'(case_fits[16 * f + 7]);
    fit_v               = 24'(case_fits[16 * f + 8]);
    fit_polarity        = case_fits[16 * f + 9][0];
    fit_count           = 8'(case_fits[16 * f + 10]);
    fit_pixel_threshold = 8'(case_fits[16 * f + 11]);
    switch_buffers(fit_buffer);
    if (fit_ok) begin
      build_reference();
      for (int w = 0; w < 6; w++) begin
        model_bits[32 * w +: 32]  = (w == 5) ? {23'd0, case_cells[12 * f + w][8:0]} : case_cells[12 * f + w];
        model_valid[32 * w +: 32] = (w == 5) ? {23'd0, case_cells[12 * f + 6 + w][8:0]} : case_cells[12 * f + 6 + w];
      end
      if (model_valid != expected_valid || (model_bits & model_valid) != expected_bits) begin
        fail($sformatf("case %0d: the model's matrix differs from the bench reference", f));
      end
    end
    run_fit($sformatf("case %0d%s", f, note), 3, SAMPLER_BUDGET);
  endtask

  // SEQUENCE
  initial begin
    int seed;
    errors        = 0;
    cycle         = 0;
    releases      = 0;
    longest       = 0;
    fit_valid     = 1'b0;
    cells_ready   = 1'b0;
    ingest_mode   = 0;
    column_mode   = 0;
    ingest_beat   = 0;
    other_buffer  = 1'b1;
    traffic_pause = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh("tests/cases/frames.hex", case_beats);
    $readmemh("tests/cases/fits.hex", case_fits);
    $readmemh("tests/cases/cells.hex", case_cells);

    reset = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    // Model cases, with ingest at the full stream rate and a sweep's column
    // reads in every other case.
    for (int f = 0; f < CASE_COUNT; f++) begin
      ingest_mode = 1;
      column_mode = (f % 2 == 0) ? 1 : 0;
      run_case(f);
    end

    // Lattices at several yaws and pitches.
    for (int trial = 0; trial < 12; trial++) begin
      ingest_mode = trial % 3;
      column_mode = (trial / 3) % 3;
      random_frame();
      fit_fields(1'b1);
      realistic_fit(4.5 + 0.1 * (trial % 11), -45.0 + 7.5 * trial);
      switch_buffers(fit_buffer);
      run_fit($sformatf("lattice %0d, ingest %0d, columns %0d", trial, ingest_mode, column_mode), trial % 4,
              SAMPLER_BUDGET);
    end

    // Full-width centres.
    ingest_mode = 1;
    column_mode = 1;
    for (int sign = -1; sign <= 1; sign += 2) begin
      random_frame();
      fit_fields(1'b1);
      cancelling_fit(sign);
      switch_buffers(fit_buffer);
      run_fit($sformatf("cancelling %0d", sign), 1, SAMPLER_BUDGET);
    end

    // Random fits, mostly outside the frame.
    for (int trial = 0; trial < 6; trial++) begin
      ingest_mode = 2;
      column_mode = (trial % 2 == 0) ? 2 : 0;
      random_frame();
      fit_fields(1'b1);
      random_fit();
      switch_buffers(fit_buffer);
      run_fit($sformatf("random %0d", trial), 0, SAMPLER_BUDGET);
    end

    // Failed fits release the buffer at once.
    for (int trial = 0; trial < 3; trial++) begin
      fit_fields(1'b0);
      random_fit();
      run_fit($sformatf("failed %0d", trial), 2 * trial, 4);
    end

    // A reset while sampling, then a fit as usual.
    random_frame();
    fit_fields(1'b1);
    realistic_fit(5.0, 12.0);
    switch_buffers(fit_buffer);
    @(negedge clk);
    fit_valid = 1'b1;
    repeat (60) @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    reset     = 1'b0;
    fit_valid = 1'b0;
    @(negedge clk);
    if (!idle || cells_valid || fit_ready || read || release_frame) begin
      fail("not idle after reset");
    end
    run_fit("after reset", 1, SAMPLER_BUDGET);

    // Ingest writing in every cycle, as a stream of frame starts does, must
    // not hold the sampler beyond its budget, with port 1 free or under
    // column reads.
    for (int mode = 3; mode <= 5; mode++) begin
      for (int columns = 0; columns <= 2; columns++) begin
        ingest_mode = mode;
        column_mode = columns;
        ingest_beat = 0;
        run_case(0, $sformatf(", ingest %0d, columns %0d", mode, columns));
        for (int trial = 1; trial < 3; trial++) begin
          ingest_mode = mode;
          column_mode = columns;
          random_frame();
          fit_fields(1'b1);
          realistic_fit(4.6 + 0.4 * trial, -30.0 + 25.0 * trial);
          switch_buffers(fit_buffer);
          run_fit($sformatf("lattice %0d, ingest %0d, columns %0d", trial, mode, columns), 1, SAMPLER_BUDGET);
        end
      end
    end
    ingest_mode = 0;
    column_mode = 0;

    $display("FIGURE sampler_cycles %0d", longest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(HALF * 2 * 200000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
