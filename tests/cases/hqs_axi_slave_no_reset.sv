// AXI4-Lite slave, bad input: axi_bvalid left out of the reset

module hqs_axi_slave (
  input  logic        clk_cfg,
  input  logic        axi_reset_n,
  input  logic        core_ready,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [19:2] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [19:2] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        access_valid,
  output logic        access_write,
  output logic [19:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        serving;
  logic        core_up;
  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic [19:2] write_address;
  logic [31:0] write_data;
  logic [19:2] read_address;
  logic        write_pending;
  logic        read_pending;
  logic        prefer_read;
  logic        start_write;

  // Resample the core state so that no core register drives an AXI output
  always_ff @(posedge clk_cfg) begin
    core_up <= core_ready;
  end

  // Open the channels only outside reset, one access of each kind at a time
  assign axi_awready = serving & ~write_address_held & ~axi_bvalid & (core_up | write_data_held);
  assign axi_wready  = serving & ~write_data_held & ~axi_bvalid & (core_up | write_address_held);
  assign axi_arready = serving & ~read_address_held & ~axi_rvalid & core_up;

  assign write_pending = write_address_held & write_data_held;
  assign read_pending  = read_address_held;
  assign start_write   = write_pending & (~read_pending | ~prefer_read);

  assign access_addr  = access_write ? write_address : read_address;
  assign access_wdata = write_data;

  always_ff @(posedge clk_cfg) begin
    if (!axi_reset_n) begin
      serving            <= 1'b0;
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      read_address_held  <= 1'b0;
      axi_rvalid         <= 1'b0;
      access_valid       <= 1'b0;
      prefer_read        <= 1'b0;
    end
    else begin
      serving <= 1'b1;

      // Take addresses and data
      if (axi_awvalid & axi_awready) begin
        write_address_held <= 1'b1;
      end
      if (axi_wvalid & axi_wready) begin
        write_data_held <= 1'b1;
      end
      if (axi_arvalid & axi_arready) begin
        read_address_held <= 1'b1;
      end

      // Retire responses
      if (axi_bvalid & axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      if (axi_rvalid & axi_rready) begin
        axi_rvalid <= 1'b0;
      end

      // Fail everything held while the core is in reset
      if (!core_up) begin
        access_valid <= 1'b0;
        if (write_pending) begin
          axi_bvalid         <= 1'b1;
          write_address_held <= 1'b0;
          write_data_held    <= 1'b0;
        end
        if (read_pending) begin
          axi_rvalid        <= 1'b1;
          read_address_held <= 1'b0;
        end
      end
      else if (access_valid) begin
        if (access_done) begin
          access_valid <= 1'b0;
          prefer_read  <= access_write;
          if (access_write) begin
            axi_bvalid         <= 1'b1;
            write_address_held <= 1'b0;
            write_data_held    <= 1'b0;
          end
          else begin
            axi_rvalid        <= 1'b1;
            read_address_held <= 1'b0;
          end
        end
      end
      else if (write_pending | read_pending) begin
        access_valid <= 1'b1;
      end
    end
  end

  // Latch the channel payloads and the response
  always_ff @(posedge clk_cfg) begin
    if (axi_awvalid & axi_awready) begin
      write_address <= axi_awaddr;
    end
    if (axi_wvalid & axi_wready) begin
      write_data <= axi_wdata;
    end
    if (axi_arvalid & axi_arready) begin
      read_address <= axi_araddr;
    end
    if (!access_valid) begin
      access_write <= start_write;
    end
    if (!core_up) begin
      if (write_pending) begin
        axi_bresp <= RESP_SLVERR;
      end
      if (read_pending) begin
        axi_rresp <= RESP_SLVERR;
        axi_rdata <= '0;
      end
    end
    else if (access_valid & access_done) begin
      if (access_write) begin
        axi_bresp <= access_error ? RESP_SLVERR : RESP_OKAY;
      end
      else begin
        axi_rresp <= access_error ? RESP_SLVERR : RESP_OKAY;
        axi_rdata <= access_rdata;
      end
    end
  end

endmodule
