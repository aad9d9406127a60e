module roe_regs (
  input  logic         pclk,
  input  logic         apb_rst_n,
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         start,
  output logic         stop,
  output logic [1:0]   cfg_mode,
  output logic [31:5]  cfg_base,
  output logic [23:6]  cfg_length,
  output logic [27:0]  cfg_pretrig,
  output logic [9:0]   cfg_first,
  output logic [10:0]  cfg_count,

  input  logic         busy,
  input  logic         done,
  input  logic         resp_err,
  input  logic         id_err,
  input  logic         range_err,

  output logic         win_req,
  output logic         win_write,
  output logic         win_half,
  output logic [9:0]   win_index,
  output logic [31:0]  win_wdata,
  input  logic         win_done,
  input  logic [31:0]  win_rdata
);

  // status from the core: one snapshot of every flag crosses at a time
  //
  // The core holds a snapshot in status_held and flips status_toggle; the
  // toggle crosses through a synchronizer, pclk loads the held snapshot into
  // status_copy and returns the toggle as status_seen, and only then may the
  // core take the next snapshot. Every STATUS read therefore shows one state
  // that the core had at one clk edge. The start acknowledge is part of the
  // snapshot, so the start stops counting as crossing only in a snapshot taken
  // after the core acted on it or dropped it.
  //
  // The pclk side of the status and the core-reset indicator are not reset by
  // presetn; they follow the core's reset through the indicator.
  localparam int STATUS_BITS = 6;

  logic                   start_ack;
  logic                   window_ack;
  logic                   window_ack_sync;

  logic [STATUS_BITS-1:0] status_now;
  logic [STATUS_BITS-1:0] status_held;
  logic [STATUS_BITS-1:0] status_copy;
  logic                   status_toggle;
  logic                   status_fresh;
  logic [2:0]             status_warm;
  logic                   status_toggle_sync;
  logic                   status_seen;
  logic                   status_seen_sync;
  logic [1:0]             status_stale;
  logic                   status_stale_sync;
  logic                   status_send;
  logic                   status_load;
  logic                   status_held_clk;
  logic                   status_copy_clk;

  // core-reset indicator: the core's own synchronized reset, taken at pclk edges
  logic                   core_up;
  logic                   core_down;

  roe_sync_noreset u_core_up_sync (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_up)
  );

  assign core_down = !core_up;

  assign status_now = {start_ack, range_err, id_err, resp_err, done, busy};
  // the first snapshot after a core reset is sent even if it equals the
  // reset value, so a copy that pclk missed the reset for is renewed; it waits
  // until the returned toggle has passed its synchronizer, whose reset value
  // may not be the one that pclk holds. While pclk asks for it after presetn,
  // every round sends a snapshot.
  assign status_send = status_warm[2] && (status_toggle == status_seen_sync) && ((status_now != status_held) || !status_fresh || status_stale_sync);

  roe_sync u_status_stale_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_stale[1]),
    .q     (status_stale_sync)
  );

  roe_sync u_status_seen_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_seen),
    .q     (status_seen_sync)
  );

  roe_clock_gate u_status_held_gate (
    .clk         (clk),
    .enable      (status_send),
    .test_enable (scan_en),
    .gated_clk   (status_held_clk)
  );

  always_ff @(posedge status_held_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_held <= '0;
      status_toggle <= 1'b0;
    end else begin
      status_held <= status_now;
      status_toggle <= !status_toggle;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_warm <= '0;
      status_fresh <= 1'b0;
    end else begin
      status_warm <= {status_warm[1:0], 1'b1};
      status_fresh <= status_fresh || status_send;
    end
  end

  roe_sync_noreset u_status_toggle_sync (
    .clk (pclk),
    .d   (status_toggle),
    .q   (status_toggle_sync)
  );

  // the copy is cleared while the core is in reset and reloaded from the
  // first snapshot after it
  assign status_load = status_toggle_sync != status_seen;

  roe_clock_gate u_status_copy_gate (
    .clk         (pclk),
    .enable      (status_load || core_down),
    .test_enable (scan_en),
    .gated_clk   (status_copy_clk)
  );

  always_ff @(posedge status_copy_clk) begin
    status_copy <= status_held & {STATUS_BITS{core_up}};
    status_seen <= status_toggle_sync && core_up;
  end

  // After presetn the copy may predate the reset, so pclk asks the core for a
  // snapshot every round until two have been loaded; the core took the second
  // after the reset. The copy of a core in reset is exact.
  logic status_current;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_stale <= 2'b11;
    end else if (core_down) begin
      status_stale <= 2'b00;
    end else if (status_load) begin
      status_stale <= {status_stale[0], 1'b0};
    end
  end

  assign status_current = !status_stale[1] || core_down;

  roe_sync u_window_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (window_ack),
    .q     (window_ack_sync)
  );

  // apb decode
  logic       apb_clk;
  logic [9:0] word;
  logic       select_ctrl;
  logic       select_mode;
  logic       select_base;
  logic       select_length;
  logic       select_pretrig;
  logic       select_first;
  logic       select_count;
  logic       select_status;
  logic       select_window_index;
  logic       select_window;
  logic       select_config;

  roe_clock_gate u_apb_gate (
    .clk         (pclk),
    .enable      (apb_psel),
    .test_enable (scan_en),
    .gated_clk   (apb_clk)
  );

  assign word = apb_paddr[11:2];
  assign select_ctrl = word == 10'd0;
  assign select_mode = word == 10'd1;
  assign select_base = word == 10'd2;
  assign select_length = word == 10'd3;
  assign select_pretrig = word == 10'd4;
  assign select_first = word == 10'd5;
  assign select_count = word == 10'd6;
  assign select_status = word == 10'd7;
  assign select_window_index = word == 10'd8;
  assign select_window = (word == 10'd9) || (word == 10'd10);
  assign select_config = select_mode || select_base || select_length || select_pretrig || select_first || select_count;

  // configuration and window registers
  logic [1:0]  mode;
  logic [31:5] base;
  logic [23:6] length;
  logic [27:0] pretrig;
  logic [9:0]  first;
  logic [10:0] count;
  logic [9:0]  window_index;
  logic [31:0] window_wdata;
  logic        window_write;
  logic        window_half;
  logic        window_req;

  logic        pready;
  logic        pslverr;
  logic [31:0] prdata;

  logic        start_req;
  logic        stop_req;
  logic        status_busy;
  logic        start_crossing;
  logic        copy_start_ack;

  assign copy_start_ack = status_copy[5];
  assign start_crossing = start_req || copy_start_ack;
  assign status_busy = core_up && (start_crossing || status_copy[0]);

  // a STATUS read takes the core's state one edge into the access phase, so
  // a read that begins after rst_n falls sees the core in reset through the
  // indicator's two stages
  logic core_access;
  logic core_wait;
  logic status_access;

  assign core_access = select_status && !apb_pwrite;

  // a STATUS read or a CTRL write waits after presetn until the copy is current
  assign status_access = core_access || (select_ctrl && apb_pwrite);

  // a configuration write waits while a start crosses, so the core never copies a changing field
  logic config_hold;
  logic register_ready;
  logic window_raise;
  logic window_complete;
  logic window_error;
  logic start_error;
  logic write_commit;

  assign config_hold = apb_pwrite && select_config && start_req;
  assign register_ready = apb_psel && !select_window && !pready && !config_hold && (!core_access || core_wait) && (!status_access || status_current);
  assign window_error = apb_psel && select_window && !pready && core_down;
  assign window_complete = window_req && window_ack_sync && core_up;
  assign window_raise = apb_psel && select_window && !pready && !window_req && !window_ack_sync && core_up;
  assign start_error = register_ready && apb_pwrite && select_ctrl && apb_pwdata[0] && core_down;
  assign write_commit = apb_psel && apb_penable && pready && apb_pwrite && !pslverr;

  // read multiplexer
  logic [31:0] read_value;
  logic [5:0]  status;
  logic [3:0]  flags;

  assign flags = status_copy[4:1] & {4{core_up && !start_crossing}};
  assign status = {core_down, flags, status_busy};

  always_comb begin
    read_value = '0;
    if (select_mode) begin
      read_value[1:0] = mode;
    end
    if (select_base) begin
      read_value[31:5] = base;
    end
    if (select_length) begin
      read_value[23:6] = length;
    end
    if (select_pretrig) begin
      read_value[27:0] = pretrig;
    end
    if (select_first) begin
      read_value[9:0] = first;
    end
    if (select_count) begin
      read_value[10:0] = count;
    end
    if (select_status) begin
      read_value[5:0] = status;
    end
    if (select_window_index) begin
      read_value[9:0] = window_index;
    end
  end

  // transfer response
  logic [31:0] window_rdata_held;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      core_wait <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      core_wait <= apb_psel && core_access && !pready && !core_wait;
      pready <= register_ready || window_error || window_complete;
      pslverr <= start_error || window_error;
      if (register_ready && !apb_pwrite) begin
        prdata <= read_value;
      end else if (window_complete && !window_write) begin
        prdata <= window_rdata_held;
      end else begin
        prdata <= '0;
      end
    end
  end

  assign apb_pready = pready;
  assign apb_pslverr = pslverr;
  assign apb_prdata = prdata;

  // register writes
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      mode <= '0;
      base <= '0;
      length <= '0;
      pretrig <= '0;
      first <= '0;
      count <= '0;
      window_index <= '0;
    end else if (write_commit) begin
      if (select_mode) begin
        mode <= {apb_pwdata[1], apb_pwdata[0] && !apb_pwdata[1]};
      end
      if (select_base) begin
        base <= apb_pwdata[31:5];
      end
      if (select_length) begin
        length <= apb_pwdata[23:6];
      end
      if (select_pretrig) begin
        pretrig <= apb_pwdata[27:0];
      end
      if (select_first) begin
        first <= apb_pwdata[9:0];
      end
      if (select_count) begin
        count <= apb_pwdata[10:0];
      end
      if (select_window_index) begin
        window_index <= apb_pwdata[9:0];
      end
    end
  end

  // window request, held in pclk registers until the core acknowledges
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      window_req <= 1'b0;
      window_write <= 1'b0;
      window_half <= 1'b0;
      window_wdata <= '0;
    end else if (window_error || window_complete) begin
      window_req <= 1'b0;
    end else if (window_raise) begin
      window_req <= 1'b1;
      window_write <= apb_pwrite;
      window_half <= word[1];
      window_wdata <= apb_pwdata;
    end
  end

  // start and stop run on the free clock because the core answers while psel is low
  logic start_write;
  logic stop_write;

  assign start_write = write_commit && select_ctrl && apb_pwdata[0] && !status_busy;
  assign stop_write = write_commit && select_ctrl && apb_pwdata[1] && status_busy;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      start_req <= 1'b0;
      stop_req <= 1'b0;
    end else begin
      if (core_down) begin
        start_req <= 1'b0;
      end else if (start_write) begin
        start_req <= 1'b1;
      end else if (copy_start_ack) begin
        start_req <= 1'b0;
      end
      stop_req <= status_busy && (stop_req || stop_write);
    end
  end

  // core side of the start
  //
  // presetn clears start_req, and the core acts on a start three cycles after
  // taking it only if the request still stands one edge after the copy, so a
  // start hit by presetn before the copy is dropped
  logic start_req_sync;
  logic start_take;
  logic start_taken;
  logic start_checked;
  logic start_confirmed;
  logic copy_clk;
  logic stop_sync;
  logic stop_held;

  roe_sync u_start_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (start_req),
    .q     (start_req_sync)
  );

  roe_sync u_stop_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (stop_req),
    .q     (stop_sync)
  );

  // a running readout keeps its copies
  assign start_take = start_req_sync && !start_ack && !busy;

  roe_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (start_take),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_mode <= '0;
      cfg_base <= '0;
      cfg_length <= '0;
      cfg_pretrig <= '0;
      cfg_first <= '0;
      cfg_count <= '0;
    end else begin
      cfg_mode <= mode;
      cfg_base <= base;
      cfg_length <= length;
      cfg_pretrig <= pretrig;
      cfg_first <= first;
      cfg_count <= count;
    end
  end

  // a STOP is kept in the core until the readout ends, so a later presetn
  // does not undo it
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_ack <= 1'b0;
      start_taken <= 1'b0;
      start_checked <= 1'b0;
      start_confirmed <= 1'b0;
      start <= 1'b0;
      stop_held <= 1'b0;
    end else begin
      start_ack <= start_req_sync;
      start_taken <= start_take;
      start_checked <= start_taken && start_req_sync;
      start_confirmed <= start_checked && start_req_sync;
      start <= start_confirmed && start_req_sync;
      stop_held <= busy && (stop_held || stop_sync);
    end
  end

  assign stop = stop_sync || stop_held;

  // core side of the window, acted on as the start; a request that fell
  // before the core did it is not acknowledged
  logic window_req_sync;
  logic window_take;
  logic window_taken;
  logic window_checked;
  logic window_confirmed;
  logic window_copy_clk;
  logic window_read_clk;

  roe_sync u_window_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (window_req),
    .q     (window_req_sync)
  );

  assign window_take = window_req_sync && !window_ack && !window_taken && !window_checked && !window_confirmed && !win_req;

  roe_clock_gate u_window_copy_gate (
    .clk         (clk),
    .enable      (window_take),
    .test_enable (scan_en),
    .gated_clk   (window_copy_clk)
  );

  always_ff @(posedge window_copy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      win_write <= 1'b0;
      win_half <= 1'b0;
      win_index <= '0;
      win_wdata <= '0;
    end else begin
      win_write <= window_write;
      win_half <= window_half;
      win_index <= window_index;
      win_wdata <= window_wdata;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_taken <= 1'b0;
      window_checked <= 1'b0;
      window_confirmed <= 1'b0;
      win_req <= 1'b0;
      window_ack <= 1'b0;
    end else begin
      window_taken <= window_take;
      window_checked <= window_taken && window_req_sync;
      window_confirmed <= window_checked && window_req_sync;
      win_req <= (window_confirmed && window_req_sync) || (win_req && !win_done);
      window_ack <= window_req_sync && ((win_req && win_done) || window_ack);
    end
  end

  roe_clock_gate u_window_read_gate (
    .clk         (clk),
    .enable      (win_done),
    .test_enable (scan_en),
    .gated_clk   (window_read_clk)
  );

  // no reset: a read that the core finished before rst_n fell may complete
  // from it while the indicator crosses
  always_ff @(posedge window_read_clk) begin
    window_rdata_held <= win_rdata;
  end

endmodule
