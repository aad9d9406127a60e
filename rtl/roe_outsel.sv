module roe_outsel (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              active,
  input  logic [1:0]        cfg_mode,

  input  logic [3:0]        word_valid,
  input  logic [3:0][255:0] word_data,
  input  logic [3:0]        word_first,
  input  logic [3:0]        word_last,
  output logic [3:0]        take,
  output logic              word_bubble,
  output logic              word_ready,
  output logic              word_idle,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [255:0]      out_data,
  output logic [1:0]        out_channel,
  output logic              out_first,
  output logic              out_last
);

  logic [1:0] select;
  logic [1:0] last_channel;
  logic       out_load;
  logic       selected;
  logic       no_word;
  logic       last_word;

  assign out_load = out_ready | !out_valid;
  assign selected = word_valid[select];
  assign no_word = !(|word_valid);
  assign last_word = word_valid == 4'(1 << last_channel);

  // a word completes only into free registers, or as the last channel's word leaves
  assign word_bubble = no_word | (last_word & !out_valid);
  assign word_ready = last_word;
  assign word_idle = no_word & !out_valid;

  for (genvar c = 0; c < 4; c++) begin : g_take
    assign take[c] = out_load && word_valid[c] && select == 2'(c);
  end

  logic unit_clk;
  logic data_clk;

  roe_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // the mode is static for a readout, so a copy stands beside its users, far from the registers
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_channel <= 2'd0;
    end else begin
      last_channel <= cfg_mode[1] ? 2'd3 : {1'b0, cfg_mode[0]};
    end
  end

  // channel order
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= 2'd0;
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= selected;
      if (selected) begin
        select <= (select == last_channel) ? 2'd0 : select + 2'd1;
      end
    end
  end

  // output register, out_ready in the last gate only
  logic data_load;

  (* keep *) logic data_if_ready;
  (* keep *) logic data_if_stalled;

  assign data_if_ready = selected;
  assign data_if_stalled = selected & !out_valid;
  assign data_load = (data_if_ready & out_ready) | data_if_stalled;

  roe_clock_gate u_data_gate (
    .clk         (unit_clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_channel <= 2'd0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_data <= word_data[select];
      out_channel <= select;
      out_first <= word_first[select];
      out_last <= word_last[select];
    end
  end

  // words complete together and leave from the select pointer on
  in_order : assert property (@(posedge clk) disable iff (!rst_n) |word_valid |-> selected);

endmodule
