module roe #(
  parameter int IDS = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  output logic [31:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [255:0] axi_rdata,
  input  logic [3:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  input  logic         seg_valid,
  input  logic [9:0]   seg_index,
  input  logic [31:0]  seg_pointer,
  input  logic [31:0]  seg_timestamp,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [1:0]   out_channel,
  output logic         out_first,
  output logic         out_last,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets; each domain sees the other's through the register block
  logic core_rst_n;
  logic apb_rst_n;

  roe_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_rst_n)
  );

  roe_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .scan_mode   (scan_mode),
    .reset_out_n (apb_rst_n)
  );

  // configuration copies and control in the clk domain
  logic         start;
  logic         stop;
  logic [1:0]   cfg_mode;
  logic [31:5]  cfg_base;
  logic [23:6]  cfg_length;
  logic [27:0]  cfg_pretrig;
  logic [9:0]   cfg_first;
  logic [10:0]  cfg_count;

  // status in the clk domain
  logic         busy;
  logic         done;
  logic         resp_err;
  logic         id_err;
  logic         range_err;

  // segment-table window in the clk domain
  logic         win_req;
  logic         win_write;
  logic         win_half;
  logic [9:0]   win_index;
  logic [31:0]  win_wdata;
  logic         win_done;
  logic [31:0]  win_rdata;

  roe_regs u_regs (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .start             (start),
    .stop              (stop),
    .cfg_mode          (cfg_mode),
    .cfg_base          (cfg_base),
    .cfg_length        (cfg_length),
    .cfg_pretrig       (cfg_pretrig),
    .cfg_first         (cfg_first),
    .cfg_count         (cfg_count),
    .busy              (busy),
    .done              (done),
    .resp_err          (resp_err),
    .id_err            (id_err),
    .range_err         (range_err),
    .win_req           (win_req),
    .win_write         (win_write),
    .win_half          (win_half),
    .win_index         (win_index),
    .win_wdata         (win_wdata),
    .win_done          (win_done),
    .win_rdata         (win_rdata)
  );

  // segment table
  logic         entry_req;
  logic [9:0]   entry_index;
  logic         entry_ack;
  logic [31:0]  entry_pointer;

  roe_segtab u_segtab (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .seg_valid     (seg_valid),
    .seg_index     (seg_index),
    .seg_pointer   (seg_pointer),
    .seg_timestamp (seg_timestamp),
    .entry_req     (entry_req),
    .entry_index   (entry_index),
    .entry_ack     (entry_ack),
    .entry_pointer (entry_pointer),
    .win_req       (win_req),
    .win_write     (win_write),
    .win_half      (win_half),
    .win_index     (win_index),
    .win_wdata     (win_wdata),
    .win_done      (win_done),
    .win_rdata     (win_rdata)
  );

  // walker: records, bursts and descriptors
  logic         active;
  logic         burst_valid;
  logic         burst_ready;
  logic [31:5]  burst_address;
  logic [3:0]   burst_length;
  logic [3:0]   burst_id;
  logic [9:0]   burst_end;
  logic         desc_valid;
  logic         desc_ready;
  logic [3:0]   desc_offset;
  logic         beat_resp_err;
  logic         beat_id_err;
  logic         drained_all;
  logic [9:0]   drain_count;
  logic [15:0]  id_open;
  logic         beat_taken;
  logic [3:0]   beat_id;
  logic         reads_idle;

  roe_walker #(
    .IDS (IDS)
  ) u_walker (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .stop          (stop),
    .cfg_mode      (cfg_mode),
    .cfg_base      (cfg_base),
    .cfg_length    (cfg_length),
    .cfg_pretrig   (cfg_pretrig),
    .cfg_first     (cfg_first),
    .cfg_count     (cfg_count),
    .entry_req     (entry_req),
    .entry_index   (entry_index),
    .entry_ack     (entry_ack),
    .entry_pointer (entry_pointer),
    .burst_valid   (burst_valid),
    .burst_ready   (burst_ready),
    .burst_address (burst_address),
    .burst_length  (burst_length),
    .burst_id      (burst_id),
    .burst_end     (burst_end),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_offset   (desc_offset),
    .beat_resp_err (beat_resp_err),
    .beat_id_err   (beat_id_err),
    .reads_idle    (reads_idle),
    .drained_all   (drained_all),
    .active        (active),
    .busy          (busy),
    .done          (done),
    .resp_err      (resp_err),
    .id_err        (id_err),
    .range_err     (range_err)
  );

  // reader: AR channel, credit and outstanding beats per ID

  roe_reader #(
    .IDS (IDS)
  ) u_reader (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .active        (active),
    .burst_valid   (burst_valid),
    .burst_ready   (burst_ready),
    .burst_address (burst_address),
    .burst_length  (burst_length),
    .burst_id      (burst_id),
    .burst_end     (burst_end),
    .drain_count   (drain_count),
    .id_open       (id_open),
    .beat_taken    (beat_taken),
    .beat_id       (beat_id),
    .reads_idle    (reads_idle),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready)
  );

  // reorder buffer
  logic         xbar_bubble;
  logic         xbar_ready;
  logic         xbar_idle;
  logic         read_valid;
  logic [255:0] read_data;
  logic         read_first;
  logic         read_last;
  logic [3:0]   read_offset;
  logic [1:0]   read_phase;

  roe_rob #(
    .IDS (IDS)
  ) u_rob (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .active          (active),
    .cfg_length      (cfg_length),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_offset     (desc_offset),
    .axi_rdata       (axi_rdata),
    .axi_rid         (axi_rid),
    .axi_rresp_error (axi_rresp[1]),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .id_open         (id_open),
    .beat_taken      (beat_taken),
    .beat_id         (beat_id),
    .beat_resp_err   (beat_resp_err),
    .beat_id_err     (beat_id_err),
    .drain_count     (drain_count),
    .drained_all     (drained_all),
    .out_ready       (out_ready),
    .xbar_bubble     (xbar_bubble),
    .xbar_ready      (xbar_ready),
    .xbar_idle       (xbar_idle),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .read_first      (read_first),
    .read_last       (read_last),
    .read_offset     (read_offset),
    .read_phase      (read_phase)
  );

  // crossbar
  logic         word_bubble;
  logic         word_ready;
  logic         word_idle;
  logic         chunk_valid;
  logic [255:0] chunk_data;
  logic [3:0]   chunk_rotate;
  logic [15:0]  chunk_window;
  logic [15:0]  chunk_split;
  logic         chunk_complete;
  logic         chunk_first;
  logic         chunk_last;

  roe_xbar u_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .active         (active),
    .cfg_mode       (cfg_mode),
    .out_ready      (out_ready),
    .word_bubble    (word_bubble),
    .word_ready     (word_ready),
    .word_idle      (word_idle),
    .xbar_bubble    (xbar_bubble),
    .xbar_ready     (xbar_ready),
    .xbar_idle      (xbar_idle),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_first     (read_first),
    .read_last      (read_last),
    .read_offset    (read_offset),
    .read_phase     (read_phase),
    .chunk_valid    (chunk_valid),
    .chunk_data     (chunk_data),
    .chunk_rotate   (chunk_rotate),
    .chunk_window   (chunk_window),
    .chunk_split    (chunk_split),
    .chunk_complete (chunk_complete),
    .chunk_first    (chunk_first),
    .chunk_last     (chunk_last)
  );

  // aligners, channel c takes its lanes from the crossbar register
  logic [3:0]         take;
  logic [3:0]         word_valid;
  logic [3:0][255:0]  word_data;
  logic [3:0]         word_first;
  logic [3:0]         word_last;

  roe_aligner #(
    .CHANNEL (0)
  ) u_aligner0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .active         (active),
    .cfg_mode       (cfg_mode),
    .out_ready      (out_ready),
    .word_bubble    (word_bubble),
    .word_ready     (word_ready),
    .chunk_valid    (chunk_valid),
    .chunk_data     (chunk_data[255:0]),
    .chunk_rotate   (chunk_rotate),
    .chunk_window   (chunk_window),
    .chunk_split    (chunk_split),
    .chunk_complete (chunk_complete),
    .chunk_first    (chunk_first),
    .chunk_last     (chunk_last),
    .take           (take[0]),
    .word_valid     (word_valid[0]),
    .word_data      (word_data[0]),
    .word_first     (word_first[0]),
    .word_last      (word_last[0])
  );

  roe_aligner #(
    .CHANNEL (1)
  ) u_aligner1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .active         (active),
    .cfg_mode       (cfg_mode),
    .out_ready      (out_ready),
    .word_bubble    (word_bubble),
    .word_ready     (word_ready),
    .chunk_valid    (chunk_valid),
    .chunk_data     (chunk_data[255:128]),
    .chunk_rotate   (chunk_rotate),
    .chunk_window   (chunk_window),
    .chunk_split    (chunk_split),
    .chunk_complete (chunk_complete),
    .chunk_first    (chunk_first),
    .chunk_last     (chunk_last),
    .take           (take[1]),
    .word_valid     (word_valid[1]),
    .word_data      (word_data[1]),
    .word_first     (word_first[1]),
    .word_last      (word_last[1])
  );

  roe_aligner #(
    .CHANNEL (2)
  ) u_aligner2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .active         (active),
    .cfg_mode       (cfg_mode),
    .out_ready      (out_ready),
    .word_bubble    (word_bubble),
    .word_ready     (word_ready),
    .chunk_valid    (chunk_valid),
    .chunk_data     (chunk_data[127:64]),
    .chunk_rotate   (chunk_rotate),
    .chunk_window   (chunk_window),
    .chunk_split    (chunk_split),
    .chunk_complete (chunk_complete),
    .chunk_first    (chunk_first),
    .chunk_last     (chunk_last),
    .take           (take[2]),
    .word_valid     (word_valid[2]),
    .word_data      (word_data[2]),
    .word_first     (word_first[2]),
    .word_last      (word_last[2])
  );

  roe_aligner #(
    .CHANNEL (3)
  ) u_aligner3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .active         (active),
    .cfg_mode       (cfg_mode),
    .out_ready      (out_ready),
    .word_bubble    (word_bubble),
    .word_ready     (word_ready),
    .chunk_valid    (chunk_valid),
    .chunk_data     (chunk_data[255:192]),
    .chunk_rotate   (chunk_rotate),
    .chunk_window   (chunk_window),
    .chunk_split    (chunk_split),
    .chunk_complete (chunk_complete),
    .chunk_first    (chunk_first),
    .chunk_last     (chunk_last),
    .take           (take[3]),
    .word_valid     (word_valid[3]),
    .word_data      (word_data[3]),
    .word_first     (word_first[3]),
    .word_last      (word_last[3])
  );

  // output select
  roe_outsel u_outsel (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .active      (active),
    .cfg_mode    (cfg_mode),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_first  (word_first),
    .word_last   (word_last),
    .take        (take),
    .word_bubble (word_bubble),
    .word_ready  (word_ready),
    .word_idle   (word_idle),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_channel (out_channel),
    .out_first   (out_first),
    .out_last    (out_last)
  );

  // chains are stitched after placement; the outputs stand in until then
  assign scan_out = 8'd0;

endmodule
