// Queue of corners between the peak finder and the lattice fitter.
module corner_queue #(
    // Deep enough that the fitter's work on the corners queued when the peak
    // finder stalls outlasts its scan of two map rows (specification, Frame
    // buffers and the frame schedule).
    parameter int DEPTH = 40
) (
    input  logic        clk,
    // The checks are disabled in reset, which lint takes for a synchronous use.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        reset,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        scan_en,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic        in_end,
    input  logic [10:0] in_x,
    input  logic [10:0] in_y,
    input  logic        in_polarity,
    input  logic [3:0]  in_orientation,
    output logic        out_valid,
    input  logic        out_ready,
    output logic        out_end,
    output logic [10:0] out_x,
    output logic [10:0] out_y,
    output logic        out_polarity,
    output logic [3:0]  out_orientation
);

  localparam int POINTER = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT   = $clog2(DEPTH + 1);

  localparam logic [POINTER-1:0] LAST  = POINTER'(DEPTH - 1);
  localparam logic [COUNT-1:0]   LIMIT = COUNT'(DEPTH);

  // POINTERS
  // The end token takes no entry. It is held in end_held and leaves once
  // every corner before it has left, so the fitter sees the frame's order.
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [COUNT-1:0]   count;
  logic               end_held;
  logic               push;
  logic               pop;

  assign in_ready  = (count != LIMIT) && !end_held;
  assign push      = in_valid && in_ready && !in_end;
  assign pop       = out_valid && out_ready && !out_end;
  assign out_valid = (count != '0) || end_held;
  assign out_end   = (count == '0) && end_held;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      end_held      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT'(push) - COUNT'(pop);

      if (in_valid && in_ready && in_end) begin
        end_held <= 1'b1;
      end else if (out_valid && out_ready && out_end) begin
        end_held <= 1'b0;
      end
    end
  end

  // ENTRIES
  // Each entry loads on its own gated clock, which costs one gate an entry
  // instead of a hold multiplexer on every bit.
  logic [DEPTH-1:0][26:0] entries;

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic entry_clock;

    clock_gate u_gate (
        .clk        (clk),
        .enable     (push && (write_pointer == POINTER'(e))),
        .test_enable(scan_en),
        .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entries[e] <= {in_x, in_y, in_polarity, in_orientation};
    end
  end

  assign {out_x, out_y, out_polarity, out_orientation} = entries[read_pointer];

  // CHECKS
  corner_held_until_taken : assert property (
      @(posedge clk) disable iff (reset) (out_valid && !out_ready) |=> out_valid && $stable(out_end)
                                           && (out_end || $stable({out_x, out_y, out_polarity, out_orientation}))
  );

  nothing_after_end : assert property (
      @(posedge clk) disable iff (reset) end_held |-> !push
  );

endmodule
