// Port level: credit, port shaper and decision requests

module hqs_port_level #(
  parameter int unsigned PORTS = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                decision_phase,
  input  logic [PORTS-1:0]    port_enable,
  input  logic [PORTS*22-1:0] port_rate,
  input  logic [PORTS*10-1:0] port_burst,
  input  logic                qm_resync,
  input  logic [PORTS-1:0]    credit_valid,
  input  logic [PORTS*16-1:0] credit_data,
  input  logic [PORTS-1:0]    charge_valid,
  input  logic [PORTS*14-1:0] charge_length,
  input  logic [PORTS-1:0]    slice_req_ready,
  input  logic [PORTS-1:0]    command_staged,
  output logic [PORTS-1:0]    request,
  output logic [PORTS-1:0]    credit_resync,
  output logic [PORTS*24-1:0] credit_count
);

  // Token counts carry 18 integer and 12 fraction bits
  localparam int unsigned TOKEN_BITS = 30;

  logic [3:0] tick_count;
  logic       tick;

  // Count ticks of 16 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
    end
    else begin
      tick_count <= tick_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
    end
    else begin
      tick <= tick_count == 4'd14;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                         enable_copy;
    logic [21:0]                  rate_copy;
    logic [9:0]                   burst_copy;
    logic signed [23:0]           credit;
    logic signed [23:0]           credit_next;
    logic                         resync;
    logic                         resync_counting;
    logic signed [TOKEN_BITS-1:0] tokens;
    logic signed [TOKEN_BITS-1:0] token_sum;
    logic signed [TOKEN_BITS-1:0] token_cap;
    logic signed [TOKEN_BITS+1:0] token_excess;
    logic [21:0]                  refill;
    logic [25:0]                  charge;
    logic                         shaper_on;
    logic                         shaper_open;
    logic                         credit_positive;
    logic                         eligible;

    // Copy the port registers into the core clock
    always_ff @(posedge clk) begin
      enable_copy <= port_enable[p];
      rate_copy   <= port_rate[p*22 +: 22];
      burst_copy  <= port_burst[p*10 +: 10];
    end

    // Count credit: returns add, commands subtract
    always_comb begin
      credit_next = credit;
      if (credit_valid[p] && (!resync || resync_counting)) begin
        credit_next = credit_next + $signed({8'd0, credit_data[p*16 +: 16]});
      end
      if (charge_valid[p]) begin
        credit_next = credit_next - $signed({10'd0, charge_length[p*14 +: 14]});
      end
    end

    // Frame the MAC resynchronization by two zero words. Returns ahead of
    // the first are dropped, because the MAC's whole-buffer answer replaces
    // them; the second ends the resynchronization.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= '0;
        resync <= 1'b1;
        resync_counting <= 1'b0;
      end
      else begin
        credit <= credit_next;
        if (resync && credit_valid[p] && credit_data[p*16 +: 16] == 16'd0) begin
          resync <= !resync_counting;
          resync_counting <= !resync_counting;
        end
      end
    end

    // Refill by the rate each tick, charge each command, cap at the burst
    assign shaper_on = rate_copy != 22'd0;
    assign refill    = tick ? rate_copy : 22'd0;
    assign charge    = charge_valid[p] ? {charge_length[p*14 +: 14], 12'd0} : 26'd0;
    assign token_sum = tokens
                     + $signed({8'd0, refill})
                     - $signed({4'd0, charge});
    assign token_cap = $signed({2'd0, burst_copy, 18'd0});

    // Compare against the cap in parallel with the sum, not after it
    assign token_excess = $signed({{2{tokens[TOKEN_BITS-1]}}, tokens})
                        + $signed({10'd0, refill})
                        - $signed({6'd0, charge})
                        - $signed({4'd0, burst_copy, 18'd0});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tokens <= '0;
      end
      else if (!shaper_on) begin
        tokens <= '0;
      end
      else if (!token_excess[TOKEN_BITS+1] && token_excess != '0) begin
        tokens <= token_cap;
      end
      else begin
        tokens <= token_sum;
      end
    end

    assign shaper_open     = ~tokens[TOKEN_BITS-1];
    assign credit_positive = ~credit[23] & (credit != '0);

    // Hold requests while the command bus stage holds a command, because
    // such a command is not yet charged. With the slice's own limit of six
    // decisions and queued commands, at most seven commands of the port are
    // then unseen by the count.
    assign eligible        = enable_copy & credit_positive & shaper_open & ~qm_resync & ~resync
                           & slice_req_ready[p] & ~command_staged[p];

    // Request in the even phase only
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request[p] <= 1'b0;
      end
      else begin
        request[p] <= ~decision_phase & eligible;
      end
    end

    assign credit_resync[p]          = resync;
    assign credit_count[p*24 +: 24]  = credit;
  end

endmodule
