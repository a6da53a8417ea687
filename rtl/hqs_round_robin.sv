// Round-robin first-set search

module hqs_round_robin #(
  parameter int WIDTH = 32,
  localparam int INDEX_BITS = $clog2(WIDTH),
  localparam int SPAN = 1 << INDEX_BITS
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
  assign masked = request & ({WIDTH{1'b1}} << start);

  // Find the lowest set bit by a tree of pairs, padded with zeros to a
  // power of two
  function automatic logic [INDEX_BITS-1:0] lowest(input logic [WIDTH-1:0] bits);
    logic [SPAN-1:0]                 any;
    logic [SPAN-1:0][INDEX_BITS-1:0] position;
    any = SPAN'(bits);
    position = '0;
    for (int level = 0; level < INDEX_BITS; level++) begin
      for (int node = 0; node < (SPAN >> (level + 1)); node++) begin
        position[node] = any[2*node] ? position[2*node] : position[2*node+1] | INDEX_BITS'(1 << level);
        any[node] = any[2*node] || any[2*node+1];
      end
    end
    return position[0];
  endfunction

  assign first_masked = lowest(masked);
  assign first_any = lowest(request);

  assign found = |request;
  assign index = (|masked) ? first_masked : first_any;

endmodule
