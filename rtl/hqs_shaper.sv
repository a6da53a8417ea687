// Node refill and charge

module hqs_shaper (
  input  logic               clk,

  // multiply stage
  input  logic [21:0]        committed_rate,
  input  logic [21:0]        peak_rate,
  input  logic [23:0]        elapsed,
  input  logic [11:0]        refill_tick,

  // refill and charge stage
  input  logic [63:0]        stored_word,
  input  logic [9:0]         committed_burst,
  input  logic [9:0]         peak_burst,
  input  logic [23:0]        stamp,
  input  logic               forward_recent,
  input  logic [63:0]        forward_recent_word,
  input  logic               forward_older,
  input  logic [63:0]        forward_older_word,
  input  logic [1:0]         excused,
  input  logic [1:0]         buckets,
  input  logic               charge_enable,
  input  logic [13:0]        length,

  output logic [1:0]         short_before,
  output logic [1:0]         short_after,
  output logic [1:0]         closing,
  output logic [63:0]        result_word
);

  localparam logic signed [17:0] TOKEN_MINIMUM = 18'sh20000;

  // Multiply rate by elapsed ticks: committed in sixteenths of a byte, peak
  // in whole bytes
  logic [45:0] committed_product;
  logic [45:0] peak_product;
  logic [20:0] committed_refill;
  logic [16:0] peak_refill;

  assign committed_product = 46'(committed_rate) * 46'(elapsed);
  assign peak_product = 46'(peak_rate) * 46'(elapsed);

  // Count each refill on a grid fixed to tick 0, as floor(rate x now) less
  // floor(rate x stamp), so the rounding of successive refills cancels. The
  // extra unit is due where the part of rate x now below the unit is smaller
  // than that of rate x elapsed. Both parts repeat every 4,096 ticks, so the
  // count holds across the timestamp's wrap.
  logic [7:0]  committed_remainder;
  logic [11:0] peak_remainder;
  logic        committed_carry;
  logic        peak_carry;

  assign committed_remainder = 8'(committed_rate[7:0] * refill_tick[7:0]);
  assign peak_remainder = 12'(peak_rate[11:0] * refill_tick[11:0]);

  always_ff @(posedge clk) begin
    committed_refill <= (|committed_product[45:29]) ? 21'h1fffff : committed_product[28:8];
    peak_refill <= (|peak_product[45:29]) ? 17'h1ffff : peak_product[28:12];
    committed_carry <= committed_remainder < committed_product[7:0];
    peak_carry <= peak_remainder < peak_product[11:0];
  end

  // Refill both buckets and cap them at their bursts; the committed bucket
  // keeps four fraction bits in [63:60] of the word
  logic signed [17:0] stored_committed;
  logic signed [17:0] stored_peak;
  logic signed [22:0] committed_sum;
  logic signed [18:0] committed_whole;
  logic signed [18:0] peak_sum;
  logic signed [18:0] committed_limit;
  logic signed [18:0] peak_limit;
  logic signed [17:0] refilled_committed;
  logic [3:0]         refilled_fraction;
  logic signed [17:0] refilled_peak;

  assign stored_committed = stored_word[17:0];
  assign stored_peak = stored_word[35:18];
  assign committed_sum = 23'($signed({stored_committed, stored_word[63:60]})) + 23'($signed({1'b0, committed_refill}))
    + 23'(committed_carry);
  assign peak_sum = 19'(stored_peak) + 19'($signed({1'b0, peak_refill})) + 19'(peak_carry);
  assign committed_limit = 19'($signed({1'b0, committed_burst, 6'd0}));
  assign peak_limit = 19'($signed({1'b0, peak_burst, 6'd0}));
  assign committed_whole = committed_sum[22:4];

  always_comb begin
    if (committed_whole >= committed_limit) begin
      refilled_committed = 18'(committed_limit);
      refilled_fraction = 4'd0;
    end
    else begin
      refilled_committed = committed_sum[21:4];
      refilled_fraction = committed_sum[3:0];
    end
    refilled_peak = (peak_sum >= peak_limit) ? 18'(peak_limit) : 18'(peak_sum);
  end

  // Take the newest value: a decision in flight, else the refilled word
  logic signed [17:0] before_committed;
  logic signed [17:0] before_peak;
  logic [23:0]        before_timestamp;
  logic [3:0]         before_fraction;

  always_comb begin
    if (forward_recent) begin
      before_committed = forward_recent_word[17:0];
      before_peak = forward_recent_word[35:18];
      before_timestamp = forward_recent_word[59:36];
      before_fraction = forward_recent_word[63:60];
    end
    else if (forward_older) begin
      before_committed = forward_older_word[17:0];
      before_peak = forward_older_word[35:18];
      before_timestamp = forward_older_word[59:36];
      before_fraction = forward_older_word[63:60];
    end
    else begin
      before_committed = refilled_committed;
      before_peak = refilled_peak;
      before_timestamp = stamp;
      before_fraction = refilled_fraction;
    end
  end

  // Flag a required bucket that is below zero before the charge; a bucket
  // closed by one of the last three decisions is excused and charged again
  assign short_before[0] = buckets[0] && before_committed[17] && !excused[0];
  assign short_before[1] = buckets[1] && before_peak[17] && !excused[1];

  // Charge the length, saturating at the most negative count
  logic signed [18:0] committed_charged;
  logic signed [18:0] peak_charged;
  logic signed [17:0] after_committed;
  logic signed [17:0] after_peak;

  assign committed_charged = 19'(before_committed) - 19'($signed({1'b0, length}));
  assign peak_charged = 19'(before_peak) - 19'($signed({1'b0, length}));

  always_comb begin
    after_committed = before_committed;
    after_peak = before_peak;
    if (charge_enable && buckets[0]) begin
      after_committed = (committed_charged < 19'(TOKEN_MINIMUM)) ? TOKEN_MINIMUM : 18'(committed_charged);
    end
    if (charge_enable && buckets[1]) begin
      after_peak = (peak_charged < 19'(TOKEN_MINIMUM)) ? TOKEN_MINIMUM : 18'(peak_charged);
    end
  end

  assign short_after = {after_peak[17], after_committed[17]};
  assign closing[0] = charge_enable && buckets[0] && !before_committed[17] && after_committed[17];
  assign closing[1] = charge_enable && buckets[1] && !before_peak[17] && after_peak[17];
  assign result_word = {before_fraction, before_timestamp, after_peak, after_committed};

endmodule
