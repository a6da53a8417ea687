// Netlist that still uses the withdrawn memory shape
module withdrawn_memory (
  input  wire          clk,
  input  wire [7:0]    address,
  output wire [127:0]  read_data
);
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (1'b0),
    .addr_in (address),
    .wd_in   (128'd0),
    .rd_out  (read_data)
  );
endmodule
