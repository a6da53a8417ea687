// Command merge: three lanes of two slices

module hqs_cmd_merge (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [5:0]    slice_valid,
  output logic [5:0]    slice_ready,
  input  logic [6*42-1:0] slice_data,
  output logic [5:0]    charge_valid,
  output logic [6*14-1:0] charge_length,
  output logic [2:0]    qm_cmd_valid,
  input  logic [2:0]    qm_cmd_ready,
  output logic [143:0]  qm_cmd_data
);

  // Slice commands arrive as bits [44:3] of the command word
  localparam int unsigned LENGTH_LOW = 15;

  logic [5:0]      push;
  logic [5:0]      pop;
  logic [5:0][1:0] count;
  logic [5:0][41:0] head_entry;
  logic [5:0][41:0] tail_entry;

  // Queue two commands per slice
  for (genvar s = 0; s < 6; s++) begin : g_queue
    logic [41:0] in_data;

    assign in_data        = slice_data[s*42 +: 42];
    assign slice_ready[s] = count[s] != 2'd2;
    assign push[s]        = slice_valid[s] & slice_ready[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[s] <= '0;
      end
      else begin
        count[s] <= count[s] + {1'b0, push[s]} - {1'b0, pop[s]};
      end
    end

    always_ff @(posedge clk) begin
      if (pop[s]) begin
        if (count[s] == 2'd2) begin
          head_entry[s] <= tail_entry[s];
        end
        else if (push[s]) begin
          head_entry[s] <= in_data;
        end
      end
      else if (push[s]) begin
        if (count[s] == 2'd0) begin
          head_entry[s] <= in_data;
        end
        else begin
          tail_entry[s] <= in_data;
        end
      end
    end

    // Charge the port as the command enters its queue
    assign charge_valid[s]            = push[s];
    assign charge_length[s*14 +: 14]  = in_data[LENGTH_LOW +: 14];
  end

  // Serve each lane's two queues in turn
  for (genvar k = 0; k < 3; k++) begin : g_lane
    logic        load;
    logic        has_even;
    logic        has_odd;
    logic        grant_odd;
    logic        last_odd;
    logic        from_odd;
    logic [41:0] lane_data;

    assign has_even   = count[2*k] != 2'd0;
    assign has_odd    = count[2*k+1] != 2'd0;
    assign grant_odd  = has_odd & (~has_even | ~last_odd);
    assign pop[2*k]   = load & has_even & ~grant_odd;
    assign pop[2*k+1] = load & grant_odd;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_odd <= 1'b0;
      end
      else if (load & (has_even | has_odd)) begin
        last_odd <= grant_odd;
      end
    end

    // Keep qm_cmd_ready away from the queues behind a registered output stage
    hqs_bus_stage #(
      .WIDTH (43),
      .SKID  (1'b1)
    ) u_output (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (has_even | has_odd),
      .in_ready  (load),
      .in_data   ({grant_odd, grant_odd ? head_entry[2*k+1] : head_entry[2*k]}),
      .out_valid (qm_cmd_valid[k]),
      .out_ready (qm_cmd_ready[k]),
      .out_data  ({from_odd, lane_data})
    );

    // Fill the port field
    assign qm_cmd_data[48*k +: 48] = {2'(k), from_odd, lane_data, 3'd0};
  end

endmodule
