--- a/tb/fhc_model.sv
+++ b/tb/fhc_model.sv
@@ -242,6 +242,7 @@
     int arrival;
     int shift;
     int held;
+    longint eligible_cycle;
   } section_t;
 
   // outcome of one message
@@ -353,6 +354,7 @@
       section.arrival = 0;
       section.shift = 0;
       section.held = -1;
+      section.eligible_cycle = -1;
       result.sections.push_back(section);
     end
     return result;
@@ -503,6 +505,8 @@
           count_late++;
           continue;
         end
+        if (symbol_class(section.start_index, now) <= 1)
+          section.eligible_cycle = now_cycle;
         live.push_back(section);
         resolved.push_back('0);
         if (symbol_class(section.start_index, now) == 0)
@@ -598,16 +602,19 @@
       end
     endfunction
 
+    // symbol now has begun: waiting sections for it and the next one may take pending entries from here on
+    function void symbol_begin(int now);
+      foreach (live[n])
+        if (live[n].eligible_cycle < 0 && symbol_class(live[n].start_index, now) <= 1)
+          live[n].eligible_cycle = now_cycle;
+    endfunction
+
     // The symbol counter restarted from previous at now. An entry keeps its place relative to the strobes, so its
     // symbols map to the new count with a shift, but it holds the low bits of its old target until that target's
     // strobe expires it. The bench writes no PRB of the entry's carrier with those low bits meanwhile, so no event
-    // matches it first. A waiting section is judged against the new index. With as_strobe set the tracker also
-    // takes the restart as a symbol start, which ends symbol previous there and moves every entry one strobe ahead.
-    function void counter_jump(int previous, int now, bit as_strobe = 1'b0);
-      if (as_strobe) begin
-        symbol_end(previous);
-        previous = symbol_wrap(previous + 1);
-      end
+    // matches it first. A waiting section is judged against the new index. The restart itself is never a symbol
+    // start, whatever the number of strobes before it.
+    function void counter_jump(int previous, int now);
       for (int n = live.size() - 1; n >= 0; n--) begin
         int offset;
         int first;
@@ -629,6 +636,19 @@
         live.delete(n);
         resolved.delete(n);
       end
+      symbol_begin(now);
+    endfunction
+
+    // a complete section that waited for a pending entry through a configuration reset is freed as late
+    function bit dropped_waiting(int carrier, int section_id, int symbol);
+      foreach (open[r])
+        if (open[r].section.carrier == carrier && open[r].section.section_id == section_id && open[r].symbol == symbol
+            && open[r].delivered == 0) begin
+          open.delete(r);
+          count_late++;
+          return 1'b1;
+        end
+      return 1'b0;
     endfunction
 
     // releases of a carrier and symbol whose packets may be cut short by an overwrite
@@ -718,14 +738,24 @@
                          carrier, symbol, section_id, first, count, bytes[6]);
       record = open[match];
 
-      // a release that completed long after an older complete one must not overtake it
+      // A release that completed long after an older complete one must not overtake it. Nor may one that completed
+      // no earlier than an older one, where the older became eligible for a pending entry no later: pending entries
+      // are taken in arrival order, and the oldest of the complete entries leaves first.
       if (record.delivered == 0)
         foreach (open[r])
-          if (r != match && open[r].delivered == 0 && open[r].section.arrival < record.section.arrival
-              && open[r].complete_cycle + ORDER_MARGIN < record.complete_cycle)
-            return $sformatf("release of carrier %0d symbol %0d section %0d sent ahead of the older carrier %0d section %0d, complete %0d cycles earlier",
-                             carrier, symbol, section_id, open[r].section.carrier, open[r].section.section_id,
-                             record.complete_cycle - open[r].complete_cycle);
+          if (r != match && open[r].delivered == 0 && open[r].section.arrival < record.section.arrival) begin
+            if (open[r].complete_cycle + ORDER_MARGIN < record.complete_cycle)
+              return $sformatf("release of carrier %0d symbol %0d section %0d sent ahead of the older carrier %0d section %0d, complete %0d cycles earlier",
+                               carrier, symbol, section_id, open[r].section.carrier, open[r].section.section_id,
+                               record.complete_cycle - open[r].complete_cycle);
+            if (!open[r].may_truncate && open[r].complete_cycle <= record.complete_cycle
+                && open[r].section.eligible_cycle <= record.section.eligible_cycle)
+              return $sformatf("release of carrier %0d symbol %0d section %0d (arrival %0d) sent ahead of the older carrier %0d symbol %0d section %0d (arrival %0d), eligible %0d and complete %0d cycles earlier",
+                               carrier, symbol, section_id, record.section.arrival, open[r].section.carrier, open[r].symbol,
+                               open[r].section.section_id, open[r].section.arrival,
+                               record.section.eligible_cycle - open[r].section.eligible_cycle,
+                               record.complete_cycle - open[r].complete_cycle);
+          end
       expected = build_packet(record.section, record.offset, first, record.packet_count[record.delivered],
                               8'(sequence_id[carrier]), record.prbs);
       foreach (expected[b])
--- a/tb/fhc_slice_tb.sv
+++ b/tb/fhc_slice_tb.sv
@@ -410,6 +410,7 @@
   int fd_limit = 0;
   int fd_total = 0;
   int fd_scale = 0;
+  int fd_start_delay = 0;
   logic [63:0] fd_pairs[6];
   prb_bytes_t fd_written[$];
   longint unsigned fd_stream_cycles = 0;
@@ -439,6 +440,8 @@
   longint unsigned section_first_cycle[int];
   longint unsigned section_last_cycle[int];
   int section_packets[int];
+  int symbol_packets[int];
+  longint unsigned symbol_last_cycle[int];
 
   // time-domain monitor
   bit td_in_sync[8];
@@ -716,6 +719,8 @@
         end
         section_packets[section_id]++;
         section_last_cycle[section_id] = cycle;
+        symbol_packets[symbol_index({up_bytes[9], up_bytes[10], up_bytes[11]})]++;
+        symbol_last_cycle[symbol_index({up_bytes[9], up_bytes[10], up_bytes[11]})] = cycle;
       end
     end
     up_bytes.delete();
@@ -726,7 +731,7 @@
     string problem;
     if (cfg_tick && sym_strobe)
       sym_strobe = 1'b0;
-    if (cycle == strobe_cycle + FD_DELAY && strobe_count > 0)
+    if (cycle == strobe_cycle + FD_DELAY + fd_start_delay && strobe_count > 0)
       fd_start(sym_now);
     if (!(strobes_on && cfg_tick && cycle >= next_strobe))
       return;
@@ -745,6 +750,7 @@
       sym_now = symbol_index(registers.sym_load[23:0]);
     else
       sym_now = symbol_wrap(sym_now + 1);
+    model.symbol_begin(sym_now);
     registers.strobe();
     strobe_cycle = cycle;
     strobe_count++;
@@ -1285,7 +1291,7 @@
     axil_wvalid = 1'b1;
     cfg_wait(4);
     cfg_rst_n = 1'b0;
-    model.counter_jump(sym_now, 0, registers.toggle);
+    model.counter_jump(sym_now, 0);
     registers.reset();
     model.enabled = 1'b0;
     model.max_prb = 52;
@@ -1427,10 +1433,9 @@
       fail($sformatf("section 903 sent %0d packets, expected only the 3 from before the cfg reset", section_packets[903]));
 
     // The same held sections through a second reset, taken 33 strobes after the first. Section 913 runs from 253
-    // to 262, and its symbols 257 to 262 land on symbols 1 to 6 of the restarted counter, which they equal in the
-    // low 8 bits, so only the whole-symbol tag check stops their releases. Section 912 is on a carrier that the FFT
-    // writes before the reset, because runs that start after it are tagged with symbol 0, the low bits of 912's
-    // target.
+    // to 262, and its symbols 257 to 262 land on symbols 2 to 7 of the restarted counter. Section 912 is on a
+    // carrier that the FFT writes before the reset, because runs that start after it are tagged with symbol 0, the
+    // low bits of 912's target.
     write_ok(PACKET, 5);
     start_symbols(252);
     begin
@@ -1456,13 +1461,14 @@
     overrun_base = model.count_overrun;
     cfg_reset_pulse();
 
-    // The tracker takes this reset as a symbol start. Section 914 expires at the reset, 912 and 913 at the first
-    // strobe, and 913 overruns once in each of symbols 1 to 6.
-    expect_held_counts(0, 1, 0, miss_base, overrun_base);
+    // The odd count changes nothing: 914 expires at the first strobe, 912 and 913 at the second, and 913 overruns
+    // once in each of symbols 2 to 7.
+    expect_held_counts(0, 0, 0, miss_base, overrun_base);
     restart_after_cfg_reset();
     for (int strobes = 1; strobes <= 8; strobes++) begin
       core_wait(700);
-      expect_held_counts(strobes, 3, (strobes < 6) ? strobes : 6, miss_base, overrun_base);
+      expect_held_counts(strobes, (strobes >= 2) ? 3 : 1, (strobes >= 2) ? ((strobes < 7) ? strobes : 7) - 1 : 0, miss_base,
+                         overrun_base);
       wait_symbols(1);
     end
     strobes_on = 1'b0;
@@ -1481,9 +1487,55 @@
         fail($sformatf("C-plane held at arrival number %0d, with a section from before a cfg reset still live", model.next_arrival));
       core_wait(300);
     end
+    reset_with_listed_sections();
     drain_and_check(relocks);
   endtask
 
+  // A cfg reset while every pending entry is in use and sections wait for one. The output stalls, so that complete
+  // entries free only after the reset, while the restarted counter still has the low bits of the sections' symbol
+  // (40,000 is a multiple of 64). Against the restarted counter the waiting sections are past and must be freed as
+  // late, and the sections that held entries leave oldest first.
+  task automatic reset_with_listed_sections();
+    section_field_t sections[$];
+    int stale;
+    int sent;
+    int late_base;
+    stale = 40000;
+    sym_period = 4000;
+    start_symbols(stale - 1);
+    wait_symbols(1);
+    core_wait(150);
+    up_mode = 2;
+    up_low_until = cycle + 1000000;
+    for (int m = 0; m < 2; m++) begin
+      sections.delete();
+      for (int n = 0; n < 32; n++)
+        sections.push_back(default_section(1100 + 32 * m + n, 0, 12, 1));
+      send(section_message(0, stale, sections));
+    end
+    wait_cplane_idle();
+    core_wait(1000);
+    late_base = model.count_late;
+    cfg_reset_pulse();
+    up_mode = 0;
+    core_wait(3000);
+
+    sent = 0;
+    for (int id = 1100; id < 1164; id++)
+      if (section_packets.exists(id)) begin
+        if (id != 1100 + sent)
+          fail($sformatf("section %0d held a pending entry through the cfg reset, the older section %0d did not", id, 1100 + sent));
+        sent++;
+      end else if (!model.dropped_waiting(0, id, stale)) begin
+        fail($sformatf("bench error: section %0d not open in the model", id));
+      end
+    if (sent < ENTRIES_MIN || sent > ENTRIES_MAX)
+      fail($sformatf("%0d of 64 sections sent after a cfg reset that found every pending entry in use", sent));
+    expect_register(CP_LATE, model.count_late, 32'hFFFF, "CP_LATE after the cfg reset with waiting sections");
+    $display("cfg reset with every pending entry in use: %0d sections sent, %0d freed as late", sent, model.count_late - late_base);
+    strobes_on = 1'b0;
+  endtask
+
   task automatic test_fwd_reset();
     int relocks[4] = '{0, 0, 0, 0};
     watchdog_cycles = 30000;
@@ -2810,6 +2862,279 @@
     expect_register(LANE_STATUS, 32'hF5, 32'hFFFFFFFF, "LANE_STATUS after W1C");
   endtask
 
+  // pending entries taken in C-plane order
+  // The first message lands above 64 sections that leave at once, and the second one below it once they have
+  // left, so slot order differs from arrival order. All 64 complete with one PRB and outnumber the entries.
+  task automatic order_beyond_entries();
+    section_field_t sections[$];
+    int now;
+    int target;
+    longint unsigned limit;
+    sym_period = 3000;
+    start_symbols(symbol_wrap(sym_now + 20));
+    now = sym_now;
+    target = symbol_wrap(now + 1);
+    core_wait(100);
+    for (int m = 0; m < 2; m++) begin
+      sections.delete();
+      for (int n = 0; n < 32; n++)
+        sections.push_back(default_section(100 + 32 * m + n, 0, 1, 1));
+      send(section_message(0, now, sections));
+    end
+    sections.delete();
+    for (int n = 0; n < 32; n++)
+      sections.push_back(default_section(200 + n, 0, 1, 1));
+    send(section_message(0, target, sections));
+    wait_cplane_idle();
+    limit = cycle + 2000;
+    while (!section_packets.exists(163) && cycle < limit)
+      core_wait();
+    core_wait(20);
+    sections.delete();
+    for (int n = 0; n < 32; n++)
+      sections.push_back(default_section(232 + n, 0, 1, 1));
+    send(section_message(0, target, sections));
+    wait_cplane_idle();
+    wait_symbols(2);
+    for (int id = 200; id < 264; id++)
+      if (!section_packets.exists(id))
+        fail($sformatf("section %0d, one of 64 waiting for pending entries, was never sent", id));
+      else if (id > 200 && section_packets.exists(id - 1) && section_first_cycle[id] <= section_first_cycle[id - 1])
+        fail($sformatf("section %0d sent ahead of the older section %0d", id, id - 1));
+  endtask
+
+  // one message across the sweep
+  // Slots 5 and 100 are the lowest free ones, so the message's older section lands in slot 5 and its younger one
+  // in slot 100. The sections that held them leave in the next symbol, once every other slot has been taken. The
+  // message is committed at 17 points 10 cycles apart after a symbol start, which covers a sweep.
+  task automatic order_across_sweep();
+    section_field_t sections[$];
+    int held_symbol;
+    int previous;
+    int bounds[7] = '{0, 5, 6, 38, 70, 100, 101};
+    sym_period = 800;
+    start_symbols(symbol_wrap(sym_now + 20));
+    held_symbol = symbol_wrap(sym_now + 200);
+    core_wait(100);
+    for (int m = 0; m < 6; m++) begin
+      sections.delete();
+      for (int slot = bounds[m]; slot < bounds[m + 1]; slot++)
+        sections.push_back(default_section(400 + slot, 0, 1, 1));
+      send(section_message(0, (bounds[m] == 5 || bounds[m] == 100) ? symbol_wrap(sym_now + 1) : held_symbol, sections));
+    end
+    wait_cplane_idle();
+    wait_symbols(2);
+
+    for (int k = 0; k < 17; k++) begin
+      core_wait(10 * k);
+      sections.delete();
+      sections.push_back(default_section(600 + 2 * k, 0, 1, 1));
+      sections.push_back(default_section(601 + 2 * k, 0, 1, 1));
+      send(section_message(0, sym_now, sections));
+      wait_symbols(1);
+      if (!section_packets.exists(600 + 2 * k) || !section_packets.exists(601 + 2 * k))
+        fail($sformatf("message sent %0d cycles after the symbol start: a section was never sent", 10 * k));
+      else if (section_first_cycle[601 + 2 * k] <= section_first_cycle[600 + 2 * k])
+        fail($sformatf("message sent %0d cycles after the symbol start: the younger section (queue slot 100) left first", 10 * k));
+    end
+
+    // a counter load past the held sections frees them as late
+    previous = sym_now;
+    write_ok(SYM_LOAD, {8'h0, symbol_time(held_symbol + 1)});
+    strobe_now();
+    model.counter_jump(previous, sym_now);
+    wait_symbols(1);
+  endtask
+
+  // two sections completed by one PRB event, in every phase of the tracker's pick round
+  // The older one takes entry 0 and the younger one entry 20, with 19 sections that complete later in between.
+  // The event moves by one cycle in each round.
+  task automatic order_one_event();
+    section_field_t sections[$];
+    int base;
+    sym_period = 800;
+    start_symbols(symbol_wrap(sym_now + 20));
+    for (int n = 0; n < 10; n++) begin
+      base = 700 + 32 * n;
+      core_wait(20);
+      sections.delete();
+      sections.push_back(default_section(base, 5, 1, 1));
+      send(section_message(1, symbol_wrap(sym_now + 1), sections));
+      wait_cplane_idle();
+      core_wait(180);
+      sections.delete();
+      for (int f = 1; f < 20; f++)
+        sections.push_back(default_section(base + f, 11, 1, 1));
+      sections.push_back(default_section(base + 20, 0, 6, 1));
+      send(section_message(1, symbol_wrap(sym_now + 1), sections));
+      wait_cplane_idle();
+      fd_start_delay = n;
+      wait_symbols(2);
+      if (!section_packets.exists(base) || !section_packets.exists(base + 20))
+        fail($sformatf("event delayed by %0d cycles: a section completed by it was never sent", n));
+      else if (section_first_cycle[base + 20] <= section_first_cycle[base])
+        fail($sformatf("event delayed by %0d cycles: the younger of two sections completed by it left first", n));
+    end
+    fd_start_delay = 0;
+  endtask
+
+  // two sections allocated in consecutive cycles, complete at once
+  // Entries 0 to 3 and 5 up take sections that complete in the next symbol, and the section in entry 4 leaves
+  // with the last carrier, so the older of the two takes entry 4 and the younger one an entry at least eleven
+  // further. Each round adds one section in front of them, which moves their allocation by one cycle.
+  task automatic order_consecutive_allocations();
+    section_field_t sections[$];
+    int base;
+    longint unsigned symbol_cycle;
+    sym_period = 1200;
+    start_symbols(symbol_wrap(sym_now + 20));
+    for (int n = 0; n < 10; n++) begin
+      base = 1100 + 32 * n;
+      symbol_cycle = strobe_cycle;
+      core_wait(40);
+      sections.delete();
+      for (int h = 0; h < 4; h++)
+        sections.push_back(default_section(base + h, 11, 1, 1));
+      send(section_message(1, symbol_wrap(sym_now + 1), sections));
+      sections.delete();
+      sections.push_back(default_section(base + 4, 11, 1, 1));
+      send(section_message(7, sym_now, sections));
+      sections.delete();
+      for (int h = 5; h < 15 + n; h++)
+        sections.push_back(default_section(base + h, 11, 1, 1));
+      send(section_message(1, symbol_wrap(sym_now + 1), sections));
+      wait_cplane_idle();
+      while (cycle < symbol_cycle + 740)
+        core_wait();
+      sections.delete();
+      sections.push_back(default_section(base + 30, 0, 1, 1));
+      sections.push_back(default_section(base + 31, 0, 1, 1));
+      send(section_message(0, sym_now, sections));
+      wait_symbols(2);
+      if (!section_packets.exists(base + 30) || !section_packets.exists(base + 31))
+        fail($sformatf("round %0d: a section allocated in consecutive cycles was never sent", n));
+      else if (section_first_cycle[base + 31] <= section_first_cycle[base + 30])
+        fail($sformatf("round %0d: the younger of two sections allocated in consecutive cycles left first", n));
+    end
+  endtask
+
+  // one-PRB sections on all eight carriers with the queue full
+  // The symbol's 2,184 sections are queued in C-plane order in the short symbol before, so the queue is full at
+  // its start, and 128 sections of the symbol after follow them, so that it stays full to the end.
+  task automatic stated_rate();
+    section_field_t sections[$];
+    int first;
+    int count;
+    longint unsigned start;
+    logic [31:0] late;
+    logic [31:0] miss;
+    longint unsigned stall_before;
+    fd_prbs = '{default: PRBS_PER_CARRIER};
+    sym_period = 400;
+    start_symbols(symbol_wrap(sym_now + 20));
+    sym_period = 39456;
+    first = symbol_wrap(sym_now + 1);
+    stall_before = cp_stall_cycles;
+    for (int c = 0; c < 8; c++)
+      for (int p = 0; p < PRBS_PER_CARRIER; p += 32) begin
+        sections.delete();
+        for (int n = p; n < p + 32 && n < PRBS_PER_CARRIER; n++)
+          sections.push_back(default_section(n, n, 1, 1));
+        send(section_message(c, first, sections));
+      end
+    for (int m = 0; m < 4; m++) begin
+      sections.delete();
+      for (int n = 0; n < 32; n++)
+        sections.push_back(default_section(32 * m + n, 32 * m + n, 1, 1));
+      send(section_message(m, symbol_wrap(first + 1), sections));
+    end
+    wait_symbols(1);
+    start = strobe_cycle;
+    wait_symbols(1);
+    strobes_on = 1'b0;
+    wait_cplane_idle();
+    core_wait(500);
+
+    count = symbol_packets.exists(first) ? symbol_packets[first] : 0;
+    if (count > 0)
+      $display("stated rate: %0d sections released in the symbol, the last %0d cycles after its start", count,
+               symbol_last_cycle[first] - start);
+    $display("FIGURE sections_per_symbol %0d", count);
+    $display("stated rate: cp_tready low for %0d cycles while a beat waited", cp_stall_cycles - stall_before);
+    if (count != CARRIERS * PRBS_PER_CARRIER)
+      fail($sformatf("%0d of %0d sections released in a symbol at the stated rate", count, CARRIERS * PRBS_PER_CARRIER));
+    if (cp_stall_cycles - stall_before < 1000)
+      fail("the queue did not stay full at the stated rate");
+    read_ok(CP_LATE, late);
+    read_ok(TRK_MISS, miss);
+    if (late[15:0] != 16'(model.count_late) || miss[15:0] != 16'(model.count_miss))
+      fail($sformatf("CP_LATE %0d and TRK_MISS %0d at the stated rate, expected %0d and %0d", late[15:0], miss[15:0], model.count_late,
+                     model.count_miss));
+  endtask
+
+  task automatic test_arrival_order();
+    int relocks[4] = '{0, 0, 0, 0};
+    watchdog_cycles = cycle + 300000;
+    release_resets();
+    configure(4'h0, 1'b1);
+    lane_disturbed = 4'h0;
+    order_beyond_entries();
+    order_across_sweep();
+    order_one_event();
+    order_consecutive_allocations();
+    stated_rate();
+    drain_and_check(relocks);
+  endtask
+
+  // every domain reset again between two tests of one run
+  task automatic restart_all();
+    strobes_on = 1'b0;
+    cfg_wait();
+    sym_strobe = 1'b0;
+    cp_queue.delete();
+    cp_current = null;
+    cp_tvalid = 1'b0;
+    lane_disturbed = 4'hF;
+    core_reset_window = 1'b1;
+    core_reset_cycle = cycle;
+    up_ignore = 1'b1;
+    core_rst_n = 1'b0;
+    cfg_rst_n = 1'b0;
+    fwd_rst_n = 1'b0;
+    model.clear();
+    model.clear_counters();
+    model.enabled = 1'b0;
+    model.max_prb = 52;
+    registers.reset();
+    sym_now = 0;
+    strobe_count = 0;
+    check_deadlines = 1'b1;
+    sym_period = 1000;
+    up_mode = 0;
+    cp_random_gaps = 1'b0;
+    fd_prbs = '{default: 12};
+    fd_carriers = 8'hFF;
+    fd_skip = 8'h00;
+    fd_order = '{0, 1, 2, 3, 4, 5, 6, 7};
+    fd_extra_pairs = 0;
+    fd_abandon_carrier = -1;
+    fd_gaps = 1'b0;
+    fd_run = -1;
+    fd_start_delay = 0;
+    section_packets.delete();
+    section_first_cycle.delete();
+    section_last_cycle.delete();
+    symbol_packets.delete();
+    for (int c = 0; c < 8; c++)
+      td_desync(c);
+    td_frame_base = -1;
+    td_window_open = 1'b0;
+    core_wait(24);
+    core_reset_window = 1'b0;
+    up_bytes.delete();
+    up_ignore = 1'b0;
+  endtask
+
   // run selection
   event start_event;
 
@@ -2837,108 +3162,177 @@
     -> start_event;
   end
 
+  // A run may list several tests, separated by commas, each after a reset of every domain. Each test runs in its
+  // own process.
+  int current_test = -1;
+  event test_start;
+  event test_end;
+
   initial begin
+    string names[$];
+    int from;
+    int number;
     @(start_event);
-    if (test_name == "workload") begin
-      test_workload();
-      conclude();
+    from = 0;
+    for (int n = 0; n <= test_name.len(); n++)
+      if (n == test_name.len() || test_name[n] == ",") begin
+        names.push_back(test_name.substr(from, n - 1));
+        from = n + 1;
+      end
+    foreach (names[n]) begin
+      case (names[n])
+        "workload": number = 0;
+        "core_reset": number = 1;
+        "cfg_reset": number = 2;
+        "fwd_reset": number = 3;
+        "resets_together": number = 4;
+        "reset_phase": number = 5;
+        "cplane_errors": number = 6;
+        "backpressure": number = 7;
+        "fwd_stop": number = 8;
+        "relock": number = 9;
+        "queue_reuse": number = 10;
+        "registers": number = 11;
+        "arrival_order": number = 12;
+        default: fail({"unknown test ", names[n]});
+      endcase
+      if (n > 0)
+        restart_all();
+      current_test = number;
+      -> test_start;
+      @(test_end);
     end
+    conclude();
   end
 
   initial begin
-    @(start_event);
-    if (test_name == "core_reset") begin
-      test_core_reset();
-      conclude();
+    forever begin
+      @(test_start);
+      if (current_test == 0) begin
+        test_workload();
+        -> test_end;
+      end
     end
   end
 
   initial begin
-    @(start_event);
-    if (test_name == "cfg_reset") begin
-      test_cfg_reset();
-      conclude();
+    forever begin
+      @(test_start);
+      if (current_test == 1) begin
+        test_core_reset();
+        -> test_end;
+      end
     end
   end
 
   initial begin
-    @(start_event);
-    if (test_name == "fwd_reset") begin
-      test_fwd_reset();
-      conclude();
+    forever begin
+      @(test_start);
+      if (current_test == 2) begin
+        test_cfg_reset();
+        -> test_end;
+      end
     end
   end
 
   initial begin
-    @(start_event);
-    if (test_name == "resets_together") begin
-      test_resets_together();
-      conclude();
+    forever begin
+      @(test_start);
+      if (current_test == 3) begin
+        test_fwd_reset();
+        -> test_end;
+      end
     end
   end
 
   initial begin
-    @(start_event);
-    if (test_name == "reset_phase") begin
-      test_reset_phase();
-      conclude();
+    forever begin
+      @(test_start);
+      if (current_test == 4) begin
+        test_resets_together();
+        -> test_end;
+      end
     end
   end
 
   initial begin
-    @(start_event);
-    if (test_name == "cplane_errors") begin
-      test_cplane_errors();
-      conclude();
+    forever begin
+      @(test_start);
+      if (current_test == 5) begin
+        test_reset_phase();
+        -> test_end;
+      end
     end
   end
 
   initial begin
-    @(start_event);
-    if (test_name == "backpressure") begin
-      test_backpressure();
-      conclude();
+    forever begin
+      @(test_start);
+      if (current_test == 6) begin
+        test_cplane_errors();
+        -> test_end;
+      end
     end
   end
 
   initial begin
-    @(start_event);
-    if (test_name == "fwd_stop") begin
-      test_fwd_stop();
-      conclude();
+    forever begin
+      @(test_start);
+      if (current_test == 7) begin
+        test_backpressure();
+        -> test_end;
+      end
     end
   end
 
   initial begin
-    @(start_event);
-    if (test_name == "relock") begin
-      test_relock();
-      conclude();
+    forever begin
+      @(test_start);
+      if (current_test == 8) begin
+        test_fwd_stop();
+        -> test_end;
+      end
     end
   end
 
   initial begin
-    @(start_event);
-    if (test_name == "queue_reuse") begin
-      test_queue_reuse();
-      conclude();
+    forever begin
+      @(test_start);
+      if (current_test == 9) begin
+        test_relock();
+        -> test_end;
+      end
     end
   end
 
   initial begin
-    @(start_event);
-    if (test_name == "registers") begin
-      test_registers();
-      conclude();
+    forever begin
+      @(test_start);
+      if (current_test == 10) begin
+        test_queue_reuse();
+        -> test_end;
+      end
     end
   end
 
   initial begin
-    @(start_event);
-    case (test_name)
-      "workload", "core_reset", "cfg_reset", "fwd_reset", "resets_together", "reset_phase", "cplane_errors", "backpressure", "fwd_stop", "relock", "registers", "queue_reuse": ;
-      default: fail({"unknown test ", test_name});
-    endcase
+    forever begin
+      @(test_start);
+      if (current_test == 11) begin
+        test_registers();
+        -> test_end;
+      end
+    end
+  end
+
+  initial begin
+    forever begin
+      @(test_start);
+      if (current_test == 12) begin
+        test_arrival_order();
+        -> test_end;
+      end
+    end
   end
 
 endmodule
