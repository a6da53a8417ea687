// Decision pipeline

module hqs_decision #(
  parameter int SUBSCRIBERS = 128,
  parameter int QUANTUM_SHIFT = 8,
  localparam int SUBSCRIBER_BITS = $clog2(SUBSCRIBERS),
  localparam int SESSION_BITS = SUBSCRIBER_BITS + 1,
  localparam int NODE_BITS = $clog2(3 * SUBSCRIBERS),
  localparam int GROUP_SIZE = (SUBSCRIBERS + 15) / 16,
  localparam bit GROUP_ALIGNED = (16 * GROUP_SIZE) == (1 << SUBSCRIBER_BITS)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       phase,
  input  logic [23:0]                now,
  input  logic                       sweep_active,

  // requests and commands
  input  logic                       req_valid,
  output logic                       req_ready,
  output logic                       cmd_valid,
  input  logic                       cmd_ready,
  output logic [47:0]                cmd_data,

  // configuration slots
  input  logic                       slot_pending,
  input  logic [1:0]                 slot_kind,
  input  logic                       slot_write,
  input  logic [NODE_BITS-1:0]       slot_index,
  input  logic [63:0]                slot_data,
  output logic                       slot_start,
  output logic                       slot_response_valid,
  output logic [63:0]                slot_response_data,

  // group registers
  input  logic [15:0]                group_enable,
  input  logic [15:0][3:0]           group_weight,

  // eligibility
  output logic                       select_committed,
  output logic                       select_excess,
  input  logic                       committed_found,
  input  logic [SESSION_BITS-1:0]    committed_session,
  input  logic                       excess_found,
  input  logic [3:0]                 excess_group,
  input  logic [SUBSCRIBER_BITS-1:0] excess_subscriber,
  input  logic                       excess_at_pointer,
  output logic                       choice_valid,
  output logic [SUBSCRIBER_BITS-1:0] choice_subscriber,
  input  logic                       choice_second,
  input  logic                       choice_at_turn,
  output logic [SUBSCRIBER_BITS-1:0] class_subscriber,
  input  logic [7:0]                 class_backlog,
  output logic                       drain_valid,
  output logic [SESSION_BITS-1:0]    drain_session,
  output logic                       hold_valid,
  output logic [SUBSCRIBER_BITS-1:0] hold_subscriber,
  output logic                       hold_excess,
  output logic                       hold_second,
  output logic [1:0]                 hold_drawn,
  output logic [1:0]                 hold_keep,
  output logic                       backlog_clear,
  output logic [SESSION_BITS-1:0]    backlog_clear_session,
  output logic [1:0]                 backlog_clear_class,
  output logic                       backlog_restore,
  output logic [SESSION_BITS-1:0]    backlog_restore_session,
  output logic [1:0]                 backlog_restore_class,
  output logic                       update_valid,
  output logic [SUBSCRIBER_BITS-1:0] update_subscriber,
  output logic [1:0]                 update_subscriber_set,
  output logic [1:0]                 update_subscriber_clear,
  output logic [SESSION_BITS-1:0]    update_session,
  output logic [1:0]                 update_session_set,
  output logic [1:0]                 update_session_clear,
  output logic                       child_valid,
  output logic                       child_write,
  output logic [SUBSCRIBER_BITS-1:0] child_subscriber,
  output logic [14:0]                child_control,
  output logic                       drr_valid,
  output logic [3:0]                 drr_group,
  output logic [SUBSCRIBER_BITS-1:0] drr_subscriber,
  output logic                       drr_second,
  output logic [13:0]                drr_length,
  output logic                       drr_group_advance,
  output logic                       drr_subscriber_advance,
  output logic                       drr_session_advance,
  output logic [3:0]                 turn_group,
  input  logic                       turn_group_credit,
  input  logic signed [15:0]         turn_group_deficit,

  // group shaper charge
  output logic                       group_charge_valid,
  output logic [3:0]                 group_charge_group,
  output logic [1:0]                 group_charge_buckets,
  output logic [13:0]                group_charge_length,

  // node state
  output logic                       node_read,
  output logic [SUBSCRIBER_BITS-1:0] node_read_subscriber,
  input  logic [63:0]                subscriber_low,
  input  logic [47:0]                subscriber_high,
  input  logic [63:0]                first_low,
  input  logic [55:0]                first_high,
  input  logic [63:0]                second_low,
  input  logic [55:0]                second_high,
  output logic                       subscriber_write,
  output logic [SUBSCRIBER_BITS-1:0] subscriber_write_index,
  output logic [63:0]                subscriber_write_low,
  output logic [47:0]                subscriber_write_high,
  output logic                       session_write,
  output logic [SESSION_BITS-1:0]    session_write_index,
  output logic [63:0]                session_write_low,

  // head words seen by decisions, for the event intake
  output logic                       head_seen,
  output logic [SESSION_BITS-1:0]    head_seen_session,
  output logic [55:0]                head_seen_word,

  // parking
  input  logic                       park_room,
  input  logic                       park_slack,
  output logic                       park_valid,
  output logic [NODE_BITS-1:0]       park_node,
  output logic [1:0]                 park_buckets,
  output logic [17:0]                park_committed_debt,
  output logic [21:0]                park_committed_rate,
  output logic [17:0]                park_peak_debt,
  output logic [21:0]                park_peak_rate,
  output logic                       park_refused
);

  localparam int QUEUE_DEPTH = 6;
  localparam logic [1:0] KIND_PROFILE = 2'd0;
  localparam logic [1:0] KIND_CHILD = 2'd1;
  localparam logic [1:0] KIND_NODE = 2'd2;

  // Pipeline state, one set of registers per stage
  typedef struct packed {
    logic                       decision;
    logic                       refresh;
    logic                       slot;
    logic [1:0]                 kind;
    logic                       write;
    logic                       excess;
    logic [SUBSCRIBER_BITS-1:0] subscriber;
    logic                       second;
    logic                       on_subscriber;
    logic [3:0]                 group;
    logic                       at_pointer;
    logic                       at_turn;
  } stage_t;

  stage_t stage_0;
  stage_t stage_1;
  stage_t stage_2;
  stage_t stage_3;
  stage_t stage_4;
  stage_t stage_5;
  stage_t stage_6;
  logic [NODE_BITS-1:0] slot_node_index;
  logic [63:0]          slot_word;
  logic [7:0]           slot_profile;

  logic        request_taken;
  logic        slot_taken;
  logic [2:0]  queue_count;
  logic [2:0]  in_flight;

  // Refresh one session and its subscriber every 65,536 cycles (4,096
  // ticks). A round of the 2 x SUBSCRIBERS sessions then takes at most
  // 5,242,880 ticks (640 subscribers), so the elapsed time of a node never
  // reaches half the timestamp range.
  logic [15:0]             refresh_timer;
  logic                    refresh_pending;
  logic                    refresh_taken;
  logic [SESSION_BITS-1:0] refresh_session;

  // Wrap the session count at the last session
  logic [SESSION_BITS-1:0] refresh_following;

  if ((1 << SESSION_BITS) == 2 * SUBSCRIBERS) begin : g_refresh_wrap
    assign refresh_following = refresh_session + 1'b1;
  end
  else begin : g_refresh_last
    assign refresh_following = (refresh_session == SESSION_BITS'(2 * SUBSCRIBERS - 1)) ? '0 : refresh_session + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_timer <= '0;
      refresh_pending <= 1'b0;
      refresh_session <= '0;
    end
    else begin
      refresh_timer <= refresh_timer + 16'd1;
      if (refresh_taken) begin
        refresh_pending <= 1'b0;
        refresh_session <= refresh_following;
      end
      else if (refresh_timer == 16'hffff) begin
        refresh_pending <= 1'b1;
      end
    end
  end

  // Take a request, or a configuration or refresh slot in an even cycle without one
  assign request_taken = req_valid && req_ready;
  assign refresh_taken = refresh_pending && !request_taken && !phase && !sweep_active && !slot_taken;
  assign slot_taken = slot_pending && !request_taken && !phase && !sweep_active && !stage_0.slot
    && !stage_1.slot && !stage_2.slot && !stage_3.slot && !stage_4.slot && !stage_5.slot && !stage_6.slot;
  assign slot_start = slot_taken;

  always_comb begin
    in_flight = '0;
    in_flight += 3'(stage_0.decision);
    in_flight += 3'(stage_1.decision);
    in_flight += 3'(stage_2.decision);
    in_flight += 3'(stage_3.decision);
    in_flight += 3'(stage_4.decision);
    in_flight += 3'(stage_5.decision);
    in_flight += 3'(stage_6.decision);
  end

  // Hold off only the phase-0 request that a waiting slot displaces. The port
  // level samples req_ready in phase 1, and a slot waiting then still starts in
  // the next phase 0, so lowering it there too would cost the port a second slot.
  assign req_ready = rst_n && !sweep_active && (phase || !slot_pending && !refresh_pending) && park_slack
    && ({1'b0, queue_count} + {1'b0, in_flight} + 4'd1 <= 4'(QUEUE_DEPTH));

  logic stage_0_request;
  logic stage_0_slot;
  logic stage_0_refresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_0_request <= 1'b0;
      stage_0_slot <= 1'b0;
      stage_0_refresh <= 1'b0;
    end
    else begin
      stage_0_request <= request_taken;
      stage_0_slot <= slot_taken;
      stage_0_refresh <= refresh_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_taken) begin
      slot_node_index <= slot_index;
      slot_word <= slot_data;
      slot_profile <= slot_index[7:0];
    end
  end

  // Stage 0: pass choice from the searches
  logic [SESSION_BITS-1:0]    slot_session;
  logic                       slot_on_subscriber;

  assign slot_on_subscriber = slot_node_index < NODE_BITS'(SUBSCRIBERS);
  assign slot_session = SESSION_BITS'(slot_node_index - NODE_BITS'(SUBSCRIBERS));
  // Group of a subscriber: its top four bits where the group size is a
  // power of two, else the count of group starts at or below it
  function automatic logic [3:0] group_of(input logic [SUBSCRIBER_BITS-1:0] subscriber);
    group_of = 4'd0;
    for (int group = 1; group < 16; group++) begin
      if (subscriber >= SUBSCRIBER_BITS'(GROUP_SIZE * group)) begin
        group_of = 4'(group);
      end
    end
  endfunction

  logic [3:0] committed_group;
  logic [3:0] refresh_group;

  if (GROUP_ALIGNED) begin : g_group_bits
    assign committed_group = committed_session[SESSION_BITS-1 -: 4];
    assign refresh_group = refresh_session[SESSION_BITS-1 -: 4];
  end
  else begin : g_group_count
    assign committed_group = group_of(committed_session[SESSION_BITS-1:1]);
    assign refresh_group = group_of(refresh_session[SESSION_BITS-1:1]);
  end

  assign select_committed = stage_0_request && committed_found;
  assign select_excess = stage_0_request && !committed_found;

  always_comb begin
    stage_0 = '0;
    if (stage_0_request) begin
      stage_0.decision = 1'b1;
      stage_0.excess = !committed_found;
      if (committed_found) begin
        stage_0.subscriber = committed_session[SESSION_BITS-1:1];
        stage_0.second = committed_session[0];
        stage_0.group = committed_group;
      end
      else begin
        stage_0.subscriber = excess_subscriber;
        stage_0.group = excess_group;
        stage_0.at_pointer = excess_at_pointer;
      end
      stage_0.on_subscriber = 1'b0;
      stage_0.slot = 1'b0;
    end
    else if (stage_0_refresh) begin
      stage_0.decision = 1'b1;
      stage_0.refresh = 1'b1;
      stage_0.subscriber = refresh_session[SESSION_BITS-1:1];
      stage_0.second = refresh_session[0];
      stage_0.group = refresh_group;
    end
    else if (stage_0_slot) begin
      stage_0.slot = 1'b1;
      stage_0.kind = slot_kind;
      stage_0.write = slot_write;
      if (slot_kind == KIND_CHILD) begin
        stage_0.subscriber = slot_node_index[SUBSCRIBER_BITS-1:0];
      end
      else if (slot_on_subscriber) begin
        stage_0.subscriber = slot_node_index[SUBSCRIBER_BITS-1:0];
        stage_0.on_subscriber = 1'b1;
      end
      else begin
        stage_0.subscriber = slot_session[SESSION_BITS-1:1];
        stage_0.second = slot_session[0];
      end
    end
  end

  // A request that finds nothing leaves the pipeline at once
  logic stage_0_found;

  assign stage_0_found = committed_found || excess_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1 <= '0;
      stage_2 <= '0;
      stage_3 <= '0;
      stage_4 <= '0;
      stage_5 <= '0;
      stage_6 <= '0;
    end
    else begin
      stage_1 <= stage_0;
      stage_1.decision <= stage_0.decision && (stage_0_found || stage_0.refresh);
      stage_2 <= stage_1;
      if (stage_1.decision && stage_1.excess) begin
        stage_2.second <= choice_second;
        stage_2.at_turn <= choice_at_turn;
      end
      stage_3 <= stage_2;
      stage_4 <= stage_3;
      stage_5 <= stage_4;
      stage_6 <= stage_5;
    end
  end

  assign choice_valid = stage_1.decision && stage_1.excess;
  assign choice_subscriber = stage_1.subscriber;

  // Session held by the decision in stage 1, for the search behind it. The
  // subscriber index is kept in a register of its own, because it decodes
  // into a line of every bitmap and the stage register already drives the
  // session choice.
  always_ff @(posedge clk) begin
    hold_subscriber <= stage_0.subscriber;
  end

  assign hold_valid = stage_1.decision && !stage_1.refresh;
  assign hold_excess = stage_1.excess;
  assign hold_second = stage_1.second;

  // Stage 1: child-list read or write
  logic [1:0]  child_enable;
  logic [63:0] child_read_data [2];
  logic        child_access;
  logic        child_slot_write;

  assign child_access = stage_1.decision || (stage_1.slot && (stage_1.kind != KIND_PROFILE));
  assign child_slot_write = stage_1.slot && (stage_1.kind == KIND_CHILD) && stage_1.write;
  logic [7:0]  child_address;

  assign child_address = 8'(stage_1.subscriber[SUBSCRIBER_BITS-1:1]);
  assign child_enable[0] = child_access && !stage_1.subscriber[0];
  assign child_enable[1] = child_access && stage_1.subscriber[0];

  // Subscriber s of a child list sits in macro s >> 9, macro 0 below
  localparam int CHILD_MACROS = (SUBSCRIBERS + 511) / 512;

  logic [CHILD_MACROS-1:0] child_select;
  logic [63:0]             child_data [2][CHILD_MACROS];

  for (genvar macro = 0; macro < CHILD_MACROS; macro++) begin : g_child_select
    assign child_select[macro] = (CHILD_MACROS == 1) || ((stage_1.subscriber >> 9) == macro);
  end

  hqs_sram_256x64 u_child_0 (
    .clk        (clk),
    .enable     (child_enable[0] && child_select[0]),
    .write      (child_slot_write),
    .address    (child_address),
    .write_data (slot_word),
    .read_data  (child_data[0][0])
  );

  hqs_sram_256x64 u_child_1 (
    .clk        (clk),
    .enable     (child_enable[1] && child_select[0]),
    .write      (child_slot_write),
    .address    (child_address),
    .write_data (slot_word),
    .read_data  (child_data[1][0])
  );

  for (genvar macro = 1; macro < CHILD_MACROS; macro++) begin : g_child_depth
    for (genvar list = 0; list < 2; list++) begin : g_list
      hqs_sram_256x64 u_child (
        .clk        (clk),
        .enable     (child_enable[list] && child_select[macro]),
        .write      (child_slot_write),
        .address    (child_address),
        .write_data (slot_word),
        .read_data  (child_data[list][macro])
      );
    end
  end

  // The stage register holds the subscriber of the read
  if (CHILD_MACROS == 1) begin : g_child_single
    assign child_read_data[0] = child_data[0][0];
    assign child_read_data[1] = child_data[1][0];
  end
  else begin : g_child_deep
    assign child_read_data[0] = child_data[0][stage_2.subscriber[SUBSCRIBER_BITS-1]];
    assign child_read_data[1] = child_data[1][stage_2.subscriber[SUBSCRIBER_BITS-1]];
  end

  // Stage 2: node-state read and the subscriber's profile read
  logic [63:0] child_current;
  logic [37:8] child_stage_3;
  logic        child_enable_3;
  logic        profile_enable;
  logic        profile_write;
  logic [7:0]  profile_address;
  logic [63:0] profile_read_data;

  assign child_current = stage_2.subscriber[0] ? child_read_data[1] : child_read_data[0];
  assign node_read = stage_2.decision || (stage_2.slot && (stage_2.kind == KIND_NODE));
  assign node_read_subscriber = stage_2.subscriber;
  assign class_subscriber = stage_2.subscriber;

  always_ff @(posedge clk) begin
    if (stage_2.slot && (stage_2.kind == KIND_CHILD) && stage_2.write) begin
      child_stage_3 <= slot_word[37:8];
      child_enable_3 <= slot_word[62];
    end
    else begin
      child_stage_3 <= child_current[37:8];
      child_enable_3 <= child_current[62];
    end
  end

  // The profile memory takes the subscriber's profile in stage 2 and the
  // session's in stage 3, so consecutive decisions fill every cycle
  always_comb begin
    profile_enable = 1'b0;
    profile_write = 1'b0;
    profile_address = child_current[7:0];
    if (stage_2.decision) begin
      profile_enable = 1'b1;
    end
    else if (stage_2.slot && (stage_2.kind == KIND_PROFILE)) begin
      profile_enable = 1'b1;
      profile_write = stage_2.write;
      profile_address = slot_profile;
    end
    else if (stage_3.decision) begin
      profile_enable = 1'b1;
      profile_address = stage_3.second ? child_stage_3[23:16] : child_stage_3[15:8];
    end
  end

  hqs_sram_256x64 u_profile (
    .clk        (clk),
    .enable     (profile_enable),
    .write      (profile_write),
    .address    (profile_address),
    .write_data (slot_word),
    .read_data  (profile_read_data)
  );

  // Stage 3: child word seen by the eligibility bitmaps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      child_valid <= 1'b0;
      child_write <= 1'b0;
    end
    else begin
      child_valid <= stage_2.decision || (stage_2.slot && (stage_2.kind == KIND_CHILD) && stage_2.write);
      child_write <= stage_2.slot;
    end
  end

  assign child_subscriber = stage_3.subscriber;
  assign child_control = {child_enable_3, child_stage_3[37:24]};

  // Stage 3: draw the class by weighted lottery
  logic [15:0] lottery;
  logic [3:0]  class_bits;
  logic [1:0]  class_4;
  logic        class_found_4;
  logic [1:0]  class_5;
  logic        class_found_5;
  logic [11:0] class_weights;
  logic [3:0]  class_weighted;
  logic [3:0][2:0] draw_weight;
  logic [4:0]  draw_total;
  logic [4:0]  draw_point;
  logic [4:0]  draw_sum;
  logic [1:0]  class_chosen;
  logic        class_found;

  // Step the lottery four times a cycle, so that decisions two cycles apart
  // draw from eight fresh bits. With one step a cycle, six of the eight bits
  // of a draw were those of the draw before, and a session drawn twice in a
  // row took its heaviest class less often than its weight gives.
  logic [15:0] lottery_next;

  always_comb begin
    lottery_next = lottery;
    for (int step = 0; step < 4; step++) begin
      lottery_next = {lottery_next[14:0], lottery_next[15] ^ lottery_next[13] ^ lottery_next[12] ^ lottery_next[10]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lottery <= 16'hace1;
    end
    else begin
      lottery <= lottery_next;
    end
  end

  // Stage 2 picks the session's class bits and weights. The previous
  // decision's class is cleared one cycle after these bits are sampled, so
  // it is masked here.
  // The decision in stage 6 that issues no command sets its class again at
  // the end of stage 7, after these bits are sampled, so that class is added
  // back here.
  logic [3:0]              class_sampled;
  logic                    class_previous;
  logic [3:0]              class_bits_next;
  logic [11:0]             class_weights_next;
  logic                    returning;
  logic [SESSION_BITS-1:0] returning_session;
  logic [1:0]              returning_class;
  logic                    class_returning;
  logic                    previous_weighted;
  logic [2:0]              previous_weight;

  assign class_sampled = stage_2.second ? class_backlog[7:4] : class_backlog[3:0];
  assign class_weights_next = stage_2.second ? child_current[61:50] : child_current[49:38];
  assign class_previous = stage_4.decision && class_found_4
    && ({stage_4.subscriber, stage_4.second} == {stage_2.subscriber, stage_2.second});
  assign class_returning = returning && (returning_session == {stage_2.subscriber, stage_2.second});

  always_comb begin
    class_bits_next = class_sampled;
    if (class_previous) begin
      class_bits_next = class_bits_next & ~(4'd1 << class_4);
    end
    if (class_returning) begin
      class_bits_next = class_bits_next | (4'd1 << returning_class);
    end
    case (class_4)
      2'd0: previous_weight = class_weights_next[2:0];
      2'd1: previous_weight = class_weights_next[5:3];
      2'd2: previous_weight = class_weights_next[8:6];
      default: previous_weight = class_weights_next[11:9];
    endcase
  end

  always_ff @(posedge clk) begin
    class_bits <= class_bits_next;
    class_weights <= class_weights_next;
    previous_weighted <= class_previous && (previous_weight != 3'd0);
  end

  always_comb begin
    for (int class_index = 0; class_index < 4; class_index++) begin
      class_weighted[class_index] = class_bits[class_index] && (class_weights[3*class_index +: 3] != 3'd0);
    end
    for (int class_index = 0; class_index < 4; class_index++) begin
      if (|class_weighted) begin
        draw_weight[class_index] = class_weighted[class_index] ? class_weights[3*class_index +: 3] : 3'd0;
      end
      else begin
        draw_weight[class_index] = {2'd0, class_bits[class_index]};
      end
    end
    draw_total = 5'(draw_weight[0]) + 5'(draw_weight[1]) + 5'(draw_weight[2]) + 5'(draw_weight[3]);
    draw_point = 5'((13'(lottery[7:0]) * 13'(draw_total)) >> 8);
    class_chosen = 2'd3;
    draw_sum = '0;
    for (int class_index = 3; class_index >= 0; class_index--) begin
      draw_sum = 5'(draw_weight[0]);
      for (int lower = 1; lower <= class_index; lower++) begin
        draw_sum += 5'(draw_weight[lower]);
      end
      if (draw_point < draw_sum) begin
        class_chosen = 2'(class_index);
      end
    end
    // Draw nothing where only weight-0 classes remain beside the weighted
    // class of the decision before, which is set again if that decision is
    // declined
    class_found = (|class_bits) && !stage_3.refresh && !(previous_weighted && !(|class_weighted));
  end

  // Tell both searches that this session has no other class
  logic draw_valid;

  assign draw_valid = stage_3.decision && class_found;
  assign drain_valid = draw_valid && ((class_bits & (class_bits - 4'd1)) == 4'd0);
  assign drain_session = {stage_3.subscriber, stage_3.second};

  // Tell both searches, for each session of the subscriber held in stage 1,
  // whether this draw takes a class of it and whether it surely keeps a
  // class after this draw and the held one. Of two classes left, one
  // weighted and one of weight 0, this draw takes the weighted one and the
  // held decision then draws nothing.
  logic [2:0] class_count;
  logic [2:0] weighted_count;
  logic       draw_keeps;

  assign class_count = 3'(class_bits[0]) + 3'(class_bits[1]) + 3'(class_bits[2]) + 3'(class_bits[3]);
  assign weighted_count = 3'(class_weighted[0]) + 3'(class_weighted[1]) + 3'(class_weighted[2])
    + 3'(class_weighted[3]);
  assign draw_keeps = (class_count >= 3'd3) || ((class_count == 3'd2) && (weighted_count == 3'd1));

  for (genvar parity = 0; parity < 2; parity++) begin : g_hold
    assign hold_drawn[parity] = draw_valid && (stage_3.subscriber == hold_subscriber)
      && (stage_3.second == parity[0]);
    assign hold_keep[parity] = hold_drawn[parity] && draw_keeps;
  end

  // Clear the drawn class from stage 4; it is set again if no command follows
  assign backlog_clear = stage_4.decision && class_found_4;
  assign backlog_clear_session = {stage_4.subscriber, stage_4.second};
  assign backlog_clear_class = class_4;

  // Stage 3: node words and the tick they are refilled to
  logic [63:0]  subscriber_low_4;
  logic [47:0]  subscriber_high_4;
  logic [63:0]  session_low_4;
  logic [55:0]  session_high_4;
  logic [63:0]  subscriber_profile_4;
  logic [23:0]  stamp_4;
  logic [14:0]  child_4;
  logic [63:0]  session_low_current;
  logic [55:0]  session_high_current;

  assign session_low_current = stage_3.second ? second_low : first_low;
  assign session_high_current = stage_3.second ? second_high : first_high;

  always_ff @(posedge clk) begin
    subscriber_low_4 <= subscriber_low;
    subscriber_high_4 <= subscriber_high;
    session_low_4 <= session_low_current;
    session_high_4 <= session_high_current;
    subscriber_profile_4 <= profile_read_data;
    stamp_4 <= now;
    class_4 <= class_chosen;
    class_found_4 <= class_found;
    child_4 <= child_control;
  end

  assign head_seen = stage_3.decision && !stage_3.refresh;
  assign head_seen_session = {stage_3.subscriber, stage_3.second};
  assign head_seen_word = session_high_current;

  // Stage 4: head length and the session's profile
  logic [63:0]  subscriber_low_5;
  logic [47:0]  subscriber_high_5;
  logic [63:0]  session_low_5;
  logic [23:0]  subscriber_elapsed_5;
  logic [23:0]  session_elapsed_5;
  logic [63:0]  subscriber_profile_5;
  logic [63:0]  session_profile_5;
  logic [23:0]  stamp_5;
  logic [14:0]  child_5;
  logic [13:0]  length_5;
  logic [63:0]  profile_stage_4;

  assign profile_stage_4 = profile_read_data;

  // Select the head length by constant slices; a part-select at a run-time
  // offset is read differently by synthesis
  logic [13:0] length_4;

  always_comb begin
    case (class_4)
      2'd0: length_4 = session_high_4[13:0];
      2'd1: length_4 = session_high_4[27:14];
      2'd2: length_4 = session_high_4[41:28];
      default: length_4 = session_high_4[55:42];
    endcase
  end

  always_ff @(posedge clk) begin
    subscriber_low_5 <= subscriber_low_4;
    subscriber_high_5 <= subscriber_high_4;
    session_low_5 <= session_low_4;
    subscriber_elapsed_5 <= stamp_4 - subscriber_low_4[59:36];
    session_elapsed_5 <= stamp_4 - session_low_4[59:36];
    subscriber_profile_5 <= subscriber_profile_4;
    session_profile_5 <= profile_stage_4;
    stamp_5 <= stamp_4;
    class_5 <= class_4;
    class_found_5 <= class_found_4;
    child_5 <= child_4;
    length_5 <= length_4;
  end

  // Stage 5: multiply in the shapers; stage 6: refill and charge
  logic [63:0]  subscriber_low_6;
  logic [47:0]  subscriber_high_6;
  logic [63:0]  session_low_6;
  logic [63:0]  subscriber_profile_6;
  logic [63:0]  session_profile_6;
  logic [23:0]  stamp_6;
  logic [1:0]   class_6;
  logic         class_found_6;
  logic [14:0]  child_6;
  logic [13:0]  length_6;

  always_ff @(posedge clk) begin
    subscriber_low_6 <= subscriber_low_5;
    subscriber_high_6 <= subscriber_high_5;
    session_low_6 <= session_low_5;
    subscriber_profile_6 <= subscriber_profile_5;
    session_profile_6 <= session_profile_5;
    stamp_6 <= stamp_5;
    class_6 <= class_5;
    class_found_6 <= class_found_5;
    child_6 <= child_5;
    length_6 <= length_5;
  end

  // Results of the two decision slots before, for forwarding by node index,
  // the buckets that the last three slots closed and their parks
  typedef struct packed {
    logic [1:0]  buckets;
    logic [17:0] committed_tokens;
    logic [21:0] committed_rate;
    logic [17:0] peak_tokens;
    logic [21:0] peak_rate;
  } park_record_t;

  typedef struct packed {
    logic                       subscriber_valid;
    logic [SUBSCRIBER_BITS-1:0] subscriber;
    logic [63:0]                subscriber_word;
    logic [47:0]                subscriber_high;
    logic                       session_valid;
    logic [SESSION_BITS-1:0]    session;
    logic [63:0]                session_word;
    logic [1:0]                 subscriber_closing;
    logic [1:0]                 session_closing;
    logic                       group_turn_end;
    logic                       subscriber_turn_end;
    logic                       session_turn_end;
    park_record_t               subscriber_pending;
    park_record_t               session_pending;
  } history_t;

  typedef struct packed {
    logic                       subscriber_valid;
    logic [SUBSCRIBER_BITS-1:0] subscriber;
    logic [1:0]                 subscriber_closing;
    logic                       session_valid;
    logic [SESSION_BITS-1:0]    session;
    logic [1:0]                 session_closing;
    logic                       group_turn_end;
    logic                       subscriber_turn_end;
    logic                       session_turn_end;
    park_record_t               subscriber_pending;
    park_record_t               session_pending;
  } oldest_t;

  history_t history_recent;
  history_t history_older;
  history_t history_next;
  oldest_t history_oldest;

  logic [SESSION_BITS-1:0] stage_6_session;
  logic subscriber_recent;
  logic subscriber_older;
  logic subscriber_oldest;
  logic session_recent;
  logic session_older;
  logic session_oldest;
  logic [1:0] subscriber_excused;
  logic [1:0] session_excused;

  assign stage_6_session = {stage_6.subscriber, stage_6.second};
  assign subscriber_recent = history_recent.subscriber_valid && (history_recent.subscriber == stage_6.subscriber);
  assign subscriber_older = history_older.subscriber_valid && (history_older.subscriber == stage_6.subscriber);
  assign subscriber_oldest = history_oldest.subscriber_valid && (history_oldest.subscriber == stage_6.subscriber);
  assign session_recent = history_recent.session_valid && (history_recent.session == stage_6_session);
  assign session_older = history_older.session_valid && (history_older.session == stage_6_session);
  assign session_oldest = history_oldest.session_valid && (history_oldest.session == stage_6_session);

  // A bucket closed by one of the three slots before was searched open by
  // this decision, so it is charged again; the interface allows three such
  // charges after the closing one
  assign subscriber_excused = ({2{subscriber_recent}} & history_recent.subscriber_closing)
    | ({2{subscriber_older}} & history_older.subscriber_closing)
    | ({2{subscriber_oldest}} & history_oldest.subscriber_closing);
  assign session_excused = ({2{session_recent}} & history_recent.session_closing)
    | ({2{session_older}} & history_older.session_closing)
    | ({2{session_oldest}} & history_oldest.session_closing);

  // Excess deficits of the subscriber and its session, forwarded like the
  // node words
  logic [47:0]        deficit_word;
  logic signed [15:0] subscriber_deficit;
  logic signed [15:0] session_deficit;
  logic               deficit_short;
  logic               subscriber_broke;
  logic               session_broke;

  always_comb begin
    if (subscriber_recent) begin
      deficit_word = history_recent.subscriber_high;
    end
    else if (subscriber_older) begin
      deficit_word = history_older.subscriber_high;
    end
    else begin
      deficit_word = subscriber_high_6;
    end
    subscriber_deficit = deficit_word[15:0];
    session_deficit = stage_6.second ? deficit_word[47:32] : deficit_word[31:16];
  end

  // Decline an excess pick while the quantum of a pass would still leave its
  // subscriber's or session's deficit at or below zero, at its turn or
  // behind the end of it (see below). A group is searched only in credit and
  // pays for the picks in flight from its deficit, so its pick is never
  // declined.
  assign deficit_short = stage_6.excess && (subscriber_broke || session_broke);

  // Checks of the decision before the charge
  logic        subscriber_enabled;
  logic        session_enabled;
  logic        weights_present;
  logic [1:0]  buckets;
  logic        charge_enable;
  logic        command_ok;
  logic [1:0]  subscriber_short_before;
  logic [1:0]  session_short_before;
  logic [1:0]  subscriber_short_after;
  logic [1:0]  session_short_after;
  logic [1:0]  subscriber_closing;
  logic [1:0]  session_closing;
  logic [63:0] subscriber_result;
  logic [63:0] session_result;
  logic        declined;

  assign subscriber_enabled = child_6[14];
  assign session_enabled = stage_6.second ? child_6[1] : child_6[0];
  assign weights_present = (child_6[5:2] != 4'd0)
    && ((stage_6.second ? child_6[13:10] : child_6[9:6]) != 4'd0)
    && (group_weight[stage_6.group] != 4'd0);
  assign buckets = stage_6.excess ? 2'b10 : 2'b11;
  assign declined = |{subscriber_short_before, session_short_before};
  assign command_ok = stage_6.decision && class_found_6 && subscriber_enabled && session_enabled
    && group_enable[stage_6.group] && (!stage_6.excess || weights_present);
  assign charge_enable = command_ok && !declined && !deficit_short;
  assign returning = stage_6.decision && class_found_6 && !charge_enable;
  assign returning_session = stage_6_session;
  assign returning_class = class_6;

  hqs_shaper u_subscriber_shaper (
    .clk                    (clk),
    .committed_rate         (subscriber_profile_5[21:0]),
    .peak_rate              (subscriber_profile_5[43:22]),
    .elapsed                (subscriber_elapsed_5),
    .refill_tick            (stamp_5[11:0]),
    .stored_word            (subscriber_low_6),
    .committed_burst        (subscriber_profile_6[53:44]),
    .peak_burst             (subscriber_profile_6[63:54]),
    .stamp                  (stamp_6),
    .forward_recent         (subscriber_recent),
    .forward_recent_word    (history_recent.subscriber_word),
    .forward_older          (subscriber_older),
    .forward_older_word     (history_older.subscriber_word),
    .excused                (subscriber_excused),
    .buckets                (command_ok ? buckets : 2'b00),
    .charge_enable          (charge_enable),
    .length                 (length_6),
    .short_before           (subscriber_short_before),
    .short_after            (subscriber_short_after),
    .closing                (subscriber_closing),
    .result_word            (subscriber_result)
  );

  hqs_shaper u_session_shaper (
    .clk                    (clk),
    .committed_rate         (session_profile_5[21:0]),
    .peak_rate              (session_profile_5[43:22]),
    .elapsed                (session_elapsed_5),
    .refill_tick            (stamp_5[11:0]),
    .stored_word            (session_low_6),
    .committed_burst        (session_profile_6[53:44]),
    .peak_burst             (session_profile_6[63:54]),
    .stamp                  (stamp_6),
    .forward_recent         (session_recent),
    .forward_recent_word    (history_recent.session_word),
    .forward_older          (session_older),
    .forward_older_word     (history_older.session_word),
    .excused                (session_excused),
    .buckets                (command_ok ? buckets : 2'b00),
    .charge_enable          (charge_enable),
    .length                 (length_6),
    .short_before           (session_short_before),
    .short_after            (session_short_after),
    .closing                (session_closing),
    .result_word            (session_result)
  );

  // Find the turn of each level. A pick holds its node's turn when the
  // pointer stood at the node once the pick was made (an excess pick moves
  // the group and member pointers to itself, and the session choice the
  // turn bit), and none of the three slots ahead has since ended that
  // node's turn. The pointer can have moved on to a later pick in the
  // meantime. Those three slots were searched before this one and end their
  // turns after it was picked, so a pick behind a turn end earns no quantum.
  logic [3:0] recent_group;
  logic [3:0] older_group;
  logic [3:0] oldest_group;

  if (GROUP_ALIGNED) begin : g_history_group_bits
    assign recent_group = history_recent.subscriber[SUBSCRIBER_BITS-1 -: 4];
    assign older_group = history_older.subscriber[SUBSCRIBER_BITS-1 -: 4];
    assign oldest_group = history_oldest.subscriber[SUBSCRIBER_BITS-1 -: 4];
  end
  else begin : g_history_group_count
    assign recent_group = group_of(history_recent.subscriber);
    assign older_group = group_of(history_older.subscriber);
    assign oldest_group = group_of(history_oldest.subscriber);
  end

  logic group_ended;
  logic subscriber_ended;
  logic session_ended;
  logic group_current;
  logic subscriber_current;
  logic session_current;

  assign group_ended = (history_recent.group_turn_end && (recent_group == stage_6.group))
    || (history_older.group_turn_end && (older_group == stage_6.group))
    || (history_oldest.group_turn_end && (oldest_group == stage_6.group));
  assign subscriber_ended = (subscriber_recent && history_recent.subscriber_turn_end)
    || (subscriber_older && history_older.subscriber_turn_end)
    || (subscriber_oldest && history_oldest.subscriber_turn_end);
  assign session_ended = (session_recent && history_recent.session_turn_end)
    || (session_older && history_older.session_turn_end)
    || (session_oldest && history_oldest.session_turn_end);
  assign group_current = !group_ended;
  assign subscriber_current = stage_6.at_pointer && !subscriber_ended;
  assign session_current = stage_6.at_turn && !session_ended;

  // Charge the deficits and end the turns. Every excess decision reaches
  // the deficit round robin, a declined one with a length of 0, so a node
  // holding its turn whose deficit is at or below zero passes the turn.
  // Both results are formed ahead of the late charge enable.
  logic               group_charged_over;
  logic               group_passed_over;
  logic               group_turn_over;
  logic signed [15:0] subscriber_quantum;
  logic signed [15:0] session_quantum;
  logic signed [15:0] subscriber_charged;
  logic signed [15:0] session_charged;
  logic               subscriber_charged_over;
  logic               session_charged_over;
  logic               subscriber_passed_over;
  logic               session_passed_over;
  logic signed [15:0] subscriber_deficit_next;
  logic signed [15:0] session_deficit_next;
  logic               subscriber_turn_over;
  logic               session_turn_over;
  logic               deficit_update;
  logic [47:0]        deficit_word_next;

  assign subscriber_quantum = 16'(child_6[5:2]) <<< QUANTUM_SHIFT;
  assign session_quantum = 16'(stage_6.second ? child_6[13:10] : child_6[9:6]) <<< QUANTUM_SHIFT;

  // Serve a node on the quantum that a pass would give it, whether the
  // pick holds its turn or comes behind the end of it, because a deficit
  // spent out of turn would otherwise cost a slot. A node out of turn can
  // so owe up to one quantum and one packet, which its next turn repays.
  assign subscriber_broke = subscriber_deficit + subscriber_quantum <= 16'sd0;
  assign session_broke = session_deficit + session_quantum <= 16'sd0;
  assign subscriber_charged = subscriber_deficit - 16'(length_6);
  assign session_charged = session_deficit - 16'(length_6);
  assign group_charged_over = (turn_group_deficit <= $signed(16'(length_6))) && group_current;
  assign group_passed_over = !turn_group_credit && group_current;
  assign subscriber_charged_over = (subscriber_charged <= 16'sd0) && subscriber_current;
  assign session_charged_over = (session_charged <= 16'sd0) && session_current;
  assign subscriber_passed_over = (subscriber_deficit <= 16'sd0) && subscriber_current;
  assign session_passed_over = (session_deficit <= 16'sd0) && session_current;
  assign deficit_update = stage_6.decision && stage_6.excess && !stage_6.refresh;

  always_comb begin
    if (charge_enable) begin
      group_turn_over = group_charged_over;
      subscriber_turn_over = subscriber_charged_over;
      session_turn_over = session_charged_over;
      subscriber_deficit_next = subscriber_charged_over ? subscriber_charged + subscriber_quantum : subscriber_charged;
      session_deficit_next = session_charged_over ? session_charged + session_quantum : session_charged;
    end
    else begin
      group_turn_over = group_passed_over;
      subscriber_turn_over = subscriber_passed_over;
      session_turn_over = session_passed_over;
      subscriber_deficit_next = subscriber_passed_over ? subscriber_deficit + subscriber_quantum : subscriber_deficit;
      session_deficit_next = session_passed_over ? session_deficit + session_quantum : session_deficit;
    end
    deficit_word_next = deficit_word;
    if (deficit_update) begin
      deficit_word_next[15:0] = subscriber_deficit_next;
      if (stage_6.second) begin
        deficit_word_next[47:32] = session_deficit_next;
      end
      else begin
        deficit_word_next[31:16] = session_deficit_next;
      end
    end
  end

  assign turn_group = stage_6.group;

  // Node write of a configuration slot: preset tokens, stamp the tick
  logic        node_preset;
  logic [63:0] preset_word;

  assign node_preset = stage_6.slot && (stage_6.kind == KIND_NODE) && stage_6.write;
  assign preset_word = {4'd0, stamp_6, slot_word[35:0]};

  // Closing and parking decisions for each node
  logic [1:0] subscriber_close;
  logic [1:0] session_close;
  logic [1:0] subscriber_park;
  logic [1:0] session_park;
  logic [1:0] subscriber_open;
  logic [1:0] session_open;
  logic [1:0] subscriber_rate_present;
  logic [1:0] session_rate_present;

  assign subscriber_rate_present = {subscriber_profile_6[43:22] != 22'd0, subscriber_profile_6[21:0] != 22'd0};
  assign session_rate_present = {session_profile_6[43:22] != 22'd0, session_profile_6[21:0] != 22'd0};

  // A child-list write of the same subscriber two or four cycles behind sets
  // the open bits from its new word around this write-back. Leave the close
  // of a disable seen in the old word to it, because a close after its set
  // would keep a node that it enables closed with no wheel entry.
  logic child_rewrite;

  assign child_rewrite = (stage_4.slot && (stage_4.kind == KIND_CHILD) && stage_4.write
                          && (stage_4.subscriber == stage_6.subscriber))
    || (stage_2.slot && (stage_2.kind == KIND_CHILD) && stage_2.write && (stage_2.subscriber == stage_6.subscriber));

  always_comb begin
    subscriber_close = '0;
    session_close = '0;
    subscriber_park = '0;
    session_park = '0;
    subscriber_open = '0;
    session_open = '0;
    if (stage_6.decision && !stage_6.refresh) begin
      if (!subscriber_enabled) begin
        subscriber_close = child_rewrite ? 2'b00 : 2'b11;
      end
      else if (!session_enabled) begin
        session_close = child_rewrite ? 2'b00 : 2'b11;
      end
      else if (charge_enable) begin
        subscriber_close = subscriber_short_after & buckets;
        session_close = session_short_after & buckets;
        subscriber_park = subscriber_close & subscriber_rate_present;
        session_park = session_close & session_rate_present;
      end
      else if (command_ok) begin
        subscriber_close = subscriber_short_before;
        session_close = session_short_before;
        subscriber_park = subscriber_close & subscriber_rate_present;
        session_park = session_close & session_rate_present;
      end
    end
    else if (node_preset) begin
      if (stage_6.on_subscriber) begin
        subscriber_close = {slot_word[35], slot_word[17]};
        subscriber_park = subscriber_close;
        subscriber_open = ~subscriber_close;
      end
      else begin
        session_close = {slot_word[35], slot_word[17]};
        session_park = session_close;
        session_open = ~session_close;
      end
    end
  end

  // Parks wait in the history until no decision in flight can charge their
  // node again, so each carries the full debt. A slot that writes a node
  // takes over the parks that older slots hold for it, and reopens a bucket
  // that its own refill brought back to zero or more.
  logic [1:0]   subscriber_inherited;
  logic [1:0]   session_inherited;
  logic [1:0]   subscriber_result_short;
  logic [1:0]   session_result_short;
  logic [1:0]   subscriber_reopen;
  logic [1:0]   session_reopen;
  park_record_t subscriber_pending_next;
  park_record_t session_pending_next;

  assign subscriber_inherited = node_preset ? 2'b00
    : (({2{subscriber_recent}} & history_recent.subscriber_pending.buckets)
       | ({2{subscriber_older}} & history_older.subscriber_pending.buckets)
       | ({2{subscriber_oldest}} & history_oldest.subscriber_pending.buckets));
  assign session_inherited = node_preset ? 2'b00
    : (({2{session_recent}} & history_recent.session_pending.buckets)
       | ({2{session_older}} & history_older.session_pending.buckets)
       | ({2{session_oldest}} & history_oldest.session_pending.buckets));
  assign subscriber_result_short = {subscriber_result[35], subscriber_result[17]};
  assign session_result_short = {session_result[35], session_result[17]};
  assign subscriber_reopen = subscriber_inherited & ~subscriber_result_short;
  assign session_reopen = session_inherited & ~session_result_short;

  always_comb begin
    subscriber_pending_next.buckets = subscriber_park | (subscriber_inherited & subscriber_result_short);
    subscriber_pending_next.committed_tokens = node_preset ? 18'h3ffff : subscriber_result[17:0];
    subscriber_pending_next.committed_rate = node_preset ? 22'h3fffff : subscriber_profile_6[21:0];
    subscriber_pending_next.peak_tokens = node_preset ? 18'h3ffff : subscriber_result[35:18];
    subscriber_pending_next.peak_rate = node_preset ? 22'h3fffff : subscriber_profile_6[43:22];
    session_pending_next.buckets = session_park | (session_inherited & session_result_short);
    session_pending_next.committed_tokens = node_preset ? 18'h3ffff : session_result[17:0];
    session_pending_next.committed_rate = node_preset ? 22'h3fffff : session_profile_6[21:0];
    session_pending_next.peak_tokens = node_preset ? 18'h3ffff : session_result[35:18];
    session_pending_next.peak_rate = node_preset ? 22'h3fffff : session_profile_6[43:22];
  end

  // Stage 7: write-back, eligibility update, command
  logic subscriber_writes;
  logic session_writes;
  logic refuse;

  assign subscriber_writes = stage_6.decision || (node_preset && stage_6.on_subscriber);
  assign session_writes = stage_6.decision || (node_preset && !stage_6.on_subscriber);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subscriber_write <= 1'b0;
      session_write <= 1'b0;
      update_valid <= 1'b0;
      drr_valid <= 1'b0;
      group_charge_valid <= 1'b0;
      backlog_restore <= 1'b0;
      park_refused <= 1'b0;
    end
    else begin
      subscriber_write <= subscriber_writes;
      session_write <= session_writes;
      update_valid <= stage_6.decision || node_preset;
      drr_valid <= deficit_update;
      group_charge_valid <= charge_enable;
      backlog_restore <= stage_6.decision && class_found_6 && !charge_enable;
      park_refused <= refuse;
    end
  end

  always_ff @(posedge clk) begin
    subscriber_write_index <= stage_6.subscriber;
    subscriber_write_low <= node_preset ? preset_word : subscriber_result;
    subscriber_write_high <= deficit_word_next;
    session_write_index <= stage_6_session;
    session_write_low <= node_preset ? preset_word : session_result;

    update_subscriber <= stage_6.subscriber;
    update_subscriber_set <= subscriber_open | subscriber_reopen;
    update_subscriber_clear <= subscriber_close;
    update_session <= stage_6_session;
    update_session_set <= session_open | session_reopen;
    update_session_clear <= session_close;

    drr_group <= stage_6.group;
    drr_subscriber <= stage_6.subscriber;
    drr_second <= stage_6.second;
    drr_length <= charge_enable ? length_6 : 14'd0;
    drr_group_advance <= group_turn_over;
    drr_subscriber_advance <= subscriber_turn_over;
    drr_session_advance <= session_turn_over;

    group_charge_group <= stage_6.group;
    group_charge_buckets <= buckets;
    group_charge_length <= length_6;

    backlog_restore_session <= stage_6_session;
    backlog_restore_class <= class_6;
  end

  // Keep the last two results for forwarding and the last three for parks
  always_comb begin
    history_next.subscriber_valid = subscriber_writes;
    history_next.subscriber = stage_6.subscriber;
    history_next.subscriber_word = node_preset ? preset_word : subscriber_result;
    history_next.subscriber_high = deficit_word_next;
    history_next.session_valid = session_writes;
    history_next.session = stage_6_session;
    history_next.session_word = node_preset ? preset_word : session_result;
    history_next.subscriber_closing = subscriber_closing;
    history_next.session_closing = session_closing;
    history_next.group_turn_end = deficit_update && group_turn_over;
    history_next.subscriber_turn_end = deficit_update && subscriber_turn_over;
    history_next.session_turn_end = deficit_update && session_turn_over;
    history_next.subscriber_pending = subscriber_pending_next;
    history_next.session_pending = session_pending_next;
    if (!subscriber_writes) begin
      history_next.subscriber_pending.buckets = 2'b00;
    end
    if (!session_writes) begin
      history_next.session_pending.buckets = 2'b00;
    end
  end

  // Drop the parks that the writing slot takes over
  logic [1:0] subscriber_taken_recent;
  logic [1:0] subscriber_taken_older;
  logic [1:0] subscriber_taken_oldest;
  logic [1:0] session_taken_recent;
  logic [1:0] session_taken_older;
  logic [1:0] session_taken_oldest;

  assign subscriber_taken_recent = {2{subscriber_writes && subscriber_recent}};
  assign subscriber_taken_older = {2{subscriber_writes && subscriber_older}};
  assign subscriber_taken_oldest = {2{subscriber_writes && subscriber_oldest}};
  assign session_taken_recent = {2{session_writes && session_recent}};
  assign session_taken_older = {2{session_writes && session_older}};
  assign session_taken_oldest = {2{session_writes && session_oldest}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_recent <= '0;
      history_older <= '0;
      history_oldest <= '0;
    end
    else if (phase) begin
      history_recent <= history_next;
      history_older <= history_recent;
      history_older.subscriber_pending.buckets <= history_recent.subscriber_pending.buckets & ~subscriber_taken_recent;
      history_older.session_pending.buckets <= history_recent.session_pending.buckets & ~session_taken_recent;
      history_oldest.subscriber_valid <= history_older.subscriber_valid;
      history_oldest.subscriber <= history_older.subscriber;
      history_oldest.subscriber_closing <= history_older.subscriber_closing;
      history_oldest.group_turn_end <= history_older.group_turn_end;
      history_oldest.subscriber_turn_end <= history_older.subscriber_turn_end;
      history_oldest.session_turn_end <= history_older.session_turn_end;
      history_oldest.subscriber_pending <= history_older.subscriber_pending;
      history_oldest.subscriber_pending.buckets <= history_older.subscriber_pending.buckets & ~subscriber_taken_older;
      history_oldest.session_valid <= history_older.session_valid;
      history_oldest.session <= history_older.session;
      history_oldest.session_closing <= history_older.session_closing;
      history_oldest.session_pending <= history_older.session_pending;
      history_oldest.session_pending.buckets <= history_older.session_pending.buckets & ~session_taken_older;
    end
  end

  // Hand the parks that leave the history to the wheel, the subscriber
  // first and the session a cycle later
  logic [1:0]           subscriber_leaving;
  logic [1:0]           session_leaving;
  logic                 session_park_pending;
  logic [NODE_BITS-1:0] session_park_node;
  park_record_t         session_park_record;

  assign subscriber_leaving = phase ? history_oldest.subscriber_pending.buckets & ~subscriber_taken_oldest : 2'b00;
  assign session_leaving = phase ? history_oldest.session_pending.buckets & ~session_taken_oldest : 2'b00;

  // A park that finds no room is lost and its bucket stays closed; the
  // request throttle reserves room for every park in flight, so this only
  // sets the overflow status
  assign refuse = !park_room && (|{subscriber_leaving, session_leaving});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
      session_park_pending <= 1'b0;
    end
    else begin
      park_valid <= (|subscriber_leaving && !refuse) || session_park_pending;
      session_park_pending <= |session_leaving && !refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (session_park_pending) begin
      park_node <= session_park_node;
      park_buckets <= session_park_record.buckets;
      park_committed_debt <= 18'(-session_park_record.committed_tokens);
      park_committed_rate <= session_park_record.committed_rate;
      park_peak_debt <= 18'(-session_park_record.peak_tokens);
      park_peak_rate <= session_park_record.peak_rate;
    end
    else begin
      park_node <= NODE_BITS'(history_oldest.subscriber);
      park_buckets <= subscriber_leaving;
      park_committed_debt <= 18'(-history_oldest.subscriber_pending.committed_tokens);
      park_committed_rate <= history_oldest.subscriber_pending.committed_rate;
      park_peak_debt <= 18'(-history_oldest.subscriber_pending.peak_tokens);
      park_peak_rate <= history_oldest.subscriber_pending.peak_rate;
    end
    session_park_node <= NODE_BITS'(SUBSCRIBERS) + NODE_BITS'(history_oldest.session);
    session_park_record <= history_oldest.session_pending;
    session_park_record.buckets <= session_leaving;
  end

  // Command queue, head in the output register
  logic [QUEUE_DEPTH-1:0][44:0] queue_entry;
  logic                         queue_push;
  logic                         queue_pop;
  logic [44:0]                  queue_word;

  assign queue_push = charge_enable;
  assign queue_word = {11'(stage_6_session), class_6, length_6, stage_6.excess,
                       10'(stage_6.subscriber), stage_6.group, 3'd0};
  assign queue_pop = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end
    else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_pop) begin
        if (entry < QUEUE_DEPTH - 1) begin
          queue_entry[entry] <= queue_entry[entry + 1];
        end
        if (queue_push && (3'(entry) == queue_count - 3'd1)) begin
          queue_entry[entry] <= queue_word;
        end
      end
      else if (queue_push && (3'(entry) == queue_count)) begin
        queue_entry[entry] <= queue_word;
      end
    end
  end

  assign cmd_valid = queue_count != 3'd0;
  assign cmd_data = {3'd0, queue_entry[0]};

  // Configuration responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_response_valid <= 1'b0;
    end
    else begin
      slot_response_valid <= (stage_2.slot && (stage_2.kind == KIND_CHILD))
        || (stage_3.slot && (stage_3.kind == KIND_PROFILE))
        || (stage_6.slot && (stage_6.kind == KIND_NODE));
    end
  end

  logic [59:0] node_current;

  always_comb begin
    if (stage_6.on_subscriber) begin
      node_current = subscriber_recent ? history_recent.subscriber_word[59:0]
        : (subscriber_older ? history_older.subscriber_word[59:0] : subscriber_low_6[59:0]);
    end
    else begin
      node_current = session_recent ? history_recent.session_word[59:0]
        : (session_older ? history_older.session_word[59:0] : session_low_6[59:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_2.slot && (stage_2.kind == KIND_CHILD)) begin
      slot_response_data <= stage_2.write ? slot_word : child_current;
    end
    else if (stage_3.slot && (stage_3.kind == KIND_PROFILE)) begin
      slot_response_data <= profile_read_data;
    end
    else begin
      slot_response_data <= {4'd0, node_current};
    end
  end

endmodule
