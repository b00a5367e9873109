module mtc_slice_parity
  import mtc_pkg::*;
(
  input  logic [DATA_W+KEY_W-1:0] payload,
  output logic [PARITY_W-1:0]     parity
);

  // group g covers payload bits 64g to 64g+63, the last group is 52 bits wide
  always_comb begin
    for (int group = 0; group < PARITY_W - 1; group++) begin
      parity[group] = ^payload[64*group +: 64];
    end
    parity[PARITY_W-1] = ^payload[DATA_W+KEY_W-1:64*(PARITY_W-1)];
  end

endmodule
