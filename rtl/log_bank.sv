// Log bank: one 512 x 32 macro, written on port 0 and read on port 1.
module log_bank (
    input  logic        clk,
    input  logic        port0_write,
    input  logic [8:0]  port0_address,
    input  logic [31:0] port0_write_data,
    input  logic        port1_enable,
    input  logic [8:0]  port1_address,
    output logic [31:0] port1_read_data
);

  logic [31:0] port0_unused_data;
  logic [31:0] port1_macro_data;
  logic        port1_read_pending;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
      .clk0  (clk),
      .csb0  (~port0_write),
      .web0  (~port0_write),
      .wmask0(4'b1111),
      .addr0 (port0_address),
      .din0  (port0_write_data),
      .dout0 (port0_unused_data),
      .clk1  (clk),
      .csb1  (~port1_enable),
      .addr1 (port1_address),
      .dout1 (port1_macro_data)
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    port1_read_pending <= port1_enable;
  end

  always_ff @(posedge clk) begin
    if (port1_read_pending) begin
      port1_read_data <= port1_macro_data;
    end
  end

endmodule
