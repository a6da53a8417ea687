// Timing wheel

module hqs_wheel #(
  parameter int SUBSCRIBERS = 128,
  localparam int SUBSCRIBER_BITS = $clog2(SUBSCRIBERS),
  localparam int NODE_BITS = SUBSCRIBER_BITS + 2,
  localparam int ENTRY_BITS = NODE_BITS + 1,
  localparam int QUEUE_DEPTH = 24,
  localparam int REPARK_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [23:0]           now,
  input  logic                  sweep_active,
  input  logic [7:0]            sweep_address,

  // parks from the decisions
  input  logic                  park_valid,
  input  logic [NODE_BITS-1:0]  park_node,
  input  logic [1:0]            park_buckets,
  input  logic [17:0]           park_committed_debt,
  input  logic [21:0]           park_committed_rate,
  input  logic [17:0]           park_peak_debt,
  input  logic [21:0]           park_peak_rate,
  output logic                  park_room,
  output logic                  park_slack,

  // reopened buckets
  output logic                  wake_valid,
  output logic [NODE_BITS-1:0]  wake_node,
  output logic                  wake_peak
);

  localparam logic [ENTRY_BITS-1:0] LIST_END = '1;
  localparam logic [1:0] OPERATION_PUSH = 2'd0;
  localparam logic [1:0] OPERATION_SLOT = 2'd1;
  localparam logic [1:0] OPERATION_ENTRY = 2'd2;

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

  // Head of the queue in a register, with the slots of all three levels
  // and the link word placed ahead of the issue
  park_t                queue_head;
  logic [2:0][9:0]      head_committed_slot;
  logic [2:0][9:0]      head_peak_slot;
  logic [10:0]          head_link;
  park_t                next_head;

  // Guard the position, which never passes the last entry, so that no read
  // past the end is left to synthesis
  assign next_head = (queue_read < 5'(QUEUE_DEPTH)) ? queue_entry[queue_read] : queue_entry[0];
  assign queue_load = (queue_count != 5'd0) && (!head_valid || queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end
    else if (queue_load) begin
      head_valid <= 1'b1;
    end
    else if (queue_pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_load) begin
      queue_head <= next_head;
      head_committed_slot[0] <= slot_place(2'd0, next_head.committed_wake[7:0]);
      head_committed_slot[1] <= slot_place(2'd1, next_head.committed_wake[15:8]);
      head_committed_slot[2] <= slot_place(2'd2, next_head.committed_wake[23:16]);
      head_peak_slot[0] <= slot_place(2'd0, next_head.peak_wake[7:0]);
      head_peak_slot[1] <= slot_place(2'd1, next_head.peak_wake[15:8]);
      head_peak_slot[2] <= slot_place(2'd2, next_head.peak_wake[23:16]);
      head_link <= link_place(next_head.node);
    end
  end

  // Reparks from walks of the medium and coarse slots
  logic [2:0] repark_count;
  logic       repark_push;
  logic       repark_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repark_count <= '0;
    end
    else begin
      repark_count <= repark_count + 3'(repark_push) - 3'(repark_pop);
    end
  end

  // Memory operations: read in stage 0, merge in stage 1, write in stage 2
  typedef struct packed {
    logic                  valid;
    logic [1:0]            operation;
    logic [ENTRY_BITS-1:0] entry;
    logic                  repark;
    logic                  wake_now;
    logic [1:0]            level;
    logic [3:0]            fraction;
    logic                  slot_access;
    logic [1:0]            slot_macro;
    logic [7:0]            slot_address;
    logic                  link_access;
    logic [2:0]            link_bank;
    logic [7:0]            link_address;
  } operation_t;

  operation_t [REPARK_DEPTH-1:0] repark_entry;
  operation_t                    repark_word;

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

  operation_t operation_0;
  operation_t operation_1;
  logic [1:0] written_slot_macro;
  logic [7:0] written_slot_address;
  logic [2:0] written_link_bank;
  logic [7:0] written_link_address;
  logic [33:0] slot_write_word;
  logic [33:0] link_write_word;
  logic        slot_write_enable;
  logic        link_write_enable;

  // Place slot (level, index) in the three interleaved macros
  // Slot word g = 256 * level + index sits in macro g mod 3 at address g / 3
  function automatic logic [9:0] slot_place(input logic [1:0] level, input logic [7:0] index);
    logic [7:0] address;
    logic [1:0] macro;
    address = 8'((20'({level, index}) * 20'd683) >> 11);
    macro = 2'({level, index} - 10'(address) * 10'd3);
    return {macro, address};
  endfunction

  function automatic logic [10:0] link_place(input logic [NODE_BITS-1:0] node);
    logic [NODE_BITS-2:0] session;
    session = (NODE_BITS-1)'(node - NODE_BITS'(SUBSCRIBERS));
    if (node < NODE_BITS'(SUBSCRIBERS)) begin
      return {2'd0, node[0], 8'(node[SUBSCRIBER_BITS-1:1])};
    end
    return {3'd2 + {1'b0, session[1:0]}, 8'(session[NODE_BITS-2:2])};
  endfunction

  // Choose where a wake tick goes, relative to the tick being walked
  logic [23:0] walk_tick;

  function automatic operation_t push_place(input logic [ENTRY_BITS-1:0] entry, input logic [23:0] wake,
                                            input logic [23:0] walked, input logic fine_open,
                                            input logic [2:0][9:0] slots, input logic [10:0] link);
    operation_t placed;
    logic [23:0] distance;
    logic [15:0] medium_distance;
    logic [9:0]  slot;
    distance = wake - walked;
    medium_distance = wake[23:8] - walked[23:8];
    placed = '0;
    placed.valid = 1'b1;
    placed.operation = OPERATION_PUSH;
    placed.entry = entry;
    slot = slots[0];
    if (distance[23] || ((distance == 24'd0) && !fine_open)) begin
      placed.wake_now = 1'b1;
    end
    else begin
      if (distance < 24'd256) begin
        placed.level = 2'd0;
        slot = slots[0];
      end
      else if (medium_distance < 16'd256) begin
        placed.level = 2'd1;
        placed.fraction = wake[7:4];
        slot = slots[1];
      end
      else begin
        placed.level = 2'd2;
        placed.fraction = wake[15:12];
        slot = slots[2];
      end
      placed.slot_access = 1'b1;
      placed.slot_macro = slot[9:8];
      placed.slot_address = slot[7:0];
      placed.link_access = 1'b1;
      placed.link_bank = link[10:8];
      placed.link_address = link[7:0];
    end
    return placed;
  endfunction

  // A candidate may not read a macro that stage 2 writes in the same cycle,
  // unless it wants the very word being written: it then skips the read and
  // takes the word from stage 3 one cycle later
  function automatic logic blocked(input logic slot_access, input logic [1:0] slot_macro,
                                   input logic [7:0] slot_address, input logic link_access,
                                   input logic [2:0] link_bank, input logic [7:0] link_address,
                                   input logic slot_writing, input logic [1:0] slot_written_macro,
                                   input logic [7:0] slot_written_address, input logic link_writing,
                                   input logic [2:0] link_written_bank, input logic [7:0] link_written_address);
    return (slot_access && slot_writing && (slot_macro == slot_written_macro)
            && (slot_address != slot_written_address))
        || (link_access && link_writing && (link_bank == link_written_bank)
            && (link_address != link_written_address));
  endfunction

  // Walk state
  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_SLOT,
    WALK_SLOT_WAIT,
    WALK_ENTRY,
    WALK_ENTRY_WAIT
  } walk_state_t;

  walk_state_t           walk_state;
  logic [1:0]            walk_level;
  logic [ENTRY_BITS-1:0] walk_entry;
  logic                  walk_due;
  operation_t            walk_candidate;
  operation_t            repark_candidate;
  operation_t            queue_candidate;
  logic                  queue_peak_turn;
  logic                  walk_issue;
  logic                  repark_issue;
  logic                  queue_issue;

  logic        fine_open;

  assign walk_due = (now - walk_tick) < 24'h800000;

  // The fine slot of the walked tick still takes pushes until its walk starts
  assign fine_open = (walk_state == WALK_IDLE) || (walk_level != 2'd0);

  // The slots of the walked tick are placed a cycle ahead, so the divide by
  // three stays off the issue path; the tick changes only on entering the
  // idle state, which lasts a cycle
  logic [2:0][9:0] walk_slots;
  logic [9:0]      walk_slot;

  always_ff @(posedge clk) begin
    walk_slots[0] <= slot_place(2'd0, walk_tick[7:0]);
    walk_slots[1] <= slot_place(2'd1, walk_tick[15:8]);
    walk_slots[2] <= slot_place(2'd2, walk_tick[23:16]);
  end

  assign walk_slot = walk_level[1] ? walk_slots[2] : walk_slots[{1'b0, walk_level[0]}];

  always_comb begin
    logic [10:0] link;
    link = '0;
    walk_candidate = '0;
    if (walk_state == WALK_SLOT) begin
      walk_candidate.valid = 1'b1;
      walk_candidate.operation = OPERATION_SLOT;
      walk_candidate.level = walk_level;
      walk_candidate.slot_access = 1'b1;
      walk_candidate.slot_macro = walk_slot[9:8];
      walk_candidate.slot_address = walk_slot[7:0];
    end
    else if ((walk_state == WALK_ENTRY) && ((walk_level == 2'd0) || (repark_count < 3'(REPARK_DEPTH - 1)))) begin
      link = link_place(walk_entry[ENTRY_BITS-1:1]);
      walk_candidate.valid = 1'b1;
      walk_candidate.operation = OPERATION_ENTRY;
      walk_candidate.entry = walk_entry;
      walk_candidate.level = walk_level;
      walk_candidate.link_access = 1'b1;
      walk_candidate.link_bank = link[10:8];
      walk_candidate.link_address = link[7:0];
    end
  end

  always_comb begin
    repark_candidate = '0;
    if (repark_count != 3'd0) begin
      repark_candidate = repark_entry[0];
    end
    queue_candidate = '0;
    if (head_valid) begin
      if (queue_head.buckets[0] && !queue_peak_turn) begin
        queue_candidate = push_place({queue_head.node, 1'b0}, queue_head.committed_wake, walk_tick, fine_open,
                                     head_committed_slot, head_link);
      end
      else begin
        queue_candidate = push_place({queue_head.node, 1'b1}, queue_head.peak_wake, walk_tick, fine_open,
                                     head_peak_slot, head_link);
      end
    end
  end

  // Issue one operation a cycle: walk first, then reparks, then new parks.
  // New parks go first while the park queue fills, because a full queue
  // holds off requests; the walk then takes the cycles left over.
  logic queue_urgent;
  logic walk_open;
  logic repark_open;
  logic queue_open;

  assign queue_urgent = queue_held >= 5'(QUEUE_DEPTH - 21);
  assign walk_open = walk_candidate.valid && !blocked(walk_candidate.slot_access, walk_candidate.slot_macro,
    walk_candidate.slot_address, walk_candidate.link_access, walk_candidate.link_bank, walk_candidate.link_address,
    slot_write_enable, written_slot_macro, written_slot_address, link_write_enable, written_link_bank,
    written_link_address);
  assign repark_open = repark_candidate.valid && !blocked(repark_candidate.slot_access, repark_candidate.slot_macro,
    repark_candidate.slot_address, repark_candidate.link_access, repark_candidate.link_bank, repark_candidate.link_address,
    slot_write_enable, written_slot_macro, written_slot_address, link_write_enable, written_link_bank,
    written_link_address);
  assign queue_open = queue_candidate.valid && !blocked(queue_candidate.slot_access, queue_candidate.slot_macro,
    queue_candidate.slot_address, queue_candidate.link_access, queue_candidate.link_bank, queue_candidate.link_address,
    slot_write_enable, written_slot_macro, written_slot_address, link_write_enable, written_link_bank,
    written_link_address);

  always_comb begin
    walk_issue = 1'b0;
    repark_issue = 1'b0;
    queue_issue = 1'b0;
    operation_0 = '0;
    if (!sweep_active) begin
      if (queue_urgent && queue_open) begin
        queue_issue = 1'b1;
        operation_0 = queue_candidate;
      end
      else if (walk_open) begin
        walk_issue = 1'b1;
        operation_0 = walk_candidate;
      end
      else if (repark_open) begin
        repark_issue = 1'b1;
        operation_0 = repark_candidate;
      end
      else if (queue_open) begin
        queue_issue = 1'b1;
        operation_0 = queue_candidate;
      end
    end
  end

  assign repark_pop = repark_issue;
  assign queue_pop = queue_issue && (!(queue_head.buckets[0] && !queue_peak_turn) || !queue_head.buckets[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_peak_turn <= 1'b0;
    end
    else if (queue_issue) begin
      queue_peak_turn <= queue_head.buckets[0] && queue_head.buckets[1] && !queue_peak_turn;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_1 <= '0;
    end
    else begin
      operation_1 <= operation_0;
    end
    written_slot_macro <= operation_1.slot_macro;
    written_slot_address <= operation_1.slot_address;
    written_link_bank <= operation_1.link_bank;
    written_link_address <= operation_1.link_address;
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
  logic [33:0] link_read_data [6];

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      slot_enable[macro] = sweep_active;
      slot_write[macro] = sweep_active;
      slot_address[macro] = sweep_active ? sweep_address : operation_0.slot_address;
      slot_write_data[macro] = '0;
    end
    for (int bank = 0; bank < 6; bank++) begin
      link_enable[bank] = sweep_active;
      link_write[bank] = sweep_active;
      link_address[bank] = sweep_address;
      link_write_data[bank] = '0;
    end
    if (!sweep_active) begin
      if (operation_0.slot_access) begin
        slot_enable[operation_0.slot_macro] = 1'b1;
      end
      if (operation_0.link_access) begin
        link_enable[operation_0.link_bank] = 1'b1;
        link_address[operation_0.link_bank] = operation_0.link_address;
      end
      // A read of the word being written is skipped; the write goes ahead
      if (slot_write_enable) begin
        slot_enable[written_slot_macro] = 1'b1;
        slot_write[written_slot_macro] = 1'b1;
        slot_address[written_slot_macro] = written_slot_address;
        slot_write_data[written_slot_macro] = slot_write_word;
      end
      if (link_write_enable) begin
        link_enable[written_link_bank] = 1'b1;
        link_write[written_link_bank] = 1'b1;
        link_address[written_link_bank] = written_link_address;
        link_write_data[written_link_bank] = link_write_word;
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

  hqs_sram_256x34 u_link_0 (
    .clk        (clk),
    .enable     (link_enable[0]),
    .write      (link_write[0]),
    .address    (link_address[0]),
    .write_data (link_write_data[0]),
    .read_data  (link_read_data[0])
  );

  hqs_sram_256x34 u_link_1 (
    .clk        (clk),
    .enable     (link_enable[1]),
    .write      (link_write[1]),
    .address    (link_address[1]),
    .write_data (link_write_data[1]),
    .read_data  (link_read_data[1])
  );

  hqs_sram_256x34 u_link_2 (
    .clk        (clk),
    .enable     (link_enable[2]),
    .write      (link_write[2]),
    .address    (link_address[2]),
    .write_data (link_write_data[2]),
    .read_data  (link_read_data[2])
  );

  hqs_sram_256x34 u_link_3 (
    .clk        (clk),
    .enable     (link_enable[3]),
    .write      (link_write[3]),
    .address    (link_address[3]),
    .write_data (link_write_data[3]),
    .read_data  (link_read_data[3])
  );

  hqs_sram_256x34 u_link_4 (
    .clk        (clk),
    .enable     (link_enable[4]),
    .write      (link_write[4]),
    .address    (link_address[4]),
    .write_data (link_write_data[4]),
    .read_data  (link_read_data[4])
  );

  hqs_sram_256x34 u_link_5 (
    .clk        (clk),
    .enable     (link_enable[5]),
    .write      (link_write[5]),
    .address    (link_address[5]),
    .write_data (link_write_data[5]),
    .read_data  (link_read_data[5])
  );

  // Stage 3: the words written in the cycle before
  logic        slot_last_valid;
  logic [1:0]  slot_last_macro;
  logic [7:0]  slot_last_address;
  logic [33:0] slot_last_word;
  logic        link_last_valid;
  logic [2:0]  link_last_bank;
  logic [7:0]  link_last_address;
  logic [33:0] link_last_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_last_valid <= 1'b0;
      link_last_valid <= 1'b0;
    end
    else begin
      slot_last_valid <= slot_write_enable && !sweep_active;
      link_last_valid <= link_write_enable && !sweep_active;
    end
    slot_last_macro <= written_slot_macro;
    slot_last_address <= written_slot_address;
    slot_last_word <= slot_write_word;
    link_last_bank <= written_link_bank;
    link_last_address <= written_link_address;
    link_last_word <= link_write_word;
  end

  // Stage 1: merge the writes of stages 2 and 3 into the words just read
  logic [33:0] slot_word;
  logic [33:0] link_word;
  logic        entry_peak;
  logic [16:0] link_field;
  logic [16:0] link_field_next;
  logic [33:0] slot_word_next;
  logic [33:0] link_word_next;
  logic        slot_write_next;
  logic        link_write_next;
  logic        duplicate;
  logic [ENTRY_BITS-1:0] link_next_entry;

  always_comb begin
    case (operation_1.slot_macro)
      2'd0: slot_word = slot_read_data[0];
      2'd1: slot_word = slot_read_data[1];
      default: slot_word = slot_read_data[2];
    endcase
    if (slot_write_enable && operation_1.slot_access && (written_slot_macro == operation_1.slot_macro)
        && (written_slot_address == operation_1.slot_address)) begin
      slot_word = slot_write_word;
    end
    else if (slot_last_valid && operation_1.slot_access && (slot_last_macro == operation_1.slot_macro)
             && (slot_last_address == operation_1.slot_address)) begin
      slot_word = slot_last_word;
    end
    case (operation_1.link_bank)
      3'd0: link_word = link_read_data[0];
      3'd1: link_word = link_read_data[1];
      3'd2: link_word = link_read_data[2];
      3'd3: link_word = link_read_data[3];
      3'd4: link_word = link_read_data[4];
      default: link_word = link_read_data[5];
    endcase
    if (link_write_enable && operation_1.link_access && (written_link_bank == operation_1.link_bank)
        && (written_link_address == operation_1.link_address)) begin
      link_word = link_write_word;
    end
    else if (link_last_valid && operation_1.link_access && (link_last_bank == operation_1.link_bank)
             && (link_last_address == operation_1.link_address)) begin
      link_word = link_last_word;
    end
  end

  assign entry_peak = operation_1.entry[0];
  assign link_field = entry_peak ? link_word[33:17] : link_word[16:0];
  assign link_next_entry = link_field[ENTRY_BITS-1:0];
  assign duplicate = link_field[12] && !operation_1.repark;

  // Link field: [11:0] next entry (all ones ends the list), [12] parked, [16:13] fraction
  always_comb begin
    slot_word_next = slot_word;
    link_field_next = link_field;
    slot_write_next = 1'b0;
    link_write_next = 1'b0;
    if (operation_1.valid) begin
      case (operation_1.operation)
        OPERATION_PUSH: begin
          if (!operation_1.wake_now && !duplicate) begin
            link_field_next = {operation_1.fraction, 1'b1, slot_word[24] ? slot_word[11:0] : 12'(LIST_END)};
            slot_word_next = {9'd0, 1'b1, slot_word[24] ? slot_word[23:12] + 12'd1 : 12'd1, 12'(operation_1.entry)};
            slot_write_next = 1'b1;
            link_write_next = 1'b1;
          end
        end
        OPERATION_SLOT: begin
          slot_word_next = '0;
          slot_write_next = 1'b1;
        end
        OPERATION_ENTRY: begin
          if (operation_1.level == 2'd0) begin
            link_field_next[12] = 1'b0;
            link_write_next = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
    link_word_next = entry_peak ? {link_field_next, link_word[16:0]} : {link_word[33:17], link_field_next};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write_enable <= 1'b0;
      link_write_enable <= 1'b0;
    end
    else begin
      slot_write_enable <= slot_write_next;
      link_write_enable <= link_write_next;
    end
    slot_write_word <= slot_word_next;
    link_write_word <= link_word_next;
  end

  // Wake the bucket of a fine-slot entry or of a push already due
  assign wake_valid = operation_1.valid
    && (((operation_1.operation == OPERATION_ENTRY) && (operation_1.level == 2'd0))
        || ((operation_1.operation == OPERATION_PUSH) && operation_1.wake_now));
  assign wake_node = operation_1.entry[ENTRY_BITS-1:1];
  assign wake_peak = operation_1.entry[0];

  // Move a medium entry to a fine slot, a coarse entry to a medium slot,
  // rounding the wake up within the stored fraction
  assign repark_push = operation_1.valid && (operation_1.operation == OPERATION_ENTRY) && (operation_1.level != 2'd0);
  logic [9:0] repark_slot;

  assign repark_slot = slot_place(operation_1.level - 2'd1, {link_field[16:13], 4'hf});

  always_comb begin
    repark_word = '0;
    repark_word.valid = 1'b1;
    repark_word.operation = OPERATION_PUSH;
    repark_word.entry = operation_1.entry;
    repark_word.repark = 1'b1;
    repark_word.level = operation_1.level - 2'd1;
    repark_word.fraction = 4'hf;
    repark_word.slot_access = 1'b1;
    repark_word.slot_macro = repark_slot[9:8];
    repark_word.slot_address = repark_slot[7:0];
    repark_word.link_access = 1'b1;
    repark_word.link_bank = operation_1.link_bank;
    repark_word.link_address = operation_1.link_address;
  end

  // Walk every tick up to now: coarse, medium, then fine slot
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
      walk_state <= WALK_IDLE;
      walk_tick <= '0;
      walk_level <= '0;
      walk_entry <= '0;
    end
    else begin
      case (walk_state)
        WALK_IDLE: begin
          if (!sweep_active && walk_due && (repark_count == 3'd0)) begin
            walk_state <= WALK_SLOT;
            walk_level <= first_level;
          end
        end
        WALK_SLOT: begin
          if (walk_issue) begin
            walk_state <= WALK_SLOT_WAIT;
          end
        end
        WALK_SLOT_WAIT: begin
          if (slot_word[24]) begin
            walk_entry <= slot_word[ENTRY_BITS-1:0];
            walk_state <= WALK_ENTRY;
          end
          else if (walk_level == 2'd0) begin
            walk_tick <= walk_tick + 24'd1;
            walk_state <= WALK_IDLE;
          end
          else begin
            walk_level <= walk_level - 2'd1;
            walk_state <= WALK_SLOT;
          end
        end
        WALK_ENTRY: begin
          if (walk_issue) begin
            walk_state <= WALK_ENTRY_WAIT;
          end
        end
        WALK_ENTRY_WAIT: begin
          if (link_next_entry != LIST_END) begin
            walk_entry <= link_next_entry;
            walk_state <= WALK_ENTRY;
          end
          else if (walk_level == 2'd0) begin
            walk_tick <= walk_tick + 24'd1;
            walk_state <= WALK_IDLE;
          end
          else begin
            walk_level <= walk_level - 2'd1;
            walk_state <= WALK_SLOT;
          end
        end
        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

endmodule
