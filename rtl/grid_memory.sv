module grid_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         write,
  input  logic [11:0]  write_addr,
  input  logic [255:0] write_data,
  input  logic         read_request,
  input  logic [11:0]  read_addr,
  output logic         read_grant,
  output logic         read_valid,
  output logic [255:0] read_data
);

  localparam int BANKS = 9;

  // bank decode
  logic [BANKS-1:0] write_hit;
  logic [BANKS-1:0] read_hit;

  assign read_grant = read_request & ~(write & (write_addr[11:8] == read_addr[11:8]));

  for (genvar b = 0; b < BANKS; b++) begin : g_decode
    assign write_hit[b] = write & (write_addr[11:8] == 4'(b));
    assign read_hit[b]  = read_grant & (read_addr[11:8] == 4'(b));
  end

  // macros
  logic [255:0] bank_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [7:0] bank_addr;

    assign bank_addr = write_hit[b] ? write_addr[7:0] : read_addr[7:0];

    sram_256x256 u_sram (
      .clk     (clk),
      .test_en (test_en),
      .enable  (write_hit[b] | read_hit[b]),
      .write   (write_hit[b]),
      .addr    (bank_addr),
      .wdata   (write_data),
      .rdata   (bank_data[b])
    );
  end

  // bank select that goes with the read
  logic [BANKS-1:0] read_select;
  logic             read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select  <= '0;
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_select  <= read_hit;
      read_pending <= read_grant;
      read_valid   <= read_pending;
    end
  end

  // bank mux
  // An idle macro drives an unknown word, so every bank is masked by its own select before the or-tree.
  logic [255:0] masked [BANKS];
  logic [255:0] column [5];
  logic [255:0] half [3];
  logic [255:0] selected;

  for (genvar b = 0; b < BANKS; b++) begin : g_mask
    assign masked[b] = bank_data[b] & {256{read_select[b]}};
  end

  assign column[0] = masked[0] | masked[1];
  assign column[1] = masked[2] | masked[3];
  assign column[2] = masked[4] | masked[5];
  assign column[3] = masked[6] | masked[7];
  assign column[4] = masked[8];

  assign half[0] = column[0] | column[1];
  assign half[1] = column[2] | column[3];
  assign half[2] = column[4];

  assign selected = half[0] | half[1] | half[2];

  // read register
  // Only the macro, the mux and the wires fit in this cycle, so nothing else goes before the register.
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= selected;
  end

endmodule
