module cfg_regs (
  input  logic         clk,
  input  logic         rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axil_awvalid,
  output logic         axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  axil_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  input  logic         sym_strobe,

  input  logic [3:0]   lane_locked,
  input  logic [3:0]   lane_alive,
  input  logic [3:0]   lane_overflow,
  input  logic [3:0]   lane_underflow,
  input  logic [175:0] counter_value,

  output logic [3:0]   cfg_lane_enable,
  output logic         cfg_cp_enable,
  output logic [6:0]   cfg_max_prb,
  output logic [127:0] cfg_eaxc_id,
  output logic [7:0]   cfg_eaxc_valid,
  output logic [23:0]  sym_time,
  output logic [16:0]  sym_index,
  output logic         sym_toggle,
  output logic [3:0]   lane_clear_overflow,
  output logic [3:0]   lane_clear_underflow,
  output logic [10:0]  counter_clear
);

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] BLOCK_ID    = 32'h4648_4301;
  localparam logic [6:0]  MAX_PRB_RESET = 7'd52;
  localparam logic [16:0] LAST_INDEX  = 17'd71679;

  // word addresses
  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CONTROL     = 10'h001;
  localparam logic [9:0] WORD_PACKET      = 10'h002;
  localparam logic [9:0] WORD_SYM_LOAD    = 10'h003;
  localparam logic [9:0] WORD_SYM_NOW     = 10'h004;
  localparam logic [9:0] WORD_LANE_STATUS = 10'h005;
  localparam logic [9:0] WORD_COUNTER     = 10'h008;
  localparam logic [9:0] WORD_EAXC        = 10'h020;

  logic        write_address_full;
  logic        write_data_full;
  logic [9:0]  write_word;
  logic [24:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_perform;

  logic        read_address_full;
  logic [9:0]  read_word;

  logic        write_address_full_next;
  logic        write_data_full_next;
  logic        write_response_next;
  logic        read_address_full_next;
  logic        read_response_next;

  logic [23:0] sym_load;
  logic [7:0]  load_frame;
  logic [3:0]  load_subframe;
  logic        load_slot;
  logic [3:0]  load_symbol;
  logic        sym_load_armed;

  // write channels
  // Address and data are sampled whenever the slave is ready. The full flags
  // qualify them, which keeps the pin inputs off the register enables.
  assign write_perform = write_address_full & write_data_full;

  always_comb begin
    write_address_full_next = write_perform ? 1'b0 : (write_address_full | (axil_awvalid & axil_awready));
    write_data_full_next    = write_perform ? 1'b0 : (write_data_full | (axil_wvalid & axil_wready));
    write_response_next     = write_perform | (axil_bvalid & ~axil_bready);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_full <= 1'b0;
      write_data_full    <= 1'b0;
      axil_awready       <= 1'b0;
      axil_wready        <= 1'b0;
      axil_bvalid        <= 1'b0;
    end else begin
      write_address_full <= write_address_full_next;
      write_data_full    <= write_data_full_next;
      axil_awready       <= ~write_address_full_next & ~write_response_next;
      axil_wready        <= ~write_data_full_next & ~write_response_next;
      axil_bvalid        <= write_response_next;
    end
  end

  always_ff @(posedge clk) begin
    if (axil_awready) begin
      write_word <= axil_awaddr[11:2];
    end
    if (axil_wready) begin
      write_data   <= {axil_wdata[31], axil_wdata[23:0]};
      write_strobe <= axil_wstrb;
    end
  end

  // write decode
  logic [23:0] strobe_mask;
  logic [3:0]  lane_enable_merged;
  logic        cp_enable_merged;
  logic [6:0]  max_prb_merged;
  logic [23:0] sym_load_merged;
  logic        packet_valid;
  logic        sym_load_valid;
  logic        write_known;
  logic        write_error;
  logic        write_accept;
  logic        write_control;
  logic        write_packet;
  logic        write_sym_load;
  logic        write_lane_status;
  logic [10:0] write_counter;
  logic [7:0]  write_eaxc;

  // byte strobes on read-write fields
  assign strobe_mask        = {{8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign lane_enable_merged = write_strobe[0] ? write_data[3:0] : cfg_lane_enable;
  assign cp_enable_merged   = write_strobe[1] ? write_data[8] : cfg_cp_enable;
  assign max_prb_merged     = write_strobe[0] ? write_data[6:0] : cfg_max_prb;
  assign sym_load_merged    = (write_data[23:0] & strobe_mask) | (sym_load & ~strobe_mask);

  assign packet_valid   = (max_prb_merged != 7'd0) && (max_prb_merged <= 7'd64);
  assign sym_load_valid = (sym_load_merged[15:12] <= 4'd9) && (sym_load_merged[11:6] <= 6'd1) && (sym_load_merged[5:0] <= 6'd13);

  always_comb begin
    write_control     = write_word == WORD_CONTROL;
    write_packet      = write_word == WORD_PACKET;
    write_sym_load    = write_word == WORD_SYM_LOAD;
    write_lane_status = write_word == WORD_LANE_STATUS;
    for (int i = 0; i < 11; i++) begin
      write_counter[i] = write_word == WORD_COUNTER + 10'(i);
    end
    for (int c = 0; c < 8; c++) begin
      write_eaxc[c] = write_word == WORD_EAXC + 10'(c);
    end
    write_known = write_word == WORD_ID || write_word == WORD_SYM_NOW || write_control || write_packet
               || write_sym_load || write_lane_status || |write_counter || |write_eaxc;
    write_error = !write_known || (write_packet && !packet_valid) || (write_sym_load && !sym_load_valid);
  end

  assign write_accept = write_perform & ~write_error;

  // write response
  logic write_response_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_response_error <= 1'b0;
    end else if (write_perform) begin
      write_response_error <= write_error;
    end
  end

  assign axil_bresp = write_response_error ? RESP_SLVERR : RESP_OKAY;

  // slotId and symbolId are range checked, so their upper bits are always 0
  assign sym_load = {load_frame, load_subframe, 5'd0, load_slot, 2'd0, load_symbol};

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_lane_enable <= '0;
      cfg_cp_enable   <= 1'b0;
      cfg_max_prb     <= MAX_PRB_RESET;
      load_frame      <= '0;
      load_subframe   <= '0;
      load_slot       <= 1'b0;
      load_symbol     <= '0;
    end else begin
      if (write_accept && write_control) begin
        cfg_lane_enable <= lane_enable_merged;
        cfg_cp_enable   <= cp_enable_merged;
      end
      if (write_accept && write_packet) begin
        cfg_max_prb <= max_prb_merged;
      end
      if (write_accept && write_sym_load) begin
        load_frame    <= sym_load_merged[23:16];
        load_subframe <= sym_load_merged[15:12];
        load_slot     <= sym_load_merged[6];
        load_symbol   <= sym_load_merged[3:0];
      end
    end
  end

  // eAxC table
  for (genvar c = 0; c < 8; c++) begin : g_eaxc
    logic [15:0] id_merged;
    logic        valid_merged;

    assign id_merged    = (write_data[15:0] & strobe_mask[15:0]) | (cfg_eaxc_id[16*c +: 16] & ~strobe_mask[15:0]);
    assign valid_merged = write_strobe[3] ? write_data[24] : cfg_eaxc_valid[c];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_eaxc_id[16*c +: 16] <= '0;
        cfg_eaxc_valid[c]       <= 1'b0;
      end else if (write_accept && write_eaxc[c]) begin
        cfg_eaxc_id[16*c +: 16] <= id_merged;
        cfg_eaxc_valid[c]       <= valid_merged;
      end
    end
  end

  // clear pulses, one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_clear_overflow  <= '0;
      lane_clear_underflow <= '0;
      counter_clear        <= '0;
    end else begin
      lane_clear_overflow  <= (write_accept && write_lane_status && write_strobe[1]) ? write_data[11:8] : 4'd0;
      lane_clear_underflow <= (write_accept && write_lane_status && write_strobe[1]) ? write_data[15:12] : 4'd0;
      counter_clear        <= write_accept ? write_counter : 11'd0;
    end
  end

  // read channel
  always_comb begin
    read_address_full_next = axil_arvalid & axil_arready;
    read_response_next     = read_address_full | (axil_rvalid & ~axil_rready);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address_full <= 1'b0;
      axil_arready      <= 1'b0;
      axil_rvalid       <= 1'b0;
    end else begin
      read_address_full <= read_address_full_next;
      axil_arready      <= ~read_address_full_next & ~read_response_next;
      axil_rvalid       <= read_response_next;
    end
  end

  always_ff @(posedge clk) begin
    if (axil_arready) begin
      read_word <= axil_araddr[11:2];
    end
  end

  // read mux
  // The data is taken in the cycle after the address, on the same edge as a
  // write accepted together with the read, so that read returns the old value.
  logic [31:0] read_data;
  logic        read_error;

  always_comb begin
    read_data  = '0;
    read_error = 1'b0;
    case (read_word)
      WORD_ID:          read_data = BLOCK_ID;
      WORD_CONTROL:     read_data = {23'd0, cfg_cp_enable, 4'd0, cfg_lane_enable};
      WORD_PACKET:      read_data = {25'd0, cfg_max_prb};
      WORD_SYM_LOAD:    read_data = {sym_load_armed, 7'd0, sym_load};
      WORD_SYM_NOW:     read_data = {8'd0, sym_time};
      WORD_LANE_STATUS: read_data = {16'd0, lane_underflow, lane_overflow, lane_alive, lane_locked};
      default:          read_error = 1'b1;
    endcase
    for (int i = 0; i < 11; i++) begin
      if (read_word == WORD_COUNTER + 10'(i)) begin
        read_data  = {16'd0, counter_value[16*i +: 16]};
        read_error = 1'b0;
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (read_word == WORD_EAXC + 10'(c)) begin
        read_data  = {cfg_eaxc_valid[c], 15'd0, cfg_eaxc_id[16*c +: 16]};
        read_error = 1'b0;
      end
    end
  end

  logic read_response_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_rdata          <= '0;
      read_response_error <= 1'b0;
    end else if (read_address_full) begin
      axil_rdata          <= read_data;
      read_response_error <= read_error;
    end
  end

  assign axil_rresp = read_response_error ? RESP_SLVERR : RESP_OKAY;

  // symbol counter
  logic [7:0]  frame;
  logic [3:0]  subframe;
  logic        slot;
  logic [3:0]  symbol;
  logic        symbol_wrap;
  logic        slot_wrap;
  logic        subframe_wrap;
  logic [16:0] load_index;

  assign sym_time = {frame, subframe, 5'd0, slot, 2'd0, symbol};

  assign symbol_wrap   = symbol == 4'd13;
  assign slot_wrap     = symbol_wrap && slot;
  assign subframe_wrap = slot_wrap && subframe == 4'd9;

  // frame * 280 + subframe * 28 + slot * 14 + symbol
  assign load_index = {1'b0, load_frame, 8'd0}
                    + {5'd0, load_frame, 4'd0}
                    + {6'd0, load_frame, 3'd0}
                    + {9'd0, load_subframe, 4'd0}
                    + {10'd0, load_subframe, 3'd0}
                    + {11'd0, load_subframe, 2'd0}
                    + {13'd0, load_slot, 3'd0}
                    + {14'd0, load_slot, 2'd0}
                    + {15'd0, load_slot, 1'b0}
                    + {13'd0, load_symbol};

  // a SYM_LOAD write in the strobe cycle arms the next strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_load_armed <= 1'b0;
    end else if (write_accept && write_sym_load) begin
      sym_load_armed <= 1'b1;
    end else if (sym_strobe) begin
      sym_load_armed <= 1'b0;
    end
  end

  // The strobe is taken straight from the pin, so the counter changes on the edge that takes it. A register at
  // the pin would leave the old symbol on the compressor's tag for the next two core_clk cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame      <= '0;
      subframe   <= '0;
      slot       <= 1'b0;
      symbol     <= '0;
      sym_index  <= '0;
      sym_toggle <= 1'b0;
    end else if (sym_strobe) begin
      sym_toggle <= ~sym_toggle;
      if (sym_load_armed) begin
        frame     <= load_frame;
        subframe  <= load_subframe;
        slot      <= load_slot;
        symbol    <= load_symbol;
        sym_index <= load_index;
      end else begin
        symbol    <= symbol_wrap ? 4'd0 : symbol + 4'd1;
        slot      <= symbol_wrap ? ~slot : slot;
        subframe  <= subframe_wrap ? 4'd0 : (slot_wrap ? subframe + 4'd1 : subframe);
        frame     <= subframe_wrap ? frame + 8'd1 : frame;
        sym_index <= (sym_index == LAST_INDEX) ? 17'd0 : sym_index + 17'd1;
      end
    end
  end

endmodule
