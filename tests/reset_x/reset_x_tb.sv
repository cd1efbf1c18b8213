`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PERIOD_NS        = 9.615;
  localparam int  RESET_CYCLES     = 16;
  localparam int  RUN_CYCLES       = 2000;   // past the log table build of 1,024 cycles
  localparam int  HANDSHAKE_CYCLES = 64;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS  = 12'h004;
  localparam logic [11:0] INFO    = 12'h028;
  localparam logic [11:0] UNUSED  = 12'h3F0;

  // CLOCKS
  // axi_clk is clk divided by two, with its rising edges on clk's.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  int   cycle = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN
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

  // UNKNOWN OUTPUTS
  // Every control output is sampled in the middle of each clk cycle once the
  // reset pins are high. A response code counts only while its valid is 1.
  localparam int WATCHED = 9;
  string names [WATCHED] = '{"pix_ready", "pos_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                             "s_axi_arready", "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp"};
  int    unknown [WATCHED];
  int    first_unknown [WATCHED];
  int    samples [WATCHED];
  bit    watching = 1'b0;

  function automatic void sample(input int index, input logic [1:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = cycle;
      unknown[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (watching) begin
      sample(0, pix_ready);
      sample(1, pos_valid);
      sample(2, s_axi_awready);
      sample(3, s_axi_wready);
      sample(4, s_axi_bvalid);
      sample(5, s_axi_arready);
      sample(6, s_axi_rvalid);
      if (s_axi_bvalid === 1'b1) sample(7, s_axi_bresp);
      if (s_axi_rvalid === 1'b1) sample(8, s_axi_rresp);
    end
  end

  // REGISTER PORT
  // Inputs change a quarter period after an axi_clk edge.
  task automatic axi_slot();
    @(posedge axi_clk);
    #(PERIOD_NS / 4.0);
  endtask

  // The handshake signals are numbered, since an output of the design can't
  // be passed by reference.
  localparam int AWREADY = 0;
  localparam int BVALID  = 1;
  localparam int ARREADY = 2;
  localparam int RVALID  = 3;

  function automatic logic handshake(input int which);
    case (which)
      AWREADY: return s_axi_awready;
      BVALID:  return s_axi_bvalid;
      ARREADY: return s_axi_arready;
      default: return s_axi_rvalid;
    endcase
  endfunction

  task automatic wait_for(input int which, input string what);
    int waited = 0;
    while (handshake(which) !== 1'b1 && waited < HANDSHAKE_CYCLES) begin
      axi_slot();
      waited++;
    end
    if (handshake(which) !== 1'b1) $display("cycle %0d: no %s after %0d axi_clk cycles", cycle, what, waited);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    axi_slot();
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    #(PERIOD_NS / 2.0);
    wait_for(AWREADY, "s_axi_awready");
    axi_slot();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    #(PERIOD_NS / 2.0);
    wait_for(BVALID, "s_axi_bvalid");
    $display("cycle %0d: write %h response %b", cycle, address, s_axi_bresp);
  endtask

  task automatic axi_read(input logic [11:0] address);
    axi_slot();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    #(PERIOD_NS / 2.0);
    wait_for(ARREADY, "s_axi_arready");
    axi_slot();
    s_axi_arvalid = 1'b0;
    #(PERIOD_NS / 2.0);
    wait_for(RVALID, "s_axi_rvalid");
    $display("cycle %0d: read %h response %b data %h", cycle, address, s_axi_rresp, s_axi_rdata);
  endtask

  // PIXEL STREAM
  task automatic send_beats(input int count);
    for (int beat = 0; beat < count; beat++) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      pix_data        = 32'h5A5A_0000 + beat;
      pix_valid       = 1'b1;
      pix_frame_start = (beat == 0);
      pix_line_end    = (beat % 16 == 15);
    end
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    pix_valid       = 1'b0;
    pix_frame_start = 1'b0;
    pix_line_end    = 1'b0;
  endtask

  // SEQUENCE
  // +reset=none holds both reset pins high from the start, the case that
  // must fail.
  initial begin
    string reset_kind;
    int    failures;

    reset_kind = "both";
    failures = 0;
    // The design's assertions are disabled by its synchronized resets, which
    // are unknown until the synchronizers fill, so they wait for the release.
    $assertoff(0, dut);
    void'($value$plusargs("reset=%s", reset_kind));
    if (reset_kind == "none") begin
      rst_n     = 1'b1;
      axi_rst_n = 1'b1;
    end
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    watching  = 1'b1;
    $asserton(0, dut);
    $display("cycle %0d: reset pins high, outputs watched from here (reset=%s)", cycle, reset_kind);

    repeat (8) @(posedge clk);
    axi_read(INFO);
    axi_write(CONTROL, 32'h0000_0031);
    axi_read(CONTROL);
    send_beats(64);
    axi_read(STATUS);
    axi_read(UNUSED);
    axi_write(UNUSED, 32'h1234_5678);
    while (cycle < RESET_CYCLES + RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #1;

    foreach (names[index]) begin
      if (samples[index] == 0) begin
        $display("FAIL %s never sampled, as no response came", names[index]);
        failures++;
      end else if (unknown[index] == 0) begin
        $display("pass %s known in all %0d samples", names[index], samples[index]);
      end else begin
        $display("FAIL %s unknown in %0d of %0d samples, first at cycle %0d", names[index],
                 unknown[index], samples[index], first_unknown[index]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL (%0d outputs)", failures);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
