module mtc_return_lane #(
  parameter int INPUTS = 4,
  parameter int WIDTH  = 737
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [INPUTS-1:0]             in_valid,
  input  logic [INPUTS-1:0][WIDTH-1:0]  in_payload,
  output logic                          out_valid,
  output logic [WIDTH-1:0]              out_payload
);

  logic             any_valid;
  logic [WIDTH-1:0] merged;
  logic             payload_clk;

  // and-or merge, the grants allow at most one valid input
  always_comb begin
    merged = '0;
    for (int i = 0; i < INPUTS; i++) begin
      merged = merged | (in_payload[i] & {WIDTH{in_valid[i]}});
    end
  end

  assign any_valid = |in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= any_valid;
    end
  end

  mtc_clock_gate u_gate (
    .clk        (clk),
    .enable     (any_valid),
    .test_enable(scan_en),
    .gated_clk  (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    out_payload <= merged;
  end

endmodule
