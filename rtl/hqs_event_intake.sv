// Backlog event intake

module hqs_event_intake #(
  parameter int SUBSCRIBERS = 128,
  localparam int SESSIONS = 2 * SUBSCRIBERS,
  localparam int SESSION_BITS = $clog2(SESSIONS),
  localparam int RECORD_DEPTH = 4,
  localparam int BUFFER_ENTRIES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    sweep_active,

  input  logic                    evt_valid,
  output logic                    evt_ready,
  input  logic [31:0]             evt_data,

  // session high words
  output logic                    head_request,
  output logic                    head_write,
  output logic [SESSION_BITS-1:0] head_session,
  output logic [55:0]             head_write_data,
  input  logic                    head_grant,
  input  logic [55:0]             head_read_data,
  output logic                    ahead_request,
  output logic [SESSION_BITS-1:0] ahead_session,
  input  logic                    ahead_grant,

  // high words read by decisions
  input  logic                    head_seen,
  input  logic [SESSION_BITS-1:0] head_seen_session,
  input  logic [55:0]             head_seen_word,

  output logic                    backlog_set,
  output logic [SESSION_BITS-1:0] backlog_set_session,
  output logic [1:0]              backlog_set_class
);

  // Record queue
  typedef struct packed {
    logic [SESSION_BITS-1:0] session;
    logic [1:0]              class_index;
    logic [13:0]             length;
  } record_t;

  record_t [RECORD_DEPTH-1:0] record_entry;
  logic [2:0]                 record_count;
  logic                       record_push;
  logic                       record_pop;
  record_t                    record_word;
  record_t                    record_head;
  logic                       record_usable;

  assign evt_ready = rst_n && !sweep_active && (record_count != 3'(RECORD_DEPTH));

  // Take backlog records of this slice's sessions, drop the rest; the port
  // field was used by the top to route the record
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] record_port;
  /* verilator lint_on UNUSEDSIGNAL */

  assign record_port = evt_data[29:27];
  assign record_usable = (evt_data[31:30] == 2'd0) && (evt_data[26:16] < 11'(SESSIONS));
  assign record_push = evt_valid && evt_ready && record_usable;
  assign record_word = '{session: evt_data[16 +: SESSION_BITS], class_index: evt_data[15:14], length: evt_data[13:0]};
  assign record_head = record_entry[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= '0;
    end
    else begin
      record_count <= record_count + 3'(record_push) - 3'(record_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RECORD_DEPTH; entry++) begin
      if (record_pop) begin
        if (entry < RECORD_DEPTH - 1) begin
          record_entry[entry] <= record_entry[entry + 1];
        end
        if (record_push && (3'(entry) == record_count - 3'd1)) begin
          record_entry[entry] <= record_word;
        end
      end
      else if (record_push && (3'(entry) == record_count)) begin
        record_entry[entry] <= record_word;
      end
    end
  end

  // Buffer of current session high words, kept by writing through
  logic [BUFFER_ENTRIES-1:0]                   buffer_valid;
  logic [BUFFER_ENTRIES-1:0][SESSION_BITS-1:0] buffer_session;
  logic [BUFFER_ENTRIES-1:0][55:0]             buffer_word;
  logic [$clog2(BUFFER_ENTRIES)-1:0]           buffer_replace;

  logic [BUFFER_ENTRIES-1:0] record_match;
  logic [BUFFER_ENTRIES-1:0] seen_match;
  logic                      record_hit;
  logic [55:0]               record_word_current;
  logic [55:0]               record_word_next;

  always_comb begin
    record_word_current = '0;
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
      record_match[entry] = buffer_valid[entry] && (buffer_session[entry] == record_head.session);
      seen_match[entry] = buffer_valid[entry] && (buffer_session[entry] == head_seen_session);
      if (record_match[entry]) begin
        record_word_current |= buffer_word[entry];
      end
    end
    record_hit = |record_match;
    record_word_next = record_word_current;
    for (int class_slot = 0; class_slot < 4; class_slot++) begin
      if (record_head.class_index == 2'(class_slot)) begin
        record_word_next[14*class_slot +: 14] = record_head.length;
      end
    end
  end

  // A record that hits writes the new length, then sets its backlog bit. A
  // record that misses reads the word first and writes it, merged, in the
  // next cycle; the word also goes into the buffer. The read can come in the
  // cycle of the record before.
  logic        fill_pending;
  logic        fill;
  logic        record_active;
  logic        writing;
  logic        reading;
  logic        seen_insert;
  logic [55:0] fill_word;

  // Write the length into its class field by constant slices, because a
  // part-select at a run-time offset was read differently by synthesis
  always_comb begin
    fill_word = head_read_data;
    for (int class_slot = 0; class_slot < 4; class_slot++) begin
      if (record_head.class_index == 2'(class_slot)) begin
        fill_word[14*class_slot +: 14] = record_head.length;
      end
    end
  end

  assign fill = fill_pending && !record_hit;
  assign record_active = (record_count != 3'd0) && !sweep_active;
  assign head_request = record_active;
  assign head_write = record_hit || fill_pending;
  assign head_session = record_head.session;
  assign head_write_data = record_hit ? record_word_next : fill_word;
  assign writing = record_active && (record_hit || fill_pending) && head_grant;
  assign reading = record_active && !record_hit && !fill_pending && head_grant;
  assign record_pop = writing;

  // Read the word of the next record while the head writes its own, when
  // the two lie in different banks, so records that miss take one cycle each
  assign ahead_request = writing && (record_count >= 3'd2)
    && (record_entry[1].session[1:0] != record_head.session[1:0]);
  assign ahead_session = record_entry[1].session;

  assign backlog_set = writing;
  assign backlog_set_session = record_head.session;
  assign backlog_set_class = record_head.class_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending <= 1'b0;
    end
    else begin
      fill_pending <= reading || (ahead_request && ahead_grant);
    end
  end

  // Insert the word that a decision read, unless it is already buffered; a
  // buffered word is current because every length write goes through it
  assign seen_insert = head_seen && !(|seen_match)
    && !(fill && (record_head.session == head_seen_session));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_replace <= '0;
    end
    else begin
      if (fill) begin
        buffer_valid[buffer_replace] <= 1'b1;
      end
      if (seen_insert) begin
        buffer_valid[buffer_replace + $clog2(BUFFER_ENTRIES)'(fill)] <= 1'b1;
      end
      buffer_replace <= buffer_replace + $clog2(BUFFER_ENTRIES)'(fill) + $clog2(BUFFER_ENTRIES)'(seen_insert);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
      if (writing && record_match[entry]) begin
        buffer_word[entry] <= record_word_next;
      end
    end
    if (fill) begin
      buffer_session[buffer_replace] <= record_head.session;
      buffer_word[buffer_replace] <= writing ? fill_word : head_read_data;
    end
    if (seen_insert) begin
      buffer_session[buffer_replace + $clog2(BUFFER_ENTRIES)'(fill)] <= head_seen_session;
      buffer_word[buffer_replace + $clog2(BUFFER_ENTRIES)'(fill)] <= head_seen_word;
    end
  end

endmodule
