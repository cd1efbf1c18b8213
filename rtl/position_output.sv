// Yaw by CORDIC, stage position modulo the code period, and the position word.
module position_output (
    input  logic               clk,
    // The checks are disabled in reset, which lint takes for a synchronous use.
    /* verilator lint_off SYNCASYNCNET */
    input  logic               reset,
    /* verilator lint_on SYNCASYNCNET */
    input  logic               scan_en,

    input  logic               decode_valid,
    output logic               decode_ready,
    input  logic               decode_ok,
    input  logic [9:0]         decode_x_offset,
    input  logic [9:0]         decode_y_offset,
    input  logic [5:0]         decode_x_margin,
    input  logic [5:0]         decode_y_margin,
    input  logic signed [21:0] decode_a_x,
    input  logic signed [21:0] decode_a_y,
    input  logic signed [23:0] decode_u,
    input  logic signed [23:0] decode_v,
    input  logic [7:0]         decode_count,

    output logic               pos_valid,
    output logic [95:0]        pos_data,
    output logic               word_sent,
    output logic               word_failed,
    output logic               idle
);

  localparam logic signed [11:0] PERIOD = 12'sd1023;

  // CAPTURED FIELDS
  logic              fit_ok;
  logic [3:0]        x_margin;
  logic [3:0]        y_margin;
  logic [7:0]        count;
  logic [15:0]       u_fraction;
  logic [15:0]       v_fraction;
  logic signed [7:0] u_cells;
  logic signed [7:0] v_cells;

  // CONTROL
  // decode_ready is low for the 16 iterations of one word, two cycles each:
  // the shifts are registered in the first and added in the second, to keep
  // a barrel shifter and an adder out of one cycle.
  logic       take;
  logic       running;
  logic       last;
  logic       add_phase;
  logic [3:0] iteration;

  assign take    = decode_valid && decode_ready;
  assign running = !decode_ready;
  assign last    = running && add_phase && (iteration == 4'd15);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      decode_ready <= 1'b1;
      add_phase    <= 1'b0;
      iteration    <= 4'd0;
      pos_valid    <= 1'b0;
      word_failed  <= 1'b0;
    end else begin
      if (take) begin
        decode_ready <= 1'b0;
      end else if (last) begin
        decode_ready <= 1'b1;
      end
      if (running) begin
        add_phase <= !add_phase;
      end
      if (running && add_phase) begin
        iteration <= iteration + 4'd1;
      end
      pos_valid   <= last;
      word_failed <= last && !fit_ok;
    end
  end

  assign word_sent = pos_valid;
  assign idle      = decode_ready;

  // CLOCK GATES
  logic capture_clock;
  logic run_clock;
  logic word_clock;

  clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (take || reset),
      .test_enable(scan_en),
      .gated_clk  (capture_clock)
  );

  clock_gate u_run_gate (
      .clk        (clk),
      .enable     (take || running || reset),
      .test_enable(scan_en),
      .gated_clk  (run_clock)
  );

  clock_gate u_word_gate (
      .clk        (clk),
      .enable     (last || reset),
      .test_enable(scan_en),
      .gated_clk  (word_clock)
  );

  // CAPTURE
  always_ff @(posedge capture_clock) begin
    fit_ok     <= decode_ok;
    x_margin   <= (decode_x_margin > 6'd15) ? 4'd15 : decode_x_margin[3:0];
    y_margin   <= (decode_y_margin > 6'd15) ? 4'd15 : decode_y_margin[3:0];
    count      <= decode_count;
    u_fraction <= decode_u[15:0];
    v_fraction <= decode_v[15:0];
    u_cells    <= decode_u[23:16];
    v_cells    <= decode_v[23:16];
  end

  // CORDIC
  // x and y grow by the CORDIC gain of about 1.65 over a start of up to
  // 2^21 sqrt(2), so 24 bits hold every step.
  logic signed [23:0] cordic_x;
  logic signed [23:0] cordic_y;
  logic signed [15:0] angle;
  logic signed [23:0] x_step;
  logic signed [23:0] y_step;
  logic signed [15:0] angle_step;
  logic signed [23:0] cordic_x_next;
  logic signed [23:0] cordic_y_next;
  logic signed [15:0] angle_next;

  always_comb begin
    case (iteration)
      4'd0:    angle_step = 16'sd8192;
      4'd1:    angle_step = 16'sd4836;
      4'd2:    angle_step = 16'sd2555;
      4'd3:    angle_step = 16'sd1297;
      4'd4:    angle_step = 16'sd651;
      4'd5:    angle_step = 16'sd326;
      4'd6:    angle_step = 16'sd163;
      4'd7:    angle_step = 16'sd81;
      4'd8:    angle_step = 16'sd41;
      4'd9:    angle_step = 16'sd20;
      4'd10:   angle_step = 16'sd10;
      4'd11:   angle_step = 16'sd5;
      4'd12:   angle_step = 16'sd3;
      4'd13:   angle_step = 16'sd1;
      4'd14:   angle_step = 16'sd1;
      default: angle_step = 16'sd0;
    endcase
  end

  always_ff @(posedge run_clock) begin
    x_step <= cordic_y >>> iteration;
    y_step <= cordic_x >>> iteration;
  end

  always_comb begin
    if (!cordic_y[23]) begin
      cordic_x_next = cordic_x + x_step;
      cordic_y_next = cordic_y - y_step;
      angle_next    = angle + angle_step;
    end else begin
      cordic_x_next = cordic_x - x_step;
      cordic_y_next = cordic_y + y_step;
      angle_next    = angle - angle_step;
    end
  end

  // STAGE CELLS
  // The cell is offset + (u >>> 16), within 128 of 0 to 1,022, so one add of
  // the period in either direction brings it back. The sum and the correction
  // take the first two iterations.
  logic signed [11:0] x_cell;
  logic signed [11:0] y_cell;

  function automatic logic signed [11:0] wrap(input logic signed [11:0] sum);
    if (sum < 12'sd0) begin
      return sum + PERIOD;
    end else if (sum >= PERIOD) begin
      return sum - PERIOD;
    end
    return sum;
  endfunction

  always_ff @(posedge run_clock) begin
    if (take) begin
      cordic_x <= 24'(decode_a_x);
      cordic_y <= 24'(decode_a_y);
      angle    <= '0;
      x_cell   <= {2'b00, decode_x_offset};
      y_cell   <= {2'b00, decode_y_offset};
    end else if (add_phase) begin
      cordic_x <= cordic_x_next;
      cordic_y <= cordic_y_next;
      angle    <= angle_next;
      if (iteration == 4'd0) begin
        x_cell <= x_cell + 12'(u_cells);
        y_cell <= y_cell + 12'(v_cells);
      end else if (iteration == 4'd1) begin
        x_cell <= wrap(x_cell);
        y_cell <= wrap(y_cell);
      end
    end
  end

  // POSITION WORD
  // x and y stay below 1023 x 65536, so their top six bits are always 0.
  logic [89:64] word_x;
  logic [57:32] word_y;
  logic [31:0]  word_yaw_quality;

  always_ff @(posedge word_clock or posedge reset) begin
    if (reset) begin
      word_x           <= '0;
      word_y           <= '0;
      word_yaw_quality <= '0;
    end else if (fit_ok) begin
      word_x           <= {x_cell[9:0], u_fraction};
      word_y           <= {y_cell[9:0], v_fraction};
      word_yaw_quality <= {angle_next, x_margin, y_margin, count};
    end else begin
      word_x           <= '0;
      word_y           <= '0;
      word_yaw_quality <= '0;
    end
  end

  assign pos_data = {6'd0, word_x, 6'd0, word_y, word_yaw_quality};

  // CHECKS
  iterations_start_at_zero : assert property (
      @(posedge clk) disable iff (reset) take |-> (iteration == 4'd0) && !add_phase
  );

  offsets_in_period : assert property (
      @(posedge clk) disable iff (reset) take && decode_ok |-> (decode_x_offset < 10'd1023) && (decode_y_offset < 10'd1023)
  );

  word_is_one_cycle : assert property (
      @(posedge clk) disable iff (reset) pos_valid |=> !pos_valid
  );

endmodule
