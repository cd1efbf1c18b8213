// Finds the corners of the score map and sends them to the lattice fitter in raster order.
module peak_finder (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             frame_start,
    input  logic [10:0]      corner_threshold,
    input  logic [5:0]       rows_written,
    output logic [3:0]       map_read_enable,
    output logic [3:0][8:0]  map_read_address,
    input  logic [3:0][31:0] map_read_data,
    output logic             corner_valid,
    input  logic             corner_ready,
    output logic             corner_end,
    output logic [10:0]      corner_x,
    output logic [10:0]      corner_y,
    output logic             corner_polarity,
    output logic [3:0]       corner_orientation,
    output logic             idle,
    output logic [31:0]      corner_signature,
    output logic [15:0]      corner_count
);

  localparam logic [4:0] LAST_WORD = 5'd28;  // map words 0 to 28 of a row
  localparam logic [5:0] LAST_ROW  = 6'd55;
  localparam logic [8:0] ROW_GROUP = 9'd29;  // words of one row in a bank

  // CLOCK GATE
  logic gated_clk;

  clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (!idle || frame_start || reset),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
  );

  // FORWARD DECLARATIONS
  logic advance;
  logic stall;
  logic found;
  logic corner_a;
  logic corner_b;
  logic candidate_valid;
  logic candidate_ready;
  logic divider_valid;
  logic divider_ready;
  logic divider_done;
  logic output_free;
  logic corner_load;
  logic token_load;
  logic signature_upper;
  logic signature_lower;

  // ROW SEQUENCE
  // Row py is evaluated once map row py + 1 has been written. Rows py - 1, py
  // and py + 1 sit in three different banks and are read at the same word.
  logic [5:0] row;
  logic       scan_done;
  logic       row_busy;
  logic [4:0] read_word;
  logic [4:0] right_word;
  logic       read_valid;
  logic       read_stage1;
  logic       read_stage2;
  logic       right_valid;
  logic       row_start;
  logic       row_end;
  logic       issue;
  logic [1:0] up_bank;

  assign up_bank   = row[1:0] - 2'd1;
  assign row_start = !idle && !scan_done && !row_busy && (rows_written >= row + 6'd2);
  assign row_end   = advance && (right_word == LAST_WORD);
  assign issue     = row_busy && (read_word <= LAST_WORD) && !stall;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      row         <= '0;
      scan_done   <= 1'b0;
      row_busy    <= 1'b0;
      read_word   <= '0;
      right_word   <= '0;
      read_valid  <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      right_valid    <= 1'b0;
    end else begin
      if (frame_start) begin
        row       <= 6'd1;
        scan_done <= 1'b0;
      end else if (row_end) begin
        row       <= row + 6'd1;
        scan_done <= (row == LAST_ROW);
      end

      if (row_start) begin
        row_busy <= 1'b1;
      end else if (row_end) begin
        row_busy <= 1'b0;
      end

      // A word that arrives while the window is stalled is lost, so the reads
      // in flight are dropped and restart after the word being evaluated.
      if (row_start) begin
        read_word <= '0;
      end else if (stall) begin
        read_word <= right_word + 5'd1;
      end else if (issue) begin
        read_word <= read_word + 5'd1;
      end

      read_valid  <= issue;
      read_stage1 <= read_valid && !stall;
      read_stage2 <= read_stage1 && !stall;

      if (row_start) begin
        right_word <= '0;
      end else if (advance) begin
        right_word <= right_word + 5'd1;
      end

      if (row_end) begin
        right_valid <= 1'b0;
      end else if (!right_valid || advance) begin
        right_valid <= read_stage2;
      end
    end
  end

  // MAP READ ADDRESSES
  // Banks at or above the upper row's bank hold rows of the lower group of
  // four, the others rows of the next group.
  logic [8:0] group_base;
  logic [8:0] next_group_base;
  logic [8:0] address_low;
  logic [8:0] address_high;

  always_ff @(posedge gated_clk) begin
    if (frame_start) begin
      group_base      <= '0;
      next_group_base <= ROW_GROUP;
    end else if (row_end && (row[1:0] == 2'd0)) begin
      group_base      <= next_group_base;
      next_group_base <= next_group_base + ROW_GROUP;
    end

    if (issue) begin
      address_low  <= group_base + 9'(read_word);
      address_high <= next_group_base + 9'(read_word);
    end
  end

  logic [3:0] low_group;
  logic [3:0] spare_bank;  // holds row py + 2

  assign low_group   = 4'b1111 << up_bank;
  assign spare_bank = 4'b0001 << (up_bank + 2'd3);

  for (genvar b = 0; b < 4; b++) begin : read_ports
    assign map_read_enable[b]  = read_valid && !spare_bank[b];
    assign map_read_address[b] = low_group[b] ? address_low : address_high;
  end

  // WINDOW
  // The right registers hold map word w (columns 2w and 2w + 1) of the three
  // rows and the left registers word w - 1, so positions 2w - 1 and 2w are
  // evaluated together. Only the middle row keeps polarity and orientation.
  logic [31:0]      fetch_mid;
  logic [1:0][10:0] right_up;
  logic [1:0][15:0] right_mid;
  logic [1:0][10:0] right_down;
  logic [1:0][10:0] left_up;
  logic [10:0]      left_mid_score;
  logic [15:0]      left_mid_entry;
  logic [1:0][10:0] left_down;

  assign fetch_mid = map_read_data[up_bank + 2'd1];

  always_ff @(posedge gated_clk) begin
    if (!right_valid || advance) begin
      right_up[0]   <= map_read_data[up_bank][15:5];
      right_up[1]   <= map_read_data[up_bank][31:21];
      right_mid[0]  <= fetch_mid[15:0];
      right_mid[1]  <= fetch_mid[31:16];
      right_down[0] <= map_read_data[up_bank + 2'd2][15:5];
      right_down[1] <= map_read_data[up_bank + 2'd2][31:21];
    end

    if (advance) begin
      left_up        <= right_up;
      left_mid_score <= right_mid[0][15:5];
      left_mid_entry <= right_mid[1];
      left_down      <= right_down;
    end
  end

  // NON-MAXIMUM SUPPRESSION
  // Upper and left neighbours must be beaten, lower and right ones only
  // matched, so one of two equal neighbours survives.
  function automatic logic is_peak(
      input logic [10:0] centre,
      input logic [10:0] threshold,
      input logic [10:0] up_left,
      input logic [10:0] up_centre,
      input logic [10:0] up_right,
      input logic [10:0] left,
      input logic [10:0] right,
      input logic [10:0] down_left,
      input logic [10:0] down_centre,
      input logic [10:0] down_right
  );
    is_peak = (centre >= threshold)
        && (centre > up_left) && (centre > up_centre) && (centre > up_right)
        && (centre > left) && (centre >= right)
        && (centre >= down_left) && (centre >= down_centre) && (centre >= down_right);
  endfunction

  logic [10:0] score_a;
  logic [10:0] score_b;
  logic        evaluate;

  assign score_a  = left_mid_entry[15:5];
  assign score_b  = right_mid[0][15:5];
  assign evaluate = right_valid && (right_word != 5'd0);

  // Position 2w is 56 for the last word and is no corner; its right
  // neighbour, the upper half of word 28, is never written.
  assign corner_a = is_peak(score_a, corner_threshold,
                            left_up[0], left_up[1], right_up[0],
                            left_mid_score, score_b,
                            left_down[0], left_down[1], right_down[0]);
  assign corner_b = (right_word != LAST_WORD)
                    && is_peak(score_b, corner_threshold,
                               left_up[1], right_up[0], right_up[1],
                               score_a, right_mid[1][15:5],
                               left_down[1], right_down[0], right_down[1]);

  assign found   = evaluate && (corner_a || corner_b);
  assign stall   = found && !candidate_ready;
  assign advance = right_valid && !stall;

  // CANDIDATE
  logic        candidate_load;
  logic        divider_load;
  logic [10:0] candidate_score;
  logic [10:0] candidate_left;
  logic [10:0] candidate_right;
  logic [10:0] candidate_up;
  logic [10:0] candidate_down;
  logic [5:0]  candidate_px;
  logic [5:0]  candidate_py;
  logic [4:0]  candidate_tag;  // polarity and orientation

  assign candidate_ready = !candidate_valid || divider_ready;
  assign candidate_load  = found && candidate_ready;
  assign divider_load    = candidate_valid && divider_ready;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else if (candidate_load) begin
      candidate_valid <= 1'b1;
    end else if (divider_load) begin
      candidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (candidate_load) begin
      candidate_py <= row;
      if (corner_a) begin
        candidate_score <= score_a;
        candidate_left  <= left_mid_score;
        candidate_right <= score_b;
        candidate_up    <= left_up[1];
        candidate_down  <= left_down[1];
        candidate_px    <= {right_word - 5'd1, 1'b1};
        candidate_tag   <= left_mid_entry[4:0];
      end else begin
        candidate_score <= score_b;
        candidate_left  <= score_a;
        candidate_right <= right_mid[1][15:5];
        candidate_up    <= right_up[0];
        candidate_down  <= right_down[0];
        candidate_px    <= {right_word, 1'b0};
        candidate_tag   <= right_mid[0][4:0];
      end
    end
  end

  // SUB-PIXEL DIVIDE
  // Restoring division of 16 N by D, N = |sp - sm|, two quotient bits a
  // cycle. Suppression gives N <= D, with N = D exactly where the plus-side
  // neighbour equals the centre, so that equality is the weight-16 bit and
  // leaves the other bits 0. The remainder therefore starts at 2N, or at 0
  // on equality. The first cycle takes the weights 8 and 4, and the second
  // takes 2 and 1 as it loads the stream register. The remainder stays below
  // 2D, so a difference fits 13 bits with its sign.
  function automatic logic [13:0] divide_two(input logic [12:0] remainder, input logic [11:0] divisor);
    logic [12:0] difference;
    logic [11:0] rest;
    logic [1:0]  bits;
    difference = remainder - {1'b0, divisor};
    bits[1]    = !difference[12];
    rest       = difference[12] ? remainder[11:0] : difference[11:0];
    difference = {rest, 1'b0} - {1'b0, divisor};
    bits[0]    = !difference[12];
    rest       = difference[12] ? {rest[10:0], 1'b0} : difference[11:0];
    return {bits, rest};
  endfunction

  logic        divider_second;  // second cycle of a division
  logic [12:0] remainder_x;
  logic [12:0] remainder_y;
  logic [11:0] divisor_x;
  logic [11:0] divisor_y;
  logic [2:0]  quotient_high_x;  // weights 16, 8 and 4
  logic [2:0]  quotient_high_y;
  logic        negative_x;
  logic        negative_y;
  logic [5:0]  divider_px;
  logic [5:0]  divider_py;
  logic [4:0]  divider_tag;
  logic        equal_x;
  logic        equal_y;
  logic [10:0] magnitude_x;
  logic [10:0] magnitude_y;
  logic [11:0] curvature_x;
  logic [11:0] curvature_y;
  logic [13:0] divided_x;
  logic [13:0] divided_y;
  logic [4:0]  quotient_x;
  logic [4:0]  quotient_y;

  assign equal_x     = candidate_score == candidate_right;
  assign equal_y     = candidate_score == candidate_down;
  assign magnitude_x = (candidate_right >= candidate_left) ? candidate_right - candidate_left
                                                           : candidate_left - candidate_right;
  assign magnitude_y = (candidate_down >= candidate_up) ? candidate_down - candidate_up
                                                        : candidate_up - candidate_down;
  assign curvature_x = {candidate_score, 1'b0} - 12'(candidate_left) - 12'(candidate_right);
  assign curvature_y = {candidate_score, 1'b0} - 12'(candidate_up) - 12'(candidate_down);
  assign divided_x   = divide_two(remainder_x, divisor_x);
  assign divided_y   = divide_two(remainder_y, divisor_y);
  assign quotient_x  = {quotient_high_x, divided_x[13:12]};
  assign quotient_y  = {quotient_high_y, divided_y[13:12]};

  assign divider_done  = divider_valid && divider_second;
  assign divider_ready = !divider_valid || corner_load;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      divider_valid  <= 1'b0;
      divider_second <= 1'b0;
    end else if (divider_load) begin
      divider_valid  <= 1'b1;
      divider_second <= 1'b0;
    end else if (corner_load) begin
      divider_valid <= 1'b0;
    end else if (divider_valid) begin
      divider_second <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (divider_load) begin
      remainder_x     <= equal_x ? 13'd0 : {1'b0, magnitude_x, 1'b0};
      remainder_y     <= equal_y ? 13'd0 : {1'b0, magnitude_y, 1'b0};
      quotient_high_x <= {equal_x, 2'b00};
      quotient_high_y <= {equal_y, 2'b00};
      negative_x      <= candidate_right < candidate_left;
      negative_y      <= candidate_down < candidate_up;
      divisor_x       <= curvature_x;
      divisor_y       <= curvature_y;
      divider_px      <= candidate_px;
      divider_py      <= candidate_py;
      divider_tag     <= candidate_tag;
    end else if (divider_valid && !divider_second) begin
      remainder_x          <= {divided_x[11:0], 1'b0};
      remainder_y          <= {divided_y[11:0], 1'b0};
      quotient_high_x[1:0] <= divided_x[13:12];
      quotient_high_y[1:0] <= divided_y[13:12];
    end
  end

  // CORNER POSITION
  // With |d| <= 16, 32 (p + 4) + d is {p + 4, d} for d >= 0 and
  // {p + 3, d mod 32} for d < 0.
  logic        below_x;
  logic        below_y;
  logic [10:0] position_x;
  logic [10:0] position_y;

  assign below_x    = negative_x && (quotient_x != 5'd0);
  assign below_y    = negative_y && (quotient_y != 5'd0);
  assign position_x = {divider_px + (below_x ? 6'd3 : 6'd4), negative_x ? 5'(-quotient_x) : quotient_x};
  assign position_y = {divider_py + (below_y ? 6'd3 : 6'd4), negative_y ? 5'(-quotient_y) : quotient_y};

  // CORNER STREAM
  assign output_free = !corner_valid || corner_ready;
  assign corner_load = divider_done && output_free;
  assign token_load  = scan_done && !candidate_valid && !divider_valid && !signature_upper && !signature_lower
                       && output_free && !idle && !(corner_valid && corner_end);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      corner_valid <= 1'b0;
      corner_end   <= 1'b0;
      idle         <= 1'b1;
    end else begin
      if (corner_load || token_load) begin
        corner_valid <= 1'b1;
        corner_end   <= token_load;
      end else if (corner_ready) begin
        corner_valid <= 1'b0;
      end

      if (frame_start) begin
        idle <= 1'b0;
      end else if (corner_valid && corner_ready && corner_end) begin
        idle <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (corner_load) begin
      corner_x           <= position_x;
      corner_y           <= position_y;
      corner_polarity    <= divider_tag[4];
      corner_orientation <= divider_tag[3:0];
    end
  end

  // CORNER SIGNATURE
  // The word of each sent corner is folded in two halves, the upper first,
  // from the stream register in the two cycles after its load. The divider
  // gives a corner every second cycle at most, so the register still holds
  // the word for its lower half.
  logic [31:0] corner_word;
  logic [31:0] crc;
  logic [9:0]  count;  // corners are isolated, so at most 28 x 28

  assign corner_word = {5'd0, corner_x, corner_y, corner_polarity, corner_orientation};

  signature_crc #(
      .WIDTH(16)
  ) u_signature (
      .clk   (gated_clk),
      .clear (frame_start),
      .update(signature_upper || signature_lower),
      .data  (signature_upper ? corner_word[31:16] : corner_word[15:0]),
      .crc   (crc)
  );

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      signature_upper <= 1'b0;
      signature_lower <= 1'b0;
    end else begin
      signature_upper <= corner_load;
      signature_lower <= signature_upper;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (frame_start) begin
      count <= '0;
    end else if (corner_load) begin
      count <= count + 10'd1;
    end
  end

  logic [9:0] count_latched;

  always_ff @(posedge gated_clk or posedge reset) begin
    if (reset) begin
      corner_signature <= '0;
      count_latched    <= '0;
    end else if (token_load) begin
      corner_signature <= crc;
      count_latched    <= count;
    end
  end

  assign corner_count = {6'd0, count_latched};

  // CHECKS
  sweep_waits_for_idle : assert property (
      @(posedge clk) disable iff (reset) frame_start |-> idle
  );

  rows_count_from_sweep_start : assert property (
      @(posedge clk) disable iff (reset) frame_start |=> (rows_written == 6'd0)
  );

  // The map write and a read of the same word never meet, because only
  // written rows are read.
  reads_only_written_rows : assert property (
      @(posedge clk) disable iff (reset) read_valid |-> (rows_written >= row + 6'd2)
  );

  curvature_positive : assert property (
      @(posedge gated_clk) disable iff (reset)
      divider_load |-> ({candidate_score, 1'b0} > 12'(candidate_left) + 12'(candidate_right))
                       && ({candidate_score, 1'b0} > 12'(candidate_up) + 12'(candidate_down))
  );

  // The weight-16 bit is taken from the equality alone.
  step_within_sixteen : assert property (
      @(posedge gated_clk) disable iff (reset)
      divider_load |-> (12'(magnitude_x) <= curvature_x) && ((12'(magnitude_x) == curvature_x) == equal_x)
                       && (12'(magnitude_y) <= curvature_y) && ((12'(magnitude_y) == curvature_y) == equal_y)
  );

  stream_holds_for_signature : assert property (
      @(posedge clk) disable iff (reset) corner_load |-> !signature_upper
  );

endmodule
