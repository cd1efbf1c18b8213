// Frame buffer states, sweep start and per-frame copies of the settings.
module frame_control (
    input  logic        clk,
    // The checks are disabled in reset, which lint takes for a synchronous use.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        reset,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        scan_en,

    input  logic [3:0]  score_shift,
    input  logic [10:0] corner_threshold,
    input  logic [15:0] pitch,
    input  logic [7:0]  pixel_threshold,

    output logic        fill_available,
    output logic        fill_buffer,
    input  logic        fill_start,
    input  logic        fill_done,
    input  logic        fill_abort,

    input  logic        correlator_idle,
    input  logic        peak_idle,
    input  logic        fitter_bank_free,
    input  logic        release_frame,
    input  logic        release_buffer,
    input  logic        units_idle,

    output logic        sweep_start,
    output logic        sweep_buffer,
    output logic [3:0]  frame_score_shift,
    output logic [10:0] frame_corner_threshold,
    output logic [15:0] frame_pitch,
    output logic [7:0]  frame_pixel_threshold,
    output logic        busy
);

  typedef enum logic [2:0] {
    FREE    = 3'd0,
    FILLING = 3'd1,
    FULL    = 3'd2,
    SWEPT   = 3'd3,
    HELD    = 3'd4
  } buffer_state_t;

  buffer_state_t [1:0] state;
  buffer_state_t [1:0] state_next;
  logic                oldest;        // full buffer that completed first
  logic                oldest_next;
  logic                start_sweep;
  logic [1:0]          full;
  logic [1:0]          full_next;
  logic [1:0]          free_next;
  logic [1:0]          filling_next;

  // SWEEP START
  // sweep_start is blocked for one cycle after a start, because the units'
  // idle flags fall only on the cycle after they see it.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      full[b] = (state[b] == FULL);
    end
  end

  assign start_sweep = !sweep_start && (full != 2'b00) && correlator_idle && peak_idle && fitter_bank_free;

  // BUFFER STATES
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      state_next[b] = state[b];
      case (state[b])
        FREE: begin
          if (fill_start && (fill_buffer == 1'(b))) begin
            state_next[b] = FILLING;
          end
        end
        FILLING: begin
          if (fill_buffer == 1'(b)) begin
            if (fill_done) begin
              state_next[b] = FULL;
            end else if (fill_abort && !fill_start) begin
              state_next[b] = FREE;
            end
          end
        end
        FULL: begin
          if (start_sweep && (oldest == 1'(b))) begin
            state_next[b] = SWEPT;
          end
        end
        SWEPT: begin
          if (correlator_idle && !sweep_start) begin
            state_next[b] = HELD;
          end
        end
        default: begin
        end
      endcase
      if (release_frame && (release_buffer == 1'(b)) && (state[b] == SWEPT || state[b] == HELD)) begin
        state_next[b] = FREE;
      end
      full_next[b]    = (state_next[b] == FULL);
      free_next[b]    = (state_next[b] == FREE);
      filling_next[b] = (state_next[b] == FILLING);
    end
  end

  // Frames are swept in the order they completed.
  assign oldest_next = (full_next[!oldest] && !full_next[oldest]) ? !oldest : oldest;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state          <= {FREE, FREE};
      oldest         <= 1'b0;
      fill_available <= 1'b1;
      fill_buffer    <= 1'b0;
      sweep_start    <= 1'b0;
      sweep_buffer   <= 1'b0;
      busy           <= 1'b0;
    end else begin
      state          <= state_next;
      oldest         <= oldest_next;
      fill_available <= free_next != 2'b00;
      if (filling_next[1]) begin
        fill_buffer <= 1'b1;
      end else if (filling_next[0] || free_next[0]) begin
        fill_buffer <= 1'b0;
      end else begin
        fill_buffer <= 1'b1;
      end
      sweep_start <= start_sweep;
      if (start_sweep) begin
        sweep_buffer <= oldest;
      end
      busy <= (free_next != 2'b11) || !correlator_idle || !peak_idle || !units_idle;
    end
  end

  // PER-FRAME SETTINGS
  logic copy_clock;

  clock_gate u_copy_gate (
      .clk        (clk),
      .enable     (start_sweep || reset),
      .test_enable(scan_en),
      .gated_clk  (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    frame_score_shift      <= score_shift;
    frame_corner_threshold <= corner_threshold;
    frame_pitch            <= pitch;
    frame_pixel_threshold  <= pixel_threshold;
  end

  // CHECKS
  units_leave_idle : assert property (
      @(posedge clk) disable iff (reset) sweep_start |=> !correlator_idle && !peak_idle
  );

  fill_start_takes_free_buffer : assert property (
      @(posedge clk) disable iff (reset) fill_start && !fill_abort |-> state[fill_buffer] == FREE
  );

  fill_ends_filling_buffer : assert property (
      @(posedge clk) disable iff (reset) (fill_done || fill_abort) |-> state[fill_buffer] == FILLING
  );

  release_after_sweep : assert property (
      @(posedge clk) disable iff (reset) release_frame |-> state[release_buffer] == HELD
  );

endmodule
