module mtc_slice_input
  import mtc_pkg::*;
#(
  parameter  int DEPTH   = 16,
  localparam int INDEX_W = $clog2(DEPTH),
  localparam int ENTRY_W = 2 + RAY_W + KEY_W
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [PORTS-1:0]       lane_valid,
  input  logic [PORTS*KEY_W-1:0] lane_hash,
  input  logic [PORTS*RAY_W-1:0] lane_tag,
  input  logic                   take,
  output logic                   available,
  output logic [KEY_W-1:0]       head_hash,
  output logic [RAY_W-1:0]       head_tag,
  output logic [1:0]             head_port,
  output logic                   busy
);

  function automatic logic [INDEX_W-1:0] wrap(input logic [INDEX_W:0] position);
    return (32'(position) >= DEPTH) ? INDEX_W'(32'(position) - DEPTH) : position[INDEX_W-1:0];
  endfunction

  logic [DEPTH-1:0][ENTRY_W-1:0] entries;
  logic [INDEX_W-1:0]            read_pointer;
  logic [INDEX_W-1:0]            write_pointer;
  logic [INDEX_W:0]              count;
  logic                          empty;

  assign empty = count == '0;

  // lowest valid lane, issued straight from the input register when the queue is empty
  logic [1:0] bypass_port;

  always_comb begin
    bypass_port = 2'd0;
    for (int port = PORTS - 1; port >= 0; port--) begin
      if (lane_valid[port]) begin
        bypass_port = 2'(port);
      end
    end
  end

  logic [ENTRY_W-1:0] lane_entry [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : g_lane
    assign lane_entry[port] = {2'(port), lane_tag[RAY_W*port +: RAY_W],
                               lane_hash[KEY_W*port +: KEY_W]};
  end

  logic [ENTRY_W-1:0] head;

  assign head      = empty ? lane_entry[bypass_port] : entries[read_pointer];
  assign available = !empty || (|lane_valid);
  assign head_hash = head[KEY_W-1:0];
  assign head_tag  = head[KEY_W +: RAY_W];
  assign head_port = head[ENTRY_W-1 -: 2];

  // every valid lane is written in port order, and a lane issued straight away is passed over by
  // the read pointer
  logic [2:0] rank [PORTS];
  logic [2:0] arrived;

  always_comb begin
    arrived = 3'd0;
    for (int port = 0; port < PORTS; port++) begin
      rank[port] = arrived;
      arrived = arrived + 3'(lane_valid[port]);
    end
  end

  logic [INDEX_W-1:0] lane_slot [PORTS];

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      lane_slot[port] = wrap((INDEX_W+1)'(write_pointer) + (INDEX_W+1)'(rank[port]));
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (lane_valid[port] && 32'(lane_slot[port]) == slot) begin
          entries[slot] <= lane_entry[port];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      write_pointer <= wrap((INDEX_W+1)'(write_pointer) + (INDEX_W+1)'(arrived));
      if (take) begin
        read_pointer <= wrap((INDEX_W+1)'(read_pointer) + 1'b1);
      end
      count <= count + (INDEX_W+1)'(arrived) - (INDEX_W+1)'(take);
    end
  end

  assign busy = !empty || (|lane_valid);

endmodule
