module td_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  output logic [3:0]  frame_slot,
  input  logic [3:0]  sample_valid,
  input  logic [3:0]  sample_carrier,
  input  logic [63:0] sample_i,
  input  logic [63:0] sample_q,
  input  logic [3:0]  sample_sof,
  output logic        fft_td_valid,
  output logic [2:0]  fft_td_tag,
  output logic [15:0] fft_td_i,
  output logic [15:0] fft_td_q,
  output logic        fft_td_sof
);

  logic [3:0]  select_slot;
  logic [3:0]  lane_valid;
  logic [3:0]  lane_sof;
  logic [15:0] lane_i [4];
  logic [15:0] lane_q [4];
  logic [1:0]  lane;
  logic        select_valid;

  // 9-cycle frame
  // A lane reads carrier k at slot k, and the sample is selected here three cycles later, so the select
  // counter trails the frame by three.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_slot  <= 4'd0;
      select_slot <= 4'd6;
    end else begin
      frame_slot  <= frame_slot == 4'd8 ? 4'd0 : frame_slot + 4'd1;
      select_slot <= select_slot == 4'd8 ? 4'd0 : select_slot + 4'd1;
    end
  end

  // the checks wait for the first reset, because the delayed reset has none of its own at power-up
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // lane samples
  // The lanes hold their samples between reads, so this stage needs no enable.
  for (genvar l = 0; l < 4; l++) begin : lane_stage
    always_ff @(posedge clk) begin
      lane_i[l] <= sample_i[16 * l +: 16];
      lane_q[l] <= sample_q[16 * l +: 16];
    end

    // each sample leaves two cycles after it arrives, with its own tag
    sample_to_port : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $past(sample_valid[l], 2) |-> fft_td_valid && fft_td_tag == 3'(2 * l) + {2'd0, $past(sample_carrier[l], 2)});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 4'd0;
      lane_sof   <= 4'd0;
    end else begin
      lane_valid <= sample_valid;
      lane_sof   <= sample_valid & sample_sof;
    end
  end

  // carrier of this slot
  assign lane         = select_slot[2:1];
  assign select_valid = select_slot != 4'd8 && lane_valid[lane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_td_valid <= 1'b0;
      fft_td_tag   <= 3'd0;
      fft_td_i     <= 16'd0;
      fft_td_q     <= 16'd0;
      fft_td_sof   <= 1'b0;
    end else begin
      fft_td_valid <= select_valid;
      fft_td_tag   <= select_slot[2:0];
      fft_td_i     <= select_valid ? lane_i[lane] : 16'd0;
      fft_td_q     <= select_valid ? lane_q[lane] : 16'd0;
      fft_td_sof   <= select_valid && lane_sof[lane];
    end
  end

endmodule
