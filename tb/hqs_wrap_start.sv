// Timestamp start of the wrap run

module hqs_wrap_start (
  input logic clk,
  input logic rst_n
);

  int unsigned start;
  bit          given;
  logic        reset_seen = 1'b0;

  initial begin
    given = $value$plusargs("timestamp_start=%d", start);
  end

  // Note whether the slice took its reset at the last rising edge
  always @(posedge clk) begin
    reset_seen <= (rst_n !== 1'b1);
  end

  // Move the timestamp and the wheel's walk together in the last cycle of
  // each reset. The clearing sweep stamps every node from the next edge on,
  // and a walk left at tick 0 would stand more than half the range away.
  always @(negedge clk) begin
    if (given && reset_seen && rst_n === 1'b1) begin
      force hqs_slice.now = 24'(start);
      force hqs_slice.u_wheel.walk_tick = 24'(start);
      release hqs_slice.now;
      release hqs_slice.u_wheel.walk_tick;
      $display("%m: timestamp and wheel walk moved to tick %0d", start);
    end
  end

endmodule

bind hqs_slice hqs_wrap_start u_wrap_start (
  .clk   (clk),
  .rst_n (rst_n)
);
