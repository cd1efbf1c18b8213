// Pixel stream ingest into the frame banks, with the frame marker rules.
module pixel_ingest (
    input  logic        clk,
    // The checks are disabled in reset, which lint takes for a synchronous use.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        reset,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        enable,

    input  logic [31:0] pix_data,
    input  logic        pix_valid,
    input  logic        pix_frame_start,
    input  logic        pix_line_end,
    output logic        pix_ready,

    input  logic        fill_available,
    input  logic        fill_buffer,
    output logic        fill_start,
    output logic        fill_done,
    output logic        fill_abort,

    output logic        write,
    output logic [2:0]  write_bank,
    output logic [7:0]  write_address,
    output logic [31:0] write_data
);

  // BEAT REGISTERS
  logic        beat_valid;
  logic        beat_frame_start;
  logic        beat_line_end;
  logic [31:0] beat_data;
  logic [1:0]  enable_delay;

  // The rules act on a beat one cycle after it is accepted, and pix_ready is
  // set one cycle before the beats it admits are accepted. The rules therefore
  // take enable two cycles late, so that both see the same value.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      beat_valid   <= 1'b0;
      enable_delay <= 2'b00;
    end else begin
      beat_valid   <= pix_valid && pix_ready;
      enable_delay <= {enable_delay[0], enable};
    end
  end

  always_ff @(posedge clk) begin
    beat_frame_start <= pix_frame_start;
    beat_line_end    <= pix_line_end;
    beat_data        <= pix_data;
  end

  // FRAME RULES
  logic       in_frame;
  logic [9:0] beat_count;       // index of the next beat of the frame
  logic       taking;
  logic       line_last;
  logic       frame_start_beat;
  logic       start;
  logic       write_beat;
  logic       abort;
  logic       done;
  logic       in_frame_next;
  logic [9:0] beat_count_next;

  assign taking           = enable_delay[1];
  assign line_last        = (beat_count[3:0] == 4'd15);
  assign frame_start_beat = taking && beat_valid && beat_frame_start && !beat_line_end;

  // A frame start inside a frame restarts it in the same buffer.
  assign start      = frame_start_beat && (in_frame || fill_available);
  assign write_beat = taking && in_frame && beat_valid && !beat_frame_start && (beat_line_end == line_last);
  assign abort      = in_frame && (!taking || (beat_valid && (beat_frame_start || (beat_line_end != line_last))));
  assign done       = write_beat && (beat_count == 10'd1023);

  assign in_frame_next = start || (in_frame && !abort && !done);

  always_comb begin
    if (start) begin
      beat_count_next = 10'd1;
    end else if (write_beat) begin
      beat_count_next = beat_count + 10'd1;
    end else if (in_frame_next) begin
      beat_count_next = beat_count;
    end else begin
      beat_count_next = 10'd0;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      in_frame   <= 1'b0;
      beat_count <= '0;
    end else begin
      in_frame   <= in_frame_next;
      beat_count <= beat_count_next;
    end
  end

  assign fill_start = start;
  assign fill_done  = done;
  assign fill_abort = abort;

  // BANK WRITE
  // Beat n of the frame holds row n div 16, so it goes to bank (n div 16) mod 8
  // at word 128 B + 16 (n div 128) + n mod 16.
  logic [9:0] write_index;

  assign write_index = start ? 10'd0 : beat_count;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write <= 1'b0;
    end else begin
      write <= start || write_beat;
    end
  end

  always_ff @(posedge clk) begin
    write_bank    <= write_index[6:4];
    write_address <= {fill_buffer, write_index[9:7], write_index[3:0]};
    write_data    <= beat_data;
  end

  // READY
  // pix_ready must fall right after a beat that completes the frame when no
  // other buffer is free, so the beat now at the pins is judged before it is
  // registered. During a frame fill_available tells whether the other buffer
  // is free.
  logic next_is_last;
  logic input_completes;
  logic free_after;
  logic hold_off;

  assign next_is_last    = in_frame && !abort && ((write_beat && (beat_count == 10'd1022)) || (!beat_valid && (beat_count == 10'd1023)));
  assign input_completes = pix_valid && pix_ready && enable_delay[0] && next_is_last && !pix_frame_start && pix_line_end;
  assign free_after      = fill_available || (abort && !start);
  assign hold_off        = (input_completes && !fill_available) || (!in_frame_next && !free_after);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= !(enable && hold_off);
    end
  end

  // CHECKS
  start_finds_buffer : assert property (
      @(posedge clk) disable iff (reset) frame_start_beat && !in_frame |-> fill_available
  );

  restart_only_in_frame : assert property (
      @(posedge clk) disable iff (reset) (start && abort) |-> in_frame
  );

endmodule
