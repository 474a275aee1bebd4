module clock_reset (
  input  logic core_clk,
  input  logic fwd_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic cfg_phase,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic fwd_rst_n,
  output logic core_clk_root,
  output logic cfg_clk_root,
  output logic fwd_clk_root,
  output logic core_rst_sn,
  output logic cfg_rst_sn,
  output logic fwd_rst_sn,
  output logic fwd_arst_sn,
  output logic test_en
);

  logic cfg_phase_seen;
  logic cfg_divider;

  // core root
  clock_mux u_core_clk_mux (
    .clk_func    (core_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (core_clk_root)
  );

  // cfg_clk divider
  // cfg_phase is registered at its pin like any core_clk input, and the divider loads the inverse of that
  // register. cfg_phase toggles in every cycle, so the divider still rises on the edge after each pulse. The
  // divider stands on an early branch of its own, which left a path straight from the pin too little time.
  // Neither register has a reset, so cfg_clk keeps running through every reset.
  always_ff @(posedge core_clk_root) begin
    cfg_phase_seen <= cfg_phase;
    cfg_divider    <= !cfg_phase_seen;
  end

  // cfg root
  clock_mux u_cfg_clk_mux (
    .clk_func    (cfg_divider),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (cfg_clk_root)
  );

  // fwd root
  clock_mux u_fwd_clk_mux (
    .clk_func    (fwd_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (fwd_clk_root)
  );

  // domain resets
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_core_reset_sync (
    .clk        (core_clk_root),
    .arst_n     (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (),
    .rst_n      (core_rst_sn)
  );

  reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk_root),
    .arst_n     (cfg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (),
    .rst_n      (cfg_rst_sn)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  reset_sync u_fwd_reset_sync (
    .clk        (fwd_clk_root),
    .arst_n     (fwd_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (fwd_arst_sn),
    .rst_n      (fwd_rst_sn)
  );

  // test enable for clock gates
  assign test_en = test_mode | scan_en;

endmodule
