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

  // scan_mode bypass
  // Each port term is a kept net of its own, so that scan_mode held at 0 cuts
  // the raw reset off by constant propagation. Written as one mux, synthesis
  // added the consensus term of port and synchronizer, which kept the port live.
  (* keep *) logic core_port_n;
  (* keep *) logic csr_port_n;

  assign core_port_n = rst_core_n & scan_mode;
  assign csr_port_n = rst_csr_n & scan_mode;
  assign core_n = core_port_n | (core_sync_n & !scan_mode);
  assign csr_rst_n = csr_port_n | (csr_sync_n & !scan_mode);

  // register port reset, seen in clk_core
  // The request flop is unknown until the port reset reaches it on the third clk_csr edge, which
  // can come after the core domain has left its own reset, so the core side takes no request
  // while rst_csr_n is low.
  mtc_sync2 u_csr_core_sync (
    .clk     (clk_core),
    .async_in(rst_csr_n),
    .sync_out(csr_core_sync_n)
  );

  assign csr_up = csr_port_n | (csr_core_sync_n & !scan_mode);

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
