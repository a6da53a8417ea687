// Core reset pipeline

module hqs_reset_pipeline #(
  parameter int unsigned COPIES = 7
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] rst_n_copy,
  output logic              core_ready
);

  logic              pin_stage;
  logic [COPIES-1:0] middle_stage;

  // Register the pin
  always_ff @(posedge clk) begin
    pin_stage <= rst_n;
  end

  // Fan out over two more stages, one chain per destination
  always_ff @(posedge clk) begin
    middle_stage <= {COPIES{pin_stage}};
    rst_n_copy   <= middle_stage;
  end

  // Report ready once every stage has released
  always_ff @(posedge clk) begin
    core_ready <= pin_stage & (&middle_stage) & (&rst_n_copy);
  end

endmodule
