// Group dual-rate shapers

module hqs_group_shaper (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       refill_group,
  input  logic [15:0][21:0] committed_rate,
  input  logic [15:0][21:0] peak_rate,
  input  logic [15:0][19:0] burst,

  input  logic             restart_valid,
  input  logic [3:0]       restart_group,

  input  logic             charge_valid,
  input  logic [3:0]       charge_group,
  input  logic [1:0]       charge_buckets,
  input  logic [13:0]      charge_length,

  output logic [15:0]      committed_open,
  output logic [15:0]      peak_open,
  output logic [15:0]      committed_closing,
  output logic [15:0]      peak_closing
);

  // Tokens in bytes with 12 fraction bits below them
  logic signed [15:0][29:0] committed_level;
  logic signed [15:0][29:0] peak_level;

  // Gain of one refill: the rate, or what is left to the burst
  function automatic logic signed [30:0] gain(input logic signed [29:0] level, input logic [21:0] rate,
                                              input logic [9:0] burst_units);
    logic signed [31:0] sum;
    logic signed [31:0] limit;
    sum = 32'(level) + 32'($signed({1'b0, rate}));
    limit = 32'($signed({1'b0, burst_units, 6'd0, 12'd0}));
    if (sum >= limit) begin
      return 31'(limit - 32'(level));
    end
    return 31'($signed({1'b0, rate}));
  endfunction

  // Add a gain and subtract a charge, saturating at the most negative count
  function automatic logic signed [29:0] update(input logic signed [29:0] level, input logic signed [30:0] added,
                                                input logic charged, input logic [13:0] length);
    logic signed [31:0] result;
    result = 32'(level) + 32'(added) - (charged ? 32'($signed({1'b0, length, 12'd0})) : 32'sd0);
    if (result < -32'sd536870912) begin
      return 30'h2000_0000;
    end
    return 30'(result);
  endfunction

  // Each group gains its rate once a tick, in its own cycle of sixteen. The
  // gain is worked out from the level in one cycle and added in the next,
  // together with a charge of the same group, so that one refill and one
  // charge datapath serve all sixteen groups.
  logic                     gain_valid;
  logic [3:0]               gain_group;
  logic signed [30:0]       committed_gain;
  logic signed [30:0]       peak_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
    end
    else begin
      gain_valid <= !(restart_valid && (restart_group == refill_group));
    end
    gain_group <= refill_group;
    committed_gain <= gain(committed_level[refill_group], committed_rate[refill_group], burst[refill_group][9:0]);
    peak_gain <= gain(peak_level[refill_group], peak_rate[refill_group], burst[refill_group][19:10]);
  end

  // Update the refilled group and, if it is another one, the charged group
  logic               charge_same;
  logic signed [29:0] committed_refilled;
  logic signed [29:0] peak_refilled;
  logic signed [29:0] committed_charged;
  logic signed [29:0] peak_charged;

  assign charge_same = charge_valid && (charge_group == gain_group);
  assign committed_refilled = update(committed_level[gain_group], committed_gain,
                                     charge_same && charge_buckets[0], charge_length);
  assign peak_refilled = update(peak_level[gain_group], peak_gain, charge_same && charge_buckets[1], charge_length);
  assign committed_charged = update(committed_level[charge_group], 31'sd0, 1'b1, charge_length);
  assign peak_charged = update(peak_level[charge_group], 31'sd0, 1'b1, charge_length);

  // A write to a group register restarts its buckets at zero tokens, which
  // also gives them a known value after power-up, since the group
  // registers have no reset
  for (genvar group = 0; group < 16; group++) begin : g_group
    logic refill_now;
    logic charge_now;

    assign refill_now = gain_valid && (gain_group == 4'(group));
    assign charge_now = charge_valid && (charge_group == 4'(group));

    always_ff @(posedge clk) begin
      if (!rst_n || (restart_valid && (restart_group == 4'(group)))) begin
        committed_level[group] <= '0;
        peak_level[group] <= '0;
      end
      else begin
        if (refill_now) begin
          committed_level[group] <= committed_refilled;
          peak_level[group] <= peak_refilled;
        end
        else if (charge_now) begin
          if (charge_buckets[0]) begin
            committed_level[group] <= committed_charged;
          end
          if (charge_buckets[1]) begin
            peak_level[group] <= peak_charged;
          end
        end
      end
    end
  end

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      committed_open[group] = !committed_level[group][29];
      peak_open[group] = !peak_level[group][29];
    end
  end

  // Flag the bucket that the charge of this cycle takes below zero, for the
  // search that runs in the same cycle. The whole bytes of the level decide,
  // and a refill of the same cycle is left out, so a group can be flagged
  // once where the refill keeps it open.
  logic signed [17:0] committed_bytes;
  logic signed [17:0] peak_bytes;
  logic signed [17:0] charge_bytes;

  assign committed_bytes = committed_level[charge_group][29:12];
  assign peak_bytes = peak_level[charge_group][29:12];
  assign charge_bytes = $signed({4'd0, charge_length});

  logic committed_short;
  logic peak_short;

  assign committed_short = charge_valid && charge_buckets[0] && (committed_bytes < charge_bytes);
  assign peak_short = charge_valid && charge_buckets[1] && (peak_bytes < charge_bytes);

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      committed_closing[group] = committed_short && (charge_group == 4'(group));
      peak_closing[group] = peak_short && (charge_group == 4'(group));
    end
  end

endmodule
