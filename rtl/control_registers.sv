// Programmable registers, counters and read mux of the register port.
module control_registers #(
    parameter int ORIENTATIONS = 8
) (
    input  logic                      clk,
    // The checks are disabled in reset, which lint takes for a synchronous use.
    /* verilator lint_off SYNCASYNCNET */
    input  logic                      reset,
    /* verilator lint_on SYNCASYNCNET */
    input  logic                      scan_en,

    input  logic                      request,
    input  logic                      request_write,
    input  logic [9:0]                request_address,
    input  logic [31:0]               request_write_data,
    input  logic [3:0]                request_write_strobe,
    output logic                      request_ack,
    output logic [31:0]               request_read_data,
    output logic                      request_error,

    output logic                      enable,
    output logic [3:0]                score_shift,
    output logic [10:0]               corner_threshold,
    output logic [7:0]                pixel_threshold,
    output logic [15:0]               pitch,
    output logic [ORIENTATIONS-1:0]   template_write,
    output logic [1:0]                template_word,
    output logic [31:0]               template_write_data,
    output logic [3:0]                template_write_strobe,
    input  logic [ORIENTATIONS*128-1:0] template_terms,

    input  logic                      table_ready,
    input  logic                      busy,
    input  logic [3:0]                frame_orientation,
    input  logic [31:0]               map_signature,
    input  logic [31:0]               corner_signature,
    input  logic [15:0]               corner_count,
    input  logic [7:0]                indexed_count,
    input  logic                      indexed_count_valid,
    input  logic                      frame_discarded,
    input  logic                      word_sent,
    input  logic                      word_failed,
    input  logic [95:0]               position_word
);

  localparam int K = ORIENTATIONS;
  localparam logic [7:0] REVISION = 8'd1;

  // Word addresses, byte address bits 11:2
  localparam int CONTROL              = 0;
  localparam int STATUS               = 1;
  localparam int THRESHOLD            = 2;
  localparam int PITCH                = 3;
  localparam int POSITION_X           = 4;
  localparam int POSITION_Y           = 5;
  localparam int POSITION_YAW_QUALITY = 6;
  localparam int MAP_SIGNATURE        = 7;
  localparam int CORNER_SIGNATURE     = 8;
  localparam int CORNER_COUNT         = 9;
  localparam int INFO                 = 10;
  localparam int TEMPLATE             = 11;  // select bit of the template words at 0x100

  // REQUEST HANDSHAKE
  // The request comes from the AXI domain as a level held until the
  // acknowledge, so it is taken once on its rising edge. The decode is
  // registered in the first cycle and the operation done in the second.
  logic request_seen;
  logic perform;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      request_seen <= 1'b0;
      perform      <= 1'b0;
      request_ack  <= 1'b0;
    end else begin
      request_seen <= request;
      perform      <= request && !request_seen;
      request_ack  <= perform || (request_ack && request);
    end
  end

  // ADDRESS DECODE
  logic [TEMPLATE:0] address_select;
  logic [TEMPLATE:0] select;
  logic              template_address;

  assign template_address = (request_address[9:6] == 4'd1) && (request_address[5:2] < 4'(K));

  always_comb begin
    address_select = '0;
    for (int i = 0; i < TEMPLATE; i++) begin
      address_select[i] = (request_address == 10'(i));
    end
    address_select[TEMPLATE] = template_address;
  end

  always_ff @(posedge clk) begin
    select <= address_select;
  end

  // TEMPLATE READ-BACK
  logic [31:0] template_value;
  logic [31:0] template_read;

  always_comb begin
    template_value = '0;
    for (int j = 0; j < 4 * K; j++) begin
      if (request_address[5:0] == 6'(j)) begin
        template_value = template_terms[32*j+:32];
      end
    end
  end

  always_ff @(posedge clk) begin
    template_read <= template_value;
  end

  // WRITE STROBES
  logic       register_write;
  logic       control_write;
  logic [2:0] threshold_write;
  logic [1:0] pitch_write;
  logic       hold_load;

  assign register_write     = perform && request_write;
  assign control_write      = register_write && select[CONTROL] && request_write_strobe[0];
  assign threshold_write[0] = register_write && select[THRESHOLD] && request_write_strobe[0];
  assign threshold_write[1] = register_write && select[THRESHOLD] && request_write_strobe[1];
  assign threshold_write[2] = register_write && select[THRESHOLD] && request_write_strobe[2];
  assign pitch_write[0]     = register_write && select[PITCH] && request_write_strobe[0];
  assign pitch_write[1]     = register_write && select[PITCH] && request_write_strobe[1];
  assign hold_load          = perform && !request_write && select[POSITION_X];

  // CLOCK GATES
  logic control_clock;
  logic threshold_clock [3];
  logic pitch_clock [2];
  logic hold_clock;
  logic frame_count_clock;
  logic error_count_clock;
  logic indexed_clock;
  logic response_clock;

  clock_gate u_control_gate (
      .clk        (clk),
      .enable     (control_write || reset),
      .test_enable(scan_en),
      .gated_clk  (control_clock)
  );

  for (genvar b = 0; b < 3; b++) begin : threshold_gates
    clock_gate u_gate (
        .clk        (clk),
        .enable     (threshold_write[b] || reset),
        .test_enable(scan_en),
        .gated_clk  (threshold_clock[b])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : pitch_gates
    clock_gate u_gate (
        .clk        (clk),
        .enable     (pitch_write[b] || reset),
        .test_enable(scan_en),
        .gated_clk  (pitch_clock[b])
    );
  end

  clock_gate u_hold_gate (
      .clk        (clk),
      .enable     (hold_load || reset),
      .test_enable(scan_en),
      .gated_clk  (hold_clock)
  );

  clock_gate u_frame_count_gate (
      .clk        (clk),
      .enable     (word_sent || reset),
      .test_enable(scan_en),
      .gated_clk  (frame_count_clock)
  );

  clock_gate u_error_count_gate (
      .clk        (clk),
      .enable     (frame_discarded || word_failed || reset),
      .test_enable(scan_en),
      .gated_clk  (error_count_clock)
  );

  clock_gate u_indexed_gate (
      .clk        (clk),
      .enable     (indexed_count_valid || reset),
      .test_enable(scan_en),
      .gated_clk  (indexed_clock)
  );

  clock_gate u_response_gate (
      .clk        (clk),
      .enable     (perform || reset),
      .test_enable(scan_en),
      .gated_clk  (response_clock)
  );

  // CONTROL
  always_ff @(posedge control_clock or posedge reset) begin
    if (reset) begin
      enable      <= 1'b0;
      score_shift <= 4'd3;
    end else begin
      enable      <= request_write_data[0];
      score_shift <= request_write_data[7:4];
    end
  end

  // THRESHOLD
  logic [7:0] corner_threshold_low;
  logic [2:0] corner_threshold_high;

  always_ff @(posedge threshold_clock[0] or posedge reset) begin
    if (reset) begin
      corner_threshold_low <= 8'h50;
    end else begin
      corner_threshold_low <= request_write_data[7:0];
    end
  end

  always_ff @(posedge threshold_clock[1] or posedge reset) begin
    if (reset) begin
      corner_threshold_high <= 3'h0;
    end else begin
      corner_threshold_high <= request_write_data[10:8];
    end
  end

  always_ff @(posedge threshold_clock[2] or posedge reset) begin
    if (reset) begin
      pixel_threshold <= 8'h80;
    end else begin
      pixel_threshold <= request_write_data[23:16];
    end
  end

  assign corner_threshold = {corner_threshold_high, corner_threshold_low};

  // PITCH
  logic [7:0] pitch_low;
  logic [7:0] pitch_high;

  always_ff @(posedge pitch_clock[0] or posedge reset) begin
    if (reset) begin
      pitch_low <= 8'h00;
    end else begin
      pitch_low <= request_write_data[7:0];
    end
  end

  always_ff @(posedge pitch_clock[1] or posedge reset) begin
    if (reset) begin
      pitch_high <= 8'h05;
    end else begin
      pitch_high <= request_write_data[15:8];
    end
  end

  assign pitch = {pitch_high, pitch_low};

  // POSITION HOLDING REGISTER
  // A read of POSITION_X takes the rest of the same word on the same edge, so
  // the three reads of one word never mix two frames.
  logic [63:0] position_hold;

  always_ff @(posedge hold_clock or posedge reset) begin
    if (reset) begin
      position_hold <= '0;
    end else begin
      position_hold <= position_word[63:0];
    end
  end

  // COUNTERS
  logic [7:0] frame_count;
  logic [7:0] error_count;
  logic [7:0] indexed;

  always_ff @(posedge frame_count_clock or posedge reset) begin
    if (reset) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 8'd1;
    end
  end

  // A discarded frame and a failed word can come in the same cycle.
  always_ff @(posedge error_count_clock or posedge reset) begin
    if (reset) begin
      error_count <= '0;
    end else begin
      error_count <= error_count + {6'd0, frame_discarded && word_failed, frame_discarded != word_failed};
    end
  end

  always_ff @(posedge indexed_clock or posedge reset) begin
    if (reset) begin
      indexed <= '0;
    end else begin
      indexed <= indexed_count;
    end
  end

  // TEMPLATE WRITES
  logic template_allowed;

  assign template_allowed = register_write && select[TEMPLATE] && !busy;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      template_write <= '0;
    end else begin
      for (int k = 0; k < K; k++) begin
        template_write[k] <= template_allowed && (request_address[5:2] == 4'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    template_word <= request_address[1:0];
  end

  // The write data and strobes are held by the AXI domain until the
  // acknowledge has been seen, which is after the tiles have taken them.
  assign template_write_data   = request_write_data;
  assign template_write_strobe = request_write_strobe;

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (select[CONTROL]) begin
      read_value = read_value | {24'd0, score_shift, 3'd0, enable};
    end
    if (select[STATUS]) begin
      read_value = read_value | {8'd0, error_count, frame_count, frame_orientation, 2'd0, busy, table_ready};
    end
    if (select[THRESHOLD]) begin
      read_value = read_value | {8'd0, pixel_threshold, 5'd0, corner_threshold};
    end
    if (select[PITCH]) begin
      read_value = read_value | {16'd0, pitch};
    end
    if (select[POSITION_X]) begin
      read_value = read_value | position_word[95:64];
    end
    if (select[POSITION_Y]) begin
      read_value = read_value | position_hold[63:32];
    end
    if (select[POSITION_YAW_QUALITY]) begin
      read_value = read_value | position_hold[31:0];
    end
    if (select[MAP_SIGNATURE]) begin
      read_value = read_value | map_signature;
    end
    if (select[CORNER_SIGNATURE]) begin
      read_value = read_value | corner_signature;
    end
    if (select[CORNER_COUNT]) begin
      read_value = read_value | {8'd0, indexed, corner_count};
    end
    if (select[INFO]) begin
      read_value = read_value | {16'd0, REVISION, 4'd0, 4'(K)};
    end
    if (select[TEMPLATE]) begin
      read_value = read_value | template_read;
    end
  end

  // RESPONSE
  always_ff @(posedge response_clock) begin
    request_read_data <= read_value;
    request_error     <= (select == '0) || (select[TEMPLATE] && request_write && busy);
  end

  // CHECKS
  template_write_one_hot : assert property (
      @(posedge clk) disable iff (reset) $onehot0(template_write)
  );

  template_never_while_busy : assert property (
      @(posedge clk) disable iff (reset) (template_write != '0) |-> $past(!busy)
  );

  ack_follows_request : assert property (
      @(posedge clk) disable iff (reset) (request_ack && !request) |=> !request_ack
  );

endmodule
