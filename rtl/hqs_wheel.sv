// Timing wheel

module hqs_wheel #(
  parameter int SUBSCRIBERS = 128,
  localparam int SUBSCRIBER_BITS = $clog2(SUBSCRIBERS),
  localparam int SESSION_BITS = SUBSCRIBER_BITS + 1,
  localparam int NODE_BITS = $clog2(3 * SUBSCRIBERS),
  localparam int BUCKET_BITS = NODE_BITS + 1,
  localparam int ENTRY_BITS = NODE_BITS + 2,
  localparam int LINK_MACROS = (SUBSCRIBERS + 127) / 128,
  localparam int LINK_BITS = 11 + $clog2(LINK_MACROS),
  localparam int ENTRIES = 12 * SUBSCRIBERS,
  localparam int QUEUE_DEPTH = 24,
  localparam int REPARK_DEPTH = 4,
  localparam int WALKERS = 2,
  localparam int DUE_DEPTH = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [23:0]               now,
  input  logic                      sweep_active,
  input  logic [7:0]                sweep_address,

  // parks from the decisions
  input  logic                      park_valid,
  input  logic [NODE_BITS-1:0]      park_node,
  input  logic [1:0]                park_buckets,
  input  logic [17:0]               park_committed_debt,
  input  logic [21:0]               park_committed_rate,
  input  logic [17:0]               park_peak_debt,
  input  logic [21:0]               park_peak_rate,
  output logic                      park_room,
  output logic                      park_slack,

  // reopened buckets, two a cycle
  output logic [1:0]                wake_valid,
  output logic [1:0][NODE_BITS-1:0] wake_node,
  output logic [1:0]                wake_peak
);

  // Entries and link words have room for 13-bit entries and five link
  // macros a bank
  if ((SUBSCRIBERS < 128) || (SUBSCRIBERS > 640)) begin : g_size_check
    $error("hqs_wheel: the wheel takes 128 to 640 subscribers");
  end

  // Wake ticks of both buckets
  logic                 wake_stage_valid;
  logic [NODE_BITS-1:0] wake_stage_node;
  logic [1:0]           wake_stage_buckets;
  logic [23:0]          committed_wake;
  logic [23:0]          peak_wake;

  hqs_wake_time u_committed_wake (
    .clk  (clk),
    .now  (now),
    .debt (park_committed_debt),
    .rate (park_committed_rate),
    .wake (committed_wake)
  );

  hqs_wake_time u_peak_wake (
    .clk  (clk),
    .now  (now),
    .debt (park_peak_debt),
    .rate (park_peak_rate),
    .wake (peak_wake)
  );

  logic                 product_stage_valid;
  logic [NODE_BITS-1:0] product_stage_node;
  logic [1:0]           product_stage_buckets;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_stage_valid <= 1'b0;
      wake_stage_valid <= 1'b0;
    end
    else begin
      product_stage_valid <= park_valid;
      wake_stage_valid <= product_stage_valid;
    end
    product_stage_node <= park_node;
    product_stage_buckets <= park_buckets;
    wake_stage_node <= product_stage_node;
    wake_stage_buckets <= product_stage_buckets;
  end

  // Park queue
  typedef struct packed {
    logic [NODE_BITS-1:0] node;
    logic [1:0]           buckets;
    logic [23:0]          committed_wake;
    logic [23:0]          peak_wake;
  } park_t;

  park_t [QUEUE_DEPTH-1:0] queue_entry;
  logic [4:0]              queue_count;
  logic                    queue_push;
  logic                    queue_pop;
  logic                    queue_load;
  logic [4:0]              queue_held;
  logic                    head_valid;

  assign queue_push = wake_stage_valid;

  // Take a new request only while the queue holds the parks of every slot
  // in flight or held back by the decision pipeline (two each, ten slots
  // with the new one) and of the wake stages; a park that still finds no
  // room is refused
  assign queue_held = queue_count + 5'(head_valid);
  assign park_slack = queue_held <= 5'(QUEUE_DEPTH - 19);
  assign park_room = queue_held <= 5'(QUEUE_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end
    else begin
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_load);
    end
  end

  // Ring of entries with read and write positions, so a pop moves only the
  // read position and the head register, not every entry
  park_t      queue_word;
  logic [4:0] queue_read;
  logic [4:0] queue_write;

  assign queue_word = '{node: wake_stage_node, buckets: wake_stage_buckets,
                        committed_wake: committed_wake, peak_wake: peak_wake};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
    end
    else begin
      if (queue_push) begin
        queue_write <= (queue_write == 5'(QUEUE_DEPTH - 1)) ? 5'd0 : queue_write + 5'd1;
      end
      if (queue_load) begin
        queue_read <= (queue_read == 5'(QUEUE_DEPTH - 1)) ? 5'd0 : queue_read + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= queue_word;
    end
  end

  // Place slot (level, index) in the three interleaved macros
  // Slot word g = 256 * level + index sits in macro g mod 3 at address g / 3
  function automatic logic [9:0] slot_place(input logic [1:0] level, input logic [7:0] index);
    logic [7:0] address;
    logic [1:0] macro;
    address = 8'((20'({level, index}) * 20'd683) >> 11);
    macro = 2'({level, index} - 10'(address) * 10'd3);
    return {macro, address};
  endfunction

  // Macro, bank and address of an entry's link word. An entry is one of the
  // two link words of a bucket (node x 4 + bucket x 2 + word). The peak
  // bucket's words are in the other bank of its node's pair. Each macro of a
  // bank holds 64 node addresses, with both words of both buckets.
  function automatic logic [LINK_BITS-1:0] link_place(input logic [ENTRY_BITS-1:0] entry);
    logic [NODE_BITS-1:0]    node;
    logic [SESSION_BITS-1:0] session;
    logic [2:0]              bank;
    logic [8:0]              address;
    node = entry[ENTRY_BITS-1:2];
    session = SESSION_BITS'(node - NODE_BITS'(SUBSCRIBERS));
    if (node < NODE_BITS'(SUBSCRIBERS)) begin
      bank = {2'd0, node[0]};
      address = 9'(node[SUBSCRIBER_BITS-1:1]);
    end
    else begin
      bank = 3'd2 + {1'b0, session[1:0]};
      address = 9'(session[SESSION_BITS-1:2]);
    end
    return LINK_BITS'({address[8:6], bank[2:1], bank[0] ^ entry[1], entry[1:0], address[5:0]});
  endfunction

  // Head of the queue in a register, with the slots of all three levels
  // and the first link word of both buckets placed ahead of the issue
  park_t                queue_head;
  logic [1:0]           head_pending;
  logic [1:0][2:0][9:0] head_slot;
  logic [1:0][LINK_BITS-1:0] head_link;
  logic [1:0][1:0]      head_parked;
  logic [1:0]           head_full;
  logic [1:0]           head_word;
  logic [1:0][LINK_BITS-1:0] head_word_link;
  park_t                next_head;
  logic [1:0]           head_done;
  logic [ENTRIES-1:0]   parked;

  // Guard the position, which never passes the last entry, so that no read
  // past the end is left to synthesis
  assign next_head = (queue_read < 5'(QUEUE_DEPTH)) ? queue_entry[queue_read] : queue_entry[0];
  assign queue_pop = head_valid && ((head_pending & ~head_done) == 2'b00);
  assign queue_load = (queue_count != 5'd0) && (!head_valid || queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_pending <= 2'b00;
    end
    else if (queue_load) begin
      head_valid <= 1'b1;
      head_pending <= next_head.buckets;
    end
    else if (queue_pop) begin
      head_valid <= 1'b0;
      head_pending <= 2'b00;
    end
    else begin
      head_pending <= head_pending & ~head_done;
    end
  end

  // Wake the committed bucket a tick later where its fine slot would share
  // a slot macro with the peak bucket's, so that both issue in one cycle.
  // The park queue takes about one park a cycle on one-packet buckets, and
  // a head that waits a cycle fills it. The move stays within the wake's
  // 16-tick range, so a medium or coarse entry keeps its fraction.
  logic [9:0] committed_fine;
  logic [9:0] committed_later;
  logic [9:0] peak_fine;
  logic       committed_moved;
  park_t      moved_head;

  assign committed_fine = slot_place(2'd0, next_head.committed_wake[7:0]);
  assign committed_later = slot_place(2'd0, {next_head.committed_wake[7:4], next_head.committed_wake[3:0] + 4'd1});
  assign peak_fine = slot_place(2'd0, next_head.peak_wake[7:0]);
  assign committed_moved = (next_head.buckets == 2'b11) && (committed_fine[9:8] == peak_fine[9:8])
    && (next_head.committed_wake[7:0] != next_head.peak_wake[7:0]) && (next_head.committed_wake[3:0] != 4'hf);

  always_comb begin
    moved_head = next_head;
    moved_head.committed_wake[3:0] = next_head.committed_wake[3:0] + 4'(committed_moved);
  end

  always_ff @(posedge clk) begin
    if (queue_load) begin
      queue_head <= moved_head;
      head_slot[0][0] <= committed_moved ? committed_later : committed_fine;
      head_slot[0][1] <= slot_place(2'd1, next_head.committed_wake[15:8]);
      head_slot[0][2] <= slot_place(2'd2, next_head.committed_wake[23:16]);
      head_slot[1][0] <= peak_fine;
      head_slot[1][1] <= slot_place(2'd1, next_head.peak_wake[15:8]);
      head_slot[1][2] <= slot_place(2'd2, next_head.peak_wake[23:16]);
      head_link[0] <= link_place({next_head.node, 2'b00});
      head_link[1] <= link_place({next_head.node, 2'b10});
    end
  end

  // Park a bucket by its first link word, or by its second while the first
  // is listed. The two words differ only in address bit 6, so the choice
  // adds no logic to the link address.
  always_comb begin
    for (int bucket = 0; bucket < 2; bucket++) begin
      head_full[bucket] = head_parked[bucket] == 2'b11;
      head_word[bucket] = head_parked[bucket][0];
      head_word_link[bucket] = head_link[bucket];
      head_word_link[bucket][6] = head_word[bucket];
    end
  end

  // Choose where a wake tick goes, relative to the next tick to walk
  typedef struct packed {
    logic       wake_now;
    logic [1:0] level;
    logic [3:0] fraction;
    logic [1:0] slot_macro;
    logic [7:0] slot_address;
  } placement_t;

  logic [23:0] walk_tick;

  function automatic placement_t place(input logic [23:0] wake, input logic [23:0] walked,
                                       input logic [2:0][9:0] slots);
    placement_t  placed;
    logic [23:0] distance;
    logic [15:0] medium_distance;
    logic [9:0]  slot;
    distance = wake - walked;
    medium_distance = wake[23:8] - walked[23:8];
    placed = '0;
    slot = slots[0];
    if (distance[23]) begin
      placed.wake_now = 1'b1;
    end
    else if (distance >= 24'd256) begin
      if (medium_distance < 16'd256) begin
        placed.level = 2'd1;
        placed.fraction = wake[7:4];
        slot = slots[1];
      end
      else begin
        placed.level = 2'd2;
        placed.fraction = wake[15:12];
        slot = slots[2];
      end
    end
    placed.slot_macro = slot[9:8];
    placed.slot_address = slot[7:0];
    return placed;
  endfunction

  placement_t [1:0] head_place;

  assign head_place[0] = place(queue_head.committed_wake, walk_tick, head_slot[0]);
  assign head_place[1] = place(queue_head.peak_wake, walk_tick, head_slot[1]);

  // Hold the new wake tick of a bucket that parks again while both of its
  // entries are listed (a second preset within its wait), and reopen it
  // through the due queue once the walk passes that tick. A listed entry
  // may still wake it early, and the decision on it is then declined and
  // parks it again by a free entry. A park that finds every side wake held
  // is dropped, so the bucket waits for the earlier of its listed entries.
  localparam int SIDE_WAKES = 8;

  logic [SIDE_WAKES-1:0]                  side_valid;
  logic [SIDE_WAKES-1:0][BUCKET_BITS-1:0] side_entry;
  logic [SIDE_WAKES-1:0][23:0]            side_wake;
  logic [SIDE_WAKES-1:0]                  side_due;
  logic [1:0]                             side_found;
  logic [1:0][SIDE_WAKES-1:0]             side_target;
  logic [1:0]                             head_side;
  logic [1:0]                             side_allowed;
  logic [SIDE_WAKES-1:0]                  side_take;
  logic [SIDE_WAKES-1:0]                  side_woken;
  logic                                   side_release;
  logic [SIDE_WAKES-1:0]                  side_release_select;
  logic [BUCKET_BITS-1:0]                 side_release_entry;

  // One side wake is taken a cycle, the committed bucket's first
  assign side_allowed = {!(head_valid && head_pending[0] && head_full[0]), 1'b1};

  // Pick the side wake of the same bucket, else the lowest free one
  always_comb begin
    for (int bucket = 0; bucket < 2; bucket++) begin
      logic [SIDE_WAKES-1:0] match;
      logic [SIDE_WAKES-1:0] free;
      for (int side = 0; side < SIDE_WAKES; side++) begin
        match[side] = side_valid[side] && (side_entry[side] == {queue_head.node, bucket[0]});
        free[side] = !side_valid[side];
      end
      side_found[bucket] = (match != '0) || (free != '0);
      side_target[bucket] = (match != '0) ? match : (free & (~free + SIDE_WAKES'(1)));
    end
  end

  // Reparks from walks of the medium and coarse slots
  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [1:0]            slot_macro;
    logic [7:0]            slot_address;
    logic [LINK_BITS-1:0]  link;
  } repark_t;

  repark_t [REPARK_DEPTH-1:0] repark_entry;
  repark_t                    repark_word;
  logic [2:0]                 repark_count;
  logic                       repark_push;
  logic                       repark_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repark_count <= '0;
    end
    else begin
      repark_count <= repark_count + 3'(repark_push) - 3'(repark_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < REPARK_DEPTH; entry++) begin
      if (repark_pop) begin
        if (entry < REPARK_DEPTH - 1) begin
          repark_entry[entry] <= repark_entry[entry + 1];
        end
        if (repark_push && (3'(entry) == repark_count - 3'd1)) begin
          repark_entry[entry] <= repark_word;
        end
      end
      else if (repark_push && (3'(entry) == repark_count)) begin
        repark_entry[entry] <= repark_word;
      end
    end
  end

  // Slot walk: one slot word a step, swapped for an empty word, with its
  // list handed to a free walker
  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_READ,
    SLOT_WAIT,
    SLOT_DRAIN
  } slot_state_t;

  slot_state_t slot_state;
  logic [1:0]  walk_level;
  logic        walk_due;
  logic        slot_issue;
  logic [9:0]  walk_slot;
  logic        slot_walker;

  // List walkers
  logic [WALKERS-1:0]                 walker_busy;
  logic [WALKERS-1:0]                 walker_reading;
  logic [WALKERS-1:0][1:0]            walker_level;
  logic [WALKERS-1:0][ENTRY_BITS-1:0] walker_entry;
  logic [WALKERS-1:0][LINK_BITS-1:0]  walker_link;
  logic [WALKERS-1:0]                 walker_issue;
  logic [WALKERS-1:0][33:0]           walker_word;
  logic [WALKERS-1:0]                 walker_fine_wake;
  logic                               walker_free;
  logic                               free_walker;
  logic                               coarse_walking;

  assign walk_due = (now - walk_tick) < 24'h800000;

  // The slots of the walked tick are placed a cycle ahead, so the divide by
  // three stays off the issue path; the tick changes only on the fine slot
  // read, after which the state is idle for a cycle
  logic [2:0][9:0] walk_slots;

  always_ff @(posedge clk) begin
    walk_slots[0] <= slot_place(2'd0, walk_tick[7:0]);
    walk_slots[1] <= slot_place(2'd1, walk_tick[15:8]);
    walk_slots[2] <= slot_place(2'd2, walk_tick[23:16]);
  end

  assign walk_slot = walk_level[1] ? walk_slots[2] : walk_slots[{1'b0, walk_level[0]}];

  always_comb begin
    walker_free = 1'b0;
    free_walker = '0;
    coarse_walking = 1'b0;
    for (int walker = WALKERS - 1; walker >= 0; walker--) begin
      if (!walker_busy[walker]) begin
        walker_free = 1'b1;
        free_walker = walker[0];
      end
      if (walker_busy[walker] && (walker_level[walker] != 2'd0)) begin
        coarse_walking = 1'b1;
      end
    end
  end

  assign slot_issue = !sweep_active && (slot_state == SLOT_READ) && walker_free;

  // Issue pushes: reparks first, then the two buckets of the head park,
  // each into a slot macro that no other operation of the cycle uses. Link
  // words are written two cycles later and win over walker reads, so the
  // link banks of the cycle's pushes must differ.
  logic       repark_issue;
  logic [1:0] head_issue;
  logic [1:0] head_wake_now;
  logic       head_chain;
  logic [1:0] due_count;

  always_comb begin
    logic [2:0] macro_busy;
    logic [5:0] bank_busy;
    repark_issue = 1'b0;
    head_issue = 2'b00;
    head_done = 2'b00;
    head_wake_now = 2'b00;
    head_side = 2'b00;
    head_chain = 1'b0;
    macro_busy = '0;
    bank_busy = '0;
    if (slot_issue) begin
      macro_busy[walk_slot[9:8]] = 1'b1;
    end
    if (!sweep_active && (repark_count != 3'd0) && !macro_busy[repark_entry[0].slot_macro]) begin
      repark_issue = 1'b1;
      macro_busy[repark_entry[0].slot_macro] = 1'b1;
      bank_busy[repark_entry[0].link[10:8]] = 1'b1;
    end
    for (int bucket = 0; bucket < 2; bucket++) begin
      if (!sweep_active && head_valid && head_pending[bucket]) begin
        if (head_place[bucket].wake_now) begin
          if ((head_wake_now == 2'b00) && (due_count != 2'(DUE_DEPTH))) begin
            head_done[bucket] = 1'b1;
            head_wake_now[bucket] = 1'b1;
          end
        end
        else if (head_full[bucket]) begin
          if (side_found[bucket]) begin
            head_done[bucket] = side_allowed[bucket];
            head_side[bucket] = side_allowed[bucket];
          end
          else begin
            head_done[bucket] = 1'b1;
          end
        end
        else if (!macro_busy[head_place[bucket].slot_macro] && !bank_busy[head_link[bucket][10:8]]) begin
          head_done[bucket] = 1'b1;
          head_issue[bucket] = 1'b1;
          macro_busy[head_place[bucket].slot_macro] = 1'b1;
          bank_busy[head_link[bucket][10:8]] = 1'b1;
        end
        // Put both buckets of one slot into its list with a single swap,
        // the peak entry ahead of the committed one
        else if ((bucket == 1) && head_issue[0] && !bank_busy[head_link[1][10:8]]
                 && (head_place[1].slot_macro == head_place[0].slot_macro)
                 && (head_place[1].slot_address == head_place[0].slot_address)) begin
          head_done[1] = 1'b1;
          head_issue[1] = 1'b1;
          head_chain = 1'b1;
          bank_busy[head_link[1][10:8]] = 1'b1;
        end
      end
    end
  end

  assign repark_pop = repark_issue;

  // Push pipeline: slot swap in stage 0, old head registered in stage 1,
  // link word written in stage 2
  typedef struct packed {
    logic                  valid;
    logic                  chained;
    logic [ENTRY_BITS-1:0] entry;
    logic [3:0]            fraction;
    logic [1:0]            slot_macro;
    logic [LINK_BITS-1:0]  link;
  } push_t;

  push_t [2:0] push_0;
  push_t [2:0] push_1;
  push_t [2:0] push_2;
  logic [2:0][12:0] push_next;
  logic [2:0][LINK_BITS-1:0] push_next_link;
  logic [2:0]       push_last;

  always_comb begin
    push_0 = '0;
    push_0[0].valid = repark_issue;
    push_0[0].entry = repark_entry[0].entry;
    push_0[0].fraction = 4'hf;
    push_0[0].slot_macro = repark_entry[0].slot_macro;
    push_0[0].link = repark_entry[0].link;
    for (int bucket = 0; bucket < 2; bucket++) begin
      push_0[bucket + 1].valid = head_issue[bucket];
      push_0[bucket + 1].chained = (bucket == 1) && head_chain;
      push_0[bucket + 1].entry = {queue_head.node, bucket[0], head_word[bucket]};
      push_0[bucket + 1].fraction = head_place[bucket].fraction;
      push_0[bucket + 1].slot_macro = head_place[bucket].slot_macro;
      push_0[bucket + 1].link = head_word_link[bucket];
    end
  end

  // Memories
  logic [2:0]  slot_enable;
  logic [2:0]  slot_write;
  logic [7:0]  slot_address [3];
  logic [33:0] slot_write_data [3];
  logic [33:0] slot_read_data [3];
  logic [5:0]  link_enable;
  logic [5:0]  link_write;
  logic [7:0]  link_address [6];
  logic [33:0] link_write_data [6];
  logic [5:0]  link_written;
  logic [2:0]  link_macro [6];

  // The old head follows the new entry, or the committed entry follows the
  // peak entry of a chained pair; the link word also carries where the
  // next entry's own word is, so a walker needs no placement of its own
  logic [2:0][ENTRY_BITS-1:0] lane_next;
  logic [2:0]                 lane_last;

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      lane_next[lane] = ENTRY_BITS'(slot_read_data[push_1[lane].slot_macro][12:0]);
      lane_last[lane] = !slot_read_data[push_1[lane].slot_macro][13];
      if (push_1[lane].chained) begin
        lane_next[lane] = push_1[1].entry;
        lane_last[lane] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_1 <= '0;
      push_2 <= '0;
    end
    else begin
      push_1 <= push_0;
      push_2 <= push_1;
    end
    for (int lane = 0; lane < 3; lane++) begin
      push_last[lane] <= lane_last[lane];
      push_next[lane] <= 13'(lane_next[lane]);
      push_next_link[lane] <= link_place(lane_next[lane]);
    end
  end

  always_comb begin
    link_written = '0;
    for (int lane = 0; lane < 3; lane++) begin
      if (push_2[lane].valid) begin
        link_written[push_2[lane].link[10:8]] = 1'b1;
      end
    end
  end

  // A walker reads its next entry in the cycle in which the word of the
  // last one arrives, at the bank and address that the word carries
  logic [WALKERS-1:0]       walker_request;
  logic [WALKERS-1:0][LINK_BITS-1:0] walker_target;

  always_comb begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      if (walker_reading[walker]) begin
        walker_request[walker] = !walker_word[walker][28];
        walker_target[walker] = LINK_BITS'({walker_word[walker][31:29], walker_word[walker][27:17]});
      end
      else begin
        walker_request[walker] = walker_busy[walker];
        walker_target[walker] = walker_link[walker];
      end
    end
  end

  // Walker reads: a bank that a push writes is busy, and the second walker
  // yields to the first. Only one walker at a time walks a coarser list, so
  // the repark queue needs room for its next entry alone.
  logic [WALKERS-1:0] walker_allowed;

  always_comb begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      walker_allowed[walker] = (walker_level[walker] == 2'd0)
        || ((repark_count + 3'(repark_push)) < 3'(REPARK_DEPTH - 1));
      walker_issue[walker] = !sweep_active && walker_request[walker] && walker_allowed[walker]
        && !link_written[walker_target[walker][10:8]];
    end
    if (walker_issue[0] && (walker_target[1][10:8] == walker_target[0][10:8])) begin
      walker_issue[1] = 1'b0;
    end
  end

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      slot_enable[macro] = sweep_active;
      slot_write[macro] = sweep_active;
      slot_address[macro] = sweep_address;
      slot_write_data[macro] = '0;
    end
    for (int bank = 0; bank < 6; bank++) begin
      link_enable[bank] = sweep_active;
      link_write[bank] = sweep_active;
      link_address[bank] = sweep_address;
      link_write_data[bank] = '0;
      link_macro[bank] = '0;
    end
    if (!sweep_active) begin
      // Swap a slot word: the walk leaves it empty, a push makes the entry
      // its head, and the old word comes out in the next cycle
      if (slot_issue) begin
        slot_enable[walk_slot[9:8]] = 1'b1;
        slot_write[walk_slot[9:8]] = 1'b1;
        slot_address[walk_slot[9:8]] = walk_slot[7:0];
      end
      if (repark_issue) begin
        slot_enable[repark_entry[0].slot_macro] = 1'b1;
        slot_write[repark_entry[0].slot_macro] = 1'b1;
        slot_address[repark_entry[0].slot_macro] = repark_entry[0].slot_address;
        slot_write_data[repark_entry[0].slot_macro] = {20'd0, 1'b1, 13'(repark_entry[0].entry)};
      end
      for (int bucket = 0; bucket < 2; bucket++) begin
        if (head_issue[bucket] && !((bucket == 0) && head_chain)) begin
          slot_enable[head_place[bucket].slot_macro] = 1'b1;
          slot_write[head_place[bucket].slot_macro] = 1'b1;
          slot_address[head_place[bucket].slot_macro] = head_place[bucket].slot_address;
          slot_write_data[head_place[bucket].slot_macro] = {20'd0, 1'b1,
                                                            13'({queue_head.node, bucket[0], head_word[bucket]})};
        end
      end
      for (int walker = 0; walker < WALKERS; walker++) begin
        if (walker_issue[walker]) begin
          link_enable[walker_target[walker][10:8]] = 1'b1;
          link_address[walker_target[walker][10:8]] = walker_target[walker][7:0];
          link_macro[walker_target[walker][10:8]] = 3'(walker_target[walker] >> 11);
        end
      end
      for (int lane = 0; lane < 3; lane++) begin
        if (push_2[lane].valid) begin
          link_enable[push_2[lane].link[10:8]] = 1'b1;
          link_write[push_2[lane].link[10:8]] = 1'b1;
          link_address[push_2[lane].link[10:8]] = push_2[lane].link[7:0];
          link_macro[push_2[lane].link[10:8]] = 3'(push_2[lane].link >> 11);
          link_write_data[push_2[lane].link[10:8]] = {2'd0, 3'(push_next_link[lane] >> 11), push_last[lane],
                                                      push_next_link[lane][10:0], push_2[lane].fraction,
                                                      push_next[lane]};
        end
      end
    end
  end

  hqs_sram_256x34 u_slot_0 (
    .clk        (clk),
    .enable     (slot_enable[0]),
    .write      (slot_write[0]),
    .address    (slot_address[0]),
    .write_data (slot_write_data[0]),
    .read_data  (slot_read_data[0])
  );

  hqs_sram_256x34 u_slot_1 (
    .clk        (clk),
    .enable     (slot_enable[1]),
    .write      (slot_write[1]),
    .address    (slot_address[1]),
    .write_data (slot_write_data[1]),
    .read_data  (slot_read_data[1])
  );

  hqs_sram_256x34 u_slot_2 (
    .clk        (clk),
    .enable     (slot_enable[2]),
    .write      (slot_write[2]),
    .address    (slot_address[2]),
    .write_data (slot_write_data[2]),
    .read_data  (slot_read_data[2])
  );

  // Macro 0 of every link bank, the deeper macros below; the sweep writes
  // all macros of a bank at once
  logic [5:0][LINK_MACROS-1:0] link_select;
  logic [33:0]                 link_data [6][LINK_MACROS];

  for (genvar bank = 0; bank < 6; bank++) begin : g_link_select
    for (genvar macro = 0; macro < LINK_MACROS; macro++) begin : g_macro
      assign link_select[bank][macro] = (LINK_MACROS == 1) || sweep_active || (link_macro[bank] == 3'(macro));
    end
  end

  hqs_sram_256x34 u_link_0 (
    .clk        (clk),
    .enable     (link_enable[0] && link_select[0][0]),
    .write      (link_write[0]),
    .address    (link_address[0]),
    .write_data (link_write_data[0]),
    .read_data  (link_data[0][0])
  );

  hqs_sram_256x34 u_link_1 (
    .clk        (clk),
    .enable     (link_enable[1] && link_select[1][0]),
    .write      (link_write[1]),
    .address    (link_address[1]),
    .write_data (link_write_data[1]),
    .read_data  (link_data[1][0])
  );

  hqs_sram_256x34 u_link_2 (
    .clk        (clk),
    .enable     (link_enable[2] && link_select[2][0]),
    .write      (link_write[2]),
    .address    (link_address[2]),
    .write_data (link_write_data[2]),
    .read_data  (link_data[2][0])
  );

  hqs_sram_256x34 u_link_3 (
    .clk        (clk),
    .enable     (link_enable[3] && link_select[3][0]),
    .write      (link_write[3]),
    .address    (link_address[3]),
    .write_data (link_write_data[3]),
    .read_data  (link_data[3][0])
  );

  hqs_sram_256x34 u_link_4 (
    .clk        (clk),
    .enable     (link_enable[4] && link_select[4][0]),
    .write      (link_write[4]),
    .address    (link_address[4]),
    .write_data (link_write_data[4]),
    .read_data  (link_data[4][0])
  );

  hqs_sram_256x34 u_link_5 (
    .clk        (clk),
    .enable     (link_enable[5] && link_select[5][0]),
    .write      (link_write[5]),
    .address    (link_address[5]),
    .write_data (link_write_data[5]),
    .read_data  (link_data[5][0])
  );

  for (genvar macro = 1; macro < LINK_MACROS; macro++) begin : g_link_depth
    for (genvar bank = 0; bank < 6; bank++) begin : g_bank
      hqs_sram_256x34 u_link (
        .clk        (clk),
        .enable     (link_enable[bank] && link_select[bank][macro]),
        .write      (link_write[bank]),
        .address    (link_address[bank]),
        .write_data (link_write_data[bank]),
        .read_data  (link_data[bank][macro])
      );
    end
  end

  // Read data of each bank for each walker, from the macro of its link
  logic [33:0] walker_data [WALKERS][6];

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker_data
    for (genvar bank = 0; bank < 6; bank++) begin : g_bank
      if (LINK_MACROS == 1) begin : g_single
        assign walker_data[walker][bank] = link_data[bank][0];
      end
      else begin : g_deep
        always_comb begin
          walker_data[walker][bank] = link_data[bank][0];
          for (int macro = 1; macro < LINK_MACROS; macro++) begin
            if (3'(walker_link[walker] >> 11) == 3'(macro)) begin
              walker_data[walker][bank] = link_data[bank][macro];
            end
          end
        end
      end
    end
  end

  // Walkers: read an entry's link word, then take the next entry from it
  logic [ENTRY_BITS-1:0]    slot_head;
  logic                     slot_head_valid;

  always_comb begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      case (walker_link[walker][10:8])
        3'd0: walker_word[walker] = walker_data[walker][0];
        3'd1: walker_word[walker] = walker_data[walker][1];
        3'd2: walker_word[walker] = walker_data[walker][2];
        3'd3: walker_word[walker] = walker_data[walker][3];
        3'd4: walker_word[walker] = walker_data[walker][4];
        default: walker_word[walker] = walker_data[walker][5];
      endcase
      walker_fine_wake[walker] = walker_reading[walker] && (walker_level[walker] == 2'd0);
    end
  end

  always_comb begin
    case (walk_slot[9:8])
      2'd0: slot_head = ENTRY_BITS'(slot_read_data[0][12:0]);
      2'd1: slot_head = ENTRY_BITS'(slot_read_data[1][12:0]);
      default: slot_head = ENTRY_BITS'(slot_read_data[2][12:0]);
    endcase
    case (walk_slot[9:8])
      2'd0: slot_head_valid = slot_read_data[0][13];
      2'd1: slot_head_valid = slot_read_data[1][13];
      default: slot_head_valid = slot_read_data[2][13];
    endcase
  end

  always_ff @(posedge clk) begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      if (!rst_n) begin
        walker_busy[walker] <= 1'b0;
        walker_reading[walker] <= 1'b0;
      end
      else if ((slot_state == SLOT_WAIT) && slot_head_valid && (slot_walker == walker[0])) begin
        walker_busy[walker] <= 1'b1;
        walker_reading[walker] <= 1'b0;
      end
      else if (walker_issue[walker]) begin
        walker_reading[walker] <= 1'b1;
      end
      else if (walker_reading[walker]) begin
        walker_reading[walker] <= 1'b0;
        walker_busy[walker] <= walker_request[walker];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      if ((slot_state == SLOT_WAIT) && (slot_walker == walker[0])) begin
        walker_level[walker] <= walk_level;
        walker_entry[walker] <= slot_head;
        walker_link[walker] <= link_place(slot_head);
      end
      else if (walker_reading[walker]) begin
        walker_entry[walker] <= ENTRY_BITS'(walker_word[walker][12:0]);
        walker_link[walker] <= LINK_BITS'({walker_word[walker][31:29], walker_word[walker][27:17]});
      end
    end
  end

  // Move a medium entry to a fine slot, a coarse entry to a medium slot,
  // rounding the wake up within the stored fraction. The lint takes the
  // slot term, which is set and read within its branch, for a latch.
  /* verilator lint_off LATCH */
  always_comb begin
    repark_push = 1'b0;
    repark_word = '0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      if (walker_reading[walker] && (walker_level[walker] != 2'd0)) begin
        logic [9:0] slot;
        slot = slot_place(walker_level[walker] - 2'd1, {walker_word[walker][16:13], 4'hf});
        repark_push = 1'b1;
        repark_word.entry = walker_entry[walker];
        repark_word.slot_macro = slot[9:8];
        repark_word.slot_address = slot[7:0];
        repark_word.link = walker_link[walker];
      end
    end
  end
  /* verilator lint_on LATCH */

  // Wake the buckets of fine entries, each walker on its own port, and of
  // pushes already due through a short queue on the port that is free
  logic [DUE_DEPTH-1:0][BUCKET_BITS-1:0] due_entry;
  logic                                  due_push;
  logic                                  due_pop;
  logic [1:0][BUCKET_BITS-1:0]           wake_entry;
  logic                                  due_port;

  // Release a side wake once the walk has passed its tick, in a cycle in
  // which the head pushes no due wake. The comparison is registered to keep
  // its carry chain off the due queue's input, so a side wake just taken is
  // held out of it for a cycle.
  always_ff @(posedge clk) begin
    for (int side = 0; side < SIDE_WAKES; side++) begin
      side_due[side] <= !side_take[side] && ((side_wake[side] - walk_tick) >= 24'h800000);
    end
  end

  always_comb begin
    side_release_select = '0;
    side_release_entry = '0;
    for (int side = SIDE_WAKES - 1; side >= 0; side--) begin
      if (side_valid[side] && side_due[side]) begin
        side_release_select = SIDE_WAKES'(1) << side;
        side_release_entry = side_entry[side];
      end
    end
  end

  // Free the side wake of a bucket that either listed entry wakes. The
  // decision after that wake parks the bucket again if it is still in debt.
  always_comb begin
    for (int side = 0; side < SIDE_WAKES; side++) begin
      side_woken[side] = (walker_fine_wake[0] && (walker_entry[0][ENTRY_BITS-1:1] == side_entry[side]))
        || (walker_fine_wake[1] && (walker_entry[1][ENTRY_BITS-1:1] == side_entry[side]));
    end
  end

  assign side_release = !sweep_active && ((side_valid & side_due) != '0) && (head_wake_now == 2'b00)
    && (due_count != 2'(DUE_DEPTH));
  assign side_take = head_side[1] ? side_target[1] : head_side[0] ? side_target[0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= '0;
    end
    else begin
      side_valid <= (side_valid & ~(side_release_select & {SIDE_WAKES{side_release}}) & ~side_woken) | side_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < SIDE_WAKES; side++) begin
      if (side_take[side]) begin
        side_entry[side] <= {queue_head.node, head_side[1]};
        side_wake[side] <= head_side[1] ? queue_head.peak_wake : queue_head.committed_wake;
      end
    end
  end

  logic [BUCKET_BITS-1:0] due_word;

  assign due_push = (head_wake_now != 2'b00) || side_release;
  assign due_word = (head_wake_now != 2'b00) ? {queue_head.node, head_wake_now[1]}
    : side_release_entry;
  assign due_pop = (due_count != 2'd0) && !(walker_fine_wake[0] && walker_fine_wake[1]);
  assign due_port = walker_fine_wake[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_count <= '0;
    end
    else begin
      due_count <= due_count + 2'(due_push) - 2'(due_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DUE_DEPTH; entry++) begin
      if (due_pop) begin
        if (entry < DUE_DEPTH - 1) begin
          due_entry[entry] <= due_entry[entry + 1];
        end
        if (due_push && (2'(entry) == due_count - 2'd1)) begin
          due_entry[entry] <= due_word;
        end
      end
      else if (due_push && (2'(entry) == due_count)) begin
        due_entry[entry] <= due_word;
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      wake_valid[port] = walker_fine_wake[port] || (due_pop && (due_port == port[0]));
      wake_entry[port] = walker_fine_wake[port] ? walker_entry[port][ENTRY_BITS-1:1] : due_entry[0];
      wake_node[port] = wake_entry[port][BUCKET_BITS-1:1];
      wake_peak[port] = wake_entry[port][0];
    end
  end

  // Parked bits, one an entry: set by a push, cleared by the wake of a
  // fine entry
  logic [ENTRIES-1:0] parked_set;
  logic [ENTRIES-1:0] parked_clear;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      parked_set[entry] = head_issue[(entry / 2) % 2] && (head_word[(entry / 2) % 2] == entry[0])
        && (queue_head.node == NODE_BITS'(entry / 4));
      parked_clear[entry] = (walker_fine_wake[0] && (walker_entry[0] == ENTRY_BITS'(entry)))
        || (walker_fine_wake[1] && (walker_entry[1] == ENTRY_BITS'(entry)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked <= '0;
    end
    else begin
      parked <= (parked | parked_set) & ~parked_clear;
    end
  end

  // Look up the parked bits of the head's four entries as the head loads,
  // and follow its own pushes and the walkers' wakes while it waits, so
  // that the look-up stays off the issue cycle
  logic [1:0][1:0] load_parked;
  logic [1:0][1:0] hold_parked;
  logic            same_node;

  function automatic logic entry_woken(input logic [ENTRY_BITS-1:0] entry);
    return (walker_fine_wake[0] && (walker_entry[0] == entry)) || (walker_fine_wake[1] && (walker_entry[1] == entry));
  endfunction

  assign same_node = queue_head.node == next_head.node;

  always_comb begin
    for (int bucket = 0; bucket < 2; bucket++) begin
      for (int word = 0; word < 2; word++) begin
        logic issued;
        issued = head_issue[bucket] && (head_word[bucket] == word[0]);
        load_parked[bucket][word] = (parked[{next_head.node, bucket[0], word[0]}] || (issued && same_node))
          && !entry_woken({next_head.node, bucket[0], word[0]});
        hold_parked[bucket][word] = (head_parked[bucket][word] || issued)
          && !entry_woken({queue_head.node, bucket[0], word[0]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_parked <= '0;
    end
    else begin
      head_parked <= queue_load ? load_parked : hold_parked;
    end
  end

  // Walk every tick up to now: coarse, medium, then fine slot. A coarser
  // list is walked to its end, reparks included, before the next level.
  logic [1:0] first_level;

  always_comb begin
    if (walk_tick[15:0] == 16'd0) begin
      first_level = 2'd2;
    end
    else if (walk_tick[7:0] == 8'd0) begin
      first_level = 2'd1;
    end
    else begin
      first_level = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state <= SLOT_IDLE;
      walk_tick <= '0;
      walk_level <= '0;
      slot_walker <= '0;
    end
    else begin
      case (slot_state)
        SLOT_IDLE: begin
          if (!sweep_active && walk_due) begin
            slot_state <= SLOT_READ;
            walk_level <= first_level;
          end
        end
        SLOT_READ: begin
          if (slot_issue) begin
            slot_walker <= free_walker;
            slot_state <= SLOT_WAIT;
            if (walk_level == 2'd0) begin
              walk_tick <= walk_tick + 24'd1;
            end
          end
        end
        SLOT_WAIT: begin
          if (walk_level == 2'd0) begin
            slot_state <= SLOT_IDLE;
          end
          else begin
            slot_state <= SLOT_DRAIN;
          end
        end
        SLOT_DRAIN: begin
          if (!coarse_walking && (repark_count == 3'd0) && !repark_push) begin
            walk_level <= walk_level - 2'd1;
            slot_state <= SLOT_READ;
          end
        end
        default: begin
          slot_state <= SLOT_IDLE;
        end
      endcase
    end
  end

endmodule
