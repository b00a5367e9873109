module mtc_slice_miss_table
  import mtc_pkg::*;
#(
  localparam int WAITER_W = RAY_W + 2
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               compare,
  input  logic [KEY_W-1:0]                   compare_hash,
  output logic                               match,
  output logic                               match_full,
  output logic                               match_single,
  output logic [MISS_ENTRIES-1:0]            match_entry,
  output logic [WAITER_W-1:0]                match_first,
  output logic [PORTS-1:0]                   match_first_port,
  output logic                               free,
  output logic [MISS_ENTRIES-1:0]            free_entry,
  input  logic                               update_merge,
  input  logic                               update_allocate,
  input  logic                               update_release,
  input  logic [MISS_ENTRIES-1:0]            update_entry,
  input  logic [KEY_W-1:0]                   update_hash,
  input  logic [WAITER_W-1:0]                update_waiter,
  output logic [1:0]                         entry_forwards,
  output logic [(RAYS_PER_ENTRY-1)*WAITER_W-1:0] entry_waiters,
  output logic                               busy
);

  logic [MISS_ENTRIES-1:0]                                   occupied;
  logic [MISS_ENTRIES-1:0][KEY_W-1:0]                        keys;
  logic [MISS_ENTRIES-1:0][2:0]                              counts;
  logic [MISS_ENTRIES-1:0][RAYS_PER_ENTRY-1:0][WAITER_W-1:0] waiters;

  // the previous compare's action is written one edge later, so it is bypassed here
  logic                    allocated_here;
  logic [MISS_ENTRIES-1:0] allocated;
  logic [MISS_ENTRIES-1:0] merged;
  logic [MISS_ENTRIES-1:0] released;

  assign allocated_here = update_allocate && update_hash == compare_hash;
  assign allocated      = update_allocate ? update_entry : '0;
  assign merged         = update_merge ? update_entry : '0;
  assign released       = update_release ? update_entry : '0;

  logic [MISS_ENTRIES-1:0] matched;
  logic [MISS_ENTRIES-1:0] full;
  logic [MISS_ENTRIES-1:0] single;

  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      matched[entry] = (occupied[entry] && !released[entry] && keys[entry] == compare_hash)
                    || (allocated[entry] && allocated_here);
      full[entry]    = !allocated[entry]
                    && (counts[entry] == 3'(RAYS_PER_ENTRY)
                        || (counts[entry] == 3'(RAYS_PER_ENTRY - 1) && merged[entry]));
      single[entry]  = allocated[entry] || (counts[entry] == 3'd1 && !merged[entry]);
    end
  end

  assign match        = |matched;
  assign match_entry  = matched;
  assign match_full   = |(matched & full);
  assign match_single = |(matched & single);

  // first ray of the matched entry, its port also decoded for the return request
  always_comb begin
    match_first      = '0;
    match_first_port = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      match_first      = match_first | ({WAITER_W{matched[entry]}} & waiters[entry][0]);
      match_first_port = match_first_port
                       | ({PORTS{matched[entry]}} & (PORTS'(1) << waiters[entry][0][1:0]));
    end
  end

  // lowest free entry
  always_comb begin
    free_entry = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (!occupied[entry] && !allocated[entry]) begin
        free_entry = '0;
        free_entry[entry] = 1'b1;
      end
    end
  end

  assign free = |free_entry;

  // rays after the first of the entry being released, which the fill forwards
  logic [2:0]                                 update_count;
  logic [RAYS_PER_ENTRY-1:0][WAITER_W-1:0]    update_waiters;

  always_comb begin
    update_count   = '0;
    update_waiters = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      update_count   = update_count | ({3{update_entry[entry]}} & counts[entry]);
      update_waiters = update_waiters
                     | ({RAYS_PER_ENTRY*WAITER_W{update_entry[entry]}} & waiters[entry]);
    end
  end

  assign entry_forwards = 2'(update_count - 3'd1);
  assign entry_waiters  = update_waiters[RAYS_PER_ENTRY-1:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
    end else begin
      occupied <= (occupied | allocated) & ~released;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (allocated[entry]) begin
        keys[entry]       <= update_hash;
        counts[entry]     <= 3'd1;
        waiters[entry][0] <= update_waiter;
      end else if (merged[entry]) begin
        counts[entry] <= counts[entry] + 3'd1;
        waiters[entry][counts[entry][1:0]] <= update_waiter;
      end
    end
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
    if (reset_seen && !reset && compare) begin
      assert ((matched & (matched - 1'b1)) == '0);
    end
  end

endmodule
