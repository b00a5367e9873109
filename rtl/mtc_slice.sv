module mtc_slice
  import mtc_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic [PORTS-1:0]        lkp_valid,
  input  logic [PORTS*KEY_W-1:0]  lkp_hash,
  input  logic [PORTS*RAY_W-1:0]  lkp_tag,
  output logic                    lkp_credit,
  output logic [PORTS-1:0]        ret_req,
  input  logic [PORTS-1:0]        ret_grant,
  output logic [PORTS-1:0]        ret_valid,
  output logic                    ret_hit,
  output logic [RAY_W-1:0]        ret_tag,
  output logic [DATA_W-1:0]       ret_data,
  output logic                    mis_req,
  input  logic                    mis_grant,
  output logic                    mis_valid,
  output logic [KEY_W-1:0]        mis_hash,
  input  logic                    fil_valid,
  input  logic [KEY_W-1:0]        fil_hash,
  input  logic [DATA_W-1:0]       fil_data,
  output logic                    fil_credit,
  output logic                    evt_lookup,
  output logic                    evt_hit,
  output logic                    evt_miss,
  output logic                    evt_merge,
  output logic                    evt_replay,
  output logic                    evt_parity,
  output logic                    evt_drop,
  input  logic                    cfg_invalidate,
  input  logic                    cfg_inject,
  output logic                    cfg_busy,
  output logic                    cfg_armed,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  localparam int WAITER_W  = RAY_W + 2;
  localparam int REQUEST_W = 2 + RAY_W + KEY_W;

  typedef enum logic [1:0] {
    SLOT_LOOKUP,
    SLOT_REPLAY,
    SLOT_FILL,
    SLOT_FORWARD
  } slot_kind_t;

  // chains are stitched in the layout
  assign scan_out = '0;

  // pin registers
  logic reset_n;
  logic reset;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  assign reset = !reset_n;

  logic [PORTS-1:0]       lane_valid;
  logic [PORTS*KEY_W-1:0] lane_hash;
  logic [PORTS*RAY_W-1:0] lane_tag;
  logic [PORTS-1:0]       grant;
  logic                   miss_grant;
  logic                   invalidate_all;
  logic                   inject;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      lane_valid     <= '0;
      grant          <= '0;
      miss_grant     <= 1'b0;
      invalidate_all <= 1'b0;
      inject         <= 1'b0;
    end else begin
      lane_valid     <= lkp_valid;
      grant          <= ret_grant;
      miss_grant     <= mis_grant;
      invalidate_all <= cfg_invalidate;
      inject         <= cfg_inject;
    end
  end

  // the lane registers take every edge: a clock gate enabled straight from lkp_valid misses its
  // setup within the pin budget
  for (genvar port = 0; port < PORTS; port++) begin : g_lane
    logic [KEY_W-1:0] hash;
    logic [RAY_W-1:0] tag;

    always_ff @(posedge clk_core) begin
      hash <= lkp_hash[KEY_W*port +: KEY_W];
      tag  <= lkp_tag[RAY_W*port +: RAY_W];
    end

    assign lane_hash[KEY_W*port +: KEY_W] = hash;
    assign lane_tag[RAY_W*port +: RAY_W]  = tag;
  end

  // slot registers: s1 in compare, s2 at the data SRAMs, s3 in the check, s4 after it
  logic                    s1_valid;
  slot_kind_t              s1_kind;
  logic [KEY_W-1:0]        s1_hash;
  logic [SETS-1:0]         s1_set_select;
  logic                    s1_same_set;
  logic [RAY_W-1:0]        s1_tag;
  logic [1:0]              s1_port;
  logic [PORTS-1:0]        s1_port_select;
  logic [FILL_DEPTH-1:0]   s1_fill_select;
  logic                    s1_fill_last;

  logic                    s2_hit;
  logic                    s2_merge;
  logic                    s2_allocate;
  logic                    s2_replay;
  logic                    s2_fill;
  logic                    s2_drop;
  logic                    s2_forward;
  logic                    s2_request;
  logic [SET_W-1:0]        s2_set;
  logic [1:0]              s2_way;
  logic [2:0]              s2_lru;
  logic [MISS_ENTRIES-1:0] s2_entry;
  logic [KEY_W-1:0]        s2_hash;
  logic [RAY_W-1:0]        s2_tag;
  logic [1:0]              s2_port;
  logic [FILL_DEPTH-1:0]   s2_fill_select;
  logic                    s2_fill_last;

  logic                    s3_hit;
  logic                    s3_return;
  logic                    s3_fill;
  logic [SET_W-1:0]        s3_set;
  logic [1:0]              s3_way;
  logic [KEY_W-1:0]        s3_hash;
  logic [RAY_W-1:0]        s3_tag;
  logic [1:0]              s3_port;
  logic [FILL_DEPTH-1:0]   s3_fill_select;

  logic                    s4_fail;
  logic [SET_W-1:0]        s4_set;
  logic [1:0]              s4_way;
  logic [REQUEST_W-1:0]    s4_request;
  logic                    invalidate_stale;

  // sources of a slot
  logic                    input_available;
  logic [KEY_W-1:0]        input_hash;
  logic [RAY_W-1:0]        input_tag;
  logic [1:0]              input_port;
  logic                    input_busy;

  logic                    replay_available;
  logic [REQUEST_W-1:0]    replay_head;
  logic                    replay_busy;

  logic                    fill_waiting;
  logic [FILL_DEPTH-1:0]   fill_waiting_select;
  logic [KEY_W-1:0]        fill_waiting_hash;
  logic [LINE_W-1:0]       fill_line;
  logic [DATA_W-1:0]       forward_data;
  logic                    fill_busy;

  logic [1:0]               forward_left;
  logic [2:0][WAITER_W-1:0] forward_waiters;
  logic [FILL_DEPTH-1:0]    forward_fill_select;

  logic                    fill_ready;
  logic                    issue_forward;
  logic                    issue_fill;
  logic                    issue_replay;
  logic                    issue_lookup;
  logic                    tag_read;
  logic                    issue_busy;
  logic                    tag_buffer_full;
  logic                    tag_buffer_busy;
  logic                    return_popped;
  logic                    return_busy;

  mtc_slice_input #(
    .DEPTH(INPUT_DEPTH)
  ) u_input (
    .clk       (clk_core),
    .reset     (reset),
    .lane_valid(lane_valid),
    .lane_hash (lane_hash),
    .lane_tag  (lane_tag),
    .take      (issue_lookup),
    .available (input_available),
    .head_hash (input_hash),
    .head_tag  (input_tag),
    .head_port (input_port),
    .busy      (input_busy)
  );

  mtc_slice_issue #(
    .RETURN_DEPTH(RETURN_DEPTH),
    .REPLAY_DEPTH(REPLAY_DEPTH)
  ) u_issue (
    .clk              (clk_core),
    .reset            (reset),
    .forward_pending  (forward_left != 2'd0),
    .fill_waiting     (fill_waiting),
    .fill_in_flight   ((s1_valid && s1_kind == SLOT_FILL) || (s2_fill && !s2_fill_last)),
    .hold             (tag_buffer_full),
    .replay_available (replay_available),
    .input_available  (input_available),
    .return_release   (s2_merge || s2_allocate || s2_replay || s2_drop),
    .return_popped    (return_popped),
    .replay_release   (s2_request && !s2_replay),
    .replay_added     (s4_fail),
    .fill_ready       (fill_ready),
    .issue_forward    (issue_forward),
    .issue_fill       (issue_fill),
    .issue_replay     (issue_replay),
    .issue_lookup     (issue_lookup),
    .tag_read         (tag_read),
    .busy             (issue_busy)
  );

  // the source is chosen from registered state, so that only the bypassed lanes arrive late at the
  // tag address
  logic [KEY_W-1:0] issue_hash;

  always_comb begin
    if (fill_ready) begin
      issue_hash = fill_waiting_hash;
    end else if (replay_available) begin
      issue_hash = replay_head[KEY_W-1:0];
    end else begin
      issue_hash = input_hash;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_forward || issue_fill || issue_replay || issue_lookup;
    end
  end

  always_ff @(posedge clk_core) begin
    s1_hash        <= issue_hash;
    s1_set_select  <= SETS'(1) << issue_hash[SET_W+2:3];
    s1_same_set    <= issue_hash[SET_W+2:3] == s1_hash[SET_W+2:3];
    s1_fill_select <= issue_forward ? forward_fill_select : fill_waiting_select;
    s1_fill_last   <= forward_left == 2'd1;
    if (issue_forward) begin
      s1_kind <= SLOT_FORWARD;
    end else if (issue_fill) begin
      s1_kind <= SLOT_FILL;
    end else if (issue_replay) begin
      s1_kind <= SLOT_REPLAY;
    end else begin
      s1_kind <= SLOT_LOOKUP;
    end
    if (issue_forward) begin
      s1_tag         <= forward_waiters[0][WAITER_W-1:2];
      s1_port        <= forward_waiters[0][1:0];
      s1_port_select <= PORTS'(1) << forward_waiters[0][1:0];
    end else if (issue_replay) begin
      s1_tag         <= replay_head[KEY_W +: RAY_W];
      s1_port        <= replay_head[REQUEST_W-1 -: 2];
      s1_port_select <= PORTS'(1) << replay_head[REQUEST_W-1 -: 2];
    end else begin
      s1_tag         <= input_tag;
      s1_port        <= input_port;
      s1_port_select <= PORTS'(1) << input_port;
    end
  end

  // compare: tag compare, miss-table match and LRU update
  logic                               s1_request;
  logic                               s1_fill;
  logic                               s1_forward;
  logic                               tag_hit;
  logic [1:0]                         hit_way;
  logic [1:0]                         fill_way;
  logic [2:0]                         hit_lru;
  logic [2:0]                         fill_lru;
  logic                               match;
  logic                               match_full;
  logic                               match_single;
  logic [MISS_ENTRIES-1:0]            match_entry;
  logic [WAITER_W-1:0]                match_first;
  logic [PORTS-1:0]                   match_first_port;
  logic                               entry_free;
  logic [MISS_ENTRIES-1:0]            free_entry;
  logic [1:0]                         entry_forwards;
  logic [2:0][WAITER_W-1:0]           entry_waiters;
  logic                               table_busy;

  assign s1_request = s1_valid && (s1_kind == SLOT_LOOKUP || s1_kind == SLOT_REPLAY);
  assign s1_fill    = s1_valid && s1_kind == SLOT_FILL;
  assign s1_forward = s1_valid && s1_kind == SLOT_FORWARD;

  logic       compare_hit;
  logic       compare_merge;
  logic       compare_allocate;
  logic       compare_replay;
  logic       compare_fill;
  logic       compare_drop;
  logic [1:0] return_port;

  assign compare_hit      = s1_request && tag_hit;
  assign compare_merge    = s1_request && !tag_hit && match && !match_full;
  assign compare_allocate = s1_request && !tag_hit && !match && entry_free;
  assign compare_replay   = s1_request && !tag_hit && (match ? match_full : !entry_free);
  assign compare_fill     = s1_fill && match;
  assign compare_drop     = s1_fill && !match;
  assign return_port      = compare_fill ? match_first[1:0] : s1_port;

  mtc_slice_tags #(
    .BUFFER_DEPTH(TAG_BUFFER)
  ) u_tags (
    .clk             (clk_core),
    .reset           (reset),
    .read            (tag_read),
    .read_set        (issue_hash[SET_W+2:3]),
    .compare         (s1_request || s1_fill),
    .compare_set     (s1_hash[SET_W+2:3]),
    .compare_select  (s1_set_select),
    .compare_tag     (s1_hash[KEY_W-1:KEY_W-TAG_W]),
    .compare_same_set(s1_same_set),
    .hit             (tag_hit),
    .hit_way         (hit_way),
    .fill_way        (fill_way),
    .hit_lru         (hit_lru),
    .fill_lru        (fill_lru),
    .update_valid    (s2_fill),
    .update_lru      (s2_hit || s2_fill),
    .update_set      (s2_set),
    .update_way      (s2_way),
    .update_tag      (s2_hash[KEY_W-1:KEY_W-TAG_W]),
    .update_lru_value(s2_lru),
    .buffer_full     (tag_buffer_full),
    .buffer_busy     (tag_buffer_busy),
    .invalidate      (s4_fail && !invalidate_stale),
    .invalidate_set  (s4_set),
    .invalidate_way  (s4_way),
    .clear           (invalidate_all)
  );

  mtc_slice_miss_table u_miss_table (
    .clk             (clk_core),
    .reset           (reset),
    .compare         (s1_request || s1_fill),
    .compare_hash    (s1_hash),
    .match           (match),
    .match_full      (match_full),
    .match_single    (match_single),
    .match_entry     (match_entry),
    .match_first     (match_first),
    .match_first_port(match_first_port),
    .free            (entry_free),
    .free_entry      (free_entry),
    .update_merge    (s2_merge),
    .update_allocate (s2_allocate),
    .update_release  (s2_fill),
    .update_entry    (s2_entry),
    .update_hash     (s2_hash),
    .update_waiter   ({s2_tag, s2_port}),
    .entry_forwards  (entry_forwards),
    .entry_waiters   (entry_waiters),
    .busy            (table_busy)
  );

  always_ff @(posedge clk_core) begin
    if (reset) begin
      s2_hit      <= 1'b0;
      s2_merge    <= 1'b0;
      s2_allocate <= 1'b0;
      s2_replay   <= 1'b0;
      s2_fill     <= 1'b0;
      s2_drop     <= 1'b0;
      s2_forward  <= 1'b0;
      s2_request  <= 1'b0;
      ret_req     <= '0;
      mis_req     <= 1'b0;
    end else begin
      s2_hit      <= compare_hit;
      s2_merge    <= compare_merge;
      s2_allocate <= compare_allocate;
      s2_replay   <= compare_replay;
      s2_fill     <= compare_fill;
      s2_drop     <= compare_drop;
      s2_forward  <= s1_forward;
      s2_request  <= s1_request;
      ret_req     <= ((compare_hit || s1_forward) ? s1_port_select : '0)
                   | (compare_fill ? match_first_port : '0);
      mis_req     <= compare_allocate;
    end
  end

  always_ff @(posedge clk_core) begin
    s2_set         <= s1_hash[SET_W+2:3];
    s2_way         <= s1_fill ? fill_way : hit_way;
    s2_lru         <= s1_fill ? fill_lru : hit_lru;
    s2_hash        <= s1_hash;
    s2_tag         <= compare_fill ? match_first[WAITER_W-1:2] : s1_tag;
    s2_entry       <= match ? match_entry : free_entry;
    s2_port        <= return_port;
    s2_fill_select <= s1_fill_select;
    s2_fill_last   <= s1_fill ? (match_single || !match) : s1_fill_last;
  end

  // further rays of a fill, one slot each right behind it
  always_ff @(posedge clk_core) begin
    if (reset) begin
      forward_left <= 2'd0;
    end else if (s2_fill) begin
      forward_left <= entry_forwards;
    end else if (issue_forward) begin
      forward_left <= forward_left - 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (s2_fill) begin
      forward_waiters     <= entry_waiters;
      forward_fill_select <= s2_fill_select;
    end else if (issue_forward) begin
      forward_waiters <= {WAITER_W'(0), forward_waiters[2:1]};
    end
  end

  // Gate-level runs start from random state, so the checks below wait for a
  // reset of eight cycles. The spine's reset pipeline starts random too and
  // can pulse the slice's reset for a few cycles before the real one arrives.
  // Neither register has a load in the netlist, so synthesis drops both.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always_ff @(posedge clk_core) begin
    reset_cycles <= reset ? reset_cycles + 1 : 0;
    if (reset && reset_cycles >= 7) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (reset_seen && !reset && s2_fill) begin
      assert (forward_left == 2'd0);
    end
  end

  // data SRAMs: a hit reads, a fill writes its line, with the injected parity error if armed
  logic [LINE_W-1:0] write_line;
  logic [DATA_W-1:0] read_data;
  logic [PARITY_W:0] read_check;
  logic              armed;

  assign write_line = fill_line ^ (LINE_W'(armed) << (DATA_W + KEY_W));

  mtc_slice_data u_data (
    .clk         (clk_core),
    .read        (s2_hit),
    .write       (s2_fill),
    .address     ({s2_set, s2_way}),
    .write_line  (write_line),
    .expected_key(s3_hash),
    .read_data   (read_data),
    .read_check  (read_check)
  );

  always_ff @(posedge clk_core) begin
    if (reset) begin
      armed <= 1'b0;
    end else begin
      armed <= (armed && !s2_fill) || inject;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      s3_hit    <= 1'b0;
      s3_return <= 1'b0;
      s3_fill   <= 1'b0;
    end else begin
      s3_hit    <= s2_hit;
      s3_return <= s2_hit || s2_fill || s2_forward;
      s3_fill   <= s2_fill;
    end
  end

  always_ff @(posedge clk_core) begin
    s3_set         <= s2_set;
    s3_way         <= s2_way;
    s3_hash        <= s2_hash;
    s3_tag         <= s2_tag;
    s3_port        <= s2_port;
    s3_fill_select <= s2_fill_select;
  end

  // check result: a failed line is invalidated and its lookup replayed
  logic              s4_hit;
  logic [PARITY_W:0] s4_check;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      s4_hit <= 1'b0;
    end else begin
      s4_hit <= s3_hit;
    end
  end

  always_ff @(posedge clk_core) begin
    s4_check   <= read_check;
    s4_set     <= s3_set;
    s4_way     <= s3_way;
    s4_request <= {s3_port, s3_tag, s3_hash};
  end

  assign s4_fail = s4_hit && s4_check != '0;

  // a fill written after the failed read keeps its line
  assign invalidate_stale = (s2_fill && s2_set == s4_set && s2_way == s4_way)
                         || (s3_fill && s3_set == s4_set && s3_way == s4_way);

  mtc_slice_replay #(
    .WIDTH(REQUEST_W),
    .DEPTH(REPLAY_DEPTH + 2)
  ) u_replay (
    .clk         (clk_core),
    .reset       (reset),
    .push_waiting(s2_replay),
    .waiting_data({s2_port, s2_tag, s2_hash}),
    .push_ready  (s4_fail),
    .ready_data  (s4_request),
    .wake        (s2_fill),
    .pop         (issue_replay),
    .available   (replay_available),
    .head        (replay_head),
    .busy        (replay_busy)
  );

  // a fill entry is freed once its last slot has passed the compare; a new fill cannot reach the
  // entry before the forward data has been read at the check
  logic fill_release;

  assign fill_release = (s2_fill || s2_drop || s2_forward) && s2_fill_last;

  // the credit goes back from the compare, because the next fill the foot sends reaches the
  // entry only after its last read at the check
  logic credit_release;

  assign credit_release = compare_drop || (compare_fill && match_single) || (s1_forward && s1_fill_last);

  mtc_slice_fill #(
    .DEPTH(FILL_DEPTH)
  ) u_fill (
    .clk           (clk_core),
    .reset         (reset),
    .scan_en       (scan_en),
    .fill_valid    (fil_valid),
    .fill_hash     (fil_hash),
    .fill_data     (fil_data),
    .issue         (issue_fill),
    .waiting       (fill_waiting),
    .waiting_select(fill_waiting_select),
    .waiting_hash  (fill_waiting_hash),
    .write_select  (s2_fill_select),
    .write_line    (fill_line),
    .forward_select(s3_fill_select),
    .forward_data  (forward_data),
    .release_entry (fill_release),
    .busy          (fill_busy)
  );

  mtc_slice_return #(
    .DEPTH(RETURN_DEPTH)
  ) u_return (
    .clk       (clk_core),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (s3_return),
    .push_port (s3_port),
    .push_hit  (s3_hit),
    .push_check(read_check),
    .push_tag  (s3_tag),
    .push_data (s3_hit ? read_data : forward_data),
    .grant     (grant),
    .popped    (return_popped),
    .busy      (return_busy),
    .ret_valid (ret_valid),
    .ret_hit   (ret_hit),
    .event_hit (evt_hit),
    .ret_tag   (ret_tag),
    .ret_data  (ret_data)
  );

  // misses wait here for their grant
  logic             miss_available;
  logic [KEY_W-1:0] miss_head;

  mtc_slice_fifo #(
    .WIDTH(KEY_W),
    .DEPTH(MISS_ENTRIES)
  ) u_miss_queue (
    .clk      (clk_core),
    .reset    (reset),
    .push     (s2_allocate),
    .push_data(s2_hash),
    .pop      (miss_grant && miss_available),
    .available(miss_available),
    .head     (miss_head)
  );

  always_ff @(posedge clk_core) begin
    if (reset) begin
      mis_valid <= 1'b0;
    end else begin
      mis_valid <= miss_grant && miss_available;
    end
  end

  always_ff @(posedge clk_core) begin
    if (miss_grant) begin
      mis_hash <= miss_head;
    end
  end

  // credits, events and status at the pins
  always_ff @(posedge clk_core) begin
    if (reset) begin
      lkp_credit <= 1'b0;
      fil_credit <= 1'b0;
      evt_lookup <= 1'b0;
      evt_miss   <= 1'b0;
      evt_merge  <= 1'b0;
      evt_replay <= 1'b0;
      evt_parity <= 1'b0;
      evt_drop   <= 1'b0;
      cfg_busy   <= 1'b0;
    end else begin
      lkp_credit <= issue_lookup;
      fil_credit <= credit_release;
      evt_lookup <= s1_valid && s1_kind == SLOT_LOOKUP;
      evt_miss   <= s2_allocate;
      evt_merge  <= s2_merge;
      evt_replay <= s2_replay;
      evt_parity <= s4_fail;
      evt_drop   <= s2_drop;
      cfg_busy   <= input_busy || replay_busy || fill_busy || table_busy || miss_available
                 || return_busy || issue_busy || tag_buffer_busy || forward_left != 2'd0
                 || s1_valid || s3_return || s4_fail || s2_hit || s2_merge || s2_allocate
                 || s2_replay || s2_fill || s2_drop || s2_forward;
    end
  end

  assign cfg_armed = armed;

endmodule
