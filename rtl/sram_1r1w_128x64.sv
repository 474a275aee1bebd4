module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] wdata
);

  // port clocks, each running only in cycles that use its port
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
