module macro_activity;

  // the pins, their names and their access enables, generated from the netlist's macro instances
  `include "pins.svh"

  wire core_clk = fhc_slice_tb.dut.core_clk;

  longint unsigned edges[PINS];
  longint unsigned access_cycles[PINS];
  longint unsigned cycles_apart[PINS];
  longint unsigned unknown[PINS];
  bit accessed[PINS];
  bit clocked[PINS];
  longint unsigned cycles = 0;
  bit cycle_open = 1'b0;
  bit released = 1'b0;
  bit counting;

  // functional mode from the first release of the core reset
  always @(posedge fhc_slice_tb.dut.core_rst_n)
    released = 1'b1;

  assign counting = released && fhc_slice_tb.dut.test_mode === 1'b0 && fhc_slice_tb.dut.scan_en === 1'b0;

  always @(posedge core_clk)
    if ($sampled(counting)) begin
      cycles++;
      cycle_open = 1'b1;
    end

  always @(negedge core_clk)
    cycle_open = 1'b0;

  // The enable is read as it stood just before the core_clk edge, which is what the gate latched and the macro
  // sampled, whatever order the zero-delay netlist settles its events in within that time step.
  for (genvar p = 0; p < PINS; p++) begin : g_pin
    initial begin
      accessed[p] = 1'b0;
      clocked[p] = 1'b0;
      edges[p] = 0;
      access_cycles[p] = 0;
      cycles_apart[p] = 0;
      unknown[p] = 0;
    end

    always @(posedge pin_clk[p])
      if (counting && pin_clk[p] === 1'b1) begin
        edges[p]++;
        clocked[p] = 1'b1;
      end

    always @(pin_clk[p])
      if (counting && $isunknown(pin_clk[p]))
        unknown[p]++;

    always @(posedge core_clk) begin
      accessed[p] = 1'b0;
      if ($sampled(counting)) begin
        if ($sampled(access[p]) === 1'b1) begin
          access_cycles[p]++;
          accessed[p] = 1'b1;
        end else if ($isunknown($sampled(access[p]))) begin
          unknown[p]++;
        end
      end
    end

    // each edge must fall in the high phase of an access cycle
    always @(negedge core_clk) begin
      if (counting && accessed[p] != clocked[p])
        cycles_apart[p]++;
      clocked[p] = 1'b0;
    end
  end

  function automatic string left(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  final begin
    int failed;
    longint unsigned total;
    failed = 0;
    total = 0;

    // the bench ends the run in the high phase of the last cycle
    if (cycle_open)
      for (int p = 0; p < PINS; p++)
        if (accessed[p] != clocked[p])
          cycles_apart[p]++;

    $display("activity: %0d core_clk cycles counted from the release of core_rst_n", cycles);
    $display("%s %10s %14s %13s %8s", left("pin", 46), "edges", "access cycles", "cycles apart", "unknown");
    for (int p = 0; p < PINS; p++) begin
      bit bad;
      bad = edges[p] != access_cycles[p] || cycles_apart[p] != 0 || unknown[p] != 0;
      $display("%s %10d %14d %13d %8d%s", left(PIN_NAME[p], 46), edges[p], access_cycles[p], cycles_apart[p],
               unknown[p], bad ? "  MISMATCH" : "");
      if (bad)
        failed++;
      total += edges[p] + access_cycles[p];
    end
    if (failed != 0)
      $error("ACTIVITY FAIL: %0d of %0d macro clock pins differ from their access cycles", failed, PINS);
    else if (total == 0)
      $error("ACTIVITY FAIL: no macro clock edge and no access after the release of core_rst_n");
    else
      $display("ACTIVITY PASS: %0d macro clock pins, every edge in an access cycle and none elsewhere", PINS);
  end

endmodule
