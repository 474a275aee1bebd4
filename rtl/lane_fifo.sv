module lane_fifo (
  input  logic        fwd_clk,
  input  logic        fwd_rst_n,
  input  logic        fwd_arst_n,
  input  logic        write_valid,
  input  logic [34:0] write_entry,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        read_enable,
  input  logic        read_skip,
  input  logic        follow,
  input  logic        locked,
  input  logic        clear_overflow,
  input  logic        clear_underflow,
  output logic        running,
  output logic [5:0]  fill,
  output logic        empty,
  output logic [34:0] read_entry,
  output logic [8:0]  marker_entry,
  output logic        overflow_event,
  output logic        overflow,
  output logic        underflow
);

  logic [34:0] storage [32];
  logic [31:0] row_enable;
  logic [31:0] row_clk;

  logic [5:0]  write_pointer;
  logic [5:0]  write_next;
  logic [5:0]  write_gray;
  logic        acknowledge;
  logic        alive_flag;
  logic        request_seen;
  logic        flushing;
  logic        write_enable;
  logic [5:0]  read_gray_seen;
  logic [5:0]  read_seen;
  logic [5:0]  write_fill;
  logic        write_full;
  logic        overflow_flag;

  logic        flush_request;
  logic [5:0]  write_gray_seen;
  logic        alive_seen;
  logic        acknowledge_seen;
  logic        overflow_seen;
  logic [5:0]  write_count;
  logic [5:0]  write_count_next;
  logic        write_step;
  logic        pointer_error;
  logic [5:0]  read_pointer;
  logic        behind;
  logic [5:0]  read_step;
  logic [5:0]  read_step_next;
  logic [5:0]  read_gray;
  logic [4:0]  marker_address;
  logic        read_clk;

  // write side
  // The asynchronous reset also stops the writes at once, so that no entry that the read side may still
  // take before it sees the reset is overwritten, and no false overflow is raised from the cleared pointer.
  assign flushing     = request_seen | acknowledge;
  assign write_enable = write_valid & ~flushing & fwd_arst_n;
  assign write_next   = write_pointer + 6'd1;

  sync_cell #(.WIDTH(1)) u_request_sync (
    .clk (fwd_clk),
    .d   (flush_request),
    .q   (request_seen)
  );

  // only these registers clear asynchronously, so that a stopped fwd_clk still leaves them known
  always_ff @(posedge fwd_clk or negedge fwd_arst_n) begin
    if (!fwd_arst_n) begin
      write_pointer <= 6'd0;
      write_gray    <= 6'd0;
      acknowledge   <= 1'b0;
      alive_flag    <= 1'b0;
    end else begin
      alive_flag  <= 1'b1;
      acknowledge <= request_seen;
      if (flushing) begin
        write_pointer <= 6'd0;
        write_gray    <= 6'd0;
      end else if (write_enable) begin
        write_pointer <= write_next;
        write_gray    <= write_next ^ (write_next >> 1);
      end
    end
  end

  // storage rows, one clock gate each
  for (genvar r = 0; r < 32; r++) begin : row
    assign row_enable[r] = write_enable && write_pointer[4:0] == r[4:0];

    clock_gate u_gate (
      .clk         (fwd_clk),
      .enable      (row_enable[r]),
      .test_enable (test_en),
      .gated_clk   (row_clk[r])
    );

    logic [34:0] word;

    always_ff @(posedge row_clk[r]) begin
      word <= write_entry;
    end

    assign storage[r] = word;
  end

  // overflow seen from the write side
  // The stepping read pointer arrives late, so this full test errs towards overflow. The fill band keeps
  // the write side's view at 28 or below in lock, so it never fires without a real overwrite there.
  // The flag is a level, held until the empty handshake clears it.
  sync_cell #(.WIDTH(6)) u_read_sync (
    .clk (fwd_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      read_seen[b] = ^(read_gray_seen >> b);
    end
  end

  assign write_fill = write_pointer - read_seen;
  assign write_full = write_fill >= 6'd32;

  always_ff @(posedge fwd_clk) begin
    if (!fwd_rst_n || flushing) begin
      overflow_flag <= 1'b0;
    end else if (write_enable && write_full) begin
      overflow_flag <= 1'b1;
    end
  end

  // write side state into the core domain
  sync_cell #(.WIDTH(6)) u_write_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  sync_cell #(.WIDTH(3)) u_status_sync (
    .clk (clk),
    .d   ({alive_flag, acknowledge, overflow_flag}),
    .q   ({alive_seen, acknowledge_seen, overflow_seen})
  );

  // empty handshake
  // The request is held until the write side is alive and acknowledges, then the lane waits for the
  // acknowledge to fall, so both pointers restart from 0 together. A lost write side, a pointer step
  // that is not single, an overflow or a lock read of an empty FIFO starts it again, and so does a read
  // pointer left past the writes by a lane that has left lock. A lock read of an empty FIFO moves the
  // pointer past the writes, by 17 at the skip, and so does a skip that finds fewer than 17 entries; the
  // write side would take that lead for a full FIFO once a stopped fwd_clk runs again. In lock the next
  // read finds the FIFO empty and restarts it with the underflow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_request <= 1'b1;
      running       <= 1'b0;
    end else if (flush_request) begin
      if (alive_seen && acknowledge_seen) begin
        flush_request <= 1'b0;
      end
    end else if (!running) begin
      if (!alive_seen) begin
        flush_request <= 1'b1;
      end else if (!acknowledge_seen) begin
        running <= 1'b1;
      end
    end else if (!alive_seen || pointer_error || overflow_seen || (read_enable && empty) || (behind && !locked)) begin
      flush_request <= 1'b1;
      running       <= 1'b0;
    end
  end

  // write count, accepting only single steps of the Gray pointer
  assign write_count_next = write_count + 6'd1;
  assign write_step       = write_gray_seen == (write_count_next ^ (write_count_next >> 1));
  assign pointer_error    = ~write_step && write_gray_seen != (write_count ^ (write_count >> 1));

  always_ff @(posedge clk) begin
    if (!running) begin
      write_count <= 6'd0;
    end else if (write_step) begin
      write_count <= write_count_next;
    end
  end

  // read pointer
  always_ff @(posedge clk) begin
    if (!running) begin
      read_pointer <= 6'd0;
    end else if (follow && !behind) begin
      read_pointer <= write_count;
    end else if (read_enable) begin
      read_pointer <= read_pointer + (read_skip ? 6'd17 : 6'd1);
    end
  end

  // a read past the last write shows as empty until the restart clears the pointers
  assign fill   = write_count - read_pointer;
  assign behind = fill[5:4] == 2'b11;
  assign empty  = fill == 6'd0 || behind;

  // pointer for the write side, one entry per cycle
  assign read_step_next = read_step + 6'd1;

  always_ff @(posedge clk) begin
    if (!running) begin
      read_step <= 6'd0;
      read_gray <= 6'd0;
    end else if (read_step != read_pointer) begin
      read_step <= read_step_next;
      read_gray <= read_step_next ^ (read_step_next >> 1);
    end
  end

  // read registers, with unit 0 of the frame beside the sample
  assign marker_address = read_pointer[4:0] - 5'd5;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry   <= storage[read_pointer[4:0]];
    marker_entry <= {storage[marker_address][34], storage[marker_address][7:0]};
  end

  // sticky flags
  // A flag that is set and cleared in the same cycle stays set.
  assign overflow_event = running && overflow_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow  <= 1'b0;
      underflow <= 1'b0;
    end else begin
      if (overflow_event) begin
        overflow <= 1'b1;
      end else if (clear_overflow) begin
        overflow <= 1'b0;
      end
      if (running && read_enable && empty) begin
        underflow <= 1'b1;
      end else if (clear_underflow) begin
        underflow <= 1'b0;
      end
    end
  end

endmodule
