// two-flop synchronizer without a reset, for the pclk copies of the core's
// state, which presetn must leave standing; its input is defined during every
// reset, so it is defined two edges into one
module roe_sync_noreset (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
