`timescale 1ns/1ps

module roe_tb;
  import roe_ref_pkg::*;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] MODE = 12'h004;
  localparam bit [11:0] BASE = 12'h008;
  localparam bit [11:0] LENGTH = 12'h00c;
  localparam bit [11:0] PRETRIG = 12'h010;
  localparam bit [11:0] FIRST = 12'h014;
  localparam bit [11:0] COUNT = 12'h018;
  localparam bit [11:0] STATUS = 12'h01c;
  localparam bit [11:0] WIN_INDEX = 12'h020;
  localparam bit [11:0] WIN_PTR = 12'h024;
  localparam bit [11:0] WIN_TIME = 12'h028;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int RESP_ERR = 2;
  localparam int ID_ERR = 3;
  localparam int RANGE_ERR = 4;
  localparam int CORE_RESET = 5;

  // the drain may lead the output by what the pipeline holds, about 16 beats in 4-channel mode
  localparam int DRAIN_AHEAD = 20;

  // clocks

  real clk_period = 7.27;
  real pclk_period = 20.0;
  logic clk = 0;
  logic pclk = 0;
  bit   clk_stopped = 0;

  // a stopped clk stays low
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      if (clk || !clk_stopped)
        clk = ~clk;
    end
  end

  // the offset keeps the two clocks' edges apart on the picosecond grid
  initial begin
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    #1.301;
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // design

  logic         rst_n = 1;
  logic         presetn = 1;
  logic [31:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready = 0;
  logic [255:0] axi_rdata = 0;
  logic [3:0]   axi_rid = 0;
  logic [1:0]   axi_rresp = 0;
  logic         axi_rlast = 0;
  logic         axi_rvalid = 0;
  logic         axi_rready;
  logic         seg_valid = 0;
  logic [9:0]   seg_index = 0;
  logic [31:0]  seg_pointer = 0;
  logic [31:0]  seg_timestamp = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         out_valid;
  logic         out_ready = 0;
  logic [255:0] out_data;
  logic [1:0]   out_channel;
  logic         out_first;
  logic         out_last;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  roe dut (.*);

  // results

  string  test = "workload";
  int     seed = 1;
  bit     debug = 0;
  int     errors = 0;
  int     words_checked = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("[%0.3f ns] CHECK FAILED (%s): %s", $realtime, test, message);
  endfunction

  task automatic finish_bench();
    if (words_checked == 0)
      fail("no output word was checked");
    $display("words checked: %0d", words_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
  endtask

  real watchdog_ns = 1000000.0;

  // segment table as the bench believes it

  bit [31:0] table_pointer[1024];
  bit [31:0] table_time[1024];

  typedef struct {
    bit [9:0]  index;
    bit [31:0] pointer;
    bit [31:0] timestamp;
  } capture_t;

  capture_t capture_queue[$];
  bit       capture_manual = 0;
  int       rst_edges = 0;

  bit storm = 0;

  // expected readout

  roe_ref expect_ref;
  int     word_index;
  int     burst_index;
  int     ar_beats;
  int     spurious_taken;
  longint take_cycle[$];
  longint rx_cycle[int];
  int     rt_max;

  // memory model

  typedef struct {
    bit [31:0] address;
    int        g;
    bit        last;
    longint    ar_cycle;
    longint    ready_at;
    longint    deadline;
  } mem_beat_t;

  mem_beat_t id_queue[16][$];
  int        outstanding[16];
  longint    id_slot[16];
  bit        slot_taken[longint];
  int        send_order[$];
  longint    sent_cycle[int];
  int        hold_after[int];
  bit        r_spurious = 0;
  longint    last_sent = 0;
  int        arready_block = 0;

  int mem_policy = 0;       // 0 reserved at the round trip, 1 random pick, 2 fixed order
  int mem_round_trip = 239;
  int mem_latency_min = 4;
  int mem_latency_max = 4;
  int mem_gap = 0;
  int mem_idle_pct = 0;
  int arready_pct = 100;
  int collision_every = 0;
  int inject_spurious = 0;
  int beat_release = 1 << 30;

  // output side
  int ready_pct = 100;
  bit ready_hold_low = 0;
  bit ready_stall = 0;
  int ready_low_run = 0;

  // previous samples for the hold checks
  bit           prev_ar_wait = 0;
  logic [31:0]  prev_araddr;
  logic [3:0]   prev_arid;
  logic [7:0]   prev_arlen;
  bit           prev_out_wait = 0;
  logic [255:0] prev_out_data;
  logic [1:0]   prev_out_channel;
  logic         prev_out_first;
  logic         prev_out_last;

  function automatic int drained_bound();
    if (word_index < expect_ref.words.size())
      return expect_ref.words[word_index].first_beat + DRAIN_AHEAD;
    return expect_ref.beats + DRAIN_AHEAD;
  endfunction

  // AR channel

  task automatic take_ar();
    int        beats;
    string     violation;
    longint    slots[$];

    beats = axi_arlen + 1;
    if (expect_ref == null) begin
      fail($sformatf("AR at %h (id %0d, %0d beats) with no readout running", axi_araddr, axi_arid, beats));
    end else begin
      violation = ar_violation(expect_ref.cfg, axi_araddr, axi_arlen, axi_arsize, axi_arburst);
      if (violation != "")
        fail(violation);
      if (burst_index >= expect_ref.bursts.size()) begin
        fail($sformatf("AR at %h (id %0d, %0d beats) beyond the %0d bursts of the readout",
                       axi_araddr, axi_arid, beats, expect_ref.bursts.size()));
      end else begin
        burst_t b = expect_ref.bursts[burst_index];
        if (b.address != axi_araddr || b.beats != beats || b.id != axi_arid)
          fail($sformatf("AR %0d: %h id %0d %0d beats, expected %h id %0d %0d beats (record %0d, beat %0d)",
                         burst_index, axi_araddr, axi_arid, beats, b.address, b.id, b.beats,
                         b.record, b.beat));
        burst_index++;
      end
      if (ar_beats + beats - 1 >= drained_bound() + SLOT_BEATS * IDS)
        fail($sformatf("AR for beats %0d..%0d with only %0d words taken: more than %0d beats undrained",
                       ar_beats, ar_beats + beats - 1, word_index, SLOT_BEATS * IDS));
    end
    if (outstanding[axi_arid] + beats > SLOT_BEATS)
      fail($sformatf("AR on id %0d with %0d beats outstanding and %0d requested", axi_arid,
                     outstanding[axi_arid], beats));
    if (debug)
      $display("AR %0d: beats %0d..%0d id %0d, words taken %0d", cycle, ar_beats,
               ar_beats + beats - 1, axi_arid, word_index);

    // R channel cycles of the burst: as late as the round trip allows, less 0 to 12 cycles
    slots.delete();
    if (mem_policy == 0) begin
      longint target = cycle + mem_round_trip - $urandom_range(0, 12);
      longint lowest = cycle + mem_latency_min;

      // leave room for the later pieces of the slot on the same ID
      if ((ar_beats + beats) % SLOT_BEATS != 0)
        target -= SLOT_BEATS - (ar_beats + beats) % SLOT_BEATS;
      if (lowest <= id_slot[axi_arid])
        lowest = id_slot[axi_arid] + 1;

      // the first slots of a readout come back at once, the very first one 32 cycles late,
      // so that the R channel runs a slot ahead of the drain from the first word on
      if (ar_beats < SLOT_BEATS * IDS) begin
        target = lowest - 1;
        if (ar_beats < SLOT_BEATS)
          target = cycle + 47;
      end

      for (longint t = target; t >= lowest && slots.size() < beats; t--)
        if (!slot_taken.exists(t))
          slots.push_front(t);
      for (longint t = target + 1; slots.size() < beats; t++)
        if (!slot_taken.exists(t))
          slots.push_back(t);
      foreach (slots[i])
        slot_taken[slots[i]] = 1;
      id_slot[axi_arid] = slots[$];
      if (debug && slots[$] > cycle + mem_round_trip)
        $display("late reservation at %0d: id %0d, beats %0d..%0d, target %0d", cycle, axi_arid,
                 ar_beats, ar_beats + beats - 1, target);
    end

    // beats of the burst, in order on their ID
    for (int i = 0; i < beats; i++) begin
      mem_beat_t beat;
      beat.address = axi_araddr + 32'(32 * i);
      beat.g = ar_beats + i;
      beat.last = i == beats - 1;
      beat.ar_cycle = cycle;
      if (mem_policy == 0) begin
        beat.deadline = slots[i];
        beat.ready_at = slots[i] - 1;
      end else begin
        beat.deadline = 0;
        beat.ready_at = cycle + $urandom_range(mem_latency_min, mem_latency_max);
      end
      id_queue[axi_arid].push_back(beat);
      if (mem_policy == 2)
        send_order.push_back(beat.g);
    end
    outstanding[axi_arid] += beats;

    // the first beat of a held slot goes before the last beat of the slot ahead
    if (mem_policy == 2 && collision_every > 0 && ar_beats % SLOT_BEATS == 0 &&
        (ar_beats / SLOT_BEATS) % collision_every == 0 && ar_beats > 0 &&
        !sent_cycle.exists(ar_beats - 1)) begin
      int position = -1;
      foreach (send_order[i])
        if (send_order[i] == ar_beats - 1)
          position = i;
      if (position >= 0) begin
        send_order.delete(send_order.size() - beats);
        send_order.insert(position, ar_beats);
        hold_after[ar_beats - 1] = ar_beats;
      end
    end

    ar_beats += beats;
  endtask

  // R channel

  task automatic take_r();
    mem_beat_t beat;

    if (r_spurious) begin
      r_spurious = 0;
      spurious_taken++;
      return;
    end
    beat = id_queue[axi_rid].pop_front();
    outstanding[axi_rid]--;
    rx_cycle[beat.g] = cycle;
    if (debug)
      $display("R %0d: beat %0d id %0d (AR %0d, deadline %0d), words taken %0d", cycle, beat.g,
               axi_rid, beat.ar_cycle, beat.deadline, word_index);
    sent_cycle[beat.g] = cycle;
    if (mem_policy == 2)
      void'(send_order.pop_front());
    if (beat.last && cycle - beat.ar_cycle > rt_max)
      rt_max = cycle - beat.ar_cycle;
  endtask

  function automatic bit eligible(int id);
    mem_beat_t beat;
    if (id_queue[id].size() == 0)
      return 0;
    beat = id_queue[id][0];
    if (beat.ready_at > cycle || beat.g >= beat_release)
      return 0;
    if (mem_policy == 2) begin
      if (send_order.size() == 0 || send_order[0] != beat.g)
        return 0;
      if (hold_after.exists(beat.g) &&
          (!sent_cycle.exists(hold_after[beat.g]) || cycle < sent_cycle[hold_after[beat.g]] + 12))
        return 0;
    end
    return 1;
  endfunction

  task automatic drive_r();
    int chosen = -1;
    int first_id = $urandom_range(0, 15);

    if (axi_rvalid && !axi_rready)
      return;
    axi_rvalid <= 0;
    if (mem_gap > 0 && cycle < last_sent + mem_gap)
      return;
    if (mem_idle_pct > 0 && $urandom_range(0, 99) < mem_idle_pct)
      return;

    if (inject_spurious > 0) begin
      for (int n = 0; n < 16; n++) begin
        int id = (first_id + n) % 16;
        if (outstanding[id] == 0 && id_queue[id].size() == 0) begin
          axi_rvalid <= 1;
          axi_rid <= id;
          axi_rdata <= {8{$urandom()}};
          axi_rresp <= 0;
          axi_rlast <= 1;
          axi_arready <= 0;
          arready_block = 3;
          r_spurious = 1;
          inject_spurious--;
          return;
        end
      end
    end

    for (int n = 0; n < 16; n++) begin
      int id = (first_id + n) % 16;
      if (eligible(id)) begin
        if (chosen < 0)
          chosen = id;
        else if (mem_policy == 0 && id_queue[id][0].deadline < id_queue[chosen][0].deadline)
          chosen = id;
      end
    end
    if (chosen < 0)
      return;

    begin
      mem_beat_t beat = id_queue[chosen][0];
      axi_rvalid <= 1;
      axi_rid <= chosen;
      axi_rdata <= beat_data(beat.address);
      axi_rresp <= beat_resp(beat.address);
      axi_rlast <= beat.last;
      last_sent = cycle;
    end
  endtask

  task automatic memory_reset();
    foreach (id_queue[i]) begin
      id_queue[i].delete();
      outstanding[i] = 0;
    end
    send_order.delete();
    slot_taken.delete();
    foreach (id_slot[i])
      id_slot[i] = 0;
    r_spurious = 0;
    axi_rvalid <= 0;
  endtask

  // output stream

  task automatic take_word();
    word_t w;
    if (expect_ref == null || word_index >= expect_ref.words.size()) begin
      fail($sformatf("unexpected output word (channel %0d, first %0d, last %0d)", out_channel,
                     out_first, out_last));
      return;
    end
    w = expect_ref.words[word_index];
    if (out_data !== w.data || out_channel !== w.channel || out_first !== w.first ||
        out_last !== w.last)
      fail($sformatf("word %0d (record %0d, channel %0d): seen channel %0d first %0d last %0d data %h, expected first %0d last %0d data %h",
                     word_index, w.record, w.channel, out_channel, out_first, out_last, out_data,
                     w.first, w.last, w.data));
    take_cycle.push_back(cycle);
    word_index++;
    words_checked++;
  endtask

  task automatic drive_ready();
    if (ready_hold_low || ready_stall) begin
      out_ready <= 0;
    end else if (ready_low_run > 0) begin
      ready_low_run--;
      out_ready <= 0;
    end else if (ready_pct < 100 && $urandom_range(0, 999) == 0) begin
      ready_low_run = $urandom_range(50, 400);
      out_ready <= 0;
    end else begin
      out_ready <= $urandom_range(0, 99) < ready_pct;
    end
  endtask

  // clk domain

  // a reset with clk stopped still clears the memory
  always @(negedge rst_n) begin
    rst_edges = 0;
    memory_reset();
  end

  always @(posedge clk) begin
    cycle++;
    rst_edges = rst_n ? rst_edges + 1 : 0;

    if (!rst_n) begin
      if (out_valid !== 1'b0)
        fail("out_valid not low while rst_n is low");
      if (axi_arvalid !== 1'b0)
        fail("axi_arvalid not low while rst_n is low");
      if (axi_rready !== 1'b0)
        fail("axi_rready not low while rst_n is low");
    end else if (rst_edges >= 4 && axi_rready !== 1'b1) begin
      fail("axi_rready not high with the core out of reset");
    end

    // AR hold
    if (prev_ar_wait && rst_n &&
        (axi_arvalid !== 1'b1 || axi_araddr != prev_araddr || axi_arid != prev_arid ||
         axi_arlen != prev_arlen))
      fail("AR request changed or withdrawn before axi_arready");
    if (rst_n && axi_arvalid && axi_arready)
      take_ar();
    prev_ar_wait = rst_n && axi_arvalid && !axi_arready;
    prev_araddr = axi_araddr;
    prev_arid = axi_arid;
    prev_arlen = axi_arlen;

    if (rst_n && axi_rvalid && axi_rready)
      take_r();

    // output hold
    if (prev_out_wait && rst_n &&
        (out_valid !== 1'b1 || out_data !== prev_out_data || out_channel !== prev_out_channel ||
         out_first !== prev_out_first || out_last !== prev_out_last))
      fail("out_valid or the word changed before it was taken");
    if (ready_hold_low && out_valid === 1'b1)
      ready_hold_low = 0;
    if (rst_n && out_valid === 1'b1 && out_ready)
      take_word();
    prev_out_wait = rst_n && out_valid === 1'b1 && !out_ready;
    prev_out_data = out_data;
    prev_out_channel = out_channel;
    prev_out_first = out_first;
    prev_out_last = out_last;

    // captures stored from the third edge after rst_n rises
    if (seg_valid && rst_n && rst_edges >= 3) begin
      table_pointer[seg_index] = seg_pointer;
      table_time[seg_index] = seg_timestamp;
    end

    // next inputs
    if (!rst_n) begin
      memory_reset();
    end else begin
      drive_r();
    end
    if (arready_block > 0) begin
      arready_block--;
      axi_arready <= 0;
    end else begin
      axi_arready <= $urandom_range(0, 99) < arready_pct;
    end
    drive_ready();
    if (!capture_manual) begin
      if (capture_queue.size() > 0) begin
        capture_t c;
        c = capture_queue.pop_front();
        seg_valid <= 1;
        seg_index <= c.index;
        seg_pointer <= c.pointer;
        seg_timestamp <= c.timestamp;
      end else begin
        seg_valid <= 0;
      end
    end
  end

  // pclk domain

  bit presetn_fell = 0;

  always @(negedge presetn)
    presetn_fell = 1;

  always @(posedge pclk) begin
    if (!apb_pready && apb_prdata !== 32'd0)
      fail($sformatf("apb_prdata %h without apb_pready", apb_prdata));
    if (!presetn && apb_pready !== 1'b0)
      fail("apb_pready high while presetn is low");
  end

  // APB master

  task automatic apb(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                     output bit [31:0] rdata, output bit slverr, output int waits,
                     output bit aborted);
    @(posedge pclk);
    #1;
    presetn_fell = 0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1;
    waits = 0;
    aborted = 0;
    rdata = 0;
    slverr = 0;
    forever begin
      @(posedge pclk);
      if (presetn_fell) begin
        aborted = 1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // two writes with no idle cycle between them
  task automatic write_pair(input bit [11:0] first_address, input bit [31:0] first_data,
                            input bit [11:0] second_address, input bit [31:0] second_data,
                            output int waits);
    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_pwrite = 1;
    for (int n = 0; n < 2; n++) begin
      apb_penable = 0;
      apb_paddr = n == 0 ? first_address : second_address;
      apb_pwdata = n == 0 ? first_data : second_data;
      @(posedge pclk);
      #1;
      apb_penable = 1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (apb_pready) begin
          if (apb_pslverr)
            fail($sformatf("write of %h to %h ended with pslverr", apb_pwdata, apb_paddr));
          break;
        end
        waits++;
        if (waits > 400) begin
          fail($sformatf("write to %h never completed", apb_paddr));
          break;
        end
      end
      #1;
    end
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // START repeated with no idle cycle until the core is out of reset
  task automatic start_when_ready(output int tries);
    bit ready, slverr;
    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_pwrite = 1;
    apb_paddr = CTRL;
    apb_pwdata = 1;
    tries = 0;
    do begin
      apb_penable = 0;
      @(posedge pclk);
      #1;
      apb_penable = 1;
      @(posedge pclk);
      ready = apb_pready;
      slverr = apb_pslverr;
      tries++;
      if (!ready)
        fail("START did not complete in its first access cycle");
      #1;
    end while (ready && slverr && tries < 10);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    bit slverr, aborted;
    int waits;
    apb(1, address, data, rdata, slverr, waits, aborted);
    if (slverr || aborted)
      fail($sformatf("write of %h to %h ended with pslverr %0d, aborted %0d", data, address,
                     slverr, aborted));
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    bit slverr, aborted;
    int waits;
    apb(0, address, 0, data, slverr, waits, aborted);
    if (slverr || aborted)
      fail($sformatf("read of %h ended with pslverr %0d, aborted %0d", address, slverr, aborted));
  endtask

  task automatic window_read(input int index, output bit [31:0] pointer, output bit [31:0] timestamp);
    reg_write(WIN_INDEX, index);
    reg_read(WIN_PTR, pointer);
    reg_read(WIN_TIME, timestamp);
  endtask

  task automatic window_check(input int index);
    bit [31:0] pointer, timestamp;
    window_read(index, pointer, timestamp);
    if (pointer != table_pointer[index] || timestamp != table_time[index])
      fail($sformatf("window read of entry %0d: %h %h, expected %h %h", index, pointer, timestamp,
                     table_pointer[index], table_time[index]));
  endtask

  // resets

  task automatic reset_all();
    expect_ref = null;
    #1;
    rst_n = 0;
    presetn = 0;
    #200;
    @(negedge clk);
    rst_n = 1;
    @(negedge pclk);
    presetn = 1;
    repeat (4) @(posedge pclk);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // captures

  task automatic capture(input int index, input bit [31:0] pointer, input bit [31:0] timestamp);
    capture_t c;
    c.index = index;
    c.pointer = pointer;
    c.timestamp = timestamp;
    capture_queue.push_back(c);
  endtask

  task automatic captures_settle();
    while (capture_queue.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(3);
  endtask

  // readouts

  function automatic config_t make_config(int mode, bit [31:0] base, int length, int pretrig,
                                          int first, int count);
    config_t c;
    c.mode = mode;
    c.base = base;
    c.length = length;
    c.pretrig = pretrig;
    c.first = first;
    c.count = count;
    return c;
  endfunction

  // kind 0 random, 1 start of the buffer, 2 no sub-word offset, 3 short first piece,
  // 4 offset of 8 samples
  function automatic bit [31:0] pick_pointer(config_t c, int kind);
    int unsigned samples = 16 * length_of(c);
    int unsigned pretrig = c.pretrig & 32'h0fff_ffff;
    case (kind)
      1: return pretrig;
      2: return (pretrig + 16 * $urandom_range(0, length_of(c) - 1)) % samples;
      3: return (pretrig + 16 * (length_of(c) - $urandom_range(1, 5)) + $urandom_range(0, 15)) % samples;
      4: return (pretrig + 16 * $urandom_range(0, length_of(c) - 1) + 8) % samples;
      default: return $urandom_range(0, samples - 1);
    endcase
  endfunction

  task automatic fill_segments(config_t c, int first_kind);
    for (int k = 0; k < c.count; k++) begin
      int kind = k == 0 ? first_kind : $urandom_range(0, 3);
      capture((c.first + k) % 1024, pick_pointer(c, kind), $urandom());
    end
    captures_settle();
  endtask

  task automatic configure(config_t c);
    reg_write(MODE, c.mode);
    reg_write(BASE, c.base);
    reg_write(LENGTH, c.length);
    reg_write(PRETRIG, c.pretrig);
    reg_write(FIRST, c.first);
    reg_write(COUNT, c.count);
  endtask

  task automatic arm(config_t c);
    expect_ref = new(c, table_pointer);
    word_index = 0;
    burst_index = 0;
    ar_beats = 0;
    spurious_taken = 0;
    rt_max = 0;
    take_cycle.delete();
    rx_cycle.delete();
    sent_cycle.delete();
    hold_after.delete();
  endtask

  task automatic start(config_t c);
    bit [31:0] status;
    arm(c);
    $display("[%0.3f ns] readout: mode %0d, base %h, length %0d, pretrig %0d, first %0d, count %0d: %0d words, %0d bursts",
             $realtime, c.mode, c.base, c.length, c.pretrig, c.first, c.count,
             expect_ref.words.size(), expect_ref.bursts.size());
    reg_write(CTRL, 1);
    reg_read(STATUS, status);
    if (!status[BUSY] && expect_ref.words.size() > 0)
      fail("BUSY not set after START");
  endtask

  task automatic run(config_t c);
    configure(c);
    start(c);
  endtask

  // wait for BUSY to fall and check the readout's end
  task automatic finish(input bit id_err = 0, input int timeout = 400000);
    bit [31:0] status;
    longint    begun = cycle;
    do begin
      reg_read(STATUS, status);
      if (cycle - begun > timeout) begin
        fail($sformatf("BUSY still set after %0d cycles, %0d of %0d words taken", timeout,
                       word_index, expect_ref.words.size()));
        break;
      end
    end while (status[BUSY]);
    if (word_index != expect_ref.words.size())
      fail($sformatf("BUSY fell with %0d of %0d words taken", word_index,
                     expect_ref.words.size()));
    if (burst_index != expect_ref.bursts.size())
      fail($sformatf("BUSY fell with %0d of %0d bursts requested", burst_index,
                     expect_ref.bursts.size()));
    reg_read(STATUS, status);
    if (!status[DONE])
      fail("DONE not set after the readout");
    if (status[RANGE_ERR] != expect_ref.range_err)
      fail($sformatf("RANGE_ERR %0d, expected %0d", status[RANGE_ERR], expect_ref.range_err));
    if (status[RESP_ERR] != expect_ref.resp_err)
      fail($sformatf("RESP_ERR %0d, expected %0d", status[RESP_ERR], expect_ref.resp_err));
    if (status[ID_ERR] != (id_err || spurious_taken > 0))
      fail($sformatf("ID_ERR %0d, expected %0d", status[ID_ERR], id_err || spurious_taken > 0));
    foreach (outstanding[i])
      if (outstanding[i] != 0)
        fail($sformatf("%0d beats of id %0d never returned", outstanding[i], i));
  endtask

  task automatic disarm();
    expect_ref = null;
  endtask

  task automatic expect_quiet(int cycles);
    roe_ref saved = expect_ref;
    expect_ref = null;
    wait_cycles(cycles);
    expect_ref = saved;
  endtask

  // record timing at out_ready high: no idle cycle inside a record, and before a record
  // only the one that its own extra beat explains
  task automatic check_throughput(output real percent);
    longint previous_last = 0;
    int     allowance = 0;
    longint span;
    foreach (expect_ref.records[k]) begin
      record_t r = expect_ref.records[k];
      longint first_take = take_cycle[r.first_word];
      longint last_take = take_cycle[r.first_word + r.words - 1];
      if (last_take - first_take + 1 != r.words)
        fail($sformatf("record %0d (offset %0d): %0d idle output cycles between its first and last word",
                       k, r.offset, last_take - first_take + 1 - r.words));
      if (k > 0 && first_take - previous_last - 1 > r.extra)
        fail($sformatf("records %0d and %0d (offsets %0d, %0d): %0d idle output cycles between them, allowance %0d (memory round trip up to %0d)",
                       k - 1, k, expect_ref.records[k-1].offset, r.offset,
                       first_take - previous_last - 1, r.extra, rt_max));
      previous_last = last_take;
      allowance += r.extra;
    end
    span = take_cycle[$] - take_cycle[0] + 1;
    percent = 100.0 * take_cycle.size() / (span - allowance);
    $display("mode %0d: %0d words in %0d cycles, allowance %0d, %0.2f%%, round trip up to %0d",
             expect_ref.cfg.mode, take_cycle.size(), span, allowance, percent, rt_max);
  endtask

  // words leave at edge 5 + c after the R handshake of the beat that completes them
  task automatic check_latency();
    foreach (expect_ref.words[i]) begin
      word_t  w = expect_ref.words[i];
      longint expected = rx_cycle[w.last_beat] + 5 + w.channel;
      if (take_cycle[i] != expected)
        fail($sformatf("word %0d (record %0d, channel %0d): taken at edge %0d after its beat, expected %0d",
                       i, w.record, w.channel, take_cycle[i] - rx_cycle[w.last_beat] + 1,
                       6 + w.channel));
    end
  endtask

  // workload

  task automatic test_workload();
    real       worst = 1000.0;
    real       percent;
    real       busy_start, busy_end, idle_start;
    int        lengths[4] = '{64, 128, 192, 256};

    mem_policy = 0;
    mem_round_trip = 15 * IDS - 1;
    void'($value$plusargs("round_trip=%d", mem_round_trip));
    arready_pct = 100;
    ready_pct = 100;

    for (int mode = 0; mode < 3; mode++) begin
      config_t c;
      // the same readouts at every clock period and design timing: draws are seeded afresh here
      void'($urandom(seed * 3 + mode));
      c = make_config(mode, {$urandom()} & ~32'h1f, lengths[$urandom_range(0, 3)], 0,
                      $urandom_range(0, 1023), 6);
      c.pretrig = $urandom_range(0, 16 * length_of(c) - 1);
      fill_segments(c, 2);
      run(c);
      if (mode == 0)
        busy_start = $realtime;
      finish();
      check_throughput(percent);
      if (percent < worst)
        worst = percent;
      busy_end = $realtime;
      disarm();
    end

    expect_quiet(40);
    idle_start = $realtime;
    expect_quiet(275);
    $display("FIGURE throughput_pct %0.2f", worst);
    $display("FIGURE busy_start_ns %0d", longint'(busy_start));
    $display("FIGURE busy_end_ns %0d", longint'(busy_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ready

  task automatic test_ready();
    mem_policy = 1;
    mem_latency_min = 4;
    mem_latency_max = 120;
    mem_idle_pct = 40;
    arready_pct = 60;
    ready_pct = 50;

    for (int n = 0; n < 4; n++) begin
      longint begun;
      config_t c = make_config(n % 3, {$urandom()} & ~32'h1f, 64 * $urandom_range(1, 2), 0,
                               $urandom_range(0, 1023), 3);
      c.pretrig = $urandom_range(0, 16 * length_of(c) - 1);
      fill_segments(c, 0);
      configure(c);
      ready_hold_low = 1;
      start(c);
      begun = cycle;
      while (ready_hold_low && cycle - begun < 3000)
        @(posedge clk);
      if (ready_hold_low)
        fail("no word appeared within 3000 cycles while out_ready was held low");
      finish();
      disarm();
    end

    // stall load in every mode; a low run drawn at 50% ready ends here
    mem_policy = 2;
    mem_latency_min = 4;
    mem_latency_max = 4;
    mem_idle_pct = 0;
    arready_pct = 100;
    ready_pct = 100;
    ready_low_run = 0;
    for (int mode = 0; mode < 3; mode++)
      stall_load(mode);
  endtask

  // with out_ready low, a few beats fill the pipeline and then the head beat arrives;
  // once out_ready rises the words that they complete leave with no idle cycle
  task automatic stall_load(int mode);
    config_t c = make_config(mode, {$urandom()} & ~32'h1f, 64, 0, $urandom_range(0, 1023), 2);
    int      steps = 0;

    c.pretrig = $urandom_range(0, 16 * length_of(c) - 1);
    fill_segments(c, 0);
    beat_release = 0;
    run(c);
    while (beat_release < expect_ref.beats) begin
      longint raised;
      int     first_word;
      int     last_word;

      ready_stall = 1;
      wait_cycles(4);
      beat_release += $urandom_range(1, 8);
      while (rx_cycle.size() < beat_release && rx_cycle.size() < expect_ref.beats)
        @(posedge clk);
      wait_cycles(12);
      first_word = word_index;
      beat_release++;
      while (rx_cycle.size() < beat_release && rx_cycle.size() < expect_ref.beats)
        @(posedge clk);
      wait_cycles(8);

      // out_ready is driven high at the next edge and takes a word at the one after
      @(negedge clk);
      raised = cycle + 2;
      ready_stall = 0;
      last_word = first_word - 1;
      while (last_word + 1 < expect_ref.words.size() &&
             expect_ref.words[last_word + 1].last_beat < beat_release)
        last_word++;
      while (word_index <= last_word && cycle < raised + 200)
        @(posedge clk);
      wait_cycles(4);
      if (last_word < first_word)
        continue;
      steps++;
      if (word_index != last_word + 1) begin
        fail($sformatf("stall load: %0d of words %0d..%0d taken", word_index - first_word,
                       first_word, last_word));
        continue;
      end
      if (take_cycle[first_word] != raised)
        fail($sformatf("stall load: word %0d left in cycle %0d, %0d after out_ready rose",
                       first_word, take_cycle[first_word], take_cycle[first_word] - raised));

      // only a record with an offset may open with an idle cycle
      for (int i = first_word + 1; i <= last_word; i++) begin
        word_t w = expect_ref.words[i];
        int    allowed = w.first && w.channel == 0 ? expect_ref.records[w.record].extra : 0;
        if (take_cycle[i] - take_cycle[i - 1] - 1 > allowed)
          fail($sformatf("stall load: %0d idle cycles before word %0d (record %0d, channel %0d), allowance %0d",
                         take_cycle[i] - take_cycle[i - 1] - 1, i, w.record, w.channel, allowed));
      end
    end
    beat_release = 1 << 30;
    finish();
    $display("stall load in mode %0d: %0d stalls checked", mode, steps);
    if (steps < 6)
      fail($sformatf("stall load in mode %0d: only %0d stalls with words to check", mode, steps));
    disarm();
  endtask

  // latency

  task automatic test_latency();
    config_t first_readout;
    config_t c;

    mem_policy = 2;
    mem_latency_min = 8;
    mem_latency_max = 8;
    mem_gap = 6;
    ready_pct = 100;

    for (int mode = 0; mode < 3; mode++) begin
      c = make_config(mode, {$urandom()} & ~32'h1f, 64, 0, $urandom_range(0, 1023), 2);
      c.pretrig = $urandom_range(0, 16 * length_of(c) - 1);
      capture(c.first, pick_pointer(c, 2), $urandom());
      capture((c.first + 1) % 1024, pick_pointer(c, 4), $urandom());
      captures_settle();
      run(c);
      finish();
      check_latency();
      disarm();
    end

    // every beat passes by the bypass while the drain waits, and the ROB wraps twice
    c = make_config(0, {$urandom()} & ~32'h1f, 192, 0, $urandom_range(0, 1023), 3);
    c.pretrig = $urandom_range(0, 16 * length_of(c) - 1);
    fill_segments(c, 4);
    run(c);
    finish();
    if (expect_ref.beats <= 2 * SLOT_BEATS * IDS)
      fail($sformatf("the bypass readout has only %0d beats", expect_ref.beats));
    check_latency();
    disarm();

    // a readout of 65 beats held in the table by a stall, then one right behind it
    // whose beats all arrive while the drain waits
    first_readout = make_config(0, {$urandom()} & ~32'h1f, 64, 0, $urandom_range(0, 1023), 1);
    first_readout.pretrig = $urandom_range(0, 16 * length_of(first_readout) - 1);
    capture(first_readout.first, pick_pointer(first_readout, 4), $urandom());
    c = make_config(0, {$urandom()} & ~32'h1f, 64, 0, (first_readout.first + 1) % 1024, 2);
    c.pretrig = $urandom_range(0, 16 * length_of(c) - 1);
    fill_segments(c, 2);
    mem_gap = 0;
    ready_stall = 1;
    run(first_readout);
    while (rx_cycle.size() < expect_ref.beats)
      @(posedge clk);
    configure(c);
    ready_stall = 0;
    finish();
    if (expect_ref.records[0].offset == 0)
      fail("the first of the two readouts has no sub-word offset");
    disarm();
    mem_gap = 6;
    start(c);
    finish();
    check_latency();
    disarm();
  endtask

  // collision

  // 1-channel records without offset, so word g is beat g
  task automatic check_collisions(output int checked, output int record_starts);
    checked = 0;
    record_starts = 0;
    foreach (hold_after[h]) begin
      longint base_take = take_cycle[h];
      if (base_take != rx_cycle[h] + 5)
        fail($sformatf("beat %0d, awaited by the drain, left at edge %0d after its handshake, expected 6",
                       h, base_take - rx_cycle[h] + 1));
      if (rx_cycle[h + 1] >= rx_cycle[h])
        fail($sformatf("beat %0d was not returned ahead of beat %0d", h + 1, h));
      if (expect_ref.words[h + 1].first)
        record_starts++;
      for (int k = 1; k < 16; k++) begin
        if (k >= 2 && rx_cycle[h + k] != rx_cycle[h] + k - 1)
          break;
        if (take_cycle[h + k] != base_take + k)
          fail($sformatf("word of beat %0d left %0d cycles after the word of beat %0d, expected %0d",
                         h + k, take_cycle[h + k] - base_take, h, k));
        checked++;
      end
    end
  endtask

  task automatic test_collision();
    config_t c = make_config(0, {$urandom()} & ~32'h1f, 256, 16 * 37, $urandom_range(0, 1023), 3);
    int      checked;
    int      record_starts;

    mem_policy = 2;
    mem_latency_min = 20;
    mem_latency_max = 20;
    collision_every = 3;
    ready_pct = 100;

    for (int k = 0; k < c.count; k++)
      capture((c.first + k) % 1024, pick_pointer(c, 2), $urandom());
    captures_settle();
    run(c);
    finish();
    check_collisions(checked, record_starts);
    if (checked < 20)
      fail($sformatf("only %0d words followed a collision", checked));
    disarm();

    // the held beat ends a record, so the look-ahead read also takes the next descriptor
    c = make_config(0, {$urandom()} & ~32'h1f, 64, 16 * 5, $urandom_range(0, 1023), 4);
    collision_every = 4;
    for (int k = 0; k < c.count; k++)
      capture((c.first + k) % 1024, pick_pointer(c, 2), $urandom());
    captures_settle();
    run(c);
    finish();
    check_collisions(checked, record_starts);
    $display("collisions at a record boundary: %0d, words checked after them: %0d", record_starts, checked);
    if (record_starts < 2)
      fail($sformatf("only %0d collisions at a record boundary", record_starts));
    disarm();
    collision_every = 0;
  endtask

  // errors

  task automatic test_errors();
    config_t c;
    bit [31:0] status;

    mem_policy = 0;
    mem_round_trip = 60;
    mem_latency_min = 4;
    ready_pct = 90;

    // error responses
    error_mask = 32'h0000_00e0;
    error_match = 32'h0000_00a0;
    c = make_config(1, {$urandom()} & ~32'h1f, 128, 100, $urandom_range(0, 1023), 3);
    fill_segments(c, 0);
    run(c);
    finish();
    if (!expect_ref.resp_err)
      fail("the error-response readout had no beat with an error response");
    disarm();
    error_mask = 0;

    // beats on IDs with nothing outstanding, during a readout and while idle
    c = make_config(2, {$urandom()} & ~32'h1f, 192, 5, $urandom_range(0, 1023), 3);
    fill_segments(c, 0);
    run(c);
    while (word_index < 50)
      @(posedge clk);
    inject_spurious = 3;
    finish();
    if (spurious_taken != 3)
      fail($sformatf("%0d of 3 stray beats sent", spurious_taken));
    disarm();
    inject_spurious = 1;
    wait_cycles(20);
    reg_read(STATUS, status);
    if (!status[ID_ERR])
      fail("ID_ERR not set by a stray beat while idle");

    // pretrigger out of range, then at the limit
    c = make_config(0, 32'h0001_0000, 64, 1024, 10, 2);
    fill_segments(c, 0);
    run(c);
    finish();
    disarm();
    c.pretrig = 1023;
    run(c);
    finish();
    disarm();

    // pointers out of range
    c = make_config(1, {$urandom()} & ~32'h1f, 64, 33, 1022, 4);
    capture(1022, 1024, 1);
    capture(1023, 100, 2);
    capture(0, 32'hffff_ffff, 3);
    capture(1, 1023, 4);
    captures_settle();
    run(c);
    finish();
    if (!expect_ref.range_err)
      fail("the out-of-range pointer readout expected no RANGE_ERR");
    disarm();

    // empty readouts
    c = make_config(0, 0, 0, 0, 5, 3);
    run(c);
    finish();
    disarm();
    c = make_config(0, 0, 63, 0, 5, 3);
    run(c);
    finish();
    disarm();
    c = make_config(0, 0, 64, 0, 5, 0);
    run(c);
    finish();
    expect_quiet(100);
    disarm();
  endtask

  // control

  task automatic test_control();
    config_t   c;
    config_t   other;
    bit [31:0] value;
    bit [31:0] status;
    int        stop_records;
    longint    stop_cycle;
    real       nominal;

    mem_policy = 1;
    mem_latency_min = 10;
    mem_latency_max = 60;
    mem_idle_pct = 10;
    ready_pct = 100;

    // registers
    reg_write(MODE, 3);
    reg_read(MODE, value);
    if (value != 2)
      fail($sformatf("MODE reads %0d after a write of 3", value));
    reg_write(BASE, 32'hffff_ffff);
    reg_read(BASE, value);
    if (value != 32'hffff_ffe0)
      fail($sformatf("BASE reads %h", value));
    reg_write(LENGTH, 32'hffff_ffff);
    reg_read(LENGTH, value);
    if (value != 32'h00ff_ffc0)
      fail($sformatf("LENGTH reads %h", value));
    reg_write(PRETRIG, 32'hffff_ffff);
    reg_read(PRETRIG, value);
    if (value != 32'h0fff_ffff)
      fail($sformatf("PRETRIG reads %h", value));
    reg_write(FIRST, 32'hffff_ffff);
    reg_read(FIRST, value);
    if (value != 32'h3ff)
      fail($sformatf("FIRST reads %h", value));
    reg_write(COUNT, 32'hffff_ffff);
    reg_read(COUNT, value);
    if (value != 32'h7ff)
      fail($sformatf("COUNT reads %h", value));
    reg_write(WIN_INDEX, 32'hffff_ffff);
    reg_read(WIN_INDEX, value);
    if (value != 32'h3ff)
      fail($sformatf("WIN_INDEX reads %h", value));
    reg_read(CTRL, value);
    if (value != 0)
      fail($sformatf("CTRL reads %h", value));
    reg_write(12'h100, 32'h1234_5678);
    reg_read(12'h100, value);
    if (value != 0)
      fail($sformatf("unlisted address reads %h", value));

    // STOP while idle, then a readout
    reg_write(CTRL, 2);
    reg_read(STATUS, status);
    if (status[BUSY])
      fail("STOP while idle set BUSY");

    // wraps at every kind of place, back to back in all modes
    // odd buffers cross 4 KB after their first beat, and segment 1023's wraps the address space
    c = make_config(0, 32'hffe0_07e0, 64, 0, 1020, 8);
    capture(1020, 16 * 59, 1);
    capture(1021, 0, 2);
    capture(1022, 16 * 63 + 4, 3);
    capture(1023, 3, 4);
    capture(0, 16 * 48 + 8, 5);
    capture(1, 16 * 15 + 12, 6);
    capture(2, 16 * 62 + 9, 7);
    capture(3, 16 * 1 + 2, 8);
    captures_settle();
    configure(c);
    start(c);
    for (int n = 1; n < 3; n++) begin
      other = c;
      other.mode = n == 1 ? 1 : 3;
      other.pretrig = 4 * n;
      reg_write(MODE, other.mode);
      reg_write(PRETRIG, other.pretrig);
      finish();
      disarm();
      c = other;
      start(c);
    end
    finish();
    disarm();

    // START while BUSY
    c = make_config(1, {$urandom()} & ~32'h1f, 128, 77, $urandom_range(0, 1023), 3);
    fill_segments(c, 0);
    run(c);
    while (word_index < 40)
      @(posedge clk);
    reg_write(MODE, 2);
    reg_write(COUNT, 1);
    reg_write(CTRL, 1);
    finish();
    expect_quiet(300);
    reg_read(STATUS, status);
    if (status[BUSY])
      fail("START while BUSY left a readout running");
    disarm();

    // STOP after the second record has begun
    c = make_config(2, {$urandom()} & ~32'h1f, 256, 300, $urandom_range(0, 1023), 5);
    fill_segments(c, 0);
    run(c);
    while (burst_index <= expect_ref.records[1].first_burst)
      @(posedge clk);
    reg_write(CTRL, 2);
    stop_cycle = cycle;
    do
      reg_read(STATUS, status);
    while (status[BUSY] && cycle - stop_cycle < 20000);
    stop_records = 0;
    foreach (expect_ref.records[k])
      if (burst_index > expect_ref.records[k].first_burst)
        stop_records = k + 1;
    $display("STOP: %0d records begun", stop_records);
    if (stop_records != 2)
      fail($sformatf("STOP written in record 1 left %0d records begun, expected 2", stop_records));
    expect_ref.truncate(stop_records);
    finish();
    disarm();

    // a STOP has no lasting effect
    c = make_config(0, {$urandom()} & ~32'h1f, 64, 0, 1000, 2);
    fill_segments(c, 1);
    run(c);
    finish();
    disarm();

    // a configuration write right behind START applies to the next readout only
    nominal = clk_period;
    for (int n = 0; n < 12; n++) begin
      int field = n % 6;
      bit [11:0] address;
      bit [31:0] written;
      int        waits;
      c = make_config($urandom_range(0, 2), {$urandom()} & ~32'h1f, 64,
                      $urandom_range(0, 1023), $urandom_range(0, 1021), 2);
      other = c;
      case (field)
        0: begin
          address = MODE;
          other.mode = (c.mode + 1) % 3;
          written = other.mode;
        end
        1: begin
          address = BASE;
          other.base = c.base ^ 32'h0010_0020;
          written = other.base;
        end
        2: begin
          address = LENGTH;
          other.length = 128;
          written = other.length;
        end
        3: begin
          address = PRETRIG;
          other.pretrig = (c.pretrig + 517) % 1024;
          written = other.pretrig;
        end
        4: begin
          address = FIRST;
          other.first = c.first + 2;
          written = other.first;
        end
        default: begin
          address = COUNT;
          other.count = 3;
          written = other.count;
        end
      endcase
      fill_segments(make_config(0, 0, 64, 0, c.first, 4), 0);
      configure(c);
      arm(c);

      // with clk slower than pclk the write lands before the core takes the start
      if (n >= 6)
        clk_period = 31.0;
      write_pair(CTRL, 1, address, written, waits);
      $display("write to %h behind START: %0d wait cycles", address, waits);
      finish();
      clk_period = nominal;
      disarm();
      reg_read(address, value);
      if (value != written)
        fail($sformatf("register %h reads %h after a write of %h behind START", address, value,
                       written));
      start(other);
      finish();
      disarm();
    end
  endtask

  // captures

  task automatic test_capture();
    int        entries[$];
    config_t   c;
    bit [31:0] pointer, timestamp;
    int        order[$];
    int        seen[2] = '{0, 0};

    mem_policy = 1;
    mem_latency_min = 6;
    mem_latency_max = 40;
    ready_pct = 100;

    // captures with no readout, including repeats of one entry
    for (int n = 0; n < 300; n++) begin
      int index = n % 7 == 3 ? entries[$] : $urandom_range(0, 1023);
      capture(index, $urandom(), $urandom());
      entries.push_back(index);
    end
    captures_settle();
    for (int n = 0; n < 40; n++)
      window_check(entries[$urandom_range(0, entries.size() - 1)]);

    // captures around a core reset
    capture(700, 32'h700, 1);
    capture(701, 32'h701, 1);
    capture(702, 32'h702, 1);
    capture(703, 32'h703, 1);
    capture(704, 32'h704, 1);
    captures_settle();
    @(negedge clk);
    rst_n = 0;
    capture_manual = 1;
    seg_valid = 1;
    seg_index = 700;
    seg_pointer = 32'hdead;
    repeat (10) @(negedge clk);
    rst_n = 1;
    for (int n = 1; n <= 4; n++) begin
      seg_index = 700 + n;
      seg_pointer = 32'hbeef + n;
      seg_timestamp = n;
      @(negedge clk);
    end
    seg_valid = 0;
    capture_manual = 0;
    wait_cycles(5);
    if (table_pointer[701] != 32'h701 || table_pointer[702] != 32'h702 ||
        table_pointer[703] != 32'hbeef + 3)
      fail("bench table rule for captures at reset ready_at is broken");
    for (int n = 700; n <= 704; n++)
      window_check(n);

    // captures on the walker's bank and window reads of that bank
    c = make_config(2, {$urandom()} & ~32'h1f, 64, 7, 0, 24);
    for (int n = 24; n < 64; n++)
      capture(n, $urandom(), $urandom());
    fill_segments(c, 0);
    run(c);
    storm = 1;
    fork
      while (storm) begin
        repeat (6)
          capture($urandom_range(64, 255), $urandom(), $urandom());
        wait_cycles(7);
      end
    join_none
    for (int n = 0; n < 6; n++)
      window_check($urandom_range(30, 40));
    finish();
    storm = 0;
    captures_settle();
    disarm();
    for (int n = 0; n < 12; n++)
      window_check($urandom_range(64, 255));

    // a window write and a capture of one entry, swept over the cycles of the write
    for (int k = 0; k < 32; k++) begin
      int        index = 512 + k;
      bit [31:0] written = 32'h5000_0000 + k;
      bit [31:0] captured = 32'hc000_0000 + k;
      capture(index, 32'h1111_0000 + k, 32'h2222_0000 + k);
      captures_settle();
      reg_write(WIN_INDEX, index);
      fork
        reg_write(WIN_PTR, written);
        begin
          @(posedge pclk);
          #((k + 0.37) * clk_period);
          capture(index, captured, 32'hd000_0000 + k);
        end
      join
      captures_settle();
      reg_read(WIN_PTR, pointer);
      reg_read(WIN_TIME, timestamp);
      if (timestamp != 32'hd000_0000 + k)
        fail($sformatf("entry %0d: timestamp %h, expected the capture's %h", index, timestamp,
                       32'hd000_0000 + k));
      if (pointer == written) begin
        order.push_back(0);
        seen[0]++;
      end else if (pointer == captured) begin
        order.push_back(1);
        seen[1]++;
      end
      else
        fail($sformatf("entry %0d: pointer %h, neither the window's %h nor the capture's %h",
                       index, pointer, written, captured));
      table_pointer[index] = pointer;
    end
    if (seen[0] == 0 || seen[1] == 0)
      fail("the capture sweep never met the window write");
    $display("window write against capture: %p", order);

    // a readout of the swept entries
    c = make_config(0, {$urandom()} & ~32'h1f, 64, 0, 512, 4);
    run(c);
    finish();
    disarm();

    // window writes of each half in every bank
    for (int bank = 0; bank < 4; bank++) begin
      int        index = 256 * bank + $urandom_range(0, 255);
      bit [31:0] written[4];
      capture(index, $urandom(), $urandom());
      captures_settle();
      reg_write(WIN_INDEX, index);
      for (int n = 0; n < 8; n++) begin
        bit        timestamp_half = n % 2;
        bit [31:0] other = timestamp_half ? table_pointer[index] : table_time[index];
        bit [31:0] value = n < 4 ? $urandom() : ~written[n - 4];

        // bit 0 opposite the other half's, bit 31 at both values in each half
        value[0] = ~other[0];
        if (n < 4)
          value[31] = n / 2;
        written[n % 4] = value;
        reg_write(timestamp_half ? WIN_TIME : WIN_PTR, value);
        if (timestamp_half)
          table_time[index] = value;
        else
          table_pointer[index] = value;
        window_check(index);
      end
    end
  endtask

  // resets

  task automatic pulse_core(input real length);
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  task automatic pulse_apb(input real length);
    presetn = 0;
    #(length);
    presetn = 1;
  endtask

  task automatic small_readout(output config_t c);
    c = make_config($urandom_range(0, 2), {$urandom()} & ~32'h1f, 64, $urandom_range(0, 1023),
                    $urandom_range(0, 1023), 1);
    fill_segments(c, 0);
  endtask

  // after a disturbed start the readout runs in full or not at all
  task automatic either_way(output bit ran);
    wait_cycles(300);
    ran = burst_index > 0 || word_index > 0;
    if (ran) begin
      finish();
    end else begin
      bit [31:0] status;
      reg_read(STATUS, status);
      if (status[BUSY])
        fail("BUSY set with no readout running");
    end
    disarm();
  endtask

  // stop across presetn

  // wait for BUSY to fall and count the records whose first burst was requested
  task automatic records_begun(input longint since, output int begun);
    bit [31:0] status;
    do
      reg_read(STATUS, status);
    while (status[BUSY] && cycle - since < 40000);
    begun = 0;
    foreach (expect_ref.records[k])
      if (burst_index > expect_ref.records[k].first_burst)
        begun = k + 1;
  endtask

  // kind 0: STOP, then presetn before the record boundary
  // kind 1: presetn, then STOP in the first cycle after the slave leaves reset
  // kind 2: presetn, then a STATUS read in that cycle, which must see the readout
  task automatic stop_across_presetn();
    config_t   c;
    bit [31:0] value;
    int        begun;
    longint    since;

    mem_policy = 1;
    mem_latency_min = 10;
    mem_latency_max = 60;
    mem_idle_pct = 10;
    ready_pct = 100;

    for (int n = 0; n < 9; n++) begin
      int kind = n % 3;
      c = make_config($urandom_range(0, 2), {$urandom()} & ~32'h1f, 1024,
                      $urandom_range(0, 16383), $urandom_range(0, 1023), 4);
      fill_segments(c, 0);
      run(c);
      while (burst_index <= expect_ref.records[0].first_burst + 2)
        @(posedge clk);
      since = cycle;
      if (kind == 0) begin
        reg_write(CTRL, 2);
        wait_cycles(20);
        @(negedge pclk);
        pulse_apb(60);
        repeat (4) @(posedge pclk);
      end else begin
        @(negedge pclk);
        pulse_apb(60);
        @(posedge pclk);
        if (kind == 1) begin
          reg_write(CTRL, 2);
        end else begin
          reg_read(STATUS, value);
          if (!value[BUSY])
            fail($sformatf("STATUS %h in the first access after presetn, with a readout running", value));
        end
      end
      reg_read(MODE, value);
      if (kind == 2) begin
        finish();
      end else begin
        records_begun(since, begun);
        $display("STOP %s presetn: %0d of %0d records begun", kind == 0 ? "before" : "after", begun,
                 c.count);
        if (begun != 1)
          fail($sformatf("STOP %s presetn during record 0 left %0d records begun, expected 1",
                         kind == 0 ? "before" : "after", begun));
        expect_ref.truncate(begun);
        finish();
      end
      disarm();
    end
  endtask

  task automatic test_resets();
    config_t   c;
    bit [31:0] value;
    bit [31:0] status;
    bit        slverr, aborted, ran;
    int        waits;
    int        tries;
    int        runs;

    mem_policy = 0;
    mem_round_trip = 40;
    mem_latency_min = 4;
    ready_pct = 100;

    // rst_n alone in mid-traffic, held long enough to look at STATUS
    c = make_config(1, {$urandom()} & ~32'h1f, 128, 50, 100, 4);
    fill_segments(c, 0);
    run(c);
    while (word_index < 100)
      @(posedge clk);
    @(negedge clk);
    disarm();
    rst_n = 0;
    #120;
    reg_read(STATUS, status);
    if (status[5:1] != 5'b10000)
      fail($sformatf("STATUS %h with the core in reset", status));
    reg_write(WIN_INDEX, 100);
    apb(0, WIN_PTR, 0, value, slverr, waits, aborted);
    if (!slverr || waits != 0)
      fail($sformatf("window read in core reset: pslverr %0d after %0d wait cycles", slverr, waits));
    apb(1, WIN_TIME, 5, value, slverr, waits, aborted);
    if (!slverr || waits != 0)
      fail($sformatf("window write in core reset: pslverr %0d after %0d wait cycles", slverr, waits));
    apb(1, CTRL, 1, value, slverr, waits, aborted);
    if (!slverr || waits != 0)
      fail($sformatf("START in core reset: pslverr %0d after %0d wait cycles", slverr, waits));
    @(negedge clk);
    rst_n = 1;
    expect_quiet(200);
    reg_read(STATUS, status);
    if (status[BUSY])
      fail("START written in core reset started a readout");
    reg_read(MODE, value);
    if (value != 1)
      fail("MODE lost by a core reset");
    window_check(100);

    // START from the first cycle after a minimum core reset
    c = make_config(2, {$urandom()} & ~32'h1f, 64, 9, 200, 2);
    fill_segments(c, 0);
    configure(c);
    @(negedge clk);
    #(9 * clk_period - 60);
    fork
      pulse_core(60);
    join_none
    #30;
    arm(c);
    tries = 0;
    do begin
      apb(1, CTRL, 1, value, slverr, waits, aborted);
      tries++;
    end while (slverr && tries < 10);
    if (tries > 3)
      fail($sformatf("START refused %0d times after a core reset", tries - 1));
    finish();
    disarm();
    window_check(200);

    // presetn alone: the readout finishes from its copies
    c = make_config(0, {$urandom()} & ~32'h1f, 128, 3, 300, 3);
    fill_segments(c, 0);
    run(c);
    while (word_index < 60)
      @(posedge clk);
    @(negedge pclk);
    fork
      pulse_apb(60);
    join_none
    #1;
    reg_write(MODE, 2);
    reg_read(MODE, value);
    if (value != 2)
      fail($sformatf("MODE reads %0d after the first write following presetn", value));
    reg_read(LENGTH, value);
    if (value != 0)
      fail("LENGTH not cleared by presetn");
    finish();
    disarm();

    // both at minimum length in mid-traffic
    c = make_config(1, {$urandom()} & ~32'h1f, 128, 3, 400, 3);
    fill_segments(c, 0);
    run(c);
    while (word_index < 30)
      @(posedge clk);
    @(negedge clk);
    disarm();
    fork
      pulse_core(60);
      pulse_apb(60);
    join
    expect_quiet(300);
    reg_read(COUNT, value);
    if (value != 0)
      fail("COUNT not cleared by both resets");
    reg_read(STATUS, status);
    if (status != 0)
      fail($sformatf("STATUS %h after both resets", status));
    small_readout(c);
    run(c);
    finish();
    disarm();

    // rst_n swept over a window read and a window write
    capture(600, 32'h6006_0000, 32'h6006_1111);
    captures_settle();
    for (int k = 0; k < 72; k++) begin
      bit [31:0] old_pointer = table_pointer[600];
      bit [31:0] written = 32'hf000_0000 + k;
      reg_write(WIN_INDEX, 600);
      fork
        apb(k / 36, WIN_PTR, written, value, slverr, waits, aborted);
        begin
          @(posedge pclk);
          #((k % 36 + 0.37) * clk_period);
          pulse_core(60);
        end
      join
      if (k < 36 && !slverr && value != old_pointer)
        fail($sformatf("window read hit by rst_n returned %h, expected %h", value, old_pointer));
      repeat (4) @(posedge pclk);
      window_read(600, value, status);
      if (k >= 36 && value != old_pointer && value != written)
        fail($sformatf("window write hit by rst_n left %h, neither %h nor %h", value, old_pointer,
                       written));
      if (k < 36 && value != old_pointer)
        fail($sformatf("window read hit by rst_n changed the entry to %h", value));
      if (status != 32'h6006_1111)
        fail($sformatf("window access hit by rst_n changed the timestamp to %h", status));
      table_pointer[600] = value;
    end

    // presetn swept over a window write; a dropped request must not use cleared fields
    capture(0, 32'h0a0a_0a0a, 32'h0b0b_0b0b);
    captures_settle();
    for (int k = 0; k < 36; k++) begin
      bit [31:0] old_pointer = table_pointer[600];
      bit [31:0] written = 32'h8000_0000 + k;
      reg_write(WIN_INDEX, 600);
      fork
        apb(1, WIN_PTR, written, value, slverr, waits, aborted);
        begin
          @(posedge pclk);
          #((k + 0.37) * clk_period);
          pulse_apb(60);
        end
      join
      repeat (4) @(posedge pclk);
      window_read(600, value, status);
      if (value != old_pointer && value != written)
        fail($sformatf("window write hit by presetn left %h, neither %h nor %h", value,
                       old_pointer, written));
      if (status != 32'h6006_1111)
        fail($sformatf("window write hit by presetn changed the timestamp to %h", status));
      table_pointer[600] = value;
      window_check(0);
    end

    // presetn swept over a START; a dropped start leaves ID_ERR standing
    runs = 0;
    for (int k = 0; k < 24; k++) begin
      small_readout(c);
      configure(c);
      inject_spurious = 1;
      wait_cycles(10);
      reg_read(STATUS, status);
      if (!status[ID_ERR])
        fail("ID_ERR not set by a stray beat while idle");
      arm(c);
      reg_write(CTRL, 1);
      #((k + 0.37) * clk_period);
      pulse_apb(60);
      repeat (3) @(posedge pclk);
      either_way(ran);
      runs += ran;
      reg_read(STATUS, status);
      if (!ran && !status[ID_ERR])
        fail($sformatf("START hit by presetn (offset %0d) cleared ID_ERR without running", k));
    end
    $display("START against presetn: %0d of 24 ran", runs);

    // rst_n swept over the start handshake, then a START as soon as the core is out of reset
    for (int k = 0; k < 48; k++) begin
      small_readout(c);
      configure(c);
      arm(c);
      reg_write(CTRL, 1);
      #((k / 2 + 0.37) * clk_period);
      disarm();
      fork
        pulse_core(60);
      join_none
      #1;

      // the start that crossed or the new one runs the same readout
      arm(c);
      reg_read(STATUS, status);
      if (status[31:1] != 31'b10000)
        fail($sformatf("STATUS %h in a core reset during START (offset %0d)", status, k / 2));
      if (k % 2)
        @(posedge pclk);
      start_when_ready(tries);
      if (tries > 3)
        fail($sformatf("START refused %0d times after a core reset", tries - 1));
      reg_read(STATUS, status);
      if (status != 32'd1)
        fail($sformatf("STATUS %h after START following a core reset (offset %0d)", status, k / 2));
      finish();
      disarm();
    end

    // rst_n with clk stopped, swept over the clk cycles of the start handshake
    for (int k = 0; k < 28; k++) begin
      small_readout(c);
      configure(c);
      arm(c);
      reg_write(CTRL, 1);
      wait_cycles(k);
      @(negedge clk);
      disarm();
      clk_stopped = 1;
      fork
        pulse_core(60);
      join_none
      #21;
      reg_read(STATUS, status);
      if (status != 32'h20)
        fail($sformatf("STATUS %h in a core reset with clk stopped (START, %0d cycles)", status, k));
      #(100 + $urandom_range(0, 40));
      clk_stopped = 0;

      // the start that crossed or the new one runs the same readout
      arm(c);
      start_when_ready(tries);
      if (tries > 3)
        fail($sformatf("START refused %0d times after a core reset with clk stopped", tries - 1));
      finish();
      disarm();
    end

    // STOP and STATUS across presetn
    stop_across_presetn();

    small_readout(c);
    run(c);
    finish();
    disarm();
  endtask

  // run selection

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    void'($urandom(seed));
    error_mask = 0;
    fork
      begin
        #(watchdog_ns);
        $display("[%0.3f ns] CHECK FAILED (%s): watchdog expired", $realtime, test);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
    reset_all();
    $display("[%0.3f ns] out of reset", $realtime);
    case (test)
      "workload":  test_workload();
      "ready":     test_ready();
      "latency":   test_latency();
      "collision": test_collision();
      "errors":    test_errors();
      "control":   test_control();
      "capture":   test_capture();
      "resets":    test_resets();
      default:     fail($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

endmodule
