module fhc_slice_tb;
  import fhc_model::*;

  // pins
  logic        core_clk = 1'b0;
  logic        cfg_phase = 1'b0;
  logic        fwd_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        fwd_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] lane_data[4];
  logic        lane_ctrl[4];
  logic        fft_td_valid;
  logic [2:0]  fft_td_tag;
  logic [15:0] fft_td_i;
  logic [15:0] fft_td_q;
  logic        fft_td_sof;
  logic        fft_fd_valid = 1'b0;
  logic [2:0]  fft_fd_tag = '0;
  logic [63:0] fft_fd_iq = '0;
  logic        fft_fd_first = 1'b0;
  logic [63:0] cp_tdata = '0;
  logic [7:0]  cp_tkeep = '0;
  logic        cp_tlast = 1'b0;
  logic        cp_tvalid = 1'b0;
  logic        cp_tready;
  logic [63:0] up_tdata;
  logic [7:0]  up_tkeep;
  logic        up_tlast;
  logic        up_tvalid;
  logic        up_tready = 1'b0;
  logic [11:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic        sym_strobe = 1'b0;

  fhc_slice dut (
    .core_clk     (core_clk),
    .cfg_phase    (cfg_phase),
    .fwd_clk      (fwd_clk),
    .scan_clk     (scan_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .fwd_rst_n    (fwd_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .lane0_data   (lane_data[0]),
    .lane0_ctrl   (lane_ctrl[0]),
    .lane1_data   (lane_data[1]),
    .lane1_ctrl   (lane_ctrl[1]),
    .lane2_data   (lane_data[2]),
    .lane2_ctrl   (lane_ctrl[2]),
    .lane3_data   (lane_data[3]),
    .lane3_ctrl   (lane_ctrl[3]),
    .fft_td_valid (fft_td_valid),
    .fft_td_tag   (fft_td_tag),
    .fft_td_i     (fft_td_i),
    .fft_td_q     (fft_td_q),
    .fft_td_sof   (fft_td_sof),
    .fft_fd_valid (fft_fd_valid),
    .fft_fd_tag   (fft_fd_tag),
    .fft_fd_iq    (fft_fd_iq),
    .fft_fd_first (fft_fd_first),
    .cp_tdata     (cp_tdata),
    .cp_tkeep     (cp_tkeep),
    .cp_tlast     (cp_tlast),
    .cp_tvalid    (cp_tvalid),
    .cp_tready    (cp_tready),
    .up_tdata     (up_tdata),
    .up_tkeep     (up_tkeep),
    .up_tlast     (up_tlast),
    .up_tvalid    (up_tvalid),
    .up_tready    (up_tready),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .sym_strobe   (sym_strobe)
  );

  // registers and counters
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] PACKET = 12'h008;
  localparam logic [11:0] SYM_LOAD = 12'h00C;
  localparam logic [11:0] SYM_NOW = 12'h010;
  localparam logic [11:0] LANE_STATUS = 12'h014;
  localparam logic [11:0] RELOCK = 12'h020;
  localparam logic [11:0] CP_RX = 12'h030;
  localparam logic [11:0] CP_ERR = 12'h034;
  localparam logic [11:0] CP_UNKNOWN = 12'h038;
  localparam logic [11:0] CP_LATE = 12'h03C;
  localparam logic [11:0] TRK_MISS = 12'h040;
  localparam logic [11:0] UP_TX = 12'h044;
  localparam logic [11:0] UP_OVERRUN = 12'h048;
  localparam logic [11:0] EAXC = 12'h080;

  localparam int TICK_DELAY_PS = 60;
  localparam int FD_DELAY = 24;
  localparam int ENTRIES_MIN = 16;
  localparam int ENTRIES_MAX = 48;

  string test_name;
  real period_ns;
  real core_period_ps;
  real fwd_period_ps;
  longint unsigned cycle = 0;
  longint unsigned watchdog_cycles = 100000;
  logic tick = 1'b0;
  bit cfg_tick;
  event cfg_event;
  event strobe_event;
  int errors = 0;
  bit verbose = 1'b0;
  bit monitors_on = 1'b0;
  int pending_entries = 0;
  int released_cycles = 0;
  string first_error = "";

  uplane_model model;
  register_model registers;

  // failure reporting
  function automatic void fail(string reason);
    if (errors == 0)
      first_error = reason;
    errors++;
    $display("ERROR %0t ps cycle %0d: %s", $realtime / 1ps, cycle, reason);
    finish_run();
  endfunction

  function automatic void finish_run();
    print_latency();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endfunction

  // core clock with a tick just after each rising edge
  initial begin
    longint now_ps;
    longint target;
    longint half;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9042245;
    core_period_ps = period_ns * 1000.0;
    fwd_period_ps = core_period_ps * 18.0 / 5.0;
    now_ps = 0;
    half = 0;
    forever begin
      target = 1000 + longint'(real'(half) * core_period_ps / 2.0);
      #((target - now_ps) * 1ps);
      now_ps = target;
      core_clk = ~core_clk;
      if (core_clk) begin
        #(TICK_DELAY_PS * 1ps);
        now_ps += TICK_DELAY_PS;
        tick = 1'b1;
      end else begin
        tick = 1'b0;
      end
      half++;
    end
  end

  // scan clock runs but is unused in the functional mode
  initial begin
    forever begin
      #(2500 * 1ps);
      scan_clk = ~scan_clk;
    end
  end

  // lane stream generator
  int lane_frame[4];
  int lane_unit[4];
  bit lane_second[4];
  int lane_slip[4];
  int lane_corrupt[4];
  bit marker_missing[4][int];
  bit marker_misplaced[4][int];
  bit misplace_on_lock[4];
  logic [31:0] lane_word[4];
  logic [1:0] lane_word_ctrl[4];
  int frame_base[4] = '{250, 247, 244, 241};
  int sample_number[8][logic [31:0]];
  longint sample_pin_ps[8][4096];
  bit sample_any[8][int];
  longint edge_nominal_ps;

  // a misplaced marker takes the place of sample 28 of carrier A
  localparam int MISPLACED_UNIT = 61;

  function automatic void make_word(int lane);
    int frame;
    int unit;
    int carrier;
    int number;
    int numbered;
    frame = lane_frame[lane];
    unit = lane_unit[lane];
    numbered = frame + frame_base[lane];
    lane_word_ctrl[lane] = 2'b00;
    if (unit == 0) begin
      lane_word[lane] = {16'h50BC, 8'(numbered / 256), 8'(numbered)};
      lane_word_ctrl[lane] = 2'b10;
      if (lane_corrupt[lane] > 0 || marker_missing[lane].exists(frame)) begin
        lane_word[lane][31:16] = 16'h1234;
        lane_word_ctrl[lane] = 2'b00;
        if (lane_corrupt[lane] > 0)
          lane_corrupt[lane]--;
      end
    end else if (unit >= 5 && unit <= 68) begin
      carrier = 2 * lane + ((unit - 5) % 2);
      number = frame * 32 + (unit - 5) / 2;
      lane_word[lane] = sample_value(carrier, number);
      sample_number[carrier][lane_word[lane]] = number;
      sample_pin_ps[carrier][number % 4096] = edge_nominal_ps;
      if (unit == MISPLACED_UNIT && marker_misplaced[lane].exists(frame)) begin
        lane_word[lane] = {16'h50BC, 16'(number)};
        lane_word_ctrl[lane] = 2'b10;
        sample_any[carrier][number] = 1'b1;
      end
    end else begin
      lane_word[lane] = $urandom;
    end
  endfunction

  // the half for the next edge: {ctrl, data}
  function automatic logic [16:0] next_half(int lane);
    logic [16:0] half;
    if (lane_slip[lane] > 0) begin
      lane_slip[lane]--;
      return {1'b0, 16'(lane_frame[lane])};
    end
    if (!lane_second[lane]) begin
      make_word(lane);
      half = {lane_word_ctrl[lane][1], lane_word[lane][31:16]};
      lane_second[lane] = 1'b1;
    end else begin
      half = {lane_word_ctrl[lane][0], lane_word[lane][15:0]};
      lane_second[lane] = 1'b0;
      lane_unit[lane]++;
      if (lane_unit[lane] == 80) begin
        lane_unit[lane] = 0;
        lane_frame[lane]++;
      end
    end
    return half;
  endfunction

  // fwd_clk with bounded phase wander, data centred between edges
  int wander_amplitude_ps = 1500;
  bit fwd_stop_request = 1'b0;
  int fwd_stop_unit = -1;
  int fwd_burst_halves = 0;
  real fwd_burst_period_ps;
  bit fwd_stopped = 1'b0;
  int fwd_reset_request = 0;
  longint unsigned fwd_edges = 0;

  function automatic longint wander(longint half);
    longint phase;
    longint span;
    if (wander_amplitude_ps == 0)
      return 0;
    span = 4 * longint'(wander_amplitude_ps);
    phase = half % span;
    if (phase < span / 2)
      return phase - wander_amplitude_ps;
    return 3 * wander_amplitude_ps - phase;
  endfunction

  initial begin
    longint now_ps;
    longint origin_ps;
    longint half;
    longint this_edge;
    longint next_edge;
    longint last_edge;
    logic [16:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      lane_frame[lane] = 0;
      lane_unit[lane] = 0;
      lane_second[lane] = 1'b0;
      lane_slip[lane] = 0;
      lane_corrupt[lane] = 0;
      lane_data[lane] = '0;
      lane_ctrl[lane] = 1'b0;
    end
    #(1 * 1ps);
    now_ps = 1;
    origin_ps = 5777;
    half = 0;
    last_edge = 0;
    forever begin
      this_edge = origin_ps + longint'(real'(half) * fwd_period_ps / 2.0) + wander(half);
      next_edge = origin_ps + longint'(real'(half + 1) * fwd_period_ps / 2.0) + wander(half + 1);

      // a fast burst moves the schedule, which then continues from the last fast edge
      if (fwd_burst_halves > 0) begin
        this_edge = last_edge + longint'(fwd_burst_period_ps / 2.0);
        next_edge = this_edge + longint'(fwd_burst_period_ps / 2.0);
        origin_ps = this_edge - longint'(real'(half) * fwd_period_ps / 2.0) - wander(half);
        fwd_burst_halves--;
      end

      // data for this edge changes midway from the previous one
      #((this_edge - (next_edge - this_edge) / 2 - now_ps) * 1ps);
      now_ps = this_edge - (next_edge - this_edge) / 2;
      edge_nominal_ps = this_edge - wander(half);
      for (int lane = 0; lane < 4; lane++) begin
        value = next_half(lane);
        lane_ctrl[lane] = value[16];
        lane_data[lane] = value[15:0];
      end
      #((this_edge - now_ps) * 1ps);
      now_ps = this_edge;
      last_edge = this_edge;
      fwd_clk = (half % 2 == 0);
      if (fwd_clk)
        fwd_edges++;

      // stop low after a falling edge, and restart on the same schedule shifted
      if (!fwd_clk && fwd_stop_request && (fwd_stop_unit < 0 || lane_unit[0] == fwd_stop_unit)) begin
        longint stopped_at;
        stopped_at = now_ps;
        fwd_stopped = 1'b1;
        wait (!fwd_stop_request);
        fwd_stopped = 1'b0;
        now_ps = longint'($realtime / 1ps);
        origin_ps += now_ps - stopped_at;
      end

      // fwd reset of four rising edges while the clock runs
      if (fwd_clk && fwd_reset_request > 0) begin
        #(100 * 1ps);
        now_ps += 100;
        if (fwd_rst_n) begin
          fwd_rst_n = 1'b0;
        end else begin
          fwd_reset_request--;
          if (fwd_reset_request == 0)
            fwd_rst_n = 1'b1;
        end
      end
      half++;
    end
  end

  // symbol timing
  int sym_period = 1000;
  bit strobes_on = 1'b0;
  longint unsigned next_strobe = 0;
  int sym_now = 0;
  longint unsigned strobe_cycle = 0;
  int strobe_count = 0;
  bit check_deadlines = 1'b1;

  // fft engine plan for each symbol
  int fd_prbs[8] = '{default: 12};
  bit [7:0] fd_carriers = 8'hFF;
  bit [7:0] fd_skip = 8'h00;
  int fd_order[8] = '{0, 1, 2, 3, 4, 5, 6, 7};
  int fd_extra_pairs = 0;
  int fd_abandon_carrier = -1;
  int fd_abandon_pairs = 0;
  bit fd_gaps = 1'b0;
  int fd_run = -1;
  int fd_pair = 0;
  int fd_symbol = 0;
  int fd_carrier = 0;
  int fd_limit = 0;
  int fd_total = 0;
  int fd_scale = 0;
  logic [63:0] fd_pairs[6];
  prb_bytes_t fd_written[$];
  longint unsigned fd_stream_cycles = 0;
  bit fd_counting = 1'b0;

  // c-plane driver
  cplane_message cp_queue[$];
  cplane_message cp_current;
  int cp_beat = 0;
  int cp_gap = 0;
  bit cp_random_gaps = 1'b0;
  bit cp_ready_seen = 1'b0;
  longint unsigned cp_stall_cycles = 0;

  // u-plane monitor
  int up_mode = 0;
  longint unsigned up_low_until = 0;
  byte_queue_t up_bytes;
  bit up_was_waiting = 1'b0;
  logic [63:0] up_last_data;
  logic [7:0] up_last_keep;
  logic up_last_last;
  int up_packets = 0;
  longint unsigned up_last_beat = 0;
  int up_prbs = 0;
  bit up_ignore = 1'b0;
  longint unsigned section_first_cycle[int];
  longint unsigned section_last_cycle[int];
  int section_packets[int];

  // time-domain monitor
  bit td_in_sync[8];
  int td_next[8];
  longint unsigned td_last_cycle[8];
  longint td_latency_min[8];
  longint td_latency_max[8];
  int td_episodes[8];
  int td_frame_base = -1;
  bit [3:0] lane_disturbed = 4'h0;
  longint unsigned td_window_start = 0;
  longint unsigned td_window_samples = 0;
  bit td_window_open = 1'b0;
  bit core_reset_window = 1'b0;
  longint unsigned core_reset_cycle = 0;

  function automatic bit expected_sof(int carrier, int number);
    return (number % 32 == 0) && ((number / 32 + frame_base[carrier / 2]) % 256 == 0);
  endfunction

  function automatic void td_desync(int carrier);
    td_in_sync[carrier] = 1'b0;
  endfunction

  function automatic void td_monitor();
    logic [31:0] value;
    int carrier;
    int number;
    longint latency;

    // a synchronized carrier that misses its slot has dropped a sample
    for (int c = 0; c < 8; c++)
      if (td_in_sync[c] && cycle >= td_last_cycle[c] + 9 && !(fft_td_valid && fft_td_tag == 3'(c))) begin
        if (!lane_disturbed[c / 2] && !core_reset_window)
          fail($sformatf("carrier %0d: sample %0d missing at its slot", c, td_next[c]));
        td_desync(c);
      end
    if (core_reset_window && cycle >= core_reset_cycle + 4 && fft_td_valid)
      fail("fft_td_valid high during the core reset");
    if (!fft_td_valid)
      return;
    carrier = int'(fft_td_tag);
    value = {fft_td_i, fft_td_q};
    if (!registers.control[carrier / 2] && !lane_disturbed[carrier / 2]) begin
      fail($sformatf("fft_td_valid for carrier %0d of a disabled lane", carrier));
      return;
    end
    if (td_window_open)
      td_window_samples++;

    // every carrier keeps its cycle of the 9-cycle frame
    if (td_frame_base < 0)
      td_frame_base = int'((cycle + 9 - longint'(carrier)) % 9);
    else if (int'((cycle + 9 - longint'(carrier)) % 9) != td_frame_base)
      fail($sformatf("carrier %0d in the wrong cycle of the 9-cycle frame", carrier));

    if (td_in_sync[carrier]) begin
      if ((value === sample_value(carrier, td_next[carrier]) || sample_any[carrier].exists(td_next[carrier]))
          && fft_td_sof === expected_sof(carrier, td_next[carrier]) && cycle == td_last_cycle[carrier] + 9) begin
        number = td_next[carrier];
      end else begin
        if (!lane_disturbed[carrier / 2])
          fail($sformatf("carrier %0d: sample %0d expected %h sof %0d, seen %h sof %0d", carrier, td_next[carrier],
                         sample_value(carrier, td_next[carrier]), expected_sof(carrier, td_next[carrier]), value, fft_td_sof));
        td_desync(carrier);
      end
    end
    if (!td_in_sync[carrier]) begin
      if (!sample_number[carrier].exists(value)) begin
        if (!lane_disturbed[carrier / 2])
          fail($sformatf("carrier %0d: sample %h was never sent", carrier, value));
        return;
      end
      number = sample_number[carrier][value];
      if (fft_td_sof !== expected_sof(carrier, number)) begin
        fail($sformatf("carrier %0d: sample %0d sof %0d", carrier, number, fft_td_sof));
        return;
      end
      td_in_sync[carrier] = 1'b1;
      td_episodes[carrier]++;
      td_latency_min[carrier] = 64'h7fffffff;
      td_latency_max[carrier] = 0;

      // a misplaced marker in the first basic frame of a new lock
      if (carrier % 2 == 0 && misplace_on_lock[carrier / 2]) begin
        misplace_on_lock[carrier / 2] = 1'b0;
        if (number % 32 != 0 || lane_frame[carrier / 2] != number / 32 || lane_unit[carrier / 2] >= MISPLACED_UNIT - 8)
          fail($sformatf("bench error: lane %0d locked at sample %0d, generator at frame %0d unit %0d", carrier / 2, number,
                         lane_frame[carrier / 2], lane_unit[carrier / 2]));
        marker_misplaced[carrier / 2][number / 32] = 1'b1;
      end
    end

    // the first sample of each basic frame leaves at a fixed time after its nominal pin time
    if (number % 32 == 0) begin
      latency = longint'($realtime / 1ps) - TICK_DELAY_PS - sample_pin_ps[carrier][number % 4096];
      if (latency < td_latency_min[carrier])
        td_latency_min[carrier] = latency;
      if (latency > td_latency_max[carrier])
        td_latency_max[carrier] = latency;
      if (td_latency_max[carrier] - td_latency_min[carrier] > 4)
        fail($sformatf("carrier %0d: TD latency moved from %0d to %0d ps", carrier, td_latency_min[carrier], latency));
    end
    td_next[carrier] = number + 1;
    td_last_cycle[carrier] = cycle;
  endfunction

  // random pairs, one scale per PRB so that every exponent occurs
  function automatic logic [63:0] random_pair(int scale);
    logic [63:0] pair;
    logic signed [15:0] value;
    for (int n = 0; n < 4; n++) begin
      value = 16'($urandom);
      if (scale == 9)
        value = ($urandom % 2 == 1) ? 16'sh7FFF : -16'sh8000;
      else
        value = value >>> scale;
      pair[16 * n +: 16] = value;
    end
    return pair;
  endfunction

  function automatic bit fd_next_run();
    while (1) begin
      fd_run++;
      if (fd_run >= 8) begin
        fd_run = -1;
        return 1'b0;
      end
      fd_carrier = fd_order[fd_run];
      if (fd_carriers[fd_carrier] && !fd_skip[fd_carrier] && fd_prbs[fd_carrier] > 0)
        break;
    end
    fd_pair = 0;
    fd_limit = 6 * fd_prbs[fd_carrier];
    if (fd_carrier == fd_abandon_carrier)
      fd_limit = fd_abandon_pairs;
    fd_total = fd_limit + ((fd_limit == PAIRS_PER_CARRIER) ? fd_extra_pairs : 0);
    fd_written.delete();
    return 1'b1;
  endfunction

  function automatic void fd_drive();
    fft_fd_valid = 1'b0;
    fft_fd_first = 1'b0;
    if (fd_run < 0)
      return;
    if (fd_gaps && ($urandom % 8 == 0))
      return;
    if (fd_pair == 0)
      fd_scale = $urandom % 10;
    fft_fd_valid = 1'b1;
    fft_fd_tag = 3'(fd_carrier);
    fft_fd_first = (fd_pair == 0);
    fft_fd_iq = random_pair(fd_scale);
    if (fd_counting)
      fd_stream_cycles++;
    if (fd_pair < fd_limit) begin
      fd_pairs[fd_pair % 6] = fft_fd_iq;
      if (fd_pair % 6 == 5) begin
        fd_written.push_back(compress_prb(fd_pairs));
        model.written(fd_carrier, fd_symbol, fd_written);
        fd_scale = $urandom % 10;
      end
    end
    fd_pair++;
    if (fd_pair >= fd_total) begin
      model.written(fd_carrier, fd_symbol, fd_written);
      void'(fd_next_run());
    end
  endfunction

  function automatic void fd_start(int symbol);
    if (fd_run >= 0)
      model.written(fd_carrier, fd_symbol, fd_written);
    fd_symbol = symbol;
    fd_run = -1;
    void'(fd_next_run());
  endfunction

  // c-plane beats
  function automatic void cp_drive(bit reset_now);
    string problem;

    // a beat driven in the last cycle went in at this edge if cp_tready was high in that cycle
    if (cp_tvalid && cp_ready_seen && !reset_now) begin
      if (cp_tlast) begin
        problem = model.accept(cp_current, sym_now);
        if (problem != "")
          fail(problem);
        cp_current = null;
      end else begin
        cp_beat++;
      end
    end
    cp_tvalid = 1'b0;
    if (cp_current == null && cp_queue.size() > 0) begin
      cp_current = cp_queue.pop_front();
      cp_beat = 0;
      cp_gap = cp_current.gap_before;
    end
    if (cp_current == null)
      return;
    if (cp_gap > 0) begin
      cp_gap--;
      return;
    end
    if (cp_random_gaps && cp_beat > 0 && ($urandom % 6 == 0))
      return;
    cp_tvalid = 1'b1;
    cp_tdata = cp_current.data[cp_beat];
    cp_tkeep = cp_current.keep[cp_beat];
    cp_tlast = cp_current.last[cp_beat];
    if (!cp_tready)
      cp_stall_cycles++;
  endfunction

  function automatic void cp_sample();
    cp_ready_seen = cp_tready;
  endfunction

  // u-plane beats
  function automatic void up_monitor();
    bit ready;
    string problem;
    int bytes_in_beat;
    int section_id;
    if (core_reset_window && cycle >= core_reset_cycle + 4 && up_tvalid)
      fail("up_tvalid high during the core reset");

    // a waiting beat stays put until taken
    if (up_was_waiting && !core_reset_window)
      if (!up_tvalid || up_tdata !== up_last_data || up_tkeep !== up_last_keep || up_tlast !== up_last_last)
        fail("up_* changed while waiting for up_tready");
    case (up_mode)
      0: ready = 1'b1;
      1: ready = ($urandom % 4 != 0);
      default: ready = (cycle >= up_low_until);
    endcase
    up_tready = ready;
    up_was_waiting = up_tvalid && !ready;
    up_last_data = up_tdata;
    up_last_keep = up_tkeep;
    up_last_last = up_tlast;
    if (!(up_tvalid && ready))
      return;
    up_last_beat = cycle;
    if (up_tkeep == 8'h00 || (!up_tlast && up_tkeep != 8'hFF) || ((up_tkeep & (up_tkeep + 8'h01)) != 8'h00)) begin
      fail($sformatf("up_tkeep %h with up_tlast %0d", up_tkeep, up_tlast));
      return;
    end
    bytes_in_beat = 0;
    for (int n = 0; n < 8; n++)
      if (up_tkeep[n]) begin
        up_bytes.push_back(up_tdata[8 * n +: 8]);
        bytes_in_beat++;
      end
    if (!up_tlast)
      return;
    if (verbose)
      $display("cycle %0d: packet eAxC %h seq %0d symbol %h%h%h section %h%h startPrbu %0d numPrbu %0d", cycle, {up_bytes[4], up_bytes[5]},
               up_bytes[6], up_bytes[9], up_bytes[10], up_bytes[11], up_bytes[12], up_bytes[13][7:4], {up_bytes[13][1:0], up_bytes[14]},
               up_bytes[15]);
    if (!up_ignore) begin
      problem = model.check_packet(up_bytes);
      if (problem != "")
        fail(problem);
      else begin
        up_packets++;
        up_prbs += int'(up_bytes[15]);
        section_id = int'({up_bytes[12], up_bytes[13][7:4]});
        if (!section_packets.exists(section_id)) begin
          section_first_cycle[section_id] = cycle;
          section_packets[section_id] = 0;
        end
        section_packets[section_id]++;
        section_last_cycle[section_id] = cycle;
      end
    end
    up_bytes.delete();
  endfunction

  // strobes, symbol counter mirror and the start of each symbol's fft output
  function automatic void symbol_step();
    string problem;
    if (cfg_tick && sym_strobe)
      sym_strobe = 1'b0;
    if (cycle == strobe_cycle + FD_DELAY && strobe_count > 0)
      fd_start(sym_now);
    if (!(strobes_on && cfg_tick && cycle >= next_strobe))
      return;
    sym_strobe = 1'b1;
    if (verbose)
      $display("cycle %0d: strobe", cycle);
    if (strobe_count > 0) begin
      model.symbol_end(sym_now);
      if (check_deadlines) begin
        problem = model.overdue(symbol_wrap(sym_now - 1));
        if (problem != "")
          fail({"late release: ", problem});
      end
    end
    if (registers.armed)
      sym_now = symbol_index(registers.sym_load[23:0]);
    else
      sym_now = symbol_wrap(sym_now + 1);
    registers.strobe();
    strobe_cycle = cycle;
    strobe_count++;
    next_strobe = cycle + sym_period;
    -> strobe_event;
  endfunction

  // AXI4-Lite outputs as seen at the last tick, and cfg_phase in the cycle that the edge ends
  logic [40:0] axi_outputs;
  logic [40:0] axi_outputs_before;
  logic phase_before;

  // one core cycle, just after the rising edge
  always @(posedge tick) begin
    cycle++;
    model.now_cycle = longint'(cycle);
    phase_before = cfg_phase;
    cfg_tick = (cycle % 2 == 0);
    cfg_phase = (cycle % 2 == 1);
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (core_reset_window && cycle >= core_reset_cycle + 4 && cp_tready)
      fail("cp_tready high during the core reset");

    // outputs are judged once the first core reset has acted
    if (!monitors_on) begin
      released_cycles = core_rst_n ? released_cycles + 1 : 0;
      monitors_on = released_cycles >= 8;
    end
    if (monitors_on && ($isunknown(fft_td_valid) || $isunknown(up_tvalid) || $isunknown(cp_tready)))
      fail($sformatf("control output unknown: fft_td_valid %b up_tvalid %b cp_tready %b", fft_td_valid, up_tvalid, cp_tready));
    if (monitors_on && cfg_tick && cfg_rst_n && $isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}))
      fail("AXI4-Lite control output unknown");

    // Every AXI4-Lite output is a cfg_clk register, so none may change on a core_clk edge that ends a cycle with
    // cfg_phase low. The divider has no reset and takes its phase from the pin, so this holds from the third edge.
    axi_outputs = {axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp, axil_rdata};
    if (cycle >= 3 && !phase_before && axi_outputs !== axi_outputs_before)
      fail($sformatf("AXI4-Lite outputs changed on the core_clk edge after a cycle with cfg_phase low: %h to %h", axi_outputs_before,
                     axi_outputs));
    axi_outputs_before = axi_outputs;
    if (monitors_on) begin
      td_monitor();
      up_monitor();
    end
    cp_drive(core_reset_window);
    cp_sample();
    fd_drive();
    symbol_step();
    if (cfg_tick)
      -> cfg_event;
  end

  int axi_timeout = 2000;

  task automatic cfg_wait(int count = 1);
    repeat (count) @(cfg_event);
  endtask

  task automatic core_wait(int count = 1);
    repeat (count) @(posedge tick);
  endtask

  // requests to the AXI4-Lite engine
  bit axi_pending = 1'b0;
  bit axi_is_write;
  logic [11:0] axi_address;
  logic [31:0] axi_data;
  logic [3:0] axi_strobe;
  logic [31:0] axi_result;
  int axi_response;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output int response);
    axi_is_write = 1'b1;
    axi_address = address;
    axi_data = data;
    axi_strobe = strobe;
    axi_pending = 1'b1;
    wait (!axi_pending);
    response = axi_response;
    if (response == 0 || address == SYM_LOAD)
      void'(registers.write(address, data, strobe));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int response);
    axi_is_write = 1'b0;
    axi_address = address;
    axi_pending = 1'b1;
    wait (!axi_pending);
    data = axi_result;
    response = axi_response;
  endtask

  // one access at a time, each channel handshake on a cfg_clk tick
  initial begin
    bit address_taken;
    bit data_taken;
    bit address_now;
    bit data_now;
    bit done;
    int waited;
    forever begin
      wait (axi_pending);
      @(cfg_event);
      waited = 0;
      if (axi_is_write) begin
        axil_awaddr = axi_address;
        axil_awvalid = 1'b1;
        axil_wdata = axi_data;
        axil_wstrb = axi_strobe;
        axil_wvalid = 1'b1;
        axil_bready = 1'b1;
        address_taken = 1'b0;
        data_taken = 1'b0;
        while (!(address_taken && data_taken) && waited <= axi_timeout) begin
          address_now = axil_awvalid && axil_awready;
          data_now = axil_wvalid && axil_wready;
          @(cfg_event);
          waited++;
          if (address_now) begin
            axil_awvalid = 1'b0;
            address_taken = 1'b1;
          end
          if (data_now) begin
            axil_wvalid = 1'b0;
            data_taken = 1'b1;
          end
        end
        done = 1'b0;
        while (!done && waited <= axi_timeout) begin
          done = axil_bvalid;
          axi_response = int'(axil_bresp);
          @(cfg_event);
          waited++;
        end
        axil_bready = 1'b0;
      end else begin
        axil_araddr = axi_address;
        axil_arvalid = 1'b1;
        axil_rready = 1'b1;
        address_now = 1'b0;
        while (!address_now && waited <= axi_timeout) begin
          address_now = axil_arready;
          @(cfg_event);
          waited++;
        end
        axil_arvalid = 1'b0;
        done = 1'b0;
        while (!done && waited <= axi_timeout) begin
          done = axil_rvalid;
          axi_result = axil_rdata;
          axi_response = int'(axil_rresp);
          @(cfg_event);
          waited++;
        end
        axil_rready = 1'b0;
      end
      if (waited > axi_timeout) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_arvalid = 1'b0;
        fail($sformatf("AXI %s of %h not answered", axi_is_write ? "write" : "read", axi_address));
      end
      axi_pending = 1'b0;
    end
  end

  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    int response;
    axi_write(address, data, 4'hF, response);
    if (response != 0)
      fail($sformatf("write of %h to %h answered %0d", data, address, response));
    if (address >= EAXC && address < EAXC + 32)
      registers.copy_table(model.table_id, model.table_valid);
    if (address == CONTROL)
      model.enabled = data[8];
    if (address == PACKET)
      model.max_prb = int'(data[6:0]);
  endtask

  task automatic read_ok(logic [11:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != 0)
      fail($sformatf("read of %h answered %0d", address, response));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h", name, data & mask, expected & mask));
  endtask

  function automatic logic [31:0] saturated(int count);
    return (count > 65535) ? 65535 : count;
  endfunction

  // every event counter against the model
  task automatic check_counters(int relocks[4]);
    for (int lane = 0; lane < 4; lane++)
      if (relocks[lane] >= 0)
        expect_register(RELOCK + 12'(4 * lane), saturated(relocks[lane]), 32'hFFFF, $sformatf("RELOCK_%0d", lane));
    expect_register(CP_RX, saturated(model.count_rx), 32'hFFFF, "CP_RX");
    expect_register(CP_ERR, saturated(model.count_err), 32'hFFFF, "CP_ERR");
    expect_register(CP_UNKNOWN, saturated(model.count_unknown), 32'hFFFF, "CP_UNKNOWN");
    expect_register(CP_LATE, saturated(model.count_late), 32'hFFFF, "CP_LATE");
    expect_register(UP_TX, saturated(model.count_tx), 32'hFFFF, "UP_TX");
    expect_register(TRK_MISS, saturated(model.count_miss), 32'hFFFF, "TRK_MISS");
    expect_register(UP_OVERRUN, saturated(model.count_overrun), 32'hFFFF, "UP_OVERRUN");
  endtask

  // sticky lane flags at position 8 (overflow) or 12 (underflow); W1C needs byte strobe 1 and clears each lane alone
  task automatic clear_lane_flags(int position, logic [3:0] flags, string name);
    logic [31:0] data;
    logic [3:0] remaining;
    int response;
    read_ok(LANE_STATUS, data);
    if (data[position +: 4] !== flags)
      fail($sformatf("LANE_STATUS %s flags %b, expected %b", name, data[position +: 4], flags));
    axi_write(LANE_STATUS, 32'h0000_FF00, 4'hD, response);
    read_ok(LANE_STATUS, data);
    if (response != 0 || data[position +: 4] !== flags)
      fail($sformatf("LANE_STATUS %s flags %b after a write without byte 1", name, data[position +: 4]));
    remaining = flags;
    for (int lane = 0; lane < 4; lane++) begin
      axi_write(LANE_STATUS, 32'(1) << (position + lane), 4'h2, response);
      remaining[lane] = 1'b0;
      read_ok(LANE_STATUS, data);
      if (response != 0 || data[position +: 4] !== remaining)
        fail($sformatf("LANE_STATUS %s flags %b after W1C of lane %0d, expected %b", name, data[position +: 4], lane, remaining));
    end
  endtask

  task automatic expect_relocks(int relocks[4]);
    for (int lane = 0; lane < 4; lane++)
      expect_register(RELOCK + 12'(4 * lane), relocks[lane], 32'hFFFF, $sformatf("RELOCK_%0d", lane));
  endtask

  // a fast stretch of fwd_clk from the given unit of the lane frames
  task automatic fwd_burst(int unit, int cycles, real period_ps);
    wait (lane_unit[0] == unit);
    fwd_burst_period_ps = period_ps;
    fwd_burst_halves = 2 * cycles;
    wait (fwd_burst_halves == 0);
  endtask

  // common set-up
  function automatic logic [15:0] eaxc_id(int carrier);
    return 16'h0100 + 16'(carrier * 16'h0111);
  endfunction

  task automatic release_resets();
    core_wait(19);
    cfg_wait();
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    fwd_rst_n = 1'b1;
    fork
      check_core_release();
      check_cfg_release();
    join
    core_wait(14);
  endtask

  task automatic configure(logic [3:0] lanes, bit cplane);
    for (int c = 0; c < 8; c++)
      write_ok(EAXC + 12'(4 * c), {1'b1, 15'h0, eaxc_id(c)});
    write_ok(CONTROL, {23'h0, cplane, 4'h0, lanes});
  endtask

  // all carriers of the given lanes flow and are in sync
  task automatic wait_locked(logic [3:0] lanes, int limit = 4000);
    int waited;
    bit done;
    waited = 0;
    done = 1'b0;
    while (!done) begin
      core_wait(9);
      waited += 9;
      done = 1'b1;
      for (int c = 0; c < 8; c++)
        if (lanes[c / 2] && !td_in_sync[c])
          done = 1'b0;
      if (waited > limit) begin
        logic [31:0] status;
        read_ok(LANE_STATUS, status);
        fail($sformatf("lanes %b not locked after %0d cycles, LANE_STATUS %h, carriers in sync %b", lanes, limit, status,
                       {td_in_sync[7], td_in_sync[6], td_in_sync[5], td_in_sync[4], td_in_sync[3], td_in_sync[2], td_in_sync[1], td_in_sync[0]}));
        return;
      end
    end
  endtask

  // starts the symbol counter at index start and waits for that symbol
  task automatic start_symbols(int start);
    write_ok(SYM_LOAD, {8'h0, symbol_time(start)});
    next_strobe = cycle + 40;
    next_strobe += next_strobe % 2;
    strobes_on = 1'b1;
    @(strobe_event);
  endtask

  task automatic wait_symbols(int count);
    repeat (count) @(strobe_event);
  endtask

  task automatic strobe_now();
    next_strobe = cycle;
    @(strobe_event);
  endtask

  task automatic send(cplane_message message);
    cp_queue.push_back(message);
  endtask

  task automatic wait_cplane_idle();
    while (cp_queue.size() > 0 || cp_current != null)
      core_wait();
  endtask

  // one message with the given sections for a carrier
  function automatic cplane_message section_message(int carrier, int start, section_field_t sections[$]);
    return build_message(default_header(eaxc_id(carrier), start, sections.size()), sections);
  endfunction

  // late sections, which the scanner frees at once
  task automatic send_late(int count);
    section_field_t sections[$];
    int size;
    for (int m = 0; count > 0; m++) begin
      size = (count % 32 > 0) ? count % 32 : 32;
      sections.delete();
      for (int n = 0; n < size; n++)
        sections.push_back(default_section(n, n % 8, 1, 1));
      send(section_message(m % 8, symbol_wrap(sym_now - 100), sections));
      count -= size;
    end
  endtask

  // sections for one slot: three per eAxC, numSymbol 14
  task automatic send_slot(int slot_start);
    section_field_t sections[$];
    int bounds[4];
    if (slot_start % 14 != 0)
      fail($sformatf("bench error: slot start %0d", slot_start));
    for (int c = 0; c < 8; c++) begin
      bounds[0] = 0;
      bounds[1] = 1 + (c % 4);
      bounds[2] = bounds[1] + 3 + (c % 3);
      bounds[3] = fd_prbs[c];
      sections.delete();
      for (int s = 0; s < 3; s++)
        sections.push_back(default_section(16 * c + s + 1 + 256 * (slot_start % 7), bounds[s], bounds[s + 1] - bounds[s], 14));
      if (c % 2 == 0) begin
        send(section_message(c, slot_start, sections));
      end else begin
        for (int s = 0; s < 3; s++)
          send(section_message(c, slot_start, sections[s:s]));
      end
    end
  endtask

  // the remaining releases are sent and the counters agree
  task automatic drain_and_check(int relocks[4]);
    int waited;
    string problem;
    waited = 0;
    wait_cplane_idle();
    while (fd_run >= 0)
      core_wait();
    while ((model.open.size() > 0 || cycle < up_last_beat + 400) && waited < 20000) begin
      core_wait(10);
      waited += 10;
      model.close_truncated();
    end
    problem = model.overdue(sym_now);
    if (problem != "")
      fail({"never sent: ", problem});
    check_counters(relocks);
  endtask

  function automatic void print_latency();
    for (int c = 0; c < 8; c++)
      if (td_episodes[c] > 0)
        $display("td carrier %0d: %0d lock episodes, first sample of each basic frame from pin to fft_td_* in %0d to %0d ps", c, td_episodes[c],
                 td_latency_min[c], td_latency_max[c]);
  endfunction

  // first transfer after core_clk edge 5
  task automatic check_core_release();
    for (int edge_count = 1; edge_count <= 5; edge_count++) begin
      core_wait();
      if (edge_count <= 4 && cp_tready !== 1'b0)
        fail($sformatf("cp_tready high after core_clk edge %0d of the release, expected from edge 5", edge_count));
      if (edge_count == 5 && cp_tready !== 1'b1)
        fail("cp_tready still low after core_clk edge 5 of the release");
    end
  endtask

  // AXI4-Lite ready after cfg_clk edge 5
  function automatic void check_cfg_edge(int edge_count);
    logic [2:0] ready;
    ready = {axil_awready, axil_wready, axil_arready};
    if (edge_count >= 1 && edge_count <= 4 && ready !== 3'b000)
      fail($sformatf("AXI4-Lite ready %b after cfg_clk edge %0d of the release, expected from edge 5", ready, edge_count));
    if (edge_count == 5 && ready !== 3'b111)
      fail($sformatf("AXI4-Lite ready %b after cfg_clk edge 5 of the release, expected 111", ready));
  endfunction

  // The release must be made just after a cfg_event, so that the next one is the first cfg_clk edge.
  task automatic check_cfg_release();
    for (int edge_count = 1; edge_count <= 5; edge_count++) begin
      cfg_wait();
      check_cfg_edge(edge_count);
    end
  endtask

  // core reset of minimum length, with the next message presented as it ends
  task automatic core_reset_pulse(cplane_message next_message);
    core_wait();
    core_reset_window = 1'b1;
    core_reset_cycle = cycle;
    core_rst_n = 1'b0;
    up_ignore = 1'b1;
    cp_queue.delete();
    cp_current = null;
    cp_tvalid = 1'b0;
    core_wait(16);
    model.clear();
    model.clear_counters();
    for (int c = 0; c < 8; c++)
      td_desync(c);
    td_frame_base = -1;
    if (next_message != null)
      cp_queue.push_back(next_message);
    core_wait();
    core_rst_n = 1'b1;
    core_reset_window = 1'b0;
    up_bytes.delete();
    up_ignore = 1'b0;
    check_core_release();
  endtask

  // tests
  task automatic test_workload();
    int relocks[4] = '{0, 0, 0, 0};
    int slot;
    watchdog_cycles = 80000;
    sym_period = 1000;
    release_resets();
    configure(4'hF, 1'b1);
    wait_locked(4'hF);
    td_window_open = 1'b1;
    td_window_start = cycle;
    td_window_samples = 0;

    // first slot: frame 255 subframe 9 slot 0, so that the run crosses the counter wrap
    slot = SYMBOL_COUNT - 28;
    start_symbols(slot - 1);
    send_slot(slot);
    wait_symbols(1);
    fd_counting = 1'b1;
    for (int n = 0; n < 3; n++) begin
      if (n < 2)
        send_slot(symbol_wrap(slot + 14 * (n + 1)));
      wait_symbols(14);
    end
    fd_counting = 1'b0;
    strobes_on = 1'b0;
    $display("FIGURE td_samples_per_kcycle %0d", td_window_samples * 1000 / (cycle - td_window_start));
    drain_and_check(relocks);
    $display("FIGURE prb_per_kcycle %0d", longint'(up_prbs) * 1000 / fd_stream_cycles);
    $display("cycles with cp_tready low while a beat waited: %0d", cp_stall_cycles);
    expect_register(LANE_STATUS, 32'h0000_00FF, 32'h0000_FFFF, "LANE_STATUS");
  endtask

  task automatic test_core_reset();
    int relocks[4] = '{0, 0, 0, 0};
    section_field_t sections[$];
    cplane_message message;
    watchdog_cycles = 40000;
    sym_period = 1000;
    release_resets();
    configure(4'hF, 1'b1);
    wait_locked(4'hF);
    start_symbols(97);
    send_slot(symbol_wrap(sym_now + 1));
    wait_symbols(4);

    // mid-symbol, with packets and samples flowing
    core_wait(600);
    sections.delete();
    sections.push_back(default_section(77, 2, 5, 1));
    message = section_message(3, symbol_wrap(sym_now + 2), sections);
    core_reset_pulse(message);
    check_deadlines = 1'b0;
    wait_symbols(1);
    check_deadlines = 1'b1;
    wait_locked(4'hF);
    send_slot(symbol_wrap(sym_now + 2 - (sym_now + 2) % 14 + 14));
    wait_symbols(16);

    // a stall while several sections complete; they leave in C-plane order
    core_wait(150);
    up_mode = 2;
    up_low_until = cycle + 300;
    wait_symbols(4);
    strobes_on = 1'b0;
    drain_and_check(relocks);
    if (model.count_rx < 2)
      fail("message taken after the core reset was not accepted");
  endtask

  // one-symbol sections for every carrier in symbol start
  task automatic send_symbol(int start);
    section_field_t sections[$];
    for (int c = 0; c < 8; c++) begin
      sections.delete();
      sections.push_back(default_section(32 * c + 1 + start % 16, 0, 3 + c, 1));
      sections.push_back(default_section(32 * c + 17 + start % 16, 3 + c, fd_prbs[c] - 3 - c, 1));
      send(section_message(c, start, sections));
    end
  endtask

  task automatic test_cfg_reset();
    int relocks[4] = '{0, 0, 0, 0};
    logic [31:0] data;
    int response;
    int miss_base;
    int overrun_base;
    watchdog_cycles = 45000;
    sym_period = 1000;
    release_resets();
    configure(4'hF, 1'b1);
    write_ok(PACKET, 5);
    wait_locked(4'hF);
    start_symbols(71669);
    send_symbol(symbol_wrap(sym_now + 1));
    send_symbol(symbol_wrap(sym_now + 2));

    // waiting through the reset: symbol 12 is still ahead of the restarted counter, 71679 has then passed
    begin
      section_field_t sections[$];
      sections.push_back(default_section(900, 1, 4, 1));
      send(section_message(3, 12, sections));
      sections.delete();
      sections.push_back(default_section(901, 0, 2, 1));
      send(section_message(4, 71679, sections));
    end

    // Ten symbols from 71670, sent in the three before the reset, so that its entry then targets the next symbol.
    // Its symbols 71674 to 71679 (low 6 bits 58 to 63) land on symbols 2 to 7 of the restarted counter, so every
    // release after the reset fails the tag check.
    begin
      section_field_t sections[$];
      sections.push_back(default_section(903, 4, 4, 10));
      send(section_message(0, 71670, sections));
    end
    wait_symbols(3);

    // Sections for the next and the current symbol hold pending entries through the reset. The FFT never writes
    // PRB 200, so the second can only expire.
    begin
      section_field_t sections[$];
      sections.push_back(default_section(902, 0, 3, 1));
      send(section_message(6, symbol_wrap(sym_now + 1), sections));
      sections.delete();
      sections.push_back(default_section(904, 200, 3, 1));
      send(section_message(5, sym_now, sections));
    end

    // mid-symbol, lanes streaming, with a write whose response is pending when the reset arrives
    core_wait(300);
    if (!section_packets.exists(903) || section_packets[903] != 3)
      fail("bench error: the ten-symbol section must have been sent in its first three symbols before the cfg reset");
    strobes_on = 1'b0;
    axil_bready = 1'b0;
    axil_awaddr = PACKET;
    axil_awvalid = 1'b1;
    axil_wdata = 9;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    cfg_wait(4);
    cfg_rst_n = 1'b0;
    registers.reset();
    model.enabled = 1'b0;
    model.max_prb = 52;
    model.counter_jump(sym_now, 0);
    miss_base = model.count_miss;
    overrun_base = model.count_overrun;
    lane_disturbed = 4'hF;
    sym_now = 0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    for (int n = 0; n < 8; n++) begin
      if (n >= 3 && (axil_awready || axil_wready || axil_arready))
        fail("AXI4-Lite ready high during the cfg reset");
      if (n >= 3 && axil_bvalid)
        fail("AXI4-Lite response pending through the cfg reset");
      cfg_wait();
    end

    // the next access is presented as the reset ends and taken in the first cycle the slave accepts
    axil_araddr = PACKET;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    cfg_rst_n = 1'b1;
    data = 0;
    response = -1;
    for (int n = 0; n < 40 && response < 0; n++) begin
      bit taken;
      bit answered;

      check_cfg_edge(n);
      taken = axil_arvalid && axil_arready;
      answered = axil_rvalid && !axil_arvalid;
      data = axil_rdata;
      cfg_wait();
      if (taken)
        axil_arvalid = 1'b0;
      if (answered)
        response = int'(axil_rresp);
    end
    axil_rready = 1'b0;
    if (response != 0 || data != 52)
      fail($sformatf("first read after the cfg reset: PACKET %0d response %0d", data, response));
    expect_register(SYM_NOW, 0, 32'hFFFFFF, "SYM_NOW after the cfg reset");
    expect_register(CONTROL, 0, 32'hFFFFFFFF, "CONTROL after the cfg reset");
    expect_register(EAXC, 0, 32'hFFFFFFFF, "EAXC_0 after the cfg reset");
    expect_register(LANE_STATUS, 32'hF0, 32'hFF, "LANE_STATUS with the lanes disabled");
    expect_register(TRK_MISS, model.count_miss, 32'hFFFF, "TRK_MISS after the cfg reset");
    expect_register(UP_OVERRUN, model.count_overrun, 32'hFFFF, "UP_OVERRUN after the cfg reset");

    // configuration again, and a slot of traffic from the restarted counter
    for (int c = 0; c < 8; c++)
      td_desync(c);
    configure(4'hF, 1'b1);
    lane_disturbed = 4'h0;
    wait_locked(4'hF);
    strobes_on = 1'b1;
    next_strobe = cycle + 2;
    @(strobe_event);
    send_slot(symbol_wrap(sym_now + 13));

    // Section 904 expires at the first strobe, 902 and 903 at the second, and 903 overruns once in each of
    // symbols 2 to 7. The counters are read late in each symbol, after the FFT output.
    for (int strobes = 1; strobes <= 8; strobes++) begin
      int misses;
      int overruns;
      misses = (strobes >= 2) ? 3 : 1;
      overruns = (strobes >= 2) ? ((strobes < 7) ? strobes : 7) - 1 : 0;
      core_wait(700);
      if (model.count_miss != miss_base + misses || model.count_overrun != overrun_base + overruns)
        fail($sformatf("bench error: the model counts %0d misses and %0d overruns %0d strobes after the cfg reset, expected %0d and %0d",
                       model.count_miss - miss_base, model.count_overrun - overrun_base, strobes, misses, overruns));
      expect_register(TRK_MISS, model.count_miss, 32'hFFFF, $sformatf("TRK_MISS %0d strobes after the cfg reset", strobes));
      expect_register(UP_OVERRUN, model.count_overrun, 32'hFFFF, $sformatf("UP_OVERRUN %0d strobes after the cfg reset", strobes));
      wait_symbols(1);
    end
    wait_symbols(20);
    strobes_on = 1'b0;
    if (section_packets[903] != 3)
      fail($sformatf("section 903 sent %0d packets, expected only the 3 from before the cfg reset", section_packets[903]));

    // The ten-symbol section must have left its queue slot. Were it still live, the section beat that needs
    // arrival number 2,048 would wait for it.
    begin
      longint unsigned limit;
      limit = cycle + 4000;
      send_late(2048 + 32 - model.next_arrival);
      while ((cp_queue.size() > 0 || cp_current != null) && cycle < limit)
        core_wait();
      if (cp_current != null)
        fail($sformatf("C-plane held at arrival number %0d, with a section from before the cfg reset still live", model.next_arrival));
      core_wait(300);
    end
    drain_and_check(relocks);
  endtask

  task automatic test_fwd_reset();
    int relocks[4] = '{0, 0, 0, 0};
    watchdog_cycles = 30000;
    sym_period = 1000;
    up_mode = 1;
    release_resets();
    configure(4'hF, 1'b1);
    wait_locked(4'hF);
    start_symbols(2001);
    send_slot(symbol_wrap(sym_now + 1));
    wait_symbols(2);
    core_wait(333);

    // four fwd_clk cycles of reset; the lanes go down, not to hunt, so RELOCK stays 0, and relock; the u-plane is untouched
    lane_disturbed = 4'hF;
    fwd_reset_request = 4;
    wait (fwd_reset_request == 0);
    core_wait(4);
    expect_register(LANE_STATUS, 32'h0, 32'h0F, "LANE_STATUS locked bits after the fwd reset");
    for (int c = 0; c < 8; c++)
      td_desync(c);
    wait_locked(4'hF);
    lane_disturbed = 4'h0;
    wait_symbols(14);
    strobes_on = 1'b0;
    drain_and_check(relocks);
    expect_register(LANE_STATUS, 32'hFF, 32'hFF, "LANE_STATUS after the relock");
    expect_register(LANE_STATUS, 32'h0, 32'hF00, "LANE_STATUS overflow");
  endtask

  // all resets together, at offsets that sweep a pointer transfer
  task automatic test_resets_together();
    int relocks[4] = '{0, 0, 0, 0};
    int offsets;
    watchdog_cycles = 60000;
    sym_period = 1000;
    release_resets();
    configure(4'hF, 1'b1);
    wait_locked(4'hF);
    offsets = 12;
    for (int n = 0; n < offsets; n++) begin
      lane_disturbed = 4'hF;
      @(posedge fwd_clk);
      #((real'(n) * core_period_ps) * 1ps);
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      fwd_rst_n = 1'b0;
      core_reset_window = 1'b1;
      core_reset_cycle = cycle;
      up_ignore = 1'b1;
      fork
        begin
          core_wait(17);
          core_rst_n = 1'b1;
          core_reset_window = 1'b0;
          check_core_release();
        end
        begin
          cfg_wait(9);
          cfg_rst_n = 1'b1;
          check_cfg_release();
        end
        begin
          repeat (4) @(posedge fwd_clk);
          #(100 * 1ps);
          fwd_rst_n = 1'b1;
        end
      join
      registers.reset();
      model.clear();
      model.clear_counters();
      model.enabled = 1'b0;
      for (int c = 0; c < 8; c++)
        td_desync(c);
      td_frame_base = -1;
      up_bytes.delete();
      up_ignore = 1'b0;
      expect_register(LANE_STATUS, 32'h0, 32'h0F, "LANE_STATUS right after the resets");
      configure(4'hF, 1'b1);
      lane_disturbed = 4'h0;
      wait_locked(4'hF);
      core_wait(300 + 37 * n);
    end

    // traffic through every path after the last one
    sym_now = 0;
    start_symbols(40);
    send_slot(42);
    wait_symbols(17);
    strobes_on = 1'b0;
    drain_and_check(relocks);
  endtask

  // core reset released in each phase of cfg_clk, with AXI traffic
  task automatic test_reset_phase();
    int relocks[4] = '{0, 0, 0, 0};
    logic [31:0] data;
    watchdog_cycles = 40000;
    sym_period = 1000;
    release_resets();
    configure(4'hF, 1'b1);
    for (int phase = 0; phase < 2; phase++) begin
      wait_locked(4'hF);
      core_wait(1 + phase);
      core_rst_n = 1'b0;
      core_reset_window = 1'b1;
      core_reset_cycle = cycle;
      up_ignore = 1'b1;
      fork
        begin
          for (int n = 0; n < 6; n++) begin
            write_ok(EAXC + 12'(4 * (n % 8)), {1'b1, 15'h0, eaxc_id(n % 8)});
            read_ok(CONTROL, data);
            if (data !== 32'h10F)
              fail($sformatf("CONTROL reads %h during the core reset", data));
          end
        end
        begin
          core_wait(16 + 2 * phase);
          model.clear();
          model.clear_counters();
          for (int c = 0; c < 8; c++)
            td_desync(c);
          td_frame_base = -1;
          core_rst_n = 1'b1;
          core_reset_window = 1'b0;
          up_bytes.delete();
          up_ignore = 1'b0;
          check_core_release();
        end
      join
      expect_register(CP_RX, 0, 32'hFFFF, "CP_RX after the core reset");
      expect_register(ID, 32'h46484301, 32'hFFFFFFFF, "ID");
    end
    wait_locked(4'hF);
    start_symbols(2995);
    send_slot(symbol_wrap(sym_now + 1));
    wait_symbols(15);
    strobes_on = 1'b0;
    drain_and_check(relocks);
  endtask

  // pending entries counted at the ports
  // More sections than the largest size wait for the next symbol of carrier 5, which the FFT skips, and two of
  // carrier 0 queue behind them. Each entry then expires once in TRK_MISS, and the other sections turn late.
  task automatic count_entries();
    section_field_t sections[$];
    logic [31:0] miss_before;
    logic [31:0] late_before;
    logic [31:0] miss_after;
    logic [31:0] late_after;
    longint unsigned stall_before;
    int holders;
    int target;
    int late;
    holders = ENTRIES_MAX + 8;
    read_ok(TRK_MISS, miss_before);
    read_ok(CP_LATE, late_before);
    stall_before = cp_stall_cycles;
    target = symbol_wrap(sym_now + 1);
    fd_skip[5] = 1'b1;
    for (int m = 0; m < 2; m++) begin
      sections.delete();
      for (int n = 0; n < holders / 2; n++)
        sections.push_back(default_section(900 + holders / 2 * m + n, n % fd_prbs[5], 1, 1));
      send(section_message(5, target, sections));
    end
    wait_cplane_idle();
    core_wait(300);

    sections.delete();
    sections.push_back(default_section(960, 0, 2, 1));
    sections.push_back(default_section(961, 4, 2, 1));
    send(section_message(0, target, sections));
    wait_cplane_idle();
    foreach (sections[s])
      if (!model.no_entry(0, sections[s].section_id, target))
        fail($sformatf("bench error: section %0d not in the model", sections[s].section_id));
    if (cp_stall_cycles != stall_before)
      fail($sformatf("cp_tready low for %0d cycles while sections waited for a pending entry", cp_stall_cycles - stall_before));
    while (sym_now != symbol_wrap(target + 1))
      @(strobe_event);
    fd_skip[5] = 1'b0;
    core_wait(200);

    read_ok(TRK_MISS, miss_after);
    read_ok(CP_LATE, late_after);
    pending_entries = int'(miss_after[15:0] - miss_before[15:0]);
    late = int'(late_after[15:0] - late_before[15:0]);
    $display("pending entries: %0d, sections late for want of an entry: %0d", pending_entries, late);
    if (pending_entries < ENTRIES_MIN || pending_entries > ENTRIES_MAX || pending_entries + late != holders + 2)
      fail($sformatf("%0d of %0d sections held pending entries and %0d turned late", pending_entries, holders + 2, late));
    model.count_miss -= holders - pending_entries;
    model.count_late += holders - pending_entries;
  endtask

  // sections queued behind full pending entries
  // Carrier 0 is written first, but its 64 sections get entries only as releases free them. They fill every
  // freed entry at once, also one whose release is still waiting for the packetizer.
  task automatic fill_entries();
    section_field_t sections[$];
    longint unsigned first_release;
    int target;
    target = symbol_wrap(sym_now + 1);
    for (int c = 1; c < 8; c++) begin
      sections.delete();
      for (int n = c - 1; n < pending_entries; n += 7)
        sections.push_back(default_section(800 + n, (n / 7) % fd_prbs[c], 1, 1));
      send(section_message(c, target, sections));
    end
    wait_cplane_idle();
    core_wait(300);

    for (int m = 0; m < 2; m++) begin
      sections.delete();
      for (int n = 0; n < 32; n++)
        sections.push_back(default_section(1000 + 32 * m + n, 0, 2, 1));
      send(section_message(0, target, sections));
    end
    sym_period = 3000;
    wait_symbols(1);
    sym_period = 1200;
    while (sym_now != symbol_wrap(target + 2))
      @(strobe_event);

    first_release = 0;
    for (int n = 0; n < pending_entries; n++) begin
      if (!section_packets.exists(800 + n))
        fail($sformatf("section %0d was never sent", 800 + n));
      else if (first_release == 0 || section_first_cycle[800 + n] < first_release)
        first_release = section_first_cycle[800 + n];
    end
    for (int id = 1000; id < 1064; id++)
      if (!section_packets.exists(id))
        fail($sformatf("section %0d, queued behind full pending entries, was never sent", id));
      else if (section_first_cycle[id] <= first_release)
        fail($sformatf("section %0d sent in cycle %0d, before any release freed a pending entry (cycle %0d)", id,
                       section_first_cycle[id], first_release));
  endtask

  task automatic test_cplane_errors();
    int relocks[4] = '{0, 0, 0, 0};
    section_field_t sections[$];
    section_field_t section;
    header_field_t header;
    cplane_message message;
    int now;
    watchdog_cycles = 50000;
    sym_period = 1200;
    fd_prbs = '{default: 16};
    cp_random_gaps = 1'b1;
    up_mode = 1;
    release_resets();
    configure(4'hF, 1'b1);
    write_ok(PACKET, 7);

    // pending entries first, then the error cases from symbol 71670 across the counter wrap
    start_symbols(71665);
    count_entries();
    fill_entries();
    while (sym_now != 71670)
      wait_symbols(1);
    now = sym_now;

    // a section for a later symbol ahead of one for the next symbol
    sections.delete();
    sections.push_back(default_section(1, 0, 16, 1));
    send(section_message(2, symbol_wrap(now + 4), sections));
    sections.delete();
    sections.push_back(default_section(2, 3, 9, 2));
    send(section_message(2, symbol_wrap(now + 1), sections));

    // header errors, each alone
    for (int e = 0; e < 12; e++) begin
      header = default_header(eaxc_id(1), symbol_wrap(now + 2), 1);
      sections.delete();
      sections.push_back(default_section(100 + e, 0, 4, 1));
      case (e)
        0: header.revision = 8'h20;
        1: header.message_type = 8'h00;
        2: header.payload_size = 28;
        3: header.direction_byte = 8'h90;
        4: header.direction_byte = 8'h20;
        5: header.subframe = 10;
        6: header.slot = 2;
        7: header.start_symbol = 14;
        8: header.section_type = 8'h03;
        9: header.compression = 8'h11;
        10: begin
          header.section_count = 0;
          header.payload_size = 12;
        end
        default: begin
          header.section_count = 33;
          header.payload_size = 12 + 8 * 33;
        end
      endcase
      message = build_message(header, sections);
      if (e == 11) begin
        for (int s = 1; s < 33; s++)
          message.add_beat(message.data[2]);
        message.last[2] = 1'b0;
        message.last[message.last.size() - 1] = 1'b1;
      end
      send(message);
    end

    // unknown eAxC, bad tkeep, early and late tlast
    sections.delete();
    sections.push_back(default_section(200, 0, 4, 1));
    sections.push_back(default_section(201, 4, 4, 1));
    send(build_message(default_header(16'h7777, symbol_wrap(now + 2), 2), sections));
    message = section_message(1, symbol_wrap(now + 2), sections);
    message.keep[3] = 8'h7F;
    send(message);
    message = section_message(1, symbol_wrap(now + 2), sections);
    message.last[2] = 1'b1;
    message.data.pop_back();
    message.keep.pop_back();
    message.last.pop_back();
    send(message);
    message = section_message(1, symbol_wrap(now + 2), sections);
    message.last[3] = 1'b0;
    message.add_beat(message.data[3]);
    message.last[4] = 1'b1;
    send(message);
    message = section_message(1, symbol_wrap(now + 2), sections);
    message.last[0] = 1'b1;
    message.data = message.data[0:0];
    message.keep = message.keep[0:0];
    message.last = message.last[0:0];
    send(message);

    // bad sections alone; the good ones of the same message go on
    sections.delete();
    sections.push_back(default_section(300, 0, 2, 1));
    section = default_section(301, 273, 0, 1);
    sections.push_back(section);
    section = default_section(302, 200, 74, 1);
    sections.push_back(section);
    section = default_section(303, 2, 2, 0);
    sections.push_back(section);
    section = default_section(304, 2, 2, 15);
    sections.push_back(section);
    section = default_section(305, 2, 2, 1);
    section.rb = 1'b1;
    sections.push_back(section);
    section = default_section(306, 2, 2, 1);
    section.sym_inc = 1'b1;
    sections.push_back(section);
    section = default_section(307, 2, 2, 1);
    section.ef = 1'b1;
    sections.push_back(section);
    sections.push_back(default_section(308, 4, 3, 1));
    send(section_message(1, symbol_wrap(now + 2), sections));
    sections.delete();
    sections.push_back(default_section(309, 0, 3, 3));
    send(section_message(5, symbol_wrap(now - 12 + 14 * ((now % 14) > 11)), sections));
    header = default_header(eaxc_id(5), symbol_wrap(now + 2), 1);
    sections.delete();
    sections.push_back(default_section(310, 0, 3, 13));
    message = build_message(header, sections);
    send(message);
    wait_cplane_idle();
    wait_symbols(1);

    // late: start symbols that have passed; current: complete at once
    sections.delete();
    sections.push_back(default_section(400, 1, 2, 1));
    send(section_message(6, symbol_wrap(sym_now - 1), sections));
    send(section_message(6, symbol_wrap(sym_now - 100), sections));
    sections.delete();
    sections.push_back(default_section(401, 0, 16, 1));
    sections.push_back(default_section(402, 8, 8, 1));
    message = section_message(7, sym_now, sections);
    message.gap_before = 800;
    send(message);

    // an abandoned PRB: the run of carrier 4 stops after 7 whole PRBs and 3 pairs
    sections.delete();
    sections.push_back(default_section(500, 0, 7, 1));
    sections.push_back(default_section(501, 5, 3, 1));
    send(section_message(4, symbol_wrap(sym_now + 2), sections));

    // the lowest carrier wins for an eAxC held twice; the change applies after its response
    wait_cplane_idle();
    write_ok(EAXC + 12'(4 * 6), {1'b1, 15'h0, eaxc_id(3)});
    sections.delete();
    sections.push_back(default_section(600, 2, 2, 1));
    send(section_message(3, symbol_wrap(sym_now + 2), sections));
    wait_cplane_idle();
    wait_symbols(1);
    fd_abandon_carrier = 4;
    fd_abandon_pairs = 45;
    wait_symbols(1);
    fd_abandon_carrier = -1;
    fd_gaps = 1'b1;
    write_ok(EAXC + 12'(4 * 6), {1'b1, 15'h0, eaxc_id(6)});

    // C-plane disabled: consumed, dropped, not counted
    write_ok(CONTROL, 32'h00F);
    sections.delete();
    sections.push_back(default_section(700, 0, 2, 1));
    send(section_message(0, symbol_wrap(sym_now + 2), sections));
    send(build_message(default_header(16'h7777, symbol_wrap(sym_now + 2), 1), sections));
    wait_cplane_idle();
    core_wait(50);
    write_ok(CONTROL, 32'h10F);
    wait_symbols(5);

    // a full queue holds cp_tready low; the pending entries take the first sections, the rest turn late.
    // The second round finds all 128 slots free again after the late sections of the first.
    for (int round = 0; round < 2; round++) begin
      int late_before;
      int miss_before;
      int excess;
      int full_symbol;
      longint unsigned stall_before;
      late_before = model.count_late;
      miss_before = model.count_miss;
      stall_before = cp_stall_cycles;
      fd_skip[5] = 1'b1;
      full_symbol = symbol_wrap(sym_now + 4);
      for (int m = 0; m < 5; m++) begin
        sections.delete();
        for (int n = 0; n < 32; n++)
          sections.push_back(default_section(32 * m + n, n % 8, 1, 1));
        send(section_message(5, full_symbol, sections));
        if (m == 3) begin
          wait_cplane_idle();
          core_wait(8);
          if (cp_stall_cycles != stall_before || cp_tready !== 1'b1)
            fail($sformatf("cp_tready low before the queue held 128 sections (%0d cycles)", cp_stall_cycles - stall_before));
        end
      end
      wait_cplane_idle();
      wait_symbols(2);
      fd_skip[5] = 1'b0;
      excess = model.count_miss - miss_before - pending_entries;
      if (excess <= 0 || cp_stall_cycles == stall_before)
        fail("the queue did not fill");
      model.count_miss -= excess;
      model.count_late += excess;
      $display("queue full: cp_tready low for %0d cycles, %0d sections late", cp_stall_cycles - stall_before,
               model.count_late - late_before);
    end
    strobes_on = 1'b0;
    drain_and_check(relocks);
  endtask

  task automatic test_backpressure();
    int relocks[4] = '{0, 0, 0, 0};
    section_field_t sections[$];
    int first_symbol;
    watchdog_cycles = 80000;
    sym_period = 10000;
    fd_carriers = 8'h03;
    fd_order = '{1, 0, 2, 3, 4, 5, 6, 7};
    fd_prbs = '{273, 2, 0, 0, 0, 0, 0, 0};
    fd_extra_pairs = 6;
    release_resets();
    configure(4'hF, 1'b1);
    start_symbols(7000);
    first_symbol = symbol_wrap(sym_now + 1);

    // one 273-PRB section, with pairs beyond the 1,638th, and a small one on carrier 1 streamed ahead of it
    sections.delete();
    sections.push_back(default_section(11, 0, 0, 3));
    send(section_message(0, first_symbol, sections));
    sections.delete();
    sections.push_back(default_section(12, 0, 2, 3));
    send(section_message(1, first_symbol, sections));
    wait_cplane_idle();
    wait_symbols(1);

    // first symbol at full speed, the second stalled for 1.1 symbols
    wait_symbols(1);
    up_mode = 2;
    up_low_until = cycle + 11000;
    model.allow_truncation(0, sym_now);
    model.truncate_limit = model.fitting_packets(52, PRBS_PER_CARRIER);
    wait_symbols(3);
    model.close_truncated();
    strobes_on = 1'b0;
    drain_and_check(relocks);
    if (model.count_overrun != 1)
      fail($sformatf("%0d releases cut short, expected 1", model.count_overrun));

    // one symbol with every PRB of every carrier, so that every grid word is written and read back
    begin
      int full;
      fd_carriers = 8'h00;
      fd_order = '{0, 1, 2, 3, 4, 5, 6, 7};
      fd_prbs = '{default: PRBS_PER_CARRIER};
      fd_extra_pairs = 0;
      full = symbol_wrap(sym_now + 2);
      for (int c = 0; c < 8; c++) begin
        sections.delete();
        sections.push_back(default_section(40 + c, 0, 100 + 7 * c, 1));
        sections.push_back(default_section(50 + c, 100 + 7 * c, 0, 1));
        send(section_message(c, full, sections));
      end
      wait_cplane_idle();
      sym_period = 1000;
      strobes_on = 1'b1;
      next_strobe = cycle + 2;
      @(strobe_event);
      sym_period = 13400;
      core_wait(FD_DELAY + 4);
      fd_carriers = 8'hFF;
      @(strobe_event);
      sym_period = 3000;
      @(strobe_event);
      fd_carriers = 8'h00;
      wait_symbols(1);
      strobes_on = 1'b0;
      drain_and_check(relocks);
    end
  endtask

  task automatic test_fwd_stop();
    int relocks[4] = '{1, 1, 1, 1};
    logic [31:0] data;
    watchdog_cycles = 40000;
    sym_period = 1000;

    // stopped through the whole reset
    fwd_stop_request = 1'b1;
    wait (fwd_stopped);
    core_wait(19);
    cfg_wait();
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    fork
      check_core_release();
      check_cfg_release();
    join
    core_wait(20);
    fwd_rst_n = 1'b1;
    configure(4'hF, 1'b1);
    core_wait(200);
    expect_register(LANE_STATUS, 32'h0, 32'hFF, "LANE_STATUS with fwd_clk stopped");
    if (fft_td_valid !== 1'b0)
      fail("fft_td_valid not low with fwd_clk stopped");
    fwd_stop_request = 1'b0;
    wait_locked(4'hF);
    start_symbols(9001);
    send_slot(symbol_wrap(sym_now + 1));
    wait_symbols(3);

    // stopped in mid-traffic for two basic frames, after unit 40 of a frame, so that the reads of every locked
    // lane run past the last word written before the next check of the fill band
    lane_disturbed = 4'hF;
    fwd_stop_unit = 40;
    fwd_stop_request = 1'b1;
    wait (fwd_stopped);
    fwd_stop_unit = -1;
    core_wait(600);
    fwd_stop_request = 1'b0;
    wait_locked(4'hF, 6000);
    lane_disturbed = 4'h0;
    read_ok(LANE_STATUS, data);
    $display("LANE_STATUS after the stop: %h", data);
    clear_lane_flags(12, 4'hF, "underflow");
    expect_register(LANE_STATUS, 32'hFF, 32'hFFFF, "LANE_STATUS after the W1C");

    // stopped again after unit 76: the skip from unit 68 to unit 5 leaves the read pointer past the write count
    lane_disturbed = 4'hF;
    fwd_stop_unit = 76;
    fwd_stop_request = 1'b1;
    wait (fwd_stopped);
    fwd_stop_unit = -1;
    core_wait(600);
    fwd_stop_request = 1'b0;
    wait_locked(4'hF, 6000);
    lane_disturbed = 4'h0;
    for (int lane = 0; lane < 4; lane++)
      relocks[lane]++;
    clear_lane_flags(12, 4'hF, "underflow");
    wait_symbols(12);
    strobes_on = 1'b0;
    drain_and_check(relocks);
  endtask

  task automatic test_relock();
    int relocks[4] = '{1, 0, 1, 0};
    section_field_t sections[$];
    watchdog_cycles = 50000;
    sym_period = 1000;
    up_mode = 1;
    release_resets();
    configure(4'hF, 1'b1);
    wait_locked(4'hF);
    start_symbols(19991);
    send_slot(symbol_wrap(sym_now + 1));
    wait_symbols(3);

    // lane 0 loses three markers; its carriers' sections expire meanwhile
    lane_disturbed = 4'b0001;
    lane_corrupt[0] = 3;
    fd_skip = 8'h03;
    wait_symbols(1);
    wait_locked(4'hF, 6000);
    lane_disturbed = 4'h0;
    wait_symbols(1);
    fd_skip = 8'h00;

    // lane 2 slips by half a word and realigns on the falling phase
    lane_disturbed = 4'b0100;
    lane_slip[2] = 1;
    wait_locked(4'hF, 6000);
    core_wait(3000);
    wait_locked(4'hF, 6000);
    lane_disturbed = 4'h0;
    wait_symbols(4);
    strobes_on = 1'b0;
    drain_and_check(relocks);
    if (model.count_miss == 0)
      fail("no section symbol expired while lane 0 was down");

    // every lane keeps lock through one bad basic frame, and through two that are not consecutive
    for (int lane = 0; lane < 4; lane++) begin
      marker_missing[lane][lane_frame[lane] + 2] = 1'b1;
      marker_missing[lane][lane_frame[lane] + 4] = 1'b1;
      marker_misplaced[lane][lane_frame[lane] + 6] = 1'b1;
    end
    core_wait(9 * 288);
    expect_relocks(relocks);
    expect_register(LANE_STATUS, 32'hFF, 32'hFFFF, "LANE_STATUS after single bad basic frames");

    // two consecutive bad frames drop every lane to hunt; a bad first frame after the relock keeps the new lock
    lane_disturbed = 4'hF;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane % 2 == 0)
        marker_missing[lane][lane_frame[lane] + 2] = 1'b1;
      else
        marker_misplaced[lane][lane_frame[lane] + 2] = 1'b1;
      marker_missing[lane][lane_frame[lane] + 3] = 1'b1;
      misplace_on_lock[lane] = 1'b1;
      relocks[lane]++;
    end
    core_wait(4 * 288);
    wait_locked(4'hF, 6000);
    lane_disturbed = 4'h0;
    core_wait(3 * 288);
    for (int lane = 0; lane < 4; lane++)
      if (misplace_on_lock[lane])
        fail($sformatf("bench error: lane %0d relocked without the misplaced marker", lane));
    expect_relocks(relocks);

    // a fast stretch of fwd_clk overflows every locked lane: sticky flag, one relock each, and lock again
    lane_disturbed = 4'hF;
    fwd_burst(20, 60, 1.25 * core_period_ps);
    core_wait(60);
    expect_register(LANE_STATUS, 32'h0F00, 32'hFF0F, "LANE_STATUS after the overflow in lock");
    wait_locked(4'hF, 6000);
    lane_disturbed = 4'h0;
    for (int lane = 0; lane < 4; lane++)
      relocks[lane]++;
    expect_relocks(relocks);
    clear_lane_flags(8, 4'hF, "overflow");

    // without markers the lanes drop and hunt; an overflow while hunting sets the flag and counts no relock
    lane_disturbed = 4'hF;
    for (int lane = 0; lane < 4; lane++) begin
      lane_corrupt[lane] = 1000;
      relocks[lane]++;
    end
    core_wait(4 * 288);
    expect_register(LANE_STATUS, 32'h0000, 32'hFF0F, "LANE_STATUS while hunting");
    fwd_burst(20, 200, 1.25 * core_period_ps);
    core_wait(60);
    expect_register(LANE_STATUS, 32'h0F00, 32'hFF0F, "LANE_STATUS after the overflow in hunt");

    // markers back, each with a misplaced one in the same frame: no four in a row 80 units apart, no lock
    for (int lane = 0; lane < 4; lane++) begin
      lane_corrupt[lane] = 0;
      for (int frame = 0; frame < 6; frame++)
        marker_misplaced[lane][lane_frame[lane] + 1 + frame] = 1'b1;
    end
    core_wait(6 * 288);
    expect_register(LANE_STATUS, 32'h0, 32'h0F, "LANE_STATUS with misplaced markers in hunt");
    for (int c = 0; c < 8; c++)
      if (td_in_sync[c])
        fail($sformatf("carrier %0d flows while its lane hunts through misplaced markers", c));
    wait_locked(4'hF, 6000);
    lane_disturbed = 4'h0;
    expect_relocks(relocks);
    clear_lane_flags(8, 4'hF, "overflow");
    expect_register(LANE_STATUS, 32'hFF, 32'hFFFF, "LANE_STATUS after the lane faults");
  endtask

  // release order and arrival window around one long section
  // The output stalls in symbol 9 while carriers 0 to 2 fill the egress FIFO, so that the long section and later
  // ones of carriers 5 to 7 wait complete together and must leave by arrival number.
  task automatic long_section_order();
    section_field_t sections[$];
    int first;
    int remaining;
    int count;
    int long_id;
    longint unsigned written_cycle;
    longint unsigned opened_cycle;
    longint unsigned stall_before;
    sym_period = 1000;
    fd_prbs = '{default: 12};
    long_id = 3900;
    first = 14 * 20;
    start_symbols(first - 1);
    if (model.next_arrival != 0)
      fail("bench error: the long section must be the first after the reset");
    sections.push_back(default_section(long_id, 0, 4, 14));
    send(section_message(3, first, sections));
    send_symbol(first);

    // sixteen one-symbol sections a symbol
    for (int k = 0; k < 8; k++) begin
      wait_symbols(1);
      send_symbol(symbol_wrap(first + k + 1));
    end

    // symbol 9: five sections of all 12 PRBs on each of carriers 0 to 2, two later ones on each of 7, 6 and 5
    wait_symbols(1);
    for (int c = 0; c < 3; c++) begin
      sections.delete();
      for (int n = 0; n < 5; n++)
        sections.push_back(default_section(3700 + 8 * c + n, 0, fd_prbs[c], 1));
      send(section_message(c, symbol_wrap(first + 9), sections));
    end
    for (int c = 7; c >= 5; c--) begin
      sections.delete();
      sections.push_back(default_section(3800 + 2 * c, 0, 6, 1));
      sections.push_back(default_section(3801 + 2 * c, 6, fd_prbs[c] - 6, 1));
      send(section_message(c, symbol_wrap(first + 9), sections));
    end
    sym_period = 2000;
    wait_symbols(1);
    sym_period = 1000;
    up_mode = 2;
    up_low_until = cycle + 900;
    send_symbol(symbol_wrap(first + 10));
    wait_cplane_idle();

    // late sections up to arrival 1,935
    stall_before = cp_stall_cycles;
    remaining = ARRIVAL_SPAN - model.next_arrival - 4 * 28;
    for (int m = 0; remaining > 0; m++) begin
      count = (remaining % 32 > 0) ? remaining % 32 : 32;
      sections.delete();
      for (int n = 0; n < count; n++)
        sections.push_back(default_section(n, n % fd_prbs[0], 1, 1));
      send(section_message(m % 8, symbol_wrap(first - 14), sections));
      remaining -= count;
    end

    // the last 112 numbers of the block wait in most other slots for symbol 15, and must not delay the opening
    for (int m = 0; m < 4; m++) begin
      sections.delete();
      for (int n = 0; n < 28; n++)
        sections.push_back(default_section(3100 + 28 * m + n, 0, 1, 1));
      send(section_message(4, symbol_wrap(first + 15), sections));
    end

    // four messages that need the next block
    for (int m = 0; m < 4; m++) begin
      sections.delete();
      for (int n = 0; n < 32; n++)
        sections.push_back(default_section(n, n % fd_prbs[0], 1, 1));
      send(section_message(m, symbol_wrap(first - 14), sections));
    end
    wait_symbols(4);
    up_mode = 0;

    // the last symbol of the long section: the beat waits until that section has been read
    if (model.next_arrival != ARRIVAL_SPAN || cp_tready !== 1'b0)
      fail($sformatf("%0d sections accepted and cp_tready %b in the last symbol of the long section, expected %0d and 0",
                     model.next_arrival, cp_tready, ARRIVAL_SPAN));
    // last pair of PRB 3 of carrier 3, the fourth run of the FFT
    written_cycle = strobe_cycle + FD_DELAY + 6 * (3 * fd_prbs[0] + 4);
    for (int n = 0; n < 2 * sym_period && cp_tready !== 1'b1; n++)
      core_wait();
    opened_cycle = cycle;
    wait_symbols(1);
    if (!section_packets.exists(long_id) || section_packets[long_id] != 14)
      fail($sformatf("the long section was sent %0d times, expected 14", section_packets.exists(long_id) ? section_packets[long_id] : 0));
    else if (opened_cycle <= written_cycle || opened_cycle > section_last_cycle[long_id] + 150)
      fail($sformatf("cp_tready rose in cycle %0d, the long section's last PRB was written in cycle %0d and sent in cycle %0d",
                     opened_cycle, written_cycle, section_last_cycle[long_id]));
    $display("cp_tready low for %0d cycles during the late sections, high again %0d cycles after the long section's last PRB",
             cp_stall_cycles - stall_before, opened_cycle - written_cycle);

    // sections again after the hold, and a longer symbol 15 for the 112 that waited
    sym_period = 2000;
    send_symbol(symbol_wrap(first + 16));
    wait_symbols(1);
    sym_period = 1000;
    wait_symbols(2);
    strobes_on = 1'b0;
  endtask

  // arrival hold with the old live section in a given queue slot
  // Sections for an earlier symbol fill the slots below it and leave first. They all take PRB 0 of carrier 0, so
  // that the model sees them complete together, because they outnumber the pending entries and leave in the order
  // in which entries free.
  task automatic hold_in_slot(int slot, int held_id);
    section_field_t sections[$];
    int filler_symbol;
    int held_symbol;
    int boundary;
    int remaining;
    int count;
    longint unsigned written_cycle;
    longint unsigned opened_cycle;
    sym_period = 200;
    fd_prbs = '{default: 8};
    up_mode = 0;
    if (model.live.size() != 0 || cp_queue.size() != 0 || cp_current != null)
      fail("bench error: the queue must be empty before a hold case");
    start_symbols(symbol_wrap(sym_now + 100));
    filler_symbol = symbol_wrap(sym_now + 2);
    held_symbol = symbol_wrap(sym_now + 40);

    for (int n = 0; n < slot; n += 32) begin
      sections.delete();
      for (int k = n; k < slot && k < n + 32; k++)
        sections.push_back(default_section(2100 + k, 0, 1, 1));
      send(section_message(0, filler_symbol, sections));
    end
    sections.delete();
    sections.push_back(default_section(held_id, fd_prbs[1] - 1, 1, 1));
    send(section_message(1, held_symbol, sections));
    wait_cplane_idle();

    // late sections up to the block after next, and a message that needs its first number
    boundary = (model.next_arrival - 1) / 1024 * 1024 + 2048;
    remaining = boundary - model.next_arrival;
    for (int m = 0; remaining > 0; m++) begin
      count = (remaining % 32 > 0) ? remaining % 32 : 32;
      sections.delete();
      for (int n = 0; n < count; n++)
        sections.push_back(default_section(n, n % fd_prbs[0], 1, 1));
      send(section_message(m % 8, symbol_wrap(sym_now - 100), sections));
      remaining -= count;
    end
    sections.delete();
    for (int n = 0; n < 32; n++)
      sections.push_back(default_section(n, n % fd_prbs[0], 1, 1));
    send(section_message(2, symbol_wrap(sym_now - 100), sections));

    // a symbol long enough for the fillers, which leave one by one as pending entries free
    wait_symbols(1);
    sym_period = FD_DELAY + 16 * slot + 200;
    wait_symbols(1);
    sym_period = 400;

    // the section beat that needs that number waits until the held section has been read
    while (model.next_arrival < boundary && sym_now != symbol_wrap(held_symbol - 1))
      core_wait();
    core_wait(40);
    if (model.next_arrival != boundary || cp_tready !== 1'b0 || sym_now == symbol_wrap(held_symbol - 1))
      fail($sformatf("%0d sections accepted and cp_tready %b in symbol %0d, expected %0d and 0 until the section in queue slot %0d is sent in symbol %0d",
                     model.next_arrival, cp_tready, sym_now, boundary, slot, held_symbol));

    // the counter moves on to the symbol before the held section's
    write_ok(SYM_LOAD, {8'h0, symbol_time(held_symbol - 1)});
    while (sym_now != symbol_wrap(held_symbol - 1))
      @(strobe_event);
    sym_period = 500;
    for (int n = 0; n < 1000 && cp_tready !== 1'b1; n++)
      core_wait();
    opened_cycle = cycle;
    if (sym_now != held_symbol)
      fail($sformatf("cp_tready rose in symbol %0d, the section in queue slot %0d is sent in symbol %0d", sym_now, slot, held_symbol));
    // last pair of PRB 7 of carrier 1
    written_cycle = strobe_cycle + FD_DELAY + 6 * 2 * fd_prbs[0];
    for (int n = 0; n < 300 && !section_packets.exists(held_id); n++)
      core_wait();
    if (!section_packets.exists(held_id))
      fail($sformatf("the section in queue slot %0d was never sent", slot));
    else if (opened_cycle <= written_cycle || opened_cycle > section_last_cycle[held_id] + 150)
      fail($sformatf("cp_tready rose in cycle %0d, the last PRB of the section in queue slot %0d was written in cycle %0d and sent in cycle %0d",
                     opened_cycle, slot, written_cycle, section_last_cycle[held_id]));
    $display("arrival hold with the old section in queue slot %0d: cp_tready high again %0d cycles after its last PRB", slot,
             opened_cycle - written_cycle);

    // the held symbol ends, and the late sections of the last message leave the queue before the next case
    wait_cplane_idle();
    wait_symbols(1);
    core_wait(300);
    strobes_on = 1'b0;
  endtask

  // arrival hold with the old section in every queue slot
  // Section k waits for symbol first + 4k in queue slot k, behind k - 1 fillers and section k - 1. A counter load
  // drops the fillers as late and gives section k - 1 a pending entry, so that when late sections reach the next
  // block, section k - 1 is the only marked one live and the beat that needs the first number waits for it.
  task automatic hold_in_every_slot();
    section_field_t sections[$];
    int first;
    int boundary;
    int previous;
    int opened_min;
    int opened_max;
    longint unsigned start_cycle;
    longint unsigned written_cycle;
    longint unsigned opened_cycle;
    longint unsigned limit;
    if (model.live.size() != 0 || cp_queue.size() != 0 || cp_current != null)
      fail("bench error: the queue must be empty before the hold in every slot");
    start_cycle = cycle;
    watchdog_cycles = cycle + 128 * 2000 + 10000;
    sym_period = 1000000;
    fd_carriers = 8'h02;
    fd_prbs[1] = 1;
    up_mode = 0;
    opened_min = 1000;
    opened_max = 0;
    start_symbols(symbol_wrap(sym_now + 20));
    first = symbol_wrap(sym_now + 4);

    // section 0 in the empty queue, then a new block with no older section live
    sections.delete();
    sections.push_back(default_section(2400, 0, 1, 1));
    send(section_message(1, first, sections));
    wait_cplane_idle();
    send_late((model.next_arrival + 1023) / 1024 * 1024 + 32 - model.next_arrival);
    wait_cplane_idle();
    core_wait(200);

    for (int slot = 1; slot <= 128; slot++) begin
      for (int id = 2560; id < 2564; id++)
        if (section_packets.exists(id)) begin
          section_packets.delete(id);
          section_first_cycle.delete(id);
          section_last_cycle.delete(id);
        end

      // fillers in slots 0 to slot - 2, then section slot
      if (slot < 128) begin
        for (int n = 0; n < slot - 1; n += 32) begin
          sections.delete();
          for (int k = n; k < slot - 1 && k < n + 32; k++)
            sections.push_back(default_section(k, k % 8, 1, 1));
          send(section_message((n / 32) % 8, symbol_wrap(sym_now + 2), sections));
        end
        sections.delete();
        sections.push_back(default_section(2400 + slot, 0, 1, 1));
        send(section_message(1, symbol_wrap(first + 4 * slot), sections));
        wait_cplane_idle();
      end

      // late sections up to the next block, four sections that need its first numbers, and the load
      boundary = (model.next_arrival + 1023) / 1024 * 1024;
      send_late(boundary - model.next_arrival);
      sections.delete();
      for (int n = 0; n < 4; n++)
        sections.push_back(default_section(2560 + n, 0, 1, 1));
      send(section_message(1, symbol_wrap(first + 4 * (slot - 1)), sections));
      previous = sym_now;
      write_ok(SYM_LOAD, {8'h0, symbol_time(first + 4 * (slot - 1) - 1)});
      strobe_now();
      model.counter_jump(previous, sym_now);

      // held until the section of slot - 1 is sent in the next symbol
      while (model.next_arrival < boundary)
        core_wait();
      core_wait(12);
      if (model.next_arrival != boundary || cp_tready !== 1'b0)
        fail($sformatf("%0d sections accepted and cp_tready %b, expected %0d and 0 while the section in queue slot %0d is live",
                       model.next_arrival, cp_tready, boundary, slot - 1));
      strobe_now();
      written_cycle = strobe_cycle + FD_DELAY + 6;
      while (cycle <= written_cycle) begin
        if (model.next_arrival != boundary || cp_tready !== 1'b0)
          fail($sformatf("cp_tready %b in cycle %0d, before the last PRB of the section in queue slot %0d was written in cycle %0d",
                         cp_tready, cycle, slot - 1, written_cycle));
        core_wait();
      end
      for (int n = 0; n < 300 && cp_tready !== 1'b1; n++)
        core_wait();
      opened_cycle = cycle;
      if (cp_tready !== 1'b1)
        fail($sformatf("cp_tready still low in cycle %0d, the last PRB of the section in queue slot %0d was written in cycle %0d",
                       cycle, slot - 1, written_cycle));

      // the section of slot - 1 is sent, then the four behind the hold
      limit = cycle + 300;
      while (cycle < limit && !(section_packets.exists(2400 + slot - 1) && section_packets.exists(2563)))
        core_wait();
      if (!section_packets.exists(2400 + slot - 1))
        fail($sformatf("the section in queue slot %0d was never sent", slot - 1));
      else if (opened_cycle > section_last_cycle[2400 + slot - 1] + 150)
        fail($sformatf("cp_tready rose in cycle %0d, the section in queue slot %0d was sent in cycle %0d", opened_cycle, slot - 1,
                       section_last_cycle[2400 + slot - 1]));
      for (int id = 2560; id < 2564; id++)
        if (!section_packets.exists(id))
          fail($sformatf("section %0d, held behind the section in queue slot %0d, was never sent", id, slot - 1));
        else if (section_first_cycle[id] <= section_last_cycle[2400 + slot - 1])
          fail($sformatf("section %0d, held behind the section in queue slot %0d, sent ahead of it", id, slot - 1));
      if (opened_cycle - written_cycle < opened_min)
        opened_min = int'(opened_cycle - written_cycle);
      if (opened_cycle - written_cycle > opened_max)
        opened_max = int'(opened_cycle - written_cycle);
      core_wait(4);
    end
    $display("arrival hold in queue slots 0 to 127: cp_tready high again %0d to %0d cycles after the last PRB, %0d cycles a slot",
             opened_min, opened_max, (cycle - start_cycle) / 128);
    fd_carriers = 8'hFF;
    fd_prbs = '{default: 8};
    strobes_on = 1'b0;
    sym_period = 1000;
  endtask

  // queue slots freed in a scattered order and taken again lowest first; releases keep C-plane order
  task automatic test_queue_reuse();
    int relocks[4] = '{0, 0, 0, 0};
    section_field_t sections[$];
    int first;
    int target;
    int held;
    watchdog_cycles = 60000;
    release_resets();
    configure(4'h0, 1'b1);
    long_section_order();
    drain_and_check(relocks);

    sym_period = 800;
    fd_prbs = '{default: 8};
    start_symbols(500);
    first = sym_now;
    target = symbol_wrap(first + 4);

    // slots 0 to 63 in arrival order: 1, 5, .. 61 for the next symbol; the others wait for later symbols,
    // the last eight of them on carrier 0 for three symbols from the target symbol
    held = 0;
    for (int slot = 0; slot < 64; slot++) begin
      int carrier;
      int start;
      int symbols;
      symbols = 1;
      if (slot % 4 == 1) begin
        carrier = (slot / 4) % 8;
        start = symbol_wrap(first + 1);
      end else begin
        carrier = (held >= 40) ? 0 : 1 + held % 6;
        start = (held >= 40) ? target : symbol_wrap(target + 4 + 2 * (held % 2));
        symbols = (held >= 40) ? 3 : 1;
        held++;
      end
      sections.delete();
      sections.push_back(default_section(1000 + slot, slot % 8, 1, symbols));
      send(section_message(carrier, start, sections));
    end
    wait_cplane_idle();
    wait_symbols(2);

    // sixteen sections back to back take the sixteen freed slots; every other one ends with the target symbol,
    // so that the second refill finds free slots between held ones again
    sections.delete();
    for (int n = 0; n < 16; n++)
      sections.push_back(default_section(2000 + n, n % 8, 1, (n % 2 == 1) ? 1 : 3));
    send(section_message(7, target, sections));
    wait_cplane_idle();
    wait_symbols(2);

    // the older sections of carrier 0 complete first and leave first after the stall
    up_mode = 2;
    up_low_until = cycle + 450;
    wait_symbols(1);
    core_wait(200);

    // eight sections back to back refill the slots of the one-symbol sections, each beside slots still held; a
    // slot that is offered while held would lose its section here
    sections.delete();
    for (int n = 0; n < 8; n++)
      sections.push_back(default_section(3000 + n, n % 8, 1, 1));
    send(section_message(6, symbol_wrap(target + 2), sections));
    wait_symbols(7);
    strobes_on = 1'b0;
    drain_and_check(relocks);

    // the arrival hold again, with the old section in a middle and in the highest queue slot
    hold_in_slot(64, 3960);
    hold_in_slot(127, 3961);
    drain_and_check(relocks);
    hold_in_every_slot();
    drain_and_check(relocks);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] old;
    int response;
    watchdog_cycles = 30000;
    release_resets();

    // reset values
    expect_register(ID, 32'h46484301, 32'hFFFFFFFF, "ID");
    expect_register(CONTROL, 0, 32'hFFFFFFFF, "CONTROL");
    expect_register(PACKET, 52, 32'hFFFFFFFF, "PACKET");
    expect_register(SYM_LOAD, 0, 32'hFFFFFFFF, "SYM_LOAD");
    expect_register(SYM_NOW, 0, 32'hFFFFFFFF, "SYM_NOW");
    expect_register(LANE_STATUS, 32'hF0, 32'hFFFFFFFF, "LANE_STATUS with fwd_clk running");
    for (int n = 0; n < 4; n++)
      expect_register(RELOCK + 12'(4 * n), 0, 32'hFFFFFFFF, "RELOCK");
    for (int a = 'h30; a <= 'h48; a += 4)
      expect_register(12'(a), 0, 32'hFFFFFFFF, "counter");
    for (int c = 0; c < 8; c++)
      expect_register(EAXC + 12'(4 * c), 0, 32'hFFFFFFFF, "EAXC");

    // read-write fields, masks, strobes and ignored address bits
    axi_write(CONTROL, 32'hFFFF_FFFF, 4'hF, response);
    expect_register(CONTROL, 32'h10F, 32'hFFFFFFFF, "CONTROL after all ones");
    axi_write(CONTROL | 12'h3, 32'h0000_0000, 4'h2, response);
    expect_register(CONTROL, 32'h00F, 32'hFFFFFFFF, "CONTROL after a strobe on byte 1");
    axi_write(CONTROL, 32'h0, 4'h0, response);
    expect_register(CONTROL | 12'h2, 32'h00F, 32'hFFFFFFFF, "CONTROL after no strobes");
    write_ok(CONTROL, 32'h0);
    for (int c = 0; c < 8; c++) begin
      axi_write(EAXC + 12'(4 * c), 32'hFFFF_FFFF ^ (32'h11 << c), 4'hF, response);
      expect_register(EAXC + 12'(4 * c), (32'hFFFF_FFFF ^ (32'h11 << c)) & 32'h8000_FFFF, 32'hFFFFFFFF, "EAXC");
    end
    axi_write(EAXC + 12'h4, 32'h0000_0000, 4'h8, response);
    expect_register(EAXC + 12'h4, (32'hFFFF_FFFF ^ (32'h11 << 1)) & 32'h0000_FFFF, 32'hFFFFFFFF, "EAXC_1 after byte 3");

    // PACKET range
    for (int value = 0; value < 130; value += 1) begin
      if (value > 2 && value < 62 && value % 13 != 0)
        continue;
      old = registers.packet;
      axi_write(PACKET, value, 4'hF, response);
      if (response != ((value % 128 >= 1 && value % 128 <= 64) ? 0 : 2))
        fail($sformatf("PACKET write of %0d answered %0d", value, response));
      expect_register(PACKET, (value % 128 >= 1 && value % 128 <= 64) ? value % 128 : old, 32'hFFFFFFFF, "PACKET");
    end
    write_ok(PACKET, 52);

    // SYM_LOAD field limits and armed
    axi_write(SYM_LOAD, {8'hAB, 4'd9, 6'd1, 6'd13}, 4'hF, response);
    if (response != 0)
      fail("SYM_LOAD write of a valid value refused");
    expect_register(SYM_LOAD, {8'h80, 8'hAB, 4'd9, 6'd1, 6'd13}, 32'hFFFFFFFF, "SYM_LOAD armed");
    for (int n = 0; n < 4; n++) begin
      logic [23:0] bad[4];
      bad = '{24'h00_A_000, 24'h00_0_080, 24'h00_0_00E, 24'h00_F_FFF};
      axi_write(SYM_LOAD, {8'h0, bad[n]}, 4'hF, response);
      if (response != 2)
        fail($sformatf("SYM_LOAD write of %h answered %0d", bad[n], response));
      expect_register(SYM_LOAD, {8'h80, 8'hAB, 4'd9, 6'd1, 6'd13}, 32'hFFFFFFFF, "SYM_LOAD after a refused write");
    end
    axi_write(SYM_NOW, 32'h1234, 4'hF, response);
    expect_register(SYM_NOW, 0, 32'hFFFFFFFF, "SYM_NOW after a write");
    axi_write(ID, 32'h0, 4'hF, response);
    expect_register(ID, 32'h46484301, 32'hFFFFFFFF, "ID after a write");

    // the strobe takes the load and clears armed
    sym_period = 40;
    next_strobe = cycle + 2;
    strobes_on = 1'b1;
    @(strobe_event);
    strobes_on = 1'b0;
    core_wait(8);
    expect_register(SYM_NOW, {8'hAB, 4'd9, 6'd1, 6'd13}, 32'hFFFFFFFF, "SYM_NOW after the load");
    expect_register(SYM_LOAD, {8'h00, 8'hAB, 4'd9, 6'd1, 6'd13}, 32'hFFFFFFFF, "SYM_LOAD after the strobe");

    // counter carries: symbol 13, slot 1, subframe 9, frame 255
    write_ok(SYM_LOAD, {8'hFF, 4'd9, 6'd1, 6'd12});
    strobes_on = 1'b1;
    next_strobe = cycle + 2;
    repeat (3) @(strobe_event);
    strobes_on = 1'b0;
    core_wait(8);
    expect_register(SYM_NOW, 0, 32'hFFFFFFFF, "SYM_NOW after the wrap");

    // SYM_LOAD against a strobe, at offsets around the same cycle
    for (int offset = -3; offset <= 3; offset++) begin
      int previous;
      logic [31:0] after_first;
      logic [31:0] after_second;
      read_ok(SYM_NOW, data);
      previous = symbol_index(data[23:0]);
      fork
        axi_write(SYM_LOAD, {8'h0, 8'h11, 4'd2, 6'd1, 6'd3}, 4'hF, response);
        begin
          cfg_wait(3 + offset);
          sym_strobe = 1'b1;
          cfg_wait();
          sym_strobe = 1'b0;
        end
      join
      cfg_wait(4);
      read_ok(SYM_NOW, after_first);
      sym_strobe = 1'b1;
      cfg_wait();
      sym_strobe = 1'b0;
      cfg_wait(4);
      read_ok(SYM_NOW, after_second);
      if (after_first[23:0] == {8'h11, 4'd2, 6'd1, 6'd3}) begin
        if (symbol_index(after_second[23:0]) != symbol_index({8'h11, 4'd2, 6'd1, 6'd3}) + 1)
          fail($sformatf("offset %0d: loaded, then %h", offset, after_second));
      end else if (symbol_index(after_first[23:0]) == symbol_wrap(previous + 1)) begin
        if (after_second[23:0] != {8'h11, 4'd2, 6'd1, 6'd3})
          fail($sformatf("offset %0d: the load was lost at the next strobe, %h", offset, after_second));
      end else begin
        fail($sformatf("offset %0d: SYM_NOW %h after one strobe from %0d", offset, after_first, previous));
      end
      if (after_first[23:0] == {8'h11, 4'd2, 6'd1, 6'd3})
        $display("SYM_LOAD with a strobe at offset %0d: loaded at once", offset);
      else
        $display("SYM_LOAD with a strobe at offset %0d: loaded at the next strobe", offset);
    end
    registers.armed = 1'b0;

    // unlisted addresses
    for (int n = 0; n < 7; n++) begin
      logic [11:0] address[7];
      address = '{12'h018, 12'h01C, 12'h04C, 12'h07C, 12'h0A0, 12'h100, 12'hFFC};
      axi_write(address[n], 32'hFFFF_FFFF, 4'hF, response);
      if (response != 2)
        fail($sformatf("write to %h answered %0d", address[n], response));
      axi_read(address[n], data, response);
      if (response != 2 || data != 0)
        fail($sformatf("read of %h gave %h with response %0d", address[n], data, response));
    end

    // read and write of one register in the same cycle return the old value
    for (int n = 0; n < 4; n++) begin
      logic [11:0] address;
      logic [31:0] written;
      address = (n < 2) ? CONTROL : EAXC + 12'(4 * n);
      read_ok(address, old);
      written = old ^ 32'h8000_0103;
      cfg_wait();
      axil_awaddr = address;
      axil_awvalid = 1'b1;
      axil_wdata = written;
      axil_wstrb = 4'hF;
      axil_wvalid = 1'b1;
      axil_bready = 1'b1;
      axil_araddr = address;
      axil_arvalid = 1'b1;
      axil_rready = 1'b1;
      begin
        bit b_seen;
        bit r_seen;
        longint unsigned aw_cycle;
        longint unsigned ar_cycle;
        b_seen = 0;
        r_seen = 0;
        for (int k = 0; k < 40 && !(b_seen && r_seen); k++) begin
          bit aw_now;
          bit w_now;
          bit ar_now;
          bit b_now;
          bit r_now;
          aw_now = axil_awvalid && axil_awready;
          w_now = axil_wvalid && axil_wready;
          ar_now = axil_arvalid && axil_arready;
          b_now = axil_bvalid;
          r_now = axil_rvalid;
          if (r_now && !r_seen)
            data = axil_rdata;
          cfg_wait();
          if (aw_now) begin
            axil_awvalid = 0;
            aw_cycle = cycle;
          end
          if (w_now) begin
            axil_wvalid = 0;
          end
          if (ar_now) begin
            axil_arvalid = 0;
            ar_cycle = cycle;
          end
          if (b_now)
            b_seen = 1;
          if (r_now)
            r_seen = 1;
        end
        axil_bready = 0;
        axil_rready = 0;
        if (!(b_seen && r_seen))
          fail("read and write in one cycle did not both complete");
        else if (aw_cycle != ar_cycle)
          fail($sformatf("read and write of %h presented together were taken in different cycles", address));
        else if (data !== old)
          fail($sformatf("read together with a write to %h returned %h, expected the old %h", address, data, old));
      end
      void'(registers.write(address, written, 4'hF));
      expect_register(address, registers.read(address), 32'hFFFFFFFF, "register after the write");
    end

    // counters clear on write, whatever the strobes
    configure(4'h0, 1'b1);
    begin
      section_field_t sections[$];
      header_field_t header;
      sections.push_back(default_section(1, 0, 1, 1));
      header = default_header(eaxc_id(0), 5, 1);
      header.revision = 8'h11;
      repeat (3)
        send(build_message(header, sections));
      send(build_message(default_header(16'h7777, 5, 1), sections));
      wait_cplane_idle();
      core_wait(20);
      expect_register(CP_ERR, 3, 32'hFFFFFFFF, "CP_ERR");
      expect_register(CP_UNKNOWN, 1, 32'hFFFFFFFF, "CP_UNKNOWN");
      axi_write(CP_ERR, 32'h0, 4'h0, response);
      if (response != 0)
        fail($sformatf("counter clear answered %0d", response));
      expect_register(CP_ERR, 0, 32'hFFFFFFFF, "CP_ERR after a clear without strobes");
      expect_register(CP_UNKNOWN, 1, 32'hFFFFFFFF, "CP_UNKNOWN after clearing CP_ERR");
      write_ok(CP_UNKNOWN, 32'hFFFF);
      expect_register(CP_UNKNOWN, 0, 32'hFFFFFFFF, "CP_UNKNOWN after a clear");
    end

    // lane status with the lanes enabled, and W1C on clear flags
    configure(4'h5, 1'b0);
    wait_locked(4'h5);
    expect_register(LANE_STATUS, 32'hF5, 32'hFFFFFFFF, "LANE_STATUS with lanes 0 and 2");
    axi_write(LANE_STATUS, 32'hFFFF_FFFF, 4'hF, response);
    if (response != 0)
      fail("W1C write to LANE_STATUS refused");
    expect_register(LANE_STATUS, 32'hF5, 32'hFFFFFFFF, "LANE_STATUS after W1C");
  endtask

  // run selection
  event start_event;

  task automatic conclude();
    core_wait(20);
    if (up_packets == 0 && test_name != "registers")
      fail("no U-plane packet was checked");
    $display("cycles %0d, u-plane packets checked %0d with %0d PRBs, C-plane messages accepted %0d", cycle, up_packets, up_prbs,
             model.count_rx);
    finish_run();
  endtask

  initial begin
    model = new();
    registers = new();
    for (int c = 0; c < 8; c++) begin
      td_in_sync[c] = 1'b0;
      td_episodes[c] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s", test_name);
    verbose = $test$plusargs("verbose");
    #(10 * 1ps);
    -> start_event;
  end

  initial begin
    @(start_event);
    if (test_name == "workload") begin
      test_workload();
      conclude();
    end
  end

  initial begin
    @(start_event);
    if (test_name == "core_reset") begin
      test_core_reset();
      conclude();
    end
  end

  initial begin
    @(start_event);
    if (test_name == "cfg_reset") begin
      test_cfg_reset();
      conclude();
    end
  end

  initial begin
    @(start_event);
    if (test_name == "fwd_reset") begin
      test_fwd_reset();
      conclude();
    end
  end

  initial begin
    @(start_event);
    if (test_name == "resets_together") begin
      test_resets_together();
      conclude();
    end
  end

  initial begin
    @(start_event);
    if (test_name == "reset_phase") begin
      test_reset_phase();
      conclude();
    end
  end

  initial begin
    @(start_event);
    if (test_name == "cplane_errors") begin
      test_cplane_errors();
      conclude();
    end
  end

  initial begin
    @(start_event);
    if (test_name == "backpressure") begin
      test_backpressure();
      conclude();
    end
  end

  initial begin
    @(start_event);
    if (test_name == "fwd_stop") begin
      test_fwd_stop();
      conclude();
    end
  end

  initial begin
    @(start_event);
    if (test_name == "relock") begin
      test_relock();
      conclude();
    end
  end

  initial begin
    @(start_event);
    if (test_name == "queue_reuse") begin
      test_queue_reuse();
      conclude();
    end
  end

  initial begin
    @(start_event);
    if (test_name == "registers") begin
      test_registers();
      conclude();
    end
  end

  initial begin
    @(start_event);
    case (test_name)
      "workload", "core_reset", "cfg_reset", "fwd_reset", "resets_together", "reset_phase", "cplane_errors", "backpressure", "fwd_stop", "relock", "registers", "queue_reuse": ;
      default: fail({"unknown test ", test_name});
    endcase
  end

endmodule
