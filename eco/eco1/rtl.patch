diff -ruN a/rtl/fhc_slice.sv b/rtl/fhc_slice.sv
--- a/rtl/fhc_slice.sv	2026-12-24 20:43:05.647335885 +0000
+++ b/rtl/fhc_slice.sv	2026-12-24 20:43:05.651494249 +0000
@@ -349,6 +349,7 @@
   section_queue u_section_queue (
     .clk                (core_clk_root),
     .rst_n              (core_rst_sn),
+    .cfg_rst_sn         (cfg_rst_sn),
     .test_en            (test_en),
     .sym_index          (sym_index),
     .slot_available     (slot_available),
@@ -382,6 +383,7 @@
   ) u_section_tracker (
     .clk               (core_clk_root),
     .rst_n             (core_rst_sn),
+    .cfg_rst_sn        (cfg_rst_sn),
     .test_en           (test_en),
     .sym_index         (sym_index),
     .sym_toggle        (sym_toggle),
diff -ruN a/rtl/section_queue.sv b/rtl/section_queue.sv
--- a/rtl/section_queue.sv	2026-12-24 20:43:05.647830561 +0000
+++ b/rtl/section_queue.sv	2026-12-24 20:43:05.650966401 +0000
@@ -1,6 +1,7 @@
 module section_queue (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         cfg_rst_sn,
   input  logic         test_en,
   input  logic [16:0]  sym_index,
 
@@ -41,6 +42,8 @@
   localparam logic [17:0] SYMBOLS_PER_RING = 18'd71680;
   localparam logic [16:0] HALF_RING        = 17'd35840;
 
+  localparam int LIST_DEPTH = 10;
+
   logic [1:0]   slot_state [128];
   logic [1:0]   slot_state_next [128];
   logic [127:0] free_now;
@@ -84,6 +87,39 @@
   logic         class_next;
   logic         class_past;
   logic         late_valid;
+  logic         class_listable;
+
+  logic         cfg_reset_seen;
+  logic         discard;
+  logic         sweep_active;
+  logic         sweep_end;
+  logic         sweep_idle;
+  logic         sweep_start;
+  logic [11:0]  sweep_limit;
+  logic         candidate_valid;
+  logic         offer_phase;
+  logic         offer_start;
+  logic         offer_accept;
+
+  logic [LIST_DEPTH-1:0] list_valid;
+  logic [LIST_DEPTH-1:0] list_head;
+  logic [LIST_DEPTH-1:0] list_second;
+  logic [LIST_DEPTH-1:0] list_before;
+  logic [LIST_DEPTH-1:0] take_candidate;
+  logic [LIST_DEPTH-1:0] take_neighbour;
+  logic [LIST_DEPTH-1:0] list_load;
+  logic [6:0]   list_slot       [LIST_DEPTH];
+  logic [11:0]  list_arrival    [LIST_DEPTH];
+  logic [2:0]   list_carrier    [LIST_DEPTH];
+  logic [8:0]   list_last_prb   [LIST_DEPTH];
+  logic [5:0]   list_symbol     [LIST_DEPTH];
+  logic [3:0]   list_num_symbol [LIST_DEPTH];
+  logic [6:0]   second_slot;
+  logic [11:0]  second_arrival;
+  logic [2:0]   second_carrier;
+  logic [8:0]   second_last_prb;
+  logic [5:0]   second_symbol;
+  logic [3:0]   second_num_symbol;
 
   // lowest set bit as {found, index}, by groups of eight
   function automatic logic [7:0] lowest_index(input logic [127:0] bits);
@@ -273,14 +309,58 @@
     window_closed = arrival_ahead == 10'd0 && previous_live;
   end
 
+  // sweep restart
+  // A new symbol index, or the end of a configuration reset, changes which sections are eligible, so the
+  // list and the sweep in progress are dropped. An offer accepted in the same cycle is still allocated.
+  always_ff @(posedge clk) begin
+    cfg_reset_seen <= cfg_rst_sn;
+  end
+
+  assign discard = sym_index != symbol_now || (cfg_rst_sn && !cfg_reset_seen);
+
   // read port, packetizer first
   always_comb begin
     scan_waiting    = slot_state[scan_slot] == SLOT_WAITING;
-    scan_read       = scan_waiting && !section_read;
+    scan_read       = sweep_active && scan_waiting && !section_read;
     macro_read      = section_read || scan_read;
     macro_read_addr = section_read ? section_read_slot : scan_slot;
   end
 
+  // sweep and offer phases
+  // A sweep starts only once the reads of the last one are classified, so a late slot is freed before it
+  // is visited again.
+  always_comb begin
+    sweep_end    = sweep_active && scan_slot == 7'd127 && !(scan_waiting && section_read);
+    sweep_idle   = !sweep_active && !offer_phase && !read1_scan && !read2_scan && !candidate_valid;
+    offer_accept = alloc_valid && alloc_accept;
+    offer_start  = sweep_idle && list_valid[0];
+    sweep_start  = (sweep_idle && !list_valid[0]) || (offer_accept && !(|list_second));
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sweep_active <= 1'b0;
+      offer_phase  <= 1'b0;
+    end else if (discard) begin
+      sweep_active <= 1'b0;
+      offer_phase  <= 1'b0;
+    end else begin
+      if (sweep_start)
+        sweep_active <= 1'b1;
+      else if (sweep_end)
+        sweep_active <= 1'b0;
+      if (offer_start)
+        offer_phase <= 1'b1;
+      else if (sweep_start)
+        offer_phase <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (sweep_start)
+      sweep_limit <= arrival_base;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       scan_slot        <= '0;
@@ -289,11 +369,13 @@
       read2_scan       <= 1'b0;
       section_read_valid <= 1'b0;
     end else begin
-      if (!(scan_waiting && section_read))
+      if (discard)
+        scan_slot <= '0;
+      else if (sweep_active && !(scan_waiting && section_read))
         scan_slot <= scan_slot + 7'd1;
       read1_packetizer   <= section_read;
-      read1_scan         <= scan_read;
-      read2_scan         <= read1_scan;
+      read1_scan         <= scan_read && !discard;
+      read2_scan         <= read1_scan && !discard;
       section_read_valid <= read1_packetizer;
     end
   end
@@ -324,27 +406,177 @@
     class_current    = distance == 17'd0;
     class_next       = distance == 17'd1;
     class_past       = distance >= HALF_RING;
+    class_listable   = 1'((section_read_data[125:114] - sweep_limit) >> 11);
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      alloc_valid <= 1'b0;
-      late_valid  <= 1'b0;
+      late_valid <= 1'b0;
     end else begin
-      alloc_valid <= read2_scan && (class_current || class_next);
-      late_valid  <= read2_scan && class_past;
+      late_valid <= read2_scan && class_past;
     end
   end
 
   assign ev_cp_late = late_valid;
 
   always_ff @(posedge clk) begin
-    alloc_slot       <= read2_slot;
-    alloc_carrier    <= section_read_data[2:0];
-    alloc_num_symbol <= section_read_data[54:51];
-    alloc_last_prb   <= section_read_data[96:88];
-    alloc_symbol     <= start_index[5:0];
-    alloc_arrival    <= section_read_data[125:114];
+    if (!rst_n)
+      candidate_valid <= 1'b0;
+    else if (discard)
+      candidate_valid <= 1'b0;
+    else
+      candidate_valid <= read2_scan && (class_current || class_next) && class_listable;
+  end
+
+  // sorted list of the oldest candidates
+  // The candidate is held in the offer register, which a sweep loads with every classified record.
+  always_comb begin
+    for (int i = 0; i < LIST_DEPTH; i++)
+      list_before[i] = !list_valid[i] || 1'((alloc_arrival - list_arrival[i]) >> 11);
+    take_candidate[0] = candidate_valid && list_before[0];
+    take_neighbour[0] = 1'b0;
+    for (int i = 1; i < LIST_DEPTH; i++) begin
+      take_candidate[i] = candidate_valid && list_before[i] && !list_before[i - 1];
+      take_neighbour[i] = candidate_valid && list_before[i - 1] && list_valid[i - 1];
+    end
+    list_load = take_candidate | take_neighbour;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      list_valid <= '0;
+    end else if (discard) begin
+      list_valid <= '0;
+    end else begin
+      for (int i = 0; i < LIST_DEPTH; i++) begin
+        if (list_load[i])
+          list_valid[i] <= 1'b1;
+        else if (offer_accept && list_head[i])
+          list_valid[i] <= 1'b0;
+      end
+    end
+  end
+
+  generate
+    for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_list
+      logic       list_clock;
+      logic [6:0] slot;
+      logic [11:0] arrival;
+      logic [2:0] carrier;
+      logic [8:0] last_prb;
+      logic [5:0] symbol;
+      logic [3:0] num_symbol;
+
+      clock_gate u_list_gate (
+        .clk         (clk),
+        .enable      (list_load[i]),
+        .test_enable (test_en),
+        .gated_clk   (list_clock)
+      );
+
+      if (i == 0) begin : g_first
+        always_ff @(posedge list_clock) begin
+          slot       <= alloc_slot;
+          arrival    <= alloc_arrival;
+          carrier    <= alloc_carrier;
+          last_prb   <= alloc_last_prb;
+          symbol     <= alloc_symbol;
+          num_symbol <= alloc_num_symbol;
+        end
+      end else begin : g_rest
+        always_ff @(posedge list_clock) begin
+          if (take_candidate[i]) begin
+            slot       <= alloc_slot;
+            arrival    <= alloc_arrival;
+            carrier    <= alloc_carrier;
+            last_prb   <= alloc_last_prb;
+            symbol     <= alloc_symbol;
+            num_symbol <= alloc_num_symbol;
+          end else begin
+            slot       <= list_slot[i - 1];
+            arrival    <= list_arrival[i - 1];
+            carrier    <= list_carrier[i - 1];
+            last_prb   <= list_last_prb[i - 1];
+            symbol     <= list_symbol[i - 1];
+            num_symbol <= list_num_symbol[i - 1];
+          end
+        end
+      end
+
+      assign list_slot[i]       = slot;
+      assign list_arrival[i]    = arrival;
+      assign list_carrier[i]    = carrier;
+      assign list_last_prb[i]   = last_prb;
+      assign list_symbol[i]     = symbol;
+      assign list_num_symbol[i] = num_symbol;
+    end
+  endgenerate
+
+  // offers in list order
+  // Accepted entries are cleared rather than shifted, so the listed entries that remain are always
+  // contiguous and the next offer is the one behind the head.
+  always_comb begin
+    list_head[0]   = list_valid[0];
+    list_second[0] = 1'b0;
+    for (int i = 1; i < LIST_DEPTH; i++) begin
+      list_head[i]   = list_valid[i] && !list_valid[i - 1];
+      list_second[i] = list_valid[i] && list_head[i - 1];
+    end
+    second_slot       = '0;
+    second_arrival    = '0;
+    second_carrier    = '0;
+    second_last_prb   = '0;
+    second_symbol     = '0;
+    second_num_symbol = '0;
+    for (int i = 1; i < LIST_DEPTH; i++) begin
+      if (list_second[i]) begin
+        second_slot       = second_slot | list_slot[i];
+        second_arrival    = second_arrival | list_arrival[i];
+        second_carrier    = second_carrier | list_carrier[i];
+        second_last_prb   = second_last_prb | list_last_prb[i];
+        second_symbol     = second_symbol | list_symbol[i];
+        second_num_symbol = second_num_symbol | list_num_symbol[i];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      alloc_valid <= 1'b0;
+    else if (discard)
+      alloc_valid <= 1'b0;
+    else if (offer_start)
+      alloc_valid <= 1'b1;
+    else if (offer_accept)
+      alloc_valid <= |list_second;
+  end
+
+  // offer register, the candidate during a sweep
+  always_ff @(posedge clk) begin
+    if (offer_phase) begin
+      if (offer_accept) begin
+        alloc_slot       <= second_slot;
+        alloc_carrier    <= second_carrier;
+        alloc_num_symbol <= second_num_symbol;
+        alloc_last_prb   <= second_last_prb;
+        alloc_symbol     <= second_symbol;
+        alloc_arrival    <= second_arrival;
+      end
+    end else if (offer_start) begin
+      alloc_slot       <= list_slot[0];
+      alloc_carrier    <= list_carrier[0];
+      alloc_num_symbol <= list_num_symbol[0];
+      alloc_last_prb   <= list_last_prb[0];
+      alloc_symbol     <= list_symbol[0];
+      alloc_arrival    <= list_arrival[0];
+    end else begin
+      alloc_slot       <= read2_slot;
+      alloc_carrier    <= section_read_data[2:0];
+      alloc_num_symbol <= section_read_data[54:51];
+      alloc_last_prb   <= section_read_data[96:88];
+      alloc_symbol     <= start_index[5:0];
+      alloc_arrival    <= section_read_data[125:114];
+    end
   end
 
 endmodule
diff -ruN a/rtl/section_tracker.sv b/rtl/section_tracker.sv
--- a/rtl/section_tracker.sv	2026-12-24 20:43:05.647899821 +0000
+++ b/rtl/section_tracker.sv	2026-12-24 20:43:05.651275439 +0000
@@ -3,6 +3,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        cfg_rst_sn,
   input  logic        test_en,
   // only the low six bits are needed to tell the current symbol from the next
   /* verilator lint_off UNUSEDSIGNAL */
@@ -42,6 +43,8 @@
   logic [5:0]  symbol_now;
   logic        toggle_seen;
   logic        toggle_last;
+  logic        cfg_reset_seen;
+  logic        cfg_reset_last;
   logic        symbol_start;
 
   always_ff @(posedge clk) begin
@@ -50,7 +53,14 @@
     toggle_last <= toggle_seen;
   end
 
-  assign symbol_start = toggle_seen ^ toggle_last;
+  always_ff @(posedge clk) begin
+    cfg_reset_seen <= cfg_rst_sn;
+    cfg_reset_last <= cfg_reset_seen;
+  end
+
+  // a toggle change made at edge n reaches symbol_start after edge n + 1, when cfg_reset_last holds the
+  // cfg_rst_sn that edge n sampled, so only the clear made in reset is masked
+  assign symbol_start = (toggle_seen ^ toggle_last) && cfg_reset_last;
 
   // written PRB event, one copy for each eight entries and one for the progress table
   logic        group_event_valid   [GROUPS];
@@ -398,7 +408,22 @@
   logic [11:0] sweep_arrival;
   logic [5:0]  sweep_index;
   logic        pick_valid;
+  logic        pick_dropped;
+  logic [ENTRIES-1:0] taken_last_round;
+  logic [ENTRIES-1:0] taken_this_round;
   logic [5:0]  pick_index;
+  logic [ENTRIES-1:0] pick_snapshot;
+  logic [ENTRIES-1:0] round_members;
+
+  // entries complete at position 0 make up the round, and an entry allocated again leaves it
+  assign round_members = sweep_position == 4'd0 ? entry_active & entry_complete : pick_snapshot;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      pick_snapshot <= '0;
+    else
+      pick_snapshot <= round_members & ~alloc_take;
+  end
 
   always_comb begin
     for (int j = 0; j < LANES; j++) begin
@@ -407,7 +432,7 @@
       lane_index[j]   = '0;
       for (int p = 0; p < POSITIONS; p++) begin
         if (LANES * p + j < ENTRIES && sweep_position == 4'(p)) begin
-          lane_valid[j]   = entry_active[LANES * p + j] && entry_complete[LANES * p + j];
+          lane_valid[j]   = entry_active[LANES * p + j] && entry_complete[LANES * p + j] && round_members[LANES * p + j];
           lane_arrival[j] = entry_arrival[LANES * p + j];
           lane_index[j]   = 6'(LANES * p + j);
         end
@@ -475,15 +500,29 @@
     round_index_q   <= round_index;
   end
 
+  // entries taken again since the round that gave the pick read them
+  // The merge ends two cycles into the next round, so the pick can name an entry that was released and
+  // allocated to a younger section after its visit; such a pick is dropped.
+  always_ff @(posedge clk) begin
+    if (sweep_position == 4'd0) begin
+      taken_last_round <= taken_this_round | alloc_take;
+      taken_this_round <= '0;
+    end else begin
+      taken_this_round <= taken_this_round | alloc_take;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       best_valid <= 1'b0;
       pick_valid <= 1'b0;
     end else if (merge_position == 4'(POSITIONS - 1)) begin
       best_valid <= 1'b0;
-      pick_valid <= sweep_valid;
+      pick_valid <= sweep_valid && !(taken_last_round[sweep_index] || taken_this_round[sweep_index] || alloc_take[sweep_index]);
     end else begin
       best_valid <= sweep_valid;
+      if (pick_dropped)
+        pick_valid <= 1'b0;
     end
   end
 
@@ -527,6 +566,8 @@
       end
     end
     load_offer = (!release_valid || handshake) && pick_valid && pick_current;
+    // a pick whose entry was released or taken again waits for the next round
+    pick_dropped = |(pick_onehot & (alloc_take | entry_handshake));
   end
 
   always_ff @(posedge clk) begin
