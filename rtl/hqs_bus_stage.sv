// Registered valid/ready bus stage

module hqs_bus_stage #(
  parameter int unsigned WIDTH = 32,
  parameter bit          SKID  = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  if (SKID) begin : g_full_rate
    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             stalled;

    assign in_ready = ~skid_valid;
    assign stalled  = out_valid & ~out_ready;

    // Park a word in the skid register while the output stalls
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid  <= 1'b0;
        skid_valid <= 1'b0;
      end
      else if (stalled) begin
        skid_valid <= skid_valid | in_valid;
      end
      else begin
        out_valid  <= skid_valid | in_valid;
        skid_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (stalled) begin
        if (in_valid & ~skid_valid) begin
          skid_data <= in_data;
        end
      end
      else if (skid_valid) begin
        out_data <= skid_data;
      end
      else if (in_valid) begin
        out_data <= in_data;
      end
    end
  end
  else begin : g_half_rate
    assign in_ready = ~out_valid;

    // Hold one word until it is taken
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end
      else if (out_valid) begin
        out_valid <= ~out_ready;
      end
      else begin
        out_valid <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid & ~out_valid) begin
        out_data <= in_data;
      end
    end
  end

endmodule
