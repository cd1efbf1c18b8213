// Window decoder testbench: matrices drawn from the stage pattern code against a reference vote.
`timescale 1ns / 1ps

module window_decoder_tb;

  `include "cases.svh"

  localparam real HALF   = 4.8075;
  localparam int  PERIOD = 1023;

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
  logic               table_ready;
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
  logic [1:0]         log_read_enable;
  logic [1:0][8:0]    log_read_address;
  logic [1:0][31:0]   log_read_data;
  logic               decode_valid;
  logic               decode_ready;
  logic               decode_ok;
  logic [9:0]         decode_x_offset;
  logic [9:0]         decode_y_offset;
  logic [5:0]         decode_x_margin;
  logic [5:0]         decode_y_margin;
  logic signed [21:0] decode_a_x;
  logic signed [21:0] decode_a_y;
  logic signed [23:0] decode_u;
  logic signed [23:0] decode_v;
  logic [7:0]         decode_count;
  logic               idle;
  logic [1:0]         log_write;
  logic [8:0]         log_write_address;
  logic [31:0]        log_write_data;

  window_decoder dut (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (1'b0),
      .table_ready     (table_ready),
      .cells_valid     (cells_valid),
      .cells_ready     (cells_ready),
      .cells_ok        (cells_ok),
      .cell_bits       (cell_bits),
      .cell_valid      (cell_valid),
      .cells_a_x       (cells_a_x),
      .cells_a_y       (cells_a_y),
      .cells_u         (cells_u),
      .cells_v         (cells_v),
      .cells_polarity  (cells_polarity),
      .cells_count     (cells_count),
      .log_read_enable (log_read_enable),
      .log_read_address(log_read_address),
      .log_read_data   (log_read_data),
      .decode_valid    (decode_valid),
      .decode_ready    (decode_ready),
      .decode_ok       (decode_ok),
      .decode_x_offset (decode_x_offset),
      .decode_y_offset (decode_y_offset),
      .decode_x_margin (decode_x_margin),
      .decode_y_margin (decode_y_margin),
      .decode_a_x      (decode_a_x),
      .decode_a_y      (decode_a_y),
      .decode_u        (decode_u),
      .decode_v        (decode_v),
      .decode_count    (decode_count),
      .idle            (idle)
  );

  log_table_builder u_builder (
      .clk          (clk),
      .reset        (reset),
      .write        (log_write),
      .write_address(log_write_address),
      .write_data   (log_write_data),
      .table_ready  (table_ready)
  );

  for (genvar b = 0; b < 2; b++) begin : banks
    log_bank u_bank (
        .clk             (clk),
        .test_enable     (1'b0),
        .port0_write     (log_write[b]),
        .port0_address   (log_write_address),
        .port0_write_data(log_write_data),
        .port1_enable    (log_read_enable[b]),
        .port1_address   (log_read_address[b]),
        .port1_read_data (log_read_data[b])
    );
  end

  // STAGE PATTERN CODE
  logic       code [PERIOD];  // m
  logic [10:0] log_entry [1024];

  task automatic build_code();
    for (int n = 0; n < PERIOD; n++) begin
      code[n] = (n == 0);
      if (n >= 10) begin
        code[n] = code[n - 7] ^ code[n - 10];
      end
    end
    for (int w = 0; w < 1024; w++) begin
      log_entry[w] = '0;
    end
    for (int p = 0; p < PERIOD; p++) begin
      int window;
      window = 0;
      for (int t = 0; t < 10; t++) begin
        window |= int'(code[(p + t) % PERIOD]) << t;
      end
      log_entry[window] = {1'b1, 10'(p)};
    end
  endtask

  function automatic int wrap(input int value);
    return ((value % PERIOD) + PERIOD) % PERIOD;
  endfunction

  function automatic int centre_cell(input logic signed [23:0] lattice);
    return int'(lattice) >>> 16;
  endfunction

  function automatic logic is_light(input int ri, input int rj);
    int i;
    int j;
    i = centre_cell(cells_u) - 6 + ri;
    j = centre_cell(cells_v) - 6 + rj;
    return ((i + j + int'(cells_polarity)) % 2) == 0;
  endfunction

  // Frame cell (i, j) is stage cell (X0 + i, Y0 + j); a light cell carries
  // m[X] and a dark cell m[Y].
  task automatic draw_cells(input int x0, input int y0);
    for (int rj = 0; rj < 13; rj++) begin
      for (int ri = 0; ri < 13; ri++) begin
        int i;
        int j;
        i = centre_cell(cells_u) - 6 + ri;
        j = centre_cell(cells_v) - 6 + rj;
        cell_bits[ri + 13 * rj]  = is_light(ri, rj) ? code[wrap(x0 + i)] : code[wrap(y0 + j)];
        cell_valid[ri + 13 * rj] = 1'b1;
      end
    end
  endtask

  // REFERENCE
  int expected_offset [2];
  int expected_margin [2];

  task automatic vote(input int axis);
    int values [$];
    int counts [$];
    int winner;
    int runner;
    for (int pair = 0; pair < 12; pair++) begin
      for (int r0 = 0; r0 < 4; r0++) begin
        int   window;
        logic complete;
        int   first;
        int   candidate;
        int   seen;
        window   = 0;
        complete = 1'b1;
        for (int t = 0; t < 10; t++) begin
          int ri;
          int rj;
          if (axis == 0) begin
            ri = r0 + t;
            rj = is_light(ri, pair) ? pair : pair + 1;
          end else begin
            rj = r0 + t;
            ri = !is_light(pair, rj) ? pair : pair + 1;
          end
          complete = complete && cell_valid[ri + 13 * rj];
          window |= int'(cell_bits[ri + 13 * rj]) << t;
        end
        if (!complete || !log_entry[window][10]) continue;
        first     = (axis == 0 ? centre_cell(cells_u) : centre_cell(cells_v)) - 6 + r0;
        candidate = wrap(int'(log_entry[window][9:0]) - first);
        seen      = -1;
        for (int n = 0; n < values.size(); n++) begin
          if (values[n] == candidate) seen = n;
        end
        if (seen < 0) begin
          values.push_back(candidate);
          counts.push_back(1);
        end else begin
          counts[seen]++;
        end
      end
    end
    winner = -1;
    for (int n = 0; n < values.size(); n++) begin
      if (winner < 0 || counts[n] > counts[winner]) winner = n;
    end
    runner = 0;
    for (int n = 0; n < values.size(); n++) begin
      if (n != winner && counts[n] > runner) runner = counts[n];
    end
    expected_offset[axis] = (winner < 0) ? 0 : values[winner];
    expected_margin[axis] = (winner < 0) ? 0 : counts[winner] - runner;
  endtask

  // CHECKS
  int errors;
  int cycle;
  int longest;

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    errors = errors + 1;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset && cells_ready && !cells_valid) begin
      fail("cells_ready without cells_valid");
    end
  end

  // The bundle is held until it is taken.
  logic        offered;
  logic [58:0] offered_word;
  logic [58:0] present_word;

  assign present_word = {decode_ok, decode_x_offset, decode_y_offset, decode_x_margin, decode_y_margin,
                         decode_count, decode_a_x[8:0], decode_u[8:0]};

  always @(posedge clk) begin
    if (reset) begin
      offered <= 1'b0;
    end else begin
      if (offered && !(decode_valid && present_word == offered_word)) begin
        fail("decode bundle changed before it was taken");
      end
      offered      <= decode_valid && !decode_ready;
      offered_word <= present_word;
    end
  end

  // MATRIX SOURCE AND DECODE SINK
  int sink_delay;

  // A matrix offered while a result waits finds the decoder busy, so the
  // idle check is left to the matrices offered to an idle decoder.
  task automatic decode_matrix(input string label, input logic check_offsets);
    int start_cycle;
    int done_cycle;
    vote(0);
    vote(1);
    @(negedge clk);
    if (!idle && !cells_valid) begin
      fail($sformatf("%s: not idle before the matrix", label));
    end
    cells_valid = 1'b1;
    wait (table_ready);
    @(negedge clk);
    start_cycle = cycle;
    // The matrix is taken with the result, and the source drops it after the
    // edge that takes it.
    while (!decode_valid) begin
      if (cells_ready) begin
        fail($sformatf("%s: matrix taken before the result", label));
      end
      @(negedge clk);
      if (cycle - start_cycle > 1000) begin
        fail($sformatf("%s: no result", label));
        break;
      end
    end
    done_cycle = cycle;
    if (!cells_ready) begin
      fail($sformatf("%s: matrix not taken with the result", label));
    end
    @(negedge clk);
    cells_valid = 1'b0;
    if (cells_ready) begin
      fail($sformatf("%s: cells_ready longer than one cycle", label));
    end

    if (decode_ok != cells_ok || decode_a_x != cells_a_x || decode_a_y != cells_a_y || decode_u != cells_u
        || decode_v != cells_v || decode_count != cells_count) begin
      fail($sformatf("%s: passed values differ", label));
    end
    if (cells_ok && check_offsets) begin
      if (int'(decode_x_offset) != expected_offset[0] || int'(decode_x_margin) != expected_margin[0]) begin
        fail($sformatf("%s: X0 %0d margin %0d, expected %0d margin %0d", label, decode_x_offset, decode_x_margin,
                       expected_offset[0], expected_margin[0]));
      end
      if (int'(decode_y_offset) != expected_offset[1] || int'(decode_y_margin) != expected_margin[1]) begin
        fail($sformatf("%s: Y0 %0d margin %0d, expected %0d margin %0d", label, decode_y_offset, decode_y_margin,
                       expected_offset[1], expected_margin[1]));
      end
    end
    if (done_cycle - start_cycle > longest) begin
      longest = done_cycle - start_cycle;
    end
    if (done_cycle - start_cycle > 300) begin
      fail($sformatf("%s: %0d cycles, more than 300", label, done_cycle - start_cycle));
    end
    $display("matrix %-30s X0 %4d margin %2d  Y0 %4d margin %2d  cycles %0d", label, decode_x_offset,
             decode_x_margin, decode_y_offset, decode_y_margin, done_cycle - start_cycle);
  endtask

  task automatic take_result(input string label);
    repeat (sink_delay) begin
      @(negedge clk);
      if (!decode_valid || idle) begin
        fail($sformatf("%s: result dropped before it was taken", label));
      end
    end
    decode_ready = 1'b1;
    @(negedge clk);
    decode_ready = 1'b0;
    @(negedge clk);
    if (decode_valid || (!idle && !cells_valid)) begin
      fail($sformatf("%s: result held after it was taken", label));
    end
  endtask

  task automatic run_matrix(input string label, input logic check_offsets);
    decode_matrix(label, check_offsets);
    take_result(label);
  endtask

  task automatic fit_fields(input int ic, input int jc);
    cells_ok       = 1'b1;
    cells_u        = 24'(ic * 65536 + int'($urandom % 65536));
    cells_v        = 24'(jc * 65536 + int'($urandom % 65536));
    cells_polarity = 1'($urandom);
    cells_a_x      = 22'($urandom);
    cells_a_y      = 22'($urandom);
    cells_count    = 8'($urandom);
  endtask

  task automatic random_position(output int x0, output int y0);
    x0 = int'($urandom % PERIOD);
    y0 = int'($urandom % PERIOD);
    fit_fields(int'($urandom % 256) - 128, int'($urandom % 256) - 128);
    draw_cells(x0, y0);
  endtask

  // MODEL CASES
  logic [31:0] case_fits [CASE_COUNT * 16];
  logic [31:0] case_cells [CASE_COUNT * 12];
  logic [31:0] case_expected [CASE_COUNT * 16];

  task automatic run_case(input int f);
    cells_ok       = case_fits[16 * f] != 0;
    cells_a_x      = 22'(case_fits[16 * f + 3]);
    cells_a_y      = 22'(case_fits[16 * f + 4]);
    cells_u        = 24'(case_fits[16 * f + 7]);
    cells_v        = 24'(case_fits[16 * f + 8]);
    cells_polarity = case_fits[16 * f + 9][0];
    cells_count    = 8'(case_fits[16 * f + 10]);
    for (int w = 0; w < 6; w++) begin
      cell_bits[32 * w +: 32]  = (w == 5) ? {23'd0, case_cells[12 * f + w][8:0]} : case_cells[12 * f + w];
      cell_valid[32 * w +: 32] = (w == 5) ? {23'd0, case_cells[12 * f + 6 + w][8:0]} : case_cells[12 * f + 6 + w];
    end
    if (cells_ok) begin
      vote(0);
      vote(1);
      if (expected_offset[0] != int'(case_expected[16 * f + 8]) || expected_offset[1] != int'(case_expected[16 * f + 9])
          || expected_margin[0] != int'(case_expected[16 * f + 10])
          || expected_margin[1] != int'(case_expected[16 * f + 11])) begin
        fail($sformatf("case %0d: bench reference differs from the model", f));
      end
    end
    run_matrix($sformatf("case %0d", f), 1'b1);
  endtask

  // SEQUENCE
  initial begin
    int   seed;
    int   x0;
    int   y0;
    logic tie_found;
    errors       = 0;
    cycle        = 0;
    longest      = 0;
    cells_valid  = 1'b0;
    decode_ready = 1'b0;
    sink_delay   = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_code();
    $readmemh("tests/cases/fits.hex", case_fits);
    $readmemh("tests/cases/cells.hex", case_cells);
    $readmemh("tests/cases/expected.hex", case_expected);

    // The first matrix waits for the table, which is built after reset.
    reset = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    random_position(x0, y0);
    run_matrix("before the table", 1'b1);
    if (decode_x_offset != 10'(x0) || decode_y_offset != 10'(y0) || decode_x_margin != 6'd48
        || decode_y_margin != 6'd48) begin
      fail("clean matrix not decoded to its position with full margins");
    end

    // Model cases.
    for (int f = 0; f < CASE_COUNT; f++) begin
      sink_delay = f % 4;
      run_case(f);
    end

    // Clean matrices at random positions, centre cells and parities.
    for (int trial = 0; trial < 8; trial++) begin
      random_position(x0, y0);
      run_matrix($sformatf("clean %0d", trial), 1'b1);
      if (decode_x_offset != 10'(x0) || decode_y_offset != 10'(y0)) begin
        fail($sformatf("clean %0d: decoded %0d %0d, drawn at %0d %0d", trial, decode_x_offset, decode_y_offset,
                       x0, y0));
      end
    end

    // Positions next to the wrap.
    for (int trial = 0; trial < 4; trial++) begin
      x0 = (trial % 2 == 0) ? 1022 - trial : trial;
      y0 = (trial % 2 == 0) ? trial : 1022 - trial;
      fit_fields(int'($urandom % 16) - 8, int'($urandom % 16) - 8);
      draw_cells(x0, y0);
      run_matrix($sformatf("wrap %0d", trial), 1'b1);
    end

    // Invalid samples and flipped bits, for margins below the full count.
    for (int trial = 0; trial < 8; trial++) begin
      random_position(x0, y0);
      for (int n = 0; n < 169; n++) begin
        if ($urandom % 100 < 4 + 2 * trial) cell_bits[n] = !cell_bits[n];
        if ($urandom % 100 < 3) cell_valid[n] = 1'b0;
        if (!cell_valid[n]) cell_bits[n] = 1'($urandom);
      end
      run_matrix($sformatf("damaged %0d", trial), 1'b1);
    end

    // Random bits: many candidates, ties and small margins.
    for (int trial = 0; trial < 6; trial++) begin
      fit_fields(int'($urandom % 256) - 128, int'($urandom % 256) - 128);
      for (int n = 0; n < 169; n++) begin
        cell_bits[n]  = 1'($urandom);
        cell_valid[n] = ($urandom % 100) < 97;
      end
      run_matrix($sformatf("random %0d", trial), 1'b1);
    end

    // Two positions split the windows, so the counts tie and the first value
    // seen wins. Pair 0 loses its windows, so that 20 windows of each value
    // remain; the split pair between them can still add a vote by chance, so
    // positions are drawn until the reference has a tie on both axes.
    tie_found = 1'b0;
    for (int attempt = 0; attempt < 20 && !tie_found; attempt++) begin
      random_position(x0, y0);
      for (int rj = 0; rj < 7; rj++) begin
        for (int ri = 0; ri < 13; ri++) begin
          if (is_light(ri, rj)) cell_bits[ri + 13 * rj] = code[wrap(x0 + 100 + centre_cell(cells_u) - 6 + ri)];
        end
      end
      for (int rj = 0; rj < 13; rj++) begin
        for (int ri = 0; ri < 7; ri++) begin
          if (!is_light(ri, rj)) cell_bits[ri + 13 * rj] = code[wrap(y0 + 200 + centre_cell(cells_v) - 6 + rj)];
        end
      end
      for (int ri = 3; ri <= 9; ri++) begin
        if (is_light(ri, 0)) begin
          cell_valid[ri] = 1'b0;
          break;
        end
      end
      for (int rj = 3; rj <= 9; rj++) begin
        if (!is_light(0, rj)) begin
          cell_valid[13 * rj] = 1'b0;
          break;
        end
      end
      vote(0);
      vote(1);
      tie_found = (expected_margin[0] == 0) && (expected_margin[1] == 0);
    end
    if (!tie_found) begin
      fail("no tie drawn");
    end
    run_matrix("tie", 1'b1);
    if (decode_x_offset != 10'(wrap(x0 + 100)) || decode_x_margin != 6'd0 || decode_y_offset != 10'(wrap(y0 + 200))
        || decode_y_margin != 6'd0) begin
      fail("tie not won by the first value seen");
    end

    // All-zero windows (w = 0) are not in the table.
    fit_fields(0, 0);
    cell_bits  = '0;
    cell_valid = '1;
    run_matrix("zero windows", 1'b1);
    if (decode_x_offset != 10'd0 || decode_x_margin != 6'd0 || decode_y_offset != 10'd0 || decode_y_margin != 6'd0) begin
      fail("zero windows gave a candidate");
    end

    // No complete window at all.
    random_position(x0, y0);
    for (int n = 0; n < 169; n += 5) begin
      cell_valid[n] = 1'b0;
    end
    run_matrix("no complete window", 1'b1);
    if (decode_x_margin != 6'd0 || decode_y_margin != 6'd0 || decode_x_offset != 10'd0) begin
      fail("no complete window gave a candidate");
    end

    // The next matrix offered while a result waits, with other passed
    // values, must neither start nor reach the result before it is taken.
    random_position(x0, y0);
    sink_delay = 0;
    decode_matrix("result waiting", 1'b1);
    begin
      logic [58:0] waiting_word;
      waiting_word = present_word;
      random_position(x0, y0);
      cells_count = ~decode_count;
      cells_valid = 1'b1;
      repeat (20) begin
        @(negedge clk);
        if (cells_ready || !decode_valid) begin
          fail("next matrix taken while a result waits");
        end
        if (present_word != waiting_word) begin
          fail("waiting result changed by the next matrix");
        end
      end
    end
    take_result("result waiting");
    decode_matrix("offered while a result waits", 1'b1);
    take_result("offered while a result waits");
    if (decode_x_offset != 10'(x0) || decode_y_offset != 10'(y0)) begin
      fail($sformatf("offered while a result waits: decoded %0d %0d, drawn at %0d %0d", decode_x_offset,
                     decode_y_offset, x0, y0));
    end

    // A failed fit passes at once.
    random_position(x0, y0);
    cells_ok = 1'b0;
    run_matrix("failed fit", 1'b0);

    // A reset while decoding, then a matrix as usual; the table is rebuilt.
    random_position(x0, y0);
    @(negedge clk);
    cells_valid = 1'b1;
    repeat (80) @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    reset       = 1'b0;
    cells_valid = 1'b0;
    @(negedge clk);
    if (!idle || decode_valid || cells_ready || (log_read_enable != 2'b00)) begin
      fail("not idle after reset");
    end
    random_position(x0, y0);
    run_matrix("after reset", 1'b1);

    $display("FIGURE decoder_cycles %0d", longest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(HALF * 2 * 100000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
