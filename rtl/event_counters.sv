module event_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   ev_relock,
  input  logic         ev_cp_rx,
  input  logic         ev_cp_err,
  input  logic         ev_cp_unknown,
  input  logic         ev_cp_late,
  input  logic [5:0]   ev_trk_miss_count,
  input  logic         ev_up_tx,
  input  logic         ev_up_overrun,
  input  logic [10:0]  counter_clear,
  output logic [175:0] counter_value
);

  localparam int COUNTERS = 11;
  localparam int TRK_MISS = 8;

  logic [COUNTERS-2:0] event_pulse;
  logic [5:0]          miss_count;

  // register events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
      miss_count  <= '0;
    end else begin
      event_pulse <= {ev_up_overrun, ev_up_tx, ev_cp_late, ev_cp_unknown, ev_cp_err, ev_cp_rx, ev_relock};
      miss_count  <= ev_trk_miss_count;
    end
  end

  // saturating counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [15:0] count;
    logic [5:0]  amount;
    logic [16:0] sum;

    if (i == TRK_MISS) begin : g_multiple
      assign amount = miss_count;
    end else if (i < TRK_MISS) begin : g_low
      assign amount = {5'd0, event_pulse[i]};
    end else begin : g_high
      assign amount = {5'd0, event_pulse[i-1]};
    end

    assign sum = {1'b0, count} + {11'd0, amount};

    // counter_clear lasts two core cycles and wins over a count in both
    always_ff @(posedge clk) begin
      if (!rst_n || counter_clear[i]) begin
        count <= '0;
      end else if (sum[16]) begin
        count <= 16'hFFFF;
      end else begin
        count <= sum[15:0];
      end
    end

    assign counter_value[16*i +: 16] = count;
  end

endmodule
