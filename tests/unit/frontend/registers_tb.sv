// Register port testbench: reset control, AXI4-Lite slave and control registers.
`timescale 1ns / 1ps

module registers_tb;

  localparam int K = 7;
  localparam real HALF = 4.8075;

  // CLOCKS
  // axi_clk is clk divided by two, with rising edges on every other clk rise.
  logic clk;
  logic axi_clk;

  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(HALF);
      clk     = 1'b1;
      axi_clk = !axi_clk;
      #(HALF);
      clk = 1'b0;
    end
  end

  // DUT
  logic        rst_n;
  logic        axi_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        core_reset;
  logic        axi_reset;
  logic        core_available;

  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_write_data;
  logic [3:0]  request_write_strobe;
  logic        request_ack;
  logic [31:0] request_read_data;
  logic        request_error;

  logic            enable;
  logic [3:0]      score_shift;
  logic [10:0]     corner_threshold;
  logic [7:0]      pixel_threshold;
  logic [15:0]     pitch;
  logic [K-1:0]    template_write;
  logic [1:0]      template_word;
  logic [31:0]     template_write_data;
  logic [3:0]      template_write_strobe;
  logic [K*128-1:0] template_terms;

  logic        table_ready;
  logic        busy;
  logic [3:0]  frame_orientation;
  logic [31:0] map_signature;
  logic [31:0] corner_signature;
  logic [15:0] corner_count;
  logic [7:0]  indexed_count;
  logic        indexed_count_valid;
  logic        frame_discarded;
  logic        word_sent;
  logic        word_failed;
  logic [95:0] position_word;

  reset_control u_reset_control (
      .clk           (clk),
      .axi_clk       (axi_clk),
      .rst_n         (rst_n),
      .axi_rst_n     (axi_rst_n),
      .test_mode     (test_mode),
      .core_reset    (core_reset),
      .axi_reset     (axi_reset),
      .core_available(core_available)
  );

  axi_lite_slave u_axi_lite_slave (
      .axi_clk             (axi_clk),
      .axi_reset           (axi_reset),
      .core_available      (core_available),
      .s_axi_awaddr        (s_axi_awaddr),
      .s_axi_awvalid       (s_axi_awvalid),
      .s_axi_awready       (s_axi_awready),
      .s_axi_wdata         (s_axi_wdata),
      .s_axi_wstrb         (s_axi_wstrb),
      .s_axi_wvalid        (s_axi_wvalid),
      .s_axi_wready        (s_axi_wready),
      .s_axi_bresp         (s_axi_bresp),
      .s_axi_bvalid        (s_axi_bvalid),
      .s_axi_bready        (s_axi_bready),
      .s_axi_araddr        (s_axi_araddr),
      .s_axi_arvalid       (s_axi_arvalid),
      .s_axi_arready       (s_axi_arready),
      .s_axi_rdata         (s_axi_rdata),
      .s_axi_rresp         (s_axi_rresp),
      .s_axi_rvalid        (s_axi_rvalid),
      .s_axi_rready        (s_axi_rready),
      .request             (request),
      .request_write       (request_write),
      .request_address     (request_address),
      .request_write_data  (request_write_data),
      .request_write_strobe(request_write_strobe),
      .request_ack         (request_ack),
      .request_read_data   (request_read_data),
      .request_error       (request_error)
  );

  control_registers #(
      .ORIENTATIONS(K)
  ) u_control_registers (
      .clk                  (clk),
      .reset                (core_reset),
      .scan_en              (scan_en),
      .request              (request),
      .request_write        (request_write),
      .request_address      (request_address),
      .request_write_data   (request_write_data),
      .request_write_strobe (request_write_strobe),
      .request_ack          (request_ack),
      .request_read_data    (request_read_data),
      .request_error        (request_error),
      .enable               (enable),
      .score_shift          (score_shift),
      .corner_threshold     (corner_threshold),
      .pixel_threshold      (pixel_threshold),
      .pitch                (pitch),
      .template_write       (template_write),
      .template_word        (template_word),
      .template_write_data  (template_write_data),
      .template_write_strobe(template_write_strobe),
      .template_terms       (template_terms),
      .table_ready          (table_ready),
      .busy                 (busy),
      .frame_orientation    (frame_orientation),
      .map_signature        (map_signature),
      .corner_signature     (corner_signature),
      .corner_count         (corner_count),
      .indexed_count        (indexed_count),
      .indexed_count_valid  (indexed_count_valid),
      .frame_discarded      (frame_discarded),
      .word_sent            (word_sent),
      .word_failed          (word_failed),
      .position_word        (position_word)
  );

  // TEMPLATE TILES
  // The tiles keep their terms and write them one cycle after the strobe.
  always_ff @(posedge clk or posedge core_reset) begin
    if (core_reset) begin
      template_terms <= '0;
    end else begin
      for (int k = 0; k < K; k++) begin
        if (template_write[k]) begin
          for (int b = 0; b < 4; b++) begin
            if (template_write_strobe[b]) begin
              template_terms[128*k+32*template_word+8*b+:8] <= template_write_data[8*b+:8];
            end
          end
        end
      end
    end
  end

  // CHECKING
  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s at %0t", text, $time);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      fail($sformatf("%s: got %08h, expected %08h", what, got, want));
    end
  endtask

  // The port never accepts a transfer while the core is in reset or while
  // the stretched request is pending.
  bit started = 0;       // the first reset has acted

  always @(negedge axi_clk) begin
    if (started) begin
      if ((s_axi_awready || s_axi_wready || s_axi_arready) && !u_axi_lite_slave.port_open) begin
        fail("ready high while the port is closed");
      end
      if (core_reset && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        fail("ready high during core reset");
      end
      if (axi_reset && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid
                        || s_axi_bresp != 2'b00 || s_axi_rresp != 2'b00 || s_axi_rdata != 32'd0)) begin
        fail("AXI output not 0 during AXI reset");
      end
    end
  end

  // Valid is held until taken, with its payload stable.
  logic [1:0]  last_bresp;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;
  logic        last_bpending;
  logic        last_rpending;

  always @(posedge axi_clk) begin
    if (started && !axi_reset) begin
      if (last_bpending && (!s_axi_bvalid || s_axi_bresp != last_bresp)) begin
        fail("B response dropped or changed before it was taken");
      end
      if (last_rpending && (!s_axi_rvalid || s_axi_rresp != last_rresp || s_axi_rdata != last_rdata)) begin
        fail("R response dropped or changed before it was taken");
      end
    end
    last_bpending = s_axi_bvalid && !s_axi_bready && !axi_reset;
    last_rpending = s_axi_rvalid && !s_axi_rready && !axi_reset;
    last_bresp    = s_axi_bresp;
    last_rresp    = s_axi_rresp;
    last_rdata    = s_axi_rdata;
  end

  // REFERENCE REGISTERS
  logic [31:0] model_control;
  logic [31:0] model_threshold;
  logic [31:0] model_pitch;
  logic [31:0] model_template [K][4];
  logic [7:0]  model_frames;
  logic [7:0]  model_errors;
  logic [7:0]  model_indexed;
  logic [63:0] model_hold;

  task automatic model_reset();
    model_control   = 32'h0000_0030;
    model_threshold = 32'h0080_0050;
    model_pitch     = 32'h0000_0500;
    for (int k = 0; k < K; k++) begin
      for (int w = 0; w < 4; w++) begin
        model_template[k][w] = 32'd0;
      end
    end
    model_frames  = 8'd0;
    model_errors  = 8'd0;
    model_indexed = 8'd0;
    model_hold    = 64'd0;
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    result = old;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        result[8*b+:8] = data[8*b+:8];
      end
    end
    return result;
  endfunction

  function automatic bit template_address(input logic [11:0] address);
    return address[11:8] == 4'h1 && address[7:4] < 4'(K);
  endfunction

  function automatic bit mapped(input logic [11:0] address);
    return address[11:2] <= 10'd10 || template_address(address);
  endfunction

  // Performs the model side of a write and returns the expected response.
  function automatic logic [1:0] model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    if (!mapped(address)) begin
      return 2'b10;
    end
    if (template_address(address)) begin
      if (busy) begin
        return 2'b10;
      end
      model_template[address[7:4]][address[3:2]] = merge(model_template[address[7:4]][address[3:2]], data, strobe);
      return 2'b00;
    end
    case (address[11:2])
      10'd0: model_control = merge(model_control, data, strobe) & 32'h0000_00F1;
      10'd2: model_threshold = merge(model_threshold, data, strobe) & 32'h00FF_07FF;
      10'd3: model_pitch = merge(model_pitch, data, strobe) & 32'h0000_FFFF;
      default: begin
      end
    endcase
    return 2'b00;
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address);
    if (!mapped(address)) begin
      return 32'd0;
    end
    if (template_address(address)) begin
      return model_template[address[7:4]][address[3:2]];
    end
    case (address[11:2])
      10'd0: return model_control;
      10'd1: return {8'd0, model_errors, model_frames, frame_orientation, 2'd0, busy, table_ready};
      10'd2: return model_threshold;
      10'd3: return model_pitch;
      10'd4: begin
        model_hold = position_word[63:0];
        return position_word[95:64];
      end
      10'd5: return model_hold[63:32];
      10'd6: return model_hold[31:0];
      10'd7: return map_signature;
      10'd8: return corner_signature;
      10'd9: return {8'd0, model_indexed, corner_count};
      10'd10: return {16'd0, 8'd1, 4'd0, 4'(K)};
      default: return 32'd0;
    endcase
  endfunction

  // AXI MASTER
  int gap_limit = 3;       // random idle cycles before a channel is driven
  int ready_percent = 70;  // chance of bready and rready in a cycle

  // Every master signal changes 1 ns after an axi_clk edge, and handshakes
  // are judged at the falling edge before the rising edge that takes them.
  task automatic idle_cycles(input int limit);
    int n;
    n = (limit == 0) ? 0 : $urandom_range(0, limit);
    @(posedge axi_clk);
    #1;
    repeat (n) begin
      @(posedge axi_clk);
      #1;
    end
  endtask

  task automatic drive_aw(input logic [11:0] address);
    idle_cycles(gap_limit);
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    do begin
      @(negedge axi_clk);
    end while (!s_axi_awready);
    @(posedge axi_clk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 12'($urandom);
  endtask

  task automatic drive_w(input logic [31:0] data, input logic [3:0] strobe);
    idle_cycles(gap_limit);
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    s_axi_wvalid = 1'b1;
    do begin
      @(negedge axi_clk);
    end while (!s_axi_wready);
    @(posedge axi_clk);
    #1;
    s_axi_wvalid = 1'b0;
    s_axi_wdata  = $urandom;
  endtask

  task automatic drive_ar(input logic [11:0] address);
    idle_cycles(gap_limit);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(negedge axi_clk);
    end while (!s_axi_arready);
    @(posedge axi_clk);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'($urandom);
  endtask

  task automatic take_b(output logic [1:0] response);
    bit done;
    done = 0;
    @(posedge axi_clk);
    #1;
    while (!done) begin
      s_axi_bready = ($urandom_range(0, 99) < ready_percent);
      @(negedge axi_clk);
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        done     = 1;
      end
      @(posedge axi_clk);
      #1;
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic take_r(output logic [1:0] response, output logic [31:0] data);
    bit done;
    done = 0;
    @(posedge axi_clk);
    #1;
    while (!done) begin
      s_axi_rready = ($urandom_range(0, 99) < ready_percent);
      @(negedge axi_clk);
      if (s_axi_rvalid && s_axi_rready) begin
        response = s_axi_rresp;
        data     = s_axi_rdata;
        done     = 1;
      end
      @(posedge axi_clk);
      #1;
    end
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response);
    fork
      drive_aw(address);
      drive_w(data, strobe);
      take_b(response);
    join
  endtask

  task automatic axi_read_raw(input logic [11:0] address, output logic [1:0] response, output logic [31:0] data);
    fork
      drive_ar(address);
      take_r(response, data);
    join
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    logic [1:0] expected;
    axi_write_raw(address, data, strobe, response);
    expected = model_write(address, data, strobe);
    expect_equal($sformatf("write response at %03h", address), 32'(response), 32'(expected));
  endtask

  task automatic axi_read(input logic [11:0] address);
    logic [1:0]  response;
    logic [31:0] data;
    logic [31:0] expected;
    axi_read_raw(address, response, data);
    expected = model_read(address);
    expect_equal($sformatf("read response at %03h", address), 32'(response), mapped(address) ? 32'd0 : 32'd2);
    expect_equal($sformatf("read data at %03h", address), data, expected);
  endtask

  task automatic read_all();
    for (int a = 0; a <= 10; a++) begin
      axi_read(12'(4 * a));
    end
    for (int k = 0; k < K; k++) begin
      for (int w = 0; w < 4; w++) begin
        axi_read(12'(256 + 16 * k + 4 * w));
      end
    end
  endtask

  task automatic clear_master();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // CORE-SIDE STIMULUS
  task automatic pulse_events(input bit discarded, input bit sent, input bit failed);
    @(posedge clk);
    #1;
    frame_discarded = discarded;
    word_sent       = sent;
    word_failed     = failed;
    @(posedge clk);
    #1;
    frame_discarded = 1'b0;
    word_sent       = 1'b0;
    word_failed     = 1'b0;
    if (sent) begin
      model_frames = model_frames + 8'd1;
    end
    model_errors = model_errors + 8'(discarded) + 8'(failed);
  endtask

  task automatic core_reset_pulse(input int clk_cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (clk_cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  int core_resets = 0;

  always @(posedge core_reset) begin
    core_resets++;
  end

  // Waits for the core reset that a pulse of rst_n started, then for the port.
  task automatic wait_core_reset_done(input int resets_before);
    wait (core_resets > resets_before);
    wait (core_reset == 1'b0);
    wait_port_open();
  endtask

  task automatic wait_port_open();
    int n;
    n = 0;
    while (!u_axi_lite_slave.port_open) begin
      @(negedge axi_clk);
      n++;
      if (n > 50) begin
        fail("port did not open");
        return;
      end
    end
    @(posedge axi_clk);
    #1;
  endtask

  // TESTS
  task automatic test_reset_values();
    model_reset();
    read_all();
    expect_equal("enable output", 32'(enable), 32'd0);
    expect_equal("score_shift output", 32'(score_shift), 32'd3);
    expect_equal("corner_threshold output", 32'(corner_threshold), 32'h050);
    expect_equal("pixel_threshold output", 32'(pixel_threshold), 32'h80);
    expect_equal("pitch output", 32'(pitch), 32'h500);
  endtask

  task automatic test_every_register();
    // Writable registers with all strobe patterns
    for (int s = 0; s < 16; s++) begin
      axi_write(12'h000, $urandom, 4'(s));
      axi_read(12'h000);
      axi_write(12'h008, $urandom, 4'(s));
      axi_read(12'h008);
      axi_write(12'h00C, $urandom, 4'(s));
      axi_read(12'h00C);
    end
    expect_equal("enable output", 32'(enable), 32'(model_control[0]));
    expect_equal("score_shift output", 32'(score_shift), 32'(model_control[7:4]));
    expect_equal("corner_threshold output", 32'(corner_threshold), 32'(model_threshold[10:0]));
    expect_equal("pixel_threshold output", 32'(pixel_threshold), 32'(model_threshold[23:16]));
    expect_equal("pitch output", 32'(pitch), 32'(model_pitch[15:0]));

    // Read-only registers ignore writes and answer OKAY
    for (int a = 1; a <= 10; a++) begin
      if (a != 2 && a != 3) begin
        axi_write(12'(4 * a), $urandom, 4'hF);
      end
    end

    // Status inputs
    table_ready       = 1'b1;
    frame_orientation = 4'd9;
    map_signature     = $urandom;
    corner_signature  = $urandom;
    corner_count      = 16'($urandom);
    position_word     = {$urandom, $urandom, $urandom};
    read_all();
    table_ready = 1'b0;
    axi_read(12'h004);

    // Templates, every word, random strobes
    for (int k = 0; k < K; k++) begin
      for (int w = 0; w < 4; w++) begin
        axi_write(12'(256 + 16 * k + 4 * w), $urandom, 4'($urandom));
      end
    end
    for (int k = 0; k < K; k++) begin
      for (int w = 0; w < 4; w++) begin
        axi_write(12'(256 + 16 * k + 4 * w), $urandom, 4'hF);
      end
    end
    read_all();
    for (int k = 0; k < K; k++) begin
      for (int w = 0; w < 4; w++) begin
        expect_equal($sformatf("template terms %0d.%0d", k, w), template_terms[128*k+32*w+:32], model_template[k][w]);
      end
    end
  endtask

  task automatic test_slverr();
    logic [11:0] unmapped [8] = '{12'h02C, 12'h030, 12'h0FC, 12'h100 + 12'(16 * K), 12'h1FC, 12'h200, 12'h800, 12'hFFC};
    // Unmapped addresses, read and write
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], $urandom, 4'hF);
      axi_read(unmapped[i]);
    end
    // Byte address bits 1:0 are ignored
    axi_write(12'h00B, 32'h0012_0345, 4'hF);
    axi_read(12'h009);
    // TEMPLATE writes while busy are refused and leave the terms alone
    busy = 1'b1;
    axi_read(12'h004);
    for (int k = 0; k < K; k++) begin
      axi_write(12'(256 + 16 * k + 4 * (k % 4)), $urandom, 4'hF);
    end
    // Other writes and template reads still work while busy
    axi_write(12'h008, $urandom, 4'hF);
    axi_read(12'h008);
    axi_read(12'h100 + 12'(16 * (K - 1)) + 12'hC);
    busy = 1'b0;
    read_all();
  endtask

  task automatic test_counters();
    for (int n = 0; n < 300; n++) begin
      pulse_events($urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 1));
      if (n % 37 == 0) begin
        axi_read(12'h004);
      end
    end
    pulse_events(1, 1, 1);
    axi_read(12'h004);
    // Indexed corner count
    @(posedge clk);
    #1;
    indexed_count       = 8'd201;
    indexed_count_valid = 1'b1;
    @(posedge clk);
    #1;
    indexed_count_valid = 1'b0;
    indexed_count       = 8'd17;
    model_indexed       = 8'd201;
    axi_read(12'h024);
  endtask

  task automatic test_position_hold();
    logic [95:0] first_word;
    position_word = {$urandom, $urandom, $urandom};
    first_word    = position_word;
    axi_read(12'h010);
    // Later words must not reach the holding register
    position_word = {$urandom, $urandom, $urandom};
    axi_read(12'h014);
    axi_read(12'h018);
    expect_equal("held y", model_hold[63:32], first_word[63:32]);
    // A new word during the read gives one word or the other, never a mix
    for (int n = 0; n < 20; n++) begin
      logic [1:0]  response;
      logic [31:0] x;
      logic [31:0] y;
      logic [31:0] yaw_quality;
      logic [95:0] old_word;
      logic [95:0] new_word;
      old_word = {$urandom, $urandom, $urandom};
      new_word = {$urandom, $urandom, $urandom};
      position_word = old_word;
      fork
        axi_read_raw(12'h010, response, x);
        begin
          repeat ($urandom_range(0, 12)) @(posedge clk);
          #1;
          position_word = new_word;
        end
      join
      axi_read_raw(12'h014, response, y);
      axi_read_raw(12'h018, response, yaw_quality);
      checks++;
      if ({x, y, yaw_quality} !== old_word && {x, y, yaw_quality} !== new_word) begin
        fail($sformatf("position reads mix two words: %08h %08h %08h, old %024h, new %024h", x, y, yaw_quality, old_word, new_word));
      end
      model_hold = position_word[63:0];
    end
  endtask

  // A read and a write of one register in the same cycle: the write goes first.
  task automatic test_write_before_read();
    for (int n = 0; n < 16; n++) begin
      logic [11:0] address;
      logic [31:0] data;
      logic [1:0]  write_response;
      logic [1:0]  read_response;
      logic [31:0] read_data;
      address = (n % 2 == 0) ? 12'h008 : 12'(256 + 16 * (n % K) + 4 * (n % 4));
      data    = $urandom;
      @(posedge axi_clk);
      #1;
      s_axi_awaddr  = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata   = data;
      s_axi_wstrb   = 4'hF;
      s_axi_wvalid  = 1'b1;
      s_axi_araddr  = address;
      s_axi_arvalid = 1'b1;
      fork
        begin
          @(negedge axi_clk);
          if (!(s_axi_awready && s_axi_wready && s_axi_arready)) begin
            fail("port not ready for the same-cycle test");
          end
          @(posedge axi_clk);
          #1;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid  = 1'b0;
          s_axi_arvalid = 1'b0;
        end
        take_b(write_response);
        take_r(read_response, read_data);
      join
      void'(model_write(address, data, 4'hF));
      expect_equal("same-cycle write response", 32'(write_response), 32'd0);
      expect_equal("same-cycle read response", 32'(read_response), 32'd0);
      expect_equal("same-cycle read data", read_data, model_read(address));
    end
  endtask

  // Random traffic: writes with AW and W in any order, reads alongside, and
  // random response readiness.
  task automatic test_random_traffic(input int count);
    logic [11:0] addresses [14] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018,
                                    12'h01C, 12'h024, 12'h028, 12'h100, 12'h134, 12'h16C, 12'h040};
    for (int n = 0; n < count; n++) begin
      logic [11:0] write_address;
      logic [11:0] read_address;
      logic [31:0] data;
      logic [3:0]  strobe;
      logic [1:0]  write_response;
      logic [1:0]  read_response;
      logic [31:0] read_data;
      logic [31:0] expected_before;
      logic [31:0] expected_after;
      logic [1:0]  expected_response;
      write_address = addresses[$urandom_range(0, 13)];
      read_address  = addresses[$urandom_range(0, 13)];
      data          = $urandom;
      strobe        = 4'($urandom);
      gap_limit     = $urandom_range(0, 4);
      ready_percent = $urandom_range(20, 100);
      if (read_address == 12'h010 || read_address == 12'h014 || read_address == 12'h018) begin
        read_address = 12'h000;
      end
      // Both orders are legal when they overlap, so the read is checked
      // against the values before and after the write.
      expected_before = model_read(read_address);
      expected_response = model_write(write_address, data, strobe);
      expected_after = model_read(read_address);
      fork
        axi_write_raw(write_address, data, strobe, write_response);
        axi_read_raw(read_address, read_response, read_data);
      join
      expect_equal("random write response", 32'(write_response), 32'(expected_response));
      expect_equal("random read response", 32'(read_response), mapped(read_address) ? 32'd0 : 32'd2);
      checks++;
      if (read_data !== expected_before && read_data !== expected_after) begin
        fail($sformatf("random read at %03h: got %08h, expected %08h or %08h",
                       read_address, read_data, expected_before, expected_after));
      end
    end
    gap_limit     = 3;
    ready_percent = 70;
  endtask

  // AXI reset at several phases of a write; the core keeps its registers,
  // and the access in the first cycle after the reset is served.
  task automatic test_axi_reset();
    int lost;
    lost = 0;
    for (int phase = 0; phase < 24; phase++) begin
      logic [1:0]  response;
      logic [31:0] control_before;
      logic [31:0] written;
      bit          answered;
      int          edges;
      control_before = model_control;
      written        = $urandom & 32'h0000_00F1;
      answered       = 0;
      fork
        begin
          axi_write_raw(12'h000, written, 4'h1, response);
          answered = 1;
        end
        begin
          repeat (phase) @(posedge clk);
          #1;
          axi_rst_n = 1'b0;
        end
      join_any
      wait (axi_rst_n == 1'b0);
      lost += int'(!answered);
      repeat (4) @(posedge axi_clk);
      disable fork;
      clear_master();
      // An answered write has taken effect; another may or may not have
      // reached the core.
      if (answered) begin
        expect_equal("write answered before the AXI reset", 32'(response), 32'd0);
        expect_equal("control after an answered write", {24'd0, score_shift, 3'd0, enable}, written);
        model_control = written;
      end else if (enable == written[0] && score_shift == written[7:4]) begin
        model_control = written;
      end else begin
        expect_equal("control after AXI reset", {24'd0, score_shift, 3'd0, enable}, control_before);
      end
      // Present a read during the reset, so it is taken on the first edge.
      #1;
      s_axi_araddr  = 12'h00C;
      s_axi_arvalid = 1'b1;
      s_axi_rready  = 1'b1;
      @(posedge axi_clk);
      #1;
      axi_rst_n = 1'b1;
      wait (axi_reset == 1'b0);
      edges = 0;
      do begin
        @(negedge axi_clk);
        edges++;
      end while (!s_axi_arready);
      // The port opens on the first axi_clk edge after the synchronized reset.
      checks++;
      if (edges != 2) begin
        fail($sformatf("port opened %0d axi_clk edges after the AXI reset", edges));
      end
      @(posedge axi_clk);
      #1;
      s_axi_arvalid = 1'b0;
      do begin
        @(negedge axi_clk);
      end while (!s_axi_rvalid);
      expect_equal("first read after AXI reset", s_axi_rdata, model_pitch);
      expect_equal("first read response after AXI reset", 32'(s_axi_rresp), 32'd0);
      @(posedge axi_clk);
      #1;
      s_axi_rready = 1'b0;
      axi_read(12'h000);
    end
    // The phases must include transfers that the reset cut off.
    checks++;
    if (lost == 0 || lost == 24) begin
      fail($sformatf("AXI reset cut off %0d of 24 writes", lost));
    end
  endtask

  // Core reset at several phases of a write and of a read: a transfer that
  // the core had not answered gets SLVERR, and registers are reset afterwards.
  // A transfer that the port took only after the reset is served normally.
  task automatic test_core_reset();
    int write_errors;
    int read_errors;
    write_errors = 0;
    read_errors  = 0;
    for (int phase = 0; phase < 24; phase++) begin
      logic [1:0]  write_response;
      logic [1:0]  read_response;
      logic [31:0] read_data;
      logic [31:0] pitch_before;
      logic [1:0]  response;
      logic [31:0] threshold;
      int          resets_before;
      axi_write(12'h00C, $urandom, 4'hF);
      axi_write(12'h100, $urandom, 4'hF);
      pitch_before = model_pitch;
      resets_before = core_resets;
      fork
        axi_write_raw(12'h008, 32'h0055_0123, 4'hF, write_response);
        axi_read_raw(12'h00C, read_response, read_data);
        begin
          repeat (phase) @(posedge clk);
          core_reset_pulse(2 + phase % 3);
        end
      join
      wait_core_reset_done(resets_before);
      model_reset();
      write_errors += int'(write_response == 2'b10);
      read_errors += int'(read_response == 2'b10);
      checks++;
      if (read_response == 2'b10) begin
        if (read_data != 32'd0) begin
          fail("SLVERR read returned data");
        end
      end else if (read_data != pitch_before && read_data != model_pitch) begin
        fail($sformatf("read across core reset returned %08h", read_data));
      end
      axi_read_raw(12'h008, response, threshold);
      checks++;
      expect_equal("threshold read response after core reset", 32'(response), 32'd0);
      if (threshold == 32'h0055_0123 && write_response == 2'b00) begin
        model_threshold = threshold;
      end else if (threshold != model_threshold) begin
        fail($sformatf("threshold after core reset is %08h, write response %0d", threshold, write_response));
      end
      read_all();
    end
    // The phases must include transfers that the reset cut off.
    checks++;
    if (write_errors == 0 || read_errors == 0) begin
      fail($sformatf("core reset phases gave %0d write and %0d read SLVERR", write_errors, read_errors));
    end
  endtask

  // A partly accepted write at the core reset is answered SLVERR once complete.
  task automatic test_core_reset_partial_write();
    logic [1:0] response;
    gap_limit = 0;
    drive_aw(12'h008);
    core_reset_pulse(3);
    wait (core_reset == 1'b1);
    wait (core_reset == 1'b0);
    wait_port_open();
    fork
      drive_w(32'h0011_0022, 4'hF);
      take_b(response);
    join
    gap_limit = 3;
    model_reset();
    expect_equal("partial write across core reset", 32'(response), 32'd2);
    read_all();
  endtask

  // First access in the first cycle that the port opens after a core reset.
  task automatic test_first_access_after_core_reset();
    logic [1:0] response;
    int         edges;
    axi_write(12'h00C, 32'h0000_1234, 4'hF);
    core_reset_pulse(4);
    wait (core_reset == 1'b1);
    #1;
    s_axi_awaddr  = 12'h00C;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = 32'h0000_4321;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    wait (core_reset == 1'b0);
    edges = 0;
    do begin
      @(negedge axi_clk);
      edges++;
    end while (!s_axi_awready);
    // The readies rise on the first axi_clk edge after the core left reset.
    checks++;
    if (edges > 2) begin
      fail($sformatf("port opened %0d axi_clk edges after the core reset", edges));
    end
    @(posedge axi_clk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    take_b(response);
    model_reset();
    void'(model_write(12'h00C, 32'h0000_4321, 4'hF));
    expect_equal("first write after core reset", 32'(response), 32'd0);
    read_all();
  endtask

  // A one-cycle rst_n pulse gives a full core reset.
  task automatic test_short_core_reset();
    axi_write(12'h000, 32'h0000_0071, 4'hF);
    axi_write(12'h008, 32'h0012_0345, 4'hF);
    pulse_events(1, 1, 0);
    core_reset_pulse(1);
    wait (core_reset == 1'b1);
    wait (core_reset == 1'b0);
    model_reset();
    wait_port_open();
    read_all();
  endtask

  // Under test_mode both pins reach their domains directly.
  task automatic test_bypass();
    @(posedge clk);
    #1;
    test_mode = 1'b1;
    #1;
    checks++;
    if (core_reset || axi_reset) begin
      fail("reset asserted with both pins high in test mode");
    end
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    #1;
    checks++;
    if (!core_reset || !axi_reset) begin
      fail("pins do not reach the resets in test mode");
    end
    repeat (8) @(posedge clk);
    #1;
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    #1;
    checks++;
    if (core_reset || axi_reset) begin
      fail("resets do not follow the pins in test mode");
    end
    // Leaving test mode takes the synchronized reset, so reset once more.
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    test_mode = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    clear_master();
    model_reset();
    wait (core_reset == 1'b0);
    wait_port_open();
    read_all();
  endtask

  // WATCHDOG
  initial begin
    #(4ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // SEQUENCE
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    // The pins start high, so that the resets rise from a settled state even
    // from a random start, and no check runs before they have acted.
    $assertoff;
    rst_n               = 1'b1;
    axi_rst_n           = 1'b1;
    test_mode           = 1'b0;
    scan_en             = 1'b0;
    table_ready         = 1'b0;
    busy                = 1'b0;
    frame_orientation   = 4'd0;
    map_signature       = 32'd0;
    corner_signature    = 32'd0;
    corner_count        = 16'd0;
    indexed_count       = 8'd0;
    indexed_count_valid = 1'b0;
    frame_discarded     = 1'b0;
    word_sent           = 1'b0;
    word_failed         = 1'b0;
    position_word       = 96'd0;
    s_axi_awaddr        = 12'd0;
    s_axi_wdata         = 32'd0;
    s_axi_wstrb         = 4'd0;
    s_axi_araddr        = 12'd0;
    clear_master();
    repeat (12) @(posedge clk);
    #1;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    $asserton;
    started   = 1;
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    wait_port_open();

    test_reset_values();
    test_every_register();
    test_slverr();
    test_counters();
    test_position_hold();
    test_write_before_read();
    test_random_traffic(300);
    test_axi_reset();
    test_core_reset();
    test_core_reset_partial_write();
    test_first_access_after_core_reset();
    test_short_core_reset();
    test_random_traffic(100);
    test_bypass();

    $display("registers_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
