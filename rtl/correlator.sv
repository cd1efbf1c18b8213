// Correlator: sweeps a frame, scores every window position and writes the map.
module correlator #(
    parameter int ORIENTATIONS = 8
) (
    input  logic                        clk,
    // The checks are disabled in reset, which lint takes for a synchronous use.
    /* verilator lint_off SYNCASYNCNET */
    input  logic                        reset,
    /* verilator lint_on SYNCASYNCNET */
    input  logic                        scan_en,
    input  logic                        sweep_start,
    input  logic                        sweep_buffer,
    input  logic [3:0]                  score_shift,
    input  logic [ORIENTATIONS-1:0]     template_write,
    input  logic [1:0]                  template_word,
    input  logic [31:0]                 template_write_data,
    input  logic [3:0]                  template_write_strobe,
    output logic [ORIENTATIONS*128-1:0] template_terms,
    output logic                        frame_read_enable,
    output logic [7:0][7:0]             frame_read_address,
    input  logic [7:0][31:0]            frame_read_data,
    output logic [3:0]                  map_write,
    output logic [8:0]                  map_write_address,
    output logic [3:0]                  map_write_mask,
    output logic [31:0]                 map_write_data,
    output logic [5:0]                  rows_written,
    output logic                        idle,
    output logic [3:0]                  frame_orientation,
    output logic [31:0]                 map_signature
);

  localparam int LAST_ROW       = 56;
  localparam int LAST_POSITION  = 56;
  localparam int WINDOW_COLUMNS = 8;
  localparam int KEY_WIDTH      = 11;
  localparam int WORDS_PER_ROW  = 29;

  // COLUMN READER
  // Bank b holds window row (b - py) mod 8, which lies one row group further
  // down for the banks below py mod 8. Each row step moves the top row's bank
  // to the next group.
  logic            reading;
  logic            read_buffer;
  logic [5:0]      read_row;
  logic [5:0]      read_column;
  logic [7:0][2:0] read_group;
  logic            row_done;
  logic            completes_position;

  assign row_done           = read_column == 6'd63;
  assign completes_position = reading && read_column >= 6'(WINDOW_COLUMNS - 1);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      reading     <= 1'b0;
      read_buffer <= 1'b0;
      read_row    <= '0;
      read_column <= '0;
      read_group  <= '0;
    end else if (sweep_start) begin
      reading     <= 1'b1;
      read_buffer <= sweep_buffer;
      read_row    <= '0;
      read_column <= '0;
      read_group  <= '0;
    end else if (reading) begin
      read_column <= read_column + 6'd1;
      if (row_done) begin
        read_row <= read_row + 6'd1;
        for (int b = 0; b < 8; b++) begin
          if (read_row[2:0] == 3'(b)) begin
            read_group[b] <= read_group[b] + 3'd1;
          end
        end
        if (read_row == 6'(LAST_ROW)) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // A word holds four columns. Each bank is read at even columns only, and
  // the capture register holds the word for the odd column after. One read a
  // word would leave the last column's data three cycles old and its map
  // write 12 cycles after the read, beyond the ten allowed.
  assign frame_read_enable = reading && !read_column[0];

  for (genvar b = 0; b < 8; b++) begin : read_addresses
    assign frame_read_address[b] = {read_buffer, read_group[b], read_column[5:2]};
  end

  // COLUMN BUS
  // The byte and rotation of a read are used two cycles later, when its data
  // leave the bank's capture register.
  logic [1:0]      read_byte;
  logic [2:0]      read_rotation;
  logic [1:0]      data_byte;
  logic [2:0]      data_rotation;
  logic [7:0][7:0] bank_byte;
  logic [7:0][7:0] column_bus;

  always_ff @(posedge clk) begin
    read_byte     <= read_column[1:0];
    read_rotation <= read_row[2:0];
    data_byte     <= read_byte;
    data_rotation <= read_rotation;
  end

  for (genvar b = 0; b < 8; b++) begin : byte_select
    assign bank_byte[b] = frame_read_data[b][8*data_byte+:8];
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 8; v++) begin
      column_bus[v] <= bank_byte[3'(v)+data_rotation];
    end
  end

  // POSITION PIPELINE
  // Bit k marks a completed position k cycles after its last column was read.
  logic [8:1] position_valid;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      position_valid <= '0;
    end else begin
      position_valid <= {position_valid[7:1], completes_position};
    end
  end

  // TILES
  logic [ORIENTATIONS-1:0][13:0] tile_magnitude;
  logic [ORIENTATIONS-1:0]       tile_polarity;

  for (genvar k = 0; k < ORIENTATIONS; k++) begin : tiles
    template_tile u_tile (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .sweep_active         (~idle),
        .column               (column_bus),
        .template_write       (template_write[k]),
        .template_word        (template_word),
        .template_write_data  (template_write_data),
        .template_write_strobe(template_write_strobe),
        .template_terms       (template_terms[128*k+:128]),
        .magnitude            (tile_magnitude[k]),
        .polarity             (tile_polarity[k])
    );
  end

  // SCORES
  // The shift and saturation of each tile's magnitude sit beside the compare,
  // in the cycle that carries the long wires from the tiles.
  logic [ORIENTATIONS-1:0][10:0] compare_score;
  logic [ORIENTATIONS-1:0]       compare_polarity;

  for (genvar k = 0; k < ORIENTATIONS; k++) begin : scores
    logic [13:0] shifted;

    assign shifted = tile_magnitude[k] >> score_shift;

    always_ff @(posedge clk) begin
      compare_score[k]    <= (|shifted[13:11]) ? 11'h7FF : shifted[10:0];
      compare_polarity[k] <= tile_polarity[k];
    end
  end

  // Each orientation has one key, compared once with every other key. An
  // orientation wins when its key is greater than those of all lower
  // orientations and no higher orientation has a greater key, so exactly one
  // wins and a tie goes to the lower index. All comparisons run side by side,
  // which keeps the cycle shallow.
  logic [ORIENTATIONS-1:0][KEY_WIDTH-1:0]    key;
  logic [ORIENTATIONS-1:0][ORIENTATIONS-1:0] upper_greater;  // [upper][lower]
  logic [ORIENTATIONS-1:0]                   wins;
  logic [15:0]                               best_entry;

  for (genvar k = 0; k < ORIENTATIONS; k++) begin : keys
    assign key[k] = compare_score[k];
  end

  for (genvar upper = 0; upper < ORIENTATIONS; upper++) begin : upper_keys
    for (genvar lower = 0; lower < ORIENTATIONS; lower++) begin : lower_keys
      if (lower < upper) begin : pair
        assign upper_greater[upper][lower] = key[upper] > key[lower];
      end else begin : none
        assign upper_greater[upper][lower] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < ORIENTATIONS; k++) begin
      wins[k] = 1'b1;
      for (int j = 0; j < ORIENTATIONS; j++) begin
        if (j < k) begin
          wins[k] = wins[k] & upper_greater[k][j];
        end
        if (j > k) begin
          wins[k] = wins[k] & ~upper_greater[j][k];
        end
      end
    end
  end

  always_comb begin
    best_entry = '0;
    for (int k = 0; k < ORIENTATIONS; k++) begin
      if (wins[k]) begin
        best_entry = best_entry | {compare_score[k], compare_polarity[k], 4'(k)};
      end
    end
  end

  // MAP WRITER
  // Row py goes to bank py mod 4 at word 29 (py div 4) + px div 2.
  logic [5:0]  write_column;
  logic [5:0]  write_row;
  logic [8:0]  row_base;
  logic        write_row_done;
  logic [15:0] entry;
  logic        entry_valid;
  logic        entry_row_done;
  logic        entry_last;
  logic        upper_half;

  assign write_row_done = write_column == 6'(LAST_POSITION);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_column <= '0;
      write_row    <= '0;
      row_base     <= '0;
    end else if (sweep_start) begin
      write_column <= '0;
      write_row    <= '0;
      row_base     <= '0;
    end else if (position_valid[8]) begin
      if (write_row_done) begin
        write_column <= '0;
        write_row    <= write_row + 6'd1;
        if (write_row[1:0] == 2'd3) begin
          row_base <= row_base + 9'(WORDS_PER_ROW);
        end
      end else begin
        write_column <= write_column + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      map_write      <= '0;
      entry_row_done <= 1'b0;
      entry_last     <= 1'b0;
    end else begin
      map_write      <= position_valid[8] ? 4'b0001 << write_row[1:0] : 4'b0000;
      entry_row_done <= position_valid[8] && write_row_done;
      entry_last     <= position_valid[8] && write_row_done && write_row == 6'(LAST_ROW);
    end
  end

  always_ff @(posedge clk) begin
    map_write_address <= row_base + 9'(write_column[5:1]);
    upper_half        <= write_column[0];
    entry             <= best_entry;
  end

  assign entry_valid    = |map_write;
  assign map_write_mask = {upper_half, upper_half, ~upper_half, ~upper_half};
  assign map_write_data = {entry, entry};

  // MAP SIGNATURE
  logic [31:0] signature;

  signature_crc #(
      .WIDTH(16)
  ) u_signature (
      .clk   (clk),
      .clear (sweep_start),
      .update(entry_valid),
      .data  (entry),
      .crc   (signature)
  );

  // FRAME ORIENTATION
  // Starting from score 0 at orientation 0 with a strict compare keeps the
  // first position that holds the greatest score.
  logic [10:0] best_score;
  logic [3:0]  best_orientation;

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      best_score       <= '0;
      best_orientation <= '0;
    end else if (entry_valid && entry[15:5] > best_score) begin
      best_score       <= entry[15:5];
      best_orientation <= entry[3:0];
    end
  end

  // SWEEP END
  logic finishing;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      rows_written      <= '0;
      finishing         <= 1'b0;
      idle              <= 1'b1;
      frame_orientation <= '0;
      map_signature     <= '0;
    end else begin
      finishing <= entry_last;
      if (sweep_start) begin
        rows_written <= '0;
      end else if (entry_row_done) begin
        rows_written <= rows_written + 6'd1;
      end
      if (sweep_start) begin
        idle <= 1'b0;
      end else if (finishing) begin
        idle <= 1'b1;
      end
      if (finishing) begin
        frame_orientation <= best_orientation;
        map_signature     <= signature;
      end
    end
  end

  // ASSERTIONS
  // Every column's word was read in its own cycle or the one before.
  assert property (@(posedge clk) disable iff (reset) reading |-> frame_read_enable || $past(frame_read_enable));

  // The next sweep starts only after this one has ended.
  assert property (@(posedge clk) disable iff (reset) sweep_start |-> idle);

  // Templates and the score shift hold still while positions are in flight.
  assert property (@(posedge clk) disable iff (reset) !idle |-> template_write == '0);
  assert property (@(posedge clk) disable iff (reset) !idle && $past(!idle) |-> $stable(score_shift));

  // Every position is written exactly nine cycles after the cycle of its last
  // column, at the bank, word and half of its map entry. A reset leaves idle
  // at 1, so the forward check skips the positions that a reset dropped.
  assert property (@(posedge clk) disable iff (reset)
      $past(completes_position, 9) && !idle |-> map_write != 4'b0000);
  assert property (@(posedge clk) disable iff (reset)
      map_write != 4'b0000 |-> $past(completes_position, 9));
  assert property (@(posedge clk) disable iff (reset)
      map_write != 4'b0000 |-> map_write == $past(4'b0001 << read_row[1:0], 9));
  assert property (@(posedge clk) disable iff (reset)
      map_write != 4'b0000 |->
      map_write_address == $past(9'(WORDS_PER_ROW) * 9'(read_row[5:2]) + 9'(read_column[5:1]) + 9'(read_column[0]) - 9'd4, 9));
  assert property (@(posedge clk) disable iff (reset)
      map_write != 4'b0000 |-> map_write_mask == $past(read_column[0] ? 4'b0011 : 4'b1100, 9));

endmodule
