// Lattice index assignment of the corner stream through the indexed and pending stores.
module lattice_indexer #(
    parameter int ORIENTATIONS = 8
) (
    input  logic              clk,
    // The checks are disabled in reset, which lint takes for a synchronous use.
    /* verilator lint_off SYNCASYNCNET */
    input  logic              reset,
    /* verilator lint_on SYNCASYNCNET */
    input  logic              scan_en,
    input  logic              frame_start,
    input  logic [15:0]       frame_pitch,
    input  logic              corner_valid,
    output logic              corner_ready,
    input  logic              corner_end,
    input  logic [10:0]       corner_x,
    input  logic [10:0]       corner_y,
    input  logic              corner_polarity,
    input  logic [3:0]        corner_orientation,
    output logic              frame_indexed,
    output logic              anchor_polarity,
    output logic              index_valid,
    input  logic              index_ready,
    output logic [10:0]       index_x,
    output logic [10:0]       index_y,
    output logic signed [6:0] index_i,
    output logic signed [6:0] index_j
);

  localparam int DEPTH = 32;

  // Indices are held in 7 bits, exact to +-63. The peak finder keeps corners
  // at least one pixel apart, so a straight chain across the frame stays
  // below 57 cells.

  // COS_k and SIN_k times 16384, one row for each of 4 to 8 orientations.
  localparam int COSINE[5][8] = '{
      '{13623, 16069, 16069, 13623, 0, 0, 0, 0},
      '{13255, 15582, 16384, 15582, 13255, 0, 0, 0},
      '{12998, 15137, 16244, 16244, 15137, 12998, 0, 0},
      '{12810, 14761, 15973, 16384, 15973, 14761, 12810, 0},
      '{12665, 14449, 15679, 16305, 16305, 15679, 14449, 12665}
  };
  localparam int SINE[5][8] = '{
      '{-9102, -3196, 3196, 9102, 0, 0, 0, 0},
      '{-9630, -5063, 0, 5063, 9630, 0, 0, 0},
      '{-9974, -6270, -2139, 2139, 6270, 9974, 0, 0},
      '{-10215, -7109, -3646, 0, 3646, 7109, 10215, 0},
      '{-10394, -7723, -4756, -1606, 1606, 4756, 7723, 10394}
  };

  typedef enum logic [2:0] {
    WAITING,
    STEPS,
    ANCHOR,
    SEARCH_INDEXED,
    QUEUE,
    HEAD,
    SEARCH_PENDING
  } state_t;

  state_t state;
  state_t state_next;

  // STORES
  logic        [10:0] indexed_x[DEPTH];
  logic        [10:0] indexed_y[DEPTH];
  logic signed [6:0]  indexed_i[DEPTH];
  logic signed [6:0]  indexed_j[DEPTH];
  logic        [5:0]  indexed_count;

  logic [DEPTH-1:0][10:0] pending_x;
  logic [DEPTH-1:0][10:0] pending_y;
  logic [DEPTH-1:0]       pending_polarity;
  logic [DEPTH-1:0]       pending_valid;

  // PROBE
  logic        [10:0] probe_x;
  logic        [10:0] probe_y;
  logic signed [6:0]  probe_i;
  logic signed [6:0]  probe_j;
  logic               probe_polarity;

  // FRAME
  logic        frame_open;
  logic        anchor_wanted;
  logic [15:0] pitch;
  logic [2:0]  orientation;
  logic        take_corner;

  assign take_corner = corner_valid && corner_ready;

  // PREDICTED STEPS
  // ax and ay are P COS_k and P SIN_k shifted down 17, built LSB first one
  // bit of the constant a cycle, the top bit weighing -2^15. Each then gives
  // the window of offsets within T of it, clamped to the 12-bit range of
  // corner differences.
  logic        [4:0]  step_count;
  logic               step_sine;
  logic signed [16:0] product;
  logic signed [17:0] product_sum;
  logic        [15:0] constant;
  logic signed [17:0] addend;
  logic        [11:0] tolerance;
  logic signed [16:0] reach_low;
  logic signed [16:0] reach_high;
  logic signed [11:0] window_ax_low;
  logic signed [11:0] window_ax_high;
  logic signed [11:0] window_ay_low;
  logic signed [11:0] window_ay_high;
  logic               steps_done;

  function automatic logic signed [11:0] clamp(input logic signed [16:0] value);
    if (value > 17'sd2047) begin
      clamp = 12'sd2047;
    end else if (value < -17'sd2048) begin
      clamp = -12'sd2048;
    end else begin
      clamp = 12'(value);
    end
  endfunction

  assign constant    = step_sine ? 16'(SINE[ORIENTATIONS-4][orientation]) : 16'(COSINE[ORIENTATIONS-4][orientation]);
  assign tolerance   = 12'((18'(pitch) + {1'b0, pitch, 1'b0}) >> 6);
  assign addend      = !constant[step_count[3:0]] ? 18'sd0
                     : (step_count == 5'd15) ? -18'(signed'({1'b0, pitch}))
                     : 18'(signed'({1'b0, pitch}));
  assign product_sum = 18'(product) + addend;
  assign reach_low  = 17'(product >>> 1) - 17'(signed'({1'b0, tolerance}));
  assign reach_high = 17'(product >>> 1) + 17'(signed'({1'b0, tolerance}));
  assign steps_done  = (state == STEPS) && step_sine && (step_count == 5'd17);

  always_ff @(posedge clk) begin
    if (frame_start) begin
      pitch <= frame_pitch;
    end
    if (state != STEPS) begin
      product <= '0;
    end else if (step_count < 5'd16) begin
      product <= 17'(product_sum >>> 1);
    end else if (step_count == 5'd17) begin
      product <= '0;
    end
    if ((state == STEPS) && (step_count == 5'd16)) begin
      if (step_sine) begin
        window_ay_low <= clamp(reach_low);
      end else begin
        window_ax_low <= clamp(reach_low);
      end
    end
    if ((state == STEPS) && (step_count == 5'd17)) begin
      if (step_sine) begin
        window_ay_high <= clamp(reach_high);
      end else begin
        window_ax_high <= clamp(reach_high);
      end
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      step_count <= '0;
      step_sine  <= 1'b0;
    end else if (state != STEPS) begin
      step_count <= '0;
      step_sine  <= 1'b0;
    end else if (step_count == 5'd17) begin
      step_count <= '0;
      step_sine  <= 1'b1;
    end else begin
      step_count <= step_count + 5'd1;
    end
  end

  // FETCH AND COMPARE
  // One store entry a cycle is read and compared with the probe. The offset
  // is the probe minus the entry, and boxes 0 to 3 hold it within T of +a,
  // -a, +b and -b, with the windows of ax and ay shared by all four.
  logic        [5:0]  pointer;
  logic               pending_live;
  logic        [5:0]  queue_count;
  logic               fetching;
  logic        [4:0]  read_position;
  logic        [10:0] fetch_x;
  logic        [10:0] fetch_y;
  logic signed [6:0]  fetch_i;
  logic signed [6:0]  fetch_j;
  logic               fetch_polarity;
  logic               fetch_last;
  logic signed [11:0] offset_x;
  logic signed [11:0] offset_y;
  logic signed [11:0] reverse_x;
  logic signed [11:0] reverse_y;
  logic        [3:0]  boxes;

  function automatic logic in_window(input logic signed [11:0] value, input logic signed [11:0] low,
                                     input logic signed [11:0] high);
    in_window = (value >= low) && (value <= high);
  endfunction

  assign read_position  = (state == QUEUE) ? 5'(queue_count - 6'd1) : pointer[4:0];
  assign fetch_i        = indexed_i[read_position];
  assign fetch_j        = indexed_j[read_position];
  assign fetch_x        = (state == SEARCH_PENDING) ? pending_x[pointer[4:0]] : indexed_x[read_position];
  assign fetch_y        = (state == SEARCH_PENDING) ? pending_y[pointer[4:0]] : indexed_y[read_position];
  assign fetch_polarity = (state == SEARCH_PENDING) ? pending_polarity[pointer[4:0]]
                        : (anchor_polarity ^ fetch_i[0] ^ fetch_j[0]);

  assign offset_x  = signed'({1'b0, probe_x}) - signed'({1'b0, fetch_x});
  assign offset_y  = signed'({1'b0, probe_y}) - signed'({1'b0, fetch_y});
  assign reverse_x = signed'({1'b0, fetch_x}) - signed'({1'b0, probe_x});
  assign reverse_y = signed'({1'b0, fetch_y}) - signed'({1'b0, probe_y});

  assign boxes[0] = in_window(offset_x, window_ax_low, window_ax_high) && in_window(offset_y, window_ay_low, window_ay_high);
  assign boxes[1] = in_window(reverse_x, window_ax_low, window_ax_high) && in_window(reverse_y, window_ay_low, window_ay_high);
  assign boxes[2] = in_window(reverse_x, window_ay_low, window_ay_high) && in_window(offset_y, window_ax_low, window_ax_high);
  assign boxes[3] = in_window(offset_x, window_ay_low, window_ay_high) && in_window(reverse_y, window_ax_low, window_ax_high);

  // Pending slots are read oldest first, from the highest valid slot down.
  logic [DEPTH-1:0] lower_valid;
  logic             lower_found;
  logic [4:0]       lower_slot;

  always_comb begin
    lower_valid = (state == HEAD) ? pending_valid : (pending_valid & ((DEPTH'(1) << pointer[4:0]) - DEPTH'(1)));
    lower_found = 1'b0;
    lower_slot  = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (lower_valid[k]) begin
        lower_found = 1'b1;
        lower_slot  = 5'(k);
      end
    end
  end

  assign fetching   = (state == SEARCH_PENDING) ? pending_live
                    : (state == SEARCH_INDEXED) && (pointer < indexed_count);
  assign fetch_last = (state == SEARCH_PENDING) ? !lower_found : (pointer == indexed_count - 6'd1);

  // ENTRY STAGE
  logic        [10:0] entry_x;
  logic        [10:0] entry_y;
  logic signed [6:0]  entry_i;
  logic signed [6:0]  entry_j;
  logic        [4:0]  entry_position;
  logic        [3:0]  entry_boxes;
  logic               entry_last;
  logic               entry_live;

  always_ff @(posedge clk) begin
    entry_x        <= fetch_x;
    entry_y        <= fetch_y;
    entry_i        <= fetch_i;
    entry_j        <= fetch_j;
    entry_position <= pointer[4:0];
    entry_boxes    <= boxes & {4{probe_polarity != fetch_polarity}};
    entry_last     <= fetch_last;
  end

  // DECISION
  // The boxes are tried as the steps +a, -a, +b, -b. Against the pending
  // store the probe is the indexed corner, so the offset is reversed and
  // each step meets the box of its opposite.
  logic        searching_pending;
  logic [3:0]  tried;
  logic        match;
  logic        accept;
  logic        retry;
  logic        flush;
  logic        insert;
  logic        anchor_push;
  logic        push;
  logic signed [6:0] base_i;
  logic signed [6:0] base_j;
  logic signed [6:0] step_i;
  logic signed [6:0] step_j;

  assign searching_pending = (state == SEARCH_PENDING);
  assign tried  = searching_pending ? {entry_boxes[2], entry_boxes[3], entry_boxes[0], entry_boxes[1]} : entry_boxes;
  assign match  = entry_live && (tried != 4'd0) && (searching_pending || (state == SEARCH_INDEXED));
  assign accept = match && index_ready;
  assign retry  = match && !index_ready;
  assign insert = (state == SEARCH_INDEXED) && entry_live && entry_last && !match;
  assign flush  = retry || (accept && !searching_pending);

  assign anchor_push = (state == ANCHOR) && index_ready;
  assign push        = accept || anchor_push;

  assign base_i = searching_pending ? probe_i : entry_i;
  assign base_j = searching_pending ? probe_j : entry_j;
  assign step_i = tried[0] ? 7'sd1 : (tried[1] ? -7'sd1 : 7'sd0);
  assign step_j = (tried[0] || tried[1]) ? 7'sd0 : (tried[2] ? 7'sd1 : -7'sd1);

  assign index_valid = push;
  assign index_x     = searching_pending ? entry_x : probe_x;
  assign index_y     = searching_pending ? entry_y : probe_y;
  assign index_i     = anchor_push ? 7'sd0 : base_i + step_i;
  assign index_j     = anchor_push ? 7'sd0 : base_j + step_j;

  // STORE WRITES
  // The indexed store only shifts, on its own gated clock, so it needs no
  // hold multiplexer on its 1,152 flops.
  logic store_clock;

  clock_gate u_store_gate (
      .clk        (clk),
      .enable     (push || reset),
      .test_enable(scan_en),
      .gated_clk  (store_clock)
  );

  always_ff @(posedge store_clock) begin
    indexed_x[0] <= index_x;
    indexed_y[0] <= index_y;
    indexed_i[0] <= index_i;
    indexed_j[0] <= index_j;
    for (int k = 1; k < DEPTH; k++) begin
      indexed_x[k] <= indexed_x[k-1];
      indexed_y[k] <= indexed_y[k-1];
      indexed_i[k] <= indexed_i[k-1];
      indexed_j[k] <= indexed_j[k-1];
    end
  end

  // A pending corner enters slot 0 and moves the newer part of the store up
  // to the lowest free slot, so slots stay in arrival order, oldest highest.
  // With no free slot the oldest, in slot 31, is lost.
  logic [DEPTH-1:0] shift_up;
  logic             below_full;

  always_comb begin
    below_full = insert;
    for (int k = 0; k < DEPTH; k++) begin
      shift_up[k] = below_full;
      below_full  = below_full && pending_valid[k];
    end
  end

  // Each slot loads only in the insertions that move it, so each has its
  // own clock gate in place of a hold multiplexer.
  for (genvar k = 0; k < DEPTH; k++) begin : pending_slots
    logic        slot_clock;
    logic [10:0] slot_x;
    logic [10:0] slot_y;
    logic        slot_polarity;

    clock_gate u_slot_gate (
        .clk        (clk),
        .enable     (shift_up[k] || reset),
        .test_enable(scan_en),
        .gated_clk  (slot_clock)
    );

    if (k == 0) begin : newest
      always_ff @(posedge slot_clock) begin
        slot_x        <= probe_x;
        slot_y        <= probe_y;
        slot_polarity <= probe_polarity;
      end
    end else begin : older
      always_ff @(posedge slot_clock) begin
        slot_x        <= pending_x[k-1];
        slot_y        <= pending_y[k-1];
        slot_polarity <= pending_polarity[k-1];
      end
    end

    assign pending_x[k]        = slot_x;
    assign pending_y[k]        = slot_y;
    assign pending_polarity[k] = slot_polarity;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      pending_valid <= '0;
    end else if (frame_start) begin
      pending_valid <= '0;
    end else if (insert) begin
      for (int k = 0; k < DEPTH; k++) begin
        if (shift_up[k]) begin
          pending_valid[k] <= 1'b1;
        end
      end
    end else if (accept && searching_pending) begin
      pending_valid[entry_position] <= 1'b0;
    end
  end

  // CONTROL
  always_comb begin
    state_next = state;
    case (state)
      WAITING: begin
        if (take_corner && !corner_end) begin
          state_next = anchor_wanted ? STEPS : SEARCH_INDEXED;
        end
      end
      STEPS: begin
        if (steps_done) begin
          state_next = ANCHOR;
        end
      end
      ANCHOR: begin
        if (anchor_push) begin
          state_next = QUEUE;
        end
      end
      SEARCH_INDEXED: begin
        if (accept) begin
          state_next = QUEUE;
        end else if (insert) begin
          state_next = WAITING;
        end
      end
      QUEUE: begin
        state_next = ((queue_count == 6'd0) || (pending_valid == '0)) ? WAITING : HEAD;
      end
      HEAD: begin
        state_next = SEARCH_PENDING;
      end
      default: begin
        if (entry_live && entry_last && !retry) begin
          state_next = QUEUE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state         <= WAITING;
      frame_open    <= 1'b0;
      anchor_wanted <= 1'b0;
      corner_ready  <= 1'b0;
      frame_indexed <= 1'b0;
      indexed_count <= '0;
      queue_count   <= '0;
      pointer       <= '0;
      pending_live  <= 1'b0;
      entry_live    <= 1'b0;
    end else begin
      state         <= state_next;
      frame_indexed <= take_corner && corner_end;

      if (frame_start) begin
        frame_open    <= 1'b1;
        anchor_wanted <= 1'b1;
      end else if (take_corner) begin
        anchor_wanted <= 1'b0;
        if (corner_end) begin
          frame_open <= 1'b0;
        end
      end

      corner_ready <= (state_next == WAITING) && (frame_start || (frame_open && !(take_corner && corner_end)));

      if (frame_start) begin
        indexed_count <= '0;
      end else if (push && (indexed_count != 6'(DEPTH))) begin
        indexed_count <= indexed_count + 6'd1;
      end

      // The queue is the newest queue_count entries of the indexed store,
      // because every corner pushed there is queued in the same order.
      if (state == ANCHOR || state == SEARCH_INDEXED) begin
        if (push) begin
          queue_count <= 6'd1;
        end
      end else if (state == QUEUE) begin
        if (pending_valid == '0) begin
          queue_count <= '0;
        end
      end else if (state == HEAD) begin
        queue_count <= queue_count - 6'd1;
      end else if (accept) begin
        queue_count <= queue_count + 6'd1;
      end

      // A retry, or a match in the indexed store, empties the entry stage.
      // A pending match does not, because the later slots are compared with
      // the same probe.
      entry_live <= fetching && !flush;

      if (state == WAITING) begin
        pointer <= '0;
      end else if (state == HEAD) begin
        pointer      <= {1'b0, lower_slot};
        pending_live <= lower_found;
      end else if (retry) begin
        pointer      <= {1'b0, entry_position};
        pending_live <= searching_pending;
      end else if (fetching && !flush) begin
        if (searching_pending) begin
          pointer      <= {1'b0, lower_slot};
          pending_live <= lower_found;
        end else begin
          pointer <= pointer + 6'd1;
        end
      end
    end
  end

  // PROBE LOAD
  // A corner more than half the orientations from the anchor's is seen with
  // its polarity inverted, because its template sees the lattice turned by
  // about 90 degrees. The anchor is seen as it is.
  logic [3:0] orientation_distance;
  logic       folded;

  assign orientation_distance = (corner_orientation > {1'b0, orientation}) ? corner_orientation - {1'b0, orientation}
                              : {1'b0, orientation} - corner_orientation;
  assign folded = !anchor_wanted && ({orientation_distance, 1'b0} > 5'(ORIENTATIONS));

  always_ff @(posedge clk) begin
    if (take_corner && (state == WAITING)) begin
      probe_x        <= corner_x;
      probe_y        <= corner_y;
      probe_polarity <= corner_polarity ^ folded;
    end else if (state == HEAD) begin
      probe_x        <= entry_x;
      probe_y        <= entry_y;
      probe_i        <= entry_i;
      probe_j        <= entry_j;
      probe_polarity <= anchor_polarity ^ entry_i[0] ^ entry_j[0];
    end
    if (take_corner && anchor_wanted) begin
      anchor_polarity <= corner_polarity;
      orientation     <= corner_orientation[2:0];
    end
  end

  // CHECKS
  frame_start_when_waiting : assert property (
      @(posedge clk) disable iff (reset) frame_start |-> (state == WAITING) && !frame_open
  );

  corner_in_range : assert property (
      @(posedge clk) disable iff (reset)
      (take_corner && !corner_end) |-> (corner_x >= 11'd112) && (corner_x <= 11'd1936)
                                       && (corner_y >= 11'd112) && (corner_y <= 11'd1936)
  );

  orientation_in_range : assert property (
      @(posedge clk) disable iff (reset)
      (take_corner && anchor_wanted && !corner_end) |-> (corner_orientation < 4'(ORIENTATIONS))
  );

  // The peak finder sends a frame's corners only after its frame_start.
  corners_within_frame : assert property (
      @(posedge clk) disable iff (reset) corner_valid |-> frame_open
  );

  queue_within_store : assert property (
      @(posedge clk) disable iff (reset) queue_count <= 6'(DEPTH)
  );

endmodule
