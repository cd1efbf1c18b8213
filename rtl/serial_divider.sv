// Restoring divider of a magnitude by the fit's divisor, one quotient bit a cycle.
module serial_divider (
    input  logic        clk,
    // The checks are disabled in reset, which lint takes for a synchronous use.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        reset,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        load_divisor,
    input  logic [43:0] divisor_value,
    input  logic        start,
    input  logic        centre,
    input  logic [57:0] magnitude,
    output logic        busy,
    output logic        done,
    output logic [23:0] quotient,
    output logic        overflow
);

  // A lattice result is the magnitude times 2^8 over the determinant, 21
  // bits and one more that flags overflow. A centre coordinate (centre = 1)
  // is the magnitude times 2^16 over the area, 23 bits and the flag. The
  // first step starts with the bits above the flag, so every step is alike.

  // DATAPATH
  logic [43:0] divisor;
  logic [43:0] remainder;
  logic [13:0] low;           // dividend bits still to come, then zeros
  logic [44:0] trial;
  // Only an overflowing first step sets bit 44 of a difference that fits,
  // because every later remainder is below the divisor.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fits;

  assign trial      = {remainder, low[13]};
  assign difference = {1'b0, trial} - {2'b00, divisor};
  assign fits       = !difference[45];

  always_ff @(posedge clk) begin
    if (load_divisor) begin
      divisor <= divisor_value;
    end
    if (start) begin
      remainder <= centre ? magnitude[51:8] : magnitude[57:14];
      low       <= centre ? {magnitude[7:0], 6'd0} : magnitude[13:0];
      quotient  <= '0;
    end else if (busy) begin
      remainder <= fits ? difference[43:0] : trial[43:0];
      low       <= {low[12:0], 1'b0};
      quotient  <= {quotient[22:0], fits};
    end
  end

  // CONTROL
  logic [4:0] steps;
  logic       wide;

  assign busy = (steps != 5'd0);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      steps <= '0;
      done  <= 1'b0;
      wide  <= 1'b0;
    end else begin
      done <= (steps == 5'd1);
      if (start) begin
        steps <= centre ? 5'd24 : 5'd22;
        wide  <= centre;
      end else if (busy) begin
        steps <= steps - 5'd1;
      end
    end
  end

  assign overflow = wide ? quotient[23] : quotient[21];

  // CHECKS
  start_when_idle : assert property (
      @(posedge clk) disable iff (reset) start |-> !busy && !load_divisor
  );

  divisor_not_zero : assert property (
      @(posedge clk) disable iff (reset) start |-> (divisor != '0)
  );

  // The six lattice numerators stay below 2^58 and the centre numerators
  // below 2^44, so no set bit is lost at the start.
  magnitude_in_range : assert property (
      @(posedge clk) disable iff (reset) (start && centre) |-> (magnitude[57:44] == '0)
  );

endmodule
