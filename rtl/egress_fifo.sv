module egress_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        egress_write,
  input  logic [63:0] egress_write_data,
  input  logic        egress_commit,
  input  logic        egress_commit_odd,
  input  logic        egress_rewind,
  output logic [9:0]  egress_free_words,
  output logic [63:0] up_tdata,
  output logic [7:0]  up_tkeep,
  output logic        up_tlast,
  output logic        up_tvalid,
  input  logic        up_tready
);

  logic [9:0]  write_pointer;
  logic [9:0]  write_pointer_next;
  logic [9:0]  commit_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  used_words;

  logic        length_clk;
  logic [7:0]  length_words [8];
  logic [7:0]  length_odd;
  logic [2:0]  length_head;
  logic [2:0]  length_tail;
  logic [3:0]  length_count;
  logic [3:0]  length_count_next;
  logic [7:0]  commit_words;
  logic        length_pop;

  logic [7:0]  words_left;
  logic        packet_odd;
  logic        packet_open;
  logic [7:0]  current_words;
  logic        current_odd;
  logic        macro_busy;
  logic        read_issue;
  logic        read_pending;
  logic        read_pending_macro;
  logic        read_pending_last;
  logic        read_pending_half;

  logic [1:0]  macro_write;
  logic [1:0]  macro_read;
  logic [63:0] macro_rdata [2];
  logic [63:0] read_data;

  logic [3:0]  prefetch_clk;
  logic [63:0] prefetch_data [4];
  logic [3:0]  prefetch_last;
  logic [3:0]  prefetch_half;
  logic [2:0]  prefetch_head;
  logic [2:0]  prefetch_tail;
  logic [2:0]  prefetch_count;
  logic        prefetch_room;
  logic        prefetch_ready;
  logic        output_load;

  // write side
  always_comb begin
    if (egress_rewind)
      write_pointer_next = commit_pointer;
    else
      write_pointer_next = write_pointer + {9'd0, egress_write};
  end

  assign commit_words = write_pointer_next[7:0] - commit_pointer[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
      commit_pointer <= 10'd0;
    end else begin
      write_pointer <= write_pointer_next;
      if (egress_commit)
        commit_pointer <= write_pointer_next;
    end
  end

  // packet lengths
  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (egress_commit),
    .test_enable (test_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    length_words[length_tail] <= commit_words;
    length_odd[length_tail] <= egress_commit_odd;
  end

  assign length_count_next = length_count + {3'd0, egress_commit} - {3'd0, length_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_head <= 3'd0;
      length_tail <= 3'd0;
      length_count <= 4'd0;
    end else begin
      length_count <= length_count_next;
      if (egress_commit)
        length_tail <= length_tail + 3'd1;
      if (length_pop)
        length_head <= length_head + 3'd1;
    end
  end

  // the read pointer is taken before this cycle's read, which can only understate the room
  assign used_words = write_pointer_next - read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n)
      egress_free_words <= 10'd512;
    else if (length_count_next[3])
      egress_free_words <= 10'd0;
    else
      egress_free_words <= 10'd512 - used_words;
  end

  // the packetizer checks the room before each packet
  // The check waits for the first reset, because the delayed reset has none of its own at power-up.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    else if (reset_seen)
      assert (used_words <= 10'd512);
  end

  // read issue
  assign packet_open = words_left != 8'd0;
  assign current_words = packet_open ? words_left : length_words[length_head];
  assign current_odd = packet_open ? packet_odd : length_odd[length_head];
  assign prefetch_count = prefetch_tail - prefetch_head;
  assign prefetch_room = prefetch_count + {2'b00, read_pending} < 3'd4;
  assign macro_busy = egress_write && write_pointer[0] == read_pointer[0];
  assign read_issue = (packet_open || length_count != 4'd0) && prefetch_room && !macro_busy;
  assign length_pop = read_issue && !packet_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 10'd0;
      words_left <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (read_issue) begin
        read_pointer <= read_pointer + 10'd1;
        words_left <= current_words - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      packet_odd <= current_odd;
      read_pending_macro <= read_pointer[0];
      read_pending_last <= current_words == 8'd1;
      read_pending_half <= current_words == 8'd1 && current_odd;
    end
  end

  // macros, even words in 0 and odd words in 1
  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_write[m] = egress_write && write_pointer[0] == m;
    assign macro_read[m] = read_issue && read_pointer[0] == m;

    sram_256x64 u_sram (
      .clk     (clk),
      .test_en (test_en),
      .enable  (macro_write[m] || macro_read[m]),
      .write   (macro_write[m]),
      .addr    (macro_write[m] ? write_pointer[8:1] : read_pointer[8:1]),
      .wdata   (egress_write_data),
      .rdata   (macro_rdata[m])
    );
  end

  assign read_data = macro_rdata[read_pending_macro];

  // prefetch buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_head <= 3'd0;
      prefetch_tail <= 3'd0;
    end else begin
      if (read_pending)
        prefetch_tail <= prefetch_tail + 3'd1;
      if (output_load && prefetch_ready)
        prefetch_head <= prefetch_head + 3'd1;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_prefetch
    clock_gate u_prefetch_gate (
      .clk         (clk),
      .enable      (read_pending && prefetch_tail[1:0] == e),
      .test_enable (test_en),
      .gated_clk   (prefetch_clk[e])
    );

    logic [63:0] data;
    logic        last;
    logic        half;

    always_ff @(posedge prefetch_clk[e]) begin
      data <= read_data;
      last <= read_pending_last;
      half <= read_pending_half;
    end

    assign prefetch_data[e] = data;
    assign prefetch_last[e] = last;
    assign prefetch_half[e] = half;
  end

  // output registers
  // up_tready selects only between holding and loading these registers; the read
  // issue sees it one cycle later through the prefetch pointers.
  assign prefetch_ready = prefetch_head != prefetch_tail;
  assign output_load = !up_tvalid || up_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_tvalid <= 1'b0;
      up_tlast <= 1'b0;
      up_tkeep <= 8'h00;
    end else if (output_load) begin
      up_tvalid <= prefetch_ready;
      if (prefetch_ready) begin
        up_tlast <= prefetch_last[prefetch_head[1:0]];
        up_tkeep <= prefetch_half[prefetch_head[1:0]] ? 8'h0F : 8'hFF;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load && prefetch_ready)
      up_tdata <= prefetch_data[prefetch_head[1:0]];
  end

endmodule
