// One axis of the bit sampler's cell centres, added in three parts with each carry taken a step late.
module sample_axis (
    input  logic               clk,
    input  logic               clear,
    input  logic               step,
    input  logic [2:0]         copy_start,   // per part, at the end of setup
    input  logic [2:0]         double,       // per part, for its operation now
    input  logic [2:0]         column,       // per part, for its operation now
    input  logic [1:0]         next_term,    // term of part 0's next operation
    input  logic               next_double,
    input  logic               next_invert,
    input  logic [1:0]         term_0,       // term of part 0's operation now
    input  logic               term_double_0,
    input  logic               term_invert_0,
    input  logic [1:0]         term_1,       // term of part 1's operation now
    input  logic               term_double_1,
    input  logic               term_invert_1,
    input  logic signed [21:0] origin,
    input  logic signed [21:0] step_a,
    input  logic signed [21:0] step_b,
    output logic [5:0]         pixel,
    output logic               in_frame
);

  // Q is kept in three parts, bits 10:0, 21:11 and 31:22, so that no carry
  // chain is longer than 11 bits. An operation runs on part 0 first, on
  // part 1 one step later and on part 2 two steps later, each taking the
  // carry and, for a doubling, the top bit of the part below from its own
  // step. The part of the term that each part adds is loaded a step ahead.
  // Part 2 holds the current cell's Q[31:22], and Q[21:14] of the current
  // cell is kept from before part 1's last step.

  localparam logic [1:0] TERM_A      = 2'd1;
  localparam logic [1:0] TERM_B      = 2'd2;
  localparam logic [1:0] TERM_ORIGIN = 2'd3;

  // TERMS
  function automatic logic [31:0] term_value(
      input logic [1:0]         select,
      input logic               twice,
      input logic               invert,
      input logic signed [21:0] a_value,
      input logic signed [21:0] b_value,
      input logic signed [21:0] origin_value
  );
    logic [31:0] value;
    case (select)
      TERM_A:      value = {{10{a_value[21]}}, a_value};
      TERM_B:      value = {{10{b_value[21]}}, b_value};
      TERM_ORIGIN: value = {{10{origin_value[21]}}, origin_value};
      default:     value = '0;
    endcase
    if (twice) begin
      value = {value[30:0], 1'b0};
    end
    return invert ? ~value : value;
  endfunction

  logic [10:0] next_part_0;  // part 0 of the next operation's term
  logic [10:0] term_part_1;  // part 1 of part 0's term now
  logic [9:0]  term_part_2;  // part 2 of part 1's term now

  assign next_part_0 = 11'(term_value(next_term, next_double, next_invert, step_a, step_b, origin));
  assign term_part_1 = 11'(term_value(term_0, term_double_0, term_invert_0, step_a, step_b, origin) >> 11);
  assign term_part_2 = 10'(term_value(term_1, term_double_1, term_invert_1, step_a, step_b, origin) >> 22);

  // ADDERS
  logic [10:0] part_0;
  logic [10:0] part_1;
  logic [9:0]  part_2;
  logic [10:0] operand_0;
  logic [10:0] operand_1;
  logic [9:0]  operand_2;
  logic [10:0] start_0;       // Q of the current column's row 0
  logic [10:0] start_1;
  logic [9:0]  start_2;
  logic        carry_1;       // into part 1, from part 0's last step
  logic        carry_2;
  logic        shifted_1;     // top bit of part 0 before its last step
  logic        shifted_2;
  logic [7:0]  middle;        // Q[21:14] of the current cell
  logic [10:0] base_0;
  logic [10:0] base_1;
  logic [9:0]  base_2;
  logic [11:0] sum_0;
  logic [11:0] sum_1;
  logic [9:0]  sum_2;

  assign base_0 = double[0] ? {part_0[9:0], 1'b0} : (column[0] ? start_0 : part_0);
  assign base_1 = double[1] ? {part_1[9:0], shifted_1} : (column[1] ? start_1 : part_1);
  assign base_2 = double[2] ? {part_2[8:0], shifted_2} : (column[2] ? start_2 : part_2);
  assign sum_0  = {1'b0, base_0} + {1'b0, operand_0} + 12'(term_invert_0);
  assign sum_1  = {1'b0, base_1} + {1'b0, operand_1} + 12'(carry_1);
  assign sum_2  = base_2 + operand_2 + 10'(carry_2);

  always_ff @(posedge clk) begin
    if (clear) begin
      part_0    <= '0;
      part_1    <= '0;
      part_2    <= '0;
      carry_1   <= 1'b0;
      carry_2   <= 1'b0;
      shifted_1 <= 1'b0;
      shifted_2 <= 1'b0;
      operand_0 <= '0;
      operand_1 <= '0;
      operand_2 <= '0;
    end else if (step) begin
      part_0    <= sum_0[10:0];
      part_1    <= sum_1[10:0];
      part_2    <= sum_2;
      carry_1   <= sum_0[11];
      carry_2   <= sum_1[11];
      shifted_1 <= part_0[10];
      shifted_2 <= part_1[10];
      middle    <= part_1[10:3];
      operand_0 <= next_part_0;
      operand_1 <= term_part_1;
      operand_2 <= term_part_2;
    end

    if (copy_start[0]) begin
      start_0 <= part_0;
    end else if (step && column[0]) begin
      start_0 <= sum_0[10:0];
    end

    if (copy_start[1]) begin
      start_1 <= part_1;
    end else if (step && column[1]) begin
      start_1 <= sum_1[10:0];
    end

    if (copy_start[2] || (step && column[2])) begin
      start_2 <= sum_2;
    end
  end

  // CENTRE PIXEL
  // Bit 31 is not tested, because |Q| stays below 2^31 - 2^20 for every
  // passed fit.
  assign pixel    = middle[5:0];
  assign in_frame = ({part_2[8:0], middle[7:6]} == 11'd0);

endmodule
