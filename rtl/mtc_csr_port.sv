module mtc_csr_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        request,
  input  logic        acknowledge,
  output logic        access_write,
  output logic [5:0]  access_word,
  output logic [2:0]  access_wdata,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   start;

  mtc_sync2 u_acknowledge_sync (
    .clk     (clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // a new request is raised only once the previous acknowledge has fallen
  assign start = state == IDLE && csr_req && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            csr_ack <= 1'b1;
            csr_rdata <= read_data;
            state <= DONE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // access held for the core side; kept through a reset because the core side may
  // still be finishing an abandoned access with it
  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      access_write <= csr_write;
      access_word <= csr_addr[7:2];
      access_wdata <= csr_wdata[2:0];
    end
  end

endmodule
