// CRC-32 signature register, one data word a cycle, most significant bit first.
module signature_crc #(
    parameter int WIDTH = 16
) (
    input  logic             clk,
    input  logic             clear,
    input  logic             update,
    input  logic [WIDTH-1:0] data,
    output logic [31:0]      crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [31:0] START      = 32'hFFFF_FFFF;

  function automatic logic [31:0] step(logic [31:0] current, logic [WIDTH-1:0] word);
    logic [31:0] result;
    result = current;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      result = {result[30:0], 1'b0} ^ ((result[31] ^ word[i]) ? POLYNOMIAL : 32'h0);
    end
    return result;
  endfunction

  // Clear wins over a word presented in the same cycle.
  always_ff @(posedge clk) begin
    if (clear) begin
      crc <= START;
    end else if (update) begin
      crc <= step(crc, data);
    end
  end

endmodule
