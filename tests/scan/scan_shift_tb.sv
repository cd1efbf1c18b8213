`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam int  LONGEST     = 4096;
  localparam int  EXTRA_BITS  = 64;     // pattern bits seen at scan_out past each chain's length
  localparam real PERIOD_NS   = 40.0;   // tester clock

  // DESIGN
  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [95:0] pos_data;
  logic        pos_valid;
  logic        pix_ready;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;

  position_decoder dut (
      .clk            (clk),
      .axi_clk        (axi_clk),
      .rst_n          (rst_n),
      .axi_rst_n      (axi_rst_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in),
      .scan_out       (scan_out),
      .pix_data       (32'h0),
      .pix_valid      (1'b0),
      .pix_frame_start(1'b0),
      .pix_line_end   (1'b0),
      .pix_ready      (pix_ready),
      .s_axi_awaddr   (12'h0),
      .s_axi_awvalid  (1'b0),
      .s_axi_awready  (s_axi_awready),
      .s_axi_wdata    (32'h0),
      .s_axi_wstrb    (4'h0),
      .s_axi_wvalid   (1'b0),
      .s_axi_wready   (s_axi_wready),
      .s_axi_bresp    (s_axi_bresp),
      .s_axi_bvalid   (s_axi_bvalid),
      .s_axi_bready   (1'b0),
      .s_axi_araddr   (12'h0),
      .s_axi_arvalid  (1'b0),
      .s_axi_arready  (s_axi_arready),
      .s_axi_rdata    (s_axi_rdata),
      .s_axi_rresp    (s_axi_rresp),
      .s_axi_rvalid   (s_axi_rvalid),
      .s_axi_rready   (1'b0),
      .pos_data       (pos_data),
      .pos_valid      (pos_valid)
  );

  // CHAIN LIST
  int    chain_length [CHAINS];
  string chain_clock  [CHAINS];
  int    failures = 0;

  task automatic read_chains(input string path);
    int    file;
    int    index;
    int    length;
    int    count;
    string clock_name;
    string first;
    string last;

    foreach (chain_length[c]) chain_length[c] = -1;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the chain list %s", path);
    count = 0;
    while ($fscanf(file, "%d %s %d %s %s", index, clock_name, length, first, last) == 5) begin
      if (index < 0 || index >= CHAINS || length < 1 || length > LONGEST) begin
        $fatal(1, "bad line for chain %0d in %s", index, path);
      end
      if (clock_name != "clk" && clock_name != "axi_clk") begin
        $fatal(1, "chain %0d is on %s, which the bench does not drive", index, clock_name);
      end
      chain_length[index] = length;
      chain_clock[index]  = clock_name;
      count++;
    end
    $fclose(file);
    foreach (chain_length[c]) begin
      if (chain_length[c] < 0) $fatal(1, "chain %0d is missing from %s", c, path);
    end
    $display("read %0d chains from %s", count, path);
  endtask

  // PATTERN
  // Each chain gets its own 32-bit Galois LFSR sequence, so that a chain that
  // is one flop short or long, or crossed with another, shows mismatches.
  bit pattern [CHAINS][LONGEST + EXTRA_BITS];

  task automatic make_patterns();
    logic [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h1D87_2B41 ^ (32'(c) * 32'h9E37_79B9);
      if (state == 0) state = 32'h1;
      for (int t = 0; t < LONGEST + EXTRA_BITS; t++) begin
        pattern[c][t] = state[0];
        state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
      end
    end
  endtask

  // SHIFT
  // One domain's clock runs, the other stays low. Chains of the running
  // domain must deliver their pattern after exactly their length, and chains
  // of the other one must not move.
  logic seen [CHAINS][LONGEST + EXTRA_BITS];

  task automatic shift_domain(input string domain);
    int          cycles;
    int          first_known;
    int          mismatches;
    int          moved [CHAINS];
    logic [15:0] held;

    cycles = 0;
    foreach (chain_length[c]) begin
      if (chain_clock[c] == domain && chain_length[c] > cycles) cycles = chain_length[c];
      moved[c] = 0;
    end
    if (cycles == 0) begin
      $display("no chain on %s", domain);
      return;
    end
    cycles += EXTRA_BITS;
    held = scan_out;

    for (int t = 0; t < cycles; t++) begin
      #(PERIOD_NS / 8.0);
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][t];
      #(PERIOD_NS / 4.0);
      for (int c = 0; c < CHAINS; c++) begin
        if (chain_clock[c] == domain) begin
          seen[c][t] = scan_out[c];
        end else if (scan_out[c] !== held[c]) begin
          moved[c]++;
        end
      end
      #(PERIOD_NS / 8.0);
      if (domain == "clk") clk = 1'b1;
      else axi_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      axi_clk = 1'b0;
    end

    // The flops start unknown, so the first known bit at scan_out marks the
    // length of the chain.
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_clock[c] != domain) begin
        if (moved[c] != 0) begin
          $display("FAIL chain %2d on %s moved %0d times while only %s ran", c, chain_clock[c], moved[c], domain);
          failures++;
        end
        continue;
      end
      first_known = -1;
      for (int t = 0; t < cycles && first_known < 0; t++) begin
        if (!$isunknown(seen[c][t])) first_known = t;
      end
      mismatches = 0;
      for (int t = chain_length[c]; t < cycles; t++) begin
        if (seen[c][t] !== pattern[c][t - chain_length[c]]) mismatches++;
      end
      if (first_known == chain_length[c] && mismatches == 0) begin
        $display("pass chain %2d on %s length %4d measured %4d, %0d bits checked", c, domain,
                 chain_length[c], first_known, cycles - chain_length[c]);
      end else begin
        $display("FAIL chain %2d on %s length %4d measured %4d, %0d of %0d bits wrong", c, domain,
                 chain_length[c], first_known, mismatches, cycles - chain_length[c]);
        failures++;
      end
    end
  endtask

  initial begin
    string path;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE given");
    read_chains(path);
    make_patterns();
    #(PERIOD_NS);
    shift_domain("clk");
    shift_domain("axi_clk");
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d chains)", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
