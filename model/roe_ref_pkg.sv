package roe_ref_pkg;

  localparam int IDS = 16;
  localparam int SLOT_BEATS = 16;

  // register values as written over APB
  typedef struct {
    bit [31:0] mode;
    bit [31:0] base;
    bit [31:0] length;
    bit [31:0] pretrig;
    bit [31:0] first;
    bit [31:0] count;
  } config_t;

  typedef struct {
    bit [255:0] data;
    bit [1:0]   channel;
    bit         first;
    bit         last;
    int         record;
    int         first_beat;
    int         last_beat;
  } word_t;

  typedef struct {
    bit [31:0] address;
    int        beats;
    int        id;
    int        beat;
    int        record;
  } burst_t;

  typedef struct {
    int        segment;
    bit [31:0] buffer;
    int        start;
    int        offset;
    bit        extra;
    bit        range_err;
    int        first_beat;
    int        beats;
    int        first_word;
    int        words;
    int        first_burst;
    int        bursts;
  } record_t;

  // memory contents

  // beats whose address matches answer with an error response and inverted data
  bit [31:0] error_mask;
  bit [31:0] error_match;

  function automatic bit beat_error(bit [31:0] address);
    return error_mask != 0 && (address & error_mask) == error_match;
  endfunction

  function automatic bit [1:0] beat_resp(bit [31:0] address);
    if (!beat_error(address))
      return 2'd0;
    return address[8] ? 2'd3 : 2'd2;
  endfunction

  function automatic bit [15:0] sample(bit [31:0] address, int lane);
    bit [31:0] x;
    x = {address[31:5], 5'(lane)} * 32'h9e37_79b1;
    x = x ^ (x >> 15);
    x = x * 32'h85eb_ca77;
    x = x ^ (x >> 13);
    return beat_error(address) ? ~x[15:0] : x[15:0];
  endfunction

  function automatic bit [255:0] beat_data(bit [31:0] address);
    bit [255:0] data;
    for (int i = 0; i < 16; i++)
      data[16*i +: 16] = sample(address, i);
    return data;
  endfunction

  // field decoding

  function automatic int channels_of(bit [31:0] mode);
    case (mode[1:0])
      2'd0:    return 1;
      2'd1:    return 2;
      default: return 4;
    endcase
  endfunction

  function automatic int unsigned length_of(config_t cfg);
    return cfg.length & 32'h00ff_ffc0;
  endfunction

  // expected readout

  class roe_ref;
    config_t       cfg;
    int            channels;
    int unsigned   length;
    bit            range_err;
    bit            resp_err;
    int            beats;
    word_t         words[$];
    burst_t        bursts[$];
    record_t       records[$];

    function new(config_t cfg, bit [31:0] pointers[1024]);
      int unsigned samples;
      int unsigned pretrig;
      int unsigned first;
      int unsigned count;

      this.cfg = cfg;
      channels = channels_of(cfg.mode);
      length = length_of(cfg);
      samples = 16 * length;
      pretrig = cfg.pretrig & 32'h0fff_ffff;
      first = cfg.first & 32'h3ff;
      count = cfg.count & 32'h7ff;
      beats = 0;

      if (length == 0 || count == 0)
        return;
      if (pretrig >= samples) begin
        range_err = 1;
        return;
      end

      for (int k = 0; k < count; k++) begin
        record_t record;
        int unsigned pointer;
        int unsigned start;

        record.segment = (first + k) % 1024;
        record.buffer = (cfg.base & 32'hffff_ffe0) + 32'(longint'(32) * length * record.segment);
        pointer = pointers[record.segment];
        record.range_err = pointer >= samples;
        if (record.range_err)
          start = 0;
        else if (pointer >= pretrig)
          start = pointer - pretrig;
        else
          start = pointer + samples - pretrig;
        start = start & ~(channels - 1);
        record.start = start;
        record.offset = start % 16;
        record.extra = record.offset != 0;
        record.first_beat = beats;
        record.beats = length + record.extra;
        record.first_word = words.size();
        record.words = length;
        record.first_burst = bursts.size();
        range_err |= record.range_err;

        // read sequence cut into bursts
        for (int j = 0; j < record.beats; j++) begin
          int unsigned index;
          bit [31:0] address;
          int g;

          index = (start / 16 + j) % length;
          address = record.buffer + 32'(32 * index);
          g = beats + j;
          resp_err |= beat_error(address);
          if (j == 0 || g % SLOT_BEATS == 0 || address[11:0] == 0 || index == 0) begin
            burst_t burst;
            burst.address = address;
            burst.beats = 1;
            burst.id = (g / SLOT_BEATS) % IDS;
            burst.beat = g;
            burst.record = k;
            bursts.push_back(burst);
          end else begin
            bursts[$].beats++;
          end
        end
        record.bursts = bursts.size() - record.first_burst;

        // words in channel order
        for (int w = 0; w < length / channels; w++) begin
          for (int c = 0; c < channels; c++) begin
            word_t word;
            for (int i = 0; i < 16; i++) begin
              int unsigned m;
              m = (start + channels * (16 * w + i) + c) % samples;
              word.data[16*i +: 16] = sample(record.buffer + 32'(32 * (m / 16)), m % 16);
            end
            word.channel = c;
            word.first = w == 0;
            word.last = w == length / channels - 1;
            word.record = k;
            word.first_beat = beats + (record.offset + channels * 16 * w + c) / 16;
            word.last_beat = beats + (record.offset + channels * (16 * w + 15) + c) / 16;
            words.push_back(word);
          end
        end

        records.push_back(record);
        beats += record.beats;
      end
    endfunction

    // keep only the first records, as after a stop
    function void truncate(int kept);
      if (kept >= records.size())
        return;
      words = words[0 : records[kept].first_word - 1];
      bursts = bursts[0 : records[kept].first_burst - 1];
      beats = records[kept].first_beat;
      records = records[0 : kept - 1];
    endfunction
  endclass

  // AXI read rules that hold for every AR

  function automatic string ar_violation(config_t cfg, bit [31:0] address, bit [7:0] len,
                                         bit [2:0] size, bit [1:0] burst);
    longint unsigned buffer_bytes;
    longint unsigned offset;
    longint unsigned segment;
    longint unsigned bytes;

    bytes = 32 * (longint'(len) + 1);
    if (size != 3'd5)
      return $sformatf("arsize %0d, expected 5", size);
    if (burst != 2'd1)
      return $sformatf("arburst %0d, expected 1 (INCR)", burst);
    if (len > 15)
      return $sformatf("arlen %0d above 15", len);
    if (address[4:0] != 0)
      return $sformatf("araddr %h not 32-byte aligned", address);
    if (address[11:0] + bytes > 4096)
      return $sformatf("burst at %h of %0d beats crosses a 4 KB boundary", address, len + 1);
    buffer_bytes = 32 * longint'(length_of(cfg));
    if (buffer_bytes == 0)
      return "AR with a record length of 0";
    offset = 32'(address - (cfg.base & 32'hffff_ffe0));
    segment = offset / buffer_bytes;
    if (segment >= 1024)
      return $sformatf("araddr %h lies in no segment buffer", address);
    if (offset + bytes > buffer_bytes * (segment + 1))
      return $sformatf("burst at %h of %0d beats crosses the end of the buffer of segment %0d",
                       address, len + 1, segment);
    return "";
  endfunction

endpackage
