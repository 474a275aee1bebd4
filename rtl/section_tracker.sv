module section_tracker #(
  parameter int PENDING_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_sn,
  input  logic        test_en,
  // only the low six bits are needed to tell the current symbol from the next
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] sym_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        sym_toggle,

  input  logic        prb_event,
  input  logic [2:0]  prb_event_carrier,
  input  logic [8:0]  prb_event_prb,
  input  logic [5:0]  prb_event_symbol,

  output logic [5:0]  ev_trk_miss_count,

  input  logic        alloc_valid,
  input  logic [6:0]  alloc_slot,
  input  logic [2:0]  alloc_carrier,
  input  logic [8:0]  alloc_last_prb,
  input  logic [5:0]  alloc_symbol,
  input  logic [29:0] alloc_arrival,
  input  logic [3:0]  alloc_num_symbol,
  output logic        alloc_accept,
  output logic        retire_valid,
  output logic [6:0]  retire_slot,

  output logic        release_valid,
  input  logic        release_ready,
  output logic [6:0]  release_slot,
  output logic [3:0]  release_offset,
  output logic        release_last
);

  localparam int ENTRIES = PENDING_ENTRIES;
  localparam int GROUPS  = (ENTRIES + 7) / 8;
  localparam int ARRIVAL_BITS = 30;

  // symbol timing
  logic [5:0]  symbol_now;
  logic        toggle_seen;
  logic        toggle_last;
  logic        cfg_reset_seen;
  logic        cfg_reset_last;
  logic        symbol_start;

  always_ff @(posedge clk) begin
    symbol_now  <= sym_index[5:0];
    toggle_seen <= sym_toggle;
    toggle_last <= toggle_seen;
  end

  always_ff @(posedge clk) begin
    cfg_reset_seen <= cfg_rst_sn;
    cfg_reset_last <= cfg_reset_seen;
  end

  // a toggle change made at edge n reaches symbol_start after edge n + 1, when cfg_reset_last holds the
  // cfg_rst_sn that edge n sampled, so only the clear made in reset is masked
  assign symbol_start = (toggle_seen ^ toggle_last) && cfg_reset_last;

  // written PRB event, one copy for each eight entries and one for the progress table
  logic        group_event_valid   [GROUPS];
  logic [2:0]  group_event_carrier [GROUPS];
  logic [8:0]  group_event_prb     [GROUPS];
  logic [5:0]  group_event_symbol  [GROUPS];
  logic        event_valid;
  logic [2:0]  event_carrier;
  logic [8:0]  event_prb;
  logic [5:0]  event_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      for (int g = 0; g < GROUPS; g++)
        group_event_valid[g] <= 1'b0;
    end else begin
      event_valid <= prb_event;
      for (int g = 0; g < GROUPS; g++)
        group_event_valid[g] <= prb_event;
    end
  end

  always_ff @(posedge clk) begin
    event_carrier <= prb_event_carrier;
    event_prb     <= prb_event_prb;
    event_symbol  <= prb_event_symbol;
    for (int g = 0; g < GROUPS; g++) begin
      group_event_carrier[g] <= prb_event_carrier;
      group_event_prb[g]     <= prb_event_prb;
      group_event_symbol[g]  <= prb_event_symbol;
    end
  end

  // highest PRB written per carrier in the current symbol
  logic [7:0]  progress_valid;
  logic [8:0]  progress_prb [8];
  logic        event_current;

  assign event_current = event_valid && event_symbol == symbol_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      progress_valid <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (event_current && event_carrier == 3'(c))
          progress_valid[c] <= 1'b1;
        else if (symbol_start)
          progress_valid[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (event_current && event_carrier == 3'(c))
        progress_prb[c] <= event_prb;
    end
  end

  // the progress table still holds the old symbol in the symbol start cycle
  function automatic logic written(input logic [2:0] carrier, input logic [8:0] last_prb, input logic [5:0] target);
    logic by_progress;
    logic by_event;
    by_progress = target == symbol_now && !symbol_start && progress_valid[carrier] && progress_prb[carrier] >= last_prb;
    by_event    = event_valid && event_carrier == carrier && event_symbol == target && event_prb >= last_prb;
    return by_progress || by_event;
  endfunction

  function automatic logic [ENTRIES-1:0] lowest_set(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    below = {bits[ENTRIES-2:0], 1'b0};
    for (int k = 1; k < ENTRIES; k = k * 2)
      below = below | (below << k);
    return bits & ~below;
  endfunction

  // entry state
  logic [ENTRIES-1:0] entry_active;
  logic [ENTRIES-1:0] entry_complete;
  logic [ENTRIES-1:0] entry_retire;
  logic [5:0]         entry_target  [ENTRIES];
  logic [3:0]         entry_remaining [ENTRIES];
  logic [2:0]         entry_carrier [ENTRIES];
  logic [8:0]         entry_last    [ENTRIES];
  logic [6:0]         entry_slot    [ENTRIES];
  logic [ARRIVAL_BITS-1:0] entry_arrival [ENTRIES];
  logic [3:0]         entry_num     [ENTRIES];

  logic [ENTRIES-1:0] entry_match;
  logic [ENTRIES-1:0] entry_next;
  logic [ENTRIES-1:0] entry_expire;
  logic [ENTRIES-1:0] entry_more;
  logic [ENTRIES-1:0] entry_handshake;

  logic               alloc_ready;
  logic [ENTRIES-1:0] alloc_onehot;
  logic [ENTRIES-1:0] alloc_available;
  logic [ENTRIES-1:0] alloc_take;
  logic [5:0]         alloc_distance;
  logic               alloc_complete;

  logic [ENTRIES-1:0] retire_pick;

  logic               handshake;
  logic [ENTRIES-1:0] offer_onehot;
  logic [2:0]         offer_carrier;
  logic [8:0]         offer_last_prb;
  logic [5:0]         offer_target;
  logic [3:0]         offer_remaining;

  logic [5:0]         step_target;
  logic [5:0]         step_distance;
  logic [5:0]         step_skipped;
  logic               step_behind;
  logic               step_retire;
  logic [5:0]         step_new_target;
  logic [3:0]         step_new_remaining;
  logic               step_complete;
  logic [3:0]         step_misses;

  assign handshake = release_valid && release_ready;

  // per-entry compare, one event copy for each eight entries
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_match[e] = group_event_valid[e / 8]
                       && group_event_carrier[e / 8] == entry_carrier[e]
                       && group_event_prb[e / 8] == entry_last[e]
                       && group_event_symbol[e / 8] == entry_target[e];
      entry_expire[e]    = symbol_start && entry_active[e] && !entry_complete[e] && !entry_next[e];
      entry_more[e]      = entry_remaining[e] != 4'd0;
      entry_handshake[e] = handshake && offer_onehot[e];
    end
  end

  // allocation from the queue
  always_comb begin
    alloc_distance = alloc_symbol - symbol_now;
    alloc_accept   = alloc_valid && alloc_ready && (alloc_distance == 6'd0 || alloc_distance == 6'd1);
    alloc_take     = alloc_accept ? alloc_onehot : '0;
    alloc_complete = written(alloc_carrier, alloc_last_prb, alloc_symbol);
    alloc_available = ~entry_active & ~entry_retire & ~alloc_take;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ready  <= 1'b0;
      alloc_onehot <= '0;
    end else begin
      alloc_ready  <= |alloc_available;
      alloc_onehot <= lowest_set(alloc_available);
    end
  end

  // next symbol of the released entry
  // A release that comes after its next symbol has started skips the symbols that have passed.
  always_comb begin
    step_target        = offer_target + 6'd1;
    step_distance      = step_target - symbol_now;
    step_behind        = step_distance != 6'd0 && step_distance != 6'd1;
    step_skipped       = step_behind ? symbol_now - step_target : 6'd0;
    step_retire        = step_skipped >= {2'd0, offer_remaining};
    step_new_target    = step_behind ? symbol_now : step_target;
    step_new_remaining = offer_remaining - 4'd1 - step_skipped[3:0];
    step_complete      = written(offer_carrier, offer_last_prb, step_new_target);
    if (release_last)
      step_misses = 4'd0;
    else if (step_retire)
      step_misses = offer_remaining;
    else
      step_misses = step_skipped[3:0];
  end

  // entry update
  // An entry targets the current symbol or, with entry_next set, the one after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_active   <= '0;
      entry_complete <= '0;
      entry_retire   <= '0;
      entry_next     <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_take[e]) begin
          entry_active[e]   <= 1'b1;
          entry_complete[e] <= alloc_complete;
          entry_next[e]     <= alloc_distance == 6'd1;
        end else if (entry_handshake[e]) begin
          if (release_last || step_retire) begin
            entry_active[e]   <= 1'b0;
            entry_complete[e] <= 1'b0;
            entry_retire[e]   <= !release_last;
          end else begin
            entry_complete[e] <= step_complete;
          end
          entry_next[e] <= !step_behind && step_distance == 6'd1;
        end else if (entry_expire[e]) begin
          if (!entry_more[e]) begin
            entry_active[e] <= 1'b0;
            entry_retire[e] <= 1'b1;
          end
        end else begin
          if (entry_match[e] && entry_active[e])
            entry_complete[e] <= 1'b1;
          if (symbol_start)
            entry_next[e] <= 1'b0;
        end
        if (retire_pick[e])
          entry_retire[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_take[e]) begin
        entry_target[e] <= alloc_symbol;
        entry_remaining[e] <= alloc_num_symbol - 4'd1;
      end else if (entry_handshake[e]) begin
        entry_target[e] <= step_new_target;
        entry_remaining[e] <= step_new_remaining;
      end else if (entry_expire[e]) begin
        entry_target[e]    <= symbol_now;
        entry_remaining[e] <= entry_remaining[e] - 4'd1;
      end
    end
  end

  // fixed fields of each entry, loaded at allocation
  generate
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic       fixed_clock;
      logic [2:0] carrier;
      logic [8:0] last_prb;
      logic [6:0] slot;
      logic [ARRIVAL_BITS-1:0] arrival;
      logic [3:0] num_symbol;

      clock_gate u_fixed_gate (
        .clk         (clk),
        .enable      (alloc_take[e]),
        .test_enable (test_en),
        .gated_clk   (fixed_clock)
      );

      always_ff @(posedge fixed_clock) begin
        carrier    <= alloc_carrier;
        last_prb   <= alloc_last_prb;
        slot       <= alloc_slot;
        arrival    <= alloc_arrival;
        num_symbol <= alloc_num_symbol;
      end

      assign entry_carrier[e] = carrier;
      assign entry_last[e]    = last_prb;
      assign entry_slot[e]    = slot;
      assign entry_arrival[e] = arrival;
      assign entry_num[e]     = num_symbol;
    end
  endgenerate

  // queue slots of expired sections, one each cycle
  logic [6:0]        retire_slot_pick;

  always_comb begin
    retire_pick = lowest_set(entry_retire);
    retire_slot_pick = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (retire_pick[e])
        retire_slot_pick = retire_slot_pick | entry_slot[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      retire_valid <= 1'b0;
    else
      retire_valid <= |entry_retire;
  end

  always_ff @(posedge clk) begin
    retire_slot <= retire_slot_pick;
  end

  // expiries counted a cycle later
  logic [ENTRIES-1:0] expire_seen;
  logic [3:0]         release_misses;
  logic [5:0]         miss_total;

  always_comb begin
    miss_total = {2'd0, release_misses};
    for (int e = 0; e < ENTRIES; e++)
      miss_total = miss_total + 6'(expire_seen[e]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expire_seen       <= '0;
      release_misses    <= '0;
      ev_trk_miss_count <= '0;
    end else begin
      expire_seen       <= entry_expire;
      release_misses    <= handshake ? step_misses : 4'd0;
      ev_trk_miss_count <= miss_total;
    end
  end

  // oldest complete entry, four entries a cycle
  // A sweep of all entries gives the pick, which is held for the next sweep.
  localparam int LANES     = 4;
  localparam int POSITIONS = (ENTRIES + LANES - 1) / LANES;

  // the section queue keeps every two live arrival numbers within half the range
  function automatic logic first_older(input logic valid_a, input logic [ARRIVAL_BITS-1:0] arrival_a,
                                       input logic valid_b, input logic [ARRIVAL_BITS-1:0] arrival_b);
    logic a_before_b;
    a_before_b = 1'((arrival_a - arrival_b) >> (ARRIVAL_BITS - 1));
    return valid_a && (!valid_b || a_before_b);
  endfunction

  logic [3:0]  sweep_position;
  logic [3:0]  compare_position;
  logic        lane_valid   [LANES];
  logic [ARRIVAL_BITS-1:0] lane_arrival [LANES];
  logic [5:0]  lane_index   [LANES];
  logic        lane_valid_q   [LANES];
  logic [ARRIVAL_BITS-1:0] lane_arrival_q [LANES];
  logic [5:0]  lane_index_q   [LANES];
  logic        pair_valid   [2];
  logic [ARRIVAL_BITS-1:0] pair_arrival [2];
  logic [5:0]  pair_index   [2];
  logic        round_valid;
  logic [ARRIVAL_BITS-1:0] round_arrival;
  logic [5:0]  round_index;
  logic [3:0]  merge_position;
  logic        round_valid_q;
  logic [ARRIVAL_BITS-1:0] round_arrival_q;
  logic [5:0]  round_index_q;
  logic        best_valid;
  logic [ARRIVAL_BITS-1:0] best_arrival;
  logic [5:0]  best_index;
  logic        sweep_valid;
  logic [ARRIVAL_BITS-1:0] sweep_arrival;
  logic [5:0]  sweep_index;
  logic        pick_valid;
  logic        pick_dropped;
  logic [ENTRIES-1:0] taken_last_round;
  logic [ENTRIES-1:0] taken_this_round;
  logic [5:0]  pick_index;
  logic [ENTRIES-1:0] pick_snapshot;
  logic [ENTRIES-1:0] round_members;

  // entries complete at position 0 make up the round, and an entry allocated again leaves it
  assign round_members = sweep_position == 4'd0 ? entry_active & entry_complete : pick_snapshot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pick_snapshot <= '0;
    else
      pick_snapshot <= round_members & ~alloc_take;
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_valid[j]   = 1'b0;
      lane_arrival[j] = '0;
      lane_index[j]   = '0;
      for (int p = 0; p < POSITIONS; p++) begin
        if (LANES * p + j < ENTRIES && sweep_position == 4'(p)) begin
          lane_valid[j]   = entry_active[LANES * p + j] && entry_complete[LANES * p + j] && round_members[LANES * p + j];
          lane_arrival[j] = entry_arrival[LANES * p + j];
          lane_index[j]   = 6'(LANES * p + j);
        end
      end
    end
    for (int j = 0; j < 2; j++) begin
      if (first_older(lane_valid_q[2 * j], lane_arrival_q[2 * j], lane_valid_q[2 * j + 1], lane_arrival_q[2 * j + 1])) begin
        pair_valid[j]   = lane_valid_q[2 * j];
        pair_arrival[j] = lane_arrival_q[2 * j];
        pair_index[j]   = lane_index_q[2 * j];
      end else begin
        pair_valid[j]   = lane_valid_q[2 * j + 1];
        pair_arrival[j] = lane_arrival_q[2 * j + 1];
        pair_index[j]   = lane_index_q[2 * j + 1];
      end
    end
    if (first_older(pair_valid[0], pair_arrival[0], pair_valid[1], pair_arrival[1])) begin
      round_valid   = pair_valid[0];
      round_arrival = pair_arrival[0];
      round_index   = pair_index[0];
    end else begin
      round_valid   = pair_valid[1];
      round_arrival = pair_arrival[1];
      round_index   = pair_index[1];
    end
    if (first_older(best_valid, best_arrival, round_valid_q, round_arrival_q)) begin
      sweep_valid   = best_valid;
      sweep_arrival = best_arrival;
      sweep_index   = best_index;
    end else begin
      sweep_valid   = round_valid_q;
      sweep_arrival = round_arrival_q;
      sweep_index   = round_index_q;
    end
  end

  // the selected lanes are registered before the compare tree, and the winner of the four before the merge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_position   <= '0;
      compare_position <= '0;
      merge_position   <= '0;
      round_valid_q    <= 1'b0;
      for (int j = 0; j < LANES; j++)
        lane_valid_q[j] <= 1'b0;
    end else begin
      compare_position <= sweep_position;
      merge_position   <= compare_position;
      round_valid_q    <= round_valid;
      for (int j = 0; j < LANES; j++)
        lane_valid_q[j] <= lane_valid[j];
      if (sweep_position == 4'(POSITIONS - 1))
        sweep_position <= '0;
      else
        sweep_position <= sweep_position + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      lane_arrival_q[j] <= lane_arrival[j];
      lane_index_q[j]   <= lane_index[j];
    end
    round_arrival_q <= round_arrival;
    round_index_q   <= round_index;
  end

  // entries taken again since the round that gave the pick read them
  // The merge ends two cycles into the next round, so the pick can name an entry that was released and
  // allocated to a younger section after its visit; such a pick is dropped.
  always_ff @(posedge clk) begin
    if (sweep_position == 4'd0) begin
      taken_last_round <= taken_this_round | alloc_take;
      taken_this_round <= '0;
    end else begin
      taken_this_round <= taken_this_round | alloc_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      pick_valid <= 1'b0;
    end else if (merge_position == 4'(POSITIONS - 1)) begin
      best_valid <= 1'b0;
      pick_valid <= sweep_valid && !(taken_last_round[sweep_index] || taken_this_round[sweep_index] || alloc_take[sweep_index]);
    end else begin
      best_valid <= sweep_valid;
      if (pick_dropped)
        pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    best_arrival <= sweep_arrival;
    best_index   <= sweep_index;
    if (merge_position == 4'(POSITIONS - 1))
      pick_index <= sweep_index;
  end

  // the check waits for the first reset, because the pipeline registers of the sweep have none
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // The pick reads the taken flags at the sweep index when the merge ends, and the equivalence job takes a read
  // past the last entry as any value, so the index must name an entry then.
  sweep_in_range : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) merge_position == 4'(POSITIONS - 1) |-> sweep_index < 6'(ENTRIES));

  // offer to the packetizer
  // The pick can be a sweep old, so it is checked against the entry as it is now.
  logic [ENTRIES-1:0] pick_onehot;
  logic               pick_current;
  logic               load_offer;
  logic [6:0]         pick_slot;
  logic [3:0]         pick_remaining;
  logic [3:0]         pick_num;
  logic [2:0]         pick_carrier;
  logic [8:0]         pick_last_prb;
  logic [5:0]         pick_target;

  always_comb begin
    pick_current  = 1'b0;
    pick_slot     = '0;
    pick_remaining = '0;
    pick_num      = '0;
    pick_carrier  = '0;
    pick_last_prb = '0;
    pick_target   = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_onehot[e] = pick_index == 6'(e);
      if (pick_onehot[e]) begin
        pick_current  = pick_current | (entry_active[e] && entry_complete[e] && !entry_handshake[e]);
        pick_slot     = pick_slot | entry_slot[e];
        pick_remaining = pick_remaining | entry_remaining[e];
        pick_num      = pick_num | entry_num[e];
        pick_carrier  = pick_carrier | entry_carrier[e];
        pick_last_prb = pick_last_prb | entry_last[e];
        pick_target   = pick_target | entry_target[e];
      end
    end
    load_offer = (!release_valid || handshake) && pick_valid && pick_current;
    // a pick whose entry was released or taken again waits for the next round
    pick_dropped = |(pick_onehot & (alloc_take | entry_handshake));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      offer_onehot  <= '0;
    end else if (load_offer) begin
      release_valid <= 1'b1;
      offer_onehot  <= pick_onehot;
    end else if (handshake) begin
      release_valid <= 1'b0;
      offer_onehot  <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_offer) begin
      release_slot   <= pick_slot;
      release_offset <= pick_num - 4'd1 - pick_remaining;
      release_last   <= pick_remaining == 4'd0;
      offer_carrier  <= pick_carrier;
      offer_last_prb <= pick_last_prb;
      offer_target   <= pick_target;
      offer_remaining <= pick_remaining;
    end
  end

endmodule
