// Eligibility bitmaps and searches

module hqs_eligibility #(
  parameter int SUBSCRIBERS = 128,
  parameter int QUANTUM_SHIFT = 8,
  localparam int SUBSCRIBER_BITS = $clog2(SUBSCRIBERS),
  localparam int SESSION_BITS = SUBSCRIBER_BITS + 1,
  localparam int NODE_BITS = $clog2(3 * SUBSCRIBERS),
  localparam int LINES = 32 * ((SUBSCRIBERS + 31) / 32),
  localparam int GROUP_SIZE = (SUBSCRIBERS + 15) / 16,
  localparam int MEMBER_BITS = $clog2(GROUP_SIZE),
  localparam int BLOCKS = LINES / 16,
  localparam int ROWS = LINES / 32,
  localparam bit GROUP_ALIGNED = (16 * GROUP_SIZE) == (1 << SUBSCRIBER_BITS)
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // group state
  input  logic [15:0]                group_committed_open,
  input  logic [15:0]                group_peak_open,
  input  logic [15:0]                group_committed_closing,
  input  logic [15:0]                group_peak_closing,
  input  logic [15:0]                group_enable,
  input  logic [15:0][3:0]           group_weight,

  // selection for the request register
  input  logic                       select_committed,
  input  logic                       select_excess,
  output logic                       committed_found,
  output logic [SESSION_BITS-1:0]    committed_session,
  output logic                       excess_found,
  output logic [3:0]                 excess_group,
  output logic [SUBSCRIBER_BITS-1:0] excess_subscriber,
  output logic                       excess_at_pointer,

  // session choice of the excess pass
  input  logic                       choice_valid,
  input  logic [SUBSCRIBER_BITS-1:0] choice_subscriber,
  output logic                       choice_second,
  output logic                       choice_at_turn,

  // class bits of both sessions of a subscriber
  input  logic [SUBSCRIBER_BITS-1:0] class_subscriber,
  output logic [7:0]                 class_backlog,

  // sessions that the decisions in flight take classes from
  input  logic                       drain_valid,
  input  logic [SESSION_BITS-1:0]    drain_session,
  input  logic                       hold_valid,
  input  logic [SUBSCRIBER_BITS-1:0] hold_subscriber,
  input  logic                       hold_excess,
  input  logic                       hold_second,
  input  logic [1:0]                 hold_drawn,
  input  logic [1:0]                 hold_keep,

  // record waiting at the head of the intake
  input  logic                       record_waiting,
  input  logic [SESSION_BITS-1:0]    record_session,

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

  // wakes from the wheel, two a cycle
  input  logic [1:0]                 wake_valid,
  input  logic [1:0][NODE_BITS-1:0]  wake_node,
  input  logic [1:0]                 wake_peak,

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
  input  logic                       drr_group_advance,
  input  logic                       drr_subscriber_advance,
  input  logic                       drr_session_advance,

  // deficit and turns seen by the charge stage
  input  logic [3:0]                 turn_group,
  output logic                       turn_group_credit,
  output logic signed [15:0]         turn_group_deficit
);

  // Every session bitmap is split by session parity: bit s of the vector
  // [q] belongs to session 2s + q, so it lines up with bit s of the
  // subscriber vectors and every term below is a plain vector operation.
  logic [1:0][3:0][LINES-1:0] backlog;
  logic [1:0][LINES-1:0]      session_committed_open;
  logic [1:0][LINES-1:0]      session_peak_open;
  logic [LINES-1:0]           subscriber_committed_open;
  logic [LINES-1:0]           subscriber_peak_open;
  logic [1:0][LINES-1:0]      excess_allowed;
  logic [LINES-1:0]           session_turn;

  logic [SESSION_BITS-1:0]      committed_pointer;
  logic [3:0]                   group_pointer;
  logic [15:0][MEMBER_BITS-1:0] member_pointer;

  // Group deficits are an unpacked array, so that an element select stays
  // signed. A group can be charged four packets after a search that took it
  // less than DEBT_LIMIT bytes in debt, which takes 18 bits.
  localparam int DEFICIT_BITS = 18;
  localparam int DEBT_LIMIT = 4096;

  logic signed [DEFICIT_BITS-1:0] group_deficit [16];

  // Find the lowest set bit of a 16-bit vector by a tree of pairs
  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic [15:0]      any;
    logic [15:0][3:0] position;
    any = bits;
    position = '0;
    for (int level = 0; level < 4; level++) begin
      for (int node = 0; node < (16 >> (level + 1)); node++) begin
        position[node] = any[2*node] ? position[2*node] : position[2*node+1] | 4'(1 << level);
        any[node] = any[2*node] || any[2*node+1];
      end
    end
    return position[0];
  endfunction

  // Expand row and column selects into lines
  function automatic logic [LINES-1:0] spread(input logic [ROWS-1:0] rows, input logic [31:0] columns);
    for (int row = 0; row < ROWS; row++) begin
      spread[32*row +: 32] = rows[row] ? columns : 32'd0;
    end
  endfunction

  // Build the session and subscriber bitmaps
  logic [15:0]                 group_open;
  logic [LINES-1:0]      subscriber_committed_ok;
  logic [1:0][LINES-1:0] backlogged;
  logic [1:0][LINES-1:0] committed_ready;
  logic [1:0][LINES-1:0] excess_eligible;
  logic [LINES-1:0]      committed_pair;
  logic [LINES-1:0]      excess_subscriber_eligible;
  logic [1:0][LINES-1:0] excess_searched;

  // Leave out a group that the charge of this cycle closes, as for the
  // nodes below
  assign group_open = group_committed_open & group_peak_open & group_enable & ~group_committed_closing
    & ~group_peak_closing;
  assign subscriber_committed_ok = subscriber_committed_open & subscriber_peak_open;

  // Leave the group terms out here where a block of 16 subscribers lies in
  // one group, so they are applied once per block, late in the search.
  // Where the group size is not a multiple of 16, a block spans groups and
  // each subscriber takes its group's term. Lines past the last group
  // belong to none.
  localparam bit SPLIT_BLOCKS = (GROUP_SIZE % 16) != 0;

  logic [LINES-1:0] subscriber_group_open;

  for (genvar subscriber = 0; subscriber < LINES; subscriber++) begin : g_group_spread
    if (subscriber >= 16 * GROUP_SIZE) begin : g_none
      assign subscriber_group_open[subscriber] = 1'b0;
    end
    else if (SPLIT_BLOCKS) begin : g_split
      assign subscriber_group_open[subscriber] = group_open[subscriber / GROUP_SIZE];
    end
    else begin : g_whole
      assign subscriber_group_open[subscriber] = 1'b1;
    end
  end

  // Drop from the first stage of both searches every session that the two
  // decisions in flight leave without a class. The decision in cycle 3 has
  // drawn its class, and the decision in cycle 1 will draw one from the
  // session it holds. Their backlog bits clear only in cycle 4, after this
  // search, so the next decision would otherwise pick such a session and
  // find no class. Both searches lose it, so that the choice between the
  // passes does not change. A session is dropped only where it surely has
  // no class left: a record at the intake's head, a class restored in this
  // cycle, or a record set after the draw sampled its class bits keeps it.
  logic                        record_last;
  logic [SESSION_BITS-1:0]     record_last_session;
  logic                        drain_refill;
  logic                        drain_sure;
  logic [LINES-1:0]      drain_lines;
  logic [LINES-1:0]      hold_lines;
  logic [1:0][LINES-1:0] excess_open;
  logic [LINES-1:0]      hold_choice;
  logic [LINES-1:0]      node_subscriber_lines;
  logic [LINES-1:0]      node_session_lines;
  logic [LINES-1:0]      subscriber_closing;
  logic [LINES-1:0]      subscriber_peak_closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_last <= 1'b0;
    end
    else begin
      record_last <= backlog_set;
    end
    record_last_session <= backlog_set_session;
  end

  assign drain_refill = (record_waiting && (record_session == drain_session))
    || (record_last && (record_last_session == drain_session))
    || (backlog_restore && (backlog_restore_session == drain_session));
  assign drain_sure = drain_valid && !drain_refill;
  assign drain_lines = spread(ROWS'(1) << drain_session[SESSION_BITS-1:6], 32'd1 << drain_session[5:1]);
  assign hold_lines = spread(ROWS'(1) << hold_subscriber[SUBSCRIBER_BITS-1:5], 32'd1 << hold_subscriber[4:0])
    & {LINES{hold_valid}};

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity_open
    logic [LINES-1:0] drained;

    assign drained = drain_lines & {LINES{drain_sure && (drain_session[0] == parity[0])}};
    assign backlogged[parity] = backlog[parity][0] | backlog[parity][1] | backlog[parity][2] | backlog[parity][3];
    assign excess_eligible[parity] = backlogged[parity] & excess_allowed[parity]
      & session_peak_open[parity] & subscriber_peak_open;
    assign excess_open[parity] = excess_eligible[parity] & ~drained;
  end

  // Leave out the nodes whose buckets the write-back of this cycle closes.
  // The open bits clear only at its end, after the search of the decision
  // four slots behind, which would otherwise pick the node and be declined.
  assign subscriber_closing = node_subscriber_lines & {LINES{update_valid && (|update_subscriber_clear)}};
  assign subscriber_peak_closing = node_subscriber_lines & {LINES{update_valid && update_subscriber_clear[1]}};

  // Session of the held decision, as its session choice makes it
  assign hold_choice = hold_excess ? (session_turn & excess_open[1]) | (~session_turn & ~excess_open[0])
    : {LINES{hold_second}};

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity_bitmaps
    logic [LINES-1:0]      drained;
    logic [SESSION_BITS-1:0]     held_session;
    logic                        held_refill;
    logic                        held_keep;
    logic [1:0][LINES-1:0] class_pair;
    logic [LINES-1:0]      spare;
    logic [LINES-1:0]      held;
    logic                        closing_here;
    logic [LINES-1:0]      closing;
    logic [LINES-1:0]      peak_closing;

    assign drained = drain_lines & {LINES{drain_sure && (drain_session[0] == parity[0])}};

    // Two or more classes backlogged, or a class that surely stays. Where
    // the decision in cycle 3 has drawn from the held session, its class is
    // still set here, so the decision unit judges from that draw instead.
    // A record or a restore keeps the session only where that draw left a
    // class, because the held decision takes the class that it brings when
    // the draw took the last one.
    assign held_session = {hold_subscriber, parity[0]};
    assign held_refill = (record_waiting && (record_session == held_session))
      || (hold_drawn[parity] && record_last && (record_last_session == held_session))
      || (backlog_restore && (backlog_restore_session == held_session));
    assign held_keep = hold_keep[parity] || (held_refill && !(hold_drawn[parity] && drain_valid));
    assign class_pair[0] = backlog[parity][0] | backlog[parity][1];
    assign class_pair[1] = backlog[parity][2] | backlog[parity][3];
    assign spare = hold_drawn[parity] ? {LINES{held_keep}}
      : (class_pair[0] & class_pair[1]) | (backlog[parity][0] & backlog[parity][1])
        | (backlog[parity][2] & backlog[parity][3]) | {LINES{held_keep}};
    assign held = hold_lines & (parity[0] ? hold_choice : ~hold_choice) & ~spare;

    assign closing_here = update_valid && (update_session[0] == parity[0]);
    assign closing = subscriber_closing
      | (node_session_lines & {LINES{closing_here && (|update_session_clear)}});
    assign peak_closing = subscriber_peak_closing
      | (node_session_lines & {LINES{closing_here && update_session_clear[1]}});

    assign committed_ready[parity] = backlogged[parity] & ~drained & ~held & ~closing
      & session_committed_open[parity] & session_peak_open[parity] & subscriber_committed_ok
      & subscriber_group_open;
    assign excess_searched[parity] = excess_open[parity] & ~held & ~peak_closing;
  end

  assign committed_pair = committed_ready[0] | committed_ready[1];
  assign excess_subscriber_eligible = excess_searched[0] | excess_searched[1];

  // Committed search, first stage: one result per block of 32 sessions
  logic [BLOCKS-1:0]         block_any;
  logic [BLOCKS-1:0][4:0]    block_first;
  logic                      block_after_any;
  logic [4:0]                block_after_first;
  logic [SESSION_BITS-6:0]   block_pointer;

  logic [BLOCKS-1:0]         block_any_next;
  logic [BLOCKS-1:0][4:0]    block_first_next;
  logic                      block_after_any_next;
  logic [4:0]                block_after_first_next;

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block_search
    logic [3:0] first;

    assign first = lowest_of_16(committed_pair[16*block +: 16]);
    if (SPLIT_BLOCKS) begin : g_split
      assign block_any_next[block] = |committed_pair[16*block +: 16];
    end
    else begin : g_whole
      assign block_any_next[block] = (|committed_pair[16*block +: 16]) && group_open[block / (BLOCKS / 16)];
    end
    assign block_first_next[block] = {first, !committed_ready[0][16*block + int'(first)]};
  end

  // Search the pointer's block after the pointer
  logic [SESSION_BITS-6:0] pointer_block;
  logic [3:0]              pointer_subscriber;
  logic [15:0]             pointer_first_bits;
  logic [15:0]             pointer_second_bits;
  logic [15:0]             pointer_later;
  logic                    pointer_pair_next;
  logic [3:0]              pointer_later_first;

  assign pointer_block = committed_pointer[SESSION_BITS-1:5];
  assign pointer_subscriber = committed_pointer[4:1];
  assign pointer_first_bits = committed_ready[0][16*pointer_block +: 16];
  assign pointer_second_bits = committed_ready[1][16*pointer_block +: 16];
  assign pointer_later = (pointer_first_bits | pointer_second_bits) & (16'hFFFE << pointer_subscriber);
  assign pointer_pair_next = !committed_pointer[0] && pointer_second_bits[pointer_subscriber];
  assign pointer_later_first = lowest_of_16(pointer_later);

  // The pointer's group is its top four bits where the groups are a power
  // of two in size. Otherwise the subscriber terms above hold the group.
  logic pointer_group_open;

  if (GROUP_ALIGNED) begin : g_pointer_group
    assign pointer_group_open = group_open[committed_pointer[SESSION_BITS-1 -: 4]];
  end
  else begin : g_pointer_lines
    assign pointer_group_open = 1'b1;
  end

  always_comb begin
    block_after_any_next = (pointer_pair_next || (|pointer_later)) && pointer_group_open;
    if (pointer_pair_next) begin
      block_after_first_next = {pointer_subscriber, 1'b1};
    end
    else begin
      block_after_first_next = {pointer_later_first, !pointer_first_bits[pointer_later_first]};
    end
  end

  always_ff @(posedge clk) begin
    block_any <= block_any_next;
    block_first <= block_first_next;
    block_after_any <= block_after_any_next;
    block_after_first <= block_after_first_next;
    block_pointer <= pointer_block;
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
  logic [15:0] group_weighted;
  logic [15:0] group_candidate;

  for (genvar group = 0; group < 16; group++) begin : g_group_weight
    assign group_weighted[group] = group_weight[group] != 4'd0;
  end

  assign group_candidate = member_found & group_peak_open & group_enable & group_weighted;

  // Search only the candidate groups in credit. When none is, every
  // candidate group gets its quantum at once, and the search takes any of
  // them less than DEBT_LIMIT bytes in debt. A group in debt thus waits for
  // the refill instead of passing its turn in a decision slot, and every
  // candidate gains its weight's share of each refill, so the shares follow
  // the weights. The limit keeps the deficits bounded. Packets longer than
  // the quanta can take every candidate beyond it, and a request that then
  // finds no group gets no command.
  logic [15:0] group_credit;
  logic [15:0] group_within;
  logic [15:0] group_credited;
  logic        group_refill;
  logic [15:0] group_request;

  for (genvar group = 0; group < 16; group++) begin : g_group_credit
    assign group_credit[group] = group_deficit[group] > 0;
    assign group_within[group] = group_deficit[group] > -DEBT_LIMIT;
  end

  assign group_credited = group_candidate & group_credit;
  assign group_refill = !(|group_credited);
  assign group_request = group_refill ? group_candidate & group_within : group_credited;

  hqs_round_robin #(
    .WIDTH (16)
  ) u_group_search (
    .request (group_request),
    .start   (group_pointer),
    .found   (excess_found),
    .index   (excess_group)
  );

  // Candidates of groups whose size is not a power of two take their
  // subscriber index with them
  logic [MEMBER_BITS-1:0] excess_member;

  if (GROUP_ALIGNED) begin : g_member_bits
    assign excess_subscriber = {excess_group, member_first[excess_group]};
    assign excess_member = excess_subscriber[MEMBER_BITS-1:0];
  end
  else begin : g_member_index
    logic [15:0][SUBSCRIBER_BITS-1:0] member_subscriber;

    always_ff @(posedge clk) begin
      for (int group = 0; group < 16; group++) begin
        member_subscriber[group] <= SUBSCRIBER_BITS'(GROUP_SIZE * group) + SUBSCRIBER_BITS'(member_first_next[group]);
      end
    end

    assign excess_subscriber = member_subscriber[excess_group];
    assign excess_member = member_first[excess_group];
  end

  // Choose a session of the excess subscriber by its turn bit, passing over
  // a session whose last class the decision in cycle 3 has drawn. The turn
  // bit follows a choice that leaves a turn session without backlog for an
  // eligible one. A turn session passed over only because of that draw keeps
  // the turn, because its own decision in flight ends or continues it, and
  // the other session is then served out of turn, without a quantum, so the
  // shares stay by weight.
  logic choice_turn;
  logic choice_first_open;
  logic choice_second_open;
  logic choice_first_eligible;
  logic choice_second_eligible;
  logic choice_follow;
  logic drain_first;
  logic drain_second;

  assign choice_turn = session_turn[choice_subscriber];
  assign drain_first = drain_sure && (drain_session == {choice_subscriber, 1'b0});
  assign drain_second = drain_sure && (drain_session == {choice_subscriber, 1'b1});
  assign choice_first_open = excess_eligible[0][choice_subscriber];
  assign choice_second_open = excess_eligible[1][choice_subscriber];
  assign choice_first_eligible = choice_first_open && !drain_first;
  assign choice_second_eligible = choice_second_open && !drain_second;
  assign choice_second = choice_turn ? choice_second_eligible : !choice_first_eligible;
  assign choice_follow = choice_turn ? !choice_second_open && choice_first_eligible
    : !choice_first_open && choice_second_eligible;
  assign choice_at_turn = (choice_turn ? choice_second_eligible : choice_first_eligible) || choice_follow;

  // Read the class bits of both sessions
  for (genvar parity = 0; parity < 2; parity++) begin : g_class_read
    for (genvar class_index = 0; class_index < 4; class_index++) begin : g_class
      assign class_backlog[4*parity + class_index] = backlog[parity][class_index][class_subscriber];
    end
  end

  // Backlog bits: the intake sets them, decisions clear and restore them.
  // A clear comes in cycle 4 of a decision and a restore in cycle 7, so
  // the two never meet (decisions start two cycles apart) and share one
  // write port. A record sets a bit after a clear of the same bit.
  logic                   decision_backlog;
  logic [SESSION_BITS-1:0] decision_backlog_session;
  logic [1:0]             decision_backlog_class;
  logic [LINES-1:0] intake_lines;
  logic [LINES-1:0] decision_lines;

  assign decision_backlog = backlog_clear || backlog_restore;
  assign decision_backlog_session = backlog_clear ? backlog_clear_session : backlog_restore_session;
  assign decision_backlog_class = backlog_clear ? backlog_clear_class : backlog_restore_class;

  // Decode to lines, all lines of the decision port during reset
  assign intake_lines = spread(ROWS'(1) << backlog_set_session[SESSION_BITS-1:6],
                               32'd1 << backlog_set_session[5:1]);
  assign decision_lines = spread(rst_n ? ROWS'(1) << decision_backlog_session[SESSION_BITS-1:6] : '1,
                                 rst_n ? 32'd1 << decision_backlog_session[5:1] : '1);

  for (genvar parity = 0; parity < 2; parity++) begin : g_backlog_parity
    for (genvar class_index = 0; class_index < 4; class_index++) begin : g_backlog_class
      logic set_bits;
      logic decision_bits;
      logic decision_value;
      logic [LINES-1:0] decision_write;

      assign set_bits = rst_n && backlog_set && (backlog_set_session[0] == parity[0])
        && (backlog_set_class == class_index[1:0]);
      assign decision_bits = !rst_n || (decision_backlog && (decision_backlog_session[0] == parity[0])
        && (decision_backlog_class == class_index[1:0]));
      assign decision_value = rst_n && !backlog_clear;
      assign decision_write = decision_lines & {LINES{decision_bits}};

      always_ff @(posedge clk) begin
        backlog[parity][class_index] <= (intake_lines & {LINES{set_bits}})
          | (decision_write & {LINES{decision_value}})
          | (backlog[parity][class_index] & ~decision_write);
      end
    end
  end

  // Open bits; closing wins over opening
  logic [1:0]                       wake_on_subscriber;
  logic [1:0][SESSION_BITS-1:0]     wake_session;
  logic [1:0][SUBSCRIBER_BITS-1:0]  wake_position;
  logic [1:0][LINES-1:0]      wake_lines;
  logic [LINES-1:0]           child_lines;
  logic                             child_opens;

  for (genvar port = 0; port < 2; port++) begin : g_wake
    assign wake_on_subscriber[port] = wake_node[port] < NODE_BITS'(SUBSCRIBERS);
    assign wake_session[port] = SESSION_BITS'(wake_node[port] - NODE_BITS'(SUBSCRIBERS));
    assign wake_position[port] = wake_on_subscriber[port] ? wake_node[port][SUBSCRIBER_BITS-1:0]
      : wake_session[port][SESSION_BITS-1:1];
    assign wake_lines[port] = spread(ROWS'(1) << wake_position[port][SUBSCRIBER_BITS-1:5],
                                     32'd1 << wake_position[port][4:0]);
  end

  assign child_opens = child_valid && child_write;
  assign child_lines = spread(rst_n ? ROWS'(1) << child_subscriber[SUBSCRIBER_BITS-1:5] : '1,
                              rst_n ? 32'd1 << child_subscriber[4:0] : '1);

  // Hold a child-list write for the update port. Updates come in cycle 7 of
  // a decision and child writes in cycle 3, both in phase-0 cycles, so the
  // port is free in the next cycle. The searches and the session choice
  // sample open bits only in phase-0 cycles, so a write held by one cycle is
  // seen by exactly the same decisions. A bucket that the update closes in
  // the cycle of the child write stays closed, and a wake in the cycle of the
  // held write wins over its clear, as when the two writes were a cycle apart.
  logic                       child_held;
  logic                       child_apply;
  logic [SUBSCRIBER_BITS-1:0] child_held_subscriber;
  logic                       child_held_subscriber_enable;
  logic [1:0]                 child_held_session_enable;
  logic [1:0]                 child_held_subscriber_closed;
  logic [1:0][1:0]            child_held_session_closed;
  logic [1:0]                 subscriber_closed_now;
  logic [1:0][1:0]            session_closed_now;

  assign child_apply = child_held && !update_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      child_held <= 1'b0;
    end
    else if (child_opens) begin
      child_held <= 1'b1;
    end
    else if (!update_valid) begin
      child_held <= 1'b0;
    end
  end

  assign subscriber_closed_now = (update_valid && (update_subscriber == child_subscriber))
    ? update_subscriber_clear : 2'b00;

  for (genvar parity = 0; parity < 2; parity++) begin : g_closed_now
    assign session_closed_now[parity] = (update_valid && (update_session == {child_subscriber, parity[0]}))
      ? update_session_clear : 2'b00;
  end

  always_ff @(posedge clk) begin
    if (child_opens) begin
      child_held_subscriber <= child_subscriber;
      child_held_subscriber_enable <= child_control[14];
      child_held_session_enable <= child_control[1:0];
      child_held_subscriber_closed <= subscriber_closed_now;
      child_held_session_closed <= session_closed_now;
    end
  end

  // Share one decoder for the subscriber and one for the session position
  // between updates and held child writes, all lines during reset
  logic [SUBSCRIBER_BITS-1:0] node_subscriber;
  logic [SUBSCRIBER_BITS-1:0] node_position;

  assign node_subscriber = update_valid ? update_subscriber : child_held_subscriber;
  assign node_position = update_valid ? update_session[SESSION_BITS-1:1] : child_held_subscriber;
  assign node_subscriber_lines = spread(rst_n ? ROWS'(1) << node_subscriber[SUBSCRIBER_BITS-1:5] : '1,
                                        rst_n ? 32'd1 << node_subscriber[4:0] : '1);
  assign node_session_lines = spread(rst_n ? ROWS'(1) << node_position[SUBSCRIBER_BITS-1:5] : '1,
                                     rst_n ? 32'd1 << node_position[4:0] : '1);

  // Child control bits: [14] subscriber enable, [13:10] and [9:6] session
  // weights, [5:2] subscriber weight, [1:0] session enables
  logic [1:0][1:0] subscriber_wake;
  logic [1:0]      subscriber_set;
  logic [1:0]      subscriber_clear;
  logic [1:0]      subscriber_wake_held;

  for (genvar port = 0; port < 2; port++) begin : g_subscriber_wake
    assign subscriber_wake[port] = (rst_n && wake_valid[port] && wake_on_subscriber[port])
      ? {wake_peak[port], !wake_peak[port]} : 2'b00;
    assign subscriber_wake_held[port] = wake_position[port] == child_held_subscriber;
  end

  for (genvar bucket = 0; bucket < 2; bucket++) begin : g_subscriber_write
    assign subscriber_set[bucket] = !rst_n || (update_valid ? update_subscriber_set[bucket]
      : child_apply && child_held_subscriber_enable && !child_held_subscriber_closed[bucket]);
    assign subscriber_clear[bucket] = rst_n && (update_valid ? update_subscriber_clear[bucket]
      : child_apply && !child_held_subscriber_enable
        && !(subscriber_wake[0][bucket] && subscriber_wake_held[0])
        && !(subscriber_wake[1][bucket] && subscriber_wake_held[1]));
  end

  always_ff @(posedge clk) begin
    subscriber_committed_open <= (subscriber_committed_open
        | (wake_lines[0] & {LINES{subscriber_wake[0][0]}})
        | (wake_lines[1] & {LINES{subscriber_wake[1][0]}})
        | (node_subscriber_lines & {LINES{subscriber_set[0]}}))
      & ~(node_subscriber_lines & {LINES{subscriber_clear[0]}});
    subscriber_peak_open <= (subscriber_peak_open
        | (wake_lines[0] & {LINES{subscriber_wake[0][1]}})
        | (wake_lines[1] & {LINES{subscriber_wake[1][1]}})
        | (node_subscriber_lines & {LINES{subscriber_set[1]}}))
      & ~(node_subscriber_lines & {LINES{subscriber_clear[1]}});
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_session_open
    logic [1:0][1:0] session_wake;
    logic [1:0]      session_set;
    logic [1:0]      session_clear;
    logic            update_here;

    for (genvar port = 0; port < 2; port++) begin : g_session_wake
      assign session_wake[port] = (rst_n && wake_valid[port] && !wake_on_subscriber[port]
                                   && (wake_session[port][0] == parity[0]))
        ? {wake_peak[port], !wake_peak[port]} : 2'b00;
    end
    assign update_here = update_session[0] == parity[0];

    for (genvar bucket = 0; bucket < 2; bucket++) begin : g_bucket
      assign session_set[bucket] = !rst_n || (update_valid ? update_here && update_session_set[bucket]
        : child_apply && child_held_session_enable[parity] && !child_held_session_closed[parity][bucket]);
      assign session_clear[bucket] = rst_n && (update_valid ? update_here && update_session_clear[bucket]
        : child_apply && !child_held_session_enable[parity]
          && !(session_wake[0][bucket] && subscriber_wake_held[0])
          && !(session_wake[1][bucket] && subscriber_wake_held[1]));
    end

    always_ff @(posedge clk) begin
      session_committed_open[parity] <= (session_committed_open[parity]
          | (wake_lines[0] & {LINES{session_wake[0][0]}})
          | (wake_lines[1] & {LINES{session_wake[1][0]}})
          | (node_session_lines & {LINES{session_set[0]}}))
        & ~(node_session_lines & {LINES{session_clear[0]}});
      session_peak_open[parity] <= (session_peak_open[parity]
          | (wake_lines[0] & {LINES{session_wake[0][1]}})
          | (wake_lines[1] & {LINES{session_wake[1][1]}})
          | (node_session_lines & {LINES{session_set[1]}}))
        & ~(node_session_lines & {LINES{session_clear[1]}});
    end

    // Record whether the session may take excess service
    logic excess_write;
    logic excess_value;

    assign excess_write = !rst_n || child_valid;
    assign excess_value = !rst_n || ((child_control[5:2] != 4'd0)
      && (child_control[6 + 4*parity +: 4] != 4'd0));

    logic [LINES-1:0] excess_lines;

    assign excess_lines = child_lines & {LINES{excess_write}};

    always_ff @(posedge clk) begin
      excess_allowed[parity] <= (excess_allowed[parity] & ~excess_lines) | (excess_lines & {LINES{excess_value}});
    end
  end

  // Move the committed pointer to each committed pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_pointer <= SESSION_BITS'(2 * LINES - 1);
    end
    else if (select_committed && committed_found) begin
      committed_pointer <= committed_session;
    end
  end

  // Charge the group deficit and move the pointers at the end of a turn.
  // A pick made before the pointer moved is charged but does not end a
  // turn, so decisions in flight do not give a node extra turns. A declined
  // pick is charged 0 bytes, so a subscriber or session at the pointer whose
  // deficit is at or below zero passes its turn with a quantum. A group
  // gains its quantum only in a refill.
  logic signed [DEFICIT_BITS-1:0] turn_deficit;
  logic signed [DEFICIT_BITS-1:0] group_quantum [16];
  logic signed [DEFICIT_BITS-1:0] group_refilled [16];
  logic signed [DEFICIT_BITS-1:0] group_deficit_charged;
  logic signed [DEFICIT_BITS-1:0] group_charged_refilled;
  logic signed [DEFICIT_BITS-1:0] drr_quantum;
  logic                           group_advance;
  logic                           member_advance;
  logic                           excess_pick;

  // Give the charge stage the deficit in 16 bits. A deeper debt reads as
  // the lowest value, which compares the same against a length.
  assign turn_deficit = group_deficit[turn_group];
  assign turn_group_credit = group_credit[turn_group];
  assign turn_group_deficit = (turn_deficit < -32768) ? 16'sh8000 : 16'(turn_deficit);

  for (genvar group = 0; group < 16; group++) begin : g_group_quantum
    assign group_quantum[group] = DEFICIT_BITS'(group_weight[group]) << QUANTUM_SHIFT;
    assign group_refilled[group] = (group_deficit[group] > 0) ? group_quantum[group]
      : group_deficit[group] + group_quantum[group];
  end

  assign group_deficit_charged = group_deficit[drr_group] - $signed({4'd0, drr_length});
  assign drr_quantum = group_quantum[drr_group];
  assign group_charged_refilled = (group_deficit_charged > 0) ? drr_quantum : group_deficit_charged + drr_quantum;
  assign group_advance = drr_valid && drr_group_advance;
  assign member_advance = drr_valid && drr_subscriber_advance;
  assign excess_pick = select_excess && excess_found;

  // Member of the charged subscriber in each group
  logic [15:0][MEMBER_BITS-1:0] drr_member;

  for (genvar group = 0; group < 16; group++) begin : g_drr_member
    if (GROUP_ALIGNED) begin : g_bits
      assign drr_member[group] = drr_subscriber[MEMBER_BITS-1:0];
    end
    else begin : g_offset
      assign drr_member[group] = MEMBER_BITS'(drr_subscriber - SUBSCRIBER_BITS'(GROUP_SIZE * group));
    end
  end

  // Note a member pointer that moved, because the registered member search
  // of the next cycle still starts from its old position
  logic       member_advanced;
  logic [3:0] member_advanced_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      member_advanced <= 1'b0;
    end
    else begin
      member_advanced <= member_advance;
    end
    member_advanced_group <= drr_group;
  end

  // Move each pointer to the excess pick, so that a pointer never rests on
  // a node that is not a candidate while the search wraps past it. A pick
  // searched from a pointer position older than the last turn end does not
  // move the pointer back.
  logic member_follow;

  assign member_follow = excess_pick && !(member_advance && (drr_group == excess_group))
    && !(member_advanced && (member_advanced_group == excess_group));

  // Tell the pick whether it stands at the member pointer
  assign excess_at_pointer = member_follow || (member_pointer[excess_group] == excess_member);

  // Apply a refill in the cycle after its search, together with a charge
  // of the same cycle. Every enabled group of weight above 0 gains its
  // quantum, not only the candidates, because a group whose classes are all
  // in flight at the refill would otherwise lose it. A group in credit is
  // raised to its quantum and no further, so an idle group holds at most
  // one quantum.
  logic        refill_valid;
  logic [15:0] refill_groups;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid <= 1'b0;
    end
    else begin
      refill_valid <= select_excess && group_refill && (|group_candidate);
    end
    refill_groups <= group_enable & group_weighted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int group = 0; group < 16; group++) begin
        group_deficit[group] <= DEFICIT_BITS'(1) << QUANTUM_SHIFT;
      end
      group_pointer <= '0;
      member_pointer <= '0;
    end
    else begin
      if (group_advance) begin
        group_pointer <= drr_group + 1'b1;
      end
      else if (excess_pick) begin
        group_pointer <= excess_group;
      end
      for (int group = 0; group < 16; group++) begin
        if (drr_valid && (drr_group == 4'(group))) begin
          group_deficit[group] <= (refill_valid && refill_groups[group]) ? group_charged_refilled
            : group_deficit_charged;
        end
        else if (refill_valid && refill_groups[group]) begin
          group_deficit[group] <= group_refilled[group];
        end
        if (member_advance && (drr_group == 4'(group))) begin
          member_pointer[group] <= drr_member[group] + 1'b1;
        end
        else if (member_follow && (excess_group == 4'(group))) begin
          member_pointer[group] <= excess_member;
        end
      end
    end
  end

  // Let the turn bit follow a session choice, one cycle later. Choices come
  // in phase-0 cycles and turn ends in cycle 7, also phase 0, so the two
  // writes never meet.
  logic                       follow_valid;
  logic [SUBSCRIBER_BITS-1:0] follow_subscriber;
  logic                       follow_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      follow_valid <= 1'b0;
    end
    else begin
      follow_valid <= choice_valid && choice_follow;
    end
    follow_subscriber <= choice_subscriber;
    follow_second <= choice_second;
  end

  // Write the session turn bit, clear all bits during reset
  logic                       turn_advance;
  logic                       turn_write;
  logic                       turn_value;
  logic [SUBSCRIBER_BITS-1:0] turn_index;
  logic [LINES-1:0]     turn_lines;

  assign turn_advance = drr_valid && drr_session_advance;
  assign turn_write = !rst_n || turn_advance || follow_valid;
  assign turn_index = turn_advance ? drr_subscriber : follow_subscriber;
  assign turn_value = rst_n && (turn_advance ? !drr_second : follow_second);
  assign turn_lines = spread(rst_n ? ROWS'(1) << turn_index[SUBSCRIBER_BITS-1:5] : '1,
                             rst_n ? 32'd1 << turn_index[4:0] : '1);

  always_ff @(posedge clk) begin
    if (turn_write) begin
      session_turn <= (session_turn & ~turn_lines) | (turn_lines & {LINES{turn_value}});
    end
  end

endmodule
