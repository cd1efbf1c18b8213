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
  localparam int HALF  = 16;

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
    SEARCH_NEWER,
    SEARCH_OLDER,
    PUSH_ARRIVAL,
    RELOAD,
    QUEUE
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

  // CORNERS
  // A taken corner waits in the arrival until its search starts, and is
  // then kept in the candidate for its push or its insertion.
  logic        [10:0] arrival_x;
  logic        [10:0] arrival_y;
  logic               arrival_polarity;
  logic               arrival_full;
  logic        [10:0] candidate_x;
  logic        [10:0] candidate_y;
  logic               candidate_polarity;

  // PROBE
  logic signed [6:0]  probe_i;
  logic signed [6:0]  probe_j;
  logic               probe_polarity;  // folded polarity of the corner the bounds belong to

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
  // the store's and the pending slots' leave the core reset out of their
  // enables, unlike the block's other gates, because no register behind them
  // has a reset or is read before it loads, and the reset reached them at the
  // band's east end too late.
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
  // Half a store, 16 entries, is compared with the probe each cycle: the
  // newer indexed half (entries 0 to 15), the older indexed half, the older
  // pending half (slots 16 to 31) or the newer pending half. Only an entry of
  // opposite folded polarity can match, and the polarity of an indexed
  // corner is the anchor's with the parity of i + j.
  localparam int NEWER_INDEXED = 0;
  localparam int OLDER_INDEXED = 1;
  localparam int OLDER_PENDING = 2;
  localparam int NEWER_PENDING = 3;

  logic [3:0]           operation;       // the half compared, one-hot, zero when none
  logic [3:0]           operation_next;
  logic [3:0][3:0]      bank_select;     // copies of operation, each for four bank entries
  logic [DEPTH-1:0]     indexed_live;
  logic [HALF-1:0][3:0] hits;
  logic                 any_hit;

  for (genvar k = 0; k < DEPTH; k++) begin : live
    assign indexed_live[k] = 6'(k) < indexed_count;
  end

  for (genvar k = 0; k < HALF; k++) begin : bank
    logic [3:0]  select;
    logic [10:0] entry_x;
    logic [10:0] entry_y;
    logic        newer_parity;
    logic        older_parity;
    logic        eligible;

    assign select  = bank_select[k/4];
    assign entry_x = ({11{select[NEWER_INDEXED]}} & indexed_x[k]) | ({11{select[OLDER_INDEXED]}} & indexed_x[k+HALF])
                   | ({11{select[OLDER_PENDING]}} & pending_x[k+HALF]) | ({11{select[NEWER_PENDING]}} & pending_x[k]);
    assign entry_y = ({11{select[NEWER_INDEXED]}} & indexed_y[k]) | ({11{select[OLDER_INDEXED]}} & indexed_y[k+HALF])
                   | ({11{select[OLDER_PENDING]}} & pending_y[k+HALF]) | ({11{select[NEWER_PENDING]}} & pending_y[k]);

    assign newer_parity = anchor_polarity ^ indexed_i[k][0] ^ indexed_j[k][0];
    assign older_parity = anchor_polarity ^ indexed_i[k+HALF][0] ^ indexed_j[k+HALF][0];
    assign eligible     = (select[NEWER_INDEXED] && indexed_live[k] && (probe_polarity != newer_parity))
                        || (select[OLDER_INDEXED] && indexed_live[k+HALF] && (probe_polarity != older_parity))
                        || (select[OLDER_PENDING] && pending_valid[k+HALF] && (probe_polarity != pending_polarity[k+HALF]))
                        || (select[NEWER_PENDING] && pending_valid[k] && (probe_polarity != pending_polarity[k]));

    for (genvar s = 0; s < 4; s++) begin : boxes
      assign hits[k][s] = eligible && (entry_x >= low_x[s]) && (entry_x <= high_x[s])
                          && (entry_y >= low_y[s]) && (entry_y <= high_y[s]);
    end
  end

  assign any_hit = |hits;

  // MATCHES
  // The boxes are tried as the steps +a, -a, +b, -b. Against the pending
  // store the probe is the indexed corner, so the offset is reversed and
  // each step meets the box of its opposite. Each bank entry gives the first
  // step it meets as a 2-bit code.
  logic [HALF-1:0]      entry_hit;
  logic [HALF-1:0][1:0] entry_step;
  logic [HALF-1:0]      first_hit;  // the lowest bank entry with a match
  logic [3:0]           first_position;
  logic [1:0]           first_step;

  always_comb begin
    for (int k = 0; k < HALF; k++) begin
      logic [3:0] tried;
      tried         = operation[OLDER_PENDING] || operation[NEWER_PENDING]
                    ? {hits[k][2], hits[k][3], hits[k][0], hits[k][1]} : hits[k];
      entry_hit[k]  = tried != 4'd0;
      entry_step[k] = tried[0] ? 2'd0 : (tried[1] ? 2'd1 : (tried[2] ? 2'd2 : 2'd3));
    end
    first_position = '0;
    first_step     = '0;
    for (int k = 0; k < HALF; k++) begin
      first_hit[k] = entry_hit[k] && ((entry_hit & ((HALF'(1) << k) - HALF'(1))) == '0);
      if (first_hit[k]) begin
        first_position = first_position | 4'(k);
        first_step     = first_step | entry_step[k];
      end
    end
  end

  // The arrival's match is the lowest entry of the half that matched, entry
  // 0 being the newest. Its step is registered in the compare, on its own
  // gated clock, and its position goes to the store's read position. Both
  // load in every indexed compare, because a newer half that matches is
  // never followed by the older half's compare.
  logic [1:0] match_step;
  logic       match_clock;

  clock_gate u_match_gate (
      .clk        (clk),
      .enable     (operation[NEWER_INDEXED] || operation[OLDER_INDEXED] || reset),
      .test_enable(scan_en),
      .gated_clk  (match_clock)
  );

  always_ff @(posedge match_clock) begin
    match_step <= first_step;
  end

  // HELD MATCHES
  // Each pending half keeps its matches in its own 16 slots of held. The
  // older half is compared first, and its matches are pushed while the
  // newer half is compared.
  logic [DEPTH-1:0]      held;
  logic [DEPTH-1:0][1:0] held_step;
  logic [DEPTH-1:0]      taken;
  logic                  pending_compare;

  assign pending_compare = operation[OLDER_PENDING] || operation[NEWER_PENDING];

  // Held loads in the pending compares and the pushes, on its own gated
  // clock. It is cleared in reset through the state, which is WAITING then,
  // because reset itself is kept out of data paths.
  logic [DEPTH-1:0] held_next;
  logic             held_clock;

  always_comb begin
    for (int k = 0; k < HALF; k++) begin
      held_next[k]      = operation[NEWER_PENDING] ? entry_hit[k] : (held[k] && !taken[k]);
      held_next[k+HALF] = operation[OLDER_PENDING] ? entry_hit[k] : (held[k+HALF] && !taken[k+HALF]);
    end
    if (state == WAITING) begin
      held_next = '0;
    end
  end

  clock_gate u_held_gate (
      .clk        (clk),
      .enable     (pending_compare || (state == QUEUE) || reset),
      .test_enable(scan_en),
      .gated_clk  (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= held_next;
    for (int k = 0; k < HALF; k++) begin
      if (operation[NEWER_PENDING]) begin
        held_step[k] <= entry_step[k];
      end
      if (operation[OLDER_PENDING]) begin
        held_step[k+HALF] <= entry_step[k];
      end
    end
  end

  // SELECTION
  // The pending matches leave oldest first, from the highest slot down,
  // picked as a one-hot vector so that their data are selected by AND-OR
  // without a decoder.
  logic [DEPTH-1:0] oldest;     // the highest held slot
  logic             held_left;  // held slots other than the one pushed
  logic [1:0]       chosen_step;
  logic [10:0]      chosen_x;
  logic [10:0]      chosen_y;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      oldest[k] = held[k] && ((held >> k) == DEPTH'(1));
    end
  end

  assign held_left = (held & ~taken) != '0;

  always_comb begin
    chosen_step = '0;
    chosen_x    = '0;
    chosen_y    = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (oldest[k]) begin
        chosen_step = chosen_step | held_step[k];
        chosen_x    = chosen_x | pending_x[k];
        chosen_y    = chosen_y | pending_y[k];
      end
    end
  end

  // PUSHES
  logic              push_anchor;
  logic              push_arrival;
  logic              push_pending;
  logic              push;
  logic              insert;
  logic [4:0]        read_position;  // the oldest queued corner in the queue, else the arrival's match
  logic [1:0]        step;
  logic signed [6:0] base_i;
  logic signed [6:0] base_j;
  logic signed [6:0] step_i;
  logic signed [6:0] step_j;
  logic signed [6:0] source_i;  // index of the corner whose pending matches are pushed
  logic signed [6:0] source_j;

  assign push_anchor  = (state == ANCHOR) && index_ready;
  assign push_arrival = ((state == PUSH_ARRIVAL) || (state == RELOAD)) && index_ready;
  assign push_pending = (state == QUEUE) && (held != '0) && index_ready;
  assign push         = push_anchor || push_arrival || push_pending;

  assign step          = (state == QUEUE) ? chosen_step : match_step;

  assign base_i = (state == QUEUE) ? source_i : indexed_i[read_position];
  assign base_j = (state == QUEUE) ? source_j : indexed_j[read_position];
  assign step_i = (step == 2'd0) ? 7'sd1 : ((step == 2'd1) ? -7'sd1 : 7'sd0);
  assign step_j = (step == 2'd2) ? 7'sd1 : ((step == 2'd3) ? -7'sd1 : 7'sd0);

  assign index_valid = push;
  assign index_x     = (state == ANCHOR) ? arrival_x : ((state == QUEUE) ? chosen_x : candidate_x);
  assign index_y     = (state == ANCHOR) ? arrival_y : ((state == QUEUE) ? chosen_y : candidate_y);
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
        slot_x        <= candidate_x;
        slot_y        <= candidate_y;
        slot_polarity <= candidate_polarity;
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
  // The operation is registered in four copies, one for each four bank
  // entries, because a single flop for each half would drive 352 AND terms
  // of the bank. An arrival without a match goes to the pending store in the cycle
  // after its search, so that the insertion does not wait on the compare.
  //
  // The next corner is taken into the arrival while the current one is
  // searched, and its bounds are loaded in the last compare that can end the
  // current work: the older indexed half, or any pending half after which no
  // probe waits. Work that goes on loads other bounds, and the arrival's are
  // loaded again at the next such compare. A match in the older indexed half
  // therefore reloads the candidate's bounds while it is pushed.
  //
  // A probe is the oldest queued corner, loaded while the last probe's newer
  // half is compared, or else the first pending match pushed. It is compared
  // once the matches before it have left the pending store.
  logic       probe_ready;     // the bounds hold an indexed corner still to be compared
  logic       newer_due;       // the probe's newer pending half is compared next
  logic       bounds_arrival;  // the bounds belong to the arrival
  logic       insert_due;
  logic       pending_left;    // pending slots other than the one pushed
  logic       dropped;         // the queue is dropped
  logic       taking;          // a corner other than the anchor goes to the arrival
  logic       arrival_free;
  logic       arrival_full_next;
  logic       frame_open_next;
  logic       load_arrival;
  logic       load_reload;
  logic       load_queued;
  logic       load_pushed;
  logic       loads_other;
  logic       probe_start;     // the probe's older half is compared now
  logic       probe_ready_next;
  logic       newer_due_next;
  logic [5:0] queue_count_next;
  logic       held_after;      // matches left for the next cycle
  logic       work_left;
  logic       end_due;         // the end token is taken and the frame's work goes on

  assign pending_left = (pending_valid & ~taken) != '0;
  assign taking       = take_corner && !corner_end && !anchor_wanted;
  assign insert       = insert_due;

  assign load_reload = (state == RELOAD);
  assign load_queued = (state == QUEUE) && operation[NEWER_PENDING] && (queue_count != 6'd0);
  assign load_pushed = push_pending && !probe_ready && (queue_count == 6'd0) && pending_left;
  assign loads_other = load_reload || load_queued || load_pushed;
  assign probe_start = (state == QUEUE) && operation[OLDER_PENDING];

  // The bounds are free when the next cycle compares nothing with them.
  assign dropped      = push_pending && !pending_left;
  assign arrival_free = (state == WAITING) || (state == SEARCH_OLDER)
                      || ((state == QUEUE) && (!probe_ready || dropped) && !probe_start && !loads_other);
  assign load_arrival = arrival_free && !bounds_arrival && (arrival_full || taking);

  // With the pending store empty after a push, the queue can match nothing
  // and is dropped.
  always_comb begin
    probe_ready_next = loads_other || (probe_ready && !probe_start);
    newer_due_next   = probe_start || ((state == PUSH_ARRIVAL) && push_arrival);
    queue_count_next = queue_count + 6'(push_pending && !load_pushed) - 6'(load_queued);
    if (dropped) begin
      probe_ready_next = 1'b0;
      queue_count_next = '0;
    end
  end

  assign held_after = held_left || (pending_compare && any_hit);
  assign work_left  = held_after || probe_ready_next || newer_due_next || (queue_count_next != 6'd0);

  always_comb begin
    state_next = state;
    case (state)
      WAITING: begin
        if (take_corner && !corner_end) begin
          state_next = anchor_wanted ? STEPS : SEARCH_NEWER;
        end else if (arrival_full) begin
          state_next = SEARCH_NEWER;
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
      SEARCH_NEWER: begin
        state_next = any_hit ? PUSH_ARRIVAL : SEARCH_OLDER;
      end
      SEARCH_OLDER: begin
        if (any_hit) begin
          state_next = RELOAD;
        end else begin
          state_next = load_arrival ? SEARCH_NEWER : WAITING;
        end
      end
      PUSH_ARRIVAL, RELOAD: begin
        if (push_arrival) begin
          state_next = QUEUE;
        end
      end
      default: begin
        if (!work_left) begin
          state_next = (bounds_arrival || load_arrival) ? SEARCH_NEWER : WAITING;
        end
      end
    endcase
  end

  always_comb begin
    operation_next = '0;
    case (state_next)
      SEARCH_NEWER: operation_next[NEWER_INDEXED] = 1'b1;
      SEARCH_OLDER: operation_next[OLDER_INDEXED] = 1'b1;
      PUSH_ARRIVAL: operation_next[OLDER_PENDING] = 1'b1;
      QUEUE: begin
        if (newer_due_next) begin
          operation_next[NEWER_PENDING] = 1'b1;
        end else if (probe_ready_next && !held_after) begin
          operation_next[OLDER_PENDING] = 1'b1;
        end
      end
      default: ;
    endcase
  end

  assign frame_open_next   = frame_start || (frame_open && !(take_corner && corner_end));
  assign arrival_full_next = !frame_start && ((take_corner && !corner_end)
                                              || (arrival_full && (state != SEARCH_NEWER) && !push_anchor));

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state          <= WAITING;
      operation      <= '0;
      bank_select    <= '0;
      frame_open     <= 1'b0;
      anchor_wanted  <= 1'b0;
      corner_ready   <= 1'b0;
      end_due        <= 1'b0;
      frame_indexed  <= 1'b0;
      indexed_count  <= '0;
      queue_count    <= '0;
      arrival_full   <= 1'b0;
      probe_ready    <= 1'b0;
      newer_due      <= 1'b0;
      bounds_arrival <= 1'b0;
      insert_due     <= 1'b0;
    end else begin
      state          <= state_next;
      operation      <= operation_next;
      bank_select    <= {4{operation_next}};
      frame_open     <= frame_open_next;
      corner_ready   <= frame_open_next && !arrival_full_next;
      frame_indexed  <= (state == WAITING) && !arrival_full && (end_due || (take_corner && corner_end));
      arrival_full   <= arrival_full_next;
      probe_ready    <= probe_ready_next;
      newer_due      <= newer_due_next;
      bounds_arrival <= !frame_start && (load_arrival || (bounds_arrival && !loads_other && (state != SEARCH_NEWER)));
      insert_due     <= (state == SEARCH_OLDER) && !any_hit;

      if (frame_start) begin
        anchor_wanted <= 1'b1;
      end else if (take_corner) begin
        anchor_wanted <= 1'b0;
      end

      // The frame counts as indexed only once its work is done, because the
      // sums are copied and the next frame started after frame_indexed.
      if (take_corner && corner_end && ((state != WAITING) || arrival_full)) begin
        end_due <= 1'b1;
      end else if (state == WAITING) begin
        end_due <= 1'b0;
      end

      if (frame_start) begin
        indexed_count <= '0;
      end else if (push && (indexed_count != 6'(DEPTH))) begin
        indexed_count <= indexed_count + 6'd1;
      end

      // The queue is the newest queue_count entries of the indexed store,
      // because every corner pushed there while a probe waits is queued in
      // the same order. The probe is not counted.
      queue_count <= frame_start ? '0 : queue_count_next;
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
  logic              source_polarity;

  assign orientation_distance = (corner_orientation > {1'b0, orientation}) ? corner_orientation - {1'b0, orientation}
                              : {1'b0, orientation} - corner_orientation;
  assign folded = !anchor_wanted && ({orientation_distance, 1'b0} > 5'(ORIENTATIONS));

  always_comb begin
    queued_i = index_i;
    queued_j = index_j;
    if (load_reload) begin
      source_x        = candidate_x;
      source_y        = candidate_y;
      source_polarity = candidate_polarity;
    end else if (load_pushed) begin
      source_x        = chosen_x;
      source_y        = chosen_y;
      source_polarity = anchor_polarity ^ index_i[0] ^ index_j[0];
    end else if (load_queued) begin
      source_x        = indexed_x[read_position];
      source_y        = indexed_y[read_position];
      queued_i        = indexed_i[read_position];
      queued_j        = indexed_j[read_position];
      source_polarity = anchor_polarity ^ queued_i[0] ^ queued_j[0];
    end else if (arrival_full) begin
      source_x        = arrival_x;
      source_y        = arrival_y;
      source_polarity = arrival_polarity;
    end else begin
      source_x        = corner_x;
      source_y        = corner_y;
      source_polarity = corner_polarity ^ folded;
    end
  end

  assign load_probe = load_arrival || loads_other;

  always_ff @(posedge bounds_clock) begin
    probe_polarity <= source_polarity;
  end

  // The read position is registered for the next cycle, so that the store
  // read does not wait on the queue count. It changes only in the indexed
  // compares and in the states that lead to QUEUE, and loads on its own
  // gated clock then.
  logic read_clock;

  clock_gate u_read_gate (
      .clk        (clk),
      .enable     (operation[NEWER_INDEXED] || operation[OLDER_INDEXED] || (state == PUSH_ARRIVAL) || (state == RELOAD)
                   || (state == QUEUE) || reset),
      .test_enable(scan_en),
      .gated_clk  (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (state_next == QUEUE) begin
      read_position <= 5'(queue_count_next - 6'd1);
    end else if (operation[NEWER_INDEXED] || operation[OLDER_INDEXED]) begin
      read_position <= {operation[OLDER_INDEXED], first_position};
    end
  end

  // The arrival and the candidate load on their own gated clocks.
  logic arrival_clock;
  logic candidate_clock;

  clock_gate u_arrival_gate (
      .clk        (clk),
      .enable     ((take_corner && !corner_end) || reset),
      .test_enable(scan_en),
      .gated_clk  (arrival_clock)
  );

  clock_gate u_candidate_gate (
      .clk        (clk),
      .enable     ((state == SEARCH_NEWER) || reset),
      .test_enable(scan_en),
      .gated_clk  (candidate_clock)
  );

  always_ff @(posedge arrival_clock) begin
    arrival_x        <= corner_x;
    arrival_y        <= corner_y;
    arrival_polarity <= corner_polarity ^ folded;
  end

  always_ff @(posedge candidate_clock) begin
    candidate_x        <= arrival_x;
    candidate_y        <= arrival_y;
    candidate_polarity <= arrival_polarity;
  end

  always_ff @(posedge clk) begin
    if (loads_other) begin
      probe_i <= queued_i;
      probe_j <= queued_j;
    end
    if (push_arrival) begin
      source_i <= index_i;
      source_j <= index_j;
    end else if (probe_start) begin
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
      @(posedge clk) disable iff (reset) frame_start |-> (state == WAITING) && !frame_open && !arrival_full && !end_due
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

  arrival_matches_stored_entry : assert property (
      @(posedge clk) disable iff (reset)
      ((state == PUSH_ARRIVAL) || (state == RELOAD)) |-> indexed_live[read_position]
  );

  select_follows_operation : assert property (
      @(posedge clk) disable iff (reset) (bank_select == {4{operation}}) && ($countones(operation) <= 1)
  );

  idle_when_waiting : assert property (
      @(posedge clk) disable iff (reset)
      (state == WAITING) |-> (queue_count == 6'd0) && (held == '0) && !probe_ready && !newer_due && !bounds_arrival
  );

  // The newer pending half is compared only once the matches of its own
  // slots have been pushed, so its boxes can be written over.
  newer_half_free : assert property (
      @(posedge clk) disable iff (reset) operation[NEWER_PENDING] |-> (held[HALF-1:0] == '0)
  );

  free_probe_with_empty_queue : assert property (
      @(posedge clk) disable iff (reset)
      ((state == QUEUE) && !probe_ready && !newer_due && !operation[OLDER_PENDING]) |-> (queue_count == 6'd0)
  );

  pending_push_of_valid_slot : assert property (
      @(posedge clk) disable iff (reset) push_pending |-> ((oldest & ~pending_valid) == '0)
  );

endmodule
