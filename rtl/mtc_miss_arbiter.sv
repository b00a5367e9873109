module mtc_miss_arbiter
  import mtc_pkg::*;
#(
  parameter  int NUM_SLICES  = 8,
  parameter  int QUEUE_DEPTH = 8,
  localparam int UPPER       = NUM_SLICES / 2,
  localparam int LOWER       = NUM_SLICES - UPPER,
  localparam int SEL_W       = $clog2(NUM_SLICES),
  localparam int COUNT_W     = $clog2(MISS_ENTRIES + 1),
  localparam int CREDIT_W    = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [NUM_SLICES-1:0] miss_req,
  input  logic                  queue_pop,
  output logic [NUM_SLICES-1:0] miss_grant,
  output logic [LOWER:0]        arrival_select
);

  logic [NUM_SLICES-1:0][COUNT_W-1:0]  count;
  logic [NUM_SLICES-1:0]               requested;
  logic [NUM_SLICES-1:0]               pending;
  logic [NUM_SLICES-1:0]               after_last;
  logic [NUM_SLICES-1:0]               pick;
  logic [SEL_W-1:0]                    pick_index;
  logic [SEL_W-1:0]                    last;
  logic [CREDIT_W-1:0]                 credit;
  logic [CREDIT_W-1:0]                 credit_left;
  logic [NUM_SLICES-1:0]               grant;
  logic [NUM_SLICES-1:UPPER]           grant_wait;
  logic [NUM_SLICES-1:UPPER]           grant_late;
  logic [2:0]                          upper_granted;
  logic [LOWER-1:0]                    lower_granted;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      pending[s] = count[s] != '0;
      after_last[s] = pending[s] && SEL_W'(s) > last;
    end
  end

  // round robin from the slice after the last one granted
  always_comb begin
    pick = '0;
    pick_index = '0;
    for (int s = NUM_SLICES - 1; s >= 0; s--) begin
      if (pending[s]) begin
        pick = '0;
        pick[s] = 1'b1;
        pick_index = SEL_W'(s);
      end
    end
    for (int s = NUM_SLICES - 1; s >= 0; s--) begin
      if (after_last[s]) begin
        pick = '0;
        pick[s] = 1'b1;
        pick_index = SEL_W'(s);
      end
    end
    if (credit == '0) begin
      pick = '0;
    end
  end

  // credits are the free places of the miss queue, taken at the grant
  // The queue's pop follows miss_ready, an input that comes late in the
  // cycle, so it only selects between two counts that are ready before it.
  assign credit_left = credit - CREDIT_W'(pick != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      requested <= '0;
      last <= '0;
      credit <= CREDIT_W'(QUEUE_DEPTH);
      grant <= '0;
      grant_wait <= '0;
      grant_late <= '0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        count[s] <= count[s] + COUNT_W'(requested[s]) - COUNT_W'(pick[s]);
      end
      requested <= miss_req;
      if (pick != '0) begin
        last <= pick_index;
      end
      credit <= queue_pop ? credit_left + CREDIT_W'(1) : credit_left;
      grant <= pick;
      grant_wait <= grant[NUM_SLICES-1:UPPER];
      grant_late <= grant_wait;
    end
  end

  // the lower half waits two cycles, matching the mid station's two registers on the
  // upper half's grant and miss, so every miss reaches the queue five cycles after its grant
  assign miss_grant = {grant_late, grant[UPPER-1:0]};

  // Queue input selects, from the grants, for the cycle in which each miss arrives: the
  // upper half's merged register (index LOWER) or a lower slice. The slices' valid bits
  // only decide whether a miss was sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_granted <= '0;
      lower_granted <= '0;
      arrival_select <= '0;
    end else begin
      upper_granted <= {upper_granted[1:0], grant[UPPER-1:0] != '0};
      lower_granted <= grant_late;
      arrival_select <= {upper_granted[2], lower_granted};
    end
  end

endmodule
