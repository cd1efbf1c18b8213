// Radix-4 Booth multiplier that adds one digit a cycle into a running total.
module serial_multiplier (
    input  logic               clk,
    // The checks are disabled in reset, which lint takes for a synchronous use.
    /* verilator lint_off SYNCASYNCNET */
    input  logic               reset,
    /* verilator lint_on SYNCASYNCNET */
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

  // INPUT REGISTERS
  // The operands are registered before the first digit is decoded, because
  // the solver selects them from many registers and the decode of the first
  // digit would otherwise follow that select in one cycle.
  logic               begun;
  logic               begun_accumulate;
  logic               begun_negate;
  logic signed [36:0] begun_multiplicand;
  logic signed [24:0] begun_multiplier;

  always_ff @(posedge clk) begin
    begun_accumulate   <= accumulate;
    begun_negate       <= negate;
    begun_multiplicand <= multiplicand;
    begun_multiplier   <= multiplier;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      begun <= 1'b0;
    end else begin
      begun <= start;
    end
  end

  // OPERANDS
  logic        [59:0] shifted;      // multiplicand times 4^digit
  logic signed [24:0] digits;       // multiplier bits not yet used
  logic               previous;     // bit below the current digit
  logic               subtract;     // product is taken with a minus sign
  logic               carry;        // from the low half, one cycle late

  logic digits_left;     // digits left in this cycle
  logic running_next;    // digits left after this cycle's digit

  assign digits_left  = !((digits == '0) && !previous) && !((digits == '1) && previous);
  assign running      = begun || digits_left;
  assign running_next = digits_left && !(((digits >>> 2) == '0) && !digits[1]) && !(((digits >>> 2) == '1) && digits[1]);

  // BOOTH DIGIT
  // The digit is decoded a cycle ahead, from the bits it will come from, so
  // that the select of the partial product starts at registers.
  logic [2:0]  code_next;
  logic        zero;
  logic        twice;
  logic        minus;
  logic [59:0] partial;

  assign code_next = begun ? {begun_multiplier[1], begun_multiplier[0], 1'b0} : {digits[3], digits[2], digits[1]};

  assign partial = zero ? '0 : ((twice ? {shifted[58:0], 1'b0} : shifted) ^ {60{minus}});

  // ACCUMULATOR
  // The total is added in two halves, and the carry between them is taken
  // in the next cycle, so the total settles one cycle after the last digit.
  logic        [59:0] base;
  logic        [30:0] low_sum;
  logic        [29:0] high_sum;
  logic               carry_in;

  assign base     = (begun && !begun_accumulate) ? '0 : (invert ? ~total : total);
  assign carry_in = minus || invert;
  assign low_sum  = {1'b0, base[29:0]} + {1'b0, partial[29:0]} + 31'(carry_in);
  assign high_sum = base[59:30] + partial[59:30] + 30'(carry && !(begun && !begun_accumulate));

  always_ff @(posedge clk) begin
    total <= {high_sum, low_sum[29:0]};
    if (begun) begin
      shifted  <= 60'(begun_multiplicand);
      subtract <= begun_negate;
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
      zero  <= !(begun || running_next) || (code_next == 3'b000) || (code_next == 3'b111);
      twice <= (code_next == 3'b011) || (code_next == 3'b100);
      minus <= (begun || running_next) && (code_next != 3'b000) && (code_next != 3'b111)
               && (code_next[2] ^ (begun ? begun_negate : subtract));
      if (begun) begin
        digits   <= begun_multiplier;
        previous <= 1'b0;
      end else if (digits_left) begin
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
