module roe_walker #(
  parameter int IDS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         stop,
  input  logic [1:0]   cfg_mode,
  input  logic [31:5]  cfg_base,
  input  logic [23:6]  cfg_length,
  input  logic [27:0]  cfg_pretrig,
  input  logic [9:0]   cfg_first,
  input  logic [10:0]  cfg_count,

  output logic         entry_req,
  output logic [9:0]   entry_index,
  input  logic         entry_ack,
  input  logic [31:0]  entry_pointer,

  output logic         burst_valid,
  input  logic         burst_ready,
  output logic [31:5]  burst_address,
  output logic [3:0]   burst_length,
  output logic [3:0]   burst_id,
  output logic [9:0]   burst_end,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [3:0]   desc_offset,

  input  logic         beat_resp_err,
  input  logic         beat_id_err,
  input  logic         reads_idle,
  input  logic         drained_all,

  output logic         active,
  output logic         busy,
  output logic         done,
  output logic         resp_err,
  output logic         id_err,
  output logic         range_err
);

  typedef enum logic [2:0] {
    ISSUE_IDLE,
    ISSUE_NEXT,
    ISSUE_DESC,
    ISSUE_CUT,
    ISSUE_BURST,
    ISSUE_END
  } issue_state_t;

  typedef enum logic [2:0] {
    PREP_IDLE,
    PREP_MULTIPLY,
    PREP_BASE,
    PREP_ENTRY,
    PREP_START,
    PREP_ADDRESS
  } prep_state_t;

  issue_state_t issue_state;
  prep_state_t  prep_state;

  // error pulses can arrive between readouts, so they also open the gate
  logic gated_clk;

  roe_clock_gate u_gate (
    .clk         (clk),
    .enable      (active || start || beat_resp_err || beat_id_err),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // buffer length in beats
  logic [23:0] length_beats;
  logic [23:0] length_minus_one;
  logic [20:0] length_negated;

  assign length_beats = {cfg_length, 6'd0};
  assign length_minus_one = length_beats - 24'd1;
  assign length_negated = 21'd0 - {3'd0, cfg_length};

  // checks at start
  logic length_zero;
  logic nothing_to_read;
  logic pretrig_over;
  logic start_abort;

  assign length_zero = cfg_length == '0;
  assign nothing_to_read = length_zero || (cfg_count == '0);
  assign pretrig_over = cfg_pretrig[27:10] >= cfg_length;
  assign start_abort = nothing_to_read || pretrig_over;

  logic ending;

  assign ending = issue_state == ISSUE_END;

  // record preparation
  logic [31:5] prep_address;
  logic [9:0]  prep_index;
  logic [10:0] prep_left;
  logic [3:0]  multiply_bit;
  logic [27:0] start_sample;
  logic        start_borrow;
  logic        start_range;

  logic [31:5] next_address;
  logic [23:0] next_to_end;
  logic [3:0]  next_offset;
  logic        next_range;
  logic        next_valid;

  logic        record_begin;
  logic        prep_store;

  logic [28:0] pointer_difference;
  logic        pointer_over;
  logic [27:0] sample_wrapped;
  logic [27:0] sample_masked;
  logic [23:0] start_beat;

  assign pointer_difference = {1'b0, entry_pointer[27:0]} - {1'b0, cfg_pretrig};
  assign pointer_over = (|entry_pointer[31:28]) || (entry_pointer[27:10] >= cfg_length);

  assign sample_wrapped[27:10] = start_borrow ? start_sample[27:10] + cfg_length : start_sample[27:10];
  assign sample_wrapped[9:0] = start_sample[9:0];

  // the record begins on channel 0 of a time point
  always_comb begin
    sample_masked = sample_wrapped;
    if (start_range) begin
      sample_masked = '0;
    end else if (cfg_mode[1]) begin
      sample_masked[1:0] = 2'd0;
    end else if (cfg_mode[0]) begin
      sample_masked[0] = 1'b0;
    end
  end

  assign start_beat = start_sample[27:4];
  assign prep_store = (prep_state == PREP_ADDRESS) && !next_valid && !ending;
  assign record_begin = (issue_state == ISSUE_DESC) && desc_ready;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_state <= PREP_IDLE;
    end else if (start) begin
      prep_state <= start_abort ? PREP_IDLE : PREP_MULTIPLY;
    end else begin
      case (prep_state)
        PREP_MULTIPLY: begin
          if (ending) begin
            prep_state <= PREP_IDLE;
          end else if (multiply_bit == 4'd0) begin
            prep_state <= PREP_BASE;
          end
        end
        PREP_BASE: begin
          prep_state <= ending ? PREP_IDLE : PREP_ENTRY;
        end
        PREP_ENTRY: begin
          if (entry_ack) begin
            prep_state <= ending ? PREP_IDLE : PREP_START;
          end
        end
        PREP_START: begin
          prep_state <= ending ? PREP_IDLE : PREP_ADDRESS;
        end
        PREP_ADDRESS: begin
          if (ending) begin
            prep_state <= PREP_IDLE;
          end else if (prep_store) begin
            prep_state <= (prep_left == 11'd1) ? PREP_IDLE : PREP_ENTRY;
          end
        end
        default: begin
          prep_state <= PREP_IDLE;
        end
      endcase
    end
  end

  // one adder builds the first buffer address by shift and add, then steps it by one buffer
  logic [31:5] prep_augend;
  logic [31:5] prep_addend;
  logic [31:5] prep_sum;
  logic [15:0] first_bits;

  assign first_bits = {6'd0, cfg_first};

  always_comb begin
    prep_augend = prep_address;
    prep_addend = {3'd0, length_beats};
    if (prep_state == PREP_MULTIPLY) begin
      prep_augend = {prep_address[30:5], 1'b0};
      prep_addend = first_bits[multiply_bit] ? {3'd0, length_beats} : 27'd0;
    end else if (prep_state == PREP_BASE) begin
      prep_addend = cfg_base;
    end
  end

  assign prep_sum = prep_augend + prep_addend;

  // register groups that load in few cycles of a record get gates of their own
  logic prep_clk;
  logic start_clk;
  logic next_clk;
  logic cut_clk;
  logic burst_clk;

  roe_clock_gate u_prep_gate (
    .clk         (gated_clk),
    .enable      (start || (prep_state == PREP_MULTIPLY) || (prep_state == PREP_BASE) || prep_store),
    .test_enable (scan_en),
    .gated_clk   (prep_clk)
  );

  roe_clock_gate u_start_gate (
    .clk         (gated_clk),
    .enable      (((prep_state == PREP_ENTRY) && entry_ack) || (prep_state == PREP_START)),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  roe_clock_gate u_next_gate (
    .clk         (gated_clk),
    .enable      (prep_store),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge prep_clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_address <= '0;
      multiply_bit <= '0;
      prep_index <= '0;
      prep_left <= '0;
    end else if (start) begin
      prep_address <= '0;
      multiply_bit <= 4'd9;
      prep_index <= cfg_first;
      prep_left <= cfg_count;
    end else if (prep_state == PREP_MULTIPLY) begin
      prep_address <= prep_sum;
      multiply_bit <= multiply_bit - 4'd1;
    end else if (prep_state == PREP_BASE) begin
      prep_address <= prep_sum;
    end else if (prep_store) begin
      prep_address <= (prep_index == 10'd1023) ? cfg_base : prep_sum;
      prep_index <= prep_index + 10'd1;
      prep_left <= prep_left - 11'd1;
    end
  end

  // record start from the trigger pointer
  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_sample <= '0;
      start_borrow <= 1'b0;
      start_range <= 1'b0;
    end else if ((prep_state == PREP_ENTRY) && entry_ack) begin
      start_sample <= pointer_difference[27:0];
      start_borrow <= pointer_difference[28];
      start_range <= pointer_over;
    end else if (prep_state == PREP_START) begin
      start_sample <= sample_masked;
    end
  end

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_address <= '0;
      next_to_end <= '0;
      next_offset <= '0;
      next_range <= 1'b0;
    end else if (prep_store) begin
      next_address <= prep_address + {3'd0, start_beat};
      next_to_end <= length_beats + ~start_beat;
      next_offset <= start_sample[3:0];
      next_range <= start_range;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (start) begin
      next_valid <= 1'b0;
    end else if (prep_store) begin
      next_valid <= 1'b1;
    end else if (record_begin) begin
      next_valid <= 1'b0;
    end
  end

  assign entry_req = prep_state == PREP_ENTRY;
  assign entry_index = prep_index;

  // burst cutting
  logic [31:5] address;
  logic [23:0] to_end;
  logic [23:0] remaining;
  logic [9:0]  beat_index;
  logic [3:0]  slot;
  logic [3:0]  cut_length;
  logic [9:0]  cut_end;
  logic        cut_wrap;
  logic        cut_last;

  logic [3:0]  limit_slot;
  logic [3:0]  limit_page;
  logic [3:0]  limit_end;
  logic [3:0]  limit_record;
  logic [3:0]  limit_first;
  logic [3:0]  limit_second;
  logic [3:0]  length;
  logic        end_near;
  logic        record_near;
  logic [4:0]  beats;
  logic        burst_take;

  // limits are counted as beats minus one; to_end and remaining hold their count minus one
  assign limit_slot = ~beat_index[3:0];
  assign limit_page = (&address[11:9]) ? ~address[8:5] : 4'hf;
  assign end_near = !(|to_end[23:4]);
  assign record_near = !(|remaining[23:4]);
  assign limit_end = end_near ? to_end[3:0] : 4'hf;
  assign limit_record = record_near ? remaining[3:0] : 4'hf;
  assign limit_first = (limit_slot < limit_page) ? limit_slot : limit_page;
  assign limit_second = (limit_end < limit_record) ? limit_end : limit_record;
  assign length = (limit_first < limit_second) ? limit_first : limit_second;

  assign beats = {1'b0, cut_length} + 5'd1;
  assign burst_take = (issue_state == ISSUE_BURST) && burst_ready;

  roe_clock_gate u_cut_gate (
    .clk         (gated_clk),
    .enable      (issue_state == ISSUE_CUT),
    .test_enable (scan_en),
    .gated_clk   (cut_clk)
  );

  roe_clock_gate u_burst_gate (
    .clk         (gated_clk),
    .enable      (start || record_begin || burst_take),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge cut_clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_length <= '0;
      cut_end <= '0;
      cut_wrap <= 1'b0;
      cut_last <= 1'b0;
    end else if (issue_state == ISSUE_CUT) begin
      cut_length <= length;
      cut_end <= beat_index + {6'd0, length};
      cut_wrap <= end_near && (length == to_end[3:0]);
      cut_last <= record_near && (length == remaining[3:0]);
    end
  end

  // a wrapping burst steps back by one buffer length, whose low six bits are zero
  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      to_end <= '0;
      remaining <= '0;
    end else if (record_begin) begin
      address <= next_address;
      to_end <= next_to_end;
      remaining <= (|next_offset) ? length_beats : length_minus_one;
    end else if (burst_take) begin
      address <= address + {(cut_wrap ? length_negated : 21'd0), 1'b0, beats};
      to_end <= cut_wrap ? length_minus_one : to_end - {19'd0, beats};
      remaining <= remaining - {19'd0, beats};
    end
  end

  // global beat index and slot
  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
      slot <= '0;
    end else if (start) begin
      beat_index <= '0;
      slot <= '0;
    end else if (burst_take) begin
      beat_index <= cut_end + 10'd1;
      if (&cut_end[3:0]) begin
        slot <= (slot == 4'(IDS - 1)) ? 4'd0 : slot + 4'd1;
      end
    end
  end

  assign burst_valid = issue_state == ISSUE_BURST;
  assign burst_address = address;
  assign burst_length = cut_length;
  assign burst_id = slot;
  assign burst_end = cut_end;

  assign desc_valid = issue_state == ISSUE_DESC;
  assign desc_offset = next_offset;

  // readout sequence
  logic finish;

  assign finish = ending && reads_idle && drained_all && (prep_state != PREP_ENTRY);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_state <= ISSUE_IDLE;
    end else if (start) begin
      issue_state <= start_abort ? ISSUE_END : ISSUE_NEXT;
    end else begin
      case (issue_state)
        ISSUE_NEXT: begin
          if (stop) begin
            issue_state <= ISSUE_END;
          end else if (next_valid) begin
            issue_state <= ISSUE_DESC;
          end else if (prep_state == PREP_IDLE) begin
            issue_state <= ISSUE_END;
          end
        end
        ISSUE_DESC: begin
          if (desc_ready) begin
            issue_state <= ISSUE_CUT;
          end
        end
        ISSUE_CUT: begin
          issue_state <= ISSUE_BURST;
        end
        ISSUE_BURST: begin
          if (burst_ready) begin
            issue_state <= cut_last ? ISSUE_NEXT : ISSUE_CUT;
          end
        end
        ISSUE_END: begin
          if (finish) begin
            issue_state <= ISSUE_IDLE;
          end
        end
        default: begin
          issue_state <= ISSUE_IDLE;
        end
      endcase
    end
  end

  // status
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      resp_err <= 1'b0;
      id_err <= 1'b0;
      range_err <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      done <= 1'b0;
      resp_err <= 1'b0;
      id_err <= 1'b0;
      range_err <= !length_zero && pretrig_over;
    end else begin
      if (finish) begin
        active <= 1'b0;
        done <= 1'b1;
      end
      if (beat_resp_err) begin
        resp_err <= 1'b1;
      end
      if (beat_id_err) begin
        id_err <= 1'b1;
      end
      if (record_begin && next_range) begin
        range_err <= 1'b1;
      end
    end
  end

  assign busy = active;

endmodule
