// Looks up the row and column windows of the bit matrix and votes for the stage offsets.
module window_decoder (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,
    input  logic               table_ready,
    input  logic               cells_valid,
    output logic               cells_ready,
    input  logic               cells_ok,
    input  logic [168:0]       cell_bits,
    input  logic [168:0]       cell_valid,
    input  logic signed [21:0] cells_a_x,
    input  logic signed [21:0] cells_a_y,
    input  logic signed [23:0] cells_u,
    input  logic signed [23:0] cells_v,
    input  logic               cells_polarity,
    input  logic [7:0]         cells_count,
    output logic [1:0]         log_read_enable,
    output logic [1:0][8:0]    log_read_address,
    /* verilator lint_off UNUSEDSIGNAL */
    // Table entries use bits 10:0 only.
    input  logic [1:0][31:0]   log_read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic               decode_valid,
    input  logic               decode_ready,
    output logic               decode_ok,
    output logic [9:0]         decode_x_offset,
    output logic [9:0]         decode_y_offset,
    output logic [5:0]         decode_x_margin,
    output logic [5:0]         decode_y_margin,
    output logic signed [21:0] decode_a_x,
    output logic signed [21:0] decode_a_y,
    output logic signed [23:0] decode_u,
    output logic signed [23:0] decode_v,
    output logic [7:0]         decode_count,
    output logic               idle
);

  // The matrix is read in place while cells_ready is low, so only the passed
  // values are copied at the end.

  localparam int CELLS   = 13;
  localparam int WINDOWS = 48;

  // Steps of one axis: a line preload, 48 window reads, four cycles until the
  // last candidate is stored, 48 rotations of the store, two cycles of count
  // pipe, the offset sum and the result.
  localparam logic [6:0] FIRST_READ     = 7'd1;
  localparam logic [6:0] LAST_READ      = 7'd48;
  localparam logic [6:0] FIRST_ROTATION = 7'd53;
  localparam logic [6:0] LAST_ROTATION  = 7'd100;
  localparam logic [6:0] OFFSET_SUM     = 7'd103;
  localparam logic [6:0] AXIS_DONE      = 7'd104;

  // CLOCK GATE
  logic gated_clk;

  clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (!idle || cells_valid || reset),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
  );

  // SEQUENCE
  logic       running;
  logic       axis_y;
  logic [6:0] step;
  logic       start;
  logic       skip;
  logic       finish;
  logic       axis_done;
  logic       reading;
  logic       rotating;
  logic [1:0] start_offset;  // r0
  logic [3:0] line_index;    // second row or column of the pair
  logic       preload;       // first step of an axis
  logic       running_next;
  logic       decode_valid_next;

  assign start     = !running && cells_valid && !cells_ready && !decode_valid && table_ready;
  assign skip      = start && !cells_ok;
  assign axis_done = running && (step == AXIS_DONE);
  assign finish    = skip || (axis_done && axis_y);
  assign reading   = running && (step >= FIRST_READ) && (step <= LAST_READ);
  assign rotating  = running && (step >= FIRST_ROTATION) && (step <= LAST_ROTATION);
  assign preload   = running && (step == 7'd0);

  assign running_next      = (start && cells_ok) || (running && !finish);
  assign decode_valid_next = finish || (decode_valid && !decode_ready);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      running      <= 1'b0;
      axis_y       <= 1'b0;
      step         <= '0;
      start_offset <= '0;
      line_index   <= '0;
      cells_ready  <= 1'b0;
      decode_valid <= 1'b0;
      idle         <= 1'b1;
    end else begin
      if (start && cells_ok) begin
        running <= 1'b1;
        axis_y  <= 1'b0;
        step    <= '0;
      end else if (axis_done) begin
        running <= !axis_y;
        axis_y  <= 1'b1;
        step    <= '0;
      end else if (running) begin
        step <= step + 7'd1;
      end

      if (start || axis_done) begin
        line_index <= '0;
      end else if (preload) begin
        start_offset <= '0;
        line_index   <= 4'd1;
      end else if (reading) begin
        start_offset <= start_offset + 2'd1;
        if (start_offset == 2'd3) begin
          line_index <= line_index + 4'd1;
        end
      end

      cells_ready  <= finish;
      decode_valid <= decode_valid_next;
      idle         <= !running_next && !decode_valid_next;
    end
  end

  // LINES
  // For pair k the line holds, for each column (X) or row (Y), the light
  // (X) or dark (Y) cell of lines k and k + 1. Cell (ri, rj) is light where
  // ri + rj + ic + jc + polarity is even.
  logic [CELLS-1:0] line_bits;
  logic [CELLS-1:0] line_valid;
  logic [CELLS-1:0] previous_bits;
  logic [CELLS-1:0] previous_valid;
  logic [CELLS-1:0] window_line_bits;
  logic [CELLS-1:0] window_line_valid;
  logic             parity;

  assign parity = cells_u[16] ^ cells_v[16] ^ cells_polarity;

  always_comb begin
    line_bits  = '0;
    line_valid = '0;
    for (int n = 0; n < CELLS; n++) begin
      if (line_index == 4'(n)) begin
        for (int t = 0; t < CELLS; t++) begin
          line_bits[t]  = axis_y ? cell_bits[n + CELLS * t] : cell_bits[t + CELLS * n];
          line_valid[t] = axis_y ? cell_valid[n + CELLS * t] : cell_valid[t + CELLS * n];
        end
      end
    end
  end

  // The cell of line k + 1 is taken where that of line k is dark (X) or
  // light (Y).
  for (genvar t = 0; t < CELLS; t++) begin : choose
    logic take_second;

    assign take_second          = parity ^ axis_y ^ !line_index[0] ^ (t % 2 == 1);
    assign window_line_bits[t]  = take_second ? line_bits[t] : previous_bits[t];
    assign window_line_valid[t] = take_second ? line_valid[t] : previous_valid[t];
  end

  always_ff @(posedge gated_clk) begin
    if (preload || (reading && (start_offset == 2'd3))) begin
      previous_bits  <= line_bits;
      previous_valid <= line_valid;
    end
  end

  // WINDOW READS
  logic [9:0] window;
  logic       window_complete;

  assign window          = window_line_bits[{2'b00, start_offset} +: 10];
  assign window_complete = &window_line_valid[{2'b00, start_offset} +: 10];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      log_read_enable <= '0;
    end else begin
      log_read_enable[0] <= reading && window_complete && !window[9];
      log_read_enable[1] <= reading && window_complete && window[9];
    end
  end

  // PLACE TO OFFSET
  // The offset is (p - (c - 6 + r0)) mod 1023. Adding (6 - c) mod 1023 maps
  // equal values to equal values, so the vote runs on (p - r0) mod 1023 and
  // only the winner gets the sum.
  logic [8:0]        read_address;
  logic [2:0]        read_complete;  // stages 1 to 3 of the window pipe
  logic [2:0]        read_bank;
  logic [2:0][1:0]   read_offset;
  logic [9:0]        base_offset;    // (6 - c) mod 1023
  logic signed [9:0] centre_offset;  // 6 - c
  logic [10:0]       entry;
  logic [9:0]        place;
  logic [9:0]        shifted_place;  // (p - r0) mod 1023
  logic              candidate_found;
  logic [9:0]        candidate;

  assign log_read_address[0] = read_address;
  assign log_read_address[1] = read_address;

  assign centre_offset = 10'sd6 - (axis_y ? {{2{cells_v[23]}}, cells_v[23:16]} : {{2{cells_u[23]}}, cells_u[23:16]});
  assign entry         = read_bank[2] ? log_read_data[1][10:0] : log_read_data[0][10:0];
  assign place         = entry[9:0];
  assign shifted_place = (place < 10'(read_offset[2])) ? place + 10'd1023 - 10'(read_offset[2])
                                                      : place - 10'(read_offset[2]);

  always_ff @(posedge gated_clk) begin
    if (preload) begin
      base_offset <= centre_offset[9] ? centre_offset + 10'd1023 : centre_offset;
    end

    read_address    <= window[8:0];
    read_complete   <= {read_complete[1:0], reading && window_complete};
    read_bank       <= {read_bank[1:0], window[9]};
    read_offset     <= {read_offset[1:0], start_offset};
    candidate_found <= read_complete[2] && entry[10];
    candidate       <= shifted_place;
  end

  // CANDIDATE STORE
  // Candidates are shifted in, one a window in window order. The store then
  // rotates once, presenting each candidate at the head in order while the
  // head is compared with all 48 entries.
  logic [WINDOWS-1:0]      stored_found;
  logic [WINDOWS-1:0][9:0] stored_value;

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < WINDOWS - 1; n++) begin
      stored_found[n] <= stored_found[n + 1];
      stored_value[n] <= stored_value[n + 1];
    end
    stored_found[WINDOWS-1] <= rotating ? stored_found[0] : candidate_found;
    stored_value[WINDOWS-1] <= rotating ? stored_value[0] : candidate;
  end

  // VOTE
  // Counts are summed in groups of eight in the first stage and in full in
  // the second. The winner changes only on a greater count, which keeps the
  // first seen value on a tie.
  logic [5:0][3:0] group_matches;
  logic [5:0][3:0] group_count;
  logic [9:0]      head_value;
  logic            head_found;
  logic            head_valid;
  logic [5:0]      count;
  logic [9:0]      count_value;
  logic            count_found;
  logic            count_valid;
  logic [9:0]      best_value;
  logic [5:0]      best_count;
  logic [5:0]      runner_count;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      group_matches[g] = '0;
      for (int n = 8 * g; n < 8 * g + 8; n++) begin
        group_matches[g] = group_matches[g] + 4'(stored_found[n] && (stored_value[n] == stored_value[0]));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    group_count <= group_matches;
    head_value  <= stored_value[0];
    head_found  <= stored_found[0];
    head_valid  <= rotating;

    count       <= 6'(group_count[0]) + 6'(group_count[1]) + 6'(group_count[2])
                   + 6'(group_count[3]) + 6'(group_count[4]) + 6'(group_count[5]);
    count_value <= head_value;
    count_found <= head_found;
    count_valid <= head_valid;

    if (preload) begin
      best_value   <= '0;
      best_count   <= '0;
      runner_count <= '0;
    end else if (count_valid && count_found) begin
      if (count > best_count) begin
        best_value   <= count_value;
        best_count   <= count;
        runner_count <= best_count;
      end else if ((count_value != best_value) && (count > runner_count)) begin
        runner_count <= count;
      end
    end
  end

  // DECODE BUNDLE
  // A sum s of 1023 or more becomes s - 1023, which is (s + 1) mod 1024. An
  // axis without a candidate gives 0.
  logic [10:0] offset_sum;
  logic [9:0]  offset;

  assign offset = (best_count == 6'd0) ? 10'd0
                  : (offset_sum[10] || (&offset_sum[9:0])) ? offset_sum[9:0] + 10'd1 : offset_sum[9:0];

  always_ff @(posedge gated_clk) begin
    if (running && (step == OFFSET_SUM)) begin
      offset_sum <= 11'(best_value) + 11'(base_offset);
    end

    if (axis_done && !axis_y) begin
      decode_x_offset <= offset;
      decode_x_margin <= best_count - runner_count;
    end

    if (axis_done && axis_y) begin
      decode_y_offset <= offset;
      decode_y_margin <= best_count - runner_count;
    end

    if (finish) begin
      decode_ok    <= cells_ok;
      decode_a_x   <= cells_a_x;
      decode_a_y   <= cells_a_y;
      decode_u     <= cells_u;
      decode_v     <= cells_v;
      decode_count <= cells_count;
    end
  end

  // CHECKS
  cells_held_while_decoding : assert property (
      @(posedge clk) disable iff (reset)
      running |-> cells_valid && $stable(cell_bits) && $stable(cell_valid) && $stable(cells_u) && $stable(cells_v)
                  && $stable(cells_polarity)
  );

  table_built_before_lookup : assert property (
      @(posedge clk) disable iff (reset) (log_read_enable != 2'b00) |-> table_ready
  );

endmodule
