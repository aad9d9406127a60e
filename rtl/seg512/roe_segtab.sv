module roe_segtab (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         seg_valid,
  input  logic [9:0]   seg_index,
  input  logic [31:0]  seg_pointer,
  input  logic [31:0]  seg_timestamp,

  input  logic         entry_req,
  input  logic [9:0]   entry_index,
  output logic         entry_ack,
  output logic [31:0]  entry_pointer,

  input  logic         win_req,
  input  logic         win_write,
  input  logic         win_half,
  input  logic [9:0]   win_index,
  input  logic [31:0]  win_wdata,
  output logic         win_done,
  output logic [31:0]  win_rdata
);

  // capture register
  logic        capture_clk;
  logic        capture_valid;
  logic [9:0]  capture_index;
  logic [31:0] capture_pointer;
  logic [31:0] capture_timestamp;

  roe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (seg_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_index <= '0;
      capture_pointer <= '0;
      capture_timestamp <= '0;
    end else begin
      capture_index <= seg_index;
      capture_pointer <= seg_pointer;
      capture_timestamp <= seg_timestamp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= seg_valid;
    end
  end

  // arbitration: capture, then walker, then window. Two banks of 512
  // entries: the bank is index bit 9, the address index bits 8 to 0.
  logic [1:0] capture_bank;
  logic [1:0] entry_bank;
  logic [1:0] window_bank;
  logic       entry_blocked;
  logic       window_blocked;
  logic       entry_pending;
  logic       entry_selected;
  logic       entry_waiting;
  logic       window_pending;
  logic       window_selected;
  logic       window_waiting;
  logic       entry_go;
  logic       window_go;

  for (genvar b = 0; b < 2; b++) begin : g_decode
    assign capture_bank[b] = capture_valid && (capture_index[9] == 1'(b));
    assign entry_bank[b] = entry_index[9] == 1'(b);
    assign window_bank[b] = win_index[9] == 1'(b);
  end

  assign entry_blocked = |(capture_bank & entry_bank);
  assign window_blocked = |(capture_bank & window_bank);

  // the walker and the window share one read-data register, so the window waits for any walker read
  assign entry_go = entry_req && !entry_pending && !entry_selected && !entry_waiting && !entry_blocked;
  assign window_go = win_req && !window_pending && !window_selected && !window_waiting && !window_blocked && !entry_go;

  // access pipeline: sram edge, bank register edge, read-data edge, then the acknowledge
  logic       pipeline_clk;
  logic [1:0] read_bank;
  logic       read_half;
  logic       pipeline_enable;

  assign pipeline_enable = entry_go || window_go || entry_pending || window_pending || entry_selected || window_selected || entry_waiting || window_waiting;

  roe_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_pending <= 1'b0;
      window_pending <= 1'b0;
      entry_selected <= 1'b0;
      window_selected <= 1'b0;
      entry_waiting <= 1'b0;
      window_waiting <= 1'b0;
      read_bank <= '0;
      read_half <= 1'b0;
    end else begin
      entry_pending <= entry_go;
      window_pending <= window_go;
      entry_selected <= entry_pending;
      window_selected <= window_pending;
      entry_waiting <= entry_selected;
      window_waiting <= window_selected;
      if (entry_go) begin
        read_bank <= entry_bank;
        read_half <= 1'b0;
      end else if (window_go && !win_write) begin
        read_bank <= window_bank;
        read_half <= win_half;
      end else begin
        read_bank <= '0;
        read_half <= 1'b0;
      end
    end
  end

  assign entry_ack = entry_waiting;
  assign win_done = window_waiting;

  // banks
  logic [63:0] bank_data [2];
  logic [63:0] window_data;
  logic [63:0] window_mask;

  assign window_data = {win_wdata, win_wdata};
  assign window_mask = win_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        bank_clk;
    logic        bank_enable;
    logic        bank_write;
    logic [8:0]  bank_address;
    logic [63:0] bank_write_data;
    logic [63:0] bank_write_mask;

    assign bank_enable = capture_bank[b] || (entry_go && entry_bank[b]) || (window_go && window_bank[b]);
    assign bank_write = capture_bank[b] || (window_go && window_bank[b] && win_write);

    always_comb begin
      if (capture_bank[b]) begin
        bank_address = capture_index[8:0];
        bank_write_data = {capture_timestamp, capture_pointer};
        bank_write_mask = {64{1'b1}};
      end else if (entry_go) begin
        bank_address = entry_index[8:0];
        bank_write_data = window_data;
        bank_write_mask = window_mask;
      end else begin
        bank_address = win_index[8:0];
        bank_write_data = window_data;
        bank_write_mask = window_mask;
      end
    end

    roe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    roe_sram_sp512x64 u_sram (
      .clk        (bank_clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_write_data),
      .write_mask (bank_write_mask),
      .read_data  (bank_data[b])
    );
  end

  // the macros' outputs reach only a register beside each bank, all 64 bits,
  // and the half and bank select run in the next cycle: the 512x64 macro
  // takes most of a period even with its clock ahead of this register's
  logic [63:0] bank_read [2];
  logic [1:0]  read_pick;
  logic        pick_half;

  for (genvar b = 0; b < 2; b++) begin : g_bank_read
    logic        bank_read_clk;
    logic [63:0] bank_value;

    roe_clock_gate u_bank_read_gate (
      .clk         (clk),
      .enable      (read_bank[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_read_clk)
    );

    always_ff @(posedge bank_read_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_value <= '0;
      end else begin
        bank_value <= bank_data[b];
      end
    end

    assign bank_read[b] = bank_value;
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pick <= '0;
      pick_half <= 1'b0;
    end else begin
      read_pick <= read_bank;
      pick_half <= read_half;
    end
  end

  // read-data register
  logic        read_clk;
  logic [31:0] read_data;
  logic [31:0] read_select;

  roe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (|read_pick),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_comb begin
    read_select = '0;
    for (int b = 0; b < 2; b++) begin
      read_select = read_select | ({32{read_pick[b]}} & (pick_half ? bank_read[b][63:32] : bank_read[b][31:0]));
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_select;
    end
  end

  assign entry_pointer = read_data;
  assign win_rdata = read_data;

endmodule
