// Frame period testbench: dense frames streamed saturated through the whole block.
`timescale 1ns / 1ps

module frame_period_tb #(
    parameter int ORIENTATIONS = 8
);

  localparam int K        = ORIENTATIONS;
  localparam int BEATS    = 1024;
  localparam int SETTINGS = 4 + 4 * K;  // CONTROL, THRESHOLD, PITCH, corners, templates
  localparam int FRAMES   = 6;

  localparam logic [11:0] CONTROL   = 12'h000;
  localparam logic [11:0] STATUS    = 12'h004;
  localparam logic [11:0] THRESHOLD = 12'h008;
  localparam logic [11:0] PITCH     = 12'h00C;
  localparam logic [11:0] TEMPLATE  = 12'h100;

  // CLOCKS
  // Both clocks change in one step, so that their rising edges fall in the
  // same time slot, and inputs change a tenth of a period after an edge.
  localparam real PERIOD_NS = 9.615;

  logic   clk = 1'b0;
  logic   axi_clk = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic input_slot();
    #(PERIOD_NS / 10.0);
  endtask

  // DUT
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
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
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [95:0] pos_data;
  logic        pos_valid;

  position_decoder #(
      .ORIENTATIONS(K)
  ) dut (
      .clk            (clk),
      .axi_clk        (axi_clk),
      .rst_n          (rst_n),
      .axi_rst_n      (axi_rst_n),
      .test_mode      (1'b0),
      .scan_en        (1'b0),
      .scan_in        (16'h0),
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
      .s_axi_wstrb    (4'hF),
      .s_axi_wvalid   (s_axi_wvalid),
      .s_axi_wready   (s_axi_wready),
      .s_axi_bresp    (s_axi_bresp),
      .s_axi_bvalid   (s_axi_bvalid),
      .s_axi_bready   (1'b1),
      .s_axi_araddr   (s_axi_araddr),
      .s_axi_arvalid  (s_axi_arvalid),
      .s_axi_arready  (s_axi_arready),
      .s_axi_rdata    (s_axi_rdata),
      .s_axi_rresp    (s_axi_rresp),
      .s_axi_rvalid   (s_axi_rvalid),
      .s_axi_rready   (1'b1),
      .pos_data       (pos_data),
      .pos_valid      (pos_valid)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    errors++;
  endtask

  // AXI4-LITE
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    int guard;
    @(posedge axi_clk);
    input_slot();
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wvalid  = 1'b1;
    address_taken = 1'b0;
    data_taken    = 1'b0;
    guard         = 0;
    while (!(address_taken && data_taken) && (guard < 100)) begin
      @(posedge axi_clk);
      address_taken = address_taken || s_axi_awready;
      data_taken    = data_taken || s_axi_wready;
      guard++;
      input_slot();
      s_axi_awvalid = !address_taken;
      s_axi_wvalid  = !data_taken;
    end
    while (!s_axi_bvalid && (guard < 100)) begin
      @(posedge axi_clk);
      guard++;
    end
    if (guard >= 100) begin
      fail($sformatf("write of %h to %h got no response", data, address));
    end else if (s_axi_bresp != 2'b00) begin
      fail($sformatf("write of %h to %h answered %b", data, address, s_axi_bresp));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int guard;
    @(posedge axi_clk);
    input_slot();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    guard         = 0;
    do begin
      @(posedge axi_clk);
      guard++;
    end while (!s_axi_arready && (guard < 100));
    input_slot();
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid && (guard < 100)) begin
      @(posedge axi_clk);
      guard++;
    end
    data = s_axi_rdata;
    if (guard >= 100) begin
      fail($sformatf("read of %h got no response", address));
    end
  endtask

  // FRAME AND SETTINGS
  string       variant;
  int          limit;
  bit          trace;
  logic [31:0] beats[BEATS];
  logic [31:0] settings[SETTINGS];
  logic [31:0] expected_word[3];  // x, y, then yaw and quality, with +words
  bit          check_words;

  // PIXEL STREAM
  // Once started, a beat is offered in every cycle until the last frame has
  // been taken.
  bit streaming = 1'b0;
  int beat = 0;
  int frames_sent = 0;

  always @(posedge clk) begin
    if (streaming) begin
      if (pix_valid && pix_ready) begin
        if (beat == BEATS - 1) begin
          beat = 0;
          frames_sent++;
        end else begin
          beat++;
        end
      end
      input_slot();
      pix_valid       = frames_sent < FRAMES;
      pix_data        = beats[beat];
      pix_frame_start = beat == 0;
      pix_line_end    = (beat % 16) == 15;
    end
  end

  // FRAME RECORD
  longint sweep_cycle[FRAMES + 1];
  longint first_corner[FRAMES];
  longint last_corner[FRAMES];
  longint end_token[FRAMES];
  longint indexed[FRAMES];
  longint word_cycle[FRAMES];
  logic [95:0] word_data[FRAMES];
  int     corners[FRAMES];
  int     peak_waits[FRAMES];     // a corner is offered and not taken
  int     fitter_waits[FRAMES];   // the fitter is ready and no corner is offered
  int     window_stalls[FRAMES];  // the peak finder's window is stalled
  int     sweeps = 0;
  int     tokens = 0;
  int     indexings = 0;
  int     words = 0;

  wire take_corner = dut.corner_valid && dut.corner_ready;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.sweep_start) begin
        if (sweeps <= FRAMES) begin
          sweep_cycle[sweeps] = cycle;
        end
        if (sweeps < FRAMES) begin
          corners[sweeps]       = 0;
          peak_waits[sweeps]    = 0;
          fitter_waits[sweeps]  = 0;
          window_stalls[sweeps] = 0;
        end
        sweeps++;
      end
      if ((sweeps > 0) && (sweeps <= FRAMES) && (tokens < sweeps)) begin
        if (take_corner && !dut.corner_end) begin
          if (corners[sweeps - 1] == 0) begin
            first_corner[sweeps - 1] = cycle;
          end
          last_corner[sweeps - 1] = cycle;
          corners[sweeps - 1]++;
        end
        if (corners[sweeps - 1] > 0) begin
          peak_waits[sweeps - 1]   += int'(dut.corner_valid && !dut.corner_ready);
          fitter_waits[sweeps - 1] += int'(dut.corner_ready && !dut.corner_valid);
        end
        window_stalls[sweeps - 1] += int'(dut.u_peak_finder.stall);
      end
      if (take_corner && dut.corner_end) begin
        if (tokens < FRAMES) begin
          end_token[tokens] = cycle;
        end
        tokens++;
      end
      if (dut.u_lattice_fitter.frame_indexed) begin
        if (indexings < FRAMES) begin
          indexed[indexings] = cycle;
        end
        indexings++;
      end
      if (pos_valid) begin
        if (words < FRAMES) begin
          word_cycle[words] = cycle;
          word_data[words]  = pos_data;
        end
        words++;
      end
    end
  end

  // ROW TRACE
  // For the second frame, each map row of the peak finder with the cycles of
  // its start and end, its corners, and the cycles in which the peak finder
  // and the fitter waited on each other.
  longint row_started;
  int     row_corners;
  int     row_peak_waits;
  int     row_fitter_waits;

  always @(posedge clk) begin
    if (trace && rst_n && (sweeps == 2) && (tokens == 1)) begin
      if (dut.u_peak_finder.row_start) begin
        row_started      = cycle;
        row_corners      = 0;
        row_peak_waits   = 0;
        row_fitter_waits = 0;
      end
      row_corners      += int'(take_corner && !dut.corner_end);
      row_peak_waits   += int'(dut.corner_valid && !dut.corner_ready);
      row_fitter_waits += int'(dut.corner_ready && !dut.corner_valid);
      if (dut.u_peak_finder.row_end) begin
        $display("row %0d: %0d to %0d, %0d cycles, %0d corners taken, fitter busy %0d, fitter waiting %0d",
                 dut.u_peak_finder.row, row_started - sweep_cycle[1], cycle - sweep_cycle[1],
                 cycle - row_started + 1, row_corners, row_peak_waits, row_fitter_waits);
      end
    end
  end

  // The core reset passes through clocked stages and is unknown for its first
  // edges, so the design's assertions stay off until it has acted.
  initial $assertoff;

  // SEQUENCE
  initial begin
    logic [31:0] status;
    int          guard;
    int          worst_word;
    int          worst_sweep;

    if (!$value$plusargs("variant=%s", variant)) begin
      $display("BENCH FAIL no +variant=PATH given");
      $finish;
    end
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 5000;
    end
    trace = $test$plusargs("trace");
    check_words = $test$plusargs("words");
    beats    = '{default: 32'hxxxx_xxxx};
    settings = '{default: 32'hxxxx_xxxx};
    $readmemh({variant, ".frame.hex"}, beats);
    $readmemh({variant, ".settings.hex"}, settings);
    expected_word = '{default: 32'hxxxx_xxxx};
    if (check_words) begin
      $readmemh({variant, ".word.hex"}, expected_word);
      if ($isunknown({expected_word[0], expected_word[1], expected_word[2]})) begin
        $display("BENCH FAIL +words given and %s.word.hex is missing or short", variant);
        $finish;
      end
    end
    if ($isunknown(beats[BEATS - 1]) || $isunknown(settings[SETTINGS - 1])) begin
      $display("BENCH FAIL the files of %s are missing or short for ORIENTATIONS %0d", variant, K);
      $finish;
    end

    repeat (8) @(posedge clk);
    input_slot();
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    $asserton;

    // Table build, then the templates while the block is idle.
    guard = 0;
    do begin
      axi_read(STATUS, status);
      guard++;
    end while (!status[0] && (guard < 2000));
    if (!status[0]) begin
      fail("table_ready did not rise");
    end
    for (int w = 0; w < 4 * K; w++) begin
      axi_write(TEMPLATE + 12'(4 * w), settings[4 + w]);
    end
    axi_write(THRESHOLD, settings[1]);
    axi_write(PITCH, settings[2]);
    axi_write(CONTROL, settings[0]);

    @(posedge clk);
    input_slot();
    streaming = 1'b1;

    guard = 0;
    while ((words < FRAMES) && (guard < 2 * FRAMES * limit + 20000)) begin
      @(posedge clk);
      guard++;
    end
    repeat (200) @(posedge clk);

    // Per frame, cycles from its sweep start.
    worst_word  = 0;
    worst_sweep = 0;
    for (int f = 0; f < FRAMES; f++) begin
      longint next_sweep;
      next_sweep = (f + 1 < sweeps) ? sweep_cycle[f + 1] - sweep_cycle[f] : -1;
      $display("frame %0d: %0d corners, first taken %0d, last %0d, end token %0d, indexed %0d, next sweep %0d, word %0d; fitter busy %0d, fitter waiting %0d, window stalled %0d cycles",
               f, corners[f], first_corner[f] - sweep_cycle[f], last_corner[f] - sweep_cycle[f],
               end_token[f] - sweep_cycle[f], indexed[f] - sweep_cycle[f], next_sweep,
               word_cycle[f] - sweep_cycle[f], peak_waits[f], fitter_waits[f], window_stalls[f]);
      if (check_words) begin
        $display("FIGURE word %0d %024h", f, word_data[f]);
        if (word_data[f] !== {expected_word[0], expected_word[1], expected_word[2]}) begin
          fail($sformatf("frame %0d: position word %024h, the model gives %08h%08h%08h", f, word_data[f],
                         expected_word[0], expected_word[1], expected_word[2]));
        end
      end
      if (corners[f] != int'(settings[3])) begin
        fail($sformatf("frame %0d: %0d corners sent, the model finds %0d", f, corners[f], settings[3]));
      end
      if (f > 0) begin
        worst_word = (word_cycle[f] - word_cycle[f - 1] > worst_word) ? int'(word_cycle[f] - word_cycle[f - 1])
                                                                      : worst_word;
        $display("word %0d after word %0d: %0d cycles", f, f - 1, word_cycle[f] - word_cycle[f - 1]);
      end
      if (f + 1 < sweeps) begin
        worst_sweep = (next_sweep > worst_sweep) ? int'(next_sweep) : worst_sweep;
      end
    end
    if (words != FRAMES) begin
      fail($sformatf("%0d position words for %0d frames", words, FRAMES));
    end
    if (sweeps != FRAMES) begin
      fail($sformatf("%0d sweeps for %0d frames", sweeps, FRAMES));
    end
    $display("FIGURE word_period_cycles %0d", worst_word);
    $display("FIGURE sweep_period_cycles %0d", worst_sweep);
    if (worst_word > limit) begin
      fail($sformatf("%0d cycles between position words, more than %0d", worst_word, limit));
    end
    if (worst_sweep > limit) begin
      fail($sformatf("%0d cycles between sweep starts, more than %0d", worst_sweep, limit));
    end
    $display("%0d checks, %0d errors", FRAMES * (1 + int'(check_words)) + 4, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
