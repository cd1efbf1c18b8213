// Frame bank: one 256 x 32 macro, written on port 0 and read on port 1.
module frame_bank (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        port0_write,
    input  logic [7:0]  port0_address,
    input  logic [31:0] port0_write_data,
    input  logic        port1_enable,
    input  logic        port1_sample,      // the read is the sampler's
    input  logic [7:0]  port1_address,
    output logic [31:0] port1_read_data,
    output logic [31:0] port1_sample_data
);

  logic [31:0] port0_unused_data;
  logic [31:0] port1_macro_data;
  logic        port1_read_pending;
  logic        port1_sample_pending;

  // MACRO CLOCK GATES
  // The macro draws its clock power on every edge of a port's clock, selected
  // or not, so each port's clock runs only in the cycles that access it.
  logic port0_clock_enable;
  logic port1_clock_enable;
  logic port0_clock;
  logic port1_clock;
  logic port0_select_n;
  logic port1_select_n;

  assign port0_select_n     = ~port0_write;
  assign port1_select_n     = ~port1_enable;
  assign port0_clock_enable = port0_write;
  assign port1_clock_enable = port1_enable;

  clock_gate u_port0_gate (
      .clk        (clk),
      .enable     (port0_clock_enable),
      .test_enable(test_enable),
      .gated_clk  (port0_clock)
  );

  clock_gate u_port1_gate (
      .clk        (clk),
      .enable     (port1_clock_enable),
      .test_enable(test_enable),
      .gated_clk  (port1_clock)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
      .clk0  (port0_clock),
      .csb0  (port0_select_n),
      .web0  (~port0_write),
      .wmask0(4'b1111),
      .addr0 (port0_address),
      .din0  (port0_write_data),
      .dout0 (port0_unused_data),
      .clk1  (port1_clock),
      .csb1  (port1_select_n),
      .addr1 (port1_address),
      .dout1 (port1_macro_data)
  );

  // READ CAPTURE
  // Each capture loads exactly once after its read and holds otherwise, since
  // the macro drives its outputs unknown shortly after every rising edge of
  // its port clock. The sampler's reads have a capture of their own, so the
  // word that the correlator holds for its odd column survives them.
  always_ff @(posedge clk) begin
    port1_read_pending   <= port1_enable & ~port1_sample;
    port1_sample_pending <= port1_enable & port1_sample;
  end

  always_ff @(posedge clk) begin
    if (port1_read_pending) begin
      port1_read_data <= port1_macro_data;
    end
    if (port1_sample_pending) begin
      port1_sample_data <= port1_macro_data;
    end
  end

  // HAZARD
  // A read of the word being written in the same cycle returns undefined data.
  assert property (@(posedge clk) port0_write && port1_enable |-> port0_address != port1_address);

  // GATED CLOCKS
  // Every edge that reaches the macro finds its port selected, unless scan or
  // test mode runs the macro clocks free.
  port0_clock_when_selected : assert property (
      @(posedge port0_clock) !port0_select_n || test_enable
  );

  port1_clock_when_selected : assert property (
      @(posedge port1_clock) !port1_select_n || test_enable
  );

endmodule
