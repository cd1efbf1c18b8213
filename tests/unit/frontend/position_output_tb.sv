// Position output testbench: CORDIC, stage position modulo the period, and the word handshake.
`timescale 1ns / 1ps

module position_output_tb;

  localparam real HALF = 4.8075;
  localparam longint PERIOD = 1023;

  logic clk;

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF);
      clk = !clk;
    end
  end

  // DUT
  logic               reset;
  logic               scan_en;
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
  logic               pos_valid;
  logic [95:0]        pos_data;
  logic               word_sent;
  logic               word_failed;
  logic               idle;

  position_output u_position_output (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .decode_valid   (decode_valid),
      .decode_ready   (decode_ready),
      .decode_ok      (decode_ok),
      .decode_x_offset(decode_x_offset),
      .decode_y_offset(decode_y_offset),
      .decode_x_margin(decode_x_margin),
      .decode_y_margin(decode_y_margin),
      .decode_a_x     (decode_a_x),
      .decode_a_y     (decode_a_y),
      .decode_u       (decode_u),
      .decode_v       (decode_v),
      .decode_count   (decode_count),
      .pos_valid      (pos_valid),
      .pos_data       (pos_data),
      .word_sent      (word_sent),
      .word_failed    (word_failed),
      .idle           (idle)
  );

  // CHECKING
  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s at %0t", text, $time);
  endtask

  // REFERENCE
  localparam int ANGLES [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};

  function automatic logic [15:0] reference_yaw(input longint ax, input longint ay);
    longint x;
    longint y;
    longint z;
    longint next_x;
    x = ax;
    y = ay;
    z = 0;
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        next_x = x + (y >>> i);
        y      = y - (x >>> i);
        z      = z + ANGLES[i];
      end else begin
        next_x = x - (y >>> i);
        y      = y + (x >>> i);
        z      = z - ANGLES[i];
      end
      x = next_x;
    end
    return 16'(z);
  endfunction

  function automatic logic [31:0] reference_cells(input longint offset, input longint fraction);
    longint value;
    longint modulus;
    modulus = PERIOD * 65536;
    value   = (65536 * offset + fraction) % modulus;
    if (value < 0) begin
      value = value + modulus;
    end
    return 32'(value);
  endfunction

  typedef struct {
    bit          ok;
    logic [9:0]  x_offset;
    logic [9:0]  y_offset;
    logic [5:0]  x_margin;
    logic [5:0]  y_margin;
    longint      a_x;
    longint      a_y;
    longint      u;
    longint      v;
    logic [7:0]  count;
  } decode_t;

  function automatic logic [95:0] reference_word(input decode_t d);
    logic [3:0] x_margin;
    logic [3:0] y_margin;
    if (!d.ok) begin
      return 96'd0;
    end
    x_margin = (d.x_margin > 15) ? 4'd15 : d.x_margin[3:0];
    y_margin = (d.y_margin > 15) ? 4'd15 : d.y_margin[3:0];
    return {reference_cells(longint'(d.x_offset), d.u), reference_cells(longint'(d.y_offset), d.v),
            reference_yaw(d.a_x, d.a_y), x_margin, y_margin, d.count};
  endfunction

  // DECODER SIDE
  decode_t sent [$];
  int      gap_limit = 0;

  task automatic send(input decode_t d);
    repeat ($urandom_range(0, gap_limit)) @(posedge clk);
    #1;
    decode_valid    = 1'b1;
    decode_ok       = d.ok;
    decode_x_offset = d.x_offset;
    decode_y_offset = d.y_offset;
    decode_x_margin = d.x_margin;
    decode_y_margin = d.y_margin;
    decode_a_x      = 22'(d.a_x);
    decode_a_y      = 22'(d.a_y);
    decode_u        = 24'(d.u);
    decode_v        = 24'(d.v);
    decode_count    = d.count;
    do begin
      @(posedge clk);
    end while (!decode_ready);
    sent.push_back(d);
    #1;
    decode_valid = 1'b0;
    decode_a_x   = 22'($urandom);
    decode_a_y   = 22'($urandom);
    decode_u     = 24'($urandom);
  endtask

  function automatic longint random_signed(input int bits);
    longint limit;
    limit = (longint'(1) <<< (bits - 1)) - 1;
    case ($urandom_range(0, 5))
      0: return limit;
      1: return -limit;
      2: return longint'($urandom_range(0, 64)) - 32;
      default: return longint'($urandom % (2 * limit + 1)) - limit;
    endcase
  endfunction

  function automatic decode_t random_decode();
    decode_t d;
    d.ok       = ($urandom_range(0, 9) != 0);
    d.x_offset = 10'($urandom_range(0, 1022));
    d.y_offset = 10'($urandom_range(0, 1022));
    d.x_margin = 6'($urandom);
    d.y_margin = 6'($urandom);
    d.a_x      = random_signed(22);
    d.a_y      = random_signed(22);
    d.u        = random_signed(24);
    d.v        = random_signed(24);
    d.count    = 8'($urandom);
    return d;
  endfunction

  // WORD MONITOR
  logic [95:0] held_word;
  int          words = 0;        // since the last reset
  int          all_words = 0;
  int          failed_words = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (word_sent != pos_valid) begin
        fail("word_sent differs from pos_valid");
      end
      if (word_failed && !pos_valid) begin
        fail("word_failed without a word");
      end
      if (pos_valid) begin
        decode_t     d;
        logic [95:0] expected;
        checks++;
        if (sent.size() == 0) begin
          fail("word without a decode");
        end else begin
          d        = sent.pop_front();
          expected = reference_word(d);
          if (pos_data !== expected) begin
            fail($sformatf("word %024h, expected %024h (a %0d %0d, u %0d v %0d, offsets %0d %0d)",
                           pos_data, expected, d.a_x, d.a_y, d.u, d.v, d.x_offset, d.y_offset));
          end
          if (word_failed != !d.ok) begin
            fail("word_failed does not follow the fit");
          end
          failed_words += int'(!d.ok);
        end
        held_word = pos_data;
        words++;
        all_words++;
      end else if (words > 0 && pos_data !== held_word) begin
        fail("pos_data changed between words");
      end
    end
  end

  // The word is ready 32 cycles after the decode is taken, two for each of
  // the 16 iterations.
  int busy_cycles = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (!decode_ready) begin
        busy_cycles++;
      end else if (busy_cycles != 0) begin
        if (busy_cycles != 32 || !pos_valid) begin
          fail($sformatf("decode_ready low for %0d cycles", busy_cycles));
        end
        busy_cycles = 0;
      end
      if (idle != decode_ready) begin
        fail("idle differs from decode_ready");
      end
    end
  end

  // TESTS
  task automatic test_wrap();
    decode_t d;
    longint  fractions [10] = '{-1, 0, 1, 65535, 65536, -65536, -65537, 8388607, -8388607, -8388608};
    int      offsets [4] = '{0, 1, 1021, 1022};
    d = random_decode();
    d.ok = 1;
    foreach (offsets[i]) begin
      foreach (fractions[j]) begin
        d.x_offset = 10'(offsets[i]);
        d.y_offset = 10'(offsets[3 - i]);
        d.u        = fractions[j];
        d.v        = fractions[9 - j];
        send(d);
      end
    end
  endtask

  task automatic test_angles();
    decode_t d;
    d = random_decode();
    d.ok = 1;
    for (int n = 0; n < 400; n++) begin
      real angle;
      real length;
      angle    = ($urandom_range(0, 36000) - 18000) * 3.14159265358979 / 18000.0;
      length   = $urandom_range(1, 2097151);
      d.a_x    = longint'(length * $cos(angle));
      d.a_y    = longint'(length * $sin(angle));
      d.a_x    = (d.a_x > 2097151) ? 2097151 : (d.a_x < -2097151) ? -2097151 : d.a_x;
      d.a_y    = (d.a_y > 2097151) ? 2097151 : (d.a_y < -2097151) ? -2097151 : d.a_y;
      send(d);
    end
    // Corners of the input range
    for (int i = 0; i < 9; i++) begin
      longint values [3] = '{-2097151, 0, 2097151};
      d.a_x = values[i % 3];
      d.a_y = values[i / 3];
      send(d);
    end
  endtask

  task automatic test_random(input int count);
    for (int n = 0; n < count; n++) begin
      gap_limit = $urandom_range(0, 20);
      send(random_decode());
    end
    gap_limit = 0;
  endtask

  task automatic test_reset();
    decode_t d;
    d    = random_decode();
    d.ok = 1;
    send(d);
    repeat (5) @(posedge clk);
    #1;
    reset = 1'b1;
    sent.delete();
    @(posedge clk);
    #1;
    checks++;
    if (pos_data != 96'd0 || pos_valid || !decode_ready) begin
      fail("position word not cleared by reset");
    end
    reset     = 1'b0;
    words     = 0;
    busy_cycles = 0;
    send(random_decode());
  endtask

  // WATCHDOG
  initial begin
    #(5ms);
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
    reset        = 1'b0;
    #1;
    reset        = 1'b1;
    scan_en      = 1'b0;
    decode_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    checks++;
    if (pos_data != 96'd0 || pos_valid) begin
      fail("position word not 0 in reset");
    end
    reset = 1'b0;

    test_wrap();
    test_angles();
    test_random(2000);
    test_reset();
    repeat (40) @(posedge clk);
    checks++;
    if (sent.size() != 0) begin
      fail("decodes without a word");
    end

    $display("position_output_tb: %0d words, %0d failed fits, %0d checks, %0d errors", all_words, failed_words, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
