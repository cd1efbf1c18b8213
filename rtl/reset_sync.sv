// Two-flop synchronizer of a reset request, both edges taken on the clock.
module reset_sync (
    input  logic clk,
    input  logic request,
    output logic synced
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= request;
    synced      <= first_stage;
  end

endmodule
