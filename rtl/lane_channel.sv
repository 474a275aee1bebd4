module lane_channel #(
  parameter int LANE = 0
) (
  input  logic        fwd_clk,
  input  logic        fwd_rst_n,
  input  logic        fwd_arst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [15:0] lane_data,
  input  logic        lane_ctrl,
  input  logic        lane_enable,
  input  logic [3:0]  frame_slot,
  input  logic        clear_overflow,
  input  logic        clear_underflow,
  output logic        sample_valid,
  output logic        sample_carrier,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic        sample_sof,
  output logic        locked,
  output logic        alive,
  output logic        overflow,
  output logic        underflow,
  output logic        ev_relock
);

  logic        write_valid;
  logic [34:0] write_entry;
  logic        running;
  logic [5:0]  fill;
  logic        empty;
  logic [34:0] read_entry;
  logic [8:0]  marker_entry;
  logic        overflow_event;
  logic        read_enable;
  logic        read_skip;
  logic        follow;
  logic        read_strobe;
  logic        read_carrier;
  logic        read_first;

  lane_capture u_capture (
    .fwd_clk     (fwd_clk),
    .fwd_rst_n   (fwd_rst_n),
    .lane_data   (lane_data),
    .lane_ctrl   (lane_ctrl),
    .entry_valid (write_valid),
    .entry       (write_entry)
  );

  lane_fifo u_fifo (
    .fwd_clk         (fwd_clk),
    .fwd_rst_n       (fwd_rst_n),
    .fwd_arst_n      (fwd_arst_n),
    .write_valid     (write_valid),
    .write_entry     (write_entry),
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .read_enable     (read_enable),
    .read_skip       (read_skip),
    .follow          (follow),
    .locked          (locked),
    .clear_overflow  (clear_overflow),
    .clear_underflow (clear_underflow),
    .running         (running),
    .fill            (fill),
    .empty           (empty),
    .read_entry      (read_entry),
    .marker_entry    (marker_entry),
    .overflow_event  (overflow_event),
    .overflow        (overflow),
    .underflow       (underflow)
  );

  hyperframe_align #(.LANE(LANE)) u_align (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_enable    (lane_enable),
    .frame_slot     (frame_slot),
    .running        (running),
    .fill           (fill),
    .empty          (empty),
    .entry_start    (read_entry[34]),
    .entry_control  (read_entry[33] | read_entry[32]),
    .marker_start   (marker_entry[8]),
    .overflow_event (overflow_event),
    .read_enable    (read_enable),
    .read_skip      (read_skip),
    .follow         (follow),
    .sample_strobe  (read_strobe),
    .sample_carrier (read_carrier),
    .sample_first   (read_first),
    .locked         (locked),
    .ev_relock      (ev_relock)
  );

  axc_demapper u_demapper (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .read_strobe    (read_strobe),
    .read_carrier   (read_carrier),
    .read_first     (read_first),
    .read_word      (read_entry[31:0]),
    .marker_bfn     (marker_entry[7:0]),
    .sample_valid   (sample_valid),
    .sample_carrier (sample_carrier),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_sof     (sample_sof)
  );

  assign alive = running;

  // the check waits for the first reset, because the delayed reset has none of its own at power-up
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // each sample leaves two cycles after its read in its own carrier's slot
  read_to_sample : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) sample_valid |-> $past(read_enable, 2) && $past(frame_slot, 2) == 4'(2 * LANE) + {3'd0, sample_carrier});

endmodule
