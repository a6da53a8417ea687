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
  output logic [15:0]      peak_open
);

  // Tokens in bytes with 12 fraction bits below them
  logic signed [15:0][29:0] committed_level;
  logic signed [15:0][29:0] peak_level;

  function automatic logic signed [29:0] refill(input logic signed [29:0] level,
                                                input logic [21:0] rate,
                                                input logic [9:0] burst_units);
    logic signed [31:0] sum;
    logic signed [31:0] limit;
    sum = 32'(level) + 32'($signed({1'b0, rate}));
    limit = 32'($signed({1'b0, burst_units, 6'd0, 12'd0}));
    if (sum >= limit) begin
      return 30'(limit);
    end
    return 30'(sum);
  endfunction

  function automatic logic signed [29:0] charge(input logic signed [29:0] level,
                                                input logic [13:0] length);
    logic signed [30:0] difference;
    difference = 31'(level) - 31'($signed({1'b0, length, 12'd0}));
    if (difference < -31'sd536870912) begin
      return 30'h2000_0000;
    end
    return 30'(difference);
  endfunction

  // Refill each group in its own cycle of sixteen, so every group gains
  // its rate once a tick; a charge in the same cycle lands on top
  for (genvar group = 0; group < 16; group++) begin : g_group
    logic               refill_now;
    logic               charge_now;
    logic signed [29:0] committed_base;
    logic signed [29:0] peak_base;

    assign refill_now = refill_group == 4'(group);
    assign charge_now = charge_valid && (charge_group == 4'(group));
    assign committed_base = refill_now
      ? refill(committed_level[group], committed_rate[group], burst[group][9:0]) : committed_level[group];
    assign peak_base = refill_now
      ? refill(peak_level[group], peak_rate[group], burst[group][19:10]) : peak_level[group];

    // A write to a group register restarts its buckets at zero tokens, which
    // also gives them a known value after power-up, since the group
    // registers have no reset
    always_ff @(posedge clk) begin
      if (!rst_n || (restart_valid && (restart_group == 4'(group)))) begin
        committed_level[group] <= '0;
        peak_level[group] <= '0;
      end
      else begin
        committed_level[group] <= (charge_now && charge_buckets[0]) ? charge(committed_base, charge_length) : committed_base;
        peak_level[group] <= (charge_now && charge_buckets[1]) ? charge(peak_base, charge_length) : peak_base;
      end
    end
  end

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      committed_open[group] = !committed_level[group][29];
      peak_open[group] = !peak_level[group][29];
    end
  end

endmodule
