module roe_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         active,
  input  logic [1:0]   cfg_mode,

  input  logic         out_ready,
  input  logic         word_bubble,
  input  logic         word_ready,
  input  logic         word_idle,
  output logic         xbar_bubble,
  output logic         xbar_ready,
  output logic         xbar_idle,

  input  logic         read_valid,
  input  logic [255:0] read_data,
  input  logic         read_first,
  input  logic         read_last,
  input  logic [3:0]   read_offset,
  input  logic [1:0]   read_phase,

  output logic         chunk_valid,
  output logic [255:0] chunk_data,
  output logic [3:0]   chunk_rotate,
  output logic [15:0]  chunk_window,
  output logic [15:0]  chunk_split,
  output logic         chunk_complete,
  output logic         chunk_first,
  output logic         chunk_last
);

  // channel c of four sits at lane 4 * {c[0], c[1]}, channel c of two at lane 8 * c
  function automatic int source_two(int lane);
    return (lane % 8) * 2 + lane / 8;
  endfunction

  function automatic int source_four(int lane);
    return (lane % 4) * 4 + ((lane / 4) % 2) * 2 + lane / 8;
  endfunction

  logic four;
  logic two;


  // lane permutation
  logic [255:0] lanes;

  for (genvar x = 0; x < 16; x++) begin : g_lane
    assign lanes[16*x +: 16] = four ? read_data[16*source_four(x) +: 16]
                             : two  ? read_data[16*source_two(x) +: 16]
                             : read_data[16*x +: 16];
  end

  // shift, window and completion of the beat, common to every channel
  logic [3:0] rotate;
  logic [3:0] width;
  logic [1:0] phase;
  logic       phase_last;
  logic       no_offset;
  logic       complete;
  logic       opening;
  logic       word_first;
  logic [15:0] window;
  logic [15:0] split;

  always_comb begin
    if (four) begin
      rotate = {read_phase, 2'b00} - {2'b00, read_offset[3:2]};
      width = 4'd4;
      phase = read_phase;
      phase_last = read_phase == 2'd3;
      no_offset = read_offset[3:2] == 2'd0;
    end else if (two) begin
      rotate = {read_phase[0], 3'b000} - {1'b0, read_offset[3:1]};
      width = 4'd8;
      phase = {1'b0, read_phase[0]};
      phase_last = read_phase[0];
      no_offset = read_offset[3:1] == 3'd0;
    end else begin
      rotate = 4'd0 - read_offset;
      width = 4'd0;
      phase = 2'd0;
      phase_last = 1'b1;
      no_offset = read_offset == 4'd0;
    end
  end

  assign complete = no_offset ? phase_last : (phase == 2'd0 && !read_first);
  assign word_first = complete & (read_first | opening);

  // width 0 stands for all 16 lanes
  for (genvar i = 0; i < 16; i++) begin : g_mask
    assign window[i] = width == 4'd0 || (4'(i) - rotate) < width;
  end

  assign split = 16'hffff << rotate;

  // stage enable, out_ready in the last gate only
  logic xbar_load;
  logic xbar_clk;
  logic data_clk;
  logic data_load;

  (* keep *) logic data_if_ready;
  (* keep *) logic data_if_stalled;

  assign xbar_bubble = !chunk_valid | !chunk_complete | word_bubble;
  assign xbar_ready = word_ready;
  assign xbar_load = (xbar_ready & out_ready) | xbar_bubble;
  assign xbar_idle = !chunk_valid & word_idle;

  assign data_if_ready = read_valid & (xbar_bubble | xbar_ready);
  assign data_if_stalled = read_valid & xbar_bubble;
  assign data_load = (data_if_ready & out_ready) | data_if_stalled;

  roe_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (xbar_clk)
  );

  // the mode is static for a readout, so a copy stands beside its users, far from the registers
  always_ff @(posedge xbar_clk or negedge rst_n) begin
    if (!rst_n) begin
      four <= 1'b0;
      two <= 1'b0;
    end else begin
      four <= cfg_mode[1];
      two <= !cfg_mode[1] & cfg_mode[0];
    end
  end

  always_ff @(posedge xbar_clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      opening <= 1'b0;
    end else if (xbar_load) begin
      chunk_valid <= read_valid;
      if (read_valid) begin
        opening <= (opening | read_first) & !complete;
      end
    end
  end

  roe_clock_gate u_data_gate (
    .clk         (xbar_clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_data <= '0;
      chunk_rotate <= 4'd0;
      chunk_window <= 16'd0;
      chunk_split <= 16'd0;
      chunk_complete <= 1'b0;
      chunk_first <= 1'b0;
      chunk_last <= 1'b0;
    end else begin
      chunk_data <= lanes;
      chunk_rotate <= rotate;
      chunk_window <= window;
      chunk_split <= split;
      chunk_complete <= complete;
      chunk_first <= word_first;
      chunk_last <= read_last;
    end
  end

endmodule
