// Builds the window log table in the two log banks after every core reset.
module log_table_builder (
    input  logic        clk,
    input  logic        reset,
    output logic [1:0]  write,
    output logic [8:0]  write_address,
    output logic [31:0] write_data,
    output logic        table_ready
);

  // SEQUENCE STATE
  logic [9:0] window;      // m[p .. p+9], entry written this cycle
  logic [9:0] place;
  logic       zero_entry;  // last write, entry 0

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      window      <= 10'd1;
      place       <= '0;
      zero_entry  <= 1'b0;
      table_ready <= 1'b0;
    end else if (!table_ready) begin
      if (zero_entry) begin
        table_ready <= 1'b1;
      end else if (place == 10'd1022) begin
        window     <= '0;
        place      <= '0;
        zero_entry <= 1'b1;
      end else begin
        window <= {window[0] ^ window[3], window[9:1]};
        place  <= place + 10'd1;
      end
    end
  end

  // WRITE PORT
  assign write[0]      = !table_ready && !window[9];
  assign write[1]      = !table_ready && window[9];
  assign write_address = window[8:0];
  assign write_data    = {21'd0, !zero_entry, place};

endmodule
