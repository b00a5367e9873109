module mtc_slice_fill
  import mtc_pkg::*;
#(
  parameter  int DEPTH   = 3,
  localparam int INDEX_W = DEPTH > 1 ? $clog2(DEPTH) : 1
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               fill_valid,
  input  logic [KEY_W-1:0]   fill_hash,
  input  logic [DATA_W-1:0]  fill_data,
  input  logic               issue,
  output logic               waiting,
  output logic [DEPTH-1:0]   waiting_select,
  output logic [KEY_W-1:0]   waiting_hash,
  input  logic [DEPTH-1:0]   write_select,
  output logic [LINE_W-1:0]  write_line,
  input  logic [DEPTH-1:0]   forward_select,
  output logic [DATA_W-1:0]  forward_data,
  input  logic               release_entry,
  output logic               busy
);

  function automatic logic [INDEX_W-1:0] advance(input logic [INDEX_W-1:0] pointer);
    return (32'(pointer) == DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // input register at the pins, ungated because fill_valid arrives too late for a clock gate
  // enable; the buffer entries behind it are gated by in_valid
  logic              in_valid;
  logic [KEY_W-1:0]  in_hash;
  logic [DATA_W-1:0] in_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_hash <= fill_hash;
    in_data <= fill_data;
  end

  // parity generation on the way into the buffer
  logic [PARITY_W-1:0] in_parity;

  mtc_slice_parity u_parity (
    .payload({in_hash, in_data}),
    .parity (in_parity)
  );

  // buffer entries, written in order and freed in order
  logic [INDEX_W-1:0] write_pointer;
  logic [INDEX_W-1:0] issue_pointer;
  logic [INDEX_W:0]   stored;
  logic [INDEX_W:0]   pending;

  logic [DEPTH-1:0][LINE_W-1:0] lines;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic              entry_clk;
    logic [LINE_W-1:0] line;

    mtc_clock_gate u_gate (
      .clk        (clk),
      .enable     (in_valid && 32'(write_pointer) == entry),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= {in_parity, in_hash, in_data};
    end

    assign lines[entry] = line;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      stored        <= '0;
      pending       <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= advance(write_pointer);
      end
      if (issue) begin
        issue_pointer <= advance(issue_pointer);
      end
      stored  <= stored + (INDEX_W+1)'(in_valid) - (INDEX_W+1)'(release_entry);
      pending <= pending + (INDEX_W+1)'(in_valid) - (INDEX_W+1)'(issue);
    end
  end

  always_comb begin
    waiting_hash = '0;
    write_line   = '0;
    forward_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      waiting_select[entry] = 32'(issue_pointer) == entry;
      waiting_hash = waiting_hash | ({KEY_W{waiting_select[entry]}} & lines[entry][DATA_W +: KEY_W]);
      write_line   = write_line | ({LINE_W{write_select[entry]}} & lines[entry]);
      forward_data = forward_data | ({DATA_W{forward_select[entry]}} & lines[entry][DATA_W-1:0]);
    end
  end

  assign waiting = pending != '0;
  assign busy    = in_valid || stored != '0;

endmodule
