`timescale 1ns/1ps

module roe_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 1024;
  localparam int MARGIN = 128;
  localparam real PERIOD = 40.0;

  // shared test clock
  logic clock = 0;
  initial forever #(PERIOD / 2.0) clock = ~clock;

  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;
  logic [31:0] apb_prdata;
  logic [31:0] axi_araddr;
  logic [3:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  logic axi_rready;
  logic apb_pready;
  logic apb_pslverr;
  logic out_valid;
  logic [255:0] out_data;
  logic [1:0] out_channel;
  logic out_first;
  logic out_last;

  // shift mode, functional inputs held
  roe dut (
    .clk           (clock),
    .rst_n         (1'b1),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b0),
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
    .pclk          (clock),
    .presetn       (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .out_valid     (out_valid),
    .out_ready     (1'b0),
    .out_data      (out_data),
    .out_channel   (out_channel),
    .out_first     (out_first),
    .out_last      (out_last),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  int cycles;
  bit sent [CHAINS][];
  logic seen [CHAINS][];

  // random shift pattern
  initial begin
    int longest;
    int failures;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) $fatal(1, "SCAN SHIFT FAIL no traced length for chain %0d", chain);
      name = $sformatf("inverted%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(name, value));
      inverted[chain] = value[0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) $fatal(1, "SCAN SHIFT FAIL chain %0d length %0d", chain, length[chain]);
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    void'($urandom(7));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = $urandom_range(1);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // measured chain delays
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      measured = 0;
      for (int delay = 1; delay < cycles - 64 && measured == 0; delay++) begin
        bit match;
        match = 1;
        for (int cycle = delay; cycle < cycles && match; cycle++)
          if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted[chain])) match = 0;
        if (match) measured = delay;
      end
      if (measured == length[chain]) begin
        $display("chain %0d: traced %0d, shifted %0d", chain, length[chain], measured);
      end else begin
        $display("chain %0d: traced %0d, shifted %0s", chain, length[chain],
                 measured == 0 ? "no match" : $sformatf("%0d", measured));
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS %0d chains over %0d cycles", CHAINS, cycles);
    end else begin
      $error("SCAN SHIFT FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
