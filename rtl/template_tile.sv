// Template tile: window, ternary template and score of one orientation.
module template_tile (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         sweep_active,
    input  logic [63:0]  column,
    input  logic         template_write,
    input  logic [1:0]   template_word,
    input  logic [31:0]  template_write_data,
    input  logic [3:0]   template_write_strobe,
    output logic [127:0] template_terms,
    output logic [13:0]  magnitude,
    output logic         polarity
);

  // The bit heap holds S + 16384, which lies in 64 to 32,704, so 15 columns
  // hold it. The top column gets no adders: it is still empty when the heap
  // ends, and only the final adder sets bit 14.
  localparam int COLUMNS    = 15;
  localparam int TOP        = COLUMNS - 1;
  localparam int CUT_LEVEL  = 5;   // heap levels before the first register
  localparam int MAX_LEVELS = 15;
  localparam int STRIDE     = COLUMNS + 1;

  typedef int shape_t[(MAX_LEVELS+1)*STRIDE];

  // HEAP SHAPE
  // Each level puts three bits of a column into a full adder, and a last pair
  // into a half adder. A column holds its sums, its passed bits and then the
  // carries of the column below.
  function automatic int full_adders(int bits, int heap_column);
    return (heap_column < TOP) ? bits / 3 : 0;
  endfunction

  function automatic int half_adders(int bits, int heap_column);
    return (heap_column < TOP && bits > 2 && bits % 3 == 2) ? 1 : 0;
  endfunction

  function automatic int passed(int bits, int heap_column);
    return bits - 3 * full_adders(bits, heap_column) - 2 * half_adders(bits, heap_column);
  endfunction

  function automatic int kept(int bits, int heap_column);
    return full_adders(bits, heap_column) + half_adders(bits, heap_column) + passed(bits, heap_column);
  endfunction

  function automatic int carried(int bits, int heap_column);
    return full_adders(bits, heap_column) + half_adders(bits, heap_column);
  endfunction

  // Column 0 starts with the terms and the +1 of every subtracted term,
  // columns 1 to 7 with the terms, column 8 with the inverted sign of every
  // term.
  function automatic shape_t heights();
    shape_t shape;
    for (int j = 0; j < STRIDE; j++) begin
      shape[j] = (j == 0) ? 128 : (j <= 8) ? 64 : 0;
    end
    for (int l = 1; l <= MAX_LEVELS; l++) begin
      shape[l*STRIDE] = kept(shape[(l-1)*STRIDE], 0);
      for (int j = 1; j < STRIDE; j++) begin
        shape[l*STRIDE+j] = 0;
        if (j < COLUMNS) begin
          shape[l*STRIDE+j] = kept(shape[(l-1)*STRIDE+j], j) + carried(shape[(l-1)*STRIDE+j-1], j - 1);
        end
      end
    end
    return shape;
  endfunction

  localparam shape_t HEIGHT = heights();

  function automatic shape_t offsets();
    shape_t shape;
    for (int l = 0; l <= MAX_LEVELS; l++) begin
      shape[l*STRIDE] = 0;
      for (int j = 1; j < STRIDE; j++) begin
        shape[l*STRIDE+j] = shape[l*STRIDE+j-1] + HEIGHT[l*STRIDE+j-1];
      end
    end
    return shape;
  endfunction

  localparam shape_t OFFSET = offsets();

  // The heap ends at three rows, which the final adder takes at once.
  function automatic int last_level();
    int found;
    found = MAX_LEVELS;
    for (int l = MAX_LEVELS; l >= 0; l--) begin
      int tallest;
      tallest = 0;
      for (int j = 0; j < COLUMNS; j++) begin
        if (HEIGHT[l*STRIDE+j] > tallest) begin
          tallest = HEIGHT[l*STRIDE+j];
        end
      end
      if (tallest <= 3) begin
        found = l;
      end
    end
    return found;
  endfunction

  localparam int LAST_LEVEL = last_level();

  // CLOCK GATES
  logic window_clock;
  logic template_clock;

  clock_gate u_window_clock_gate (
      .clk        (clk),
      .enable     (sweep_active || reset),
      .test_enable(scan_en),
      .gated_clk  (window_clock)
  );

  clock_gate u_template_clock_gate (
      .clk        (clk),
      .enable     (template_write || reset),
      .test_enable(scan_en),
      .gated_clk  (template_clock)
  );

  // TEMPLATE
  // Each byte is decoded from the word number at a fixed place, because a
  // part select at a variable place is read wrongly by some front ends.
  logic [127:0] template_next;

  always_comb begin
    template_next = template_terms;
    for (int w = 0; w < 4; w++) begin
      for (int b = 0; b < 4; b++) begin
        if ((template_word == 2'(w)) && template_write_strobe[b]) begin
          template_next[32*w+8*b+:8] = template_write_data[8*b+:8];
        end
      end
    end
  end

  always_ff @(posedge template_clock or posedge reset) begin
    if (reset) begin
      template_terms <= '0;
    end else begin
      template_terms <= template_next;
    end
  end

  // WINDOW
  logic [7:0][63:0] window;  // window[u] is column u, row v in bits 8v+7:8v

  always_ff @(posedge window_clock) begin
    window <= {column, window[7:1]};
  end

  // TERM SELECT
  // A subtracted term enters as the inverted pixel, and its +1 and the sign
  // correction join the heap in columns 0 and 8.
  logic [63:0]      add;
  logic [63:0]      subtract;
  logic [63:0][7:0] term;

  for (genvar n = 0; n < 64; n++) begin : terms
    assign add[n]      = template_terms[2*n+:2] == 2'b01;
    assign subtract[n] = template_terms[2*n+:2] == 2'b10;
    for (genvar i = 0; i < 8; i++) begin : bits
      assign term[n][i] = window[n%8][8*(n/8)+i] ? add[n] : subtract[n];
    end
  end

  // CARRY-SAVE TREE
  for (genvar l = 0; l <= LAST_LEVEL; l++) begin : level
    logic [OFFSET[l*STRIDE+COLUMNS]-1:0] heap;

    if (l == 0) begin : start
      always_comb begin
        for (int j = 0; j < 8; j++) begin
          for (int n = 0; n < 64; n++) begin
            heap[OFFSET[j]+n] = term[n][j];
          end
        end
        heap[64+:64]        = subtract;
        heap[OFFSET[8]+:64] = ~subtract;
      end

    end else begin : reduce
      logic [OFFSET[l*STRIDE+COLUMNS]-1:0] reduced;

      always_comb begin
        for (int j = 0; j < COLUMNS; j++) begin
          int full;
          int half;
          int source;
          int target;
          int carries;
          full    = full_adders(HEIGHT[(l-1)*STRIDE+j], j);
          half    = half_adders(HEIGHT[(l-1)*STRIDE+j], j);
          source  = OFFSET[(l-1)*STRIDE+j];
          target  = OFFSET[l*STRIDE+j];
          carries = OFFSET[l*STRIDE+j+1] + kept(HEIGHT[(l-1)*STRIDE+j+1], j + 1);

          for (int f = 0; f < full; f++) begin
            logic [2:0] inputs;
            inputs = level[l-1].heap[source+3*f+:3];
            reduced[target+f]  = ^inputs;
            reduced[carries+f] = (inputs[0] & inputs[1]) | (inputs[2] & (inputs[0] | inputs[1]));
          end

          if (half > 0) begin
            logic [1:0] pair;
            pair = level[l-1].heap[source+3*full+:2];
            reduced[target+full]  = ^pair;
            reduced[carries+full] = &pair;
          end

          for (int p = 0; p < passed(HEIGHT[(l-1)*STRIDE+j], j); p++) begin
            reduced[target+full+half+p] = level[l-1].heap[source+3*full+2*half+p];
          end
        end
      end

      if (l == CUT_LEVEL) begin : stage
        always_ff @(posedge window_clock) begin
          heap <= reduced;
        end
      end else begin : wires
        assign heap = reduced;
      end
    end
  end

  // HEAP ROWS
  // The last levels end on three rows, which are registered before the final
  // adder, so that neither register stage holds more than five heap levels.
  logic [2:0][COLUMNS-1:0] rows;
  logic [2:0][COLUMNS-1:0] rows_held;

  always_comb begin
    rows = '0;
    for (int r = 0; r < 3; r++) begin
      for (int j = 0; j < COLUMNS; j++) begin
        if (HEIGHT[LAST_LEVEL*STRIDE+j] > r) begin
          rows[r][j] = level[LAST_LEVEL].heap[OFFSET[LAST_LEVEL*STRIDE+j]+r];
        end
      end
    end
  end

  always_ff @(posedge window_clock) begin
    rows_held <= rows;
  end

  // MAGNITUDE
  // The rows hold S + 16384. The negated sum ~r0 + ~r1 + ~r2 + 3 is formed
  // beside the sum, so that |S| is a select rather than an adder behind an
  // adder: where S < 0, |S| is the negated sum less 16384, its low 14 bits.
  logic [COLUMNS-1:0] heap_sum;
  logic [13:0]        heap_negated;
  logic               negative;

  assign heap_sum     = rows_held[0] + rows_held[1] + rows_held[2];
  assign heap_negated = ~rows_held[0][13:0] + ~rows_held[1][13:0] + ~rows_held[2][13:0] + 14'd3;
  assign negative     = ~heap_sum[TOP];

  always_ff @(posedge window_clock) begin
    magnitude <= negative ? heap_negated[13:0] : heap_sum[13:0];
    polarity  <= negative;
  end

endmodule
