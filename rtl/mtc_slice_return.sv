module mtc_slice_return
  import mtc_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              push,
  input  logic [1:0]        push_port,
  input  logic              push_hit,
  input  logic [PARITY_W:0] push_check,
  input  logic [RAY_W-1:0]  push_tag,
  input  logic [DATA_W-1:0] push_data,
  input  logic [PORTS-1:0]  grant,
  output logic              popped,
  output logic              busy,
  output logic [PORTS-1:0]  ret_valid,
  output logic              ret_hit,
  output logic              event_hit,
  output logic [RAY_W-1:0]  ret_tag,
  output logic [DATA_W-1:0] ret_data
);

  localparam int ENTRY_W = 2 + 1 + PARITY_W + 1 + RAY_W + DATA_W;

  logic [DEPTH-1:0]              occupied;
  logic [DEPTH-1:0][DEPTH-1:0]   older;
  logic [DEPTH-1:0][ENTRY_W-1:0] entries;

  // first free entry
  logic [DEPTH-1:0] free_slot;

  always_comb begin
    free_slot = '0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (!occupied[slot]) begin
        free_slot = '0;
        free_slot[slot] = 1'b1;
      end
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry;

    mtc_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && free_slot[slot]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {push_port, push_hit, push_check, push_tag, push_data};
    end

    assign entries[slot] = entry;
  end

  // oldest entry of each port, worked out from registers before the grant selects one
  logic [PORTS-1:0][DEPTH-1:0] oldest_of_port;
  logic [DEPTH-1:0]            oldest;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        oldest_of_port[port][slot] = occupied[slot] && entries[slot][ENTRY_W-1 -: 2] == 2'(port);
        for (int other = 0; other < DEPTH; other++) begin
          if (other != slot && occupied[other] && entries[other][ENTRY_W-1 -: 2] == 2'(port)
              && older[other][slot]) begin
            oldest_of_port[port][slot] = 1'b0;
          end
        end
      end
    end
    oldest = '0;
    for (int port = 0; port < PORTS; port++) begin
      oldest = oldest | ({DEPTH{grant[port]}} & oldest_of_port[port]);
    end
  end

  logic [ENTRY_W-1:0] selected;

  always_comb begin
    selected = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      selected = selected | ({ENTRY_W{oldest[slot]}} & entries[slot]);
    end
  end

  // a hit is good when all its check bits are clear, and a forward always is; worked out for each
  // entry before the select
  logic [DEPTH-1:0] entry_hit;
  logic [DEPTH-1:0] entry_good;
  logic             selected_hit;
  logic             selected_good;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      entry_hit[slot]  = entries[slot][ENTRY_W-3];
      entry_good[slot] = !entry_hit[slot] || entries[slot][DATA_W+RAY_W +: PARITY_W+1] == '0;
    end
  end

  // the spine grants only queued returns, so every grant pops an entry
  assign popped        = |grant;
  assign selected_hit  = |(oldest & entry_hit);
  assign selected_good = |(oldest & entry_good);

  // occupancy and age order
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
      older    <= '0;
    end else begin
      occupied <= (occupied & ~oldest) | (push ? free_slot : '0);
      if (push) begin
        for (int slot = 0; slot < DEPTH; slot++) begin
          if (free_slot[slot]) begin
            older[slot] <= '0;
          end else begin
            older[slot] <= older[slot] | free_slot;
          end
        end
      end
    end
  end

  // return output at the pins
  logic out_clk;

  mtc_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (popped),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid <= '0;
      ret_hit   <= 1'b0;
      event_hit <= 1'b0;
    end else begin
      ret_valid <= grant & {PORTS{selected_good}};
      ret_hit   <= popped && selected_good && selected_hit;
      event_hit <= popped && selected_good && selected_hit;
    end
  end

  always_ff @(posedge out_clk) begin
    ret_tag  <= selected[DATA_W +: RAY_W];
    ret_data <= selected[DATA_W-1:0];
  end

  assign busy = |occupied;

  // Gate-level runs start from random state, so the checks below wait for a
  // reset of eight cycles. The spine's reset pipeline starts random too and
  // can pulse the slice's reset for a few cycles before the real one arrives.
  // Neither register has a load in the netlist, so synthesis drops both.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always_ff @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + 1 : 0;
    if (reset && reset_cycles >= 7) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset && (|grant)) begin
      assert (|oldest);
    end
  end

endmodule
