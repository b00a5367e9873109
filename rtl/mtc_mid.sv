module mtc_mid
  import mtc_pkg::*;
#(
  parameter  int NUM_SLICES     = 8,
  parameter  int RETURN_COUNT_W = 4,
  localparam int UPPER          = NUM_SLICES / 2,
  localparam int LOWER          = NUM_SLICES - UPPER,
  localparam int RETURN_W       = 1 + RAY_W + DATA_W,
  localparam int EVENTS         = 7,
  localparam int EVENT_W        = $clog2(UPPER + 1)
) (
  input  logic                                 clk_core,
  input  logic                                 scan_en,
  input  logic                                 rst_in_n,
  output logic                                 rst_out_n,
  input  logic [NUM_SLICES-1:0][PORTS-1:0]     head_lane_valid,
  input  logic [PORTS-1:0][KEY_W-1:0]          head_lane_hash,
  input  logic [PORTS-1:0][RAY_W-1:0]          head_lane_tag,
  output logic [NUM_SLICES-1:0][PORTS-1:0]     lkp_valid,
  output logic [PORTS-1:0][KEY_W-1:0]          lkp_hash,
  output logic [PORTS-1:0][RAY_W-1:0]          lkp_tag,
  input  logic [NUM_SLICES-1:0][PORTS-1:0]     ret_req,
  output logic [NUM_SLICES-1:0][PORTS-1:0]     ret_grant,
  input  logic [LOWER-1:0][PORTS-1:0]          lower_ret_valid,
  input  logic [LOWER-1:0]                     lower_ret_hit,
  input  logic [LOWER-1:0][RAY_W-1:0]          lower_ret_tag,
  input  logic [LOWER-1:0][DATA_W-1:0]         lower_ret_data,
  output logic [PORTS-1:0]                     return_valid,
  output logic [PORTS-1:0][RETURN_W-1:0]       return_payload,
  input  logic [LOWER-1:0]                     lower_lkp_credit,
  output logic [LOWER-1:0]                     lower_lkp_credit_q,
  input  logic [UPPER-1:0]                     foot_fil_valid,
  input  logic [KEY_W-1:0]                     foot_fil_hash,
  input  logic [DATA_W-1:0]                    foot_fil_data,
  output logic [UPPER-1:0]                     upper_fil_valid,
  output logic [KEY_W-1:0]                     upper_fil_hash,
  output logic [DATA_W-1:0]                    upper_fil_data,
  input  logic [UPPER-1:0]                     upper_fil_credit,
  output logic [UPPER-1:0]                     upper_fil_credit_q,
  input  logic [UPPER-1:0]                     upper_mis_req,
  output logic [UPPER-1:0]                     upper_mis_req_q,
  input  logic [UPPER-1:0]                     foot_mis_grant,
  output logic [UPPER-1:0]                     upper_mis_grant,
  input  logic [UPPER-1:0]                     upper_mis_valid,
  input  logic [UPPER-1:0][KEY_W-1:0]          upper_mis_hash,
  output logic                                 upper_miss_valid,
  output logic [KEY_W-1:0]                     upper_miss_hash,
  input  logic [EVENTS-1:0][UPPER-1:0]         upper_event,
  output logic [EVENTS-1:0][EVENT_W-1:0]       upper_event_count,
  input  logic [UPPER-1:0]                     upper_busy,
  input  logic [UPPER-1:0]                     upper_armed,
  output logic                                 upper_busy_q,
  output logic                                 upper_armed_q,
  input  logic                                 foot_invalidate,
  input  logic                                 foot_inject,
  input  logic                                 foot_hold,
  output logic                                 upper_invalidate,
  output logic                                 upper_inject,
  output logic                                 head_hold,
  input  logic                                 head_idle,
  input  logic [2:0]                           head_return_count,
  output logic                                 head_idle_q,
  output logic [2:0]                           return_count_q,
  output logic                                 mid_idle,
  input  logic                                 bvh_in_valid,
  input  logic [BVH_W-1:0]                     bvh_in_data,
  output logic                                 bvh_out_valid,
  output logic [BVH_W-1:0]                     bvh_out_data
);

  logic                              rst_n;
  logic                              arbiter_idle;
  logic                              miss_any;
  logic [KEY_W-1:0]                  miss_merged;
  logic                              miss_clk;
  logic                              fill_any;
  logic                              fill_clk;
  logic [EVENTS-1:0][EVENT_W-1:0]    event_sum;

  // reset pipeline: the head and the upper slices take rst_out_n
  always_ff @(posedge clk_core) begin
    rst_out_n <= rst_in_n;
    rst_n <= rst_out_n;
  end

  // request lane registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lkp_valid <= '0;
    end else begin
      lkp_valid <= head_lane_valid;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : gen_lane
    logic             lane_clk;
    logic [KEY_W-1:0] hash_q;
    logic [RAY_W-1:0] tag_q;
    logic             lane_used;

    always_comb begin
      lane_used = 1'b0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        lane_used = lane_used | head_lane_valid[s][p];
      end
    end

    mtc_clock_gate u_gate (
      .clk        (clk_core),
      .enable     (lane_used),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      hash_q <= head_lane_hash[p];
      tag_q <= head_lane_tag[p];
    end

    assign lkp_hash[p] = hash_q;
    assign lkp_tag[p] = tag_q;
  end

  // return arbiter
  mtc_return_arbiter #(
    .NUM_SLICES(NUM_SLICES),
    .COUNT_W   (RETURN_COUNT_W)
  ) u_return_arbiter (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .ret_req  (ret_req),
    .ret_grant(ret_grant),
    .idle     (arbiter_idle)
  );

  // return lane registers of the lower half
  for (genvar p = 0; p < PORTS; p++) begin : gen_return
    logic [LOWER-1:0]                in_valid;
    logic [LOWER-1:0][RETURN_W-1:0]  in_payload;

    for (genvar s = 0; s < LOWER; s++) begin : gen_lower
      assign in_valid[s] = lower_ret_valid[s][p];
      assign in_payload[s] = {lower_ret_hit[s], lower_ret_tag[s], lower_ret_data[s]};
    end

    mtc_return_lane #(
      .INPUTS(LOWER),
      .WIDTH (RETURN_W)
    ) u_lane (
      .clk        (clk_core),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (in_valid),
      .in_payload (in_payload),
      .out_valid  (return_valid[p]),
      .out_payload(return_payload[p])
    );
  end

  // fills of the upper half
  assign fill_any = foot_fil_valid != '0;

  mtc_clock_gate u_fill_gate (
    .clk        (clk_core),
    .enable     (fill_any),
    .test_enable(scan_en),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    upper_fil_hash <= foot_fil_hash;
    upper_fil_data <= foot_fil_data;
  end

  // misses of the upper half, one a cycle at most
  always_comb begin
    miss_merged = '0;
    for (int s = 0; s < UPPER; s++) begin
      miss_merged = miss_merged | (upper_mis_hash[s] & {KEY_W{upper_mis_valid[s]}});
    end
  end

  assign miss_any = upper_mis_valid != '0;

  mtc_clock_gate u_miss_gate (
    .clk        (clk_core),
    .enable     (miss_any),
    .test_enable(scan_en),
    .gated_clk  (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    upper_miss_hash <= miss_merged;
  end

  // events of the upper half
  always_comb begin
    event_sum = '0;
    for (int e = 0; e < EVENTS; e++) begin
      for (int s = 0; s < UPPER; s++) begin
        event_sum[e] = event_sum[e] + EVENT_W'(upper_event[e][s]);
      end
    end
  end

  // relays between the slices, the head and the foot
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lower_lkp_credit_q <= '0;
      upper_fil_valid <= '0;
      upper_fil_credit_q <= '0;
      upper_mis_req_q <= '0;
      upper_mis_grant <= '0;
      upper_miss_valid <= 1'b0;
      upper_event_count <= '0;
      upper_busy_q <= 1'b0;
      upper_armed_q <= 1'b0;
      upper_invalidate <= 1'b0;
      upper_inject <= 1'b0;
      head_hold <= 1'b0;
      head_idle_q <= 1'b0;
      return_count_q <= '0;
      mid_idle <= 1'b0;
    end else begin
      lower_lkp_credit_q <= lower_lkp_credit;
      upper_fil_valid <= foot_fil_valid;
      upper_fil_credit_q <= upper_fil_credit;
      upper_mis_req_q <= upper_mis_req;
      upper_mis_grant <= foot_mis_grant;
      upper_miss_valid <= miss_any;
      upper_event_count <= event_sum;
      upper_busy_q <= upper_busy != '0;
      upper_armed_q <= upper_armed != '0;
      upper_invalidate <= foot_invalidate;
      upper_inject <= foot_inject;
      head_hold <= foot_hold;
      head_idle_q <= head_idle;
      return_count_q <= head_return_count;
      mid_idle <= lkp_valid == '0 && arbiter_idle && return_valid == '0;
    end
  end

  // BVH station 2
  mtc_bvh_station u_bvh (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (bvh_in_valid),
    .in_data  (bvh_in_data),
    .out_valid(bvh_out_valid),
    .out_data (bvh_out_data)
  );

endmodule
