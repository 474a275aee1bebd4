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
  int fd_start_delay = 0;
  bit fd_on_strobe = 1'b1;
  longint unsigned fd_start_cycle = 0;
  longint unsigned fd_last_pair_edge = 0;
  int fd_start_symbol = 0;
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
  int symbol_packets[int];
  longint unsigned symbol_last_cycle[int];

  // time-domain monitor
  bit td_in_sync[8];
  int td_next[8];
  longint unsigned td_last_cycle[8];
  longint unsigned td_frame_end[8];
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
    if (number % 32 == 31)
      td_frame_end[carrier] = cycle;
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
    if (fd_pair == fd_limit - 1)
      fd_last_pair_edge = cycle + 1;
    if (fd_pair < fd_limit) begin
      fd_pairs[fd_pair % 6] = fft_fd_iq;
      if (fd_pair % 6 == 5) begin
        fd_written.push_back(compress_prb(fd_pairs));
        model.written(fd_carrier, fd_symbol, fd_written, longint'(cycle) + 1);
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

  // cp_tready may fall only while every queue slot is in use
  // The bench bounds the slots in use by the live sections that the model still holds, the sections of the message
  // in progress and every late section committed in the last LATE_HOLD_CYCLES, since a sweep frees a late section
  // when it next visits its slot. The parser may keep cp_tready low for a few cycles after a slot frees.
  localparam int QUEUE_SLOTS = 128;
  localparam int LATE_HOLD_CYCLES = 1000;
  localparam int STALL_GRACE = 8;
  bit slot_watch = 1'b0;
  longint unsigned late_commits[$];
  int late_seen = 0;
  int slot_stall = 0;

  function automatic void slot_monitor();
    int waiting;
    int reserved;
    if (!slot_watch || model.count_late < late_seen) begin
      late_commits.delete();
      late_seen = model.count_late;
    end
    while (late_seen < model.count_late) begin
      late_commits.push_back(cycle);
      late_seen++;
    end
    while (late_commits.size() > 0 && late_commits[0] + LATE_HOLD_CYCLES < cycle)
      void'(late_commits.pop_front());
    if (!slot_watch || !cp_tvalid || cp_tready !== 1'b0) begin
      slot_stall = 0;
      return;
    end
    waiting = model.queued();
    reserved = (cp_current != null && cp_beat > 2) ? cp_beat - 2 : 0;
    if (waiting + late_commits.size() + reserved >= QUEUE_SLOTS) begin
      slot_stall = 0;
      return;
    end
    slot_stall++;
    if (slot_stall > STALL_GRACE)
      fail($sformatf("cp_tready low for %0d cycles with at most %0d queue slots in use (%0d sections live, %0d late, %0d reserved), the message in progress from arrival number %0d",
                     slot_stall, waiting + late_commits.size() + reserved, waiting, late_commits.size(), reserved,
                     model.next_arrival));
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
        symbol_packets[symbol_index({up_bytes[9], up_bytes[10], up_bytes[11]})]++;
        symbol_last_cycle[symbol_index({up_bytes[9], up_bytes[10], up_bytes[11]})] = cycle;
      end
    end
    up_bytes.delete();
  endfunction

  // strobes, symbol counter mirror and the start of each symbol's fft output
  function automatic void symbol_step();
    string problem;
    if (cfg_tick && sym_strobe)
      sym_strobe = 1'b0;
    if (fd_on_strobe && cycle == strobe_cycle + FD_DELAY + fd_start_delay && strobe_count > 0)
      fd_start(sym_now);
    if (fd_start_cycle != 0 && cycle == fd_start_cycle) begin
      fd_start(fd_start_symbol);
      fd_start_cycle = 0;
    end
    if (!(strobes_on && cfg_tick && cycle >= next_strobe))
      return;
    sym_strobe = 1'b1;
    if (verbose)
      $display("cycle %0d: strobe", cycle);
    if (strobe_count > 0) begin
      model.symbol_end(sym_now, longint'(cycle) + 2);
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
    model.symbol_begin(sym_now);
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
  logic bvalid_before = 1'b0;
  longint unsigned strobe_edge_cycle = 0;
  longint unsigned response_edge_cycle = 0;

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

    // cfg_clk edges that take sym_strobe and raise the write response
    if (cfg_tick) begin
      if (sym_strobe)
        strobe_edge_cycle = cycle;
      if (axil_bvalid && !bvalid_before)
        response_edge_cycle = cycle;
      bvalid_before = axil_bvalid;
    end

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
    slot_monitor();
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

  // cfg reset of minimum length in mid-symbol, with a write whose response is pending when it arrives
  task automatic cfg_reset_pulse();
    logic [31:0] data;
    int response;
    strobes_on = 1'b0;
    axil_bready = 1'b0;
    axil_awaddr = PACKET;
    axil_awvalid = 1'b1;
    axil_wdata = 9;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    cfg_wait(4);
    cfg_rst_n = 1'b0;
    model.counter_jump(sym_now, 0);
    registers.reset();
    model.enabled = 1'b0;
    model.max_prb = 52;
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
  endtask

  // configuration again and the first strobe of the restarted counter
  task automatic restart_after_cfg_reset();
    for (int c = 0; c < 8; c++)
      td_desync(c);
    configure(4'hF, 1'b1);
    lane_disturbed = 4'h0;
    wait_locked(4'hF);
    strobes_on = 1'b1;
    next_strobe = cycle + 2;
    @(strobe_event);
  endtask

  // TRK_MISS and UP_OVERRUN against the model, which must also count what the test expects since the reset
  task automatic expect_held_counts(int strobes, int misses, int overruns, int miss_base, int overrun_base);
    string when;
    when = (strobes == 0) ? "after the cfg reset" : $sformatf("%0d strobes after the cfg reset", strobes);
    if (model.count_miss != miss_base + misses || model.count_overrun != overrun_base + overruns)
      fail($sformatf("bench error: the model counts %0d misses and %0d overruns %s, expected %0d and %0d", model.count_miss - miss_base,
                     model.count_overrun - overrun_base, when, misses, overruns));
    expect_register(TRK_MISS, model.count_miss, 32'hFFFF, {"TRK_MISS ", when});
    expect_register(UP_OVERRUN, model.count_overrun, 32'hFFFF, {"UP_OVERRUN ", when});
  endtask

  task automatic test_cfg_reset();
    int relocks[4] = '{0, 0, 0, 0};
    int miss_base;
    int overrun_base;
    watchdog_cycles = 65000;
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
    // Its symbols 71674 to 71679 land on symbols 2 to 7 of the restarted counter, so every release after the
    // reset fails the tag check.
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

    // mid-symbol, lanes streaming, after an even number of strobes
    core_wait(300);
    if (!section_packets.exists(903) || section_packets[903] != 3)
      fail("bench error: the ten-symbol section must have been sent in its first three symbols before the cfg reset");
    if (registers.toggle)
      fail("bench error: the first cfg reset must come after an even number of strobes");
    miss_base = model.count_miss;
    overrun_base = model.count_overrun;
    cfg_reset_pulse();
    expect_held_counts(0, 0, 0, miss_base, overrun_base);
    restart_after_cfg_reset();
    send_slot(symbol_wrap(sym_now + 13));

    // Section 904 expires at the first strobe, 902 and 903 at the second, and 903 overruns once in each of
    // symbols 2 to 7. The counters are read late in each symbol, after the FFT output.
    for (int strobes = 1; strobes <= 8; strobes++) begin
      core_wait(700);
      expect_held_counts(strobes, (strobes >= 2) ? 3 : 1, (strobes >= 2) ? ((strobes < 7) ? strobes : 7) - 1 : 0, miss_base,
                         overrun_base);
      wait_symbols(1);
    end
    wait_symbols(20);
    strobes_on = 1'b0;
    if (section_packets[903] != 3)
      fail($sformatf("section 903 sent %0d packets, expected only the 3 from before the cfg reset", section_packets[903]));

    // The same held sections through a second reset, taken 33 strobes after the first. Section 913 runs from 253
    // to 262, and its symbols 257 to 262 land on symbols 2 to 7 of the restarted counter. Section 912 is on a
    // carrier that the FFT writes before the reset, because runs that start after it are tagged with symbol 0, the
    // low bits of 912's target.
    write_ok(PACKET, 5);
    start_symbols(252);
    begin
      section_field_t sections[$];
      sections.push_back(default_section(913, 4, 4, 10));
      send(section_message(0, 253, sections));
    end
    wait_symbols(3);
    begin
      section_field_t sections[$];
      sections.push_back(default_section(912, 0, 3, 1));
      send(section_message(1, symbol_wrap(sym_now + 1), sections));
      sections.delete();
      sections.push_back(default_section(914, 200, 3, 1));
      send(section_message(5, sym_now, sections));
    end
    core_wait(300);
    if (!section_packets.exists(913) || section_packets[913] != 3)
      fail("bench error: the second ten-symbol section must have been sent in its first three symbols before the cfg reset");
    if (!registers.toggle)
      fail("bench error: the second cfg reset must come after an odd number of strobes");
    miss_base = model.count_miss;
    overrun_base = model.count_overrun;
    cfg_reset_pulse();

    // The odd count changes nothing: 914 expires at the first strobe, 912 and 913 at the second, and 913 overruns
    // once in each of symbols 2 to 7.
    expect_held_counts(0, 0, 0, miss_base, overrun_base);
    restart_after_cfg_reset();
    for (int strobes = 1; strobes <= 8; strobes++) begin
      core_wait(700);
      expect_held_counts(strobes, (strobes >= 2) ? 3 : 1, (strobes >= 2) ? ((strobes < 7) ? strobes : 7) - 1 : 0, miss_base,
                         overrun_base);
      wait_symbols(1);
    end
    strobes_on = 1'b0;
    if (section_packets[913] != 3)
      fail($sformatf("section 913 sent %0d packets, expected only the 3 from before the cfg reset", section_packets[913]));

    all_slots_free();
    reset_with_listed_sections();
    drain_and_check(relocks);
  endtask

  // Once the sections held through the cfg resets have ended, the ten-symbol ones included, every queue slot must be
  // free. Four messages of 32 sections for a far symbol are then committed without cp_tready falling, and a fifth of
  // one section finds the queue full: its beats may still enter the parser's hold buffer, but it is not committed
  // and cp_tready stays low. A slot still held would stop the fourth message. A load of the symbol counter past the
  // far symbol then frees the 129 sections as late.
  task automatic all_slots_free();
    section_field_t sections[$];
    longint unsigned stall_before;
    logic [31:0] received;
    logic [31:0] counted;
    int far_symbol;
    if (model.queued() != 0)
      fail($sformatf("bench error: %0d sections live before the full-queue check", model.queued()));
    far_symbol = symbol_wrap(sym_now + 1000);
    read_ok(CP_RX, received);
    stall_before = cp_stall_cycles;
    for (int m = 0; m < QUEUE_SLOTS / 32; m++) begin
      sections.delete();
      for (int n = 0; n < 32; n++)
        sections.push_back(default_section(2000 + 32 * m + n, n, 1, 1));
      send(section_message(m, far_symbol, sections));
    end
    for (int n = 0; n < 2000 && (cp_queue.size() > 0 || cp_current != null); n++)
      core_wait();
    core_wait(100);
    read_ok(CP_RX, counted);
    if (counted[15:0] != received[15:0] + 16'd4 || cp_tready !== 1'b1 || cp_stall_cycles != stall_before)
      fail($sformatf("C-plane held with %0d of four messages of 32 sections committed to an empty queue, so a section from before the cfg resets still holds a queue slot",
                     counted[15:0] - received[15:0]));

    sections.delete();
    sections.push_back(default_section(2200, 0, 1, 1));
    send(section_message(4, far_symbol, sections));
    core_wait(200);
    read_ok(CP_RX, counted);
    if (counted[15:0] != received[15:0] + 16'd4 || cp_tready !== 1'b0)
      fail($sformatf("a message committed or cp_tready %b with a section beyond the 128 queue slots: CP_RX %0d, expected %0d", cp_tready,
                     counted[15:0], received[15:0] + 16'd4));

    strobes_on = 1'b1;
    load_symbol(far_symbol + 1);
    strobes_on = 1'b0;
    wait_cplane_idle();
    core_wait(500);
    expect_register(CP_RX, received[15:0] + 16'd5, 32'hFFFF, "CP_RX after the full-queue check");
    expect_register(CP_LATE, model.count_late, 32'hFFFF, "CP_LATE after the full-queue check");
  endtask

  // A cfg reset while every pending entry is in use and sections wait for one. The output stalls, so that complete
  // entries free only after the reset, while the restarted counter still has the low bits of the sections' symbol
  // (40,000 is a multiple of 64). Against the restarted counter the waiting sections are past and must be freed as
  // late, and the sections that held entries leave oldest first.
  task automatic reset_with_listed_sections();
    section_field_t sections[$];
    int stale;
    int sent;
    int late_base;
    stale = 40000;
    sym_period = 4000;
    start_symbols(stale - 1);
    wait_symbols(1);
    core_wait(150);
    up_mode = 2;
    up_low_until = cycle + 1000000;
    for (int m = 0; m < 2; m++) begin
      sections.delete();
      for (int n = 0; n < 32; n++)
        sections.push_back(default_section(1100 + 32 * m + n, 0, 12, 1));
      send(section_message(0, stale, sections));
    end
    wait_cplane_idle();
    core_wait(1000);
    late_base = model.count_late;
    cfg_reset_pulse();
    up_mode = 0;
    core_wait(3000);

    sent = 0;
    for (int id = 1100; id < 1164; id++)
      if (section_packets.exists(id)) begin
        if (id != 1100 + sent)
          fail($sformatf("section %0d held a pending entry through the cfg reset, the older section %0d did not", id, 1100 + sent));
        sent++;
      end else if (!model.dropped_waiting(0, id, stale)) begin
        fail($sformatf("bench error: section %0d not open in the model", id));
      end
    if (sent < ENTRIES_MIN || sent > ENTRIES_MAX)
      fail($sformatf("%0d of 64 sections sent after a cfg reset that found every pending entry in use", sent));
    expect_register(CP_LATE, model.count_late, 32'hFFFF, "CP_LATE after the cfg reset with waiting sections");
    $display("cfg reset with every pending entry in use: %0d sections sent, %0d freed as late", sent, model.count_late - late_base);
    strobes_on = 1'b0;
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
    watchdog_cycles = 80000;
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

    // Stopped for 300 cycles just after lane 0 has read sample 21 to 27 of a basic frame, one stop each. The reads
    // that find the FIFO empty include the skip of units 69 to 4, and nothing can be overwritten, so only the
    // underflow flags may be set.
    for (int sample = 21; sample <= 27; sample++) begin
      lane_disturbed = 4'hF;
      wait (td_in_sync[0] && td_next[0] % 32 == sample + 1);
      fwd_stop_request = 1'b1;
      wait (fwd_stopped);
      core_wait(300);
      fwd_stop_request = 1'b0;
      wait_locked(4'hF, 6000);
      lane_disturbed = 4'h0;
      expect_register(LANE_STATUS, 32'hF0FF, 32'hFFFF, $sformatf("LANE_STATUS after a stop at sample %0d of lane 0", sample));
      for (int lane = 0; lane < 4; lane++)
        relocks[lane]++;
      expect_relocks(relocks);
      clear_lane_flags(12, 4'hF, "underflow");
    end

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
    expect_register(LANE_STATUS, 32'hF0FF, 32'hFFFF, "LANE_STATUS after the stop at unit 76");
    clear_lane_flags(12, 4'hF, "underflow");
    stops_at_skip(relocks);
    disable_at_skip(relocks);
    wait_symbols(12);
    strobes_on = 1'b0;
    drain_and_check(relocks);
  endtask

  // A stop of fwd_clk leaves the last three units presented at the pins unseen by the read side.
  localparam int CAPTURE_UNITS = 3;

  // Stops of 300 cycles just after unit 68 to 81 of a basic frame has been written, so that the skip of units 69 to 4
  // finds fewer than 17 entries and leaves the read pointer past the writes. Three lanes have lost the markers of that
  // frame and the one before, so they leave lock at the skip and never read in lock again. The fourth, a different one
  // each time, stays in lock and underflows at its next read.
  task automatic stops_at_skip(ref int relocks[4]);
    logic [31:0] data;
    int response;
    for (int written = 68; written <= 81; written++) begin
      int steady;
      int frame;
      logic [3:0] leaving;
      steady = written % 4;
      leaving = 4'hF & ~(4'b1 << steady);
      lane_disturbed = 4'hF;
      wait (lane_unit[0] == 10);
      frame = lane_frame[0] + 2;
      for (int lane = 0; lane < 4; lane++)
        if (leaving[lane]) begin
          marker_missing[lane][frame - 1] = 1'b1;
          marker_missing[lane][frame] = 1'b1;
        end
      wait (lane_frame[0] == frame && lane_unit[0] == 40);
      fwd_stop_unit = (written + 1 + CAPTURE_UNITS) % 80;
      fwd_stop_request = 1'b1;
      wait (fwd_stopped);
      fwd_stop_unit = -1;
      core_wait(300);
      fwd_stop_request = 1'b0;
      wait_locked(4'hF, 6000);
      lane_disturbed = 4'h0;
      read_ok(LANE_STATUS, data);
      if (verbose)
        $display("stop after unit %0d, lanes %b leaving lock at the skip: LANE_STATUS %h", written, leaving, data);
      if (data[11:8] != 4'h0)
        fail($sformatf("fwd_clk stopped after unit %0d of a basic frame was written, lanes %b leaving lock at the skip of units 69 to 4: LANE_STATUS %h, overflow on lanes %b",
                       written, leaving, data, data[11:8]));
      else if (data[7:0] != 8'hFF || data[15:12] != 4'(1 << steady))
        fail($sformatf("fwd_clk stopped after unit %0d of a basic frame was written, lanes %b leaving lock at the skip of units 69 to 4: LANE_STATUS %h, expected every lane locked and an underflow on lane %0d alone",
                       written, leaving, data, steady));
      for (int lane = 0; lane < 4; lane++)
        relocks[lane]++;
      expect_relocks(relocks);
      axi_write(LANE_STATUS, 32'h0000_FF00, 4'h2, response);
      expect_register(LANE_STATUS, 32'hFF, 32'hFFFF, "LANE_STATUS after clearing the flags of a stop at the skip");
    end
  endtask

  // The stop after unit 75 once more, with no marker lost and one lane disabled in CONTROL in the cycle after its
  // skip read. That read takes unit 68, the last sample of carrier B, which leaves on fft_td_* four cycles later and
  // 288 cycles after the same sample of the frame before. CONTROL changes on the edge that raises its write response,
  // so the lane must be one whose skip read ends a cycle with cfg_phase high. A disabled lane goes down, not to hunt,
  // so its relock count stays.
  task automatic disable_at_skip(ref int relocks[4]);
    logic [31:0] data;
    longint unsigned skip_cycle;
    longint unsigned issued;
    int latency;
    int frame;
    int lane;
    int response;
    lane_disturbed = 4'hF;

    // cycles from the write call to the edge that raises the response
    cfg_wait();
    issued = cycle;
    write_ok(CONTROL, 32'h10F);
    latency = int'(response_edge_cycle - issued);

    wait (lane_unit[0] == 10);
    frame = lane_frame[0] + 1;
    wait (lane_frame[0] == frame && lane_unit[0] == 40);
    lane = -1;
    for (int l = 3; l >= 0; l--)
      if (cycle < td_frame_end[2 * l + 1] + 288 && (td_frame_end[2 * l + 1] + 288 - 4 + 1) % 2 == 0)
        lane = l;
    if (lane < 0)
      fail("bench error: no lane has its skip read in the cycle before a cfg_clk edge");
    skip_cycle = td_frame_end[2 * lane + 1] + 288 - 4;
    fwd_stop_unit = (75 + 1 + CAPTURE_UNITS) % 80;
    fwd_stop_request = 1'b1;
    wait (fwd_stopped);
    fwd_stop_unit = -1;
    while (cycle + latency < skip_cycle + 1)
      cfg_wait();
    write_ok(CONTROL, 32'h100 | (32'hF & ~(32'b1 << lane)));
    if (response_edge_cycle != skip_cycle + 1)
      fail($sformatf("bench error: the CONTROL write for the cycle after the skip read of lane %0d in cycle %0d answered in cycle %0d",
                     lane, skip_cycle, response_edge_cycle));
    core_wait(300);
    fwd_stop_request = 1'b0;
    write_ok(CONTROL, 32'h10F);
    for (int c = 0; c < 8; c++)
      td_desync(c);
    wait_locked(4'hF, 6000);
    lane_disturbed = 4'h0;
    read_ok(LANE_STATUS, data);
    if (verbose)
      $display("lane %0d disabled after its skip read in cycle %0d: LANE_STATUS %h", lane, skip_cycle, data);
    if (data[11:8] != 4'h0)
      fail($sformatf("fwd_clk stopped after unit 75 of a basic frame was written, lane %0d disabled in the cycle after its skip read of units 69 to 4: LANE_STATUS %h, overflow on lanes %b",
                     lane, data, data[11:8]));
    else if (data[7:0] != 8'hFF || (data[15:12] | 4'(1 << lane)) != 4'hF)
      fail($sformatf("fwd_clk stopped after unit 75 of a basic frame was written, lane %0d disabled in the cycle after its skip read of units 69 to 4: LANE_STATUS %h, expected every lane locked and an underflow on the others",
                     lane, data));
    for (int l = 0; l < 4; l++)
      if (l != lane)
        relocks[l]++;
    expect_relocks(relocks);
    axi_write(LANE_STATUS, 32'h0000_FF00, 4'h2, response);
    expect_register(LANE_STATUS, 32'hFF, 32'hFFFF, "LANE_STATUS after clearing the flags of the stop with a lane disabled");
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

  // release order around one long section
  // The output stalls in symbol 9 while carriers 0 to 2 fill the egress FIFO, so that the long section and later
  // ones of carriers 5 to 7 wait complete together and must leave by arrival number. Then 2,000 more sections pass
  // while it is live, and one of them completes together with its last symbol.
  task automatic long_section_order();
    section_field_t sections[$];
    int first;
    int remaining;
    int count;
    int long_id;
    int young_id;
    longint unsigned stall_before;
    sym_period = 1000;
    fd_prbs = '{default: 12};
    long_id = 3900;
    young_id = 3950;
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

    // late sections up to arrival 1,935, with the long section live
    slot_watch = 1'b1;
    stall_before = cp_stall_cycles;
    remaining = 2048 - model.next_arrival - 4 * 28;
    for (int m = 0; remaining > 0; m++) begin
      count = (remaining % 32 > 0) ? remaining % 32 : 32;
      sections.delete();
      for (int n = 0; n < count; n++)
        sections.push_back(default_section(n, n % fd_prbs[0], 1, 1));
      send(section_message(m % 8, symbol_wrap(first - 14), sections));
      remaining -= count;
    end

    // the last 112 numbers below 2,048 wait in most other slots for symbol 15
    for (int m = 0; m < 4; m++) begin
      sections.delete();
      for (int n = 0; n < 28; n++)
        sections.push_back(default_section(3100 + 28 * m + n, 0, 1, 1));
      send(section_message(4, symbol_wrap(first + 15), sections));
    end

    // 128 late sections from arrival 2,048 on, in messages of eight, which fit the slots that the long section and
    // the 112 leave free, and a section of carrier 3 for the long section's last symbol, which its PRB 3 completes
    // together with the long section
    for (int m = 0; m < 16; m++) begin
      sections.delete();
      for (int n = 0; n < 8; n++)
        sections.push_back(default_section(n, n % fd_prbs[0], 1, 1));
      send(section_message(m % 8, symbol_wrap(first - 14), sections));
    end
    sections.delete();
    sections.push_back(default_section(young_id, 3, 1, 1));
    send(section_message(3, symbol_wrap(first + 13), sections));
    wait_symbols(4);
    up_mode = 0;

    // the last symbol of the long section: every message has been taken
    if (model.next_arrival != 2048 + 129 || cp_current != null || cp_queue.size() > 0)
      fail($sformatf("%0d sections accepted in the last symbol of the long section, expected %0d", model.next_arrival, 2048 + 129));
    wait_symbols(1);
    slot_watch = 1'b0;
    if (!section_packets.exists(long_id) || section_packets[long_id] != 14)
      fail($sformatf("the long section was sent %0d times, expected 14", section_packets.exists(long_id) ? section_packets[long_id] : 0));
    else if (!section_packets.exists(young_id))
      fail("the section completed together with the long section's last symbol was never sent");
    else if (section_first_cycle[young_id] <= section_last_cycle[long_id])
      fail($sformatf("the section with arrival %0d, completed together with the long section with arrival 0, left first", 2048 + 128));
    $display("cp_tready low for %0d cycles during the late sections, the queue full", cp_stall_cycles - stall_before);

    // sections again, and a longer symbol 15 for the 112 that waited
    sym_period = 2000;
    send_symbol(symbol_wrap(first + 16));
    wait_symbols(1);
    sym_period = 1000;
    wait_symbols(2);
    strobes_on = 1'b0;
  endtask

  // old sections in every queue slot, each live while 3,040 later sections pass
  // Pass q puts 32 sections for a far symbol in queue slots 32q to 32q + 31, behind fillers that a counter load
  // turns late. Late sections follow, then 32 sections for the same symbol, carrier and PRB that lie 3,072
  // arrivals after the old ones, where 12-bit arrival numbers would compare the other way. All 64 complete with
  // one PRB event, outnumber the pending entries and take them in C-plane order, so they must leave oldest first.
  task automatic old_sections_in_every_slot();
    section_field_t sections[$];
    int filler_symbol;
    int far_symbol;
    int old_arrival;
    longint unsigned limit;
    if (model.queued() != 0 || cp_queue.size() != 0 || cp_current != null)
      fail("bench error: the queue must be empty before the old sections in every slot");
    watchdog_cycles = cycle + 40000;
    sym_period = 1000000;
    fd_carriers = 8'h02;
    fd_prbs[1] = 1;
    up_mode = 0;
    start_symbols(symbol_wrap(sym_now + 20));
    slot_watch = 1'b1;
    for (int pass = 0; pass < 4; pass++) begin
      filler_symbol = symbol_wrap(sym_now + 4);
      far_symbol = symbol_wrap(sym_now + 10);
      for (int m = 0; m < pass; m++) begin
        sections.delete();
        for (int n = 0; n < 32; n++)
          sections.push_back(default_section(n, n % 8, 1, 1));
        send(section_message(m, filler_symbol, sections));
      end
      wait_cplane_idle();
      old_arrival = model.next_arrival;
      sections.delete();
      for (int n = 0; n < 32; n++)
        sections.push_back(default_section(2400 + 64 * pass + n, 0, 1, 1));
      send(section_message(1, far_symbol, sections));
      wait_cplane_idle();
      load_symbol(symbol_wrap(filler_symbol + 1));

      // late sections, then the young ones
      send_late(old_arrival + 3072 - model.next_arrival);
      sections.delete();
      for (int n = 0; n < 32; n++)
        sections.push_back(default_section(2432 + 64 * pass + n, 0, 1, 1));
      send(section_message(1, far_symbol, sections));
      wait_cplane_idle();

      // the far symbol
      load_symbol(symbol_wrap(far_symbol - 1));
      strobe_now();
      limit = cycle + 3000;
      while (cycle < limit && !section_packets.exists(2463 + 64 * pass))
        core_wait();
      for (int n = 0; n < 64; n++) begin
        int id;
        id = 2400 + 64 * pass + n;
        if (!section_packets.exists(id))
          fail($sformatf("section %0d with arrival %0d was never sent", id, old_arrival + ((n < 32) ? n : n + 3040)));
        else if (n > 0 && section_packets.exists(id - 1) && section_first_cycle[id] <= section_first_cycle[id - 1])
          fail($sformatf("section %0d with arrival %0d sent ahead of the older section %0d", id,
                         old_arrival + ((n < 32) ? n : n + 3040), id - 1));
      end
    end
    slot_watch = 1'b0;
    fd_carriers = 8'hFF;
    fd_prbs = '{default: 8};
    strobes_on = 1'b0;
    sym_period = 1000;
  endtask

  // one old section in the highest queue slot while enough late sections pass to saturate CP_LATE
  // The young sections lie a multiple of 4,096 plus 3,072 arrivals after it, and leave after it.
  task automatic old_section_through_saturation();
    section_field_t sections[$];
    int filler_symbol;
    int far_symbol;
    int old_arrival;
    int needed;
    longint unsigned limit;
    longint unsigned start_cycle;
    if (model.queued() != 0 || cp_queue.size() != 0 || cp_current != null)
      fail("bench error: the queue must be empty before the old section in slot 127");
    watchdog_cycles = cycle + 100000;
    sym_period = 1000000;
    fd_carriers = 8'h02;
    fd_prbs[1] = 1;
    up_mode = 0;
    start_symbols(symbol_wrap(sym_now + 20));
    slot_watch = 1'b1;
    start_cycle = cycle;
    filler_symbol = symbol_wrap(sym_now + 4);
    far_symbol = symbol_wrap(sym_now + 10);
    for (int m = 0; m < 4; m++) begin
      sections.delete();
      for (int n = 0; n < ((m < 3) ? 32 : 31); n++)
        sections.push_back(default_section(n, n % 8, 1, 1));
      send(section_message(m, filler_symbol, sections));
    end
    wait_cplane_idle();
    old_arrival = model.next_arrival;
    sections.delete();
    sections.push_back(default_section(2700, 0, 1, 1));
    send(section_message(1, far_symbol, sections));
    wait_cplane_idle();
    load_symbol(symbol_wrap(filler_symbol + 1));

    needed = 65536 + 16 - model.count_late;
    needed += ((3071 - needed) % 4096 + 4096) % 4096;
    send_late(needed);
    sections.delete();
    for (int n = 0; n < 4; n++)
      sections.push_back(default_section(2701 + n, 0, 1, 1));
    send(section_message(1, far_symbol, sections));
    wait_cplane_idle();
    $display("old section in queue slot 127: %0d late sections passed in %0d cycles, the young ones %0d arrivals later",
             needed, cycle - start_cycle, model.next_arrival - 4 - old_arrival);

    load_symbol(symbol_wrap(far_symbol - 1));
    strobe_now();
    limit = cycle + 1000;
    while (cycle < limit && !section_packets.exists(2704))
      core_wait();
    for (int id = 2700; id < 2705; id++)
      if (!section_packets.exists(id))
        fail($sformatf("section %0d was never sent", id));
      else if (id > 2700 && section_packets.exists(id - 1) && section_first_cycle[id] <= section_first_cycle[id - 1])
        fail($sformatf("section %0d sent ahead of the older section %0d", id, id - 1));
    slot_watch = 1'b0;
    fd_carriers = 8'hFF;
    fd_prbs = '{default: 8};
    strobes_on = 1'b0;
    sym_period = 1000;
  endtask

  // the symbol counter loaded at once
  task automatic load_symbol(int symbol);
    int previous;
    previous = sym_now;
    write_ok(SYM_LOAD, {8'h0, symbol_time(symbol)});
    strobe_now();
    model.counter_jump(previous, sym_now);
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

    // old sections live in every queue slot while thousands of later ones pass
    old_sections_in_every_slot();
    drain_and_check(relocks);
    old_section_through_saturation();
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

    // SYM_LOAD against strobes taken from three cfg_clk edges before to three after the edge that raises its write
    // response. A strobe taken on that edge or earlier increments the old value and leaves the load armed for the
    // next one.
    begin
      bit [6:0] covered;
      covered = '0;
      for (int offset = -3; offset <= 3; offset++) begin
        int previous;
        int edges;
        bit waits;
        string taken;
        string outcome;
        logic [23:0] value;
        logic [31:0] now_first;
        logic [31:0] load_first;
        logic [31:0] now_second;
        logic [23:0] expected_first;
        logic [23:0] expected_second;
        value = symbol_time(4000 + 1000 * offset);
        read_ok(SYM_NOW, data);
        previous = symbol_index(data[23:0]);
        fork
          begin
            cfg_wait(2);
            axi_write(SYM_LOAD, {8'h0, value}, 4'hF, response);
          end
          begin
            cfg_wait(offset + 4);
            sym_strobe = 1'b1;
            cfg_wait();
            sym_strobe = 1'b0;
          end
        join
        edges = (int'(strobe_edge_cycle) - int'(response_edge_cycle)) / 2;
        waits = (edges <= 0);
        if (edges >= -3 && edges <= 3)
          covered[edges + 3] = 1'b1;
        if (edges == 0)
          taken = "on the edge";
        else if (edges == -1)
          taken = "1 cfg_clk edge before the edge";
        else if (edges == 1)
          taken = "1 cfg_clk edge after the edge";
        else if (edges < 0)
          taken = $sformatf("%0d cfg_clk edges before the edge", -edges);
        else
          taken = $sformatf("%0d cfg_clk edges after the edge", edges);
        outcome = waits ? "loaded at the next strobe" : "loaded at once";
        cfg_wait(4);
        read_ok(SYM_NOW, now_first);
        read_ok(SYM_LOAD, load_first);
        sym_strobe = 1'b1;
        cfg_wait();
        sym_strobe = 1'b0;
        cfg_wait(4);
        read_ok(SYM_NOW, now_second);
        expected_first = waits ? symbol_time(previous + 1) : value;
        expected_second = waits ? value : symbol_time(symbol_index(value) + 1);
        if (response != 0)
          fail($sformatf("SYM_LOAD write of %h answered %0d", value, response));
        else if (now_first[23:0] !== expected_first || load_first !== {waits, 7'h0, value})
          fail($sformatf("sym_strobe taken %s that raised the SYM_LOAD write response: SYM_NOW %h and SYM_LOAD %h after the strobe, expected %h and %h",
                         taken, now_first[23:0], load_first, expected_first, {waits, 7'h0, value}));
        else if (now_second[23:0] !== expected_second)
          fail($sformatf("sym_strobe taken %s that raised the SYM_LOAD write response: SYM_NOW %h after the next strobe, expected %h",
                         taken, now_second[23:0], expected_second));
        $display("SYM_LOAD with sym_strobe taken %s that raised the write response: %s", taken, outcome);
      end
      if (covered[4:2] != 3'b111)
        fail($sformatf("bench error: strobes around the SYM_LOAD write response covered the edges %b from -3 to 3", covered));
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

  // pending entries taken in C-plane order
  // The first message lands above 64 sections that leave at once, and the second one below it once they have
  // left, so slot order differs from arrival order. All 64 complete with one PRB and outnumber the entries.
  task automatic order_beyond_entries();
    section_field_t sections[$];
    int now;
    int target;
    longint unsigned limit;
    sym_period = 3000;
    start_symbols(symbol_wrap(sym_now + 20));
    now = sym_now;
    target = symbol_wrap(now + 1);
    core_wait(100);
    for (int m = 0; m < 2; m++) begin
      sections.delete();
      for (int n = 0; n < 32; n++)
        sections.push_back(default_section(100 + 32 * m + n, 0, 1, 1));
      send(section_message(0, now, sections));
    end
    sections.delete();
    for (int n = 0; n < 32; n++)
      sections.push_back(default_section(200 + n, 0, 1, 1));
    send(section_message(0, target, sections));
    wait_cplane_idle();
    limit = cycle + 2000;
    while (!section_packets.exists(163) && cycle < limit)
      core_wait();
    core_wait(20);
    sections.delete();
    for (int n = 0; n < 32; n++)
      sections.push_back(default_section(232 + n, 0, 1, 1));
    send(section_message(0, target, sections));
    wait_cplane_idle();
    wait_symbols(2);
    for (int id = 200; id < 264; id++)
      if (!section_packets.exists(id))
        fail($sformatf("section %0d, one of 64 waiting for pending entries, was never sent", id));
      else if (id > 200 && section_packets.exists(id - 1) && section_first_cycle[id] <= section_first_cycle[id - 1])
        fail($sformatf("section %0d sent ahead of the older section %0d", id, id - 1));
  endtask

  // one message across the sweep
  // Slots 5 and 100 are the lowest free ones, so the message's older section lands in slot 5 and its younger one
  // in slot 100. The sections that held them leave in the next symbol, once every other slot has been taken. The
  // message is committed at 17 points 10 cycles apart after a symbol start, which covers a sweep.
  task automatic order_across_sweep();
    section_field_t sections[$];
    int held_symbol;
    int previous;
    int bounds[7] = '{0, 5, 6, 38, 70, 100, 101};
    sym_period = 800;
    start_symbols(symbol_wrap(sym_now + 20));
    held_symbol = symbol_wrap(sym_now + 200);
    core_wait(100);
    for (int m = 0; m < 6; m++) begin
      sections.delete();
      for (int slot = bounds[m]; slot < bounds[m + 1]; slot++)
        sections.push_back(default_section(400 + slot, 0, 1, 1));
      send(section_message(0, (bounds[m] == 5 || bounds[m] == 100) ? symbol_wrap(sym_now + 1) : held_symbol, sections));
    end
    wait_cplane_idle();
    wait_symbols(2);

    for (int k = 0; k < 17; k++) begin
      core_wait(10 * k);
      sections.delete();
      sections.push_back(default_section(600 + 2 * k, 0, 1, 1));
      sections.push_back(default_section(601 + 2 * k, 0, 1, 1));
      send(section_message(0, sym_now, sections));
      wait_symbols(1);
      if (!section_packets.exists(600 + 2 * k) || !section_packets.exists(601 + 2 * k))
        fail($sformatf("message sent %0d cycles after the symbol start: a section was never sent", 10 * k));
      else if (section_first_cycle[601 + 2 * k] <= section_first_cycle[600 + 2 * k])
        fail($sformatf("message sent %0d cycles after the symbol start: the younger section (queue slot 100) left first", 10 * k));
    end

    // a counter load past the held sections frees them as late
    previous = sym_now;
    write_ok(SYM_LOAD, {8'h0, symbol_time(held_symbol + 1)});
    strobe_now();
    model.counter_jump(previous, sym_now);
    wait_symbols(1);
  endtask

  // two sections completed by one PRB event, in every phase of the tracker's pick round
  // The older one takes entry 0 and the younger one entry 20, with 19 sections that complete later in between.
  // The event moves by one cycle in each round.
  task automatic order_one_event();
    section_field_t sections[$];
    int base;
    sym_period = 800;
    start_symbols(symbol_wrap(sym_now + 20));
    for (int n = 0; n < 10; n++) begin
      base = 700 + 32 * n;
      core_wait(20);
      sections.delete();
      sections.push_back(default_section(base, 5, 1, 1));
      send(section_message(1, symbol_wrap(sym_now + 1), sections));
      wait_cplane_idle();
      core_wait(180);
      sections.delete();
      for (int f = 1; f < 20; f++)
        sections.push_back(default_section(base + f, 11, 1, 1));
      sections.push_back(default_section(base + 20, 0, 6, 1));
      send(section_message(1, symbol_wrap(sym_now + 1), sections));
      wait_cplane_idle();
      fd_start_delay = n;
      wait_symbols(2);
      if (!section_packets.exists(base) || !section_packets.exists(base + 20))
        fail($sformatf("event delayed by %0d cycles: a section completed by it was never sent", n));
      else if (section_first_cycle[base + 20] <= section_first_cycle[base])
        fail($sformatf("event delayed by %0d cycles: the younger of two sections completed by it left first", n));
    end
    fd_start_delay = 0;
  endtask

  // two sections allocated in consecutive cycles, complete at once
  // Entries 0 to 3 and 5 up take sections that complete in the next symbol, and the section in entry 4 leaves
  // with the last carrier, so the older of the two takes entry 4 and the younger one an entry at least eleven
  // further. Each round adds one section in front of them, which moves their allocation by one cycle.
  task automatic order_consecutive_allocations();
    section_field_t sections[$];
    int base;
    longint unsigned symbol_cycle;
    sym_period = 1200;
    start_symbols(symbol_wrap(sym_now + 20));
    for (int n = 0; n < 10; n++) begin
      base = 1100 + 32 * n;
      symbol_cycle = strobe_cycle;
      core_wait(40);
      sections.delete();
      for (int h = 0; h < 4; h++)
        sections.push_back(default_section(base + h, 11, 1, 1));
      send(section_message(1, symbol_wrap(sym_now + 1), sections));
      sections.delete();
      sections.push_back(default_section(base + 4, 11, 1, 1));
      send(section_message(7, sym_now, sections));
      sections.delete();
      for (int h = 5; h < 15 + n; h++)
        sections.push_back(default_section(base + h, 11, 1, 1));
      send(section_message(1, symbol_wrap(sym_now + 1), sections));
      wait_cplane_idle();
      while (cycle < symbol_cycle + 740)
        core_wait();
      sections.delete();
      sections.push_back(default_section(base + 30, 0, 1, 1));
      sections.push_back(default_section(base + 31, 0, 1, 1));
      send(section_message(0, sym_now, sections));
      wait_symbols(2);
      if (!section_packets.exists(base + 30) || !section_packets.exists(base + 31))
        fail($sformatf("round %0d: a section allocated in consecutive cycles was never sent", n));
      else if (section_first_cycle[base + 31] <= section_first_cycle[base + 30])
        fail($sformatf("round %0d: the younger of two sections allocated in consecutive cycles left first", n));
    end
  endtask

  // one-PRB sections on all eight carriers with the queue full
  // The symbol's 2,184 sections are queued in C-plane order in the short symbol before, so the queue is full at
  // its start, and 128 sections of the symbol after follow them, so that it stays full to the end.
  task automatic stated_rate();
    section_field_t sections[$];
    int first;
    int count;
    longint unsigned start;
    logic [31:0] late;
    logic [31:0] miss;
    longint unsigned stall_before;
    fd_prbs = '{default: PRBS_PER_CARRIER};
    sym_period = 400;
    start_symbols(symbol_wrap(sym_now + 20));
    sym_period = 39456;
    first = symbol_wrap(sym_now + 1);
    stall_before = cp_stall_cycles;
    for (int c = 0; c < 8; c++)
      for (int p = 0; p < PRBS_PER_CARRIER; p += 32) begin
        sections.delete();
        for (int n = p; n < p + 32 && n < PRBS_PER_CARRIER; n++)
          sections.push_back(default_section(n, n, 1, 1));
        send(section_message(c, first, sections));
      end
    for (int m = 0; m < 4; m++) begin
      sections.delete();
      for (int n = 0; n < 32; n++)
        sections.push_back(default_section(32 * m + n, 32 * m + n, 1, 1));
      send(section_message(m, symbol_wrap(first + 1), sections));
    end
    wait_symbols(1);
    start = strobe_cycle;
    wait_symbols(1);
    strobes_on = 1'b0;
    wait_cplane_idle();
    core_wait(500);

    count = symbol_packets.exists(first) ? symbol_packets[first] : 0;
    if (count > 0)
      $display("stated rate: %0d sections released in the symbol, the last %0d cycles after its start", count,
               symbol_last_cycle[first] - start);
    $display("FIGURE sections_per_symbol %0d", count);
    $display("stated rate: cp_tready low for %0d cycles while a beat waited", cp_stall_cycles - stall_before);
    if (count != CARRIERS * PRBS_PER_CARRIER)
      fail($sformatf("%0d of %0d sections released in a symbol at the stated rate", count, CARRIERS * PRBS_PER_CARRIER));
    if (cp_stall_cycles - stall_before < 1000)
      fail("the queue did not stay full at the stated rate");
    read_ok(CP_LATE, late);
    read_ok(TRK_MISS, miss);
    if (late[15:0] != 16'(model.count_late) || miss[15:0] != 16'(model.count_miss))
      fail($sformatf("CP_LATE %0d and TRK_MISS %0d at the stated rate, expected %0d and %0d", late[15:0], miss[15:0], model.count_late,
                     model.count_miss));
  endtask

  task automatic test_arrival_order();
    int relocks[4] = '{0, 0, 0, 0};
    watchdog_cycles = cycle + 300000;
    release_resets();
    configure(4'h0, 1'b1);
    lane_disturbed = 4'h0;
    order_beyond_entries();
    order_across_sweep();
    order_one_event();
    order_consecutive_allocations();
    stated_rate();
    drain_and_check(relocks);
  endtask

  // A section's last PRB has its last pair taken 6, 5, 4, 3 and 2 core_clk cycles before the cfg_clk edge that takes
  // the next strobe. Its PRB event completes the entry five cycles after that pair and the symbol start comes two
  // cycles after the edge, so the section is sent down to four cycles and expires at three and two.
  task automatic last_pair_deadline();
    int leads[5] = '{6, 5, 4, 3, 2};
    int misses;
    logic [31:0] counted;
    fd_on_strobe = 1'b0;
    fd_carriers = 8'h04;
    fd_prbs[2] = 10;
    sym_period = 1800;
    start_symbols(4000);
    misses = model.count_miss;
    for (int k = 0; k < 5; k++) begin
      section_field_t sections[$];
      int id;
      int lead;
      bit sent;
      string outcome;
      id = 620 + leads[k];
      sections.push_back(default_section(id, 0, 10, 1));
      send(section_message(2, sym_now, sections));
      fd_start_cycle = next_strobe + 2 - longint'(leads[k]) - 61;
      fd_start_symbol = sym_now;
      wait_symbols(1);
      core_wait(600);
      lead = int'(strobe_edge_cycle) - int'(fd_last_pair_edge);
      if (lead != leads[k])
        fail($sformatf("bench error: the last pair of carrier 2 taken %0d cycles before the edge that took the strobe, planned %0d", lead,
                       leads[k]));
      sent = section_packets.exists(id);
      if (leads[k] < LAST_PAIR_LEAD)
        misses++;
      outcome = sent ? "sent" : "expired";
      if (sent && leads[k] < LAST_PAIR_LEAD)
        fail($sformatf("last pair of a section's last PRB taken %0d core_clk cycles before the cfg_clk edge that took the next strobe: the section was sent",
                       leads[k]));
      if (!sent && leads[k] >= LAST_PAIR_LEAD)
        fail($sformatf("last pair of a section's last PRB taken %0d core_clk cycles before the cfg_clk edge that took the next strobe: the section was not sent",
                       leads[k]));
      read_ok(TRK_MISS, counted);
      if (counted[15:0] != 16'(misses) || model.count_miss != misses)
        fail($sformatf("last pair of a section's last PRB taken %0d core_clk cycles before the cfg_clk edge that took the next strobe: TRK_MISS %0d, expected %0d (the model counts %0d)",
                       leads[k], counted[15:0], misses, model.count_miss));
      $display("last pair of a section's last PRB taken %0d core_clk cycles before the edge that took the next strobe: %s", leads[k], outcome);
    end
    strobes_on = 1'b0;
    write_ok(TRK_MISS, 0);
    model.count_miss = 0;
    fd_on_strobe = 1'b1;
    fd_prbs = '{default: 12};
  endtask

  // FFT runs that start around a strobe
  // A strobe driven in cycle S is taken by the cfg_clk edge that starts cycle S + 2, and a run started in cycle
  // S + d has its first pair taken d cycles after that edge. A run whose first pair comes after the edge carries
  // the new symbol, so the section for that symbol is sent; one whose first pair comes at the edge or before carries
  // the old symbol, and the section expires. Each run covers all 1,638 pairs of carrier 2.
  task automatic runs_around_strobe();
    int delays[5] = '{-1, 0, 1, 2, 3};
    int misses;
    logic [31:0] counted;
    fd_on_strobe = 1'b0;
    fd_carriers = 8'h04;
    fd_prbs[2] = PRBS_PER_CARRIER;
    sym_period = 1800;
    check_deadlines = 1'b0;
    start_symbols(3000);
    strobe_run_case(delays[0]);
    misses = 0;
    for (int k = 0; k < 5; k++) begin
      string edge_name;
      edge_name = $sformatf("E %s %0d", (delays[k] < 0) ? "-" : "+", (delays[k] < 0) ? -delays[k] : delays[k]);
      wait_symbols(1);
      core_wait(1000);
      if (delays[k] > 0 && !section_packets.exists(600 + delays[k]))
        fail($sformatf("first pair of carrier 2 taken at core_clk edge %s, E the cfg_clk edge that took sym_strobe: the section for the new symbol %0d was not sent",
                       edge_name, sym_now));
      if (delays[k] <= 0 && section_packets.exists(600 + delays[k]))
        fail($sformatf("first pair of carrier 2 taken at core_clk edge %s, E the cfg_clk edge that took sym_strobe: the section for the new symbol %0d was sent",
                       edge_name, sym_now));
      if (k > 0 && delays[k - 1] <= 0)
        misses++;
      read_ok(TRK_MISS, counted);
      if (counted[15:0] != 16'(misses) || model.count_miss != misses)
        fail($sformatf("TRK_MISS %0d in the symbol of the run from edge %s, expected %0d (the model counts %0d)", counted[15:0],
                       edge_name, misses, model.count_miss));
      if (k < 4)
        strobe_run_case(delays[k + 1]);
    end
    wait_symbols(1);
    fd_on_strobe = 1'b1;
    fd_carriers = 8'hFF;
    fd_prbs = '{default: 12};
    check_deadlines = 1'b1;
  endtask

  // a section for the next symbol, and a run at the next strobe with the symbol that its tag must carry
  task automatic strobe_run_case(int delay);
    section_field_t sections[$];
    sections.push_back(default_section(600 + delay, 0, 10, 1));
    send(section_message(2, symbol_wrap(sym_now + 1), sections));
    fd_start_cycle = next_strobe + longint'(delay);
    fd_start_symbol = (delay > 0) ? symbol_wrap(sym_now + 1) : sym_now;
  endtask

  // a strobe taken by the first, second or third cfg_clk edge after cfg_rst_n asserts
  // Sections for the current and the next symbol hold pending entries, and the FFT writes nothing, so both can only
  // expire. A strobe taken by the first or second edge is still a symbol start: the first section expires at once
  // and the second at the restarted counter's first strobe. A later strobe is not, and the two expire at the first
  // and the second strobe after the reset.
  task automatic strobe_into_cfg_reset(int strobe_edge);
    section_field_t sections[$];
    int miss_base;
    int expected[3];
    logic [31:0] counted;
    bit symbol_start;
    symbol_start = (strobe_edge <= 2);
    fd_carriers = 8'h00;
    sym_period = 3000;
    strobes_on = 1'b1;
    next_strobe = cycle + 2;
    @(strobe_event);
    sections.push_back(default_section(700 + 2 * strobe_edge, 0, 4, 1));
    send(section_message(5, sym_now, sections));
    sections.delete();
    sections.push_back(default_section(701 + 2 * strobe_edge, 0, 4, 1));
    send(section_message(6, symbol_wrap(sym_now + 1), sections));
    wait_cplane_idle();
    core_wait(300);
    strobes_on = 1'b0;
    miss_base = model.count_miss;
    expected = symbol_start ? '{1, 2, 2} : '{0, 1, 2};

    // the reset just after a cfg_clk edge, the strobe on edge strobe_edge after it
    cfg_wait();
    cfg_rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      if (edge_count == strobe_edge)
        sym_strobe = 1'b1;
      cfg_wait();
    end
    if (symbol_start) begin
      model.symbol_end(sym_now);
      sym_now = symbol_wrap(sym_now + 1);
      model.symbol_begin(sym_now);
    end
    model.counter_jump(sym_now, 0);
    registers.reset();
    model.enabled = 1'b0;
    model.max_prb = 52;
    sym_now = 0;
    cfg_rst_n = 1'b1;
    check_cfg_release();

    // TRK_MISS after the reset and after each of the next two strobes
    for (int strobes = 0; strobes < 3; strobes++) begin
      if (strobes > 0) begin
        strobes_on = 1'b1;
        next_strobe = cycle + 2;
        @(strobe_event);
        strobes_on = 1'b0;
        core_wait(100);
      end
      read_ok(TRK_MISS, counted);
      if (model.count_miss - miss_base != expected[strobes])
        fail($sformatf("bench error: the model counts %0d misses %0d strobes after the cfg reset, expected %0d",
                       model.count_miss - miss_base, strobes, expected[strobes]));
      if (counted[15:0] != 16'(model.count_miss))
        fail($sformatf("strobe taken by cfg_clk edge %0d after cfg_rst_n asserted: TRK_MISS %0d with %0d strobes since the reset, expected %0d",
                       strobe_edge, counted[15:0], strobes, model.count_miss));
    end
    configure(4'h0, 1'b1);
  endtask

  task automatic test_strobe_timing();
    int relocks[4] = '{0, 0, 0, 0};
    watchdog_cycles = cycle + 40000;
    release_resets();
    configure(4'h0, 1'b1);
    last_pair_deadline();
    runs_around_strobe();
    for (int strobe_edge = 1; strobe_edge <= 3; strobe_edge++)
      strobe_into_cfg_reset(strobe_edge);
    fd_carriers = 8'hFF;
    drain_and_check(relocks);
  endtask

  // a section of 14 symbols and one for a far symbol stay live while 1,200 later sections pass
  // In each symbol ten one-PRB sections of each carrier arrive for the next symbol. The live sections take arrival
  // numbers 1,022 and 1,023 after late ones, so that 12-bit numbers in blocks of 1,024 would hold the C-plane once
  // 1,024 more had arrived. Every section must be sent in its own symbol, each live one ahead of the younger section
  // for the same PRB, and cp_tready may fall only while the queue is full.
  task automatic test_arrival_window();
    int relocks[4] = '{0, 0, 0, 0};
    section_field_t sections[$];
    int first;
    int far_symbol;
    int symbols;
    logic [31:0] late;
    logic [31:0] miss;
    watchdog_cycles = cycle + 60000;
    sym_period = 1800;
    fd_prbs = '{default: 10};
    symbols = 15;
    release_resets();
    configure(4'h0, 1'b1);
    first = 14 * 100;
    far_symbol = first + 14;
    start_symbols(first - 2);
    send_late(1022);
    wait_cplane_idle();
    slot_watch = 1'b1;
    wait_symbols(1);

    // the two live sections, then the sections of each symbol in the symbol before
    sections.delete();
    sections.push_back(default_section(4000, 9, 1, 1));
    send(section_message(1, far_symbol, sections));
    sections.delete();
    sections.push_back(default_section(4001, 9, 1, 14));
    send(section_message(0, first, sections));
    for (int k = 0; k < symbols; k++) begin
      if (k > 0)
        wait_symbols(1);
      for (int c = 0; c < 8; c++) begin
        sections.delete();
        for (int n = 0; n < 10; n++)
          sections.push_back(default_section(80 * k + 10 * c + n, n, 1, 1));
        send(section_message(c, first + k, sections));
      end
    end
    wait_symbols(2);
    slot_watch = 1'b0;
    strobes_on = 1'b0;

    for (int id = 0; id < 80 * symbols; id++)
      if (!section_packets.exists(id))
        fail($sformatf("section %0d of carrier %0d for symbol %0d was never sent", id, (id % 80) / 10, first + id / 80));
    if (!section_packets.exists(4001) || section_packets[4001] != 14)
      fail($sformatf("the section of 14 symbols was sent %0d times", section_packets.exists(4001) ? section_packets[4001] : 0));
    if (!section_packets.exists(4000))
      fail($sformatf("the section for symbol %0d, which waited 15 symbols, was never sent", far_symbol));
    read_ok(CP_LATE, late);
    read_ok(TRK_MISS, miss);
    if (late[15:0] != 1022 || miss[15:0] != 0)
      fail($sformatf("CP_LATE %0d and TRK_MISS %0d, expected the 1022 late sections sent first and no miss", late[15:0], miss[15:0]));
    $display("two sections live through %0d later ones: cp_tready low for %0d cycles while a beat waited, the queue full",
             80 * symbols, cp_stall_cycles);
    drain_and_check(relocks);
  endtask

  // every domain reset again between two tests of one run
  task automatic restart_all();
    strobes_on = 1'b0;
    cfg_wait();
    sym_strobe = 1'b0;
    cp_queue.delete();
    cp_current = null;
    cp_tvalid = 1'b0;
    lane_disturbed = 4'hF;
    core_reset_window = 1'b1;
    core_reset_cycle = cycle;
    up_ignore = 1'b1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fwd_rst_n = 1'b0;
    model.clear();
    model.clear_counters();
    model.enabled = 1'b0;
    model.max_prb = 52;
    registers.reset();
    sym_now = 0;
    strobe_count = 0;
    check_deadlines = 1'b1;
    sym_period = 1000;
    up_mode = 0;
    cp_random_gaps = 1'b0;
    fd_prbs = '{default: 12};
    fd_carriers = 8'hFF;
    fd_skip = 8'h00;
    fd_order = '{0, 1, 2, 3, 4, 5, 6, 7};
    fd_extra_pairs = 0;
    fd_abandon_carrier = -1;
    fd_gaps = 1'b0;
    fd_run = -1;
    fd_start_delay = 0;
    fd_on_strobe = 1'b1;
    fd_start_cycle = 0;
    slot_watch = 1'b0;
    section_packets.delete();
    section_first_cycle.delete();
    section_last_cycle.delete();
    symbol_packets.delete();
    for (int c = 0; c < 8; c++)
      td_desync(c);
    td_frame_base = -1;
    td_window_open = 1'b0;
    core_wait(24);
    core_reset_window = 1'b0;
    up_bytes.delete();
    up_ignore = 1'b0;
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

  // A run may list several tests, separated by commas, each after a reset of every domain. Each test runs in its
  // own process.
  int current_test = -1;
  event test_start;
  event test_end;

  initial begin
    string names[$];
    int from;
    int number;
    @(start_event);
    from = 0;
    for (int n = 0; n <= test_name.len(); n++)
      if (n == test_name.len() || test_name[n] == ",") begin
        names.push_back(test_name.substr(from, n - 1));
        from = n + 1;
      end
    foreach (names[n]) begin
      case (names[n])
        "workload": number = 0;
        "core_reset": number = 1;
        "cfg_reset": number = 2;
        "fwd_reset": number = 3;
        "resets_together": number = 4;
        "reset_phase": number = 5;
        "cplane_errors": number = 6;
        "backpressure": number = 7;
        "fwd_stop": number = 8;
        "relock": number = 9;
        "queue_reuse": number = 10;
        "registers": number = 11;
        "arrival_order": number = 12;
        "strobe_timing": number = 13;
        "arrival_window": number = 14;
        default: fail({"unknown test ", names[n]});
      endcase
      if (n > 0)
        restart_all();
      current_test = number;
      -> test_start;
      @(test_end);
    end
    conclude();
  end

  initial begin
    forever begin
      @(test_start);
      if (current_test == 0) begin
        test_workload();
        -> test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (current_test == 1) begin
        test_core_reset();
        -> test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (current_test == 2) begin
        test_cfg_reset();
        -> test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (current_test == 3) begin
        test_fwd_reset();
        -> test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (current_test == 4) begin
        test_resets_together();
        -> test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (current_test == 5) begin
        test_reset_phase();
        -> test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (current_test == 6) begin
        test_cplane_errors();
        -> test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (current_test == 7) begin
        test_backpressure();
        -> test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (current_test == 8) begin
        test_fwd_stop();
        -> test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (current_test == 9) begin
        test_relock();
        -> test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (current_test == 10) begin
        test_queue_reuse();
        -> test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (current_test == 11) begin
        test_registers();
        -> test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (current_test == 12) begin
        test_arrival_order();
        -> test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (current_test == 13) begin
        test_strobe_timing();
        -> test_end;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (current_test == 14) begin
        test_arrival_window();
        -> test_end;
      end
    end
  end

endmodule
