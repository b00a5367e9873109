module mtc_foot
  import mtc_pkg::*;
#(
  parameter  int NUM_SLICES       = 8,
  parameter  int FILL_CREDITS     = 3,
  parameter  int MISS_QUEUE_DEPTH = 8,
  localparam int UPPER            = NUM_SLICES / 2,
  localparam int LOWER            = NUM_SLICES - UPPER,
  localparam int MID_FILL         = NUM_SLICES - 2,
  localparam int EVENTS           = 7,
  localparam int EVENT_W          = $clog2(UPPER + 1),
  localparam int INC_W            = $clog2(NUM_SLICES + 1),
  localparam int COUNTERS         = 9
) (
  input  logic                                clk_core,
  input  logic                                clk_csr,
  input  logic                                rst_core_n,
  input  logic                                rst_csr_n,
  input  logic                                scan_en,
  input  logic                                scan_mode,
  input  logic                                fill_valid,
  output logic                                fill_ready,
  input  logic [KEY_W-1:0]                    fill_key,
  input  logic [DATA_W-1:0]                   fill_data,
  output logic                                miss_valid,
  input  logic                                miss_ready,
  output logic [KEY_W-1:0]                    miss_key,
  input  logic                                bvh_in_valid,
  output logic                                bvh_in_ready,
  input  logic [BVH_W-1:0]                    bvh_in_data,
  input  logic                                csr_req,
  input  logic                                csr_write,
  input  logic [7:0]                          csr_addr,
  input  logic [31:0]                         csr_wdata,
  output logic                                csr_ack,
  output logic [31:0]                         csr_rdata,
  output logic                                mid_rst_n,
  output logic [LOWER-1:0]                    slice_rst_n,
  output logic [NUM_SLICES-1:0]               fil_valid,
  output logic [KEY_W-1:0]                    fil_hash,
  output logic [DATA_W-1:0]                   fil_data,
  output logic [KEY_W-1:0]                    mid_fil_hash,
  output logic [DATA_W-1:0]                   mid_fil_data,
  input  logic [NUM_SLICES-MID_FILL-1:0]      foot_fil_credit,
  input  logic [MID_FILL-1:0]                 mid_fil_credit,
  input  logic [LOWER-1:0]                    lower_mis_req,
  input  logic [UPPER-1:0]                    upper_mis_req,
  output logic [NUM_SLICES-1:0]               mis_grant,
  input  logic [LOWER-1:0]                    lower_mis_valid,
  input  logic [LOWER-1:0][KEY_W-1:0]         lower_mis_hash,
  input  logic                                upper_miss_valid,
  input  logic [KEY_W-1:0]                    upper_miss_hash,
  input  logic [EVENTS-1:0][LOWER-1:0]        lower_event,
  input  logic [EVENTS-1:0][EVENT_W-1:0]      upper_event_count,
  input  logic [LOWER-1:0]                    lower_busy,
  input  logic [LOWER-1:0]                    lower_armed,
  input  logic                                upper_busy,
  input  logic                                upper_armed,
  input  logic                                head_idle,
  input  logic                                mid_idle,
  input  logic [2:0]                          return_count,
  output logic [LOWER:0]                      cfg_invalidate,
  output logic [LOWER:0]                      cfg_inject,
  output logic                                hold,
  output logic                                bvh_out_valid,
  output logic [BVH_W-1:0]                    bvh_out_data
);

  logic                              rst_n;
  logic                              csr_rst_n;
  logic                              csr_up;
  logic                              request;
  logic                              acknowledge;
  logic                              access_write;
  logic [5:0]                        access_word;
  logic [2:0]                        access_wdata;
  logic [31:0]                       read_data;
  logic                              fill_taken;
  logic                              miss_pop;
  logic [LOWER:0]                    miss_select;
  logic [EVENTS-1:0][LOWER-1:0]      lower_event_q;
  logic [EVENTS-1:0][EVENT_W-1:0]    upper_event_count_q;
  logic                              lower_busy_q;
  logic                              lower_armed_q;
  logic                              upper_busy_q;
  logic                              upper_armed_q;
  logic                              head_idle_q;
  logic                              mid_idle_q;
  logic [EVENTS-1:0][INC_W-1:0]      event_inc;
  logic [COUNTERS-1:0][INC_W-1:0]    count_inc;
  logic                              quiet;

  mtc_reset_control #(
    .SLICES(LOWER)
  ) u_reset (
    .clk_core   (clk_core),
    .clk_csr    (clk_csr),
    .rst_core_n (rst_core_n),
    .rst_csr_n  (rst_csr_n),
    .scan_mode  (scan_mode),
    .mid_rst_n  (mid_rst_n),
    .slice_rst_n(slice_rst_n),
    .foot_rst_n (rst_n),
    .csr_rst_n  (csr_rst_n),
    .csr_up     (csr_up)
  );

  // fill input and broadcast
  mtc_fill_broadcast #(
    .NUM_SLICES  (NUM_SLICES),
    .FILL_CREDITS(FILL_CREDITS)
  ) u_fill (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_key     (fill_key),
    .fill_data    (fill_data),
    .fill_taken   (fill_taken),
    .credit_return({foot_fil_credit, mid_fil_credit}),
    .issue_valid  (fil_valid),
    .issue_hash   (fil_hash),
    .issue_data   (fil_data),
    .relay_hash   (mid_fil_hash),
    .relay_data   (mid_fil_data)
  );

  // miss arbiter and miss port
  mtc_miss_arbiter #(
    .NUM_SLICES (NUM_SLICES),
    .QUEUE_DEPTH(MISS_QUEUE_DEPTH)
  ) u_miss_arbiter (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .miss_req      ({lower_mis_req, upper_mis_req}),
    .queue_pop     (miss_pop),
    .miss_grant    (mis_grant),
    .arrival_select(miss_select)
  );

  mtc_miss_queue #(
    .NUM_SLICES(NUM_SLICES),
    .DEPTH     (MISS_QUEUE_DEPTH)
  ) u_miss_queue (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .arrival_select(miss_select),
    .lower_valid   (lower_mis_valid),
    .lower_hash    (lower_mis_hash),
    .upper_valid   (upper_miss_valid),
    .upper_hash    (upper_miss_hash),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_key      (miss_key),
    .pop           (miss_pop)
  );

  // events and status, registered at the foot before they are summed
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lower_event_q <= '0;
      upper_event_count_q <= '0;
      lower_busy_q <= 1'b0;
      lower_armed_q <= 1'b0;
      upper_busy_q <= 1'b0;
      upper_armed_q <= 1'b0;
      head_idle_q <= 1'b0;
      mid_idle_q <= 1'b0;
    end else begin
      lower_event_q <= lower_event;
      upper_event_count_q <= upper_event_count;
      lower_busy_q <= lower_busy != '0;
      lower_armed_q <= lower_armed != '0;
      upper_busy_q <= upper_busy;
      upper_armed_q <= upper_armed;
      head_idle_q <= head_idle;
      mid_idle_q <= mid_idle;
    end
  end

  always_comb begin
    for (int e = 0; e < EVENTS; e++) begin
      event_inc[e] = INC_W'(upper_event_count_q[e]);
      for (int s = 0; s < LOWER; s++) begin
        event_inc[e] = event_inc[e] + INC_W'(lower_event_q[e][s]);
      end
    end
  end

  // counter increments, in register order from LOOKUPS to DROPPED
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      count_inc <= '0;
    end else begin
      count_inc[0] <= event_inc[0];
      count_inc[1] <= event_inc[1];
      count_inc[2] <= event_inc[2];
      count_inc[3] <= INC_W'(fill_taken);
      count_inc[4] <= INC_W'(return_count);
      count_inc[5] <= event_inc[3];
      count_inc[6] <= event_inc[4];
      count_inc[7] <= event_inc[5];
      count_inc[8] <= event_inc[6];
    end
  end

  assign quiet = head_idle_q && mid_idle_q && !upper_busy_q && !lower_busy_q;

  // register port
  mtc_csr_port u_csr_port (
    .clk         (clk_csr),
    .rst_n       (csr_rst_n),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .request     (request),
    .acknowledge (acknowledge),
    .access_write(access_write),
    .access_word (access_word),
    .access_wdata(access_wdata),
    .read_data   (read_data)
  );

  mtc_csr_regs #(
    .NUM_SLICES(NUM_SLICES),
    .INC_W     (INC_W),
    .COPIES    (LOWER + 1)
  ) u_csr_regs (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .csr_up        (csr_up),
    .request       (request),
    .acknowledge   (acknowledge),
    .access_write  (access_write),
    .access_word   (access_word),
    .access_wdata  (access_wdata),
    .read_data     (read_data),
    .quiet         (quiet),
    .busy          (upper_busy_q | lower_busy_q),
    .armed         (upper_armed_q | lower_armed_q),
    .count_inc     (count_inc),
    .hold          (hold),
    .cfg_invalidate(cfg_invalidate),
    .cfg_inject    (cfg_inject)
  );

  // BVH station 1
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bvh_in_ready <= 1'b0;
    end else begin
      bvh_in_ready <= 1'b1;
    end
  end

  mtc_bvh_station u_bvh (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (bvh_in_valid & bvh_in_ready),
    .in_data  (bvh_in_data),
    .out_valid(bvh_out_valid),
    .out_data (bvh_out_data)
  );

endmodule
