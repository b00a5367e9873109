module mtc_return_arbiter
  import mtc_pkg::*;
#(
  parameter  int NUM_SLICES = 8,
  parameter  int COUNT_W    = 4,
  localparam int UPPER      = NUM_SLICES / 2,
  localparam int SEL_W      = $clog2(NUM_SLICES)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [NUM_SLICES-1:0][PORTS-1:0] ret_req,
  output logic [NUM_SLICES-1:0][PORTS-1:0] ret_grant,
  output logic                             idle
);

  logic [NUM_SLICES-1:0][PORTS-1:0][COUNT_W-1:0] count;
  logic [NUM_SLICES-1:0][PORTS-1:0]              eligible;
  logic [SEL_W-1:0]                              first;
  logic [NUM_SLICES-1:0][PORTS-1:0]              rotated;
  logic [NUM_SLICES-1:0][PORTS-1:0]              rotated_match;
  logic [NUM_SLICES-1:0][PORTS-1:0]              proposal_next;
  logic [NUM_SLICES-1:0][PORTS-1:0]              proposal;
  logic [NUM_SLICES-1:0][PORTS-1:0]              new_match;
  logic [NUM_SLICES-1:0][PORTS-1:0]              match;
  logic [PORTS-1:0]                              port_free;
  logic [NUM_SLICES-1:0]                         slice_free;
  logic [PORTS-1:0]                              port_open;
  logic [NUM_SLICES-1:0][PORTS-1:0]              grant;
  logic [UPPER-1:0][PORTS-1:0]                   grant_late;

  // the matching is proposed one cycle ahead from the registered counts. A count of
  // one that is proposed now will be empty next cycle, so it may not be proposed again.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        eligible[s][p] = count[s][p] > COUNT_W'(1) || (count[s][p] == COUNT_W'(1) && !proposal[s][p]);
      end
    end
  end

  // wrapped wavefront, slice "first" leads the first diagonal and cells of one
  // diagonal never share a slice or a port
  always_comb begin
    for (int i = 0; i < NUM_SLICES; i++) begin
      rotated[i] = eligible[SEL_W'(i) + first];
    end
    port_free = '1;
    slice_free = '1;
    rotated_match = '0;
    for (int d = 0; d < NUM_SLICES; d++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (rotated[(p + d) % NUM_SLICES][p] && port_free[p] && slice_free[(p + d) % NUM_SLICES]) begin
          rotated_match[(p + d) % NUM_SLICES][p] = 1'b1;
          port_free[p] = 1'b0;
          slice_free[(p + d) % NUM_SLICES] = 1'b0;
        end
      end
    end
    proposal_next = '0;
    for (int i = 0; i < NUM_SLICES; i++) begin
      proposal_next[SEL_W'(i) + first] = rotated_match[i];
    end
  end

  // pulses of this cycle take the ports and slices that the proposal left free. They
  // arrive late from the slices, so they only pass this short stage.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_open[p] = 1'b1;
      for (int s = 0; s < NUM_SLICES; s++) begin
        port_open[p] = port_open[p] & !proposal[s][p];
      end
    end
    new_match = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (ret_req[s][p] && proposal[s] == '0 && port_open[p]) begin
          new_match[s][p] = 1'b1;
          port_open[p] = 1'b0;
        end
      end
    end
    match = proposal | new_match;
  end

  // pending counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      first <= '0;
      proposal <= '0;
      grant <= '0;
      grant_late <= '0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (ret_req[s][p] && !match[s][p]) begin
            count[s][p] <= count[s][p] + 1'b1;
          end else if (!ret_req[s][p] && match[s][p]) begin
            count[s][p] <= count[s][p] - 1'b1;
          end
        end
      end
      first <= first + 1'b1;
      proposal <= proposal_next;
      grant <= match;
      grant_late <= grant[UPPER-1:0];
    end
  end

  // the upper half is granted one cycle later for the same head slot
  assign ret_grant = {grant[NUM_SLICES-1:UPPER], grant_late};

  assign idle = count == '0 && proposal == '0 && grant == '0 && grant_late == '0;

endmodule
