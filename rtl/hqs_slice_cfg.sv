// Slice configuration access

module hqs_slice_cfg #(
  parameter int SUBSCRIBERS = 128,
  localparam int SUBSCRIBER_BITS = $clog2(SUBSCRIBERS),
  localparam int NODE_BITS = $clog2(3 * SUBSCRIBERS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sweep_active,
  input  logic                  park_refused,

  input  logic                  cfg_req_valid,
  output logic                  cfg_req_ready,
  input  logic                  cfg_req_write,
  input  logic [14:0]           cfg_req_addr,
  input  logic [31:0]           cfg_req_wdata,
  input  logic [3:0]            cfg_req_tag,
  output logic                  cfg_rsp_valid,
  output logic [31:0]           cfg_rsp_data,
  output logic                  cfg_rsp_error,
  output logic [3:0]            cfg_rsp_tag,

  // table accesses through decision slots
  output logic                  slot_pending,
  output logic [1:0]            slot_kind,
  output logic                  slot_write,
  output logic [NODE_BITS-1:0]  slot_index,
  output logic [63:0]           slot_data,
  input  logic                  slot_start,
  input  logic                  slot_response_valid,
  input  logic [63:0]           slot_response_data,

  // group registers
  output logic [15:0][21:0]     group_committed_rate,
  output logic [15:0][21:0]     group_peak_rate,
  output logic [15:0][19:0]     group_burst,
  output logic [15:0][3:0]      group_weight,
  output logic [15:0]           group_enable,
  output logic                  group_written,
  output logic [3:0]            group_written_index
);

  localparam logic [1:0] KIND_PROFILE = 2'd0;
  localparam logic [1:0] KIND_CHILD = 2'd1;
  localparam logic [1:0] KIND_NODE = 2'd2;

  // Decode the word address
  logic        address_status;
  logic        address_group;
  logic        address_profile;
  logic        address_child;
  logic        address_node;
  logic [3:0]  group_index;
  logic [1:0]  group_field;
  logic [NODE_BITS-1:0] table_index;

  assign address_status = cfg_req_addr == 15'h0000;
  assign address_group = cfg_req_addr[14:6] == 9'h001;
  assign address_profile = cfg_req_addr[14:9] == 6'h08;
  assign address_child = (cfg_req_addr[14:12] == 3'h2) && (cfg_req_addr[11:1] < 11'(SUBSCRIBERS));
  assign address_node = (cfg_req_addr[14:13] == 2'h2) && (cfg_req_addr[12:1] < 12'(3 * SUBSCRIBERS));
  assign group_index = cfg_req_addr[5:2];
  assign group_field = cfg_req_addr[1:0];
  assign table_index = cfg_req_addr[NODE_BITS:1];

  logic busy;
  logic accepted;
  logic table_access;
  logic staging_write;
  logic [31:0] staging;

  assign cfg_req_ready = rst_n && !busy;
  assign accepted = cfg_req_valid && cfg_req_ready;
  assign table_access = address_profile || address_child || address_node;
  assign staging_write = cfg_req_write && !cfg_req_addr[0];

  // Hold the low half of a 64-bit write until its high half arrives
  always_ff @(posedge clk) begin
    if (accepted && table_access && staging_write) begin
      staging <= cfg_req_wdata;
    end
  end

  // Group registers keep their values through reset
  always_ff @(posedge clk) begin
    if (accepted && address_group && cfg_req_write) begin
      case (group_field)
        2'd0: group_committed_rate[group_index] <= cfg_req_wdata[21:0];
        2'd1: group_peak_rate[group_index] <= cfg_req_wdata[21:0];
        2'd2: group_burst[group_index] <= cfg_req_wdata[19:0];
        default: begin
          group_weight[group_index] <= cfg_req_wdata[3:0];
          group_enable[group_index] <= cfg_req_wdata[4];
        end
      endcase
    end
  end

  // Tell the group shaper which group was written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_written <= 1'b0;
    end
    else begin
      group_written <= accepted && address_group && cfg_req_write;
    end
    group_written_index <= group_index;
  end

  // Start a slot for every table read and every high-half write
  logic       slot_upper;
  logic [3:0] tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot_pending <= 1'b0;
    end
    else begin
      if (accepted && table_access && !staging_write) begin
        busy <= 1'b1;
        slot_pending <= 1'b1;
      end
      else if (slot_start) begin
        slot_pending <= 1'b0;
      end
      else if (slot_response_valid) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      tag <= cfg_req_tag;
      slot_upper <= cfg_req_addr[0];
      slot_write <= cfg_req_write;
      slot_data <= {cfg_req_wdata, staging};
      slot_index <= table_index;
      if (address_profile) begin
        slot_kind <= KIND_PROFILE;
      end
      else if (address_child) begin
        slot_kind <= KIND_CHILD;
      end
      else begin
        slot_kind <= KIND_NODE;
      end
    end
  end

  // Respond to registers at once and to tables when their slot returns
  logic [31:0] register_data;
  logic        overflow;

  always_comb begin
    register_data = '0;
    if (address_status) begin
      register_data = {30'd0, overflow, sweep_active};
    end
    else if (address_group) begin
      case (group_field)
        2'd0: register_data = {10'd0, group_committed_rate[group_index]};
        2'd1: register_data = {10'd0, group_peak_rate[group_index]};
        2'd2: register_data = {12'd0, group_burst[group_index]};
        default: register_data = {27'd0, group_enable[group_index], group_weight[group_index]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end
    else if (park_refused) begin
      overflow <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
    end
    else begin
      cfg_rsp_valid <= (accepted && (!table_access || staging_write)) || slot_response_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_response_valid) begin
      cfg_rsp_data <= slot_upper ? slot_response_data[63:32] : slot_response_data[31:0];
      cfg_rsp_error <= 1'b0;
      cfg_rsp_tag <= tag;
    end
    else begin
      cfg_rsp_data <= (address_status || address_group) && !cfg_req_write ? register_data : 32'd0;
      cfg_rsp_error <= !(address_status || address_group || table_access);
      cfg_rsp_tag <= cfg_req_tag;
    end
  end

endmodule
