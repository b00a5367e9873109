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
    FLUSHING
  } state_t;

  state_t                        state;
  logic                          request_sync;
  logic                          request_seen;
  logic                          access_start;
  logic                          served;
  logic                          abandoned;
  logic [4:0]                    wait_count;
  logic                          ctrl_write;
  logic                          invalidate_start;
  logic                          invalidate_pulse;
  logic                          invalidate_done;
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

  // An access starts when its request is seen and it has not been carried out yet. It waits
  // while a counter carry is pending, so that a read never sees half a carry, and during a
  // core reset.
  assign access_start = rst_n && state == IDLE && request_seen && !served && carry == '0;

  assign ctrl_write = access_start && access_write && access_word == 6'd1;
  assign clear = ctrl_write && access_wdata[2];
  assign invalidate_start = ctrl_write && access_wdata[0];
  assign invalidate_pulse = rst_n && state == DRAIN && quiet && wait_count == 5'(SETTLE - 1);
  assign invalidate_done = rst_n && state == FLUSHING && wait_count == 5'(FLUSH - 1);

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

  // The handshake's state is kept through a core reset: served (the access whose request is
  // high has been carried out), the acknowledge and the read data. An access carried out
  // before a core reset is then acknowledged after it, with its read data, and not carried
  // out again, and the acknowledge falls only when the synchronized request falls, so no
  // shortened acknowledge reaches the register port's synchronizer. Read data is written
  // only when an access starts, which needs the acknowledge of the access before it to have
  // fallen. A read or a write without INVALIDATE is carried out at its start; an invalidate
  // when it clears the valid bits, and it is acknowledged once its flush has passed, or as
  // soon as a core reset ends, since the reset clears the valid bits too.
  always_ff @(posedge clk) begin
    if (!request_seen) begin
      served <= 1'b0;
      acknowledge <= 1'b0;
    end else if (access_start && !invalidate_start) begin
      served <= 1'b1;
      acknowledge <= 1'b1;
      read_data <= access_write ? '0 : read_value;
    end else if (invalidate_pulse && !abandoned) begin
      served <= 1'b1;
    end else if (rst_n && served && (invalidate_done || state == IDLE)) begin
      acknowledge <= 1'b1;
    end
  end

  // An invalidate whose request falls before it completes is finished without an
  // acknowledge. The control pulses are registered in copies, one for each slice that the
  // foot drives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      abandoned <= 1'b0;
      wait_count <= '0;
      hold <= 1'b0;
      cfg_invalidate <= '0;
      cfg_inject <= '0;
    end else begin
      cfg_invalidate <= '0;
      cfg_inject <= {COPIES{ctrl_write && access_wdata[1]}};
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          wait_count <= '0;
          if (invalidate_start) begin
            hold <= 1'b1;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!request_seen) begin
            abandoned <= 1'b1;
          end
          if (!quiet) begin
            wait_count <= '0;
          end else if (invalidate_pulse) begin
            cfg_invalidate <= '1;
            wait_count <= '0;
            state <= FLUSHING;
          end else begin
            wait_count <= wait_count + 1'b1;
          end
        end
        default: begin
          wait_count <= wait_count + 1'b1;
          if (invalidate_done) begin
            hold <= 1'b0;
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
