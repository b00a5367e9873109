module mtc_fill_broadcast
  import mtc_pkg::*;
#(
  parameter  int NUM_SLICES   = 8,
  parameter  int FILL_CREDITS = 3,
  localparam int SEL_W        = $clog2(NUM_SLICES),
  localparam int CREDIT_W     = $clog2(FILL_CREDITS + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  logic [KEY_W-1:0]      fill_key,
  input  logic [DATA_W-1:0]     fill_data,
  output logic                  fill_taken,
  input  logic [NUM_SLICES-1:0] credit_return,
  output logic [NUM_SLICES-1:0] issue_valid,
  output logic [KEY_W-1:0]      issue_hash,
  output logic [DATA_W-1:0]     issue_data,
  output logic [KEY_W-1:0]      relay_hash,
  output logic [DATA_W-1:0]     relay_data
);

  logic                                push;
  logic                                move;
  logic                                issue;
  logic                                input_valid;
  logic                                input_valid_next;
  logic [KEY_W-1:0]                    input_key;
  logic [DATA_W-1:0]                   input_data;
  logic                                input_clk;
  logic                                held_valid;
  logic                                held_valid_next;
  logic [NUM_SLICES-1:0]               held_slice;
  logic [KEY_W-1:0]                    held_hash;
  logic [DATA_W-1:0]                   held_data;
  logic                                held_clk;
  logic [KEY_W-1:0]                    input_hash;
  logic [NUM_SLICES-1:0][CREDIT_W-1:0] credit;
  logic [NUM_SLICES-1:0]               has_credit;
  logic [NUM_SLICES-1:0]               returned;
  logic [NUM_SLICES-1:0][CREDIT_W-1:0] credit_next;
  logic [NUM_SLICES-1:0]               has_credit_next;
  logic [NUM_SLICES-1:0]               input_slice;
  logic [NUM_SLICES-1:0]               held_slice_next;
  logic                                issue_next;

  // the input register and the held fill form a two-entry buffer, and a credit returned last cycle
  // can be used at once
  assign push = fill_valid & fill_ready;
  assign issue = held_valid && (held_slice & has_credit) != '0;
  assign move = input_valid & (!held_valid | issue);
  assign input_valid_next = push | (input_valid & !move);
  assign held_valid_next = move | (held_valid & !issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      held_valid <= 1'b0;
      fill_ready <= 1'b0;
      fill_taken <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      held_valid <= held_valid_next;
      fill_ready <= !(input_valid_next & held_valid_next & !issue_next);
      fill_taken <= push;
    end
  end

  // input register next to the port
  mtc_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_key <= fill_key;
    input_data <= fill_data;
  end

  // mixed key and slice of the held fill
  assign input_hash = key_mix(input_key);

  mtc_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (move),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  // the held fill is copied for the mid station, which relays it to every pair but the last
  always_ff @(posedge held_clk) begin
    held_hash <= input_hash;
    held_data <= input_data;
    held_slice <= input_slice;
    relay_hash <= input_hash;
    relay_data <= input_data;
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      input_slice[s] = input_hash[SEL_W-1:0] == SEL_W'(s);
    end
  end

  // per-slice fill credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {NUM_SLICES{CREDIT_W'(FILL_CREDITS)}};
      returned <= '0;
    end else begin
      credit <= credit_next;
      returned <= credit_return;
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      has_credit[s] = credit[s] != '0 || returned[s];
      credit_next[s] = credit[s] - CREDIT_W'(issue_valid[s]) + CREDIT_W'(returned[s]);
      has_credit_next[s] = credit_next[s] != '0;
    end
  end

  // the held fill that leaves next cycle frees the input register for a fill taken then, so
  // ready stays high at one fill a cycle
  assign held_slice_next = move ? input_slice : held_slice;
  assign issue_next = held_valid_next && (held_slice_next & has_credit_next) != '0;

  assign issue_valid = held_slice & has_credit & {NUM_SLICES{held_valid}};
  assign issue_hash = held_hash;
  assign issue_data = held_data;

endmodule
