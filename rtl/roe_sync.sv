module roe_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      q <= 1'b0;
    end else begin
      first_stage <= d;
      q <= first_stage;
    end
  end

endmodule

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
