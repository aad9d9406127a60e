`timescale 1ns/1ps

module regs_status_tb;

  localparam real CLK_PERIOD_NS = 7.27;
  localparam real PCLK_PERIOD_NS = 20.0;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] MODE = 12'h004;
  localparam logic [11:0] BASE = 12'h008;
  localparam logic [11:0] LENGTH = 12'h00c;
  localparam logic [11:0] PRETRIG = 12'h010;
  localparam logic [11:0] FIRST = 12'h014;
  localparam logic [11:0] COUNT = 12'h018;
  localparam logic [11:0] STATUS = 12'h01c;

  localparam int READ_LIMIT = 100;
  localparam int WAIT_LIMIT = 50;
  localparam int PRINT_LIMIT = 10;
  localparam int RESET_EVERY = 100;
  localparam int RESET_READS = 40;
  localparam int RESTART_PERIODS = 10;
  localparam int RESTART_READS = 6;
  localparam int CLK_HALF_PS = 3635;
  localparam int PCLK_HALF_PS = 10000;
  localparam int FIRST_ACCESS_EVERY = 8;
  localparam int HANDSHAKE_EVERY = 16;
  localparam int FIRST_ACCESS_CYCLES = 13;
  localparam int AFTER_START_CYCLES = 8;
  localparam int HANDSHAKE_CYCLES = 3;
  localparam int START_CYCLES = 20;
  localparam real WATCHDOG_NS = 3000000.0;

  // results

  int seed = 1;
  int readouts_wanted = 2000;
  int errors = 0;
  int readouts = 0;
  int reads = 0;
  int core_resets = 0;
  int resets_clock_stopped = 0;
  int resets_acknowledged = 0;
  int resets_seen = 0;
  int resets_begun = 0;
  int stopped_resets = 0;
  int stopped_toggle [2] = '{0, 0};
  int apb_resets = 0;
  int apb_resets_aimed = 0;
  int apb_resets_acted = 0;
  int first_status = 0;
  int first_stop = 0;
  int first_mode = 0;
  int handshake_resets = 0;
  int handshake_dropped = 0;
  int handshake_acted = 0;
  int first_waits [2] = '{0, 0};
  int first_waited = 0;
  int first_longest [2] = '{0, 0};

  typedef enum {BOTH_LOW, BOTH_HIGH, EARLY_END, WRONG_FLAGS, FOREIGN_FLAG, BUSY_AGAIN, NO_END, IN_RESET, AFTER_RESET,
                STALE_STATUS, START_LOST, WRONG_CONFIG, BUSY_HIDDEN, STOP_LOST, START_MISSED, LATE_ACCESS,
                MODE_WAITED, RESET_RACE, OTHER_BITS,
                TRANSFER} rule_t;

  int broken [rule_t];

  function automatic string rule_text(rule_t rule);
    case (rule)
      BOTH_LOW:     return "BUSY 0 with DONE 0";
      BOTH_HIGH:    return "BUSY 1 with DONE 1";
      EARLY_END:    return "BUSY 0 before the readout ended";
      WRONG_FLAGS:  return "flags differ from the core's at the end";
      FOREIGN_FLAG: return "error flag not set in this readout";
      BUSY_AGAIN:   return "BUSY 1 after a read with BUSY 0";
      NO_END:       return "BUSY never read 0";
      IN_RESET:     return "flag read 1 while CORE_RESET reads 1";
      AFTER_RESET:  return "BUSY or a flag read 1 after a core reset, before a new START";
      STALE_STATUS: return "STATUS not 0 ten pclk periods after pclk restarted from a core reset";
      START_LOST:   return "START began no readout after a core reset with pclk stopped";
      WRONG_CONFIG: return "start acted on with a configuration other than the one written before START";
      BUSY_HIDDEN:  return "BUSY read 0 in the first access after presetn while a readout ran";
      STOP_LOST:    return "STOP written first after presetn never reached the running readout";
      START_MISSED: return "START written first after presetn began no readout with the core idle";
      LATE_ACCESS:  return "STATUS read or CTRL write first after presetn completed more than 13 pclk cycles after the slave left reset";
      MODE_WAITED:  return "MODE read first after presetn did not complete in the access phase's first cycle";
      RESET_RACE:   return "bench reset edge at a clk or pclk edge";
      OTHER_BITS:   return "unexpected bits or counts";
      default:      return "APB transfer";
    endcase
  endfunction

  function automatic int unsigned draw(inout int state, input int unsigned range);
    return $unsigned($random(state)) % range;
  endfunction

  // clocks

  logic clk = 1'b0;
  logic pclk = 1'b0;
  bit   clk_running = 1;
  bit   pclk_running = 1;
  int   pclk_phase_ps;

  // a stopped clock is held low and restarts on its own edge grid
  always #(CLK_PERIOD_NS / 2.0) clk = clk_running ? ~clk : 1'b0;

  // pclk edges are kept off the 5 ps grid of the clk edges, so the two
  // clocks never share an edge and no sample is a race
  initial begin
    int state;

    void'($value$plusargs("seed=%d", seed));
    state = seed * 104729 + 3;
    pclk_phase_ps = 500 + 5 * draw(state, 3800) + 1 + draw(state, 4);
    #(pclk_phase_ps * 1ps);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = pclk_running ? ~pclk : 1'b0;
  end

  // reset pins and their synchronizers

  logic       presetn = 1'b0;
  logic       rst_n = 1'b0;
  logic [1:0] apb_reset_stages = '0;
  logic [1:0] core_reset_stages = '0;
  logic [1:0] core_seen_stages = '0;
  logic [1:0] apb_seen_stages = '0;
  logic       apb_rst_n;
  logic       core_rst_n;
  logic       core_reset_seen_n;
  logic       apb_reset_seen_n;

  always @(posedge pclk or negedge presetn)
    if (!presetn)
      apb_reset_stages <= '0;
    else
      apb_reset_stages <= {apb_reset_stages[0], 1'b1};

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_reset_stages <= '0;
    else
      core_reset_stages <= {core_reset_stages[0], 1'b1};

  always @(posedge pclk or negedge rst_n)
    if (!rst_n)
      core_seen_stages <= '0;
    else
      core_seen_stages <= {core_seen_stages[0], 1'b1};

  always @(posedge clk or negedge presetn)
    if (!presetn)
      apb_seen_stages <= '0;
    else
      apb_seen_stages <= {apb_seen_stages[0], 1'b1};

  assign apb_rst_n = apb_reset_stages[1];
  assign core_rst_n = core_reset_stages[1];
  assign core_reset_seen_n = core_seen_stages[1];
  assign apb_reset_seen_n = apb_seen_stages[1];

  // design

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        start;
  logic        stop;
  logic [1:0]  cfg_mode;
  logic [31:5] cfg_base;
  logic [23:6] cfg_length;
  logic [27:0] cfg_pretrig;
  logic [9:0]  cfg_first;
  logic [10:0] cfg_count;

  logic        busy = 1'b0;
  logic        done = 1'b0;
  logic        resp_err = 1'b0;
  logic        id_err = 1'b0;
  logic        range_err = 1'b0;

  logic        win_req;
  logic        win_write;
  logic        win_half;
  logic [9:0]  win_index;
  logic [31:0] win_wdata;

  roe_regs dut (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
`ifdef REGS_SEPARATE_SYNC
    .core_reset_seen_n (core_reset_seen_n),
    .apb_reset_seen_n  (apb_reset_seen_n),
`endif
    .scan_en           (1'b0),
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
    .win_done          (1'b0),
    .win_rdata         ('0)
  );

  // core status, as the walker sets it

  int         core_state;
  int         remaining = 0;
  int         begun = 0;
  int         ended = 0;
  int         ignored_starts = 0;
  int         lengthen = 0;
  int         single_cycle = 0;
  int         error_at_end = 0;
  logic [4:1] end_flags [int];
  realtime    end_time [int];

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      resp_err <= 1'b0;
      id_err <= 1'b0;
      range_err <= 1'b0;
    end else if (start && !busy) begin
      begun++;
      busy <= 1'b1;
      done <= 1'b0;
      resp_err <= 1'b0;
      id_err <= 1'b0;
      range_err <= draw(core_state, 4) == 0;
      case (draw(core_state, 4))
        0: remaining = 0;
        1: remaining = 1 + draw(core_state, 8);
        default: remaining = draw(core_state, 61);
      endcase
      remaining += lengthen;
      if (remaining == 0)
        single_cycle++;
    end else if (busy) begin
      if (remaining == 0) begin
        logic resp_err_end;

        resp_err_end = resp_err || draw(core_state, 4) == 0;
        if (resp_err_end && !resp_err)
          error_at_end++;
        busy <= 1'b0;
        done <= 1'b1;
        resp_err <= resp_err_end;
        ended++;
        end_flags[ended] = {range_err, id_err, resp_err_end, 1'b1};
        end_time[ended] = $realtime;
      end else begin
        remaining--;
        if (draw(core_state, 16) == 0)
          resp_err <= 1'b1;
        if (draw(core_state, 32) == 0)
          id_err <= 1'b1;
        if (draw(core_state, 32) == 0)
          range_err <= 1'b1;
      end
    end else if (start) begin
      ignored_starts++;
    end
  end

  // the core as it was at the last pclk edge, where a read takes its value
  typedef struct {
    logic       busy;
    logic       done;
    logic [2:0] flags;
    int         begun;
    int         ended;
  } core_t;

  core_t sampled;

  always @(posedge pclk)
    sampled <= '{busy, done, {range_err, id_err, resp_err}, begun, ended};

  // configuration of the last START, which the core must use if it acts

  typedef struct packed {
    logic [1:0]  mode;
    logic [31:5] base;
    logic [23:6] length;
    logic [27:0] pretrig;
    logic [9:0]  first;
    logic [10:0] count;
  } config_t;

  config_t config_written = '0;
  config_t config_started = '0;

  always @(posedge clk)
    if (start === 1'b1 && core_rst_n === 1'b1) begin
      config_t used;

      used = '{cfg_mode, cfg_base, cfg_length, cfg_pretrig, cfg_first, cfg_count};
      if (used !== config_started)
        report(WRONG_CONFIG, $sformatf("core took 0x%h, START written with 0x%h", used, config_started));
    end

  // apb master

  int master_state;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    int cycles = 0;

    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < WAIT_LIMIT);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_penable <= 1'b0;
    if (apb_pready !== 1'b1) begin
      report(TRANSFER, $sformatf("%s of 0x%03h not completed after %0d cycles",
                                 write ? "write" : "read", address, cycles));
      $display("BENCH FAIL: %0d checks failed", errors);
      $finish;
    end
  endtask

  task automatic idle(input int cycles);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (cycles) @(posedge pclk);
  endtask

  // checks

  function automatic void report(rule_t rule, string message);
    errors++;
    broken[rule]++;
    if (broken[rule] <= PRINT_LIMIT)
      $display("CHECK FAILED [%0.3f ns]: %s, %s", $realtime, rule_text(rule), message);
  endfunction

  function automatic string core_seen();
    return $sformatf("core at the edge that took the value: busy %b done %b flags (range, id, resp) %03b, readouts begun %0d ended %0d",
                     sampled.busy, sampled.done, sampled.flags, sampled.begun, sampled.ended);
  endfunction

  // a read completes one pclk edge after the edge that took its value
  function automatic void check_status(logic [31:0] value, logic error, int index, bit idle_seen);
    logic       busy_read = value[0];
    logic       done_read = value[1];
    logic [2:0] flags_read = value[4:2];
    logic [2:0] flags_allowed;
    string      read = $sformatf("read %0d after START %0d: STATUS 0x%02h taken at %0.3f ns",
                                 index, readouts, value, $realtime - PCLK_PERIOD_NS);

    if (error !== 1'b0 || value[31:5] !== '0)
      report(OTHER_BITS, $sformatf("%s, pslverr %b; %s",
                                   read, error, core_seen()));

    if (busy_read === 1'b1 && done_read === 1'b1)
      report(BOTH_HIGH, $sformatf("%s; %s", read, core_seen()));

    if (busy_read === 1'b0 && done_read === 1'b0)
      report(BOTH_LOW, $sformatf("%s; %s", read, core_seen()));

    if (busy_read === 1'b1) begin
      if (idle_seen)
        report(BUSY_AGAIN, $sformatf("%s; %s", read, core_seen()));
      flags_allowed = sampled.begun == readouts ? sampled.flags : 3'b000;
      if ((flags_read & ~flags_allowed) !== 3'b000)
        report(FOREIGN_FLAG, $sformatf("%s; %s", read, core_seen()));
    end else if (sampled.ended < readouts) begin
      report(EARLY_END, $sformatf("%s; %s", read, core_seen()));
    end else if (value[4:1] !== end_flags[readouts]) begin
      report(WRONG_FLAGS, $sformatf("%s, expected 0x%02h (ended at %0.3f ns); %s",
                                    read, {end_flags[readouts], 1'b0}, end_time[readouts], core_seen()));
    end
  endfunction

  // core reset while a start crosses

  // a read counts as after the reset once CORE_RESET has read 1, or if it
  // began with the core out of reset. The indicator can be missed by back to
  // back reads when its synchronizer takes the fall one edge late.
  function automatic void check_reset_status(logic [31:0] value, logic error, int index, bit core_out,
                                             inout bit reset_seen, inout int after);
    string read = $sformatf("read %0d from the core reset after START %0d: STATUS 0x%02h taken at %0.3f ns",
                            index, readouts + 1, value, $realtime - PCLK_PERIOD_NS);

    if (error !== 1'b0 || value[31:6] !== '0)
      report(OTHER_BITS, $sformatf("%s, pslverr %b", read, error));

    if (value[5] === 1'b1) begin
      if (after > 0)
        report(OTHER_BITS, $sformatf("%s, CORE_RESET 1 again after %0d reads with 0", read, after));
      if (value[4:1] !== '0)
        report(IN_RESET, read);
      reset_seen = 1;
    end else if (reset_seen || core_out) begin
      after++;
      if (value[4:0] !== '0)
        report(AFTER_RESET, $sformatf("%s, read %0d with CORE_RESET 0; %s", read, after, core_seen()));
    end
  endfunction

  // rst_n falls at a random phase of the handshake, often with the start
  // acknowledged, and with clk either running or held low until after rst_n
  // rises. Both rst_n edges lie between pclk edges and off the 5 ps grid of
  // the clk edges, so no synchronizer samples a race.
  task automatic core_reset_at_start(input bit clock_stop);
    logic [31:0] value;
    logic        error;
    int          index = 0;
    int          after = 0;
    bit          reset_seen = 0;
    int          begun_before = begun;

    idle(draw(master_state, 4));
    config_started = config_written;
    transfer(1, CTRL, 32'h1, value, error);
    if (error !== 1'b0)
      report(TRANSFER, $sformatf("START before core reset %0d ended with pslverr; %s", core_resets + 1, core_seen()));
    idle(0);

    #(10 * draw(master_state, 16) + 1 + draw(master_state, 9));
    if (clock_stop) begin
      clk_running = 0;
      #(CLK_PERIOD_NS);
    end
    resets_acknowledged += dut.start_ack;
    rst_n = 1'b0;

    fork
      begin
        #(60 + 10 * draw(master_state, 6));
        rst_n = 1'b1;
        if (clock_stop) begin
          #(draw(master_state, 100));
          clk_running = 1;
        end
      end
      while (index < READ_LIMIT && after < RESET_READS) begin
        bit core_out = rst_n === 1'b1 && core_rst_n === 1'b1;

        transfer(0, STATUS, '0, value, error);
        index++;
        reads++;
        check_reset_status(value, error, index, core_out, reset_seen, after);
      end
    join

    if (after < RESET_READS)
      report(OTHER_BITS, $sformatf("CORE_RESET still 1 after %0d reads in core reset %0d", index, core_resets + 1));

    core_resets++;
    resets_seen += reset_seen;
    resets_clock_stopped += clock_stop;
    resets_begun += begun - begun_before;

    // a readout that began is abandoned, so the counts restart level
    readouts = begun;
    ended = begun;
  endtask

  // back to back until BUSY reads 0, then a few more
  task automatic follow_readout();
    logic [31:0] value;
    logic        error;
    int          index = 0;
    int          extra = 0;
    bit          idle_seen = 0;

    while (index < READ_LIMIT && !(idle_seen && extra == 0)) begin
      transfer(0, STATUS, '0, value, error);
      index++;
      reads++;
      check_status(value, error, index, idle_seen);
      if (idle_seen)
        extra--;
      else if (value[0] === 1'b0) begin
        idle_seen = 1;
        extra = 1 + draw(master_state, 3);
      end
    end
    if (!idle_seen)
      report(NO_END, $sformatf("%0d reads after START %0d; %s", index, readouts, core_seen()));
  endtask

  // core reset with pclk stopped

  // The reset lies wholly in the stop, so the indicator never shows it and
  // only a snapshot sent after the reset can clear the copy of the running
  // readout. This input lies outside the rules (ROE specification, Resets:
  // rst_n holds three rising edges of pclk); it is driven as a check of the
  // snapshot that the core sends after every core reset, with the start
  // acknowledged before pclk stops. Times are whole ns from a pclk edge, and the restart half a ns
  // off, so no edge of rst_n or of the restart meets a clock edge.
  task automatic core_reset_pclk_stopped();
    logic [31:0] value;
    logic        error;
    int          index = 0;
    int          late_reads = 0;
    int          extra;
    int          begun_before;
    realtime     restart;
    realtime     taken;
    logic        returned = 1'bx;

    // The readout is lengthened so that it still runs at the reset, and pclk
    // stops only once the acknowledge has had eight periods to clear the
    // request. A request still standing would be taken again after the reset.
    idle(draw(master_state, 4));
    lengthen = 100 + draw(master_state, 50);
    config_started = config_written;
    transfer(1, CTRL, 32'h1, value, error);
    if (error !== 1'b0)
      report(TRANSFER, $sformatf("START before stopped pclk %0d ended with pslverr; %s", stopped_resets + 1, core_seen()));
    readouts++;

    begun_before = begun;
    extra = 4 + draw(master_state, 4);
    do begin
      transfer(0, STATUS, '0, value, error);
      index++;
      reads++;
      check_status(value, error, index, 0);
      if (begun != begun_before)
        extra--;
    end while (extra > 0 && index < READ_LIMIT);
    lengthen = 0;
    idle(draw(master_state, 3));

    pclk_running = 0;
    #(20 + draw(master_state, 80));
`ifndef REGS_SEPARATE_SYNC
    returned = dut.status_seen;
    stopped_toggle[returned]++;
`endif
    rst_n = 1'b0;
    #(60 + draw(master_state, 61));
    rst_n = 1'b1;
    #(30 + draw(master_state, 300) + 0.5);
    restart = $realtime;
    pclk_running = 1;

    // the copy may hold the old state for a while, then every read is 0
    index = 0;
    while (late_reads < RESTART_READS && index < READ_LIMIT) begin
      transfer(0, STATUS, '0, value, error);
      index++;
      reads++;
      taken = $realtime - PCLK_PERIOD_NS;
      if (error !== 1'b0 || value[31:5] !== '0)
        report(OTHER_BITS, $sformatf("read %0d after pclk restarted at %0.3f ns: STATUS 0x%02h, pslverr %b",
                                     index, restart, value, error));
      if (taken >= restart + RESTART_PERIODS * PCLK_PERIOD_NS) begin
        late_reads++;
        if (value[4:0] !== '0)
          report(STALE_STATUS, $sformatf("read %0d after pclk restarted at %0.3f ns: STATUS 0x%02h taken at %0.3f ns, returned toggle %b",
                                         index, restart, value, taken, returned));
      end
    end

    stopped_resets++;
    readouts = begun;
    ended = begun;

    // the idle core must take the next START
    begun_before = begun;
    idle(draw(master_state, 4));
    config_started = config_written;
    transfer(1, CTRL, 32'h1, value, error);
    if (error !== 1'b0)
      report(TRANSFER, $sformatf("START after stopped pclk %0d ended with pslverr; %s", stopped_resets, core_seen()));
    readouts++;
    idle(0);
    for (int cycle = 0; cycle < 20 && begun == begun_before; cycle++)
      @(posedge pclk);

    // a stuck copy is cleared by a core reset that pclk sees
    if (begun == begun_before) begin
      report(START_LOST, $sformatf("START after stopped pclk %0d (restart at %0.3f ns, returned toggle %b); %s",
                                   stopped_resets, restart, returned, core_seen()));
      #3 rst_n = 1'b0;
      #80 rst_n = 1'b1;
      idle(20);
      readouts = begun;
      ended = begun;
    end else begin
      follow_readout();
    end
  endtask

  // presetn while a start crosses

  // the cast rounds to nearest, so no half is added
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Reset edges are placed on the 5 ps grid, which pclk edges never meet, and
  // off the clk edges. For a pulse both edges move together to keep its width.
  function automatic longint placed_ps(longint earliest, longint width = 0);
    longint placed = (earliest + 4) / 5 * 5;

    while (placed % CLK_HALF_PS == 0 || (placed + width) % CLK_HALF_PS == 0)
      placed += 5;
    return placed;
  endfunction

  task automatic wait_until_ps(longint target);
    longint placed = placed_ps(target);

    #((placed - now_ps()) * 1ps);
    if (now_ps() != placed)
      report(OTHER_BITS, $sformatf("bench wait for %0d ps ended at %0d ps", placed, now_ps()));
  endtask

  // reset edges clear of the clock edges. A stopped pclk has none, and the
  // task that stops it times rst_n in whole ns from its last edge.
  always @(rst_n or presetn)
    if ($realtime > 0 && (now_ps() % CLK_HALF_PS == 0 ||
                          pclk_running && (now_ps() - pclk_phase_ps) % PCLK_HALF_PS == 0))
      report(RESET_RACE, $sformatf("rst_n %b presetn %b, clk %s, pclk %s", rst_n, presetn,
                                   clk_running ? "running" : "stopped", pclk_running ? "running" : "stopped"));

  // Either presetn falls 5 ps to 3 ns before the edge that copies the start,
  // or anywhere in the eight clk periods after the START. The request
  // synchronizer takes the fall one edge late, the worst case for the copy.
  task automatic apb_reset_at_copy(input bit aimed);
    logic [31:0] value;
    logic        error;
    config_t     wanted;
    logic [11:0] fields [6] = '{MODE, BASE, LENGTH, PRETRIG, FIRST, COUNT};
    logic [31:0] words [6];
    int          index = 0;
    int          begun_before;
    longint      fall;

    wanted.mode = 2'(1 + draw(master_state, 2));
    wanted.base = 27'(draw(master_state, 1 << 27) | 1);
    wanted.length = 18'(draw(master_state, 1 << 18) | 1);
    wanted.pretrig = 28'(draw(master_state, 1 << 28) | 1);
    wanted.first = 10'(draw(master_state, 1 << 10) | 1);
    wanted.count = 11'(1 + draw(master_state, 1024));
    words = '{32'(wanted.mode), {wanted.base, 5'b0}, 32'({wanted.length, 6'b0}), 32'(wanted.pretrig),
              32'(wanted.first), 32'(wanted.count)};

    idle(draw(master_state, 4));
    foreach (fields[field]) begin
      transfer(1, fields[field], words[field], value, error);
      if (error !== 1'b0)
        report(TRANSFER, $sformatf("write of 0x%03h before presetn %0d ended with pslverr", fields[field], apb_resets + 1));
    end
    config_written = wanted;

    idle(draw(master_state, 4));
    begun_before = begun;
    config_started = config_written;
    transfer(1, CTRL, 32'h1, value, error);
    if (error !== 1'b0)
      report(TRANSFER, $sformatf("START before presetn %0d ended with pslverr; %s", apb_resets + 1, core_seen()));
    idle(0);

    if (aimed) begin
      fork
        begin
          fork
            wait (dut.start_take === 1'b1);
            #(20 * CLK_PERIOD_NS);
          join_any
          disable fork;
        end
      join
      fall = now_ps() + 2 * CLK_HALF_PS - 5 * (1 + draw(master_state, 600));
    end else begin
      @(posedge clk);
      fall = now_ps() + 5 * (1 + draw(master_state, 16 * CLK_HALF_PS / 5));
    end
    fall = placed_ps(fall);
    wait_until_ps(fall);
    presetn = 1'b0;
    dut.u_start_req_sync.force_late = 1;
    @(posedge clk);
    wait_until_ps(now_ps() + 1000);
    dut.u_start_req_sync.force_late = 0;
    wait_until_ps(fall + 60000 + 5 * draw(master_state, 12000));
    presetn = 1'b1;
    config_written = '0;

    wait (apb_rst_n === 1'b1);
    @(posedge pclk);
    idle(1);

    // whatever the core did with the start, BUSY must fall
    do begin
      transfer(0, STATUS, '0, value, error);
      index++;
      reads++;
      if (error !== 1'b0 || value[31:5] !== '0)
        report(OTHER_BITS, $sformatf("read %0d after presetn %0d: STATUS 0x%02h, pslverr %b",
                                     index, apb_resets + 1, value, error));
    end while (value[0] !== 1'b0 && index < READ_LIMIT);
    if (value[0] !== 1'b0)
      report(NO_END, $sformatf("%0d reads after presetn %0d; %s", index, apb_resets + 1, core_seen()));

    apb_resets++;
    apb_resets_aimed += aimed;
    apb_resets_acted += begun - begun_before;
    readouts = begun;
    ended = begun;
  endtask

  // presetn with the status copy behind the core

  typedef enum {FIRST_STATUS, FIRST_STOP, FIRST_MODE} first_t;

  bit stop_reached = 0;

  always @(posedge clk)
    if (stop === 1'b1 && busy === 1'b1)
      stop_reached = 1;

  // Half the pulses are the shortest allowed, which leaves the least time for
  // the copy to be renewed before the slave leaves reset. The task returns at
  // the pclk edge where the slave leaves reset, so the caller's access begins
  // in the first cycle.
  task automatic apb_reset_pulse(inout longint fall, output realtime out_of_reset);
    longint width = 60000;
    longint rise;

    if (draw(master_state, 2) != 0)
      width += 5 * draw(master_state, 4000);
    fall = placed_ps(fall, width);
    rise = fall + width;
    wait_until_ps(fall);
    presetn = 1'b0;
    wait_until_ps(rise);
    presetn = 1'b1;
    config_written = '0;
    wait (apb_rst_n === 1'b1);
    out_of_reset = $realtime;
  endtask

  // counted from the edge where the slave left reset to the edge that
  // completed the access
  function automatic int cycles_since(realtime out_of_reset);
    return int'(($realtime - out_of_reset) / PCLK_PERIOD_NS);
  endfunction

  function automatic void check_first_wait(logic write, int cycles, realtime out_of_reset, string access);
    first_waits[write]++;
    if (cycles > first_longest[write])
      first_longest[write] = cycles;
    if (cycles > (write ? 2 : 3))
      first_waited++;
    if (cycles > FIRST_ACCESS_CYCLES)
      report(LATE_ACCESS, $sformatf("%s completed %0d pclk cycles after the slave left reset at %0.3f ns",
                                    access, cycles, out_of_reset));
  endfunction

  // presetn falls in the eight clk periods after the core's start pulse,
  // while the snapshot showing the readout may still be crossing
  task automatic apb_reset_after_start(input first_t first);
    logic [31:0] value;
    logic        error;
    int          cycles;
    longint      acted;
    longint      fall;
    realtime     out_of_reset;
    realtime     completed;
    string       access;

    idle(draw(master_state, 4));
    lengthen = 150 + draw(master_state, 50);
    config_started = config_written;
    transfer(1, CTRL, 32'h1, value, error);
    if (error !== 1'b0)
      report(TRANSFER, $sformatf("START %0d before presetn ended with pslverr; %s", readouts + 1, core_seen()));
    readouts++;
    idle(0);

    fork
      begin
        fork
          wait (start === 1'b1);
          #(40 * CLK_PERIOD_NS);
        join_any
        disable fork;
      end
    join
    if (start !== 1'b1) begin
      report(OTHER_BITS, $sformatf("START %0d not acted on after 40 clk periods; %s", readouts, core_seen()));
      lengthen = 0;
      readouts = begun;
      return;
    end
    acted = now_ps();
    stop_reached = 0;

    fall = acted + 5 * (1 + draw(master_state, 2 * AFTER_START_CYCLES * CLK_HALF_PS / 5));
    apb_reset_pulse(fall, out_of_reset);
    lengthen = 0;
    access = $sformatf("first access after presetn fell %0.3f ns after the start pulse of readout %0d",
                       (fall - acted) / 1000.0, readouts);

    case (first)
      FIRST_STATUS: begin
        transfer(0, STATUS, '0, value, error);
        cycles = cycles_since(out_of_reset);
        reads++;
        first_status++;
        check_first_wait(0, cycles, out_of_reset, {"STATUS read as ", access});
        if (value[0] !== 1'b1 && sampled.ended < readouts)
          report(BUSY_HIDDEN, $sformatf("%s: STATUS 0x%02h taken at %0.3f ns, slave out of reset at %0.3f ns; %s",
                                        access, value, $realtime - PCLK_PERIOD_NS, out_of_reset, core_seen()));
        else
          check_status(value, error, 1, 0);
      end
      FIRST_STOP: begin
        transfer(1, CTRL, 32'h2, value, error);
        cycles = cycles_since(out_of_reset);
        completed = $realtime;
        first_stop++;
        check_first_wait(1, cycles, out_of_reset, {"STOP as ", access});
        if (error !== 1'b0)
          report(TRANSFER, $sformatf("STOP as %s ended with pslverr; %s", access, core_seen()));
        wait (stop_reached || busy !== 1'b1);
        if (!stop_reached)
          report(STOP_LOST, $sformatf("STOP as %s, completed at %0.3f ns, slave out of reset at %0.3f ns, readout ended at %0.3f ns",
                                      access, completed, out_of_reset, $realtime));
      end
      FIRST_MODE: begin
        transfer(0, MODE, '0, value, error);
        cycles = cycles_since(out_of_reset);
        first_mode++;
        if (cycles != 2)
          report(MODE_WAITED, $sformatf("MODE read as %s completed %0d pclk cycles after the slave left reset at %0.3f ns",
                                        access, cycles, out_of_reset));
        if (error !== 1'b0 || value !== '0)
          report(OTHER_BITS, $sformatf("MODE read as %s: 0x%08h, pslverr %b", access, value, error));
      end
    endcase

    follow_readout();
    readouts = begun;
  endtask

  // presetn falls between the core's acknowledge and its start pulse, so the
  // start may be dropped, and a START is the first access after the reset
  task automatic apb_reset_in_handshake();
    logic [31:0] value;
    logic        error;
    int          cycles;
    int          begun_before = begun;
    longint      acknowledged;
    longint      fall;
    realtime     out_of_reset;
    realtime     completed;
    string       access;

    idle(draw(master_state, 4));
    lengthen = 150 + draw(master_state, 50);
    config_started = config_written;
    transfer(1, CTRL, 32'h1, value, error);
    if (error !== 1'b0)
      report(TRANSFER, $sformatf("START before presetn in handshake %0d ended with pslverr; %s",
                                 handshake_resets + 1, core_seen()));
    idle(0);

    fork
      begin
        fork
          wait (dut.start_ack === 1'b1);
          #(20 * CLK_PERIOD_NS);
        join_any
        disable fork;
      end
    join
    acknowledged = now_ps();
    if (dut.start_ack !== 1'b1)
      report(OTHER_BITS, $sformatf("START before presetn in handshake %0d not acknowledged after 20 clk periods; %s",
                                   handshake_resets + 1, core_seen()));

    fall = acknowledged + 5 * (1 + draw(master_state, 2 * HANDSHAKE_CYCLES * CLK_HALF_PS / 5));
    apb_reset_pulse(fall, out_of_reset);
    lengthen = 0;
    access = $sformatf("first access after presetn fell %0.3f ns after the start acknowledge", (fall - acknowledged) / 1000.0);

    config_started = config_written;
    transfer(1, CTRL, 32'h1, value, error);
    cycles = cycles_since(out_of_reset);
    completed = $realtime;
    handshake_resets++;
    check_first_wait(1, cycles, out_of_reset, {"START as ", access});
    if (error !== 1'b0) begin
      report(TRANSFER, $sformatf("START as %s ended with pslverr; %s", access, core_seen()));
    end else if (busy === 1'b1) begin
      handshake_acted++;
    end else begin
      int begun_idle = begun;

      handshake_dropped++;
      for (int cycle = 0; cycle < START_CYCLES && begun == begun_idle; cycle++)
        @(posedge pclk);
      if (begun == begun_idle)
        report(START_MISSED, $sformatf("START as %s, completed at %0.3f ns, slave out of reset at %0.3f ns, %0d readouts begun since the acknowledge",
                                       access, completed, out_of_reset, begun - begun_before));
    end

    readouts = begun;
    if (begun != begun_before)
      follow_readout();
  endtask

  // stimulus

  initial begin
    int          state;
    logic [31:0] value;
    logic        error;
    int          index;
    int          round;
    real         apb_release;
    real         core_release;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("readouts=%d", readouts_wanted));
    state = seed * 15485863 + 11;
    master_state = draw(state, 1 << 30) + 1;
    core_state = draw(state, 1 << 30) + 7;

    fork
      begin
        #(WATCHDOG_NS);
        report(TRANSFER, "watchdog expired");
        $display("BENCH FAIL: %0d checks failed", errors);
        $finish;
      end
    join_none

    // both pins low for at least 60 ns, released apart
    apb_release = 60.0 + draw(state, 60);
    core_release = 60.0 + draw(state, 60);
    fork
      #(apb_release) presetn = 1'b1;
      #(core_release) rst_n = 1'b1;
    join
    wait (apb_rst_n === 1'b1);
    @(posedge pclk);
    idle(2);

    round = 0;
    index = 0;
    do begin
      transfer(0, STATUS, '0, value, error);
      index++;
    end while (value[5] !== 1'b0 && index < READ_LIMIT);
    if (value[5] !== 1'b0)
      report(OTHER_BITS, "CORE_RESET still 1 after the core left reset");
    $display("bench start: seed %0d, pclk phase %0.3f ns, core out of reset at %0.3f ns",
             seed, pclk_phase_ps / 1000.0, $realtime);

    while (readouts < readouts_wanted && errors < 1000) begin
      round++;
      if (round % RESET_EVERY == RESET_EVERY / 2)
        core_reset_at_start(core_resets % 2 == 0);
      else if (round % RESET_EVERY == RESET_EVERY / 4)
        core_reset_pclk_stopped();
      else if (round % RESET_EVERY == 3 * RESET_EVERY / 4)
        apb_reset_at_copy(apb_resets % 2 == 0);
      else if (round % HANDSHAKE_EVERY == 0)
        apb_reset_in_handshake();
      else if (round % FIRST_ACCESS_EVERY == FIRST_ACCESS_EVERY / 2)
        apb_reset_after_start(first_t'(round / FIRST_ACCESS_EVERY % 3));

      idle(draw(master_state, 4));
      config_started = config_written;
      transfer(1, CTRL, 32'h1, value, error);
      if (error !== 1'b0) begin
        report(TRANSFER, $sformatf("START %0d ended with pslverr; %s", readouts + 1, core_seen()));
        continue;
      end
      readouts++;
      follow_readout();
    end
    idle(4);

    if (begun != readouts || ignored_starts != 0)
      report(OTHER_BITS, $sformatf("%0d STARTs accepted, %0d readouts begun, %0d starts while busy",
                                   readouts, begun, ignored_starts));
    $display("regs status: %0d readouts, %0d STATUS reads checked, %0d single-cycle readouts, %0d with RESP_ERR set at the end",
             readouts, reads, single_cycle, error_at_end);
    $display("regs status: %0d core resets after a START, %0d with clk stopped, %0d with the start acknowledged, %0d after the readout began, %0d with CORE_RESET read 1",
             core_resets, resets_clock_stopped, resets_acknowledged, resets_begun, resets_seen);
    $display("regs status: %0d core resets with pclk stopped, %0d with the returned toggle at 0, %0d at 1",
             stopped_resets, stopped_toggle[0], stopped_toggle[1]);
    $display("regs status: %0d presetn while a start crosses, %0d just before the copy, %0d starts acted on",
             apb_resets, apb_resets_aimed, apb_resets_acted);
    $display("regs status: %0d presetn after the core's start pulse, first access a STATUS read in %0d, a STOP in %0d, a MODE read in %0d",
             first_status + first_stop + first_mode, first_status, first_stop, first_mode);
    $display("regs status: %0d presetn in the start handshake with a START first after it, %0d with the start acted on before, %0d with the core idle",
             handshake_resets, handshake_acted, handshake_dropped);
    $display("regs status: %0d STATUS reads and %0d CTRL writes first after presetn, %0d of them waited, longest %0d and %0d pclk cycles after the slave left reset",
             first_waits[0], first_waits[1], first_waited, first_longest[0], first_longest[1]);
    foreach (broken[rule])
      $display("regs status: %0d x %s", broken[rule], rule_text(rule));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
  end

endmodule
