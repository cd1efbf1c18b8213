// Normal-equation sums of the lattice fit in two banks, one Booth digit of i and j a cycle.
module normal_sums (
    input  logic               clk,
    // The checks are disabled in reset, which lint takes for a synchronous use.
    /* verilator lint_off SYNCASYNCNET */
    input  logic               reset,
    /* verilator lint_on SYNCASYNCNET */
    input  logic               scan_en,
    input  logic               clear,
    input  logic               index_valid,
    output logic               index_ready,
    input  logic [10:0]        index_x,
    input  logic [10:0]        index_y,
    input  logic signed [6:0]  index_i,
    input  logic signed [6:0]  index_j,
    input  logic               copy,
    output logic               collect_idle,
    output logic [7:0]         count,
    output logic signed [13:0] sum_i,
    output logic signed [13:0] sum_j,
    output logic        [17:0] sum_ii,
    output logic signed [18:0] sum_ij,
    output logic        [17:0] sum_jj,
    output logic        [18:0] sum_x,
    output logic signed [24:0] sum_ix,
    output logic signed [24:0] sum_jx,
    output logic        [18:0] sum_y,
    output logic signed [24:0] sum_iy,
    output logic signed [24:0] sum_jy
);

  // Sii and Sjj stay below 2^18 and Sx, Sy below 2^19 over 255 corners, so
  // they are held unsigned. A Booth digit can take a partial sum below zero,
  // which wraps and comes back, because every bank register adds modulo its
  // width.

  // ACCEPTANCE
  logic        in_range;
  logic        take;
  logic [1:0]  phase;          // 0 idle, 1 to 3 the digits
  logic        first_digit;
  logic [7:0]  collect_count;

  assign in_range    = (index_i[6] == index_i[5]) && (index_j[6] == index_j[5]);
  assign index_ready = (phase == 2'd0) || (phase == 2'd3);
  assign take        = index_valid && in_range && (collect_count != 8'd255);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      phase       <= 2'd0;
      first_digit <= 1'b0;
    end else begin
      first_digit <= take;
      if (take) begin
        phase <= 2'd1;
      end else if (phase != 2'd0) begin
        phase <= (phase == 2'd3) ? 2'd0 : phase + 2'd1;
      end
    end
  end

  assign collect_idle = (phase == 2'd0);

  // OPERANDS
  // The multiplicands move up two bits a digit and the digit bits down two.
  // The digit bits are emptied after the third digit, so an idle cycle adds
  // zero.
  logic        [14:0] operand_x;
  logic        [14:0] operand_y;
  logic signed [9:0]  operand_j;
  logic signed [9:0]  operand_i;
  logic        [6:0]  digits_i;     // {i, 0} shifted down
  logic        [6:0]  digits_j;

  always_ff @(posedge clk) begin
    if (take) begin
      operand_x <= 15'(index_x);
      operand_y <= 15'(index_y);
      operand_i <= 10'(signed'(index_i[5:0]));
      operand_j <= 10'(signed'(index_j[5:0]));
    end else begin
      operand_x <= {operand_x[12:0], 2'b00};
      operand_y <= {operand_y[12:0], 2'b00};
      operand_i <= operand_i <<< 2;
      operand_j <= operand_j <<< 2;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      digits_i <= '0;
      digits_j <= '0;
    end else if (take) begin
      digits_i <= {index_i[5:0], 1'b0};
      digits_j <= {index_j[5:0], 1'b0};
    end else if (phase == 2'd3) begin
      digits_i <= '0;
      digits_j <= '0;
    end else begin
      digits_i <= {2'b00, digits_i[6:2]};
      digits_j <= {2'b00, digits_j[6:2]};
    end
  end

  // Booth digit as a select of the operand or its double, inverted for a
  // negative digit, whose +1 enters each sum as a carry.
  function automatic logic [25:0] booth(input logic [2:0] code, input logic signed [25:0] operand);
    logic [25:0] magnitude;
    if ((code == 3'b000) || (code == 3'b111)) begin
      magnitude = '0;
    end else if ((code == 3'b011) || (code == 3'b100)) begin
      magnitude = operand <<< 1;
    end else begin
      magnitude = operand;
    end
    booth = magnitude ^ {26{code[2] && (code != 3'b111)}};
  endfunction

  logic        [2:0]  code_i;
  logic        [2:0]  code_j;
  logic signed [25:0] wide_x;
  logic signed [25:0] wide_y;
  logic signed [25:0] wide_i;
  logic signed [25:0] wide_j;

  logic               minus_i;
  logic               minus_j;

  assign code_i  = digits_i[2:0];
  assign code_j  = digits_j[2:0];
  assign minus_i = code_i[2] && (code_i != 3'b111);
  assign minus_j = code_j[2] && (code_j != 3'b111);
  assign wide_x  = 26'(signed'({1'b0, operand_x}));
  assign wide_y  = 26'(signed'({1'b0, operand_y}));
  assign wide_i  = 26'(operand_i);
  assign wide_j  = 26'(operand_j);

  // COLLECTING BANK
  logic signed [13:0] collect_i;
  logic signed [13:0] collect_j;
  logic        [17:0] collect_ii;
  logic signed [18:0] collect_ij;
  logic        [17:0] collect_jj;
  logic        [18:0] collect_x;
  logic signed [24:0] collect_ix;
  logic signed [24:0] collect_jx;
  logic        [18:0] collect_y;
  logic signed [24:0] collect_iy;
  logic signed [24:0] collect_jy;

  logic signed [6:0]  first_i;
  logic signed [6:0]  first_j;
  logic        [10:0] first_x;
  logic        [10:0] first_y;

  assign first_i = first_digit ? 7'(operand_i) : 7'd0;
  assign first_j = first_digit ? 7'(operand_j) : 7'd0;
  assign first_x = first_digit ? operand_x[10:0] : 11'd0;
  assign first_y = first_digit ? operand_y[10:0] : 11'd0;

  always_ff @(posedge clk) begin
    if (clear) begin
      collect_count <= '0;
      collect_i     <= '0;
      collect_j     <= '0;
      collect_ii    <= '0;
      collect_ij    <= '0;
      collect_jj    <= '0;
      collect_x     <= '0;
      collect_ix    <= '0;
      collect_jx    <= '0;
      collect_y     <= '0;
      collect_iy    <= '0;
      collect_jy    <= '0;
    end else begin
      collect_count <= collect_count + 8'(take);
      collect_i     <= collect_i + 14'(first_i);
      collect_j     <= collect_j + 14'(first_j);
      collect_x     <= collect_x + 19'(first_x);
      collect_y     <= collect_y + 19'(first_y);
      collect_ii    <= collect_ii + 18'(booth(code_i, wide_i)) + 18'(minus_i);
      collect_ij    <= collect_ij + 19'(booth(code_i, wide_j)) + 19'(minus_i);
      collect_jj    <= collect_jj + 18'(booth(code_j, wide_j)) + 18'(minus_j);
      collect_ix    <= collect_ix + 25'(booth(code_i, wide_x)) + 25'(minus_i);
      collect_iy    <= collect_iy + 25'(booth(code_i, wide_y)) + 25'(minus_i);
      collect_jx    <= collect_jx + 25'(booth(code_j, wide_x)) + 25'(minus_j);
      collect_jy    <= collect_jy + 25'(booth(code_j, wide_y)) + 25'(minus_j);
    end
  end

  // SOLVING BANK
  // The bank loads only at a copy, so it is clocked through its own gate.
  logic solving_clock;

  clock_gate u_bank_gate (
      .clk        (clk),
      .enable     (copy || reset),
      .test_enable(scan_en),
      .gated_clk  (solving_clock)
  );

  always_ff @(posedge solving_clock) begin
    count  <= collect_count;
    sum_i  <= collect_i;
    sum_j  <= collect_j;
    sum_ii <= collect_ii;
    sum_ij <= collect_ij;
    sum_jj <= collect_jj;
    sum_x  <= collect_x;
    sum_ix <= collect_ix;
    sum_jx <= collect_jx;
    sum_y  <= collect_y;
    sum_iy <= collect_iy;
    sum_jy <= collect_jy;
  end

  // CHECKS
  copy_when_settled : assert property (
      @(posedge clk) disable iff (reset) copy |-> collect_idle && !index_valid
  );

  take_when_ready : assert property (
      @(posedge clk) disable iff (reset) index_valid |-> index_ready
  );

endmodule
