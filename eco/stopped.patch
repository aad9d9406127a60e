--- a/design.json
+++ b/design.json
@@ -64,7 +64,9 @@
       "+test=control",
       "+test=control +seed=2",
       "+test=capture",
-      "+test=resets"
+      "+test=resets",
+      "+test=stopped",
+      "+test=stopped +seed=2"
     ]
   },
   "spec": "doc/spec.rst",
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -164,22 +164,26 @@
 4    ``RANGE_ERR``   ``PRETRIG``, or the pointer of a record that began,
                      was not below ``16 L``
 5    ``CORE_RESET``  the core is in reset
+6    ``STOPPED``     the last readout ended because ``STOP`` arrived while
+                     at least one of its ``COUNT`` records had not begun
 ===  ==============  ======================================================
 
-Bits 0 to 4 come from the core as one snapshot, so a read never combines flags
-from different moments, except one that takes its value at the ``pclk`` edge
-after ``rst_n`` falls, which can mix the state before the core reset with the
-reset state. After a ``START`` that the core takes, no read shows
-``BUSY`` 0 with ``DONE`` 0, and none shows both 1; a ``START`` dropped by a
-reset leaves the state it found, or the reset state. A change in the core
-reaches ``STATUS`` within ten ``pclk`` periods. Bits 1 to 4 are cleared when a
+Bits 0 to 4 and 6 come from the core as one snapshot, so a read never combines
+flags from different moments, except one that takes its value at the ``pclk``
+edge after ``rst_n`` falls, which can mix the state before the core reset with
+the reset state. After a ``START`` that the core takes, no read shows ``BUSY``
+0 with ``DONE`` 0, and none shows both 1; a ``START`` dropped by a reset leaves
+the state it found, or the reset state. A change in the core reaches
+``STATUS`` within ten ``pclk`` periods. Bits 1 to 4 and 6 are cleared when a
 readout starts, read 0 while a start is crossing and read 0 while
-``CORE_RESET`` is 1. ``CORE_RESET`` is 1 from the second ``pclk`` edge after
-``rst_n`` falls (the third if the indicator's first stage resolves late) to the
-second (or third) after the core leaves reset. The slave takes ``STATUS`` one
-edge into the access phase, so a read that begins after the fall normally shows
-it. A beat on an ID with no outstanding beat sets ``ID_ERR`` also while no
-readout runs.
+``CORE_RESET`` is 1. ``STOPPED`` reads 1 only together with ``DONE``. A
+``STOP`` after the last record has begun leaves it 0, so a readout that read
+every record reads ``DONE`` alone. ``CORE_RESET`` is 1 from the second
+``pclk`` edge after ``rst_n`` falls (the third if the indicator's first stage
+resolves late) to the second (or third) after the core leaves reset. The
+slave takes ``STATUS`` one edge into the access phase, so a read that begins
+after the fall normally shows it. A beat on an ID with no outstanding beat
+sets ``ID_ERR`` also while no readout runs.
 
 Window accesses
 ~~~~~~~~~~~~~~~
@@ -215,7 +219,9 @@
                                              count
 ``START`` while ``BUSY``                     ignored, with no error
 ``STOP`` during a readout                    records already begun complete;
-                                             no new record begins; ``DONE``
+                                             no new record begins; ``DONE``,
+                                             and ``STOPPED`` if a record had
+                                             not begun
 ``STOP`` while ``BUSY`` reads 0, the core    no effect, without an error
 in reset included
 ``START`` and ``STOP`` in one write while    the readout starts; the ``STOP``
--- a/model/roe_ref_pkg.sv
+++ b/model/roe_ref_pkg.sv
@@ -100,6 +100,7 @@
     int unsigned   length;
     bit            range_err;
     bit            resp_err;
+    bit            stopped;
     int            beats;
     word_t         words[$];
     burst_t        bursts[$];
@@ -205,10 +206,16 @@
     function void truncate(int kept);
       if (kept >= records.size())
         return;
-      words = words[0 : records[kept].first_word - 1];
-      bursts = bursts[0 : records[kept].first_burst - 1];
+      stopped = 1;
+
+      // pop instead of slicing because Verilator keeps the whole queue for a slice to no record
+      while (words.size() > records[kept].first_word)
+        void'(words.pop_back());
+      while (bursts.size() > records[kept].first_burst)
+        void'(bursts.pop_back());
       beats = records[kept].first_beat;
-      records = records[0 : kept - 1];
+      while (records.size() > kept)
+        void'(records.pop_back());
     endfunction
   endclass
 
--- a/rtl/roe.sv
+++ b/rtl/roe.sv
@@ -81,6 +81,7 @@
   logic         resp_err;
   logic         id_err;
   logic         range_err;
+  logic         stopped;
 
   // segment-table window in the clk domain
   logic         win_req;
@@ -115,6 +116,7 @@
     .cfg_count         (cfg_count),
     .busy              (busy),
     .done              (done),
+    .stopped           (stopped),
     .resp_err          (resp_err),
     .id_err            (id_err),
     .range_err         (range_err),
@@ -208,6 +210,7 @@
     .active        (active),
     .busy          (busy),
     .done          (done),
+    .stopped       (stopped),
     .resp_err      (resp_err),
     .id_err        (id_err),
     .range_err     (range_err)
--- a/rtl/roe_regs.sv
+++ b/rtl/roe_regs.sv
@@ -27,6 +27,7 @@
 
   input  logic         busy,
   input  logic         done,
+  input  logic         stopped,
   input  logic         resp_err,
   input  logic         id_err,
   input  logic         range_err,
@@ -52,7 +53,7 @@
   //
   // The pclk side of the status and the core-reset indicator are not reset by
   // presetn; they follow the core's reset through the indicator.
-  localparam int STATUS_BITS = 6;
+  localparam int STATUS_BITS = 7;
 
   logic                   start_ack;
   logic                   window_ack;
@@ -86,13 +87,16 @@
 
   assign core_down = !core_up;
 
-  assign status_now = {start_ack, range_err, id_err, resp_err, done, busy};
+  // stopped changes only while a readout runs, at or before the edge that
+  // ends it, so the snapshot of that edge carries it without a compare
+  assign status_now = {stopped, start_ack, range_err, id_err, resp_err, done, busy};
+
   // the first snapshot after a core reset is sent even if it equals the
   // reset value, so a copy that pclk missed the reset for is renewed; it waits
   // until the returned toggle has passed its synchronizer, whose reset value
   // may not be the one that pclk holds. While pclk asks for it after presetn,
   // every round sends a snapshot.
-  assign status_send = status_warm[2] && (status_toggle == status_seen_sync) && ((status_now != status_held) || !status_fresh || status_stale_sync);
+  assign status_send = status_warm[2] && (status_toggle == status_seen_sync) && ((status_now[5:0] != status_held[5:0]) || !status_fresh || status_stale_sync);
 
   roe_sync u_status_stale_sync (
     .clk   (clk),
@@ -274,11 +278,13 @@
 
   // read multiplexer
   logic [31:0] read_value;
-  logic [5:0]  status;
+  logic [6:0]  status;
   logic [3:0]  flags;
+  logic        stopped_flag;
 
   assign flags = status_copy[4:1] & {4{core_up && !start_crossing}};
-  assign status = {core_down, flags, status_busy};
+  assign stopped_flag = status_copy[6] && flags[0];
+  assign status = {stopped_flag, core_down, flags, status_busy};
 
   always_comb begin
     read_value = '0;
@@ -301,7 +307,7 @@
       read_value[10:0] = count;
     end
     if (select_status) begin
-      read_value[5:0] = status;
+      read_value[6:0] = status;
     end
     if (select_window_index) begin
       read_value[9:0] = window_index;
--- a/rtl/roe_walker.sv
+++ b/rtl/roe_walker.sv
@@ -38,6 +38,7 @@
   output logic         active,
   output logic         busy,
   output logic         done,
+  output logic         stopped,
   output logic         resp_err,
   output logic         id_err,
   output logic         range_err
@@ -483,6 +484,17 @@
     end
   end
 
+  // a stop taken at a record boundary with a record still waiting or in preparation
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stopped <= 1'b0;
+    end else if (start) begin
+      stopped <= 1'b0;
+    end else if ((issue_state == ISSUE_NEXT) && stop && (next_valid || (prep_state != PREP_IDLE))) begin
+      stopped <= 1'b1;
+    end
+  end
+
   assign busy = active;
 
 endmodule
--- a/tb/roe_tb.sv
+++ b/tb/roe_tb.sv
@@ -21,6 +21,7 @@
   localparam int ID_ERR = 3;
   localparam int RANGE_ERR = 4;
   localparam int CORE_RESET = 5;
+  localparam int STOPPED = 6;
 
   // the drain may lead the output by what the pipeline holds, about 16 beats in 4-channel mode
   localparam int DRAIN_AHEAD = 20;
@@ -554,6 +555,14 @@
 
   // APB master
 
+  // STOPPED reads 1 only with DONE and never while the core is in reset
+  function automatic void check_status(bit [31:0] status);
+    if (status[31:7] != 0)
+      fail($sformatf("STATUS %h has reserved bits set", status));
+    if (status[STOPPED] && (!status[DONE] || status[CORE_RESET]))
+      fail($sformatf("STATUS %h: STOPPED without DONE or in core reset", status));
+  endfunction
+
   task automatic apb(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                      output bit [31:0] rdata, output bit slverr, output int waits,
                      output bit aborted);
@@ -589,6 +598,8 @@
         break;
       end
     end
+    if (!write && !aborted && address == STATUS)
+      check_status(rdata);
     #1;
     apb_psel = 0;
     apb_penable = 0;
@@ -792,6 +803,8 @@
     reg_read(STATUS, status);
     if (!status[BUSY] && expect_ref.words.size() > 0)
       fail("BUSY not set after START");
+    if (status[STOPPED])
+      fail($sformatf("STATUS %h: STOPPED not cleared by START", status));
   endtask
 
   task automatic run(config_t c);
@@ -826,6 +839,9 @@
       fail($sformatf("RESP_ERR %0d, expected %0d", status[RESP_ERR], expect_ref.resp_err));
     if (status[ID_ERR] != (id_err || spurious_taken > 0))
       fail($sformatf("ID_ERR %0d, expected %0d", status[ID_ERR], id_err || spurious_taken > 0));
+    if (status[STOPPED] != expect_ref.stopped)
+      fail($sformatf("STOPPED %0d, expected %0d (%0d of %0d records)", status[STOPPED],
+                     expect_ref.stopped, expect_ref.records.size(), expect_ref.cfg.count & 32'h7ff));
     foreach (outstanding[i])
       if (outstanding[i] != 0)
         fail($sformatf("%0d beats of id %0d never returned", outstanding[i], i));
@@ -1713,7 +1729,7 @@
     rst_n = 0;
     #120;
     reg_read(STATUS, status);
-    if (status[5:1] != 5'b10000)
+    if (status[6:1] != 6'b010000)
       fail($sformatf("STATUS %h with the core in reset", status));
     reg_write(WIN_INDEX, 100);
     apb(0, WIN_PTR, 0, value, slverr, waits, aborted);
@@ -1949,6 +1965,341 @@
     disarm();
   endtask
 
+  // stopped
+
+  bit [31:0] burst_status[$];
+  real       burst_time[$];
+  int        stop_outcomes[2] = '{0, 0};
+
+  // STATUS reads with no idle cycle between them, behind a START if asked
+  task automatic status_burst(input int reads, input bit with_start);
+    int waits;
+    burst_status.delete();
+    burst_time.delete();
+    @(posedge pclk);
+    #1;
+    apb_psel = 1;
+    for (int n = with_start ? -1 : 0; n < reads; n++) begin
+      apb_penable = 0;
+      apb_pwrite = n < 0;
+      apb_paddr = n < 0 ? CTRL : STATUS;
+      apb_pwdata = n < 0 ? 1 : 0;
+      @(posedge pclk);
+      #1;
+      apb_penable = 1;
+      waits = 0;
+
+      // a read that meets an APB reset completes in the slave's first cycle after it
+      forever begin
+        @(posedge pclk);
+        if (apb_pready)
+          break;
+        waits++;
+        if (waits > 400) begin
+          fail($sformatf("access to %h never completed", apb_paddr));
+          break;
+        end
+      end
+      if (n < 0 && apb_pslverr)
+        fail("START ended with pslverr");
+
+      // the slave loaded the data one edge before the access completed
+      if (n >= 0) begin
+        burst_status.push_back(apb_prdata);
+        burst_time.push_back($realtime - pclk_period);
+        check_status(apb_prdata);
+      end
+      #1;
+    end
+    apb_psel = 0;
+    apb_penable = 0;
+  endtask
+
+  // after a STOP the records whose first burst went out are kept, and STOPPED is expected
+  // when they are fewer than COUNT
+  task automatic finish_stop(output int kept);
+    bit [31:0] status;
+    longint    begun = cycle;
+    do
+      reg_read(STATUS, status);
+    while (status[BUSY] && cycle - begun < 400000);
+    kept = 0;
+    foreach (expect_ref.records[k])
+      if (burst_index > expect_ref.records[k].first_burst)
+        kept = k + 1;
+    expect_ref.truncate(kept);
+    finish();
+    stop_outcomes[expect_ref.stopped]++;
+  endtask
+
+  // a readout of 4 records stopped in its second one, which leaves STOPPED set
+  task automatic stopped_readout();
+    config_t c;
+    int      kept;
+    c = make_config($urandom_range(0, 2), {$urandom()} & ~32'h1f, 256, $urandom_range(0, 4095),
+                    $urandom_range(0, 1023), 4);
+    fill_segments(c, 0);
+    run(c);
+    while (burst_index <= expect_ref.records[1].first_burst)
+      @(posedge clk);
+    reg_write(CTRL, 2);
+    finish_stop(kept);
+    if (kept != 2)
+      fail($sformatf("STOP written in record 1 left %0d records begun, expected 2", kept));
+    disarm();
+  endtask
+
+  task automatic test_stopped();
+    config_t   c;
+    bit [31:0] status;
+    bit [31:0] previous;
+    int        kept;
+    int        waits;
+    int        sweep[2] = '{0, 0};
+    real       fall;
+    real       rise;
+    bit        seen_first;
+
+    mem_policy = 0;
+    mem_round_trip = 40;
+    mem_latency_min = 4;
+    ready_pct = 100;
+
+    // STOP with records left, then STOP while idle
+    stopped_readout();
+    reg_read(STATUS, previous);
+    reg_write(CTRL, 2);
+    wait_cycles(40);
+    reg_read(STATUS, status);
+    if (status != previous)
+      fail($sformatf("STOP while idle changed STATUS from %h to %h", previous, status));
+
+    // START with clk stopped holds the start in its synchronizer
+    c = make_config(1, {$urandom()} & ~32'h1f, 64, $urandom_range(0, 1023), $urandom_range(0, 1023), 3);
+    fill_segments(c, 0);
+    configure(c);
+    arm(c);
+    @(negedge clk);
+    clk_stopped = 1;
+    status_burst(6, 1);
+    foreach (burst_status[i])
+      if (burst_status[i][6:0] != 7'b0000001)
+        fail($sformatf("STATUS %h while a start is crossing with clk stopped", burst_status[i]));
+    clk_stopped = 0;
+    finish();
+    disarm();
+
+    // STOP while idle with STOPPED clear, then a full readout
+    reg_write(CTRL, 2);
+    wait_cycles(40);
+    reg_read(STATUS, status);
+    if (status[STOPPED] || !status[DONE] || status[BUSY])
+      fail($sformatf("STOP while idle after a full readout: STATUS %h", status));
+    c = make_config(2, {$urandom()} & ~32'h1f, 128, $urandom_range(0, 2047), $urandom_range(0, 1023), 3);
+    fill_segments(c, 0);
+    run(c);
+    finish();
+    disarm();
+
+    // START right after a stopped readout, read in every access behind it
+    for (int n = 0; n < 4; n++) begin
+      stopped_readout();
+      c = make_config(n % 3, {$urandom()} & ~32'h1f, 64, $urandom_range(0, 1023),
+                      $urandom_range(0, 1023), 2);
+      fill_segments(c, 0);
+      configure(c);
+      arm(c);
+      wait_cycles($urandom_range(0, 7));
+      status_burst(8, 1);
+      foreach (burst_status[i])
+        if (burst_status[i][STOPPED] || !burst_status[i][BUSY])
+          fail($sformatf("STATUS %h in read %0d behind START after a stopped readout",
+                         burst_status[i], i));
+      finish();
+      disarm();
+    end
+
+    // STOP during the only record, and after the last record has begun
+    c = make_config(0, {$urandom()} & ~32'h1f, 512, $urandom_range(0, 8191), $urandom_range(0, 1023), 1);
+    fill_segments(c, 0);
+    run(c);
+    while (burst_index < 4)
+      @(posedge clk);
+    reg_write(CTRL, 2);
+    finish_stop(kept);
+    disarm();
+    c = make_config(1, {$urandom()} & ~32'h1f, 256, $urandom_range(0, 4095), $urandom_range(0, 1023), 3);
+    fill_segments(c, 0);
+    run(c);
+    while (burst_index <= expect_ref.records[2].first_burst)
+      @(posedge clk);
+    reg_write(CTRL, 2);
+    finish_stop(kept);
+    if (kept != 3)
+      fail($sformatf("STOP after the last record began left %0d of 3 records", kept));
+    disarm();
+
+    // STOP swept over the start of the last record. The sweep opens three bursts early
+    // because a record begins when its descriptor is handed over, ahead of its first burst.
+    for (int k = 0; k < 24; k++) begin
+      c = make_config(k % 3, {$urandom()} & ~32'h1f, 512, $urandom_range(0, 8191),
+                      $urandom_range(0, 1023), 2);
+      fill_segments(c, 0);
+      run(c);
+      while (burst_index + 3 < expect_ref.records[1].first_burst)
+        @(posedge clk);
+      wait_cycles(2 * k);
+      reg_write(CTRL, 2);
+      finish_stop(kept);
+      sweep[expect_ref.stopped]++;
+      if (debug)
+        $display("STOP %0d cycles into the sweep: %0d of 2 records", 2 * k, kept);
+      disarm();
+    end
+    $display("STOP across the last record boundary: %0d stopped, %0d complete", sweep[1], sweep[0]);
+    if (sweep[0] < 2 || sweep[1] < 2)
+      fail("the STOP sweep did not reach both sides of the last record boundary");
+
+    // STOP right behind START, on readouts that end at once and on short ones
+    for (int n = 0; n < 8; n++) begin
+      case (n)
+        0: c = make_config(0, 0, 0, 0, 5, 3);
+        1: c = make_config(0, 0, 64, 0, 5, 0);
+        2: c = make_config(0, 32'h0001_0000, 64, 1024, 10, 2);
+        default: begin
+          c = make_config(2, {$urandom()} & ~32'h1f, 64, $urandom_range(0, 1023),
+                          $urandom_range(0, 1023), 3);
+          fill_segments(c, 0);
+        end
+      endcase
+      configure(c);
+      arm(c);
+      write_pair(CTRL, 1, CTRL, 2, waits);
+      if (n < 3) begin
+        finish();
+      end else begin
+        finish_stop(kept);
+        $display("STOP behind START: %0d of 3 records", kept);
+      end
+      disarm();
+    end
+
+    // rst_n in a stopped readout before it ends
+    c = make_config(2, {$urandom()} & ~32'h1f, 256, $urandom_range(0, 4095), $urandom_range(0, 1023), 4);
+    fill_segments(c, 0);
+    run(c);
+    while (burst_index <= expect_ref.records[1].first_burst)
+      @(posedge clk);
+    reg_write(CTRL, 2);
+    wait_cycles(20);
+    reg_read(STATUS, status);
+    if (!status[BUSY] || status[STOPPED])
+      fail($sformatf("STATUS %h while a stopped readout drains", status));
+    @(negedge clk);
+    disarm();
+    rst_n = 0;
+    #120;
+    reg_read(STATUS, status);
+    if (status[6:1] != 6'b010000)
+      fail($sformatf("STATUS %h with the core in reset after a STOP", status));
+    @(negedge clk);
+    rst_n = 1;
+    expect_quiet(200);
+    reg_read(STATUS, status);
+    if (status != 0)
+      fail($sformatf("STATUS %h after a core reset in a stopped readout", status));
+
+    // rst_n with STOPPED set and STATUS read throughout. The two pulse lengths place a read
+    // in each of the first two pclk cycles after the release.
+    for (int n = 0; n < 2; n++) begin
+      stopped_readout();
+      fork
+        status_burst(16, 0);
+        begin
+          repeat (6)
+            @(posedge pclk);
+          #3;
+          fall = $realtime;
+          rst_n = 0;
+          #(150 + pclk_period * n);
+          rise = $realtime;
+          rst_n = 1;
+        end
+      join
+      seen_first = 0;
+      foreach (burst_status[i]) begin
+        if (burst_time[i] < fall && !burst_status[i][STOPPED])
+          fail($sformatf("STATUS %h before rst_n with STOPPED set", burst_status[i]));
+        if (burst_time[i] > fall && burst_status[i][STOPPED])
+          fail($sformatf("STATUS %h %0.3f ns after rst_n fell", burst_status[i],
+                         burst_time[i] - fall));
+        if (burst_time[i] > rise && !seen_first) begin
+          seen_first = 1;
+          $display("first STATUS after rst_n, %0.3f ns after the release: %h", burst_time[i] - rise,
+                   burst_status[i]);
+        end
+      end
+      if (burst_status[$] != 0)
+        fail($sformatf("STATUS %h after a core reset with STOPPED set", burst_status[$]));
+      wait_cycles(10);
+    end
+
+    // presetn with STOPPED set and with it clear. The status synchronizers refill together,
+    // and STOPPED must follow DONE in every read.
+    for (int n = 0; n < 4; n++) begin
+      if (n < 2) begin
+        stopped_readout();
+      end else begin
+        c = make_config(n % 3, {$urandom()} & ~32'h1f, 64, $urandom_range(0, 1023),
+                        $urandom_range(0, 1023), 2);
+        fill_segments(c, 0);
+        run(c);
+        finish();
+        disarm();
+      end
+      fork
+        status_burst(12, 0);
+        begin
+          repeat (6)
+            @(posedge pclk);
+          #3;
+          fall = $realtime;
+          presetn = 0;
+          #(60 + pclk_period * (n % 2));
+          rise = $realtime;
+          presetn = 1;
+        end
+      join
+      seen_first = 0;
+      foreach (burst_status[i]) begin
+        if (burst_time[i] < fall && burst_status[i][STOPPED] != (n < 2))
+          fail($sformatf("STATUS %h before presetn", burst_status[i]));
+        if (burst_time[i] > fall && burst_status[i][STOPPED] != (n < 2 && burst_status[i][DONE]))
+          fail($sformatf("STATUS %h %0.3f ns after presetn fell, STOPPED expected with DONE %0d",
+                         burst_status[i], burst_time[i] - fall, n < 2));
+        if (burst_time[i] > rise && !seen_first) begin
+          seen_first = 1;
+          $display("first STATUS after presetn, %0.3f ns after the release: %h", burst_time[i] - rise,
+                   burst_status[i]);
+        end
+        if (burst_time[i] > rise + 5 * pclk_period && burst_status[i][6:0] != (n < 2 ? 7'h42 : 7'h02))
+          fail($sformatf("STATUS %h %0.3f ns after presetn rose", burst_status[i], burst_time[i] - rise));
+      end
+      wait_cycles(10);
+    end
+
+    // a readout after it all
+    c = make_config(1, {$urandom()} & ~32'h1f, 64, $urandom_range(0, 1023), $urandom_range(0, 1023), 2);
+    fill_segments(c, 0);
+    run(c);
+    finish();
+    disarm();
+
+    $display("readouts ended by STOP: %0d with STOPPED, %0d without", stop_outcomes[1], stop_outcomes[0]);
+    if (stop_outcomes[0] == 0 || stop_outcomes[1] == 0)
+      fail("STOP never ended a readout both with and without STOPPED");
+  endtask
+
   // run selection
 
   initial begin
@@ -1976,6 +2327,7 @@
       "control":   test_control();
       "capture":   test_capture();
       "resets":    test_resets();
+      "stopped":   test_stopped();
       default:     fail($sformatf("unknown test %s", test));
     endcase
     finish_bench();
