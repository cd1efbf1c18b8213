// Peak finder testbench: preloaded maps against a reference of the suppression and interpolation rules.
`timescale 1ns / 1ps

module peak_finder_tb;

  `include "cases.svh"

  localparam real HALF      = 4.8075;
  localparam int  POSITIONS = 57;
  localparam int  ENTRIES   = POSITIONS * POSITIONS;

  // SWEEP TIMING
  // Map row py is complete when its last column, read 64 (py + 1) cycles
  // after the sweep start, has been written at most ten cycles later, and
  // rows_written counts it in the next cycle. The bench clears rows_written
  // a cycle after the frame start and waits a row gap plus ROW_LATENCY for
  // row 0, so row py shows from 64 (py + 1) + 11 cycles on, the last row
  // from 3,659.
  localparam int ROW_CYCLES  = 3648 / POSITIONS;
  localparam int ROW_LATENCY = 10;

  // The peak finder is idle from the edge that takes the end token, frame
  // control registers the next sweep start in the cycle after, and the peak
  // finder takes it at the edge after that. Frames therefore start two cycles
  // after the token, and a period of 5,000 cycles leaves 4,998 for the token.
  localparam int FRAME_END_LIMIT = 5000 - 2;
  localparam int TAIL_LIMIT      = 120;  // after the last map row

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
  logic             frame_start;
  logic [10:0]      corner_threshold;
  logic [5:0]       rows_written;
  logic [3:0]       map_read_enable;
  logic [3:0][8:0]  map_read_address;
  logic [3:0][31:0] map_read_data;
  logic             corner_valid;
  logic             corner_ready;
  logic             corner_end;
  logic [10:0]      corner_x;
  logic [10:0]      corner_y;
  logic             corner_polarity;
  logic [3:0]       corner_orientation;
  logic             idle;
  logic [31:0]      corner_signature;
  logic [15:0]      corner_count;

  peak_finder dut (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (1'b0),
      .frame_start       (frame_start),
      .corner_threshold  (corner_threshold),
      .rows_written      (rows_written),
      .map_read_enable   (map_read_enable),
      .map_read_address  (map_read_address),
      .map_read_data     (map_read_data),
      .corner_valid      (corner_valid),
      .corner_ready      (corner_ready),
      .corner_end        (corner_end),
      .corner_x          (corner_x),
      .corner_y          (corner_y),
      .corner_polarity   (corner_polarity),
      .corner_orientation(corner_orientation),
      .idle              (idle),
      .corner_signature  (corner_signature),
      .corner_count      (corner_count)
  );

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

  // MAP CONTENTS
  // Rows are put into the macros as rows_written counts them, and every other
  // word holds random data, so an early read or a read of the unused upper
  // half of word 28 gives wrong corners.
  logic [15:0] map [POSITIONS][POSITIONS];  // [py][px]

  task automatic put_word(input int bank, input int address, input logic [31:0] value);
    case (bank)
      0: banks[0].u_bank.u_sram.mem[address] = value;
      1: banks[1].u_bank.u_sram.mem[address] = value;
      2: banks[2].u_bank.u_sram.mem[address] = value;
      default: banks[3].u_bank.u_sram.mem[address] = value;
    endcase
  endtask

  function automatic logic [31:0] get_word(input int bank, input int address);
    case (bank)
      0: return banks[0].u_bank.u_sram.mem[address];
      1: return banks[1].u_bank.u_sram.mem[address];
      2: return banks[2].u_bank.u_sram.mem[address];
      default: return banks[3].u_bank.u_sram.mem[address];
    endcase
  endfunction

  task automatic scramble_banks();
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 512; a++) begin
        put_word(b, a, $urandom);
      end
    end
  endtask

  task automatic put_row(input int py);
    for (int px = 0; px < POSITIONS; px++) begin
      int          address;
      logic [31:0] word;
      address = 29 * (py / 4) + px / 2;
      word    = get_word(py % 4, address);
      if (px % 2 == 0) begin
        word[15:0] = map[py][px];
      end else begin
        word[31:16] = map[py][px];
      end
      put_word(py % 4, address, word);
    end
  endtask

  // REFERENCE
  logic [31:0] expected_words [$];
  logic [31:0] expected_signature;
  int          expected_dx [$];
  int          expected_dy [$];

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    for (int i = 31; i >= 0; i--) begin
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ data[i]) ? 32'h04C1_1DB7 : 32'h0);
    end
    return crc;
  endfunction

  function automatic int score(input int py, input int px);
    return int'(map[py][px][15:5]);
  endfunction

  function automatic int step(input int centre, input int minus_side, input int plus_side);
    int curvature;
    curvature = 2 * centre - minus_side - plus_side;
    if (curvature == 0) begin
      return 0;
    end
    return (16 * (plus_side - minus_side)) / curvature;
  endfunction

  task automatic build_reference(input int threshold);
    expected_words.delete();
    expected_dx.delete();
    expected_dy.delete();
    expected_signature = 32'hFFFF_FFFF;
    for (int py = 1; py < POSITIONS - 1; py++) begin
      for (int px = 1; px < POSITIONS - 1; px++) begin
        int          s;
        int          dx;
        int          dy;
        logic [31:0] word;
        s = score(py, px);
        if (s < threshold) continue;
        if (!(s > score(py - 1, px - 1) && s > score(py - 1, px) && s > score(py - 1, px + 1)
              && s > score(py, px - 1))) continue;
        if (!(s >= score(py, px + 1) && s >= score(py + 1, px - 1) && s >= score(py + 1, px)
              && s >= score(py + 1, px + 1))) continue;
        dx   = step(s, score(py, px - 1), score(py, px + 1));
        dy   = step(s, score(py - 1, px), score(py + 1, px));
        word = {5'd0, 11'(32 * (px + 4) + dx), 11'(32 * (py + 4) + dy), map[py][px][4:0]};
        expected_words.push_back(word);
        expected_dx.push_back(dx);
        expected_dy.push_back(dy);
        expected_signature = crc_word(expected_signature, word);
      end
    end
  endtask

  // CHECKS
  int errors;

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    errors = errors + 1;
  endtask

  // Only written rows are read, and only words 0 to 28 of a row.
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!reset && map_read_enable[b]) begin
        int row;
        row = 4 * (int'(map_read_address[b]) / 29) + b;
        if (row >= int'(rows_written)) begin
          fail($sformatf("read of map row %0d with %0d rows written", row, rows_written));
        end
      end
    end
  end

  // Every map read takes three neighbouring rows, one from each of three banks,
  // at one word. The fourth bank then holds row py + 2, which the correlator
  // may be writing through its own port, so it must not be read.
  int          read_checks;
  logic [28:0] words_read [POSITIONS];  // [middle row], words read with both neighbours

  always @(posedge clk) begin
    if (!reset && (map_read_enable != 4'd0)) begin
      int read_count;
      int read_rows [$];
      int read_words [$];
      read_checks = read_checks + 1;
      read_count  = 0;
      read_rows.delete();
      read_words.delete();
      for (int b = 0; b < 4; b++) begin
        if (map_read_enable[b]) begin
          read_count = read_count + 1;
          read_rows.push_back(4 * (int'(map_read_address[b]) / 29) + b);
          read_words.push_back(int'(map_read_address[b]) % 29);
        end
      end
      read_rows.sort();
      if (read_count != 3) begin
        fail($sformatf("map read of %0d banks (enables %b), expected three", read_count, map_read_enable));
      end else if ((read_rows[1] != read_rows[0] + 1) || (read_rows[2] != read_rows[1] + 1)
                   || (read_rows[1] < 1) || (read_rows[1] > POSITIONS - 2)) begin
        fail($sformatf("map read of rows %0d, %0d and %0d (enables %b), expected rows py - 1, py and py + 1",
                       read_rows[0], read_rows[1], read_rows[2], map_read_enable));
      end else if ((read_words[1] != read_words[0]) || (read_words[2] != read_words[0])) begin
        fail($sformatf("map read of rows %0d to %0d at words %0d, %0d and %0d, expected one word",
                       read_rows[0], read_rows[2], read_words[0], read_words[1], read_words[2]));
      end else begin
        words_read[read_rows[1]][read_words[0]] = 1'b1;
      end
    end
  end

  // The stream holds its word while it is not taken.
  logic        held_valid;
  logic [27:0] held_word;

  always @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && !(corner_valid && {corner_end, corner_x, corner_y, corner_polarity, corner_orientation}
                                            == held_word)) begin
        fail("corner stream changed before it was taken");
      end
      held_valid <= corner_valid && !corner_ready;
      held_word  <= {corner_end, corner_x, corner_y, corner_polarity, corner_orientation};
    end
  end

  // STREAM SINK
  int          ready_percent;
  int          stall_start;
  int          stall_length;
  logic [31:0] received_words [$];
  logic        end_seen;
  int          cycle;
  int          end_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    corner_ready = (($urandom % 100) < ready_percent) && !(cycle >= stall_start && cycle < stall_start + stall_length);
  end

  always @(posedge clk) begin
    if (!reset && corner_valid && corner_ready) begin
      if (corner_end) begin
        if (end_seen) begin
          fail("second end token");
        end
        end_seen  <= 1'b1;
        end_cycle <= cycle;
      end else begin
        if (end_seen) begin
          fail("corner after the end token");
        end
        received_words.push_back({5'd0, corner_x, corner_y, corner_polarity, corner_orientation});
      end
    end
  end

  // FRAME
  int row_gap_min;
  int row_gap_max;
  int last_row_cycle;
  int longest_tail;
  int first_row_delay;
  bit timing_checked;

  task automatic run_frame(input string label, input int threshold);
    int start_cycle;
    build_reference(threshold);
    scramble_banks();
    received_words.delete();
    end_seen = 1'b0;
    foreach (words_read[py]) begin
      words_read[py] = '0;
    end

    @(negedge clk);
    if (!idle) begin
      fail($sformatf("%s: not idle before the frame", label));
    end
    corner_threshold = 11'(threshold);
    frame_start      = 1'b1;
    start_cycle      = cycle;
    @(negedge clk);
    frame_start  = 1'b0;
    rows_written = '0;
    if (idle) begin
      fail($sformatf("%s: idle while holding a frame", label));
    end

    // rows_written reads 0 for at least the cycle after the sweep start.
    for (int py = 0; py < POSITIONS; py++) begin
      repeat (row_gap_min + ($urandom % (row_gap_max - row_gap_min + 1)) + ((py == 0) ? first_row_delay : 0))
        @(negedge clk);
      put_row(py);
      rows_written = 6'(py + 1);
    end
    last_row_cycle = cycle;

    fork
      begin
        wait (end_seen);
      end
      begin
        repeat (200000) @(negedge clk);
        fail($sformatf("%s: no end token", label));
      end
    join_any
    disable fork;
    @(negedge clk);
    @(negedge clk);

    if (!idle) begin
      fail($sformatf("%s: not idle after the end token", label));
    end
    if (received_words.size() != expected_words.size()) begin
      fail($sformatf("%s: %0d corners, expected %0d", label, received_words.size(), expected_words.size()));
    end
    for (int n = 0; n < received_words.size() && n < expected_words.size(); n++) begin
      if (received_words[n] != expected_words[n]) begin
        fail($sformatf("%s: corner %0d is %h, expected %h", label, n, received_words[n], expected_words[n]));
        break;
      end
    end
    if (corner_signature != expected_signature) begin
      fail($sformatf("%s: signature %h, expected %h", label, corner_signature, expected_signature));
    end
    if (int'(corner_count) != expected_words.size()) begin
      fail($sformatf("%s: count %0d, expected %0d", label, corner_count, expected_words.size()));
    end
    for (int py = 1; py < POSITIONS - 1; py++) begin
      if (words_read[py] != '1) begin
        fail($sformatf("%s: rows %0d to %0d read together at words %b, expected all 29", label, py - 1, py + 1,
                       words_read[py]));
        break;
      end
    end
    if (timing_checked && end_seen) begin
      if (end_cycle - start_cycle > FRAME_END_LIMIT) begin
        fail($sformatf("%s: end token %0d cycles after the frame start, limit %0d", label, end_cycle - start_cycle,
                       FRAME_END_LIMIT));
      end
      if (end_cycle - last_row_cycle > TAIL_LIMIT) begin
        fail($sformatf("%s: end token %0d cycles after the last map row, limit %0d", label,
                       end_cycle - last_row_cycle, TAIL_LIMIT));
      end
    end
    if (end_cycle - last_row_cycle > longest_tail) begin
      longest_tail = end_cycle - last_row_cycle;
    end
    $display("frame %-24s threshold %4d corners %4d cycles %6d tail %5d", label, threshold,
             expected_words.size(), end_cycle - start_cycle, end_cycle - last_row_cycle);
    rows_written = 6'd57;
  endtask

  // MAPS
  task automatic fill_random(input int limit);
    for (int py = 0; py < POSITIONS; py++) begin
      for (int px = 0; px < POSITIONS; px++) begin
        map[py][px] = {11'($urandom % (limit + 1)), 5'($urandom)};
      end
    end
  endtask

  // Peaks on every odd position, with neighbours that drive the steps to
  // their limits.
  task automatic fill_dense();
    for (int py = 0; py < POSITIONS; py++) begin
      for (int px = 0; px < POSITIONS; px++) begin
        map[py][px] = {11'($urandom % 64), 5'($urandom)};
      end
    end
    for (int py = 1; py < POSITIONS - 1; py += 2) begin
      for (int px = 1; px < POSITIONS - 1; px += 2) begin
        int s;
        s = 1024 + ($urandom % 1024);
        map[py][px][15:5] = 11'(s);
        case ($urandom % 4)
          0: begin
            map[py][px + 1][15:5] = 11'(s);
            map[py][px - 1][15:5] = 11'(0);
          end
          1: begin
            map[py][px - 1][15:5] = 11'(s - 1);
            map[py][px + 1][15:5] = 11'(0);
          end
          2: begin
            map[py + 1][px][15:5] = 11'(s);
            map[py - 1][px][15:5] = 11'(0);
          end
          default: begin
            map[py - 1][px][15:5] = 11'(s - 1);
            map[py + 1][px][15:5] = 11'(0);
          end
        endcase
      end
    end
  endtask

  // High scores on the border rows and columns, which are never corners but
  // suppress their neighbours.
  task automatic fill_border();
    fill_random(300);
    for (int n = 0; n < POSITIONS; n++) begin
      map[0][n][15:5]             = 11'(2047 - ($urandom % 8));
      map[POSITIONS - 1][n][15:5] = 11'(2047 - ($urandom % 8));
      map[n][0][15:5]             = 11'(2047 - ($urandom % 8));
      map[n][POSITIONS - 1][15:5] = 11'(2047 - ($urandom % 8));
      map[1][n][15:5]             = 11'(1500 + ($urandom % 500));
      map[n][POSITIONS - 2][15:5] = 11'(1500 + ($urandom % 500));
    end
  endtask

  // Corners on the marked positions, each neighbour a random margin below
  // its lowest adjacent corner, so that dx and dy spread over most of -16
  // to 16. Positions with no adjacent corner stay below the threshold.
  localparam int PATTERN_THRESHOLD = 1024;

  // Every corner row holds 28 corners at odd columns (LATTICE), rows
  // alternate between odd and even columns (STAGGERED), or only the last
  // nine corner rows, 39 to 55, are filled (LAST_ROWS).
  typedef enum {LATTICE, STAGGERED, LAST_ROWS} pattern_t;

  bit corner_wanted [POSITIONS][POSITIONS];

  task automatic fill_corners(input pattern_t pattern);
    foreach (corner_wanted[py, px]) begin
      corner_wanted[py][px] = 1'b0;
    end
    for (int py = 1; py < POSITIONS - 1; py += 2) begin
      for (int px = 1; px < POSITIONS - 1; px++) begin
        case (pattern)
          LATTICE:   corner_wanted[py][px] = (px % 2 == 1);
          STAGGERED: corner_wanted[py][px] = (px % 2 == ((py % 4 == 1) ? 1 : 0));
          default:   corner_wanted[py][px] = (px % 2 == 1) && (py >= 39);
        endcase
      end
    end

    for (int py = 0; py < POSITIONS; py++) begin
      for (int px = 0; px < POSITIONS; px++) begin
        if (corner_wanted[py][px]) begin
          map[py][px] = {11'(PATTERN_THRESHOLD + ($urandom % 1024)), 5'($urandom)};
        end
      end
    end
    for (int py = 0; py < POSITIONS; py++) begin
      for (int px = 0; px < POSITIONS; px++) begin
        int lowest;
        if (corner_wanted[py][px]) continue;
        lowest = 2048;
        for (int y = py - 1; y <= py + 1; y++) begin
          for (int x = px - 1; x <= px + 1; x++) begin
            if (y < 0 || y >= POSITIONS || x < 0 || x >= POSITIONS) continue;
            if (corner_wanted[y][x] && score(y, x) < lowest) begin
              lowest = score(y, x);
            end
          end
        end
        if (lowest == 2048) begin
          map[py][px] = {11'($urandom % PATTERN_THRESHOLD), 5'($urandom)};
        end else begin
          map[py][px] = {11'(lowest - 1 - ($urandom % 768)), 5'($urandom)};
        end
      end
    end
  endtask

  task automatic run_pattern(input string label, input pattern_t pattern, input int corners);
    fill_corners(pattern);
    run_frame(label, PATTERN_THRESHOLD);
    if (expected_words.size() != corners) begin
      fail($sformatf("%s: bench reference has %0d corners, the pattern %0d", label, expected_words.size(), corners));
    end
  endtask

  // SUB-PIXEL LIMITS
  // A step of +16 comes only where the right or lower neighbour equals the
  // centre. The maps below give -15 and +15 with one neighbour a point below
  // the centre and the other at least 31 below it.
  localparam int STEP_VALUES [4] = '{16, -15, 0, 15};

  int step_checks;

  // Corners on every odd position. Along each row the corners take dx of
  // +16, -15, 0 and +15 in turn, and down each column dy alike, so that every
  // pair of the two comes 49 times. Their scores are base, base + 1, base and
  // base on each axis, and one low value serves the neighbours between the
  // -15, 0 and +15 corners of a group.
  task automatic fill_steps_dense(output int corners);
    int base;
    base = PATTERN_THRESHOLD + ($urandom % (2045 - PATTERN_THRESHOLD + 1));
    for (int py = 0; py < POSITIONS; py++) begin
      for (int px = 0; px < POSITIONS; px++) begin
        map[py][px] = {11'($urandom % base), 5'($urandom)};
      end
    end
    for (int row = 0; row < 28; row++) begin
      for (int column = 0; column < 28; column++) begin
        map[2 * row + 1][2 * column + 1][15:5] = 11'(base + int'(column % 4 == 1) + int'(row % 4 == 1));
      end
    end

    for (int line = 0; line < 28; line++) begin
      int low_row;
      int low_column;
      for (int n = 0; n < 28; n++) begin
        int centre_row;
        int centre_column;
        if (n % 4 == 0) begin
          low_row    = $urandom % (base - 30);
          low_column = $urandom % (base - 30);
        end
        centre_row    = score(2 * line + 1, 2 * n + 1);
        centre_column = score(2 * n + 1, 2 * line + 1);
        case (n % 4)
          0: begin
            map[2 * line + 1][2 * n + 2][15:5] = 11'(centre_row);
            map[2 * n + 2][2 * line + 1][15:5] = 11'(centre_column);
          end
          3: begin
            map[2 * line + 1][2 * n + 2][15:5] = 11'(centre_row - 1);
            map[2 * n + 2][2 * line + 1][15:5] = 11'(centre_column - 1);
          end
          default: begin
            map[2 * line + 1][2 * n + 2][15:5] = 11'(low_row);
            map[2 * n + 2][2 * line + 1][15:5] = 11'(low_column);
          end
        endcase
      end
    end
    corners = 28 * 28;
  endtask

  // Corners six positions apart with their own neighbourhoods, each with one
  // of the sixteen pairs of dx and dy, on scores from the threshold to 2047.
  task automatic fill_steps_sparse(output int corners);
    corners = 0;
    for (int py = 0; py < POSITIONS; py++) begin
      for (int px = 0; px < POSITIONS; px++) begin
        map[py][px] = {11'($urandom % PATTERN_THRESHOLD), 5'($urandom)};
      end
    end
    for (int py = 3; py < POSITIONS - 2; py += 6) begin
      for (int px = 3; px < POSITIONS - 2; px += 6) begin
        int s;
        int minus_side [2];
        int plus_side [2];
        case (corners)
          0:       s = 2047;
          1:       s = PATTERN_THRESHOLD;
          default: s = PATTERN_THRESHOLD + ($urandom % (2048 - PATTERN_THRESHOLD));
        endcase
        for (int axis = 0; axis < 2; axis++) begin
          case (STEP_VALUES[(axis == 0) ? corners % 4 : (corners / 4) % 4])
            16: begin
              minus_side[axis] = $urandom % s;
              plus_side[axis]  = s;
            end
            -15: begin
              minus_side[axis] = s - 1;
              plus_side[axis]  = $urandom % (s - 30);
            end
            0: begin
              minus_side[axis] = $urandom % s;
              plus_side[axis]  = minus_side[axis];
            end
            default: begin
              minus_side[axis] = $urandom % (s - 30);
              plus_side[axis]  = s - 1;
            end
          endcase
        end
        for (int y = py - 1; y <= py + 1; y++) begin
          for (int x = px - 1; x <= px + 1; x++) begin
            map[y][x][15:5] = 11'($urandom % s);
          end
        end
        map[py][px][15:5]     = 11'(s);
        map[py][px - 1][15:5] = 11'(minus_side[0]);
        map[py][px + 1][15:5] = 11'(plus_side[0]);
        map[py - 1][px][15:5] = 11'(minus_side[1]);
        map[py + 1][px][15:5] = 11'(plus_side[1]);
        corners++;
      end
    end
  endtask

  // Counts the limit steps of the corners that came as the reference has
  // them, and fails where one of them never came.
  task automatic check_steps(input string label);
    int seen_x [4];
    int seen_y [4];
    seen_x = '{default: 0};
    seen_y = '{default: 0};
    for (int n = 0; n < received_words.size() && n < expected_words.size(); n++) begin
      if (received_words[n] != expected_words[n]) continue;
      for (int v = 0; v < 4; v++) begin
        seen_x[v] += int'(expected_dx[n] == STEP_VALUES[v]);
        seen_y[v] += int'(expected_dy[n] == STEP_VALUES[v]);
      end
    end
    for (int v = 0; v < 4; v++) begin
      if (seen_x[v] == 0) begin
        fail($sformatf("%s: no corner with dx %0d came as the reference has it", label, STEP_VALUES[v]));
      end
      if (seen_y[v] == 0) begin
        fail($sformatf("%s: no corner with dy %0d came as the reference has it", label, STEP_VALUES[v]));
      end
    end
    $display("frame %s: dx +16 %0d, -15 %0d, 0 %0d, +15 %0d; dy +16 %0d, -15 %0d, 0 %0d, +15 %0d", label,
             seen_x[0], seen_x[1], seen_x[2], seen_x[3], seen_y[0], seen_y[1], seen_y[2], seen_y[3]);
    step_checks = step_checks + 1;
  endtask

  task automatic run_steps(input string label, input bit dense);
    int corners;
    if (dense) begin
      fill_steps_dense(corners);
    end else begin
      fill_steps_sparse(corners);
    end
    run_frame(label, PATTERN_THRESHOLD);
    if (expected_words.size() != corners) begin
      fail($sformatf("%s: bench reference has %0d corners, the map %0d", label, expected_words.size(), corners));
    end
    check_steps(label);
  endtask

  // MODEL CASES
  logic [15:0] case_maps [CASE_COUNT * ENTRIES];
  logic [31:0] case_corners [8192];
  logic [31:0] case_index [CASE_COUNT * 2];
  logic [31:0] case_expected [CASE_COUNT * 16];

  task automatic run_case(input int f);
    for (int py = 0; py < POSITIONS; py++) begin
      for (int px = 0; px < POSITIONS; px++) begin
        map[py][px] = case_maps[ENTRIES * f + POSITIONS * py + px];
      end
    end
    build_reference(CASE_CORNER_THRESHOLD[f]);
    if (expected_words.size() != int'(case_index[2 * f + 1])) begin
      fail($sformatf("case %0d: bench reference has %0d corners, the model %0d", f, expected_words.size(),
                     case_index[2 * f + 1]));
    end
    for (int n = 0; n < expected_words.size() && n < int'(case_index[2 * f + 1]); n++) begin
      if (expected_words[n] != case_corners[int'(case_index[2 * f]) + n]) begin
        fail($sformatf("case %0d: bench reference corner %0d is %h, the model's %h", f, n, expected_words[n],
                       case_corners[int'(case_index[2 * f]) + n]));
        break;
      end
    end
    if (expected_signature != case_expected[16 * f + 4]) begin
      fail($sformatf("case %0d: bench reference signature %h, the model's %h", f, expected_signature,
                     case_expected[16 * f + 4]));
    end
    run_frame($sformatf("case %0d", f), CASE_CORNER_THRESHOLD[f]);
  endtask

  // SEQUENCE
  initial begin
    int seed;
    errors           = 0;
    cycle            = 0;
    frame_start      = 1'b0;
    corner_threshold = '0;
    rows_written     = 6'd57;
    ready_percent    = 100;
    stall_start      = 0;
    stall_length     = 0;
    row_gap_min      = 60;
    row_gap_max      = 64;
    longest_tail     = 0;
    first_row_delay  = 1;
    timing_checked   = 1'b0;
    read_checks      = 0;
    step_checks      = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh("tests/cases/maps.hex", case_maps);
    $readmemh("tests/cases/corners.hex", case_corners);
    $readmemh("tests/cases/corners_index.hex", case_index);
    $readmemh("tests/cases/expected.hex", case_expected);

    reset = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    // Model cases at the sweep's row rate and a fitter that always takes.
    for (int f = 0; f < CASE_COUNT; f++) begin
      ready_percent  = (f % 3 == 0) ? 100 : 40 + 20 * (f % 3);
      timing_checked = (ready_percent == 100);
      run_case(f);
    end
    timing_checked = 1'b0;
    $display("FIGURE peak_tail_cycles %0d", longest_tail);

    // Random scores, rows as fast as the bench can write them.
    row_gap_min   = 0;
    row_gap_max   = 3;
    ready_percent = 70;
    fill_random(2047);
    run_frame("random", 0);
    fill_random(2047);
    run_frame("random threshold", 1200);

    // Plateaus and ties.
    fill_random(3);
    run_frame("ties 0 to 3", 0);
    fill_random(1);
    run_frame("ties 0 to 1", 1);
    fill_random(0);
    run_frame("flat", 0);

    // Borders.
    fill_border();
    run_frame("border", 100);

    // Dense peaks with a stalling fitter and slow rows.
    row_gap_min   = 64;
    row_gap_max   = 64;
    ready_percent = 30;
    stall_start   = cycle + 2000;
    stall_length  = 700;
    fill_dense();
    run_frame("dense, stalled", 1);
    stall_length  = 0;
    ready_percent = 100;
    fill_dense();
    run_frame("dense", 1);

    // Sub-pixel limits with a fitter that always takes and one that takes
    // half the time.
    run_steps("steps, dense", 1'b1);
    run_steps("steps, sparse", 1'b0);
    ready_percent = 50;
    run_steps("steps, dense, slow", 1'b1);
    run_steps("steps, sparse, slow", 1'b0);
    ready_percent = 100;

    // Densest corner patterns at the sweep's row rate, with a fitter that
    // always takes, against the frame period and the tail.
    row_gap_min     = ROW_CYCLES;
    row_gap_max     = ROW_CYCLES;
    first_row_delay = ROW_LATENCY;
    timing_checked  = 1'b1;
    run_pattern("lattice", LATTICE, 28 * 28);
    run_pattern("staggered", STAGGERED, 14 * 28 + 14 * 27);
    run_pattern("last rows", LAST_ROWS, 9 * 28);
    first_row_delay = 1;
    timing_checked  = 1'b0;

    // A reset in mid-frame, then a frame as usual.
    fill_random(2047);
    scramble_banks();
    end_seen = 1'b0;
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start  = 1'b0;
    rows_written = '0;
    for (int py = 0; py < 20; py++) begin
      repeat (10) @(negedge clk);
      put_row(py);
      rows_written = 6'(py + 1);
    end
    reset = 1'b1;
    @(negedge clk);
    reset        = 1'b0;
    rows_written = 6'd57;
    @(negedge clk);
    if (!idle || corner_valid || (map_read_enable != 4'd0)) begin
      fail("not idle after reset");
    end
    if ((corner_signature != 32'd0) || (corner_count != 16'd0)) begin
      fail("signature and count not cleared by reset");
    end
    row_gap_min = 0;
    row_gap_max = 10;
    fill_random(2047);
    run_frame("after reset", 500);

    $display("peak_finder_tb: %0d map read checks, %0d frames of step checks, %0d errors", read_checks, step_checks,
             errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
