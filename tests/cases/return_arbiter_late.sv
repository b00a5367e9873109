module mtc_return_arbiter
  import mtc_pkg::*;
#(
  parameter  int NUM_SLICES = 8,
  parameter  int COUNT_W    = 4,
  localparam int UPPER      = NUM_SLICES / 2,
  localparam int LOWER      = NUM_SLICES - UPPER,
  localparam int SEL_W      = $clog2(NUM_SLICES)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [NUM_SLICES-1:0][PORTS-1:0] ret_req,
  output logic [NUM_SLICES-1:0][PORTS-1:0] ret_grant,
  output logic [LOWER-1:0][PORTS-1:0]      lower_select_next,
  output logic [PORTS-1:0][UPPER:0]        head_select,
  output logic                             idle
);

  logic [NUM_SLICES-1:0][PORTS-1:0][COUNT_W-1:0] count;
  logic [NUM_SLICES-1:0][PORTS-1:0][COUNT_W-1:0] count_next;
  logic [NUM_SLICES-1:0][PORTS-1:0][2:0]         level_rotated;
  logic [NUM_SLICES-1:0][PORTS-1:0]              request_q;
  logic [NUM_SLICES-1:0][PORTS-1:0]              eligible;
  logic [SEL_W-1:0]                              first;
  logic [NUM_SLICES-1:0][PORTS-1:0]              rotated_match;
  logic [NUM_SLICES-1:0][PORTS-1:0]              proposal_rotated;
  logic [NUM_SLICES-1:0][PORTS-1:0]              previous_rotated;
  logic [NUM_SLICES-1:0][PORTS-1:0]              proposal;
  logic [NUM_SLICES-1:0]                         slice_open;
  logic [NUM_SLICES-1:0][SEL_W-1:0]              next_slice;
  logic [NUM_SLICES-1:0][PORTS-1:0]              match_shifted;
  logic [NUM_SLICES-1:0][PORTS-1:0]              proposal_shifted;
  logic [NUM_SLICES-1:0][PORTS-1:0]              candidate;
  logic                                          idle_next;
  logic [NUM_SLICES-1:0][PORTS-1:0]              new_match;
  logic [NUM_SLICES-1:0][PORTS-1:0]              match;
  logic [PORTS-1:0]                              port_free;
  logic [NUM_SLICES-1:0]                         slice_free;
  logic [PORTS-1:0]                              port_open;
  logic [NUM_SLICES-1:0][PORTS-1:0]              grant;
  logic [NUM_SLICES-1:0][PORTS-1:0]              grant_late;
  logic [PORTS-1:0]                              lower_granted;

  // level of a count after one step up or down, decoded from the old count so that the
  // late step only selects
  function automatic logic [2:0] level_next(input logic [COUNT_W-1:0] value, input logic up, input logic down);
    logic hold;
    hold = !up && !down;
    return {value > COUNT_W'(3) || (value == COUNT_W'(3) && !down) || (value == COUNT_W'(2) && up),
            (value == COUNT_W'(2) && hold) || (value == COUNT_W'(3) && down) || (value == COUNT_W'(1) && up),
            (value == COUNT_W'(1) && hold) || (value == COUNT_W'(2) && down) || (value == COUNT_W'(0) && up)};
  endfunction

  // The counts take this cycle's pulses and matches one cycle late, from registers, so the
  // pulses from the slices only reach the grant. A count therefore lags the true number
  // pending by one cycle, and a pulse that found no free port becomes eligible a cycle later.
  //
  // The proposal is worked out in a frame rotated by "first". Since first steps by one each
  // cycle, a proposal moves into the next frame by a fixed shift, and only the counts and
  // their pending step pass a rotating multiplexer.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (request_q[s][p] && !grant[s][p]) begin
          count_next[s][p] = count[s][p] + 1'b1;
        end else if (!request_q[s][p] && grant[s][p]) begin
          count_next[s][p] = count[s][p] - 1'b1;
        end else begin
          count_next[s][p] = count[s][p];
        end
      end
    end
  end

  // A count of one may hold the item of last cycle's proposal and one of two may also hold
  // this cycle's, so each outstanding proposal takes one from the lagging count. The rotated
  // counts are kept as levels (three or more, two, one) for a short compare.
  always_comb begin
    for (int i = 0; i < NUM_SLICES; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        eligible[i][p] = level_rotated[i][p][2]
                      || (level_rotated[i][p][1] && !(proposal_rotated[i][p] && previous_rotated[i][p]))
                      || (level_rotated[i][p][0] && !proposal_rotated[i][p] && !previous_rotated[i][p]);
      end
    end
  end

  // wrapped wavefront, slice "first" leads the first diagonal and cells of one
  // diagonal never share a slice or a port
  always_comb begin
    port_free = '1;
    slice_free = '1;
    rotated_match = '0;
    for (int d = 0; d < NUM_SLICES; d++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (eligible[(p + d) % NUM_SLICES][p] && port_free[p] && slice_free[(p + d) % NUM_SLICES]) begin
          rotated_match[(p + d) % NUM_SLICES][p] = 1'b1;
          port_free[p] = 1'b0;
          slice_free[(p + d) % NUM_SLICES] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic [SEL_W-1:0] position;
      position = SEL_W'(s) - first;
      proposal[s] = proposal_rotated[position];
      slice_open[s] = proposal[s] == '0;
    end
  end

  // slice that each rotated cell takes in the next frame, and the proposals moved into it
  always_comb begin
    for (int i = 0; i < NUM_SLICES; i++) begin
      next_slice[i] = SEL_W'(i) + first + 1'b1;
      match_shifted[i] = rotated_match[(i + 1) % NUM_SLICES];
      proposal_shifted[i] = proposal_rotated[(i + 1) % NUM_SLICES];
    end
  end

  // pulses of this cycle take the ports and slices that the proposal left free, the lowest
  // slice first. They arrive late from the slices, so they only pass this short stage,
  // written as a flat priority rather than a chain.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_open[p] = proposal_rotated[0][p] == 1'b0;
      for (int i = 1; i < NUM_SLICES; i++) begin
        port_open[p] = port_open[p] && !proposal_rotated[i][p];
      end
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      candidate[s] = ret_req[s] & {PORTS{slice_open[s]}};
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        logic blocked;
        blocked = 1'b0;
        for (int q = 0; q < s; q++) begin
          blocked = blocked | candidate[q][p];
        end
        new_match[s][p] = candidate[s][p] && port_open[p] && !blocked;
      end
    end
    match = proposal | new_match;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      level_rotated <= '0;
      request_q <= '0;
      first <= '0;
      proposal_rotated <= '0;
      previous_rotated <= '0;
      grant <= '0;
      grant_late <= '0;
    end else begin
      count <= count_next;
      for (int i = 0; i < NUM_SLICES; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          level_rotated[i][p] <= level_next(count[next_slice[i]][p],
                                            request_q[next_slice[i]][p] && !grant[next_slice[i]][p],
                                            !request_q[next_slice[i]][p] && grant[next_slice[i]][p]);
        end
      end
      proposal_rotated <= match_shifted;
      previous_rotated <= proposal_shifted;
      request_q <= ret_req;
      first <= first + 1'b1;
      grant <= match;
      grant_late <= grant;
    end
  end

  // the upper half is granted one cycle later for the same head slot
  assign ret_grant = {grant[NUM_SLICES-1:UPPER], grant_late[UPPER-1:0]};

  // Lane selects, taken from the grants so that the lanes never wait for a slice's valid
  // bit. A lower slice's return is in its output register two cycles after its grant and
  // reaches the head one cycle later, as does an upper slice's. Each lane registers its
  // select one cycle ahead of the data, beside its merge.
  assign lower_select_next = grant_late[NUM_SLICES-1:UPPER];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      lower_granted[p] = 1'b0;
      for (int s = UPPER; s < NUM_SLICES; s++) begin
        lower_granted[p] = lower_granted[p] | grant_late[s][p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < UPPER; s++) begin
          head_select[p][s] <= grant_late[s][p];
        end
        head_select[p][UPPER] <= lower_granted[p];
      end
    end
  end

  // registered, for the status path to the foot
  assign idle_next = count == '0 && request_q == '0 && proposal_rotated == '0 && grant == '0 && grant_late == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= idle_next;
    end
  end

endmodule
