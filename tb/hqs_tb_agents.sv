// Hearst-HQS testbench agents

package hqs_tb_pkg;

  import hqs_model_pkg::*;

  localparam int KEYS = PORTS * SESSIONS * CLASSES;
  localparam bit [31:0] EMPTY_RECORD = 32'hc000_0000;
  localparam bit [31:0] START_MARKER = 32'h4000_0000;
  localparam bit [31:0] END_MARKER = 32'h8000_0000;

  function automatic int key_of(int port, int session, int class_index);
    return (port * SESSIONS + session) * CLASSES + class_index;
  endfunction

  function automatic bit [31:0] record_of(int key, int length);
    bit [31:0] data;
    data = '0;
    data[29:27] = 3'(key / (SESSIONS * CLASSES));
    data[26:16] = 11'((key / CLASSES) % SESSIONS);
    data[15:14] = 2'(key % CLASSES);
    data[13:0] = 14'(length);
    return data;
  endfunction

  // Queue manager: class queues, backlog records and resynchronization
  class hqs_queue_manager;
    // Packet lengths of every class queue, held in one associative array
    // because methods on an element of an array of queues are lost in Verilator 5.046
    int store [longint];
    int head_index [KEYS];
    int tail_index [KEYS];
    bit reported [KEYS];
    bit refill [KEYS];
    int refill_length [KEYS];
    bit [31:0] pending_record [$];
    longint pending_due [$];
    int refill_key [$];
    longint refill_due [$];
    bit [31:0] outgoing [$];
    bit word_valid [2];
    bit [63:0] word_data [2];
    int latency;
    int jitter;
    int idle_percent;
    int noise_percent;
    int refill_delay;
    bit resyncing;
    bit stream_started;
    int end_delay;
    longint end_release;
    bit [31:0] junk [$];
    longint packets;
    longint served;
    int port_packets [PORTS];
    longint start_markers;
    longint end_markers;
    longint end_marker_at;
    longint shared_words;
    longint held_cycles;
    int deepest;
    hqs_scoreboard sb;

    function new(hqs_scoreboard sb);
      this.sb = sb;
      for (int k = 0; k < KEYS; k++) begin
        reported[k] = 0;
        refill[k] = 0;
        refill_length[k] = 64;
        head_index[k] = 0;
        tail_index[k] = 0;
      end
      word_valid[0] = 0;
      word_valid[1] = 0;
      word_data[0] = {EMPTY_RECORD, EMPTY_RECORD};
      word_data[1] = {EMPTY_RECORD, EMPTY_RECORD};
      latency = 8;
      jitter = 3;
      idle_percent = 3;
      noise_percent = 5;
      refill_delay = 12;
      resyncing = 0;
      stream_started = 0;
      end_delay = 0;
      end_release = -1;
      packets = 0;
      served = 0;
      for (int p = 0; p < PORTS; p++) begin
        port_packets[p] = 0;
      end
      start_markers = 0;
      end_markers = 0;
      end_marker_at = -1;
      shared_words = 0;
      held_cycles = 0;
      deepest = 0;
    endfunction

    function int size(int key);
      return tail_index[key] - head_index[key];
    endfunction

    function int head(int key);
      return store[(longint'(key) << 24) | head_index[key]];
    endfunction

    function void schedule(int key, longint now);
      reported[key] = 1;
      pending_record.push_back(record_of(key, head(key)));
      pending_due.push_back(now + latency + $urandom_range(jitter, 0));
    endfunction

    function void add_packet(int port, int session, int class_index, int length, longint now);
      int key;
      key = key_of(port, session, class_index);
      store[(longint'(key) << 24) | tail_index[key]] = length;
      tail_index[key]++;
      packets++;
      port_packets[port]++;
      if (!reported[key] && !resyncing) begin
        schedule(key, now);
      end
    endfunction

    function int queued(int port, int session, int class_index);
      return size(key_of(port, session, class_index));
    endfunction

    function longint waiting();
      return packets - served;
    endfunction

    function int waiting_port(int port);
      return port_packets[port];
    endfunction

    // Stop generating single-packet refills
    function void stop_refills();
      for (int k = 0; k < KEYS; k++) begin
        refill[k] = 0;
      end
      refill_key.delete();
      refill_due.delete();
    endfunction

    // A command taken at the boundary dequeues the head
    function void command(int port, int session, int class_index, int length, longint now);
      int key;
      key = key_of(port, session, class_index);
      if (size(key) == 0 || head(key) != length) begin
        return;
      end
      store.delete((longint'(key) << 24) | head_index[key]);
      head_index[key]++;
      served++;
      port_packets[port]--;
      reported[key] = 0;
      if (size(key) > 0) begin
        schedule(key, now);
      end
      else if (refill[key]) begin
        refill_key.push_back(key);
        refill_due.push_back(now + $urandom_range(refill_delay, 0));
      end
    endfunction

    // Answer a rising qm_resync. A rise during a stream abandons it, and a
    // start marker still offered serves the new stream.
    function void resync_start(longint now);
      pending_record.delete();
      pending_due.delete();
      outgoing.delete();
      for (int k = 0; k < KEYS; k++) begin
        reported[k] = 0;
      end
      resyncing = 1;
      stream_started = 0;
      end_release = -1;
      foreach (junk[i]) begin
        outgoing.push_back(junk[i]);
      end
      if (!(word_valid[0] && word_data[0][31:0] == START_MARKER)) begin
        outgoing.push_back(START_MARKER);
      end
    endfunction

    // Build the resynchronization list once the start marker is taken
    function void start_taken(longint now);
      for (int k = 0; k < KEYS; k++) begin
        if (size(k) > 0) begin
          reported[k] = 1;
          outgoing.push_back(record_of(k, head(k)));
        end
      end
      outgoing.push_back(END_MARKER);
      start_markers++;
      stream_started = 1;
    endfunction

    function bit [31:0] noise_record();
      bit [31:0] data;
      data = $urandom();
      case ($urandom_range(2, 0))
        0: data[31:30] = 2'd3;
        1: begin
          data[31:30] = 2'd0;
          data[29:27] = 3'(6 + $urandom_range(1, 0));
        end
        default: begin
          data[31:30] = 2'd0;
          data[29:27] = 3'($urandom_range(5, 0));
          data[26:16] = 11'($urandom_range(2047, SESSIONS));
        end
      endcase
      if (data[13:0] == 0) begin
        data[0] = 1'b1;
      end
      return data;
    endfunction

    // Inject a marker outside a resynchronization, which must be ignored
    function void stray_marker(bit [31:0] marker);
      outgoing.push_front(marker);
    endfunction

    // One cycle: take accepted words, release due records, offer new words
    function void step(longint now, bit [1:0] ready);
      if (outgoing.size() > deepest) begin
        deepest = outgoing.size();
      end
      for (int i = 0; i < 2; i++) begin
        if (word_valid[i] && !ready[i]) begin
          held_cycles++;
        end
        if (word_valid[i] && ready[i]) begin
          for (int half = 0; half < 2; half++) begin
            bit [31:0] data;
            data = word_data[i][32 * half +: 32];
            sb.record(now, data);
            if (resyncing && data == START_MARKER) begin
              start_taken(now);
            end
            if (resyncing && data == END_MARKER && stream_started) begin
              resyncing = 0;
              end_markers++;
              end_marker_at = now;
            end
          end
          word_valid[i] = 0;
        end
      end

      while (pending_due.size() > 0 && pending_due[0] <= now) begin
        outgoing.push_back(pending_record.pop_front());
        void'(pending_due.pop_front());
      end
      while (refill_due.size() > 0 && refill_due[0] <= now) begin
        int key;
        key = refill_key.pop_front();
        void'(refill_due.pop_front());
        if (refill[key]) begin
          add_packet(key / (SESSIONS * CLASSES), (key / CLASSES) % SESSIONS, key % CLASSES,
                     refill_length[key], now);
        end
      end

      for (int i = 0; i < 2; i++) begin
        bit [31:0] first;
        bit [31:0] second;
        if (word_valid[i] || outgoing.size() == 0) begin
          continue;
        end
        if ($urandom_range(99, 0) < idle_percent) begin
          continue;
        end

        // Keep markers in order: one word at a time while resynchronizing
        if (resyncing) begin
          if (word_valid[1 - i] || i == 1) begin
            continue;
          end
          if (outgoing[0] == END_MARKER) begin
            if (end_release < 0) begin
              end_release = now + end_delay;
            end
            if (now < end_release) begin
              continue;
            end
          end
          first = outgoing.pop_front();
          second = EMPTY_RECORD;
          if (first != START_MARKER && outgoing.size() > 0 && outgoing[0] != START_MARKER
              && outgoing[0] != END_MARKER) begin
            second = outgoing.pop_front();
          end
        end
        else begin
          first = outgoing.pop_front();
          if (outgoing.size() > 0) begin
            second = outgoing.pop_front();
          end
          else if ($urandom_range(99, 0) < noise_percent) begin
            second = first;
            first = noise_record();
          end
          else begin
            second = EMPTY_RECORD;
          end
        end
        if (first[31:30] == 2'd0 && second[31:30] == 2'd0 && first[29:16] == second[29:16]) begin
          shared_words++;
        end
        word_data[i] = {second, first};
        word_valid[i] = 1;
      end
    endfunction
  endclass

  // Egress MAC of one port: buffer, line drain and credit returns
  class hqs_mac;
    int port;
    int buffer_size;
    int occupancy;
    int line_rate_x2;
    int return_delay;
    longint return_due [$];
    int return_bytes [$];
    int pending;
    int state;
    int answer_left;
    longint resync_rise;
    int resync_wait;
    bit manual;
    int manual_value;
    int manual_count;
    int zero_percent;
    bit zero_allowed;
    int largest_occupancy;
    bit valid;
    int data;
    int phase_bytes;
    hqs_scoreboard sb;

    localparam int NORMAL = 0;
    localparam int FIRST_ZERO = 1;
    localparam int DRAIN = 2;
    localparam int ANSWER = 3;
    localparam int SECOND_ZERO = 4;

    function new(int port, hqs_scoreboard sb);
      this.port = port;
      this.sb = sb;
      buffer_size = 16384;
      occupancy = 0;
      line_rate_x2 = 87;
      return_delay = 20;
      pending = 0;
      state = NORMAL;
      answer_left = 0;
      resync_rise = 0;
      resync_wait = 16;
      manual = 0;
      manual_value = 0;
      manual_count = 0;
      zero_percent = 2;
      zero_allowed = 0;
      largest_occupancy = 0;
      valid = 0;
      data = 0;
      phase_bytes = 0;
    endfunction

    function void command(int length, longint now);
      occupancy += length;
      if (occupancy > largest_occupancy) begin
        largest_occupancy = occupancy;
      end
      if (occupancy > buffer_size - CREDIT_FLOOR) begin
        sb.fail(now, $sformatf("MAC %0d buffer overflow: %0d bytes in a buffer of %0d", port,
                               occupancy, buffer_size));
      end
    endfunction

    // Answer a rising mac_credit_resync: the returns still owed are covered
    // by the whole-buffer return.
    function void resync_start(longint now);
      return_due.delete();
      return_bytes.delete();
      pending = 0;
      manual_count = 0;
      state = FIRST_ZERO;
      resync_rise = now;
      answer_left = buffer_size;
    endfunction

    function bit idle();
      return occupancy == 0 && pending == 0 && return_due.size() == 0 && state == NORMAL;
    endfunction

    // One cycle: drain the line and choose the credit word to send
    function void step(longint now);
      int sent;
      phase_bytes += line_rate_x2;
      sent = phase_bytes / 2;
      phase_bytes -= 2 * sent;
      if (sent > occupancy) begin
        sent = occupancy;
      end
      occupancy -= sent;
      if (sent > 0 && state == NORMAL) begin
        return_due.push_back(now + return_delay);
        return_bytes.push_back(sent);
      end
      while (return_due.size() > 0 && return_due[0] <= now) begin
        pending += return_bytes.pop_front();
        void'(return_due.pop_front());
      end

      valid = 0;
      data = 0;
      case (state)
        FIRST_ZERO: begin
          valid = 1;
          state = DRAIN;
        end
        DRAIN: begin
          if (occupancy == 0 && now >= resync_rise + resync_wait) begin
            state = ANSWER;
          end
        end
        ANSWER: begin
          // Return a large buffer in two or more words
          valid = 1;
          data = answer_left > 65535 ? 65535 : answer_left;
          if (answer_left == buffer_size && buffer_size >= 1024) begin
            data = buffer_size / 2;
          end
          answer_left -= data;
          if (answer_left == 0) begin
            state = SECOND_ZERO;
          end
        end
        SECOND_ZERO: begin
          valid = 1;
          state = NORMAL;
          zero_allowed = 1;
        end
        default: begin
          // Manual words are a count of one value: a queue member pushed
          // through an array of handles repeated its words in Verilator 5.046
          if (manual) begin
            if (manual_count > 0) begin
              valid = 1;
              data = manual_value;
              manual_count--;
            end
          end
          else if (pending > 0) begin
            valid = 1;
            data = pending > 65535 ? 65535 : pending;
            pending -= data;
          end
          else if (zero_allowed && $urandom_range(99, 0) < zero_percent) begin
            valid = 1;
            data = 0;
          end
        end
      endcase
    endfunction
  endclass

  // One AXI4-Lite access
  class hqs_axi_access;
    bit write;
    bit [19:0] address;
    bit [31:0] write_data;
    bit [31:0] read_data;
    bit [1:0] response;
    bit done;
    bit aborted;
    bit address_done;
    bit data_done;
    longint start_after;
    longint started_at;
    longint address_at;
    longint finished_at;

    function new(bit write, bit [19:0] address, bit [31:0] write_data);
      this.write = write;
      this.address = address;
      this.write_data = write_data;
      read_data = '0;
      response = 2'b00;
      done = 0;
      aborted = 0;
      address_done = 0;
      data_done = 0;
      start_after = 0;
      started_at = -1;
      address_at = -1;
      finished_at = -1;
    endfunction
  endclass

endpackage
