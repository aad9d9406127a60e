`timescale 1ns/1ps

module segtab_banks_tb;

  localparam real PERIOD_NS = 7.27;

  // an access that is not held is acknowledged at the third edge after the
  // edge that takes it (measured on the four-bank table with no capture)
  localparam int ACCESS_EDGES = 3;

  localparam int ACCESS_LIMIT = 500;
  localparam real WATCHDOG_NS = 2000000.0;

  // clock and design

  logic        clk = 0;
  logic        rst_n = 0;
  logic        scan_en = 0;
  logic        seg_valid = 0;
  logic [9:0]  seg_index = 0;
  logic [31:0] seg_pointer = 0;
  logic [31:0] seg_timestamp = 0;
  logic        entry_req = 0;
  logic [9:0]  entry_index = 0;
  logic        entry_ack;
  logic [31:0] entry_pointer;
  logic        win_req = 0;
  logic        win_write = 0;
  logic        win_half = 0;
  logic [9:0]  win_index = 0;
  logic [31:0] win_wdata = 0;
  logic        win_done;
  logic [31:0] win_rdata;

  roe_segtab dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // results

  string test = "random";
  int    seed = 1;
  int    errors = 0;
  int    checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $error("[%0.3f ns] %s: %s", $realtime, test, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  function automatic bit bank(logic [9:0] index);
    return index[9];
  endfunction

  // reference table and arbitration

  typedef enum {IDLE, WAITING, GRANTED} access_state_t;

  typedef struct {
    access_state_t state;
    logic [9:0]    index;
    logic          write;
    logic          half;
    logic [31:0]   wdata;
    longint        requested;
    longint        granted;
    logic [31:0]   expected;
  } access_t;

  logic [63:0] entries [1024];
  access_t     walker;
  access_t     window;
  longint      edge_number = 0;
  logic        capture_due = 0;
  logic [9:0]  capture_index;
  logic [63:0] capture_value;
  int          acknowledges = 0;
  logic [31:0] read_data_seen;

  // events that the random test must have seen
  int walker_held = 0;
  int walker_rewritten = 0;
  int walker_other_bank = 0;
  int window_held = 0;
  int window_behind_walker = 0;
  int window_after_capture = 0;
  int window_before_capture = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      walker.state = IDLE;
      window.state = IDLE;
      capture_due = 0;
      // the first reset starts with no edge of rst_n, so only a later one is checked
      if (edge_number > 0 && (entry_ack !== 1'b0 || win_done !== 1'b0 || entry_pointer !== '0 || win_rdata !== '0))
        fail($sformatf("in reset: entry_ack %b, win_done %b, entry_pointer %h, win_rdata %h",
                       entry_ack, win_done, entry_pointer, win_rdata));
    end else begin
      bit walker_acked;
      bit window_acked;
      bit walker_go;
      bit window_go;
      bit held;

      edge_number++;

      // acknowledges due at this edge
      walker_acked = walker.state == GRANTED && edge_number == walker.granted + ACCESS_EDGES;
      if (entry_ack !== walker_acked) begin
        fail($sformatf("edge %0d: entry_ack %b, expected %b (walker entry %0d, requested at edge %0d)",
                       edge_number, entry_ack, walker_acked, walker.index, walker.requested));
      end else if (walker_acked) begin
        acknowledges++;
        check(entry_pointer === walker.expected,
              $sformatf("edge %0d: walker entry %0d returned %h, expected %h",
                        edge_number, walker.index, entry_pointer, walker.expected));
      end

      window_acked = window.state == GRANTED && edge_number == window.granted + ACCESS_EDGES;
      if (win_done !== window_acked) begin
        fail($sformatf("edge %0d: win_done %b, expected %b (window %s entry %0d half %0d, requested at edge %0d)",
                       edge_number, win_done, window_acked, window.write ? "write" : "read",
                       window.index, window.half, window.requested));
      end else if (window_acked) begin
        acknowledges++;
        if (!window.write)
          check(win_rdata === window.expected,
                $sformatf("edge %0d: window read of entry %0d half %0d returned %h, expected %h",
                          edge_number, window.index, window.half, win_rdata, window.expected));
      end

      // read data changes only at the acknowledge of a read
      if (entry_pointer !== read_data_seen && !walker_acked && !(window_acked && !window.write))
        fail($sformatf("edge %0d: read data went from %h to %h with no read acknowledged",
                       edge_number, read_data_seen, entry_pointer));

      // new requests
      if (walker.state == IDLE && entry_req) begin
        walker.state = WAITING;
        walker.index = entry_index;
        walker.requested = edge_number;
      end
      if (window.state == IDLE && win_req) begin
        window.state = WAITING;
        window.index = win_index;
        window.write = win_write;
        window.half = win_half;
        window.wdata = win_wdata;
        window.requested = edge_number;
        if (capture_due && capture_index == win_index && win_write)
          window_after_capture++;
        if (seg_valid && seg_index == win_index && win_write)
          window_before_capture++;
      end

      // grants, the capture write holding its bank and the walker going first
      walker_go = 0;
      window_go = 0;
      if (walker.state == WAITING && entry_req) begin
        held = capture_due && bank(capture_index) == bank(walker.index);
        if (held) begin
          walker_held++;
          if (capture_index == walker.index)
            walker_rewritten++;
        end else begin
          walker_go = 1;
          if (capture_due)
            walker_other_bank++;
          walker.state = GRANTED;
          walker.granted = edge_number;
          walker.expected = entries[walker.index][31:0];
        end
      end
      if (window.state == WAITING && win_req) begin
        held = capture_due && bank(capture_index) == bank(window.index);
        if (held)
          window_held++;
        else if (walker_go)
          window_behind_walker++;
        else begin
          window_go = 1;
          window.state = GRANTED;
          window.granted = edge_number;
          if (window.write) begin
            if (window.half)
              entries[window.index][63:32] = window.wdata;
            else
              entries[window.index][31:0] = window.wdata;
          end else begin
            window.expected = window.half ? entries[window.index][63:32] : entries[window.index][31:0];
          end
        end
      end

      // an access whose acknowledge came or failed to come is over
      if (walker_acked || (entry_ack === 1'b1 && walker.state != GRANTED))
        walker.state = IDLE;
      if (window_acked || (win_done === 1'b1 && window.state != GRANTED))
        window.state = IDLE;

      // capture write, then the capture register
      if (capture_due)
        entries[capture_index] = capture_value;
      capture_due = seg_valid;
      capture_index = seg_index;
      capture_value = {seg_timestamp, seg_pointer};
    end
    read_data_seen = entry_pointer;
  end

  // drivers, each entered just after a falling edge

  task automatic walker_read(input logic [9:0] index, output int cycles, output logic [31:0] pointer);
    entry_req = 1;
    entry_index = index;
    cycles = 0;
    @(posedge clk);
    while (entry_ack !== 1'b1 && cycles < ACCESS_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (entry_ack !== 1'b1)
      fail($sformatf("walker read of entry %0d not acknowledged", index));
    pointer = entry_pointer;
    @(negedge clk);
    entry_req = 0;
  endtask

  task automatic window_access(input logic write, input logic half, input logic [9:0] index,
                               input logic [31:0] wdata, output int cycles, output logic [31:0] rdata);
    win_req = 1;
    win_write = write;
    win_half = half;
    win_index = index;
    win_wdata = wdata;
    cycles = 0;
    @(posedge clk);
    while (win_done !== 1'b1 && cycles < ACCESS_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (win_done !== 1'b1)
      fail($sformatf("window access of entry %0d not done", index));
    rdata = win_rdata;
    @(negedge clk);
    win_req = 0;
  endtask

  task automatic capture(input logic [9:0] index, input logic [63:0] value);
    seg_valid = 1;
    seg_index = index;
    {seg_timestamp, seg_pointer} = value;
    @(negedge clk);
    seg_valid = 0;
  endtask

  function automatic logic [63:0] random_entry();
    return {$urandom, $urandom};
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic fill_table();
    for (int index = 0; index < 1024; index++)
      capture(10'(index), random_entry());
    idle(2);
  endtask

  // scheduled captures, with edges counted from the first edge after the
  // call. A capture written at edge k is sampled at edge k - 1.

  typedef struct {
    int          written;
    logic [9:0]  index;
    logic [63:0] value;
  } scheduled_t;

  scheduled_t schedule[$];

  function automatic void schedule_capture(int written, logic [9:0] index);
    scheduled_t item;
    item.written = written;
    item.index = index;
    item.value = random_entry();
    schedule.push_back(item);
  endfunction

  task automatic drive_schedule();
    int last = 0;
    foreach (schedule[i])
      if (schedule[i].written > last)
        last = schedule[i].written;
    for (int sampled = 0; sampled < last; sampled++) begin
      seg_valid = 0;
      foreach (schedule[i]) begin
        if (schedule[i].written == sampled + 1) begin
          seg_valid = 1;
          seg_index = schedule[i].index;
          {seg_timestamp, seg_pointer} = schedule[i].value;
        end
      end
      @(negedge clk);
    end
    seg_valid = 0;
  endtask

  // first edge from start at which no scheduled capture is written into the bank of index
  function automatic int free_edge(logic [9:0] index, int start);
    int edge_at = start;
    bit held;
    do begin
      held = 0;
      foreach (schedule[i])
        if (schedule[i].written == edge_at && bank(schedule[i].index) == bank(index))
          held = 1;
      if (held)
        edge_at++;
    end while (held);
    return edge_at;
  endfunction

  // entry value at an edge, from its value ahead of the schedule and the captures written earlier
  function automatic logic [63:0] value_at(logic [63:0] previous, logic [9:0] index, int edge_at);
    logic [63:0] value = previous;
    int newest = -1;
    foreach (schedule[i]) begin
      if (schedule[i].index == index && schedule[i].written < edge_at && schedule[i].written > newest) begin
        value = schedule[i].value;
        newest = schedule[i].written;
      end
    end
    return value;
  endfunction

  // access from edge start while the schedule runs. Where a case gives its
  // expected wait, the schedule must give the same.
  task automatic scheduled_walker(logic [9:0] index, int start, int expected_wait = -1);
    logic [63:0] previous = entries[index];
    int          go;
    int          cycles;
    logic [31:0] pointer;
    logic [31:0] expected;

    go = free_edge(index, start);
    if (expected_wait >= 0)
      check(go - start == expected_wait,
            $sformatf("case of walker entry %0d: schedule gives a wait of %0d, table %0d", index, go - start, expected_wait));
    expected = value_at(previous, index, go);
    fork
      drive_schedule();
      begin
        idle(start);
        walker_read(index, cycles, pointer);
      end
    join
    check(cycles == go - start + ACCESS_EDGES,
          $sformatf("walker entry %0d from edge %0d: acknowledged after %0d cycles, expected %0d",
                    index, start, cycles, go - start + ACCESS_EDGES));
    check(pointer === expected,
          $sformatf("walker entry %0d from edge %0d: read %h, expected %h", index, start, pointer, expected));
    schedule.delete();
    idle(2);
  endtask

  task automatic scheduled_window(logic write, logic half, logic [9:0] index, int start, int expected_wait = -1);
    logic [63:0] previous = entries[index];
    logic [31:0] wdata = $urandom;
    int          go;
    int          cycles;
    logic [31:0] rdata;
    logic [63:0] value;

    go = free_edge(index, start);
    if (expected_wait >= 0)
      check(go - start == expected_wait,
            $sformatf("case of window entry %0d: schedule gives a wait of %0d, table %0d", index, go - start, expected_wait));
    value = value_at(previous, index, go);
    fork
      drive_schedule();
      begin
        idle(start);
        window_access(write, half, index, wdata, cycles, rdata);
      end
    join
    check(cycles == go - start + ACCESS_EDGES,
          $sformatf("window %s of entry %0d from edge %0d: done after %0d cycles, expected %0d",
                    write ? "write" : "read", index, start, cycles, go - start + ACCESS_EDGES));
    if (!write)
      check(rdata === (half ? value[63:32] : value[31:0]),
            $sformatf("window read of entry %0d half %0d from edge %0d: %h, expected %h",
                      index, half, start, rdata, half ? value[63:32] : value[31:0]));
    schedule.delete();
    idle(2);
  endtask

  task automatic expect_entry(logic [9:0] index, logic [63:0] value, string what);
    int          cycles;
    logic [31:0] low;
    logic [31:0] high;

    window_access(0, 0, index, 0, cycles, low);
    window_access(0, 1, index, 0, cycles, high);
    check({high, low} === value, $sformatf("%s: entry %0d holds %h, expected %h", what, index, {high, low}, value));
  endtask

  // tests

  logic [9:0] edge_reads [4] = '{10'd511, 10'd512, 10'd0, 10'd1023};

  task automatic test_edges();
    // cases where two banks differ from four: capture, read, wait
    int cases [8][3] = '{
      '{300, 100, 1}, '{100, 300, 1}, '{700, 1000, 1}, '{600, 900, 1},
      '{700, 100, 0}, '{300, 600, 0}, '{255, 256, 1}, '{767, 768, 1}
    };

    fill_table();
    foreach (cases[i]) begin
      schedule_capture(3, 10'(cases[i][0]));
      scheduled_walker(10'(cases[i][1]), 3, cases[i][2]);
    end

    // one capture written before, at or after the request's first edge
    foreach (edge_reads[r]) begin
      for (int index = 510; index <= 513; index++) begin
        for (int offset = -1; offset <= 1; offset++) begin
          schedule_capture(3 + offset, 10'(index));
          scheduled_walker(edge_reads[r], 3, (offset == 0 && bank(10'(index)) == bank(edge_reads[r])) ? 1 : 0);
        end
      end
    end

    // two captures in consecutive cycles, either order
    foreach (edge_reads[r]) begin
      for (int first = 510; first <= 513; first++) begin
        for (int second = 510; second <= 513; second++) begin
          schedule_capture(3, 10'(first));
          schedule_capture(4, 10'(second));
          scheduled_walker(edge_reads[r], 3);
        end
      end
    end

    // the capture run 510 to 513 and back, against each read
    foreach (edge_reads[r]) begin
      for (int start = 2; start <= 6; start++) begin
        for (int index = 510; index <= 513; index++)
          schedule_capture(index - 507, 10'(index));
        scheduled_walker(edge_reads[r], start);
        for (int index = 513; index >= 510; index--)
          schedule_capture(516 - index, 10'(index));
        scheduled_walker(edge_reads[r], start);
      end
    end

    // reads of 511 and 512 while the same entry is captured
    schedule_capture(3, 10'd511);
    schedule_capture(4, 10'd511);
    scheduled_walker(10'd511, 3, 2);
    schedule_capture(3, 10'd513);
    schedule_capture(4, 10'd512);
    scheduled_walker(10'd512, 3, 2);
    schedule_capture(3, 10'd511);
    schedule_capture(4, 10'd512);
    scheduled_walker(10'd512, 3, 0);
  endtask

  task automatic test_window();
    logic [9:0]  indices[$] = '{10'd0, 10'd511, 10'd512, 10'd1023};
    int          cycles;
    logic [31:0] rdata;
    logic [31:0] wdata;
    logic [63:0] value;

    fill_table();
    repeat (12)
      indices.push_back(10'($urandom_range(1023)));

    // each half written and both read back, with no capture
    foreach (indices[i]) begin
      for (int half = 0; half < 2; half++) begin
        value = entries[indices[i]];
        wdata = $urandom;
        window_access(1, half[0], indices[i], wdata, cycles, rdata);
        check(cycles == ACCESS_EDGES,
              $sformatf("window write of entry %0d half %0d done after %0d cycles", indices[i], half, cycles));
        if (half)
          value[63:32] = wdata;
        else
          value[31:0] = wdata;
        expect_entry(indices[i], value, "window write");
      end
      window_access(0, 0, indices[i], 0, cycles, rdata);
      check(cycles == ACCESS_EDGES,
            $sformatf("window read of entry %0d done after %0d cycles", indices[i], cycles));
      check(rdata === entries[indices[i]][31:0], $sformatf("window read of entry %0d", indices[i]));
    end

    // a capture in the bank holds the window, one in the other bank does not
    foreach (indices[i]) begin
      for (int half = 0; half < 2; half++) begin
        for (int write = 0; write < 2; write++) begin
          schedule_capture(3, 10'(indices[i] ^ 10'h100));
          scheduled_window(write[0], half[0], indices[i], 3, 1);
          schedule_capture(3, 10'(indices[i] ^ 10'h200));
          scheduled_window(write[0], half[0], indices[i], 3, 0);
          schedule_capture(3, 10'(indices[i] ^ 10'h001));
          schedule_capture(4, indices[i]);
          scheduled_window(write[0], half[0], indices[i], 3, 2);
        end
      end
    end

    // a capture written at the window write's first edge holds the write, so
    // the window's half stays. A capture sampled at that edge is written one
    // edge after the window's half and replaces it.
    foreach (indices[i]) begin
      for (int half = 0; half < 2; half++) begin
        schedule_capture(3, indices[i]);
        value = schedule[0].value;
        fork
          drive_schedule();
          begin
            idle(3);
            wdata = $urandom;
            window_access(1, half[0], indices[i], wdata, cycles, rdata);
          end
        join
        schedule.delete();
        check(cycles == ACCESS_EDGES + 1,
              $sformatf("window write of entry %0d with its capture: done after %0d cycles", indices[i], cycles));
        if (half)
          value[63:32] = wdata;
        else
          value[31:0] = wdata;
        expect_entry(indices[i], value, "window write held by a capture of the entry");

        schedule_capture(4, indices[i]);
        value = schedule[0].value;
        fork
          drive_schedule();
          begin
            idle(3);
            window_access(1, half[0], indices[i], $urandom, cycles, rdata);
          end
        join
        schedule.delete();
        check(cycles == ACCESS_EDGES,
              $sformatf("window write of entry %0d ahead of its capture: done after %0d cycles", indices[i], cycles));
        expect_entry(indices[i], value, "window write ahead of a capture of the entry");
      end
    end
  endtask

  task automatic test_burst();
    logic [9:0] reads [4] = '{10'd37, 10'd900, 10'd511, 10'd512};
    int length;
    int start;

    fill_table();
    foreach (reads[r]) begin
      for (int rewrite = 0; rewrite < 2; rewrite++) begin
        length = 24;

        // burst on the read's bank, the read starting inside it
        for (int written = 2; written < 2 + length; written++)
          schedule_capture(written, {bank(reads[r]), 9'($urandom)});
        if (rewrite) begin
          schedule[5].index = reads[r];
          schedule[length - 1].index = reads[r];
        end
        start = 2 + $urandom_range(length - 1);
        scheduled_walker(reads[r], start, 2 + length - start);

        // the same burst against a read of the other bank
        for (int written = 2; written < 2 + length; written++)
          schedule_capture(written, {bank(reads[r]), 9'($urandom)});
        scheduled_walker(reads[r] ^ 10'h200, 2 + $urandom_range(length - 1), 0);

        // a long burst that ends on the entry being read
        length = 60;
        for (int written = 2; written < 2 + length; written++)
          schedule_capture(written, (written % 7 == 0 || written == length + 1) ? reads[r] : {bank(reads[r]), 9'($urandom)});
        scheduled_walker(reads[r], 3, length - 1);

        // the window held by the burst too
        for (int written = 2; written < 2 + length; written++)
          schedule_capture(written, (written % 5 == 0 || written == length + 1) ? reads[r] : {bank(reads[r]), 9'($urandom)});
        scheduled_window(0, rewrite[0], reads[r], 10, length - 8);
      end

      // a burst on one bank, then on the other
      for (int written = 2; written < 22; written++)
        schedule_capture(written, {bank(reads[r]), 9'($urandom)});
      for (int written = 22; written < 42; written++)
        schedule_capture(written, {~bank(reads[r]), 9'($urandom)});
      scheduled_walker(reads[r], 5, 17);
      for (int written = 2; written < 22; written++)
        schedule_capture(written, {bank(reads[r]), 9'($urandom)});
      for (int written = 22; written < 42; written++)
        schedule_capture(written, {~bank(reads[r]), 9'($urandom)});
      scheduled_walker(reads[r] ^ 10'h200, 5, 0);
      for (int written = 2; written < 22; written++)
        schedule_capture(written, {bank(reads[r]), 9'($urandom)});
      for (int written = 22; written < 42; written++)
        schedule_capture(written, {~bank(reads[r]), 9'($urandom)});
      scheduled_walker(reads[r] ^ 10'h200, 25, 17);

      // captures alternating between 511 and 512
      for (int written = 2; written < 30; written++)
        schedule_capture(written, written[0] ? 10'd511 : 10'd512);
      scheduled_walker(reads[r], 10, bank(reads[r]) ? 1 : 0);
      for (int written = 2; written < 30; written++)
        schedule_capture(written, written[0] ? 10'd511 : 10'd512);
      scheduled_walker(reads[r], 11, bank(reads[r]) ? 0 : 1);
    end
  endtask

  // walker and window requests together. A window whose bank is free goes
  // while a capture holds the walker's bank, as on the four-bank table.
  task automatic test_arbitration();
    typedef struct {
      int         capture_at;
      int         capture_until;
      logic [9:0] capture_index;
      logic [9:0] walker_index;
      int         walker_start;
      int         walker_cycles;
      logic [9:0] window_index;
      int         window_start;
      int         window_cycles;
    } pair_t;

    pair_t pairs [$] = '{
      '{0, 0, 10'd0,   10'd10,  3, 3, 10'd20,  3, 4},
      '{0, 0, 10'd0,   10'd10,  3, 3, 10'd900, 3, 4},
      '{0, 0, 10'd0,   10'd900, 3, 3, 10'd10,  3, 4},
      '{3, 3, 10'd5,   10'd10,  3, 4, 10'd900, 3, 3},
      '{3, 3, 10'd300, 10'd10,  3, 4, 10'd900, 3, 3},
      '{3, 3, 10'd300, 10'd10,  3, 4, 10'd20,  3, 5},
      '{3, 3, 10'd700, 10'd10,  3, 3, 10'd900, 3, 4},
      '{3, 4, 10'd700, 10'd10,  3, 3, 10'd900, 3, 5},
      '{3, 3, 10'd600, 10'd1000, 3, 4, 10'd100, 3, 3},
      '{3, 6, 10'd511, 10'd0,   3, 7, 10'd1,   3, 8},
      '{0, 0, 10'd0,   10'd10,  4, 3, 10'd20,  3, 3},
      '{0, 0, 10'd0,   10'd10,  3, 3, 10'd20,  4, 3},
      '{0, 0, 10'd0,   10'd512, 3, 3, 10'd512, 3, 4},
      '{3, 3, 10'd511, 10'd512, 3, 3, 10'd511, 3, 4}
    };
    int          walker_cycles;
    int          window_cycles;
    logic [31:0] pointer;
    logic [31:0] rdata;
    logic [63:0] value;
    logic [31:0] wdata;

    fill_table();
    foreach (pairs[p]) begin
      for (int write = 0; write < 2; write++) begin
        if (pairs[p].capture_at > 0)
          for (int written = pairs[p].capture_at; written <= pairs[p].capture_until; written++)
            schedule_capture(written, pairs[p].capture_index);
        fork
          drive_schedule();
          begin
            idle(pairs[p].walker_start);
            walker_read(pairs[p].walker_index, walker_cycles, pointer);
          end
          begin
            idle(pairs[p].window_start);
            window_access(write[0], 0, pairs[p].window_index, $urandom, window_cycles, rdata);
          end
        join
        schedule.delete();
        check(walker_cycles == pairs[p].walker_cycles,
              $sformatf("pair %0d: walker entry %0d acknowledged after %0d cycles, expected %0d",
                        p, pairs[p].walker_index, walker_cycles, pairs[p].walker_cycles));
        check(window_cycles == pairs[p].window_cycles,
              $sformatf("pair %0d: window %s of entry %0d done after %0d cycles, expected %0d", p,
                        write ? "write" : "read", pairs[p].window_index, window_cycles, pairs[p].window_cycles));
        idle(2);
      end
    end

    // walker read and window write of one entry together, the walker reading the old value
    foreach (edge_reads[r]) begin
      value = entries[edge_reads[r]];
      wdata = ~value[31:0];
      fork
        walker_read(edge_reads[r], walker_cycles, pointer);
        window_access(1, 0, edge_reads[r], wdata, window_cycles, rdata);
      join
      check(pointer === value[31:0] && walker_cycles == ACCESS_EDGES && window_cycles == ACCESS_EDGES + 1,
            $sformatf("walker and window write of entry %0d: read %h after %0d cycles, write done after %0d",
                      edge_reads[r], pointer, walker_cycles, window_cycles));
      idle(1);
      walker_read(edge_reads[r], walker_cycles, pointer);
      check(pointer === wdata, $sformatf("walker after the window write of entry %0d: %h", edge_reads[r], pointer));
    end

    // walker reads back to back while a window read waits behind the first
    fork
      begin
        for (int i = 0; i < 4; i++)
          walker_read(10'(i * 300), walker_cycles, pointer);
      end
      window_access(0, 1, 10'd1023, 0, window_cycles, rdata);
    join
    check(window_cycles == ACCESS_EDGES + 1 && rdata === entries[1023][63:32],
          $sformatf("window read beside back-to-back walker reads: %h after %0d cycles", rdata, window_cycles));
  endtask

  // resets asserted between edges while a walker read, a window access and
  // captures are under way, and captures sampled during the reset. The table
  // keeps its entries, and no access that a reset cut is acknowledged.
  task automatic test_reset();
    int          cycles;
    logic [31:0] data;

    fill_table();
    for (int stage = 0; stage < 6; stage++) begin
      for (int write = 0; write < 2; write++) begin
        walker_read(10'($urandom_range(1023)), cycles, data);

        entry_req = 1;
        entry_index = 10'($urandom_range(1023));
        win_req = 1;
        win_write = write[0];
        win_half = $urandom_range(1);
        win_index = 10'($urandom_range(1023));
        win_wdata = $urandom;
        seg_valid = 1;
        seg_index = pick_index();
        {seg_timestamp, seg_pointer} = random_entry();
        idle(stage);

        rst_n = 0;
        entry_req = 0;
        win_req = 0;
        repeat (3) begin
          seg_index = pick_index();
          {seg_timestamp, seg_pointer} = random_entry();
          @(negedge clk);
        end
        seg_valid = 0;
        @(negedge clk);
        rst_n = 1;

        // bank 0 free at the first edge out of reset
        walker_read(10'd3, cycles, data);
        check(cycles == ACCESS_EDGES,
              $sformatf("walker read at the first edge after reset %0d.%0d: acknowledged after %0d cycles", stage, write, cycles));
        idle(4);
      end
    end

    // the model checks every entry read back
    for (int index = 0; index < 1024; index++) begin
      walker_read(10'(index), cycles, data);
      window_access(0, 1, 10'(index), 0, cycles, data);
    end

    // a capture at 300 holds a read of 100 on two banks
    schedule_capture(3, 10'd300);
    scheduled_walker(10'd100, 3, 1);
  endtask

  // random mix

  bit stop_random = 0;

  logic [9:0] hot [14] = '{
    10'd0, 10'd1, 10'd2, 10'd255, 10'd256, 10'd510, 10'd511,
    10'd512, 10'd513, 10'd767, 10'd768, 10'd1021, 10'd1022, 10'd1023
  };

  function automatic logic [9:0] pick_index();
    int choice = $urandom_range(99);
    if (choice < 35)
      return hot[$urandom_range(13)];
    if (choice < 50 && entry_req)
      return entry_index;
    if (choice < 60 && win_req)
      return win_index;
    return 10'($urandom_range(1023));
  endfunction

  task automatic random_captures();
    int mode;
    int length;
    logic [9:0] index;

    while (!stop_random) begin
      mode = $urandom_range(5);
      length = $urandom_range(1, 40);
      index = pick_index();
      for (int i = 0; i < length && !stop_random; i++) begin
        case (mode)
          0: seg_valid = 0;
          1: begin
            seg_valid = $urandom_range(99) < 30;
            seg_index = pick_index();
          end
          2: begin
            seg_valid = 1;
            seg_index = pick_index();
          end
          3: begin
            seg_valid = 1;
            seg_index = {index[9], 9'($urandom)};
            if ($urandom_range(3) == 0)
              seg_index = pick_index();
          end
          4: begin
            seg_valid = 1;
            seg_index = i[0] ? 10'd511 : 10'd512;
          end
          default: begin
            seg_valid = $urandom_range(1);
            seg_index = index;
          end
        endcase
        {seg_timestamp, seg_pointer} = random_entry();
        @(negedge clk);
      end
    end
    seg_valid = 0;
  endtask

  task automatic random_walker();
    int          cycles;
    logic [31:0] pointer;

    while (!stop_random) begin
      idle($urandom_range(0, 4));
      walker_read(pick_index(), cycles, pointer);
    end
  endtask

  task automatic random_window();
    int          cycles;
    logic [31:0] rdata;

    while (!stop_random) begin
      idle($urandom_range(0, 6));
      window_access($urandom_range(99) < 40, $urandom_range(1), pick_index(), $urandom, cycles, rdata);
    end
  endtask

  task automatic test_random();
    int          cycles;
    logic [31:0] data;

    fill_table();
    fork
      random_captures();
      random_walker();
      random_window();
      begin
        idle(40000);
        stop_random = 1;
      end
    join
    idle(4);

    // the whole table read back with no capture
    for (int index = 0; index < 1024; index++) begin
      walker_read(10'(index), cycles, data);
      window_access(0, 1, 10'(index), 0, cycles, data);
    end

    check(walker_held > 100, $sformatf("walker held by a capture only %0d times", walker_held));
    check(walker_rewritten > 10, $sformatf("walker held by a capture of its entry only %0d times", walker_rewritten));
    check(walker_other_bank > 100, $sformatf("walker beside a capture in the other bank only %0d times", walker_other_bank));
    check(window_held > 100, $sformatf("window held by a capture only %0d times", window_held));
    check(window_behind_walker > 50, $sformatf("window behind the walker only %0d times", window_behind_walker));
    check(window_after_capture > 3, $sformatf("window write held by a capture of its entry only %0d times", window_after_capture));
    check(window_before_capture > 3, $sformatf("window write ahead of a capture of its entry only %0d times", window_before_capture));
    $display("walker held %0d (by its own entry %0d), beside the other bank %0d; window held %0d, behind the walker %0d",
             walker_held, walker_rewritten, walker_other_bank, window_held, window_behind_walker);
    $display("window writes with a capture of the entry: written just before %0d, sampled together %0d",
             window_after_capture, window_before_capture);
  endtask

  // run selection

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("bench start: test %s, seed %0d", test, seed);
    fork
      begin
        #(WATCHDOG_NS);
        fail("watchdog expired");
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    repeat (8) @(negedge clk);
    rst_n = 1;
    idle(2);
    case (test)
      "edges":       test_edges();
      "window":      test_window();
      "burst":       test_burst();
      "arbitration": test_arbitration();
      "reset":       test_reset();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    idle(8);

    check(walker.state == IDLE && window.state == IDLE, "an access was left open");
    check(acknowledges > 0, "no acknowledge was checked");
    $display("%s: %0d checks, %0d acknowledges, %0d edges", test, checks, acknowledges, edge_number);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
  end

endmodule
