// Lattice fitter: index assignment, normal sums in two banks and the exact solve.
module lattice_fitter #(
    parameter int ORIENTATIONS = 8
) (
    input  logic               clk,
    // The checks are disabled in reset, which lint takes for a synchronous use.
    /* verilator lint_off SYNCASYNCNET */
    input  logic               reset,
    /* verilator lint_on SYNCASYNCNET */
    input  logic               scan_en,
    input  logic               frame_start,
    input  logic               frame_buffer,
    input  logic [15:0]        frame_pitch,
    input  logic [7:0]         frame_pixel_threshold,
    output logic               bank_free,
    input  logic               corner_valid,
    output logic               corner_ready,
    input  logic               corner_end,
    input  logic [10:0]        corner_x,
    input  logic [10:0]        corner_y,
    input  logic               corner_polarity,
    input  logic [3:0]         corner_orientation,
    output logic               fit_valid,
    input  logic               fit_ready,
    output logic               fit_ok,
    output logic signed [21:0] fit_origin_x,
    output logic signed [21:0] fit_origin_y,
    output logic signed [21:0] fit_a_x,
    output logic signed [21:0] fit_a_y,
    output logic signed [21:0] fit_b_x,
    output logic signed [21:0] fit_b_y,
    output logic signed [23:0] fit_u,
    output logic signed [23:0] fit_v,
    output logic               fit_polarity,
    output logic [7:0]         fit_count,
    output logic [7:0]         fit_pixel_threshold,
    output logic               fit_buffer,
    output logic               idle
);

  // The collecting bank takes a frame at frame_start and keeps it until its
  // sums move to the solving bank. The solving bank keeps its frame, and
  // the fit bundle built from it, until the bundle is accepted.

  // CLOCK GATE
  logic datapath_clock;

  clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (frame_start || !idle || reset),
      .test_enable(scan_en),
      .gated_clk  (datapath_clock)
  );

  // INDEX ASSIGNMENT
  logic              frame_indexed;
  logic              anchor_polarity;
  logic              index_valid;
  logic              index_ready;
  logic [10:0]       index_x;
  logic [10:0]       index_y;
  logic signed [6:0] index_i;
  logic signed [6:0] index_j;

  lattice_indexer #(
      .ORIENTATIONS(ORIENTATIONS)
  ) u_indexer (
      .clk               (datapath_clock),
      .reset             (reset),
      .scan_en           (scan_en),
      .frame_start       (frame_start),
      .frame_pitch       (frame_pitch),
      .corner_valid      (corner_valid),
      .corner_ready      (corner_ready),
      .corner_end        (corner_end),
      .corner_x          (corner_x),
      .corner_y          (corner_y),
      .corner_polarity   (corner_polarity),
      .corner_orientation(corner_orientation),
      .frame_indexed     (frame_indexed),
      .anchor_polarity   (anchor_polarity),
      .index_valid       (index_valid),
      .index_ready       (index_ready),
      .index_x           (index_x),
      .index_y           (index_y),
      .index_i           (index_i),
      .index_j           (index_j)
  );

  // NORMAL SUMS
  logic               copy;
  logic               collect_idle;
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

  normal_sums u_sums (
      .clk         (datapath_clock),
      .reset       (reset),
      .scan_en     (scan_en),
      .clear       (frame_start),
      .index_valid (index_valid),
      .index_ready (index_ready),
      .index_x     (index_x),
      .index_y     (index_y),
      .index_i     (index_i),
      .index_j     (index_j),
      .copy        (copy),
      .collect_idle(collect_idle),
      .count       (fit_count),
      .sum_i       (sum_i),
      .sum_j       (sum_j),
      .sum_ii      (sum_ii),
      .sum_ij      (sum_ij),
      .sum_jj      (sum_jj),
      .sum_x       (sum_x),
      .sum_ix      (sum_ix),
      .sum_jx      (sum_jx),
      .sum_y       (sum_y),
      .sum_iy      (sum_iy),
      .sum_jy      (sum_jy)
  );

  // SOLVE
  logic solve_start;
  logic solve_done;
  logic solve_turned;

  lattice_solver u_solver (
      .clk     (datapath_clock),
      .reset   (reset),
      .start   (solve_start),
      .count   (fit_count),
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
      .done    (solve_done),
      .ok      (fit_ok),
      .turned  (solve_turned),
      .origin_x(fit_origin_x),
      .origin_y(fit_origin_y),
      .a_x     (fit_a_x),
      .a_y     (fit_a_y),
      .b_x     (fit_b_x),
      .b_y     (fit_b_y),
      .centre_u(fit_u),
      .centre_v(fit_v)
  );

  // FRAME SETTINGS
  logic [7:0] collect_pixel_threshold;
  logic       collect_buffer;

  always_ff @(posedge datapath_clock) begin
    if (frame_start) begin
      collect_pixel_threshold <= frame_pixel_threshold;
      collect_buffer          <= frame_buffer;
    end
    if (copy) begin
      fit_pixel_threshold <= collect_pixel_threshold;
      fit_buffer          <= collect_buffer;
      fit_polarity        <= anchor_polarity;
    end else if (solve_done && solve_turned) begin
      fit_polarity <= !fit_polarity;
    end
  end

  // BANKS
  logic collected;       // the end token of the collecting frame is taken
  logic solving_full;    // the solving bank holds a frame
  logic accepted;
  logic bank_free_next;
  logic solving_full_next;

  assign copy     = collected && collect_idle && !solving_full;
  assign accepted = fit_valid && fit_ready;

  assign bank_free_next    = copy || (bank_free && !frame_start);
  assign solving_full_next = copy || (solving_full && !accepted);

  always_ff @(posedge datapath_clock or posedge reset) begin
    if (reset) begin
      bank_free    <= 1'b1;
      collected    <= 1'b0;
      solving_full <= 1'b0;
      solve_start  <= 1'b0;
      fit_valid    <= 1'b0;
      idle         <= 1'b1;
    end else begin
      bank_free    <= bank_free_next;
      solving_full <= solving_full_next;
      solve_start  <= copy;
      idle         <= bank_free_next && !solving_full_next;
      if (frame_start) begin
        collected <= 1'b0;
      end else if (frame_indexed) begin
        collected <= 1'b1;
      end else if (copy) begin
        collected <= 1'b0;
      end
      if (solve_done) begin
        fit_valid <= 1'b1;
      end else if (accepted) begin
        fit_valid <= 1'b0;
      end
    end
  end

  // CHECKS
  frame_start_needs_bank : assert property (
      @(posedge clk) disable iff (reset) frame_start |-> bank_free
  );

  fit_held_until_accepted : assert property (
      @(posedge clk) disable iff (reset) (fit_valid && !fit_ready) |=> fit_valid && $stable(fit_origin_x)
                                           && $stable(fit_u) && $stable(fit_v) && $stable(fit_count)
  );

  orientations_supported : assert property (
      @(posedge clk) disable iff (reset) (ORIENTATIONS >= 4) && (ORIENTATIONS <= 8)
  );

endmodule
