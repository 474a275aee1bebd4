module sram_256x256 (
  input  logic         clk,
  input  logic         test_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // macro clock, running only in cycles that access the macro
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
