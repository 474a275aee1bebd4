module packetizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic [6:0]   cfg_max_prb,
  input  logic         release_valid,
  output logic         release_ready,
  input  logic [6:0]   release_slot,
  input  logic [3:0]   release_offset,
  input  logic         release_last,
  output logic         section_read,
  output logic [6:0]   section_read_slot,
  output logic         section_read_free,
  input  logic         section_read_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] section_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         grid_read_request,
  output logic [11:0]  grid_read_addr,
  input  logic         grid_read_grant,
  input  logic         grid_read_valid,
  input  logic [255:0] grid_read_data,
  output logic         ev_up_tx,
  output logic         ev_up_overrun,
  input  logic [9:0]   egress_free_words,
  output logic         egress_write,
  output logic [63:0]  egress_write_data,
  output logic         egress_commit,
  output logic         egress_commit_odd,
  output logic         egress_rewind
);

  typedef enum logic [3:0] {
    IDLE,
    RECORD,
    SETUP,
    PACKET,
    ROOM,
    HEADER_FIRST,
    HEADER_SECOND,
    BODY,
    DRAIN
  } state_t;

  state_t state;

  logic [3:0]   offset;
  logic [6:0]   max_prb;

  logic         record_capture;
  logic         record_clk;
  logic [2:0]   carrier;
  logic [15:0]  eaxc_id;
  logic [7:0]   control_byte;
  logic [7:0]   frame_id;
  logic [3:0]   subframe_id;
  logic [5:0]   slot_id;
  logic [5:0]   symbol_id;
  logic [11:0]  section_id;
  logic         rb;
  logic         symbol_increment;
  logic [9:0]   section_start_prb;
  logic [8:0]   section_prbs;

  logic [8:0]   pack_left;
  logic [9:0]   packet_start_prb;
  logic [6:0]   packet_prbs;
  logic [6:0]   loaded;
  logic [1:0]   words_left;
  logic         shift_clk;
  logic         shift_update;
  logic [191:0] shift;
  logic [7:0]   sequence_ids [8];

  logic [8:0]   issue_left;
  logic [8:0]   issue_left_next;
  logic [1:0]   credits;
  logic [1:0]   credits_next;
  logic [1:0]   outstanding;
  logic         granted;

  logic [1:0]   buffer_clk;
  logic [223:0] buffer_data [2];
  logic [1:0]   buffer_tag_ok;
  logic [1:0]   buffer_valid;
  logic         buffer_write_select;
  logic         buffer_read_select;
  logic         tag_match;

  logic [6:0]   max_prb_clamped;
  logic [9:0]   seven_prbs;
  logic [9:0]   packet_words;
  logic [15:0]  payload_size;
  logic [7:0]   sequence_id;
  logic [63:0]  header_first;
  logic [63:0]  header_second;

  logic         head_valid;
  logic         head_tag_ok;
  logic [223:0] head_data;
  logic         aligned;
  logic         all_loaded;
  logic         emit_shift;
  logic         emit_tail;
  logic         load_attempt;
  logic         load;
  logic         abort;
  logic         packet_end;
  logic         write_next;
  logic [63:0]  write_word;
  logic         data_clk;

  // packet limit, out-of-range values act as 64
  assign max_prb_clamped = (cfg_max_prb == 7'd0 || cfg_max_prb > 7'd64) ? 7'd64 : cfg_max_prb;

  // packet size from the PRB count
  assign seven_prbs = {packet_prbs, 3'b000} - {3'b000, packet_prbs};
  assign packet_words = 10'd2 + ((seven_prbs + 10'd1) >> 1);
  assign payload_size = 16'd12 + {4'b0000, seven_prbs, 2'b00};

  // header words, byte 0 in the low bits
  assign sequence_id = sequence_ids[carrier];

  assign header_first = {8'h80,
                         sequence_id,
                         eaxc_id[7:0],
                         eaxc_id[15:8],
                         payload_size[7:0],
                         payload_size[15:8],
                         8'h00,
                         8'h10};

  assign header_second = {1'b0,
                          packet_prbs,
                          packet_start_prb[7:0],
                          section_id[3:0],
                          rb,
                          symbol_increment,
                          packet_start_prb[9:8],
                          section_id[11:4],
                          slot_id[1:0],
                          symbol_id,
                          subframe_id,
                          slot_id[5:2],
                          frame_id,
                          control_byte};

  // body step
  assign head_valid = buffer_valid[buffer_read_select];
  assign head_tag_ok = buffer_tag_ok[buffer_read_select];
  assign head_data = buffer_data[buffer_read_select];
  assign aligned = ~loaded[0];
  assign all_loaded = loaded == packet_prbs;

  assign emit_shift = state == BODY && words_left != 2'd0;
  assign emit_tail = state == BODY && words_left == 2'd0 && all_loaded;
  assign load_attempt = state == BODY && words_left == 2'd0 && !all_loaded && head_valid;
  assign load = load_attempt && head_tag_ok;
  assign abort = load_attempt && !head_tag_ok;

  // an even PRB count ends on the last word of an odd PRB, an odd count on the half word left over
  assign packet_end = (emit_shift && words_left == 2'd1 && all_loaded && !packet_prbs[0]) || emit_tail;

  assign write_next = state == HEADER_FIRST || state == HEADER_SECOND || emit_shift || emit_tail || load;
  assign shift_update = load || emit_shift;

  always_comb begin
    if (state == HEADER_FIRST)
      write_word = header_first;
    else if (state == HEADER_SECOND)
      write_word = header_second;
    else if (load && aligned)
      write_word = head_data[63:0];
    else if (load)
      write_word = {head_data[31:0], shift[31:0]};
    else
      write_word = shift[63:0];
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      release_ready <= 1'b0;
      section_read <= 1'b0;
      pack_left <= 9'd0;
      packet_prbs <= 7'd0;
      loaded <= 7'd0;
      words_left <= 2'd0;
      ev_up_tx <= 1'b0;
      ev_up_overrun <= 1'b0;
      egress_write <= 1'b0;
      egress_commit <= 1'b0;
      egress_rewind <= 1'b0;
    end else begin
      section_read <= 1'b0;
      ev_up_tx <= 1'b0;
      ev_up_overrun <= 1'b0;
      egress_write <= write_next;
      egress_commit <= packet_end;
      egress_rewind <= abort;

      unique case (state)
        IDLE: begin
          release_ready <= 1'b1;
          if (release_valid && release_ready) begin
            release_ready <= 1'b0;
            section_read <= 1'b1;
            state <= RECORD;
          end
        end

        RECORD: begin
          if (section_read_valid)
            state <= SETUP;
        end

        SETUP: begin
          pack_left <= section_prbs;
          state <= PACKET;
        end

        PACKET: begin
          if (pack_left < {2'b00, max_prb})
            packet_prbs <= pack_left[6:0];
          else
            packet_prbs <= max_prb;
          loaded <= 7'd0;
          words_left <= 2'd0;
          state <= ROOM;
        end

        // the free count covers writes up to two cycles back, which the PACKET cycle
        // after the last write of the previous packet guarantees
        ROOM: begin
          if (egress_free_words >= packet_words)
            state <= HEADER_FIRST;
        end

        HEADER_FIRST: begin
          state <= HEADER_SECOND;
        end

        HEADER_SECOND: begin
          state <= BODY;
        end

        BODY: begin
          if (load) begin
            loaded <= loaded + 7'd1;
            words_left <= aligned ? 2'd2 : 2'd3;
          end else if (emit_shift) begin
            words_left <= words_left - 2'd1;
          end
          if (packet_end) begin
            ev_up_tx <= 1'b1;
            pack_left <= pack_left - {2'b00, packet_prbs};
            if (pack_left == {2'b00, packet_prbs})
              state <= IDLE;
            else
              state <= PACKET;
          end
          if (abort) begin
            ev_up_overrun <= 1'b1;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (outstanding == 2'd0)
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // release fields
  always_ff @(posedge clk) begin
    if (state == IDLE && release_valid && release_ready) begin
      offset <= release_offset;
      max_prb <= max_prb_clamped;
      section_read_slot <= release_slot;
      section_read_free <= release_last;
    end
  end

  // section record
  assign record_capture = state == RECORD && section_read_valid;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_capture),
    .test_enable (test_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    carrier <= section_read_data[2:0];
    eaxc_id <= section_read_data[18:3];
    control_byte <= section_read_data[26:19];
    frame_id <= section_read_data[34:27];
    subframe_id <= section_read_data[38:35];
    slot_id <= section_read_data[44:39];
    symbol_id <= section_read_data[50:45] + {2'b00, offset};
    section_id <= section_read_data[66:55];
    rb <= section_read_data[67];
    symbol_increment <= section_read_data[68];
    section_start_prb <= section_read_data[78:69];
    section_prbs <= section_read_data[87:79];
  end

  // first PRB of each packet
  always_ff @(posedge clk) begin
    if (state == SETUP)
      packet_start_prb <= section_start_prb;
    else if (packet_end)
      packet_start_prb <= packet_start_prb + {3'b000, packet_prbs};
  end

  // sequence counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++)
        sequence_ids[c] <= 8'd0;
    end else if (packet_end) begin
      sequence_ids[carrier] <= sequence_id + 8'd1;
    end
  end

  // grid read issue
  assign granted = grid_read_request && grid_read_grant;
  assign credits_next = credits + {1'b0, granted} - {1'b0, load};

  always_comb begin
    if (state == SETUP)
      issue_left_next = section_prbs;
    else if (abort)
      issue_left_next = 9'd0;
    else
      issue_left_next = issue_left - {8'd0, granted};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_read_request <= 1'b0;
      issue_left <= 9'd0;
      credits <= 2'd0;
      outstanding <= 2'd0;
    end else begin
      issue_left <= issue_left_next;
      grid_read_request <= issue_left_next != 9'd0 && credits_next != 2'd2;
      outstanding <= outstanding + {1'b0, granted} - {1'b0, grid_read_valid};
      if (state == DRAIN)
        credits <= 2'd0;
      else
        credits <= credits_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP)
      grid_read_addr <= {1'b0, carrier, 8'd0} + {5'd0, carrier, 4'd0} + {9'd0, carrier} + {2'b00, section_start_prb};
    else if (granted)
      grid_read_addr <= grid_read_addr + 12'd1;
  end

  // PRB buffer, two entries
  assign tag_match = grid_read_data[255:224] == {8'h00, frame_id, subframe_id, slot_id, symbol_id};

  always_ff @(posedge clk) begin
    if (!rst_n || state == DRAIN) begin
      buffer_valid <= 2'b00;
      buffer_write_select <= 1'b0;
      buffer_read_select <= 1'b0;
    end else begin
      if (grid_read_valid) begin
        buffer_valid[buffer_write_select] <= 1'b1;
        buffer_write_select <= ~buffer_write_select;
      end
      if (load) begin
        buffer_valid[buffer_read_select] <= 1'b0;
        buffer_read_select <= ~buffer_read_select;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_buffer
    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (grid_read_valid && buffer_write_select == e),
      .test_enable (test_en),
      .gated_clk   (buffer_clk[e])
    );

    logic [223:0] data;
    logic         tag_ok;

    always_ff @(posedge buffer_clk[e]) begin
      data <= grid_read_data[223:0];
      tag_ok <= tag_match;
    end

    assign buffer_data[e] = data;
    assign buffer_tag_ok[e] = tag_ok;
  end

  // word packing
  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_update),
    .test_enable (test_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (load && aligned)
      shift <= {32'd0, head_data[223:64]};
    else if (load)
      shift <= head_data[223:32];
    else
      shift <= {64'd0, shift[191:64]};
  end

  // egress write
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (test_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    egress_write_data <= write_word;
  end

  always_ff @(posedge clk) begin
    if (packet_end)
      egress_commit_odd <= packet_prbs[0];
  end

endmodule
