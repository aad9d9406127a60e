module roe_aligner #(
  parameter int CHANNEL = 0,
  localparam int LANES = (CHANNEL == 0) ? 16 : (CHANNEL == 1) ? 8 : 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               active,
  input  logic [1:0]         cfg_mode,

  input  logic               out_ready,
  input  logic               word_bubble,
  input  logic               word_ready,

  input  logic               chunk_valid,
  input  logic [16*LANES-1:0] chunk_data,
  input  logic [3:0]         chunk_rotate,
  input  logic [15:0]        chunk_window,
  input  logic [15:0]        chunk_split,
  input  logic               chunk_complete,
  input  logic               chunk_first,
  input  logic               chunk_last,

  input  logic               take,
  output logic               word_valid,
  output logic [255:0]       word_data,
  output logic               word_first,
  output logic               word_last
);

  // chunk accept, out_ready in the last gate of each enable only
  logic used;
  logic accept_if_ready;
  logic accept_if_stalled;

  (* keep *) logic [15:0] lane_if_ready;
  (* keep *) logic [15:0] lane_if_stalled;
  (* keep *) logic word_if_ready;
  (* keep *) logic word_if_stalled;

  assign accept_if_ready = (!chunk_complete | word_bubble | word_ready) & chunk_valid & used;
  assign accept_if_stalled = (!chunk_complete | word_bubble) & chunk_valid & used;

  assign lane_if_ready = {16{accept_if_ready}} & chunk_window;
  assign lane_if_stalled = {16{accept_if_stalled}} & chunk_window;
  assign word_if_ready = accept_if_ready & chunk_complete;
  assign word_if_stalled = accept_if_stalled & chunk_complete;

  // funnel shifter, log rotator over 16 lanes
  logic [255:0] stage [5];

  assign stage[0] = 256'(chunk_data);

  for (genvar s = 0; s < 4; s++) begin : g_rotate
    localparam int BITS = 16 << s;
    assign stage[s+1] = chunk_rotate[s] ? {stage[s][255-BITS:0], stage[s][255 -: BITS]} : stage[s];
  end

  logic unit_clk;

  roe_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // the mode is static for a readout, so a copy stands beside its users, far from the registers
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= 1'b0;
    end else begin
      used <= CHANNEL == 0 || (CHANNEL == 1 && cfg_mode != 2'd0) || cfg_mode[1];
    end
  end

  // assembly register, each lane gated by the window
  logic [255:0] assembly;

  for (genvar i = 0; i < 16; i++) begin : g_lane
    logic lane_clk;

    roe_clock_gate u_lane_gate (
      .clk         (unit_clk),
      .enable      ((lane_if_ready[i] & out_ready) | lane_if_stalled[i]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        assembly[16*i +: 16] <= 16'd0;
      end else begin
        assembly[16*i +: 16] <= stage[4][16*i +: 16];
      end
    end
  end

  // completed-word register
  logic word_clk;
  logic word_load;
  logic [255:0] merged;

  assign word_load = (word_if_ready & out_ready) | word_if_stalled;

  for (genvar i = 0; i < 16; i++) begin : g_merge
    assign merged[16*i +: 16] = chunk_split[i] ? stage[4][16*i +: 16] : assembly[16*i +: 16];
  end

  roe_clock_gate u_word_gate (
    .clk         (unit_clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_data <= merged;
      word_first <= chunk_first;
      word_last <= chunk_last;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (word_load) begin
      word_valid <= 1'b1;
    end else if (take) begin
      word_valid <= 1'b0;
    end
  end

  // the mode is fixed for a readout, so a completed word is always taken before the next one
  word_free : assert property (@(posedge clk) disable iff (!rst_n) word_load |-> !word_valid || take);

endmodule
