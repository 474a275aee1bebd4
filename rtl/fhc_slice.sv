module fhc_slice #(
  parameter int PENDING_ENTRIES = 29
) (
  input  logic         core_clk,
  input  logic         cfg_phase,
  input  logic         fwd_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         fwd_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [15:0]  lane0_data,
  input  logic         lane0_ctrl,
  input  logic [15:0]  lane1_data,
  input  logic         lane1_ctrl,
  input  logic [15:0]  lane2_data,
  input  logic         lane2_ctrl,
  input  logic [15:0]  lane3_data,
  input  logic         lane3_ctrl,

  output logic         fft_td_valid,
  output logic [2:0]   fft_td_tag,
  output logic [15:0]  fft_td_i,
  output logic [15:0]  fft_td_q,
  output logic         fft_td_sof,
  input  logic         fft_fd_valid,
  input  logic [2:0]   fft_fd_tag,
  input  logic [63:0]  fft_fd_iq,
  input  logic         fft_fd_first,

  input  logic [63:0]  cp_tdata,
  input  logic [7:0]   cp_tkeep,
  input  logic         cp_tlast,
  input  logic         cp_tvalid,
  output logic         cp_tready,
  output logic [63:0]  up_tdata,
  output logic [7:0]   up_tkeep,
  output logic         up_tlast,
  output logic         up_tvalid,
  input  logic         up_tready,

  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  input  logic         sym_strobe
);

  logic         core_clk_root;
  logic         cfg_clk_root;
  logic         fwd_clk_root;
  logic         core_rst_sn;
  logic         cfg_rst_sn;
  logic         fwd_rst_sn;
  logic         fwd_arst_sn;
  logic         test_en;

  logic [3:0]   cfg_lane_enable;
  logic         cfg_cp_enable;
  logic [6:0]   cfg_max_prb;
  logic [127:0] cfg_eaxc_id;
  logic [7:0]   cfg_eaxc_valid;
  logic [23:0]  sym_time;
  logic [16:0]  sym_index;
  logic         sym_toggle;
  logic [3:0]   lane_clear_overflow;
  logic [3:0]   lane_clear_underflow;
  logic [10:0]  counter_clear;
  logic [175:0] counter_value;

  logic [3:0]   lane_locked;
  logic [3:0]   lane_alive;
  logic [3:0]   lane_overflow;
  logic [3:0]   lane_underflow;
  logic [3:0]   ev_relock;
  logic [3:0]   frame_slot;
  logic [3:0]   sample_valid;
  logic [3:0]   sample_carrier;
  logic [63:0]  sample_i;
  logic [63:0]  sample_q;
  logic [3:0]   sample_sof;
  logic [15:0]  lane_data [4];
  logic [3:0]   lane_ctrl;

  logic         grid_write;
  logic [11:0]  grid_write_addr;
  logic [255:0] grid_write_data;
  logic         prb_event;
  logic [2:0]   prb_event_carrier;
  logic [8:0]   prb_event_prb;
  logic [5:0]   prb_event_symbol;
  logic         grid_read_request;
  logic [11:0]  grid_read_addr;
  logic         grid_read_grant;
  logic         grid_read_valid;
  logic [255:0] grid_read_data;

  logic         ev_cp_rx;
  logic         ev_cp_err;
  logic         ev_cp_unknown;
  logic         ev_cp_late;
  logic [5:0]   ev_trk_miss_count;
  logic         ev_up_tx;
  logic         ev_up_overrun;

  logic         slot_available;
  logic [6:0]   reserve_slot;
  logic         reserve;
  logic         record_write;
  logic [6:0]   record_slot;
  logic [96:0]  record_data;
  logic         message_commit;
  logic         message_abort;
  logic         alloc_valid;
  logic [6:0]   alloc_slot;
  logic [2:0]   alloc_carrier;
  logic [8:0]   alloc_last_prb;
  logic [5:0]   alloc_symbol;
  logic [29:0]  alloc_arrival;
  logic [3:0]   alloc_num_symbol;
  logic         alloc_accept;
  logic         retire_valid;
  logic [6:0]   retire_slot;
  logic         release_valid;
  logic         release_ready;
  logic [6:0]   release_slot;
  logic [3:0]   release_offset;
  logic         release_last;
  logic         section_read;
  logic [6:0]   section_read_slot;
  logic         section_read_free;
  logic         section_read_valid;
  logic [127:0] section_read_data;

  logic [9:0]   egress_free_words;
  logic         egress_write;
  logic [63:0]  egress_write_data;
  logic         egress_commit;
  logic         egress_commit_odd;
  logic         egress_rewind;

  // scan chains are stitched in the layout
  assign scan_out = 16'h0000;

  clock_reset u_clock_reset (
    .core_clk      (core_clk),
    .fwd_clk       (fwd_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .cfg_phase     (cfg_phase),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .fwd_rst_n     (fwd_rst_n),
    .core_clk_root (core_clk_root),
    .cfg_clk_root  (cfg_clk_root),
    .fwd_clk_root  (fwd_clk_root),
    .core_rst_sn   (core_rst_sn),
    .cfg_rst_sn    (cfg_rst_sn),
    .fwd_rst_sn    (fwd_rst_sn),
    .fwd_arst_sn   (fwd_arst_sn),
    .test_en       (test_en)
  );

  // configuration and status
  cfg_regs u_cfg_regs (
    .clk                  (cfg_clk_root),
    .rst_n                (cfg_rst_sn),
    .axil_awaddr          (axil_awaddr),
    .axil_awvalid         (axil_awvalid),
    .axil_awready         (axil_awready),
    .axil_wdata           (axil_wdata),
    .axil_wstrb           (axil_wstrb),
    .axil_wvalid          (axil_wvalid),
    .axil_wready          (axil_wready),
    .axil_bresp           (axil_bresp),
    .axil_bvalid          (axil_bvalid),
    .axil_bready          (axil_bready),
    .axil_araddr          (axil_araddr),
    .axil_arvalid         (axil_arvalid),
    .axil_arready         (axil_arready),
    .axil_rdata           (axil_rdata),
    .axil_rresp           (axil_rresp),
    .axil_rvalid          (axil_rvalid),
    .axil_rready          (axil_rready),
    .sym_strobe           (sym_strobe),
    .lane_locked          (lane_locked),
    .lane_alive           (lane_alive),
    .lane_overflow        (lane_overflow),
    .lane_underflow       (lane_underflow),
    .counter_value        (counter_value),
    .cfg_lane_enable      (cfg_lane_enable),
    .cfg_cp_enable        (cfg_cp_enable),
    .cfg_max_prb          (cfg_max_prb),
    .cfg_eaxc_id          (cfg_eaxc_id),
    .cfg_eaxc_valid       (cfg_eaxc_valid),
    .sym_time             (sym_time),
    .sym_index            (sym_index),
    .sym_toggle           (sym_toggle),
    .lane_clear_overflow  (lane_clear_overflow),
    .lane_clear_underflow (lane_clear_underflow),
    .counter_clear        (counter_clear)
  );

  event_counters u_event_counters (
    .clk               (core_clk_root),
    .rst_n             (core_rst_sn),
    .ev_relock         (ev_relock),
    .ev_cp_rx          (ev_cp_rx),
    .ev_cp_err         (ev_cp_err),
    .ev_cp_unknown     (ev_cp_unknown),
    .ev_cp_late        (ev_cp_late),
    .ev_trk_miss_count (ev_trk_miss_count),
    .ev_up_tx          (ev_up_tx),
    .ev_up_overrun     (ev_up_overrun),
    .counter_clear     (counter_clear),
    .counter_value     (counter_value)
  );

  // lanes in the quad's order
  assign lane_data[0] = lane0_data;
  assign lane_data[1] = lane1_data;
  assign lane_data[2] = lane2_data;
  assign lane_data[3] = lane3_data;
  assign lane_ctrl = {lane3_ctrl, lane2_ctrl, lane1_ctrl, lane0_ctrl};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lane_channel #(
      .LANE (lane)
    ) u_lane (
      .fwd_clk         (fwd_clk_root),
      .fwd_rst_n       (fwd_rst_sn),
      .fwd_arst_n      (fwd_arst_sn),
      .clk             (core_clk_root),
      .rst_n           (core_rst_sn),
      .test_en         (test_en),
      .lane_data       (lane_data[lane]),
      .lane_ctrl       (lane_ctrl[lane]),
      .lane_enable     (cfg_lane_enable[lane]),
      .frame_slot      (frame_slot),
      .clear_overflow  (lane_clear_overflow[lane]),
      .clear_underflow (lane_clear_underflow[lane]),
      .sample_valid    (sample_valid[lane]),
      .sample_carrier  (sample_carrier[lane]),
      .sample_i        (sample_i[16*lane +: 16]),
      .sample_q        (sample_q[16*lane +: 16]),
      .sample_sof      (sample_sof[lane]),
      .locked          (lane_locked[lane]),
      .alive           (lane_alive[lane]),
      .overflow        (lane_overflow[lane]),
      .underflow       (lane_underflow[lane]),
      .ev_relock       (ev_relock[lane])
    );
  end

  td_scheduler u_td_scheduler (
    .clk            (core_clk_root),
    .rst_n          (core_rst_sn),
    .frame_slot     (frame_slot),
    .sample_valid   (sample_valid),
    .sample_carrier (sample_carrier),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_sof     (sample_sof),
    .fft_td_valid   (fft_td_valid),
    .fft_td_tag     (fft_td_tag),
    .fft_td_i       (fft_td_i),
    .fft_td_q       (fft_td_q),
    .fft_td_sof     (fft_td_sof)
  );

  // frequency domain to grid
  bfp_compressor u_bfp_compressor (
    .clk               (core_clk_root),
    .rst_n             (core_rst_sn),
    .test_en           (test_en),
    .fft_fd_valid      (fft_fd_valid),
    .fft_fd_tag        (fft_fd_tag),
    .fft_fd_iq         (fft_fd_iq),
    .fft_fd_first      (fft_fd_first),
    .sym_time          (sym_time),
    .sym_index         (sym_index),
    .grid_write        (grid_write),
    .grid_write_addr   (grid_write_addr),
    .grid_write_data   (grid_write_data),
    .prb_event         (prb_event),
    .prb_event_carrier (prb_event_carrier),
    .prb_event_prb     (prb_event_prb),
    .prb_event_symbol  (prb_event_symbol)
  );

  grid_memory u_grid_memory (
    .clk          (core_clk_root),
    .rst_n        (core_rst_sn),
    .test_en      (test_en),
    .write        (grid_write),
    .write_addr   (grid_write_addr),
    .write_data   (grid_write_data),
    .read_request (grid_read_request),
    .read_addr    (grid_read_addr),
    .read_grant   (grid_read_grant),
    .read_valid   (grid_read_valid),
    .read_data    (grid_read_data)
  );

  // c-plane sections
  cplane_parser u_cplane_parser (
    .clk            (core_clk_root),
    .rst_n          (core_rst_sn),
    .test_en        (test_en),
    .cp_tdata       (cp_tdata),
    .cp_tkeep       (cp_tkeep),
    .cp_tlast       (cp_tlast),
    .cp_tvalid      (cp_tvalid),
    .cp_tready      (cp_tready),
    .cfg_cp_enable  (cfg_cp_enable),
    .cfg_eaxc_id    (cfg_eaxc_id),
    .cfg_eaxc_valid (cfg_eaxc_valid),
    .ev_cp_rx       (ev_cp_rx),
    .ev_cp_err      (ev_cp_err),
    .ev_cp_unknown  (ev_cp_unknown),
    .slot_available (slot_available),
    .reserve_slot   (reserve_slot),
    .reserve        (reserve),
    .record_write   (record_write),
    .record_slot    (record_slot),
    .record_data    (record_data),
    .message_commit (message_commit),
    .message_abort  (message_abort)
  );

  section_queue u_section_queue (
    .clk                (core_clk_root),
    .rst_n              (core_rst_sn),
    .cfg_rst_sn         (cfg_rst_sn),
    .test_en            (test_en),
    .sym_index          (sym_index),
    .slot_available     (slot_available),
    .reserve_slot       (reserve_slot),
    .reserve            (reserve),
    .record_write       (record_write),
    .record_slot        (record_slot),
    .record_data        (record_data),
    .message_commit     (message_commit),
    .message_abort      (message_abort),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .alloc_carrier      (alloc_carrier),
    .alloc_last_prb     (alloc_last_prb),
    .alloc_symbol       (alloc_symbol),
    .alloc_arrival      (alloc_arrival),
    .alloc_num_symbol   (alloc_num_symbol),
    .alloc_accept       (alloc_accept),
    .retire_valid       (retire_valid),
    .retire_slot        (retire_slot),
    .section_read       (section_read),
    .section_read_slot  (section_read_slot),
    .section_read_free  (section_read_free),
    .section_read_valid (section_read_valid),
    .section_read_data  (section_read_data),
    .ev_cp_late         (ev_cp_late)
  );

  section_tracker #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_section_tracker (
    .clk               (core_clk_root),
    .rst_n             (core_rst_sn),
    .cfg_rst_sn        (cfg_rst_sn),
    .test_en           (test_en),
    .sym_index         (sym_index),
    .sym_toggle        (sym_toggle),
    .prb_event         (prb_event),
    .prb_event_carrier (prb_event_carrier),
    .prb_event_prb     (prb_event_prb),
    .prb_event_symbol  (prb_event_symbol),
    .ev_trk_miss_count (ev_trk_miss_count),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_carrier     (alloc_carrier),
    .alloc_last_prb    (alloc_last_prb),
    .alloc_symbol      (alloc_symbol),
    .alloc_arrival     (alloc_arrival),
    .alloc_num_symbol  (alloc_num_symbol),
    .alloc_accept      (alloc_accept),
    .retire_valid      (retire_valid),
    .retire_slot       (retire_slot),
    .release_valid     (release_valid),
    .release_ready     (release_ready),
    .release_slot      (release_slot),
    .release_offset    (release_offset),
    .release_last      (release_last)
  );

  // u-plane packets
  packetizer u_packetizer (
    .clk                (core_clk_root),
    .rst_n              (core_rst_sn),
    .test_en            (test_en),
    .cfg_max_prb        (cfg_max_prb),
    .release_valid      (release_valid),
    .release_ready      (release_ready),
    .release_slot       (release_slot),
    .release_offset     (release_offset),
    .release_last       (release_last),
    .section_read       (section_read),
    .section_read_slot  (section_read_slot),
    .section_read_free  (section_read_free),
    .section_read_valid (section_read_valid),
    .section_read_data  (section_read_data),
    .grid_read_request  (grid_read_request),
    .grid_read_addr     (grid_read_addr),
    .grid_read_grant    (grid_read_grant),
    .grid_read_valid    (grid_read_valid),
    .grid_read_data     (grid_read_data),
    .ev_up_tx           (ev_up_tx),
    .ev_up_overrun      (ev_up_overrun),
    .egress_free_words  (egress_free_words),
    .egress_write       (egress_write),
    .egress_write_data  (egress_write_data),
    .egress_commit      (egress_commit),
    .egress_commit_odd  (egress_commit_odd),
    .egress_rewind      (egress_rewind)
  );

  egress_fifo u_egress_fifo (
    .clk               (core_clk_root),
    .rst_n             (core_rst_sn),
    .test_en           (test_en),
    .egress_write      (egress_write),
    .egress_write_data (egress_write_data),
    .egress_commit     (egress_commit),
    .egress_commit_odd (egress_commit_odd),
    .egress_rewind     (egress_rewind),
    .egress_free_words (egress_free_words),
    .up_tdata          (up_tdata),
    .up_tkeep          (up_tkeep),
    .up_tlast          (up_tlast),
    .up_tvalid         (up_tvalid),
    .up_tready         (up_tready)
  );

endmodule
