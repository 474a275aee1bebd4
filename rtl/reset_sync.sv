module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic sync_rst_n,
  output logic rst_n
);

  logic arst_gated_n;
  logic stage1;
  logic delay1;

  // scan shift holds the asynchronous clear off
  assign arst_gated_n = arst_n | test_mode;

  always_ff @(posedge clk or negedge arst_gated_n) begin
    if (!arst_gated_n) begin
      stage1     <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      stage1     <= 1'b1;
      sync_rst_n <= stage1;
    end
  end

  // two plain stages keep the asynchronous assertion away from synchronous logic
  always_ff @(posedge clk) begin
    delay1 <= sync_rst_n;
    rst_n  <= delay1;
  end

endmodule
