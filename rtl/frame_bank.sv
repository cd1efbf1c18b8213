// Frame bank: one 256 x 32 macro with a capture register on each read port.
module frame_bank (
    input  logic        clk,
    input  logic        port0_enable,
    input  logic        port0_write,
    input  logic [7:0]  port0_address,
    input  logic [31:0] port0_write_data,
    output logic [31:0] port0_read_data,
    input  logic        port1_enable,
    input  logic [7:0]  port1_address,
    output logic [31:0] port1_read_data
);

  logic [31:0] port0_macro_data;
  logic [31:0] port1_macro_data;
  logic        port0_read_pending;
  logic        port1_read_pending;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
      .clk0  (clk),
      .csb0  (~port0_enable),
      .web0  (~port0_write),
      .wmask0(4'b1111),
      .addr0 (port0_address),
      .din0  (port0_write_data),
      .dout0 (port0_macro_data),
      .clk1  (clk),
      .csb1  (~port1_enable),
      .addr1 (port1_address),
      .dout1 (port1_macro_data)
  );

  // READ CAPTURE
  // The macro drives its outputs unknown shortly after every rising edge, so
  // each capture loads exactly once after its read and holds otherwise.
  always_ff @(posedge clk) begin
    port0_read_pending <= port0_enable & ~port0_write;
    port1_read_pending <= port1_enable;
  end

  always_ff @(posedge clk) begin
    if (port0_read_pending) begin
      port0_read_data <= port0_macro_data;
    end
    if (port1_read_pending) begin
      port1_read_data <= port1_macro_data;
    end
  end

endmodule
