module mtc_request_port
  import mtc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hold,
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [KEY_W-1:0] req_key,
  input  logic [RAY_W-1:0] req_tag,
  input  logic             pop,
  output logic             head_valid,
  output logic [KEY_W-1:0] head_hash,
  output logic [RAY_W-1:0] head_tag,
  output logic             empty
);

  logic             push;
  logic             first_valid;
  logic             second_valid;
  logic             first_valid_next;
  logic             second_valid_next;
  logic             first_load;
  logic             first_from_second;
  logic             second_load;
  logic             first_clk;
  logic             second_clk;
  logic [KEY_W-1:0] req_mixed;
  logic [KEY_W-1:0] first_mixed;
  logic [RAY_W-1:0] first_tag;
  logic [KEY_W-1:0] second_mixed;
  logic [RAY_W-1:0] second_tag;

  assign push = req_valid & req_ready;

  // two-entry buffer, the first entry is always the head
  always_comb begin
    first_valid_next = first_valid;
    second_valid_next = second_valid;
    first_load = 1'b0;
    first_from_second = 1'b0;
    second_load = 1'b0;
    if (pop) begin
      if (second_valid) begin
        first_load = 1'b1;
        first_from_second = 1'b1;
        second_load = push;
        second_valid_next = push;
      end else begin
        first_load = push;
        first_valid_next = push;
      end
    end else if (first_valid) begin
      second_load = push;
      second_valid_next = second_valid | push;
    end else begin
      first_load = push;
      first_valid_next = push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      first_valid <= first_valid_next;
      second_valid <= second_valid_next;
      req_ready <= !second_valid_next && !hold;
    end
  end

  // Entry data, with the key partly mixed on the way in, so that only the last step of
  // the mix stays ahead of the slice decode and the credits. The whole mix does not fit
  // after the port's input delay.
  assign req_mixed = key_mix_early(req_key);

  mtc_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (first_load),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (first_from_second) begin
      first_mixed <= second_mixed;
      first_tag <= second_tag;
    end else begin
      first_mixed <= req_mixed;
      first_tag <= req_tag;
    end
  end

  mtc_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (second_load),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_mixed <= req_mixed;
    second_tag <= req_tag;
  end

  assign head_valid = first_valid;
  assign head_hash = key_mix_late(first_mixed);
  assign head_tag = first_tag;
  assign empty = !first_valid;

endmodule
