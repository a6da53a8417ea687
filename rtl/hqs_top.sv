// Hearst-HQS top

module hqs_top #(
  parameter int SUBSCRIBERS = hqs_size_pkg::SUBSCRIBERS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_phase,
  input  logic         scan_en,
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out,

  input  logic [1:0]   qm_event_valid,
  output logic [1:0]   qm_event_ready,
  input  logic [127:0] qm_event_data,
  output logic         qm_resync,
  output logic [2:0]   qm_cmd_valid,
  input  logic [2:0]   qm_cmd_ready,
  output logic [143:0] qm_cmd_data,

  input  logic [5:0]   mac_credit_valid,
  input  logic [95:0]  mac_credit_data,
  output logic [5:0]   mac_credit_resync,

  input  logic         axi_reset_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [19:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [19:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // The slices are separate partitions and take their size from the package
  // without an override, so the top's own size must be the same
  if (SUBSCRIBERS != hqs_size_pkg::SUBSCRIBERS) begin : g_size_check
    $error("hqs_top: SUBSCRIBERS differs from the slices' hqs_size_pkg::SUBSCRIBERS");
  end

  // Copies of the core reset: slices 0 to 5, then the top's own logic
  localparam int unsigned TOP_COPY = 6;

  logic [6:0]      rst_n_copy;
  logic            core_rst_n;
  logic            core_ready;
  logic            clk_cfg;
  logic            decision_phase;

  logic            access_valid;
  logic            access_write;
  logic [19:2]     access_addr;
  logic [31:0]     access_wdata;
  logic            access_done;
  logic [31:0]     access_rdata;
  logic            access_error;

  logic [5:0]      port_enable;
  logic [6*22-1:0] port_rate;
  logic [6*10-1:0] port_burst;
  logic [5:0]      port_request;
  logic [5:0]      credit_resync;
  logic [6*24-1:0] credit_count;
  logic [5:0]      credit_pin_valid;
  logic [95:0]     credit_pin_data;
  logic [5:0]      credit_valid;
  logic [95:0]     credit_data;
  logic [5:0]      charge_valid;
  logic [6*14-1:0] charge_length;

  logic [5:0]      record_valid;
  logic [5:0]      record_ready;
  logic [6*27-1:0] record_data;
  logic [5:0]      merge_valid;
  logic [5:0]      merge_ready;
  logic [6*42-1:0] merge_data;

  logic [5:0]      request_stage;
  logic [5:0]      req_ready_stage;
  logic [5:0]      slice_sweep;

  logic [5:0]      cfg_req_valid;
  logic [5:0]      cfg_req_ready;
  logic            cfg_req_write;
  logic [14:0]     cfg_req_addr;
  logic [31:0]     cfg_req_wdata;
  logic [3:0]      cfg_req_tag;
  logic [5:0]      cfg_rsp_valid;
  logic [6*32-1:0] cfg_rsp_data;
  logic [5:0]      cfg_rsp_error;
  logic [6*4-1:0]  cfg_rsp_tag;

  // Byte lanes, protection and the top's own chains are not used in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  logic            unused_inputs;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_inputs = ^{axi_awaddr[1:0], axi_araddr[1:0], axi_awprot, axi_arprot, axi_wstrb,
                           scan_in[27:24]};
  assign scan_out[27:24] = '0;

  hqs_reset_pipeline #(
    .COPIES (7)
  ) u_reset_pipeline (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_copy (rst_n_copy),
    .core_ready (core_ready)
  );

  assign core_rst_n = rst_n_copy[TOP_COPY];

  hqs_clock_divider u_clock_divider (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_phase      (cfg_phase),
    .scan_en        (scan_en),
    .clk_cfg        (clk_cfg),
    .decision_phase (decision_phase)
  );

  hqs_axi_slave u_axi_slave (
    .clk_cfg      (clk_cfg),
    .axi_reset_n  (axi_reset_n),
    .core_ready   (core_ready),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr[19:2]),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr[19:2]),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  hqs_cfg_decode u_cfg_decode (
    .clk_cfg           (clk_cfg),
    .axi_reset_n       (axi_reset_n),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .port_enable       (port_enable),
    .port_rate         (port_rate),
    .port_burst        (port_burst),
    .qm_resync         (qm_resync),
    .mac_credit_resync (credit_resync),
    .slice_sweep       (slice_sweep),
    .core_reset        (~core_ready),
    .port_credit       (credit_count),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_ready     (cfg_req_ready),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_wdata     (cfg_req_wdata),
    .cfg_req_tag       (cfg_req_tag),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_data      (cfg_rsp_data),
    .cfg_rsp_error     (cfg_rsp_error),
    .cfg_rsp_tag       (cfg_rsp_tag)
  );

  hqs_event_router #(
    .SUBSCRIBERS (SUBSCRIBERS)
  ) u_event_router (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .slices_ready   (~|slice_sweep),
    .qm_event_valid (qm_event_valid),
    .qm_event_ready (qm_event_ready),
    .qm_event_data  (qm_event_data),
    .qm_resync      (qm_resync),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record_data    (record_data)
  );

  hqs_port_level #(
    .PORTS (6)
  ) u_port_level (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .decision_phase  (decision_phase),
    .port_enable     (port_enable),
    .port_rate       (port_rate),
    .port_burst      (port_burst),
    .qm_resync       (qm_resync),
    .credit_valid    (credit_valid),
    .credit_data     (credit_data),
    .charge_valid    (charge_valid),
    .charge_length   (charge_length),
    .slice_req_ready (req_ready_stage),
    .command_staged  (merge_valid),
    .request         (port_request),
    .credit_resync   (credit_resync),
    .credit_count    (credit_count)
  );

  hqs_cmd_merge u_cmd_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .slice_valid   (merge_valid),
    .slice_ready   (merge_ready),
    .slice_data    (merge_data),
    .charge_valid  (charge_valid),
    .charge_length (charge_length),
    .qm_cmd_valid  (qm_cmd_valid),
    .qm_cmd_ready  (qm_cmd_ready),
    .qm_cmd_data   (qm_cmd_data)
  );

  // Move requests out and readiness back, one cycle each way
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_stage <= '0;
    end
    else begin
      request_stage <= port_request;
    end
  end

  // Mark a slice swept once it first asks for requests
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_sweep <= '1;
    end
    else begin
      slice_sweep <= slice_sweep & ~req_ready_stage;
    end
  end

  // Raise the MAC resynchronization only once the port level is out of
  // reset, because credit words that arrive during reset are lost
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mac_credit_resync <= '0;
    end
    else begin
      mac_credit_resync <= credit_resync;
    end
  end

  // Slice instance buses
  logic [5:0]     slice_evt_valid;
  logic [5:0]     slice_evt_ready;
  logic [191:0]   slice_evt_data;
  logic [5:0]     slice_request;
  logic [5:0]     slice_req_ready;
  logic [5:0]     slice_cmd_valid;
  logic [5:0]     slice_cmd_ready;
  logic [287:0]   slice_cmd_data;
  logic [5:0]     slice_cfg_valid_bus;
  logic [5:0]     slice_cfg_ready_bus;
  logic [311:0]   slice_cfg_request_bus;
  logic [5:0]     slice_rsp_valid_bus;
  logic [191:0]   slice_rsp_data_bus;
  logic [5:0]     slice_rsp_error_bus;
  logic [23:0]    slice_rsp_tag_bus;

  for (genvar s = 0; s < 6; s++) begin : g_slice
    logic        evt_valid;
    logic        evt_ready;
    logic [26:0] evt_record;
    logic        req_ready;
    logic        cmd_valid;
    logic        cmd_ready;
    // The slice leaves the port field and the low bits zero; the merge fills them
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] cmd_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        slice_cfg_valid;
    logic        slice_cfg_ready;
    logic [51:0] slice_cfg_request;
    logic        slice_rsp_valid;
    logic        slice_rsp_error;
    logic [31:0] slice_rsp_data;
    logic [3:0]  slice_rsp_tag;

    // Register the MAC credit at its pins, then once more on the way to the port level
    hqs_bus_register #(
      .WIDTH (16)
    ) u_credit_pin (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (mac_credit_valid[s]),
      .in_data   (mac_credit_data[16*s +: 16]),
      .out_valid (credit_pin_valid[s]),
      .out_data  (credit_pin_data[16*s +: 16])
    );

    hqs_bus_register #(
      .WIDTH (16)
    ) u_credit_stage (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (credit_pin_valid[s]),
      .in_data   (credit_pin_data[16*s +: 16]),
      .out_valid (credit_valid[s]),
      .out_data  (credit_data[16*s +: 16])
    );

    hqs_bus_stage #(
      .WIDTH (27),
      .SKID  (1'b1)
    ) u_event_stage (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (record_valid[s]),
      .in_ready  (record_ready[s]),
      .in_data   (record_data[27*s +: 27]),
      .out_valid (evt_valid),
      .out_ready (evt_ready),
      .out_data  (evt_record)
    );

    hqs_bus_stage #(
      .WIDTH (42),
      .SKID  (1'b1)
    ) u_command_stage (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (cmd_valid),
      .in_ready  (cmd_ready),
      .in_data   (cmd_data[44:3]),
      .out_valid (merge_valid[s]),
      .out_ready (merge_ready[s]),
      .out_data  (merge_data[42*s +: 42])
    );

    hqs_bus_stage #(
      .WIDTH (52),
      .SKID  (1'b0)
    ) u_cfg_request_stage (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (cfg_req_valid[s]),
      .in_ready  (cfg_req_ready[s]),
      .in_data   ({cfg_req_write, cfg_req_addr, cfg_req_wdata, cfg_req_tag}),
      .out_valid (slice_cfg_valid),
      .out_ready (slice_cfg_ready),
      .out_data  (slice_cfg_request)
    );

    hqs_bus_register #(
      .WIDTH (37)
    ) u_cfg_response_stage (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (slice_rsp_valid),
      .in_data   ({slice_rsp_error, slice_rsp_data, slice_rsp_tag}),
      .out_valid (cfg_rsp_valid[s]),
      .out_data  ({cfg_rsp_error[s], cfg_rsp_data[32*s +: 32], cfg_rsp_tag[4*s +: 4]})
    );

    // Hold the slice's readiness for the port level
    always_ff @(posedge clk) begin
      req_ready_stage[s] <= req_ready;
    end

    // Join the slice's signals to the buses of the instances below
    assign slice_evt_valid[s] = evt_valid;
    assign evt_ready = slice_evt_ready[s];
    assign slice_evt_data[32*s +: 32] = {2'd0, 3'(s), evt_record};
    assign slice_request[s] = request_stage[s];
    assign req_ready = slice_req_ready[s];
    assign cmd_valid = slice_cmd_valid[s];
    assign slice_cmd_ready[s] = cmd_ready;
    assign cmd_data = slice_cmd_data[48*s +: 48];
    assign slice_cfg_valid_bus[s] = slice_cfg_valid;
    assign slice_cfg_ready = slice_cfg_ready_bus[s];
    assign slice_cfg_request_bus[52*s +: 52] = slice_cfg_request;
    assign slice_rsp_valid = slice_rsp_valid_bus[s];
    assign slice_rsp_data = slice_rsp_data_bus[32*s +: 32];
    assign slice_rsp_error = slice_rsp_error_bus[s];
    assign slice_rsp_tag = slice_rsp_tag_bus[4*s +: 4];
  end

  // Port slices
  hqs_slice u_slice_0 (
    .clk           (clk),
    .rst_n         (rst_n_copy[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .evt_valid     (slice_evt_valid[0]),
    .evt_ready     (slice_evt_ready[0]),
    .evt_data      (slice_evt_data[31:0]),
    .req_valid     (slice_request[0]),
    .req_ready     (slice_req_ready[0]),
    .cmd_valid     (slice_cmd_valid[0]),
    .cmd_ready     (slice_cmd_ready[0]),
    .cmd_data      (slice_cmd_data[47:0]),
    .cfg_req_valid (slice_cfg_valid_bus[0]),
    .cfg_req_ready (slice_cfg_ready_bus[0]),
    .cfg_req_write (slice_cfg_request_bus[51]),
    .cfg_req_addr  (slice_cfg_request_bus[50:36]),
    .cfg_req_wdata (slice_cfg_request_bus[35:4]),
    .cfg_req_tag   (slice_cfg_request_bus[3:0]),
    .cfg_rsp_valid (slice_rsp_valid_bus[0]),
    .cfg_rsp_data  (slice_rsp_data_bus[31:0]),
    .cfg_rsp_error (slice_rsp_error_bus[0]),
    .cfg_rsp_tag   (slice_rsp_tag_bus[3:0])
  );

  hqs_slice u_slice_1 (
    .clk           (clk),
    .rst_n         (rst_n_copy[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .evt_valid     (slice_evt_valid[1]),
    .evt_ready     (slice_evt_ready[1]),
    .evt_data      (slice_evt_data[63:32]),
    .req_valid     (slice_request[1]),
    .req_ready     (slice_req_ready[1]),
    .cmd_valid     (slice_cmd_valid[1]),
    .cmd_ready     (slice_cmd_ready[1]),
    .cmd_data      (slice_cmd_data[95:48]),
    .cfg_req_valid (slice_cfg_valid_bus[1]),
    .cfg_req_ready (slice_cfg_ready_bus[1]),
    .cfg_req_write (slice_cfg_request_bus[103]),
    .cfg_req_addr  (slice_cfg_request_bus[102:88]),
    .cfg_req_wdata (slice_cfg_request_bus[87:56]),
    .cfg_req_tag   (slice_cfg_request_bus[55:52]),
    .cfg_rsp_valid (slice_rsp_valid_bus[1]),
    .cfg_rsp_data  (slice_rsp_data_bus[63:32]),
    .cfg_rsp_error (slice_rsp_error_bus[1]),
    .cfg_rsp_tag   (slice_rsp_tag_bus[7:4])
  );

  hqs_slice u_slice_2 (
    .clk           (clk),
    .rst_n         (rst_n_copy[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .evt_valid     (slice_evt_valid[2]),
    .evt_ready     (slice_evt_ready[2]),
    .evt_data      (slice_evt_data[95:64]),
    .req_valid     (slice_request[2]),
    .req_ready     (slice_req_ready[2]),
    .cmd_valid     (slice_cmd_valid[2]),
    .cmd_ready     (slice_cmd_ready[2]),
    .cmd_data      (slice_cmd_data[143:96]),
    .cfg_req_valid (slice_cfg_valid_bus[2]),
    .cfg_req_ready (slice_cfg_ready_bus[2]),
    .cfg_req_write (slice_cfg_request_bus[155]),
    .cfg_req_addr  (slice_cfg_request_bus[154:140]),
    .cfg_req_wdata (slice_cfg_request_bus[139:108]),
    .cfg_req_tag   (slice_cfg_request_bus[107:104]),
    .cfg_rsp_valid (slice_rsp_valid_bus[2]),
    .cfg_rsp_data  (slice_rsp_data_bus[95:64]),
    .cfg_rsp_error (slice_rsp_error_bus[2]),
    .cfg_rsp_tag   (slice_rsp_tag_bus[11:8])
  );

  hqs_slice u_slice_3 (
    .clk           (clk),
    .rst_n         (rst_n_copy[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .evt_valid     (slice_evt_valid[3]),
    .evt_ready     (slice_evt_ready[3]),
    .evt_data      (slice_evt_data[127:96]),
    .req_valid     (slice_request[3]),
    .req_ready     (slice_req_ready[3]),
    .cmd_valid     (slice_cmd_valid[3]),
    .cmd_ready     (slice_cmd_ready[3]),
    .cmd_data      (slice_cmd_data[191:144]),
    .cfg_req_valid (slice_cfg_valid_bus[3]),
    .cfg_req_ready (slice_cfg_ready_bus[3]),
    .cfg_req_write (slice_cfg_request_bus[207]),
    .cfg_req_addr  (slice_cfg_request_bus[206:192]),
    .cfg_req_wdata (slice_cfg_request_bus[191:160]),
    .cfg_req_tag   (slice_cfg_request_bus[159:156]),
    .cfg_rsp_valid (slice_rsp_valid_bus[3]),
    .cfg_rsp_data  (slice_rsp_data_bus[127:96]),
    .cfg_rsp_error (slice_rsp_error_bus[3]),
    .cfg_rsp_tag   (slice_rsp_tag_bus[15:12])
  );

  hqs_slice u_slice_4 (
    .clk           (clk),
    .rst_n         (rst_n_copy[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .evt_valid     (slice_evt_valid[4]),
    .evt_ready     (slice_evt_ready[4]),
    .evt_data      (slice_evt_data[159:128]),
    .req_valid     (slice_request[4]),
    .req_ready     (slice_req_ready[4]),
    .cmd_valid     (slice_cmd_valid[4]),
    .cmd_ready     (slice_cmd_ready[4]),
    .cmd_data      (slice_cmd_data[239:192]),
    .cfg_req_valid (slice_cfg_valid_bus[4]),
    .cfg_req_ready (slice_cfg_ready_bus[4]),
    .cfg_req_write (slice_cfg_request_bus[259]),
    .cfg_req_addr  (slice_cfg_request_bus[258:244]),
    .cfg_req_wdata (slice_cfg_request_bus[243:212]),
    .cfg_req_tag   (slice_cfg_request_bus[211:208]),
    .cfg_rsp_valid (slice_rsp_valid_bus[4]),
    .cfg_rsp_data  (slice_rsp_data_bus[159:128]),
    .cfg_rsp_error (slice_rsp_error_bus[4]),
    .cfg_rsp_tag   (slice_rsp_tag_bus[19:16])
  );

  hqs_slice u_slice_5 (
    .clk           (clk),
    .rst_n         (rst_n_copy[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .evt_valid     (slice_evt_valid[5]),
    .evt_ready     (slice_evt_ready[5]),
    .evt_data      (slice_evt_data[191:160]),
    .req_valid     (slice_request[5]),
    .req_ready     (slice_req_ready[5]),
    .cmd_valid     (slice_cmd_valid[5]),
    .cmd_ready     (slice_cmd_ready[5]),
    .cmd_data      (slice_cmd_data[287:240]),
    .cfg_req_valid (slice_cfg_valid_bus[5]),
    .cfg_req_ready (slice_cfg_ready_bus[5]),
    .cfg_req_write (slice_cfg_request_bus[311]),
    .cfg_req_addr  (slice_cfg_request_bus[310:296]),
    .cfg_req_wdata (slice_cfg_request_bus[295:264]),
    .cfg_req_tag   (slice_cfg_request_bus[263:260]),
    .cfg_rsp_valid (slice_rsp_valid_bus[5]),
    .cfg_rsp_data  (slice_rsp_data_bus[191:160]),
    .cfg_rsp_error (slice_rsp_error_bus[5]),
    .cfg_rsp_tag   (slice_rsp_tag_bus[23:20])
  );

endmodule
