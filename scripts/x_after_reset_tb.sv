`timescale 1ns/1ps

module roe_x_after_reset_tb;

  localparam real CLK_PERIOD = 7.27;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_NS = 60.0;
  localparam int CHECK_CYCLES = 64;

  logic clk = 0;
  logic pclk = 0;
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  // the offset keeps the two clocks' edges apart
  initial begin
    #1.301;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  logic rst_n = 1;
  logic presetn = 1;
  logic [31:0] axi_araddr;
  logic [3:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  logic axi_rready;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic out_valid;
  logic [255:0] out_data;
  logic [1:0] out_channel;
  logic out_first;
  logic out_last;
  logic [7:0] scan_out;

  // idle inputs, functional mode
  roe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b1),
    .axi_rdata     (256'd0),
    .axi_rid       (4'd0),
    .axi_rresp     (2'd0),
    .axi_rlast     (1'b0),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .seg_valid     (1'b0),
    .seg_index     (10'd0),
    .seg_pointer   (32'd0),
    .seg_timestamp (32'd0),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_data      (out_data),
    .out_channel   (out_channel),
    .out_first     (out_first),
    .out_last      (out_last),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  int failures = 0;

  task automatic known(string name, logic [255:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (failures < 20) $display("%t: %s[%0d] is %b", $realtime, name, bit_index, value[bit_index]);
        failures++;
        return;
      end
    end
  endtask

  // resets fall at 1 ns: an asynchronous reset needs an edge to act before the
  // first clock edge
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #1.0;
    rst_n = 0;
    presetn = 0;
    #(RESET_NS);
    rst_n = 1;
    presetn = 1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      known("axi_arvalid", axi_arvalid, 1);
      known("axi_rready", axi_rready, 1);
      known("apb_pready", apb_pready, 1);
      known("apb_pslverr", apb_pslverr, 1);
      known("out_valid", out_valid, 1);
      known("out_first", out_first, 1);
      known("out_last", out_last, 1);
      if (axi_arvalid === 1'b1) begin
        known("axi_arid", axi_arid, 4);
        known("axi_arlen", axi_arlen, 8);
        known("axi_arsize", axi_arsize, 3);
        known("axi_arburst", axi_arburst, 2);
        known("axi_araddr", axi_araddr, 32);
      end
      if (out_valid === 1'b1) known("out_channel", out_channel, 2);
    end
    if (failures == 0) begin
      $display("X AFTER RESET PASS %0d cycles of clk from %0.0f ns", CHECK_CYCLES, RESET_NS);
    end else begin
      $error("X AFTER RESET FAIL %0d unknown control outputs", failures);
    end
    $finish;
  end

endmodule
