module mtc_slice_replay #(
  parameter  int WIDTH   = 54,
  parameter  int DEPTH   = 6,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push_waiting,
  input  logic [WIDTH-1:0] waiting_data,
  input  logic             push_ready,
  input  logic [WIDTH-1:0] ready_data,
  input  logic             wake,
  input  logic             pop,
  output logic             available,
  output logic [WIDTH-1:0] head,
  output logic             busy
);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0]            ready;
  logic [COUNT_W-1:0]          count;

  // first ready entry, the queue is kept packed from entry 0
  logic [DEPTH-1:0] first;

  always_comb begin
    first = '0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (ready[slot] && 32'(slot) < 32'(count)) begin
        first = '0;
        first[slot] = 1'b1;
      end
    end
  end

  always_comb begin
    head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head = head | ({WIDTH{first[slot]}} & entries[slot]);
    end
  end

  assign available = |first;
  assign busy      = count != '0;

  // close the gap left by the popped entry, then append the ready push ahead of the waiting one;
  // both places are worked out with and without a pop, which arrives late
  logic                        seen;
  logic [DEPTH-1:0]            at_or_after_first;
  logic [DEPTH-1:0]            after_first;
  logic [DEPTH-1:0][WIDTH-1:0] next_entries;
  logic [DEPTH-1:0]            next_ready;
  logic [DEPTH-1:0]            ready_here;
  logic [DEPTH-1:0]            waiting_here;

  always_comb begin
    seen = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      seen = seen || first[slot];
      at_or_after_first[slot] = seen;
    end
    for (int slot = 0; slot < DEPTH; slot++) begin
      after_first[slot] = pop && at_or_after_first[slot];
      if (slot < DEPTH - 1) begin
        next_entries[slot] = entries[slot+1];
        next_ready[slot]   = ready[slot+1];
      end else begin
        next_entries[slot] = entries[slot];
        next_ready[slot]   = ready[slot];
      end
      if (pop) begin
        ready_here[slot]   = push_ready && 32'(count) == slot + 1;
        waiting_here[slot] = push_waiting && 32'(count) + 32'(push_ready) == slot + 1;
      end else begin
        ready_here[slot]   = push_ready && 32'(count) == slot;
        waiting_here[slot] = push_waiting && 32'(count) + 32'(push_ready) == slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (ready_here[slot]) begin
        entries[slot] <= ready_data;
      end else if (waiting_here[slot]) begin
        entries[slot] <= waiting_data;
      end else if (after_first[slot]) begin
        entries[slot] <= next_entries[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= '0;
      count <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (ready_here[slot]) begin
          ready[slot] <= 1'b1;
        end else if (waiting_here[slot]) begin
          ready[slot] <= wake;
        end else if (after_first[slot]) begin
          ready[slot] <= next_ready[slot] || wake;
        end else begin
          ready[slot] <= ready[slot] || wake;
        end
      end
      count <= count - COUNT_W'(pop) + COUNT_W'(push_ready) + COUNT_W'(push_waiting);
    end
  end

endmodule
