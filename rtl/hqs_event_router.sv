// Backlog event router

module hqs_event_router #(
  parameter int SUBSCRIBERS = 128
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          slices_ready,
  input  logic [1:0]    qm_event_valid,
  output logic [1:0]    qm_event_ready,
  input  logic [127:0]  qm_event_data,
  output logic          qm_resync,
  output logic [5:0]    record_valid,
  input  logic [5:0]    record_ready,
  output logic [6*27-1:0] record_data
);

  localparam int unsigned DEPTH    = 16;
  localparam int unsigned SESSIONS = 2 * SUBSCRIBERS;

  localparam logic [1:0] KIND_BACKLOG = 2'd0;
  localparam logic [1:0] KIND_START   = 2'd1;
  localparam logic [1:0] KIND_END     = 2'd2;

  logic [1:0]        word_valid;
  logic [1:0][63:0]  word_data;
  logic [3:0][31:0]  record;
  logic [3:0]        present;
  logic [3:0]        started_before;
  logic              started_after;
  logic [3:0]        start_hit;
  logic [3:0]        end_hit;
  logic [3:0]        apply;
  logic              started;
  logic [5:0][3:0]   route_hit;
  logic [5:0][3:0]   routed_hit;
  logic [3:0][26:0]  routed_data;
  logic [5:0][5:0]   reserved;
  logic [5:0]        room_one;
  logic [5:0]        room_two;

  // Register the words at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end
    else begin
      word_valid <= qm_event_valid & qm_event_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (qm_event_valid[i] & qm_event_ready[i]) begin
        word_data[i] <= qm_event_data[64*i +: 64];
      end
    end
  end

  // Split into records in the order taken
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      record[r]  = word_data[r / 2][32 * (r % 2) +: 32];
      present[r] = word_valid[r / 2];
    end
  end

  // Walk the markers in record order
  always_comb begin
    started_after = started;
    for (int r = 0; r < 4; r++) begin
      started_before[r] = started_after;
      start_hit[r]      = present[r] & (record[r][31:30] == KIND_START);
      end_hit[r]        = present[r] & (record[r][31:30] == KIND_END) & qm_resync & started_before[r];
      apply[r]          = present[r] & (record[r][31:30] == KIND_BACKLOG) & (record[r][29:27] < 3'd6)
                        & (32'(record[r][26:16]) < SESSIONS) & (~qm_resync | started_before[r]);
      started_after     = started_after | (qm_resync & start_hit[r]);
    end
  end

  // Note the reset of the cycle before
  logic running;

  always_ff @(posedge clk) begin
    running <= rst_n;
  end

  // A reset that meets qm_resync high drops it for its first cycle and raises
  // it again, so the queue manager sees a new rising edge and starts a new stream.
  // The stream under way would otherwise end in an end marker that is ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qm_resync <= ~(running & qm_resync);
      started   <= 1'b0;
    end
    else if (!running) begin
      qm_resync <= 1'b1;
      started   <= 1'b0;
    end
    else if (qm_resync) begin
      qm_resync <= ~|end_hit;
      started   <= started_after & ~|end_hit;
    end
  end

  // Register each slice's share of the records
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      for (int r = 0; r < 4; r++) begin
        route_hit[s][r] = apply[r] & (record[r][29:27] == 3'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      routed_hit <= '0;
    end
    else begin
      routed_hit <= route_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (apply[r]) begin
        routed_data[r] <= record[r][26:0];
      end
    end
  end

  // Queue records per slice, up to four in and one out a cycle
  for (genvar s = 0; s < 6; s++) begin : g_queue
    logic [DEPTH-1:0][26:0]     entry;
    logic [$clog2(DEPTH)-1:0]   head;
    logic [$clog2(DEPTH)-1:0]   tail;
    logic [$clog2(DEPTH):0]     count;
    logic [3:0]                 hit;
    logic [3:0][2:0]            offset;
    logic [2:0]                 push_count;
    logic [2:0]                 incoming;
    logic                       pop;

    always_comb begin
      push_count = '0;
      incoming   = '0;
      for (int r = 0; r < 4; r++) begin
        hit[r]     = routed_hit[s][r];
        offset[r]  = push_count;
        push_count = push_count + {2'd0, hit[r]};
        incoming   = incoming + {2'd0, present[r] & (record[r][31:30] == KIND_BACKLOG)
                                     & (record[r][29:27] == 3'(s))};
      end
    end

    assign pop             = record_valid[s] & record_ready[s];
    assign record_valid[s] = count != '0;
    assign record_data[s*27 +: 27] = entry[head];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head  <= '0;
        tail  <= '0;
        count <= '0;
      end
      else begin
        head  <= head + {3'd0, pop};
        tail  <= tail + {1'b0, push_count};
        count <= count + {2'd0, push_count} - {4'd0, pop};
      end
    end

    always_ff @(posedge clk) begin
      for (int r = 0; r < 4; r++) begin
        if (hit[r]) begin
          entry[tail + {1'b0, offset[r]}] <= routed_data[r];
        end
      end
    end

    // Reserve room for every record that may already be on its way
    assign reserved[s] = {1'b0, count} + {3'd0, push_count} + {3'd0, incoming}
                       + {4'd0, qm_event_ready[0], 1'b0} + {4'd0, qm_event_ready[1], 1'b0};
    assign room_one[s] = reserved[s] + 6'd2 <= 6'(DEPTH);
    assign room_two[s] = reserved[s] + 6'd4 <= 6'(DEPTH);
  end

  // Take a word only when every queue has room for all of its records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qm_event_ready <= '0;
    end
    else begin
      qm_event_ready[0] <= slices_ready & (&room_one);
      qm_event_ready[1] <= slices_ready & (&room_two);
    end
  end

endmodule
