module mtc_bvh_station
  import mtc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [BVH_W-1:0] in_data,
  output logic             out_valid,
  output logic [BVH_W-1:0] out_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  mtc_clock_gate u_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
