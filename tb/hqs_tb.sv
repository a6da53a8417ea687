// Hearst-HQS block testbench

module hqs_tb;

  import hqs_model_pkg::*;
  import hqs_tb_pkg::*;

  // Allow the pin register and reset pipeline before the ports must show the reset
  localparam int RESET_SLACK = 4;
  localparam int SWEEP_CYCLES = 256;
  // The port level leaves reset a few cycles after rst_n rises, then raises mac_credit_resync
  localparam int MAC_RESYNC_DELAY = 16;
  localparam int FAST_RATE = 4194303;
  localparam bit [19:0] ID_ADDRESS = 20'h00000;
  localparam bit [19:0] PORT_ENABLE_ADDRESS = 20'h00004;
  localparam bit [19:0] STATUS_ADDRESS = 20'h00008;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_phase = 1'b0;
  logic scan_en = 1'b0;
  logic [27:0] scan_in = '0;
  logic [27:0] scan_out;
  logic [1:0] qm_event_valid = '0;
  logic [1:0] qm_event_ready;
  logic [127:0] qm_event_data = '0;
  logic qm_resync;
  logic [2:0] qm_cmd_valid;
  logic [2:0] qm_cmd_ready = '1;
  logic [143:0] qm_cmd_data;
  logic [5:0] mac_credit_valid = '0;
  logic [95:0] mac_credit_data = '0;
  logic [5:0] mac_credit_resync;
  logic axi_reset_n = 1'b0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [19:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '1;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [19:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  hqs_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_phase         (cfg_phase),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .qm_event_valid    (qm_event_valid),
    .qm_event_ready    (qm_event_ready),
    .qm_event_data     (qm_event_data),
    .qm_resync         (qm_resync),
    .qm_cmd_valid      (qm_cmd_valid),
    .qm_cmd_ready      (qm_cmd_ready),
    .qm_cmd_data       (qm_cmd_data),
    .mac_credit_valid  (mac_credit_valid),
    .mac_credit_data   (mac_credit_data),
    .mac_credit_resync (mac_credit_resync),
    .axi_reset_n       (axi_reset_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awprot        (axi_awprot),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arprot        (axi_arprot),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp)
  );

  // Bench state
  real period_ns = 0.87;
  string test_name = "workload";
  string then_name = "";
  string followers [$];
  int seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 60000;
  bit last_phase = 1'b0;
  bit cfg_edge_next = 1'b0;
  event driven;

  hqs_scoreboard sb;
  hqs_queue_manager qm;
  hqs_mac mac [PORTS];

  hqs_axi_access axi_queue [$];
  hqs_axi_access axi_current;
  longint axi_timeout = 4000;
  bit axi_reset_seen = 1'b0;
  bit next_awvalid = 1'b0;
  bit next_wvalid = 1'b0;
  bit next_arvalid = 1'b0;
  bit [19:0] next_awaddr = '0;
  bit [31:0] next_wdata = '0;
  bit [19:0] next_araddr = '0;
  bit next_ready = 1'b0;

  longint reset_low_at = -1;
  bit reset_acted = 1'b0;
  longint release_at = -1;
  bit model_in_reset = 1'b0;
  bit prev_qm_resync = 1'b0;
  bit [5:0] prev_mac_resync = '0;
  bit [5:0] mac_late_reported = '0;
  longint mac_rise_at [PORTS];
  bit [2:0] held_valid = '0;
  bit [47:0] held_data [3];
  bit [2:0] prev_valid = '0;
  bit [2:0] prev_ready = '0;
  int stall_percent = 0;
  int stall_left [3];
  bit [2:0] next_cmd_ready = '1;
  int lane_watch [3];
  int lane_first_port [3][6];
  longint first_appear_at [PORTS];
  longint credit_taken_at [PORTS];
  longint starve_bound = 0;
  longint last_starve_check = 0;
  longint end_marker_checked = 0;
  bit [5:0] slot_watch = '0;
  longint slot_last_at [PORTS];
  int slot_last_session [PORTS];
  int slot_last_class [PORTS];
  int slot_pairs [PORTS];
  int inflight_port = -1;
  int inflight_session = -1;
  longint inflight_command_at = -1;
  int inflight_last_session [2];
  int inflight_last_class [2];
  bit inflight_last_pass [2];
  longint inflight_last_at [2];
  longint inflight_served_at [CLASSES];
  longint inflight_recorded_at [CLASSES];
  int weight_rule_slots = 0;
  int ready_period = 0;
  bit [2:0] ready_hold = '0;
  int release_phase = -1;
  bit released_phase = 1'b0;
  longint reset_fell_at = -1;
  longint resync_dropped_at = -1;

  // Clock and configuration phase
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        period_ns = 0.87;
      end
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Sample the ports before each rising edge, and decide the next inputs
  always @(negedge clk) begin
    cycle++;
    cfg_edge_next = last_phase;
    last_phase = cfg_phase;
    sample_commands();
    sample_events();
    sample_credits();
    sample_resets();
    check_known();
    step_command_ready();
    if (cfg_edge_next) begin
      step_axi();
    end
    if (starve_bound > 0 && cycle - last_starve_check >= 1024) begin
      last_starve_check = cycle;
      void'(sb.starved(cycle, starve_bound));
    end
  end

  // Drive the inputs just after each rising edge
  always @(posedge clk) begin
    #(period_ns / 5.0);
    cfg_phase = ~cfg_phase;
    qm_event_valid = {qm.word_valid[1], qm.word_valid[0]};
    qm_event_data = {qm.word_data[1], qm.word_data[0]};
    for (int p = 0; p < PORTS; p++) begin
      mac_credit_valid[p] = mac[p].valid;
      mac_credit_data[16 * p +: 16] = 16'(mac[p].data);
    end
    qm_cmd_ready = next_cmd_ready;
    axi_awvalid = next_awvalid;
    axi_awaddr = next_awaddr;
    axi_wvalid = next_wvalid;
    axi_wdata = next_wdata;
    axi_arvalid = next_arvalid;
    axi_araddr = next_araddr;
    axi_bready = next_ready;
    axi_rready = next_ready;
    -> driven;
  end

  // Commands at the boundary; nothing is judged before the first reset has acted
  function automatic void sample_commands();
    bit in_reset;
    if (!reset_acted) begin
      return;
    end
    in_reset = reset_low_at >= 0 && cycle > reset_low_at + RESET_SLACK;
    for (int k = 0; k < 3; k++) begin
      bit [47:0] data;
      int port;
      data = qm_cmd_data[48 * k +: 48];
      port = int'(data[47:45]);

      // Check a held command stays valid and unchanged
      if (held_valid[k] && !in_reset && !(qm_cmd_valid[k] === 1'b1 && data === held_data[k])) begin
        sb.fail(cycle, $sformatf("lane %0d dropped or changed a command before it was taken", k));
      end
      if (in_reset && qm_cmd_valid[k] !== 1'b0) begin
        sb.fail(cycle, $sformatf("lane %0d qm_cmd_valid is not low during the core reset", k));
      end
      if (qm_cmd_valid[k] === 1'b1 && !(prev_valid[k] && !prev_ready[k]) && port < PORTS) begin
        if (first_appear_at[port] < 0) begin
          first_appear_at[port] = cycle - 1;
        end
      end
      held_valid[k] = qm_cmd_valid[k] === 1'b1 && qm_cmd_ready[k] === 1'b0;
      held_data[k] = data;
      prev_valid[k] = qm_cmd_valid[k] === 1'b1;
      prev_ready[k] = qm_cmd_ready[k] === 1'b1;

      if (qm_cmd_valid[k] === 1'b1 && qm_cmd_ready[k] === 1'b1) begin
        bit mac_resync;
        if (lane_watch[k] > 0) begin
          lane_first_port[k][6 - lane_watch[k]] = port;
          lane_watch[k]--;
        end
        mac_resync = port < PORTS && mac_credit_resync[port % PORTS] === 1'b1 && !model_in_reset
                     && reset_low_at < 0 && release_at >= 0;
        sb.command(cycle, k, data, mac_resync);
        if (port < PORTS && slot_watch[port]) begin
          watch_slot(port, int'(data[44:34]), int'(data[33:32]));
        end
        if (port < PORTS) begin
          qm.command(port, int'(data[44:34]), int'(data[33:32]), int'(data[31:18]), cycle);
          mac[port].command(int'(data[31:18]), cycle);
        end
        if (port == inflight_port) begin
          note_inflight_command(int'(data[44:34]), int'(data[33:32]), data[17]);
        end
      end
    end
  endfunction

  // A decision that follows one of the same session which drew a weighted
  // class draws nothing where only classes of weight 0 remain, so with one
  // port a lane and no stalls, a weight-0 class never leaves two cycles after
  // a weighted class of its session
  function automatic void watch_slot(int port, int session, int class_index);
    if (cycle - slot_last_at[port] == 2 && slot_last_session[port] == session) begin
      slot_pairs[port]++;
      if (sb.ports[port].class_weight(session, slot_last_class[port]) > 0
          && sb.ports[port].class_weight(session, class_index) == 0) begin
        sb.fail(cycle, $sformatf("port %0d session %0d class %0d of weight 0 drawn in the slot after class %0d",
                                 port, session, class_index, slot_last_class[port]));
      end
    end
    slot_last_at[port] = cycle;
    slot_last_session[port] = session;
    slot_last_class[port] = class_index;
  endfunction

  // Commands of the port that the in-flight run watches
  function automatic void note_inflight_command(int session, int class_index, bit pass);
    inflight_last_session[1] = inflight_last_session[0];
    inflight_last_class[1] = inflight_last_class[0];
    inflight_last_pass[1] = inflight_last_pass[0];
    inflight_last_at[1] = inflight_last_at[0];
    inflight_last_session[0] = session;
    inflight_last_class[0] = class_index;
    inflight_last_pass[0] = pass;
    inflight_last_at[0] = cycle;
    inflight_command_at = cycle;
    if (session == inflight_session) begin
      inflight_served_at[class_index] = cycle;
      inflight_recorded_at[class_index] = sb.ports[inflight_port].since[session * CLASSES + class_index];
    end
  endfunction

  // Backlog words at the boundary
  function automatic void sample_events();
    bit [1:0] ready;
    ready[0] = qm_event_ready[0] === 1'b1;
    ready[1] = qm_event_ready[1] === 1'b1;
    if (reset_low_at >= 0 && cycle > reset_low_at + RESET_SLACK && qm_event_ready !== 2'b00) begin
      sb.fail(cycle, "qm_event_ready is not low during the core reset");
    end
    if (release_at >= 0 && cycle > reset_fell_at + RESET_SLACK && cycle < release_at + SWEEP_CYCLES
        && (ready & {qm_event_valid[1], qm_event_valid[0]}) != 0) begin
      sb.fail(cycle, "backlog word taken before the 256-cycle sweep can have ended");
    end
    if (reset_acted) begin
      qm.step(cycle, ready);
    end
  endfunction

  // Credit words, and the MACs' next words. The word seen with the first
  // high mac_credit_resync is taken one edge after the pin rose, so it is
  // judged by the resynchronization rules.
  function automatic void sample_credits();
    check_mac_resync();
    for (int p = 0; p < PORTS; p++) begin
      // A port in reset takes no credit word
      if (mac_credit_valid[p] && !model_in_reset) begin
        sb.credit_word(cycle, p, int'(mac_credit_data[16 * p +: 16]));
        credit_taken_at[p] = cycle;
      end
      mac[p].step(cycle);
    end
  endfunction

  // Check each MAC resynchronization: it starts when the port leaves reset
  // and ends with the second zero word
  function automatic void check_mac_resync();
    for (int p = 0; p < PORTS; p++) begin
      if (!reset_acted) begin
        break;
      end
      if (mac_credit_resync[p] === 1'b1 && !prev_mac_resync[p]) begin
        mac[p].resync_start(cycle);
        sb.mac_resync_start(p);
        mac_rise_at[p] = cycle;
        mac_late_reported[p] = 1'b0;
        if (release_at < 0 || cycle > release_at + MAC_RESYNC_DELAY) begin
          sb.fail(cycle, $sformatf("mac_credit_resync[%0d] rose other than just after a core reset", p));
        end
      end
      if (release_at >= 0 && cycle == release_at + MAC_RESYNC_DELAY + 1 && mac_rise_at[p] < release_at) begin
        sb.fail(cycle, $sformatf("mac_credit_resync[%0d] did not rise after the core reset", p));
      end
      if (mac_credit_resync[p] === 1'b0 && prev_mac_resync[p] && sb.mac_end_at[p] < mac_rise_at[p]
          && !reset_reaching()) begin
        sb.fail(cycle, $sformatf("mac_credit_resync[%0d] fell before the second zero word", p));
      end
      if (mac_credit_resync[p] === 1'b1 && sb.mac_end_at[p] >= mac_rise_at[p] && cycle > sb.mac_end_at[p] + 8
          && !mac_late_reported[p]) begin
        sb.fail(cycle, $sformatf("mac_credit_resync[%0d] still high 8 cycles after the second zero word", p));
        mac_late_reported[p] = 1'b1;
      end
      prev_mac_resync[p] = mac_credit_resync[p] === 1'b1;
    end
  endfunction

  // A reset pin edge that may still be on its way to the core
  function automatic bit reset_reaching();
    return reset_low_at >= 0 || (reset_fell_at >= 0 && cycle <= reset_fell_at + RESET_SLACK + 2);
  endfunction

  // Reset, resynchronization and configuration-reset checks
  function automatic void sample_resets();
    if (rst_n === 1'b0) begin
      if (reset_low_at < 0) begin
        reset_low_at = cycle;
        reset_fell_at = cycle;
        release_at = -1;
        for (int p = 0; p < PORTS; p++) begin
          mac[p].zero_allowed = 1'b0;
        end
      end
      if (cycle > reset_low_at + RESET_SLACK) begin
        if (qm_resync !== 1'b1) begin
          sb.fail(cycle, "qm_resync is not high during the core reset");
        end
        if (mac_credit_resync !== 6'h00) begin
          sb.fail(cycle, "mac_credit_resync is not low during the core reset");
        end
      end
    end
    else if (reset_low_at >= 0) begin
      reset_low_at = -1;
      release_at = cycle;
    end

    // Reset the model once the reset has reached the core, also after a
    // pulse shorter than that, and release it with the pin
    if (reset_fell_at >= 0 && cycle == reset_fell_at + RESET_SLACK) begin
      reset_acted = 1'b1;
      sb.core_reset(cycle);
      model_in_reset = 1'b1;
    end
    if (model_in_reset && reset_low_at < 0) begin
      sb.core_release(cycle);
      model_in_reset = 1'b0;
    end

    // Check qm_resync against the markers taken. A core reset that finds it
    // high may drop it for one cycle as the reset reaches the core, and must
    // then raise it again.
    if (!reset_acted) begin
      prev_qm_resync = 1'b0;
      return;
    end
    if (qm_resync === 1'b1 && !prev_qm_resync) begin
      qm.resync_start(cycle);
      if (!reset_reaching()) begin
        sb.fail(cycle, "qm_resync rose without a core reset");
      end
    end
    // The end marker's fall comes two cycles after the marker is taken
    if (qm_resync === 1'b0 && prev_qm_resync) begin
      if (qm.resyncing && reset_reaching()) begin
        resync_dropped_at = cycle;
      end
      else if (qm.resyncing || (cycle < qm.end_marker_at + 2 && !reset_reaching())) begin
        sb.fail(cycle, "qm_resync fell before the end marker was taken");
      end
    end
    if (qm_resync !== 1'b1 && resync_dropped_at >= 0 && cycle == resync_dropped_at + 1) begin
      sb.fail(cycle, "qm_resync dropped by a core reset stayed low for more than one cycle");
    end
    if (qm_resync === 1'b1 && !qm.resyncing && qm.end_marker_at >= 0 && cycle > qm.end_marker_at + 8
        && end_marker_checked != qm.end_marker_at) begin
      end_marker_checked = qm.end_marker_at;
      sb.fail(cycle, "qm_resync still high 8 cycles after the end marker was taken");
    end
    prev_qm_resync = qm_resync === 1'b1;

  endfunction

  // Control outputs must be known once the reset has acted
  bit [7:0] unknown_reported = '0;

  function automatic void check_known();
    logic [7:0] probe [8];
    string names [8];
    if (release_at < 0 || cycle < release_at + 8) begin
      return;
    end
    probe[0] = {6'b0, qm_event_ready};
    probe[1] = {5'b0, qm_cmd_valid};
    probe[2] = {7'b0, qm_resync};
    probe[3] = {2'b0, mac_credit_resync};
    probe[4] = {5'b0, axi_awready, axi_wready, axi_arready};
    probe[5] = {6'b0, axi_bvalid, axi_rvalid};
    probe[6] = {6'b0, axi_bresp};
    probe[7] = {6'b0, axi_rresp};
    names = '{"qm_event_ready", "qm_cmd_valid", "qm_resync", "mac_credit_resync", "AXI readies", "AXI valids",
              "axi_bresp", "axi_rresp"};
    for (int i = 0; i < 8; i++) begin
      if ($isunknown(probe[i]) && !unknown_reported[i] && (i < 6 || (i == 6 ? axi_bvalid === 1'b1 : axi_rvalid === 1'b1))) begin
        unknown_reported[i] = 1'b1;
        sb.fail(cycle, $sformatf("%s unknown after the reset", names[i]));
      end
    end
  endfunction

  // Command back-pressure
  function automatic void step_command_ready();
    for (int k = 0; k < 3; k++) begin
      if (ready_hold[k]) begin
        next_cmd_ready[k] = 1'b0;
      end
      else if (ready_period > 0) begin
        next_cmd_ready[k] = cycle % ready_period == 0;
      end
      else if (stall_left[k] > 0) begin
        stall_left[k]--;
        next_cmd_ready[k] = 1'b0;
      end
      else if (stall_percent > 0 && $urandom_range(99, 0) < stall_percent) begin
        stall_left[k] = $urandom_range(24, 1);
        next_cmd_ready[k] = 1'b0;
      end
      else begin
        next_cmd_ready[k] = 1'b1;
      end
    end
  endfunction

  // AXI4-Lite master, stepped on configuration clock edges
  function automatic void step_axi();
    if (axi_reset_n !== 1'b1) begin
      if (axi_reset_seen) begin
        if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1
            || axi_bvalid === 1'b1 || axi_rvalid === 1'b1) begin
          sb.fail(cycle, "AXI slave ready or valid high during axi_reset_n");
        end
      end
      else begin
        sb.configuration_reset(cycle);
      end
      axi_reset_seen = 1'b1;
      if (axi_current != null) begin
        axi_current.aborted = 1'b1;
        axi_current.done = 1'b1;
        axi_current = null;
      end
      next_awvalid = 1'b0;
      next_wvalid = 1'b0;
      next_arvalid = 1'b0;
      next_ready = 1'b0;
      return;
    end
    axi_reset_seen = 1'b0;
    next_ready = 1'b1;

    if (axi_current == null) begin
      if (axi_bvalid === 1'b1 && axi_bready) begin
        sb.fail(cycle, "AXI write response with no write outstanding");
      end
      if (axi_rvalid === 1'b1 && axi_rready) begin
        sb.fail(cycle, "AXI read response with no read outstanding");
      end
    end
    else if (axi_current.write) begin
      if (axi_awvalid && axi_awready === 1'b1) begin
        axi_current.address_done = 1'b1;
        axi_current.address_at = cycle;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        axi_current.data_done = 1'b1;
      end
      if (axi_rvalid === 1'b1) begin
        sb.fail(cycle, "AXI read response with no read outstanding");
      end
      if (axi_bvalid === 1'b1 && axi_bready) begin
        if (!(axi_current.address_done && axi_current.data_done)) begin
          sb.fail(cycle, "AXI write response before the address and data were taken");
        end
        axi_current.response = axi_bresp;
        axi_current.done = 1'b1;
        axi_current.finished_at = cycle;
        axi_current = null;
      end
    end
    else begin
      if (axi_arvalid && axi_arready === 1'b1) begin
        axi_current.address_done = 1'b1;
        axi_current.address_at = cycle;
      end
      if (axi_bvalid === 1'b1) begin
        sb.fail(cycle, "AXI write response with no write outstanding");
      end
      if (axi_rvalid === 1'b1 && axi_rready) begin
        if (!axi_current.address_done) begin
          sb.fail(cycle, "AXI read data before the address was taken");
        end
        axi_current.response = axi_rresp;
        axi_current.read_data = axi_rdata;
        axi_current.done = 1'b1;
        axi_current.finished_at = cycle;
        axi_current = null;
      end
    end

    if (axi_current != null && cycle - axi_current.started_at > axi_timeout) begin
      sb.fail(cycle, $sformatf("AXI access to 0x%05h hung", axi_current.address));
      axi_current.aborted = 1'b1;
      axi_current.done = 1'b1;
      axi_current = null;
    end
    if (axi_current == null && axi_queue.size() > 0 && axi_queue[0].start_after <= cycle) begin
      axi_current = axi_queue.pop_front();
      axi_current.started_at = cycle;
    end

    next_awvalid = axi_current != null && axi_current.write && !axi_current.address_done;
    next_wvalid = axi_current != null && axi_current.write && !axi_current.data_done;
    next_arvalid = axi_current != null && !axi_current.write && !axi_current.address_done;
    if (axi_current != null) begin
      next_awaddr = axi_current.address;
      next_araddr = axi_current.address;
      next_wdata = axi_current.write_data;
    end
  endfunction

  // Test steps

  task automatic wait_cycles(int count);
    repeat (count) @(driven);
  endtask

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Build an access from plain arguments: a function call as a constructor
  // argument gave a zero address in Verilator 5.046
  function automatic hqs_axi_access new_access(bit write, bit [19:0] address, bit [31:0] data);
    hqs_axi_access access;
    access = new(write, address, data);
    return access;
  endfunction

  task automatic axi_run(hqs_axi_access access);
    axi_queue.push_back(access);
    while (!access.done) begin
      @(driven);
    end
  endtask

  task automatic axi_write(bit [19:0] address, bit [31:0] data, bit [1:0] expected = 2'b00);
    hqs_axi_access access;
    access = new(1'b1, address, data);
    axi_run(access);
    if (!access.aborted && access.response != expected) begin
      sb.fail(cycle, $sformatf("AXI write to 0x%05h answered %0d, expected %0d", address,
                               access.response, expected));
    end
  endtask

  task automatic axi_read(bit [19:0] address, output bit [31:0] data, input bit [1:0] expected = 2'b00);
    hqs_axi_access access;
    access = new(1'b0, address, '0);
    axi_run(access);
    data = access.read_data;
    if (!access.aborted && access.response != expected) begin
      sb.fail(cycle, $sformatf("AXI read of 0x%05h answered %0d, expected %0d", address,
                               access.response, expected));
    end
  endtask

  task automatic expect_read(bit [19:0] address, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      sb.fail(cycle, $sformatf("%s read 0x%08h, expected 0x%08h", what, data & mask, value & mask));
    end
  endtask

  function automatic bit [19:0] slice_address(int slice, int word);
    return 20'(((slice + 1) << 17) | (word << 2));
  endfunction

  task automatic write_pair(int slice, int word, bit [63:0] value);
    axi_write(slice_address(slice, word), value[31:0]);
    axi_write(slice_address(slice, word + 1), value[63:32]);
  endtask

  task automatic set_group(int port, int group, int committed_rate, int peak_rate, int committed_burst,
                           int peak_burst, int weight, bit enable);
    bit [31:0] value [4];
    value[0] = 32'(committed_rate);
    value[1] = 32'(peak_rate);
    value[2] = 32'((peak_burst << 10) | committed_burst);
    value[3] = 32'((int'(enable) << 4) | weight);
    for (int r = 0; r < 4; r++) begin
      sb.ports[port].write_group(group, r, value[r], cycle, sb.settle);
      axi_write(slice_address(port, 'h40 + 4 * group + r), value[r]);
    end
  endtask

  function automatic bit [63:0] profile_word(int committed_rate, int peak_rate, int committed_burst, int peak_burst);
    bit [63:0] word;
    word = '0;
    word[21:0] = 22'(committed_rate);
    word[43:22] = 22'(peak_rate);
    word[53:44] = 10'(committed_burst);
    word[63:54] = 10'(peak_burst);
    return word;
  endfunction

  task automatic set_profile(int port, int index, bit [63:0] word);
    sb.ports[port].write_profile(index, word, cycle, sb.settle);
    write_pair(port, 'h1000 + 2 * index, word);
  endtask

  function automatic bit [63:0] child_word(int sub_profile, int profile_a, int profile_b, bit enable_a,
                                           bit enable_b, int weight_sub, int weight_a, int weight_b,
                                           bit [11:0] classes_a, bit [11:0] classes_b, bit enable_sub);
    bit [63:0] word;
    word = '0;
    word[7:0] = 8'(sub_profile);
    word[15:8] = 8'(profile_a);
    word[23:16] = 8'(profile_b);
    word[24] = enable_a;
    word[25] = enable_b;
    word[29:26] = 4'(weight_sub);
    word[33:30] = 4'(weight_a);
    word[37:34] = 4'(weight_b);
    word[49:38] = classes_a;
    word[61:50] = classes_b;
    word[62] = enable_sub;
    return word;
  endfunction

  task automatic set_child(int port, int subscriber, bit [63:0] word);
    sb.ports[port].write_child(subscriber, word, cycle, sb.settle);
    write_pair(port, 'h2000 + 2 * subscriber, word);
  endtask

  // Preset a node's tokens; node n as in NODE[n]
  task automatic preset_node(int port, int node, int committed_tokens, int peak_tokens, bit exact);
    bit [63:0] word;
    word = '0;
    word[17:0] = 18'(committed_tokens);
    word[35:18] = 18'(peak_tokens);
    write_pair(port, 'h4000 + 2 * node, word);
    sb.ports[port].committed[GROUPS + node].preset(committed_tokens, cycle, exact, sb.settle);
    sb.ports[port].peak[GROUPS + node].preset(peak_tokens, cycle, exact, sb.settle);
  endtask

  task automatic set_port_enable(bit [5:0] mask);
    axi_write(PORT_ENABLE_ADDRESS, 32'(mask));
    sb.set_port_enable(mask, cycle);
  endtask

  task automatic set_port_shaper(int port, int rate, int burst);
    sb.set_port_rate(port, 22'(rate), 10'(burst), cycle);
    axi_write(20'h00040 + 20'(16 * port), 32'(rate));
    axi_write(20'h00044 + 20'(16 * port), 32'(burst));
  endtask

  // A fast group, subscriber profile and session profile
  task automatic fast_tree(int port, int group, int weight);
    set_group(port, group, FAST_RATE, FAST_RATE, 1023, 1023, weight, 1'b1);
  endtask

  task automatic add_packets(int port, int session, int class_index, int count, int shortest, int longest);
    for (int i = 0; i < count; i++) begin
      qm.add_packet(port, session, class_index, $urandom_range(longest, shortest), cycle);
    end
  endtask

  function automatic longint port_commands(int port);
    return sb.ports[port].commands;
  endfunction

  task automatic wait_commands(int port, longint count, longint limit);
    longint start;
    start = cycle;
    while (port_commands(port) < count && cycle - start < limit) begin
      @(driven);
    end
    if (port_commands(port) < count) begin
      sb.fail(cycle, $sformatf("port %0d gave %0d commands in %0d cycles, %0d expected", port,
                               port_commands(port), limit, count));
    end
  endtask

  // Cycles per decision of the worst port over a window
  task automatic measure_rate(bit [5:0] ports, int length, output real worst, output int worst_port);
    longint earlier [PORTS];
    real rate;
    worst = 0.0;
    worst_port = -1;
    for (int p = 0; p < PORTS; p++) begin
      earlier[p] = port_commands(p);
    end
    wait_cycles(length);
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) begin
        continue;
      end
      if (port_commands(p) == earlier[p]) begin
        rate = 1.0e9;
      end
      else begin
        rate = real'(length) / real'(port_commands(p) - earlier[p]);
      end
      note($sformatf("port %0d: %0d decisions in %0d cycles, %.3f cycles per decision", p,
                     port_commands(p) - earlier[p], length, rate));
      if (rate > worst) begin
        worst = rate;
        worst_port = p;
      end
    end
  endtask

  task automatic wait_resync_done(longint limit);
    longint start;
    while (reset_reaching()) begin
      @(driven);
    end
    start = cycle;
    while ((qm_resync !== 1'b0 || mac_credit_resync !== 6'h00) && cycle - start < limit) begin
      @(driven);
    end
    if (qm_resync !== 1'b0 || mac_credit_resync !== 6'h00) begin
      sb.fail(cycle, $sformatf("resynchronization not finished %0d cycles after the reset", limit));
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    axi_reset_n = 1'b0;
    wait_cycles(24);
    while (!cfg_edge_next) begin
      @(driven);
    end
    @(driven);
    axi_reset_n = 1'b1;
    if (release_phase >= 0) begin
      align_release();
    end
    rst_n = 1'b1;
    released_phase = cfg_phase;
    note("resets released");
    wait_resync_done(4000);
    note("resynchronization done");
  endtask

  // Wait until rst_n set now is first sampled high with cfg_phase at release_phase
  task automatic align_release();
    while (cfg_phase !== 1'(release_phase)) begin
      @(driven);
    end
    note($sformatf("core reset released at an edge with cfg_phase %0d", release_phase));
  endtask

  // Pulse the core reset
  task automatic core_reset_pulse(int length);
    rst_n = 1'b0;
    note("core reset asserted");
    wait_cycles(length);
    rst_n = 1'b1;
    note("core reset released");
  endtask

  // Pulse the configuration reset for a number of configuration cycles
  task automatic configuration_reset_pulse(int length);
    while (!cfg_edge_next) begin
      @(driven);
    end
    @(driven);
    axi_reset_n = 1'b0;
    note("configuration reset asserted");
    wait_cycles(2 * length);
    axi_reset_n = 1'b1;
    note("configuration reset released");
  endtask

  // Drain every queue, then compare credit counts and status
  task automatic finish_test(bit [5:0] ports, longint limit);
    longint start;
    bit [31:0] data;
    start = cycle;
    qm.stop_refills();
    for (int p = 0; p < PORTS; p++) begin
      sb.ports[p].expect_committed_only = 1'b0;
    end
    while ((qm.waiting() > 0 || sb.backlogged() > 0) && cycle - start < limit) begin
      wait_cycles(4);
    end
    if (qm.waiting() > 0) begin
      sb.fail(cycle, $sformatf("%0d packets still queued %0d cycles into the drain", qm.waiting(), limit));
      void'(sb.starved(cycle, 0));
    end
    else begin
      note($sformatf("every queue drained, %0d packets served", qm.served));
    end

    // Let the MACs return every byte
    start = cycle;
    while (cycle - start < 4000) begin
      bit idle;
      idle = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        idle &= mac[p].idle();
      end
      if (idle) begin
        break;
      end
      wait_cycles(4);
    end
    wait_cycles(8);
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) begin
        continue;
      end
      axi_read(20'h00048 + 20'(16 * p), data);
      if ($signed(data) != sb.credit[p]) begin
        sb.fail(cycle, $sformatf("PORT_CREDIT[%0d] reads %0d, the model holds %0d", p, $signed(data), sb.credit[p]));
      end
      axi_read(slice_address(p, 0), data);
      if (data[1] !== 1'b0) begin
        sb.fail(cycle, $sformatf("slice %0d reports a park queue overflow", p));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (mac[p].largest_occupancy > 0) begin
        note($sformatf("MAC %0d: largest buffer occupancy %0d of %0d bytes", p, mac[p].largest_occupancy,
                       mac[p].buffer_size));
      end
    end
  endtask

  // Classes of a port with packets at the queue manager, in its queues,
  // in flight or backlogged in the slice
  function automatic int queued_classes(int port);
    int count;
    count = 0;
    for (int k = port * SESSIONS * CLASSES; k < (port + 1) * SESSIONS * CLASSES; k++) begin
      if (qm.size(k) > 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Cycles per decision of the worst port over at most length cycles,
  // ending early once a port holds fewer than the given number of queued
  // classes. With fewer, the record loop can leave the slice no class to
  // draw, so such cycles measure the traffic and not the slice. The window
  // grows two cycles at a time, one decision period.
  task automatic measure_busy_rate(bit [5:0] ports, int length, int classes, output real worst, output int worst_port);
    longint earlier [PORTS];
    longint start;
    int fewest;
    int short_port;
    real rate;
    worst = 0.0;
    worst_port = -1;
    for (int p = 0; p < PORTS; p++) begin
      earlier[p] = port_commands(p);
    end
    start = cycle;
    short_port = -1;
    while (cycle - start < length && short_port < 0) begin
      wait_cycles(2);
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p] && short_port < 0 && queued_classes(p) < classes) begin
          short_port = p;
          fewest = queued_classes(p);
        end
      end
    end
    if (short_port >= 0) begin
      note($sformatf("window ends after %0d cycles: port %0d holds %0d queued classes, fewer than %0d",
                     cycle - start, short_port, fewest, classes));
    end
    if (2 * (cycle - start) < length) begin
      sb.fail(cycle, $sformatf("rate window of %0d cycles, under half of %0d", cycle - start, length));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) begin
        continue;
      end
      if (port_commands(p) == earlier[p]) begin
        rate = 1.0e9;
      end
      else begin
        rate = real'(cycle - start) / real'(port_commands(p) - earlier[p]);
      end
      note($sformatf("port %0d: %0d decisions in %0d cycles, %.3f cycles per decision", p,
                     port_commands(p) - earlier[p], cycle - start, rate));
      if (rate > worst) begin
        worst = rate;
        worst_port = p;
      end
    end
  endtask

  // Runs

  // Sustained workload on every port: the decision rate figure
  task automatic test_workload();
    real worst;
    int worst_port;
    bit [63:0] fast;
    bit [63:0] shaped;
    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
    shaped = profile_word(8192, FAST_RATE, 4, 1023);
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 0, fast);
      set_profile(p, 1, shaped);
      fast_tree(p, 0, 1);
      set_child(p, 0, child_word(0, 0, 0, 1'b1, 1'b1, 1, 1, 1, 12'o1234, 12'o1111, 1'b1));
      set_child(p, 1, child_word(0, 0, 0, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o4321, 1'b1));
      set_child(p, 2, child_word(0, 0, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    end
    note("configured six ports, six sessions each");
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < 6; t++) begin
        for (int c = 0; c < CLASSES; c++) begin
          add_packets(p, t, c, t == 5 ? 6 : 30, 64, 72);
        end
      end
    end
    set_port_enable(6'h3f);
    for (int p = 0; p < PORTS; p++) begin
      wait_commands(p, 60, 2000);
    end
    note("steady state reached");
    measure_busy_rate(6'h3f, 1000, 16, worst, worst_port);
    $display("FIGURE slice_cycles_per_decision %.3f", worst);
    if (worst > 2.0) begin
      sb.fail(cycle, $sformatf("slice %0d takes %.3f cycles per decision, above 2.0", worst_port, worst));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (qm.waiting_port(p) < 40) begin
        sb.fail(cycle, $sformatf("port %0d queues ran short during the measurement window", p));
      end
    end
    finish_test(6'h3f, 4000);
    excess_full_rate();
  endtask

  // Excess decisions alone at the full rate: eight subscribers across
  // groups 0 and 1 and eight in group 9, and one class in each session. A
  // session whose class is in flight must be left out of the excess search,
  // or its decision is lost. The nodes have not been used before, so their
  // committed buckets hold no tokens.
  task automatic excess_full_rate();
    real worst;
    int worst_port;
    int subscriber;
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 3, profile_word(0, FAST_RATE, 0, 1023));
      set_group(p, 0, 0, FAST_RATE, 0, 1023, 1, 1'b1);
      set_group(p, 1, 0, FAST_RATE, 0, 1023, 1, 1'b1);
      set_group(p, 9, 0, FAST_RATE, 0, 1023, 1, 1'b1);
      for (int i = 0; i < 16; i++) begin
        subscriber = i < 8 ? 4 + i : 64 + i;
        set_child(p, subscriber, child_word(3, 3, 3, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 16; i++) begin
        subscriber = i < 8 ? 4 + i : 64 + i;
        add_packets(p, 2 * subscriber, i % CLASSES, 24, 64, 64);
        add_packets(p, 2 * subscriber + 1, (i + 1) % CLASSES, 24, 64, 64);
      end
      sb.ports[p].clear_statistics(cycle);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_commands(p, 40, 3000);
    end

    // Each node's committed bucket starts at zero, which is open, and is
    // closed for good by its first decision
    for (int p = 0; p < PORTS; p++) begin
      sb.ports[p].clear_statistics(cycle);
    end
    // Allow four decisions of the window, which the queue manager's random
    // gaps can leave without a backlogged session on some seeds
    measure_rate(6'h3f, 800, worst, worst_port);
    $display("MEASURE excess_cycles_per_decision %.3f", worst);
    if (worst > 2.02) begin
      sb.fail(cycle, $sformatf("slice %0d takes %.3f cycles per decision in the excess pass alone", worst_port, worst));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (sb.ports[p].excess_commands != sb.ports[p].commands) begin
        sb.fail(cycle, $sformatf("port %0d gave committed commands after every committed bucket closed", p));
      end
    end
    finish_test(6'h3f, 4000);
    one_tick_parks();
  endtask

  // Sessions at the largest rate with no burst: every decision leaves the
  // session's buckets a packet short, so each parks for one tick, and many
  // of these parks are already due when they reach the wheel. Every session
  // must still drain.
  task automatic one_tick_parks();
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 4, profile_word(FAST_RATE, FAST_RATE, 0, 0));
      fast_tree(p, 12, 1);
      for (int s = 96; s < 104; s++) begin
        set_child(p, s, child_word(0, 4, 4, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 192; t < 208; t++) begin
        for (int c = 0; c < CLASSES; c++) begin
          add_packets(p, t, c, 4, 64, 100);
        end
      end
    end
    finish_test(6'h3f, 4000);
  endtask

  // The parked nodes of every slice come due in one wheel slot. Each slice
  // parks 16 subscribers and their 32 sessions, in rows and columns of the
  // open-bit decoders that differ by slice. A session is backlogged as soon
  // as it is preset, so the declined decision parks it and its subscriber
  // for their debts at once. The presets span more than the fine wheel, so
  // the early parks go into medium slots and are reparked by the walk. The
  // wake is placed at the last tick of a 16-tick range, where a reparked
  // entry wakes at its exact tick.
  localparam int BURST_SUBSCRIBERS = 16;

  function automatic int burst_first(int port);
    return 16 * (port + 1);
  endfunction

  longint burst_served_at [PORTS];

  // Note when every parked session of each port has been served
  task automatic watch_burst_service(longint last_cycle);
    for (int p = 0; p < PORTS; p++) begin
      burst_served_at[p] = -1;
    end
    while (cycle < last_cycle) begin
      @(driven);
      for (int p = 0; p < PORTS; p++) begin
        bit all_served;
        all_served = 1'b1;
        for (int t = 2 * burst_first(p); t < 2 * (burst_first(p) + BURST_SUBSCRIBERS); t++) begin
          all_served &= sb.ports[p].session_commands[t] != 0;
        end
        if (all_served && burst_served_at[p] < 0) begin
          burst_served_at[p] = cycle;
        end
      end
    end
  endtask

  task automatic test_burst();
    bit [63:0] fast;
    bit [63:0] slow;
    longint start;
    longint pace;
    longint due;
    longint slot;
    int nodes;
    int spare;
    real worst;
    int worst_port;
    longint deadline;
    longint earlier [PORTS];
    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
    slow = profile_word(32768, 32768, 2, 2);
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 0, fast);
      set_profile(p, 2, slow);
      fast_tree(p, 0, 1);
      for (int s = 0; s < 8; s += 2) begin
        set_child(p, s, child_word(0, 0, 0, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
      end
    end
    set_port_enable(6'h3f);

    // Time one preset on the last subscriber, which is never parked
    spare = SUBSCRIBERS - 1;
    start = cycle;
    preset_node(0, spare, 0, 0, 1'b0);
    pace = ((cycle - start) / TICK_CYCLES + 2) * TICK_CYCLES;
    nodes = 3 * BURST_SUBSCRIBERS;
    note($sformatf("a node preset takes %0d cycles; each slice parks %0d subscribers and %0d sessions",
                   cycle - start, BURST_SUBSCRIBERS, 2 * BURST_SUBSCRIBERS));
    for (int p = 0; p < PORTS; p++) begin
      int first;
      first = burst_first(p);
      fast_tree(p, first / SUBSCRIBERS_PER_GROUP, 1);
      fast_tree(p, (first + BURST_SUBSCRIBERS - 1) / SUBSCRIBERS_PER_GROUP, 1);
      for (int s = first; s < first + BURST_SUBSCRIBERS; s++) begin
        set_child(p, s, child_word(2, 2, 2, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
      end
    end

    // Preset each node so that all wake in one tick: the high half of
    // every write is issued at a cycle with the same phase in the tick.
    // The slices take the presets in turn. The parked sessions wait longer
    // than the starvation bound, which is lifted until the wake.
    starve_bound = 0;
    start = ((cycle + 2 * pace) / TICK_CYCLES) * TICK_CYCLES;
    due = start + longint'(PORTS * nodes) * pace + 20 * TICK_CYCLES;
    due = (due / (16 * TICK_CYCLES) + 1) * 16 * TICK_CYCLES - TICK_CYCLES;
    for (int k = 0; k < PORTS * nodes; k++) begin
      int p;
      int i;
      int node;
      int first;
      int debt;
      bit [63:0] word;
      hqs_axi_access access;
      p = k % PORTS;
      i = k / PORTS;
      first = burst_first(p);
      if (i < BURST_SUBSCRIBERS) begin
        node = first + i;
      end
      else begin
        node = SUBSCRIBERS + 2 * first + (i - BURST_SUBSCRIBERS);
      end
      slot = start + longint'(k) * pace;
      debt = int'((due - slot) / 2);
      word = '0;
      word[17:0] = 18'(-debt);
      word[35:18] = 18'(-debt);
      axi_write(slice_address(p, 'h4000 + 2 * node), word[31:0]);
      if (cycle > slot - 4) begin
        sb.fail(cycle, "burst presets fell behind their schedule");
      end
      while (cycle < slot - 4) begin
        @(driven);
      end
      access = new_access(1'b1, slice_address(p, 'h4000 + 2 * node + 1), word[63:32]);
      access.start_after = slot;
      axi_run(access);
      sb.ports[p].committed[GROUPS + node].preset(-debt, cycle, 1'b1, sb.settle);
      sb.ports[p].peak[GROUPS + node].preset(-debt, cycle, 1'b1, sb.settle);

      // Backlog each session once its own preset and its subscriber's are
      // in, so that the declined decision parks both for their debts
      if (i >= BURST_SUBSCRIBERS) begin
        add_packets(p, node - SUBSCRIBERS, 0, 3, 64, 64);
      end
    end
    note($sformatf("presets done, wake due at cycle %0d", due));

    // Load the traffic sessions
    while (cycle < due - 300) begin
      @(driven);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < 8; s += 2) begin
        for (int c = 0; c < CLASSES; c++) begin
          add_packets(p, 2 * s, c, 18, 64, 64);
          add_packets(p, 2 * s + 1, c, 18, 64, 64);
        end
      end
    end
    while (cycle < due - 232) begin
      @(driven);
    end
    measure_rate(6'h3f, 192, worst, worst_port);
    $display("MEASURE burst_baseline_cycles_per_decision %.3f", worst);
    while (cycle < due - 32) begin
      @(driven);
    end
    for (int p = 0; p < PORTS; p++) begin
      earlier[p] = port_commands(p);
      for (int t = 2 * burst_first(p); t < 2 * (burst_first(p) + BURST_SUBSCRIBERS); t++) begin
        if (sb.ports[p].session_commands[t] != 0) begin
          sb.fail(cycle, $sformatf("parked session %0d of port %0d served before its wake", t, p));
        end
      end
    end
    starve_bound = 4000;
    last_starve_check = cycle;
    deadline = due + (due - start) / 8 + 600;
    fork
      watch_burst_service(deadline);
    join_none
    measure_rate(6'h3f, 576, worst, worst_port);
    $display("FIGURE burst_cycles_per_decision %.3f", worst);
    if (worst > 2.0) begin
      sb.fail(cycle, $sformatf("slice %0d takes %.3f cycles per decision through the burst", worst_port, worst));
    end

    // Check every parked session was served within its wake bound
    while (cycle < deadline) begin
      @(driven);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 2 * burst_first(p); t < 2 * (burst_first(p) + BURST_SUBSCRIBERS); t++) begin
        if (sb.ports[p].session_commands[t] == 0) begin
          sb.fail(cycle, $sformatf("parked session %0d of port %0d not served by cycle %0d", t, p, deadline));
        end
      end
      note($sformatf("port %0d: %0d decisions since the wake, every parked session served by cycle %0d", p,
                     port_commands(p) - earlier[p], burst_served_at[p]));

      // The wake tick ends a 16-tick range, so no entry is rounded later
      // and 48 sessions beside the traffic take well under 30 ticks
      if (burst_served_at[p] < 0 || burst_served_at[p] > due + 30 * TICK_CYCLES) begin
        sb.fail(cycle, $sformatf("parked sessions of port %0d not all served within 30 ticks of the wake at %0d", p,
                                 due));
      end
    end
    finish_test(6'h3f, 4000);
  endtask

  // Request latency from a credit word to the command at the boundary
  //
  // Each trial starts with the port blocked by credit (count at zero or
  // below), the slice idle and its session backlogged. The MAC then returns
  // one word that lifts the count to 1. A word taken at edge C is counted at
  // edge C + 2, so the port level's request register can rise at edge C + 3
  // at the earliest. The command appears when qm_cmd_valid rises at edge V,
  // and the trial's latency is V - (C + 3). The word is sent in even and odd
  // cycles in turn, and the figure is the worst trial of the phase that meets
  // the even decision phase (the lower of the two worst cases), because a word
  // of the other phase waits one cycle for the even phase before the request.
  task automatic test_latency();
    bit [63:0] fast;
    bit [63:0] excess_only;
    int latency_worst [2][2];
    int best;
    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
    excess_only = profile_word(0, FAST_RATE, 0, 1023);

    // Even ports decide in the committed pass, odd ports in the excess pass
    for (int p = 0; p < PORTS; p++) begin
      mac[p].manual = 1'b1;
      set_profile(p, 0, fast);
      set_profile(p, 1, excess_only);
      fast_tree(p, 0, 1);
      set_child(p, 0, child_word(0, p % 2, 0, 1'b1, 1'b0, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
      if (p % 2 == 1) begin
        // Close the committed bucket for good, so every decision is excess
        set_group(p, 0, 0, FAST_RATE, 0, 1023, 1, 1'b1);
        preset_node(p, SUBSCRIBERS, -1, 0, 1'b1);
      end
      for (int c = 0; c < CLASSES; c++) begin
        add_packets(p, 0, c, 24, 64, 64);
      end
    end
    for (int i = 0; i < 2; i++) begin
      latency_worst[i][0] = -1;
      latency_worst[i][1] = -1;
    end
    set_port_enable(6'h3f);
    wait_cycles(200);

    for (int trial = 0; trial < 4 * PORTS; trial++) begin
      int i;
      int p;
      int phase;
      longint sent_at;
      longint last;
      longint last_command_at;
      longint credit_before;
      int latency;
      p = trial % PORTS;
      i = p % 2;
      phase = (trial / PORTS) % 2;

      // Wait until the port is quiet and blocked by credit
      last = port_commands(p);
      wait_cycles(40);
      while (port_commands(p) != last || sb.credit[p] > 0) begin
        last = port_commands(p);
        wait_cycles(40);
      end
      while (cycle % 2 != phase) begin
        @(driven);
      end
      first_appear_at[p] = -1;
      last_command_at = sb.ports[p].session_last[0];
      credit_before = sb.credit[p];
      mac[p].manual_value = int'(1 - sb.credit[p]);
      mac[p].manual_count = 1;
      sent_at = cycle;

      // Check the word alone lifts the count to 1
      while (credit_taken_at[p] < sent_at && cycle - sent_at < 8) begin
        @(driven);
      end
      if (sb.credit[p] != 1) begin
        sb.fail(cycle, $sformatf("latency trial on port %0d: credit count %0d after the word, 1 intended", p,
                                 sb.credit[p]));
      end
      while (first_appear_at[p] < 0 && cycle - sent_at < 200) begin
        @(driven);
      end
      if (first_appear_at[p] < 0) begin
        sb.fail(cycle, $sformatf("no command on port %0d within 200 cycles of a credit word", p));
        continue;
      end
      latency = int'(first_appear_at[p] - (credit_taken_at[p] + 3));
      note($sformatf("port %0d %s pass, credit %0d, last command at %0d, word taken at %0d: command at %0d, latency %0d",
                     p, i == 0 ? "committed" : "excess", credit_before, last_command_at, credit_taken_at[p],
                     first_appear_at[p], latency));
      // A command this soon was decided before the word made the count positive
      if (latency < 2) begin
        sb.fail(cycle, $sformatf("port %0d command %0d cycles after the credit word that allowed its request", p,
                                 latency + 3));
      end
      // Every trial, of either phase, must meet the bound
      if (latency > 14) begin
        sb.fail(cycle, $sformatf("port %0d request latency %0d cycles, above 14", p, latency));
      end
      if (latency > latency_worst[i][credit_taken_at[p] % 2]) begin
        latency_worst[i][credit_taken_at[p] % 2] = latency;
      end
    end

    best = 1000;
    for (int phase = 0; phase < 2; phase++) begin
      int worst_of_phase;
      worst_of_phase = latency_worst[0][phase] > latency_worst[1][phase] ? latency_worst[0][phase]
                                                                          : latency_worst[1][phase];
      if (latency_worst[0][phase] >= 0 && latency_worst[1][phase] >= 0 && worst_of_phase < best) begin
        best = worst_of_phase;
      end
    end
    $display("FIGURE request_latency_cycles %0d", best);
    if (best > 14) begin
      sb.fail(cycle, $sformatf("request latency %0d cycles, above 14", best));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (p % 2 == 0 && sb.ports[p].excess_commands != 0) begin
        sb.fail(cycle, $sformatf("latency trials: port %0d gave %0d excess commands", p, sb.ports[p].excess_commands));
      end
      if (p % 2 == 1 && sb.ports[p].excess_commands != sb.ports[p].commands) begin
        sb.fail(cycle, $sformatf("latency trials: port %0d gave %0d committed commands", p,
                                 sb.ports[p].commands - sb.ports[p].excess_commands));
      end
      mac[p].manual = 1'b0;
    end
    wait_cycles(40);
    finish_test(6'h3f, 6000);
  endtask

  // A traffic mix on every port, shared by the reset and back-pressure runs
  task automatic mixed_traffic(bit [5:0] ports, int packets);
    bit [63:0] fast;
    bit [63:0] shaped;
    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
    shaped = profile_word(16384, 65536, 1, 2);
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) begin
        continue;
      end
      set_profile(p, 0, fast);
      set_profile(p, 1, shaped);
      set_profile(p, 9, profile_word(12'h345 + p, 22'h2abcd, 10'h155, 10'h2aa));
      fast_tree(p, 0, 1);
      for (int s = 0; s < 3; s++) begin
        set_child(p, s, child_word(0, 0, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
      end
      for (int t = 0; t < 6; t++) begin
        for (int c = 0; c < 3; c++) begin
          add_packets(p, t, c, t % 2 == 1 ? 3 : packets, 64, 128);
        end
      end
    end
  endtask

  // A core reset alone in mid-traffic
  task automatic test_core_reset();
    hqs_axi_access pending;
    hqs_axi_access after_id;
    hqs_axi_access after_slice;
    bit [31:0] data;
    mixed_traffic(6'h25, 12);
    set_port_enable(6'h3f);
    wait_commands(0, 60, 3000);
    wait_commands(5, 60, 3000);

    // Markers outside a resynchronization are ignored
    qm.stray_marker(END_MARKER);
    qm.stray_marker(START_MARKER);
    wait_cycles(100);

    // Records before the start marker are discarded, and the end marker is held back
    qm.junk.push_back(record_of(key_of(0, 0, 3), 99));
    qm.junk.push_back(record_of(key_of(2, 1, 3), 77));
    qm.junk.push_back(record_of(key_of(5, 4, 3), 55));
    qm.end_delay = 300;

    // Reset while a slice read is outstanding
    pending = new_access(1'b0, slice_address(2, 'h4000 + 2 * SUBSCRIBERS), '0);
    axi_queue.push_back(pending);
    while (!pending.address_done && !pending.done) begin
      @(driven);
    end
    wait_cycles(2);
    if (pending.done) begin
      sb.fail(cycle, "the slice read completed before the core reset; the abort was not exercised");
    end
    rst_n = 1'b0;
    note("core reset asserted with a slice read outstanding");
    wait_cycles(16);
    after_id = new_access(1'b0, ID_ADDRESS, '0);
    after_id.start_after = cycle + 1;
    after_slice = new_access(1'b0, slice_address(0, 'h1000 + 2 * 9), '0);
    axi_queue.push_back(after_id);
    axi_queue.push_back(after_slice);

    // Send a credit word in every cycle until mac_credit_resync rises, so
    // that words arrive after the rise and before the first zero word
    for (int p = 0; p < PORTS; p += 2) begin
      mac[p].manual = 1'b1;
      mac[p].manual_value = 100;
      mac[p].manual_count = 2 * MAC_RESYNC_DELAY;
    end
    rst_n = 1'b1;
    note("core reset released; reads queued for the first cycle after it");
    while (!pending.done) begin
      @(driven);
    end
    note($sformatf("slice read outstanding at the reset answered %0d at cycle %0d", pending.response,
                   pending.finished_at));
    if (pending.response != 2'b10) begin
      sb.fail(cycle, $sformatf("slice read outstanding at the core reset answered %0d, expected SLVERR",
                               pending.response));
    end
    while (!after_slice.done) begin
      @(driven);
    end
    note($sformatf("first access after the reset started at %0d, address taken at %0d", after_id.started_at,
                   after_id.address_at));
    if (after_id.response != 2'b00 || after_id.read_data != 32'h4851_5301) begin
      sb.fail(cycle, $sformatf("ID read after the core reset gave 0x%08h, response %0d", after_id.read_data,
                               after_id.response));
    end
    if (after_slice.response != 2'b00 || after_slice.read_data != sb.ports[0].profile_word[9][31:0]) begin
      sb.fail(cycle, $sformatf("PROFILE[9] of slice 0 after the core reset read 0x%08h, response %0d",
                               after_slice.read_data, after_slice.response));
    end

    // Check the resynchronization state is visible while the end marker is held
    while (qm.start_markers < 2 && cycle < release_at + 2000) begin
      @(driven);
    end
    axi_read(STATUS_ADDRESS, data);
    if (qm.resyncing && qm_resync === 1'b1 && data[0] !== 1'b1) begin
      sb.fail(cycle, $sformatf("STATUS reads 0x%08h while qm_resync is high", data));
    end
    expect_read(PORT_ENABLE_ADDRESS, 32'h3f, 32'h3f, "PORT_ENABLE after the core reset");
    wait_resync_done(3000);
    for (int p = 0; p < PORTS; p += 2) begin
      mac[p].manual = 1'b0;
      note($sformatf("port %0d: %0d credit words dropped before the first zero word", p, sb.dropped_words[p]));
      if (sb.dropped_words[p] == 0) begin
        sb.fail(cycle, $sformatf("no credit word reached port %0d between mac_credit_resync and the first zero word",
                                 p));
      end
    end
    note($sformatf("resynchronized: %0d records discarded before the start marker", sb.discarded_records));
    if (sb.discarded_records < 3) begin
      sb.fail(cycle, "the records sent before the start marker were not seen as discarded");
    end
    finish_test(6'h3f, 6000);
    second_core_reset();
  endtask

  // A second core reset, asserted as a STATUS read is taken, with zero
  // credit words on the odd ports in its last two cycles. Slice 1 then
  // fills its intake buffer in order, so that session 22 takes entry 22.
  task automatic second_core_reset();
    hqs_axi_access status_read;
    bit [63:0] fast;
    longint start;
    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
    set_profile(1, 0, fast);
    fast_tree(1, 0, 1);
    fast_tree(1, 1, 1);
    for (int s = 0; s < 12; s++) begin
      set_child(1, s, child_word(0, 0, 0, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    end

    // Leave head lengths in the high word of session 22
    wait_cycles(200);
    start = port_commands(1);
    for (int c = 0; c < CLASSES; c++) begin
      add_packets(1, 22, c, 2, 64, 600);
    end
    wait_commands(1, start + 2 * CLASSES, 2000);
    finish_test(6'h02, 4000);

    // The read is answered before the AXI slave sees the reset, from a
    // status copy that already shows it
    status_read = new_access(1'b0, STATUS_ADDRESS, '0);
    axi_queue.push_back(status_read);
    while (!status_read.address_done && !status_read.done) begin
      @(driven);
    end
    rst_n = 1'b0;
    note("core reset asserted as a STATUS read is taken");
    wait_cycles(16);

    // Send zero words that reach the pins while the reset still holds the
    // pin registers, and must be lost
    for (int p = 1; p < PORTS; p += 2) begin
      mac[p].manual = 1'b1;
      mac[p].manual_value = 0;
      mac[p].manual_count = 2;
    end
    rst_n = 1'b1;
    note("core reset released, zero credit words on the odd ports in its last two cycles");
    while (!status_read.done) begin
      @(driven);
    end
    note($sformatf("STATUS read at the reset answered %0d with 0x%08h", status_read.response,
                   status_read.read_data));
    if (status_read.response != 2'b00 || status_read.read_data[13] !== 1'b1) begin
      sb.fail(cycle, $sformatf("STATUS read taken as the core reset began gave 0x%08h, response %0d",
                               status_read.read_data, status_read.response));
    end
    wait_resync_done(3000);
    for (int p = 1; p < PORTS; p += 2) begin
      mac[p].manual = 1'b0;
    end

    // Fill entries 0 to 21 with sessions 0 to 21
    start = port_commands(1);
    for (int t = 0; t < 22; t++) begin
      add_packets(1, t, 0, 1, 64, 64);
    end
    wait_commands(1, start + 22, 2000);

    // Hold the queue manager to a fixed latency, so that the records of
    // classes 1 to 3 reach the slice as the first decision of session 22
    // reads its word. A buffered word that missed such a record would merge
    // an old length into the next write.
    qm.jitter = 0;
    qm.idle_percent = 0;
    qm.noise_percent = 0;
    add_packets(1, 22, 0, 12, 64, 600);
    wait_cycles(6);
    for (int c = 1; c < CLASSES; c++) begin
      add_packets(1, 22, c, 12, 64, 600);
    end
    finish_test(6'h3f, 6000);
  endtask

  // A configuration reset alone in mid-traffic
  task automatic test_cfg_reset();
    hqs_axi_access pending;
    hqs_axi_access after;
    longint commands_before;
    bit [31:0] data;
    mixed_traffic(6'h1c, 12);
    set_port_shaper(4, 65536, 8);
    set_port_enable(6'h3f);
    wait_commands(2, 60, 3000);
    wait_commands(4, 20, 3000);

    // Reset while a node read is pending in slice 2
    pending = new_access(1'b0, slice_address(2, 'h4000 + 2 * SUBSCRIBERS + 2), '0);
    axi_queue.push_back(pending);
    while (!pending.address_done && !pending.done) begin
      @(driven);
    end
    after = new_access(1'b0, slice_address(2, 'h1000 + 2 * 9), '0);
    configuration_reset_pulse(2);
    after.start_after = cycle;
    axi_queue.push_back(after);
    while (!after.done) begin
      @(driven);
    end
    note($sformatf("read after the configuration reset: address taken at %0d, data 0x%08h", after.address_at,
                   after.read_data));
    if (after.response != 2'b00 || after.read_data != sb.ports[2].profile_word[9][31:0]) begin
      sb.fail(cycle, $sformatf("PROFILE[9] of slice 2 read 0x%08h, response %0d, after the configuration reset",
                               after.read_data, after.response));
    end

    // Top registers are cleared, so every port stops
    expect_read(PORT_ENABLE_ADDRESS, 32'hffff_ffff, 32'h0, "PORT_ENABLE after the configuration reset");
    expect_read(20'h00080, 32'h003f_ffff, 32'h0, "PORT_RATE[4] after the configuration reset");
    expect_read(20'h00084, 32'h0000_03ff, 32'h0, "PORT_BURST[4] after the configuration reset");
    wait_cycles(300);
    commands_before = sb.total_commands;
    wait_cycles(300);
    if (sb.total_commands != commands_before) begin
      sb.fail(cycle, "commands issued with every port disabled by the configuration reset");
    end
    if (qm_resync !== 1'b0 || mac_credit_resync !== 6'h00) begin
      sb.fail(cycle, "a configuration reset started a resynchronization");
    end

    // Profiles, child lists and groups are kept; the traffic resumes
    expect_read(slice_address(3, 'h1000 + 2 * 9 + 1), 32'hffff_ffff, sb.ports[3].profile_word[9][63:32],
                "PROFILE[9] high half after the configuration reset");
    expect_read(slice_address(3, 'h2000 + 2 * 1), 32'hffff_ffff, sb.ports[3].child_word[1][31:0],
                "CHILD[1] after the configuration reset");
    expect_read(slice_address(3, 'h40 + 3), 32'h1f, 32'h11, "GROUP_WEIGHT[0] after the configuration reset");
    set_port_enable(6'h3f);
    note("ports enabled again");
    finish_test(6'h3f, 6000);
  endtask

  // Random stalls of qm_cmd_ready
  task automatic test_backpressure();
    mixed_traffic(6'h3f, 10);
    sb.window = 800;
    set_port_enable(6'h3f);

    // Stall every lane until both of its slices have commands waiting, then
    // check that the lane alternates between them once the two commands of
    // its output stage have left
    for (int p = 0; p < PORTS; p++) begin
      wait_commands(p, 20, 3000);
    end
    for (int k = 0; k < 3; k++) begin
      stall_left[k] = 48;
    end
    wait_cycles(2);
    for (int k = 0; k < 3; k++) begin
      lane_watch[k] = 6;
    end
    wait_cycles(80);
    for (int k = 0; k < 3; k++) begin
      note($sformatf("lane %0d after a 48-cycle stall: ports %0d %0d %0d %0d %0d %0d", k, lane_first_port[k][0],
                     lane_first_port[k][1], lane_first_port[k][2], lane_first_port[k][3], lane_first_port[k][4],
                     lane_first_port[k][5]));
      for (int i = 2; i < 5; i++) begin
        if (lane_watch[k] != 0 || lane_first_port[k][i] == lane_first_port[k][i + 1]) begin
          sb.fail(cycle, $sformatf("lane %0d did not alternate between its two ports after a stall", k));
          break;
        end
      end
    end

    stall_percent = 6;
    for (int p = 0; p < PORTS; p++) begin
      wait_commands(p, 80, 4000);
    end
    stall_percent = 12;
    wait_cycles(800);
    stall_percent = 0;
    finish_test(6'h3f, 6000);
  endtask

  // Configuration writes during traffic with the scoreboard running
  task automatic test_cfg_traffic();
    bit [63:0] fast;
    bit [63:0] shaped;
    bit [63:0] word;
    bit [31:0] data;
    longint stamp [2];
    longint stamp_cycle [2];
    longint count;
    longint subscriber_count;
    bit [63:0] subscriber_word;
    bit [63:0] other_word;
    longint other_count;
    int held;
    int second;
    int committed_only;
    int last_node;
    second = SUBSCRIBERS_PER_GROUP;
    committed_only = 2 * SUBSCRIBERS_PER_GROUP - 2;
    last_node = 3 * SUBSCRIBERS - 1;
    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
    shaped = profile_word(16384, 65536, 2, 4);

    // Load shaped sessions in group 0 and unshaped ones in group 1
    for (int p = 0; p < 2; p++) begin
      set_profile(p, 0, fast);
      set_profile(p, 1, shaped);
      fast_tree(p, 0, 1);
      fast_tree(p, 1, 1);
      for (int s = 0; s < 2; s++) begin
        set_child(p, s, child_word(0, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
        set_child(p, second + s, child_word(0, 0, 0, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
      end
      for (int t = 0; t < 4; t++) begin
        for (int c = 0; c < CLASSES; c++) begin
          add_packets(p, t, c, 6, 100, 100);
          add_packets(p, 2 * second + t, c, 10, 64, 256);
        end
      end
    end
    set_port_enable(6'h03);

    // The shaped sessions hold 96 packets, so 100 commands need group 1,
    // whose 160 unshaped packets leave in about 320 cycles at one decision
    // per two cycles
    wait_commands(0, 100, 3000);

    // Rewrite profiles, child words and groups with their own values
    note("rewriting configuration in traffic");
    for (int round = 0; round < 3; round++) begin
      set_profile(0, 1, shaped);
      for (int s = 0; s < 2; s++) begin
        set_child(0, s, sb.ports[0].child_word[s]);
      end
      fast_tree(1, 0, 1);
      axi_read(slice_address(0, 'h4000 + 2 * (SUBSCRIBERS + round)), data);
      axi_read(slice_address(0, 'h4000 + 2 * (SUBSCRIBERS + round) + 1), data);
    end

    // Preset tokens of nodes in traffic
    preset_node(0, SUBSCRIBERS + 1, 128, 256, 1'b0);
    preset_node(1, SUBSCRIBERS + 2 * second + 1, 1000, 2000, 1'b0);
    preset_node(0, SUBSCRIBERS + 3, -300, -300, 1'b0);

    // Disable and enable a session and a backlogged subscriber, then a group
    note($sformatf("disabling session 2 and subscriber %0d of port 0 and group 1 (subscribers %0d and %0d) of port 1",
                   second, second, second + 1));
    for (int t = 2 * second; t < 2 * second + 2; t++) begin
      add_packets(0, t, 0, 20, 64, 64);
      add_packets(0, t, 1, 20, 64, 64);
    end
    for (int c = 0; c < 2; c++) begin
      add_packets(1, 1, c, 6, 64, 64);
    end
    word = sb.ports[0].child_word[1];
    word[24] = 1'b0;
    set_child(0, 1, word);
    subscriber_word = sb.ports[0].child_word[second];
    subscriber_word[62] = 1'b0;
    set_child(0, second, subscriber_word);

    // A subscriber of excess weight 0, which only the committed pass can
    // serve once it is enabled again
    set_child(0, committed_only, child_word(0, 0, 0, 1'b1, 1'b1, 0, 1, 1, 12'o1111, 12'o1111, 1'b0));
    add_packets(0, 2 * committed_only, 0, 10, 64, 64);
    add_packets(0, 2 * committed_only + 1, 1, 10, 64, 64);
    set_group(1, 1, FAST_RATE, FAST_RATE, 1023, 1023, 1, 1'b0);
    other_word = sb.ports[1].child_word[0];
    other_word[25] = 1'b0;
    set_child(1, 0, other_word);
    held = 0;
    for (int c = 0; c < CLASSES; c++) begin
      held += qm.queued(0, 2 * second, c) + qm.queued(0, 2 * second + 1, c);
    end
    note($sformatf("subscriber %0d of port 0 disabled with %0d packets queued", second, held));
    if (held == 0) begin
      sb.fail(cycle, $sformatf("subscriber %0d of port 0 had no backlog left when it was disabled", second));
    end
    wait_cycles(300);
    count = sb.ports[0].session_commands[2];
    other_count = sb.ports[1].session_commands[1];
    subscriber_count = sb.ports[0].session_commands[2 * second] + sb.ports[0].session_commands[2 * second + 1];
    wait_cycles(300);
    if (sb.ports[0].session_commands[2] != count) begin
      sb.fail(cycle, "disabled session 2 of port 0 still served");
    end
    if (sb.ports[1].session_commands[1] != other_count) begin
      sb.fail(cycle, "disabled session 1 of port 1 still served");
    end
    if (sb.ports[0].session_commands[2 * second] + sb.ports[0].session_commands[2 * second + 1] != subscriber_count)
    begin
      sb.fail(cycle, $sformatf("disabled subscriber %0d of port 0 still served", second));
    end
    word[24] = 1'b1;
    set_child(0, 1, word);
    subscriber_word[62] = 1'b1;
    set_child(0, second, subscriber_word);
    set_child(0, committed_only, child_word(0, 0, 0, 1'b1, 1'b1, 0, 1, 1, 12'o1111, 12'o1111, 1'b1));
    set_group(1, 1, FAST_RATE, FAST_RATE, 1023, 1023, 1, 1'b1);
    other_word[25] = 1'b1;
    set_child(1, 0, other_word);

    // Lower a rate in use
    set_profile(0, 1, profile_word(16384, 32768, 2, 4));

    // Registers read back as written
    note("register checks");
    expect_read(ID_ADDRESS, 32'hffff_ffff, 32'h4851_5301, "ID");
    axi_write(ID_ADDRESS, 32'h0);
    expect_read(ID_ADDRESS, 32'hffff_ffff, 32'h4851_5301, "ID after a write");
    expect_read(PORT_ENABLE_ADDRESS, 32'h3f, 32'h03, "PORT_ENABLE");
    axi_write(20'h00090, 32'hffff_ffff);
    expect_read(20'h00090, 32'h003f_ffff, 32'h003f_ffff, "PORT_RATE[5]");
    axi_write(20'h00090, 32'h0);
    axi_write(20'h00094, 32'h0000_0155);
    expect_read(20'h00094, 32'h0000_03ff, 32'h0000_0155, "PORT_BURST[5]");
    axi_write(20'h00094, 32'h0);
    set_group(0, 9, 22'h12345, 22'h2abcd, 10'h1a5, 10'h25a, 5, 1'b0);
    expect_read(slice_address(0, 'h40 + 4 * 9), 32'h003f_ffff, 32'h12345, "GROUP_CRATE[9]");
    expect_read(slice_address(0, 'h40 + 4 * 9 + 1), 32'h003f_ffff, 32'h2abcd, "GROUP_PRATE[9]");
    expect_read(slice_address(0, 'h40 + 4 * 9 + 2), 32'h000f_ffff, 32'h969a5, "GROUP_BURST[9]");
    expect_read(slice_address(0, 'h40 + 4 * 9 + 3), 32'h1f, 32'h05, "GROUP_WEIGHT[9]");
    expect_read(slice_address(0, 'h1000 + 2), 32'hffff_ffff, sb.ports[0].profile_word[1][31:0], "PROFILE[1] low");
    expect_read(slice_address(0, 'h1000 + 3), 32'hffff_ffff, sb.ports[0].profile_word[1][63:32], "PROFILE[1] high");
    expect_read(slice_address(1, 'h2000 + 2 * (second + 1) + 1), 32'h7fff_ffff,
                sb.ports[1].child_word[second + 1][63:32], $sformatf("CHILD[%0d] high", second + 1));
    expect_read(slice_address(1, 'h2000 + 2 * (second + 1)), 32'hffff_ffff, sb.ports[1].child_word[second + 1][31:0],
                $sformatf("CHILD[%0d] low of slice 1", second + 1));
    expect_read(slice_address(1, 'h1000 + 2), 32'hffff_ffff, sb.ports[1].profile_word[1][31:0],
                "PROFILE[1] low of slice 1");
    expect_read(slice_address(1, 'h1000 + 3), 32'hffff_ffff, sb.ports[1].profile_word[1][63:32],
                "PROFILE[1] high of slice 1");
    axi_read(20'h00100, data, 2'b10);
    if (data != 0) sb.fail(cycle, "unmapped top address read non-zero");
    axi_read(20'he0000, data, 2'b10);
    if (data != 0) sb.fail(cycle, "region 7 read non-zero");
    axi_read(slice_address(0, 'h0001), data, 2'b10);
    axi_read(slice_address(0, 'h3000), data, 2'b10);
    axi_write(slice_address(0, 'h3000), 32'h1, 2'b10);
    axi_write(20'he0004, 32'h1, 2'b10);

    // Check the ends of the child and node tables
    note($sformatf("table ends: CHILD[%0d] and NODE[%0d] mapped, the words after them not", SUBSCRIBERS - 1,
                   last_node));
    axi_read(slice_address(0, 'h2000 + 2 * (SUBSCRIBERS - 1) + 1), data);
    axi_read(slice_address(0, 'h4000 + 2 * last_node + 1), data);
    axi_read(slice_address(0, 'h2000 + 2 * SUBSCRIBERS), data, 2'b10);
    if (data != 0) sb.fail(cycle, $sformatf("CHILD[%0d] read non-zero", SUBSCRIBERS));
    axi_read(slice_address(0, 'h4000 + 2 * (last_node + 1)), data, 2'b10);
    if (data != 0) sb.fail(cycle, $sformatf("NODE[%0d] read non-zero", last_node + 1));
    axi_write(slice_address(1, 'h2000 + 2 * SUBSCRIBERS), 32'h0, 2'b10);
    axi_write(slice_address(1, 'h2000 + 2 * SUBSCRIBERS + 1), 32'h0, 2'b10);
    axi_write(slice_address(1, 'h4000 + 2 * (last_node + 1) + 1), 32'h0, 2'b10);

    // A node write and read on an idle node, twice
    for (int i = 0; i < 2; i++) begin
      preset_node(0, SUBSCRIBERS + 20, 100 + i, -200 - i, 1'b1);
      stamp_cycle[i] = cycle;
      axi_read(slice_address(0, 'h4000 + 2 * (SUBSCRIBERS + 20)), data);
      word[31:0] = data;
      axi_read(slice_address(0, 'h4000 + 2 * (SUBSCRIBERS + 20) + 1), data);
      word[63:32] = data;
      if ($signed(word[17:0]) != 100 + i || $signed(word[35:18]) != -200 - i) begin
        sb.fail(cycle, $sformatf("NODE[%0d] read tokens %0d and %0d after a preset", SUBSCRIBERS + 20,
                                 $signed(word[17:0]), $signed(word[35:18])));
      end
      stamp[i] = longint'(word[59:36]);
      if (i == 0) begin
        wait_cycles(400);
      end
    end
    if ((stamp[1] - stamp[0]) * TICK_CYCLES < (stamp_cycle[1] - stamp_cycle[0]) - 64
        || (stamp[1] - stamp[0]) * TICK_CYCLES > (stamp_cycle[1] - stamp_cycle[0]) + 64) begin
      sb.fail(cycle, $sformatf("node timestamps advanced %0d ticks in %0d cycles", stamp[1] - stamp[0],
                               stamp_cycle[1] - stamp_cycle[0]));
    end
    finish_test(6'h03, 6000);
  endtask

  // Reopen checks. A session whose only limit is one bucket must be served
  // again soon after the model's bucket reopens: within an eighth of the
  // wait for the wheel's rounding, and 160 cycles for the record loop.
  function automatic longint sessions_served(int port, int first_session, int sessions);
    longint count;
    count = 0;
    for (int t = first_session; t < first_session + sessions; t++) begin
      count += sb.ports[port].session_commands[t];
    end
    return count;
  endfunction

  function automatic bit sessions_backlogged(int port, int first_session, int sessions);
    for (int t = first_session; t < first_session + sessions; t++) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (sb.ports[port].backlog[t * CLASSES + c]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic watch_reopen(int port, int first_session, int sessions, hqs_bucket bucket, int commands,
                              string what);
    longint count;
    longint last_at;
    longint open_at;
    longint deadline;
    longint gap_worst;
    count = sessions_served(port, first_session, sessions);
    last_at = cycle;
    gap_worst = 0;
    for (int i = 0; i < commands; i++) begin
      while (!sessions_backlogged(port, first_session, sessions)
             && sessions_served(port, first_session, sessions) == count && cycle - last_at < 4000) begin
        @(driven);
      end
      open_at = bucket.open_time(cycle);
      deadline = open_at + (open_at - last_at) / 8 + 160;
      while (sessions_served(port, first_session, sessions) == count && cycle < deadline) begin
        @(driven);
      end
      if (sessions_served(port, first_session, sessions) == count) begin
        sb.fail(cycle, $sformatf("port %0d %s not served again by cycle %0d (bucket open at %0d)", port, what,
                                 deadline, open_at));
        return;
      end
      if (cycle - last_at > gap_worst) begin
        gap_worst = cycle - last_at;
      end
      count = sessions_served(port, first_session, sessions);
      last_at = cycle;
    end
    note($sformatf("port %0d %s: %0d commands watched, longest gap %0d cycles", port, what, commands, gap_worst));
  endtask

  // Dual-rate nodes, largest values and the port shaper
  int watchers_left = 0;

  function automatic int dual_subscriber(int port);
    return SUBSCRIBERS_PER_GROUP * dual_group(port) + port;
  endfunction

  function automatic int dual_group(int port);
    return 9 + port;
  endfunction

  function automatic int slow_subscriber(int port);
    case (port)
      0: return 7 * SUBSCRIBERS_PER_GROUP;
      2: return 12 * SUBSCRIBERS_PER_GROUP;
      4: return 0;
      default: return 7 * SUBSCRIBERS_PER_GROUP + port;
    endcase
  endfunction

  task automatic test_dual_rate();
    bit [63:0] fast;
    longint gap_worst;
    longint deadline;
    longint last_at;
    longint count;
    int node;
    bit [31:0] low;
    bit [31:0] high;
    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
    for (int p = 0; p < 4; p++) begin
      set_profile(p, 0, fast);
      fast_tree(p, 0, 1);
    end

    // Port 0: committed 10 Mb/s, peak 1 Gb/s
    set_profile(0, 1, profile_word(71, 7124, 1, 1));
    set_child(0, 0, child_word(0, 1, 0, 1'b1, 1'b0, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    for (int c = 0; c < CLASSES; c++) begin
      add_packets(0, 0, c, 2, 64, 64);
    end

    // Port 1: buckets that empty in turn
    set_profile(1, 1, profile_word(8192, 32768, 1, 1));
    for (int s = 0; s < 4; s++) begin
      set_child(1, s, child_word(0, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
      add_packets(1, 2 * s, 0, 3, 128, 128);
      add_packets(1, 2 * s, 1, 3, 128, 128);
      add_packets(1, 2 * s + 1, 0, 3, 128, 128);
      add_packets(1, 2 * s + 1, 2, 3, 128, 128);
    end

    // Port 2: the largest rate, burst and length, and a large burst at a low rate
    set_profile(2, 1, profile_word(4096, 8192, 1023, 1023));
    set_child(2, 0, child_word(0, 0, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    add_packets(2, 0, 0, 4, 16383, 16383);
    add_packets(2, 0, 1, 4, 1, 1);
    add_packets(2, 1, 0, 24, 1500, 1500);
    preset_node(2, SUBSCRIBERS + 1, 65472, 65472, 1'b1);

    // Port 2: the smallest rate and the longest packet, whose wait is held below 2^23 ticks
    set_profile(2, 2, profile_word(1, 1, 0, 0));
    set_child(2, 1, child_word(0, 2, 2, 1'b1, 1'b0, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    add_packets(2, 2, 0, 1, 16383, 16383);

    // Port 3: the port shaper at 2 bytes a cycle
    set_port_shaper(3, 131072, 4);
    set_child(3, 0, child_word(0, 0, 0, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    for (int c = 0; c < CLASSES; c++) begin
      add_packets(3, 0, c, 5, 100, 100);
      add_packets(3, 1, c, 5, 100, 100);
    end

    // Every port: a dual-rate session alone in its own group, at a place in
    // the open bitmaps that differs by port
    for (int p = 0; p < PORTS; p++) begin
      if (p >= 4) begin
        set_profile(p, 0, fast);
      end
      set_profile(p, 3, profile_word(71, 7124, 1, 1));
      fast_tree(p, dual_group(p), 1);
      set_child(p, dual_subscriber(p), child_word(0, 3, 0, 1'b1, 1'b0, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
      for (int c = 0; c < CLASSES; c++) begin
        add_packets(p, 2 * dual_subscriber(p), c, 2, 64, 64);
      end
    end

    // Every port: a slow dual-rate group over unshaped subscribers, with 36
    // packets, enough for a gain of a few bytes a packet to show above the
    // group's rate line. The group registers are written last, because a
    // later access to the slice would restart the group's buckets.
    for (int p = 0; p < PORTS; p++) begin
      set_child(p, slow_subscriber(p), child_word(0, 0, 0, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    end
    for (int p = 0; p < PORTS; p++) begin
      set_group(p, slow_subscriber(p) / SUBSCRIBERS_PER_GROUP, 4096, 65536, 1, 1, 1, 1'b1);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 3; c++) begin
        add_packets(p, 2 * slow_subscriber(p) + c % 2, c, 6, 64, 64);
        add_packets(p, 2 * slow_subscriber(p) + 1 - c % 2, c, 6, 64, 64);
      end
    end
    set_port_enable(6'h3f);

    // Watch the dual-rate session and slow group of every port but 2 and 3,
    // whose long packets and port shaper hold them back
    watchers_left = 2 * (PORTS - 2);
    for (int p = 0; p < PORTS; p++) begin
      if (p == 2 || p == 3) begin
        continue;
      end
      fork
        automatic int q = p;
        begin
          watch_reopen(q, 2 * dual_subscriber(q), 1, sb.ports[q].peak[SESSION_BASE + 2 * dual_subscriber(q)], 7,
                       "dual-rate session");
          watchers_left--;
        end
        begin
          watch_reopen(q, 2 * slow_subscriber(q), 2, sb.ports[q].peak[slow_subscriber(q) / SUBSCRIBERS_PER_GROUP], 30,
                       "slow group");
          watchers_left--;
        end
      join_none
    end

    // The session must wake for its peak bucket, not its committed one
    node = SESSION_BASE;
    wait_commands(0, 4, 2000);
    gap_worst = 0;
    last_at = sb.ports[0].session_last[0];
    count = sb.ports[0].session_commands[0];
    while (sb.ports[0].session_commands[0] < 8
           && qm.queued(0, 0, 0) + qm.queued(0, 0, 1) + qm.queued(0, 0, 2) + qm.queued(0, 0, 3) > 0) begin
      longint open_at;
      open_at = sb.ports[0].peak[node].open_time(cycle);
      deadline = open_at + (open_at - last_at) / 8 + 160;
      while (sb.ports[0].session_commands[0] == count && cycle < deadline) begin
        @(driven);
      end
      if (sb.ports[0].session_commands[0] == count) begin
        sb.fail(cycle, $sformatf("dual-rate session not served again by cycle %0d (peak bucket open at %0d)",
                                 deadline, open_at));
        while (sb.ports[0].session_commands[0] == count && cycle < deadline + 3000) begin
          @(driven);
        end
        note($sformatf("dual-rate session next served at cycle %0d", sb.ports[0].session_last[0]));
        if (sb.ports[0].session_commands[0] == count) begin
          break;
        end
      end
      if (sb.ports[0].session_last[0] - last_at > gap_worst) begin
        gap_worst = sb.ports[0].session_last[0] - last_at;
      end
      last_at = sb.ports[0].session_last[0];
      count = sb.ports[0].session_commands[0];
    end
    note($sformatf("dual-rate session: %0d commands, %0d excess on the port, longest gap %0d cycles", count,
                   sb.ports[0].excess_commands, gap_worst));
    if (sb.ports[0].excess_commands < 4) begin
      sb.fail(cycle, "the dual-rate session got fewer than four excess commands");
    end
    while (watchers_left > 0) begin
      @(driven);
    end
    finish_test(6'h3f, 3000);

    // Check the slowest session was charged its one packet and never refilled
    axi_read(slice_address(2, 'h4000 + 2 * (SUBSCRIBERS + 2)), low);
    axi_read(slice_address(2, 'h4000 + 2 * (SUBSCRIBERS + 2) + 1), high);
    note($sformatf("session 2 of port 2: %0d commands, tokens %0d and %0d", sb.ports[2].session_commands[2],
                   $signed(low[17:0]), $signed({high[3:0], low[31:18]})));
    if (sb.ports[2].session_commands[2] != 1 || $signed(low[17:0]) != -16383
        || $signed({high[3:0], low[31:18]}) != -16383) begin
      sb.fail(cycle, "session 2 of port 2, at a rate of 1, is not left at -16383 tokens after its one command");
    end
  endtask

  // Excess shares by weight and the class draw
  task automatic test_weights();
    bit [63:0] excess_only;
    longint sub_bytes [6];
    longint total;
    longint class_count [3];
    longint class_total;
    real share;
    real expected;
    int subs [6];
    real sub_share [6];
    // Shares over the whole tree first, on a slice fresh from reset
    excess_tree_shares(1500, 1'b0);
    finish_test(6'h3f, 8000);

    // Then the same excess tree on every port
    excess_only = profile_word(0, FAST_RATE, 0, 1023);
    subs[0] = 0;
    subs[1] = 1;
    subs[2] = SUBSCRIBERS_PER_GROUP;
    subs[3] = SUBSCRIBERS_PER_GROUP + 1;
    subs[4] = (GROUPS - 1) * SUBSCRIBERS_PER_GROUP;
    subs[5] = SUBSCRIBERS - 1;
    sub_share[0] = 0.375;
    for (int i = 1; i < 6; i++) begin
      sub_share[i] = 0.125;
    end
    set_port_enable(6'h00);
    for (int p = 0; p < PORTS; p++) begin
      sb.ports[p].clear_statistics(cycle);
      set_profile(p, 1, excess_only);
      set_group(p, 0, 0, FAST_RATE, 0, 1023, 2, 1'b1);
      set_group(p, 1, 0, FAST_RATE, 0, 1023, 1, 1'b1);
      set_group(p, GROUPS - 1, 0, FAST_RATE, 0, 1023, 1, 1'b1);

      // Restart the model's buckets of groups 0, 1 and 15 at zero, as the
      // group writes do in the slice, because the tree closed their committed
      // buckets
      for (int g = 0; g < GROUPS; g += GROUPS - 1) begin
        for (int n = g; n < g + 2 && n < GROUPS; n++) begin
          sb.ports[p].committed[n].restart(0, cycle);
          sb.ports[p].peak[n].restart(0, cycle);
        end
      end
      set_child(p, 0, child_word(1, 1, 1, 1'b1, 1'b1, 3, 1, 1, 12'o1111, 12'o1111, 1'b1));
      set_child(p, 1, child_word(1, 1, 1, 1'b1, 1'b1, 1, 3, 1, 12'o1111, 12'o1111, 1'b1));
      set_child(p, subs[2], child_word(1, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o0421, 12'o0421, 1'b1));
      set_child(p, subs[3], child_word(1, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o0421, 12'o0421, 1'b1));
      set_child(p, subs[4], child_word(1, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
      set_child(p, subs[5], child_word(1, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));

      // Empty the nodes' buckets, which the refresh has filled at random rates
      // while the nodes were not configured
      for (int i = 0; i < 6; i++) begin
        preset_node(p, subs[i], 0, 0, 1'b1);
        preset_node(p, SUBSCRIBERS + 2 * subs[i], 0, 0, 1'b1);
        preset_node(p, SUBSCRIBERS + 2 * subs[i] + 1, 0, 0, 1'b1);
      end
      set_port_shaper(p, 1398101, 2);
    end

    // Backlog every port once all are configured. Report the last group
    // first, so that its records meet an empty buffer.
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 4; i < 6; i++) begin
        for (int c = 0; c < 3; c++) begin
          add_packets(p, 2 * subs[i], c, 12, 128, 128);
          add_packets(p, 2 * subs[i] + 1, c, 12, 128, 128);
        end
      end
      for (int c = 0; c < CLASSES; c++) begin
        add_packets(p, 0, c, 32, 128, 128);
        add_packets(p, 1, c, 32, 128, 128);
        add_packets(p, 2, c, 16, 128, 128);
        add_packets(p, 3, c, 7, 128, 128);
      end
      for (int t = 2 * subs[2]; t < 2 * subs[2] + 4; t++) begin
        add_packets(p, t, 0, 10, 128, 128);
        add_packets(p, t, 1, 15, 128, 128);
        add_packets(p, t, 2, 28, 128, 128);
        add_packets(p, t, 3, 3, 128, 128);
      end
    end
    set_port_enable(6'h3f);
    for (int p = 0; p < PORTS; p++) begin
      wait_commands(p, 40, 3000);
      sb.ports[p].clear_statistics(cycle);
    end

    // The port shaper passes 1,398,101 rate units, 21.3 bytes a cycle, so
    // 400 packets of 128 bytes take about 2,400 cycles. By the 2:1:1 group
    // and 3:1 subscriber weights the 440 commands since the start take about
    // 220 of group 0's 348 packets, 110 of group 1's 224, 55 of subscriber
    // 1's 92 and 55 of the 72 of each subscriber of the last group, so every
    // queue stays backlogged in the window.
    for (int p = 0; p < PORTS; p++) begin
      wait_commands(p, 400, 6000);
    end

    for (int p = 0; p < PORTS; p++) begin
      // Check subscriber shares, which the deficit round robin sets exactly
      total = sb.ports[p].bytes;
      for (int i = 0; i < 6; i++) begin
        sub_bytes[i] = sb.ports[p].session_bytes[2 * subs[i]] + sb.ports[p].session_bytes[2 * subs[i] + 1];
        share = real'(sub_bytes[i]) / real'(total);
        note($sformatf("port %0d subscriber %0d: %.3f of the bytes, %.3f expected", p, subs[i], share,
                       sub_share[i]));
        if (share < 0.9 * sub_share[i] || share > 1.1 * sub_share[i]) begin
          sb.fail(cycle, $sformatf("port %0d subscriber %0d got %.3f of the excess bytes, expected %.3f", p, subs[i],
                                   share, sub_share[i]));
        end
      end
      share = real'(sb.ports[p].session_bytes[2]) / real'(sub_bytes[1]);
      note($sformatf("port %0d subscriber 1 session 2: %.3f of its bytes, 0.75 expected", p, share));
      if (share < 0.65 || share > 0.85) begin
        sb.fail(cycle, $sformatf("port %0d session 2 got %.3f of subscriber 1, expected 0.75", p, share));
      end

      // Count the class draws of group 1 made with all three weighted
      // classes backlogged, since a class with its command in flight is not
      // backlogged and can't be drawn
      for (int c = 0; c < 3; c++) begin
        for (int t = 2 * subs[2]; t < 2 * subs[2] + 4; t++) begin
          class_count[c] += sb.ports[p].full_draws[t * CLASSES + c];
          class_total += sb.ports[p].full_draws[t * CLASSES + c];
        end
      end
      if (sb.ports[p].excess_commands != sb.ports[p].commands) begin
        sb.fail(cycle, $sformatf("port %0d: committed commands after every committed bucket closed for good", p));
      end
    end

    // Check those draws over the six ports, which the lottery sets within a
    // tolerance
    for (int c = 0; c < 3; c++) begin
      expected = real'(1 << c) / 7.0;
      share = real'(class_count[c]) / real'(class_total);
      note($sformatf("class %0d: %.3f of %0d draws, %.3f expected", c, share, class_total, expected));
      if (share < expected - 4.0 * $sqrt(expected * (1.0 - expected) / real'(class_total)) - 0.02
          || share > expected + 4.0 * $sqrt(expected * (1.0 - expected) / real'(class_total)) + 0.02) begin
        sb.fail(cycle, $sformatf("class %0d drawn %.3f of the time, expected %.3f", c, share, expected));
      end
    end
    finish_test(6'h3f, 6000);
  endtask

  // Excess shares with every port's records sent thousands of cycles
  // before the ports are enabled
  task automatic test_late_enable();
    excess_tree_shares(1500, 1'b1);
    finish_test(6'h3f, 8000);
  endtask

  function automatic int member_of(int port, int group, int index);
    return SUBSCRIBERS_PER_GROUP * group + (group + port + 3 * index) % SUBSCRIBERS_PER_GROUP;
  endfunction

  function automatic int session_weight_of(int index, int session);
    return index % 2 == 1 && session == 1 ? 2 : 1;
  endfunction

  function automatic bit near(real value, real expected, real margin);
    return value >= expected - margin && value <= expected + margin;
  endfunction

  // Excess shares over every group of every port: four subscribers a
  // group, of weights 1, 2, 1 and 2 at member positions that differ by group
  // and port, with sessions of weights 1 and 1 under a subscriber of weight
  // 1 and of weights 1 and 2 under one of weight 2. Each session has one
  // class, so a group needs eight sessions to stay eligible while their
  // records return.
  task automatic excess_tree_shares(int window, bit late_enable);
    bit [63:0] excess_only;
    int group_weight [PORTS][GROUPS];
    int weight_sum [PORTS];
    longint group_bytes;
    longint sub_bytes [4];
    longint total;
    real expected;
    real margin;
    string listing;
    longint loaded_at;
    excess_only = profile_word(0, FAST_RATE, 0, 1023);
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 1, excess_only);
      weight_sum[p] = 0;
      for (int g = 0; g < GROUPS; g++) begin
        group_weight[p][g] = 1 + (g + p) % 3;
        weight_sum[p] += group_weight[p][g];
        set_group(p, g, 0, FAST_RATE, 0, 1023, group_weight[p][g], 1'b1);
      end
    end

    // Backlog each session by its share of the window and a quarter more.
    // The ports' records are spread 100 cycles apart, because 128 sessions
    // reported at once on every port left four sessions of slice 0 unserved.
    // With late_enable each port's records follow its own child words, so
    // port 0's records come thousands of cycles before the ports are
    // enabled, and the model must count their waits from the enable.
    loaded_at = cycle;
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < 4; i++) begin
          int subscriber;
          subscriber = member_of(p, g, i);
          set_child(p, subscriber, child_word(1, 1, 1, 1'b1, 1'b1, 1 + i % 2, 1, 1 + i % 2, 12'o1111, 12'o1111,
                                              1'b1));
          for (int q = 0; q < 2; q++) begin
            expected = real'(window) * real'(group_weight[p][g]) / real'(weight_sum[p]) * real'(1 + i % 2) / 6.0
                       * real'(session_weight_of(i, q)) / real'(2 + i % 2);
            add_packets(p, 2 * subscriber + q, (subscriber + q) % CLASSES, int'(1.25 * expected) + 3, 128, 128);
          end
        end
      end
      if (!late_enable) begin
        wait_cycles(100);
      end
    end
    set_port_enable(6'h3f);
    note($sformatf("ports enabled %0d cycles after the first record", cycle - loaded_at));
    for (int p = 0; p < PORTS; p++) begin
      wait_commands(p, 40, 3000);
      sb.ports[p].clear_statistics(cycle);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_commands(p, window, 12000);
    end

    // Check group, subscriber and session bytes, each within a tenth of its
    // share, two of its quanta and four packets
    for (int p = 0; p < PORTS; p++) begin
      total = sb.ports[p].bytes;
      listing = "";
      for (int g = 0; g < GROUPS; g++) begin
        group_bytes = 0;
        for (int i = 0; i < 4; i++) begin
          int subscriber;
          subscriber = member_of(p, g, i);
          sub_bytes[i] = sb.ports[p].session_bytes[2 * subscriber] + sb.ports[p].session_bytes[2 * subscriber + 1];
          group_bytes += sub_bytes[i];
          for (int q = 0; q < 2; q++) begin
            expected = real'(sub_bytes[i]) * real'(session_weight_of(i, q)) / real'(2 + i % 2);
            margin = 0.1 * expected + 512.0 * session_weight_of(i, q) + 512.0;
            if (!near(real'(sb.ports[p].session_bytes[2 * subscriber + q]), expected, margin)) begin
              sb.fail(cycle, $sformatf("port %0d session %0d got %0d bytes of its subscriber's %0d, expected %.0f",
                                       p, 2 * subscriber + q, sb.ports[p].session_bytes[2 * subscriber + q],
                                       sub_bytes[i], expected));
            end
          end
        end
        // Skip groups of weight 3, whose six packets a turn outrun the
        // records of a subscriber's two sessions
        for (int i = 0; i < 4 && group_weight[p][g] < 3; i++) begin
          expected = real'(group_bytes) * real'(1 + i % 2) / 6.0;
          margin = 0.1 * expected + 512.0 * (1 + i % 2) + 512.0;
          if (!near(real'(sub_bytes[i]), expected, margin)) begin
            sb.fail(cycle, $sformatf("port %0d subscriber %0d got %0d bytes of group %0d's %0d, expected %.0f", p,
                                     member_of(p, g, i), sub_bytes[i], g, group_bytes, expected));
          end
        end
        listing = $sformatf("%s %0d", listing, group_bytes);
        expected = real'(total) * real'(group_weight[p][g]) / real'(weight_sum[p]);
        margin = 0.1 * expected + 512.0 * group_weight[p][g] + 512.0;
        if (!near(real'(group_bytes), expected, margin)) begin
          sb.fail(cycle, $sformatf("port %0d group %0d got %0d of %0d bytes, expected %.0f", p, g, group_bytes,
                                   total, expected));
        end
      end
      note($sformatf("port %0d: %0d excess bytes in the window, by group%s", p, total, listing));
    end
  endtask

  // One-packet buckets on every node: a session and its subscriber park on
  // every decision. Every slice carries 32 subscribers in four groups, one
  // group in each row of the open-bit decoders, and the same columns in every
  // row, so that a wake decoded into the wrong row reopens a parked node.
  // Every fourth subscriber of slices 1 to 5 is unshaped, so that its first
  // session's own buckets set its rate. The rate of every slice is judged.
  function automatic int park_subscriber(int port, int index);
    int group;
    group = (port + 1) % 4 + 4 * (index / SUBSCRIBERS_PER_GROUP);
    return SUBSCRIBERS_PER_GROUP * group + index % SUBSCRIBERS_PER_GROUP;
  endfunction

  task automatic test_park_heavy();
    real worst;
    int worst_port;
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 0, profile_word(FAST_RATE, FAST_RATE, 1023, 1023));
      set_profile(p, 1, profile_word(49152, 98304, 1, 1));
      set_profile(p, 2, profile_word(98304, 196608, 1, 1));
      for (int r = 0; r < 4; r++) begin
        fast_tree(p, (p + 1) % 4 + 4 * r, 1);
      end
      for (int i = 0; i < 32; i++) begin
        int s;
        s = park_subscriber(p, i);
        set_child(p, s, child_word(p > 0 && i % 4 == 1 ? 0 : 2, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111,
                                   1'b1));
        add_packets(p, 2 * s, 0, 9, 100, 100);
        add_packets(p, 2 * s + 1, 0, 9, 100, 100);
      end
    end
    set_port_enable(6'h3f);
    for (int p = 0; p < PORTS; p++) begin
      wait_commands(p, 100, 3000);
    end
    measure_rate(6'h3f, 800, worst, worst_port);
    $display("MEASURE park_heavy_cycles_per_decision %.3f", worst);
    if (worst > 2.0) begin
      sb.fail(cycle, $sformatf("slice %0d takes %.3f cycles per decision with parks on every decision", worst_port,
                               worst));
    end
    finish_test(6'h3f, 4000);
  endtask

  // Traffic in one session bank on every port
  task automatic test_one_bank();
    real worst;
    int worst_port;
    bit [63:0] fast;
    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 0, fast);
      fast_tree(p, 0, 1);
      for (int s = 0; s < 8; s += 2) begin
        set_child(p, s, child_word(0, 0, 0, 1'b1, 1'b0, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
        for (int c = 0; c < CLASSES; c++) begin
          add_packets(p, 2 * s, c, 30, 64, 68);
        end
      end
      sb.ports[p].expect_committed_only = 1'b1;
    end
    set_port_enable(6'h3f);
    for (int p = 0; p < PORTS; p++) begin
      wait_commands(p, 60, 3000);
    end
    measure_rate(6'h3f, 800, worst, worst_port);
    $display("MEASURE one_bank_cycles_per_decision %.3f", worst);
    if (worst > 2.0) begin
      sb.fail(cycle, $sformatf("slice %0d takes %.3f cycles per decision with one session bank", worst_port, worst));
    end
    finish_test(6'h3f, 4000);
    group_closing_beside_busy();
    weighted_class_alone();
  endtask

  // One session alone on each of ports 0, 2 and 4, one port a lane, with
  // class 1 of weight 1 beside three classes of weight 0. The decision after
  // one that draws class 1 masks it and must draw nothing, so no weight-0
  // class is sent in the next slot.
  task automatic weighted_class_alone();
    for (int p = 0; p < PORTS; p += 2) begin
      fast_tree(p, 5, 1);
      set_child(p, 40, child_word(0, 0, 0, 1'b1, 1'b0, 1, 1, 1, 12'o0010, 12'o0010, 1'b1));
    end
    wait_cycles(200);
    for (int p = 0; p < PORTS; p += 2) begin
      slot_pairs[p] = 0;
      slot_last_at[p] = -1;
      for (int c = 0; c < CLASSES; c++) begin
        add_packets(p, 80, c, 16, 64, 68);
      end
    end
    slot_watch = 6'h15;
    finish_test(6'h15, 4000);
    slot_watch = '0;
    for (int p = 0; p < PORTS; p += 2) begin
      note($sformatf("port %0d: %0d commands of session 80 two cycles after one of the same session", p,
                     slot_pairs[p]));
      if (slot_pairs[p] == 0) begin
        sb.fail(cycle, $sformatf("port %0d sent no command in the slot after one of the same session", p));
      end
    end
  endtask

  // A group whose peak bucket closes on every packet, beside a busy group,
  // the two alone in every slice. A closing keeps only its own group out of
  // the search, so the rate stays at one decision every two cycles, and the
  // closing group keeps to its peak rate over 40 packets. Its committed rate
  // is twice the peak rate, so that the peak bucket alone holds it back.
  task automatic group_closing_beside_busy();
    real worst;
    int worst_port;
    bit [63:0] fast;
    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
    for (int p = 0; p < PORTS; p++) begin
      fast_tree(p, 8, 1);
      for (int s = 64; s < 68; s++) begin
        set_child(p, s, child_word(0, 0, 0, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
      end
      set_child(p, 96, child_word(0, 0, 0, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
      set_group(p, 12, 131072, 65536, 1, 1, 1, 1'b1);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CLASSES; c++) begin
        add_packets(p, 192, c, 5, 64, 64);
        add_packets(p, 193, c, 5, 64, 64);
        for (int t = 128; t < 136; t++) begin
          add_packets(p, t, c, 16, 64, 68);
        end
      end
      sb.ports[p].expect_committed_only = 1'b1;
      sb.ports[p].clear_statistics(cycle);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_commands(p, 60, 3000);
    end
    measure_rate(6'h3f, 800, worst, worst_port);
    $display("MEASURE group_closing_cycles_per_decision %.3f", worst);
    if (worst > 2.0) begin
      sb.fail(cycle, $sformatf("slice %0d takes %.3f cycles per decision beside a closing group", worst_port, worst));
    end
    finish_test(6'h3f, 4000);
  endtask

  // Single-packet queues, and the rate of one class and of ten
  task automatic test_single_packet();
    real worst;
    int worst_port;
    real one_class;
    real ten_classes;
    longint start;
    longint earlier;
    bit [63:0] fast;
    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 0, fast);
      fast_tree(p, 0, 1);
      sb.ports[p].expect_committed_only = 1'b1;
    end
    set_child(0, 0, child_word(0, 0, 0, 1'b1, 1'b0, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    add_packets(0, 0, 0, 16, 64, 64);
    set_child(1, 0, child_word(0, 0, 0, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    set_child(1, 1, child_word(0, 0, 0, 1'b1, 1'b0, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    for (int c = 0; c < CLASSES; c++) begin
      add_packets(1, 0, c, 60, 64, 64);
      if (c < 3) begin
        add_packets(1, 1, c, 60, 64, 64);
        add_packets(1, 2, c, 60, 64, 64);
      end
    end
    for (int p = 2; p < PORTS; p++) begin
      for (int s = 0; s < 6; s++) begin
        set_child(p, s, child_word(0, 0, 0, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
      end
      for (int t = 0; t < 12; t++) begin
        for (int c = 0; c < CLASSES; c++) begin
          int key;
          key = key_of(p, t, c);
          qm.refill[key] = 1'b1;
          qm.refill_length[key] = 64 + 4 * c;
          qm.add_packet(p, t, c, 64 + 4 * c, cycle);
        end
      end
    end
    set_port_enable(6'h3f);
    for (int p = 0; p < PORTS; p++) begin
      wait_commands(p, 8, 3000);
    end

    // One class alone, and ten classes in three sessions
    start = cycle;
    earlier = port_commands(0);
    wait_commands(0, earlier + 8, 3000);
    one_class = real'(cycle - start) / real'(port_commands(0) - earlier);
    start = cycle;
    earlier = port_commands(1);
    measure_rate(6'h3c, 800, worst, worst_port);
    ten_classes = real'(cycle - start) / real'(port_commands(1) - earlier);
    $display("MEASURE one_class_cycles_per_decision %.3f", one_class);
    $display("MEASURE ten_class_cycles_per_decision %.3f", ten_classes);
    $display("MEASURE single_packet_cycles_per_decision %.3f", worst);
    if (ten_classes > 1.15 * (one_class / 10.0 > 2.0 ? one_class / 10.0 : 2.0) + 0.1) begin
      sb.fail(cycle, $sformatf("ten classes take %.3f cycles per decision, one class %.3f", ten_classes, one_class));
    end
    if (worst > 2.0) begin
      sb.fail(cycle, $sformatf("slice %0d takes %.3f cycles per decision with single-packet queues", worst_port,
                               worst));
    end
    finish_test(6'h3f, 4000);
    traffic_after_refresh();
  endtask

  // Every slice takes its first refresh slot 65,536 cycles after the core
  // reset, and must go on deciding after it
  localparam int REFRESH_CYCLES = 65536;

  task automatic traffic_after_refresh();
    longint after;
    after = REFRESH_CYCLES + 512;
    note($sformatf("idle until cycle %0d, past the first refresh slot", after));
    while (cycle < after) begin
      wait_cycles(64);
    end
    for (int p = 0; p < PORTS; p++) begin
      sb.ports[p].clear_statistics(cycle);
      for (int c = 0; c < CLASSES; c++) begin
        add_packets(p, 0, c, 8, 64, 64);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_commands(p, 8 * CLASSES, 1000);
    end
    note("every port served after the refresh slot");
    finish_test(6'h3f, 2000);
  endtask

  // Refresh slots across two turns of the 65,536-cycle timer. Slot k of a
  // slice refreshes session k and its subscriber k / 2 at tick 4,096 k.
  // Port 0 parks sessions 0 and 1 in the medium wheel across slot 1 and
  // session 2 across slot 2. Port 1 holds subscribers 0 and 1 and their
  // sessions idle and in debt across both, and backlogs them only after.
  localparam int REFRESH_TICKS = REFRESH_CYCLES / TICK_CYCLES;

  task automatic read_node(int port, int node, output bit [63:0] word);
    bit [31:0] data;
    axi_read(slice_address(port, 'h4000 + 2 * node), data);
    word[31:0] = data;
    axi_read(slice_address(port, 'h4000 + 2 * node + 1), data);
    word[63:32] = data;
  endtask

  function automatic longint bucket_after(longint tokens, longint rate, longint ticks, longint burst);
    longint level;
    level = tokens + (rate * ticks) / 4096;
    return level > 64 * burst ? 64 * burst : level;
  endfunction

  // Check a node's word across a slot: a refreshed node carries the slot's
  // tick and has gained its rate over the ticks since its earlier stamp, and
  // any other node is unchanged
  task automatic check_refresh(int port, int node, bit [63:0] earlier, int slot, bit refreshed, bit [63:0] profile);
    bit [63:0] later;
    bit [23:0] stamp;
    longint ticks;
    longint expected [2];
    longint tokens [2];
    read_node(port, node, later);
    ticks = longint'(24'(later[59:36] - earlier[59:36]));
    tokens[0] = longint'($signed(later[17:0]));
    tokens[1] = longint'($signed(later[35:18]));
    expected[0] = bucket_after(longint'($signed(earlier[17:0])), longint'(profile[21:0]), ticks,
                               longint'(profile[53:44]));
    expected[1] = bucket_after(longint'($signed(earlier[35:18])), longint'(profile[43:22]), ticks,
                               longint'(profile[63:54]));
    note($sformatf("port %0d NODE[%0d] after slot %0d: stamp %0d, was %0d; tokens %0d and %0d, were %0d and %0d",
                   port, node, slot, later[59:36], earlier[59:36], tokens[0], tokens[1], $signed(earlier[17:0]),
                   $signed(earlier[35:18])));
    if (!refreshed) begin
      if (later[59:0] != earlier[59:0]) begin
        sb.fail(cycle, $sformatf("port %0d NODE[%0d] changed at refresh slot %0d, which is not its turn", port, node,
                                 slot));
      end
      return;
    end
    stamp = 24'(longint'(sb.ports[port].timestamp_start) + longint'(slot) * REFRESH_TICKS);
    if (24'(later[59:36] - stamp) > 24'd1) begin
      sb.fail(cycle, $sformatf("port %0d NODE[%0d] stamped at tick %0d by refresh slot %0d, expected %0d", port, node,
                               later[59:36], slot, stamp));
    end
    for (int b = 0; b < 2; b++) begin
      if (tokens[b] < expected[b] || tokens[b] > expected[b] + 1) begin
        sb.fail(cycle, $sformatf("port %0d NODE[%0d] %s tokens %0d after refresh slot %0d, expected %0d", port, node,
                                 b == 0 ? "committed" : "peak", tokens[b], slot, expected[b]));
      end
    end
  endtask

  // Cycle at which the model opens every bucket that a session's command needs
  function automatic longint session_opens_at(int port, int session);
    longint open_at;
    int nodes [2];
    open_at = cycle;
    nodes[0] = SESSION_BASE + session;
    nodes[1] = SUBSCRIBER_BASE + session / 2;
    foreach (nodes[i]) begin
      longint committed_at;
      longint peak_at;
      committed_at = sb.ports[port].committed[nodes[i]].open_time(cycle);
      peak_at = sb.ports[port].peak[nodes[i]].open_time(cycle);
      if (committed_at > open_at) open_at = committed_at;
      if (peak_at > open_at) open_at = peak_at;
    end
    return open_at;
  endfunction

  // Wait for a session's next command, due by its wake bound
  task automatic wait_wake(int port, int session, longint parked_at);
    longint count;
    longint open_at;
    longint deadline;
    count = sb.ports[port].session_commands[session];
    open_at = session_opens_at(port, session);
    deadline = open_at + (open_at - parked_at) / 8 + 160;
    while (sb.ports[port].session_commands[session] == count && cycle < deadline) begin
      @(driven);
    end
    if (sb.ports[port].session_commands[session] == count) begin
      sb.fail(cycle, $sformatf("port %0d session %0d not served by cycle %0d, its buckets open at %0d", port, session,
                               deadline, open_at));
      return;
    end
    note($sformatf("port %0d session %0d served at %0d, parked at %0d, buckets open at %0d, bound %0d", port, session,
                   sb.ports[port].session_last[session], parked_at, open_at, deadline));
  endtask

  task automatic wait_refresh_slot(int slot);
    while (cycle < release_at + longint'(slot) * REFRESH_CYCLES + 64) begin
      @(driven);
    end
    note($sformatf("refresh slot %0d passed", slot));
  endtask

  task automatic test_refresh();
    bit [63:0] fast;
    bit [63:0] parked_first;
    bit [63:0] parked_second;
    bit [63:0] idle;
    bit [63:0] word [2][6];
    int nodes [6];
    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
    parked_first = profile_word(1408, 1408, 1, 1);
    parked_second = profile_word(2304, 2304, 1, 1);
    idle = profile_word(9472, 9472, 1023, 1023);
    nodes[0] = 0;
    nodes[1] = 1;
    for (int t = 0; t < 4; t++) begin
      nodes[2 + t] = SUBSCRIBERS + t;
    end

    // Waits of up to 67,000 cycles are the point here, and the wake bounds
    // below hold every service far tighter than the usual bound
    starve_bound = 100000;

    // Port 0: a 1,500-byte packet leaves a 64-byte bucket 1,436 bytes short,
    // 66,839 cycles at rate 1,408 and 40,848 at rate 2,304
    for (int p = 0; p < 2; p++) begin
      set_profile(p, 0, fast);
      fast_tree(p, 0, 1);
    end
    set_profile(0, 1, parked_first);
    set_profile(0, 2, parked_second);
    set_child(0, 0, child_word(0, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    set_child(0, 1, child_word(0, 2, 2, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    add_packets(0, 0, 0, 3, 1500, 1500);
    add_packets(0, 1, 0, 3, 1500, 1500);

    // Port 1: at rate 9,472 a session 20,000 bytes short refills in 138,378
    // cycles and a subscriber 10,000 bytes short in half that
    set_profile(1, 1, idle);
    set_child(1, 0, child_word(1, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    set_child(1, 1, child_word(1, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    for (int i = 0; i < 6; i++) begin
      preset_node(1, nodes[i], i < 2 ? -10000 : -20000, i < 2 ? -10000 : -20000, 1'b1);
    end
    for (int i = 0; i < 6; i++) begin
      read_node(1, nodes[i], word[1][i]);
    end
    set_port_enable(6'h03);

    // Slot 1 refreshes session 1 of port 0 while it is parked
    wait_commands(0, 2, 2000);
    wait_cycles(40);
    for (int i = 0; i < 4; i++) begin
      read_node(0, nodes[i], word[0][i]);
    end
    wait_refresh_slot(1);
    for (int i = 0; i < 4; i++) begin
      check_refresh(0, nodes[i], word[0][i], 1, i == 0 || i == 3, i < 2 ? fast : parked_first);
    end
    for (int i = 0; i < 6; i++) begin
      check_refresh(1, nodes[i], word[1][i], 1, i == 0 || i == 3, idle);
      read_node(1, nodes[i], word[1][i]);
    end
    fork
      wait_wake(0, 0, sb.ports[0].session_last[0]);
      wait_wake(0, 1, sb.ports[0].session_last[1]);
    join

    // Slot 2 refreshes session 2 of port 0 while it is parked
    while (cycle < release_at + 2 * REFRESH_CYCLES - 40000) begin
      @(driven);
    end
    add_packets(0, 2, 0, 2, 1500, 1500);
    while (sb.ports[0].session_commands[2] == 0 && cycle < release_at + 2 * REFRESH_CYCLES - 30000) begin
      @(driven);
    end
    wait_cycles(40);
    for (int i = 0; i < 5; i++) begin
      read_node(0, nodes[i], word[0][i]);
    end
    wait_refresh_slot(2);
    for (int i = 0; i < 5; i++) begin
      check_refresh(0, nodes[i], word[0][i], 2, i == 1 || i == 4, i < 2 ? fast : i < 4 ? parked_first : parked_second);
    end
    for (int i = 0; i < 6; i++) begin
      check_refresh(1, nodes[i], word[1][i], 2, i == 1 || i == 4, idle);
    end

    // Backlog the idle sessions: the first decision finds each short and
    // parks it until the model opens it
    for (int t = 0; t < 4; t++) begin
      add_packets(1, t, 0, 2, 200, 200);
    end
    fork
      wait_wake(1, 0, cycle);
      wait_wake(1, 1, cycle);
      wait_wake(1, 2, cycle);
      wait_wake(1, 3, cycle);
      wait_wake(0, 0, sb.ports[0].session_last[0]);
      wait_wake(0, 1, sb.ports[0].session_last[1]);
      wait_wake(0, 2, sb.ports[0].session_last[2]);
    join
    finish_test(6'h03, 6000);
  endtask

  // Timestamp wrap, from a start a few thousand ticks before it that the
  // wrap run's start module gives every slice after the reset (the model
  // starts there too, from +timestamp_start). Port 0 parks sessions and
  // subscribers across the wrap at each level of the wheel: fine ones 100
  // ticks before it, medium and coarse ones after the configuration, one
  // coarse entry in the coarse slot walked at the wrap. Port 1 holds
  // subscribers 0 and 1, in debt, and their four sessions idle across the
  // wrap and refresh slot 1, and backlogs them after.
  localparam longint TIMESTAMP_TICKS = 64'd16777216;
  localparam int WRAP_PARKS = 6;

  // Wheel level of a wait, placed as the slice places a park
  function automatic string wheel_level(bit [23:0] from, bit [23:0] wake);
    bit [23:0] distance;
    bit [15:0] medium_distance;
    distance = wake - from;
    medium_distance = wake[23:8] - from[23:8];
    if (distance < 24'd256) begin
      return "fine";
    end
    if (medium_distance < 16'd256) begin
      return "medium";
    end
    return "coarse";
  endfunction

  function automatic bit before_wrap(int port, bit [23:0] tick);
    bit [23:0] start;
    start = sb.ports[port].timestamp_start;
    return start != 24'd0 && 24'(tick - start) < 24'(-start);
  endfunction

  // Check a node's stamp against the model's tick at the command that set it
  function automatic void check_stamp(int port, int node, bit [23:0] stamp, longint at, string what);
    bit [23:0] tick;
    tick = sb.ports[port].timestamp(at);
    if (24'(tick - stamp) > 24'd2) begin
      sb.fail(cycle, $sformatf("port %0d NODE[%0d] stamped at tick %0d %s, the model's tick is %0d", port, node,
                               stamp, what, tick));
    end
  endfunction

  // Wait for the next command of a session parked before the wrap, and
  // check that its wait crossed the wrap at the level intended
  task automatic wrap_wake(int session, int node, longint parked_at, bit [23:0] parked_stamp, string level,
                           longint wrap_cycle);
    bit [63:0] word;
    bit [23:0] due;
    longint served;
    due = sb.ports[0].timestamp(session_opens_at(0, session));
    wait_wake(0, session, parked_at);
    served = sb.ports[0].session_last[session];
    if (wheel_level(parked_stamp, due) != level) begin
      sb.fail(cycle, $sformatf("port 0 session %0d waits in the %s wheel, not the %s one", session,
                               wheel_level(parked_stamp, due), level));
    end
    if (before_wrap(0, due)) begin
      sb.fail(cycle, $sformatf("port 0 session %0d is due at tick %0d, before the wrap", session, due));
    end
    if (served == parked_at) begin
      return;
    end
    read_node(0, node, word);
    note({$sformatf("wrap crossing: port 0 NODE[%0d] (session %0d) parked at tick %0d, due at tick %0d (%s), ", node,
                    session, parked_stamp, due, level),
          $sformatf("served at cycle %0d and stamped %0d", served, word[59:36])});
    if (served < wrap_cycle) begin
      sb.fail(cycle, $sformatf("port 0 session %0d served at cycle %0d, before the wrap", session, served));
    end
    check_stamp(0, node, word[59:36], served, "after the wake");
  endtask

  task automatic test_wrap();
    bit [63:0] fast;
    bit [63:0] idle;
    bit [63:0] word;
    bit [63:0] idle_word [6];
    bit [23:0] start;
    bit [23:0] parked_stamp [WRAP_PARKS];
    longint parked_at [WRAP_PARKS];
    longint wrap_cycle;
    longint since;
    int idle_nodes [6];
    int park_node [WRAP_PARKS];
    int park_session [WRAP_PARKS] = '{4, 6, 12, 14, 8, 10};
    bit park_subscriber [WRAP_PARKS] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
    int park_rate [WRAP_PARKS] = '{1792, 1536, 92, 88, 28672, 26624};
    string park_level [WRAP_PARKS] = '{"medium", "medium", "coarse", "coarse", "fine", "fine"};
    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
    idle = profile_word(9472, 9472, 1023, 1023);
    start = sb.ports[0].timestamp_start;
    wrap_cycle = release_at + (TIMESTAMP_TICKS - longint'(start)) * TICK_CYCLES;
    note($sformatf("timestamp starts at tick %0d, %0d ticks before the wrap, which comes near cycle %0d", start,
                   TIMESTAMP_TICKS - longint'(start), wrap_cycle));
    for (int i = 0; i < 6; i++) begin
      idle_nodes[i] = i < 2 ? i : SUBSCRIBERS + i - 2;
    end

    // The coarse parks wait over 66,000 ticks
    starve_bound = 1200000;

    // Every slice starts at the start: the clearing sweep stamps the last
    // session in its first 16 ticks
    for (int p = 0; p < PORTS; p++) begin
      read_node(p, 3 * SUBSCRIBERS - 1, word);
      if (24'(word[59:36] - start) > 24'd16) begin
        sb.fail(cycle, $sformatf("port %0d NODE[%0d] swept at tick %0d, not within 16 ticks of the start %0d", p,
                                 3 * SUBSCRIBERS - 1, word[59:36], start));
      end
    end
    note("every slice swept from the start tick");

    // Port 0: a 1,500-byte packet leaves a one-burst bucket about 1,500 bytes
    // short from zero tokens, 3,428 ticks at rate 1,792, 4,000 at 1,536,
    // 66,783 at 92 and 69,819 at 88, and 1,436 bytes short from its burst,
    // 206 ticks at 28,672 and 221 at 26,624
    for (int p = 0; p < 2; p++) begin
      set_profile(p, 0, fast);
      fast_tree(p, 0, 1);
    end
    for (int i = 0; i < WRAP_PARKS; i++) begin
      int subscriber;
      subscriber = park_session[i] / 2;
      park_node[i] = park_subscriber[i] ? subscriber : SUBSCRIBERS + park_session[i];
      set_profile(0, 1 + i, profile_word(park_rate[i], park_rate[i], 1, 1));
      set_child(0, subscriber, child_word(park_subscriber[i] ? 1 + i : 0, park_subscriber[i] ? 0 : 1 + i, 0, 1'b1, 1'b1,
                                          1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    end

    // Port 1: as in the refresh run, sessions 20,000 bytes short and
    // subscribers 10,000 bytes short at rate 9,472
    set_profile(1, 1, idle);
    set_child(1, 0, child_word(1, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    set_child(1, 1, child_word(1, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    for (int i = 0; i < 6; i++) begin
      preset_node(1, idle_nodes[i], i < 2 ? -10000 : -20000, i < 2 ? -10000 : -20000, 1'b1);
    end
    for (int i = 0; i < 6; i++) begin
      read_node(1, idle_nodes[i], idle_word[i]);
      if (!before_wrap(1, idle_word[i][59:36])) begin
        sb.fail(cycle, $sformatf("port 1 NODE[%0d] stamped at tick %0d, not before the wrap", idle_nodes[i],
                                 idle_word[i][59:36]));
      end
    end
    set_port_enable(6'h03);

    // Park the medium and coarse nodes, then the fine ones 100 ticks before the wrap
    for (int round = 0; round < 2; round++) begin
      int first;
      int last;
      first = round == 0 ? 0 : 4;
      last = round == 0 ? 3 : 5;
      if (round == 1) begin
        while (cycle < wrap_cycle - 100 * TICK_CYCLES) begin
          @(driven);
        end
      end
      for (int i = first; i <= last; i++) begin
        add_packets(0, park_session[i], 0, 2, 1500, 1500);
      end
      since = cycle;
      for (int i = first; i <= last; i++) begin
        while (sb.ports[0].session_commands[park_session[i]] == 0 && cycle - since < 2000) begin
          @(driven);
        end
      end
      wait_cycles(40);
      for (int i = first; i <= last; i++) begin
        if (sb.ports[0].session_commands[park_session[i]] != 1) begin
          sb.fail(cycle, $sformatf("port 0 session %0d gave %0d commands before its park, 1 expected", park_session[i],
                                   sb.ports[0].session_commands[park_session[i]]));
        end
        parked_at[i] = sb.ports[0].session_last[park_session[i]];
        read_node(0, park_node[i], word);
        parked_stamp[i] = word[59:36];
        check_stamp(0, park_node[i], parked_stamp[i], parked_at[i], "at its park");
        if (!before_wrap(0, parked_stamp[i])) begin
          sb.fail(cycle, $sformatf("port 0 NODE[%0d] parked at tick %0d, not before the wrap", park_node[i],
                                   parked_stamp[i]));
        end
      end
    end

    // Fine and medium wakes after the wrap
    fork
      wrap_wake(park_session[0], park_node[0], parked_at[0], parked_stamp[0], park_level[0], wrap_cycle);
      wrap_wake(park_session[1], park_node[1], parked_at[1], parked_stamp[1], park_level[1], wrap_cycle);
      wrap_wake(park_session[4], park_node[4], parked_at[4], parked_stamp[4], park_level[4], wrap_cycle);
      wrap_wake(park_session[5], park_node[5], parked_at[5], parked_stamp[5], park_level[5], wrap_cycle);
    join

    // Slot 1 refreshes subscriber 0 and session 1 of port 1 across the wrap
    wait_refresh_slot(1);
    for (int i = 0; i < 6; i++) begin
      check_refresh(1, idle_nodes[i], idle_word[i], 1, i == 0 || i == 3, idle);
    end

    // Backlog the idle sessions: the first decision refills each across the
    // wrap, finds it short and parks it until the model opens it
    for (int t = 0; t < 4; t++) begin
      add_packets(1, t, 0, 2, 200, 200);
    end
    fork
      wait_wake(1, 0, cycle);
      wait_wake(1, 1, cycle);
      wait_wake(1, 2, cycle);
      wait_wake(1, 3, cycle);
    join
    for (int i = 0; i < 6; i++) begin
      read_node(1, idle_nodes[i], word);
      note($sformatf("wrap crossing: port 1 NODE[%0d] idle from tick %0d, stamped %0d once served", idle_nodes[i],
                     idle_word[i][59:36], word[59:36]));
      if (before_wrap(1, word[59:36])) begin
        sb.fail(cycle, $sformatf("port 1 NODE[%0d] still stamped at tick %0d, before the wrap", idle_nodes[i],
                                 word[59:36]));
      end
    end

    // Coarse wakes, one from the coarse slot walked at the wrap
    fork
      wrap_wake(park_session[2], park_node[2], parked_at[2], parked_stamp[2], park_level[2], wrap_cycle);
      wrap_wake(park_session[3], park_node[3], parked_at[3], parked_stamp[3], park_level[3], wrap_cycle);
    join
    finish_test(6'h03, 6000);
  endtask

  // Decisions in flight on one session. Session 4 of port 0 holds one or
  // two backlogged classes while as many decisions in flight draw them, and
  // the search of the decision behind them must not take the session while
  // other work is eligible. The fallback is session 5, the sibling, and the
  // 16 sessions of group 2, 36 single-packet classes open only to the excess
  // pass. Each trial starts from a core reset, so pointers, turns, deficits
  // and the decision phase are the same in every trial. The fallback and
  // class 0 are loaded with the port disabled, then the port is enabled and
  // the last class's record sent at the trial's offset, so only the offset
  // moves between trials.
  localparam int INFLIGHT_PORT = 0;
  localparam int INFLIGHT_SUBSCRIBER = 2;
  localparam int INFLIGHT_GROUP = 2;
  localparam int INFLIGHT_WINDOW = 48;
  // The enable write starts this many cycles into the sweep, so that the
  // offsets that meet the window lie near the middle of the sweep
  localparam int INFLIGHT_LEAD = 4;
  localparam int INFLIGHT_OFFSETS = 14;
  localparam int INFLIGHT_WATCHDOG = 80000;
  // A class whose record was taken this long before a slot can be drawn in
  // it, 3 cycles more than the slowest lone class takes to its command
  localparam int INFLIGHT_DUE = 22;
  localparam int INFLIGHT_LENGTH [CLASSES] = '{96, 112, 128, 80};

  int inflight_parity = -1;

  // Choose between two texts: a conditional operator on string literals
  // pads the shorter one with spaces in Verilator 5.046
  function automatic string either(bit condition, string when_true, string when_false);
    if (condition) begin
      return when_true;
    end
    return when_false;
  endfunction

  function automatic string inflight_case_name(bit excess, bit fallback, int classes);
    return $sformatf("%s pass, %s, %0d %s", either(excess, "excess", "committed"),
                     either(fallback, "fallback", "no fallback"), classes, either(classes == 1, "class", "classes"));
  endfunction

  // Judge the decision slot that ends at this cycle: with a fallback it must
  // carry a command, without one it may be empty only when no class was
  // backlogged and due, or when the weight-0 rule holds back every due class
  function automatic bit inflight_slot_lost(int port, bit fallback, string name);
    int due;
    int backlogged;
    int phase;
    bit drawable;
    string expected;
    phase = int'((cycle - release_at) % 2);
    if (inflight_command_at == cycle) begin
      if (inflight_parity < 0) begin
        inflight_parity = phase;
      end
      else if (phase != inflight_parity) begin
        sb.fail(cycle, $sformatf("in flight, %s: port %0d command off the two-cycle decision grid", name, port));
      end
      return 1'b0;
    end
    if (inflight_parity < 0 || phase != inflight_parity || sb.credit[port] <= 0) begin
      return 1'b0;
    end

    // Find the oldest due class, and any due class that can be drawn
    due = -1;
    backlogged = 0;
    drawable = 1'b0;
    foreach (sb.ports[port].active[k]) begin
      backlogged++;
      if (cycle - sb.ports[port].since[k] < INFLIGHT_DUE) begin
        continue;
      end
      drawable |= !weight_rule_holds(port, k);
      if (due < 0 || sb.ports[port].since[k] < sb.ports[port].since[due]) begin
        due = k;
      end
    end
    if (!fallback && !drawable) begin
      weight_rule_slots += int'(due >= 0);
      return 1'b0;
    end
    if (due >= 0) begin
      expected = $sformatf("session %0d class %0d (backlogged since cycle %0d, %0d classes backlogged)",
                           due / CLASSES, due % CLASSES, sb.ports[port].since[due], backlogged);
    end
    else begin
      expected = $sformatf("a command of the fallback (%0d classes backlogged)", backlogged);
    end
    sb.fail(cycle, $sformatf("in flight, %s: port %0d slot at cycle %0d seen empty, expected %s; last commands %s and %s",
                             name, port, cycle, expected, inflight_command_text(1), inflight_command_text(0)));
    return 1'b1;
  endfunction

  // The class draw's weight-0 rule: the decision after one that drew a
  // weighted class of a session draws none of that session's weight-0
  // classes, since the weighted class may still come back
  function automatic bit weight_rule_holds(int port, int key);
    int session;
    session = key / CLASSES;
    return sb.ports[port].class_weight(session, key % CLASSES) == 0 && inflight_last_at[0] == cycle - 2
           && inflight_last_session[0] == session && sb.ports[port].class_weight(session, inflight_last_class[0]) > 0;
  endfunction

  function automatic string inflight_command_text(int index);
    if (inflight_last_session[index] < 0) begin
      return "none";
    end
    return $sformatf("session %0d class %0d (%s) at %0d", inflight_last_session[index], inflight_last_class[index],
                     either(inflight_last_pass[index], "excess", "committed"), inflight_last_at[index]);
  endfunction

  task automatic inflight_trial(bit excess, bit fallback, int classes, int late_class, int offset, string name,
                                output int lost);
    int port;
    int session;
    int keys [$];
    int warm [$];
    longint earlier [CLASSES];
    longint excess_before;
    longint start;
    longint first_at;
    string listing;
    port = INFLIGHT_PORT;
    session = 2 * INFLIGHT_SUBSCRIBER;
    lost = 0;

    // Start from a core reset, released on a configuration clock edge so
    // that the decision phase keeps one relation to the configuration
    // writes in every trial
    rst_n = 1'b0;
    wait_cycles(16);
    while (!cfg_edge_next) begin
      @(driven);
    end
    @(driven);
    rst_n = 1'b1;
    wait_resync_done(3000);
    for (int c = 0; c < CLASSES; c++) begin
      earlier[c] = sb.ports[port].class_commands[session * CLASSES + c];
      inflight_served_at[c] = -1;
      inflight_recorded_at[c] = -1;
    end
    inflight_last_session = '{-1, -1};
    inflight_last_class = '{-1, -1};

    // Close the committed buckets of the sessions open only to the excess
    // pass, one committed decision each
    if (fallback) begin
      warm.push_back(session + 1);
      for (int t = 2 * SUBSCRIBERS_PER_GROUP * INFLIGHT_GROUP; t < 2 * SUBSCRIBERS_PER_GROUP * (INFLIGHT_GROUP + 1);
           t++) begin
        warm.push_back(t);
      end
    end
    if (excess) begin
      warm.push_back(session);
    end
    excess_before = sb.ports[port].excess_commands;
    foreach (warm[i]) begin
      qm.add_packet(port, warm[i], 3, INFLIGHT_LENGTH[3], cycle);
    end
    start = cycle;
    while ((qm.waiting() > 0 || sb.backlogged() > 0) && cycle < start + 400) begin
      @(driven);
    end
    if (qm.waiting() > 0 || sb.backlogged() > 0 || sb.ports[port].excess_commands != excess_before) begin
      sb.fail(cycle, $sformatf("in flight, %s: the %0d decisions that close committed buckets did not all leave in the committed pass",
                               name, warm.size()));
    end

    // Load with requests held off, so that no excess decision moves a turn
    // before the first decision of the trial
    set_port_enable(6'h00);
    foreach (warm[i]) begin
      if (warm[i] == session) begin
        continue;
      end
      for (int c = 0; c < (warm[i] == session + 1 ? CLASSES : 2); c++) begin
        keys.push_back(key_of(port, warm[i], c));
      end
    end
    foreach (keys[i]) begin
      qm.refill[keys[i]] = 1'b1;
      qm.refill_length[keys[i]] = 64;
      qm.add_packet(port, (keys[i] / CLASSES) % SESSIONS, keys[i] % CLASSES, 64, cycle);
    end
    for (int c = 0; c < classes; c++) begin
      if (c != late_class) begin
        qm.add_packet(port, session, c, INFLIGHT_LENGTH[c], cycle);
      end
    end
    wait_cycles(48);

    // Enable the port and send the late class
    start = cycle;
    fork
      begin
        wait_cycles(INFLIGHT_LEAD);
        set_port_enable(6'(1 << port));
      end
      begin
        wait_cycles(offset);
        qm.add_packet(port, session, late_class, INFLIGHT_LENGTH[late_class], cycle);
      end
    join

    // Judge each slot
    while (inflight_command_at < start && cycle < start + 200) begin
      @(driven);
    end
    first_at = cycle;
    while (cycle < first_at + INFLIGHT_WINDOW) begin
      @(driven);
      lost += int'(inflight_slot_lost(port, fallback, name));
    end

    // Drain and judge by the classes due
    qm.stop_refills();
    while ((qm.waiting() > 0 || sb.backlogged() > 0) && cycle < start + 1000) begin
      @(driven);
      lost += int'(inflight_slot_lost(port, 1'b0, name));
    end
    if (qm.waiting() > 0 || sb.backlogged() > 0) begin
      sb.fail(cycle, $sformatf("in flight, %s: %0d packets still queued", name, qm.waiting()));
    end

    // Check each packet left once
    listing = "";
    for (int c = 0; c < classes; c++) begin
      longint count;
      count = sb.ports[port].class_commands[session * CLASSES + c] - earlier[c];
      if (count != 1) begin
        sb.fail(cycle, $sformatf("in flight, %s: session %0d class %0d served %0d times, once expected", name, session,
                                 c, count));
      end
      listing = $sformatf("%s, class %0d recorded at %0d and sent at %0d", listing, c, inflight_recorded_at[c],
                          inflight_served_at[c]);
    end
    note($sformatf("%s: sweep from %0d, first command at %0d%s, %0d %s lost", name, start, first_at, listing,
                   lost, either(lost == 1, "slot", "slots")));
  endtask

  // Hold the queue manager to a fixed latency, the lanes open and the MACs
  // at their usual buffer
  function automatic void steady_agents();
    stall_percent = 0;
    slot_watch = '0;
    qm.jitter = 0;
    qm.idle_percent = 0;
    qm.noise_percent = 0;
    qm.refill_delay = 0;
    qm.end_delay = 0;
    qm.junk.delete();
    for (int p = 0; p < PORTS; p++) begin
      mac[p].manual = 1'b0;
      mac[p].buffer_size = 16384;
    end
  endfunction

  // A further test in the same simulation, after both resets, with the
  // statistics cleared. Tables keep what the tests before it wrote.
  task automatic follow_test(string name);
    note($sformatf("test %s done with %0d checks failed; both resets, then test %s", test_name, sb.errors, name));
    test_name = name;
    steady_agents();
    prepare_agents(name);
    power_up();
    for (int p = 0; p < PORTS; p++) begin
      sb.ports[p].clear_statistics(cycle);
    end
    starve_bound = 4000;
    run_test(name);
  endtask

  // Profile 0 is fast, profile 1 opens only the excess pass. The session's
  // subscriber and the fallback's group get fast trees.
  task automatic configure_inflight();
    int port;
    bit [63:0] fast;
    bit [63:0] excess_only;
    port = INFLIGHT_PORT;
    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
    excess_only = profile_word(0, FAST_RATE, 0, 1023);

    steady_agents();
    starve_bound = 4000;

    // Configure both trees
    set_port_enable(6'(1 << port));
    set_profile(port, 0, fast);
    set_profile(port, 1, excess_only);
    fast_tree(port, INFLIGHT_SUBSCRIBER / SUBSCRIBERS_PER_GROUP, 1);
    fast_tree(port, INFLIGHT_GROUP, 1);
    for (int s = SUBSCRIBERS_PER_GROUP * INFLIGHT_GROUP; s < SUBSCRIBERS_PER_GROUP * (INFLIGHT_GROUP + 1); s++) begin
      set_child(port, s, child_word(0, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    end
    inflight_port = port;
    inflight_session = 2 * INFLIGHT_SUBSCRIBER;
  endtask

  task automatic test_inflight();
    int port;
    int lost;
    int lost_total;
    int lost_case;
    int first;
    int last;
    string listing;
    string summary [$];
    port = INFLIGHT_PORT;
    configure_inflight();

    lost_total = 0;
    for (int excess = 0; excess < 2; excess++) begin
      set_child(port, INFLIGHT_SUBSCRIBER, child_word(0, excess, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
      for (int fallback = 1; fallback >= 0; fallback--) begin
        for (int classes = 1; classes <= 2; classes++) begin
          first = classes == 1 ? INFLIGHT_OFFSETS / 2 - 2 : 0;
          last = classes == 1 ? INFLIGHT_OFFSETS / 2 + 1 : INFLIGHT_OFFSETS - 1;
          listing = "";
          lost_case = 0;
          for (int offset = first; offset <= last; offset++) begin
            inflight_trial(excess == 1, fallback == 1, classes, classes - 1, offset,
                           $sformatf("%s, offset %0d", inflight_case_name(excess == 1, fallback == 1, classes), offset),
                           lost);
            if (lost > 0) begin
              listing = $sformatf("%s %0d", listing, offset);
            end
            lost_case += lost;
          end
          summary.push_back($sformatf("%s: %0d trials, %0d slots lost%s%s",
                                      inflight_case_name(excess == 1, fallback == 1, classes),
                                      last - first + 1, lost_case, either(lost_case > 0, " at offsets", ""), listing));
          lost_total += lost_case;
        end
      end
    end
    inflight_port = -1;
    foreach (summary[i]) begin
      note(summary[i]);
    end
    $display("FIGURE inflight_lost_slots %0d", lost_total);
  endtask

  // Weight-0 classes beside weighted ones in the session of the in-flight
  // trials. The masks of the search count classes, not weights, so they can
  // keep the session in while the decisions ahead take its weighted classes,
  // and the decision behind them then draws nothing. Set 0 gives classes 0
  // and 1 weight 1 and class 2 weight 0, set 1 gives class 0 weight 1 and
  // class 1 weight 0; each is tried with the record at the trial's offset on
  // its weight-0 class and on a weighted class.
  localparam int WEIGHT0_SETS = 2;
  localparam int WEIGHT0_CLASSES [WEIGHT0_SETS] = '{3, 2};
  localparam int WEIGHT0_WATCHDOG = 200000;

  // Class weights of the session, 1 but for the weight-0 class. Class 3
  // keeps weight 1 for the decision that closes the committed bucket.
  function automatic bit [11:0] weight0_classes(int zero_class);
    bit [11:0] field;
    field = 12'o1111;
    field[3 * zero_class +: 3] = 3'd0;
    return field;
  endfunction

  function automatic string weight0_case_name(bit excess, bit fallback, int set, bit late_weighted);
    string weights;
    weights = "";
    for (int c = 0; c < WEIGHT0_CLASSES[set]; c++) begin
      weights = $sformatf("%s %0d", weights, c < WEIGHT0_CLASSES[set] - 1 ? 1 : 0);
    end
    return $sformatf("%s pass, %s, weights%s, %s class late", either(excess, "excess", "committed"),
                     either(fallback, "fallback", "no fallback"), weights,
                     either(late_weighted, "weighted", "weight-0"));
  endfunction

  task automatic test_weight0();
    int port;
    int lost;
    int lost_total;
    int lost_case;
    int classes;
    int late_class;
    int trials [WEIGHT0_SETS];
    int lost_set [WEIGHT0_SETS];
    string case_name;
    string listing;
    string summary [$];
    port = INFLIGHT_PORT;
    configure_inflight();

    lost_total = 0;
    trials = '{0, 0};
    lost_set = '{0, 0};
    for (int excess = 0; excess < 2; excess++) begin
      for (int set = 0; set < WEIGHT0_SETS; set++) begin
        classes = WEIGHT0_CLASSES[set];
        set_child(port, INFLIGHT_SUBSCRIBER, child_word(0, excess, 1, 1'b1, 1'b1, 1, 1, 1, weight0_classes(classes - 1),
                                                        12'o1111, 1'b1));
        for (int fallback = 1; fallback >= 0; fallback--) begin
          for (int late_weighted = 0; late_weighted < 2; late_weighted++) begin
            late_class = classes - 1 - late_weighted;
            case_name = weight0_case_name(excess == 1, fallback == 1, set, late_weighted == 1);
            note($sformatf("%s: %0d trials", case_name, INFLIGHT_OFFSETS));
            listing = "";
            lost_case = 0;
            for (int offset = 0; offset < INFLIGHT_OFFSETS; offset++) begin
              inflight_trial(excess == 1, fallback == 1, classes, late_class, offset,
                             $sformatf("%s, offset %0d", case_name, offset), lost);
              if (lost > 0) begin
                listing = $sformatf("%s %0d", listing, offset);
              end
              lost_case += lost;
            end
            summary.push_back($sformatf("%s: %0d trials, %0d slots lost%s%s", case_name, INFLIGHT_OFFSETS, lost_case,
                                        either(lost_case > 0, " at offsets", ""), listing));
            trials[set] += INFLIGHT_OFFSETS;
            lost_set[set] += lost_case;
            lost_total += lost_case;
          end
        end
      end
    end
    inflight_port = -1;
    foreach (summary[i]) begin
      note(summary[i]);
    end
    for (int set = 0; set < WEIGHT0_SETS; set++) begin
      note($sformatf("%0d classes, one of weight 0: %0d trials, %0d slots lost", WEIGHT0_CLASSES[set], trials[set],
                     lost_set[set]));
    end
    note($sformatf("%0d slots left empty without a fallback under the weight-0 rule of the class draw, not counted",
                   weight_rule_slots));
    $display("FIGURE weight0_lost_slots %0d", lost_total);
  endtask

  // Group excess shares

  // Close the committed buckets of a subscriber and its sessions, which
  // stay closed at committed rate 0, and empty their peak buckets
  task automatic excess_only_subscriber(int port, int subscriber);
    preset_node(port, subscriber, -1, 0, 1'b1);
    preset_node(port, SUBSCRIBERS + 2 * subscriber, -1, 0, 1'b1);
    preset_node(port, SUBSCRIBERS + 2 * subscriber + 1, -1, 0, 1'b1);
  endtask

  // Groups 0 and 1 of weights 1 and 4, four subscribers each, every class
  // backlogged with 1,500-byte packets and every committed bucket closed.
  // With qm_cmd_ready high one cycle in 40, decisions come one at a time.
  // Each group's bytes must be within a tenth of its share, two quanta and
  // two packets of the port's bytes.
  localparam int GROUP_WINDOW = 16000;

  task automatic test_group_weights();
    bit [63:0] excess_only;
    int weight [2];
    longint group_bytes [2];
    longint sums [2];
    real expected;
    real margin;
    steady_agents();
    starve_bound = 0;
    weight = '{1, 4};
    sums = '{0, 0};
    excess_only = profile_word(0, FAST_RATE, 0, 1023);
    set_port_enable(6'h00);

    // Configure both groups on every port
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 1, excess_only);
      for (int g = 0; g < 2; g++) begin
        set_group(p, g, 0, FAST_RATE, 0, 1023, weight[g], 1'b1);
        for (int i = 0; i < 4; i++) begin
          int subscriber;
          subscriber = g * SUBSCRIBERS_PER_GROUP + i;
          set_child(p, subscriber, child_word(1, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
          excess_only_subscriber(p, subscriber);
          for (int q = 0; q < 2; q++) begin
            for (int c = 0; c < CLASSES; c++) begin
              add_packets(p, 2 * subscriber + q, c, 8, 1500, 1500);
            end
          end
        end
      end
    end

    // Run decisions one at a time
    ready_period = 40;
    set_port_enable(6'h3f);
    for (int p = 0; p < PORTS; p++) begin
      wait_commands(p, 16, 4000);
    end
    for (int p = 0; p < PORTS; p++) begin
      sb.ports[p].clear_statistics(cycle);
    end
    note($sformatf("measuring group bytes over %0d cycles", GROUP_WINDOW));
    wait_cycles(GROUP_WINDOW);

    // Check each group's share
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < 2; g++) begin
        group_bytes[g] = 0;
        for (int session = 2 * g * SUBSCRIBERS_PER_GROUP; session < 2 * g * SUBSCRIBERS_PER_GROUP + 8; session++) begin
          group_bytes[g] += sb.ports[p].session_bytes[session];
        end
        sums[g] += group_bytes[g];
      end
      note($sformatf("port %0d: group 0 %0d bytes, group 1 %0d bytes", p, group_bytes[0], group_bytes[1]));
      if (sb.ports[p].excess_commands != sb.ports[p].commands) begin
        sb.fail(cycle, $sformatf("port %0d: committed commands at committed rate 0", p));
      end
      for (int g = 0; g < 2; g++) begin
        expected = real'(group_bytes[0] + group_bytes[1]) * real'(weight[g]) / 5.0;
        margin = 0.1 * expected + 2.0 * 256.0 * weight[g] + 2.0 * 1500.0;
        if (!near(real'(group_bytes[g]), expected, margin)) begin
          sb.fail(cycle, $sformatf("port %0d group %0d of weight %0d got %0d bytes, expected %.0f within %.0f", p, g,
                                   weight[g], group_bytes[g], expected, margin));
        end
      end
    end
    note($sformatf("every port: group 0 %0d bytes, group 1 %0d bytes", sums[0], sums[1]));
    $display("FIGURE group_weight_ratio %.2f", real'(sums[1]) / real'(sums[0] > 0 ? sums[0] : 1));
    ready_period = 0;
  endtask

  // Subscriber and session shares at full rate

  // One group of eight subscribers, two sessions each, every class kept
  // backlogged at the queue manager with 64-byte packets. Case 0 gives the
  // subscribers weights 1 and 8 in turn; case 1 gives every subscriber
  // weight 8 and its sessions 1 and 8. A node's bytes must be within a tenth
  // of its share, two quanta and two packets of its parent's bytes, the
  // bytes of the weight-8 nodes must be 7 to 9.2 times those of the weight-1
  // nodes, and the port must keep 99% of one decision every two cycles.
  localparam int MEMBER_WINDOW = 4001;

  task automatic member_case(int index, output real heavy_ratio);
    bit [63:0] excess_only;
    int sub_weight [8];
    int session_weight [2];
    longint heavy;
    longint light;
    longint earlier [PORTS];
    excess_only = profile_word(0, FAST_RATE, 0, 1023);
    for (int i = 0; i < 8; i++) begin
      sub_weight[i] = index == 0 && i % 2 == 0 ? 1 : 8;
    end
    session_weight = index == 0 ? '{1, 1} : '{1, 8};
    set_port_enable(6'h00);

    // Configure the tree and keep every class backlogged
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 1, excess_only);
      set_group(p, 0, 0, FAST_RATE, 0, 1023, 1, 1'b1);
      for (int i = 0; i < 8; i++) begin
        set_child(p, i, child_word(1, 1, 1, 1'b1, 1'b1, sub_weight[i], session_weight[0], session_weight[1],
                                   12'o1111, 12'o1111, 1'b1));
        excess_only_subscriber(p, i);
      end
      for (int session = 0; session < 16; session++) begin
        for (int c = 0; c < CLASSES; c++) begin
          qm.refill[key_of(p, session, c)] = 1'b1;
          qm.refill_length[key_of(p, session, c)] = 64;
          add_packets(p, session, c, 4, 64, 64);
        end
      end
    end
    set_port_enable(6'h3f);

    // Warm up for 2,000 cycles, because the counts of case 1 go on from case 0
    wait_cycles(2000);
    for (int p = 0; p < PORTS; p++) begin
      sb.ports[p].clear_statistics(cycle);
      earlier[p] = port_commands(p);
    end
    note($sformatf("case %0d: measuring shares over %0d cycles", index, MEMBER_WINDOW));
    wait_cycles(MEMBER_WINDOW);

    // Check shares and the decision rate
    heavy = 0;
    light = 0;
    for (int p = 0; p < PORTS; p++) begin
      longint total;
      longint decisions;
      total = sb.ports[p].bytes;
      decisions = port_commands(p) - earlier[p];
      if (decisions < longint'(0.99 * MEMBER_WINDOW / 2)) begin
        sb.fail(cycle, $sformatf("port %0d: %0d decisions in %0d cycles", p, decisions, MEMBER_WINDOW));
      end
      for (int i = 0; i < 8; i++) begin
        longint sub_bytes;
        real expected;
        real margin;
        sub_bytes = sb.ports[p].session_bytes[2 * i] + sb.ports[p].session_bytes[2 * i + 1];
        if (index == 0) begin
          expected = real'(total) * real'(sub_weight[i]) / 36.0;
          margin = 0.1 * expected + 2.0 * 256.0 * sub_weight[i] + 2.0 * 64.0;
          if (!near(real'(sub_bytes), expected, margin)) begin
            sb.fail(cycle, $sformatf("port %0d subscriber %0d of weight %0d got %0d of %0d bytes, expected %.0f", p,
                                     i, sub_weight[i], sub_bytes, total, expected));
          end
          if (sub_weight[i] == 8) heavy += sub_bytes;
          else light += sub_bytes;
          continue;
        end
        for (int q = 0; q < 2; q++) begin
          expected = real'(sub_bytes) * real'(session_weight[q]) / 9.0;
          margin = 0.1 * expected + 2.0 * 256.0 * session_weight[q] + 2.0 * 64.0;
          if (!near(real'(sb.ports[p].session_bytes[2 * i + q]), expected, margin)) begin
            sb.fail(cycle, $sformatf("port %0d session %0d of weight %0d got %0d of %0d bytes, expected %.0f", p,
                                     2 * i + q, session_weight[q], sb.ports[p].session_bytes[2 * i + q], sub_bytes,
                                     expected));
          end
        end
        heavy += sb.ports[p].session_bytes[2 * i + 1];
        light += sb.ports[p].session_bytes[2 * i];
      end
      note($sformatf("port %0d: %0d bytes in %0d decisions", p, total, decisions));
    end
    heavy_ratio = real'(heavy) / real'(light > 0 ? light : 1);
    note($sformatf("case %0d: %0d bytes of weight 8, %0d of weight 1, ratio %.2f", index, heavy, light, heavy_ratio));
    if (heavy_ratio < 7.0 || heavy_ratio > 9.2) begin
      sb.fail(cycle, $sformatf("case %0d: weight-8 nodes got %.2f times the bytes of weight-1 nodes, expected 7 to 9.2",
                               index, heavy_ratio));
    end
    finish_test(6'h3f, 8000);
  endtask

  task automatic test_member_weights();
    real ratio [2];
    steady_agents();
    qm.jitter = 3;
    member_case(0, ratio[0]);
    member_case(1, ratio[1]);
    $display("FIGURE member_weight_ratios %.2f %.2f", ratio[0], ratio[1]);
  endtask

  // Group shares with every class often in flight

  // Groups 0 to 7 of every port, of excess weights 8 and 1 in turn, each
  // with one subscriber and one session of weight 1, the eight sessions in
  // the four session banks. Every class is kept backlogged at the queue
  // manager with 64-byte packets at a latency of 8 to 11 cycles, so a group
  // often has all its classes in flight. After a warm-up each port must make
  // at least 99% of one command every two cycles, and the bytes of its
  // weight-8 groups must be 7 to 9.2 times those of its weight-1 groups.
  localparam int FLIGHT_WARMUP = 2000;
  localparam int FLIGHT_WINDOW = 4000;
  localparam real FLIGHT_LOWEST = 7.0;
  localparam real FLIGHT_HIGHEST = 9.2;

  function automatic int flight_session(int group);
    return 2 * (group * SUBSCRIBERS_PER_GROUP + group % 2) + (group / 2) % 2;
  endfunction

  task automatic test_flight_groups();
    bit [63:0] excess_only;
    longint heavy;
    longint light;
    longint fewest;
    steady_agents();
    qm.jitter = 3;
    excess_only = profile_word(0, FAST_RATE, 0, 1023);
    set_port_enable(6'h00);

    // Configure eight groups of one session each on every port
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 1, excess_only);
      for (int g = 0; g < 8; g++) begin
        int session;
        session = flight_session(g);
        set_group(p, g, 0, FAST_RATE, 0, 1023, g % 2 == 0 ? 8 : 1, 1'b1);
        set_child(p, session / 2, child_word(1, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
        excess_only_subscriber(p, session / 2);
        for (int c = 0; c < CLASSES; c++) begin
          qm.refill[key_of(p, session, c)] = 1'b1;
          qm.refill_length[key_of(p, session, c)] = 64;
          add_packets(p, session, c, 4, 64, 64);
        end
      end
    end
    note($sformatf("sessions %0d, %0d, %0d, %0d, %0d, %0d, %0d and %0d in groups 0 to 7", flight_session(0),
                   flight_session(1), flight_session(2), flight_session(3), flight_session(4), flight_session(5),
                   flight_session(6), flight_session(7)));

    // Warm up, then count bytes by group
    set_port_enable(6'h3f);
    wait_cycles(FLIGHT_WARMUP);
    for (int p = 0; p < PORTS; p++) begin
      sb.ports[p].clear_statistics(cycle);
    end
    note($sformatf("measuring group bytes over %0d cycles", FLIGHT_WINDOW));
    wait_cycles(FLIGHT_WINDOW);

    // Check the rate and the shares of every port
    heavy = 0;
    light = 0;
    fewest = -1;
    for (int p = 0; p < PORTS; p++) begin
      longint port_heavy;
      longint port_light;
      real ratio;
      port_heavy = 0;
      port_light = 0;
      for (int g = 0; g < 8; g++) begin
        if (g % 2 == 0) port_heavy += sb.ports[p].session_bytes[flight_session(g)];
        else port_light += sb.ports[p].session_bytes[flight_session(g)];
      end
      heavy += port_heavy;
      light += port_light;
      ratio = real'(port_heavy) / real'(port_light > 0 ? port_light : 1);
      note($sformatf("port %0d: %0d commands, %0d bytes of weight 8 and %0d of weight 1, ratio %.2f", p,
                     port_commands(p), port_heavy, port_light, ratio));
      if (fewest < 0 || port_commands(p) < fewest) begin
        fewest = port_commands(p);
      end
      if (port_commands(p) < longint'(0.99 * FLIGHT_WINDOW / 2)) begin
        sb.fail(cycle, $sformatf("port %0d: %0d commands in %0d cycles, %0d expected", p, port_commands(p),
                                 FLIGHT_WINDOW, FLIGHT_WINDOW / 2));
      end
      if (sb.ports[p].excess_commands != sb.ports[p].commands) begin
        sb.fail(cycle, $sformatf("port %0d: committed commands at committed rate 0", p));
      end
      if (ratio < FLIGHT_LOWEST || ratio > FLIGHT_HIGHEST) begin
        sb.fail(cycle, $sformatf("port %0d: groups of weight 8 got %.2f times the bytes of weight 1, expected %.1f to %.1f",
                                 p, ratio, FLIGHT_LOWEST, FLIGHT_HIGHEST));
      end
    end
    note($sformatf("every port: %0d bytes of weight 8, %0d of weight 1", heavy, light));
    $display("FIGURE flight_group_ratio %.2f", real'(heavy) / real'(light > 0 ? light : 1));
    $display("FIGURE flight_group_fewest_commands %0d", fewest);
    finish_test(6'h3f, 8000);
  endtask

  // Peak refill beside a slow committed bucket

  // Session 10 of port 0: committed rate 3 units, peak rate 31,651 units,
  // bursts 1,023. After a NODE preset of 50,000 and 20,000 tokens and a
  // wait, one 1,000-byte packet is served in the committed pass and NODE is
  // read. The peak bucket must hold the preset plus its refill over the
  // ticks from the preset to the decision, less the packet. The ticks are
  // bounded by the preset's access and the command's cycle less the
  // latency window, so the bounds are one tick and one byte wider.
  //
  // Then the same session at committed rate 200 and peak rate 2,000 units
  // (0.05 and 0.5 byte a tick) is served 2,400 packets of one byte in its
  // four classes, so that its node is read two or three times a tick. Each
  // bucket must hold the preset less the bytes served plus its rate times
  // the ticks between the two stamps to within a byte, although a single
  // refill gains less than one unit of the bucket.
  localparam int SLOW_SESSION = 10;
  localparam int SLOW_COMMITTED_RATE = 3;
  localparam int SLOW_PEAK_RATE = 31651;
  localparam int SLOW_TICKS [2] = '{170, 330};
  localparam int READS_COMMITTED_RATE = 200;
  localparam int READS_PEAK_RATE = 2000;
  localparam int READS_PACKETS = 600;

  task automatic slow_refill_trial(int ticks, output longint shortfall);
    int node;
    longint preset_start;
    longint preset_end;
    longint served_at;
    longint count;
    longint excess;
    longint low_ticks;
    longint high_ticks;
    longint low;
    longint high;
    longint tokens [2];
    bit [63:0] word;
    node = SUBSCRIBERS + SLOW_SESSION;
    preset_start = cycle;
    preset_node(0, node, 50000, 20000, 1'b1);
    preset_end = cycle;
    read_node(0, node, word);
    note($sformatf("NODE[%0d] preset at tick %0d: %0d and %0d tokens", node, word[59:36], $signed(word[17:0]),
                   $signed(word[35:18])));
    while (cycle < preset_start + 16 * ticks) begin
      @(driven);
    end
    count = sb.ports[0].session_commands[SLOW_SESSION];
    excess = sb.ports[0].excess_commands;
    add_packets(0, SLOW_SESSION, 0, 1, 1000, 1000);
    while (sb.ports[0].session_commands[SLOW_SESSION] == count && cycle < preset_start + 16 * ticks + 2000) begin
      @(driven);
    end
    served_at = sb.ports[0].session_last[SLOW_SESSION];
    if (sb.ports[0].excess_commands != excess) begin
      sb.fail(cycle, "the packet was served in the excess pass");
    end
    read_node(0, node, word);
    tokens[0] = longint'($signed(word[17:0]));
    tokens[1] = longint'($signed(word[35:18]));

    // Check the peak bucket against the refill since the preset
    low_ticks = (served_at - sb.window - preset_end) / TICK_CYCLES - 1;
    high_ticks = (served_at - preset_start) / TICK_CYCLES + 1;
    low = 19000 + longint'(SLOW_PEAK_RATE) * low_ticks / 4096 - 1;
    high = 19000 + longint'(SLOW_PEAK_RATE) * high_ticks / 4096 + 1;
    note($sformatf("served %0d ticks after the preset; NODE[%0d] stamp %0d, %0d committed and %0d peak tokens, %0d to %0d expected",
                   (served_at - preset_start) / TICK_CYCLES, node, word[59:36], tokens[0], tokens[1], low, high));
    shortfall = low - tokens[1];
    if (tokens[1] < low || tokens[1] > high) begin
      sb.fail(cycle, $sformatf("peak bucket holds %0d tokens after %0d ticks, expected %0d to %0d", tokens[1],
                               (served_at - preset_start) / TICK_CYCLES, low, high));
    end
    if (tokens[0] < 48999 || tokens[0] > 49001) begin
      sb.fail(cycle, $sformatf("committed bucket holds %0d tokens, expected 49,000 and a byte", tokens[0]));
    end
  endtask

  task automatic frequent_reads_trial(output longint loss [2]);
    int node;
    int rate [2];
    longint start;
    longint count;
    longint bytes;
    longint excess;
    longint ticks;
    longint expected;
    longint tokens;
    bit [63:0] word;
    bit [63:0] preset;
    node = SUBSCRIBERS + SLOW_SESSION;
    rate[0] = READS_COMMITTED_RATE;
    rate[1] = READS_PEAK_RATE;
    set_profile(0, 2, profile_word(rate[0], rate[1], 1023, 1023));
    preset_node(0, node, 50000, 50000, 1'b1);
    read_node(0, node, preset);
    count = sb.ports[0].session_commands[SLOW_SESSION];
    bytes = sb.ports[0].session_bytes[SLOW_SESSION];
    excess = sb.ports[0].excess_commands;
    start = cycle;
    for (int c = 0; c < CLASSES; c++) begin
      add_packets(0, SLOW_SESSION, c, READS_PACKETS, 1, 1);
    end
    while (sb.ports[0].session_commands[SLOW_SESSION] < count + CLASSES * READS_PACKETS && cycle < start + 100000) begin
      @(driven);
    end
    wait_cycles(200);
    if (sb.ports[0].excess_commands != excess) begin
      sb.fail(cycle, "a one-byte packet was served in the excess pass");
    end
    read_node(0, node, word);
    count = sb.ports[0].session_commands[SLOW_SESSION] - count;
    bytes = sb.ports[0].session_bytes[SLOW_SESSION] - bytes;
    ticks = longint'(24'(word[59:36] - preset[59:36]));
    note($sformatf("%0d one-byte packets in %0d ticks from stamp %0d to %0d", count, ticks, preset[59:36],
                   word[59:36]));

    // Check each bucket against its rate over the ticks between the stamps
    for (int b = 0; b < 2; b++) begin
      tokens = longint'($signed(b == 0 ? word[17:0] : word[35:18]));
      expected = 50000 - bytes + longint'(rate[b]) * ticks / 4096;
      loss[b] = expected - tokens;
      note($sformatf("%s bucket: %0d tokens, %0d expected", b == 0 ? "committed" : "peak", tokens, expected));
      if (tokens < expected - 1 || tokens > expected + 1) begin
        sb.fail(cycle, $sformatf("%s bucket holds %0d tokens after %0d packets in %0d ticks, expected %0d",
                                 b == 0 ? "committed" : "peak", tokens, count, ticks, expected));
      end
    end
  endtask

  task automatic test_slow_refill();
    bit [63:0] fast;
    longint shortfall;
    longint worst;
    longint loss [2];
    steady_agents();
    starve_bound = 0;
    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
    set_port_enable(6'h01);
    set_profile(0, 0, fast);
    set_profile(0, 2, profile_word(SLOW_COMMITTED_RATE, SLOW_PEAK_RATE, 1023, 1023));
    fast_tree(0, SLOW_SESSION / 2 / SUBSCRIBERS_PER_GROUP, 1);
    set_child(0, SLOW_SESSION / 2, child_word(0, 2, 2, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    worst = 0;
    foreach (SLOW_TICKS[i]) begin
      slow_refill_trial(SLOW_TICKS[i], shortfall);
      if (shortfall > worst) worst = shortfall;
    end
    $display("FIGURE slow_refill_peak_shortfall %0d", worst);
    frequent_reads_trial(loss);
    $display("FIGURE slow_refill_committed_loss %0d", loss[0]);
    $display("FIGURE slow_refill_peak_loss %0d", loss[1]);
    finish_test(6'h01, 2000);
  endtask

  // A bucket closed again after a preset

  // Session 12 of port 0: committed rate 2 bytes a tick, burst 64, excess
  // weight 0, 6,000-byte packets. The first packet leaves the committed
  // bucket 6,000 bytes in debt, a preset of 3,000 tokens opens it while it is
  // parked, and the second leaves it at most 3,000 bytes in debt. The third
  // must then leave no earlier than the debt's wait and no later than 1/8 of
  // it plus one tick after, both widened by the latency window.
  localparam int REPARK_SESSION = 12;

  task automatic test_preset_repark();
    bit [63:0] fast;
    int node;
    longint first_at;
    longint preset_start;
    longint second_at;
    longint third_at;
    longint wait_ticks;
    longint earliest;
    longint latest;
    steady_agents();
    starve_bound = 0;
    node = SUBSCRIBERS + REPARK_SESSION;
    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
    set_port_enable(6'h01);
    set_profile(0, 0, fast);
    set_profile(0, 3, profile_word(8192, FAST_RATE, 64, 1023));
    fast_tree(0, REPARK_SESSION / 2 / SUBSCRIBERS_PER_GROUP, 1);
    set_child(0, REPARK_SESSION / 2, child_word(0, 3, 3, 1'b1, 1'b1, 1, 0, 0, 12'o1111, 12'o1111, 1'b1));
    preset_node(0, node, 0, 60000, 1'b1);
    add_packets(0, REPARK_SESSION, 0, 3, 6000, 6000);

    // Close the bucket, then preset it open while it is parked
    wait_commands(0, 1, 2000);
    first_at = sb.ports[0].session_last[REPARK_SESSION];
    while (cycle < first_at + 300) begin
      @(driven);
    end
    preset_start = cycle;
    preset_node(0, node, 3000, 60000, 1'b1);
    wait_commands(0, 2, 2000);
    second_at = sb.ports[0].session_last[REPARK_SESSION];

    // Wait for the third packet by the bound of its wait
    wait_ticks = (3000 - 2 * ((second_at - preset_start) / TICK_CYCLES + 1)) / 2;
    earliest = second_at - sb.window + TICK_CYCLES * wait_ticks;
    latest = second_at + TICK_CYCLES * (1500 + 1500 / 8 + 1) + sb.window;
    note($sformatf("first packet at %0d, preset at %0d, second at %0d; third due from %0d to %0d", first_at,
                   preset_start, second_at, earliest, latest));
    while (port_commands(0) < 3 && cycle <= latest) begin
      @(driven);
    end
    if (port_commands(0) < 3) begin
      sb.fail(cycle, $sformatf("third packet not served %0d ticks after the second closing, bound %0d ticks",
                               (cycle - second_at) / TICK_CYCLES, (latest - second_at) / TICK_CYCLES));
      while (port_commands(0) < 3 && cycle < second_at + 16 * 3200) begin
        @(driven);
      end
    end
    third_at = sb.ports[0].session_last[REPARK_SESSION];
    if (port_commands(0) >= 3) begin
      note($sformatf("third packet %0d ticks after the second closing", (third_at - second_at) / TICK_CYCLES));
      if (third_at < earliest) begin
        sb.fail(cycle, $sformatf("third packet %0d ticks after the second closing, before its wait of %0d ticks",
                                 (third_at - second_at) / TICK_CYCLES, wait_ticks));
      end
    end
    $display("FIGURE preset_repark_ticks %0d", (third_at - second_at) / TICK_CYCLES);
  endtask

  // Five buckets closed again after presets, all while listed, on port 0.
  // Sessions 12, 14 and 16 close their committed buckets as in the case
  // above (3,000 ticks, then 1,500 after a preset of 3,000 tokens), and
  // sessions 20 and 22 their peak buckets (4 bytes a tick, 2,000 ticks for
  // 8,000 bytes, then 1,000 after a preset of 4,000 tokens). All five are
  // parked again before the first of their listed entries comes due, and
  // each third packet must come within the wake bound of its new park.
  localparam int REPARK_COMMITTED [3] = '{12, 14, 16};
  localparam int REPARK_PEAK [2] = '{20, 22};

  task automatic test_listed_reparks();
    int sessions [5];
    longint second_at [5];
    longint late [5];
    longint worst;
    int watchers_left;
    steady_agents();
    starve_bound = 0;
    foreach (REPARK_COMMITTED[i]) begin
      sessions[i] = REPARK_COMMITTED[i];
    end
    foreach (REPARK_PEAK[i]) begin
      sessions[3 + i] = REPARK_PEAK[i];
    end
    set_port_enable(6'h01);
    set_profile(0, 0, profile_word(FAST_RATE, FAST_RATE, 1023, 1023));
    set_profile(0, 3, profile_word(8192, FAST_RATE, 64, 1023));
    set_profile(0, 7, profile_word(FAST_RATE, 16384, 1023, 64));
    foreach (REPARK_COMMITTED[i]) begin
      fast_tree(0, REPARK_COMMITTED[i] / 2 / SUBSCRIBERS_PER_GROUP, 1);
      set_child(0, REPARK_COMMITTED[i] / 2, child_word(0, 3, 3, 1'b1, 1'b1, 1, 0, 0, 12'o1111, 12'o1111, 1'b1));
      preset_node(0, SUBSCRIBERS + REPARK_COMMITTED[i], 0, 60000, 1'b1);
      add_packets(0, REPARK_COMMITTED[i], 0, 3, 6000, 6000);
    end
    foreach (REPARK_PEAK[i]) begin
      fast_tree(0, REPARK_PEAK[i] / 2 / SUBSCRIBERS_PER_GROUP, 1);
      set_child(0, REPARK_PEAK[i] / 2, child_word(0, 7, 7, 1'b1, 1'b1, 1, 0, 0, 12'o1111, 12'o1111, 1'b1));
      preset_node(0, SUBSCRIBERS + REPARK_PEAK[i], 60000, 0, 1'b1);
      add_packets(0, REPARK_PEAK[i], 0, 3, 8000, 8000);
    end

    // Close all five, then open them with presets while they are listed
    foreach (sessions[i]) begin
      wait_service(0, sessions[i], 0, 4000, "first packet");
    end
    wait_cycles(300);
    foreach (REPARK_COMMITTED[i]) begin
      preset_node(0, SUBSCRIBERS + REPARK_COMMITTED[i], 3000, 60000, 1'b1);
    end
    foreach (REPARK_PEAK[i]) begin
      preset_node(0, SUBSCRIBERS + REPARK_PEAK[i], 60000, 4000, 1'b1);
    end
    foreach (sessions[i]) begin
      wait_service(0, sessions[i], 1, 2000, "packet after the preset");
      second_at[i] = sb.ports[0].session_last[sessions[i]];
    end
    note($sformatf("sessions %0d, %0d, %0d, %0d and %0d parked again by %0d", sessions[0], sessions[1], sessions[2],
                   sessions[3], sessions[4], cycle));

    // Each third packet by the bound of its new wait, or else by its old entry
    watchers_left = 5;
    foreach (sessions[i]) begin
      automatic int s = i;
      fork
        begin
          longint open_at;
          open_at = session_opens_at(0, sessions[s]);
          wait_wake(0, sessions[s], second_at[s]);
          while (sb.ports[0].session_commands[sessions[s]] < 3 && cycle < open_at + 16 * 2200) begin
            @(driven);
          end
          late[s] = (sb.ports[0].session_last[sessions[s]] - open_at) / TICK_CYCLES;
          note($sformatf("session %0d: third packet %0d ticks after the second closing, %0d ticks after it opens",
                         sessions[s], (sb.ports[0].session_last[sessions[s]] - second_at[s]) / TICK_CYCLES, late[s]));
          watchers_left--;
        end
      join_none
    end
    while (watchers_left > 0) begin
      @(driven);
    end
    worst = 0;
    foreach (late[i]) begin
      if (late[i] > worst) begin
        worst = late[i];
      end
    end
    $display("FIGURE listed_reparks_worst_late_ticks %0d", worst);
    finish_test(6'h01, 4000);
  endtask

  // Decision slots beside buckets parked again while listed

  // On every port, K sessions in subscribers 0 to K-1 (committed rate 2
  // bytes a tick, burst 64, excess weight 0, three 6,000-byte packets) close
  // their committed buckets 6,000 bytes in debt. Presets of 3,000 tokens
  // open them while listed, and their second packets park them again for
  // 1,500 ticks. The other sessions of subscribers 0 to 15 stay backlogged
  // with 64-byte packets, excess-only or committed-eligible. No old entry
  // and no new wake comes due in the window, so the port must make one
  // command every two cycles there, less one for the window's ends, one for
  // each refresh slot and one for each old entry that wakes inside it. Each
  // third packet must wait for its bucket's refill.
  localparam int REPARK_SUBSCRIBERS = 16;
  localparam int REPARK_MOST = 8;
  localparam int REPARK_SETTLE = 1500;
  localparam int REPARK_WINDOW = 4000;
  localparam int REPARK_TRIALS = 3;
  localparam int REPARK_COUNTS [REPARK_TRIALS] = '{8, 8, 3};
  localparam bit REPARK_COMMITTED_OTHERS [REPARK_TRIALS] = '{1'b0, 1'b1, 1'b0};

  function automatic int repark_slot_session(int index);
    return 2 * index + (index / 2) % 2;
  endfunction

  task automatic repark_trial(int reparked, bit committed_others, output longint fewest);
    longint first_at [PORTS][REPARK_MOST];
    longint preset_at [PORTS][REPARK_MOST];
    longint second_at [PORTS][REPARK_MOST];
    longint earliest [PORTS][REPARK_MOST];
    longint latest [PORTS][REPARK_MOST];
    longint earlier [PORTS];
    longint start;
    longint finish;
    longint last_due;
    longint soonest;
    int refresh_slots;
    int waiting;
    steady_agents();
    starve_bound = 0;
    set_port_enable(6'h00);

    // Configure subscribers 0 to 15 on every port
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 0, profile_word(FAST_RATE, FAST_RATE, 1023, 1023));
      set_profile(p, 1, profile_word(0, FAST_RATE, 0, 1023));
      set_profile(p, 3, profile_word(8192, FAST_RATE, 64, 1023));
      for (int g = 0; g <= (REPARK_SUBSCRIBERS - 1) / SUBSCRIBERS_PER_GROUP; g++) begin
        fast_tree(p, g, 1);
      end
      for (int i = 0; i < REPARK_SUBSCRIBERS; i++) begin
        int profile [2];
        int weight [2];
        profile = '{committed_others ? 0 : 1, committed_others ? 0 : 1};
        weight = '{1, 1};
        if (i < reparked) begin
          profile[repark_slot_session(i) % 2] = 3;
          weight[repark_slot_session(i) % 2] = 0;
        end
        set_child(p, i, child_word(0, profile[0], profile[1], 1'b1, 1'b1, 1, weight[0], weight[1], 12'o1111,
                                   12'o1111, 1'b1));
        for (int q = 0; q < 2; q++) begin
          int session;
          session = 2 * i + q;
          if (profile[q] == 3) begin
            preset_node(p, SUBSCRIBERS + session, 0, 60000, 1'b1);
            add_packets(p, session, 0, 3, 6000, 6000);
            continue;
          end
          if (!committed_others) begin
            preset_node(p, SUBSCRIBERS + session, -1, 0, 1'b1);
          end
          for (int c = 0; c < CLASSES; c++) begin
            qm.refill[key_of(p, session, c)] = 1'b1;
            qm.refill_length[key_of(p, session, c)] = 64;
            add_packets(p, session, c, 4, 64, 64);
          end
        end
      end
    end
    note($sformatf("K = %0d sessions a port parked again, the others %s", reparked,
                   committed_others ? "committed-eligible" : "excess-only"));

    // Close every K session's bucket, then open it with a preset while listed
    set_port_enable(6'h3f);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < reparked; i++) begin
        wait_service(p, repark_slot_session(i), 0, 4000, "first packet");
        first_at[p][i] = sb.ports[p].session_last[repark_slot_session(i)];
      end
    end
    wait_cycles(300);
    for (int i = 0; i < reparked; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        preset_at[p][i] = cycle;
        preset_node(p, SUBSCRIBERS + repark_slot_session(i), 3000, 60000, 1'b1);
      end
    end
    note("every K session preset to 3,000 committed tokens");

    // Count each port's commands in the window
    wait_cycles(REPARK_SETTLE);
    for (int p = 0; p < PORTS; p++) begin
      earlier[p] = port_commands(p);
      for (int i = 0; i < reparked; i++) begin
        int session;
        session = repark_slot_session(i);
        second_at[p][i] = sb.ports[p].session_last[session];
        if (sb.ports[p].session_commands[session] != 2) begin
          sb.fail(cycle, $sformatf("port %0d session %0d: %0d packets served before the window, 2 expected", p,
                                   session, sb.ports[p].session_commands[session]));
        end
      end
    end
    start = cycle;
    wait_cycles(REPARK_WINDOW);
    finish = cycle;

    // Allow for refresh slots and old entries in the window
    refresh_slots = 0;
    for (longint slot = release_at + REFRESH_CYCLES; slot < finish + 64; slot += REFRESH_CYCLES) begin
      if (slot + 64 >= start) refresh_slots++;
    end
    fewest = -1;
    for (int p = 0; p < PORTS; p++) begin
      longint commands;
      int old_wakes;
      old_wakes = 0;
      for (int i = 0; i < reparked; i++) begin
        if (first_at[p][i] + TICK_CYCLES * (3000 + 3000 / 8 + 1) + sb.window >= start
            && first_at[p][i] + TICK_CYCLES * (3000 - 1) - sb.window < finish) begin
          old_wakes++;
        end
      end
      commands = port_commands(p) - earlier[p];
      note($sformatf("port %0d: %0d commands in %0d cycles, %.2f cycles a decision", p, commands, REPARK_WINDOW,
                     real'(REPARK_WINDOW) / real'(commands > 0 ? commands : 1)));
      if (fewest < 0 || commands < fewest) begin
        fewest = commands;
      end
      if (commands < REPARK_WINDOW / 2 - 1 - refresh_slots - old_wakes) begin
        sb.fail(cycle, $sformatf("port %0d: %0d commands in %0d cycles beside %0d buckets parked again, at least %0d expected",
                                 p, commands, REPARK_WINDOW, reparked, REPARK_WINDOW / 2 - 1 - refresh_slots - old_wakes));
      end
    end

    // Wait for every third packet by the bound of its debt's wait
    last_due = cycle;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < reparked; i++) begin
        longint wait_ticks;
        wait_ticks = (3000 - 2 * ((second_at[p][i] - preset_at[p][i]) / TICK_CYCLES + 1)) / 2;
        earliest[p][i] = second_at[p][i] - sb.window + TICK_CYCLES * wait_ticks;
        latest[p][i] = second_at[p][i] + TICK_CYCLES * (1500 + 1500 / 8 + 1) + sb.window;
        if (latest[p][i] > last_due) last_due = latest[p][i];
      end
    end
    waiting = PORTS * reparked;
    while (waiting > 0 && cycle <= last_due) begin
      @(driven);
      waiting = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < reparked; i++) begin
          if (sb.ports[p].session_commands[repark_slot_session(i)] < 3) waiting++;
        end
      end
    end
    soonest = -1;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < reparked; i++) begin
        int session;
        longint third_at;
        session = repark_slot_session(i);
        third_at = sb.ports[p].session_last[session];
        if (soonest < 0 || third_at - earliest[p][i] < soonest) begin
          soonest = third_at - earliest[p][i];
        end
        if (sb.ports[p].session_commands[session] < 3 || third_at > latest[p][i]) begin
          sb.fail(cycle, $sformatf("port %0d session %0d: third packet not served by cycle %0d", p, session,
                                   latest[p][i]));
        end
        else if (third_at < earliest[p][i]) begin
          sb.fail(cycle, $sformatf("port %0d session %0d: third packet at %0d, %0d ticks before its refill allows",
                                   p, session, third_at, (earliest[p][i] - third_at) / TICK_CYCLES));
        end
      end
    end
    note($sformatf("third packets served at least %0d ticks after their refill allows", soonest / TICK_CYCLES));
    finish_test(6'h3f, 8000);
  endtask

  task automatic test_repark_slots();
    longint fewest [REPARK_TRIALS];
    for (int t = 0; t < REPARK_TRIALS; t++) begin
      if (t > 0) begin
        note("both resets before the next trial");
        power_up();
        for (int p = 0; p < PORTS; p++) begin
          sb.ports[p].clear_statistics(cycle);
        end
      end
      repark_trial(REPARK_COUNTS[t], REPARK_COMMITTED_OTHERS[t], fewest[t]);
    end
    $display("FIGURE repark_slots_commands %0d %0d %0d", fewest[0], fewest[1], fewest[2]);
  endtask

  // Groups of one subscriber at full rate

  // On every port, subscribers 0 to 7 of group 0 and one subscriber alone
  // in each of groups 1, 4, 8, 9, 10, 11, 13 and 15 (subscribers 8, 33, 64,
  // 77, 83, 91, 105 and 127 at 128 subscribers). Both sessions of each
  // keep all four classes backlogged at the queue manager with 64-byte
  // packets, every weight is 1, and the sessions have committed rate 0. A
  // run given +seed draws eight other subscribers, alone or in pairs, in
  // groups 1 to 15. Each port must make one command every two cycles over
  // the window, less half a percent, which leaves room for the window's
  // ends and a few turns passed at a deficit that the quantum cannot lift.
  localparam int LONE_SETTLE = 1800;
  localparam int LONE_WINDOW = 4001;
  localparam real LONE_SHARE = 0.995;
  localparam int LONE_GROUPS [8] = '{1, 4, 8, 9, 10, 11, 13, 15};
  localparam int LONE_OFFSETS [8] = '{0, 1, 0, 5, 3, 3, 1, 7};

  // Draw eight subscribers outside group 0, one or two a group
  function automatic void draw_lone_layout(ref int subscribers [16]);
    int groups [$];
    int placed;
    for (int g = 1; g < GROUPS; g++) begin
      groups.push_back(g);
    end
    groups.shuffle();
    placed = 8;
    foreach (groups[i]) begin
      int members;
      int offsets [$];
      if (placed == 16) break;
      members = 16 - placed == 1 ? 1 : $urandom_range(2, 1);
      for (int o = 0; o < SUBSCRIBERS_PER_GROUP; o++) begin
        offsets.push_back(o);
      end
      offsets.shuffle();
      for (int m = 0; m < members; m++) begin
        subscribers[placed++] = groups[i] * SUBSCRIBERS_PER_GROUP + offsets[m];
      end
    end
  endfunction

  task automatic test_lone_groups();
    int subscribers [16];
    string layout;
    longint queued_at;
    longint fewest;
    longint least;
    steady_agents();
    qm.jitter = 3;
    least = longint'(LONE_SHARE * (LONE_WINDOW / 2));

    // Choose the layout
    for (int i = 0; i < 8; i++) begin
      subscribers[i] = i;
      subscribers[8 + i] = LONE_GROUPS[i] * SUBSCRIBERS_PER_GROUP + LONE_OFFSETS[i] % SUBSCRIBERS_PER_GROUP;
    end
    if ($test$plusargs("seed=")) begin
      draw_lone_layout(subscribers);
    end
    layout = "";
    for (int i = 8; i < 16; i++) begin
      layout = {layout, $sformatf(" %0d (group %0d)", subscribers[i], subscribers[i] / SUBSCRIBERS_PER_GROUP)};
    end
    note($sformatf("subscribers 0 to 7 in group 0, then%s", layout));

    // Configure every group and the 16 subscribers on every port
    set_port_enable(6'h00);
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 0, profile_word(FAST_RATE, FAST_RATE, 1023, 1023));
      set_profile(p, 1, profile_word(0, FAST_RATE, 0, 1023));
      for (int g = 0; g < GROUPS; g++) begin
        fast_tree(p, g, 1);
      end
      foreach (subscribers[i]) begin
        set_child(p, subscribers[i], child_word(0, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
      end
    end

    // Queue every class of every port with the ports enabled. The ports'
    // records are interleaved so that each port starts alike, because
    // where a port's turns settle depends on the order in which its
    // classes arrive.
    set_port_enable(6'h3f);
    foreach (subscribers[i]) begin
      for (int q = 0; q < 2; q++) begin
        for (int c = 0; c < CLASSES; c++) begin
          for (int p = 0; p < PORTS; p++) begin
            qm.refill[key_of(p, 2 * subscribers[i] + q, c)] = 1'b1;
            qm.refill_length[key_of(p, 2 * subscribers[i] + q, c)] = 64;
            add_packets(p, 2 * subscribers[i] + q, c, 4, 64, 64);
          end
        end
      end
    end
    queued_at = cycle;

    // Count each port's commands in the window
    while (cycle < queued_at + LONE_SETTLE) begin
      @(driven);
    end
    for (int p = 0; p < PORTS; p++) begin
      sb.ports[p].clear_statistics(cycle);
    end
    note($sformatf("counting commands over %0d cycles, %0d records waiting at the queue manager", LONE_WINDOW,
                   qm.outgoing.size() + qm.pending_record.size()));
    wait_cycles(LONE_WINDOW);
    fewest = -1;
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d: %0d commands in %0d cycles, %.3f cycles a decision", p, port_commands(p), LONE_WINDOW,
                     real'(LONE_WINDOW) / real'(port_commands(p) > 0 ? port_commands(p) : 1)));
      if (fewest < 0 || port_commands(p) < fewest) begin
        fewest = port_commands(p);
      end
      if (port_commands(p) < least) begin
        sb.fail(cycle, $sformatf("port %0d: %0d commands in %0d cycles, at least %0d expected", p, port_commands(p),
                                 LONE_WINDOW, least));
      end
      if (sb.ports[p].excess_commands != sb.ports[p].commands) begin
        sb.fail(cycle, $sformatf("port %0d: committed commands at committed rate 0", p));
      end
    end
    $display("FIGURE lone_groups_fewest_commands %0d", fewest);
    finish_test(6'h3f, 8000);
  endtask

  // Buckets parked while both of their wheel entries are listed

  // On every port, K sessions in subscribers 0 to K-1 (committed rate 2
  // bytes a tick, burst 64, peak open, excess weight 0, four 6,000-byte
  // packets in class 0, nodes preset to 0) beside the other sessions of
  // subscribers 0 to 15, which stay backlogged with 64-byte packets,
  // committed-eligible or excess-only (+twice_excess=1). K is 8 unless
  // +twice_sessions gives it. The first packet closes each committed
  // bucket 6,000 bytes in debt. A preset of 3,000 tokens 300 cycles later
  // opens it while its first entry is listed, and the second packet closes
  // it 3,000 bytes in debt. A second preset 300 cycles after the first
  // opens it while both entries are listed, and the third packet closes it
  // again. The window starts 1,500 cycles after the second presets and
  // ends before any listed entry can come due, so no write takes a slot in
  // it and no decision is declined on an old entry. The port must make one
  // command every two cycles there, less one for the window's ends and one
  // for each refresh slot. Each fourth packet must come by the wake bound
  // of the third closing and not before its refill.
  localparam int TWICE_SUBSCRIBERS = 16;
  localparam int TWICE_MOST = 8;
  localparam int TWICE_GAP = 300;
  localparam int TWICE_SETTLE = 1500;
  localparam int TWICE_WINDOW = 4001;
  localparam int TWICE_LENGTH = 6000;
  localparam int TWICE_PRESET = 3000;
  localparam int TWICE_RATE = 8192;

  // Earliest cycle at which a committed bucket closed at closed_at can
  // reopen, with the preset or reset at filled_at as its last fill
  function automatic longint twice_due(longint closed_at, longint filled_at, int tokens);
    longint wait_ticks;
    wait_ticks = (TWICE_LENGTH - tokens - 2 * ((closed_at - filled_at) / TICK_CYCLES + 1)) / 2;
    return closed_at - sb.window + TICK_CYCLES * wait_ticks;
  endfunction

  task automatic test_listed_twice();
    int reparked;
    bit excess_others;
    longint filled_at [PORTS][TWICE_MOST][3];
    longint closed_at [PORTS][TWICE_MOST][3];
    longint earliest [PORTS][TWICE_MOST];
    longint latest [PORTS][TWICE_MOST];
    longint earlier [PORTS];
    longint queued_at;
    longint start;
    longint finish;
    longint first_due;
    longint last_due;
    longint fewest;
    longint worst_late;
    int refresh_slots;
    int least;
    int waiting;
    steady_agents();
    qm.jitter = 3;
    starve_bound = 0;
    reparked = TWICE_MOST;
    excess_others = 1'b0;
    void'($value$plusargs("twice_sessions=%d", reparked));
    void'($value$plusargs("twice_excess=%d", excess_others));
    if (reparked < 1 || reparked > TWICE_MOST) begin
      sb.fail(cycle, $sformatf("+twice_sessions=%0d outside 1 to %0d", reparked, TWICE_MOST));
      return;
    end
    note($sformatf("K = %0d sessions a port listed twice, the others %s", reparked,
                   excess_others ? "excess-only" : "committed-eligible"));

    // Configure subscribers 0 to 15 on every port
    set_port_enable(6'h00);
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 0, profile_word(FAST_RATE, FAST_RATE, 1023, 1023));
      set_profile(p, 1, profile_word(0, FAST_RATE, 0, 1023));
      set_profile(p, 3, profile_word(TWICE_RATE, FAST_RATE, 64, 1023));
      for (int g = 0; g <= (TWICE_SUBSCRIBERS - 1) / SUBSCRIBERS_PER_GROUP; g++) begin
        fast_tree(p, g, 1);
      end
      for (int i = 0; i < TWICE_SUBSCRIBERS; i++) begin
        int profile [2];
        int weight [2];
        profile = '{excess_others ? 1 : 0, excess_others ? 1 : 0};
        weight = '{1, 1};
        if (i < reparked) begin
          profile[repark_slot_session(i) % 2] = 3;
          weight[repark_slot_session(i) % 2] = 0;
        end
        set_child(p, i, child_word(0, profile[0], profile[1], 1'b1, 1'b1, 1, weight[0], weight[1], 12'o1111,
                                   12'o1111, 1'b1));
        for (int q = 0; q < 2; q++) begin
          if (profile[q] == 1) begin
            preset_node(p, SUBSCRIBERS + 2 * i + q, -1, 0, 1'b1);
          end
        end
      end
      for (int i = 0; i < reparked; i++) begin
        filled_at[p][i][0] = cycle;
        preset_node(p, SUBSCRIBERS + repark_slot_session(i), 0, 0, 1'b1);
      end
    end

    // Queue every port's packets alike with the ports enabled
    set_port_enable(6'h3f);
    for (int i = 0; i < TWICE_SUBSCRIBERS; i++) begin
      for (int q = 0; q < 2; q++) begin
        for (int p = 0; p < PORTS; p++) begin
          int session;
          session = 2 * i + q;
          if (i < reparked && session == repark_slot_session(i)) begin
            add_packets(p, session, 0, 4, TWICE_LENGTH, TWICE_LENGTH);
            continue;
          end
          for (int c = 0; c < CLASSES; c++) begin
            qm.refill[key_of(p, session, c)] = 1'b1;
            qm.refill_length[key_of(p, session, c)] = 64;
            add_packets(p, session, c, 4, 64, 64);
          end
        end
      end
    end
    queued_at = cycle;

    // Open each bucket twice by presets, each time after its next closing.
    // The first presets wait for every first packet as well, because the
    // records of all six ports queue behind each other at the start.
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < reparked; i++) begin
        wait_service(p, repark_slot_session(i), 0, 4000, "first packet");
      end
    end
    note($sformatf("first packets served %0d cycles after queuing", cycle - queued_at));
    wait_cycles(TWICE_GAP);
    for (int round = 1; round <= 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < reparked; i++) begin
          int session;
          session = repark_slot_session(i);
          closed_at[p][i][round - 1] = sb.ports[p].session_last[session];
          if (sb.ports[p].session_commands[session] != round) begin
            sb.fail(cycle, $sformatf("port %0d session %0d: %0d packets served before preset %0d, %0d expected", p,
                                     session, sb.ports[p].session_commands[session], round, round));
          end
        end
      end
      for (int i = 0; i < reparked; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          filled_at[p][i][round] = cycle;
          preset_node(p, SUBSCRIBERS + repark_slot_session(i), TWICE_PRESET, 0, 1'b1);
        end
      end
      note($sformatf("preset %0d of every K session written by %0d", round, cycle));
      wait_cycles(round == 1 ? TWICE_GAP : TWICE_SETTLE);
    end

    // Every listed entry must come due after the window
    start = cycle;
    finish = start + TWICE_WINDOW;
    first_due = -1;
    for (int p = 0; p < PORTS; p++) begin
      earlier[p] = port_commands(p);
      for (int i = 0; i < reparked; i++) begin
        int session;
        session = repark_slot_session(i);
        closed_at[p][i][2] = sb.ports[p].session_last[session];
        if (sb.ports[p].session_commands[session] != 3) begin
          sb.fail(cycle, $sformatf("port %0d session %0d: %0d packets served before the window, 3 expected", p,
                                   session, sb.ports[p].session_commands[session]));
        end
        for (int k = 0; k < 3; k++) begin
          longint due;
          due = twice_due(closed_at[p][i][k], filled_at[p][i][k], k == 0 ? 0 : TWICE_PRESET);
          if (first_due < 0 || due < first_due) first_due = due;
        end
      end
    end
    note($sformatf("first listed entry due at %0d, window from %0d to %0d", first_due, start, finish));
    if (first_due <= finish) begin
      sb.fail(cycle, $sformatf("a listed entry can come due at %0d, inside the window", first_due));
    end

    // Count each port's commands in the window
    wait_cycles(TWICE_WINDOW);
    refresh_slots = 0;
    for (longint slot = release_at + REFRESH_CYCLES; slot < finish + 64; slot += REFRESH_CYCLES) begin
      if (slot + 64 >= start) refresh_slots++;
    end
    least = TWICE_WINDOW / 2 - 1 - refresh_slots;
    fewest = -1;
    for (int p = 0; p < PORTS; p++) begin
      longint commands;
      commands = port_commands(p) - earlier[p];
      note($sformatf("port %0d: %0d commands in %0d cycles, %.2f cycles a decision", p, commands, TWICE_WINDOW,
                     real'(TWICE_WINDOW) / real'(commands > 0 ? commands : 1)));
      if (fewest < 0 || commands < fewest) begin
        fewest = commands;
      end
      if (commands < least) begin
        sb.fail(cycle, $sformatf("port %0d: %0d commands in %0d cycles beside %0d buckets listed twice, at least %0d expected",
                                 p, commands, TWICE_WINDOW, reparked, least));
      end
    end
    $display("FIGURE listed_twice_commands %0d", fewest);

    // Wait for every fourth packet by the wake bound of the third closing
    last_due = cycle;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < reparked; i++) begin
        longint open_at;
        open_at = session_opens_at(p, repark_slot_session(i));
        earliest[p][i] = open_at - sb.window;
        latest[p][i] = open_at + (open_at - closed_at[p][i][2]) / 8 + TICK_CYCLES + sb.window;
        if (latest[p][i] > last_due) last_due = latest[p][i];
      end
    end
    waiting = PORTS * reparked;
    while (waiting > 0 && cycle <= last_due) begin
      wait_cycles(16);
      waiting = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < reparked; i++) begin
          if (sb.ports[p].session_commands[repark_slot_session(i)] < 4) waiting++;
        end
      end
    end
    worst_late = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < reparked; i++) begin
        int session;
        longint fourth_at;
        session = repark_slot_session(i);
        fourth_at = sb.ports[p].session_last[session];
        if (sb.ports[p].session_commands[session] < 4 || fourth_at > latest[p][i]) begin
          sb.fail(cycle, $sformatf("port %0d session %0d: fourth packet not served by cycle %0d", p, session,
                                   latest[p][i]));
          continue;
        end
        if (fourth_at < earliest[p][i]) begin
          sb.fail(cycle, $sformatf("port %0d session %0d: fourth packet at %0d, before its refill allows at %0d", p,
                                   session, fourth_at, earliest[p][i]));
        end
        if (fourth_at - earliest[p][i] > worst_late) begin
          worst_late = fourth_at - earliest[p][i];
        end
      end
    end
    note($sformatf("fourth packets served at most %0d ticks after their refill allows", worst_late / TICK_CYCLES));
    finish_test(6'h3f, 8000);
  endtask

  // Decision slots of table accesses

  // Port 0 at full rate, 16 sessions and 64 classes with packets of 1 to 64
  // bytes. Ten CHILD reads of slice 0, one after another, must cost the
  // port ten decision slots beyond those lost in a window of the same
  // length without reads, within one slot for the window's ends. It is
  // measured with the core reset released at either cfg_phase.
  task automatic slot_cost(output int lost);
    longint start;
    longint earlier;
    longint length;
    longint baseline;
    bit [31:0] data;
    wait_commands(0, port_commands(0) + 200, 2000);

    // Count the slots lost without reads
    earlier = port_commands(0);
    start = cycle;
    wait_cycles(400);
    baseline = 200 - (port_commands(0) - earlier);

    // Count them across ten reads
    earlier = port_commands(0);
    start = cycle;
    for (int i = 0; i < 10; i++) begin
      axi_read(slice_address(0, 'h2000 + 2 * 3), data);
    end
    wait_cycles(40);
    if ((cycle - start) % 2 == 1) begin
      wait_cycles(1);
    end
    length = cycle - start;
    lost = int'(length / 2 - (port_commands(0) - earlier) - baseline * length / 400);
    note($sformatf("release at cfg_phase %0d: %0d slots lost in %0d cycles with ten reads, %0d in 400 without",
                   released_phase, lost, length, baseline));
    if (lost < 9 || lost > 11) begin
      sb.fail(cycle, $sformatf("ten table reads cost port 0 %0d decision slots with the core reset released at cfg_phase %0d",
                               lost, released_phase));
    end
  endtask

  task automatic test_cfg_phase_slots();
    bit [63:0] fast;
    int lost [2];
    bit first_phase;
    steady_agents();
    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
    set_port_enable(6'h01);
    set_profile(0, 0, fast);
    fast_tree(0, 0, 1);
    for (int i = 0; i < 8; i++) begin
      set_child(0, i, child_word(0, 0, 0, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    end
    for (int session = 0; session < 16; session++) begin
      for (int c = 0; c < CLASSES; c++) begin
        qm.refill[key_of(0, session, c)] = 1'b1;
        qm.refill_length[key_of(0, session, c)] = $urandom_range(64, 1);
        add_packets(0, session, c, 4, 1, 64);
      end
    end
    first_phase = released_phase;
    slot_cost(lost[0]);

    // Release the core reset at the other phase
    rst_n = 1'b0;
    note("core reset asserted");
    wait_cycles(16);
    release_phase = int'(!first_phase);
    align_release();
    rst_n = 1'b1;
    released_phase = cfg_phase;
    wait_resync_done(4000);
    slot_cost(lost[1]);
    $display("FIGURE cfg_phase_lost_slots %0d %0d", lost[0], lost[1]);
    finish_test(6'h01, 4000);
  endtask

  // Credit floor with the command lanes held

  // Port 0 starts with 49,150 bytes of credit and 16 classes backlogged with
  // 16,383-byte packets, one in each group, while qm_cmd_ready is low on
  // every lane. In each trial port 1 first puts 0, 1 or 2 commands into the
  // output stage of their shared lane, so that 4, 3 or 2 commands of port 0
  // reach the merge and are charged. PORT_CREDIT must never read below
  // 1 - 7 x 16,383.
  task automatic held_lane_trial(int ahead, output int lowest);
    bit [31:0] data;
    longint earlier;

    // Resynchronize the MAC for its larger buffer
    set_port_enable(6'h00);
    core_reset_pulse(16);
    wait_resync_done(4000);
    earlier = port_commands(0);

    // Hold the lanes and fill lane 0 from port 1
    ready_hold = 3'b111;
    for (int c = 0; c < ahead; c++) begin
      add_packets(1, 0, c, 1, 64, 64);
    end
    set_port_enable(6'h02);
    wait_cycles(100);

    // Backlog port 0 and enable it
    for (int g = 0; g < GROUPS; g++) begin
      add_packets(0, 2 * g * SUBSCRIBERS_PER_GROUP, 0, 1, MAX_LENGTH, MAX_LENGTH);
    end
    wait_cycles(100);
    set_port_enable(6'h03);

    // Read the count while the lanes are held, then after they are let go
    // with the MAC's returns held back, so that every charge is counted
    mac[0].manual = 1'b1;
    mac[0].manual_count = 0;
    lowest = 0;
    for (int i = 0; i < 12; i++) begin
      wait_cycles(100);
      if (i == 10) begin
        ready_hold = '0;
      end
      axi_read(20'h00048, data);
      if (i >= 9) begin
        note($sformatf("PORT_CREDIT[0] reads %0d%s", $signed(data), either(ready_hold != 0, " with the lanes held", "")));
      end
      if ($signed(data) < lowest) lowest = $signed(data);
    end
    note($sformatf("%0d commands of port 1 ahead: port 0 sent %0d commands, PORT_CREDIT[0] at least %0d", ahead,
                   port_commands(0) - earlier, lowest));
    if (lowest < CREDIT_FLOOR) begin
      sb.fail(cycle, $sformatf("PORT_CREDIT[0] read %0d, below %0d", lowest, CREDIT_FLOOR));
    end
    mac[0].manual = 1'b0;
    finish_test(6'h03, 12000);
  endtask

  task automatic test_held_lane_credit();
    bit [63:0] fast;
    int lowest;
    int trial_lowest;
    steady_agents();
    starve_bound = 0;
    mac[0].buffer_size = 49150;
    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
    set_port_enable(6'h00);
    for (int p = 0; p < 2; p++) begin
      set_profile(p, 0, fast);
    end
    for (int g = 0; g < GROUPS; g++) begin
      fast_tree(0, g, 1);
      set_child(0, g * SUBSCRIBERS_PER_GROUP, child_word(0, 0, 0, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    end
    fast_tree(1, 0, 1);
    set_child(1, 0, child_word(0, 0, 0, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    lowest = 0;
    for (int ahead = 0; ahead <= 2; ahead++) begin
      held_lane_trial(ahead, trial_lowest);
      if (trial_lowest < lowest) lowest = trial_lowest;
    end
    note($sformatf("PORT_CREDIT[0] at least %0d, floor %0d", lowest, CREDIT_FLOOR));
    $display("FIGURE held_lane_credit %0d", lowest);
  endtask

  // Core reset inside a resynchronization

  // About a hundred classes are backlogged over the six ports while they
  // are disabled, so the queue manager reports them in every
  // resynchronization. A second core reset lands some cycles after the start
  // marker is taken, while the records are still being sent. The block
  // must then finish a new resynchronization and serve every packet.
  task automatic test_resync_reset();
    bit [63:0] fast;
    int offsets [4];
    int lengths [4];
    int unserved;
    steady_agents();
    offsets = '{0, 12, 25, 40};
    lengths = '{1, 6, 17, 30};
    unserved = 0;
    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 0, fast);
      fast_tree(p, 0, 1);
      for (int i = 0; i < 2; i++) begin
        set_child(p, i, child_word(0, 0, 0, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
      end
    end
    foreach (offsets[t]) begin
      longint markers;
      longint deadline;
      set_port_enable(6'h00);
      for (int p = 0; p < PORTS; p++) begin
        for (int session = 0; session < 4; session++) begin
          for (int c = 0; c < CLASSES; c++) begin
            add_packets(p, session, c, 2, 64, 512);
          end
        end
      end
      note($sformatf("trial %0d: %0d packets queued", t, qm.waiting()));

      // Reset, then reset again inside the resynchronization
      markers = qm.start_markers;
      core_reset_pulse(12);
      deadline = cycle + 2000;
      while (qm.start_markers == markers && cycle < deadline) begin
        @(driven);
      end
      wait_cycles(offsets[t]);
      if (!qm.resyncing) begin
        sb.fail(cycle, $sformatf("trial %0d: the records were all sent before the second reset", t));
      end
      core_reset_pulse(lengths[t]);
      note($sformatf("trial %0d: second reset of %0d cycles, %0d cycles after the start marker", t, lengths[t],
                     offsets[t]));
      wait_resync_done(4000);
      set_port_enable(6'h3f);
      finish_test(6'h3f, 4000);
      unserved += int'(qm.waiting());
      if (qm.waiting() > 0) begin
        break;
      end
    end
    $display("FIGURE resync_reset_unserved %0d", unserved);
  endtask

  // Write answered SLVERR around a short core reset

  // NODE of session 40 of slice 0, whose profile has rate 0 and which has no
  // traffic: its low half is written, then the high half, and the core
  // reset is pulsed for one or two cycles 3 to 14 cycles after the high
  // half's address and data are taken. A write answered SLVERR must not be
  // performed, so after the sweep NODE reads no tokens.
  localparam int SHORT_SESSION = 40;

  task automatic test_short_reset_write();
    bit [63:0] word;
    bit [63:0] value;
    hqs_axi_access high;
    int node;
    int performed;
    int slverr;
    steady_agents();
    node = SUBSCRIBERS + SHORT_SESSION;
    value = '0;
    value[17:0] = 18'd1000;
    value[35:18] = 18'd2000;
    performed = 0;
    slverr = 0;
    set_profile(0, 4, '0);
    set_child(0, SHORT_SESSION / 2, child_word(4, 4, 4, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    for (int length = 1; length <= 2; length++) begin
      for (int delay = 3; delay <= 14; delay++) begin
        longint reset_at;
        axi_write(slice_address(0, 'h4000 + 2 * node), value[31:0]);
        high = new_access(1'b1, slice_address(0, 'h4000 + 2 * node + 1), value[63:32]);
        axi_queue.push_back(high);
        while (!(high.address_done && high.data_done) && !high.done) begin
          @(driven);
        end
        wait_cycles(delay);
        reset_at = cycle;
        core_reset_pulse(length);
        while (!high.done) begin
          @(driven);
        end
        wait_resync_done(4000);
        read_node(0, node, word);
        if (high.response == 2'b10) begin
          slverr++;
        end
        note($sformatf("reset of %0d cycles %0d cycles after the high half: answered %0d %s the reset, NODE reads %0d and %0d",
                       length, delay, high.response, high.finished_at < reset_at ? "before" : "after",
                       $signed(word[17:0]), $signed(word[35:18])));
        if (word[35:0] != '0 && (high.response == 2'b10 || high.finished_at < reset_at)) begin
          performed++;
          sb.fail(cycle, $sformatf("NODE[%0d] reads %0d and %0d tokens after the sweep; the high half was answered %0d",
                                   node, $signed(word[17:0]), $signed(word[35:18]), high.response));
        end
      end
    end
    note($sformatf("%0d of 24 high halves answered SLVERR", slverr));
    $display("FIGURE short_reset_performed %0d", performed);
  endtask

  // Group shares away from groups 0 and 1

  // As the group weights run, with groups 2 and 3 of weights 1 and 4 on
  // every port, so that each slice's deficits of these groups are checked
  // against the same bound.
  task automatic test_group_shares();
    bit [63:0] excess_only;
    int group [2];
    int weight [2];
    longint group_bytes [2];
    real expected;
    real margin;
    steady_agents();
    starve_bound = 0;
    group = '{2, 3};
    weight = '{1, 4};
    excess_only = profile_word(0, FAST_RATE, 0, 1023);
    set_port_enable(6'h00);

    // Configure both groups on every port
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 1, excess_only);
      for (int g = 0; g < 2; g++) begin
        set_group(p, group[g], 0, FAST_RATE, 0, 1023, weight[g], 1'b1);
        for (int i = 0; i < 4; i++) begin
          int subscriber;
          subscriber = group[g] * SUBSCRIBERS_PER_GROUP + i;
          set_child(p, subscriber, child_word(1, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
          excess_only_subscriber(p, subscriber);
          for (int q = 0; q < 2; q++) begin
            for (int c = 0; c < CLASSES; c++) begin
              add_packets(p, 2 * subscriber + q, c, 8, 1500, 1500);
            end
          end
        end
      end
    end

    // Run decisions one at a time
    ready_period = 40;
    set_port_enable(6'h3f);
    for (int p = 0; p < PORTS; p++) begin
      wait_commands(p, 16, 4000);
    end
    for (int p = 0; p < PORTS; p++) begin
      sb.ports[p].clear_statistics(cycle);
    end
    note($sformatf("measuring group bytes over %0d cycles", GROUP_WINDOW));
    wait_cycles(GROUP_WINDOW);

    // Check each group's share
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < 2; g++) begin
        int first;
        first = 2 * group[g] * SUBSCRIBERS_PER_GROUP;
        group_bytes[g] = 0;
        for (int session = first; session < first + 8; session++) begin
          group_bytes[g] += sb.ports[p].session_bytes[session];
        end
      end
      note($sformatf("port %0d: group %0d %0d bytes, group %0d %0d bytes", p, group[0], group_bytes[0], group[1],
                     group_bytes[1]));
      if (sb.ports[p].excess_commands != sb.ports[p].commands) begin
        sb.fail(cycle, $sformatf("port %0d: committed commands at committed rate 0", p));
      end
      for (int g = 0; g < 2; g++) begin
        expected = real'(group_bytes[0] + group_bytes[1]) * real'(weight[g]) / 5.0;
        margin = 0.1 * expected + 2.0 * 256.0 * weight[g] + 2.0 * 1500.0;
        if (!near(real'(group_bytes[g]), expected, margin)) begin
          sb.fail(cycle, $sformatf("port %0d group %0d of weight %0d got %0d bytes, expected %.0f within %.0f", p,
                                   group[g], weight[g], group_bytes[g], expected, margin));
        end
      end
    end
    ready_period = 0;
  endtask

  // Subscriber buckets after many refills

  // On every port subscriber 5 has committed rate 200 and peak rate 2,000
  // at bursts of 1023, its session is unshaped, and 600 one-byte packets of
  // each class are served from 50,000 preset tokens. Each bucket must then
  // hold the preset less the bytes plus the rate times the ticks between
  // the stamps, within a byte, because the refills are counted on the grid
  // of the tick count.
  localparam int REFILL_SUBSCRIBER = 5;

  task automatic test_subscriber_refill();
    int node;
    int session;
    int rate [2];
    longint start;
    longint ticks;
    longint expected;
    longint tokens;
    bit done;
    bit [63:0] word;
    bit [63:0] preset [PORTS];
    steady_agents();
    starve_bound = 0;
    node = REFILL_SUBSCRIBER;
    session = 2 * REFILL_SUBSCRIBER;
    rate = '{READS_COMMITTED_RATE, READS_PEAK_RATE};
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 0, profile_word(FAST_RATE, FAST_RATE, 1023, 1023));
      set_profile(p, 2, profile_word(rate[0], rate[1], 1023, 1023));
      fast_tree(p, REFILL_SUBSCRIBER / SUBSCRIBERS_PER_GROUP, 1);
      set_child(p, REFILL_SUBSCRIBER, child_word(2, 0, 0, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    end
    set_port_enable(6'h3f);
    for (int p = 0; p < PORTS; p++) begin
      preset_node(p, node, 50000, 50000, 1'b1);
      read_node(p, node, preset[p]);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CLASSES; c++) begin
        add_packets(p, session, c, READS_PACKETS, 1, 1);
      end
    end

    // Serve every packet
    start = cycle;
    done = 1'b0;
    while (!done && cycle < start + 40000) begin
      wait_cycles(16);
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        done &= sb.ports[p].session_commands[session] >= CLASSES * READS_PACKETS;
      end
    end
    wait_cycles(200);

    // Check each bucket against its rate over the ticks between the stamps
    for (int p = 0; p < PORTS; p++) begin
      if (sb.ports[p].excess_commands != 0) begin
        sb.fail(cycle, $sformatf("port %0d: a one-byte packet was served in the excess pass", p));
      end
      read_node(p, node, word);
      ticks = longint'(24'(word[59:36] - preset[p][59:36]));
      note($sformatf("port %0d: %0d one-byte packets in %0d ticks from stamp %0d to %0d", p,
                     sb.ports[p].session_commands[session], ticks, preset[p][59:36], word[59:36]));
      for (int b = 0; b < 2; b++) begin
        tokens = longint'($signed(b == 0 ? word[17:0] : word[35:18]));
        expected = 50000 - sb.ports[p].session_bytes[session] + longint'(rate[b]) * ticks / 4096;
        if (tokens < expected - 1 || tokens > expected + 1) begin
          sb.fail(cycle, $sformatf("port %0d subscriber %0d %s bucket holds %0d tokens after %0d ticks, expected %0d",
                                   p, node, either(b == 0, "committed", "peak"), tokens, ticks, expected));
        end
      end
    end
    finish_test(6'h3f, 2000);
  endtask

  // Subscriber shares in the upper groups

  // Groups 8 and 9 of weight 1 hold subscribers of weights 3 and 1 and of
  // weights 1 and 1, with every committed bucket closed. Each port's shaper
  // spaces the decisions of 128-byte packets by 6 to 8 cycles. Over 800
  // commands each subscriber must get its share of the port's bytes within
  // a twentieth, one quantum and one packet.
  localparam int UPPER_GROUP = 8;
  localparam int UPPER_COMMANDS = 800;

  task automatic test_upper_members();
    bit [63:0] excess_only;
    int subs [4];
    int weight [4];
    real sub_share [4];
    real share;
    real margin;
    longint bytes;
    steady_agents();
    starve_bound = 0;
    subs = '{UPPER_GROUP * SUBSCRIBERS_PER_GROUP, UPPER_GROUP * SUBSCRIBERS_PER_GROUP + 1,
             (UPPER_GROUP + 1) * SUBSCRIBERS_PER_GROUP, (UPPER_GROUP + 1) * SUBSCRIBERS_PER_GROUP + 1};
    weight = '{3, 1, 1, 1};
    sub_share = '{0.375, 0.125, 0.25, 0.25};
    excess_only = profile_word(0, FAST_RATE, 0, 1023);
    set_port_enable(6'h00);
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 1, excess_only);
      set_group(p, UPPER_GROUP, 0, FAST_RATE, 0, 1023, 1, 1'b1);
      set_group(p, UPPER_GROUP + 1, 0, FAST_RATE, 0, 1023, 1, 1'b1);
      for (int i = 0; i < 4; i++) begin
        set_child(p, subs[i], child_word(1, 1, 1, 1'b1, 1'b1, weight[i], 1, 1, 12'o1111, 12'o1111, 1'b1));
        excess_only_subscriber(p, subs[i]);
        for (int q = 0; q < 2; q++) begin
          for (int c = 0; c < CLASSES; c++) begin
            add_packets(p, 2 * subs[i] + q, c, 48, 128, 128);
          end
        end
      end

      // Pass 128 bytes every 6 to 8 cycles, in rate units of 1/65,536 byte a cycle
      set_port_shaper(p, 8388608 / (6 + p / 2), 2);
    end
    set_port_enable(6'h3f);
    for (int p = 0; p < PORTS; p++) begin
      wait_commands(p, 40, 3000);
      sb.ports[p].clear_statistics(cycle);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_commands(p, UPPER_COMMANDS, 10000);
    end

    // Check subscriber shares
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 4; i++) begin
        bytes = sb.ports[p].session_bytes[2 * subs[i]] + sb.ports[p].session_bytes[2 * subs[i] + 1];
        share = real'(bytes) / real'(sb.ports[p].bytes);
        margin = 0.05 * sub_share[i] + (256.0 * weight[i] + 128.0) / real'(sb.ports[p].bytes);
        note($sformatf("port %0d subscriber %0d: %.3f of the bytes, %.3f expected", p, subs[i], share,
                       sub_share[i]));
        if (!near(share, sub_share[i], margin)) begin
          sb.fail(cycle, $sformatf("port %0d subscriber %0d got %.3f of the excess bytes, expected %.3f within %.3f",
                                   p, subs[i], share, sub_share[i], margin));
        end
      end
      if (sb.ports[p].excess_commands != sb.ports[p].commands) begin
        sb.fail(cycle, $sformatf("port %0d: committed commands at committed rate 0", p));
      end
      set_port_shaper(p, FAST_RATE, 2);
    end
    finish_test(6'h3f, 8000);
  endtask

  // Follow one session's services, each by the wake bound of its park
  task automatic follow_parks(int port, int session, int services);
    longint start;
    longint count;
    start = cycle;
    while (sb.ports[port].session_commands[session] == 0 && cycle - start < 4000) begin
      @(driven);
    end
    if (sb.ports[port].session_commands[session] == 0) begin
      sb.fail(cycle, $sformatf("port %0d session %0d not served in 4,000 cycles", port, session));
    end
    while (sb.ports[port].session_commands[session] > 0 && sb.ports[port].session_commands[session] < services) begin
      count = sb.ports[port].session_commands[session];
      wait_wake(port, session, sb.ports[port].session_last[session]);
      if (sb.ports[port].session_commands[session] == count) begin
        break;
      end
    end
  endtask

  // Buckets parked again while their entries are listed, on port 0.
  // Sessions 20 and 22 close their peak buckets for about 1,000 ticks,
  // presets open them, and their next packets park them again for 250
  // ticks, which takes both side wakes. A second preset and a 200-byte
  // packet then park session 20 for 50 ticks while both are held.
  // Subscriber 97 closes its committed bucket for 59 ticks after every
  // packet of session 194, before, during and after that time. Every
  // service that follows a park must come within its wake bound.
  localparam int LISTED_SESSIONS [2] = '{20, 22};
  localparam int LISTED_SUBSCRIBER = 97;
  localparam int LISTED_PACKETS = 10;

  // Wait for a session's next command, failing after a number of cycles
  task automatic wait_service(int port, int session, longint count, longint limit, string what);
    longint start;
    start = cycle;
    while (sb.ports[port].session_commands[session] <= count && cycle - start < limit) begin
      @(driven);
    end
    if (sb.ports[port].session_commands[session] <= count) begin
      sb.fail(cycle, $sformatf("port %0d session %0d: %s not served in %0d cycles", port, session, what, limit));
    end
  endtask

  task automatic test_listed_parks();
    int subscriber_session;
    steady_agents();
    starve_bound = 0;
    subscriber_session = 2 * LISTED_SUBSCRIBER;
    set_port_enable(6'h01);
    set_profile(0, 0, profile_word(FAST_RATE, FAST_RATE, 1023, 1023));
    set_profile(0, 7, profile_word(FAST_RATE, 16384, 1023, 1));
    set_profile(0, 8, profile_word(65536, FAST_RATE, 1, 1023));
    foreach (LISTED_SESSIONS[i]) begin
      fast_tree(0, LISTED_SESSIONS[i] / 2 / SUBSCRIBERS_PER_GROUP, 1);
      set_child(0, LISTED_SESSIONS[i] / 2, child_word(0, 7, 7, 1'b1, 1'b1, 1, 0, 0, 12'o1111, 12'o1111, 1'b1));
    end
    fast_tree(0, LISTED_SUBSCRIBER / SUBSCRIBERS_PER_GROUP, 1);
    set_child(0, LISTED_SUBSCRIBER, child_word(8, 0, 0, 1'b1, 1'b1, 1, 0, 0, 12'o1111, 12'o1111, 1'b1));

    // Close both peak buckets for about 1,000 ticks
    foreach (LISTED_SESSIONS[i]) begin
      add_packets(0, LISTED_SESSIONS[i], 0, 1, 4000, 4000);
    end
    add_packets(0, subscriber_session, 0, LISTED_PACKETS, 1000, 1000);
    fork
      follow_parks(0, subscriber_session, LISTED_PACKETS);
      park_listed_sessions();
    join
    finish_test(6'h01, 4000);
  endtask

  // Close, open and park again the peak buckets of sessions 20 and 22
  task automatic park_listed_sessions();
    foreach (LISTED_SESSIONS[i]) begin
      wait_service(0, LISTED_SESSIONS[i], 0, 4000, "first packet");
    end
    wait_cycles(300);

    // Open them and park them again for 250 ticks
    foreach (LISTED_SESSIONS[i]) begin
      add_packets(0, LISTED_SESSIONS[i], 0, i + 1, 1000, 1000);
      preset_node(0, SUBSCRIBERS + LISTED_SESSIONS[i], 60000, 0, 1'b1);
    end
    foreach (LISTED_SESSIONS[i]) begin
      wait_service(0, LISTED_SESSIONS[i], 1, 2000, "packet after the preset");
    end
    note($sformatf("sessions %0d and %0d parked again at %0d and %0d", LISTED_SESSIONS[0], LISTED_SESSIONS[1],
                   sb.ports[0].session_last[LISTED_SESSIONS[0]], sb.ports[0].session_last[LISTED_SESSIONS[1]]));
    wait_cycles(200);

    // Park session 20 a third time, for 50 ticks, while both side wakes are held
    add_packets(0, LISTED_SESSIONS[0], 0, 2, 200, 200);
    preset_node(0, SUBSCRIBERS + LISTED_SESSIONS[0], 60000, 0, 1'b1);
    fork
      begin
        wait_service(0, LISTED_SESSIONS[0], 2, 2000, "packet after the second preset");
        wait_wake(0, LISTED_SESSIONS[0], sb.ports[0].session_last[LISTED_SESSIONS[0]]);
      end
      wait_wake(0, LISTED_SESSIONS[1], sb.ports[0].session_last[LISTED_SESSIONS[1]]);
    join
  endtask

  // The parks of listed_parks on a port at full rate. Port 0 also serves
  // 16 fast sessions with packets of 1 to 64 bytes, as in cfg_phase_slots.
  // A park, and a park again of a listed bucket that a side wake holds,
  // declines no decision, so while the parks run the port must lose no
  // more decision slots than in a window before them, plus one for each of
  // the three presets and two for the window's ends.
  task automatic test_listed_slots();
    int subscriber_session;
    longint earlier;
    longint start;
    longint lost [2];
    real allowed;
    steady_agents();
    starve_bound = 0;
    subscriber_session = 2 * LISTED_SUBSCRIBER;
    set_port_enable(6'h01);
    set_profile(0, 0, profile_word(FAST_RATE, FAST_RATE, 1023, 1023));
    set_profile(0, 7, profile_word(FAST_RATE, 16384, 1023, 1));
    set_profile(0, 8, profile_word(65536, FAST_RATE, 1, 1023));
    fast_tree(0, 0, 1);
    for (int i = 0; i < 8; i++) begin
      set_child(0, i, child_word(0, 0, 0, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    end
    foreach (LISTED_SESSIONS[i]) begin
      fast_tree(0, LISTED_SESSIONS[i] / 2 / SUBSCRIBERS_PER_GROUP, 1);
      set_child(0, LISTED_SESSIONS[i] / 2, child_word(0, 7, 7, 1'b1, 1'b1, 1, 0, 0, 12'o1111, 12'o1111, 1'b1));
    end
    fast_tree(0, LISTED_SUBSCRIBER / SUBSCRIBERS_PER_GROUP, 1);
    set_child(0, LISTED_SUBSCRIBER, child_word(8, 0, 0, 1'b1, 1'b1, 1, 0, 0, 12'o1111, 12'o1111, 1'b1));
    for (int session = 0; session < 16; session++) begin
      for (int c = 0; c < CLASSES; c++) begin
        qm.refill[key_of(0, session, c)] = 1'b1;
        qm.refill_length[key_of(0, session, c)] = $urandom_range(64, 1);
        add_packets(0, session, c, 4, 1, 64);
      end
    end
    wait_commands(0, 200, 2000);

    // Count the slots lost without parks
    earlier = port_commands(0);
    start = cycle;
    wait_cycles(2000);
    lost[0] = (cycle - start) / 2 - (port_commands(0) - earlier);

    // Count them while the buckets park and park again
    foreach (LISTED_SESSIONS[i]) begin
      add_packets(0, LISTED_SESSIONS[i], 0, 1, 4000, 4000);
    end
    add_packets(0, subscriber_session, 0, LISTED_PACKETS, 1000, 1000);
    earlier = port_commands(0);
    start = cycle;
    fork
      follow_parks(0, subscriber_session, LISTED_PACKETS);
      park_listed_sessions();
    join
    if ((cycle - start) % 2 == 1) begin
      wait_cycles(1);
    end
    lost[1] = (cycle - start) / 2 - (port_commands(0) - earlier);
    allowed = real'(lost[0]) * real'(cycle - start) / 2000.0 + 3.0 + 2.0;
    note($sformatf("port 0 lost %0d slots in 2000 cycles before the parks, %0d in the %0d cycles of the parks",
                   lost[0], lost[1], cycle - start));
    $display("FIGURE listed_lost_slots %0d", lost[1]);
    if (real'(lost[1]) > allowed) begin
      sb.fail(cycle, $sformatf("port 0 lost %0d decision slots beside the parks, at most %.0f", lost[1], allowed));
    end
    finish_test(6'h01, 4000);
  endtask

  // A listed bucket parked again must not cut the list it is in, on port 0.
  // Subscriber 63 closes its committed bucket for 30 ticks, subscriber 62
  // just after it for 468 ticks. After its wake subscriber 63 closes for
  // 437 ticks, so that its entry heads the same medium slot list as
  // subscriber 62's. A preset
  // then opens subscriber 63 and a 200-byte packet parks it again for 100
  // ticks. Both subscribers must be served within their wake bounds.
  localparam int CHAIN_SUBSCRIBERS [2] = '{62, 63};

  task automatic test_listed_chain();
    int behind;
    int ahead;
    steady_agents();
    starve_bound = 0;
    behind = 2 * CHAIN_SUBSCRIBERS[0];
    ahead = 2 * CHAIN_SUBSCRIBERS[1];
    set_port_enable(6'h01);
    set_profile(0, 0, profile_word(FAST_RATE, FAST_RATE, 1023, 1023));
    set_profile(0, 9, profile_word(8192, FAST_RATE, 1, 1023));
    fast_tree(0, CHAIN_SUBSCRIBERS[0] / SUBSCRIBERS_PER_GROUP, 1);
    foreach (CHAIN_SUBSCRIBERS[i]) begin
      set_child(0, CHAIN_SUBSCRIBERS[i], child_word(9, 0, 0, 1'b1, 1'b1, 1, 0, 0, 12'o1111, 12'o1111, 1'b1));
    end

    // Park subscriber 63, then 62, then 63 again into the same slot as 62
    add_packets(0, ahead, 0, 1, 124, 124);
    add_packets(0, ahead, 0, 1, 874, 874);
    add_packets(0, ahead, 0, 2, 200, 200);
    wait_service(0, ahead, 0, 2000, "first packet");
    add_packets(0, behind, 0, 1, 1000, 1000);
    add_packets(0, behind, 0, 1, 200, 200);
    wait_service(0, behind, 0, 2000, "first packet");
    fork
      wait_wake(0, behind, sb.ports[0].session_last[behind]);
      begin
        wait_wake(0, ahead, sb.ports[0].session_last[ahead]);
        note($sformatf("subscriber %0d parked again at %0d", CHAIN_SUBSCRIBERS[1], sb.ports[0].session_last[ahead]));
        wait_cycles(300);

        // Open it while listed and park it for 100 ticks
        preset_node(0, CHAIN_SUBSCRIBERS[1], 0, 60000, 1'b1);
        wait_service(0, ahead, 2, 2000, "packet after the preset");
        wait_wake(0, ahead, sb.ports[0].session_last[ahead]);
      end
    join
    finish_test(6'h01, 4000);
  endtask

  // Parks on consecutive decisions of port 4 while its walkers wake long
  // slot lists. Each of 64 subscribers and its two sessions close on every
  // 100-byte packet and wake a few ticks later, so the park queue backs up
  // behind its head. Every park must wake its bucket within the
  // starvation bound and every queue must drain.
  localparam int BACKLOG_PORT = 4;
  localparam int BACKLOG_SUBSCRIBERS = 64;

  task automatic test_park_backlog();
    set_profile(BACKLOG_PORT, 0, profile_word(FAST_RATE, FAST_RATE, 1023, 1023));
    set_profile(BACKLOG_PORT, 1, profile_word(49152, 98304, 1, 1));
    set_profile(BACKLOG_PORT, 2, profile_word(98304, 196608, 1, 1));
    for (int g = 0; g < BACKLOG_SUBSCRIBERS / SUBSCRIBERS_PER_GROUP; g++) begin
      fast_tree(BACKLOG_PORT, g, 1);
    end
    for (int s = 0; s < BACKLOG_SUBSCRIBERS; s++) begin
      set_child(BACKLOG_PORT, s, child_word(2, 1, 1, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
      add_packets(BACKLOG_PORT, 2 * s, 0, 9, 100, 100);
      add_packets(BACKLOG_PORT, 2 * s + 1, 0, 9, 100, 100);
    end
    set_port_enable(6'(1 << BACKLOG_PORT));
    wait_commands(BACKLOG_PORT, 100, 3000);
    finish_test(6'(1 << BACKLOG_PORT), 6000);
  endtask

  // Group peak rate

  // On every port group 12 passes 1 byte a cycle in the excess pass at a
  // peak burst of 64 bytes, over four unshaped subscribers with every class
  // backlogged with 64-byte packets, so the group's peak bucket closes on
  // nearly every charge. Over a window each port must send no more than the
  // group's rate gives, plus its burst, one packet and a tick of refill. The
  // fine case runs at 0.75 byte a cycle, 12 bytes a tick, so that the
  // bucket's low byte bits differ from charge to charge; at 16 bytes a tick
  // they repeat every packet and can hide a wrong bit there.
  localparam int PEAK_GROUP = 12;
  localparam int PEAK_WINDOW = 6000;

  task automatic test_group_peaks(int rate = 65536);
    bit [63:0] fast;
    longint start;
    longint bytes;
    real bound;
    steady_agents();
    fast = profile_word(FAST_RATE, FAST_RATE, 1023, 1023);
    set_port_enable(6'h00);
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 0, fast);
      for (int i = 0; i < 4; i++) begin
        int subscriber;
        subscriber = PEAK_GROUP * SUBSCRIBERS_PER_GROUP + i;
        set_child(p, subscriber, child_word(0, 0, 0, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
        for (int q = 0; q < 2; q++) begin
          for (int c = 0; c < CLASSES; c++) begin
            qm.refill[key_of(p, 2 * subscriber + q, c)] = 1'b1;
            qm.refill_length[key_of(p, 2 * subscriber + q, c)] = 64;
            add_packets(p, 2 * subscriber + q, c, 2, 64, 64);
          end
        end
      end
    end

    // Write the group registers last, since a later access restarts the
    // group's buckets
    for (int p = 0; p < PORTS; p++) begin
      set_group(p, PEAK_GROUP, 0, rate, 0, 1, 1, 1'b1);
    end
    set_port_enable(6'h3f);
    for (int p = 0; p < PORTS; p++) begin
      wait_commands(p, 8, 2000);
    end

    // Count each port's bytes over a window
    for (int p = 0; p < PORTS; p++) begin
      sb.ports[p].clear_statistics(cycle);
    end
    start = cycle;
    wait_cycles(PEAK_WINDOW);
    for (int p = 0; p < PORTS; p++) begin
      bytes = sb.ports[p].bytes;
      bound = real'(rate) / 65536.0 * real'(cycle - start + TICK_CYCLES) + 64.0 + 64.0;
      note($sformatf("port %0d: group %0d sent %0d bytes in %0d cycles, at most %.0f", p, PEAK_GROUP, bytes,
                     cycle - start, bound));
      if (real'(bytes) > bound) begin
        sb.fail(cycle, $sformatf("port %0d: group %0d sent %0d bytes in %0d cycles, above %.0f at its peak rate", p,
                                 PEAK_GROUP, bytes, cycle - start, bound));
      end
      if (real'(bytes) < 0.8 * bound) begin
        sb.fail(cycle, $sformatf("port %0d: group %0d sent only %0d bytes in %0d cycles at a peak rate of %.0f", p,
                                 PEAK_GROUP, bytes, cycle - start, bound));
      end
    end
    finish_test(6'h3f, 4000);
  endtask

  // Wheel entries

  // Every bucket of every slice parks and wakes in the fine wheel while each
  // port runs at full rate. A subscriber's kind is its index modulo 8 and
  // sets the waits of its buckets and of its first session. Its second
  // session takes the waits of the kind four further on. Every burst is 0, so each
  // 64-byte charge closes the bucket for 64 bytes of its own rate, 2 to 250
  // ticks. Committed decisions park four buckets and excess ones two, and
  // lists grow long enough that both walkers wake entries. Then three
  // presets open session 1 of every port while it is parked, so that its
  // buckets park by their second words and then take side wakes. A session
  // whose four buckets the model holds open must be served by the wake
  // bound of the latest of them plus a slack, and each port must make one command every
  // two cycles over each window, less the slots of the presets and of the
  // listed entries that wake session 1 in debt.
  localparam int ENTRY_KINDS = 8;
  localparam int ENTRY_SUBSCRIBER_PEAK [ENTRY_KINDS] = '{2, 3, 4, 6, 10, 20, 40, 80};
  localparam int ENTRY_SUBSCRIBER_COMMITTED [ENTRY_KINDS] = '{12, 18, 24, 36, 48, 60, 80, 100};
  localparam int ENTRY_SESSION_PEAK [ENTRY_KINDS] = '{4, 6, 8, 12, 120, 180, 230, 250};
  localparam int ENTRY_SESSION_COMMITTED [ENTRY_KINDS] = '{24, 36, 48, 72, 100, 150, 200, 240};
  localparam int ENTRY_PROFILE = 16;
  localparam int ENTRY_LENGTH = 64;
  localparam int ENTRY_WARM_UP = 4000;
  localparam int ENTRY_WINDOW = 4000;
  // Allow for the decision latency and for the committed pass's queue when
  // many sessions open in one tick, seen up to 438 cycles beyond the bound
  localparam int ENTRY_SLACK = 1024;
  // The session opened by presets while parked on every port
  localparam int ENTRY_PRESET_SESSION = 1;
  localparam int ENTRY_PRESETS = 5;
  // Traffic after the presets, past the wake bound of their last park
  localparam int ENTRY_TAIL = 6000;

  longint entry_committed [PORTS][SESSIONS];
  longint entry_worst_late = 0;
  int entry_late_sessions = 0;
  bit entry_watching = 1'b0;

  function automatic int entry_rate(int ticks);
    return ENTRY_LENGTH * 4096 / ticks;
  endfunction

  function automatic int entry_session_kind(int session);
    int kind;
    kind = (session / 2) % ENTRY_KINDS;
    return session % 2 == 0 ? kind : (kind + ENTRY_KINDS / 2) % ENTRY_KINDS;
  endfunction

  // Sessions of the long kinds take no excess decisions, so that each of
  // their decisions charges their committed buckets too
  function automatic int entry_session_weight(int session);
    return entry_session_kind(session) < ENTRY_KINDS / 2 ? 1 : 0;
  endfunction

  // Count each session's committed commands
  always @(negedge clk) begin
    if (entry_watching) begin
      for (int k = 0; k < 3; k++) begin
        if (qm_cmd_valid[k] === 1'b1 && qm_cmd_ready[k] === 1'b1 && qm_cmd_data[48 * k + 17] === 1'b0
            && int'(qm_cmd_data[48 * k + 45 +: 3]) < PORTS) begin
          entry_committed[int'(qm_cmd_data[48 * k + 45 +: 3])][int'(qm_cmd_data[48 * k + 34 +: 11])]++;
        end
      end
    end
  end

  function automatic bit session_backlogged(int port, int session);
    for (int c = 0; c < CLASSES; c++) begin
      if (sb.ports[port].backlog[session * CLASSES + c]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Follow every session until the given cycle, once a tick
  task automatic watch_entry_wakes(longint last_cycle);
    longint charged [PORTS][SESSIONS];
    longint served [PORTS][SESSIONS];
    longint opens [PORTS][SESSIONS];
    longint deadline [PORTS][SESSIONS];
    bit reported [PORTS][SESSIONS];
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SESSIONS; s++) begin
        charged[p][s] = -2;
        served[p][s] = sb.ports[p].session_last[s];
        opens[p][s] = -1;
        reported[p][s] = 1'b0;
      end
    end
    while (cycle < last_cycle) begin
      wait_cycles(TICK_CYCLES);
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < SESSIONS; s++) begin
          longint last;
          last = sb.ports[p].session_last[s];
          if (sb.ports[p].session_last[s ^ 1] > last) begin
            last = sb.ports[p].session_last[s ^ 1];
          end

          // Note how late the session came after its buckets opened
          if (sb.ports[p].session_last[s] != served[p][s]) begin
            served[p][s] = sb.ports[p].session_last[s];
            if (opens[p][s] >= 0 && charged[p][s] >= 0) begin
              longint late;
              late = served[p][s] - deadline[p][s] + ENTRY_SLACK;
              if (late > entry_worst_late) begin
                entry_worst_late = late;
              end
            end
          end

          // Predict the opening after each charge of its buckets
          if (last != charged[p][s]) begin
            charged[p][s] = last;
            opens[p][s] = session_opens_at(p, s);
            deadline[p][s] = opens[p][s] + (opens[p][s] - last) / 8 + ENTRY_SLACK;
            reported[p][s] = 1'b0;
          end
          if (!session_backlogged(p, s)) begin
            if (deadline[p][s] < cycle + ENTRY_SLACK) begin
              deadline[p][s] = cycle + ENTRY_SLACK;
            end
          end
          else if (cycle > deadline[p][s] && !reported[p][s]) begin
            reported[p][s] = 1'b1;
            entry_late_sessions++;
            if (entry_late_sessions <= 8) begin
              sb.fail(cycle, $sformatf("port %0d session %0d not served by cycle %0d: charged at %0d, buckets open at %0d",
                                       p, s, deadline[p][s], charged[p][s], opens[p][s]));
            end
          end
        end
      end
    end
  endtask

  // Commands of every port over a window, less one for its ends, one for
  // each refresh slot and the slots given. Each of session 1's buckets can
  // be woken in debt by both of its listed entries and by its side wake.
  task automatic count_entry_window(int length, int allowed, output longint fewest);
    longint earlier [PORTS];
    longint start;
    int refresh_slots;
    for (int p = 0; p < PORTS; p++) begin
      earlier[p] = port_commands(p);
    end
    start = cycle;
    wait_cycles(length);
    refresh_slots = 0;
    for (longint slot = release_at + REFRESH_CYCLES; slot < cycle + 64; slot += REFRESH_CYCLES) begin
      if (slot + 64 >= start) refresh_slots++;
    end
    fewest = -1;
    for (int p = 0; p < PORTS; p++) begin
      longint commands;
      commands = port_commands(p) - earlier[p];
      note($sformatf("port %0d: %0d commands in %0d cycles", p, commands, length));
      if (fewest < 0 || commands < fewest) begin
        fewest = commands;
      end
      if (commands < length / 2 - 1 - refresh_slots - allowed) begin
        sb.fail(cycle, $sformatf("port %0d: %0d commands in %0d cycles while every bucket parks, at least %0d expected",
                                 p, commands, length, length / 2 - 1 - refresh_slots - allowed));
      end
    end
  endtask

  // Open a session's buckets while parked, soon after a decision has parked
  // them, several times in its wait: the first park after that takes its
  // second entries, the others a side wake
  task automatic preset_entry_sessions();
    longint count [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      count[p] = sb.ports[p].session_commands[ENTRY_PRESET_SESSION];
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_service(p, ENTRY_PRESET_SESSION, count[p], 8000, "packet before the presets");
    end
    for (int round = 0; round < ENTRY_PRESETS; round++) begin
      wait_cycles(50);
      for (int p = 0; p < PORTS; p++) begin
        count[p] = sb.ports[p].session_commands[ENTRY_PRESET_SESSION];
        preset_node(p, SUBSCRIBERS + ENTRY_PRESET_SESSION, 0, 0, 1'b1);
      end
      for (int p = 0; p < PORTS; p++) begin
        wait_service(p, ENTRY_PRESET_SESSION, count[p], 3000, $sformatf("packet after preset %0d", round + 1));
      end
      note($sformatf("session %0d of every port parked again after preset %0d", ENTRY_PRESET_SESSION, round + 1));
    end
  endtask

  task automatic test_entry_cycles();
    longint fewest [3];
    longint parks;
    longint served;
    bit [31:0] data;
    steady_agents();
    starve_bound = 0;
    set_port_enable(6'h00);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < ENTRY_KINDS; k++) begin
        set_profile(p, ENTRY_PROFILE + k, profile_word(entry_rate(ENTRY_SUBSCRIBER_COMMITTED[k]),
                                                       entry_rate(ENTRY_SUBSCRIBER_PEAK[k]), 0, 0));
        set_profile(p, ENTRY_PROFILE + ENTRY_KINDS + k, profile_word(entry_rate(ENTRY_SESSION_COMMITTED[k]),
                                                                     entry_rate(ENTRY_SESSION_PEAK[k]), 0, 0));
      end
      for (int g = 0; g < GROUPS; g++) begin
        fast_tree(p, g, 1);
      end

      // Write the subscribers kind by kind. Their words share the low half,
      // which the slice keeps from the last low-half write, so only the
      // first of a kind writes it.
      for (int k = 0; k < ENTRY_KINDS; k++) begin
        for (int u = k; u < SUBSCRIBERS; u += ENTRY_KINDS) begin
          bit [63:0] word;
          word = child_word(ENTRY_PROFILE + entry_session_kind(2 * u), ENTRY_PROFILE + ENTRY_KINDS + entry_session_kind(2 * u),
                            ENTRY_PROFILE + ENTRY_KINDS + entry_session_kind(2 * u + 1), 1'b1, 1'b1, 1,
                            entry_session_weight(2 * u), entry_session_weight(2 * u + 1), 12'o1111, 12'o1111, 1'b1);
          sb.ports[p].write_child(u, word, cycle, sb.settle);
          if (u == k) begin
            axi_write(slice_address(p, 'h2000 + 2 * u), word[31:0]);
          end
          axi_write(slice_address(p, 'h2000 + 2 * u + 1), word[63:32]);
        end
      end
      for (int s = 0; s < SESSIONS; s++) begin
        for (int c = 0; c < CLASSES; c++) begin
          qm.refill[key_of(p, s, c)] = 1'b1;
          qm.refill_length[key_of(p, s, c)] = ENTRY_LENGTH;
          add_packets(p, s, c, 1, ENTRY_LENGTH, ENTRY_LENGTH);
        end
      end
      note($sformatf("port %0d: %0d subscribers and %0d sessions configured", p, SUBSCRIBERS, SESSIONS));
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SESSIONS; s++) begin
        entry_committed[p][s] = 0;
      end
    end
    entry_watching = 1'b1;
    set_port_enable(6'h3f);
    wait_cycles(ENTRY_WARM_UP);

    // Count commands while the buckets cycle, then while presets open some
    fork
      watch_entry_wakes(cycle + 2 * ENTRY_WINDOW + ENTRY_TAIL);
      begin
        count_entry_window(ENTRY_WINDOW, 0, fewest[0]);
        fork
          preset_entry_sessions();
          count_entry_window(ENTRY_WINDOW, ENTRY_PRESETS + 2 * 3, fewest[1]);
        join
        count_entry_window(ENTRY_TAIL, ENTRY_PRESETS + 2 * 3, fewest[2]);
      end
    join

    // Count the parks of the least used buckets
    parks = -1;
    served = -1;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SESSIONS; s++) begin
        if (parks < 0 || entry_committed[p][s] < parks) begin
          parks = entry_committed[p][s];
        end
        if (served < 0 || sb.ports[p].session_commands[s] < served) begin
          served = sb.ports[p].session_commands[s];
        end
      end
    end
    note($sformatf("fewest commands of a session %0d, committed %0d; latest service %0d cycles past its wake bound",
                   served, parks, entry_worst_late));
    $display("FIGURE entry_cycles_commands %0d %0d %0d late_cycles %0d late_sessions %0d", fewest[0], fewest[1], fewest[2],
             entry_worst_late, entry_late_sessions);
    entry_watching = 1'b0;
    qm.stop_refills();
    for (int p = 0; p < PORTS; p++) begin
      axi_read(slice_address(p, 0), data);
      if (data[1] !== 1'b0) begin
        sb.fail(cycle, $sformatf("slice %0d reports a park queue overflow", p));
      end
    end
  endtask

  // Side wakes

  // Parks of buckets that hold side wakes, on port 0 at full rate. The peak
  // buckets of sessions 20 and 22 close for about 250 ticks on every
  // 1,000-byte packet, and four presets 100 cycles apart open both while
  // they are parked, so that their parks take their second entries, then
  // both side wakes and then their own side wakes twice more. Sixteen
  // sessions with packets of 1 to 64 bytes keep the port busy. A park
  // declines no decision, and each listed entry can come due while its
  // bucket is in debt and decline one, so the port may lose one slot for
  // each preset, two for each session's listed entries and two for the
  // window's ends beyond its loss before the parks.
  localparam int SIDE_SESSIONS [2] = '{20, 22};
  localparam int SIDE_PRESETS = 4;

  task automatic test_listed_sides();
    longint earlier;
    longint start;
    longint lost [2];
    real allowed;
    steady_agents();
    starve_bound = 0;
    set_port_enable(6'h01);
    set_profile(0, 0, profile_word(FAST_RATE, FAST_RATE, 1023, 1023));
    set_profile(0, 7, profile_word(FAST_RATE, 16384, 1023, 1));
    fast_tree(0, 0, 1);
    for (int i = 0; i < 8; i++) begin
      set_child(0, i, child_word(0, 0, 0, 1'b1, 1'b1, 1, 1, 1, 12'o1111, 12'o1111, 1'b1));
    end
    foreach (SIDE_SESSIONS[i]) begin
      fast_tree(0, SIDE_SESSIONS[i] / 2 / SUBSCRIBERS_PER_GROUP, 1);
      set_child(0, SIDE_SESSIONS[i] / 2, child_word(0, 7, 7, 1'b1, 1'b1, 1, 0, 0, 12'o1111, 12'o1111, 1'b1));
    end
    for (int session = 0; session < 16; session++) begin
      for (int c = 0; c < CLASSES; c++) begin
        qm.refill[key_of(0, session, c)] = 1'b1;
        qm.refill_length[key_of(0, session, c)] = $urandom_range(64, 1);
        add_packets(0, session, c, 4, 1, 64);
      end
    end
    wait_commands(0, 200, 2000);

    // Count the slots lost without parks
    earlier = port_commands(0);
    start = cycle;
    wait_cycles(2000);
    lost[0] = (cycle - start) / 2 - (port_commands(0) - earlier);

    // Park both buckets, then open them and park them again four times in their wait
    earlier = port_commands(0);
    start = cycle;
    foreach (SIDE_SESSIONS[i]) begin
      add_packets(0, SIDE_SESSIONS[i], 0, 1, 1000, 1000);
    end
    foreach (SIDE_SESSIONS[i]) begin
      wait_service(0, SIDE_SESSIONS[i], 0, 2000, "first packet");
    end
    for (int round = 0; round < SIDE_PRESETS; round++) begin
      wait_cycles(100);
      foreach (SIDE_SESSIONS[i]) begin
        add_packets(0, SIDE_SESSIONS[i], 0, 1, 1000, 1000);
        preset_node(0, SUBSCRIBERS + SIDE_SESSIONS[i], 60000, 0, 1'b1);
      end
      foreach (SIDE_SESSIONS[i]) begin
        wait_service(0, SIDE_SESSIONS[i], round + 1, 2000, $sformatf("packet after preset %0d", round + 1));
      end
    end
    note($sformatf("sessions %0d and %0d parked %0d times, the last at %0d and %0d", SIDE_SESSIONS[0], SIDE_SESSIONS[1],
                   SIDE_PRESETS + 1, sb.ports[0].session_last[SIDE_SESSIONS[0]], sb.ports[0].session_last[SIDE_SESSIONS[1]]));

    // Serve one more packet of each by the wake bound of its last park
    foreach (SIDE_SESSIONS[i]) begin
      add_packets(0, SIDE_SESSIONS[i], 0, 1, 64, 64);
    end
    fork
      wait_wake(0, SIDE_SESSIONS[0], sb.ports[0].session_last[SIDE_SESSIONS[0]]);
      wait_wake(0, SIDE_SESSIONS[1], sb.ports[0].session_last[SIDE_SESSIONS[1]]);
    join
    if ((cycle - start) % 2 == 1) begin
      wait_cycles(1);
    end
    lost[1] = (cycle - start) / 2 - (port_commands(0) - earlier);
    allowed = real'(lost[0]) * real'(cycle - start) / 2000.0 + 2.0 * (real'(SIDE_PRESETS) + 2.0) + 2.0;
    note($sformatf("port 0 lost %0d slots in 2000 cycles before the parks, %0d in the %0d cycles of the parks",
                   lost[0], lost[1], cycle - start));
    $display("FIGURE side_lost_slots %0d", lost[1]);
    if (real'(lost[1]) > allowed) begin
      sb.fail(cycle, $sformatf("port 0 lost %0d decision slots beside the parks, at most %.0f", lost[1], allowed));
    end
    finish_test(6'h01, 4000);
  endtask

  // Newest wake ticks

  // A bucket parked again after a preset must reopen by the tick of its
  // newest park, even where one of its listed entries is due later. On
  // every port, eight holder sessions close their peak buckets for about
  // 2,000 ticks, are preset and closed for as long again, so that both
  // entries are listed, and are then preset and sent 64 bytes, which parks
  // them in the side wakes with a 16-tick wait. Each must be served by the
  // bound of that park. A preset and a 2,000-byte packet then move each
  // holder's side wake to its newest tick, and the eight side wakes stay
  // held until the first listed entries come due. Meanwhile eight sessions
  // a port, whose own and subscriber buckets close on every packet, park
  // twice by the same entries and are preset while parked for 500 ticks.
  // The packet after the preset is served at once, and each of the next
  // three must be served by the bound of the park before it, so none of
  // their parks may need a side wake. Last, one holder a port is preset
  // and sent 64 bytes again, and must be served by that park's bound
  // although every side wake is held.
  localparam int NEWEST_HOLDERS = 8;
  localparam int NEWEST_SUBJECTS = 8;
  localparam int NEWEST_FIRST_SUBSCRIBER = 44;
  localparam int NEWEST_PROFILE = 9;
  localparam int NEWEST_HOLD_PROFILE = 10;
  localparam int NEWEST_HOLD_LENGTH = 2000;

  // Send one packet to each session of a list on every port and wait for their commands
  task automatic newest_packets(int sessions [$], int length, string what);
    longint counts [$];
    for (int p = 0; p < PORTS; p++) begin
      foreach (sessions[i]) begin
        counts.push_back(sb.ports[p].session_commands[sessions[i]]);
        add_packets(p, sessions[i], 0, 1, length, length);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      foreach (sessions[i]) begin
        wait_service(p, sessions[i], counts.pop_front(), 4000, what);
      end
    end
  endtask

  // The same, each command due by the bound of the session's last park
  task automatic newest_wakes(int sessions [$], int length);
    int waiting;
    waiting = 0;
    for (int p = 0; p < PORTS; p++) begin
      foreach (sessions[i]) begin
        waiting++;
        fork
          automatic int port = p;
          automatic int session = sessions[i];
          automatic longint parked_at = sb.ports[p].session_last[sessions[i]];
          begin
            add_packets(port, session, 0, 1, length, length);
            wait_wake(port, session, parked_at);
            waiting--;
          end
        join_none
      end
    end
    while (waiting > 0) begin
      @(driven);
    end
  endtask

  task automatic preset_holders(int holders [$]);
    for (int p = 0; p < PORTS; p++) begin
      foreach (holders[h]) begin
        preset_node(p, SUBSCRIBERS + holders[h], 60000, 0, 1'b1);
      end
    end
  endtask

  task automatic test_newest_wakes();
    int holders [$];
    int subjects [$];
    int last [$];
    steady_agents();
    starve_bound = 0;
    set_port_enable(6'h3f);
    for (int h = 0; h < NEWEST_HOLDERS; h++) begin
      holders.push_back(2 * h);
    end
    for (int i = 0; i < NEWEST_SUBJECTS; i++) begin
      subjects.push_back(2 * (NEWEST_FIRST_SUBSCRIBER + i));
    end
    for (int p = 0; p < PORTS; p++) begin
      set_profile(p, 0, profile_word(FAST_RATE, FAST_RATE, 1023, 1023));
      set_profile(p, NEWEST_HOLD_PROFILE, profile_word(FAST_RATE, 4096, 1023, 1));
      set_profile(p, NEWEST_PROFILE, profile_word(16384, 16384, 1, 1));
      fast_tree(p, 0, 1);
      fast_tree(p, NEWEST_FIRST_SUBSCRIBER / SUBSCRIBERS_PER_GROUP, 1);
      fast_tree(p, (NEWEST_FIRST_SUBSCRIBER + NEWEST_SUBJECTS - 1) / SUBSCRIBERS_PER_GROUP, 1);
      foreach (holders[h]) begin
        set_child(p, holders[h] / 2, child_word(0, NEWEST_HOLD_PROFILE, NEWEST_HOLD_PROFILE, 1'b1, 1'b1, 1, 0, 0,
                                                12'o1111, 12'o1111, 1'b1));
      end
      foreach (subjects[i]) begin
        set_child(p, subjects[i] / 2, child_word(NEWEST_PROFILE, NEWEST_PROFILE, NEWEST_PROFILE, 1'b1, 1'b1, 1, 0, 0,
                                                 12'o1111, 12'o1111, 1'b1));
      end
    end

    // List both entries of every holder
    newest_packets(holders, NEWEST_HOLD_LENGTH, "first holder packet");
    wait_cycles(100);
    preset_holders(holders);
    newest_packets(holders, NEWEST_HOLD_LENGTH, "holder packet after a preset");
    note($sformatf("%0d holders a port listed twice", NEWEST_HOLDERS));

    // Park each holder in a side wake due before its entries
    wait_cycles(100);
    preset_holders(holders);
    newest_packets(holders, 64, "short holder packet");
    newest_wakes(holders, 64);
    note("every holder served by its side wake");

    // Hold every side wake until the entries come due
    preset_holders(holders);
    newest_packets(holders, NEWEST_HOLD_LENGTH, "long holder packet");
    note("side wakes held");

    // Park every subject twice by the same entries, then once by each
    newest_packets(subjects, 256, "first subject packet");
    newest_wakes(subjects, 64);
    newest_wakes(subjects, 2000);
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      foreach (subjects[i]) begin
        preset_node(p, subjects[i] / 2, 0, 0, 1'b1);
        preset_node(p, SUBSCRIBERS + subjects[i], 0, 0, 1'b1);
      end
    end
    newest_packets(subjects, 64, "subject packet after a preset");
    for (int round = 0; round < 3; round++) begin
      newest_wakes(subjects, 64);
    end
    note($sformatf("%0d subjects a port served by their newest parks", NEWEST_SUBJECTS));

    // Move a held side wake to an earlier tick
    last.push_back(holders[0]);
    preset_holders(last);
    newest_packets(last, 64, "holder packet beside the held side wakes");
    newest_wakes(last, 64);
    finish_test(6'h3f, 20000);
  endtask

  // Presets of every node

  // Every node of port 0 is opened by a preset just after a command has
  // charged it, while the wheel walks the entries of all its buckets as in
  // entry_cycles. A preset that finds the bucket parked sends its next park
  // to the other entry, and the older entry may reopen it early, so every
  // entry of the slice is parked again while its other one is listed. Each
  // session must be served by the wake bound of its buckets plus the slack
  // of entry_cycles, and the park queue must never overflow.
  localparam int NODE_PRESET_LIMIT = 8000;
  localparam int NODE_PRESET_TAIL = 5000;
  localparam int NODE_PRESET_RECENT = 40;

  task automatic configure_entry_port(int port);
    set_port_enable(6'h00);
    for (int k = 0; k < ENTRY_KINDS; k++) begin
      set_profile(port, ENTRY_PROFILE + k, profile_word(entry_rate(ENTRY_SUBSCRIBER_COMMITTED[k]),
                                                        entry_rate(ENTRY_SUBSCRIBER_PEAK[k]), 0, 0));
      set_profile(port, ENTRY_PROFILE + ENTRY_KINDS + k, profile_word(entry_rate(ENTRY_SESSION_COMMITTED[k]),
                                                                      entry_rate(ENTRY_SESSION_PEAK[k]), 0, 0));
    end
    for (int g = 0; g < GROUPS; g++) begin
      fast_tree(port, g, 1);
    end

    // Write the low half once a kind, as in entry_cycles
    for (int k = 0; k < ENTRY_KINDS; k++) begin
      for (int u = k; u < SUBSCRIBERS; u += ENTRY_KINDS) begin
        bit [63:0] word;
        word = child_word(ENTRY_PROFILE + entry_session_kind(2 * u), ENTRY_PROFILE + ENTRY_KINDS + entry_session_kind(2 * u),
                          ENTRY_PROFILE + ENTRY_KINDS + entry_session_kind(2 * u + 1), 1'b1, 1'b1, 1,
                          entry_session_weight(2 * u), entry_session_weight(2 * u + 1), 12'o1111, 12'o1111, 1'b1);
        sb.ports[port].write_child(u, word, cycle, sb.settle);
        if (u == k) begin
          axi_write(slice_address(port, 'h2000 + 2 * u), word[31:0]);
        end
        axi_write(slice_address(port, 'h2000 + 2 * u + 1), word[63:32]);
      end
    end
    for (int s = 0; s < SESSIONS; s++) begin
      for (int c = 0; c < CLASSES; c++) begin
        qm.refill[key_of(port, s, c)] = 1'b1;
        qm.refill_length[key_of(port, s, c)] = ENTRY_LENGTH;
        add_packets(port, s, c, 1, ENTRY_LENGTH, ENTRY_LENGTH);
      end
    end
    note($sformatf("port %0d: %0d subscribers and %0d sessions configured", port, SUBSCRIBERS, SESSIONS));
  endtask

  // Open a node at zero tokens by the high half alone, with the staging
  // register already holding a zero low half
  task automatic preset_node_open(int port, int node);
    axi_write(slice_address(port, 'h4000 + 2 * node + 1), 32'd0);
    sb.ports[port].committed[GROUPS + node].preset(0, cycle, 1'b1, sb.settle);
    sb.ports[port].peak[GROUPS + node].preset(0, cycle, 1'b1, sb.settle);
  endtask

  // Preset each node once, the session or else its subscriber of a recent
  // command
  task automatic preset_served_nodes(int port, longint limit, output int presets);
    longint seen [SESSIONS];
    bit done [SUBSCRIBERS + SESSIONS];
    longint start;
    start = cycle;
    presets = 0;
    foreach (done[n]) begin
      done[n] = 1'b0;
    end
    foreach (seen[s]) begin
      seen[s] = sb.ports[port].session_last[s];
    end
    axi_write(slice_address(port, 'h4000), 32'd0);
    while (presets < SUBSCRIBERS + SESSIONS && cycle - start < limit) begin
      int node;
      node = -1;
      for (int s = 0; s < SESSIONS && node < 0; s++) begin
        if (sb.ports[port].session_last[s] != seen[s] && sb.ports[port].session_last[s] + NODE_PRESET_RECENT > cycle) begin
          if (!done[SUBSCRIBERS + s]) begin
            node = SUBSCRIBERS + s;
          end
          else if (!done[s / 2]) begin
            node = s / 2;
          end
        end
      end
      if (node < 0) begin
        @(driven);
        continue;
      end
      preset_node_open(port, node);
      done[node] = 1'b1;
      presets++;
      if (presets % 64 == 0) begin
        note($sformatf("port %0d: %0d nodes preset", port, presets));
      end
    end
    note($sformatf("port %0d: %0d of %0d nodes preset after a command in %0d cycles", port, presets, SUBSCRIBERS + SESSIONS,
                   cycle - start));

    // Preset the nodes left, whether parked or not
    foreach (done[n]) begin
      if (!done[n]) begin
        preset_node_open(port, n);
      end
    end
  endtask

  task automatic test_node_presets();
    int presets;
    bit [31:0] data;
    steady_agents();
    starve_bound = 0;
    configure_entry_port(0);
    set_port_enable(6'h01);
    wait_cycles(ENTRY_WARM_UP);
    fork
      watch_entry_wakes(cycle + NODE_PRESET_LIMIT + NODE_PRESET_TAIL);
      preset_served_nodes(0, NODE_PRESET_LIMIT, presets);
    join
    note($sformatf("latest service %0d cycles past its wake bound", entry_worst_late));
    $display("FIGURE node_presets_late_cycles %0d", entry_worst_late);
    qm.stop_refills();
    axi_read(slice_address(0, 0), data);
    if (data[1] !== 1'b0) begin
      sb.fail(cycle, "slice 0 reports a park queue overflow");
    end
  endtask

  // Command queue depths

  // Port 0 runs alone at full rate while its lane stalls in a fixed pattern:
  // high for 24 to 27 cycles, so that every decision slot is in flight, then
  // low for 1 to 16 cycles, and then for 3,000 cycles at random, as in the
  // backpressure case. Its lane serves no other port, so the slice's command
  // queue fills to the depth of the decisions in flight and the stall's end
  // takes a command in the cycle in which the last of them arrives. The
  // scoreboard checks each command and the queues must drain.
  localparam int QUEUE_STALL_LONGEST = 16;
  localparam int QUEUE_STALL_GAP = 24;

  task automatic test_queue_stalls();
    mixed_traffic(6'h01, 4);
    for (int t = 0; t < 6; t++) begin
      for (int c = 0; c < 3; c++) begin
        qm.refill[key_of(0, t, c)] = 1'b1;
        qm.refill_length[key_of(0, t, c)] = $urandom_range(128, 64);
      end
    end
    sb.window = 800;
    set_port_enable(6'h01);
    wait_commands(0, 20, 3000);
    for (int low = 1; low <= QUEUE_STALL_LONGEST; low++) begin
      for (int offset = 0; offset < 4; offset++) begin
        wait_cycles(QUEUE_STALL_GAP + offset);
        stall_left[0] = low;
        wait_cycles(low + 2);
      end
    end
    note($sformatf("lane 0 stalled for 1 to %0d cycles", QUEUE_STALL_LONGEST));
    stall_percent = 12;
    wait_cycles(3000);
    stall_percent = 0;
    qm.stop_refills();
    finish_test(6'h01, 6000);
  endtask

  // One long medium slot

  // Every session of port 0 sends a 600-byte packet at 2 bytes a tick with
  // bursts of 0, so each closes both buckets for 300 ticks and parks them in
  // the medium wheel. The port is enabled so that the first parks wake in
  // the first ticks of a medium slot, and the 512 entries of that slot are
  // walked and moved to fine slots before the fine walk goes on. The walk
  // takes two cycles for each entry of a slot, so a second packet of each
  // session must be served by its wake bound plus two cycles for each of
  // the 512 entries and the slack of entry_cycles.
  localparam int MEDIUM_PROFILE = 30;
  localparam int MEDIUM_RATE = 8192;
  localparam int MEDIUM_LENGTH = 600;
  localparam int MEDIUM_WAIT_TICKS = MEDIUM_LENGTH * 4096 / MEDIUM_RATE;
  localparam int MEDIUM_ENTRIES = 2 * SESSIONS;

  function automatic longint slice_tick();
    return (cycle - release_at) / TICK_CYCLES;
  endfunction

  task automatic test_medium_list();
    bit [63:0] word;
    longint deadline [SESSIONS];
    longint last_deadline;
    int late;
    steady_agents();
    starve_bound = 0;
    set_port_enable(6'h00);
    set_profile(0, 0, profile_word(FAST_RATE, FAST_RATE, 1023, 1023));
    set_profile(0, MEDIUM_PROFILE, profile_word(MEDIUM_RATE, MEDIUM_RATE, 0, 0));
    for (int g = 0; g < GROUPS; g++) begin
      fast_tree(0, g, 1);
    end

    // Every child word has the same low half, so write it once
    word = child_word(0, MEDIUM_PROFILE, MEDIUM_PROFILE, 1'b1, 1'b1, 1, 0, 0, 12'o1111, 12'o1111, 1'b1);
    axi_write(slice_address(0, 'h2000), word[31:0]);
    for (int u = 0; u < SUBSCRIBERS; u++) begin
      sb.ports[0].write_child(u, word, cycle, sb.settle);
      axi_write(slice_address(0, 'h2000 + 2 * u + 1), word[63:32]);
    end
    for (int s = 0; s < SESSIONS; s++) begin
      add_packets(0, s, 0, 2, MEDIUM_LENGTH, MEDIUM_LENGTH);
    end

    // Enable the port so that the first wakes fall in a medium slot's first ticks
    while ((slice_tick() + 2 + MEDIUM_WAIT_TICKS) % 256 != 0) begin
      @(driven);
    end
    set_port_enable(6'h01);
    note($sformatf("port 0 enabled at tick %0d, first wakes due at tick %0d", slice_tick(),
                   slice_tick() + 2 + MEDIUM_WAIT_TICKS));
    for (int s = 0; s < SESSIONS; s++) begin
      wait_service(0, s, 0, 4000, "first packet");
    end

    // Each second packet by its wake bound and the walk of the slot
    last_deadline = 0;
    for (int s = 0; s < SESSIONS; s++) begin
      longint open_at;
      open_at = session_opens_at(0, s);
      deadline[s] = open_at + (open_at - sb.ports[0].session_last[s]) / 8 + 2 * MEDIUM_ENTRIES + ENTRY_SLACK;
      if (deadline[s] > last_deadline) begin
        last_deadline = deadline[s];
      end
    end
    late = 0;
    while (cycle < last_deadline) begin
      @(driven);
      for (int s = 0; s < SESSIONS; s++) begin
        if (deadline[s] > 0 && sb.ports[0].session_commands[s] < 2 && cycle > deadline[s]) begin
          late++;
          deadline[s] = 0;
          if (late <= 8) begin
            sb.fail(cycle, $sformatf("port 0 session %0d: second packet not served by cycle %0d", s, cycle - 1));
          end
        end
      end
    end
    note($sformatf("%0d of %0d sessions served after the medium walk by their bounds", SESSIONS - late, SESSIONS));
    $display("FIGURE medium_list_late_sessions %0d", late);
    finish_test(6'h01, 6000);
  endtask

  // Watchdog of one test, in cycles
  function automatic longint test_watchdog(string name);
    case (name)
      "burst": return 40000;
      "dual_rate": return 50000;
      "weights": return 60000;
      "single_packet": return 80000;
      "refresh": return 160000;
      "late_enable": return 60000;
      "wrap": return 1300000;
      "inflight": return INFLIGHT_WATCHDOG;
      "weight0": return WEIGHT0_WATCHDOG;
      "group_weights": return 60000;
      "member_weights": return 60000;
      "flight_groups": return 60000;
      "preset_repark": return 90000;
      "listed_reparks": return 90000;
      "repark_slots": return 160000;
      "lone_groups": return 60000;
      "listed_twice": return 90000;
      "resync_reset": return 60000;
      "short_reset_write": return 60000;
      "group_shares": return 60000;
      "subscriber_refill": return 60000;
      "upper_members": return 60000;
      "listed_parks": return 60000;
      "listed_slots": return 60000;
      "listed_chain": return 60000;
      "entry_cycles": return 90000;
      "node_presets": return 60000;
      "newest_wakes": return 60000;
      default: return 40000;
    endcase
  endfunction

  // Set the MAC buffers that a test needs; the resynchronization after
  // power-up returns them
  function automatic void prepare_agents(string name);
    case (name)
      "latency": begin
        for (int p = 0; p < PORTS; p++) begin
          mac[p].buffer_size = 256;
        end
      end
      "core_reset": begin
        for (int p = 0; p < PORTS; p++) begin
          mac[p].buffer_size = 2048;
        end
      end
      "cfg_reset": begin
        for (int p = 0; p < PORTS; p++) begin
          mac[p].buffer_size = 8192;
        end
      end
      "dual_rate": mac[2].buffer_size = 65535;
      default: ;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "burst": test_burst();
      "latency": test_latency();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "backpressure": test_backpressure();
      "cfg_traffic": test_cfg_traffic();
      "dual_rate": test_dual_rate();
      "park_heavy": test_park_heavy();
      "one_bank": test_one_bank();
      "weights": test_weights();
      "single_packet": test_single_packet();
      "refresh": test_refresh();
      "late_enable": test_late_enable();
      "wrap": test_wrap();
      "inflight": test_inflight();
      "weight0": test_weight0();
      "group_weights": test_group_weights();
      "member_weights": test_member_weights();
      "flight_groups": test_flight_groups();
      "slow_refill": test_slow_refill();
      "preset_repark": test_preset_repark();
      "listed_reparks": test_listed_reparks();
      "repark_slots": test_repark_slots();
      "lone_groups": test_lone_groups();
      "listed_twice": test_listed_twice();
      "cfg_phase_slots": test_cfg_phase_slots();
      "held_lane_credit": test_held_lane_credit();
      "resync_reset": test_resync_reset();
      "short_reset_write": test_short_reset_write();
      "group_shares": test_group_shares();
      "subscriber_refill": test_subscriber_refill();
      "upper_members": test_upper_members();
      "listed_parks": test_listed_parks();
      "listed_slots": test_listed_slots();
      "listed_chain": test_listed_chain();
      "park_backlog": test_park_backlog();
      "group_peaks": test_group_peaks();
      "group_peaks_fine": test_group_peaks(49152);
      "entry_cycles": test_entry_cycles();
      "listed_sides": test_listed_sides();
      "newest_wakes": test_newest_wakes();
      "node_presets": test_node_presets();
      "queue_stalls": test_queue_stalls();
      "medium_list": test_medium_list();
      default: sb.fail(cycle, $sformatf("unknown test %s", name));
    endcase
  endtask

  // Split a comma-separated list of test names
  function automatic void split_names(string list, ref string names [$]);
    int start;
    names.delete();
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) begin
          names.push_back(list.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
  endfunction

  // Main

  initial begin
    int unsigned timestamp_start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("release_phase=%d", release_phase));
    void'($urandom(seed));
    timestamp_start = 0;
    void'($value$plusargs("timestamp_start=%d", timestamp_start));
    sb = new();
    qm = new(sb);
    for (int p = 0; p < PORTS; p++) begin
      sb.ports[p].timestamp_start = 24'(timestamp_start);
      mac[p] = new(p, sb);
      first_appear_at[p] = -1;
      credit_taken_at[p] = -1;
      mac_rise_at[p] = -1;
      slot_last_at[p] = -1;
      slot_pairs[p] = 0;
    end
    for (int k = 0; k < 3; k++) begin
      stall_left[k] = 0;
      lane_watch[k] = 0;
    end
    axi_current = null;
    split_names(then_name, followers);
    watchdog_cycles = test_watchdog(test_name);
    foreach (followers[i]) begin
      watchdog_cycles += test_watchdog(followers[i]);
    end
    if (then_name != "") begin
      $display("[0] test %s then %s, seed %0d, clock %.3f ns", test_name, then_name, seed, period_ns);
    end
    else begin
      $display("[0] test %s, seed %0d, clock %.3f ns", test_name, seed, period_ns);
    end

    fork
      begin
        #(real'(watchdog_cycles) * period_ns);
        $display("CHECK FAILED cycle %0d: watchdog after %0d cycles", cycle, watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    prepare_agents(test_name);

    power_up();
    starve_bound = 4000;
    run_test(test_name);
    foreach (followers[i]) begin
      follow_test(followers[i]);
    end

    $display("[%0d] %0d commands, %0d records (%0d words with two records of one session), %0d checks failed",
             cycle, sb.total_commands, sb.total_records, qm.shared_words, sb.errors);
    $display("[%0d] backlog words held by qm_event_ready %0d word-cycles, deepest record queue %0d", cycle,
             qm.held_cycles, qm.deepest);
    if (sb.errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
