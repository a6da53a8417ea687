// Reset check from an unknown start

`timescale 1ns/1ps

module hqs_reset_tb;

  localparam real PERIOD_NS = 0.87;
  // Edges from rst_n sampled low to the stated values at the ports
  localparam int RESET_EDGES = 4;
  localparam int RESET_CYCLES = 24;
  localparam int SWEEP_CYCLES = 256;
  localparam int IDLE_CYCLES = 600;
  localparam int CONTROLS = 17;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_phase = 1'b0;
  logic axi_reset_n = 1'b0;
  logic [27:0] scan_out;
  logic [1:0] qm_event_ready;
  logic qm_resync;
  logic [2:0] qm_cmd_valid;
  logic [143:0] qm_cmd_data;
  logic [5:0] mac_credit_resync;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  hqs_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_phase         (cfg_phase),
    .scan_en           (1'b0),
    .scan_in           (28'b0),
    .scan_out          (scan_out),
    .qm_event_valid    (2'b0),
    .qm_event_ready    (qm_event_ready),
    .qm_event_data     (128'b0),
    .qm_resync         (qm_resync),
    .qm_cmd_valid      (qm_cmd_valid),
    .qm_cmd_ready      (3'b0),
    .qm_cmd_data       (qm_cmd_data),
    .mac_credit_valid  (6'b0),
    .mac_credit_data   (96'b0),
    .mac_credit_resync (mac_credit_resync),
    .axi_reset_n       (axi_reset_n),
    .axi_awvalid       (1'b0),
    .axi_awready       (axi_awready),
    .axi_awaddr        (20'b0),
    .axi_awprot        (3'b0),
    .axi_wvalid        (1'b0),
    .axi_wready        (axi_wready),
    .axi_wdata         (32'b0),
    .axi_wstrb         (4'b0),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (1'b0),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (1'b0),
    .axi_arready       (axi_arready),
    .axi_araddr        (20'b0),
    .axi_arprot        (3'b0),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (1'b0),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp)
  );

  // Control outputs, one bit each
  string names [CONTROLS] = '{
    "qm_event_ready[0]", "qm_event_ready[1]", "qm_resync", "qm_cmd_valid[0]", "qm_cmd_valid[1]",
    "qm_cmd_valid[2]", "mac_credit_resync[0]", "mac_credit_resync[1]", "mac_credit_resync[2]",
    "mac_credit_resync[3]", "mac_credit_resync[4]", "mac_credit_resync[5]", "axi_awready", "axi_wready",
    "axi_bvalid", "axi_arready", "axi_rvalid"
  };
  logic [CONTROLS-1:0] controls;
  assign controls = {axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready, mac_credit_resync,
                     qm_cmd_valid, qm_resync, qm_event_ready};

  // Stated values during the core reset and the configuration reset
  localparam logic [CONTROLS-1:0] CORE_MASK  = 17'h00fff;
  localparam logic [CONTROLS-1:0] CORE_VALUE = 17'h00004;
  localparam logic [CONTROLS-1:0] AXI_MASK   = 17'h1f000;

  int cycle = 0;
  int failures = 0;
  int release_at = -1;
  int reported [CONTROLS];

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Toggle cfg_phase after each edge, as the chip's divider does, so that
  // clk_cfg rises at the odd edges
  always @(posedge clk) begin
    cycle++;
    #(PERIOD_NS / 5.0) cfg_phase = ~cfg_phase;
  end

  function automatic void complain(int index, string text);
    failures++;
    if (reported[index] < 3) begin
      $display("RESET CHECK cycle %0d: %s %s", cycle, names[index], text);
    end
    reported[index]++;
  endfunction

  // Check the controls just before each edge. Both resets are low from
  // the start, so the stated values hold from RESET_EDGES edges on, by which
  // time two configuration edges have sampled axi_reset_n low.
  always @(negedge clk) begin
    bit held;
    bit released;
    held = release_at < 0 && cycle >= 1 + RESET_EDGES;
    released = release_at >= 0 && cycle >= release_at;
    for (int i = 0; i < CONTROLS; i++) begin
      if (held && CORE_MASK[i] && controls[i] !== CORE_VALUE[i]) begin
        complain(i, $sformatf("is %b during the core reset, stated %b", controls[i], CORE_VALUE[i]));
      end
      else if (held && AXI_MASK[i] && controls[i] !== 1'b0) begin
        complain(i, $sformatf("is %b during the configuration reset, stated 0", controls[i]));
      end
      else if (released && $isunknown(controls[i])) begin
        complain(i, $sformatf("is %b after the reset", controls[i]));
      end
    end
  end

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      reported[i] = 0;
    end
    $display("reset check: hqs_top from an unknown start, both resets low, inputs idle");

    // Hold both resets over several configuration edges
    @(negedge clk);
    $display("reset check: cycle %0d, control outputs %b before the reset has acted", cycle, controls);
    repeat (RESET_CYCLES) @(posedge clk);
    $display("reset check: cycle %0d, reset values checked from cycle %0d", cycle, 1 + RESET_EDGES);

    // Release both just after a configuration edge
    if (cycle % 2 == 0) begin
      @(posedge clk);
    end
    #(PERIOD_NS / 5.0);
    rst_n = 1'b1;
    axi_reset_n = 1'b1;
    release_at = cycle + 1;
    $display("reset check: cycle %0d, both resets released", cycle);

    // Sweep, then idle
    repeat (SWEEP_CYCLES + 16) @(posedge clk);
    $display("reset check: cycle %0d, qm_event_ready %b, qm_resync %b, mac_credit_resync %b after the sweep", cycle,
             qm_event_ready, qm_resync, mac_credit_resync);
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("reset check: cycle %0d, %0d idle cycles after the sweep", cycle, IDLE_CYCLES);

    $display("reset check: %0d control outputs, %0d faults", CONTROLS, failures);
    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end
    else begin
      $display("RESET CHECK FAIL");
      $fatal(1, "reset check failed");
    end
    $finish;
  end

endmodule
