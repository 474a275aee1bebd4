module hyperframe_align #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_enable,
  input  logic [3:0]  frame_slot,
  input  logic        running,
  input  logic [5:0]  fill,
  input  logic        empty,
  input  logic        entry_start,
  input  logic        entry_control,
  input  logic        marker_start,
  input  logic        overflow_event,
  output logic        read_enable,
  output logic        read_skip,
  output logic        follow,
  output logic        sample_strobe,
  output logic        sample_carrier,
  output logic        sample_first,
  output logic        locked,
  output logic        ev_relock
);

  // fill before the read of unit 5, centred at lock and checked in every basic frame
  localparam logic [5:0] FILL_TARGET = 6'd7;
  localparam logic [5:0] BAND_LOW    = 6'd5;
  localparam logic [5:0] BAND_HIGH   = 6'd11;

  // slots one cycle ahead of the reads of carriers 2L and 2L+1
  localparam logic [3:0] SLOT_A_AHEAD = 4'((2 * LANE + 8) % 9);
  localparam logic [3:0] SLOT_B_AHEAD = 4'(2 * LANE);

  typedef enum logic [1:0] {
    DOWN,
    HUNT,
    WAIT,
    LOCK
  } align_state_t;

  align_state_t state;

  logic       slot_a;
  logic       slot_b;
  logic       lane_up;
  logic       hunt_read;
  logic       read_pending;
  logic [6:0] hunt_unit;
  logic [2:0] flags;
  logic       start_lock;
  logic       read_a;
  logic       read_b;
  logic [4:0] frame_index;
  logic       band_error;
  logic       underflow_error;
  logic       sample_last;
  logic       marker_error;
  logic       frame_bad;
  logic       previous_bad;
  logic       marker_drop;
  logic       drop;

  // read slots from the TD frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_a <= 1'b0;
      slot_b <= 1'b0;
    end else begin
      slot_a <= frame_slot == SLOT_A_AHEAD;
      slot_b <= frame_slot == SLOT_B_AHEAD;
    end
  end

  assign lane_up = running & lane_enable;

  // hunt reads every other cycle, so each entry is checked before the next read
  assign hunt_read  = state == HUNT && !empty && !read_pending;
  assign start_lock = state == WAIT && slot_a && !empty && fill >= FILL_TARGET;
  assign read_a     = start_lock || (state == LOCK && slot_a);
  assign read_b     = state == LOCK && slot_b;

  assign read_enable = hunt_read | read_a | read_b;
  assign read_skip   = read_b && frame_index == 5'd31;
  assign follow      = state == DOWN;

  // lock checks
  assign band_error      = read_a && state == LOCK && frame_index == 5'd0 && (fill < BAND_LOW || fill > BAND_HIGH);
  assign underflow_error = (read_a || read_b) && empty;
  assign marker_error    = sample_strobe && ((sample_first && !sample_carrier && !marker_start) || entry_start || entry_control);
  assign marker_drop     = sample_last && (frame_bad || marker_error) && previous_bad;
  assign drop            = state == LOCK && (band_error || underflow_error || overflow_event || marker_drop);

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DOWN;
    end else if (!lane_up) begin
      state <= DOWN;
    end else begin
      case (state)
        DOWN: begin
          state <= HUNT;
        end
        HUNT: begin
          if (read_pending && flags == 3'd4 && hunt_unit == 7'd3 && !entry_start) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (start_lock) begin
            state <= LOCK;
          end
        end
        LOCK: begin
          if (drop) begin
            state <= HUNT;
          end
        end
      endcase
    end
  end

  // marker search
  always_ff @(posedge clk) begin
    if (state != HUNT) begin
      read_pending <= 1'b0;
      hunt_unit    <= 7'd0;
      flags        <= 3'd0;
    end else begin
      read_pending <= hunt_read;
      if (read_pending) begin
        if (entry_start) begin
          hunt_unit <= 7'd0;
          if (flags != 3'd0 && hunt_unit == 7'd79) begin
            flags <= flags + 3'd1;
          end else begin
            flags <= 3'd1;
          end
        end else begin
          hunt_unit <= hunt_unit + 7'd1;
          if (hunt_unit == 7'd79) begin
            flags <= 3'd0;
          end
        end
      end
    end
  end

  // read schedule
  always_ff @(posedge clk) begin
    if (!rst_n || start_lock) begin
      frame_index <= 5'd0;
    end else if (read_b) begin
      frame_index <= frame_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_strobe  <= 1'b0;
      sample_carrier <= 1'b0;
      sample_first   <= 1'b0;
      sample_last    <= 1'b0;
    end else begin
      sample_strobe  <= (read_a | read_b) && !empty;
      sample_carrier <= read_b;
      sample_first   <= start_lock || frame_index == 5'd0;
      sample_last    <= read_skip;
    end
  end

  // marker in unit 0 of each basic frame, and no control bit in a sample
  always_ff @(posedge clk) begin
    if (state != LOCK || sample_last) begin
      frame_bad <= 1'b0;
    end else if (marker_error) begin
      frame_bad <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state != LOCK) begin
      previous_bad <= 1'b0;
    end else if (sample_last) begin
      previous_bad <= frame_bad || marker_error;
    end
  end

  // status
  assign locked = state == LOCK;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_relock <= 1'b0;
    end else begin
      ev_relock <= lane_up && drop;
    end
  end

endmodule
