// Port slice

module hqs_slice #(
  parameter int SUBSCRIBERS = hqs_size_pkg::SUBSCRIBERS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic [31:0] evt_data,
  input  logic        req_valid,
  output logic        req_ready,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [47:0] cmd_data,
  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  input  logic        cfg_req_write,
  input  logic [14:0] cfg_req_addr,
  input  logic [31:0] cfg_req_wdata,
  input  logic [3:0]  cfg_req_tag,
  output logic        cfg_rsp_valid,
  output logic [31:0] cfg_rsp_data,
  output logic        cfg_rsp_error,
  output logic [3:0]  cfg_rsp_tag
);

  localparam int SUBSCRIBER_BITS = $clog2(SUBSCRIBERS);
  localparam int SESSION_BITS = SUBSCRIBER_BITS + 1;
  localparam int NODE_BITS = $clog2(3 * SUBSCRIBERS);

  // Excess quantum of a node, bytes per unit of weight, as a power of two
  localparam int QUANTUM_SHIFT = 8;

  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = ^{scan_en, scan_in};
  assign scan_out = '0;

  // Decision phase, tick counter and clearing sweep
  logic        phase;
  logic [3:0]  prescaler;
  logic [23:0] now;
  logic        sweep_active;
  logic [7:0]  sweep_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      prescaler <= '0;
      now <= '0;
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end
    else begin
      phase <= !phase;
      prescaler <= prescaler + 4'd1;
      if (prescaler == 4'd15) begin
        now <= now + 24'd1;
      end
      if (sweep_active) begin
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'hff) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  // Group registers and configuration slots
  logic [15:0][21:0]    group_committed_rate;
  logic [15:0][21:0]    group_peak_rate;
  logic [15:0][19:0]    group_burst;
  logic [15:0][3:0]     group_weight;
  logic [15:0]          group_enable;
  logic                 group_written;
  logic [3:0]           group_written_index;
  logic                 slot_pending;
  logic [1:0]           slot_kind;
  logic                 slot_write;
  logic [NODE_BITS-1:0] slot_index;
  logic [63:0]          slot_data;
  logic                 slot_start;
  logic                 slot_response_valid;
  logic [63:0]          slot_response_data;
  logic                 park_refused;

  hqs_slice_cfg #(
    .SUBSCRIBERS (SUBSCRIBERS)
  ) u_slice_cfg (
    .clk                  (clk),
    .rst_n                (rst_n),
    .sweep_active         (sweep_active),
    .park_refused         (park_refused),
    .cfg_req_valid        (cfg_req_valid),
    .cfg_req_ready        (cfg_req_ready),
    .cfg_req_write        (cfg_req_write),
    .cfg_req_addr         (cfg_req_addr),
    .cfg_req_wdata        (cfg_req_wdata),
    .cfg_req_tag          (cfg_req_tag),
    .cfg_rsp_valid        (cfg_rsp_valid),
    .cfg_rsp_data         (cfg_rsp_data),
    .cfg_rsp_error        (cfg_rsp_error),
    .cfg_rsp_tag          (cfg_rsp_tag),
    .slot_pending         (slot_pending),
    .slot_kind            (slot_kind),
    .slot_write           (slot_write),
    .slot_index           (slot_index),
    .slot_data            (slot_data),
    .slot_start           (slot_start),
    .slot_response_valid  (slot_response_valid),
    .slot_response_data   (slot_response_data),
    .group_committed_rate (group_committed_rate),
    .group_peak_rate      (group_peak_rate),
    .group_burst          (group_burst),
    .group_weight         (group_weight),
    .group_enable         (group_enable),
    .group_written        (group_written),
    .group_written_index  (group_written_index)
  );

  // Group shapers
  logic [15:0] group_committed_open;
  logic [15:0] group_peak_open;
  logic [15:0] group_committed_closing;
  logic [15:0] group_peak_closing;
  logic        group_charge_valid;
  logic [3:0]  group_charge_group;
  logic [1:0]  group_charge_buckets;
  logic [13:0] group_charge_length;

  hqs_group_shaper u_group_shaper (
    .clk               (clk),
    .rst_n             (rst_n),
    .refill_group      (prescaler),
    .committed_rate    (group_committed_rate),
    .peak_rate         (group_peak_rate),
    .burst             (group_burst),
    .restart_valid     (group_written),
    .restart_group     (group_written_index),
    .charge_valid      (group_charge_valid),
    .charge_group      (group_charge_group),
    .charge_buckets    (group_charge_buckets),
    .charge_length     (group_charge_length),
    .committed_open    (group_committed_open),
    .peak_open         (group_peak_open),
    .committed_closing (group_committed_closing),
    .peak_closing      (group_peak_closing)
  );

  // Eligibility
  logic                       select_committed;
  logic                       select_excess;
  logic                       committed_found;
  logic [SESSION_BITS-1:0]    committed_session;
  logic                       excess_found;
  logic [3:0]                 excess_group;
  logic [SUBSCRIBER_BITS-1:0] excess_subscriber;
  logic                       excess_at_pointer;
  logic                       choice_valid;
  logic [SUBSCRIBER_BITS-1:0] choice_subscriber;
  logic                       choice_second;
  logic                       choice_at_turn;
  logic [SUBSCRIBER_BITS-1:0] class_subscriber;
  logic [7:0]                 class_backlog;
  logic                       drain_valid;
  logic [SESSION_BITS-1:0]    drain_session;
  logic                       hold_valid;
  logic [SUBSCRIBER_BITS-1:0] hold_subscriber;
  logic                       hold_excess;
  logic                       hold_second;
  logic [1:0]                 hold_drawn;
  logic [1:0]                 hold_keep;
  logic                       backlog_set;
  logic [SESSION_BITS-1:0]    backlog_set_session;
  logic [1:0]                 backlog_set_class;
  logic                       head_request;
  logic [SESSION_BITS-1:0]    head_session;
  logic                       backlog_clear;
  logic [SESSION_BITS-1:0]    backlog_clear_session;
  logic [1:0]                 backlog_clear_class;
  logic                       backlog_restore;
  logic [SESSION_BITS-1:0]    backlog_restore_session;
  logic [1:0]                 backlog_restore_class;
  logic                       update_valid;
  logic [SUBSCRIBER_BITS-1:0] update_subscriber;
  logic [1:0]                 update_subscriber_set;
  logic [1:0]                 update_subscriber_clear;
  logic [SESSION_BITS-1:0]    update_session;
  logic [1:0]                 update_session_set;
  logic [1:0]                 update_session_clear;
  logic [1:0]                 wake_valid;
  logic [1:0][NODE_BITS-1:0]  wake_node;
  logic [1:0]                 wake_peak;
  logic                       child_valid;
  logic                       child_write;
  logic [SUBSCRIBER_BITS-1:0] child_subscriber;
  logic [14:0]                child_control;
  logic                       drr_valid;
  logic [3:0]                 drr_group;
  logic [SUBSCRIBER_BITS-1:0] drr_subscriber;
  logic                       drr_second;
  logic [13:0]                drr_length;
  logic                       drr_group_advance;
  logic                       drr_subscriber_advance;
  logic                       drr_session_advance;
  logic [3:0]                 turn_group;
  logic                       turn_group_credit;
  logic signed [15:0]         turn_group_deficit;

  hqs_eligibility #(
    .SUBSCRIBERS   (SUBSCRIBERS),
    .QUANTUM_SHIFT (QUANTUM_SHIFT)
  ) u_eligibility (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .group_committed_open    (group_committed_open),
    .group_peak_open         (group_peak_open),
    .group_committed_closing (group_committed_closing),
    .group_peak_closing      (group_peak_closing),
    .group_enable            (group_enable),
    .group_weight            (group_weight),
    .select_committed        (select_committed),
    .select_excess           (select_excess),
    .committed_found         (committed_found),
    .committed_session       (committed_session),
    .excess_found            (excess_found),
    .excess_group            (excess_group),
    .excess_subscriber       (excess_subscriber),
    .excess_at_pointer       (excess_at_pointer),
    .choice_valid            (choice_valid),
    .choice_subscriber       (choice_subscriber),
    .choice_second           (choice_second),
    .choice_at_turn          (choice_at_turn),
    .class_subscriber        (class_subscriber),
    .class_backlog           (class_backlog),
    .drain_valid             (drain_valid),
    .drain_session           (drain_session),
    .hold_valid              (hold_valid),
    .hold_subscriber         (hold_subscriber),
    .hold_excess             (hold_excess),
    .hold_second             (hold_second),
    .hold_drawn              (hold_drawn),
    .hold_keep               (hold_keep),
    .record_waiting          (head_request),
    .record_session          (head_session),
    .backlog_set             (backlog_set),
    .backlog_set_session     (backlog_set_session),
    .backlog_set_class       (backlog_set_class),
    .backlog_clear           (backlog_clear),
    .backlog_clear_session   (backlog_clear_session),
    .backlog_clear_class     (backlog_clear_class),
    .backlog_restore         (backlog_restore),
    .backlog_restore_session (backlog_restore_session),
    .backlog_restore_class   (backlog_restore_class),
    .update_valid            (update_valid),
    .update_subscriber       (update_subscriber),
    .update_subscriber_set   (update_subscriber_set),
    .update_subscriber_clear (update_subscriber_clear),
    .update_session          (update_session),
    .update_session_set      (update_session_set),
    .update_session_clear    (update_session_clear),
    .wake_valid              (wake_valid),
    .wake_node               (wake_node),
    .wake_peak               (wake_peak),
    .child_valid             (child_valid),
    .child_write             (child_write),
    .child_subscriber        (child_subscriber),
    .child_control           (child_control),
    .drr_valid               (drr_valid),
    .drr_group               (drr_group),
    .drr_subscriber          (drr_subscriber),
    .drr_second              (drr_second),
    .drr_length              (drr_length),
    .drr_group_advance       (drr_group_advance),
    .drr_subscriber_advance  (drr_subscriber_advance),
    .drr_session_advance     (drr_session_advance),
    .turn_group              (turn_group),
    .turn_group_credit       (turn_group_credit),
    .turn_group_deficit      (turn_group_deficit)
  );

  // Node state
  logic                       node_read;
  logic [SUBSCRIBER_BITS-1:0] node_read_subscriber;
  logic [63:0]                subscriber_low;
  logic [47:0]                subscriber_high;
  logic [63:0]                first_low;
  logic [55:0]                first_high;
  logic [63:0]                second_low;
  logic [55:0]                second_high;
  logic                       subscriber_write;
  logic [SUBSCRIBER_BITS-1:0] subscriber_write_index;
  logic [63:0]                subscriber_write_low;
  logic [47:0]                subscriber_write_high;
  logic                       session_write;
  logic [SESSION_BITS-1:0]    session_write_index;
  logic [63:0]                session_write_low;
  logic                       head_write;
  logic [55:0]                head_write_data;
  logic                       head_grant;
  logic [55:0]                head_read_data;
  logic                       ahead_request;
  logic [SESSION_BITS-1:0]    ahead_session;
  logic                       ahead_grant;

  hqs_node_state #(
    .SUBSCRIBERS   (SUBSCRIBERS),
    .QUANTUM_SHIFT (QUANTUM_SHIFT)
  ) u_node_state (
    .clk                      (clk),
    .now                      (now),
    .sweep_active             (sweep_active),
    .sweep_address            (sweep_address),
    .node_read                (node_read),
    .node_read_subscriber     (node_read_subscriber),
    .subscriber_low           (subscriber_low),
    .subscriber_high          (subscriber_high),
    .first_low                (first_low),
    .first_high               (first_high),
    .second_low               (second_low),
    .second_high              (second_high),
    .subscriber_write         (subscriber_write),
    .subscriber_write_index   (subscriber_write_index),
    .subscriber_write_low     (subscriber_write_low),
    .subscriber_write_high    (subscriber_write_high),
    .session_write            (session_write),
    .session_write_index      (session_write_index),
    .session_write_low        (session_write_low),
    .head_request             (head_request),
    .head_write               (head_write),
    .head_session             (head_session),
    .head_write_data          (head_write_data),
    .head_grant               (head_grant),
    .head_read_data           (head_read_data),
    .ahead_request            (ahead_request),
    .ahead_session            (ahead_session),
    .ahead_grant              (ahead_grant)
  );

  // Event intake
  logic                    head_seen;
  logic [SESSION_BITS-1:0] head_seen_session;
  logic [55:0]             head_seen_word;

  hqs_event_intake #(
    .SUBSCRIBERS (SUBSCRIBERS)
  ) u_event_intake (
    .clk                 (clk),
    .rst_n               (rst_n),
    .sweep_active        (sweep_active),
    .evt_valid           (evt_valid),
    .evt_ready           (evt_ready),
    .evt_data            (evt_data),
    .head_request        (head_request),
    .head_write          (head_write),
    .head_session        (head_session),
    .head_write_data     (head_write_data),
    .head_grant          (head_grant),
    .head_read_data      (head_read_data),
    .ahead_request       (ahead_request),
    .ahead_session       (ahead_session),
    .ahead_grant         (ahead_grant),
    .head_seen           (head_seen),
    .head_seen_session   (head_seen_session),
    .head_seen_word      (head_seen_word),
    .backlog_set         (backlog_set),
    .backlog_set_session (backlog_set_session),
    .backlog_set_class   (backlog_set_class)
  );

  // Timing wheel
  logic                 park_room;
  logic                 park_slack;
  logic                 park_valid;
  logic [NODE_BITS-1:0] park_node;
  logic [1:0]           park_buckets;
  logic [17:0]          park_committed_debt;
  logic [21:0]          park_committed_rate;
  logic [17:0]          park_peak_debt;
  logic [21:0]          park_peak_rate;

  hqs_wheel #(
    .SUBSCRIBERS (SUBSCRIBERS)
  ) u_wheel (
    .clk                 (clk),
    .rst_n               (rst_n),
    .now                 (now),
    .sweep_active        (sweep_active),
    .sweep_address       (sweep_address),
    .park_valid          (park_valid),
    .park_node           (park_node),
    .park_buckets        (park_buckets),
    .park_committed_debt (park_committed_debt),
    .park_committed_rate (park_committed_rate),
    .park_peak_debt      (park_peak_debt),
    .park_peak_rate      (park_peak_rate),
    .park_room           (park_room),
    .park_slack          (park_slack),
    .wake_valid          (wake_valid),
    .wake_node           (wake_node),
    .wake_peak           (wake_peak)
  );

  // Decision pipeline
  hqs_decision #(
    .SUBSCRIBERS   (SUBSCRIBERS),
    .QUANTUM_SHIFT (QUANTUM_SHIFT)
  ) u_decision (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .phase                    (phase),
    .now                      (now),
    .sweep_active             (sweep_active),
    .req_valid                (req_valid),
    .req_ready                (req_ready),
    .cmd_valid                (cmd_valid),
    .cmd_ready                (cmd_ready),
    .cmd_data                 (cmd_data),
    .slot_pending             (slot_pending),
    .slot_kind                (slot_kind),
    .slot_write               (slot_write),
    .slot_index               (slot_index),
    .slot_data                (slot_data),
    .slot_start               (slot_start),
    .slot_response_valid      (slot_response_valid),
    .slot_response_data       (slot_response_data),
    .group_enable             (group_enable),
    .group_weight             (group_weight),
    .select_committed         (select_committed),
    .select_excess            (select_excess),
    .committed_found          (committed_found),
    .committed_session        (committed_session),
    .excess_found             (excess_found),
    .excess_group             (excess_group),
    .excess_subscriber        (excess_subscriber),
    .excess_at_pointer        (excess_at_pointer),
    .choice_valid             (choice_valid),
    .choice_subscriber        (choice_subscriber),
    .choice_second            (choice_second),
    .choice_at_turn           (choice_at_turn),
    .class_subscriber         (class_subscriber),
    .class_backlog            (class_backlog),
    .drain_valid              (drain_valid),
    .drain_session            (drain_session),
    .hold_valid               (hold_valid),
    .hold_subscriber          (hold_subscriber),
    .hold_excess              (hold_excess),
    .hold_second              (hold_second),
    .hold_drawn               (hold_drawn),
    .hold_keep                (hold_keep),
    .backlog_clear            (backlog_clear),
    .backlog_clear_session    (backlog_clear_session),
    .backlog_clear_class      (backlog_clear_class),
    .backlog_restore          (backlog_restore),
    .backlog_restore_session  (backlog_restore_session),
    .backlog_restore_class    (backlog_restore_class),
    .update_valid             (update_valid),
    .update_subscriber        (update_subscriber),
    .update_subscriber_set    (update_subscriber_set),
    .update_subscriber_clear  (update_subscriber_clear),
    .update_session           (update_session),
    .update_session_set       (update_session_set),
    .update_session_clear     (update_session_clear),
    .child_valid              (child_valid),
    .child_write              (child_write),
    .child_subscriber         (child_subscriber),
    .child_control            (child_control),
    .drr_valid                (drr_valid),
    .drr_group                (drr_group),
    .drr_subscriber           (drr_subscriber),
    .drr_second               (drr_second),
    .drr_length               (drr_length),
    .drr_group_advance        (drr_group_advance),
    .drr_subscriber_advance   (drr_subscriber_advance),
    .drr_session_advance      (drr_session_advance),
    .turn_group               (turn_group),
    .turn_group_credit        (turn_group_credit),
    .turn_group_deficit       (turn_group_deficit),
    .group_charge_valid       (group_charge_valid),
    .group_charge_group       (group_charge_group),
    .group_charge_buckets     (group_charge_buckets),
    .group_charge_length      (group_charge_length),
    .node_read                (node_read),
    .node_read_subscriber     (node_read_subscriber),
    .subscriber_low           (subscriber_low),
    .subscriber_high          (subscriber_high),
    .first_low                (first_low),
    .first_high               (first_high),
    .second_low               (second_low),
    .second_high              (second_high),
    .subscriber_write         (subscriber_write),
    .subscriber_write_index   (subscriber_write_index),
    .subscriber_write_low     (subscriber_write_low),
    .subscriber_write_high    (subscriber_write_high),
    .session_write            (session_write),
    .session_write_index      (session_write_index),
    .session_write_low        (session_write_low),
    .head_seen                (head_seen),
    .head_seen_session        (head_seen_session),
    .head_seen_word           (head_seen_word),
    .park_room                (park_room),
    .park_slack               (park_slack),
    .park_valid               (park_valid),
    .park_node                (park_node),
    .park_buckets             (park_buckets),
    .park_committed_debt      (park_committed_debt),
    .park_committed_rate      (park_committed_rate),
    .park_peak_debt           (park_peak_debt),
    .park_peak_rate           (park_peak_rate),
    .park_refused             (park_refused)
  );

endmodule
