module mtc_miss_queue
  import mtc_pkg::*;
#(
  parameter  int NUM_SLICES = 8,
  parameter  int DEPTH      = 8,
  localparam int LOWER      = NUM_SLICES - NUM_SLICES / 2,
  localparam int INDEX_W    = $clog2(DEPTH)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LOWER:0]              arrival_select,
  input  logic [LOWER-1:0]            lower_valid,
  input  logic [LOWER-1:0][KEY_W-1:0] lower_hash,
  input  logic                        upper_valid,
  input  logic [KEY_W-1:0]            upper_hash,
  output logic                        miss_valid,
  input  logic                        miss_ready,
  output logic [KEY_W-1:0]            miss_key,
  output logic                        pop
);

  logic                        arrival_valid;
  logic [KEY_W-1:0]            arrival_hash;
  logic                        capture_valid;
  logic [KEY_W-1:0]            capture_hash;
  logic                        capture_clk;
  logic [DEPTH-1:0][KEY_W-1:0] entries;
  logic [INDEX_W-1:0]          write_pointer;
  logic [INDEX_W-1:0]          read_pointer;
  logic [INDEX_W:0]            count;
  logic                        port_clk;

  // one miss arrives a cycle at most, merged by the arbiter's select
  always_comb begin
    arrival_valid = upper_valid & arrival_select[LOWER];
    arrival_hash = upper_hash & {KEY_W{arrival_select[LOWER]}};
    for (int i = 0; i < LOWER; i++) begin
      arrival_valid = arrival_valid | (lower_valid[i] & arrival_select[i]);
      arrival_hash = arrival_hash | (lower_hash[i] & {KEY_W{arrival_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= arrival_valid;
    end
  end

  mtc_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (arrival_select != '0),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_hash <= arrival_hash;
  end

  // queue entries
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic             entry_clk;
    logic [KEY_W-1:0] entry_q;

    mtc_clock_gate u_gate (
      .clk        (clk),
      .enable     (capture_valid && write_pointer == INDEX_W'(e)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= capture_hash;
    end

    assign entries[e] = entry_q;
  end

  assign pop = count != '0 && (!miss_valid || miss_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      miss_valid <= 1'b0;
    end else begin
      if (capture_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (INDEX_W + 1)'(capture_valid) - (INDEX_W + 1)'(pop);
      miss_valid <= pop | (miss_valid & !miss_ready);
    end
  end

  // miss port register, back to the original key
  mtc_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    miss_key <= key_unmix(entries[read_pointer]);
  end

endmodule
