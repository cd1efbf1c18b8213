`timescale 1ns / 1ps

module position_decoder_tb;

  `include "cases.svh"

  // REGISTER MAP
  localparam logic [11:0] CONTROL              = 12'h000;
  localparam logic [11:0] STATUS               = 12'h004;
  localparam logic [11:0] THRESHOLD            = 12'h008;
  localparam logic [11:0] PITCH                = 12'h00C;
  localparam logic [11:0] POSITION_X           = 12'h010;
  localparam logic [11:0] POSITION_Y           = 12'h014;
  localparam logic [11:0] POSITION_YAW_QUALITY = 12'h018;
  localparam logic [11:0] MAP_SIGNATURE        = 12'h01C;
  localparam logic [11:0] CORNER_SIGNATURE     = 12'h020;
  localparam logic [11:0] CORNER_COUNT         = 12'h024;
  localparam logic [11:0] INFO                 = 12'h028;
  localparam logic [11:0] TEMPLATE             = 12'h100;

  localparam logic [31:0] CONTROL_RESET   = 32'h0000_0030;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0080_0050;
  localparam logic [31:0] PITCH_RESET     = 32'h0000_0500;
  localparam logic [31:0] INFO_VALUE      = {16'h0, 8'd1, 4'h0, 4'(CASE_ORIENTATIONS)};

  localparam logic [31:0] CONTROL_MASK   = 32'h0000_00F1;
  localparam logic [31:0] THRESHOLD_MASK = 32'h00FF_07FF;
  localparam logic [31:0] PITCH_MASK     = 32'h0000_FFFF;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int TEMPLATE_WORDS = 4 * CASE_ORIENTATIONS;
  localparam int BEATS          = 1024;
  localparam int TABLE_CYCLES   = 1024;
  localparam int FRAME_LIMIT    = 5000;
  localparam int WORD_LATENCY   = 12000;   // frame end to its word, with one frame ahead of it

  // Stream jobs
  localparam int JOB_WHOLE           = 0;
  localparam int JOB_TRUNCATED       = 1;  // beats 0 .. position-1 only
  localparam int JOB_EARLY_LINE_END  = 2;  // beat position carries pix_line_end
  localparam int JOB_NO_LINE_END     = 3;  // beat position lacks pix_line_end
  localparam int JOB_START_LINE_END  = 4;  // beat position carries both markers
  localparam int JOB_STRAY           = 5;  // position beats without pix_frame_start
  localparam int JOB_IDLE            = 6;  // position cycles with pix_valid 0

  // Expectation variants for the settings run
  localparam int VARIANT_NONE        = 0;
  localparam int VARIANT_NO_CORNERS  = 1;  // corner threshold above every score
  localparam int VARIANT_NO_PITCH    = 2;  // PITCH 0, nothing but the anchor is indexed
  localparam int VARIANT_ZERO_SCORES = 3;  // score shift 15, every score is 0

  // TEST CASES
  logic [31:0] frames            [CASE_COUNT * BEATS];
  logic [31:0] expected          [CASE_COUNT * 16];
  logic [31:0] templates_default [TEMPLATE_WORDS];
  logic [31:0] templates_tie     [TEMPLATE_WORDS];

  // CLOCKS
  real period_ns = 9.615;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  int cycle = 0;

  // Both clocks change in one step, so that their rising edges fall in the same time slot.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Inputs change a tenth of a period after a rising edge, never at it, so that no simulator
  // can order them against the design's flops in the same time slot. Timestamps are taken at
  // the edge, before this wait.
  task automatic input_slot();
    #(period_ns / 10.0);
  endtask

  // DESIGN
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [31:0] pix_data = '0;
  logic        pix_valid = 1'b0;
  logic        pix_frame_start = 1'b0;
  logic        pix_line_end = 1'b0;
  logic        pix_ready;

  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;

  logic [95:0] pos_data;
  logic        pos_valid;

  position_decoder dut (
      .clk            (clk),
      .axi_clk        (axi_clk),
      .rst_n          (rst_n),
      .axi_rst_n      (axi_rst_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in),
      .scan_out       (scan_out),
      .pix_data       (pix_data),
      .pix_valid      (pix_valid),
      .pix_frame_start(pix_frame_start),
      .pix_line_end   (pix_line_end),
      .pix_ready      (pix_ready),
      .s_axi_awaddr   (s_axi_awaddr),
      .s_axi_awvalid  (s_axi_awvalid),
      .s_axi_awready  (s_axi_awready),
      .s_axi_wdata    (s_axi_wdata),
      .s_axi_wstrb    (s_axi_wstrb),
      .s_axi_wvalid   (s_axi_wvalid),
      .s_axi_wready   (s_axi_wready),
      .s_axi_bresp    (s_axi_bresp),
      .s_axi_bvalid   (s_axi_bvalid),
      .s_axi_bready   (s_axi_bready),
      .s_axi_araddr   (s_axi_araddr),
      .s_axi_arvalid  (s_axi_arvalid),
      .s_axi_arready  (s_axi_arready),
      .s_axi_rdata    (s_axi_rdata),
      .s_axi_rresp    (s_axi_rresp),
      .s_axi_rvalid   (s_axi_rvalid),
      .s_axi_rready   (s_axi_rready),
      .pos_data       (pos_data),
      .pos_valid      (pos_valid)
  );

  // RESULT
  int    errors = 0;
  bit    finishing = 1'b0;
  string test_name = "";
  string inject = "";

  task automatic finish_bench();
    if (finishing) return;
    finishing = 1'b1;
    // Finish away from the clock edges, where memory models may still print.
    @(negedge clk);
    #(period_ns / 8.0);
    $display("test %s ran %0d cycles", test_name, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) if (errors >= 20) finish_bench();

  task automatic check_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) fail($sformatf("%s is %h, expected %h", what, seen, wanted));
  endtask

  // WATCHDOG
  int watchdog_cycles = 200000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #1;
    while (cycle < watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_bench();
  end

  // RANDOM NUMBERS
  // A bench-owned generator keeps every run reproducible from its seed alone.
  int unsigned random_state = 32'h1234_5678;

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // CASE DATA
  function automatic logic [7:0] pixel(input int index, input int x, input int y);
    logic [31:0] beat;
    beat = frames[index * BEATS + 16 * y + x / 4];
    return beat[8 * (x % 4) +: 8];
  endfunction

  // word i of the template list is TEMPLATE[i / 4][i % 4]
  function automatic logic [11:0] template_address(input int i);
    return TEMPLATE + 12'(16 * (i / 4) + 4 * (i % 4));
  endfunction

  function automatic logic [31:0] template_word(input int set, input int word);
    return set == 1 ? templates_tie[word] : templates_default[word];
  endfunction

  function automatic int template_term(input int set, input int orientation, input int u, input int v);
    logic [31:0] word;
    logic [1:0] code;
    int n;
    n = 8 * v + u;
    word = template_word(set, 4 * orientation + n / 16);
    code = word[2 * (n % 16) +: 2];
    return code == 2'b01 ? 1 : code == 2'b10 ? -1 : 0;
  endfunction

  function automatic logic [31:0] crc_entry(input logic [31:0] crc, input logic [15:0] entry);
    logic feedback;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[31] ^ entry[i];
      crc = crc << 1;
      if (feedback) crc ^= 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  // With every score 0 the compare takes orientation 0 everywhere, so the map entry holds only
  // the polarity of orientation 0.
  function automatic logic [31:0] zero_score_signature(input int index);
    logic [31:0] crc;
    int set;
    int sum;
    int px;
    int py;
    int u;
    int v;
    crc = '1;
    set = CASE_TEMPLATE_SET[index];
    sum = 0;
    // one flat loop over positions and terms, in raster order of the positions
    for (int n = 0; n < 57 * 57 * 64; n++) begin
      px = (n / 64) % 57;
      py = n / (64 * 57);
      u = n % 8;
      v = (n / 8) % 8;
      sum += template_term(set, 0, u, v) * int'(pixel(index, px + u, py + v));
      if (n % 64 == 63) begin
        crc = crc_entry(crc, {11'b0, sum < 0, 4'b0});
        sum = 0;
      end
    end
    return crc;
  endfunction

  task automatic load_cases();
    frames[CASE_COUNT * BEATS - 1] = 32'h5A5A_A5A5;
    for (int i = 0; i < CASE_COUNT * 16; i++) expected[i] = 32'hDEAD_BEEF;
    templates_default[TEMPLATE_WORDS - 1] = 32'hDEAD_BEEF;
    templates_tie[TEMPLATE_WORDS - 1] = 32'hDEAD_BEEF;

    $readmemh("tests/cases/frames.hex", frames);
    $readmemh("tests/cases/expected.hex", expected);
    $readmemh("tests/cases/templates.hex", templates_default);
    $readmemh("tests/cases/templates_tie.hex", templates_tie);

    if (frames[CASE_COUNT * BEATS - 1] === 32'h5A5A_A5A5) fail("frames.hex is missing or short");
    if (templates_default[TEMPLATE_WORDS - 1] === 32'hDEAD_BEEF) fail("templates.hex is missing or short");
    if (templates_tie[TEMPLATE_WORDS - 1] === 32'hDEAD_BEEF) fail("templates_tie.hex is missing or short");
    for (int f = 0; f < CASE_COUNT; f++) begin
      for (int i = 12; i < 16; i++) begin
        if (expected[16 * f + i] !== 32'h0) begin
          fail($sformatf("expected.hex is missing, short or malformed at case %0d", f));
          return;
        end
      end
    end
  endtask

  // EXPECTATIONS
  typedef struct packed {
    int          case_index;
    int          variant;
    logic [95:0] word;
    logic [31:0] map_signature;
    logic [31:0] corner_signature;
    logic [31:0] corner_count;
    logic [3:0]  orientation;
    logic        fit_ok;
  } expectation_t;

  bit injected = 1'b0;

  function automatic expectation_t expectation_of(input int index, input int variant);
    expectation_t e;
    int base;
    base = 16 * index;
    e.case_index       = index;
    e.variant          = variant;
    e.word             = {expected[base], expected[base + 1], expected[base + 2]};
    e.map_signature    = expected[base + 3];
    e.corner_signature = expected[base + 4];
    e.corner_count     = expected[base + 5];
    e.orientation      = expected[base + 6][3:0];
    e.fit_ok           = expected[base + 7][0];
    case (variant)
      VARIANT_NO_CORNERS: begin
        e.word             = '0;
        e.corner_signature = 32'hFFFF_FFFF;
        e.corner_count     = '0;
        e.fit_ok           = 1'b0;
      end
      VARIANT_NO_PITCH: begin
        e.word         = '0;
        e.corner_count = {8'h0, 8'd1, expected[base + 5][15:0]};
        e.fit_ok       = 1'b0;
      end
      VARIANT_ZERO_SCORES: begin
        e.word             = '0;
        e.map_signature    = zero_score_signature(index);
        e.corner_signature = 32'hFFFF_FFFF;
        e.corner_count     = '0;
        e.orientation      = '0;
        e.fit_ok           = 1'b0;
      end
      default: ;
    endcase
    return e;
  endfunction

  // Corrupts the first expectation on request, to show that the bench fails on it.
  function automatic expectation_t with_injection(input expectation_t e);
    if (injected || inject == "") return e;
    injected = 1'b1;
    case (inject)
      "position": e.word[64] = ~e.word[64];
      "map":      e.map_signature[0] = ~e.map_signature[0];
      "corners":  e.corner_signature[0] = ~e.corner_signature[0];
      "count":    e.corner_count[0] = ~e.corner_count[0];
      default:    injected = 1'b0;
    endcase
    return e;
  endfunction

  // STATE SHARED BY THE CHECKERS
  bit checks_armed = 1'b0;       // reset has acted
  bit core_reset_expected = 1'b0;  // from the rst_n fall to the end of the core reset
  bit axi_reset_expected = 1'b0;   // from the axi_rst_n fall to the port opening again
  bit enable_surely_zero = 1'b1;

  expectation_t expectations[$];   // words still to come, in frame order
  expectation_t seen[$];           // words received
  int           seen_cycle[$];
  logic [95:0]  seen_word[$];
  int           word_count = 0;
  int           words_since_reset = 0;
  int           failed_since_reset = 0;
  logic [95:0]  held_word = '0;

  // ingest model
  bit model_enable = 1'b0;
  bit model_in_frame = 1'b0;
  int model_beat = 0;
  int model_case = 0;
  int model_variant = 0;
  int model_serial = 0;
  int model_discards = 0;
  bit in_frame_registered = 1'b0;
  int frames_whole = 0;
  int frame_start_cycle = 0;
  int whole_start[$];          // first and last beat of every whole frame
  int whole_end[$];
  int ready_low_between_frames = 0;

  function automatic int expected_error_count();
    return model_discards + failed_since_reset;
  endfunction

  // POSITION WORD MONITOR
  bit pos_valid_last = 1'b0;

  always @(posedge clk) begin
    if (checks_armed) begin
      if (pos_valid === 1'b1) begin
        if (pos_valid_last) fail("pos_valid is high for two cycles");
        if (expectations.size() == 0) begin
          fail($sformatf("unexpected position word %h", pos_data));
        end else begin
          expectation_t e;
          e = expectations.pop_front();
          if (pos_data !== e.word) begin
            fail($sformatf("word %0d (case %0d) is %h, expected %h", word_count, e.case_index, pos_data,
                           e.word));
          end
          seen.push_back(e);
          seen_cycle.push_back(cycle);
          seen_word.push_back(pos_data);
          word_count++;
          words_since_reset++;
          if (!e.fit_ok) failed_since_reset++;
        end
        held_word = pos_data;
      end else if (core_reset_expected) begin
        if (pos_data === 96'h0) held_word = '0;
        else if (pos_data !== held_word) fail("pos_data changed during a core reset without a word");
      end else if (pos_data !== held_word) begin
        fail($sformatf("pos_data changed to %h without pos_valid", pos_data));
        held_word = pos_data;
      end
      pos_valid_last = pos_valid;
    end
  end

  // PIXEL STREAM MONITOR
  always @(posedge clk) begin
    if (checks_armed && !core_reset_expected) begin
      if (pix_ready !== 1'b1 && in_frame_registered) fail("pix_ready fell inside a frame");
      if (pix_ready !== 1'b1 && enable_surely_zero) fail("pix_ready is low while enable is 0");
      if (pix_ready !== 1'b1 && !in_frame_registered && pix_valid) ready_low_between_frames++;
    end
  end

  // AXI MONITOR
  // Tracks every transfer that the port accepted, and checks the channel rules of the interface.
  bit aw_held = 1'b0;
  bit w_held = 1'b0;
  bit ar_held = 1'b0;
  int aw_idle_low = 0;
  int w_idle_low = 0;
  int ar_idle_low = 0;
  bit b_stalled = 1'b0;
  bit r_stalled = 1'b0;
  logic [1:0]  b_stalled_resp;
  logic [1:0]  r_stalled_resp;
  logic [31:0] r_stalled_data;
  int          accepted_count = 0;
  int          answered_count = 0;

  always @(posedge axi_clk) begin
    if (checks_armed) begin
      if (!axi_reset_expected) begin
        if (b_stalled && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_stalled_resp))
          fail("B response changed before it was taken");
        if (r_stalled && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_stalled_resp || s_axi_rdata !== r_stalled_data))
          fail("R response changed before it was taken");
      end

      if (s_axi_awready === 1'b1 && aw_held) fail("awready is high while a write is held");
      if (s_axi_wready === 1'b1 && w_held) fail("wready is high while a write is held");
      if (s_axi_arready === 1'b1 && ar_held) fail("arready is high while a read is held");

      // port open and idle
      if (!core_reset_expected && !axi_reset_expected) begin
        aw_idle_low = (!aw_held && s_axi_awready !== 1'b1) ? aw_idle_low + 1 : 0;
        w_idle_low  = (!w_held && s_axi_wready !== 1'b1) ? w_idle_low + 1 : 0;
        ar_idle_low = (!ar_held && s_axi_arready !== 1'b1) ? ar_idle_low + 1 : 0;
        if (aw_idle_low == 2) fail("awready is low while the port is open and no write is held");
        if (w_idle_low == 2) fail("wready is low while the port is open and no write is held");
        if (ar_idle_low == 2) fail("arready is low while the port is open and no read is held");
      end else begin
        aw_idle_low = 0;
        w_idle_low  = 0;
        ar_idle_low = 0;
      end

      // The held flags are cleared only when an AXI reset ends, so a lost transfer that answers
      // after it shows here.
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if (!(aw_held && w_held)) fail("write response without a write");
        if (s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR) fail($sformatf("bresp %b", s_axi_bresp));
        aw_held = 1'b0;
        w_held = 1'b0;
        answered_count++;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        if (!ar_held) fail("read response without a read");
        if (s_axi_rresp !== OKAY && s_axi_rresp !== SLVERR) fail($sformatf("rresp %b", s_axi_rresp));
        if (s_axi_rresp === SLVERR && s_axi_rdata !== 32'h0) fail("a read answered with SLVERR returns data");
        ar_held = 1'b0;
        answered_count++;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_held = 1'b1;
        accepted_count++;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_held = 1'b1;
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_held = 1'b1;
        accepted_count++;
      end

      b_stalled = s_axi_bvalid === 1'b1 && !s_axi_bready;
      r_stalled = s_axi_rvalid === 1'b1 && !s_axi_rready;
      b_stalled_resp = s_axi_bresp;
      r_stalled_resp = s_axi_rresp;
      r_stalled_data = s_axi_rdata;
    end
  end

  // AXI MASTER
  // One process drives the write channels and one the read channels, and each checks the
  // responses it was told to expect, so that call sites stay small. A caller queues a request
  // after a falling clk edge, which no axi_clk edge shares, and the process presents it after
  // the next axi_clk edge.
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_delay;
    int          data_delay;
    bit          check;
    logic [1:0]  wanted_response;
    logic [31:0] mask;
  } axi_request_t;

  typedef struct packed {
    logic [1:0]  response;
    logic [31:0] data;
    int          accept_cycle;
    bit          done;
  } axi_result_t;

  axi_request_t write_requests[$];
  axi_request_t read_requests[$];
  axi_result_t  write_results [int];
  axi_result_t  read_results [int];
  int           write_serial = 0;   // requests served
  int           read_serial = 0;
  int           write_tickets = 0;  // requests queued
  int           read_tickets = 0;
  bit           axi_abort = 1'b0;
  int           axi_timeout = 300;

  initial begin : write_master
    axi_request_t request;
    axi_result_t  result;
    bit address_taken;
    bit data_taken;
    int address_cycle;
    int data_cycle;
    int guard;
    forever begin
      @(posedge axi_clk);
      if (write_requests.size() == 0) continue;
      request = write_requests.pop_front();
      address_taken = 1'b0;
      data_taken = 1'b0;
      address_cycle = 0;
      data_cycle = 0;
      result.response = 2'bxx;
      result.data = '0;
      result.done = 1'b0;
      fork
        begin : address_channel
          int wait_count;
          wait_count = 0;
          for (int k = 0; k < request.address_delay && !axi_abort; k++) @(posedge axi_clk);
          if (!axi_abort) begin
            input_slot();
            s_axi_awaddr = request.address;
            s_axi_awvalid = 1'b1;
            do begin
              @(posedge axi_clk);
              wait_count++;
            end while (s_axi_awready !== 1'b1 && wait_count < axi_timeout && !axi_abort);
            address_taken = s_axi_awready === 1'b1 && !axi_abort;
            address_cycle = cycle;
            input_slot();
            s_axi_awvalid = 1'b0;
          end
        end
        begin : data_channel
          int wait_count;
          wait_count = 0;
          for (int k = 0; k < request.data_delay && !axi_abort; k++) @(posedge axi_clk);
          if (!axi_abort) begin
            input_slot();
            s_axi_wdata = request.data;
            s_axi_wstrb = request.strobe;
            s_axi_wvalid = 1'b1;
            do begin
              @(posedge axi_clk);
              wait_count++;
            end while (s_axi_wready !== 1'b1 && wait_count < axi_timeout && !axi_abort);
            data_taken = s_axi_wready === 1'b1 && !axi_abort;
            data_cycle = cycle;
            input_slot();
            s_axi_wvalid = 1'b0;
          end
        end
      join
      result.accept_cycle = address_cycle > data_cycle ? address_cycle : data_cycle;
      if (address_taken && data_taken) begin
        guard = 0;
        do begin
          @(posedge axi_clk);
          guard++;
        end while (!(s_axi_bvalid === 1'b1 && s_axi_bready) && guard < axi_timeout && !axi_abort);
        if (s_axi_bvalid === 1'b1 && s_axi_bready && !axi_abort) begin
          result.response = s_axi_bresp;
          result.done = 1'b1;
        end
      end
      if (request.check) begin
        if (!result.done) fail($sformatf("write of %h to %h got no response", request.data, request.address));
        else if (result.response !== request.wanted_response)
          fail($sformatf("write of %h to %h (strobe %b) answered %b, expected %b", request.data, request.address,
                         request.strobe, result.response, request.wanted_response));
      end
      write_results[write_serial + 1] = result;
      write_serial++;
    end
  end

  initial begin : read_master
    axi_request_t request;
    axi_result_t  result;
    bit address_taken;
    int guard;
    forever begin
      @(posedge axi_clk);
      if (read_requests.size() == 0) continue;
      request = read_requests.pop_front();
      result.data = 'x;
      result.response = 2'bxx;
      result.done = 1'b0;
      result.accept_cycle = 0;
      input_slot();
      s_axi_araddr = request.address;
      s_axi_arvalid = 1'b1;
      guard = 0;
      do begin
        @(posedge axi_clk);
        guard++;
      end while (s_axi_arready !== 1'b1 && guard < axi_timeout && !axi_abort);
      result.accept_cycle = cycle;
      address_taken = s_axi_arready === 1'b1 && !axi_abort;
      input_slot();
      s_axi_arvalid = 1'b0;
      if (address_taken) begin
        guard = 0;
        do begin
          @(posedge axi_clk);
          guard++;
        end while (!(s_axi_rvalid === 1'b1 && s_axi_rready) && guard < axi_timeout && !axi_abort);
        if (s_axi_rvalid === 1'b1 && s_axi_rready && !axi_abort) begin
          result.data = s_axi_rdata;
          result.response = s_axi_rresp;
          result.done = 1'b1;
        end
      end
      if (request.check) begin
        if (!result.done) fail($sformatf("read of %h got no response", request.address));
        else if (result.response !== request.wanted_response)
          fail($sformatf("read of %h answered %b, expected %b", request.address, result.response,
                         request.wanted_response));
        else if ((result.data & request.mask) !== (request.data & request.mask))
          fail($sformatf("register %h reads %h, expected %h (mask %h)", request.address, result.data, request.data,
                         request.mask));
      end
      read_results[read_serial + 1] = result;
      read_serial++;
    end
  end

  task automatic axi_write(input axi_request_t request, output axi_result_t result);
    int ticket;
    @(negedge clk);
    write_tickets++;
    ticket = write_tickets;
    write_requests.push_back(request);
    wait (write_serial >= ticket);
    result = write_results[ticket];
    write_results.delete(ticket);
  endtask

  task automatic axi_read(input axi_request_t request, output axi_result_t result);
    int ticket;
    @(negedge clk);
    read_tickets++;
    ticket = read_tickets;
    read_requests.push_back(request);
    wait (read_serial >= ticket);
    result = read_results[ticket];
    read_results.delete(ticket);
  endtask

  task automatic axi_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int address_delay, input int data_delay, output logic [1:0] response,
                                 output int accept_cycle, output bit done);
    axi_result_t result;
    axi_write({address, data, strobe, address_delay, data_delay, 1'b0, OKAY, 32'h0}, result);
    response = result.response;
    accept_cycle = result.accept_cycle;
    done = result.done;
  endtask

  task automatic axi_read_timed(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                output int accept_cycle, output bit done);
    axi_result_t result;
    axi_read({address, 32'h0, 4'h0, 32'd0, 32'd0, 1'b0, OKAY, 32'h0}, result);
    data = result.data;
    response = result.response;
    accept_cycle = result.accept_cycle;
    done = result.done;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] wanted);
    axi_result_t result;
    axi_write({address, data, strobe, 32'd0, 32'd0, 1'b1, wanted, 32'h0}, result);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    axi_result_t result;
    axi_write({address, data, 4'hF, 32'd0, 32'd0, 1'b1, OKAY, 32'h0}, result);
  endtask

  // wanted SLVERR also checks that the read returns 0
  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input logic [1:0] wanted);
    axi_result_t result;
    axi_read({address, 32'h0, 4'h0, 32'd0, 32'd0, 1'b1, wanted, wanted == SLVERR ? 32'hFFFF_FFFF : 32'h0}, result);
    data = result.data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] wanted, input logic [31:0] mask);
    axi_result_t result;
    axi_read({address, wanted, 4'h0, 32'd0, 32'd0, 1'b1, OKAY, mask}, result);
  endtask

  // PIXEL STREAM DRIVER
  typedef struct packed {
    int kind;
    int case_index;
    int position;
    int valid_percent;
    int variant;
  } job_t;

  job_t jobs[$];
  bit   stream_abort = 1'b0;
  bit   stream_busy = 1'b0;
  int   job_serial = 0;

  // Mirrors the ingest rules for one accepted beat, so that the bench knows which frames are
  // whole, which are discarded, and when the stream is inside a frame.
  task automatic model_accept(input job_t job, input int index, input bit first, input bit line_end);
    if (!model_enable) return;
    if (!model_in_frame) begin
      if (first && !line_end) begin
        model_in_frame = 1'b1;
        model_beat = 1;
        model_case = job.case_index;
        model_variant = job.variant;
        model_serial = job_serial;
        frame_start_cycle = cycle;
        if (index != 0) fail("bench: a frame starts at a beat other than beat 0");
      end
    end else if (first) begin
      model_discards++;
      if (line_end) begin
        model_in_frame = 1'b0;
      end else begin
        model_beat = 1;
        model_case = job.case_index;
        model_variant = job.variant;
        model_serial = job_serial;
        frame_start_cycle = cycle;
      end
    end else if (line_end != (model_beat % 16 == 15)) begin
      model_discards++;
      model_in_frame = 1'b0;
    end else begin
      if (model_serial != job_serial || index != model_beat) fail("bench: one frame mixes two jobs");
      model_beat++;
      if (model_beat == BEATS) begin
        model_in_frame = 1'b0;
        frames_whole++;
        whole_start.push_back(frame_start_cycle);
        whole_end.push_back(cycle);
        expectations.push_back(with_injection(expectation_of(model_case, model_variant)));
      end
    end
  endtask

  task automatic send_beat(input job_t job, input int index, input logic [31:0] data, input bit first,
                           input bit line_end);
    while (job.valid_percent < 100 && random_below(100) >= job.valid_percent && !stream_abort) begin
      input_slot();
      pix_valid = 1'b0;
      @(posedge clk);
    end
    if (stream_abort) return;
    input_slot();
    pix_data = data;
    pix_frame_start = first;
    pix_line_end = line_end;
    pix_valid = 1'b1;
    do @(posedge clk); while (pix_ready !== 1'b1 && !stream_abort);
    if (pix_ready === 1'b1) begin
      model_accept(job, index, first, line_end);
      input_slot();
      in_frame_registered = model_in_frame;
    end
  endtask

  initial begin : stream_driver
    job_t job;
    int beats;
    bit first;
    bit line_end;
    forever begin
      if (jobs.size() == 0 || stream_abort) begin
        input_slot();
        pix_valid = 1'b0;
        stream_busy = 1'b0;
        while (jobs.size() == 0 || stream_abort) begin
          if (stream_abort) jobs.delete();
          @(posedge clk);
        end
      end
      job = jobs.pop_front();
      stream_busy = 1'b1;
      job_serial++;
      if (job.kind == JOB_IDLE) begin
        input_slot();
        pix_valid = 1'b0;
        repeat (job.position) @(posedge clk);
        continue;
      end
      beats = job.kind == JOB_TRUNCATED || job.kind == JOB_STRAY ? job.position : BEATS;
      for (int n = 0; n < beats && !stream_abort; n++) begin
        first = n == 0 && job.kind != JOB_STRAY;
        line_end = n % 16 == 15;
        if (n == job.position) begin
          case (job.kind)
            JOB_EARLY_LINE_END: line_end = 1'b1;
            JOB_NO_LINE_END:    line_end = 1'b0;
            JOB_START_LINE_END: begin
              first = 1'b1;
              line_end = 1'b1;
            end
            default: ;
          endcase
        end
        send_beat(job, n, frames[job.case_index * BEATS + n], first, line_end);
      end
    end
  end

  task automatic queue_job(input int kind, input int index, input int position, input int valid_percent,
                           input int variant);
    job_t job;
    job.kind = kind;
    job.case_index = index;
    job.position = position;
    job.valid_percent = valid_percent;
    job.variant = variant;
    jobs.push_back(job);
  endtask

  task automatic queue_frame(input int index);
    queue_job(JOB_WHOLE, index, 0, 100, VARIANT_NONE);
  endtask

  task automatic wait_stream_idle(input int limit);
    int start;
    start = cycle;
    @(posedge clk);
    while ((jobs.size() != 0 || stream_busy) && cycle - start < limit) @(posedge clk);
    if (jobs.size() != 0 || stream_busy) fail("stream did not drain");
  endtask

  task automatic wait_model_beat(input int beat, input int limit);
    int start;
    start = cycle;
    while (!(model_in_frame && model_beat >= beat) && cycle - start < limit) @(posedge clk);
    if (!(model_in_frame && model_beat >= beat)) fail($sformatf("stream did not reach beat %0d", beat));
  endtask

  // SEQUENCES
  int templates_loaded = -1;  // -1: the reset value, all zero
  logic [31:0] threshold_value = THRESHOLD_RESET;
  logic [31:0] pitch_value = PITCH_RESET;
  logic [31:0] control_value = CONTROL_RESET;

  function automatic logic [31:0] settings_threshold(input int index);
    return {8'h0, 8'(CASE_PIXEL_THRESHOLD[index]), 5'h0, 11'(CASE_CORNER_THRESHOLD[index])};
  endfunction

  function automatic logic [31:0] settings_control(input int index, input bit enable);
    return {24'h0, 4'(CASE_SCORE_SHIFT[index]), 3'h0, enable};
  endfunction

  task automatic load_templates(input int set);
    for (int i = 0; i < TEMPLATE_WORDS; i++) write_ok(template_address(i), template_word(set, i));
    templates_loaded = set;
  endtask

  task automatic set_control(input logic [31:0] value);
    if (value[0]) enable_surely_zero = 1'b0;
    write_ok(CONTROL, value);
    control_value = value;
    if (!value[0]) begin
      enable_surely_zero = 1'b1;
      if (model_in_frame) model_discards++;
      model_in_frame = 1'b0;
      in_frame_registered = 1'b0;
    end
    model_enable = value[0];
  endtask

  // Programs the settings of a case and sets enable; the block must be idle.
  task automatic configure_body(input int index);
    if (templates_loaded != CASE_TEMPLATE_SET[index]) load_templates(CASE_TEMPLATE_SET[index]);
    threshold_value = settings_threshold(index);
    pitch_value = CASE_PITCH[index];
    write_ok(THRESHOLD, threshold_value);
    write_ok(PITCH, pitch_value);
    set_control(settings_control(index, 1'b1));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS, status, OKAY);
  endtask

  task automatic wait_table_ready_body();
    logic [31:0] status;
    int start;
    start = cycle;
    do begin
      read_status(status);
    end while (status[0] !== 1'b1 && cycle - start < 3 * TABLE_CYCLES);
    if (status[0] !== 1'b1) fail("table_ready did not rise");
  endtask

  task automatic wait_idle_body(input int limit);
    logic [31:0] status;
    int start;
    start = cycle;
    wait_stream_idle(limit);
    do begin
      read_status(status);
    end while (status[1] !== 1'b0 && cycle - start < limit);
    if (status[1] !== 1'b0) fail("busy did not fall");
  endtask

  task automatic wait_words(input int count, input int limit);
    int start;
    start = cycle;
    while (word_count < count && cycle - start < limit) @(posedge clk);
    if (word_count < count) fail($sformatf("%0d position words seen, %0d expected", word_count, count));
  endtask

  task automatic check_counts_body();
    logic [31:0] status;
    read_status(status);
    check_value("STATUS.frame_count", {24'h0, status[15:8]}, 32'(words_since_reset % 256));
    check_value("STATUS.error_count", {24'h0, status[23:16]}, 32'(expected_error_count() % 256));
    check_value("STATUS reserved bits", status & 32'hFF00_000C, 32'h0);
    if (expectations.size() != 0) fail($sformatf("%0d position words missing", expectations.size()));
  endtask

  // Reads the registers that belong to word i; it must be the last word.
  task automatic check_word_registers_body(input int index);
    expectation_t e;
    logic [31:0] data;
    logic [31:0] status;
    e = seen[index];
    read_register(MAP_SIGNATURE, data, OKAY);
    check_value($sformatf("MAP_SIGNATURE of word %0d (case %0d)", index, e.case_index), data, e.map_signature);
    read_register(CORNER_SIGNATURE, data, OKAY);
    check_value($sformatf("CORNER_SIGNATURE of word %0d (case %0d)", index, e.case_index), data, e.corner_signature);
    read_register(CORNER_COUNT, data, OKAY);
    check_value($sformatf("CORNER_COUNT of word %0d (case %0d)", index, e.case_index), data, e.corner_count);
    read_status(status);
    check_value($sformatf("STATUS.frame_orientation of word %0d (case %0d)", index, e.case_index),
                {28'h0, status[7:4]}, {28'h0, e.orientation});
    check_value("STATUS.frame_count", {24'h0, status[15:8]}, 32'(words_since_reset % 256));
    read_register(POSITION_X, data, OKAY);
    check_value($sformatf("POSITION_X of word %0d", index), data, seen_word[index][95:64]);
    read_register(POSITION_Y, data, OKAY);
    check_value($sformatf("POSITION_Y of word %0d", index), data, seen_word[index][63:32]);
    read_register(POSITION_YAW_QUALITY, data, OKAY);
    check_value($sformatf("POSITION_YAW_QUALITY of word %0d", index), data, seen_word[index][31:0]);
    if (word_count != index + 1) fail($sformatf("word %0d arrived while the registers of word %0d were read",
                                                word_count - 1, index));
  endtask

  // Checks each word as it arrives, until count words have been seen.
  task automatic check_words_until(input int count, input int limit);
    int checked;
    checked = word_count;
    while (checked < count) begin
      wait_words(checked + 1, limit);
      if (word_count <= checked) return;
      check_word_registers(checked);
      checked++;
    end
  endtask

  // SHARED SEQUENCES
  // Sequences that many tests use run in one server process, so that each is compiled once
  // rather than at every call site. Their bodies call each other directly, never these stubs.
  localparam int SEQUENCE_CONFIGURE      = 0;
  localparam int SEQUENCE_TABLE_READY    = 1;
  localparam int SEQUENCE_IDLE           = 2;
  localparam int SEQUENCE_COUNTS         = 3;
  localparam int SEQUENCE_WORD_REGISTERS = 4;
  localparam int SEQUENCE_RESET_VALUES   = 5;

  typedef struct packed {
    int          kind;
    int          argument;
    logic [31:0] value;
  } sequence_request_t;

  sequence_request_t sequence_requests[$];
  int sequence_tickets = 0;
  int sequence_serial = 0;

  task automatic run_sequence(input int kind, input int argument, input logic [31:0] value);
    int ticket;
    sequence_tickets++;
    ticket = sequence_tickets;
    sequence_requests.push_back({kind, argument, value});
    wait (sequence_serial >= ticket);
  endtask

  initial begin : sequence_server
    sequence_request_t request;
    forever begin
      wait (sequence_tickets > sequence_serial);
      request = sequence_requests.pop_front();
      case (request.kind)
        SEQUENCE_CONFIGURE:      configure_body(request.argument);
        SEQUENCE_TABLE_READY:    wait_table_ready_body();
        SEQUENCE_IDLE:           wait_idle_body(request.argument);
        SEQUENCE_COUNTS:         check_counts_body();
        SEQUENCE_WORD_REGISTERS: check_word_registers_body(request.argument);
        SEQUENCE_RESET_VALUES:   expect_reset_values_body(request.argument[0], request.value);
        default:                 fail("bench: unknown sequence");
      endcase
      sequence_serial++;
    end
  end

  task automatic configure(input int index);
    run_sequence(SEQUENCE_CONFIGURE, index, 32'h0);
  endtask

  task automatic wait_table_ready();
    run_sequence(SEQUENCE_TABLE_READY, 0, 32'h0);
  endtask

  task automatic wait_idle(input int limit);
    run_sequence(SEQUENCE_IDLE, limit, 32'h0);
  endtask

  task automatic check_counts();
    run_sequence(SEQUENCE_COUNTS, 0, 32'h0);
  endtask

  task automatic check_word_registers(input int index);
    run_sequence(SEQUENCE_WORD_REGISTERS, index, 32'h0);
  endtask

  task automatic expect_reset_values(input bit table_built, input logic [31:0] threshold);
    run_sequence(SEQUENCE_RESET_VALUES, int'(table_built), threshold);
  endtask

  // RESET SEQUENCES
  int reset_entry = 0;     // first clk edge at which pix_ready reads 0
  int reset_exit = 0;      // first clk edge at which pix_ready reads 1 again
  int reset_release = 0;
  int first_open = -1;
  int caught_reads = 0;
  int caught_writes = 0;
  int first_access_checks = 0;

  function automatic bit axi_edge_now();
    return cycle % 2 == 0;
  endfunction

  task automatic core_reset_lost_state();
    expectations.delete();
    jobs.delete();
    model_in_frame = 1'b0;
    model_enable = 1'b0;
    model_discards = 0;
    in_frame_registered = 1'b0;
    words_since_reset = 0;
    failed_since_reset = 0;
    templates_loaded = -1;
    threshold_value = THRESHOLD_RESET;
    pitch_value = PITCH_RESET;
    control_value = CONTROL_RESET;
  endtask

  // Drives rst_n low for low_cycles clk cycles from the next edge and follows the core reset
  // at the pins: pix_ready low, position word cleared, AXI port closed.
  task automatic core_reset_pulse(input int low_cycles);
    bit entered;
    core_reset_expected = 1'b1;
    stream_abort = 1'b1;
    @(posedge clk);
    fork
      begin
        input_slot();
        rst_n = 1'b0;
        repeat (low_cycles) @(posedge clk);
        reset_release = cycle;
        input_slot();
        rst_n = 1'b1;
      end
      begin
        entered = 1'b0;
        first_open = -1;
        repeat (16) begin
          @(posedge clk);
          if (pix_ready !== 1'b1) begin
            entered = 1'b1;
            break;
          end
        end
        if (!entered) begin
          fail("no core reset seen at pix_ready after a rst_n pulse");
        end else begin
          reset_entry = cycle;
          core_reset_lost_state();
          while (pix_ready !== 1'b1 && cycle - reset_entry < low_cycles + 40) begin
            if (cycle > reset_entry) begin
              if (pos_valid !== 1'b0 || pos_data !== 96'h0) fail("position word not cleared during a core reset");
            end
            if ((s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1) && first_open < 0)
              first_open = cycle;
            @(posedge clk);
          end
          reset_exit = cycle;
          if (pix_ready !== 1'b1) fail("pix_ready did not rise after a core reset");
          if (first_open >= 0 && first_open < reset_exit - 1)
            fail($sformatf("AXI port open at cycle %0d while the core was in reset (pix_ready rose at %0d)",
                           first_open, reset_exit));
        end
      end
    join
    if (entered && (reset_exit - reset_release > 12 || reset_exit - reset_release < 1))
      fail($sformatf("pix_ready rose %0d cycles after rst_n", reset_exit - reset_release));
    core_reset_expected = 1'b0;
    stream_abort = 1'b0;
    enable_surely_zero = 1'b1;
    held_word = '0;
  endtask

  // One core reset with a write of THRESHOLD and a read of a TEMPLATE word presented together
  // `offset` clk cycles after the reset pin falls (negative: before it). Each transfer is
  // classed by when it was accepted: before the reset it gets OKAY with the old state or SLVERR,
  // after it OKAY with the reset state.
  localparam logic [31:0] SWEEP_VALUE = 32'h00AB_0123;

  int sweep_word = 0;

  task automatic reset_sweep(input int low_cycles, input int offset, input bit check_first_access,
                             input bit rewrite_template);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    int          write_cycle;
    int          read_cycle;
    bit          write_done;
    bit          read_done;
    logic [11:0] address;
    logic [31:0] old_word;
    logic [31:0] data;
    bit          write_after;
    address = template_address(sweep_word);
    old_word = template_word(0, sweep_word);

    fork
      begin
        if (offset < 0) repeat (-offset) @(posedge clk);
        core_reset_pulse(low_cycles);
      end
      begin
        if (offset > 0) repeat (offset + 1) @(posedge clk);
        fork
          axi_write_timed(THRESHOLD, SWEEP_VALUE, 4'hF, 0, 0, write_response, write_cycle, write_done);
          axi_read_timed(address, read_data, read_response, read_cycle, read_done);
        join
      end
    join

    if (!write_done) fail("a write caught by a core reset got no response");
    if (!read_done) fail("a read caught by a core reset got no response");
    write_after = 1'b0;
    if (write_done) begin
      if (write_cycle < reset_entry) begin
        if (write_response === SLVERR) caught_writes++;
      end else if (write_cycle >= reset_exit - 1) begin
        if (write_response !== OKAY) fail("a write accepted after a core reset was refused");
        write_after = 1'b1;
        if (check_first_access && write_cycle > reset_exit + 4) fail("the first write after a core reset waited");
      end else begin
        fail($sformatf("a write was accepted at cycle %0d, inside the core reset (%0d to %0d)", write_cycle,
                       reset_entry, reset_exit));
      end
    end
    if (read_done) begin
      if (read_cycle < reset_entry) begin
        if (read_response === SLVERR) caught_reads++;
        else check_value("TEMPLATE read answered before a core reset", read_data, old_word);
      end else if (read_cycle >= reset_exit - 1) begin
        if (read_response !== OKAY) fail("a read accepted after a core reset was refused");
        check_value("TEMPLATE read after a core reset", read_data, 32'h0);
        if (check_first_access) begin
          if (read_cycle > reset_exit + 4) fail("the first read after a core reset waited");
          first_access_checks++;
        end
      end else begin
        fail($sformatf("a read was accepted at cycle %0d, inside the core reset (%0d to %0d)", read_cycle,
                       reset_entry, reset_exit));
      end
    end

    // state after the reset
    read_register(THRESHOLD, data, OKAY);
    check_value("THRESHOLD after a core reset", data, write_after ? SWEEP_VALUE : THRESHOLD_RESET);
    threshold_value = data;
    if (rewrite_template) begin
      sweep_word = (sweep_word + 5) % TEMPLATE_WORDS;
      if (template_word(0, sweep_word) == 32'h0) sweep_word = 0;
      write_ok(template_address(sweep_word), template_word(0, sweep_word));
    end
  endtask

  // Holds a read of STATUS and a write of PITCH from inside the core reset, and checks that the
  // port takes them at its first edge.
  task automatic first_access_after_reset(input int low_cycles);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] status;
    int          write_cycle;
    int          read_cycle;
    bit          write_done;
    bit          read_done;
    fork
      core_reset_pulse(low_cycles);
      begin
        repeat (6) @(posedge clk);
        fork
          axi_write_timed(PITCH, 32'h0000_0600, 4'hF, 0, 0, write_response, write_cycle, write_done);
          axi_read_timed(STATUS, status, read_response, read_cycle, read_done);
        join
      end
    join
    if (!write_done || !read_done) begin
      fail("the first access after a core reset got no response");
      return;
    end
    if (read_cycle < reset_exit - 1 || write_cycle < reset_exit - 1)
      fail("an access was accepted before the core left reset");
    if (read_cycle > reset_exit + 4 || write_cycle > reset_exit + 4)
      fail($sformatf("the first access after a core reset was accepted at %0d, the core left reset at %0d",
                     read_cycle, reset_exit));
    if (read_response !== OKAY || write_response !== OKAY) fail("the first access after a core reset was refused");
    check_value("STATUS in the first access after a core reset", status, 32'h0);
    pitch_value = 32'h0000_0600;
    first_access_checks++;
  endtask

  // Reads every register and compares it with its reset value.
  task automatic expect_reset_values_body(input bit table_built, input logic [31:0] threshold);
    expect_register(CONTROL, CONTROL_RESET, '1);
    expect_register(STATUS, {31'h0, table_built}, '1);
    expect_register(THRESHOLD, threshold, '1);
    expect_register(PITCH, PITCH_RESET, '1);
    expect_register(POSITION_X, 32'h0, '1);
    expect_register(POSITION_Y, 32'h0, '1);
    expect_register(POSITION_YAW_QUALITY, 32'h0, '1);
    expect_register(MAP_SIGNATURE, 32'h0, '1);
    expect_register(CORNER_SIGNATURE, 32'h0, '1);
    expect_register(CORNER_COUNT, 32'h0, '1);
    expect_register(INFO, INFO_VALUE, '1);
    for (int i = 0; i < TEMPLATE_WORDS; i++) expect_register(template_address(i), 32'h0, '1);
  endtask

  // The core reset passes through clocked stages and is unknown for its first
  // five edges, so the design's assertions stay off until it has acted once.
  initial $assertoff;

  task automatic start_bench();
    int start;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_reset_expected = 1'b1;
    repeat (8) @(posedge clk);
    reset_release = cycle;
    input_slot();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $asserton;
    start = cycle;
    while (pix_ready !== 1'b1 && cycle - start < 40) @(posedge clk);
    if (pix_ready !== 1'b1) fail("pix_ready did not rise after the first reset");
    reset_exit = cycle;
    held_word = pos_data;
    if (pos_data !== 96'h0 || pos_valid !== 1'b0) fail("position word not 0 after reset");
    core_reset_expected = 1'b0;
    @(posedge axi_clk);
    checks_armed = 1'b1;
  endtask

  // TESTS
  task automatic test_workload();
    int index;
    int interval;
    int steady;
    index = WORKLOAD[0];
    for (int i = 1; i < WORKLOAD_LENGTH; i++) begin
      if (settings_threshold(WORKLOAD[i]) != settings_threshold(index) || CASE_PITCH[WORKLOAD[i]] != CASE_PITCH[index]
          || CASE_SCORE_SHIFT[WORKLOAD[i]] != CASE_SCORE_SHIFT[index]
          || CASE_TEMPLATE_SET[WORKLOAD[i]] != CASE_TEMPLATE_SET[index])
        fail("the workload cases do not share one set of settings");
    end
    configure(index);
    wait_table_ready();
    for (int i = 0; i < WORKLOAD_LENGTH; i++) queue_frame(WORKLOAD[i]);
    check_words_until(WORKLOAD_LENGTH, WORD_LATENCY);

    steady = 0;
    for (int i = (WORKLOAD_LENGTH > 2 ? 2 : 1); i < word_count; i++) begin
      interval = seen_cycle[i] - seen_cycle[i - 1];
      if (interval > steady) steady = interval;
    end
    if (word_count < 2) fail("fewer than two words, no frame interval");
    $display("FIGURE frame_cycles %0d", steady);
    if (steady > FRAME_LIMIT) fail($sformatf("frame interval %0d cycles, over the limit of %0d", steady, FRAME_LIMIT));
    wait_idle(WORD_LATENCY);
    check_counts();
  endtask

  task automatic test_backpressure();
    int count;
    configure(WORKLOAD[0]);
    wait_table_ready();
    count = WORKLOAD_LENGTH < 4 ? WORKLOAD_LENGTH : 4;
    for (int i = 0; i < count; i++) begin
      queue_job(JOB_WHOLE, WORKLOAD[i], 0, 55 + random_below(40), VARIANT_NONE);
      if (random_below(2) == 1) queue_job(JOB_IDLE, 0, 1 + random_below(60), 100, VARIANT_NONE);
    end
    check_words_until(count, WORD_LATENCY);
    wait_idle(WORD_LATENCY);
    check_counts();
    if (ready_low_between_frames == 0) fail("pix_ready never fell, the stream did not outrun the decode");
    $display("pix_ready held a waiting frame for %0d cycles", ready_low_between_frames);
  endtask

  task automatic test_reset_core();
    int index;
    logic [31:0] data;
    index = WORKLOAD[0];
    configure(index);
    wait_table_ready();

    // mid-frame, one frame whole and in flight, AXI transfers at several offsets and phases
    for (int i = 0; i < 4; i++) begin
      if (i > 0) configure(index);
      if (i == 0) queue_frame(index);
      queue_frame(WORKLOAD[1 % WORKLOAD_LENGTH]);
      if (i == 0) while (frames_whole < 1) @(posedge clk);
      wait_model_beat(200 + 150 * i, 8000);
      if (i % 2 == 1) @(posedge clk);
      reset_sweep(6 + 2 * i + i % 2, 2 * i - 3, 1'b0, 1'b0);
      expect_reset_values(1'b0, threshold_value);
    end

    // short sweeps around the port closing, at both phases
    for (int i = 0; i < 12; i++) begin
      while (axi_edge_now() != (i % 2 == 0)) @(posedge clk);
      reset_sweep(8 + i % 3, i / 2 - 2, 1'b1, 1'b1);
    end

    first_access_after_reset(10);
    first_access_after_reset(13);
    expect_register(PITCH, 32'h0000_0600, '1);
    expect_register(CONTROL, CONTROL_RESET, '1);
    expect_register(STATUS, 32'h0, 32'hFFFF_FFFE);

    if (caught_reads + caught_writes == 0) fail("no transfer was caught by a core reset");
    if (first_access_checks < 3) fail("too few accesses checked in the first cycle after a core reset");
    $display("core reset sweep: %0d reads and %0d writes caught", caught_reads, caught_writes);

    // a good frame after the reset
    configure(index);
    wait_table_ready();
    queue_frame(index);
    check_words_until(1, WORD_LATENCY);
    wait_idle(WORD_LATENCY);
    check_counts();
  endtask

  task automatic test_reset_axi();
    int          index;
    int          count;
    int          fall;
    int          opened;
    int          words_before;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    int          write_cycle;
    int          read_cycle;
    bit          write_done;
    bit          read_done;
    index = WORKLOAD[0];
    configure(index);
    wait_table_ready();
    count = 3;
    for (int i = 0; i < count; i++) queue_frame(WORKLOAD[i % WORKLOAD_LENGTH]);

    for (int i = 0; i < 4; i++) begin
      // responses held back, so that both transfers are in flight at the reset
      wait_model_beat(300 + 100 * i, WORD_LATENCY);
      words_before = word_count;
      input_slot();
      s_axi_bready = i % 2 == 1;
      s_axi_rready = 1'b0;
      fork
        // TEMPLATE writes are refused while busy, so this write changes nothing if it lands.
        axi_write_timed(TEMPLATE, 32'hFFFF_FFFF, 4'hF, 0, i == 1 ? 40 : 0, write_response, write_cycle, write_done);
        axi_read_timed(PITCH, data, read_response, read_cycle, read_done);
        begin
          repeat (8 + 2 * i) @(posedge clk);
          if (i == 2) while (axi_edge_now()) @(posedge clk);
          fall = cycle;
          axi_reset_expected = 1'b1;
          axi_abort = 1'b1;
          input_slot();
          axi_rst_n = 1'b0;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_arvalid = 1'b0;
        end
      join

      if (write_done && write_response !== SLVERR) fail("a TEMPLATE write while busy was not refused");

      // outputs quiet once the synchronizer has passed the reset
      repeat (3) @(posedge axi_clk);
      do begin
        @(posedge axi_clk);
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0
            || s_axi_rvalid !== 1'b0)
          fail("AXI outputs not 0 during an AXI reset");
      end while (i == 3 ? word_count == words_before && cycle - fall < WORD_LATENCY : cycle - fall < 16);
      if (i == 3 && word_count == words_before) fail("no position word during the long AXI reset");

      // release, with a read presented at once
      aw_held = 1'b0;
      w_held = 1'b0;
      ar_held = 1'b0;
      accepted_count = answered_count;
      axi_abort = 1'b0;
      if (i == 2) @(posedge clk);
      reset_release = cycle;
      input_slot();
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      axi_rst_n = 1'b1;
      fork
        axi_read_timed(PITCH, data, read_response, read_cycle, read_done);
        begin
          opened = -1;
          repeat (14) begin
            @(posedge clk);
            if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) fail("a response appeared before the port opened");
            if (s_axi_arready === 1'b1) begin
              opened = cycle;
              break;
            end
          end
          if (opened < 0) fail("the AXI port did not open after an AXI reset");
          axi_reset_expected = 1'b0;
        end
      join
      if (!read_done) begin
        fail("the first read after an AXI reset got no response");
      end else begin
        if (read_response !== OKAY) fail("the first read after an AXI reset was refused");
        check_value("PITCH in the first read after an AXI reset", data, pitch_value);
        if (read_cycle - reset_release > 10)
          fail($sformatf("the first read after an AXI reset was accepted %0d cycles after the release",
                         read_cycle - reset_release));
      end
      write_ok(THRESHOLD, threshold_value);
    end

    check_words_until(count, WORD_LATENCY);
    wait_idle(WORD_LATENCY);
    check_word_registers(word_count - 1);
    check_counts();
    expect_register(THRESHOLD, threshold_value, '1);
    expect_register(PITCH, pitch_value, '1);
    expect_register(TEMPLATE, template_word(0, 0), '1);
    expect_register(CONTROL, control_value, '1);
  endtask

  task automatic test_reset_short();
    int index;
    index = WORKLOAD[0];
    configure(index);
    wait_table_ready();

    for (int i = 0; i < 2; i++) begin
      // registers away from their reset values, a word out and a frame half received
      if (i > 0) configure(index);
      queue_frame(index);
      check_words_until(word_count + 1, WORD_LATENCY);
      write_ok(THRESHOLD, threshold_value ^ 32'h0001_0001);
      write_ok(PITCH, pitch_value ^ 32'h0000_0101);
      queue_frame(index);
      wait_model_beat(400, WORD_LATENCY);
      if (i == 1) @(posedge clk);
      reset_sweep(i + 1, 1, 1'b0, 1'b0);
      expect_reset_values(1'b0, threshold_value);
    end

    // pulses of one and two cycles at both phases, with a write near the port closing
    for (int i = 0; i < 16; i++) begin
      while (axi_edge_now() != (i % 2 == 0)) @(posedge clk);
      reset_sweep(1 + (i / 2) % 2, i / 4 - 2, 1'b0, 1'b1);
    end
    if (caught_writes == 0) fail("no write near a short core reset was answered SLVERR");
    $display("short reset sweep: %0d reads and %0d writes caught", caught_reads, caught_writes);
    check_counts();

    test_mode_reset_on_failed_word();
  endtask

  // Under test_mode the reset pin acts directly, so a pulse can fall between two clk edges. This
  // one falls in the cycle of a failed word, before the edge at which the word would advance
  // frame_count and error_count, and the counts must read 0 afterwards.
  task automatic test_mode_reset_on_failed_word();
    logic [31:0] status;
    int start;
    test_mode = 1'b1;
    configure(WORKLOAD[0]);
    wait_table_ready();
    queue_frame(CASE_BLANK);

    start = cycle;
    while (pos_valid !== 1'b1 && cycle - start < WORD_LATENCY) @(negedge clk);
    if (pos_valid !== 1'b1) begin
      fail("the blank frame gave no word under test_mode");
      return;
    end
    if (pos_data !== 96'h0) fail("the blank frame gave a position under test_mode");

    // pulse inside the low half of the clock
    core_reset_expected = 1'b1;
    rst_n = 1'b0;
    #(period_ns / 8.0);
    rst_n = 1'b1;
    core_reset_lost_state();
    enable_surely_zero = 1'b1;
    held_word = '0;
    repeat (3) @(posedge clk);
    if (pix_ready !== 1'b1) fail("pix_ready did not rise after a reset pulse under test_mode");
    core_reset_expected = 1'b0;
    test_mode = 1'b0;

    // counts, busy, orientation and table_ready all cleared
    read_status(status);
    check_value("STATUS after a reset pulse under test_mode", status, 32'h0);
    wait_table_ready();
    expect_reset_values(1'b1, THRESHOLD_RESET);
    check_counts();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] patterns [3];
    logic [11:0] address;
    logic [11:0] read_only [8];
    logic [11:0] unmapped [10];
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    int          write_cycle;
    int          read_cycle;
    bit          write_done;
    bit          read_done;
    int          index;
    int          base;
    logic [95:0] word;

    // reset values, table_ready still 0
    expect_register(STATUS, 32'h0, '1);
    expect_reset_values(1'b0, THRESHOLD_RESET);
    if (cycle - reset_exit >= TABLE_CYCLES - 100) fail("bench: reset values read too late for table_ready 0");
    wait_table_ready();
    if (cycle - reset_exit < TABLE_CYCLES - 2)
      fail($sformatf("table_ready rose %0d cycles after reset", cycle - reset_exit));
    expect_register(STATUS, 32'h1, '1);

    // read and write
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'hA5A5_5A5A;
    patterns[2] = 32'h0000_0000;
    for (int p = 0; p < 3; p++) begin
      write_ok(CONTROL, patterns[p] & ~32'h1);
      expect_register(CONTROL, patterns[p] & CONTROL_MASK & ~32'h1, '1);
      write_ok(THRESHOLD, patterns[p]);
      expect_register(THRESHOLD, patterns[p] & THRESHOLD_MASK, '1);
      write_ok(PITCH, patterns[p]);
      expect_register(PITCH, patterns[p] & PITCH_MASK, '1);
      for (int i = 0; i < TEMPLATE_WORDS; i++) begin
        address = template_address(i);
        value = patterns[p] ^ 32'(i * 32'h0101_0101);
        write_ok(address, value);
      end
      for (int i = 0; i < TEMPLATE_WORDS; i++) begin
        address = template_address(i);
        expect_register(address, patterns[p] ^ 32'(i * 32'h0101_0101), '1);
      end
    end
    write_ok(CONTROL, 32'h0000_0031);
    expect_register(CONTROL, 32'h0000_0031, '1);
    expect_register(STATUS, 32'h1, '1);
    write_ok(CONTROL, CONTROL_RESET);

    // byte strobes
    for (int b = 0; b < 4; b++) begin
      write_ok(THRESHOLD, 32'h0);
      write_register(THRESHOLD, 32'hFFFF_FFFF, 4'(1 << b), OKAY);
      expect_register(THRESHOLD, 32'hFF << (8 * b) & THRESHOLD_MASK, '1);
      write_ok(PITCH, 32'h0000_FFFF);
      write_register(PITCH, 32'h0, 4'(1 << b), OKAY);
      expect_register(PITCH, ~(32'hFF << (8 * b)) & PITCH_MASK, '1);
      write_ok(TEMPLATE + 12'h014, 32'h1234_5678);
      write_register(TEMPLATE + 12'h014, 32'hCAFE_F00D, 4'(1 << b), OKAY);
      value = 32'hFF << (8 * b);
      expect_register(TEMPLATE + 12'h014, (32'h1234_5678 & ~value) | (32'hCAFE_F00D & value), '1);
      write_ok(CONTROL, 32'h0);
      write_register(CONTROL, 32'h0000_01F0, 4'(1 << b), OKAY);
      expect_register(CONTROL, 32'h0000_01F0 & (32'hFF << (8 * b)) & CONTROL_MASK, '1);
    end
    write_ok(THRESHOLD, 32'h0011_0022);
    write_register(THRESHOLD, 32'hFFFF_FFFF, 4'h0, OKAY);
    expect_register(THRESHOLD, 32'h0011_0022, '1);
    write_ok(TEMPLATE + 12'h014, 32'h1234_5678);
    write_register(TEMPLATE + 12'h014, 32'h0, 4'b0101, OKAY);
    expect_register(TEMPLATE + 12'h014, 32'h1200_5600, '1);
    write_ok(CONTROL, CONTROL_RESET);
    write_ok(THRESHOLD, THRESHOLD_RESET);
    write_ok(PITCH, PITCH_RESET);

    // address bits 1:0 are ignored
    write_ok(THRESHOLD | 12'h3, 32'h0042_0077);
    expect_register(THRESHOLD | 12'h1, 32'h0042_0077, '1);
    expect_register(THRESHOLD | 12'h2, 32'h0042_0077, '1);

    // read-only registers ignore writes
    read_only = '{STATUS, POSITION_X, POSITION_Y, POSITION_YAW_QUALITY, MAP_SIGNATURE, CORNER_SIGNATURE,
                  CORNER_COUNT, INFO};
    foreach (read_only[i]) write_ok(read_only[i], 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h1, '1);
    expect_register(POSITION_X, 32'h0, '1);
    expect_register(POSITION_Y, 32'h0, '1);
    expect_register(POSITION_YAW_QUALITY, 32'h0, '1);
    expect_register(MAP_SIGNATURE, 32'h0, '1);
    expect_register(CORNER_SIGNATURE, 32'h0, '1);
    expect_register(CORNER_COUNT, 32'h0, '1);
    expect_register(INFO, INFO_VALUE, '1);

    // unmapped addresses
    unmapped = '{12'h02C, 12'h030, 12'h07C, 12'h0FC, TEMPLATE + 12'(16 * CASE_ORIENTATIONS), 12'h1FC, 12'h200,
                 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      read_register(unmapped[i], data, SLVERR);
      check_value($sformatf("SLVERR read of %h", unmapped[i]), data, 32'h0);
      write_register(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    expect_register(THRESHOLD, 32'h0042_0077, '1);
    expect_register(CONTROL, CONTROL_RESET, '1);

    // read and write of one register in the same cycle
    for (int i = 0; i < 3; i++) begin
      address = i == 0 ? THRESHOLD : i == 1 ? PITCH : TEMPLATE + 12'h020;
      value = (32'h0013_0205 + 32'(i)) & (i == 0 ? THRESHOLD_MASK : i == 1 ? PITCH_MASK : 32'hFFFF_FFFF);
      fork
        axi_write_timed(address, value, 4'hF, 0, 0, write_response, write_cycle, write_done);
        axi_read_timed(address, data, read_response, read_cycle, read_done);
      join
      if (!write_done || !read_done || write_response !== OKAY || read_response !== OKAY)
        fail("same-cycle read and write failed");
      if (read_cycle != write_cycle) fail("bench: the same-cycle read and write were accepted apart");
      check_value($sformatf("same-cycle read of %h", address), data, value);
    end
    write_ok(PITCH, PITCH_RESET);

    // POSITION_X holding register, with frames
    index = WORKLOAD[0];
    templates_loaded = -1;
    configure(index);
    for (int i = 0; i < 3; i++) queue_frame(WORKLOAD[i % WORKLOAD_LENGTH]);
    wait_words(1, WORD_LATENCY);
    base = word_count;
    read_register(POSITION_X, data, OKAY);
    word[95:64] = data;
    wait_words(base + 1, WORD_LATENCY);
    if (seen_word[base - 1] == seen_word[base]) fail("bench: the holding test needs frames with different words");
    read_register(POSITION_Y, data, OKAY);
    word[63:32] = data;
    read_register(POSITION_YAW_QUALITY, data, OKAY);
    word[31:0] = data;
    if (word !== seen_word[base - 1])
      fail($sformatf("POSITION reads across two new words give %h, the word was %h", word, seen_word[base - 1]));
    read_register(POSITION_Y, data, OKAY);
    check_value("POSITION_Y read again without POSITION_X", data, seen_word[base - 1][63:32]);

    // reads around the arrival of the third word
    begin
      int period;
      int arrival;
      int reads_from;
      int straddled;
      bit matched;
      period = seen_cycle[base] - seen_cycle[base - 1];
      arrival = seen_cycle[base] + period;
      while (cycle < arrival - 120 && word_count < base + 2) @(posedge clk);
      straddled = 0;
      while (word_count < base + 2 || cycle < seen_cycle[base + 1] + 60) begin
        if (cycle - arrival > WORD_LATENCY) break;
        reads_from = word_count;
        read_register(POSITION_X, data, OKAY);
        word[95:64] = data;
        read_register(POSITION_Y, data, OKAY);
        word[63:32] = data;
        read_register(POSITION_YAW_QUALITY, data, OKAY);
        word[31:0] = data;
        if (word_count != reads_from) straddled++;
        matched = 1'b0;
        for (int w = reads_from - 1; w < word_count; w++) if (word === seen_word[w]) matched = 1'b1;
        if (!matched) fail($sformatf("POSITION reads give %h, which is no single word", word));
      end
      $display("%0d POSITION read sequences met a new word", straddled);
    end
    wait_idle(WORD_LATENCY);
    check_counts();
  endtask

  task automatic test_templates();
    int index;
    int tie;
    logic [31:0] data;
    logic [31:0] status;
    index = WORKLOAD[0];
    tie = -1;
    for (int f = 0; f < CASE_COUNT; f++) if (CASE_TEMPLATE_SET[f] == 1 && tie < 0) tie = f;
    if (tie < 0) fail("no case uses the tie template set");
    configure(index);
    wait_table_ready();

    // refused while a frame is received, swept and finished
    queue_frame(index);
    wait_model_beat(100, 4000);
    read_status(status);
    if (status[1] !== 1'b1) fail("busy is 0 while a frame is received");
    write_register(TEMPLATE + 12'h004, ~template_word(0, 1), 4'hF, SLVERR);
    write_register(TEMPLATE + 12'h008, 32'h0, 4'h3, SLVERR);
    wait_stream_idle(4000);
    repeat (1500) @(posedge clk);
    write_register(template_address(TEMPLATE_WORDS - 4), ~template_word(0, TEMPLATE_WORDS - 4), 4'hF, SLVERR);
    expect_register(TEMPLATE + 12'h004, template_word(0, 1), '1);
    expect_register(TEMPLATE + 12'h008, template_word(0, 2), '1);
    expect_register(template_address(TEMPLATE_WORDS - 4), template_word(0, TEMPLATE_WORDS - 4), '1);

    // after clearing enable the frame in flight finishes, and busy holds the templates until then
    set_control(settings_control(index, 1'b0));
    write_register(TEMPLATE + 12'h004, 32'h0, 4'hF, SLVERR);
    wait_idle(WORD_LATENCY);
    if (word_count != 1) fail("the frame in flight when enable fell gave no word");
    else check_word_registers(0);

    // accepted when idle
    write_ok(TEMPLATE + 12'h004, 32'h0F0F_3C3C);
    expect_register(TEMPLATE + 12'h004, 32'h0F0F_3C3C, '1);
    load_templates(1);
    for (int i = 0; i < TEMPLATE_WORDS; i++)
      expect_register(template_address(i), template_word(1, i), '1);

    // the tie set changes the results
    configure(tie);
    queue_frame(tie);
    check_words_until(2, WORD_LATENCY);

    // and the default set brings them back
    set_control(settings_control(tie, 1'b0));
    wait_idle(WORD_LATENCY);
    configure(index);
    queue_frame(index);
    check_words_until(3, WORD_LATENCY);
    wait_idle(WORD_LATENCY);
    check_counts();
  endtask

  task automatic test_bad_frames();
    int good;
    int other;
    int blank;
    good = WORKLOAD[0];
    other = WORKLOAD[1 % WORKLOAD_LENGTH];
    blank = CASE_BLANK;
    configure(good);
    wait_table_ready();

    // blank frame: the fit fails, quality 0, one error
    queue_frame(blank);
    queue_frame(good);
    check_words_until(2, WORD_LATENCY);
    if (seen_word[0] !== 96'h0) fail("the blank frame gave a position");

    // short frame: 40 lines, then a pause and a frame start
    queue_job(JOB_TRUNCATED, other, 640, 100, VARIANT_NONE);
    queue_job(JOB_IDLE, 0, 200, 100, VARIANT_NONE);
    queue_frame(good);
    // missing line marker, the rest of the frame is dropped
    queue_job(JOB_NO_LINE_END, other, 16 * 20 + 15, 100, VARIANT_NONE);
    queue_frame(other);
    // frame start in mid-line
    queue_job(JOB_TRUNCATED, other, 517, 100, VARIANT_NONE);
    queue_frame(good);
    // early line marker, beats outside a frame, a frame start that carries a line end (dropped),
    // and both markers in mid-frame (discarded)
    queue_job(JOB_EARLY_LINE_END, other, 16 * 7 + 5, 100, VARIANT_NONE);
    queue_job(JOB_STRAY, other, 100, 80, VARIANT_NONE);
    queue_job(JOB_START_LINE_END, other, 0, 100, VARIANT_NONE);
    queue_job(JOB_START_LINE_END, good, 300, 100, VARIANT_NONE);
    queue_frame(other);
    check_words_until(6, WORD_LATENCY);
    wait_idle(WORD_LATENCY);
    check_counts();
    if (model_discards != 5) fail($sformatf("bench: %0d frames discarded, 5 planned", model_discards));
  endtask

  // Waits for the end of the sweep of the frame with expectation e, seen as MAP_SIGNATURE taking
  // its value, and checks what that frame's sweep and peak finding leave in the registers.
  task automatic wait_sweep(input expectation_t e, input int limit);
    logic [31:0] data;
    logic [31:0] status;
    int start;
    start = cycle;
    do begin
      read_register(MAP_SIGNATURE, data, OKAY);
    end while (data !== e.map_signature && cycle - start < limit);
    if (data !== e.map_signature) begin
      fail($sformatf("MAP_SIGNATURE never took %h (case %0d, variant %0d)", e.map_signature, e.case_index,
                     e.variant));
      return;
    end
    read_status(status);
    check_value($sformatf("STATUS.frame_orientation (case %0d, variant %0d)", e.case_index, e.variant),
                {28'h0, status[7:4]}, {28'h0, e.orientation});
    repeat (300) @(posedge clk);
    read_register(CORNER_SIGNATURE, data, OKAY);
    check_value($sformatf("CORNER_SIGNATURE (case %0d, variant %0d)", e.case_index, e.variant), data,
                e.corner_signature);
    read_register(CORNER_COUNT, data, OKAY);
    check_value($sformatf("CORNER_COUNT[15:0] (case %0d, variant %0d)", e.case_index, e.variant),
                {16'h0, data[15:0]}, {16'h0, e.corner_count[15:0]});
  endtask

  task automatic write_and_check(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    write_ok(address, value);
    expect_register(address, value, mask);
  endtask

  // Frames alternate between two cases, so that each sweep end changes MAP_SIGNATURE. Each write
  // lands during the sweep of the frame before the one that it changes.
  task automatic test_settings();
    int           good;
    int           other;
    logic [31:0]  control;
    expectation_t plan [5];
    int           variants [5];
    good = WORKLOAD[0];
    other = WORKLOAD[1 % WORKLOAD_LENGTH];
    if (expected[16 * good + 3] == expected[16 * other + 3]) fail("bench: the settings run needs two different maps");
    if (CASE_SCORE_SHIFT[good] < 3) fail("bench: the corner threshold change needs a score shift of 3 or more");
    variants = '{VARIANT_NONE, VARIANT_NO_CORNERS, VARIANT_NO_PITCH, VARIANT_ZERO_SCORES, VARIANT_NONE};
    for (int k = 0; k < 5; k++) plan[k] = expectation_of(k % 2 == 0 ? good : other, variants[k]);
    configure(good);
    wait_table_ready();
    control = settings_control(good, 1'b1);
    for (int k = 0; k < 5; k++) queue_job(JOB_WHOLE, k % 2 == 0 ? good : other, 0, 100, variants[k]);

    // corner threshold above every score, in the first frame's sweep
    while (frames_whole < 1) @(posedge clk);
    repeat (1800) @(posedge clk);
    write_and_check(THRESHOLD, {threshold_value[31:11], 11'd2047}, '1);
    wait_sweep(plan[0], 3 * FRAME_LIMIT);

    // pitch 0
    repeat (400) @(posedge clk);
    write_and_check(THRESHOLD, threshold_value, '1);
    write_and_check(PITCH, 32'h0, '1);
    wait_sweep(plan[1], 2 * FRAME_LIMIT);

    // score shift 15
    repeat (400) @(posedge clk);
    write_and_check(PITCH, pitch_value, '1);
    write_and_check(CONTROL, {control[31:8], 4'd15, control[3:0]}, '1);
    wait_sweep(plan[2], 2 * FRAME_LIMIT);

    // back to the case settings
    repeat (400) @(posedge clk);
    write_and_check(CONTROL, control, '1);
    wait_sweep(plan[3], 2 * FRAME_LIMIT);
    wait_sweep(plan[4], 2 * FRAME_LIMIT);

    wait_words(5, WORD_LATENCY);
    wait_idle(WORD_LATENCY);
    check_word_registers(4);
    check_counts();
  endtask

  task automatic test_disable();
    int good;
    int other;
    logic [31:0] status;
    logic [31:0] data;
    good = WORKLOAD[0];
    other = WORKLOAD[1 % WORKLOAD_LENGTH];
    configure(good);
    wait_table_ready();

    // one frame whole, the next half received, and then the stream stops
    queue_frame(good);
    queue_job(JOB_TRUNCATED, other, 512, 100, VARIANT_NONE);
    wait_stream_idle(4000);
    read_status(status);
    if (status[1] !== 1'b1) fail("busy is 0 with frames in flight");
    set_control(settings_control(good, 1'b0));
    wait_idle(WORD_LATENCY);
    if (word_count != 1) fail("the whole frame gave no word after enable fell");
    else check_word_registers(0);
    check_counts();

    // idle: template writes are taken
    write_ok(TEMPLATE + 12'h010, 32'h5555_AAAA);
    expect_register(TEMPLATE + 12'h010, 32'h5555_AAAA, '1);
    write_ok(TEMPLATE + 12'h010, template_word(templates_loaded, 4));

    // with enable 0 the stream is accepted and dropped
    queue_frame(other);
    wait_stream_idle(2000);
    read_status(status);
    if (status[1] !== 1'b0) fail("busy rose while enable is 0");
    repeat (200) @(posedge clk);

    // enable again, and a good frame decodes
    set_control(settings_control(good, 1'b1));
    queue_frame(other);
    check_words_until(2, WORD_LATENCY);
    wait_idle(WORD_LATENCY);
    check_counts();
  endtask

  task automatic test_vote();
    int good;
    good = WORKLOAD[0];
    configure(good);
    wait_table_ready();
    queue_frame(CASE_SCRAMBLED);
    queue_frame(CASE_FEW_CORNERS);
    queue_frame(good);
    check_words_until(3, WORD_LATENCY);
    if (seen_word[1] !== 96'h0) fail("the few-corners frame gave a position");
    if (expected[16 * CASE_SCRAMBLED + 7] !== 32'h1) fail("bench: the scrambled-dot case does not fit");
    if (expected[16 * CASE_SCRAMBLED + 10] >= 15 && expected[16 * CASE_SCRAMBLED + 11] >= 15)
      fail("bench: the scrambled-dot case has full vote margins");
    check_value("x vote margin of the scrambled-dot frame", {28'h0, seen_word[0][15:12]},
                expected[16 * CASE_SCRAMBLED + 10] > 15 ? 32'd15 : expected[16 * CASE_SCRAMBLED + 10]);
    check_value("y vote margin of the scrambled-dot frame", {28'h0, seen_word[0][11:8]},
                expected[16 * CASE_SCRAMBLED + 11] > 15 ? 32'd15 : expected[16 * CASE_SCRAMBLED + 11]);
    wait_idle(WORD_LATENCY);
    check_counts();
  endtask

  // Every good case that no other run decodes, and then the saturated case with its own settings.
  // The first frame runs alone and gives the latency from the end of a frame to its word. From the
  // third frame on, each frame starts so that its ingest meets the sampling of the frame before it
  // on port 0 of the frame banks, at a phase that moves from frame to frame.
  task automatic test_cases();
    int order [11];
    int latency;
    int lead;
    int phase;
    order = '{CASE_YAW0_ALIGNED, CASE_YAW44, CASE_YAW44P5_SPLIT, CASE_YAW_M44P9_SPLIT, CASE_YAW_M30_NOISE,
              CASE_PITCH5P15, CASE_WRAP_Y, CASE_WRAP_BOTH, CASE_PARITY_X_MINUS_1, CASE_YAW0_HALF, CASE_PATCH_CORNERS};
    foreach (order[i]) begin
      if (settings_threshold(order[i]) != settings_threshold(order[0]) || CASE_PITCH[order[i]] != CASE_PITCH[order[0]]
          || CASE_SCORE_SHIFT[order[i]] != CASE_SCORE_SHIFT[order[0]]
          || CASE_TEMPLATE_SET[order[i]] != CASE_TEMPLATE_SET[order[0]])
        fail($sformatf("bench: case %0d needs settings of its own", order[i]));
    end
    configure(order[0]);
    wait_table_ready();
    queue_frame(order[0]);
    check_words_until(1, WORD_LATENCY);
    latency = seen_cycle[0] - whole_end[0];
    queue_frame(order[1]);
    for (int k = 2; k < $size(order); k++) begin
      phase = 20 + (37 * k) % 280;  // 20 to 299 cycles
      lead = latency - BEATS - phase;
      while (frames_whole < k) @(posedge clk);
      while (cycle < whole_end[k - 1] + lead) @(posedge clk);
      queue_frame(order[k]);
      check_words_until(k, WORD_LATENCY);
      // The budgets of the sampler (400) and of the decoder and output (300) put the sampling
      // between 700 and 300 cycles before the word.
      while (frames_whole < k + 1) @(posedge clk);
      if (whole_start[k] > seen_cycle[k - 1] - 300 || whole_end[k] < seen_cycle[k - 1] - 700)
        fail($sformatf("bench: the ingest of frame %0d (cycles %0d to %0d) missed the sampling before word %0d at %0d",
                       k, whole_start[k], whole_end[k], k - 1, seen_cycle[k - 1]));
    end
    check_words_until($size(order), WORD_LATENCY);
    wait_idle(WORD_LATENCY);
    check_counts();

    configure(CASE_SATURATED);
    queue_frame(CASE_SATURATED);
    check_words_until($size(order) + 1, WORD_LATENCY);
    wait_idle(WORD_LATENCY);
    check_counts();
  endtask

  // MAIN
  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("inject=%s", inject));
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    if (random_state == 0) random_state = 1;
    case (test_name)
      "workload":     watchdog_cycles = 20000 + (WORKLOAD_LENGTH + 2) * FRAME_LIMIT;
      "backpressure": watchdog_cycles = 50000;
      "reset_core":   watchdog_cycles = 60000;
      "reset_axi":    watchdog_cycles = 60000;
      "reset_short":  watchdog_cycles = 60000;
      "registers":    watchdog_cycles = 60000;
      "templates":    watchdog_cycles = 60000;
      "bad_frames":   watchdog_cycles = 80000;
      "settings":     watchdog_cycles = 60000;
      "disable":      watchdog_cycles = 50000;
      "vote":         watchdog_cycles = 40000;
      "cases":        watchdog_cycles = 80000;
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_bench();
      end
    endcase
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    load_cases();
    start_bench();
    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "reset_core":   test_reset_core();
      "reset_axi":    test_reset_axi();
      "reset_short":  test_reset_short();
      "registers":    test_registers();
      "templates":    test_templates();
      "bad_frames":   test_bad_frames();
      "settings":     test_settings();
      "disable":      test_disable();
      "vote":         test_vote();
      "cases":        test_cases();
      default: ;
    endcase
    repeat (20) @(posedge clk);
    if (accepted_count != answered_count)
      fail($sformatf("%0d transfers accepted, %0d answered", accepted_count, answered_count));
    finish_bench();
  end

endmodule
