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
    PUSH_ARRIVAL,
    PUSH_PENDING,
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
  logic        [5:0]      queue_count;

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

  // SEARCH BOUNDS
  // Box s holds the entries e whose offset from the probe p, p - e, lies
  // within T of step s (+a, -a, +b, -b for s = 0 to 3). Its bounds are p
  // less or plus the windows of ax and ay, computed when the probe loads and
  // clamped to 0 to 2,047, which keeps them exact for corners from 112 to
  // 1,936.
  logic               load_probe;
  logic        [10:0] source_x;
  logic        [10:0] source_y;
  logic [3:0]  [10:0] low_x;
  logic [3:0]  [10:0] high_x;
  logic [3:0]  [10:0] low_y;
  logic [3:0]  [10:0] high_y;

  function automatic logic [10:0] bound(input logic [10:0] base, input logic signed [11:0] window,
                                        input logic subtract);
    logic signed [12:0] value;
    value = subtract ? signed'({2'b00, base}) - 13'(window) : signed'({2'b00, base}) + 13'(window);
    if (value < 13'sd0) begin
      bound = '0;
    end else if (value > 13'sd2047) begin
      bound = 11'd2047;
    end else begin
      bound = value[10:0];
    end
  endfunction

  // The bounds load only with a probe, on their own gated clock. This gate,
  // the boxes', the store's and the pending slots' leave the core reset out
  // of their enables, unlike the block's other gates, because no register
  // behind them has a reset or is read before it loads, and the reset reached
  // them at the band's east end 0.26 ns late.
  logic bounds_clock;

  clock_gate u_bounds_gate (
      .clk        (clk),
      .enable     (load_probe),
      .test_enable(scan_en),
      .gated_clk  (bounds_clock)
  );

  always_ff @(posedge bounds_clock) begin
    low_x[0]  <= bound(source_x, window_ax_high, 1'b1);
    high_x[0] <= bound(source_x, window_ax_low, 1'b1);
    low_y[0]  <= bound(source_y, window_ay_high, 1'b1);
    high_y[0] <= bound(source_y, window_ay_low, 1'b1);
    low_x[1]  <= bound(source_x, window_ax_low, 1'b0);
    high_x[1] <= bound(source_x, window_ax_high, 1'b0);
    low_y[1]  <= bound(source_y, window_ay_low, 1'b0);
    high_y[1] <= bound(source_y, window_ay_high, 1'b0);
    low_x[2]  <= bound(source_x, window_ay_low, 1'b0);
    high_x[2] <= bound(source_x, window_ay_high, 1'b0);
    low_y[2]  <= bound(source_y, window_ax_high, 1'b1);
    high_y[2] <= bound(source_y, window_ax_low, 1'b1);
    low_x[3]  <= bound(source_x, window_ay_high, 1'b1);
    high_x[3] <= bound(source_x, window_ay_low, 1'b1);
    low_y[3]  <= bound(source_y, window_ax_low, 1'b0);
    high_y[3] <= bound(source_y, window_ax_high, 1'b0);
  end

  // COMPARE
  // Every entry of one store is compared with the probe in the same cycle,
  // and the boxes that hold it are registered for the pushes that follow.
  // Only an entry of opposite folded polarity can match, and the polarity of
  // an indexed corner is the anchor's with the parity of i + j.
  logic [3:0]            select_indexed;  // the bank compares the indexed store, else the pending store
  logic [DEPTH-1:0]      taken;
  logic [DEPTH-1:0]      indexed_live;
  logic [DEPTH-1:0][3:0] hits;
  logic [DEPTH-1:0][3:0] held;
  logic                  any_hit;

  for (genvar k = 0; k < DEPTH; k++) begin : bank
    logic [10:0] entry_x;
    logic [10:0] entry_y;
    logic        eligible;

    assign entry_x         = select_indexed[k/8] ? indexed_x[k] : pending_x[k];
    assign entry_y         = select_indexed[k/8] ? indexed_y[k] : pending_y[k];
    assign indexed_live[k] = 6'(k) < indexed_count;
    assign eligible        = select_indexed[k/8]
                           ? indexed_live[k] && (probe_polarity != (anchor_polarity ^ indexed_i[k][0] ^ indexed_j[k][0]))
                           : pending_valid[k] && (probe_polarity != pending_polarity[k]);

    for (genvar s = 0; s < 4; s++) begin : boxes
      assign hits[k][s] = eligible && (entry_x >= low_x[s]) && (entry_x <= high_x[s])
                          && (entry_y >= low_y[s]) && (entry_y <= high_y[s]);
    end
  end

  assign any_hit = |hits;

  // The held boxes load in the compare cycles and the pushes, on their own
  // gated clock. While matches are pushed they only lose the slot pushed, so
  // the bank is free and the next probe can already be loaded.
  logic held_clock;

  clock_gate u_held_gate (
      .clk        (clk),
      .enable     ((state == SEARCH_INDEXED) || (state == PUSH_ARRIVAL) || (state == SEARCH_PENDING)
                   || ((state == PUSH_PENDING) && index_ready)),
      .test_enable(scan_en),
      .gated_clk  (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (state == PUSH_PENDING) begin
      for (int k = 0; k < DEPTH; k++) begin
        held[k] <= taken[k] ? 4'd0 : held[k];
      end
    end else begin
      held <= hits;
    end
  end

  // SELECTION
  // The indexed store gives its newest match, entry 0 being the newest. The
  // pending store gives its matches oldest first, from the highest slot down.
  // Both are picked as one-hot vectors, so that their data are selected by
  // AND-OR without a decoder.
  logic [DEPTH-1:0]  held_any;
  logic [DEPTH-1:0]  newest;   // the lowest held entry
  logic [DEPTH-1:0]  oldest;   // the highest held slot
  logic              more;     // a held slot below the oldest
  logic [3:0]        picked_indexed;
  logic [3:0]        picked_pending;
  logic [10:0]       chosen_x;
  logic [10:0]       chosen_y;
  logic signed [6:0] arrival_i;
  logic signed [6:0] arrival_j;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      held_any[k] = held[k] != 4'd0;
    end
    for (int k = 0; k < DEPTH; k++) begin
      newest[k] = held_any[k] && ((held_any & ((DEPTH'(1) << k) - DEPTH'(1))) == '0);
      oldest[k] = held_any[k] && ((held_any >> k) == DEPTH'(1));
    end
  end

  assign more = (held_any & ~oldest) != '0;

  always_comb begin
    picked_indexed = '0;
    picked_pending = '0;
    chosen_x       = '0;
    chosen_y       = '0;
    arrival_i      = '0;
    arrival_j      = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (newest[k]) begin
        picked_indexed = picked_indexed | held[k];
        arrival_i      = arrival_i | indexed_i[k];
        arrival_j      = arrival_j | indexed_j[k];
      end
      if (oldest[k]) begin
        picked_pending = picked_pending | held[k];
        chosen_x       = chosen_x | pending_x[k];
        chosen_y       = chosen_y | pending_y[k];
      end
    end
  end

  // PUSHES
  // Against the pending store the probe is the indexed corner, so the offset
  // is reversed and each step meets the box of its opposite.
  logic              push_anchor;
  logic              push_arrival;
  logic              push_pending;
  logic              push;
  logic              insert;
  logic [DEPTH-1:0]  queue_oldest;  // slot of the oldest queued corner, one-hot
  logic [10:0]       oldest_x;
  logic [10:0]       oldest_y;
  logic signed [6:0] oldest_i;
  logic signed [6:0] oldest_j;
  logic [3:0]        picked;
  logic [3:0]        tried;
  logic signed [6:0] base_i;
  logic signed [6:0] base_j;
  logic signed [6:0] step_i;
  logic signed [6:0] step_j;
  logic signed [6:0] source_i;  // index of the corner whose pending matches are pushed
  logic signed [6:0] source_j;

  assign push_anchor  = (state == ANCHOR) && index_ready;
  assign push_arrival = (state == PUSH_ARRIVAL) && index_ready;
  assign push_pending = (state == PUSH_PENDING) && index_ready;
  assign push         = push_anchor || push_arrival || push_pending;

  // The oldest queued corner is read through its one-hot slot, kept beside
  // the count, because the count's decode before the 32-way read made the
  // probe's bounds miss the cycle.
  always_comb begin
    oldest_x = '0;
    oldest_y = '0;
    oldest_i = '0;
    oldest_j = '0;
    for (int k = 0; k < DEPTH; k++) begin
      oldest_x = oldest_x | (indexed_x[k] & {11{queue_oldest[k]}});
      oldest_y = oldest_y | (indexed_y[k] & {11{queue_oldest[k]}});
      oldest_i = oldest_i | (indexed_i[k] & {7{queue_oldest[k]}});
      oldest_j = oldest_j | (indexed_j[k] & {7{queue_oldest[k]}});
    end
  end
  assign picked        = (state == PUSH_PENDING) ? picked_pending : picked_indexed;
  assign tried         = (state == PUSH_PENDING) ? {picked[2], picked[3], picked[0], picked[1]} : picked;

  assign base_i = (state == PUSH_PENDING) ? source_i : arrival_i;
  assign base_j = (state == PUSH_PENDING) ? source_j : arrival_j;
  assign step_i = tried[0] ? 7'sd1 : (tried[1] ? -7'sd1 : 7'sd0);
  assign step_j = (tried[0] || tried[1]) ? 7'sd0 : (tried[2] ? 7'sd1 : -7'sd1);

  assign index_valid = push;
  assign index_x     = (state == PUSH_PENDING) ? chosen_x : probe_x;
  assign index_y     = (state == PUSH_PENDING) ? chosen_y : probe_y;
  assign index_i     = (state == ANCHOR) ? 7'sd0 : base_i + step_i;
  assign index_j     = (state == ANCHOR) ? 7'sd0 : base_j + step_j;
  assign taken       = push_pending ? oldest : '0;

  // STORE WRITES
  // The indexed store only shifts, on its own gated clock, so it needs no
  // hold multiplexer on its 1,152 flops.
  logic store_clock;

  clock_gate u_store_gate (
      .clk        (clk),
      .enable     (push),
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
        .enable     (shift_up[k]),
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
    end else if (push_pending) begin
      pending_valid <= pending_valid & ~oldest;
    end
  end

  // CONTROL
  // The store select is registered in four copies, one for each eight
  // entries, because a single flop would drive all 704 multiplexers of the
  // bank. An arrival without a match goes to the pending store in the cycle
  // after its search, so that the insertion does not wait on the compare.
  // The oldest queued corner is loaded as the next probe while the current
  // one is compared, whatever the compare finds, because the matches of the
  // current probe queue behind it. It is compared once those matches have
  // left the pending store.
  logic pending_left;  // pending slots other than the one pushed
  logic probe_next;    // the probe is a queued corner not yet compared
  logic load_queued;
  logic load_pushed;
  logic search_next;
  logic insert_due;

  assign pending_left = (pending_valid & ~taken) != '0;
  assign load_queued  = (state == SEARCH_PENDING) && (queue_count != 6'd0);
  assign load_pushed  = push_pending && !probe_next;
  assign search_next  = ((state == WAITING) && take_corner && !corner_end && !anchor_wanted)
                      || ((state == PUSH_ARRIVAL) && !index_ready);
  assign insert       = insert_due;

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
        if (push_anchor) begin
          state_next = WAITING;
        end
      end
      SEARCH_INDEXED: begin
        state_next = any_hit ? PUSH_ARRIVAL : WAITING;
      end
      PUSH_ARRIVAL: begin
        if (push_arrival) begin
          state_next = any_hit ? PUSH_PENDING : WAITING;
        end else begin
          state_next = SEARCH_INDEXED;
        end
      end
      PUSH_PENDING: begin
        if (push_pending && !more) begin
          state_next = pending_left ? SEARCH_PENDING : WAITING;
        end
      end
      default: begin
        if (any_hit) begin
          state_next = PUSH_PENDING;
        end else if (queue_count == 6'd0) begin
          state_next = WAITING;
        end
      end
    endcase
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state          <= WAITING;
      select_indexed <= '0;
      frame_open     <= 1'b0;
      anchor_wanted  <= 1'b0;
      corner_ready   <= 1'b0;
      frame_indexed  <= 1'b0;
      indexed_count  <= '0;
      queue_count    <= '0;
      queue_oldest   <= '0;
      probe_next     <= 1'b0;
      insert_due     <= 1'b0;
    end else begin
      state          <= state_next;
      select_indexed <= {4{search_next}};
      frame_indexed  <= take_corner && corner_end;
      insert_due     <= (state == SEARCH_INDEXED) && !any_hit;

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
      // because every corner pushed there is queued in the same order. The
      // probe is not counted. With the pending store empty, the queue can
      // match nothing and is dropped.
      if (push_pending && !more && !pending_left) begin
        queue_count  <= '0;
        queue_oldest <= '0;
      end else if (push_pending && probe_next) begin
        queue_count  <= queue_count + 6'd1;
        queue_oldest <= {queue_oldest[DEPTH-2:0], queue_oldest == '0};
      end else if (load_queued) begin
        queue_count  <= queue_count - 6'd1;
        queue_oldest <= queue_oldest >> 1;
      end

      if (load_queued || load_pushed) begin
        probe_next <= 1'b1;
      end else if ((state == SEARCH_PENDING) || push_arrival) begin
        probe_next <= 1'b0;
      end
    end
  end

  // PROBE LOAD
  // A corner more than half the orientations from the anchor's is seen with
  // its polarity inverted, because its template sees the lattice turned by
  // about 90 degrees. The anchor is seen as it is.
  logic [3:0]        orientation_distance;
  logic              folded;
  logic signed [6:0] queued_i;
  logic signed [6:0] queued_j;

  assign orientation_distance = (corner_orientation > {1'b0, orientation}) ? corner_orientation - {1'b0, orientation}
                              : {1'b0, orientation} - corner_orientation;
  assign folded = !anchor_wanted && ({orientation_distance, 1'b0} > 5'(ORIENTATIONS));

  assign source_x   = (state == WAITING) ? corner_x : (load_pushed ? chosen_x : oldest_x);
  assign source_y   = (state == WAITING) ? corner_y : (load_pushed ? chosen_y : oldest_y);
  assign queued_i   = load_pushed ? index_i : oldest_i;
  assign queued_j   = load_pushed ? index_j : oldest_j;
  assign load_probe = (take_corner && (state == WAITING)) || load_queued || load_pushed;

  always_ff @(posedge clk) begin
    if (take_corner && (state == WAITING)) begin
      probe_x        <= corner_x;
      probe_y        <= corner_y;
      probe_polarity <= corner_polarity ^ folded;
    end else if (load_queued || load_pushed) begin
      probe_x        <= source_x;
      probe_y        <= source_y;
      probe_i        <= queued_i;
      probe_j        <= queued_j;
      probe_polarity <= anchor_polarity ^ queued_i[0] ^ queued_j[0];
    end
    if (push_arrival) begin
      source_i <= index_i;
      source_j <= index_j;
    end else if (state == SEARCH_PENDING) begin
      source_i <= probe_i;
      source_j <= probe_j;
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
      @(posedge clk) disable iff (reset) (queue_count <= 6'(DEPTH)) && (queue_count <= indexed_count)
  );

  queue_oldest_follows_count : assert property (
      @(posedge clk) disable iff (reset)
      queue_oldest == ((queue_count == 6'd0) ? '0 : (DEPTH'(1) << (queue_count - 6'd1)))
  );

  arrival_matches_stored_entry : assert property (
      @(posedge clk) disable iff (reset) (state == PUSH_ARRIVAL) |-> (held != '0) && ((newest & ~indexed_live) == '0)
  );

  select_follows_state : assert property (
      @(posedge clk) disable iff (reset) select_indexed == {4{state == SEARCH_INDEXED}}
  );

  queue_empty_when_waiting : assert property (
      @(posedge clk) disable iff (reset) (state == WAITING) |-> (queue_count == 6'd0)
  );

  pending_push_of_valid_slot : assert property (
      @(posedge clk) disable iff (reset) (state == PUSH_PENDING) |-> (held != '0) && ((oldest & ~pending_valid) == '0)
  );

endmodule
