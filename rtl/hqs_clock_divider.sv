// Configuration clock and decision phase

module hqs_clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_phase,
  input  logic scan_en,
  output logic clk_cfg,
  output logic decision_phase
);

  logic cfg_enable;

  // Sample the phase input; no reset may touch the clock path
  always_ff @(posedge clk) begin
    cfg_enable <= cfg_phase;
  end

  hqs_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_cfg)
  );

  // Toggle the decision phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_phase <= 1'b0;
    end
    else begin
      decision_phase <= ~decision_phase;
    end
  end

endmodule
