module mtc_mid
  import mtc_pkg::*;
#(
  parameter  int NUM_SLICES     = 8,
  parameter  int RETURN_COUNT_W = 4,
  localparam int UPPER          = NUM_SLICES / 2,
  localparam int PAIRS          = NUM_SLICES / 2,
  localparam int LANE_COPIES    = PAIRS + 1,
  localparam int MID_FILL       = NUM_SLICES - 2,
  localparam int FILL_COPIES    = MID_FILL / 2,
  localparam int LOWER          = NUM_SLICES - UPPER,
  localparam int RETURN_W       = 1 + RAY_W + DATA_W,
  localparam int EVENTS         = 7,
  localparam int EVENT_W        = $clog2(UPPER + 1)
) (
  input  logic                                 clk_core,
  input  logic                                 scan_en,
  input  logic                                 rst_in_n,
  output logic [UPPER-1:0]                     slice_rst_n,
  output logic                                 head_rst_n,
  input  logic [NUM_SLICES-1:0][PORTS-1:0]     head_lane_valid,
  input  logic [1:0][PORTS-1:0][KEY_W-1:0]     head_lane_hash,
  input  logic [1:0][PORTS-1:0][RAY_W-1:0]     head_lane_tag,
  output logic [NUM_SLICES-1:0][PORTS-1:0]     lkp_valid,
  output logic [LANE_COPIES-1:0][PORTS-1:0][KEY_W-1:0] lkp_hash,
  output logic [LANE_COPIES-1:0][PORTS-1:0][RAY_W-1:0] lkp_tag,
  input  logic [NUM_SLICES-1:0][PORTS-1:0]     ret_req,
  output logic [NUM_SLICES-1:0][PORTS-1:0]     ret_grant,
  output logic [PORTS-1:0][UPPER:0]            head_select,
  input  logic [LOWER-1:0][PORTS-1:0]          lower_ret_valid,
  input  logic [LOWER-1:0]                     lower_ret_hit,
  input  logic [LOWER-1:0][RAY_W-1:0]          lower_ret_tag,
  input  logic [LOWER-1:0][DATA_W-1:0]         lower_ret_data,
  output logic [PORTS-1:0]                     return_valid,
  output logic [PORTS-1:0][RETURN_W-1:0]       return_payload,
  input  logic [LOWER-1:0]                     lower_lkp_credit,
  output logic [LOWER-1:0]                     lower_lkp_credit_q,
  input  logic [MID_FILL-1:0]                  foot_fil_valid,
  input  logic [KEY_W-1:0]                     foot_fil_hash,
  input  logic [DATA_W-1:0]                    foot_fil_data,
  output logic [MID_FILL-1:0]                  fil_valid,
  output logic [FILL_COPIES-1:0][KEY_W-1:0]    fil_hash,
  output logic [FILL_COPIES-1:0][DATA_W-1:0]   fil_data,
  input  logic [MID_FILL-1:0]                  fil_credit,
  output logic [MID_FILL-1:0]                  fil_credit_q,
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

  logic                              rst_out_n;
  logic                              rst_n;
  logic                              arbiter_rst_n;
  logic                              lane_rst_n;
  logic [LOWER-1:0][PORTS-1:0]       lower_select_next;
  logic [PORTS-1:0]                  return_pending;
  logic [EVENTS-1:0][UPPER-1:0]      upper_event_q;
  logic                              arbiter_idle;
  logic                              miss_any;
  logic [KEY_W-1:0]                  miss_merged;
  logic [1:0][UPPER-1:0]             miss_select;
  logic                              miss_clk;
  logic                              fill_any;
  logic                              fill_clk;
  logic [EVENTS-1:0][EVENT_W-1:0]    event_sum;

  // reset pipeline, its last register copied for the head and for each upper slice, and the
  // station's own reset copied for the arbiter and the lane valid bits
  always_ff @(posedge clk_core) begin
    rst_out_n <= rst_in_n;
    head_rst_n <= rst_in_n;
    slice_rst_n <= {UPPER{rst_in_n}};
    rst_n <= rst_out_n;
    arbiter_rst_n <= rst_out_n;
    lane_rst_n <= rst_out_n;
  end

  // request lane registers
  always_ff @(posedge clk_core) begin
    if (!lane_rst_n) begin
      lkp_valid <= '0;
    end else begin
      lkp_valid <= head_lane_valid;
    end
  end

  // Request lane registers, one copy per pair and one per slice of the last pair, which is
  // the farthest from the station, fed by the head's copy for their half. lane_copy in
  // mtc_top gives the same numbering.
  function automatic int lane_copy(input int slice);
    return slice < NUM_SLICES - 2 ? slice / 2 : slice - NUM_SLICES + 1 + PAIRS;
  endfunction

  for (genvar c = 0; c < LANE_COPIES; c++) begin : gen_copy
    for (genvar p = 0; p < PORTS; p++) begin : gen_lane
      logic             lane_clk;
      logic             lane_used;
      logic [KEY_W-1:0] hash_q;
      logic [RAY_W-1:0] tag_q;

      always_comb begin
        lane_used = 1'b0;
        for (int s = 0; s < NUM_SLICES; s++) begin
          if (lane_copy(s) == c) begin
            lane_used = lane_used | head_lane_valid[s][p];
          end
        end
      end

      mtc_clock_gate u_gate (
        .clk        (clk_core),
        .enable     (lane_used),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        hash_q <= head_lane_hash[c < UPPER / 2 ? 0 : 1][p];
        tag_q <= head_lane_tag[c < UPPER / 2 ? 0 : 1][p];
      end

      assign lkp_hash[c][p] = hash_q;
      assign lkp_tag[c][p] = tag_q;
    end
  end

  // return arbiter
  mtc_return_arbiter #(
    .NUM_SLICES(NUM_SLICES),
    .COUNT_W   (RETURN_COUNT_W)
  ) u_return_arbiter (
    .clk              (clk_core),
    .rst_n            (arbiter_rst_n),
    .ret_req          (ret_req),
    .ret_grant        (ret_grant),
    .lower_select_next(lower_select_next),
    .head_select      (head_select),
    .idle             (arbiter_idle)
  );

  // return lane registers of the lower half
  for (genvar p = 0; p < PORTS; p++) begin : gen_return
    logic [LOWER-1:0]                in_select;
    logic [LOWER-1:0]                in_valid;
    logic [LOWER-1:0][RETURN_W-1:0]  in_payload;

    for (genvar s = 0; s < LOWER; s++) begin : gen_lower
      assign in_select[s] = lower_select_next[s][p];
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
      .select_next(in_select),
      .in_valid   (in_valid),
      .in_payload (in_payload),
      .pending    (return_pending[p]),
      .out_valid  (return_valid[p]),
      .out_payload(return_payload[p])
    );
  end

  // fills of every pair but the last, whose fill pins are closer to the mid station than
  // to the foot
  assign fill_any = foot_fil_valid != '0;

  mtc_clock_gate u_fill_gate (
    .clk        (clk_core),
    .enable     (fill_any),
    .test_enable(scan_en),
    .gated_clk  (fill_clk)
  );

  // one copy per pair
  always_ff @(posedge fill_clk) begin
    fil_hash <= {FILL_COPIES{foot_fil_hash}};
    fil_data <= {FILL_COPIES{foot_fil_data}};
  end

  // misses of the upper half, one a cycle at most, merged by the relayed grant two cycles on
  always_comb begin
    miss_merged = '0;
    for (int s = 0; s < UPPER; s++) begin
      miss_merged = miss_merged | (upper_mis_hash[s] & {KEY_W{miss_select[1][s]}});
    end
  end

  assign miss_any = (upper_mis_valid & miss_select[1]) != '0;

  mtc_clock_gate u_miss_gate (
    .clk        (clk_core),
    .enable     (miss_select[1] != '0),
    .test_enable(scan_en),
    .gated_clk  (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    upper_miss_hash <= miss_merged;
  end

  // events of the upper half, summed from registers
  always_comb begin
    event_sum = '0;
    for (int e = 0; e < EVENTS; e++) begin
      for (int s = 0; s < UPPER; s++) begin
        event_sum[e] = event_sum[e] + EVENT_W'(upper_event_q[e][s]);
      end
    end
  end

  // relays between the slices, the head and the foot
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lower_lkp_credit_q <= '0;
      fil_valid <= '0;
      fil_credit_q <= '0;
      upper_mis_req_q <= '0;
      upper_event_q <= '0;
      upper_mis_grant <= '0;
      miss_select <= '0;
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
      fil_valid <= foot_fil_valid;
      fil_credit_q <= fil_credit;
      upper_mis_req_q <= upper_mis_req;
      upper_event_q <= upper_event;
      upper_mis_grant <= foot_mis_grant;
      miss_select <= {miss_select[0], upper_mis_grant};
      upper_miss_valid <= miss_any;
      upper_event_count <= event_sum;
      upper_busy_q <= upper_busy != '0;
      upper_armed_q <= upper_armed != '0;
      upper_invalidate <= foot_invalidate;
      upper_inject <= foot_inject;
      head_hold <= foot_hold;
      head_idle_q <= head_idle;
      return_count_q <= head_return_count;
      mid_idle <= lkp_valid == '0 && arbiter_idle && return_valid == '0 && return_pending == '0;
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
