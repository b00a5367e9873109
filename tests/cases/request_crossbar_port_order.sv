module mtc_request_crossbar
  import mtc_pkg::*;
#(
  parameter  int NUM_SLICES     = 8,
  parameter  int LOOKUP_CREDITS = 12,
  localparam int SEL_W          = $clog2(NUM_SLICES),
  localparam int CREDIT_W       = $clog2(LOOKUP_CREDITS + 1)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [PORTS-1:0]                    port_valid,
  input  logic [PORTS-1:0][KEY_W-1:0]         port_hash,
  input  logic [PORTS-1:0][RAY_W-1:0]         port_tag,
  output logic [PORTS-1:0]                    port_pop,
  input  logic [NUM_SLICES-1:0]               credit_return,
  output logic [NUM_SLICES-1:0][PORTS-1:0]    lane_valid,
  output logic [1:0][PORTS-1:0][KEY_W-1:0]    lane_hash,
  output logic [1:0][PORTS-1:0][RAY_W-1:0]    lane_tag,
  output logic                                idle
);

  logic [NUM_SLICES-1:0][CREDIT_W-1:0] credit;
  logic [NUM_SLICES-1:0][CREDIT_W-1:0] taken;
  logic [NUM_SLICES-1:0]               returned;
  logic [NUM_SLICES-1:0][CREDIT_W:0]   usable;
  logic [NUM_SLICES-1:0][PORTS-1:0]    lane_valid_next;
  logic [PORTS-1:0][NUM_SLICES-1:0]    want;
  logic [PORTS-1:0][NUM_SLICES-1:0][1:0] ahead;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        want[p][s] = port_valid[p] && port_hash[p][SEL_W-1:0] == SEL_W'(s);
      end
    end
  end

  // credits are taken in port order: a port goes when its slice has more credits than
  // the lower ports asking for it, so it never passes a lower port blocked on that slice
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        ahead[p][s] = '0;
        for (int q = 0; q < p; q++) begin
          ahead[p][s] = ahead[p][s] + 2'(want[q][s]);
        end
      end
    end
  end

  // a credit returned last cycle is usable now; the sum comes from registers, beside the slice decode
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      usable[s] = (CREDIT_W+1)'(credit[s]) + (CREDIT_W+1)'(returned[s]);
    end
  end

  always_comb begin
    taken = '0;
    port_pop = '0;
    lane_valid_next = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (want[p][s] && usable[s] > (CREDIT_W+1)'(ahead[p][s])) begin
          port_pop[p] = 1'b1;
          lane_valid_next[s][p] = 1'b1;
          taken[s] = taken[s] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {NUM_SLICES{CREDIT_W'(LOOKUP_CREDITS)}};
      returned <= '0;
      lane_valid <= '0;
      idle <= 1'b0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        credit[s] <= credit[s] - taken[s] + CREDIT_W'(returned[s]);
      end
      returned <= credit_return;
      lane_valid <= lane_valid_next;
      idle <= lane_valid_next == '0;
    end
  end

  // head lane registers, one copy for the mid station's registers of each half
  for (genvar p = 0; p < PORTS; p++) begin : gen_lane
    logic                  lane_clk;
    logic [1:0][KEY_W-1:0] hash_q;
    logic [1:0][RAY_W-1:0] tag_q;

    mtc_clock_gate u_gate (
      .clk        (clk),
      .enable     (port_pop[p]),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      hash_q <= {2{port_hash[p]}};
      tag_q <= {2{port_tag[p]}};
    end

    for (genvar h = 0; h < 2; h++) begin : gen_half
      assign lane_hash[h][p] = hash_q[h];
      assign lane_tag[h][p] = tag_q[h];
    end
  end

endmodule
