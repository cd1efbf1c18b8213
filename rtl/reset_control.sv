// Synchronizes both resets and orders the core reset against the register port.
module reset_control (
    input  logic clk,
    input  logic axi_clk,
    input  logic rst_n,
    input  logic axi_rst_n,
    input  logic test_mode,
    output logic core_reset,
    output logic axi_reset,
    output logic core_available
);

  // SYNCHRONIZERS
  logic core_request;
  logic axi_request;

  reset_sync u_core_sync (
      .clk    (clk),
      .request(!rst_n),
      .synced (core_request)
  );

  reset_sync u_axi_sync (
      .clk    (axi_clk),
      .request(!axi_rst_n),
      .synced (axi_request)
  );

  // CORE REQUEST STRETCH
  // A request of one clk cycle must still span an axi_clk edge, so it is held
  // for at least four clk cycles.
  logic [1:0] stretch_count;
  logic       stretched;

  always_ff @(posedge clk) begin
    if (core_request) begin
      stretch_count <= 2'd3;
    end else if (stretch_count != 2'd0) begin
      stretch_count <= stretch_count - 2'd1;
    end
    stretched <= core_request || (stretch_count != 2'd0);
  end

  // CORE RESET
  // The core enters reset three cycles into the request, after the register
  // port has closed on an axi_clk edge, and leaves it when the request ends.
  logic [1:0] entry_delay;
  logic       core_reset_flop;

  always_ff @(posedge clk) begin
    entry_delay     <= {entry_delay[0], stretched};
    core_reset_flop <= stretched && entry_delay[1];
  end

  // The register port samples this level on its own edges, so that its
  // readies close on the same edge as its view of the core.
  assign core_available = !(stretched || core_reset_flop);

  // TEST BYPASS
  assign core_reset = test_mode ? !rst_n : core_reset_flop;
  assign axi_reset  = test_mode ? !axi_rst_n : axi_request;

  // CHECKS
  // At every axi_clk edge inside a core reset the port must have been closed
  // by the edge before.
  port_closed_before_reset : assert property (
      @(posedge axi_clk) core_reset_flop |-> $past(!core_available)
  );

endmodule
