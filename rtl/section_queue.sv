module section_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_sn,
  input  logic         test_en,
  input  logic [16:0]  sym_index,

  output logic         slot_available,
  output logic [6:0]   reserve_slot,
  input  logic         reserve,
  input  logic         record_write,
  input  logic [6:0]   record_slot,
  input  logic [96:0]  record_data,
  input  logic         message_commit,
  input  logic         message_abort,

  output logic         alloc_valid,
  output logic [6:0]   alloc_slot,
  output logic [2:0]   alloc_carrier,
  output logic [8:0]   alloc_last_prb,
  output logic [5:0]   alloc_symbol,
  output logic [29:0]  alloc_arrival,
  output logic [3:0]   alloc_num_symbol,
  input  logic         alloc_accept,
  input  logic         retire_valid,
  input  logic [6:0]   retire_slot,

  input  logic         section_read,
  input  logic [6:0]   section_read_slot,
  input  logic         section_read_free,
  output logic         section_read_valid,
  output logic [127:0] section_read_data,

  output logic         ev_cp_late
);

  localparam logic [1:0] SLOT_FREE      = 2'b00;
  localparam logic [1:0] SLOT_RESERVED  = 2'b01;
  localparam logic [1:0] SLOT_WAITING   = 2'b11;
  localparam logic [1:0] SLOT_ALLOCATED = 2'b10;

  localparam logic [17:0] SYMBOLS_PER_RING = 18'd71680;
  localparam logic [16:0] HALF_RING        = 17'd35840;

  localparam int LIST_DEPTH = 10;

  localparam int ARRIVAL_BITS = 30;
  localparam int BLOCK_BITS   = ARRIVAL_BITS - 2;

  logic [1:0]   slot_state [128];
  logic [1:0]   slot_state_next [128];
  logic [127:0] free_now;
  logic [127:0] live_slots;
  logic [127:0] free_after;
  logic [7:0]   free_first;
  logic [7:0]   free_after_first;
  logic [127:0] free_first_onehot;
  logic [127:0] free_after_onehot;
  logic [127:0] reserve_decode;
  logic [127:0] reserve_onehot;

  logic [ARRIVAL_BITS-1:0] arrival_base;
  logic [ARRIVAL_BITS-1:0] arrival_next;
  logic [BLOCK_BITS-1:0]   arrival_ahead;
  logic [127:0] slot_previous;
  logic         previous_live;
  logic         block_opening;
  logic         block_opened;
  logic         window_closed;

  logic [16:0]  symbol_now;
  logic [6:0]   scan_slot;
  logic         scan_waiting;
  logic         scan_read;
  logic         macro_read;
  logic [6:0]   macro_read_addr;
  logic [63:0]  macro_rdata_low;
  logic [63:0]  macro_rdata_high;

  logic         read1_packetizer;
  logic         read1_scan;
  logic [6:0]   read1_slot;
  logic         read2_scan;
  logic [6:0]   read2_slot;
  logic         data_clock;

  logic [16:0]  start_index;
  logic [17:0]  distance_direct;
  logic [16:0]  distance_wrapped;
  logic [16:0]  distance;
  logic         class_current;
  logic         class_next;
  logic         class_past;
  logic         late_valid;
  logic         class_listable;

  logic         cfg_reset_seen;
  logic         discard;
  logic         sweep_active;
  logic         sweep_end;
  logic         sweep_idle;
  logic         sweep_start;
  logic [ARRIVAL_BITS-1:0] sweep_limit;
  logic         candidate_valid;
  logic         offer_phase;
  logic         offer_start;
  logic         offer_accept;

  logic [LIST_DEPTH-1:0] list_valid;
  logic [LIST_DEPTH-1:0] list_head;
  logic [LIST_DEPTH-1:0] list_second;
  logic [LIST_DEPTH-1:0] list_before;
  logic [LIST_DEPTH-1:0] take_candidate;
  logic [LIST_DEPTH-1:0] take_neighbour;
  logic [LIST_DEPTH-1:0] list_load;
  logic [6:0]   list_slot       [LIST_DEPTH];
  logic [ARRIVAL_BITS-1:0] list_arrival [LIST_DEPTH];
  logic [2:0]   list_carrier    [LIST_DEPTH];
  logic [8:0]   list_last_prb   [LIST_DEPTH];
  logic [5:0]   list_symbol     [LIST_DEPTH];
  logic [3:0]   list_num_symbol [LIST_DEPTH];
  logic [6:0]   second_slot;
  logic [ARRIVAL_BITS-1:0] second_arrival;
  logic [2:0]   second_carrier;
  logic [8:0]   second_last_prb;
  logic [5:0]   second_symbol;
  logic [3:0]   second_num_symbol;

  // lowest set bit as {found, index}, by groups of eight
  function automatic logic [7:0] lowest_index(input logic [127:0] bits);
    logic [15:0] group_any;
    logic [15:0] group_below;
    logic [15:0] group_first;
    logic [7:0]  members;
    logic [7:0]  member_below;
    logic [7:0]  member_first;
    logic [3:0]  group;
    logic [2:0]  member;
    for (int g = 0; g < 16; g++)
      group_any[g] = |bits[8 * g +: 8];
    group_below = {group_any[14:0], 1'b0};
    for (int k = 1; k < 16; k = k * 2)
      group_below = group_below | (group_below << k);
    group_first = group_any & ~group_below;
    members = '0;
    group   = '0;
    for (int g = 0; g < 16; g++) begin
      if (group_first[g]) begin
        members = members | bits[8 * g +: 8];
        group   = group | 4'(g);
      end
    end
    member_below = {members[6:0], 1'b0};
    for (int k = 1; k < 8; k = k * 2)
      member_below = member_below | (member_below << k);
    member_first = members & ~member_below;
    member = '0;
    for (int k = 0; k < 8; k++) begin
      if (member_first[k])
        member = member | 3'(k);
    end
    return {|group_any, group, member};
  endfunction

  // lowest set bit as a one-hot vector
  function automatic logic [127:0] lowest_onehot(input logic [127:0] bits);
    logic [127:0] below;
    below = {bits[126:0], 1'b0};
    for (int k = 1; k < 128; k = k * 2)
      below = below | (below << k);
    return bits & ~below;
  endfunction

  // record macros, low and high halves
  sram_1r1w_128x64 u_record_low (
    .clk        (clk),
    .test_en    (test_en),
    .read       (macro_read),
    .read_addr  (macro_read_addr),
    .rdata      (macro_rdata_low),
    .write      (record_write),
    .write_addr (record_slot),
    .wdata      (record_data[63:0])
  );

  sram_1r1w_128x64 u_record_high (
    .clk        (clk),
    .test_en    (test_en),
    .read       (macro_read),
    .read_addr  (macro_read_addr),
    .rdata      (macro_rdata_high),
    .write      (record_write),
    .write_addr (record_slot),
    .wdata      ({1'b0, arrival_next, record_data[96:64]})
  );

  // slot state
  logic [127:0] scan_decode;
  logic [127:0] read_decode;
  logic [127:0] retire_decode;

  always_comb begin
    reserve_decode = reserve_onehot;
    scan_decode    = 128'd1 << alloc_slot;
    read_decode    = 128'd1 << section_read_slot;
    retire_decode  = 128'd1 << retire_slot;
    for (int i = 0; i < 128; i++) begin
      slot_state_next[i] = slot_state[i];
      case (slot_state[i])
        SLOT_FREE: begin
          if (reserve && reserve_decode[i])
            slot_state_next[i] = SLOT_RESERVED;
        end
        SLOT_RESERVED: begin
          if (message_commit)
            slot_state_next[i] = SLOT_WAITING;
          else if (message_abort)
            slot_state_next[i] = SLOT_FREE;
        end
        SLOT_WAITING: begin
          if (alloc_valid && alloc_accept && scan_decode[i])
            slot_state_next[i] = SLOT_ALLOCATED;
          else if (late_valid && scan_decode[i])
            slot_state_next[i] = SLOT_FREE;
        end
        default: begin
          if (section_read && section_read_free && read_decode[i])
            slot_state_next[i] = SLOT_FREE;
          else if (retire_valid && retire_decode[i])
            slot_state_next[i] = SLOT_FREE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      if (!rst_n)
        slot_state[i] <= SLOT_FREE;
      else
        slot_state[i] <= slot_state_next[i];
    end
  end

  // lowest free slot for the next cycle
  // Both candidates come from registers alone, and the late reserve only selects between them.
  // A slot freed in this cycle is therefore offered from the cycle after next. The candidate is
  // also kept as a one-hot vector, which keeps a decoder out of the search.
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      free_now[i]   = slot_state[i] == SLOT_FREE;
      live_slots[i] = slot_state[i][1];
    end
    free_after        = free_now & ~reserve_onehot;
    free_first        = lowest_index(free_now);
    free_after_first  = lowest_index(free_after);
    free_first_onehot = lowest_onehot(free_now);
    free_after_onehot = lowest_onehot(free_after);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_available <= 1'b0;
      reserve_slot   <= '0;
      reserve_onehot <= '0;
    end else if (reserve) begin
      slot_available <= free_after_first[7] && !window_closed;
      reserve_slot   <= free_after_first[6:0];
      reserve_onehot <= free_after_onehot;
    end else begin
      slot_available <= free_first[7] && !window_closed;
      reserve_slot   <= free_first[6:0];
      reserve_onehot <= free_first_onehot;
    end
  end

  // arrival numbers, rolled back when a message is aborted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_base <= '0;
      arrival_next <= '0;
    end else if (message_abort) begin
      arrival_next <= arrival_base;
    end else begin
      if (record_write)
        arrival_next <= arrival_next + ARRIVAL_BITS'(1);
      if (message_commit)
        arrival_base <= arrival_next + ARRIVAL_BITS'(record_write);
    end
  end

  // arrival window
  // Numbers are compared modulo 2^30 and slots are freed out of order, so the next block of 2^28 numbers
  // is opened only once no waiting or allocated section is left from the block before the current one.
  // Live numbers then span less than half the range. No valid section stays live for a whole ring of
  // symbols, so at the stated section rate the hold is never reached. A slot's flag is set when a new block
  // opens and cleared when the slot takes a number. A message that is dropped after it opened a block clears
  // every flag, because no live slot was flagged when the block opened, and the rolled-back numbers open it
  // again without a hold.
  assign block_opening = record_write && arrival_next[BLOCK_BITS-1:0] == '0;

  always_ff @(posedge clk) begin
    if (!rst_n || message_commit || message_abort)
      block_opened <= 1'b0;
    else if (block_opening)
      block_opened <= 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      if (message_abort && (block_opened || block_opening))
        slot_previous[i] <= 1'b0;
      else if (record_write && record_slot == 7'(i))
        slot_previous[i] <= 1'b0;
      else if (block_opening)
        slot_previous[i] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      previous_live <= 1'b0;
    else
      previous_live <= |(slot_previous & live_slots);
  end

  always_comb begin
    arrival_ahead = arrival_next[BLOCK_BITS-1:0] + BLOCK_BITS'(record_write) + BLOCK_BITS'(reserve);
    window_closed = arrival_ahead == '0 && previous_live;
  end

  // sweep restart
  // A new symbol index, or the end of a configuration reset, changes which sections are eligible, so the
  // list and the sweep in progress are dropped. An offer accepted in the same cycle is still allocated.
  always_ff @(posedge clk) begin
    cfg_reset_seen <= cfg_rst_sn;
  end

  assign discard = sym_index != symbol_now || (cfg_rst_sn && !cfg_reset_seen);

  // read port, packetizer first
  always_comb begin
    scan_waiting    = slot_state[scan_slot] == SLOT_WAITING;
    scan_read       = sweep_active && scan_waiting && !section_read;
    macro_read      = section_read || scan_read;
    macro_read_addr = section_read ? section_read_slot : scan_slot;
  end

  // sweep and offer phases
  // A sweep starts only once the reads of the last one are classified, so a late slot is freed before it
  // is visited again.
  always_comb begin
    sweep_end    = sweep_active && scan_slot == 7'd127 && !(scan_waiting && section_read);
    sweep_idle   = !sweep_active && !offer_phase && !read1_scan && !read2_scan && !candidate_valid;
    offer_accept = alloc_valid && alloc_accept;
    offer_start  = sweep_idle && list_valid[0];
    sweep_start  = (sweep_idle && !list_valid[0]) || (offer_accept && !(|list_second));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      offer_phase  <= 1'b0;
    end else if (discard) begin
      sweep_active <= 1'b0;
      offer_phase  <= 1'b0;
    end else begin
      if (sweep_start)
        sweep_active <= 1'b1;
      else if (sweep_end)
        sweep_active <= 1'b0;
      if (offer_start)
        offer_phase <= 1'b1;
      else if (sweep_start)
        offer_phase <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start)
      sweep_limit <= arrival_base;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_slot        <= '0;
      read1_packetizer <= 1'b0;
      read1_scan       <= 1'b0;
      read2_scan       <= 1'b0;
      section_read_valid <= 1'b0;
    end else begin
      if (discard)
        scan_slot <= '0;
      else if (sweep_active && !(scan_waiting && section_read))
        scan_slot <= scan_slot + 7'd1;
      read1_packetizer   <= section_read;
      read1_scan         <= scan_read && !discard;
      read2_scan         <= read1_scan && !discard;
      section_read_valid <= read1_packetizer;
    end
  end

  always_ff @(posedge clk) begin
    read1_slot <= scan_slot;
    read2_slot <= read1_slot;
    symbol_now <= sym_index;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read1_packetizer || read1_scan),
    .test_enable (test_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    section_read_data <= {macro_rdata_high, macro_rdata_low};
  end

  // classify the start symbol against the current one
  // The record holds no start index, so it is formed here from frameId, subframeId, slotId and symbolId.
  always_comb begin
    start_index      = {1'b0, section_read_data[34:27], 8'd0}
                     + {5'd0, section_read_data[34:27], 4'd0}
                     + {6'd0, section_read_data[34:27], 3'd0}
                     + {8'd0, section_read_data[38:35], 5'd0}
                     - {11'd0, section_read_data[38:35], 2'd0}
                     + (section_read_data[39] ? 17'd14 : 17'd0)
                     + {13'd0, section_read_data[48:45]};
    distance_direct  = {1'b0, start_index} - {1'b0, symbol_now};
    distance_wrapped = 17'(distance_direct + SYMBOLS_PER_RING);
    distance         = distance_direct[17] ? distance_wrapped : distance_direct[16:0];
    class_current    = distance == 17'd0;
    class_next       = distance == 17'd1;
    class_past       = distance >= HALF_RING;
    class_listable   = 1'((section_read_data[126:97] - sweep_limit) >> (ARRIVAL_BITS - 1));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= read2_scan && class_past;
    end
  end

  assign ev_cp_late = late_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      candidate_valid <= 1'b0;
    else if (discard)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= read2_scan && (class_current || class_next) && class_listable;
  end

  // sorted list of the oldest candidates
  // The candidate is held in the offer register, which a sweep loads with every classified record.
  always_comb begin
    for (int i = 0; i < LIST_DEPTH; i++)
      list_before[i] = !list_valid[i] || 1'((alloc_arrival - list_arrival[i]) >> (ARRIVAL_BITS - 1));
    take_candidate[0] = candidate_valid && list_before[0];
    take_neighbour[0] = 1'b0;
    for (int i = 1; i < LIST_DEPTH; i++) begin
      take_candidate[i] = candidate_valid && list_before[i] && !list_before[i - 1];
      take_neighbour[i] = candidate_valid && list_before[i - 1] && list_valid[i - 1];
    end
    list_load = take_candidate | take_neighbour;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= '0;
    end else if (discard) begin
      list_valid <= '0;
    end else begin
      for (int i = 0; i < LIST_DEPTH; i++) begin
        if (list_load[i])
          list_valid[i] <= 1'b1;
        else if (offer_accept && list_head[i])
          list_valid[i] <= 1'b0;
      end
    end
  end

  generate
    for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_list
      logic       list_clock;
      logic [6:0] slot;
      logic [ARRIVAL_BITS-1:0] arrival;
      logic [2:0] carrier;
      logic [8:0] last_prb;
      logic [5:0] symbol;
      logic [3:0] num_symbol;

      clock_gate u_list_gate (
        .clk         (clk),
        .enable      (list_load[i]),
        .test_enable (test_en),
        .gated_clk   (list_clock)
      );

      if (i == 0) begin : g_first
        always_ff @(posedge list_clock) begin
          slot       <= alloc_slot;
          arrival    <= alloc_arrival;
          carrier    <= alloc_carrier;
          last_prb   <= alloc_last_prb;
          symbol     <= alloc_symbol;
          num_symbol <= alloc_num_symbol;
        end
      end else begin : g_rest
        always_ff @(posedge list_clock) begin
          if (take_candidate[i]) begin
            slot       <= alloc_slot;
            arrival    <= alloc_arrival;
            carrier    <= alloc_carrier;
            last_prb   <= alloc_last_prb;
            symbol     <= alloc_symbol;
            num_symbol <= alloc_num_symbol;
          end else begin
            slot       <= list_slot[i - 1];
            arrival    <= list_arrival[i - 1];
            carrier    <= list_carrier[i - 1];
            last_prb   <= list_last_prb[i - 1];
            symbol     <= list_symbol[i - 1];
            num_symbol <= list_num_symbol[i - 1];
          end
        end
      end

      assign list_slot[i]       = slot;
      assign list_arrival[i]    = arrival;
      assign list_carrier[i]    = carrier;
      assign list_last_prb[i]   = last_prb;
      assign list_symbol[i]     = symbol;
      assign list_num_symbol[i] = num_symbol;
    end
  endgenerate

  // offers in list order
  // Accepted entries are cleared rather than shifted, so the listed entries that remain are always
  // contiguous and the next offer is the one behind the head.
  always_comb begin
    list_head[0]   = list_valid[0];
    list_second[0] = 1'b0;
    for (int i = 1; i < LIST_DEPTH; i++) begin
      list_head[i]   = list_valid[i] && !list_valid[i - 1];
      list_second[i] = list_valid[i] && list_head[i - 1];
    end
    second_slot       = '0;
    second_arrival    = '0;
    second_carrier    = '0;
    second_last_prb   = '0;
    second_symbol     = '0;
    second_num_symbol = '0;
    for (int i = 1; i < LIST_DEPTH; i++) begin
      if (list_second[i]) begin
        second_slot       = second_slot | list_slot[i];
        second_arrival    = second_arrival | list_arrival[i];
        second_carrier    = second_carrier | list_carrier[i];
        second_last_prb   = second_last_prb | list_last_prb[i];
        second_symbol     = second_symbol | list_symbol[i];
        second_num_symbol = second_num_symbol | list_num_symbol[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      alloc_valid <= 1'b0;
    else if (discard)
      alloc_valid <= 1'b0;
    else if (offer_start)
      alloc_valid <= 1'b1;
    else if (offer_accept)
      alloc_valid <= |list_second;
  end

  // offer register, the candidate during a sweep
  always_ff @(posedge clk) begin
    if (offer_phase) begin
      if (offer_accept) begin
        alloc_slot       <= second_slot;
        alloc_carrier    <= second_carrier;
        alloc_num_symbol <= second_num_symbol;
        alloc_last_prb   <= second_last_prb;
        alloc_symbol     <= second_symbol;
        alloc_arrival    <= second_arrival;
      end
    end else if (offer_start) begin
      alloc_slot       <= list_slot[0];
      alloc_carrier    <= list_carrier[0];
      alloc_num_symbol <= list_num_symbol[0];
      alloc_last_prb   <= list_last_prb[0];
      alloc_symbol     <= list_symbol[0];
      alloc_arrival    <= list_arrival[0];
    end else begin
      alloc_slot       <= read2_slot;
      alloc_carrier    <= section_read_data[2:0];
      alloc_num_symbol <= section_read_data[54:51];
      alloc_last_prb   <= section_read_data[96:88];
      alloc_symbol     <= start_index[5:0];
      alloc_arrival    <= section_read_data[126:97];
    end
  end

endmodule
