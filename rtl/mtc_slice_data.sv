module mtc_slice_data
  import mtc_pkg::*;
(
  input  logic              clk,
  input  logic              read,
  input  logic              write,
  input  logic [SET_W+1:0]  address,
  input  logic [LINE_W-1:0] write_line,
  input  logic [KEY_W-1:0]  expected_key,
  output logic [DATA_W-1:0] read_data,
  output logic [PARITY_W:0] read_check
);

  localparam int BANKS = LINE_W / 128;

  logic [LINE_W-1:0]   read_line;
  logic [PARITY_W-1:0] read_parity;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    mtc_sram_data u_sram (
      .clk       (clk),
      .enable    (read | write),
      .write     (write),
      .address   (address),
      .write_data(write_line[128*bank +: 128]),
      .read_data (read_line[128*bank +: 128])
    );
  end

  // parity and key check, the only logic after the read, with the bits combined after the register
  mtc_slice_parity u_parity (
    .payload(read_line[DATA_W+KEY_W-1:0]),
    .parity (read_parity)
  );

  assign read_data = read_line[DATA_W-1:0];

  // one bit a parity group and one for the key, all zero for a good line
  assign read_check = {read_line[DATA_W+KEY_W-1:DATA_W] != expected_key,
                       read_parity ^ read_line[LINE_W-1:DATA_W+KEY_W]};

endmodule
