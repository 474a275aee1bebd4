module cplane_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic [63:0]  cp_tdata,
  input  logic [7:0]   cp_tkeep,
  input  logic         cp_tlast,
  input  logic         cp_tvalid,
  output logic         cp_tready,

  input  logic         cfg_cp_enable,
  input  logic [127:0] cfg_eaxc_id,
  input  logic [7:0]   cfg_eaxc_valid,

  output logic         ev_cp_rx,
  output logic         ev_cp_err,
  output logic         ev_cp_unknown,

  input  logic         slot_available,
  input  logic [6:0]   reserve_slot,
  output logic         reserve,
  output logic         record_write,
  output logic [6:0]   record_slot,
  output logic [96:0]  record_data,
  output logic         message_commit,
  output logic         message_abort
);

  localparam logic [1:0] EXPECT_COMMON  = 2'd0;
  localparam logic [1:0] EXPECT_HEADER  = 2'd1;
  localparam logic [1:0] EXPECT_SECTION = 2'd2;
  localparam logic [1:0] DISCARD        = 2'd3;

  logic         pin_valid;
  logic         pin_ready;
  logic [63:0]  pin_data;
  logic [7:0]   pin_keep;
  logic         pin_last;
  logic         pin_beat;
  logic         pin_keep_ok;

  logic [65:0]  hold_entry_0;
  logic [65:0]  hold_entry_1;
  logic [65:0]  hold_head;
  logic         hold_clock_0;
  logic         hold_clock_1;
  logic [1:0]   hold_count;
  logic [1:0]   hold_count_next;
  logic         hold_read;
  logic         hold_write;
  logic         push;
  logic         pop;

  logic         beat_valid;
  logic [63:0]  beat_data;
  logic         beat_last;
  logic         beat_keep_ok;
  logic [7:0]   beat_byte [8];
  logic         consume;
  logic         stall;

  logic [1:0]   state;
  logic [1:0]   state_next;

  logic [7:0]   eaxc_match;
  logic         eaxc_found;
  logic [2:0]   eaxc_carrier;
  logic         common_error;

  logic [3:0]   field_subframe;
  logic [5:0]   field_slot;
  logic [5:0]   field_symbol;
  logic [7:0]   field_sections;
  logic [15:0]  expected_size;
  logic         header_error;

  logic [11:0]  field_section_id;
  logic [9:0]   field_start_prb;
  logic [7:0]   field_num_prb;
  logic [3:0]   field_num_symbol;
  logic [10:0]  prb_end;
  logic [4:0]   symbol_end;
  logic         section_valid;
  logic         section_last_expected;
  logic         section_message_error;
  logic [8:0]   resolved_prbs;
  logic [8:0]   resolved_last;

  logic         message_clock;
  logic         header_clock;
  logic         section_clock;
  logic         load_common;
  logic         load_header;
  logic         load_section;

  logic [15:0]  message_size;
  logic [15:0]  message_eaxc;
  logic [2:0]   message_carrier;
  logic [7:0]   message_direction;
  logic [7:0]   message_frame;
  logic [3:0]   message_subframe;
  logic [5:0]   message_slot;
  logic [5:0]   message_symbol;
  logic [5:0]   sections_left;

  logic [11:0]  section_id;
  logic [9:0]   section_start_prb;
  logic [8:0]   section_prbs;
  logic [8:0]   section_last_prb;
  logic [3:0]   section_num_symbol;

  logic         rx_pulse;
  logic         error_pulse;
  logic         unknown_pulse;
  logic         write_pulse;
  logic         commit_pulse;
  logic         abort_pulse;

  // pins first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= cp_tvalid;
      pin_ready <= cp_tready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= cp_tdata;
    pin_keep <= cp_tkeep;
    pin_last <= cp_tlast;
  end

  assign pin_beat    = pin_valid && pin_ready;
  assign pin_keep_ok = pin_keep == 8'hFF;

  // two-beat hold buffer behind the pins
  // cp_tready is registered, so one more beat can arrive after a stall is seen.
  always_comb begin
    hold_head    = hold_read ? hold_entry_1 : hold_entry_0;
    beat_valid   = hold_count != 2'd0 || pin_beat;
    beat_data    = hold_count != 2'd0 ? hold_head[63:0] : pin_data;
    beat_last    = hold_count != 2'd0 ? hold_head[64] : pin_last;
    beat_keep_ok = hold_count != 2'd0 ? hold_head[65] : pin_keep_ok;
  end

  always_comb begin
    consume      = beat_valid && !stall;
    push         = pin_beat && (hold_count != 2'd0 || !consume);
    pop          = hold_count != 2'd0 && consume;
    hold_count_next = hold_count + 2'(push) - 2'(pop);
  end

  clock_gate u_hold_gate_0 (
    .clk         (clk),
    .enable      (push && !hold_write),
    .test_enable (test_en),
    .gated_clk   (hold_clock_0)
  );

  always_ff @(posedge hold_clock_0) begin
    hold_entry_0 <= {pin_keep_ok, pin_last, pin_data};
  end

  clock_gate u_hold_gate_1 (
    .clk         (clk),
    .enable      (push && hold_write),
    .test_enable (test_en),
    .gated_clk   (hold_clock_1)
  );

  always_ff @(posedge hold_clock_1) begin
    hold_entry_1 <= {pin_keep_ok, pin_last, pin_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
      hold_read  <= 1'b0;
      hold_write <= 1'b0;
      cp_tready  <= 1'b0;
    end else begin
      hold_count <= hold_count_next;
      if (pop)
        hold_read <= !hold_read;
      if (push)
        hold_write <= !hold_write;
      cp_tready <= hold_count_next == 2'd0;
    end
  end

  // field extraction
  always_comb begin
    for (int n = 0; n < 8; n++)
      beat_byte[n] = beat_data[8 * n +: 8];
  end

  // common header, eAxC lookup with the lowest carrier first
  always_comb begin
    for (int c = 0; c < 8; c++)
      eaxc_match[c] = cfg_eaxc_valid[c] && cfg_eaxc_id[16 * c +: 16] == {beat_byte[4], beat_byte[5]};
    eaxc_found   = |eaxc_match;
    eaxc_carrier = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (eaxc_match[c])
        eaxc_carrier = 3'(c);
    end
    common_error = !beat_keep_ok || beat_last || beat_byte[0] != 8'h10 || beat_byte[1] != 8'h02;
  end

  // application header
  always_comb begin
    field_subframe = beat_byte[2][7:4];
    field_slot     = {beat_byte[2][3:0], beat_byte[3][7:6]};
    field_symbol   = beat_byte[3][5:0];
    field_sections = beat_byte[4];
    expected_size  = {5'd0, field_sections, 3'd0} + 16'd12;
    header_error   = !beat_keep_ok || beat_last
                     || beat_byte[0][7] || beat_byte[0][6:4] != 3'd1
                     || field_subframe > 4'd9 || field_slot > 6'd1 || field_symbol > 6'd13
                     || field_sections == 8'd0 || field_sections > 8'd32
                     || beat_byte[5] != 8'h01 || beat_byte[6] != 8'h91
                     || message_size != expected_size;
  end

  // section checks
  always_comb begin
    field_section_id = {beat_byte[0], beat_byte[1][7:4]};
    field_start_prb  = {beat_byte[1][1:0], beat_byte[2]};
    field_num_prb    = beat_byte[3];
    field_num_symbol = beat_byte[5][3:0];
    prb_end          = {1'b0, field_start_prb} + {3'd0, field_num_prb};
    symbol_end       = {1'b0, message_symbol[3:0]} + {1'b0, field_num_symbol};
    section_valid    = field_start_prb <= 10'd272 && prb_end <= 11'd273
                       && field_num_symbol != 4'd0 && field_num_symbol <= 4'd14
                       && symbol_end <= 5'd14
                       && !beat_byte[1][3] && !beat_byte[1][2] && !beat_byte[6][7];
    section_last_expected = sections_left == 6'd1;
    section_message_error = !beat_keep_ok || beat_last != section_last_expected;
    resolved_prbs    = field_num_prb == 8'd0 ? 9'(11'd273 - {1'b0, field_start_prb}) : {1'b0, field_num_prb};
    resolved_last    = field_num_prb == 8'd0 ? 9'd272 : 9'(prb_end - 11'd1);
  end

  // message state
  always_comb begin
    state_next    = state;
    stall         = 1'b0;
    reserve       = 1'b0;
    load_common   = 1'b0;
    load_header   = 1'b0;
    load_section  = 1'b0;
    rx_pulse      = 1'b0;
    error_pulse   = 1'b0;
    unknown_pulse = 1'b0;
    write_pulse   = 1'b0;
    commit_pulse  = 1'b0;
    abort_pulse   = 1'b0;
    case (state)
      EXPECT_COMMON: begin
        if (beat_valid) begin
          if (!cfg_cp_enable) begin
            state_next = beat_last ? EXPECT_COMMON : DISCARD;
          end else if (common_error) begin
            state_next  = beat_last ? EXPECT_COMMON : DISCARD;
            error_pulse = 1'b1;
          end else if (!eaxc_found) begin
            state_next    = DISCARD;
            unknown_pulse = 1'b1;
          end else begin
            state_next  = EXPECT_HEADER;
            load_common = 1'b1;
          end
        end
      end
      EXPECT_HEADER: begin
        if (beat_valid) begin
          if (header_error) begin
            state_next  = beat_last ? EXPECT_COMMON : DISCARD;
            error_pulse = 1'b1;
          end else begin
            state_next  = EXPECT_SECTION;
            load_header = 1'b1;
          end
        end
      end
      EXPECT_SECTION: begin
        if (beat_valid) begin
          if (section_message_error) begin
            state_next  = beat_last ? EXPECT_COMMON : DISCARD;
            error_pulse = 1'b1;
            abort_pulse = 1'b1;
          end else begin
            stall        = section_valid && !slot_available;
            reserve      = section_valid && slot_available;
            load_section = section_valid && slot_available;
            write_pulse  = section_valid && slot_available;
            error_pulse  = !section_valid;
            if (beat_last && !stall) begin
              state_next   = EXPECT_COMMON;
              commit_pulse = 1'b1;
              rx_pulse     = 1'b1;
            end
          end
        end
      end
      default: begin
        if (beat_valid && beat_last)
          state_next = EXPECT_COMMON;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= EXPECT_COMMON;
      ev_cp_rx      <= 1'b0;
      ev_cp_err     <= 1'b0;
      ev_cp_unknown <= 1'b0;
      record_write  <= 1'b0;
      message_commit <= 1'b0;
      message_abort <= 1'b0;
    end else begin
      state         <= state_next;
      ev_cp_rx      <= rx_pulse;
      ev_cp_err     <= error_pulse;
      ev_cp_unknown <= unknown_pulse;
      record_write  <= write_pulse;
      message_commit <= commit_pulse;
      message_abort <= abort_pulse;
    end
  end

  // message fields
  clock_gate u_message_gate (
    .clk         (clk),
    .enable      (load_common),
    .test_enable (test_en),
    .gated_clk   (message_clock)
  );

  always_ff @(posedge message_clock) begin
    message_size    <= {beat_byte[2], beat_byte[3]};
    message_eaxc    <= {beat_byte[4], beat_byte[5]};
    message_carrier <= eaxc_carrier;
  end

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (load_header),
    .test_enable (test_en),
    .gated_clk   (header_clock)
  );

  always_ff @(posedge header_clock) begin
    message_direction <= beat_byte[0];
    message_frame     <= beat_byte[1];
    message_subframe  <= field_subframe;
    message_slot      <= field_slot;
    message_symbol    <= field_symbol;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sections_left <= '0;
    else if (state == EXPECT_HEADER && state_next == EXPECT_SECTION)
      sections_left <= field_sections[5:0];
    else if (consume && state == EXPECT_SECTION)
      sections_left <= sections_left - 6'd1;
  end

  // section record fields
  clock_gate u_section_gate (
    .clk         (clk),
    .enable      (load_section),
    .test_enable (test_en),
    .gated_clk   (section_clock)
  );

  always_ff @(posedge section_clock) begin
    record_slot        <= reserve_slot;
    section_id         <= field_section_id;
    section_start_prb  <= field_start_prb;
    section_prbs       <= resolved_prbs;
    section_last_prb   <= resolved_last;
    section_num_symbol <= field_num_symbol;
  end

  // the message fields stay put for the cycle after the last section beat
  assign record_data = {
    section_last_prb,
    section_prbs,
    section_start_prb,
    1'b0,
    1'b0,
    section_id,
    section_num_symbol,
    message_symbol,
    message_slot,
    message_subframe,
    message_frame,
    message_direction,
    message_eaxc,
    message_carrier
  };

endmodule
