// Lattice solver testbench: sums of arbitrary point sets against the reference solve.
`timescale 1ns / 1ps

module lattice_solver_tb;

  `include "fit_reference.svh"

  localparam real HALF = 4.8075;
  localparam int SOLVE_BUDGET = 600;
  localparam int TESTS = 450;

  // CLOCK
  logic clk;

  initial begin
    clk = 1'b0;
    forever #(HALF) clk = !clk;
  end

  // DUT
  logic               reset;
  logic               start;
  logic [7:0]         count;
  logic signed [13:0] sum_i;
  logic signed [13:0] sum_j;
  logic        [17:0] sum_ii;
  logic signed [18:0] sum_ij;
  logic        [17:0] sum_jj;
  logic        [18:0] sum_x;
  logic signed [24:0] sum_ix;
  logic signed [24:0] sum_jx;
  logic        [18:0] sum_y;
  logic signed [24:0] sum_iy;
  logic signed [24:0] sum_jy;
  logic               done;
  logic               ok;
  logic               turned;
  logic signed [21:0] origin_x;
  logic signed [21:0] origin_y;
  logic signed [21:0] a_x;
  logic signed [21:0] a_y;
  logic signed [21:0] b_x;
  logic signed [21:0] b_y;
  logic signed [23:0] centre_u;
  logic signed [23:0] centre_v;

  lattice_solver dut (
      .clk     (clk),
      .reset   (reset),
      .start   (start),
      .count   (count),
      .sum_i   (sum_i),
      .sum_j   (sum_j),
      .sum_ii  (sum_ii),
      .sum_ij  (sum_ij),
      .sum_jj  (sum_jj),
      .sum_x   (sum_x),
      .sum_ix  (sum_ix),
      .sum_jx  (sum_jx),
      .sum_y   (sum_y),
      .sum_iy  (sum_iy),
      .sum_jy  (sum_jy),
      .done    (done),
      .ok      (ok),
      .turned  (turned),
      .origin_x(origin_x),
      .origin_y(origin_y),
      .a_x     (a_x),
      .a_y     (a_y),
      .b_x     (b_x),
      .b_y     (b_y),
      .centre_u(centre_u),
      .centre_v(centre_v)
  );

  // POINT SETS
  // Indices and positions need not form a lattice, so the sums reach every
  // failure of the solve and the widest operands.
  sums_t sums;

  task automatic add_point(input longint i, input longint j, input longint x, input longint y);
    sums[0]  += 1;
    sums[1]  += i;
    sums[2]  += j;
    sums[3]  += i * i;
    sums[4]  += i * j;
    sums[5]  += j * j;
    sums[6]  += x;
    sums[7]  += i * x;
    sums[8]  += j * x;
    sums[9]  += y;
    sums[10] += i * y;
    sums[11] += j * y;
  endtask

  function automatic longint pick(input longint low, input longint high);
    return low + longint'($urandom % 32'(high - low + 1));
  endfunction

  task automatic point_set(input int kind);
    int points;
    sums   = '{default: 0};
    points = (kind == 7) ? int'(pick(0, 8)) : ((kind == 8) ? 255 : int'(pick(9, 255)));
    for (int p = 0; p < points; p++) begin
      longint i;
      longint j;
      case (kind)
        0: begin
          // scattered indices and positions
          add_point(pick(-32, 31), pick(-32, 31), pick(112, 1936), pick(112, 1936));
        end
        1: begin
          // indices and positions at the ends of their ranges
          i = pick(0, 1) ? 31 : -32;
          j = pick(0, 1) ? 31 : -32;
          add_point(i, j, pick(0, 3) ? 1936 : 112, pick(0, 3) ? 1936 : 112);
        end
        2: begin
          // a lattice of any pitch and angle with noise
          i = pick(-12, 12);
          j = pick(-12, 12);
          add_point(i, j, 1024 + i * 150 - j * 40 + pick(-40, 40), 1024 + i * 40 + j * 150 + pick(-40, 40));
        end
        3: begin
          // indices on one line but the last, so det is small
          i = pick(-20, 20);
          j = (p == points - 1) ? 5 - i : 4 - i;
          add_point(i, j, pick(112, 1936), pick(112, 1936));
        end
        4: begin
          // a mirrored lattice, so the area is negative
          i = pick(-12, 12);
          j = pick(-12, 12);
          add_point(i, j, 1024 + i * 150 + pick(-20, 20), 1024 - j * 150 + pick(-20, 20));
        end
        5: begin
          // a coarse lattice whose origin lies far outside the frame
          i = pick(28, 31);
          j = pick(28, 31);
          add_point(i, j, 112 + (i - 28) * 500 + pick(-5, 5), 112 + (j - 28) * 500 + pick(-5, 5));
        end
        6: begin
          // indices on one line, so det is 0
          i = pick(-20, 20);
          add_point(i, 3 - i, pick(112, 1936), pick(112, 1936));
        end
        8: begin
          // 255 points at the far corner of the index range, the widest
          // operands with a fit that passes
          i = pick(-32, -31);
          j = pick(-32, -31);
          add_point(i, j, 1936 - (i + 32) * 150 - pick(0, 9), 1936 - (j + 32) * 150 - pick(0, 9));
        end
        default: begin
          // fewer than 9 points
          add_point(pick(-32, 31), pick(-32, 31), pick(112, 1936), pick(112, 1936));
        end
      endcase
    end
  endtask

  // SEQUENCE
  int errors;
  int worst;
  int reasons[6];

  task automatic compare(input int test, input string field, input longint got, input longint want);
    if (got != want) begin
      $display("BENCH FAIL test %0d: %s is %0d, the reference %0d", test, field, got, want);
      errors++;
    end
  endtask

  initial begin
    errors  = 0;
    worst   = 0;
    reasons = '{default: 0};
    reset   = 1'b1;
    start   = 1'b0;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    for (int test = 0; test < TESTS; test++) begin
      fit_t want;
      fit_t partial;
      int   cycles;
      point_set(test % 9);
      partial = '{default: 0};
      want    = solve_sums(partial, sums);
      reasons[want.reason]++;
      count  = 8'(sums[0]);
      sum_i  = 14'(sums[1]);
      sum_j  = 14'(sums[2]);
      sum_ii = 18'(sums[3]);
      sum_ij = 19'(sums[4]);
      sum_jj = 18'(sums[5]);
      sum_x  = 19'(sums[6]);
      sum_ix = 25'(sums[7]);
      sum_jx = 25'(sums[8]);
      sum_y  = 19'(sums[9]);
      sum_iy = 25'(sums[10]);
      sum_jy = 25'(sums[11]);
      start  = 1'b1;
      @(negedge clk);
      start  = 1'b0;
      cycles = 1;
      while (!done && (cycles < 2 * SOLVE_BUDGET)) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles > worst) begin
        worst = cycles;
      end
      if (cycles > SOLVE_BUDGET) begin
        $display("BENCH FAIL test %0d took %0d cycles", test, cycles);
        errors++;
      end
      @(negedge clk);
      compare(test, "ok", longint'(ok), longint'(want.ok));
      if (want.ok) begin
        compare(test, "origin x", longint'(origin_x), want.origin_x);
        compare(test, "origin y", longint'(origin_y), want.origin_y);
        compare(test, "a x", longint'(a_x), want.a_x);
        compare(test, "a y", longint'(a_y), want.a_y);
        compare(test, "b x", longint'(b_x), want.b_x);
        compare(test, "b y", longint'(b_y), want.b_y);
        compare(test, "u", longint'(centre_u), want.u);
        compare(test, "v", longint'(centre_v), want.v);
        compare(test, "turned", longint'(turned), longint'(want.turned));
      end
    end

    $display("solves by outcome: %0d passed, %0d n < 9, %0d det, %0d result range, %0d area, %0d centre range",
             reasons[0], reasons[1], reasons[2], reasons[3], reasons[4], reasons[5]);
    $display("FIGURE solver_worst_cycles %0d", worst);
    for (int r = 1; r < 6; r++) begin
      if (reasons[r] == 0) begin
        $display("BENCH FAIL no test ends with failure %0d", r);
        errors++;
      end
    end
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(HALF * 2.0 * 2000000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
