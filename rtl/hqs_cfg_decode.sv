// Configuration decode and top registers

module hqs_cfg_decode (
  input  logic          clk_cfg,
  input  logic          axi_reset_n,
  input  logic          clk,
  input  logic          rst_n,

  input  logic          access_valid,
  input  logic          access_write,
  input  logic [19:2]   access_addr,
  input  logic [31:0]   access_wdata,
  output logic          access_done,
  output logic [31:0]   access_rdata,
  output logic          access_error,

  output logic [5:0]    port_enable,
  output logic [6*22-1:0] port_rate,
  output logic [6*10-1:0] port_burst,

  input  logic          qm_resync,
  input  logic [5:0]    mac_credit_resync,
  input  logic [5:0]    slice_sweep,
  input  logic          core_reset,
  input  logic [6*24-1:0] port_credit,

  output logic [5:0]    cfg_req_valid,
  input  logic [5:0]    cfg_req_ready,
  output logic          cfg_req_write,
  output logic [14:0]   cfg_req_addr,
  output logic [31:0]   cfg_req_wdata,
  output logic [3:0]    cfg_req_tag,
  input  logic [5:0]    cfg_rsp_valid,
  input  logic [6*32-1:0] cfg_rsp_data,
  input  logic [5:0]    cfg_rsp_error,
  input  logic [6*4-1:0]  cfg_rsp_tag
);

  localparam logic [31:0] BLOCK_ID = 32'h4851_5301;

  localparam logic [1:0] BRIDGE_IDLE  = 2'd0;
  localparam logic [1:0] BRIDGE_ISSUE = 2'd1;
  localparam logic [1:0] BRIDGE_WAIT  = 2'd2;
  localparam logic [1:0] BRIDGE_DONE  = 2'd3;

  logic [2:0]   region;
  logic [14:0]  word;
  logic         top_access;
  logic         slice_access;
  logic [2:0]   port_index;
  logic [1:0]   port_field;
  logic         port_word;
  logic [31:0]  top_rdata;
  logic         top_mapped;
  logic         top_writable;
  logic [13:0]  status_copy;
  logic [6*24-1:0] credit_copy;

  logic [1:0]   bridge_state;
  logic [2:0]   bridge_target;
  logic [31:0]  bridge_rdata;
  logic         bridge_error;
  logic         bridge_request;
  logic         bridge_hold;
  logic         response_match;

  // Decode the word address
  assign region       = access_addr[19:17];
  assign word         = access_addr[16:2];
  assign top_access   = region == 3'd0;
  assign slice_access = (region != 3'd0) & (region != 3'd7);
  assign port_word    = (word[14:6] == '0) & (word[5:2] >= 4'd4) & (word[5:2] <= 4'd9);
  assign port_index   = 3'(word[5:2] - 4'd4);
  assign port_field   = word[1:0];

  // Port registers sit at word 16 + 4p + field, for ports 0 to 5
  always_comb begin
    top_rdata    = '0;
    top_mapped   = 1'b0;
    top_writable = 1'b0;
    if (word == 15'd0) begin
      top_rdata  = BLOCK_ID;
      top_mapped = 1'b1;
    end
    else if (word == 15'd1) begin
      top_rdata    = {26'd0, port_enable};
      top_mapped   = 1'b1;
      top_writable = 1'b1;
    end
    else if (word == 15'd2) begin
      top_rdata  = {18'd0, status_copy};
      top_mapped = 1'b1;
    end
    else if (port_word && port_field != 2'd3) begin
      top_mapped   = 1'b1;
      top_writable = port_field != 2'd2;
      for (int p = 0; p < 6; p++) begin
        if (port_index == 3'(p)) begin
          case (port_field)
            2'd0:    top_rdata = {10'd0, port_rate[22 * p +: 22]};
            2'd1:    top_rdata = {22'd0, port_burst[10 * p +: 10]};
            default: top_rdata = {{8{credit_copy[24 * p + 23]}}, credit_copy[24 * p +: 24]};
          endcase
        end
      end
    end
  end

  // Answer top accesses at once, slice accesses when the core side holds a response
  always_comb begin
    access_done  = 1'b0;
    access_rdata = '0;
    access_error = 1'b1;
    if (top_access) begin
      access_done  = access_valid;
      access_rdata = top_mapped ? top_rdata : 32'd0;
      access_error = ~top_mapped;
    end
    else if (slice_access) begin
      access_done  = access_valid & (bridge_state == BRIDGE_DONE);
      access_rdata = bridge_error ? 32'd0 : bridge_rdata;
      access_error = bridge_error;
    end
    else begin
      access_done = access_valid;
    end
  end

  // Write the top registers
  always_ff @(posedge clk_cfg) begin
    if (!axi_reset_n) begin
      port_enable <= '0;
      port_rate   <= '0;
      port_burst  <= '0;
    end
    else if (access_valid & access_write & top_access & top_writable) begin
      if (word == 15'd1) begin
        port_enable <= access_wdata[5:0];
      end
      for (int p = 0; p < 6; p++) begin
        if (port_word && port_index == 3'(p) && port_field == 2'd0) begin
          port_rate[22 * p +: 22] <= access_wdata[21:0];
        end
        if (port_word && port_index == 3'(p) && port_field == 2'd1) begin
          port_burst[10 * p +: 10] <= access_wdata[9:0];
        end
      end
    end
  end

  // Copy the status into the configuration side once a cycle
  always_ff @(posedge clk) begin
    status_copy <= {core_reset, slice_sweep, mac_credit_resync, qm_resync};
    credit_copy <= port_credit;
  end

  // The slice request is a level from the configuration side. The core side takes it
  // once, answers by holding BRIDGE_DONE, and returns to idle when the level drops, so
  // a withdrawn access (either reset) abandons the slice access and its late response.
  assign bridge_request = access_valid & slice_access & ~bridge_hold;

  // Hold the bridge after a core reset until access_valid is low with the core
  // ready. The slave fails an access only two clk_cfg edges after core_ready
  // falls, and a bridge out of a short reset would otherwise start it again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_hold <= 1'b1;
    end
    else if (!access_valid && !core_reset) begin
      bridge_hold <= 1'b0;
    end
  end

  logic [31:0] target_data;
  logic        target_error;

  always_comb begin
    response_match = 1'b0;
    target_data    = cfg_rsp_data[31:0];
    target_error   = cfg_rsp_error[0];
    for (int s = 0; s < 6; s++) begin
      if (bridge_target == 3'(s)) begin
        response_match = cfg_rsp_valid[s] & (cfg_rsp_tag[4 * s +: 4] == cfg_req_tag);
        target_data    = cfg_rsp_data[32 * s +: 32];
        target_error   = cfg_rsp_error[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_state <= BRIDGE_IDLE;
      cfg_req_tag  <= '0;
    end
    else begin
      case (bridge_state)
        BRIDGE_IDLE: begin
          if (bridge_request) begin
            bridge_state <= BRIDGE_ISSUE;
            cfg_req_tag  <= cfg_req_tag + 4'd1;
          end
        end
        BRIDGE_ISSUE: begin
          if (!bridge_request) begin
            bridge_state <= BRIDGE_IDLE;
          end
          else if (|(cfg_req_ready & cfg_req_valid)) begin
            bridge_state <= BRIDGE_WAIT;
          end
        end
        BRIDGE_WAIT: begin
          if (!bridge_request) begin
            bridge_state <= BRIDGE_IDLE;
          end
          else if (response_match) begin
            bridge_state <= BRIDGE_DONE;
          end
        end
        default: begin
          if (!bridge_request) begin
            bridge_state <= BRIDGE_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the request and the response
  always_ff @(posedge clk) begin
    if (bridge_state == BRIDGE_IDLE && bridge_request) begin
      bridge_target <= region - 3'd1;
      cfg_req_write <= access_write;
      cfg_req_addr  <= word;
      cfg_req_wdata <= access_wdata;
    end
    if (bridge_state == BRIDGE_WAIT && response_match) begin
      bridge_rdata <= target_data;
      bridge_error <= target_error;
    end
  end

  for (genvar s = 0; s < 6; s++) begin : g_request
    assign cfg_req_valid[s] = (bridge_state == BRIDGE_ISSUE) & (bridge_target == 3'(s));
  end

endmodule
