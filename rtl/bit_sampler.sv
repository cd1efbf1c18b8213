// Reads the centre pixel of each of the 13 x 13 cells and forms the bit matrix.
module bit_sampler (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,
    input  logic               fit_valid,
    output logic               fit_ready,
    input  logic               fit_ok,
    input  logic signed [21:0] fit_origin_x,
    input  logic signed [21:0] fit_origin_y,
    input  logic signed [21:0] fit_a_x,
    input  logic signed [21:0] fit_a_y,
    input  logic signed [21:0] fit_b_x,
    input  logic signed [21:0] fit_b_y,
    input  logic signed [23:0] fit_u,
    input  logic signed [23:0] fit_v,
    input  logic               fit_polarity,
    input  logic [7:0]         fit_count,
    input  logic [7:0]         fit_pixel_threshold,
    input  logic               fit_buffer,
    input  logic               column_read,
    output logic               read,
    output logic [2:0]         read_bank,
    output logic [7:0]         read_address,
    input  logic [7:0][31:0]   read_data,
    output logic               release_frame,
    output logic               release_buffer,
    output logic               cells_valid,
    input  logic               cells_ready,
    output logic               cells_ok,
    output logic [168:0]       cell_bits,
    output logic [168:0]       cell_valid,
    output logic signed [21:0] cells_a_x,
    output logic signed [21:0] cells_a_y,
    output logic signed [23:0] cells_u,
    output logic signed [23:0] cells_v,
    output logic               cells_polarity,
    output logic [7:0]         cells_count,
    output logic               idle
);

  // The fitter holds its bundle (fit_ready low) until the matrix is complete,
  // so the fit is read in place and only the values passed on are copied.

  typedef enum logic [1:0] {
    WAITING,
    SETUP,
    SAMPLING,
    DRAINING
  } state_t;

  localparam logic [4:0] HORNER_STEPS    = 5'd20;  // d_i and d_j for ten bits
  localparam logic [4:0] LAST_SETUP_STEP = 5'd23;
  localparam logic [7:0] LAST_ROW_START  = 8'd156;  // cell (0, 12)
  localparam logic [7:0] LAST_CELL       = 8'd168;
  localparam logic [1:0] TERM_NONE       = 2'd0;
  localparam logic [1:0] TERM_A          = 2'd1;
  localparam logic [1:0] TERM_B          = 2'd2;
  localparam logic [1:0] TERM_ORIGIN     = 2'd3;

  state_t state;

  // CLOCK GATE
  logic gated_clk;

  clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (!idle || fit_valid || reset),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
  );

  // FORWARD DECLARATIONS
  logic             request_valid;
  logic             stage2_valid;
  logic             stage3_valid;
  logic             stage4_valid;
  logic             take_new;

  // FRAME CONTROL
  logic       start;
  logic       failed;
  logic       complete;
  logic       cells_valid_next;
  logic       waiting_next;
  logic [4:0] setup_step;
  logic       setup_done;   // last setup step
  logic [7:0] next_cell;    // ri + 13 rj of the next new cell
  logic       column_last;  // next_cell is in row 12

  assign start            = (state == WAITING) && fit_valid && !fit_ready && !cells_valid;
  assign failed           = start && !fit_ok;
  assign setup_done       = (state == SETUP) && (setup_step == LAST_SETUP_STEP);
  assign complete         = (state == DRAINING) && !request_valid && !stage2_valid && !stage3_valid && !stage4_valid;
  assign cells_valid_next = failed || complete || (cells_valid && !cells_ready);
  assign waiting_next     = (state == WAITING) ? !(start && fit_ok) : complete;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state          <= WAITING;
      setup_step     <= '0;
      next_cell      <= '0;
      column_last    <= 1'b0;
      fit_ready      <= 1'b0;
      release_frame  <= 1'b0;
      release_buffer <= 1'b0;
      cells_valid    <= 1'b0;
      idle           <= 1'b1;
    end else begin
      case (state)
        WAITING: begin
          if (start && fit_ok) begin
            state      <= SETUP;
            setup_step <= '0;
          end
        end
        SETUP: begin
          setup_step <= setup_step + 5'd1;
          if (setup_done) begin
            state       <= SAMPLING;
            next_cell   <= '0;
            column_last <= 1'b0;
          end
        end
        SAMPLING: begin
          if (take_new) begin
            next_cell   <= column_last ? next_cell - 8'd155 : next_cell + 8'd13;
            column_last <= !column_last && (next_cell >= LAST_ROW_START - 8'd13);
            if (next_cell == LAST_CELL) begin
              state <= DRAINING;
            end
          end
        end
        default: begin
          if (complete) begin
            state <= WAITING;
          end
        end
      endcase

      fit_ready     <= failed || complete;
      release_frame <= failed || complete;
      if (failed || complete) begin
        release_buffer <= fit_buffer;
      end

      cells_valid <= cells_valid_next;
      idle        <= waiting_next && !cells_valid_next;
    end
  end

  // CELL CENTRES
  // Q = 2 o + k_i a + k_j b, with k = 2 (c - 6) + 1, is formed by shift-adds
  // over the ten bits of k_i and k_j, whose top bits weigh -512. For each bit
  // Q becomes 2 Q + d_i a and then Q + d_j b, and 2 o is added last. The
  // cells then follow by adding 2b down a column, and 2a to the column's
  // row 0 for the next column.
  logic signed [9:0] multiplier_i;
  logic signed [9:0] multiplier_j;
  logic [2:0]        part_double;    // operation now, per part of Q
  logic [2:0]        part_column;
  logic [1:0][1:0]   part_term;      // parts 0 and 1
  logic [1:0]        part_term_double;
  logic [1:0]        part_term_invert;
  logic              next_double;
  logic              next_column;
  logic [1:0]        next_term;
  logic              next_term_double;
  logic              next_term_invert;
  logic              step;
  logic [2:0]        copy_start;
  logic              row_nine;       // next_cell is in row 9

  assign step       = (state == SETUP) || take_new;
  assign copy_start = {setup_done, setup_done, (state == SETUP) && (setup_step == LAST_SETUP_STEP - 5'd1)};
  assign row_nine   = (next_cell >= LAST_ROW_START - 8'd39) && (next_cell < LAST_ROW_START - 8'd26);

  // Operation that part 0 runs at the next step. In sampling it is the step
  // from the cell three ahead of the current one, so the column step is
  // prepared at a cell of row 9.
  always_comb begin
    next_double      = 1'b0;
    next_column      = 1'b0;
    next_term        = TERM_B;
    next_term_double = 1'b1;
    next_term_invert = 1'b0;
    if (state == SETUP && setup_step < HORNER_STEPS && !setup_step[0]) begin
      next_double      = 1'b1;
      next_term        = multiplier_i[9] ? TERM_A : TERM_NONE;
      next_term_double = 1'b0;
      next_term_invert = multiplier_i[9] && (setup_step < 5'd2);
    end else if (state == SETUP && setup_step < HORNER_STEPS) begin
      next_term        = multiplier_j[9] ? TERM_B : TERM_NONE;
      next_term_double = 1'b0;
      next_term_invert = multiplier_j[9] && (setup_step < 5'd2);
    end else if (state == SETUP && setup_step == HORNER_STEPS) begin
      next_term = TERM_ORIGIN;
    end else if (state == SAMPLING && row_nine) begin
      next_column = 1'b1;
      next_term   = TERM_A;
    end
  end

  // Cell (i, j) is light where i + j + polarity is even, and ri + 13 rj has
  // the parity of ri + rj, so the light flag of cell n is first_light ^ n[0].
  logic first_light;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      multiplier_i     <= {fit_u[23], fit_u[23:16], 1'b1} - 10'sd12;
      multiplier_j     <= {fit_v[23], fit_v[23:16], 1'b1} - 10'sd12;
      first_light      <= !(fit_u[16] ^ fit_v[16] ^ fit_polarity);
      part_double      <= '0;
      part_column      <= '0;
      part_term        <= {TERM_NONE, TERM_NONE};
      part_term_double <= '0;
      part_term_invert <= '0;
    end else if (step) begin
      part_double      <= {part_double[1:0], next_double};
      part_column      <= {part_column[1:0], next_column};
      part_term        <= {part_term[0], next_term};
      part_term_double <= {part_term_double[0], next_term_double};
      part_term_invert <= {part_term_invert[0], next_term_invert};
      if (state == SETUP && setup_step < HORNER_STEPS && !setup_step[0]) begin
        multiplier_i <= multiplier_i <<< 1;
      end else if (state == SETUP && setup_step < HORNER_STEPS) begin
        multiplier_j <= multiplier_j <<< 1;
      end
    end
  end

  logic [5:0] pixel_x;
  logic [5:0] pixel_y;
  logic       in_frame_x;
  logic       in_frame_y;

  sample_axis u_axis_x (
      .clk          (gated_clk),
      .clear        (start),
      .step         (step),
      .copy_start   (copy_start),
      .double       (part_double),
      .column       (part_column),
      .next_term    (next_term),
      .next_double  (next_term_double),
      .next_invert  (next_term_invert),
      .term_0       (part_term[0]),
      .term_double_0(part_term_double[0]),
      .term_invert_0(part_term_invert[0]),
      .term_1       (part_term[1]),
      .term_double_1(part_term_double[1]),
      .term_invert_1(part_term_invert[1]),
      .origin       (fit_origin_x),
      .step_a       (fit_a_x),
      .step_b       (fit_b_x),
      .pixel        (pixel_x),
      .in_frame     (in_frame_x)
  );

  sample_axis u_axis_y (
      .clk          (gated_clk),
      .clear        (start),
      .step         (step),
      .copy_start   (copy_start),
      .double       (part_double),
      .column       (part_column),
      .next_term    (next_term),
      .next_double  (next_term_double),
      .next_invert  (next_term_invert),
      .term_0       (part_term[0]),
      .term_double_0(part_term_double[0]),
      .term_invert_0(part_term_invert[0]),
      .term_1       (part_term[1]),
      .term_double_1(part_term_double[1]),
      .term_invert_1(part_term_invert[1]),
      .origin       (fit_origin_y),
      .step_a       (fit_a_y),
      .step_b       (fit_b_y),
      .pixel        (pixel_y),
      .in_frame     (in_frame_y)
  );

  // READ SCHEDULE
  // The sampler reads port 1 in the cycles that the correlator leaves free.
  // The correlator wins a cycle that both want, and since it reads at even
  // columns only, the sampler's read goes in the cycle after.
  logic       new_in_frame;
  logic [6:0] new_address;
  logic [2:0] new_bank;
  logic [1:0] new_byte;
  logic       conflict;
  logic       request_done;
  logic       request_load;
  logic       request_in_frame;
  logic [1:0] request_byte;
  logic [7:0] request_cell;

  assign new_in_frame = in_frame_x && in_frame_y;
  assign new_address  = {pixel_y[5:3], pixel_x[5:2]};
  assign new_bank     = pixel_y[2:0];
  assign new_byte     = pixel_x[1:0];

  assign conflict     = read && column_read;
  assign request_done = request_valid && !conflict;
  assign request_load = !request_valid || request_done;
  assign take_new     = request_load && (state == SAMPLING);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      request_valid <= 1'b0;
      read          <= 1'b0;
      stage2_valid  <= 1'b0;
      stage3_valid  <= 1'b0;
      stage4_valid  <= 1'b0;
    end else begin
      if (request_load) begin
        request_valid <= take_new;
        read          <= take_new && new_in_frame;
      end
      stage2_valid <= request_done;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take_new) begin
      request_in_frame <= new_in_frame;
      request_byte     <= new_byte;
      request_cell     <= next_cell;
      read_bank        <= new_bank;
      read_address     <= {fit_buffer, new_address};
    end
  end

  // PIXEL RETURN
  // Read data come from the bank's capture register two cycles after the
  // read.
  logic        stage2_in_frame;
  logic [2:0]  stage2_bank;
  logic [1:0]  stage2_byte;
  logic [7:0]  stage2_cell;
  logic        stage3_in_frame;
  logic [2:0]  stage3_bank;
  logic [1:0]  stage3_byte;
  logic [7:0]  stage3_cell;
  logic        stage4_in_frame;
  logic [7:0]  stage4_cell;
  logic [7:0]  pixel;
  logic [31:0] bank_word;

  assign bank_word = read_data[stage3_bank];

  always_ff @(posedge gated_clk) begin
    stage2_in_frame <= request_in_frame;
    stage2_bank     <= read_bank;
    stage2_byte     <= request_byte;
    stage2_cell     <= request_cell;

    stage3_in_frame <= stage2_in_frame;
    stage3_bank     <= stage2_bank;
    stage3_byte     <= stage2_byte;
    stage3_cell     <= stage2_cell;

    stage4_in_frame <= stage3_in_frame;
    stage4_cell     <= stage3_cell;
    pixel           <= bank_word[8 * stage3_byte +: 8];
  end

  // BIT MATRIX
  logic cell_bit;

  assign cell_bit = stage4_in_frame && ((pixel >= fit_pixel_threshold) ^ first_light ^ stage4_cell[0]);

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 169; n++) begin
      if (stage4_valid && (stage4_cell == 8'(n))) begin
        cell_bits[n]  <= cell_bit;
        cell_valid[n] <= stage4_in_frame;
      end
    end

    if (failed || complete) begin
      cells_ok       <= fit_ok;
      cells_a_x      <= fit_a_x;
      cells_a_y      <= fit_a_y;
      cells_u        <= fit_u;
      cells_v        <= fit_v;
      cells_polarity <= fit_polarity;
      cells_count    <= fit_count;
    end
  end

  // CHECKS
  fit_held_while_sampling : assert property (
      @(posedge clk) disable iff (reset)
      (state != WAITING) |-> fit_valid && $stable(fit_origin_x) && $stable(fit_origin_y)
                             && $stable(fit_a_x) && $stable(fit_a_y) && $stable(fit_b_x) && $stable(fit_b_y)
                             && $stable(fit_u) && $stable(fit_v) && $stable(fit_buffer)
  );

  // A returned pixel comes from a read that the correlator did not take.
  read_never_meets_column : assert property (
      @(posedge clk) disable iff (reset) stage2_valid && stage2_in_frame |-> $past(read && !column_read)
  );

  // A read that the correlator displaced goes in the next cycle.
  read_waits_one_cycle : assert property (
      @(posedge clk) disable iff (reset) conflict |=> read && !column_read
  );

endmodule
