// Scan shift testbench

`timescale 1ns/1ps

module hqs_scan_tb;

`ifdef HQS_SCAN_TOP
  localparam int CHAINS = 28;
`else
  localparam int CHAINS = 4;
`endif
  // Bits compared after a chain has filled
  localparam int WINDOW = 256;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int shift_cycles = 4000;
  int seed = 1;
  int failures = 0;
  bit in_bits [CHAINS][];
  logic out_bits [CHAINS][];

`ifdef HQS_SCAN_TOP
  hqs_top dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .cfg_phase         (1'b0),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .qm_event_valid    (2'b0),
    .qm_event_ready    (),
    .qm_event_data     (128'b0),
    .qm_resync         (),
    .qm_cmd_valid      (),
    .qm_cmd_ready      (3'b0),
    .qm_cmd_data       (),
    .mac_credit_valid  (6'b0),
    .mac_credit_data   (96'b0),
    .mac_credit_resync (),
    .axi_reset_n       (1'b1),
    .axi_awvalid       (1'b0),
    .axi_awready       (),
    .axi_awaddr        (20'b0),
    .axi_awprot        (3'b0),
    .axi_wvalid        (1'b0),
    .axi_wready        (),
    .axi_wdata         (32'b0),
    .axi_wstrb         (4'b0),
    .axi_bvalid        (),
    .axi_bready        (1'b0),
    .axi_bresp         (),
    .axi_arvalid       (1'b0),
    .axi_arready       (),
    .axi_araddr        (20'b0),
    .axi_arprot        (3'b0),
    .axi_rvalid        (),
    .axi_rready        (1'b0),
    .axi_rdata         (),
    .axi_rresp         ()
  );
`else
  hqs_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .evt_valid     (1'b0),
    .evt_ready     (),
    .evt_data      (32'b0),
    .req_valid     (1'b0),
    .req_ready     (),
    .cmd_valid     (),
    .cmd_ready     (1'b0),
    .cmd_data      (),
    .cfg_req_valid (1'b0),
    .cfg_req_ready (),
    .cfg_req_write (1'b0),
    .cfg_req_addr  (15'b0),
    .cfg_req_wdata (32'b0),
    .cfg_req_tag   (4'b0),
    .cfg_rsp_valid (),
    .cfg_rsp_data  (),
    .cfg_rsp_error (),
    .cfg_rsp_tag   ()
  );
`endif

  // Find the delay and inversion at which a chain's output repeats its input
  function automatic void measure(int chain, output int length, output int parity);
    length = -1;
    parity = -1;
    for (int delay = 1; delay + WINDOW <= shift_cycles; delay++) begin
      logic flip;
      bit match;
      flip = out_bits[chain][delay] ^ in_bits[chain][0];
      if ($isunknown(flip)) begin
        continue;
      end
      match = 1'b1;
      for (int t = delay; t < shift_cycles && match; t++) begin
        match = out_bits[chain][t] === (in_bits[chain][t - delay] ^ flip);
      end
      if (match) begin
        length = delay;
        parity = int'(flip);
        return;
      end
    end
  endfunction

  initial begin
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++) begin
      in_bits[k] = new[shift_cycles];
      out_bits[k] = new[shift_cycles];
    end
    $display("scan: %0d chains, %0d shift cycles of %.1f ns, scan_en high, resets inactive", CHAINS,
             shift_cycles, PERIOD_NS);

    // Shift a random pattern, sampling each output before the next edge
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        out_bits[k][cycle] = scan_out[k];
        in_bits[k][cycle] = 1'($urandom);
        scan_in[k] = in_bits[k][cycle];
      end
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
      if (cycle % 1000 == 999) begin
        $display("scan: %0d cycles shifted", cycle + 1);
      end
    end

    // Report each chain, or the lack of it
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      int parity;
      int unknown;
      measure(k, length, parity);
      unknown = 0;
      for (int t = shift_cycles - WINDOW; t < shift_cycles; t++) begin
        unknown += int'($isunknown(out_bits[k][t]));
      end
      if (length < 0) begin
        failures++;
        $display("CHAIN %0d none: the pattern never came out (%0d of the last %0d bits unknown)", k, unknown, WINDOW);
      end
      else begin
        $display("CHAIN %0d length %0d parity %0d", k, length, parity);
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end
    else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
