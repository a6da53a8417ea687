// Round-robin first-set search

module hqs_round_robin #(
  parameter int WIDTH = 32,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  input  logic [INDEX_BITS-1:0] start,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  logic [WIDTH-1:0]      masked;
  logic [INDEX_BITS-1:0] first_masked;
  logic [INDEX_BITS-1:0] first_any;

  // Keep requests at or after the start position
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      masked[bit_index] = request[bit_index] && (bit_index >= int'(start));
    end
  end

  // Find the lowest set bit of each vector
  always_comb begin
    first_masked = '0;
    first_any = '0;
    for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--) begin
      if (masked[bit_index]) begin
        first_masked = INDEX_BITS'(bit_index);
      end
      if (request[bit_index]) begin
        first_any = INDEX_BITS'(bit_index);
      end
    end
  end

  assign found = |request;
  assign index = (|masked) ? first_masked : first_any;

endmodule
