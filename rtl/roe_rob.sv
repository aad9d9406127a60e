module roe_rob #(
  parameter int IDS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         active,
  input  logic [23:6]  cfg_length,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [3:0]   desc_offset,

  input  logic [255:0] axi_rdata,
  input  logic [3:0]   axi_rid,
  input  logic         axi_rresp_error,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  input  logic [15:0]  id_open,
  output logic         beat_taken,
  output logic [3:0]   beat_id,
  output logic         beat_resp_err,
  output logic         beat_id_err,
  output logic [9:0]   drain_count,
  output logic         drained_all,

  input  logic         out_ready,
  input  logic         xbar_bubble,
  input  logic         xbar_ready,
  input  logic         xbar_idle,
  output logic         read_valid,
  output logic [255:0] read_data,
  output logic         read_first,
  output logic         read_last,
  output logic [3:0]   read_offset,
  output logic [1:0]   read_phase
);

  // unit clock
  logic rob_clk;

  roe_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (active | start),
    .test_enable (scan_en),
    .gated_clk   (rob_clk)
  );

  // r input register
  logic         rin_clk;
  logic         rin_valid;
  logic [3:0]   rin_id;
  logic         rin_error;
  logic [255:0] rin_data;

  assign axi_rready = rst_n;

  // the valid bit runs free so that a stray beat is reported while idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rin_valid <= 1'b0;
    end else begin
      rin_valid <= axi_rvalid;
    end
  end

  roe_clock_gate u_rin_gate (
    .clk         (clk),
    .enable      (axi_rvalid),
    .test_enable (scan_en),
    .gated_clk   (rin_clk)
  );

  always_ff @(posedge rin_clk or negedge rst_n) begin
    if (!rst_n) begin
      rin_id <= 4'd0;
      rin_error <= 1'b0;
      rin_data <= '0;
    end else begin
      rin_id <= axi_rid;
      rin_error <= axi_rresp_error;
      rin_data <= axi_rdata;
    end
  end

  // id check
  logic rin_open;

  assign rin_open = rin_valid & id_open[rin_id];
  assign beat_taken = rin_open;
  assign beat_id = rin_id;
  assign beat_resp_err = rin_open & rin_error;
  assign beat_id_err = rin_valid & ~id_open[rin_id];

  // write position per id, clocked with its slot's table row
  logic [3:0] write_count [IDS];
  logic [3:0] write_position;

  assign write_position = write_count[rin_id];

  // descriptor queue
  logic       fifo_clk;
  logic [3:0] fifo_entry [8];
  logic [3:0] fifo_write;
  logic [3:0] fifo_read;
  logic       fifo_push;
  logic       fifo_empty;
  logic [3:0] fifo_head;

  assign fifo_empty = fifo_write == fifo_read;
  assign desc_ready = (fifo_write ^ fifo_read) != 4'b1000;
  assign fifo_push = desc_valid & desc_ready;
  assign fifo_head = fifo_entry[fifo_read[2:0]];

  roe_clock_gate u_fifo_gate (
    .clk         (rob_clk),
    .enable      (fifo_push | start),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  for (genvar i = 0; i < 8; i++) begin : g_fifo
    always_ff @(posedge fifo_clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_entry[i] <= 4'd0;
      end else if (!start && fifo_write[2:0] == 3'(i)) begin
        fifo_entry[i] <= desc_offset;
      end
    end
  end

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 4'd0;
    end else if (start) begin
      fifo_write <= 4'd0;
    end else begin
      fifo_write <= fifo_write + 4'd1;
    end
  end

  // head of the read sequence and the beat after it, one-hot for the table look-ups
  logic [IDS-1:0] head_slot_hot;
  logic [15:0]    head_position_hot;
  logic [3:0]     head_slot;
  logic [3:0]     head_position;
  logic [IDS-1:0] next_slot_hot;
  logic [15:0]    next_position_hot;
  logic [3:0]     next_slot;
  logic [3:0]     next_position;
  logic           in_record;
  logic [3:0]     record_offset;
  logic [23:0]    record_left;
  // record_left at 1 and at 2, registered to keep its compare out of the head check
  logic           left_one;
  logic           left_two;
  logic [1:0]     record_phase;

  // beat-valid table, one gated row per slot
  logic [15:0]    table_lap [IDS];
  logic [IDS-1:0] write_lap;
  logic [IDS-1:0] read_lap;
  logic [9:0]     write_total;
  logic           head_in_table;
  logic           head_in_rin;
  logic           next_in_table;
  logic           record_ready;
  logic           take_rin;
  logic           take_table;
  logic           drain_enable;

  // the position compare runs for every id at once and the beat's id picks one result
  logic [IDS-1:0] count_at_head;

  for (genvar i = 0; i < IDS; i++) begin : g_match
    assign count_at_head[i] = head_position_hot[write_count[i]];
  end

  always_comb begin
    head_slot = 4'd0;
    for (int i = 0; i < IDS; i++) begin
      head_slot = head_slot | (head_slot_hot[i] ? 4'(i) : 4'd0);
    end
  end

  always_comb begin
    head_position = 4'd0;
    for (int p = 0; p < 16; p++) begin
      head_position = head_position | (head_position_hot[p] ? 4'(p) : 4'd0);
    end
  end

  always_comb begin
    next_slot = 4'd0;
    for (int i = 0; i < IDS; i++) begin
      next_slot = next_slot | (next_slot_hot[i] ? 4'(i) : 4'd0);
    end
  end

  always_comb begin
    next_position = 4'd0;
    for (int p = 0; p < 16; p++) begin
      next_position = next_position | (next_position_hot[p] ? 4'(p) : 4'd0);
    end
  end

  // the second look-up has its own pointer copy, so that it runs beside the first
  always_comb begin
    head_in_table = 1'b0;
    next_in_table = 1'b0;
    for (int i = 0; i < IDS; i++) begin
      head_in_table = head_in_table | (head_slot_hot[i] & ((|(table_lap[i] & head_position_hot)) == read_lap[i]));
      next_in_table = next_in_table | (next_slot_hot[i] & ((|(table_lap[i] & next_position_hot)) == read_lap[i]));
    end
  end

  assign head_in_rin = rin_open && rin_id == head_slot && count_at_head[rin_id];
  assign record_ready = in_record || !fifo_empty;
  assign take_rin = head_in_rin & record_ready;
  assign take_table = head_in_table & record_ready;

  // a table bit holds the lap parity of its slot's last write, so reads never clear it
  for (genvar i = 0; i < IDS; i++) begin : g_table
    logic row_clk;
    logic row_set;
    logic [15:0] row_bits;

    assign row_set = rin_open && rin_id == 4'(i);

    roe_clock_gate u_row_gate (
      .clk         (rob_clk),
      .enable      (row_set | start),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_bits <= 16'd0;
        write_lap[i] <= 1'b1;
      end else if (start) begin
        row_bits <= 16'd0;
        write_lap[i] <= 1'b1;
      end else begin
        row_bits[write_position] <= write_lap[i];
        if (write_position == 4'd15) begin
          write_lap[i] <= !write_lap[i];
        end
      end
    end

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_count[i] <= 4'd0;
      end else if (start) begin
        write_count[i] <= 4'd0;
      end else begin
        write_count[i] <= write_count[i] + 4'd1;
      end
    end

    assign table_lap[i] = row_bits;
  end

  always_ff @(posedge rob_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_total <= 10'd0;
    end else if (start) begin
      write_total <= 10'd0;
    end else if (rin_open) begin
      write_total <= write_total + 10'd1;
    end
  end

  // tags of the head beat and of the beat after it
  logic        head_first;
  logic        head_last;
  logic [3:0]  head_offset;
  logic [1:0]  head_phase;
  logic        next_first;
  logic        next_last;
  logic [3:0]  next_offset;
  logic [1:0]  next_phase;
  logic        next_ready;
  logic [17:0] length_less;
  logic [23:0] left_after_first;
  logic [23:0] left_after_second;
  logic [23:0] left_less_one;
  logic [23:0] left_less_two;

  assign head_first = !in_record;
  assign head_last = in_record && left_one;
  assign head_offset = in_record ? record_offset : fifo_head;
  assign head_phase = in_record ? record_phase : 2'd0;

  // a record has 64 beats or more, so h + 1 opens a record only when h closes one
  assign next_first = head_last;
  assign next_last = in_record && left_two;
  assign next_offset = (head_first || head_last) ? fifo_head : record_offset;
  assign next_phase = head_last ? 2'd0 : head_phase + 2'd1;
  assign next_ready = !head_last || !fifo_empty;

  // beats left after a record's first beat and after its second, with no carry behind the queue read
  assign length_less = cfg_length - 18'd1;
  assign left_after_first = (fifo_head != 4'd0) ? {cfg_length, 6'd0} : {length_less, 6'h3f};
  assign left_after_second = (fifo_head != 4'd0) ? {length_less, 6'h3f} : {length_less, 6'h3e};
  assign left_less_one = record_left - 24'd1;
  assign left_less_two = record_left - 24'd2;

  // stage enables
  // out_ready arrives late, so it enters only the last gate of each enable, and the
  // kept terms beside it, one for out_ready high and one for low, come from registers alone
  logic read_bubble;
  logic load_if_ready;
  logic drain_load;
  logic hold_valid;
  logic pend_valid;
  logic read_idle;
  logic [15:0] head_slot_wide;
  logic rin_at_slot;
  logic next_read;
  logic look_ahead;
  logic table_if_ready;
  logic table_if_stalled;

  (* keep *) logic issue_if_ready;
  (* keep *) logic issue_if_stalled;
  (* keep *) logic fill_if_ready;
  (* keep *) logic fill_if_stalled;
  (* keep *) logic drain_if_ready;
  (* keep *) logic drain_if_stalled;

  // the flops' copies of the sram read enable and of the used read, kept apart from the macros' own
  (* dont_touch *) logic read_issue;
  (* dont_touch *) logic read_fill;

  assign read_bubble = !read_valid | xbar_bubble;
  assign load_if_ready = read_bubble | xbar_ready;
  assign drain_load = (load_if_ready & out_ready) | read_bubble;
  assign read_idle = !pend_valid & !hold_valid;

  // when the bypass takes the head into an idle read-data register, the read of h + 1
  // starts at the same edge, otherwise an idle cycle would follow the waited-for beat
  assign head_slot_wide = 16'(head_slot_hot);
  assign rin_at_slot = rin_valid & head_slot_wide[rin_id];
  assign next_read = rin_at_slot & read_idle & next_in_table & next_ready;
  assign look_ahead = next_read & take_rin;

  // the macros' enables only see that the r input register holds a beat of the head's slot, as the
  // full check of that beat is too slow for them, and a read of h + 1 that the bypass does not
  // confirm is dropped unseen, because nothing waits on the read port while the read side is idle
  assign table_if_ready = take_table & (load_if_ready | read_idle);
  assign table_if_stalled = take_table & (read_bubble | read_idle);

  assign issue_if_ready = table_if_ready | (next_read & load_if_ready);
  assign issue_if_stalled = table_if_stalled | (next_read & read_bubble);
  assign read_issue = (issue_if_ready & out_ready) | issue_if_stalled;

  assign fill_if_ready = table_if_ready | (look_ahead & load_if_ready);
  assign fill_if_stalled = table_if_stalled | (look_ahead & read_bubble);
  assign read_fill = (fill_if_ready & out_ready) | fill_if_stalled;

  assign drain_if_ready = table_if_ready | (load_if_ready & take_rin) | start;
  assign drain_if_stalled = table_if_stalled | (read_bubble & take_rin) | start;
  assign drain_enable = (drain_if_ready & out_ready) | drain_if_stalled;

  // one beat on in the read sequence
  function automatic logic [IDS+15:0] step(logic [IDS+15:0] pointer);
    logic [IDS-1:0] slot_hot;
    logic [15:0]    position_hot;

    {slot_hot, position_hot} = pointer;
    if (position_hot[15]) begin
      slot_hot = {slot_hot[IDS-2:0], slot_hot[IDS-1]};
    end
    return {slot_hot, position_hot[14:0], position_hot[15]};
  endfunction

  // drain state, clocked when a beat leaves the head, or two beats with the look-ahead
  logic             drain_clk;
  logic [IDS+15:0]  pointer_two;
  logic [IDS+15:0]  pointer_three;

  assign pointer_two = step({next_slot_hot, next_position_hot});
  assign pointer_three = step(pointer_two);

  roe_clock_gate u_drain_gate (
    .clk         (rob_clk),
    .enable      (drain_enable),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_slot_hot <= IDS'(1);
      head_position_hot <= 16'd1;
      next_slot_hot <= IDS'(1);
      next_position_hot <= 16'd2;
      read_lap <= '1;
      fifo_read <= 4'd0;
      drain_count <= 10'd0;
      in_record <= 1'b0;
      record_offset <= 4'd0;
      record_left <= 24'd0;
      left_one <= 1'b0;
      left_two <= 1'b0;
      record_phase <= 2'd0;
    end else if (start) begin
      head_slot_hot <= IDS'(1);
      head_position_hot <= 16'd1;
      next_slot_hot <= IDS'(1);
      next_position_hot <= 16'd2;
      read_lap <= '1;
      fifo_read <= 4'd0;
      drain_count <= 10'd0;
      in_record <= 1'b0;
    end else if (look_ahead) begin
      {head_slot_hot, head_position_hot} <= pointer_two;
      {next_slot_hot, next_position_hot} <= pointer_three;
      if (head_position_hot[15] || head_position_hot[14]) begin
        read_lap <= read_lap ^ head_slot_hot;
      end
      drain_count <= drain_count + 10'd2;
      if (head_first || head_last) begin
        fifo_read <= fifo_read + 4'd1;
        in_record <= 1'b1;
        record_offset <= fifo_head;
        record_left <= head_first ? left_after_second : left_after_first;
        left_one <= 1'b0;
        left_two <= 1'b0;
        record_phase <= head_first ? 2'd2 : 2'd1;
      end else begin
        in_record <= !next_last;
        record_left <= left_less_two;
        left_one <= record_left == 24'd3;
        left_two <= record_left == 24'd4;
        record_phase <= head_phase + 2'd2;
      end
    end else begin
      {head_slot_hot, head_position_hot} <= {next_slot_hot, next_position_hot};
      {next_slot_hot, next_position_hot} <= pointer_two;
      if (head_position_hot[15]) begin
        read_lap <= read_lap ^ head_slot_hot;
      end
      drain_count <= drain_count + 10'd1;
      record_phase <= head_phase + 2'd1;
      if (head_first) begin
        fifo_read <= fifo_read + 4'd1;
        in_record <= 1'b1;
        record_offset <= fifo_head;
        record_left <= left_after_first;
        left_one <= 1'b0;
        left_two <= 1'b0;
      end else begin
        in_record <= !head_last;
        record_left <= left_less_one;
        left_one <= record_left == 24'd2;
        left_two <= record_left == 24'd3;
      end
    end
  end

  // srams, port a writes every accepted beat, port b reads the head, or h + 1 while the head
  // is in the r input register, where the head is never also in the table
  logic [255:0] sram_data;
  logic [7:0]   read_address;

  assign read_address = head_in_rin ? {next_slot, next_position} : {head_slot, head_position};

  for (genvar k = 0; k < 8; k++) begin : g_sram
    // each macro has its own out_ready gate, so that the gate can sit beside the macro;
    // dont_touch keeps synthesis from merging the copies
    (* dont_touch *) logic read_enable;

    assign read_enable = (issue_if_ready & out_ready) | issue_if_stalled;

    roe_sram_tp256x32 u_sram (
      .clk           (rob_clk),
      .write_enable  (rin_open),
      .write_address ({rin_id, write_position}),
      .write_data    (rin_data[32*k +: 32]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (sram_data[32*k +: 32])
    );
  end

  // read in flight, its data stays on the sram outputs until the next read
  logic       pend_first;
  logic       pend_last;
  logic [3:0] pend_offset;
  logic [1:0] pend_phase;

  // a stalled drain still starts one read, so that no bubble follows the stall
  always_ff @(posedge rob_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (drain_load || read_fill) begin
      pend_valid <= read_fill;
    end
  end

  always_ff @(posedge rob_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_first <= 1'b0;
      pend_last <= 1'b0;
      pend_offset <= 4'd0;
      pend_phase <= 2'd0;
    end else if (read_issue) begin
      pend_first <= head_in_rin ? next_first : head_first;
      pend_last <= head_in_rin ? next_last : head_last;
      pend_offset <= head_in_rin ? next_offset : head_offset;
      pend_phase <= head_in_rin ? next_phase : head_phase;
    end
  end

  // hold register, used while an sram read and a bypass meet
  logic         hold_clk;
  logic         hold_load;
  logic [255:0] hold_data;
  logic         hold_first;
  logic         hold_last;
  logic [3:0]   hold_offset;
  logic [1:0]   hold_phase;

  (* keep *) logic hold_if_ready;
  (* keep *) logic hold_if_stalled;

  assign hold_if_ready = load_if_ready & take_rin & !read_idle;
  assign hold_if_stalled = read_bubble & take_rin & !read_idle;
  assign hold_load = (hold_if_ready & out_ready) | hold_if_stalled;

  always_ff @(posedge rob_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (drain_load) begin
      hold_valid <= take_rin & (hold_valid | pend_valid);
    end
  end

  roe_clock_gate u_hold_gate (
    .clk         (rob_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= '0;
      hold_first <= 1'b0;
      hold_last <= 1'b0;
      hold_offset <= 4'd0;
      hold_phase <= 2'd0;
    end else begin
      hold_data <= rin_data;
      hold_first <= head_first;
      hold_last <= head_last;
      hold_offset <= head_offset;
      hold_phase <= head_phase;
    end
  end

  // read-data register, oldest source first: hold, sram, bypass
  logic read_clk;
  logic read_load;
  logic from_sram;

  (* keep *) logic read_if_ready;
  (* keep *) logic read_if_stalled;

  assign read_if_ready = load_if_ready & (!read_idle | take_rin);
  assign read_if_stalled = read_bubble & (!read_idle | take_rin);
  assign read_load = (read_if_ready & out_ready) | read_if_stalled;
  assign from_sram = pend_valid & !hold_valid;

  always_ff @(posedge rob_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (drain_load) begin
      read_valid <= hold_valid | pend_valid | take_rin;
    end
  end

  roe_clock_gate u_read_gate (
    .clk         (rob_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // each sram output drives only this multiplexer and the flop behind it
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_offset <= 4'd0;
      read_phase <= 2'd0;
    end else if (from_sram) begin
      read_data <= sram_data;
      read_first <= pend_first;
      read_last <= pend_last;
      read_offset <= pend_offset;
      read_phase <= pend_phase;
    end else if (hold_valid) begin
      read_data <= hold_data;
      read_first <= hold_first;
      read_last <= hold_last;
      read_offset <= hold_offset;
      read_phase <= hold_phase;
    end else begin
      read_data <= rin_data;
      read_first <= head_first;
      read_last <= head_last;
      read_offset <= head_offset;
      read_phase <= head_phase;
    end
  end

  assign drained_all = !rin_valid && write_total == drain_count && !hold_valid && !pend_valid && !read_valid
                       && fifo_empty && xbar_idle;

  // checks
  hold_and_read : assert property (@(posedge clk) disable iff (!rst_n) !(hold_valid && pend_valid));

  table_and_rin : assert property (@(posedge clk) disable iff (!rst_n) !(head_in_table && head_in_rin));

  dropped_read_idle : assert property (@(posedge clk) disable iff (!rst_n) read_issue && !read_fill |-> read_idle);

endmodule
