// Node refill and charge

module hqs_shaper (
  input  logic               clk,

  // multiply stage
  input  logic [21:0]        committed_rate,
  input  logic [21:0]        peak_rate,
  input  logic [23:0]        elapsed,

  // refill and charge stage
  input  logic [59:0]        stored_word,
  input  logic [9:0]         committed_burst,
  input  logic [9:0]         peak_burst,
  input  logic [23:0]        stamp,
  input  logic               forward_recent,
  input  logic               forward_recent_charged,
  input  logic [59:0]        forward_recent_word,
  input  logic               forward_older,
  input  logic               forward_older_charged,
  input  logic [59:0]        forward_older_word,
  input  logic [1:0]         buckets,
  input  logic               charge_enable,
  input  logic [13:0]        length,

  output logic [1:0]         short_before,
  output logic [1:0]         short_after,
  output logic [59:0]        result_word,
  output logic [17:0]        committed_debt,
  output logic [17:0]        peak_debt
);

  localparam logic signed [17:0] TOKEN_MINIMUM = 18'sh20000;

  // Multiply rate by elapsed ticks and drop the byte fraction
  logic [33:0] committed_product;
  logic [33:0] peak_product;
  logic [16:0] committed_refill;
  logic [16:0] peak_refill;
  logic        committed_rate_zero;
  logic        peak_rate_zero;

  assign committed_product = 34'((46'(committed_rate) * 46'(elapsed)) >> 12);
  assign peak_product = 34'((46'(peak_rate) * 46'(elapsed)) >> 12);

  always_ff @(posedge clk) begin
    committed_refill <= (|committed_product[33:17]) ? 17'h1ffff : committed_product[16:0];
    peak_refill <= (|peak_product[33:17]) ? 17'h1ffff : peak_product[16:0];
    committed_rate_zero <= committed_rate == 22'd0;
    peak_rate_zero <= peak_rate == 22'd0;
  end

  // Refill the stored buckets
  logic signed [17:0] stored_committed;
  logic signed [17:0] stored_peak;
  logic signed [18:0] committed_sum;
  logic signed [18:0] peak_sum;
  logic signed [18:0] committed_limit;
  logic signed [18:0] peak_limit;
  logic               committed_ready;
  logic               peak_ready;
  logic signed [17:0] refilled_committed;
  logic signed [17:0] refilled_peak;
  logic               credited;

  assign stored_committed = stored_word[17:0];
  assign stored_peak = stored_word[35:18];
  assign committed_sum = 19'(stored_committed) + 19'($signed({1'b0, committed_refill}));
  assign peak_sum = 19'(stored_peak) + 19'($signed({1'b0, peak_refill}));
  assign committed_limit = 19'($signed({1'b0, committed_burst, 6'd0}));
  assign peak_limit = 19'($signed({1'b0, peak_burst, 6'd0}));

  // Credit both buckets or neither, so that a slow bucket is never starved by
  // a fast one stamping the shared timestamp
  assign committed_ready = committed_rate_zero || (committed_refill != 17'd0) || (19'(stored_committed) >= committed_limit);
  assign peak_ready = peak_rate_zero || (peak_refill != 17'd0) || (19'(stored_peak) >= peak_limit);

  always_comb begin
    credited = 1'b1;
    if (committed_ready && peak_ready) begin
      refilled_committed = (committed_sum >= committed_limit) ? 18'(committed_limit) : 18'(committed_sum);
      refilled_peak = (peak_sum >= peak_limit) ? 18'(peak_limit) : 18'(peak_sum);
    end
    else begin
      credited = 1'b0;
      refilled_committed = stored_committed;
      refilled_peak = stored_peak;
    end
    if (forward_recent || forward_older) begin
      credited = 1'b0;
    end
  end

  // Take the newest value: a decision in flight, else the refilled word
  logic signed [17:0] before_committed;
  logic signed [17:0] before_peak;
  logic [23:0]        before_timestamp;
  logic               before_charged;

  always_comb begin
    if (forward_recent) begin
      before_committed = forward_recent_word[17:0];
      before_peak = forward_recent_word[35:18];
      before_timestamp = forward_recent_word[59:36];
      before_charged = forward_recent_charged;
    end
    else if (forward_older) begin
      before_committed = forward_older_word[17:0];
      before_peak = forward_older_word[35:18];
      before_timestamp = forward_older_word[59:36];
      before_charged = forward_older_charged;
    end
    else begin
      before_committed = refilled_committed;
      before_peak = refilled_peak;
      before_timestamp = credited ? stamp : stored_word[59:36];
      before_charged = 1'b0;
    end
  end

  // Flag a required bucket that is below zero before the charge; a bucket
  // closed by a decision in flight is excused and charged again
  assign short_before[0] = buckets[0] && before_committed[17] && !before_charged;
  assign short_before[1] = buckets[1] && before_peak[17] && !before_charged;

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
  assign result_word = {before_timestamp, after_peak, after_committed};
  assign committed_debt = 18'(-after_committed);
  assign peak_debt = 18'(-after_peak);

endmodule
