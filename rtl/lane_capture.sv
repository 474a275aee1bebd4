module lane_capture (
  input  logic        fwd_clk,
  input  logic        fwd_rst_n,
  input  logic [15:0] lane_data,
  input  logic        lane_ctrl,
  output logic        entry_valid,
  output logic [34:0] entry
);

  localparam logic [15:0] MARKER = 16'h50BC;

  logic [15:0] rise_data;
  logic        rise_ctrl;
  logic [15:0] fall_data;
  logic        fall_ctrl;
  logic [15:0] early_data;
  logic        early_ctrl;
  logic        early_marker;
  logic [15:0] late_data;
  logic        late_ctrl;
  logic        late_marker;
  logic [15:0] prior_data;
  logic        prior_ctrl;
  logic        prior_marker;
  logic        falling_phase;
  logic        use_falling;
  logic [2:0]  fill_stages;

  // pin registers, one per edge
  always_ff @(posedge fwd_clk) begin
    rise_data <= lane_data;
    rise_ctrl <= lane_ctrl;
  end

  always_ff @(negedge fwd_clk) begin
    fall_data <= lane_data;
    fall_ctrl <= lane_ctrl;
  end

  // both halves onto the rising edge
  // fall_data to late_data is a half-cycle path, timed from the falling edge.
  always_ff @(posedge fwd_clk) begin
    early_data <= rise_data;
    early_ctrl <= rise_ctrl;
    late_data  <= fall_data;
    late_ctrl  <= fall_ctrl;
    prior_data <= late_data;
    prior_ctrl <= late_ctrl;
  end

  always_ff @(posedge fwd_clk) begin
    if (!fwd_rst_n) begin
      early_marker <= 1'b0;
      late_marker  <= 1'b0;
      prior_marker <= 1'b0;
    end else begin
      early_marker <= rise_ctrl && rise_data == MARKER;
      late_marker  <= fall_ctrl && fall_data == MARKER;
      prior_marker <= late_marker;
    end
  end

  // word alignment from the marker
  // a rising-phase word is {early, late}, a falling-phase word {prior, early}
  assign use_falling = early_marker ? 1'b0 : (prior_marker ? 1'b1 : falling_phase);

  always_ff @(posedge fwd_clk) begin
    if (!fwd_rst_n) begin
      falling_phase <= 1'b0;
    end else begin
      falling_phase <= use_falling;
    end
  end

  // one entry per cycle
  always_ff @(posedge fwd_clk) begin
    if (use_falling) begin
      entry <= {prior_marker, prior_ctrl, early_ctrl, prior_data, early_data};
    end else begin
      entry <= {early_marker, early_ctrl, late_ctrl, early_data, late_data};
    end
  end

  // entries are valid once the pipeline holds captured data
  always_ff @(posedge fwd_clk) begin
    if (!fwd_rst_n) begin
      fill_stages <= 3'b000;
      entry_valid <= 1'b0;
    end else begin
      fill_stages <= {fill_stages[1:0], 1'b1};
      entry_valid <= fill_stages[2];
    end
  end

endmodule
