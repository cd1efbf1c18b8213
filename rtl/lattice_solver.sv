// Exact solve of the lattice normal equations and of the frame centre's lattice coordinates.
module lattice_solver (
    input  logic               clk,
    // The checks are disabled in reset, which lint takes for a synchronous use.
    /* verilator lint_off SYNCASYNCNET */
    input  logic               reset,
    /* verilator lint_on SYNCASYNCNET */
    input  logic               start,
    input  logic [7:0]         count,
    input  logic signed [13:0] sum_i,
    input  logic signed [13:0] sum_j,
    input  logic        [17:0] sum_ii,
    input  logic signed [18:0] sum_ij,
    input  logic        [17:0] sum_jj,
    input  logic        [18:0] sum_x,
    input  logic signed [24:0] sum_ix,
    input  logic signed [24:0] sum_jx,
    input  logic        [18:0] sum_y,
    input  logic signed [24:0] sum_iy,
    input  logic signed [24:0] sum_jy,
    output logic               done,
    output logic               ok,
    output logic               turned,
    output logic signed [21:0] origin_x,
    output logic signed [21:0] origin_y,
    output logic signed [21:0] a_x,
    output logic signed [21:0] a_y,
    output logic signed [21:0] b_x,
    output logic signed [21:0] b_y,
    output logic signed [23:0] centre_u,
    output logic signed [23:0] centre_v
);

  // OPERAND CODES
  typedef enum logic [3:0] {
    M_SII, M_SIJ, M_SJJ, M_SI, M_SJ, M_C00, M_C01, M_C02, M_C11, M_C12, M_C22, M_AX, M_AY, M_EX, M_EY
  } multiplicand_t;

  typedef enum logic [3:0] {
    B_SII, B_SIJ, B_SI, B_SJ, B_N, B_SX, B_SIX, B_SJX, B_SY, B_SIY, B_SJY, B_AX, B_AY, B_BX, B_BY
  } multiplier_t;

  // What a finished sum of products becomes.
  typedef enum logic [4:0] {
    T_NONE, T_C00, T_C01, T_C02, T_C11, T_C12, T_C22, T_DET, T_AREA,
    T_OX, T_OY, T_AX, T_AY, T_BX, T_BY, T_U, T_V
  } target_t;

  typedef struct packed {
    multiplicand_t multiplicand;
    multiplier_t   multiplier;
    logic          negate;
    logic          accumulate;
    target_t       target;
  } step_t;

  localparam logic [5:0] LAST_STEP = 6'd38;
  localparam logic [5:0] AREA_STEP = 6'd33;

  // PROGRAM
  // Cofactors, det, the six numerators, then the area and the centre
  // numerators. Each product takes its narrower operand as the multiplier.
  function automatic step_t program_step(input logic [5:0] number);
    case (number)
      6'd0:    program_step = '{M_SJJ, B_SII, 1'b0, 1'b0, T_NONE};
      6'd1:    program_step = '{M_SIJ, B_SIJ, 1'b1, 1'b1, T_C00};
      6'd2:    program_step = '{M_SIJ, B_SJ, 1'b0, 1'b0, T_NONE};
      6'd3:    program_step = '{M_SJJ, B_SI, 1'b1, 1'b1, T_C01};
      6'd4:    program_step = '{M_SIJ, B_SI, 1'b0, 1'b0, T_NONE};
      6'd5:    program_step = '{M_SII, B_SJ, 1'b1, 1'b1, T_C02};
      6'd6:    program_step = '{M_SJJ, B_N, 1'b0, 1'b0, T_NONE};
      6'd7:    program_step = '{M_SJ, B_SJ, 1'b1, 1'b1, T_C11};
      6'd8:    program_step = '{M_SJ, B_SI, 1'b0, 1'b0, T_NONE};
      6'd9:    program_step = '{M_SIJ, B_N, 1'b1, 1'b1, T_C12};
      6'd10:   program_step = '{M_SII, B_N, 1'b0, 1'b0, T_NONE};
      6'd11:   program_step = '{M_SI, B_SI, 1'b1, 1'b1, T_C22};
      6'd12:   program_step = '{M_C00, B_N, 1'b0, 1'b0, T_NONE};
      6'd13:   program_step = '{M_C01, B_SI, 1'b0, 1'b1, T_NONE};
      6'd14:   program_step = '{M_C02, B_SJ, 1'b0, 1'b1, T_DET};
      6'd15:   program_step = '{M_C01, B_SX, 1'b0, 1'b0, T_NONE};
      6'd16:   program_step = '{M_C11, B_SIX, 1'b0, 1'b1, T_NONE};
      6'd17:   program_step = '{M_C12, B_SJX, 1'b0, 1'b1, T_AX};
      6'd18:   program_step = '{M_C01, B_SY, 1'b0, 1'b0, T_NONE};
      6'd19:   program_step = '{M_C11, B_SIY, 1'b0, 1'b1, T_NONE};
      6'd20:   program_step = '{M_C12, B_SJY, 1'b0, 1'b1, T_AY};
      6'd21:   program_step = '{M_C02, B_SX, 1'b0, 1'b0, T_NONE};
      6'd22:   program_step = '{M_C12, B_SIX, 1'b0, 1'b1, T_NONE};
      6'd23:   program_step = '{M_C22, B_SJX, 1'b0, 1'b1, T_BX};
      6'd24:   program_step = '{M_C02, B_SY, 1'b0, 1'b0, T_NONE};
      6'd25:   program_step = '{M_C12, B_SIY, 1'b0, 1'b1, T_NONE};
      6'd26:   program_step = '{M_C22, B_SJY, 1'b0, 1'b1, T_BY};
      6'd27:   program_step = '{M_C00, B_SX, 1'b0, 1'b0, T_NONE};
      6'd28:   program_step = '{M_C01, B_SIX, 1'b0, 1'b1, T_NONE};
      6'd29:   program_step = '{M_C02, B_SJX, 1'b0, 1'b1, T_OX};
      6'd30:   program_step = '{M_C00, B_SY, 1'b0, 1'b0, T_NONE};
      6'd31:   program_step = '{M_C01, B_SIY, 1'b0, 1'b1, T_NONE};
      6'd32:   program_step = '{M_C02, B_SJY, 1'b0, 1'b1, T_OY};
      6'd33:   program_step = '{M_AX, B_BY, 1'b0, 1'b0, T_NONE};
      6'd34:   program_step = '{M_AY, B_BX, 1'b1, 1'b1, T_AREA};
      6'd35:   program_step = '{M_EX, B_BY, 1'b0, 1'b0, T_NONE};
      6'd36:   program_step = '{M_EY, B_BX, 1'b1, 1'b1, T_U};
      6'd37:   program_step = '{M_EY, B_AX, 1'b0, 1'b0, T_NONE};
      default: program_step = '{M_EX, B_AY, 1'b1, 1'b1, T_V};
    endcase
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    ISSUE,
    SETTLE,
    INVERT,
    HANDOVER,
    DRAIN,
    TURN_X,
    TURN_Y,
    FINISH
  } state_t;

  state_t     state;
  logic [5:0] step;
  step_t      current;
  logic       failed;

  assign current = program_step(step);

  // COFACTORS
  logic signed [36:0] c00;
  logic signed [32:0] c01;
  logic signed [32:0] c02;
  logic signed [26:0] c11;
  logic signed [27:0] c12;
  logic signed [26:0] c22;

  // OPERAND SELECT
  logic signed [22:0] centre_offset;   // ex or ey
  logic signed [36:0] multiplicand;
  logic signed [24:0] multiplier;

  assign centre_offset = 23'sd262144 - 23'((current.multiplicand == M_EY) ? origin_y : origin_x);

  always_comb begin
    case (current.multiplicand)
      M_SII:   multiplicand = 37'(signed'({1'b0, sum_ii}));
      M_SIJ:   multiplicand = 37'(sum_ij);
      M_SJJ:   multiplicand = 37'(signed'({1'b0, sum_jj}));
      M_SI:    multiplicand = 37'(sum_i);
      M_SJ:    multiplicand = 37'(sum_j);
      M_C00:   multiplicand = c00;
      M_C01:   multiplicand = 37'(c01);
      M_C02:   multiplicand = 37'(c02);
      M_C11:   multiplicand = 37'(c11);
      M_C12:   multiplicand = 37'(c12);
      M_C22:   multiplicand = 37'(c22);
      M_AX:    multiplicand = 37'(a_x);
      M_AY:    multiplicand = 37'(a_y);
      default: multiplicand = 37'(centre_offset);
    endcase
    case (current.multiplier)
      B_SII:   multiplier = 25'(signed'({1'b0, sum_ii}));
      B_SIJ:   multiplier = 25'(sum_ij);
      B_SI:    multiplier = 25'(sum_i);
      B_SJ:    multiplier = 25'(sum_j);
      B_N:     multiplier = 25'(signed'({1'b0, count}));
      B_SX:    multiplier = 25'(signed'({1'b0, sum_x}));
      B_SIX:   multiplier = sum_ix;
      B_SJX:   multiplier = sum_jx;
      B_SY:    multiplier = 25'(signed'({1'b0, sum_y}));
      B_SIY:   multiplier = sum_iy;
      B_SJY:   multiplier = sum_jy;
      B_AX:    multiplier = 25'(a_x);
      B_AY:    multiplier = 25'(a_y);
      B_BX:    multiplier = 25'(b_x);
      default: multiplier = 25'(b_y);
    endcase
  end

  // MULTIPLIER
  logic               product_start;
  logic               product_invert;
  logic               product_running;
  logic               product_settled;
  logic signed [59:0] total;

  serial_multiplier u_multiplier (
      .clk         (clk),
      .reset       (reset),
      .start       (product_start),
      .accumulate  (current.accumulate),
      .negate      (current.negate),
      .invert      (product_invert),
      .multiplicand(multiplicand),
      .multiplier  (multiplier),
      .running     (product_running),
      .settled     (product_settled),
      .total       (total)
  );

  // DIVIDER
  logic        divide_start;
  logic        divisor_load;
  logic        divide_busy;
  logic        divide_done;
  logic        divider_clear;
  logic [23:0] quotient;
  logic        divide_overflow;
  logic        total_positive;
  logic        numerator_negative;  // sign of the total before its inversion
  logic        divide_negative;     // sign of the numerator in the divider
  target_t     divide_target;

  assign total_positive = !total[59] && (total != '0);
  assign divider_clear  = !divide_busy && !divide_done;

  serial_divider u_divider (
      .clk          (clk),
      .reset        (reset),
      .load_divisor (divisor_load),
      .divisor_value(total[43:0]),
      .start        (divide_start),
      .centre       ((current.target == T_U) || (current.target == T_V)),
      .magnitude    (total[57:0]),
      .busy         (divide_busy),
      .done         (divide_done),
      .quotient     (quotient),
      .overflow     (divide_overflow)
  );

  // SEQUENCE
  // The divider works on one numerator while the multiplier forms the next.
  // The area needs all four vectors turned, so the sequence drains the
  // divider before it, and again at the end.
  logic turn_left;     // (a, b) becomes (-b, a)
  logic turn_right;    // (a, b) becomes (b, -a)

  assign product_start  = (state == ISSUE) && !product_running && !failed;
  assign product_invert = (state == INVERT);
  assign divisor_load   = (state == SETTLE) && product_settled
                        && ((current.target == T_DET) || (current.target == T_AREA)) && total_positive;
  assign divide_start   = (state == HANDOVER) && product_settled && !divide_busy && !failed;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state         <= IDLE;
      step          <= '0;
      failed        <= 1'b0;
      done          <= 1'b0;
      ok            <= 1'b0;
      turned        <= 1'b0;
      turn_left     <= 1'b0;
      turn_right    <= 1'b0;
      divide_target <= T_NONE;
    end else begin
      done <= 1'b0;
      if (divide_done && divide_overflow) begin
        failed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            step       <= '0;
            turn_left  <= 1'b0;
            turn_right <= 1'b0;
            failed     <= (count < 8'd9);
            state      <= (count < 8'd9) ? FINISH : ISSUE;
          end
        end
        ISSUE: begin
          if (failed) begin
            state <= FINISH;
          end else if (product_start) begin
            if (current.target == T_NONE) begin
              step <= step + 6'd1;
            end else begin
              state <= SETTLE;
            end
          end
        end
        SETTLE: begin
          if (product_settled) begin
            case (current.target)
              T_C00, T_C01, T_C02, T_C11, T_C12, T_C22: begin
                step  <= step + 6'd1;
                state <= ISSUE;
              end
              T_DET, T_AREA: begin
                if (total_positive) begin
                  step  <= step + 6'd1;
                  state <= ISSUE;
                end else begin
                  failed <= 1'b1;
                  state  <= FINISH;
                end
              end
              default: begin
                state <= total[59] ? INVERT : HANDOVER;
              end
            endcase
          end
        end
        INVERT: begin
          state <= HANDOVER;
        end
        HANDOVER: begin
          if (failed) begin
            state <= FINISH;
          end else if (divide_start) begin
            divide_target <= current.target;
            step          <= step + 6'd1;
            state         <= ((step == AREA_STEP - 6'd1) || (step == LAST_STEP)) ? DRAIN : ISSUE;
          end
        end
        DRAIN: begin
          if (divider_clear) begin
            if (failed || (step > LAST_STEP)) begin
              state <= FINISH;
            end else begin
              turn_left  <= (a_y > a_x);
              turn_right <= !(a_y > a_x) && ((23'(a_x) + 23'(a_y)) < 23'sd0);
              state      <= TURN_X;
            end
          end
        end
        TURN_X: begin
          state <= TURN_Y;
        end
        TURN_Y: begin
          state <= ISSUE;
        end
        default: begin
          if (!product_running && divider_clear) begin
            done   <= 1'b1;
            ok     <= !failed;
            turned <= turn_left || turn_right;
            state  <= IDLE;
          end
        end
      endcase
    end
  end

  // COFACTOR WRITES
  always_ff @(posedge clk) begin
    if ((state == SETTLE) && product_settled) begin
      case (current.target)
        T_C00:   c00 <= total[36:0];
        T_C01:   c01 <= total[32:0];
        T_C02:   c02 <= total[32:0];
        T_C11:   c11 <= total[26:0];
        T_C12:   c12 <= total[27:0];
        T_C22:   c22 <= total[26:0];
        default: ;
      endcase
    end
    if (state == SETTLE) begin
      numerator_negative <= total[59];
    end
    if (divide_start) begin
      divide_negative <= numerator_negative;
    end
  end

  // RESULTS
  // Quotients are written with their sign when the divider is done. A turn
  // moves one component of a pair straight and the other negated, x in one
  // cycle and y in the next, through the same negation.
  logic               result_write;
  logic signed [23:0] move_source;
  logic               move_negate;
  logic signed [23:0] moved;

  assign result_write = divide_done && !divide_overflow;

  always_comb begin
    move_source = signed'(quotient);
    move_negate = divide_negative;
    if (state == TURN_X) begin
      move_source = turn_left ? 24'(b_x) : 24'(a_x);
      move_negate = 1'b1;
    end else if (state == TURN_Y) begin
      move_source = turn_left ? 24'(b_y) : 24'(a_y);
      move_negate = 1'b1;
    end
  end

  assign moved = move_negate ? -move_source : move_source;

  always_ff @(posedge clk) begin
    if (result_write && (divide_target == T_OX)) begin
      origin_x <= moved[21:0];
    end
    if (result_write && (divide_target == T_OY)) begin
      origin_y <= moved[21:0];
    end
    if (result_write && (divide_target == T_U)) begin
      centre_u <= moved;
    end
    if (result_write && (divide_target == T_V)) begin
      centre_v <= moved;
    end

    if ((result_write && (divide_target == T_AX)) || ((state == TURN_X) && turn_left)) begin
      a_x <= moved[21:0];
    end else if ((state == TURN_X) && turn_right) begin
      a_x <= b_x;
    end
    if ((result_write && (divide_target == T_BX)) || ((state == TURN_X) && turn_right)) begin
      b_x <= moved[21:0];
    end else if ((state == TURN_X) && turn_left) begin
      b_x <= a_x;
    end
    if ((result_write && (divide_target == T_AY)) || ((state == TURN_Y) && turn_left)) begin
      a_y <= moved[21:0];
    end else if ((state == TURN_Y) && turn_right) begin
      a_y <= b_y;
    end
    if ((result_write && (divide_target == T_BY)) || ((state == TURN_Y) && turn_right)) begin
      b_y <= moved[21:0];
    end else if ((state == TURN_Y) && turn_left) begin
      b_y <= a_y;
    end
  end

  // CHECKS
  // The bounds of the specification keep every total within 59 bits, det
  // and the area within 44, and the numerators handed over within 58.
  divisor_fits : assert property (
      @(posedge clk) disable iff (reset) divisor_load |-> (total[59:44] == '0)
  );

  numerator_fits : assert property (
      @(posedge clk) disable iff (reset) divide_start |-> (total[59:58] == '0)
  );

  start_when_idle : assert property (
      @(posedge clk) disable iff (reset) start |-> (state == IDLE)
  );

endmodule
