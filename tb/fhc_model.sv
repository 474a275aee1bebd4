package fhc_model;

  localparam int CARRIERS = 8;
  localparam int PRBS_PER_CARRIER = 273;
  localparam int PAIRS_PER_CARRIER = 1638;
  localparam int SYMBOL_COUNT = 71680;
  localparam int EGRESS_WORDS = 512;
  localparam int ORDER_MARGIN = 64;
  localparam int ARRIVAL_COUNT = 1 << 30;
  localparam int ARRIVAL_SPAN = 1 << 29;
  localparam int LAST_PAIR_LEAD = 4;

  typedef logic [223:0] prb_bytes_t;
  typedef logic [7:0] byte_queue_t[$];

  // symbol counter
  function automatic int symbol_index(logic [23:0] value);
    return int'(value[23:16]) * 280 + int'(value[15:12]) * 28 + int'(value[11:6]) * 14 + int'(value[5:0]);
  endfunction

  function automatic int symbol_wrap(int index);
    int wrapped;
    wrapped = index % SYMBOL_COUNT;
    if (wrapped < 0)
      wrapped = wrapped + SYMBOL_COUNT;
    return wrapped;
  endfunction

  function automatic logic [23:0] symbol_time(int index);
    int wrapped;
    logic [23:0] value;
    wrapped = symbol_wrap(index);
    value[23:16] = 8'(wrapped / 280);
    value[15:12] = 4'((wrapped % 280) / 28);
    value[11:6] = 6'((wrapped % 28) / 14);
    value[5:0] = 6'(wrapped % 14);
    return value;
  endfunction

  // arrival numbers of 30 bits, compared modulo 2^30
  function automatic bit arrival_older(int first, int second);
    int distance;
    distance = (second - first) & (ARRIVAL_COUNT - 1);
    return distance > 0 && distance < ARRIVAL_SPAN;
  endfunction

  // 0 current, 1 next, 2 future, 3 past
  function automatic int symbol_class(int start, int now);
    int distance;
    distance = symbol_wrap(start - now);
    if (distance == 0)
      return 0;
    if (distance == 1)
      return 1;
    if (distance < SYMBOL_COUNT / 2)
      return 2;
    return 3;
  endfunction

  // time-domain sample values, unique per carrier and sample number
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] sample_value(int carrier, int number);
    return mix({carrier[3:0], number[27:0]} ^ 32'h9e3779b9);
  endfunction

  // block floating point, one PRB of six subcarrier pairs
  function automatic prb_bytes_t compress_prb(logic [63:0] pairs[6]);
    logic signed [15:0] values[24];
    logic [15:0] magnitude;
    logic [15:0] peak;
    logic signed [15:0] shifted;
    logic [215:0] bits;
    prb_bytes_t result;
    int length;
    int exponent;
    for (int p = 0; p < 6; p++) begin
      values[4 * p] = pairs[p][15:0];
      values[4 * p + 1] = pairs[p][31:16];
      values[4 * p + 2] = pairs[p][47:32];
      values[4 * p + 3] = pairs[p][63:48];
    end
    peak = '0;
    for (int n = 0; n < 24; n++) begin
      magnitude = values[n][15] ? ~values[n] : values[n];
      peak = peak | magnitude;
    end
    length = 0;
    for (int b = 0; b < 16; b++)
      if (peak[b])
        length = b + 1;
    exponent = (length > 8) ? length - 8 : 0;
    bits = '0;
    for (int n = 0; n < 24; n++) begin
      shifted = values[n] >>> exponent;
      bits[215 - 9 * n -: 9] = shifted[8:0];
    end
    result = '0;
    result[7:0] = 8'(exponent);
    for (int k = 1; k < 28; k++)
      result[8 * k +: 8] = bits[215 - 8 * (k - 1) -: 8];
    return result;
  endfunction

  // C-plane section as written in a message
  typedef struct {
    int section_id;
    bit rb;
    bit sym_inc;
    int start_prb;
    int prb_field;
    int re_mask;
    int symbols;
    bit ef;
    int beam_id;
  } section_field_t;

  // C-plane header as written in a message
  typedef struct {
    logic [7:0] revision;
    logic [7:0] message_type;
    int payload_size;
    logic [15:0] eaxc;
    logic [15:0] sequence_id;
    logic [7:0] direction_byte;
    logic [7:0] frame;
    int subframe;
    int slot;
    int start_symbol;
    int section_count;
    logic [7:0] section_type;
    logic [7:0] compression;
  } header_field_t;

  // a message as beats on cp_*
  class cplane_message;
    logic [63:0] data[$];
    logic [7:0] keep[$];
    bit last[$];
    int gap_before;

    function void add_beat(logic [63:0] value);
      data.push_back(value);
      keep.push_back(8'hFF);
      last.push_back(1'b0);
    endfunction
  endclass

  function automatic header_field_t default_header(logic [15:0] eaxc, int start_index, int section_count);
    header_field_t header;
    logic [23:0] value;
    value = symbol_time(start_index);
    header.revision = 8'h10;
    header.message_type = 8'h02;
    header.payload_size = 12 + 8 * section_count;
    header.eaxc = eaxc;
    header.sequence_id = 16'h0;
    header.direction_byte = 8'h10;
    header.frame = value[23:16];
    header.subframe = int'(value[15:12]);
    header.slot = int'(value[11:6]);
    header.start_symbol = int'(value[5:0]);
    header.section_count = section_count;
    header.section_type = 8'h01;
    header.compression = 8'h91;
    return header;
  endfunction

  function automatic section_field_t default_section(int section_id, int start_prb, int prb_field, int symbols);
    section_field_t section;
    section.section_id = section_id;
    section.rb = 1'b0;
    section.sym_inc = 1'b0;
    section.start_prb = start_prb;
    section.prb_field = prb_field;
    section.re_mask = 12'hFFF;
    section.symbols = symbols;
    section.ef = 1'b0;
    section.beam_id = 15'h1234 ^ section_id;
    return section;
  endfunction

  function automatic logic [63:0] pack_bytes(logic [7:0] bytes[8]);
    logic [63:0] value;
    for (int n = 0; n < 8; n++)
      value[8 * n +: 8] = bytes[n];
    return value;
  endfunction

  function automatic cplane_message build_message(header_field_t header, section_field_t sections[$]);
    cplane_message message;
    logic [7:0] bytes[8];
    message = new();
    bytes[0] = header.revision;
    bytes[1] = header.message_type;
    bytes[2] = 8'(header.payload_size >> 8);
    bytes[3] = 8'(header.payload_size);
    bytes[4] = header.eaxc[15:8];
    bytes[5] = header.eaxc[7:0];
    bytes[6] = header.sequence_id[15:8];
    bytes[7] = header.sequence_id[7:0];
    message.add_beat(pack_bytes(bytes));
    bytes[0] = header.direction_byte;
    bytes[1] = header.frame;
    bytes[2] = {4'(header.subframe), 4'(header.slot >> 2)};
    bytes[3] = {2'(header.slot), 6'(header.start_symbol)};
    bytes[4] = 8'(header.section_count);
    bytes[5] = header.section_type;
    bytes[6] = header.compression;
    bytes[7] = 8'h00;
    message.add_beat(pack_bytes(bytes));
    foreach (sections[s]) begin
      bytes[0] = 8'(sections[s].section_id >> 4);
      bytes[1] = {4'(sections[s].section_id), sections[s].rb, sections[s].sym_inc, 2'(sections[s].start_prb >> 8)};
      bytes[2] = 8'(sections[s].start_prb);
      bytes[3] = 8'(sections[s].prb_field);
      bytes[4] = 8'(sections[s].re_mask >> 4);
      bytes[5] = {4'(sections[s].re_mask), 4'(sections[s].symbols)};
      bytes[6] = {sections[s].ef, 7'(sections[s].beam_id >> 8)};
      bytes[7] = 8'(sections[s].beam_id);
      message.add_beat(pack_bytes(bytes));
    end
    message.last[message.last.size() - 1] = 1'b1;
    return message;
  endfunction

  // accepted section as the queue holds it
  typedef struct {
    int carrier;
    logic [15:0] eaxc;
    logic [7:0] direction_byte;
    logic [7:0] frame;
    int subframe;
    int slot;
    int start_symbol;
    int symbols;
    int section_id;
    int start_prb;
    int prb_count;
    int last_prb;
    int start_index;
    int arrival;
    int shift;
    int held;
    longint eligible_cycle;
  } section_t;

  // outcome of one message
  typedef struct {
    int accepted;
    int format_errors;
    int unknown;
    section_t sections[$];
  } parse_result_t;

  function automatic int carrier_of(logic [15:0] eaxc, logic [15:0] table_id[8], bit table_valid[8]);
    for (int c = 0; c < CARRIERS; c++)
      if (table_valid[c] && table_id[c] == eaxc)
        return c;
    return -1;
  endfunction

  function automatic logic [7:0] beat_byte(logic [63:0] beat, int n);
    return beat[8 * n +: 8];
  endfunction

  // one message, delimited by its first tlast, against the eAxC table
  function automatic parse_result_t parse_message(cplane_message message, logic [15:0] table_id[8], bit table_valid[8]);
    parse_result_t result;
    int beats;
    int expected_beats;
    int count;
    int carrier;
    bit bad;
    logic [7:0] header[16];
    logic [23:0] value;
    result.accepted = 0;
    result.format_errors = 0;
    result.unknown = 0;
    beats = 0;
    while (beats < message.data.size()) begin
      beats++;
      if (message.last[beats - 1])
        break;
    end
    bad = 1'b0;
    for (int b = 0; b < beats; b++)
      if (message.keep[b] != 8'hFF)
        bad = 1'b1;
    if (beats < 2) begin
      result.format_errors = 1;
      return result;
    end
    for (int n = 0; n < 8; n++) begin
      header[n] = beat_byte(message.data[0], n);
      header[8 + n] = beat_byte(message.data[1], n);
    end
    count = int'(header[12]);
    if (header[0] != 8'h10 || header[1] != 8'h02)
      bad = 1'b1;
    if ({header[2], header[3]} != 16'(12 + 8 * count))
      bad = 1'b1;
    if (header[8][7] != 1'b0 || header[8][6:4] != 3'd1)
      bad = 1'b1;
    if (header[10][7:4] > 4'd9 || {header[10][3:0], header[11][7:6]} > 6'd1 || header[11][5:0] > 6'd13)
      bad = 1'b1;
    if (count < 1 || count > 32 || header[13] != 8'h01 || header[14] != 8'h91)
      bad = 1'b1;
    expected_beats = 2 + count;
    if (beats != expected_beats)
      bad = 1'b1;
    if (bad) begin
      result.format_errors = 1;
      return result;
    end
    carrier = carrier_of({header[4], header[5]}, table_id, table_valid);
    if (carrier < 0) begin
      result.unknown = 1;
      return result;
    end
    result.accepted = 1;
    value = {header[9], header[10], header[11]};
    for (int s = 0; s < count; s++) begin
      logic [63:0] beat;
      section_t section;
      int field;
      bit valid;
      beat = message.data[2 + s];
      section.carrier = carrier;
      section.eaxc = {header[4], header[5]};
      section.direction_byte = header[8];
      section.frame = header[9];
      section.subframe = int'(header[10][7:4]);
      section.slot = int'({header[10][3:0], header[11][7:6]});
      section.start_symbol = int'(header[11][5:0]);
      section.start_index = symbol_index(value);
      section.section_id = int'({beat_byte(beat, 0), beat_byte(beat, 1)[7:4]});
      section.start_prb = int'({beat_byte(beat, 1)[1:0], beat_byte(beat, 2)});
      field = int'(beat_byte(beat, 3));
      section.symbols = int'(beat_byte(beat, 5)[3:0]);
      valid = 1'b1;
      if (beat_byte(beat, 1)[3] || beat_byte(beat, 1)[2] || beat_byte(beat, 6)[7])
        valid = 1'b0;
      if (section.start_prb > 272 || section.start_prb + field > PRBS_PER_CARRIER)
        valid = 1'b0;
      if (section.symbols < 1 || section.symbols > 14 || section.start_symbol + section.symbols > 14)
        valid = 1'b0;
      if (!valid) begin
        result.format_errors++;
        continue;
      end
      section.prb_count = (field == 0) ? PRBS_PER_CARRIER - section.start_prb : field;
      section.last_prb = section.start_prb + section.prb_count - 1;
      section.arrival = 0;
      section.shift = 0;
      section.held = -1;
      section.eligible_cycle = -1;
      result.sections.push_back(section);
    end
    return result;
  endfunction

  // U-plane packet for PRBs first to first + count - 1 of one section symbol
  function automatic byte_queue_t build_packet(section_t section, int offset, int first, int count, logic [7:0] sequence_id,
                                              prb_bytes_t prbs[$]);
    byte_queue_t bytes;
    int size;
    size = 12 + 28 * count;
    bytes.push_back(8'h10);
    bytes.push_back(8'h00);
    bytes.push_back(8'(size >> 8));
    bytes.push_back(8'(size));
    bytes.push_back(section.eaxc[15:8]);
    bytes.push_back(section.eaxc[7:0]);
    bytes.push_back(sequence_id);
    bytes.push_back(8'h80);
    bytes.push_back(section.direction_byte);
    bytes.push_back(section.frame);
    bytes.push_back({4'(section.subframe), 4'(section.slot >> 2)});
    bytes.push_back({2'(section.slot), 6'(section.start_symbol + offset)});
    bytes.push_back(8'(section.section_id >> 4));
    bytes.push_back({4'(section.section_id), 2'b00, 2'(first >> 8)});
    bytes.push_back(8'(first));
    bytes.push_back(8'(count));
    for (int p = 0; p < count; p++)
      for (int k = 0; k < 28; k++)
        bytes.push_back(prbs[first - section.start_prb + p][8 * k +: 8]);
    return bytes;
  endfunction

  // one release: one section for one of its symbols
  class release_record;
    section_t section;
    int offset;
    int symbol;
    prb_bytes_t prbs[$];
    int packet_first[$];
    int packet_count[$];
    int delivered;
    bit may_truncate;
    longint complete_cycle;
    longint taken_edge;
    int lead;

    function void split(int max_prb);
      int first;
      int remaining;
      first = section.start_prb;
      remaining = section.prb_count;
      while (remaining > 0) begin
        int count;
        count = (remaining > max_prb) ? max_prb : remaining;
        packet_first.push_back(first);
        packet_count.push_back(count);
        first += count;
        remaining -= count;
      end
    endfunction

    function int packets();
      return packet_first.size();
    endfunction

    function int words(int packet);
      return (16 + 28 * packet_count[packet] + 7) / 8;
    endfunction
  endclass

  // sections, symbols and packets at transaction level
  class uplane_model;
    logic [15:0] table_id[8];
    bit table_valid[8];
    bit enabled;
    int max_prb;
    int next_arrival;
    int sequence_id[8];

    int count_rx;
    int count_err;
    int count_unknown;
    int count_late;
    int count_miss;
    int count_tx;
    int count_overrun;

    section_t live[$];
    bit [13:0] resolved[$];
    prb_bytes_t grid[int][$];
    release_record open[$];
    release_record expired[$];
    release_record active;
    int truncate_limit;
    longint now_cycle;
    bit truncatable[int];

    function new();
      max_prb = 52;
      enabled = 1'b0;
      truncate_limit = -1;
      clear();
      clear_counters();
    endfunction

    // what a core reset forgets
    function void clear();
      live.delete();
      resolved.delete();
      open.delete();
      expired.delete();
      active = null;
      next_arrival = 0;
      for (int c = 0; c < CARRIERS; c++)
        sequence_id[c] = 0;
    endfunction

    function void clear_counters();
      count_rx = 0;
      count_err = 0;
      count_unknown = 0;
      count_late = 0;
      count_miss = 0;
      count_tx = 0;
      count_overrun = 0;
    endfunction

    static function int grid_key(int carrier, int symbol);
      return symbol * 8 + carrier;
    endfunction

    // a message taken whole while symbol now is current; returns a problem, or an empty string
    function string accept(cplane_message message, int now);
      parse_result_t result;
      string problem;
      problem = "";
      if (!enabled)
        return problem;
      result = parse_message(message, table_id, table_valid);
      count_rx += result.accepted;
      count_err += result.format_errors;
      count_unknown += result.unknown;
      foreach (result.sections[s]) begin
        section_t section;
        section = result.sections[s];
        section.arrival = next_arrival;
        next_arrival = (next_arrival + 1) % ARRIVAL_COUNT;
        if (problem == "")
          problem = arrival_span(section);
        if (symbol_class(section.start_index, now) == 3) begin
          count_late++;
          continue;
        end
        if (symbol_class(section.start_index, now) <= 1)
          section.eligible_cycle = now_cycle;
        live.push_back(section);
        resolved.push_back('0);
        if (symbol_class(section.start_index, now) == 0)
          resolve(live.size() - 1, now, -1);
      end
      return problem;
    endfunction

    // The queue holds a section beat back rather than let two live sections be 2^29 or more apart, and that hold
    // needs 2^28 arrivals with one section live, which no run reaches. A section whose last symbol is complete is
    // left out, because the queue may already have freed its slot.
    function string arrival_span(section_t section);
      foreach (live[n])
        if (!resolved[n][live[n].symbols - 1] && !arrival_older(live[n].arrival, section.arrival))
          return $sformatf("section %0d of carrier %0d accepted with arrival %0d while section %0d of carrier %0d with arrival %0d is live, %0d apart",
                           section.section_id, section.carrier, section.arrival, live[n].section_id, live[n].carrier,
                           live[n].arrival, (section.arrival - live[n].arrival) & (ARRIVAL_COUNT - 1));
      return "";
    endfunction

    // live sections that may still hold a queue slot: all but those whose last symbol has been sent or dropped
    function int queued();
      bit unsent[int];
      int count;
      foreach (open[r])
        if (open[r].offset == open[r].section.symbols - 1)
          unsent[open[r].section.arrival] = 1'b1;
      count = 0;
      foreach (live[n])
        if (!resolved[n][live[n].symbols - 1] || unsent.exists(live[n].arrival))
          count++;
      return count;
    endfunction

    // a section that found every pending entry held until its symbol had passed is dropped as late
    function bit no_entry(int carrier, int section_id, int start_index);
      for (int n = 0; n < live.size(); n++)
        if (live[n].carrier == carrier && live[n].section_id == section_id && live[n].start_index == start_index) begin
          for (int r = open.size() - 1; r >= 0; r--)
            if (open[r].section.arrival == live[n].arrival)
              open.delete(r);
          live.delete(n);
          resolved.delete(n);
          count_late++;
          return 1'b1;
        end
      return 1'b0;
    endfunction

    // the compressor has written count PRBs of a carrier in symbol, the last pair of the last one taken by the core_clk
    // edge in cycle taken_edge
    function void written(int carrier, int symbol, prb_bytes_t prbs[$], longint taken_edge = -1);
      grid[grid_key(carrier, symbol)] = prbs;
      if (grid.exists(grid_key(carrier, symbol - 4)))
        grid.delete(grid_key(carrier, symbol - 4));
      for (int n = 0; n < live.size(); n++)
        if (live[n].carrier == carrier)
          resolve(n, symbol, taken_edge);
    endfunction

    // A release is checked against the section's own symbol, which differs from the written one only after a
    // configuration reset. Any difference fails the tag check and sends nothing.
    function void resolve(int n, int symbol, longint taken_edge);
      int offset;
      int own;
      int key;
      release_record record;
      offset = symbol_wrap(symbol - live[n].shift - live[n].start_index);
      if (offset >= live[n].symbols || offset == live[n].held || resolved[n][offset])
        return;
      key = grid_key(live[n].carrier, symbol);
      if (!grid.exists(key) || grid[key].size() <= live[n].last_prb)
        return;
      resolved[n] = resolved[n] | (14'd1 << offset);
      own = symbol_wrap(live[n].start_index + offset);
      if (own != symbol) begin
        count_overrun++;
        return;
      end
      record = new();
      record.section = live[n];
      record.offset = offset;
      record.symbol = own;
      for (int p = live[n].start_prb; p <= live[n].last_prb; p++)
        record.prbs.push_back(grid[key][p]);
      record.split(max_prb);
      record.delivered = 0;
      record.may_truncate = truncatable.exists(key);
      record.complete_cycle = now_cycle;
      record.taken_edge = taken_edge;
      open.push_back(record);
    endfunction

    // Symbol has ended, and strobe_edge is the cycle of the cfg_clk edge that takes the strobe: unresolved section
    // symbols expire. So does a release whose last pair came fewer than LAST_PAIR_LEAD core_clk cycles before that
    // edge, because its PRB event finds the entry expired.
    function void symbol_end(int symbol, longint strobe_edge = -1);
      for (int r = open.size() - 1; r >= 0; r--)
        if (strobe_edge >= 0 && open[r].symbol == symbol && open[r].delivered == 0 && open[r].taken_edge >= 0
            && open[r].taken_edge + LAST_PAIR_LEAD > strobe_edge) begin
          foreach (live[n])
            if (live[n].arrival == open[r].section.arrival)
              resolved[n] = resolved[n] & ~(14'd1 << open[r].offset);
          open[r].lead = int'(strobe_edge - open[r].taken_edge);
          expired.push_back(open[r]);
          open.delete(r);
        end
      for (int n = live.size() - 1; n >= 0; n--) begin
        int offset;
        offset = symbol_wrap(symbol - live[n].shift - live[n].start_index);
        if (offset < live[n].symbols && !resolved[n][offset]) begin
          count_miss++;
          resolved[n] = resolved[n] | (14'd1 << offset);
        end
        if (offset == live[n].held)
          live[n].held = -1;
        if (offset < SYMBOL_COUNT / 2 && offset >= live[n].symbols - 1) begin
          live.delete(n);
          resolved.delete(n);
        end
      end
    endfunction

    // symbol now has begun: waiting sections for it and the next one may take pending entries from here on
    function void symbol_begin(int now);
      foreach (live[n])
        if (live[n].eligible_cycle < 0 && symbol_class(live[n].start_index, now) <= 1)
          live[n].eligible_cycle = now_cycle;
    endfunction

    // The symbol counter restarted from previous at now. An entry keeps its place relative to the strobes, so its
    // symbols map to the new count with a shift, but it holds the low bits of its old target until that target's
    // strobe expires it. The bench writes no PRB of the entry's carrier with those low bits meanwhile, so no event
    // matches it first. A waiting section is judged against the new index. The restart itself is never a symbol
    // start, whatever the number of strobes before it.
    function void counter_jump(int previous, int now);
      for (int n = live.size() - 1; n >= 0; n--) begin
        int offset;
        int first;
        offset = symbol_wrap(previous - live[n].shift - live[n].start_index);
        if (offset < live[n].symbols || symbol_class(live[n].start_index + live[n].shift, previous) == 1) begin
          first = (offset < live[n].symbols) ? offset : 0;
          while (first < live[n].symbols && resolved[n][first])
            first++;
          if (first < live[n].symbols) begin
            live[n].held = first;
            live[n].shift = symbol_wrap(live[n].shift + now - previous);
            continue;
          end
        end else if (symbol_class(live[n].start_index, now) != 3) begin
          continue;
        end else begin
          count_late++;
        end
        live.delete(n);
        resolved.delete(n);
      end
      symbol_begin(now);
    endfunction

    // a complete section that waited for a pending entry through a configuration reset is freed as late
    function bit dropped_waiting(int carrier, int section_id, int symbol);
      foreach (open[r])
        if (open[r].section.carrier == carrier && open[r].section.section_id == section_id && open[r].symbol == symbol
            && open[r].delivered == 0) begin
          open.delete(r);
          count_late++;
          return 1'b1;
        end
      return 1'b0;
    endfunction

    // releases of a carrier and symbol whose packets may be cut short by an overwrite
    function void allow_truncation(int carrier, int symbol);
      truncatable[grid_key(carrier, symbol)] = 1'b1;
      foreach (open[r])
        if (open[r].section.carrier == carrier && open[r].symbol == symbol)
          open[r].may_truncate = 1'b1;
    endfunction

    // packets of a release that fit the egress FIFO while the output is stalled
    static function int fitting_packets(int limit, int prbs);
      release_record record;
      section_t section;
      int total;
      int count;
      record = new();
      section.start_prb = 0;
      section.prb_count = prbs;
      record.section = section;
      record.split(limit);
      total = 0;
      count = 0;
      for (int p = 0; p < record.packets(); p++) begin
        total += record.words(p);
        if (total > EGRESS_WORDS)
          break;
        count++;
      end
      return count;
    endfunction

    function void cut(release_record record);
      count_overrun++;
      foreach (open[r])
        if (open[r] == record) begin
          open.delete(r);
          break;
        end
    endfunction

    // a packet of a release whose entry expired at the last pair's deadline
    function string expired_packet(byte_queue_t bytes);
      int symbol;
      int section_id;
      symbol = int'(bytes[9]) * 280 + int'(bytes[10][7:4]) * 28 + int'({bytes[10][3:0], bytes[11][7:6]}) * 14 + int'(bytes[11][5:0]);
      section_id = int'({bytes[12], bytes[13][7:4]});
      foreach (expired[r])
        if (expired[r].section.eaxc == {bytes[4], bytes[5]} && expired[r].symbol == symbol && expired[r].section.section_id == section_id)
          return $sformatf("packet of carrier %0d symbol %0d section %0d, whose last PRB had its last pair taken %0d core_clk cycles before the edge that took the next strobe, so that its entry expired",
                           expired[r].section.carrier, symbol, section_id, expired[r].lead);
      return "";
    endfunction

    // check one U-plane packet; returns an empty string when it matches
    function string check_packet(byte_queue_t bytes);
      int carrier;
      int symbol;
      int section_id;
      int first;
      int count;
      int match;
      release_record record;
      byte_queue_t expected;
      if (bytes.size() < 16)
        return $sformatf("packet of %0d bytes", bytes.size());
      count = int'(bytes[15]);
      if ({bytes[2], bytes[3]} != 16'(12 + 28 * count) || bytes.size() != 16 + 28 * count)
        return $sformatf("payload size %0d, numPrbu %0d, %0d bytes to tlast", {bytes[2], bytes[3]}, count, bytes.size());
      carrier = -1;
      foreach (open[r])
        if (carrier < 0 && open[r].section.eaxc == {bytes[4], bytes[5]})
          carrier = open[r].section.carrier;
      if (carrier < 0 && expired_packet(bytes) != "")
        return expired_packet(bytes);
      if (carrier < 0)
        return $sformatf("packet for eAxC %h, which has no release open", {bytes[4], bytes[5]});
      symbol = int'(bytes[9]) * 280 + int'(bytes[10][7:4]) * 28 + int'({bytes[10][3:0], bytes[11][7:6]}) * 14 + int'(bytes[11][5:0]);
      section_id = int'({bytes[12], bytes[13][7:4]});
      first = int'({bytes[13][1:0], bytes[14]});

      // a release that was started must finish before another one starts
      if (active != null && active.delivered < active.packets()) begin
        if (active.section.carrier != carrier || active.symbol != symbol || active.section.section_id != section_id) begin
          if (!active.may_truncate)
            return $sformatf("packet of carrier %0d symbol %0d section %0d inside the release of carrier %0d symbol %0d section %0d",
                             carrier, symbol, section_id, active.section.carrier, active.symbol, active.section.section_id);
          if (truncate_limit >= 0 && active.delivered != truncate_limit)
            return $sformatf("release cut after %0d packets, expected %0d", active.delivered, truncate_limit);
          cut(active);
          active = null;
        end
      end

      match = -1;
      foreach (open[r])
        if (match < 0 && open[r].section.carrier == carrier && open[r].symbol == symbol && open[r].section.section_id == section_id
            && open[r].delivered < open[r].packets() && open[r].packet_first[open[r].delivered] == first)
          match = r;
      if (match < 0) begin
        if (expired_packet(bytes) != "")
          return expired_packet(bytes);
        return $sformatf("unexpected packet: carrier %0d symbol %0d section %0d startPrbu %0d numPrbu %0d seq %0d",
                         carrier, symbol, section_id, first, count, bytes[6]);
      end
      record = open[match];

      // A release that completed long after an older complete one must not overtake it. Nor may one that completed
      // no earlier than an older one, where the older became eligible for a pending entry no later: pending entries
      // are taken in arrival order, and the oldest of the complete entries leaves first.
      if (record.delivered == 0)
        foreach (open[r])
          if (r != match && open[r].delivered == 0 && arrival_older(open[r].section.arrival, record.section.arrival)) begin
            if (open[r].complete_cycle + ORDER_MARGIN < record.complete_cycle)
              return $sformatf("release of carrier %0d symbol %0d section %0d sent ahead of the older carrier %0d section %0d, complete %0d cycles earlier",
                               carrier, symbol, section_id, open[r].section.carrier, open[r].section.section_id,
                               record.complete_cycle - open[r].complete_cycle);
            if (!open[r].may_truncate && open[r].complete_cycle <= record.complete_cycle
                && open[r].section.eligible_cycle <= record.section.eligible_cycle)
              return $sformatf("release of carrier %0d symbol %0d section %0d (arrival %0d) sent ahead of the older carrier %0d symbol %0d section %0d (arrival %0d), eligible %0d and complete %0d cycles earlier",
                               carrier, symbol, section_id, record.section.arrival, open[r].section.carrier, open[r].symbol,
                               open[r].section.section_id, open[r].section.arrival,
                               record.section.eligible_cycle - open[r].section.eligible_cycle,
                               record.complete_cycle - open[r].complete_cycle);
          end
      expected = build_packet(record.section, record.offset, first, record.packet_count[record.delivered],
                              8'(sequence_id[carrier]), record.prbs);
      foreach (expected[b])
        if (b >= bytes.size() || bytes[b] !== expected[b])
          return $sformatf("carrier %0d symbol %0d section %0d packet %0d byte %0d: expected %h, seen %h", carrier, symbol,
                           section_id, record.delivered, b, expected[b], (b < bytes.size()) ? bytes[b] : 8'hxx);
      sequence_id[carrier] = (sequence_id[carrier] + 1) % 256;
      count_tx++;
      record.delivered++;
      active = record;
      if (record.delivered == record.packets()) begin
        open.delete(match);
        active = null;
      end
      return "";
    endfunction

    // releases of symbols up to symbol that have not been sent completely
    function string overdue(int symbol);
      foreach (open[r])
        if (symbol_class(open[r].symbol, symbol) == 3 || open[r].symbol == symbol)
          if (!open[r].may_truncate)
            return $sformatf("release of carrier %0d symbol %0d section %0d: %0d of %0d packets sent", open[r].section.carrier,
                             open[r].symbol, open[r].section.section_id, open[r].delivered, open[r].packets());
      return "";
    endfunction

    // stalled releases that ended without a further packet
    function void close_truncated();
      for (int r = open.size() - 1; r >= 0; r--)
        if (open[r].may_truncate && open[r].delivered < open[r].packets())
          cut(open[r]);
    endfunction
  endclass

  // configuration registers as AXI4-Lite sees them
  class register_model;
    logic [31:0] control;
    logic [31:0] packet;
    logic [31:0] sym_load;
    bit armed;
    bit toggle;
    logic [31:0] eaxc[8];

    function new();
      reset();
    endfunction

    function void reset();
      control = 0;
      packet = 52;
      sym_load = 0;
      armed = 0;
      toggle = 0;
      for (int c = 0; c < CARRIERS; c++)
        eaxc[c] = 0;
    endfunction

    static function logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe, logic [31:0] mask);
      logic [31:0] value;
      value = old;
      for (int n = 0; n < 4; n++)
        if (strobe[n])
          value[8 * n +: 8] = data[8 * n +: 8];
      return (value & mask) | (old & ~mask);
    endfunction

    static function bit is_counter(int offset);
      return (offset >= 'h20 && offset <= 'h2C) || (offset >= 'h30 && offset <= 'h48);
    endfunction

    static function bit is_listed(int offset);
      return offset <= 'h14 || is_counter(offset) || (offset >= 'h80 && offset <= 'h9C);
    endfunction

    // response of a write; the configuration takes the value on OKAY
    function int write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      int offset;
      logic [31:0] value;
      offset = int'({address[11:2], 2'b00});
      if (!is_listed(offset))
        return 2;
      case (offset)
        'h004: control = merge(control, data, strobe, 32'h0000_010F);
        'h008: begin
          value = merge(packet, data, strobe, 32'h0000_007F);
          if (value == 0 || value > 64)
            return 2;
          packet = value;
        end
        'h00C: begin
          value = merge(sym_load, data, strobe, 32'h00FF_FFFF);
          if (value[15:12] > 9 || value[11:6] > 1 || value[5:0] > 13)
            return 2;
          sym_load = value;
          armed = 1'b1;
        end
        default: begin
          if (offset >= 'h80 && offset <= 'h9C)
            eaxc[(offset - 'h80) / 4] = merge(eaxc[(offset - 'h80) / 4], data, strobe, 32'h8000_FFFF);
        end
      endcase
      return 0;
    endfunction

    // expected value of a configuration register; status and counters come from elsewhere
    function logic [31:0] read(logic [11:0] address);
      int offset;
      offset = int'({address[11:2], 2'b00});
      case (offset)
        'h000: return 32'h4648_4301;
        'h004: return control;
        'h008: return packet;
        'h00C: return {armed, 7'h0, sym_load[23:0]};
        default: begin
          if (offset >= 'h80 && offset <= 'h9C)
            return eaxc[(offset - 'h80) / 4];
          return 0;
        end
      endcase
    endfunction

    function void strobe();
      armed = 1'b0;
      toggle = !toggle;
    endfunction

    function void copy_table(ref logic [15:0] table_id[8], ref bit table_valid[8]);
      for (int c = 0; c < CARRIERS; c++) begin
        table_id[c] = eaxc[c][15:0];
        table_valid[c] = eaxc[c][31];
      end
    endfunction
  endclass

endpackage
