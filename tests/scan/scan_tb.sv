`timescale 1ns/1ps

// Each scan_clk cycle starts with the clock low: outputs are strobed and inputs change in the first quarter,
// the clock rises at the half and falls at the end. The falling-edge registers at the head of a chain then
// hold their own bit between the falling and the next rising edge, where scan_en changes.
module scan_tb;

  localparam realtime PERIOD = 5.0;

  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic core_clk;
  logic fwd_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic fwd_rst_n;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  `include "chains.svh"

  int errors;
  int checked;
  int unknown;
  logic pattern [CHAINS][2*LONGEST];
  logic captured [CHAINS][LONGEST];

  task automatic clock_pulse();
    #(PERIOD / 4);
    scan_clk = 1'b1;
    #(PERIOD / 2);
    scan_clk = 1'b0;
  endtask

  function automatic logic drive_bit(int chain, int n);
    return n < 2 * LONGEST ? pattern[chain][n] : 1'b0;
  endfunction

  // shift through every chain
  task automatic shift_test();
    int cycles = 2 * LONGEST + 4;
    int early [CHAINS];
    int wrong [CHAINS];
    for (int c = 0; c < CHAINS; c++) begin
      for (int n = 0; n < 2 * LONGEST; n++)
        pattern[c][n] = 1'($urandom);
      early[c] = 0;
      wrong[c] = 0;
    end
    for (int n = 0; n < cycles; n++) begin
      #(PERIOD / 8);
      for (int c = 0; c < CHAINS; c++) begin
        if (n < LENGTH[c]) begin
          if (!$isunknown(scan_out[c]))
            early[c]++;
        end else if (n < 2 * LENGTH[c]) begin
          if (scan_out[c] !== (pattern[c][n - LENGTH[c]] ^ OUT_PARITY[c]))
            wrong[c]++;
        end
      end
      #(PERIOD / 8);
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = drive_bit(c, n);
      clock_pulse();
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (early[c] != 0 || wrong[c] != 0) begin
        $display("FAIL shift chain %0d: %0d registers, %0d known bits before the chain length, %0d wrong after it",
                 c, LENGTH[c], early[c], wrong[c]);
        errors++;
      end else begin
        $display("PASS shift chain %0d: %0d registers, pattern out after exactly %0d cycles", c, LENGTH[c], LENGTH[c]);
      end
    end
  endtask

  // load, one capture, unload
  task automatic capture_test();
    int load_wrong [CHAINS];
    int capture_wrong [CHAINS];
    int unload_wrong [CHAINS];
    int boundary_unknown;
    logic expected;

    // load independent values
    for (int c = 0; c < CHAINS; c++) begin
      for (int n = 0; n < LONGEST; n++)
        pattern[c][n] = 1'($urandom);
      load_wrong[c] = 0;
      capture_wrong[c] = 0;
      unload_wrong[c] = 0;
    end
    for (int n = 0; n < LONGEST; n++) begin
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern[c][n];
      clock_pulse();
    end

    // every register holds its own loaded bit
    #(PERIOD / 8);
    for (int c = 0; c < CHAINS; c++)
      for (int p = 0; p < LENGTH[c]; p++)
        if ((chain_qn[c][p] ^ QN_PARITY[c][p]) !== pattern[c][LONGEST - 1 - p])
          load_wrong[c]++;

    // one capture cycle: rising-edge registers at the half, falling-edge ones at the end
    #(PERIOD / 8);
    scan_en = 1'b0;
    #(PERIOD / 4 - 0.01);
    for (int c = 0; c < CHAINS; c++)
      for (int p = 0; p < LENGTH[c]; p++)
        if (!FALLING[c][p])
          captured[c][p] = chain_d[c][p];
    #0.01;
    scan_clk = 1'b1;
    #(PERIOD / 2 - 0.01);
    for (int c = 0; c < CHAINS; c++)
      for (int p = 0; p < LENGTH[c]; p++)
        if (FALLING[c][p])
          captured[c][p] = chain_d[c][p];
    #0.01;
    scan_clk = 1'b0;
    #(PERIOD / 8);
    for (int c = 0; c < CHAINS; c++)
      for (int p = 0; p < LENGTH[c]; p++)
        if (!$isunknown(captured[c][p]) && chain_qn[c][p] !== ~captured[c][p])
          capture_wrong[c]++;
    #(PERIOD / 8);
    scan_en = 1'b1;

    // unload: the last register comes out first
    boundary_unknown = 0;
    for (int c = 0; c < CHAINS; c++)
      for (int p = 1; p < LENGTH[c]; p++)
        if (FALLING[c][p - 1] && !FALLING[c][p] && ($isunknown(captured[c][p - 1]) || $isunknown(captured[c][p])))
          boundary_unknown++;
    for (int n = 0; n < LONGEST; n++) begin
      if (n > 0)
        #(PERIOD / 8);
      for (int c = 0; c < CHAINS; c++) begin
        if (n < LENGTH[c]) begin
          int p = LENGTH[c] - 1 - n;
          if ($isunknown(captured[c][p])) begin
            unknown++;
          end else begin
            expected = ~captured[c][p] ^ QN_PARITY[c][p] ^ OUT_PARITY[c];
            checked++;
            if (scan_out[c] !== expected)
              unload_wrong[c]++;
          end
        end
      end
      if (n > 0)
        #(PERIOD / 8);
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = 1'b0;
      clock_pulse();
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (load_wrong[c] != 0 || capture_wrong[c] != 0 || unload_wrong[c] != 0) begin
        $display("FAIL capture chain %0d: %0d registers lost their loaded bit, %0d their captured bit, %0d unloaded wrong",
                 c, load_wrong[c], capture_wrong[c], unload_wrong[c]);
        errors++;
      end else begin
        $display("PASS capture chain %0d: every register kept its loaded and its captured bit", c);
      end
    end
    if (boundary_unknown != 0) begin
      $display("FAIL capture: %0d registers beside a falling to rising edge change captured an unknown value",
               boundary_unknown);
      errors++;
    end
    $display("capture: %0d captured bits compared at unload, %0d unknown and not compared", checked, unknown);
  endtask

  initial begin
    errors = 0;
    checked = 0;
    unknown = 0;
    scan_clk = 1'b0;
    core_clk = 1'b0;
    fwd_clk = 1'b0;
    scan_in = '0;
    functional_in = '0;

    // clear the asynchronous registers, then hand every clock root to scan_clk
    test_mode = 1'b0;
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fwd_rst_n = 1'b0;
    #(PERIOD);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    fwd_rst_n = 1'b1;
    for (int i = 0; i < FUNCTIONAL_INPUTS; i++)
      functional_in[i] = 1'($urandom);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(PERIOD);

    shift_test();
    capture_test();

    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d", errors);
    $finish;
  end

endmodule
