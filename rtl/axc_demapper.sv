module axc_demapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        read_strobe,
  input  logic        read_carrier,
  input  logic        read_first,
  input  logic [31:0] read_word,
  input  logic [7:0]  marker_bfn,
  output logic        sample_valid,
  output logic        sample_carrier,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic        sample_sof
);

  logic bfn_zero;
  logic frame_zero;
  logic sof;
  logic sample_clk;

  // start of frame from the BFN in unit 0, kept for carrier B
  assign bfn_zero = marker_bfn == 8'd0;
  assign sof      = read_first && (read_carrier ? frame_zero : bfn_zero);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_zero <= 1'b0;
    end else if (read_strobe && read_first && !read_carrier) begin
      frame_zero <= bfn_zero;
    end
  end

  // sample unit, I in the first half
  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (read_strobe),
    .test_enable (test_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_i <= read_word[31:16];
    sample_q <= read_word[15:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid   <= 1'b0;
      sample_carrier <= 1'b0;
      sample_sof     <= 1'b0;
    end else begin
      sample_valid   <= read_strobe;
      sample_carrier <= read_carrier;
      sample_sof     <= read_strobe && sof;
    end
  end

endmodule
