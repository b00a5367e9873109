module mtc_reset_control #(
  parameter int SLICES = 4
) (
  input  logic clk_core,
  input  logic clk_csr,
  input  logic rst_core_n,
  input  logic rst_csr_n,
  input  logic scan_mode,
  output logic mid_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic foot_rst_n,
  output logic csr_rst_n,
  output logic csr_up
);

  logic core_sync_n;
  logic csr_sync_n;
  logic csr_core_sync_n;
  logic core_n;
  logic slice_stage_n;

  mtc_sync2 u_core_sync (
    .clk     (clk_core),
    .async_in(rst_core_n),
    .sync_out(core_sync_n)
  );

  mtc_sync2 u_csr_sync (
    .clk     (clk_csr),
    .async_in(rst_csr_n),
    .sync_out(csr_sync_n)
  );

  assign core_n = scan_mode ? rst_core_n : core_sync_n;
  assign csr_rst_n = scan_mode ? rst_csr_n : csr_sync_n;

  // register port reset, seen in clk_core
  // The request flop is unknown until the port reset reaches it on the third clk_csr edge, which
  // can come after the core domain has left its own reset, so the core side takes no request
  // while rst_csr_n is low.
  mtc_sync2 u_csr_core_sync (
    .clk     (clk_core),
    .async_in(rst_csr_n),
    .sync_out(csr_core_sync_n)
  );

  assign csr_up = scan_mode ? rst_csr_n : csr_core_sync_n;

  // core reset pipeline. The mid station and the head add one register each, and the
  // foot and the lower slices take delayed copies, so every station and slice of the
  // spine leaves reset on the same edge. Each slice has its own copy of the last register.
  always_ff @(posedge clk_core) begin
    mid_rst_n <= core_n;
    slice_stage_n <= mid_rst_n;
    slice_rst_n <= {SLICES{mid_rst_n}};
    foot_rst_n <= slice_stage_n;
  end

endmodule
