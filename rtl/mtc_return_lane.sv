module mtc_return_lane #(
  parameter  int INPUTS = 4,
  parameter  int WIDTH  = 737,
  parameter  int GROUPS = 4,
  localparam int GROUP_W = (WIDTH + GROUPS - 1) / GROUPS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [INPUTS-1:0]             select_next,
  input  logic [INPUTS-1:0]             in_valid,
  input  logic [INPUTS-1:0][WIDTH-1:0]  in_payload,
  output logic                          pending,
  output logic                          out_valid,
  output logic [WIDTH-1:0]              out_payload
);

  logic [GROUPS-1:0][INPUTS-1:0] select;
  logic [WIDTH-1:0]              merged;
  logic                          payload_clk;

  // The merge is selected by the registered grant, which allows at most one input, and
  // the select register is copied so that each copy drives one group of bits. An input's
  // valid bit only decides the lane's valid bit, because it arrives late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= {GROUPS{select_next}};
    end
  end

  always_comb begin
    merged = '0;
    for (int b = 0; b < WIDTH; b++) begin
      for (int i = 0; i < INPUTS; i++) begin
        merged[b] = merged[b] | (in_payload[i][b] & select[b / GROUP_W][i]);
      end
    end
  end

  assign pending = |select[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |(select[0] & in_valid);
    end
  end

  mtc_clock_gate u_gate (
    .clk        (clk),
    .enable     (pending),
    .test_enable(scan_en),
    .gated_clk  (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    out_payload <= merged;
  end

endmodule
