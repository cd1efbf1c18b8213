// Correlator testbench: sweeps of preloaded frames against a reference of the scoring rules.
`timescale 1ns / 1ps

module correlator_tb #(
    parameter int ORIENTATIONS = 8
);

  `include "cases.svh"

  localparam real HALF      = 4.8075;
  localparam int  POSITIONS = 57;
  localparam int  COLUMNS   = 57 * 64;
  localparam int  READS     = 57 * 32;  // even columns only
  localparam int  K         = ORIENTATIONS;

  // From the sweep start to idle: one cycle a column, nine cycles to the last
  // map write and one to latch the signature.
  localparam int  SWEEP_CYCLES = COLUMNS + 11;

  // CLOCK AND RESET
  logic clk;
  logic reset;
  int   cycle;

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF);
      clk = !clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic             sweep_start;
  logic             sweep_buffer;
  logic [3:0]       score_shift;
  logic [K-1:0]     template_write;
  logic [1:0]       template_word;
  logic [31:0]      template_write_data;
  logic [3:0]       template_write_strobe;
  logic [K*128-1:0] template_terms;
  logic             frame_read_enable;
  logic [7:0][7:0]  frame_read_address;
  logic [7:0][31:0] frame_read_data;
  logic [3:0]       map_write;
  logic [8:0]       map_write_address;
  logic [3:0]       map_write_mask;
  logic [31:0]      map_write_data;
  logic [5:0]       rows_written;
  logic             idle;
  logic [3:0]       frame_orientation;
  logic [31:0]      map_signature;

  correlator #(
      .ORIENTATIONS(K)
  ) dut (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (1'b0),
      .sweep_start          (sweep_start),
      .sweep_buffer         (sweep_buffer),
      .score_shift          (score_shift),
      .template_write       (template_write),
      .template_word        (template_word),
      .template_write_data  (template_write_data),
      .template_write_strobe(template_write_strobe),
      .template_terms       (template_terms),
      .frame_read_enable    (frame_read_enable),
      .frame_read_address   (frame_read_address),
      .frame_read_data      (frame_read_data),
      .map_write            (map_write),
      .map_write_address    (map_write_address),
      .map_write_mask       (map_write_mask),
      .map_write_data       (map_write_data),
      .rows_written         (rows_written),
      .idle                 (idle),
      .frame_orientation    (frame_orientation),
      .map_signature        (map_signature)
  );

  // BANKS
  logic [7:0]       load_write;
  logic [7:0]       load_address;
  logic [31:0]      load_data;
  logic [7:0]       sample_enable;
  logic [7:0]       sample_address;
  logic [7:0]       frame_port1_sample;
  logic [7:0]       frame_port1_enable;
  logic [7:0][7:0]  frame_port1_address;
  logic [7:0][31:0] frame_sample_data;
  logic [3:0]       map_read_enable;
  logic [8:0]       map_read_address;
  logic [3:0][31:0] map_read_data;

  // Port 1 is shared as in the top, with the bench's own reads in the
  // sampler's place.
  for (genvar b = 0; b < 8; b++) begin : frame_banks
    assign frame_port1_sample[b]  = sample_enable[b] && !frame_read_enable;
    assign frame_port1_enable[b]  = frame_read_enable || frame_port1_sample[b];
    assign frame_port1_address[b] = frame_read_enable ? frame_read_address[b] : sample_address;

    frame_bank u_bank (
        .clk              (clk),
        .test_enable      (1'b0),
        .port0_write      (load_write[b]),
        .port0_address    (load_address),
        .port0_write_data (load_data),
        .port1_enable     (frame_port1_enable[b]),
        .port1_sample     (frame_port1_sample[b]),
        .port1_address    (frame_port1_address[b]),
        .port1_read_data  (frame_read_data[b]),
        .port1_sample_data(frame_sample_data[b])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : map_banks
    map_bank u_bank (
        .clk             (clk),
        .test_enable     (1'b0),
        .port0_write     (map_write[b]),
        .port0_address   (map_write_address),
        .port0_write_mask(map_write_mask),
        .port0_write_data(map_write_data),
        .port1_enable    (map_read_enable[b]),
        .port1_address   (map_read_address),
        .port1_read_data (map_read_data[b])
    );
  end

  // CHECKS
  int errors;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors = errors + 1;
    if (errors > 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // FRAMES AND TEMPLATES
  int          pixel [2][64][64];  // [buffer][y][x]
  logic [31:0] words [K][4];       // templates to load, TEMPLATE[k][w]

  function automatic int term(input int k, input int u, input int v);
    logic [1:0] code;
    code = words[k][(8 * v + u) / 16][2*((8*v+u)%16)+:2];
    return (code == 2'b01) ? 1 : (code == 2'b10) ? -1 : 0;
  endfunction

  // REFERENCE
  // Scores, compare, map entries, signature and frame orientation as the
  // specification's section on the correlator states them.
  logic [15:0] expected [POSITIONS][POSITIONS];  // [py][px]
  logic [31:0] expected_signature;
  logic [3:0]  expected_orientation;
  int          saturated_count;
  int          tie_count;

  task automatic build_reference(input int buffer, input int shift);
    int best_so_far;
    expected_signature   = 32'hFFFF_FFFF;
    expected_orientation = 4'd0;
    best_so_far          = -1;
    saturated_count      = 0;
    tie_count            = 0;
    for (int py = 0; py < POSITIONS; py++) begin
      for (int px = 0; px < POSITIONS; px++) begin
        int best;
        int best_score;
        int best_sum;
        int ties;
        best       = 0;
        best_score = -1;
        best_sum   = 0;
        ties       = 0;
        for (int k = 0; k < K; k++) begin
          int sum;
          int score;
          sum = 0;
          for (int v = 0; v < 8; v++) begin
            for (int u = 0; u < 8; u++) begin
              sum += term(k, u, v) * pixel[buffer][py+v][px+u];
            end
          end
          score = (sum < 0 ? -sum : sum) >>> shift;
          if (score > 2047) begin
            score = 2047;
            saturated_count++;
          end
          if (score > best_score) begin
            best       = k;
            best_score = score;
            best_sum   = sum;
          end else if (score == best_score) begin
            ties = 1;
          end
        end
        tie_count += ties;
        expected[py][px] = {11'(best_score), best_sum < 0, 4'(best)};
        for (int i = 15; i >= 0; i--) begin
          expected_signature = {expected_signature[30:0], 1'b0}
              ^ ((expected_signature[31] ^ expected[py][px][i]) ? 32'h04C1_1DB7 : 32'h0);
        end
        if (best_score > best_so_far) begin
          best_so_far          = best_score;
          expected_orientation = 4'(best);
        end
      end
    end
  endtask

  // MONITORS
  // Column n of a sweep (column n mod 64 of window row n div 64) takes the
  // n-th cycle after the one that samples the sweep start. Each map write must
  // be the next position in raster order.
  bit checking;
  int reads_seen;
  int writes_seen;
  int rows_done;
  int last_write_cycle;
  int start_cycle;

  // Control outputs are never unknown once reset has acted.
  always @(posedge clk) begin
    if (!reset && $isunknown({idle, rows_written, frame_read_enable, map_write, frame_orientation, map_signature})) begin
      fail("a control output is unknown");
    end
  end

  // SAMPLER TRAFFIC
  // Through a sweep, reads of the other buffer wait for the cycles that the
  // column reader leaves free, as the sampler's do. The map then shows any
  // that reached a capture the correlator holds.
  bit sample_traffic;

  always @(negedge clk) begin
    if (checking) begin
      sample_traffic = 1'b1;
      sample_enable  = ($urandom % 4 != 0) ? 8'(1 << ($urandom % 8)) : 8'd0;
      sample_address = 8'(128 * int'(!sweep_buffer) + ($urandom % 128));
    end else if (sample_traffic) begin
      sample_traffic = 1'b0;
      sample_enable  = '0;
    end
  end

  // Frame read schedule
  // Every sweep is followed, the one cut by a reset included. All eight banks
  // are read at each even column, and never at an odd column, outside a sweep
  // or once a reset has taken effect. A read at column n serves the columns
  // of its word from n on, so source_cycle holds, for each column, the cycle
  // of the read address of the word that it came from.
  bit sweeping;
  bit reset_seen;
  int first_column_cycle;
  int sweep_buffer_seen;
  int source_cycle [COLUMNS];

  always @(posedge clk) begin
    int n;
    n = cycle - first_column_cycle;
    if (reset_seen) begin
      if (frame_read_enable !== 1'b0) begin
        fail("frame read enable not low in a reset");
      end
    end else if (reset) begin
      // The edge at which a reset takes effect may still sample a read.
    end else if (sweeping && n >= 0 && n < COLUMNS) begin
      int py;
      int c;
      py = n / 64;
      c  = n % 64;
      if (c % 2 == 1) begin
        if (frame_read_enable !== 1'b0) begin
          fail($sformatf("frame read at odd column %0d of row %0d", c, py));
        end
      end else if (frame_read_enable !== 1'b1) begin
        fail($sformatf("no frame read at column %0d of row %0d", c, py));
      end else begin
        for (int b = 0; b < 8; b++) begin
          int row;
          int address;
          row     = py + (((b - py) % 8 + 8) % 8);
          address = 128 * sweep_buffer_seen + 16 * (row / 8) + c / 4;
          if (int'(frame_read_address[b]) != address) begin
            fail($sformatf("bank %0d read address %0d, expected %0d (row %0d column %0d)",
                           b, frame_read_address[b], address, py, c));
          end
        end
        for (int m = n; m <= (n | 3); m++) begin
          source_cycle[m] = cycle;
        end
        reads_seen++;
      end
    end else if (frame_read_enable !== 1'b0) begin
      if (sweeping && n >= COLUMNS) begin
        fail("frame read after the last column of the sweep");
      end else begin
        fail("frame read outside a sweep");
      end
    end

    if (reset) begin
      sweeping = 1'b0;
    end else if (sweep_start) begin
      sweeping           = 1'b1;
      first_column_cycle = cycle + 1;
      sweep_buffer_seen  = int'(sweep_buffer);
      for (int m = 0; m < COLUMNS; m++) begin
        source_cycle[m] = -1;
      end
    end
    reset_seen = reset;
  end

  // Map writes
  always @(posedge clk) begin
    if (!reset && checking) begin
      if (!sweep_start && int'(rows_written) != rows_done) begin
        fail($sformatf("rows_written %0d, expected %0d", rows_written, rows_done));
      end

      if (map_write != 4'b0000) begin
        int px;
        int py;
        int address;
        int last_column;
        px = writes_seen % POSITIONS;
        py = writes_seen / POSITIONS;
        if (writes_seen >= POSITIONS * POSITIONS) begin
          fail("map write after the last position");
        end else begin
          address = 29 * (py / 4) + px / 2;
          if (map_write != 4'(1 << (py % 4))) begin
            fail($sformatf("position %0d,%0d written to banks %b", px, py, map_write));
          end
          if (int'(map_write_address) != address) begin
            fail($sformatf("position %0d,%0d at word %0d, expected %0d", px, py, map_write_address, address));
          end
          if (map_write_mask != (px % 2 == 1 ? 4'b1100 : 4'b0011)) begin
            fail($sformatf("position %0d,%0d with mask %b", px, py, map_write_mask));
          end
          if (map_write_data != {expected[py][px], expected[py][px]}) begin
            fail($sformatf("position %0d,%0d entry %h, expected %h", px, py, map_write_data[15:0], expected[py][px]));
          end
          last_column = 64 * py + px + 7;
          if (cycle - (first_column_cycle + last_column) != 9) begin
            fail($sformatf("position %0d,%0d written %0d cycles after the cycle of its last column",
                           px, py, cycle - (first_column_cycle + last_column)));
          end
          if (source_cycle[last_column] < 0) begin
            fail($sformatf("position %0d,%0d written with no read of its last column's word", px, py));
          end else if (cycle - source_cycle[last_column] > 10) begin
            fail($sformatf("position %0d,%0d written %0d cycles after the read address of its last column's word",
                           px, py, cycle - source_cycle[last_column]));
          end
          if (px == POSITIONS - 1) begin
            rows_done++;
          end
        end
        writes_seen++;
        last_write_cycle = cycle;
      end
    end
  end

  // STIMULUS
  task automatic reset_all();
    reset                 = 1'b1;
    sweep_start           = 1'b0;
    sweep_buffer          = 1'b0;
    score_shift           = 4'd3;
    template_write        = '0;
    template_word         = 2'd0;
    template_write_data   = '0;
    template_write_strobe = '0;
    load_write            = '0;
    load_address          = '0;
    load_data             = '0;
    sample_enable         = '0;
    sample_address        = '0;
    map_read_enable       = '0;
    map_read_address      = '0;
    checking              = 1'b0;
    repeat (5) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
  endtask

  // Frame rows go to bank y mod 8 through port 0, four pixels a word.
  task automatic load_frame(input int buffer);
    for (int y = 0; y < 64; y++) begin
      for (int w = 0; w < 16; w++) begin
        load_write   = 8'(1 << (y % 8));
        load_address = 8'(128 * buffer + 16 * (y / 8) + w);
        load_data    = {8'(pixel[buffer][y][4*w+3]), 8'(pixel[buffer][y][4*w+2]),
                        8'(pixel[buffer][y][4*w+1]), 8'(pixel[buffer][y][4*w])};
        @(negedge clk);
      end
    end
    load_write = '0;
  endtask

  // A few reads on the sampler's side of port 1, captured the cycle after
  // the read.
  task automatic check_sample_reads(input int buffer);
    for (int n = 0; n < 16; n++) begin
      int y;
      int w;
      y              = $urandom_range(63);
      w              = $urandom_range(15);
      sample_enable  = 8'(1 << (y % 8));
      sample_address = 8'(128 * buffer + 16 * (y / 8) + w);
      @(negedge clk);
      sample_enable = '0;
      @(negedge clk);
      if (frame_sample_data[y % 8] != {8'(pixel[buffer][y][4*w+3]), 8'(pixel[buffer][y][4*w+2]),
                                       8'(pixel[buffer][y][4*w+1]), 8'(pixel[buffer][y][4*w])}) begin
        fail($sformatf("sample read of row %0d word %0d gave %h", y, w, frame_sample_data[y % 8]));
      end
    end
  endtask

  // The register model follows every byte that a strobe writes.
  logic [31:0] register [K][4];

  task automatic write_template(input int k, input int w, input logic [31:0] data, input logic [3:0] strobe);
    template_write        = '0;
    template_write[k]     = 1'b1;
    template_word         = 2'(w);
    template_write_data   = data;
    template_write_strobe = strobe;
    @(negedge clk);
    template_write        = '0;
    template_write_strobe = '0;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        register[k][w][8*b+:8] = data[8*b+:8];
      end
    end
    if (template_terms[128*k+32*w+:32] != register[k][w]) begin
      fail($sformatf("template %0d word %0d reads %h, expected %h",
                     k, w, template_terms[128*k+32*w+:32], register[k][w]));
    end
  endtask

  // Every word is written with a random strobe first and then whole, so both
  // the byte lanes and the readback are seen. Other tiles must keep theirs.
  task automatic load_templates();
    for (int k = 0; k < K; k++) begin
      for (int w = 0; w < 4; w++) begin
        write_template(k, w, $urandom, 4'($urandom));
        write_template(k, w, words[k][w], 4'b1111);
      end
    end
    for (int k = 0; k < K; k++) begin
      for (int w = 0; w < 4; w++) begin
        if (template_terms[128*k+32*w+:32] != words[k][w]) begin
          fail($sformatf("template %0d word %0d reads %h, expected %h",
                         k, w, template_terms[128*k+32*w+:32], words[k][w]));
        end
      end
    end
  endtask

  // Random ternary terms, the two zero codes included.
  task automatic random_templates();
    for (int k = 0; k < K; k++) begin
      for (int w = 0; w < 4; w++) begin
        words[k][w] = $urandom;
      end
    end
  endtask

  // Mostly added terms, so that large sums saturate and tie.
  task automatic biased_templates();
    for (int k = 0; k < K; k++) begin
      for (int n = 0; n < 64; n++) begin
        int         draw;
        logic [1:0] code;
        draw = $urandom_range(9);
        code = (draw < 6) ? 2'b01 : (draw < 8) ? 2'b10 : 2'(draw);
        words[k][n/16][2*(n%16)+:2] = code;
      end
    end
  endtask

  function automatic logic [31:0] uniform_word(input logic [1:0] code);
    return {16{code}};
  endfunction

  // The default template of each orientation, as drawn from its angle.
  task automatic default_templates();
    for (int k = 0; k < K; k++) begin
      real theta;
      theta = (-45.0 + (k + 0.5) * 90.0 / K) * 3.14159265358979 / 180.0;
      for (int w = 0; w < 4; w++) begin
        words[k][w] = '0;
      end
      for (int v = 0; v < 8; v++) begin
        for (int u = 0; u < 8; u++) begin
          real        dx;
          real        dy;
          real        along;
          real        across;
          logic [1:0] code;
          dx     = u - 3.5;
          dy     = v - 3.5;
          along  = dx * $cos(theta) + dy * $sin(theta);
          across = -dx * $sin(theta) + dy * $cos(theta);
          if ((along < 0.5 && along > -0.5) || (across < 0.5 && across > -0.5)) begin
            code = 2'b00;
          end else if (along * across > 0) begin
            code = 2'b01;
          end else begin
            code = 2'b10;
          end
          words[k][(8*v+u)/16][2*((8*v+u)%16)+:2] = code;
        end
      end
    end
  endtask

  task automatic random_frame(input int buffer);
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        pixel[buffer][y][x] = $urandom_range(255);
      end
    end
  endtask

  // A checkerboard of 5-pixel cells, turned by a small angle, with noise.
  task automatic checkerboard_frame(input int buffer, input real angle);
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        real s;
        real t;
        int  i;
        int  j;
        s = ( x * $cos(angle) + y * $sin(angle)) / 5.0;
        t = (-x * $sin(angle) + y * $cos(angle)) / 5.0;
        i = int'($floor(s + 100.0));
        j = int'($floor(t + 100.0));
        pixel[buffer][y][x] = ((i + j) % 2 == 0 ? 200 : 40) + $urandom_range(15);
      end
    end
  endtask

  // Flat areas of full and zero pixels drive the sums to their limits.
  task automatic extreme_frame(input int buffer);
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        pixel[buffer][y][x] = (x < 32) ? 255 : (y < 32) ? 0 : ((x + y) % 2) * 255;
      end
    end
  endtask

  // Runs one sweep and checks all that it gives.
  task automatic sweep(input int buffer, input int shift, input string name);
    build_reference(buffer, shift);
    wait (idle);
    @(negedge clk);
    score_shift    = 4'(shift);
    sweep_buffer   = 1'(buffer);
    reads_seen     = 0;
    writes_seen    = 0;
    rows_done      = 0;
    checking       = 1'b1;
    sweep_start    = 1'b1;
    start_cycle    = cycle;
    @(negedge clk);
    sweep_start = 1'b0;
    if (idle) begin
      fail("idle after the sweep start");
    end
    wait (idle);
    @(negedge clk);
    checking = 1'b0;
    if (cycle - start_cycle != SWEEP_CYCLES) begin
      fail($sformatf("sweep took %0d cycles from its start to idle", cycle - start_cycle));
    end
    if (reads_seen != READS) begin
      fail($sformatf("%0d reads in the sweep", reads_seen));
    end
    if (writes_seen != POSITIONS * POSITIONS) begin
      fail($sformatf("%0d map writes in the sweep", writes_seen));
    end
    if (rows_written != 6'(POSITIONS)) begin
      fail($sformatf("rows_written %0d after the sweep", rows_written));
    end
    if (map_signature != expected_signature) begin
      fail($sformatf("map signature %h, expected %h", map_signature, expected_signature));
    end
    if (frame_orientation != expected_orientation) begin
      fail($sformatf("frame orientation %0d, expected %0d", frame_orientation, expected_orientation));
    end
    if (last_write_cycle - start_cycle != COLUMNS + 9) begin
      fail($sformatf("last write %0d cycles after the sweep start", last_write_cycle - start_cycle));
    end
    check_map();
    $display("sweep %s: buffer %0d shift %0d, %0d saturated scores, %0d positions with ties, signature %h, orientation %0d",
             name, buffer, shift, saturated_count, tie_count, map_signature, frame_orientation);
  endtask

  // Reads every map word back through port 1, so a mask that touched the
  // other half shows.
  task automatic check_map();
    for (int py = 0; py < POSITIONS; py++) begin
      for (int w = 0; w < 29; w++) begin
        logic [31:0] word;
        map_read_enable           = '0;
        map_read_enable[py % 4]   = 1'b1;
        map_read_address          = 9'(29 * (py / 4) + w);
        @(negedge clk);
        map_read_enable = '0;
        @(negedge clk);
        word = map_read_data[py % 4];
        if (word[15:0] != expected[py][2*w]) begin
          fail($sformatf("map row %0d entry %0d reads %h, expected %h", py, 2 * w, word[15:0], expected[py][2*w]));
        end
        if (w < 28 && word[31:16] != expected[py][2*w+1]) begin
          fail($sformatf("map row %0d entry %0d reads %h, expected %h", py, 2 * w + 1, word[31:16], expected[py][2*w+1]));
        end
      end
    end
  endtask

  // OWN CASES
  task automatic own_cases();
    if (template_terms != '0 || !idle || rows_written != 0 || frame_orientation != 0 || map_signature != 0 || frame_read_enable || map_write != 0) begin
      fail("outputs after reset");
    end

    // Random pixels and random ternary templates.
    random_frame(0);
    load_frame(0);
    check_sample_reads(0);
    random_templates();
    load_templates();
    sweep(0, 3, "random");

    // The other buffer with mostly added terms and no shift, so that most
    // scores saturate and tie.
    random_frame(1);
    load_frame(1);
    check_sample_reads(1);
    biased_templates();
    load_templates();
    sweep(1, 0, "saturated");
    random_templates();
    load_templates();

    // Equal and negated templates tie at every position; the lower index
    // must win with its own polarity.
    for (int k = 0; k < K; k++) begin
      for (int w = 0; w < 4; w++) begin
        words[k][w] = (k % 3 == 0) ? words[0][w] : (k % 3 == 1) ? ~words[0][w] : 32'h0;
      end
    end
    load_templates();
    sweep(0, 2, "ties");

    // Sums at their limits.
    extreme_frame(1);
    load_frame(1);
    for (int k = 0; k < K; k++) begin
      for (int w = 0; w < 4; w++) begin
        words[k][w] = uniform_word(k % 2 == 0 ? 2'b01 : 2'b10);
      end
    end
    words[K-1][0] = uniform_word(2'b11);
    load_templates();
    sweep(1, 15, "limits shift 15");
    sweep(1, 3, "limits shift 3");
    sweep(1, 1, "limits shift 1");

    // Two bright pixels, and orientation k sees only window column k of the
    // top row, so the greatest score recurs at positions of every orientation
    // and the first of them, orientation K - 1, is the frame orientation.
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        pixel[0][y][x] = ((x == 10 && y == 0) || (x == 40 && y == 50)) ? 200 : 0;
      end
    end
    load_frame(0);
    for (int k = 0; k < K; k++) begin
      for (int w = 0; w < 4; w++) begin
        words[k][w] = '0;
      end
      words[k][0][2*k+:2] = 2'b01;
    end
    load_templates();
    sweep(0, 1, "orientation");
    if (expected_orientation != 4'(K - 1)) begin
      fail("the orientation case lost its purpose");
    end

    // Default templates on a turned checkerboard.
    checkerboard_frame(0, 0.15);
    load_frame(0);
    default_templates();
    load_templates();
    sweep(0, 4, "checkerboard");

    // A reset in the middle of a sweep, then a whole sweep again.
    random_frame(1);
    load_frame(1);
    random_templates();
    load_templates();
    @(negedge clk);
    sweep_buffer = 1'b1;
    sweep_start  = 1'b1;
    @(negedge clk);
    sweep_start = 1'b0;
    repeat (1500) @(negedge clk);
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    if (!idle || rows_written != 0 || map_signature != 0 || frame_read_enable || template_terms != '0) begin
      fail("outputs after a reset in a sweep");
    end
    for (int k = 0; k < K; k++) begin
      for (int w = 0; w < 4; w++) begin
        register[k][w] = '0;
      end
    end
    load_templates();
    sweep(1, 5, "after reset");
  endtask

  // MODEL CASES
  // Every frame of the reference model's cases, swept with its settings. The
  // model's map entries, signature and frame orientation must agree with
  // both the sweep and the bench's own reference.
  logic [31:0] case_frames [CASE_COUNT*1024];
  logic [31:0] case_templates [2][4*CASE_ORIENTATIONS];
  logic [15:0] case_maps [CASE_COUNT*POSITIONS*POSITIONS];
  logic [31:0] case_expected [CASE_COUNT*16];

  task automatic model_cases();
    logic [31:0] tie_templates [4*CASE_ORIENTATIONS];
    logic [31:0] default_set [4*CASE_ORIENTATIONS];
    if (K != CASE_ORIENTATIONS) begin
      fail($sformatf("the model's cases are for %0d orientations", CASE_ORIENTATIONS));
      return;
    end
    $readmemh("tests/cases/frames.hex", case_frames);
    $readmemh("tests/cases/templates.hex", default_set);
    $readmemh("tests/cases/templates_tie.hex", tie_templates);
    $readmemh("tests/cases/maps.hex", case_maps);
    $readmemh("tests/cases/expected.hex", case_expected);
    case_templates[0] = default_set;
    case_templates[1] = tie_templates;
    for (int f = 0; f < CASE_COUNT; f++) begin
      int buffer;
      int mismatches;
      buffer = f % 2;
      for (int n = 0; n < 1024; n++) begin
        for (int k = 0; k < 4; k++) begin
          pixel[buffer][n/16][4*(n%16)+k] = int'(case_frames[1024*f+n][8*k+:8]);
        end
      end
      load_frame(buffer);
      for (int k = 0; k < K; k++) begin
        for (int w = 0; w < 4; w++) begin
          words[k][w] = case_templates[CASE_TEMPLATE_SET[f]][4*k+w];
        end
      end
      load_templates();
      build_reference(buffer, CASE_SCORE_SHIFT[f]);
      mismatches = 0;
      for (int py = 0; py < POSITIONS; py++) begin
        for (int px = 0; px < POSITIONS; px++) begin
          if (expected[py][px] != case_maps[POSITIONS*POSITIONS*f+POSITIONS*py+px]) begin
            mismatches++;
          end
        end
      end
      if (mismatches != 0) begin
        fail($sformatf("case %0d: the bench's reference and the model differ at %0d entries", f, mismatches));
      end
      sweep(buffer, CASE_SCORE_SHIFT[f], $sformatf("case %0d", f));
      if (map_signature != case_expected[16*f+3]) begin
        fail($sformatf("case %0d: map signature %h, the model's %h", f, map_signature, case_expected[16*f+3]));
      end
      if (32'(frame_orientation) != case_expected[16*f+6]) begin
        fail($sformatf("case %0d: frame orientation %0d, the model's %0d", f, frame_orientation, case_expected[16*f+6]));
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #(2.0 * HALF * 800000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // CASES
  initial begin
    errors = 0;
    cycle  = 0;
    reset_all();
    for (int k = 0; k < K; k++) begin
      for (int w = 0; w < 4; w++) begin
        register[k][w] = '0;
      end
    end
    if ($test$plusargs("cases")) begin
      model_cases();
    end else begin
      own_cases();
    end
    if (errors == 0) begin
      $display("FIGURE sweep_cycles %0d", SWEEP_CYCLES);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
