// Node-state banks

module hqs_node_state #(
  parameter int SUBSCRIBERS = 128,
  parameter int QUANTUM_SHIFT = 8,
  localparam int SUBSCRIBER_BITS = $clog2(SUBSCRIBERS),
  localparam int SESSION_BITS = SUBSCRIBER_BITS + 1,
  localparam int MACROS = (SUBSCRIBERS + 511) / 512,
  localparam int MACRO_BITS = (MACROS > 1) ? $clog2(MACROS) : 1
) (
  input  logic                       clk,
  input  logic [23:0]                now,

  // clearing sweep
  input  logic                       sweep_active,
  input  logic [7:0]                 sweep_address,

  // decision read of a subscriber and both its sessions
  input  logic                       node_read,
  input  logic [SUBSCRIBER_BITS-1:0] node_read_subscriber,
  output logic [63:0]                subscriber_low,
  output logic [47:0]                subscriber_high,
  output logic [63:0]                first_low,
  output logic [55:0]                first_high,
  output logic [63:0]                second_low,
  output logic [55:0]                second_high,

  // decision write-back
  input  logic                       subscriber_write,
  input  logic [SUBSCRIBER_BITS-1:0] subscriber_write_index,
  input  logic [63:0]                subscriber_write_low,
  input  logic [47:0]                subscriber_write_high,
  input  logic                       session_write,
  input  logic [SESSION_BITS-1:0]    session_write_index,
  input  logic [63:0]                session_write_low,

  // event intake access to the session high words
  input  logic                       head_request,
  input  logic                       head_write,
  input  logic [SESSION_BITS-1:0]    head_session,
  input  logic [55:0]                head_write_data,
  output logic                       head_grant,
  output logic [55:0]                head_read_data,

  // event intake read of the next record's word, in a cycle of a head write
  input  logic                       ahead_request,
  input  logic [SESSION_BITS-1:0]    ahead_session,
  output logic                       ahead_grant
);

  logic [5:0]  low_enable;
  logic [5:0]  low_write;
  logic [7:0]  low_address [6];
  logic [63:0] low_write_data [6];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] low_read_data [6];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  high_enable;
  logic [5:0]  high_write;
  logic [7:0]  high_address [6];
  logic [63:0] high_write_data [6];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] high_read_data [6];
  /* verilator lint_on UNUSEDSIGNAL */

  logic [2:0]  read_subscriber_bank;
  logic [2:0]  read_first_bank;
  logic [2:0]  read_second_bank;
  logic [2:0]  write_subscriber_bank;
  logic [2:0]  write_session_bank;
  logic [2:0]  head_bank;
  logic [2:0]  ahead_bank;
  logic [5:0]  decision_high_busy;
  logic [7:0]  read_address;
  logic [7:0]  subscriber_write_address;
  logic [7:0]  session_write_address;
  logic [7:0]  head_address;
  logic [7:0]  ahead_address;
  logic [MACRO_BITS-1:0] read_macro;
  logic [MACRO_BITS-1:0] subscriber_write_macro;
  logic [MACRO_BITS-1:0] session_write_macro;
  logic [MACRO_BITS-1:0] head_macro;
  logic [MACRO_BITS-1:0] ahead_macro;
  logic [MACRO_BITS-1:0] low_macro [6];
  logic [MACRO_BITS-1:0] high_macro [6];

  assign read_address = 8'(node_read_subscriber[SUBSCRIBER_BITS-1:1]);
  assign subscriber_write_address = 8'(subscriber_write_index[SUBSCRIBER_BITS-1:1]);
  assign session_write_address = 8'(session_write_index[SESSION_BITS-1:2]);
  assign head_address = 8'(head_session[SESSION_BITS-1:2]);
  assign ahead_address = 8'(ahead_session[SESSION_BITS-1:2]);

  // Word a of a bank sits in macro a >> 8 at address a[7:0]
  assign read_macro = MACRO_BITS'(node_read_subscriber >> 9);
  assign subscriber_write_macro = MACRO_BITS'(subscriber_write_index >> 9);
  assign session_write_macro = MACRO_BITS'(session_write_index >> 10);
  assign head_macro = MACRO_BITS'(head_session >> 10);
  assign ahead_macro = MACRO_BITS'(ahead_session >> 10);

  // Subscriber s sits in bank s[0], session t in bank 2 + t[1:0]
  assign read_subscriber_bank = {2'd0, node_read_subscriber[0]};
  assign read_first_bank = {1'b0, node_read_subscriber[0], 1'b0} + 3'd2;
  assign read_second_bank = {1'b0, node_read_subscriber[0], 1'b1} + 3'd2;
  assign write_subscriber_bank = {2'd0, subscriber_write_index[0]};
  assign write_session_bank = {1'b0, session_write_index[1:0]} + 3'd2;
  assign head_bank = {1'b0, head_session[1:0]} + 3'd2;
  assign ahead_bank = {1'b0, ahead_session[1:0]} + 3'd2;

  always_comb begin
    decision_high_busy = '0;
    if (node_read) begin
      decision_high_busy[read_first_bank] = 1'b1;
      decision_high_busy[read_second_bank] = 1'b1;
    end
  end

  // Head words take the cycles that the decisions leave free
  assign head_grant = head_request && !sweep_active && !decision_high_busy[head_bank];
  assign ahead_grant = ahead_request && !sweep_active && !decision_high_busy[ahead_bank];

  // Port schedule of the twelve macros
  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      low_enable[bank] = 1'b0;
      low_write[bank] = 1'b0;
      low_address[bank] = read_address;
      low_write_data[bank] = '0;
      high_enable[bank] = 1'b0;
      high_write[bank] = 1'b0;
      high_address[bank] = read_address;
      high_write_data[bank] = '0;
      low_macro[bank] = read_macro;
      high_macro[bank] = read_macro;
    end

    if (sweep_active) begin
      for (int bank = 0; bank < 6; bank++) begin
        low_enable[bank] = 1'b1;
        low_write[bank] = 1'b1;
        low_address[bank] = sweep_address;
        low_write_data[bank] = {4'd0, now, 36'd0};
      end
      // Start every excess deficit at the quantum of weight 1, so that the
      // first pick of a node is served, where a deficit of 0 would pass it
      for (int bank = 0; bank < 2; bank++) begin
        high_enable[bank] = 1'b1;
        high_write[bank] = 1'b1;
        high_address[bank] = sweep_address;
        high_write_data[bank] = {16'd0, {3{16'd1 << QUANTUM_SHIFT}}};
      end
    end
    else begin
      if (node_read) begin
        low_enable[read_subscriber_bank] = 1'b1;
        high_enable[read_subscriber_bank] = 1'b1;
        low_enable[read_first_bank] = 1'b1;
        high_enable[read_first_bank] = 1'b1;
        low_enable[read_second_bank] = 1'b1;
        high_enable[read_second_bank] = 1'b1;
      end
      if (subscriber_write) begin
        low_enable[write_subscriber_bank] = 1'b1;
        low_write[write_subscriber_bank] = 1'b1;
        low_address[write_subscriber_bank] = subscriber_write_address;
        low_write_data[write_subscriber_bank] = subscriber_write_low;
        high_enable[write_subscriber_bank] = 1'b1;
        high_write[write_subscriber_bank] = 1'b1;
        high_address[write_subscriber_bank] = subscriber_write_address;
        high_write_data[write_subscriber_bank] = {16'd0, subscriber_write_high};
        low_macro[write_subscriber_bank] = subscriber_write_macro;
        high_macro[write_subscriber_bank] = subscriber_write_macro;
      end
      if (session_write) begin
        low_enable[write_session_bank] = 1'b1;
        low_write[write_session_bank] = 1'b1;
        low_address[write_session_bank] = session_write_address;
        low_write_data[write_session_bank] = session_write_low;
        low_macro[write_session_bank] = session_write_macro;
      end
      if (head_grant) begin
        high_enable[head_bank] = 1'b1;
        high_write[head_bank] = head_write;
        high_address[head_bank] = head_address;
        high_write_data[head_bank] = {8'd0, head_write_data};
        high_macro[head_bank] = head_macro;
      end
      if (ahead_grant) begin
        high_enable[ahead_bank] = 1'b1;
        high_address[ahead_bank] = ahead_address;
        high_macro[ahead_bank] = ahead_macro;
      end
    end
  end

  // Macro 0 of every bank; a bank of more than 256 words takes deeper
  // macros below. The sweep writes all macros of a bank at once.
  logic [5:0][MACROS-1:0] low_select;
  logic [5:0][MACROS-1:0] high_select;
  logic [63:0]            low_data [6][MACROS];
  logic [63:0]            high_data [6][MACROS];

  for (genvar bank = 0; bank < 6; bank++) begin : g_select
    for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
      assign low_select[bank][macro] = (MACROS == 1) || sweep_active || (low_macro[bank] == MACRO_BITS'(macro));
      assign high_select[bank][macro] = (MACROS == 1) || sweep_active || (high_macro[bank] == MACRO_BITS'(macro));
    end
  end

  hqs_sram_256x64 u_low_0 (
    .clk        (clk),
    .enable     (low_enable[0] && low_select[0][0]),
    .write      (low_write[0]),
    .address    (low_address[0]),
    .write_data (low_write_data[0]),
    .read_data  (low_data[0][0])
  );

  hqs_sram_256x64 u_high_0 (
    .clk        (clk),
    .enable     (high_enable[0] && high_select[0][0]),
    .write      (high_write[0]),
    .address    (high_address[0]),
    .write_data (high_write_data[0]),
    .read_data  (high_data[0][0])
  );

  hqs_sram_256x64 u_low_1 (
    .clk        (clk),
    .enable     (low_enable[1] && low_select[1][0]),
    .write      (low_write[1]),
    .address    (low_address[1]),
    .write_data (low_write_data[1]),
    .read_data  (low_data[1][0])
  );

  hqs_sram_256x64 u_high_1 (
    .clk        (clk),
    .enable     (high_enable[1] && high_select[1][0]),
    .write      (high_write[1]),
    .address    (high_address[1]),
    .write_data (high_write_data[1]),
    .read_data  (high_data[1][0])
  );

  hqs_sram_256x64 u_low_2 (
    .clk        (clk),
    .enable     (low_enable[2] && low_select[2][0]),
    .write      (low_write[2]),
    .address    (low_address[2]),
    .write_data (low_write_data[2]),
    .read_data  (low_data[2][0])
  );

  hqs_sram_256x64 u_high_2 (
    .clk        (clk),
    .enable     (high_enable[2] && high_select[2][0]),
    .write      (high_write[2]),
    .address    (high_address[2]),
    .write_data (high_write_data[2]),
    .read_data  (high_data[2][0])
  );

  hqs_sram_256x64 u_low_3 (
    .clk        (clk),
    .enable     (low_enable[3] && low_select[3][0]),
    .write      (low_write[3]),
    .address    (low_address[3]),
    .write_data (low_write_data[3]),
    .read_data  (low_data[3][0])
  );

  hqs_sram_256x64 u_high_3 (
    .clk        (clk),
    .enable     (high_enable[3] && high_select[3][0]),
    .write      (high_write[3]),
    .address    (high_address[3]),
    .write_data (high_write_data[3]),
    .read_data  (high_data[3][0])
  );

  hqs_sram_256x64 u_low_4 (
    .clk        (clk),
    .enable     (low_enable[4] && low_select[4][0]),
    .write      (low_write[4]),
    .address    (low_address[4]),
    .write_data (low_write_data[4]),
    .read_data  (low_data[4][0])
  );

  hqs_sram_256x64 u_high_4 (
    .clk        (clk),
    .enable     (high_enable[4] && high_select[4][0]),
    .write      (high_write[4]),
    .address    (high_address[4]),
    .write_data (high_write_data[4]),
    .read_data  (high_data[4][0])
  );

  hqs_sram_256x64 u_low_5 (
    .clk        (clk),
    .enable     (low_enable[5] && low_select[5][0]),
    .write      (low_write[5]),
    .address    (low_address[5]),
    .write_data (low_write_data[5]),
    .read_data  (low_data[5][0])
  );

  hqs_sram_256x64 u_high_5 (
    .clk        (clk),
    .enable     (high_enable[5] && high_select[5][0]),
    .write      (high_write[5]),
    .address    (high_address[5]),
    .write_data (high_write_data[5]),
    .read_data  (high_data[5][0])
  );

  for (genvar macro = 1; macro < MACROS; macro++) begin : g_depth
    for (genvar bank = 0; bank < 6; bank++) begin : g_bank
      hqs_sram_256x64 u_low (
        .clk        (clk),
        .enable     (low_enable[bank] && low_select[bank][macro]),
        .write      (low_write[bank]),
        .address    (low_address[bank]),
        .write_data (low_write_data[bank]),
        .read_data  (low_data[bank][macro])
      );

      hqs_sram_256x64 u_high (
        .clk        (clk),
        .enable     (high_enable[bank] && high_select[bank][macro]),
        .write      (high_write[bank]),
        .address    (high_address[bank]),
        .write_data (high_write_data[bank]),
        .read_data  (high_data[bank][macro])
      );
    end
  end

  // Route the read data by the macros of the cycle before
  logic [63:0] head_data [6];

  if (MACROS == 1) begin : g_single
    for (genvar bank = 0; bank < 6; bank++) begin : g_bank
      assign low_read_data[bank] = low_data[bank][0];
      assign high_read_data[bank] = high_data[bank][0];
      assign head_data[bank] = high_data[bank][0];
    end
  end
  else begin : g_deep
    logic [MACRO_BITS-1:0] read_macro_held;
    logic [MACRO_BITS-1:0] head_macro_held;

    always_ff @(posedge clk) begin
      read_macro_held <= read_macro;
      head_macro_held <= ahead_grant ? ahead_macro : head_macro;
    end

    for (genvar bank = 0; bank < 6; bank++) begin : g_bank
      assign low_read_data[bank] = low_data[bank][read_macro_held];
      assign high_read_data[bank] = high_data[bank][read_macro_held];
      assign head_data[bank] = high_data[bank][head_macro_held];
    end
  end

  // Route the read data by the banks of the cycle before
  logic       read_parity;
  logic [2:0] head_read_bank;

  always_ff @(posedge clk) begin
    read_parity <= node_read_subscriber[0];
    head_read_bank <= ahead_grant ? ahead_bank : head_bank;
  end

  // The free bits of the high words are written as zero and not read
  assign subscriber_low = read_parity ? low_read_data[1] : low_read_data[0];
  assign subscriber_high = read_parity ? high_read_data[1][47:0] : high_read_data[0][47:0];
  assign first_low = read_parity ? low_read_data[4] : low_read_data[2];
  assign first_high = read_parity ? high_read_data[4][55:0] : high_read_data[2][55:0];
  assign second_low = read_parity ? low_read_data[5] : low_read_data[3];
  assign second_high = read_parity ? high_read_data[5][55:0] : high_read_data[3][55:0];
  always_comb begin
    case (head_read_bank)
      3'd2: head_read_data = head_data[2][55:0];
      3'd3: head_read_data = head_data[3][55:0];
      3'd4: head_read_data = head_data[4][55:0];
      default: head_read_data = head_data[5][55:0];
    endcase
  end

endmodule
