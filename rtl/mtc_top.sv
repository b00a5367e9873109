module mtc_top
  import mtc_pkg::*;
#(
  parameter  int NUM_SLICES = 8,
  localparam int CHAINS     = NUM_SLICES * SLICE_CHAINS + TOP_CHAINS + 1
) (
  input  logic                      clk_core,
  input  logic                      clk_csr,
  input  logic                      rst_core_n,
  input  logic                      rst_csr_n,
  input  logic [PORTS-1:0]          req_valid,
  output logic [PORTS-1:0]          req_ready,
  input  logic [PORTS*KEY_W-1:0]    req_key,
  input  logic [PORTS*RAY_W-1:0]    req_tag,
  output logic [PORTS-1:0]          rsp_valid,
  output logic [PORTS-1:0]          rsp_hit,
  output logic [PORTS*RAY_W-1:0]    rsp_tag,
  output logic [PORTS*DATA_W-1:0]   rsp_data,
  output logic                      miss_valid,
  input  logic                      miss_ready,
  output logic [KEY_W-1:0]          miss_key,
  input  logic                      fill_valid,
  output logic                      fill_ready,
  input  logic [KEY_W-1:0]          fill_key,
  input  logic [DATA_W-1:0]         fill_data,
  input  logic                      bvh_in_valid,
  output logic                      bvh_in_ready,
  input  logic [BVH_W-1:0]          bvh_in_data,
  output logic                      bvh_out_valid,
  output logic [BVH_W-1:0]          bvh_out_data,
  input  logic                      csr_req,
  input  logic                      csr_write,
  input  logic [7:0]                csr_addr,
  input  logic [31:0]               csr_wdata,
  output logic                      csr_ack,
  output logic [31:0]               csr_rdata,
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [CHAINS-1:0]         scan_in,
  output logic [CHAINS-1:0]         scan_out
);

  // sizes of the slice's queues, which the credits must match
  localparam int LOOKUP_CREDITS = INPUT_DEPTH;
  localparam int FILL_CREDITS = FILL_DEPTH;
  localparam int RETURN_COUNT_W = 4;
  localparam int MISS_QUEUE_DEPTH = 8;

  localparam int UPPER = NUM_SLICES / 2;
  localparam int LOWER = NUM_SLICES - UPPER;
  localparam int PAIRS = NUM_SLICES / 2;
  localparam int LANE_COPIES = PAIRS + 1;
  localparam int MID_FILL = NUM_SLICES - 2;
  localparam int FILL_COPIES = MID_FILL / 2;
  localparam int RETURN_W = 1 + RAY_W + DATA_W;
  localparam int EVENTS = 7;
  localparam int EVENT_W = $clog2(UPPER + 1);

  // spine wiring
  logic                               mid_rst_n;
  logic                               head_rst_n;
  logic [UPPER-1:0]                   upper_rst_n;
  logic [LOWER-1:0]                   lower_rst_n;
  logic [NUM_SLICES-1:0][PORTS-1:0]   head_lane_valid;
  logic [1:0][PORTS-1:0][KEY_W-1:0]   head_lane_hash;
  logic [1:0][PORTS-1:0][RAY_W-1:0]   head_lane_tag;
  logic [PORTS-1:0][UPPER:0]          return_select;
  logic [PORTS-1:0]                   mid_return_valid;
  logic [PORTS-1:0][RETURN_W-1:0]     mid_return_payload;
  logic [LOWER-1:0]                   lower_lkp_credit_q;
  logic [NUM_SLICES-1:0]              foot_fil_valid;
  logic [KEY_W-1:0]                   foot_fil_hash;
  logic [DATA_W-1:0]                  foot_fil_data;
  logic [KEY_W-1:0]                   relay_fil_hash;
  logic [DATA_W-1:0]                  relay_fil_data;
  logic [MID_FILL-1:0]                mid_fil_valid;
  logic [FILL_COPIES-1:0][KEY_W-1:0]  mid_fil_hash;
  logic [FILL_COPIES-1:0][DATA_W-1:0] mid_fil_data;
  logic [MID_FILL-1:0]                mid_fil_credit_q;
  logic [UPPER-1:0]                   upper_mis_req_q;
  logic [NUM_SLICES-1:0]              foot_mis_grant;
  logic [UPPER-1:0]                   upper_mis_grant;
  logic                               upper_miss_valid;
  logic [KEY_W-1:0]                   upper_miss_hash;
  logic [EVENTS-1:0][EVENT_W-1:0]     upper_event_count;
  logic                               upper_busy_q;
  logic                               upper_armed_q;
  logic [LOWER:0]                     foot_invalidate;
  logic [LOWER:0]                     foot_inject;
  logic                               foot_hold;
  logic                               upper_invalidate;
  logic                               upper_inject;
  logic                               head_hold;
  logic                               head_idle;
  logic [2:0]                         head_return_count;
  logic                               head_idle_q;
  logic [2:0]                         return_count_q;
  logic                               mid_idle;
  logic                               bvh_foot_valid;
  logic [BVH_W-1:0]                   bvh_foot_data;
  logic                               bvh_mid_valid;
  logic [BVH_W-1:0]                   bvh_mid_data;

  // slice wiring
  logic [NUM_SLICES-1:0][PORTS-1:0]   lkp_valid;
  logic [LANE_COPIES-1:0][PORTS-1:0][KEY_W-1:0] lkp_hash;
  logic [LANE_COPIES-1:0][PORTS-1:0][RAY_W-1:0] lkp_tag;
  logic [NUM_SLICES-1:0]              lkp_credit;
  logic [NUM_SLICES-1:0][PORTS-1:0]   ret_req;
  logic [NUM_SLICES-1:0][PORTS-1:0]   ret_grant;
  logic [NUM_SLICES-1:0][PORTS-1:0]   ret_valid;
  logic [NUM_SLICES-1:0]              ret_hit;
  logic [NUM_SLICES-1:0][RAY_W-1:0]   ret_tag;
  logic [NUM_SLICES-1:0][DATA_W-1:0]  ret_data;
  logic [NUM_SLICES-1:0]              mis_req;
  logic [NUM_SLICES-1:0]              mis_valid;
  logic [NUM_SLICES-1:0][KEY_W-1:0]   mis_hash;
  logic [NUM_SLICES-1:0]              fil_credit;
  logic [EVENTS-1:0][NUM_SLICES-1:0]  slice_event;
  logic [NUM_SLICES-1:0]              cfg_busy;
  logic [NUM_SLICES-1:0]              cfg_armed;
  logic [EVENTS-1:0][UPPER-1:0]       upper_event;
  logic [EVENTS-1:0][LOWER-1:0]       lower_event;

  mtc_head #(
    .NUM_SLICES    (NUM_SLICES),
    .LOOKUP_CREDITS(LOOKUP_CREDITS)
  ) u_head (
    .clk_core          (clk_core),
    .scan_en           (scan_en),
    .rst_in_n          (head_rst_n),
    .hold_in           (head_hold),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_key           (req_key),
    .req_tag           (req_tag),
    .rsp_valid         (rsp_valid),
    .rsp_hit           (rsp_hit),
    .rsp_tag           (rsp_tag),
    .rsp_data          (rsp_data),
    .lane_valid        (head_lane_valid),
    .lane_hash         (head_lane_hash),
    .lane_tag          (head_lane_tag),
    .upper_lkp_credit  (lkp_credit[UPPER-1:0]),
    .lower_lkp_credit  (lower_lkp_credit_q),
    .upper_ret_valid   (ret_valid[UPPER-1:0]),
    .upper_ret_hit     (ret_hit[UPPER-1:0]),
    .upper_ret_tag     (ret_tag[UPPER-1:0]),
    .upper_ret_data    (ret_data[UPPER-1:0]),
    .return_select     (return_select),
    .mid_return_valid  (mid_return_valid),
    .mid_return_payload(mid_return_payload),
    .idle              (head_idle),
    .return_count      (head_return_count),
    .bvh_in_valid      (bvh_mid_valid),
    .bvh_in_data       (bvh_mid_data),
    .bvh_out_valid     (bvh_out_valid),
    .bvh_out_data      (bvh_out_data)
  );

  mtc_mid #(
    .NUM_SLICES    (NUM_SLICES),
    .RETURN_COUNT_W(RETURN_COUNT_W)
  ) u_mid (
    .clk_core          (clk_core),
    .scan_en           (scan_en),
    .rst_in_n          (mid_rst_n),
    .slice_rst_n       (upper_rst_n),
    .head_rst_n        (head_rst_n),
    .head_lane_valid   (head_lane_valid),
    .head_lane_hash    (head_lane_hash),
    .head_lane_tag     (head_lane_tag),
    .lkp_valid         (lkp_valid),
    .lkp_hash          (lkp_hash),
    .lkp_tag           (lkp_tag),
    .ret_req           (ret_req),
    .ret_grant         (ret_grant),
    .head_select       (return_select),
    .lower_ret_valid   (ret_valid[NUM_SLICES-1:UPPER]),
    .lower_ret_hit     (ret_hit[NUM_SLICES-1:UPPER]),
    .lower_ret_tag     (ret_tag[NUM_SLICES-1:UPPER]),
    .lower_ret_data    (ret_data[NUM_SLICES-1:UPPER]),
    .return_valid      (mid_return_valid),
    .return_payload    (mid_return_payload),
    .lower_lkp_credit  (lkp_credit[NUM_SLICES-1:UPPER]),
    .lower_lkp_credit_q(lower_lkp_credit_q),
    .foot_fil_valid    (foot_fil_valid[MID_FILL-1:0]),
    .foot_fil_hash     (relay_fil_hash),
    .foot_fil_data     (relay_fil_data),
    .fil_valid         (mid_fil_valid),
    .fil_hash          (mid_fil_hash),
    .fil_data          (mid_fil_data),
    .fil_credit        (fil_credit[MID_FILL-1:0]),
    .fil_credit_q      (mid_fil_credit_q),
    .upper_mis_req     (mis_req[UPPER-1:0]),
    .upper_mis_req_q   (upper_mis_req_q),
    .foot_mis_grant    (foot_mis_grant[UPPER-1:0]),
    .upper_mis_grant   (upper_mis_grant),
    .upper_mis_valid   (mis_valid[UPPER-1:0]),
    .upper_mis_hash    (mis_hash[UPPER-1:0]),
    .upper_miss_valid  (upper_miss_valid),
    .upper_miss_hash   (upper_miss_hash),
    .upper_event       (upper_event),
    .upper_event_count (upper_event_count),
    .upper_busy        (cfg_busy[UPPER-1:0]),
    .upper_armed       (cfg_armed[UPPER-1:0]),
    .upper_busy_q      (upper_busy_q),
    .upper_armed_q     (upper_armed_q),
    .foot_invalidate   (foot_invalidate[LOWER]),
    .foot_inject       (foot_inject[LOWER]),
    .foot_hold         (foot_hold),
    .upper_invalidate  (upper_invalidate),
    .upper_inject      (upper_inject),
    .head_hold         (head_hold),
    .head_idle         (head_idle),
    .head_return_count (head_return_count),
    .head_idle_q       (head_idle_q),
    .return_count_q    (return_count_q),
    .mid_idle          (mid_idle),
    .bvh_in_valid      (bvh_foot_valid),
    .bvh_in_data       (bvh_foot_data),
    .bvh_out_valid     (bvh_mid_valid),
    .bvh_out_data      (bvh_mid_data)
  );

  mtc_foot #(
    .NUM_SLICES      (NUM_SLICES),
    .FILL_CREDITS    (FILL_CREDITS),
    .MISS_QUEUE_DEPTH(MISS_QUEUE_DEPTH)
  ) u_foot (
    .clk_core         (clk_core),
    .clk_csr          (clk_csr),
    .rst_core_n       (rst_core_n),
    .rst_csr_n        (rst_csr_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_key         (fill_key),
    .fill_data        (fill_data),
    .miss_valid       (miss_valid),
    .miss_ready       (miss_ready),
    .miss_key         (miss_key),
    .bvh_in_valid     (bvh_in_valid),
    .bvh_in_ready     (bvh_in_ready),
    .bvh_in_data      (bvh_in_data),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .mid_rst_n        (mid_rst_n),
    .slice_rst_n      (lower_rst_n),
    .fil_valid        (foot_fil_valid),
    .fil_hash         (foot_fil_hash),
    .fil_data         (foot_fil_data),
    .mid_fil_hash     (relay_fil_hash),
    .mid_fil_data     (relay_fil_data),
    .foot_fil_credit  (fil_credit[NUM_SLICES-1:MID_FILL]),
    .mid_fil_credit   (mid_fil_credit_q),
    .lower_mis_req    (mis_req[NUM_SLICES-1:UPPER]),
    .upper_mis_req    (upper_mis_req_q),
    .mis_grant        (foot_mis_grant),
    .lower_mis_valid  (mis_valid[NUM_SLICES-1:UPPER]),
    .lower_mis_hash   (mis_hash[NUM_SLICES-1:UPPER]),
    .upper_miss_valid (upper_miss_valid),
    .upper_miss_hash  (upper_miss_hash),
    .lower_event      (lower_event),
    .upper_event_count(upper_event_count),
    .lower_busy       (cfg_busy[NUM_SLICES-1:UPPER]),
    .lower_armed      (cfg_armed[NUM_SLICES-1:UPPER]),
    .upper_busy       (upper_busy_q),
    .upper_armed      (upper_armed_q),
    .head_idle        (head_idle_q),
    .mid_idle         (mid_idle),
    .return_count     (return_count_q),
    .cfg_invalidate   (foot_invalidate),
    .cfg_inject       (foot_inject),
    .hold             (foot_hold),
    .bvh_out_valid    (bvh_foot_valid),
    .bvh_out_data     (bvh_foot_data)
  );

  // request lane copies of the mid station: one per pair, and one per slice of the last pair
  function automatic int lane_copy(input int slice);
    return slice < NUM_SLICES - 2 ? slice / 2 : slice - NUM_SLICES + 1 + PAIRS;
  endfunction

  // events split by half
  for (genvar e = 0; e < EVENTS; e++) begin : gen_event
    assign upper_event[e] = slice_event[e][UPPER-1:0];
    assign lower_event[e] = slice_event[e][NUM_SLICES-1:UPPER];
  end

  // slices, pair k = slices 2k (left) and 2k+1 (right), pair 0 next to the head
  for (genvar k = 0; k < NUM_SLICES; k++) begin : gen_slice
    logic              rst_n;
    logic              fil_valid;
    logic [KEY_W-1:0]  fil_hash;
    logic [DATA_W-1:0] fil_data;
    logic              mis_grant;
    logic              cfg_invalidate;
    logic              cfg_inject;

    if (k < UPPER) begin : gen_upper
      assign rst_n = upper_rst_n[k];
      assign mis_grant = upper_mis_grant[k];
      assign cfg_invalidate = upper_invalidate;
      assign cfg_inject = upper_inject;
    end else begin : gen_lower
      assign rst_n = lower_rst_n[k-UPPER];
      assign mis_grant = foot_mis_grant[k];
      assign cfg_invalidate = foot_invalidate[k-UPPER];
      assign cfg_inject = foot_inject[k-UPPER];
    end

    // fills from the mid station but for the last pair, which the foot feeds
    if (k < MID_FILL) begin : gen_mid_fill
      assign fil_valid = mid_fil_valid[k];
      assign fil_hash = mid_fil_hash[k/2];
      assign fil_data = mid_fil_data[k/2];
    end else begin : gen_foot_fill
      assign fil_valid = foot_fil_valid[k];
      assign fil_hash = foot_fil_hash;
      assign fil_data = foot_fil_data;
    end

    mtc_slice u_slice (
      .clk_core      (clk_core),
      .rst_core_n    (rst_n),
      .lkp_valid     (lkp_valid[k]),
      .lkp_hash      (lkp_hash[lane_copy(k)]),
      .lkp_tag       (lkp_tag[lane_copy(k)]),
      .lkp_credit    (lkp_credit[k]),
      .ret_req       (ret_req[k]),
      .ret_grant     (ret_grant[k]),
      .ret_valid     (ret_valid[k]),
      .ret_hit       (ret_hit[k]),
      .ret_tag       (ret_tag[k]),
      .ret_data      (ret_data[k]),
      .mis_req       (mis_req[k]),
      .mis_grant     (mis_grant),
      .mis_valid     (mis_valid[k]),
      .mis_hash      (mis_hash[k]),
      .fil_valid     (fil_valid),
      .fil_hash      (fil_hash),
      .fil_data      (fil_data),
      .fil_credit    (fil_credit[k]),
      .evt_lookup    (slice_event[0][k]),
      .evt_hit       (slice_event[1][k]),
      .evt_miss      (slice_event[2][k]),
      .evt_merge     (slice_event[3][k]),
      .evt_replay    (slice_event[4][k]),
      .evt_parity    (slice_event[5][k]),
      .evt_drop      (slice_event[6][k]),
      .cfg_invalidate(cfg_invalidate),
      .cfg_inject    (cfg_inject),
      .cfg_busy      (cfg_busy[k]),
      .cfg_armed     (cfg_armed[k]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[SLICE_CHAINS*k +: SLICE_CHAINS]),
      .scan_out      (scan_out[SLICE_CHAINS*k +: SLICE_CHAINS])
    );
  end

  // the spine's own chains are stitched in the layout
  assign scan_out[CHAINS-1:NUM_SLICES*SLICE_CHAINS] = '0;

endmodule
