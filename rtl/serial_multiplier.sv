// Radix-4 Booth multiplier that adds one digit a cycle into a running total.
module serial_multiplier (
    input  logic               clk,
    input  logic               reset,
    input  logic               start,
    input  logic               accumulate,
    input  logic               negate,
    input  logic               invert,
    input  logic signed [36:0] multiplicand,
    input  logic signed [24:0] multiplier,
    output logic               running,
    output logic               settled,
    output logic signed [59:0] total
);

  // OPERANDS
  logic        [59:0] shifted;      // multiplicand times 4^digit
  logic signed [24:0] digits;       // multiplier bits not yet used
  logic               previous;     // bit below the current digit
  logic               subtract;     // product is taken with a minus sign
  logic               carry;        // from the low half, one cycle late

  logic running_next;    // digits left after this cycle's digit

  assign running      = !((digits == '0) && !previous) && !((digits == '1) && previous);
  assign running_next = running && !(((digits >>> 2) == '0) && !digits[1]) && !(((digits >>> 2) == '1) && digits[1]);

  // BOOTH DIGIT
  // The digit is decoded a cycle ahead, from the bits it will come from, so
  // that the select of the partial product starts at registers.
  logic [2:0]  code_next;
  logic        zero;
  logic        twice;
  logic        minus;
  logic [59:0] partial;

  assign code_next = start ? {multiplier[1], multiplier[0], 1'b0} : {digits[3], digits[2], digits[1]};

  assign partial = zero ? '0 : ((twice ? {shifted[58:0], 1'b0} : shifted) ^ {60{minus}});

  // ACCUMULATOR
  // The total is added in two halves, and the carry between them is taken
  // in the next cycle, so the total settles one cycle after the last digit.
  logic        [59:0] base;
  logic        [30:0] low_sum;
  logic        [29:0] high_sum;
  logic               carry_in;

  assign base     = (start && !accumulate) ? '0 : (invert ? ~total : total);
  assign carry_in = minus || invert;
  assign low_sum  = {1'b0, base[29:0]} + {1'b0, partial[29:0]} + 31'(carry_in);
  assign high_sum = base[59:30] + partial[59:30] + 30'(carry && !(start && !accumulate));

  always_ff @(posedge clk) begin
    total <= {high_sum, low_sum[29:0]};
    if (start) begin
      shifted  <= 60'(multiplicand);
      subtract <= negate;
    end else begin
      shifted <= {shifted[57:0], 2'b00};
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      digits   <= '0;
      previous <= 1'b0;
      carry    <= 1'b0;
      zero     <= 1'b1;
      twice    <= 1'b0;
      minus    <= 1'b0;
    end else begin
      carry <= low_sum[30];
      zero  <= !(start || running_next) || (code_next == 3'b000) || (code_next == 3'b111);
      twice <= (code_next == 3'b011) || (code_next == 3'b100);
      minus <= (start || running_next) && (code_next != 3'b000) && (code_next != 3'b111)
               && (code_next[2] ^ (start ? negate : subtract));
      if (start) begin
        digits   <= multiplier;
        previous <= 1'b0;
      end else if (running) begin
        digits   <= digits >>> 2;
        previous <= digits[1];
      end
    end
  end

  assign settled = !running && !carry;

  // CHECKS
  start_when_idle : assert property (
      @(posedge clk) disable iff (reset) (start || invert) |-> !running
  );

  invert_when_settled : assert property (
      @(posedge clk) disable iff (reset) invert |-> settled && !start
  );

endmodule
