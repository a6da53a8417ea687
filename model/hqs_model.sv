// Hearst-HQS reference model

package hqs_model_pkg;

  localparam int PORTS = 6;
  localparam int GROUPS = 16;
  localparam int SUBSCRIBERS = hqs_size_pkg::SUBSCRIBERS;
  localparam int SESSIONS = 2 * SUBSCRIBERS;
  localparam int CLASSES = 4;
  localparam int SUBSCRIBERS_PER_GROUP = (SUBSCRIBERS + GROUPS - 1) / GROUPS;
  localparam int SUBSCRIBER_BASE = GROUPS;
  localparam int SESSION_BASE = GROUPS + SUBSCRIBERS;
  localparam int NODES = GROUPS + SUBSCRIBERS + SESSIONS;
  localparam int MAX_LENGTH = 16383;
  localparam int CREDIT_INFLIGHT = 7;
  localparam int CREDIT_FLOOR = 1 - CREDIT_INFLIGHT * MAX_LENGTH;
  localparam int NODE_INFLIGHT = 3;
  localparam int PORT_INFLIGHT = 6;
  localparam int TICK_CYCLES = 16;
  // A class whose record came this long before a command could have been
  // drawn for it, 3 cycles more than the slowest lone class takes from its
  // record to its command
  localparam int DRAW_DUE = 22;
  localparam int SURE_TOKENS = 16384;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // A rate unit is 1/4096 byte per tick of 16 cycles, so one token unit of
  // 1/65536 byte is added per cycle for every rate unit.
  localparam longint SCALE = 65536;

  function automatic string node_name(int n);
    if (n < 0) begin
      return "shaper";
    end
    if (n < SUBSCRIBER_BASE) begin
      return $sformatf("group %0d", n);
    end
    if (n < SESSION_BASE) begin
      return $sformatf("subscriber %0d", n - SUBSCRIBER_BASE);
    end
    return $sformatf("session %0d", n - SESSION_BASE);
  endfunction

  // Token bucket of one node, and its rate envelope
  //
  // Exact: the refill formula, the cap at the burst, the charges, the count of
  // charges taken after the bucket closed (at most the in-flight limit, and only
  // within the latency window after the closing charge).
  // Within a tolerance: the level is an upper bound of the hardware's level. It
  // refills continuously from the earliest time the hardware can have started,
  // and the tolerance covers one tick of refill (the hardware refills by whole
  // ticks), the refill over the latency window (a charge is seen at the
  // boundary up to that long after the decision, and a bucket held at its cap
  // meanwhile loses that refill in the model only), one byte of rounding (the
  // hardware rounds its refills on a grid fixed to the tick count, so from any
  // stamp it can lead the exact refill by less than a byte), and the settling
  // of a rate change.
  class hqs_bucket;
    int port;
    int node;
    bit is_peak;
    string message;
    int rate;
    int burst;
    int inflight;
    longint level;
    longint updated;
    longint envelope;
    longint closed_at;
    int closed_charges;
    int largest;
    longint bonus;
    longint bonus_until;
    longint touched;
    bit start_full;

    // Name the bucket by port and node (-1 for the port shaper); the text is
    // built only for a failure message, because a run makes 2 x NODES + 1
    // buckets a port
    function new(int port, int node, bit is_peak, int inflight);
      this.port = port;
      this.node = node;
      this.is_peak = is_peak;
      this.inflight = inflight;
      rate = 0;
      burst = 0;
      level = 0;
      updated = 0;
      envelope = 0;
      closed_at = -1;
      closed_charges = 0;
      largest = 0;
      bonus = 0;
      bonus_until = 0;
      touched = 0;
      start_full = 0;
    endfunction

    function longint cap();
      return longint'(burst) * 64 * SCALE;
    endfunction

    function longint tolerance(longint now, longint window);
      longint margin;
      margin = longint'(rate) * (TICK_CYCLES + window) + SCALE;
      if (now < bonus_until) begin
        margin += bonus;
      end
      return margin;
    endfunction

    // Refill and drain the envelope up to now
    function void advance(longint now);
      longint elapsed;
      longint gain;
      elapsed = now - updated;
      if (elapsed <= 0) begin
        return;
      end
      gain = longint'(rate) * elapsed;
      if (level < cap()) begin
        level += gain;
        if (level > cap()) begin
          level = cap();
        end
      end
      envelope -= gain;
      if (envelope < 0) begin
        envelope = 0;
      end
      updated = now;
    endfunction

    // Start at the cap of whatever burst is configured, until charged
    function void restart_full(longint now);
      restart(0, now);
      start_full = 1;
      level = cap();
    endfunction

    // The hardware refills lazily at the rate in force when the node is next
    // read, so a higher rate counts back to the node's last update.
    function void set_rate(int new_rate, int new_burst, longint now, int settle);
      advance(now);
      if (new_rate > rate) begin
        longint new_cap;
        new_cap = longint'(new_burst) * 64 * SCALE;
        if (level < new_cap) begin
          level += longint'(new_rate - rate) * (now - touched);
          if (level > new_cap) begin
            level = new_cap;
          end
        end
      end
      if (start_full) begin
        level = longint'(new_burst) * 64 * SCALE;
      end
      if (new_rate != rate || new_burst != burst) begin
        longint delta;
        delta = longint'(new_rate > rate ? new_rate - rate : rate - new_rate);
        bonus = delta * settle * 2;
        bonus_until = now + settle * 4;
        envelope = 0;
      end
      rate = new_rate;
      burst = new_burst;

      // Cap the level at a lowered burst, as the next refill does
      if (level > cap()) begin
        level = cap();
      end
    endfunction

    // Start from a known level, as after the clearing sweep
    function void restart(longint bytes, longint now);
      start_full = 0;
      level = bytes * SCALE;
      updated = now;
      touched = now;
      envelope = 0;
      closed_at = -1;
      closed_charges = 0;
    endfunction

    // Preset through a node-state write; exact only for an idle node
    function void preset(int bytes, longint now, bit exact, int settle);
      advance(now);
      if (exact) begin
        level = longint'(bytes) * SCALE + longint'(rate) * settle;
        closed_at = -1;
      end
      else begin
        if (longint'(bytes) * SCALE > level) begin
          level = longint'(bytes) * SCALE;
        end
        closed_at = now;
      end
      envelope = 0;
      closed_charges = 0;
      touched = now;
    endfunction

    function longint tokens(longint now);
      advance(now);
      return level / SCALE;
    endfunction

    // Cycle at which the exact refill brings the level back to zero
    function longint open_time(longint now);
      advance(now);
      if (level >= 0) begin
        return now;
      end
      if (rate == 0) begin
        return NEVER;
      end
      return now + (-level + rate - 1) / rate;
    endfunction

    function string name();
      if (node < 0) begin
        return $sformatf("port %0d shaper", port);
      end
      return $sformatf("port %0d %s %s", port, node_name(node), is_peak ? "peak" : "committed");
    endfunction

    // Charge one decision; returns 0 when legal, else 1 with the message set
    function bit charge(int length, longint now, longint window);
      longint limit;
      longint margin;
      bit failed;
      failed = 0;
      advance(now);
      margin = tolerance(now, window);
      if (length > largest) begin
        largest = length;
      end

      // Check the bucket was open or the charge was in flight
      if (level < -margin) begin
        if (closed_at < 0 || now - closed_at > window || closed_charges >= inflight) begin
          failed = 1;
          message = $sformatf("%s charged while closed: %0d bytes, %0d charges in %0d cycles since it closed",
                              name(), level / SCALE, closed_charges, closed_at < 0 ? -1 : now - closed_at);
        end
        closed_charges++;
      end
      else begin
        closed_charges = 0;
        closed_at = now;
      end
      level -= longint'(length) * SCALE;

      // Check the rate envelope: rate x time + burst + in-flight packets
      envelope += longint'(length) * SCALE;
      limit = (longint'(burst) * 64 + longint'(inflight + 1) * largest) * SCALE
              + longint'(rate) * window + margin;
      if (envelope > limit && !failed) begin
        failed = 1;
        message = $sformatf("%s sent %0d bytes above its rate line, limit %0d",
                            name(), envelope / SCALE, limit / SCALE);
      end
      touched = now;
      start_full = 0;
      return failed;
    endfunction
  endclass

  // Configuration, buckets and backlog of one port slice
  class hqs_port_model;
    int port;
    bit [63:0] profile_word [256];
    bit profile_known [256];
    bit [63:0] child_word [SUBSCRIBERS];
    bit child_known [SUBSCRIBERS];
    bit [31:0] group_register [GROUPS][4];
    bit [3:0] group_known [GROUPS];
    longint changed_at [NODES];
    hqs_bucket committed [NODES];
    hqs_bucket peak [NODES];
    hqs_bucket shaper;
    bit [21:0] shaper_rate;
    bit [9:0] shaper_burst;
    bit enabled;
    longint enable_changed_at;
    bit backlog [SESSIONS * CLASSES];
    bit active [int];
    int head [SESSIONS * CLASSES];
    longint since [SESSIONS * CLASSES];
    longint commands;
    longint excess_commands;
    longint bytes;
    longint session_commands [SESSIONS];
    longint session_bytes [SESSIONS];
    longint session_last [SESSIONS];
    longint class_commands [SESSIONS * CLASSES];
    longint full_draws [SESSIONS * CLASSES];
    bit expect_committed_only;
    longint restarted_at;
    bit [23:0] timestamp_start;

    function new(int port);
      this.port = port;
      for (int n = 0; n < NODES; n++) begin
        committed[n] = new(port, n, 0, NODE_INFLIGHT);
        peak[n] = new(port, n, 1, NODE_INFLIGHT);
        changed_at[n] = 0;
      end
      shaper = new(port, -1, 0, PORT_INFLIGHT);
      for (int p = 0; p < 256; p++) begin
        profile_known[p] = 0;
        profile_word[p] = '0;
      end
      for (int s = 0; s < SUBSCRIBERS; s++) begin
        child_known[s] = 0;
        child_word[s] = '0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        group_known[g] = '0;
        for (int r = 0; r < 4; r++) begin
          group_register[g][r] = '0;
        end
      end
      shaper_rate = '0;
      shaper_burst = '0;
      enabled = 0;
      enable_changed_at = 0;
      expect_committed_only = 0;
      restarted_at = 0;
      timestamp_start = '0;
      clear_backlog();
      clear_statistics(0);
    endfunction

    function void clear_backlog();
      for (int k = 0; k < SESSIONS * CLASSES; k++) begin
        backlog[k] = 0;
        head[k] = 0;
        since[k] = 0;
      end
      active.delete();
    endfunction

    function void set_backlog(int key, int length, longint now);
      backlog[key] = 1;
      active[key] = 1;
      head[key] = length;
      since[key] = now;
    endfunction

    function void clear_key(int key);
      backlog[key] = 0;
      active.delete(key);
    endfunction

    function void clear_statistics(longint now);
      commands = 0;
      excess_commands = 0;
      bytes = 0;
      for (int t = 0; t < SESSIONS; t++) begin
        session_commands[t] = 0;
        session_bytes[t] = 0;
        session_last[t] = -1;
      end
      for (int k = 0; k < SESSIONS * CLASSES; k++) begin
        class_commands[k] = 0;
        full_draws[k] = 0;
      end
    endfunction

    // Child-word fields
    function int session_profile(int session);
      bit [63:0] word;
      word = child_word[session / 2];
      return session[0] ? int'(word[23:16]) : int'(word[15:8]);
    endfunction

    function bit session_enable(int session);
      bit [63:0] word;
      word = child_word[session / 2];
      return session[0] ? word[25] : word[24];
    endfunction

    function int session_weight(int session);
      bit [63:0] word;
      word = child_word[session / 2];
      return session[0] ? int'(word[37:34]) : int'(word[33:30]);
    endfunction

    function int class_weight(int session, int class_index);
      bit [63:0] word;
      int base;
      word = child_word[session / 2];
      base = (session[0] ? 50 : 38) + 3 * class_index;
      return int'(word[base +: 3]);
    endfunction

    // Every weighted class of the session other than the one drawn was
    // backlogged at least DRAW_DUE cycles before now, so a draw that gave a
    // command now could have taken it
    function bit all_weighted_due(int session, int drawn, longint now);
      for (int c = 0; c < CLASSES; c++) begin
        if (c != drawn && class_weight(session, c) > 0
            && (!backlog[session * CLASSES + c] || now - since[session * CLASSES + c] < DRAW_DUE)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit session_configured(int session);
      int s;
      int g;
      s = session / 2;
      g = s / SUBSCRIBERS_PER_GROUP;
      return child_known[s] && profile_known[child_word[s][7:0]]
             && profile_known[session_profile(session)] && group_known[g] == 4'hf;
    endfunction

    // A session backlogged for longer than the window whose six buckets hold
    // at least 16 KB, so that no decision in flight can have closed them. The
    // first 2,000 cycles after a core reset are left out, because the model
    // knows the end of the sweep only to within its bound.
    function int surely_committed(longint now, longint window);
      if (now - restarted_at < 2000) begin
        return -1;
      end
      foreach (active[k]) begin
        int session;
        int nodes [3];
        bit open;
        if (now - since[k] <= window) begin
          continue;
        end
        session = k / CLASSES;
        if (!session_configured(session) || !session_enable(session) || !child_word[session / 2][62]) begin
          continue;
        end
        nodes[0] = SESSION_BASE + session;
        nodes[1] = SUBSCRIBER_BASE + session / 2;
        nodes[2] = (session / 2) / SUBSCRIBERS_PER_GROUP;
        if (!group_register[nodes[2]][3][4] || recently_changed(nodes[0], now) || recently_changed(nodes[2], now)) begin
          continue;
        end
        open = 1;
        foreach (nodes[i]) begin
          if (committed[nodes[i]].tokens(now) < SURE_TOKENS || peak[nodes[i]].tokens(now) < SURE_TOKENS) begin
            open = 0;
          end
        end
        if (open) begin
          return session;
        end
      end
      return -1;
    endfunction

    // Tick of the slice's timestamp, which starts at timestamp_start with
    // each core reset. The slice leaves the reset a few cycles after the
    // pin, so its count can trail this by a tick.
    function bit [23:0] timestamp(longint now);
      return 24'(longint'(timestamp_start) + (now - restarted_at) / TICK_CYCLES);
    endfunction

    function bit recently_changed(int n, longint now);
      return now - changed_at[n] < 1024;
    endfunction

    // Bind the node's bucket to its current rates
    function void bind_node(int n, longint now, int settle);
      bit [63:0] word;
      if (n < SUBSCRIBER_BASE) begin
        committed[n].set_rate(int'(group_register[n][0][21:0]), int'(group_register[n][2][9:0]), now, settle);
        peak[n].set_rate(int'(group_register[n][1][21:0]), int'(group_register[n][2][19:10]), now, settle);
        return;
      end
      if (n < SESSION_BASE) begin
        if (!child_known[n - SUBSCRIBER_BASE]) begin
          return;
        end
        word = profile_word[child_word[n - SUBSCRIBER_BASE][7:0]];
      end
      else begin
        if (!child_known[(n - SESSION_BASE) / 2]) begin
          return;
        end
        word = profile_word[session_profile(n - SESSION_BASE)];
      end
      committed[n].set_rate(int'(word[21:0]), int'(word[53:44]), now, settle);
      peak[n].set_rate(int'(word[43:22]), int'(word[63:54]), now, settle);
    endfunction

    function void write_group(int g, int index, bit [31:0] value, longint now, int settle);
      group_register[g][index] = value;
      group_known[g][index] = 1;
      changed_at[g] = now;
      bind_node(g, now, settle);
    endfunction

    function void write_profile(int p, bit [63:0] word, longint now, int settle);
      profile_word[p] = word;
      profile_known[p] = 1;
      for (int s = 0; s < SUBSCRIBERS; s++) begin
        if (!child_known[s]) begin
          continue;
        end
        if (child_word[s][7:0] == p) begin
          bind_node(SUBSCRIBER_BASE + s, now, settle);
        end
        if (child_word[s][15:8] == p) begin
          bind_node(SESSION_BASE + 2 * s, now, settle);
        end
        if (child_word[s][23:16] == p) begin
          bind_node(SESSION_BASE + 2 * s + 1, now, settle);
        end
      end
    endfunction

    function void write_child(int s, bit [63:0] word, longint now, int settle);
      child_word[s] = word;
      child_known[s] = 1;
      changed_at[SUBSCRIBER_BASE + s] = now;
      changed_at[SESSION_BASE + 2 * s] = now;
      changed_at[SESSION_BASE + 2 * s + 1] = now;
      bind_node(SUBSCRIBER_BASE + s, now, settle);
      bind_node(SESSION_BASE + 2 * s, now, settle);
      bind_node(SESSION_BASE + 2 * s + 1, now, settle);
    endfunction

    // Restart every node and group at zero tokens, as after the sweep. The
    // shaper's state after a core reset is not specified, so it restarts full,
    // which only loosens its envelope.
    function void restart(longint now);
      restarted_at = now;
      for (int n = 0; n < NODES; n++) begin
        committed[n].restart(0, now);
        peak[n].restart(0, now);
      end
      shaper.restart_full(now);
    endfunction
  endclass

  // Credit resynchronization of one port
  localparam int MAC_IDLE = 0;
  localparam int MAC_DROPPING = 1;
  localparam int MAC_ADDING = 2;

  // Scoreboard of the whole block
  class hqs_scoreboard;
    hqs_port_model ports [PORTS];
    int errors;
    int error_limit;
    longint window;
    longint draw_window;
    int settle;
    bit resync_active;
    bit discarding;
    longint discarded_records;
    longint credit [PORTS];
    int commands_at_zero [PORTS];
    int mac_state [PORTS];
    longint mac_end_at [PORTS];
    longint dropped_words [PORTS];
    longint total_commands;
    longint total_records;

    function new();
      for (int p = 0; p < PORTS; p++) begin
        ports[p] = new(p);
        credit[p] = 0;
        commands_at_zero[p] = 0;
        mac_state[p] = MAC_IDLE;
        mac_end_at[p] = -1;
        dropped_words[p] = 0;
      end
      errors = 0;
      error_limit = 40;
      window = 64;
      draw_window = 64;
      settle = 128;
      resync_active = 0;
      discarding = 0;
      discarded_records = 0;
      total_commands = 0;
      total_records = 0;
    endfunction

    function void fail(longint now, string message);
      errors++;
      if (errors <= error_limit) begin
        $display("CHECK FAILED cycle %0d: %s", now, message);
      end
    endfunction

    // Core reset: backlog, buckets, credit and shaper state are lost
    function void core_reset(longint now);
      resync_active = 1;
      discarding = 1;
      for (int p = 0; p < PORTS; p++) begin
        ports[p].clear_backlog();
        credit[p] = 0;
        commands_at_zero[p] = 0;
        mac_state[p] = MAC_IDLE;
      end
    endfunction

    function void core_release(longint now);
      for (int p = 0; p < PORTS; p++) begin
        ports[p].restart(now);
      end
    endfunction

    // Configuration reset: the top registers clear
    function void configuration_reset(longint now);
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p].enabled) begin
          ports[p].enable_changed_at = now;
        end
        ports[p].enabled = 0;
        set_port_rate(p, '0, '0, now);
      end
    endfunction

    function void set_port_enable(bit [5:0] mask, longint now);
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p].enabled != mask[p]) begin
          ports[p].enable_changed_at = now;
        end
        ports[p].enabled = mask[p];
      end
    endfunction

    function void set_port_rate(int p, bit [21:0] rate, bit [9:0] burst, longint now);
      ports[p].shaper_rate = rate;
      ports[p].shaper_burst = burst;
      ports[p].shaper.set_rate(int'(rate), int'(burst), now, settle);
    endfunction

    // One record taken at the boundary
    function void record(longint now, bit [31:0] data);
      int kind;
      int port;
      int session;
      int class_index;
      int length;
      int key;
      kind = int'(data[31:30]);
      port = int'(data[29:27]);
      session = int'(data[26:16]);
      class_index = int'(data[15:14]);
      length = int'(data[13:0]);
      case (kind)
        1: begin
          if (resync_active && discarding) begin
            discarding = 0;
          end
          return;
        end
        2: begin
          if (resync_active && !discarding) begin
            resync_active = 0;
          end
          return;
        end
        3: return;
        default: ;
      endcase
      if (port >= PORTS || session >= SESSIONS) begin
        return;
      end
      if (resync_active && discarding) begin
        discarded_records++;
        return;
      end
      key = session * CLASSES + class_index;
      if (ports[port].backlog[key]) begin
        fail(now, $sformatf("bench sent a record for port %0d session %0d class %0d while it was backlogged",
                            port, session, class_index));
      end
      ports[port].set_backlog(key, length, now);
      total_records++;
    endfunction

    // One credit word taken at the boundary. During a resynchronization the
    // words before the first zero word are dropped and the second zero word
    // ends it.
    function void credit_word(longint now, int port, int value);
      case (mac_state[port])
        MAC_DROPPING: begin
          if (value == 0) begin
            mac_state[port] = MAC_ADDING;
          end
          else begin
            dropped_words[port]++;
          end
          return;
        end
        MAC_ADDING: begin
          if (value == 0) begin
            mac_state[port] = MAC_IDLE;
            mac_end_at[port] = now;
            return;
          end
        end
        default: ;
      endcase
      credit[port] += value;
      if (credit[port] > 0) begin
        commands_at_zero[port] = 0;
      end
    endfunction

    function void mac_resync_start(int port);
      credit[port] = 0;
      commands_at_zero[port] = 0;
      mac_state[port] = MAC_DROPPING;
    endfunction

    // A window of lenience after a change of configuration that the
    // hardware applies at some point between the write's start and its response
    function bit recently(longint changed, longint now);
      return now - changed <= longint'(settle) + window;
    endfunction

    function void charge(hqs_bucket bucket, int length, longint now);
      if (bucket.charge(length, now, window)) begin
        fail(now, bucket.message);
      end
    endfunction

    // One command taken at the boundary
    //
    // Exact: the fields, the lane, the backlog bit and head length of the class,
    // the resynchronization and enables (outside the settling window after a
    // change), the excess weights, the credit floor and in-flight count.
    // Within a tolerance: bucket legality and rate envelopes (see hqs_bucket),
    // the weight-0 class rule (a weighted class must have been backlogged for
    // the draw window before it is counted against the draw), and the
    // preference of the committed pass (an excess command is wrong only while
    // a session whose six buckets hold 16 KB has waited the window).
    function void command(longint now, int lane, bit [47:0] data, bit mac_resync);
      int port;
      int session;
      int class_index;
      int length;
      int pass;
      int subscriber;
      int group;
      int key;
      int sub_node;
      int session_node;
      hqs_port_model pm;

      port = int'(data[47:45]);
      session = int'(data[44:34]);
      class_index = int'(data[33:32]);
      length = int'(data[31:18]);
      pass = int'(data[17]);
      subscriber = int'(data[16:7]);
      group = int'(data[6:3]);
      total_commands++;

      // Check the fields
      if (port >= PORTS) begin
        fail(now, $sformatf("command with port %0d on lane %0d", port, lane));
        return;
      end
      if (port / 2 != lane) begin
        fail(now, $sformatf("command of port %0d on lane %0d", port, lane));
      end
      if (data[2:0] != 3'b000) begin
        fail(now, $sformatf("command bits [2:0] are %0d", data[2:0]));
      end
      if (session >= SESSIONS) begin
        fail(now, $sformatf("command for port %0d session %0d out of range", port, session));
        return;
      end
      if (subscriber != session / 2 || group != subscriber / SUBSCRIBERS_PER_GROUP) begin
        fail(now, $sformatf("command for port %0d session %0d names subscriber %0d group %0d",
                            port, session, subscriber, group));
      end
      pm = ports[port];
      key = session * CLASSES + class_index;
      sub_node = SUBSCRIBER_BASE + session / 2;
      session_node = SESSION_BASE + session;
      group = (session / 2) / SUBSCRIBERS_PER_GROUP;

      // Check the backlog bit and the head length
      if (!pm.backlog[key]) begin
        fail(now, $sformatf("command for port %0d session %0d class %0d, which is not backlogged",
                            port, session, class_index));
      end
      else if (pm.head[key] != length) begin
        fail(now, $sformatf("command for port %0d session %0d class %0d charged %0d bytes, head is %0d",
                            port, session, class_index, length, pm.head[key]));
      end
      // Count the draws made while every weighted class of the session was
      // backlogged long enough to be drawn, which the lottery alone sets
      if (pm.all_weighted_due(session, class_index, now)) begin
        pm.full_draws[key]++;
      end
      pm.clear_key(key);

      // Check resynchronization and enables
      if (resync_active) begin
        fail(now, $sformatf("command for port %0d before the resynchronization end marker", port));
      end
      if (mac_resync || mac_state[port] != MAC_IDLE) begin
        fail(now, $sformatf("command for port %0d during its MAC resynchronization", port));
      end
      if (!pm.enabled && !recently(pm.enable_changed_at, now)) begin
        fail(now, $sformatf("command for port %0d, which is not enabled", port));
      end
      if (!pm.session_configured(session)) begin
        fail(now, $sformatf("command for port %0d session %0d, which was never configured", port, session));
        return;
      end
      if (!recently(pm.changed_at[session_node], now) && !recently(pm.changed_at[group], now)) begin
        if (!pm.session_enable(session) || !pm.child_word[session / 2][62]
            || !pm.group_register[group][3][4]) begin
          fail(now, $sformatf("command for port %0d session %0d, which is disabled", port, session));
        end
        if (pass == 1 && (pm.session_weight(session) == 0 || pm.child_word[session / 2][29:26] == 0
                          || pm.group_register[group][3][3:0] == 0)) begin
          fail(now, $sformatf("excess command for port %0d session %0d with an excess weight of 0",
                              port, session));
        end
      end
      if (pass == 1 && pm.expect_committed_only) begin
        fail(now, $sformatf("excess command for port %0d session %0d where no committed bucket can close",
                            port, session));
      end
      if (pass == 1) begin
        int waiting;
        waiting = pm.surely_committed(now, window);
        if (waiting >= 0) begin
          fail(now, $sformatf("excess command for port %0d session %0d while session %0d was committed-eligible",
                              port, session, waiting));
        end
      end

      // Check the class draw
      if (!recently(pm.changed_at[session_node], now) && pm.class_weight(session, class_index) == 0) begin
        for (int c = 0; c < CLASSES; c++) begin
          int other;
          other = session * CLASSES + c;
          if (c != class_index && pm.backlog[other] && pm.class_weight(session, c) > 0
              && now - pm.since[other] > draw_window) begin
            fail(now, $sformatf("port %0d session %0d class %0d of weight 0 drawn while class %0d was backlogged",
                                port, session, class_index, c));
            break;
          end
        end
      end

      // Charge the buckets
      if (pass == 0) begin
        charge(pm.committed[session_node], length, now);
        charge(pm.committed[sub_node], length, now);
        charge(pm.committed[group], length, now);
      end
      charge(pm.peak[session_node], length, now);
      charge(pm.peak[sub_node], length, now);
      charge(pm.peak[group], length, now);
      if (pm.shaper_rate != 0) begin
        charge(pm.shaper, length, now);
      end

      // Check the credit count. Of at most seven commands in flight, the
      // first is charged while the count is still above zero.
      if (credit[port] <= 0) begin
        commands_at_zero[port]++;
        if (commands_at_zero[port] >= CREDIT_INFLIGHT) begin
          fail(now, $sformatf("port %0d: %0d commands while its credit was %0d", port,
                              commands_at_zero[port], credit[port]));
        end
      end
      credit[port] -= length;
      if (credit[port] < CREDIT_FLOOR) begin
        fail(now, $sformatf("port %0d credit %0d below %0d", port, credit[port], CREDIT_FLOOR));
      end

      // Count
      pm.commands++;
      pm.excess_commands += pass;
      pm.bytes += length;
      pm.session_commands[session]++;
      pm.session_bytes[session] += length;
      pm.session_last[session] = now;
      pm.class_commands[key]++;
    endfunction

    // Backlogged classes older than the bound, among enabled sessions. A
    // class waits from its record or from the enable of its port, whichever
    // is later, because a disabled port takes no request.
    function int starved(longint now, longint bound);
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p].enabled) begin
          continue;
        end
        foreach (ports[p].active[k]) begin
          int session;
          longint waited;
          waited = now - (ports[p].since[k] > ports[p].enable_changed_at ? ports[p].since[k]
                                                                         : ports[p].enable_changed_at);
          if (waited <= bound) begin
            continue;
          end
          session = k / CLASSES;
          if (ports[p].session_configured(session) && ports[p].session_enable(session)
              && ports[p].class_weight(session, k % CLASSES) > 0) begin
            count++;
            if (count <= 4) begin
              fail(now, $sformatf("port %0d session %0d class %0d waited %0d cycles (backlogged for %0d)", p,
                                  session, k % CLASSES, waited, now - ports[p].since[k]));
            end
          end
        end
      end
      return count;
    endfunction

    function int backlogged();
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++) begin
        count += ports[p].active.num();
      end
      return count;
    endfunction
  endclass

endpackage
