`timescale 1ps/1ps

module xcheck_tb;

  localparam int CORE_HALF = 452;
  localparam int FWD_HALF = 1628;

  logic core_clk = 1'b0;
  logic fwd_clk = 1'b0;
  logic fwd_running = 1'b0;
  logic cfg_phase = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic fwd_rst_n = 1'b0;
  int errors = 0;

  logic [15:0] scan_out;
  logic        fft_td_valid;
  logic [2:0]  fft_td_tag;
  logic [15:0] fft_td_i;
  logic [15:0] fft_td_q;
  logic        fft_td_sof;
  logic        cp_tready;
  logic [63:0] up_tdata;
  logic [7:0]  up_tkeep;
  logic        up_tlast;
  logic        up_tvalid;
  logic        axil_awready;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;

  always #(CORE_HALF) core_clk = ~core_clk;

  always #(FWD_HALF) begin
    if (fwd_running)
      fwd_clk = ~fwd_clk;
  end

  // cfg_phase is high in the cycle before each cfg_clk rising edge
  always @(posedge core_clk)
    cfg_phase <= ~cfg_phase;

  fhc_slice dut (
    .core_clk     (core_clk),
    .cfg_phase    (cfg_phase),
    .fwd_clk      (fwd_clk),
    .scan_clk     (1'b0),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .fwd_rst_n    (fwd_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out),
    .lane0_data   (16'h0000),
    .lane0_ctrl   (1'b0),
    .lane1_data   (16'h0000),
    .lane1_ctrl   (1'b0),
    .lane2_data   (16'h0000),
    .lane2_ctrl   (1'b0),
    .lane3_data   (16'h0000),
    .lane3_ctrl   (1'b0),
    .fft_td_valid (fft_td_valid),
    .fft_td_tag   (fft_td_tag),
    .fft_td_i     (fft_td_i),
    .fft_td_q     (fft_td_q),
    .fft_td_sof   (fft_td_sof),
    .fft_fd_valid (1'b0),
    .fft_fd_tag   (3'd0),
    .fft_fd_iq    (64'd0),
    .fft_fd_first (1'b0),
    .cp_tdata     (64'd0),
    .cp_tkeep     (8'h00),
    .cp_tlast     (1'b0),
    .cp_tvalid    (1'b0),
    .cp_tready    (cp_tready),
    .up_tdata     (up_tdata),
    .up_tkeep     (up_tkeep),
    .up_tlast     (up_tlast),
    .up_tvalid    (up_tvalid),
    .up_tready    (1'b1),
    .axil_awaddr  (12'h000),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'h0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b1),
    .axil_araddr  (12'h000),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .sym_strobe   (1'b0)
  );

  task automatic check_controls(input string phase);
    logic [15:0] controls;
    controls = {fft_td_valid, fft_td_sof, cp_tready, up_tvalid, up_tlast, up_tkeep[0],
                axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid,
                axil_bresp[1], axil_rresp[1], 3'b000};
    if ($isunknown(controls)) begin
      errors++;
      $display("XCHECK unknown control output %s: td_valid=%b sof=%b cp_tready=%b up_tvalid=%b up_tlast=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b",
               phase, fft_td_valid, fft_td_sof, cp_tready, up_tvalid, up_tlast,
               axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid);
    end
  endtask

  task automatic watch(input string phase, input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      check_controls(phase);
    end
  endtask

  initial begin
    // resets held with fwd_clk stopped
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);
    watch("after reset, fwd_clk stopped", 400);

    // fwd_clk starts after its reset is released
    fwd_rst_n = 1'b1;
    fwd_running = 1'b1;
    watch("fwd_clk running", 400);

    // fwd_clk stops in mid-run
    fwd_running = 1'b0;
    watch("fwd_clk stopped again", 400);

    // core reset alone while fwd_clk is stopped
    core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);
    watch("after core reset, fwd_clk stopped", 400);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
