module mtc_slice_issue #(
  parameter  int RETURN_DEPTH = 8,
  parameter  int REPLAY_DEPTH = 4,
  localparam int RETURN_W     = $clog2(RETURN_DEPTH + 1),
  localparam int REPLAY_W     = $clog2(REPLAY_DEPTH + 3)
) (
  input  logic clk,
  input  logic reset,
  input  logic forward_pending,
  input  logic fill_waiting,
  input  logic fill_in_flight,
  input  logic hold,
  input  logic replay_available,
  input  logic input_available,
  input  logic return_release,
  input  logic return_popped,
  input  logic replay_release,
  input  logic replay_added,
  output logic fill_ready,
  output logic issue_forward,
  output logic issue_fill,
  output logic issue_replay,
  output logic issue_lookup,
  output logic tag_read,
  output logic busy
);

  logic [RETURN_W-1:0] return_reserved;
  logic [REPLAY_W-1:0] replay_reserved;
  logic                return_room;
  logic                replay_room;

  assign return_room = 32'(return_reserved) < RETURN_DEPTH;
  assign replay_room = 32'(replay_reserved) < REPLAY_DEPTH;

  // forwards first, then fills, replays and new lookups; a hold leaves the slot free for tag writes
  logic other_ready;

  assign fill_ready  = fill_waiting && !fill_in_flight;
  assign other_ready = return_room && !forward_pending && !hold && !fill_ready;

  assign issue_forward = return_room && forward_pending;
  assign issue_fill    = return_room && !forward_pending && !hold && fill_ready;
  assign issue_replay  = other_ready && replay_available;
  assign issue_lookup  = other_ready && !replay_available && replay_room && input_available;

  // the tag SRAMs are read whenever a slot may issue, and a read without a slot is ignored; this
  // keeps the replay reservation off the SRAM address
  assign tag_read = return_room && !forward_pending && !hold
                 && (fill_ready || replay_available || input_available);

  // return space is taken at issue and given back at compare or when the return leaves
  logic issued;

  assign issued = issue_forward || issue_fill || issue_replay || issue_lookup;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_reserved <= '0;
      replay_reserved <= '0;
    end else begin
      return_reserved <= return_reserved + RETURN_W'(issued)
                       - RETURN_W'(return_release) - RETURN_W'(return_popped);
      replay_reserved <= replay_reserved + REPLAY_W'(issue_lookup) + REPLAY_W'(replay_added)
                       - REPLAY_W'(replay_release);
    end
  end

  assign busy = return_reserved != '0 || replay_reserved != '0;

endmodule
