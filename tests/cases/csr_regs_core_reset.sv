module mtc_csr_regs #(
  parameter  int NUM_SLICES = 8,
  parameter  int INC_W      = 4,
  parameter  int COPIES     = 1,
  localparam int COUNTERS   = 9
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              csr_up,
  input  logic                              request,
  output logic                              acknowledge,
  input  logic                              access_write,
  input  logic [5:0]                        access_word,
  input  logic [2:0]                        access_wdata,
  output logic [31:0]                       read_data,
  input  logic                              quiet,
  input  logic                              busy,
  input  logic                              armed,
  input  logic [COUNTERS-1:0][INC_W-1:0]    count_inc,
  output logic                              hold,
  output logic [COPIES-1:0]                 cfg_invalidate,
  output logic [COPIES-1:0]                 cfg_inject
);

  // quiet must last this long before the invalidate pulse, to cover the status delay
  // from every slice and station to the foot
  localparam int SETTLE = 16;
  localparam int FLUSH = 4;
  localparam int HALF = 16;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    FLUSHING,
    ACK
  } state_t;

  state_t                        state;
  logic                          request_sync;
  logic                          request_seen;
  logic                          access_start;
  logic                          abandoned;
  logic [4:0]                    wait_count;
  logic                          ctrl_write;
  logic                          clear;
  logic [31:0]                   read_value;
  logic [COUNTERS-1:0][HALF-1:0] counter_low;
  logic [COUNTERS-1:0][HALF-1:0] counter_high;
  logic [COUNTERS-1:0]           carry;

  mtc_sync2 u_request_sync (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  // a request counts only while the register port is out of reset; it may be unknown before then
  assign request_seen = request_sync && csr_up;

  // an access waits while a counter carry is pending, so that a read never sees half a carry
  assign access_start = request_seen && carry == '0;

  assign ctrl_write = state == IDLE && access_start && access_write && access_word == 6'd1;
  assign clear = ctrl_write && access_wdata[2];

  // read values
  always_comb begin
    read_value = '0;
    case (access_word)
      6'd0: read_value = {24'h4D5443, 8'(NUM_SLICES)};
      6'd2: read_value = {30'b0, armed, busy};
      default: begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (access_word == 6'(c + 4)) begin
            read_value = {counter_high[c], counter_low[c]};
          end
        end
      end
    endcase
  end

  // An access whose request falls before it completes is finished without an acknowledge.
  // The control pulses are registered in copies, one for each slice that the foot drives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
      wait_count <= '0;
      hold <= 1'b0;
      cfg_invalidate <= '0;
      cfg_inject <= '0;
      read_data <= '0;
    end else begin
      cfg_invalidate <= '0;
      cfg_inject <= {COPIES{ctrl_write && access_wdata[1]}};
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          wait_count <= '0;
          if (access_start) begin
            if (!access_write) begin
              read_data <= read_value;
            end
            if (ctrl_write && access_wdata[0]) begin
              hold <= 1'b1;
              state <= DRAIN;
            end else begin
              acknowledge <= 1'b1;
              state <= ACK;
            end
          end
        end
        DRAIN: begin
          if (!request_seen) begin
            abandoned <= 1'b1;
          end
          if (!quiet) begin
            wait_count <= '0;
          end else if (wait_count == 5'(SETTLE - 1)) begin
            cfg_invalidate <= '1;
            wait_count <= '0;
            state <= FLUSHING;
          end else begin
            wait_count <= wait_count + 1'b1;
          end
        end
        FLUSHING: begin
          if (!request_seen) begin
            abandoned <= 1'b1;
          end
          wait_count <= wait_count + 1'b1;
          if (wait_count == 5'(FLUSH - 1)) begin
            hold <= 1'b0;
            if (abandoned || !request_seen) begin
              state <= IDLE;
            end else begin
              acknowledge <= 1'b1;
              state <= ACK;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // event counters, in two halves with the carry between them registered
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      counter_low <= '0;
      counter_high <= '0;
      carry <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        {carry[c], counter_low[c]} <= {1'b0, counter_low[c]} + (HALF + 1)'(count_inc[c]);
        counter_high[c] <= counter_high[c] + HALF'(carry[c]);
      end
    end
  end

endmodule
