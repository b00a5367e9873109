module mtc_slice_fifo #(
  parameter  int WIDTH   = 36,
  parameter  int DEPTH   = 12,
  localparam int INDEX_W = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             available,
  output logic [WIDTH-1:0] head
);

  function automatic logic [INDEX_W-1:0] advance(input logic [INDEX_W-1:0] pointer);
    return (32'(pointer) == DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [INDEX_W-1:0]          read_pointer;
  logic [INDEX_W-1:0]          write_pointer;
  logic [INDEX_W:0]            count;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push && 32'(write_pointer) == slot) begin
        entries[slot] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + (INDEX_W+1)'(push) - (INDEX_W+1)'(pop);
    end
  end

  always_comb begin
    head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head = head | ({WIDTH{32'(read_pointer) == slot}} & entries[slot]);
    end
  end

  assign available = count != '0;

endmodule
