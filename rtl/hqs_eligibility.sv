// Eligibility bitmaps and searches

module hqs_eligibility #(
  parameter int SUBSCRIBERS = 512,
  localparam int SESSIONS = 2 * SUBSCRIBERS,
  localparam int SUBSCRIBER_BITS = $clog2(SUBSCRIBERS),
  localparam int SESSION_BITS = SUBSCRIBER_BITS + 1,
  localparam int NODE_BITS = SUBSCRIBER_BITS + 2,
  localparam int GROUP_SIZE = SUBSCRIBERS / 16,
  localparam int MEMBER_BITS = $clog2(GROUP_SIZE),
  localparam int BLOCKS = SESSIONS / 32
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // group state
  input  logic [15:0]                group_committed_open,
  input  logic [15:0]                group_peak_open,
  input  logic [15:0]                group_enable,
  input  logic [15:0][3:0]           group_weight,

  // selection for the request register
  input  logic                       select_committed,
  output logic                       committed_found,
  output logic [SESSION_BITS-1:0]    committed_session,
  output logic                       excess_found,
  output logic [3:0]                 excess_group,
  output logic [SUBSCRIBER_BITS-1:0] excess_subscriber,

  // session choice of the excess pass
  input  logic [SUBSCRIBER_BITS-1:0] choice_subscriber,
  output logic                       choice_second,

  // class bits of both sessions of a subscriber
  input  logic [SUBSCRIBER_BITS-1:0] class_subscriber,
  output logic [7:0]                 class_backlog,

  // backlog bits
  input  logic                       backlog_set,
  input  logic [SESSION_BITS-1:0]    backlog_set_session,
  input  logic [1:0]                 backlog_set_class,
  input  logic                       backlog_clear,
  input  logic [SESSION_BITS-1:0]    backlog_clear_session,
  input  logic [1:0]                 backlog_clear_class,
  input  logic                       backlog_restore,
  input  logic [SESSION_BITS-1:0]    backlog_restore_session,
  input  logic [1:0]                 backlog_restore_class,

  // open bits from the decision write-back ([0] committed, [1] peak)
  input  logic                       update_valid,
  input  logic [SUBSCRIBER_BITS-1:0] update_subscriber,
  input  logic [1:0]                 update_subscriber_set,
  input  logic [1:0]                 update_subscriber_clear,
  input  logic [SESSION_BITS-1:0]    update_session,
  input  logic [1:0]                 update_session_set,
  input  logic [1:0]                 update_session_clear,

  // wake from the wheel
  input  logic                       wake_valid,
  input  logic [NODE_BITS-1:0]       wake_node,
  input  logic                       wake_peak,

  // child word seen by a slot
  input  logic                       child_valid,
  input  logic                       child_write,
  input  logic [SUBSCRIBER_BITS-1:0] child_subscriber,
  input  logic [14:0]                child_control,

  // deficit round robin after a charge
  input  logic                       drr_valid,
  input  logic [3:0]                 drr_group,
  input  logic [SUBSCRIBER_BITS-1:0] drr_subscriber,
  input  logic                       drr_second,
  input  logic [13:0]                drr_length,
  input  logic                       drr_subscriber_advance,
  input  logic                       drr_session_advance,

  // pointer positions seen by the charge stage
  input  logic [3:0]                 turn_group,
  input  logic [SUBSCRIBER_BITS-1:0] turn_subscriber,
  input  logic                       turn_second,
  output logic                       turn_subscriber_current,
  output logic                       turn_session_current
);

  logic [4*SESSIONS-1:0]     backlog;
  logic [SESSIONS-1:0]       session_committed_open;
  logic [SESSIONS-1:0]       session_peak_open;
  logic [SUBSCRIBERS-1:0]    subscriber_committed_open;
  logic [SUBSCRIBERS-1:0]    subscriber_peak_open;
  logic [SESSIONS-1:0]       excess_allowed;
  logic [SUBSCRIBERS-1:0]    session_turn;

  logic [SESSIONS-1:0]       committed_eligible;
  logic [SESSIONS-1:0]       excess_session_eligible;
  logic [SUBSCRIBERS-1:0]    excess_subscriber_eligible;

  logic [SESSION_BITS-1:0]   committed_pointer;
  logic [3:0]                group_pointer;
  logic [15:0][MEMBER_BITS-1:0] member_pointer;
  logic signed [15:0][15:0]  group_deficit;

  // Build the session and subscriber bitmaps
  always_comb begin
    for (int session = 0; session < SESSIONS; session++) begin
      logic backlogged;
      backlogged = |backlog[4*session +: 4];
      committed_eligible[session] = backlogged
        && session_committed_open[session] && session_peak_open[session]
        && subscriber_committed_open[session / 2] && subscriber_peak_open[session / 2]
        && group_committed_open[session / (2 * GROUP_SIZE)] && group_peak_open[session / (2 * GROUP_SIZE)]
        && group_enable[session / (2 * GROUP_SIZE)];
      excess_session_eligible[session] = backlogged && excess_allowed[session]
        && session_peak_open[session] && subscriber_peak_open[session / 2];
    end
    for (int subscriber = 0; subscriber < SUBSCRIBERS; subscriber++) begin
      excess_subscriber_eligible[subscriber] = excess_session_eligible[2*subscriber]
        || excess_session_eligible[2*subscriber+1];
    end
  end

  // Committed search, first stage: one result per block of 32 sessions
  logic [BLOCKS-1:0]         block_any;
  logic [BLOCKS-1:0][4:0]    block_first;
  logic                      block_after_any;
  logic [4:0]                block_after_first;
  logic [SESSION_BITS-6:0]   block_pointer;

  logic [BLOCKS-1:0]         block_any_next;
  logic [BLOCKS-1:0][4:0]    block_first_next;
  logic [31:0]               pointer_block_bits;
  logic                      block_after_any_next;
  logic [4:0]                block_after_first_next;

  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      block_any_next[block] = |committed_eligible[32*block +: 32];
      block_first_next[block] = '0;
      for (int bit_index = 31; bit_index >= 0; bit_index--) begin
        if (committed_eligible[32*block + bit_index]) begin
          block_first_next[block] = 5'(bit_index);
        end
      end
    end
    pointer_block_bits = committed_eligible[32*committed_pointer[SESSION_BITS-1:5] +: 32];
    block_after_any_next = 1'b0;
    block_after_first_next = '0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (pointer_block_bits[bit_index] && (5'(bit_index) > committed_pointer[4:0])) begin
        block_after_any_next = 1'b1;
        block_after_first_next = 5'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    block_any <= block_any_next;
    block_first <= block_first_next;
    block_after_any <= block_after_any_next;
    block_after_first <= block_after_first_next;
    block_pointer <= committed_pointer[SESSION_BITS-1:5];
  end

  // Committed search, second stage: round robin over the block summaries
  logic                         block_found;
  logic [SESSION_BITS-6:0]      block_chosen;

  hqs_round_robin #(
    .WIDTH (BLOCKS)
  ) u_block_search (
    .request (block_any),
    .start   (block_pointer + 1'b1),
    .found   (block_found),
    .index   (block_chosen)
  );

  always_comb begin
    committed_found = block_found;
    if (block_after_any) begin
      committed_session = {block_pointer, block_after_first};
    end
    else begin
      committed_session = {block_chosen, block_first[block_chosen]};
    end
  end

  // Excess search, first stage: one candidate subscriber per group
  logic [15:0]                  member_found;
  logic [15:0][MEMBER_BITS-1:0] member_first;
  logic [15:0]                  member_found_next;
  logic [15:0][MEMBER_BITS-1:0] member_first_next;

  for (genvar group = 0; group < 16; group++) begin : g_member_search
    hqs_round_robin #(
      .WIDTH (GROUP_SIZE)
    ) u_member_search (
      .request (excess_subscriber_eligible[GROUP_SIZE*group +: GROUP_SIZE]),
      .start   (member_pointer[group]),
      .found   (member_found_next[group]),
      .index   (member_first_next[group])
    );
  end

  always_ff @(posedge clk) begin
    member_found <= member_found_next;
    member_first <= member_first_next;
  end

  // Excess search, second stage: groups by deficit round robin
  logic [15:0] group_candidate;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_candidate[group] = member_found[group] && group_peak_open[group]
        && group_enable[group] && (group_weight[group] != 4'd0);
    end
  end

  hqs_round_robin #(
    .WIDTH (16)
  ) u_group_search (
    .request (group_candidate),
    .start   (group_pointer),
    .found   (excess_found),
    .index   (excess_group)
  );

  assign excess_subscriber = {excess_group, member_first[excess_group]};

  // Choose a session of the excess subscriber by its turn bit
  logic choice_first_eligible;
  logic choice_second_eligible;

  assign choice_first_eligible = excess_session_eligible[2*choice_subscriber];
  assign choice_second_eligible = excess_session_eligible[2*choice_subscriber+1];
  assign choice_second = session_turn[choice_subscriber] ? choice_second_eligible : !choice_first_eligible;

  // Read the class bits of both sessions
  assign class_backlog = backlog[8*class_subscriber +: 8];

  // One-hot decoders, built from two 32-line predecoders
  function automatic logic [SESSIONS-1:0] session_lines(input logic [SESSION_BITS-1:0] index);
    logic [31:0]           low;
    logic [SESSIONS/32-1:0] high;
    low = 32'd1 << index[4:0];
    high = (SESSIONS/32)'(1) << index[SESSION_BITS-1:5];
    for (int line = 0; line < SESSIONS; line++) begin
      session_lines[line] = high[line / 32] && low[line % 32];
    end
  endfunction

  function automatic logic [SUBSCRIBERS-1:0] subscriber_lines(input logic [SUBSCRIBER_BITS-1:0] index);
    logic [31:0]              low;
    logic [SUBSCRIBERS/32-1:0] high;
    low = 32'd1 << index[4:0];
    high = (SUBSCRIBERS/32)'(1) << index[SUBSCRIBER_BITS-1:5];
    for (int line = 0; line < SUBSCRIBERS; line++) begin
      subscriber_lines[line] = high[line / 32] && low[line % 32];
    end
  endfunction

  // Update backlog bits; a record sets a bit after a clear of the same bit
  logic [4*SESSIONS-1:0] backlog_set_lines;
  logic [4*SESSIONS-1:0] backlog_clear_lines;
  logic [4*SESSIONS-1:0] backlog_restore_lines;

  logic [SESSIONS-1:0] set_sessions;
  logic [SESSIONS-1:0] clear_sessions;
  logic [SESSIONS-1:0] restore_sessions;
  logic [3:0]          set_classes;
  logic [3:0]          clear_classes;
  logic [3:0]          restore_classes;

  assign set_sessions = backlog_set ? session_lines(backlog_set_session) : '0;
  assign clear_sessions = backlog_clear ? session_lines(backlog_clear_session) : '0;
  assign restore_sessions = backlog_restore ? session_lines(backlog_restore_session) : '0;
  assign set_classes = 4'd1 << backlog_set_class;
  assign clear_classes = 4'd1 << backlog_clear_class;
  assign restore_classes = 4'd1 << backlog_restore_class;

  for (genvar line = 0; line < 4*SESSIONS; line++) begin : g_backlog_lines
    assign backlog_set_lines[line] = set_sessions[line / 4] && set_classes[line % 4];
    assign backlog_clear_lines[line] = clear_sessions[line / 4] && clear_classes[line % 4];
    assign backlog_restore_lines[line] = restore_sessions[line / 4] && restore_classes[line % 4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
    end
    else begin
      backlog <= (backlog & ~backlog_clear_lines) | backlog_restore_lines | backlog_set_lines;
    end
  end

  // Update open bits; closing wins over opening
  logic [SUBSCRIBERS-1:0] wake_subscriber_lines;
  logic [SESSIONS-1:0]    wake_session_lines;
  logic [SUBSCRIBERS-1:0] update_subscriber_lines;
  logic [SESSIONS-1:0]    update_session_lines;
  logic [SUBSCRIBERS-1:0] child_subscriber_lines;
  logic [SESSIONS-1:0]    child_first_lines;
  logic [SESSIONS-1:0]    child_second_lines;
  logic                   wake_on_subscriber;
  logic [SESSION_BITS-1:0] wake_session;
  logic                   child_subscriber_enable;
  logic                   child_first_enable;
  logic                   child_second_enable;
  logic                   child_opens;

  // Child control bits: [14] subscriber enable, [13:10] and [9:6] session
  // weights, [5:2] subscriber weight, [1:0] session enables
  assign child_subscriber_enable = child_control[14];
  assign child_first_enable = child_control[0];
  assign child_second_enable = child_control[1];
  assign child_opens = child_valid && child_write;

  assign wake_on_subscriber = wake_node < NODE_BITS'(SUBSCRIBERS);
  assign wake_session = SESSION_BITS'(wake_node - NODE_BITS'(SUBSCRIBERS));
  assign wake_subscriber_lines = (wake_valid && wake_on_subscriber) ? subscriber_lines(wake_node[SUBSCRIBER_BITS-1:0]) : '0;
  assign wake_session_lines = (wake_valid && !wake_on_subscriber) ? session_lines(wake_session) : '0;
  assign update_subscriber_lines = update_valid ? subscriber_lines(update_subscriber) : '0;
  assign update_session_lines = update_valid ? session_lines(update_session) : '0;
  assign child_subscriber_lines = child_opens ? subscriber_lines(child_subscriber) : '0;
  assign child_first_lines = child_opens ? session_lines({child_subscriber, 1'b0}) : '0;
  assign child_second_lines = child_opens ? session_lines({child_subscriber, 1'b1}) : '0;

  logic [SUBSCRIBERS-1:0] subscriber_committed_set;
  logic [SUBSCRIBERS-1:0] subscriber_committed_clear;
  logic [SUBSCRIBERS-1:0] subscriber_peak_set;
  logic [SUBSCRIBERS-1:0] subscriber_peak_clear;
  logic [SESSIONS-1:0]    session_committed_set;
  logic [SESSIONS-1:0]    session_committed_clear;
  logic [SESSIONS-1:0]    session_peak_set;
  logic [SESSIONS-1:0]    session_peak_clear;
  logic [SESSIONS-1:0]    child_session_set;
  logic [SESSIONS-1:0]    child_session_clear;

  always_comb begin
    child_session_set = (child_first_enable ? child_first_lines : '0) | (child_second_enable ? child_second_lines : '0);
    child_session_clear = (child_first_enable ? '0 : child_first_lines) | (child_second_enable ? '0 : child_second_lines);
    subscriber_committed_set = (wake_peak ? '0 : wake_subscriber_lines)
      | (update_subscriber_set[0] ? update_subscriber_lines : '0)
      | (child_subscriber_enable ? child_subscriber_lines : '0);
    subscriber_peak_set = (wake_peak ? wake_subscriber_lines : '0)
      | (update_subscriber_set[1] ? update_subscriber_lines : '0)
      | (child_subscriber_enable ? child_subscriber_lines : '0);
    subscriber_committed_clear = (update_subscriber_clear[0] ? update_subscriber_lines : '0)
      | (child_subscriber_enable ? '0 : child_subscriber_lines);
    subscriber_peak_clear = (update_subscriber_clear[1] ? update_subscriber_lines : '0)
      | (child_subscriber_enable ? '0 : child_subscriber_lines);
    session_committed_set = (wake_peak ? '0 : wake_session_lines)
      | (update_session_set[0] ? update_session_lines : '0) | child_session_set;
    session_peak_set = (wake_peak ? wake_session_lines : '0)
      | (update_session_set[1] ? update_session_lines : '0) | child_session_set;
    session_committed_clear = (update_session_clear[0] ? update_session_lines : '0) | child_session_clear;
    session_peak_clear = (update_session_clear[1] ? update_session_lines : '0) | child_session_clear;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subscriber_committed_open <= '1;
      subscriber_peak_open <= '1;
      session_committed_open <= '1;
      session_peak_open <= '1;
    end
    else begin
      subscriber_committed_open <= (subscriber_committed_open | subscriber_committed_set) & ~subscriber_committed_clear;
      subscriber_peak_open <= (subscriber_peak_open | subscriber_peak_set) & ~subscriber_peak_clear;
      session_committed_open <= (session_committed_open | session_committed_set) & ~session_committed_clear;
      session_peak_open <= (session_peak_open | session_peak_set) & ~session_peak_clear;
    end
  end

  // Record whether each session may take excess service
  logic child_subscriber_weighted;

  assign child_subscriber_weighted = child_control[5:2] != 4'd0;

  logic [SESSIONS-1:0] excess_lines;
  logic [SESSIONS-1:0] excess_values;

  assign excess_lines = child_valid ? (session_lines({child_subscriber, 1'b0}) | session_lines({child_subscriber, 1'b1})) : '0;

  always_comb begin
    for (int session = 0; session < SESSIONS; session++) begin
      if (session % 2 == 0) begin
        excess_values[session] = child_subscriber_weighted && (child_control[9:6] != 4'd0);
      end
      else begin
        excess_values[session] = child_subscriber_weighted && (child_control[13:10] != 4'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      excess_allowed <= '1;
    end
    else begin
      excess_allowed <= (excess_allowed & ~excess_lines) | (excess_values & excess_lines);
    end
  end

  // Move the committed pointer to each committed pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_pointer <= '1;
    end
    else if (select_committed && committed_found) begin
      committed_pointer <= committed_session;
    end
  end

  // Charge the group deficit and move the pointers at the end of a turn. A
  // pick made before the pointer moved is charged but earns no quantum, so
  // decisions in flight do not give a node extra turns.
  logic signed [15:0] group_deficit_charged;
  logic signed [15:0] group_quantum;

  assign turn_subscriber_current = member_pointer[turn_group] == turn_subscriber[MEMBER_BITS-1:0];
  assign turn_session_current = session_turn[turn_subscriber] == turn_second;

  assign group_deficit_charged = group_deficit[drr_group] - 16'(drr_length);
  assign group_quantum = 16'(group_weight[drr_group]) <<< 6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_deficit <= '0;
      group_pointer <= '0;
      member_pointer <= '0;
      session_turn <= '0;
    end
    else if (drr_valid) begin
      if ((group_deficit_charged <= 0) && (group_pointer == drr_group)) begin
        group_deficit[drr_group] <= group_deficit_charged + group_quantum;
        group_pointer <= drr_group + 1'b1;
      end
      else begin
        group_deficit[drr_group] <= group_deficit_charged;
      end
      if (drr_subscriber_advance) begin
        member_pointer[drr_group] <= drr_subscriber[MEMBER_BITS-1:0] + 1'b1;
      end
      if (drr_session_advance) begin
        session_turn[drr_subscriber] <= !drr_second;
      end
    end
  end

endmodule
