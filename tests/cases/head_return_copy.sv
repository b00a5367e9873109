module mtc_head
  import mtc_pkg::*;
#(
  parameter  int NUM_SLICES     = 8,
  parameter  int LOOKUP_CREDITS = 12,
  localparam int UPPER          = NUM_SLICES / 2,
  localparam int LOWER          = NUM_SLICES - UPPER,
  localparam int RETURN_W       = 1 + RAY_W + DATA_W
) (
  input  logic                                clk_core,
  input  logic                                scan_en,
  input  logic                                rst_in_n,
  input  logic                                hold_in,
  input  logic [PORTS-1:0]                    req_valid,
  output logic [PORTS-1:0]                    req_ready,
  input  logic [PORTS*KEY_W-1:0]              req_key,
  input  logic [PORTS*RAY_W-1:0]              req_tag,
  output logic [PORTS-1:0]                    rsp_valid,
  output logic [PORTS-1:0]                    rsp_hit,
  output logic [PORTS*RAY_W-1:0]              rsp_tag,
  output logic [PORTS*DATA_W-1:0]             rsp_data,
  output logic [NUM_SLICES-1:0][PORTS-1:0]    lane_valid,
  output logic [1:0][PORTS-1:0][KEY_W-1:0]    lane_hash,
  output logic [1:0][PORTS-1:0][RAY_W-1:0]    lane_tag,
  input  logic [UPPER-1:0]                    upper_lkp_credit,
  input  logic [LOWER-1:0]                    lower_lkp_credit,
  input  logic [UPPER-1:0][PORTS-1:0]         upper_ret_valid,
  input  logic [UPPER-1:0]                    upper_ret_hit,
  input  logic [UPPER-1:0][RAY_W-1:0]         upper_ret_tag,
  input  logic [UPPER-1:0][DATA_W-1:0]        upper_ret_data,
  input  logic [PORTS-1:0][UPPER:0]           return_select,
  input  logic [PORTS-1:0]                    mid_return_valid,
  input  logic [PORTS-1:0][RETURN_W-1:0]      mid_return_payload,
  output logic                                idle,
  output logic [2:0]                          return_count,
  input  logic                                bvh_in_valid,
  input  logic [BVH_W-1:0]                    bvh_in_data,
  output logic                                bvh_out_valid,
  output logic [BVH_W-1:0]                    bvh_out_data
);

  logic                        rst_n;
  logic                        hold;
  logic [PORTS-1:0]            port_valid;
  logic [PORTS-1:0][KEY_W-1:0] port_hash;
  logic [PORTS-1:0][RAY_W-1:0] port_tag;
  logic [PORTS-1:0]            port_pop;
  logic [PORTS-1:0]            port_empty;
  logic                        lanes_idle;
  logic [PORTS-1:0]            return_pending;
  logic                        ports_idle;
  logic                        returns_idle;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_in_n;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_in;
    end
  end

  // request ports
  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    mtc_request_port u_port (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .hold      (hold),
      .req_valid (req_valid[p]),
      .req_ready (req_ready[p]),
      .req_key   (req_key[KEY_W*p +: KEY_W]),
      .req_tag   (req_tag[RAY_W*p +: RAY_W]),
      .pop       (port_pop[p]),
      .head_valid(port_valid[p]),
      .head_hash (port_hash[p]),
      .head_tag  (port_tag[p]),
      .empty     (port_empty[p])
    );
  end

  // credits and head lane registers
  mtc_request_crossbar #(
    .NUM_SLICES    (NUM_SLICES),
    .LOOKUP_CREDITS(LOOKUP_CREDITS)
  ) u_crossbar (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .port_valid   (port_valid),
    .port_hash    (port_hash),
    .port_tag     (port_tag),
    .port_pop     (port_pop),
    .credit_return({lower_lkp_credit, upper_lkp_credit}),
    .lane_valid   (lane_valid),
    .lane_hash    (lane_hash),
    .lane_tag     (lane_tag),
    .idle         (lanes_idle)
  );

  // return port registers, merging the upper half with the mid station's lanes
  for (genvar p = 0; p < PORTS; p++) begin : gen_return
    logic [UPPER:0]                in_valid;
    logic [UPPER:0][RETURN_W-1:0]  in_payload;
    logic [RETURN_W-1:0]           out_payload;

    // port 3's lane also takes port 1's selects and valid bits, so that a return on port 1
    // leaves on port 3 as well
    localparam int SHARED = p == 3 ? 1 : p;

    for (genvar s = 0; s < UPPER; s++) begin : gen_upper
      assign in_valid[s] = upper_ret_valid[s][p] | upper_ret_valid[s][SHARED];
      assign in_payload[s] = {upper_ret_hit[s], upper_ret_tag[s], upper_ret_data[s]};
    end

    assign in_valid[UPPER] = mid_return_valid[p] | mid_return_valid[SHARED];
    assign in_payload[UPPER] = mid_return_payload[p];

    mtc_return_lane #(
      .INPUTS(UPPER + 1),
      .WIDTH (RETURN_W),
      .GROUPS(8)
    ) u_lane (
      .clk        (clk_core),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .select_next(return_select[p] | return_select[SHARED]),
      .in_valid   (in_valid),
      .in_payload (in_payload),
      .pending    (return_pending[p]),
      .out_valid  (rsp_valid[p]),
      .out_payload(out_payload)
    );

    assign rsp_hit[p] = out_payload[RETURN_W-1];
    assign rsp_tag[RAY_W*p +: RAY_W] = out_payload[DATA_W +: RAY_W];
    assign rsp_data[DATA_W*p +: DATA_W] = out_payload[DATA_W-1:0];
  end

  // status towards the register port, its terms registered where they arise because the
  // ports, the lanes and the return registers are spread across the head strip
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ports_idle <= 1'b0;
      returns_idle <= 1'b0;
      idle <= 1'b0;
      return_count <= '0;
    end else begin
      ports_idle <= port_empty == '1;
      returns_idle <= rsp_valid == '0 && return_pending == '0;
      idle <= ports_idle && lanes_idle && returns_idle;
      return_count <= 3'(rsp_valid[0]) + 3'(rsp_valid[1]) + 3'(rsp_valid[2]) + 3'(rsp_valid[3]);
    end
  end

  // BVH station 3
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
