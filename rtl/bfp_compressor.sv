module bfp_compressor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         fft_fd_valid,
  input  logic [2:0]   fft_fd_tag,
  input  logic [63:0]  fft_fd_iq,
  input  logic         fft_fd_first,
  input  logic [23:0]  sym_time,
  input  logic [16:0]  sym_index,
  output logic         grid_write,
  output logic [11:0]  grid_write_addr,
  output logic [255:0] grid_write_data,
  output logic         prb_event,
  output logic [2:0]   prb_event_carrier,
  output logic [8:0]   prb_event_prb,
  output logic [5:0]   prb_event_symbol
);

  localparam int PAIRS_PER_PRB = 6;
  localparam int PRBS_PER_SYMBOL = 273;

  // input registers
  logic        pair_valid;
  logic        pair_first;
  logic [2:0]  pair_tag;
  logic [63:0] pair_iq;
  logic [23:0] pair_time;
  logic [5:0]  pair_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= fft_fd_valid;
    end
  end

  // the symbol counter is sampled with the pins, so the tag belongs to the edge that took fft_fd_first
  always_ff @(posedge clk) begin
    pair_first  <= fft_fd_first;
    pair_tag    <= fft_fd_tag;
    pair_iq     <= fft_fd_iq;
    pair_time   <= sym_time;
    pair_symbol <= sym_index[5:0];
  end

  // run state
  logic        run_active;
  logic [2:0]  run_slot;
  logic [8:0]  run_prb;
  logic [11:0] run_addr;
  logic [2:0]  run_carrier;
  logic [23:0] run_time;
  logic [5:0]  run_symbol;

  logic        start;
  logic        take;
  logic [2:0]  slot;
  logic        prb_done;
  logic        run_done;
  logic [11:0] carrier_base;

  assign start    = pair_valid & pair_first;
  assign take     = start | (pair_valid & run_active);
  assign slot     = start ? 3'd0 : run_slot;
  assign prb_done = take & (slot == 3'(PAIRS_PER_PRB - 1));
  assign run_done = prb_done & (run_prb == 9'(PRBS_PER_SYMBOL - 1));

  always_comb begin
    case (pair_tag)
      3'd0:    carrier_base = 12'd0;
      3'd1:    carrier_base = 12'd273;
      3'd2:    carrier_base = 12'd546;
      3'd3:    carrier_base = 12'd819;
      3'd4:    carrier_base = 12'd1092;
      3'd5:    carrier_base = 12'd1365;
      3'd6:    carrier_base = 12'd1638;
      default: carrier_base = 12'd1911;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_slot   <= 3'd0;
    end else if (start) begin
      run_active <= 1'b1;
      run_slot   <= 3'd1;
    end else if (take) begin
      run_active <= ~run_done;
      run_slot   <= prb_done ? 3'd0 : run_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      run_prb     <= 9'd0;
      run_addr    <= carrier_base;
      run_carrier <= pair_tag;
      run_time    <= pair_time;
      run_symbol  <= pair_symbol;
    end else if (prb_done) begin
      run_prb  <= run_prb + 9'd1;
      run_addr <= run_addr + 12'd1;
    end
  end

  // one's-complement magnitudes
  logic [14:0] pair_magnitude;
  logic [14:0] peak;
  logic [14:0] peak_next;

  always_comb begin
    pair_magnitude = '0;
    for (int n = 0; n < 4; n++) begin
      pair_magnitude = pair_magnitude | (pair_iq[16*n+:15] ^ {15{pair_iq[16*n+15]}});
    end
  end

  assign peak_next = (slot == 3'd0) ? pair_magnitude : peak | pair_magnitude;

  always_ff @(posedge clk) begin
    if (take) begin
      peak <= peak_next;
    end
  end

  // collect pairs 0 to 4
  logic [4:0] slot_enable;
  logic [4:0] slot_clk;

  for (genvar j = 0; j < 5; j++) begin : g_collect
    assign slot_enable[j] = take & (slot == 3'(j));

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable[j]),
      .test_enable (test_en),
      .gated_clk   (slot_clk[j])
    );

    logic [63:0] pair_store;

    always_ff @(posedge slot_clk[j]) begin
      pair_store <= pair_iq;
    end
  end

  // hold the finished PRB while the next one arrives
  logic         hold_clk;
  logic [383:0] hold_values;
  logic [14:0]  hold_peak;
  logic [11:0]  hold_addr;
  logic [2:0]   hold_carrier;
  logic [8:0]   hold_prb;
  logic [23:0]  hold_time;
  logic [5:0]   hold_symbol;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (prb_done),
    .test_enable (test_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_values  <= {
      pair_iq,
      g_collect[4].pair_store,
      g_collect[3].pair_store,
      g_collect[2].pair_store,
      g_collect[1].pair_store,
      g_collect[0].pair_store
    };
    hold_peak    <= peak_next;
    hold_addr    <= run_addr;
    hold_carrier <= run_carrier;
    hold_prb     <= run_prb;
    hold_time    <= run_time;
    hold_symbol  <= run_symbol;
  end

  // shared exponent
  logic       exponent_valid;
  logic [2:0] exponent_next;
  logic [2:0] exponent;

  always_comb begin
    exponent_next = 3'd0;
    for (int b = 8; b < 15; b++) begin
      if (hold_peak[b]) begin
        exponent_next = 3'(b - 7);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent_valid <= 1'b0;
    end else begin
      exponent_valid <= prb_done;
    end
  end

  // hold_peak stays put for at least six cycles, so the exponent needs no enable
  always_ff @(posedge clk) begin
    exponent <= exponent_next;
  end

  // mantissas, packed most significant bit first
  logic         pack_valid;
  logic [215:0] mantissa_stream;
  logic [223:0] prb_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= exponent_valid;
    end
  end

  always_comb begin
    for (int n = 0; n < 24; n++) begin
      mantissa_stream[215-9*n-:9] = 9'($signed(hold_values[16*n+:16]) >>> exponent);
    end
  end

  // byte k of the PRB lands in bits 8k+7:8k of the grid word
  always_comb begin
    prb_bytes[7:0] = {5'b00000, exponent};
    for (int k = 1; k < 28; k++) begin
      prb_bytes[8*k+:8] = mantissa_stream[215-8*(k-1)-:8];
    end
  end

  // grid word and PRB event
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pack_valid),
    .test_enable (test_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_write <= 1'b0;
      prb_event  <= 1'b0;
    end else begin
      grid_write <= pack_valid;
      prb_event  <= pack_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    grid_write_addr          <= hold_addr;
    grid_write_data[223:0]   <= prb_bytes;
    grid_write_data[247:224] <= hold_time;
    prb_event_carrier        <= hold_carrier;
    prb_event_prb            <= hold_prb;
    prb_event_symbol         <= hold_symbol;
  end

  assign grid_write_data[255:248] = 8'h00;

endmodule
