`timescale 1ns/1ps

module mtc_tb;

  localparam int PORTS = 4;
  localparam int KEY_W = 36;
  localparam int RAY_W = 16;
  localparam int DATA_W = 720;
  localparam int BVH_W = 512;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int MISS_ENTRIES = 12;
  localparam int HIT_LATENCY = 10;
  localparam int HIT_LATENCY_LIMIT = 12;
  localparam int BVH_LATENCY = 2;
  localparam int DECODER_LATENCY = 24;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_LOOKUPS = 8'h10;
  localparam logic [7:0] ADDR_HITS = 8'h14;
  localparam logic [7:0] ADDR_MISSES = 8'h18;
  localparam logic [7:0] ADDR_FILLS = 8'h1C;
  localparam logic [7:0] ADDR_RETURNS = 8'h20;
  localparam logic [7:0] ADDR_MERGES = 8'h24;
  localparam logic [7:0] ADDR_REPLAYS = 8'h28;
  localparam logic [7:0] ADDR_PARITY = 8'h2C;
  localparam logic [7:0] ADDR_DROPPED = 8'h30;

  localparam logic [31:0] CTRL_INVALIDATE = 32'h1;
  localparam logic [31:0] CTRL_INJECT = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;

  localparam logic [1:0] EXPECT_MISS = 2'd0;
  localparam logic [1:0] EXPECT_HIT = 2'd1;
  localparam logic [1:0] EXPECT_ANY = 2'd2;

  localparam int REPLAYS_NONE = 0;
  localparam int REPLAYS_SOME = 1;
  localparam int REPLAYS_FREE = 2;

  // ports
  logic clk_core = 1'b0;
  logic clk_csr = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_csr_n = 1'b0;
  logic [PORTS-1:0] req_valid = '0;
  logic [PORTS-1:0] req_ready;
  logic [PORTS*KEY_W-1:0] req_key = '0;
  logic [PORTS*RAY_W-1:0] req_tag = '0;
  logic [PORTS-1:0] rsp_valid;
  logic [PORTS-1:0] rsp_hit;
  logic [PORTS*RAY_W-1:0] rsp_tag;
  logic [PORTS*DATA_W-1:0] rsp_data;
  logic miss_valid;
  logic miss_ready = 1'b1;
  logic [KEY_W-1:0] miss_key;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [KEY_W-1:0] fill_key = '0;
  logic [DATA_W-1:0] fill_data = '0;
  logic bvh_in_valid = 1'b0;
  logic bvh_in_ready;
  logic [BVH_W-1:0] bvh_in_data = '0;
  logic bvh_out_valid;
  logic [BVH_W-1:0] bvh_out_data;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  mtc_top dut (
    .clk_core     (clk_core),
    .clk_csr      (clk_csr),
    .rst_core_n   (rst_core_n),
    .rst_csr_n    (rst_csr_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_key      (req_key),
    .req_tag      (req_tag),
    .rsp_valid    (rsp_valid),
    .rsp_hit      (rsp_hit),
    .rsp_tag      (rsp_tag),
    .rsp_data     (rsp_data),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_key     (miss_key),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_key     (fill_key),
    .fill_data    (fill_data),
    .bvh_in_valid (bvh_in_valid),
    .bvh_in_ready (bvh_in_ready),
    .bvh_in_data  (bvh_in_data),
    .bvh_out_valid(bvh_out_valid),
    .bvh_out_data (bvh_out_data),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      ('0),
    .scan_out     ()
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  int slices = 8;
  real period_ns = 0.6667;
  int unsigned watchdog_cycles = 60000;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #3.217;
    forever begin
      #5.0;
      clk_csr = ~clk_csr;
    end
  end

  // errors and finish
  int error_count = 0;
  bit finished = 0;

  function automatic void fail(input string message);
    if (finished) begin
      return;
    end
    error_count++;
    $display("ERROR at %0t: %s", $realtime, message);
  endfunction

  // the calling process waits here, to keep the verdict the last line printed
  task automatic finish_bench();
    if (!finished) begin
      finished = 1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", error_count);
        $display("BENCH FAIL");
        $error("bench failed with %0d errors", error_count);
      end
      $finish;
    end
    wait (0);
  endtask

  // xorshift rather than $urandom, to draw the same stream in every simulator
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return int'(random64() % longint'(limit));
  endfunction

  // key mix and its inverse
  function automatic logic [KEY_W-1:0] mix_key(input logic [KEY_W-1:0] key);
    logic [KEY_W-1:0] a;
    logic [KEY_W-1:0] b;
    a = key ^ (key >> 18);
    b = a ^ (a << 9);
    return b ^ (b >> 5);
  endfunction

  function automatic logic [KEY_W-1:0] undo_right(input logic [KEY_W-1:0] value, input int shift);
    logic [KEY_W-1:0] result;
    result = value;
    for (int step = shift; step < KEY_W; step += shift) begin
      result ^= value >> step;
    end
    return result;
  endfunction

  function automatic logic [KEY_W-1:0] undo_left(input logic [KEY_W-1:0] value, input int shift);
    logic [KEY_W-1:0] result;
    result = value;
    for (int step = shift; step < KEY_W; step += shift) begin
      result ^= value << step;
    end
    return result;
  endfunction

  function automatic logic [KEY_W-1:0] unmix_key(input logic [KEY_W-1:0] hash);
    return undo_right(undo_left(undo_right(hash, 5), 9), 18);
  endfunction

  function automatic int slice_of(input logic [KEY_W-1:0] key);
    logic [KEY_W-1:0] hash;
    hash = mix_key(key);
    return int'(hash[2:0]) & (slices - 1);
  endfunction

  function automatic int set_of(input logic [KEY_W-1:0] key);
    logic [KEY_W-1:0] hash;
    hash = mix_key(key);
    return int'(hash[8:3]);
  endfunction

  // vertex block of a key, one version per change of the decoded data
  function automatic longint unsigned mix64(input longint unsigned value);
    longint unsigned x;
    x = value;
    x ^= x >> 33;
    x *= 64'hFF51_AFD7_ED55_8CCD;
    x ^= x >> 33;
    x *= 64'hC4CE_B9FE_1A85_EC53;
    x ^= x >> 33;
    return x;
  endfunction

  function automatic logic [DATA_W-1:0] block_data(input logic [KEY_W-1:0] key, input logic [11:0] version);
    logic [767:0] line;
    for (int word = 0; word < 12; word++) begin
      line[word*64 +: 64] = mix64({version, 16'(word), key});
    end
    return line[DATA_W-1:0];
  endfunction

  // keys
  logic [KEY_W-1:0] used_key [logic [KEY_W-1:0]];

  function automatic logic [KEY_W-1:0] fresh_key(input int slice, input int set);
    logic [KEY_W-1:0] hash;
    logic [KEY_W-1:0] key;
    do begin
      hash = KEY_W'(random64());
      hash[8:3] = 6'(set);
      if (slices == 8) begin
        hash[2:0] = 3'(slice);
      end else begin
        hash[1:0] = 2'(slice);
      end
      key = unmix_key(hash);
    end while (used_key.exists(key));
    used_key[key] = key;
    return key;
  endfunction

  function automatic logic [KEY_W-1:0] pool_key(input int index);
    int spread;
    int low;
    logic [KEY_W-1:0] hash;
    spread = slices * SETS;
    low = index % spread;
    hash = (KEY_W'(index / spread) << 9) | (KEY_W'(low / slices) << 3) | KEY_W'(low % slices);
    return unmix_key(hash);
  endfunction

  // bench state shared by the core-domain monitor and the tests
  typedef struct packed {
    logic [KEY_W-1:0] key;
    logic [RAY_W-1:0] tag;
    logic [1:0] expect_hit;
    logic timed;
  } request_t;

  typedef struct packed {
    logic [KEY_W-1:0] key;
    logic [31:0] taken;
    logic [31:0] epoch;
    logic [1:0] expect_hit;
    logic timed;
  } lookup_t;

  typedef struct packed {
    logic [KEY_W-1:0] key;
    logic [31:0] due;
    logic [11:0] version;
    logic stale;
  } fill_t;

  typedef struct packed {
    logic [31:0] due;
    logic [BVH_W-1:0] data;
  } node_t;

  int unsigned cycle = 0;
  int unsigned request_taken [PORTS];
  int unsigned fill_taken = 0;
  int unsigned bvh_taken = 0;
  request_t port_queue [PORTS][$];
  logic [RAY_W-1:0] next_tag [PORTS];
  lookup_t outstanding [logic [RAY_W+1:0]];
  int unsigned inflight_key [logic [KEY_W-1:0]];
  int unsigned last_return_cycle = 0;
  int unsigned watched_return [logic [RAY_W+1:0]];

  // return slots of hits whose issue in their slice the bench can tell, by port and ray tag
  localparam int SLICE_ENTRY = 3;
  bit slot_check = 0;
  int unsigned slot_due [logic [RAY_W+1:0]];
  int slot_slice [logic [RAY_W+1:0]];
  int watched_due [logic [RAY_W+1:0]];
  int unsigned slice_issue [8];

  // decoder model
  fill_t decoder_queue [$];
  fill_t stale_fills [$];
  fill_t extra_fills [$];
  fill_t fill_offer;
  bit fill_offering = 0;
  bit decoder_hold = 0;
  bit decoder_shuffle = 0;
  bit decoder_keep_stale = 0;
  int decoder_latency = DECODER_LATENCY;
  int miss_stall_left = 0;
  int unsigned miss_open [logic [KEY_W-1:0]];
  int unsigned miss_cycle [logic [KEY_W-1:0]];
  logic [11:0] key_version [logic [KEY_W-1:0]];
  logic [11:0] filled_version [logic [KEY_W-1:0]];
  int unsigned filled_epoch [logic [KEY_W-1:0]];
  int unsigned epoch = 0;
  bit previous_miss_stalled = 0;
  logic [KEY_W-1:0] previous_miss_key;
  int fill_ready_low_cycles = 0;
  bit miss_log_on = 0;
  int miss_log [$];

  // traffic
  bit traffic_on = 0;
  logic [KEY_W-1:0] traffic_keys [$];
  bit bvh_on = 0;
  int bvh_percent = 50;
  node_t bvh_expected [$];
  logic [BVH_W-1:0] bvh_offer;
  bit bvh_offering = 0;
  int unsigned bvh_nodes = 0;

  // counts, cleared with the block's counters
  int unsigned seen_lookups = 0;
  int unsigned seen_hits = 0;
  int unsigned seen_misses = 0;
  int unsigned seen_fills = 0;
  int unsigned seen_returns = 0;
  int unsigned seen_forwards = 0;
  int unsigned expect_parity = 0;
  int unsigned expect_dropped = 0;
  int replay_rule = REPLAYS_NONE;

  // measurement
  bit measuring = 0;
  int unsigned window_lookups = 0;
  int unsigned window_returns = 0;
  int unsigned window_hits = 0;
  int hit_latency_max = -1;

  // port waits with req_valid high and req_ready low, and lookups taken
  bit wait_watch = 0;
  int wait_run [PORTS];
  int wait_longest [PORTS];
  int unsigned wait_taken [PORTS];

  // core reset, driven by the monitor on request
  bit core_port = 1'b0;
  int core_low_left = 30;
  int unsigned core_fall = 0;
  int unsigned core_rise = 0;
  bit core_started = 0;
  bit core_ready_seen = 0;
  realtime core_rise_time = 0.0;
  int core_lookups_after_reset = -1;
  int unsigned core_first_ready = 0;

  // invalidate watch
  bit invalidate_watch = 0;
  bit invalidate_low_seen = 0;
  int unsigned invalidate_clears = 0;

  bit core_falling = 1;
  bit core_reset_seen = 0;
  bit outputs_known = 0;
  bit check_reset_timing = 0;

  // The port changes between edges. Every core register then enters and leaves reset on the sixth
  // edge after it (the fourth with scan_mode, which skips the synchronizer), and outputs show it one sample later.
  function automatic int reset_seen_at();
    return scan_mode ? 5 : 7;
  endfunction

  function automatic int reset_low_until();
    return reset_seen_at() - 1;
  endfunction

  function automatic bit outputs_in_reset();
    return req_ready === '0 && fill_ready === 1'b0 && bvh_in_ready === 1'b0
      && rsp_valid === '0 && miss_valid === 1'b0 && bvh_out_valid === 1'b0;
  endfunction

  function automatic bit core_settled();
    return core_started && core_port && core_ready_seen;
  endfunction

  function automatic void flush_core();
    outstanding.delete();
    inflight_key.delete();
    slot_due.delete();
    slot_slice.delete();
    bvh_expected.delete();
    bvh_taken = 0;
    epoch++;
    seen_lookups = 0;
    seen_hits = 0;
    seen_misses = 0;
    seen_fills = 0;
    seen_returns = 0;
    seen_forwards = 0;
    expect_parity = 0;
    expect_dropped = 0;
  endfunction

  // inputs change on the falling edge, away from gated and buffered clock edges
  logic drive_reset = 1'b0;
  logic [PORTS-1:0] drive_valid = '0;
  logic [PORTS*KEY_W-1:0] drive_key = '0;
  logic [PORTS*RAY_W-1:0] drive_tag = '0;
  logic drive_fill_valid = 1'b0;
  logic [KEY_W-1:0] drive_fill_key = '0;
  logic [DATA_W-1:0] drive_fill_data = '0;
  logic drive_miss_ready = 1'b1;
  logic drive_bvh_valid = 1'b0;
  logic [BVH_W-1:0] drive_bvh_data = '0;

  always @(negedge clk_core) begin
    rst_core_n = drive_reset;
    req_valid = drive_valid;
    req_key = drive_key;
    req_tag = drive_tag;
    fill_valid = drive_fill_valid;
    fill_key = drive_fill_key;
    fill_data = drive_fill_data;
    miss_ready = drive_miss_ready;
    bvh_in_valid = drive_bvh_valid;
    bvh_in_data = drive_bvh_data;
  end

  // core-domain monitor
  always @(posedge clk_core) begin
    logic [PORTS-1:0] next_valid;
    logic [PORTS*KEY_W-1:0] next_key;
    logic [PORTS*RAY_W-1:0] next_tag_bus;

    cycle++;

    // core reset as seen at the ports
    // from a random start the outputs settle only once the first reset has passed the synchronizer
    if (core_falling) begin
      if (outputs_in_reset() && (core_started || cycle >= reset_seen_at())) begin
        if (check_reset_timing && core_started && cycle != core_fall + reset_seen_at()) begin
          fail($sformatf("core reset reached the ports %0d cycles after rst_core_n fell, expected %0d", cycle - core_fall, reset_seen_at()));
        end
        flush_core();
        core_falling = 0;
        core_reset_seen = 1;
      end else if (core_started && cycle > core_fall + 40) begin
        fail("core reset never reached the ports");
        flush_core();
        core_falling = 0;
        core_reset_seen = 1;
      end
    end else if (core_reset_seen && !core_ready_seen && (!core_port || cycle <= core_rise + reset_low_until())) begin
      if (!outputs_in_reset()) begin
        fail($sformatf("port active in core reset: req_ready %b fill_ready %b bvh_in_ready %b rsp_valid %b miss_valid %b bvh_out_valid %b",
                       req_ready, fill_ready, bvh_in_ready, rsp_valid, miss_valid, bvh_out_valid));
      end
    end
    if (core_reset_seen && core_port && !core_ready_seen && cycle > core_rise + reset_low_until()) begin
      if (req_ready === '1 || fill_ready === 1'b1 || bvh_in_ready === 1'b1) begin
        if (req_ready !== '1 || fill_ready !== 1'b1 || bvh_in_ready !== 1'b1) begin
          fail($sformatf("ports leave reset apart: req_ready %b fill_ready %b bvh_in_ready %b", req_ready, fill_ready, bvh_in_ready));
        end
        if (check_reset_timing && core_started && cycle != core_rise + reset_seen_at()) begin
          fail($sformatf("ports ready %0d cycles after rst_core_n rose, expected %0d", cycle - core_rise, reset_seen_at()));
        end
        core_ready_seen = 1;
        core_reset_seen = 0;
        core_first_ready = cycle;
        core_rise_time = $realtime;
      end else if (cycle > core_rise + 40) begin
        fail($sformatf("ports not ready %0d cycles after rst_core_n rose", cycle - core_rise));
        core_ready_seen = 1;
        core_reset_seen = 0;
      end
    end
    if (core_settled()) begin
      if ($isunknown({req_ready, rsp_valid, miss_valid, fill_ready, bvh_in_ready, bvh_out_valid})) begin
        fail($sformatf("unknown control output: req_ready %b rsp_valid %b miss_valid %b fill_ready %b bvh_in_ready %b bvh_out_valid %b",
                       req_ready, rsp_valid, miss_valid, fill_ready, bvh_in_ready, bvh_out_valid));
      end
    end

    // outputs mean nothing until the first reset has reached them
    if (core_reset_seen) begin
      outputs_known = 1;
    end
    if (outputs_known) begin
      check_invalidate();
      sample_waits();
      sample_requests();
      sample_returns();
      sample_misses();
      sample_fills();
      sample_bvh();
    end

    // reset port
    if (core_low_left > 0) begin
      if (core_port) begin
        core_fall = cycle;
        core_falling = 1;
      end
      core_port = 1'b0;
      core_low_left--;
    end else if (!core_port) begin
      core_port = 1'b1;
      core_rise = cycle;
      core_started = 1;
      core_ready_seen = 0;
    end

    // requests
    for (int port = 0; port < PORTS; port++) begin
      if (traffic_on && port_queue[port].size() == 0 && traffic_keys.size() > 0) begin
        void'(push_request(port, traffic_keys[random_below(traffic_keys.size())], EXPECT_ANY, 1'b0));
      end
      next_valid[port] = port_queue[port].size() > 0;
      next_key[port*KEY_W +: KEY_W] = next_valid[port] ? port_queue[port][0].key : '0;
      next_tag_bus[port*RAY_W +: RAY_W] = next_valid[port] ? port_queue[port][0].tag : '0;
    end

    drive_decoder();
    drive_bvh();

    drive_reset = core_port;
    drive_valid = next_valid;
    drive_key = next_key;
    drive_tag = next_tag_bus;
    drive_fill_valid = fill_offering;
    drive_fill_key = fill_offering ? fill_offer.key : '0;
    drive_fill_data = fill_offering ? block_data(fill_offer.key, fill_offer.version) : '0;
    drive_miss_ready = miss_stall_left == 0;
    drive_bvh_valid = bvh_offering;
    drive_bvh_data = bvh_offering ? bvh_offer : '0;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_bench();
    end
    if (outstanding.num() > 0 && cycle > last_return_cycle + 4000 && !decoder_hold) begin
      fail($sformatf("no return for 4000 cycles with %0d lookups open", outstanding.num()));
      finish_bench();
    end
    if (error_count > 30) begin
      finish_bench();
    end
  end

  function automatic logic [RAY_W-1:0] push_request(input int port, input logic [KEY_W-1:0] key,
                                                    input logic [1:0] expect_hit, input logic timed);
    request_t item;
    do begin
      next_tag[port]++;
    end while (outstanding.exists({2'(port), next_tag[port]}));
    item.key = key;
    item.tag = next_tag[port];
    item.expect_hit = expect_hit;
    item.timed = timed;
    port_queue[port].push_back(item);
    return item.tag;
  endfunction

  function automatic void sample_requests();
    for (int port = 0; port < PORTS; port++) begin
      if (req_valid[port] && req_ready[port] === 1'b1) begin
        request_t item;
        lookup_t entry;
        item = port_queue[port].pop_front();
        entry.key = item.key;
        entry.taken = cycle;
        entry.epoch = epoch;
        entry.expect_hit = item.expect_hit;
        entry.timed = item.timed;
        if (outstanding.exists({2'(port), item.tag})) begin
          fail($sformatf("bench reused ray tag %h on port %0d", item.tag, port));
        end
        outstanding[{2'(port), item.tag}] = entry;
        if (inflight_key.exists(item.key)) begin
          inflight_key[item.key]++;
        end else begin
          inflight_key[item.key] = 1;
        end
        if (slot_check) begin
          plan_slot(port, item.tag, item.key, item.expect_hit == EXPECT_HIT);
        end
        seen_lookups++;
        request_taken[port] = cycle;
        if (measuring) begin
          window_lookups++;
        end
        if (core_lookups_after_reset >= 0) begin
          core_lookups_after_reset++;
        end
      end
    end
  endfunction

  function automatic void sample_waits();
    if (!wait_watch) begin
      return;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (req_valid[port] && req_ready[port] !== 1'b1) begin
        wait_run[port]++;
        if (wait_run[port] > wait_longest[port]) begin
          wait_longest[port] = wait_run[port];
        end
      end else begin
        wait_run[port] = 0;
      end
      if (req_valid[port] && req_ready[port] === 1'b1) begin
        wait_taken[port]++;
      end
    end
  endfunction

  function automatic void sample_returns();
    bit port_busy [PORTS];
    bit slice_busy [8];
    int slice_port [8];
    foreach (slice_busy[slice]) begin
      slice_busy[slice] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      logic [RAY_W-1:0] tag;
      logic hit;
      lookup_t entry;
      int slice;
      port_busy[port] = rsp_valid[port] !== 1'b0;
      if (rsp_valid[port] !== 1'b1) begin
        continue;
      end
      tag = rsp_tag[port*RAY_W +: RAY_W];
      hit = rsp_hit[port];
      last_return_cycle = cycle;
      if ($isunknown({hit, tag})) begin
        fail($sformatf("unknown hit or tag on return port %0d", port));
        continue;
      end
      if (!outstanding.exists({2'(port), tag})) begin
        fail($sformatf("return on port %0d with ray tag %h that has no open lookup", port, tag));
        continue;
      end
      entry = outstanding[{2'(port), tag}];
      outstanding.delete({2'(port), tag});

      // the arbiter grants each slice at most one port for a head slot
      slice = slice_of(entry.key);
      if (slice_busy[slice]) begin
        fail($sformatf("slice %0d returns on ports %0d and %0d in one cycle", slice, slice_port[slice], port));
      end
      slice_busy[slice] = 1;
      slice_port[slice] = port;

      if (slot_due.exists({2'(port), tag})) begin
        if (cycle < slot_due[{2'(port), tag}]) begin
          fail($sformatf("return of slice %0d on port %0d came %0d cycles before the slot that the bench gave it",
                         slot_slice[{2'(port), tag}], port, slot_due[{2'(port), tag}] - cycle));
        end
        slot_due.delete({2'(port), tag});
        slot_slice.delete({2'(port), tag});
      end
      if (inflight_key[entry.key] <= 1) begin
        inflight_key.delete(entry.key);
      end else begin
        inflight_key[entry.key]--;
      end
      if (!filled_version.exists(entry.key)) begin
        fail($sformatf("return on port %0d for key %h that was never filled", port, entry.key));
      end else if (rsp_data[port*DATA_W +: DATA_W] !== block_data(entry.key, filled_version[entry.key])) begin
        fail($sformatf("wrong data on port %0d for key %h (tag %h, hit %b)", port, entry.key, tag, hit));
      end
      if (entry.expect_hit != EXPECT_ANY && hit != entry.expect_hit[0]) begin
        fail($sformatf("key %h on port %0d returned with hit %b, expected %0d", entry.key, port, hit, entry.expect_hit));
      end
      if (hit && filled_epoch.exists(entry.key) && filled_epoch[entry.key] < entry.epoch) begin
        fail($sformatf("key %h hit on a line written before an invalidate or reset", entry.key));
      end
      if (entry.timed && hit) begin
        int latency;
        latency = int'(cycle - 1 - entry.taken);
        if (latency > hit_latency_max) begin
          hit_latency_max = latency;
        end
        if (latency != HIT_LATENCY) begin
          fail($sformatf("hit latency %0d cycles on port %0d for slice %0d, expected %0d", latency, port, slice_of(entry.key), HIT_LATENCY));
        end
      end
      if (watched_return.exists({2'(port), tag})) begin
        watched_return[{2'(port), tag}] = cycle;
      end
      seen_returns++;
      if (hit) begin
        seen_hits++;
      end else begin
        seen_forwards++;
      end
      if (measuring) begin
        window_returns++;
        window_hits += hit;
      end
    end
    check_slots(port_busy, slice_busy);
  endfunction

  // A lookup enters its slice's input queue three edges after its transfer, behind the lookups of
  // lower ports in the same cycle, and the slice issues one lookup a cycle, hit or miss. The bench
  // sees an uncontended return of a hit one edge after the head registers it.
  function automatic void plan_slot(input int port, input logic [RAY_W-1:0] tag, input logic [KEY_W-1:0] key,
                                    input bit hit);
    int slice;
    int unsigned arrival;
    int unsigned issue;
    slice = slice_of(key);
    arrival = cycle + SLICE_ENTRY;
    issue = slice_issue[slice] >= arrival ? slice_issue[slice] + 1 : arrival;
    slice_issue[slice] = issue;
    if (!hit) begin
      return;
    end
    slot_due[{2'(port), tag}] = cycle + HIT_LATENCY + 1 + (issue - arrival);
    slot_slice[{2'(port), tag}] = slice;
    if (watched_return.exists({2'(port), tag})) begin
      watched_due[{2'(port), tag}] = int'(slot_due[{2'(port), tag}]);
    end
  endfunction

  // The arbiter grants each port to one slice and each slice to one port a cycle, and acts on
  // a waiting return in the next cycle. A port and a slice that both send nothing while a return
  // between them waits therefore mean a missed grant.
  function automatic void check_slots(input bit port_busy [PORTS], input bit slice_busy [8]);
    logic [RAY_W+1:0] late [$];
    foreach (slot_due[ray]) begin
      if (slot_due[ray] <= cycle && !port_busy[int'(ray[RAY_W +: 2])] && !slice_busy[slot_slice[ray]]) begin
        late.push_back(ray);
      end
    end
    foreach (late[index]) begin
      fail($sformatf("return of slice %0d to port %0d, due in cycle %0d, not sent in cycle %0d, where neither the port nor the slice returns anything",
                     slot_slice[late[index]], late[index][RAY_W +: 2], slot_due[late[index]], cycle));
      slot_due.delete(late[index]);
      slot_slice.delete(late[index]);
    end
  endfunction

  task automatic slots_on();
    foreach (slice_issue[slice]) begin
      slice_issue[slice] = 0;
    end
    slot_check = 1;
  endtask

  task automatic slots_off();
    slot_check = 0;
    slot_due.delete();
    slot_slice.delete();
  endtask

  function automatic void sample_misses();
    if (!core_falling && !core_reset_seen && previous_miss_stalled) begin
      if (miss_valid !== 1'b1 || miss_key !== previous_miss_key) begin
        fail("miss_valid or miss_key changed before miss_ready");
      end
    end
    previous_miss_stalled = miss_valid === 1'b1 && miss_ready !== 1'b1;
    previous_miss_key = miss_key;
    if (miss_valid !== 1'b1 || miss_ready !== 1'b1) begin
      return;
    end
    if ($isunknown(miss_key)) begin
      fail("unknown miss_key");
      return;
    end
    seen_misses++;
    if (!core_port) begin
      return;
    end
    if (miss_open.exists(miss_key)) begin
      fail($sformatf("second miss for key %h before its fill", miss_key));
      return;
    end
    if (!inflight_key.exists(miss_key)) begin
      fail($sformatf("miss for key %h with no open lookup", miss_key));
    end
    miss_open[miss_key] = 1;
    miss_cycle[miss_key] = cycle;
    if (miss_log_on) begin
      miss_log.push_back(slice_of(miss_key));
    end
    begin
      fill_t item;
      item.key = miss_key;
      item.due = cycle + decoder_latency + (decoder_shuffle ? random_below(60) : 0);
      item.version = key_version.exists(miss_key) ? key_version[miss_key] : '0;
      item.stale = 1'b0;
      decoder_queue.push_back(item);
    end
  endfunction

  function automatic void sample_fills();
    if (fill_ready !== 1'b1) begin
      fill_ready_low_cycles += core_port;
    end
    if (!(fill_valid && fill_ready === 1'b1)) begin
      return;
    end
    seen_fills++;
    fill_taken = cycle;
    if (fill_offer.stale) begin
      expect_dropped++;
    end else begin
      filled_version[fill_offer.key] = fill_offer.version;
      filled_epoch[fill_offer.key] = epoch;
      miss_open.delete(fill_offer.key);
    end
    fill_offering = 0;
  endfunction

  function automatic void drive_decoder();
    // misses taken before a core reset are forgotten, unless the test keeps them on purpose
    if (!core_port) begin
      if (fill_offering && !fill_offer.stale) begin
        decoder_queue.push_front(fill_offer);
        fill_offering = 0;
      end
      if (decoder_keep_stale) begin
        foreach (decoder_queue[index]) begin
          fill_t item;
          item = decoder_queue[index];
          item.stale = 1'b1;
          stale_fills.push_back(item);
        end
      end
      decoder_queue.delete();
      miss_open.delete();
    end

    if (miss_stall_left > 0) begin
      miss_stall_left--;
    end else if (decoder_shuffle && random_below(100) < 4) begin
      miss_stall_left = 1 + random_below(20);
    end

    if (fill_offering) begin
      return;
    end
    if (extra_fills.size() > 0) begin
      fill_offer = extra_fills.pop_front();
      fill_offering = 1;
      return;
    end
    if (decoder_hold || decoder_queue.size() == 0) begin
      return;
    end
    if (decoder_shuffle) begin
      int pick;
      int ready_count;
      if (random_below(100) < 30) begin
        return;
      end
      ready_count = 0;
      foreach (decoder_queue[index]) begin
        if (decoder_queue[index].due <= cycle) begin
          ready_count++;
        end
      end
      if (ready_count == 0) begin
        return;
      end
      pick = random_below(ready_count);
      foreach (decoder_queue[index]) begin
        if (decoder_queue[index].due <= cycle) begin
          if (pick == 0) begin
            fill_offer = decoder_queue[index];
            decoder_queue.delete(index);
            fill_offering = 1;
            break;
          end
          pick--;
        end
      end
    end else if (decoder_queue[0].due <= cycle) begin
      fill_offer = decoder_queue.pop_front();
      fill_offering = 1;
    end
  endfunction

  // the pass-through is not checked after its first failure, to keep one fault from hiding the others
  bit bvh_failed = 0;

  function automatic void bvh_fail(input string message);
    fail({message, "; BVH checks stop here"});
    bvh_failed = 1;
  endfunction

  function automatic void sample_bvh();
    int unsigned due;
    if (bvh_in_valid && bvh_in_ready === 1'b1) begin
      node_t node;
      node.due = cycle + BVH_LATENCY + 1;
      node.data = bvh_in_data;
      bvh_expected.push_back(node);
      bvh_offering = 0;
      bvh_nodes++;
      if (bvh_taken == 0) begin
        bvh_taken = cycle;
      end
    end
    if (bvh_failed) begin
      return;
    end
    if (core_falling) begin
      // nodes taken just before a core reset may or may not leave
      if (bvh_out_valid === 1'b1 && bvh_expected.size() > 0 && bvh_expected[0].due == cycle) begin
        void'(bvh_expected.pop_front());
      end
      return;
    end
    due = bvh_expected.size() > 0 ? bvh_expected[0].due : 0;
    if (bvh_out_valid === 1'b1) begin
      if (due != cycle) begin
        bvh_fail($sformatf("bvh_out_valid with no node due (next due in %0d cycles)", int'(due) - int'(cycle)));
      end else begin
        if (bvh_out_data !== bvh_expected[0].data) begin
          bvh_fail("bvh_out_data differs from the node taken three cycles before");
        end
        void'(bvh_expected.pop_front());
      end
    end else if (bvh_expected.size() > 0 && due <= cycle) begin
      bvh_fail("BVH node did not leave three cycles after it was taken");
    end
  endfunction

  function automatic void drive_bvh();
    if (bvh_offering || !bvh_on) begin
      return;
    end
    if (random_below(100) < bvh_percent) begin
      for (int word = 0; word < BVH_W / 64; word++) begin
        bvh_offer[word*64 +: 64] = random64();
      end
      bvh_offering = 1;
    end
  endfunction

  function automatic void check_invalidate();
    if (!invalidate_watch) begin
      return;
    end
    if (!invalidate_low_seen) begin
      invalidate_low_seen = req_ready === '0;
      return;
    end
    if (req_ready !== '0) begin
      if (outstanding.num() != 0 || miss_open.num() != 0 || decoder_queue.size() != 0 || fill_offering) begin
        fail($sformatf("req_ready rose during an invalidate with %0d lookups and %0d misses open", outstanding.num(), miss_open.num()));
      end
      epoch++;
      invalidate_clears++;
      invalidate_watch = 0;
      invalidate_low_seen = 0;
    end
  endfunction

  // register port
  typedef struct packed {
    logic write;
    logic [7:0] addr;
    logic [31:0] data;
    logic slow;
  } csr_command_t;

  int unsigned csr_cycle = 0;
  csr_command_t csr_queue [$];
  csr_command_t csr_current;
  bit csr_active = 0;
  int unsigned csr_start = 0;
  realtime csr_start_time = 0.0;
  int csr_issued = 0;
  int csr_completed = 0;
  logic [31:0] csr_result [int];
  bit csr_abandoned [int];
  realtime csr_ack_time [int];
  bit csr_port = 1'b0;
  int csr_low_left = 4;
  int csr_start_delay = 3;
  int unsigned csr_fall = 0;
  int unsigned csr_rise = 0;
  bit csr_started = 0;
  bit csr_previous_ack = 0;
  logic csr_drive_reset = 1'b0;
  logic csr_drive_req = 1'b0;
  logic csr_drive_write = 1'b0;
  logic [7:0] csr_drive_addr = '0;
  logic [31:0] csr_drive_data = '0;
  int csr_abandon_after = -1;
  bit csr_core_slow = 0;
  logic csr_idle_write = 1'b0;
  logic [7:0] csr_idle_addr = '0;
  logic [31:0] csr_idle_data = '0;

  always @(posedge clk_csr) begin
    logic next_req;
    logic next_write;
    logic [7:0] next_addr;
    logic [31:0] next_data;
    bit in_reset;

    csr_cycle++;
    // the register port enters and leaves reset on the second or third edge after the port changes
    in_reset = csr_started && csr_cycle >= csr_fall + 4 && (csr_rise < csr_fall || csr_cycle <= csr_rise + 2);

    if (csr_started && csr_cycle > csr_rise + 2 && csr_port && $isunknown(csr_ack)) begin
      fail("unknown csr_ack");
    end
    if (in_reset && csr_ack !== 1'b0) begin
      fail("csr_ack high during the register port reset");
    end
    if (csr_ack === 1'b1 && !in_reset) begin
      // Until the port reset takes effect the flops may hold any state, as after a random start.
      if (csr_previous_ack && !(csr_cycle > csr_fall && csr_cycle <= csr_fall + 3)) begin
        fail("csr_ack high for two cycles");
      end else if (!csr_active) begin
        if (!(csr_cycle > csr_fall && csr_cycle <= csr_fall + 3)) begin
          fail("csr_ack with no access in progress");
        end
      end else begin
        int length;
        length = int'(csr_cycle - csr_start) - 1;
        csr_result[csr_completed] = csr_rdata;
        csr_ack_time[csr_completed] = $realtime;
        csr_abandoned[csr_completed] = 0;
        if (!csr_current.slow && !csr_core_slow && csr_start_time > core_rise_time + 40.0 && core_port) begin
          if (length < 4 || length > 6) begin
            fail($sformatf("register access took %0d clk_csr cycles, expected 4 to 6", length));
          end
        end
        csr_completed++;
        void'(csr_queue.pop_front());
        csr_active = 0;
        csr_abandon_after = -1;
      end
    end
    csr_previous_ack = csr_ack === 1'b1;

    // a test may abandon the access by a port reset a set number of cycles after it starts
    if (csr_active && csr_abandon_after >= 0 && csr_cycle == csr_start + csr_abandon_after) begin
      csr_low_left = 2;
      csr_abandon_after = -1;
    end

    // reset port, which also makes the requester abandon its access
    if (csr_low_left > 0) begin
      if (csr_port) begin
        csr_fall = csr_cycle;
      end
      csr_port = 1'b0;
      csr_low_left--;
      if (csr_active) begin
        csr_abandoned[csr_completed] = 1;
        csr_result[csr_completed] = 'x;
        csr_completed++;
        void'(csr_queue.pop_front());
        csr_active = 0;
      end
    end else if (!csr_port) begin
      csr_port = 1'b1;
      csr_rise = csr_cycle;
      csr_started = 1;
    end

    if (!csr_active && csr_port && csr_cycle >= csr_rise + csr_start_delay && csr_queue.size() > 0) begin
      csr_active = 1;
      csr_current = csr_queue[0];
      csr_start = csr_cycle;
      csr_start_time = $realtime;
    end
    if (csr_active && !core_port) begin
      csr_current.slow = 1'b1;
    end

    next_req = csr_active;
    next_write = csr_active ? csr_current.write : csr_idle_write;
    next_addr = csr_active ? csr_current.addr : csr_idle_addr;
    next_data = csr_active ? csr_current.data : csr_idle_data;
    csr_drive_reset = csr_port;
    csr_drive_req = next_req;
    csr_drive_write = next_write;
    csr_drive_addr = next_addr;
    csr_drive_data = next_data;
  end

  always @(negedge clk_csr) begin
    rst_csr_n = csr_drive_reset;
    csr_req = csr_drive_req;
    csr_write = csr_drive_write;
    csr_addr = csr_drive_addr;
    csr_wdata = csr_drive_data;
  end

  // test tasks, called on the falling edge of clk_core
  task automatic core_wait(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic csr_wait(input int count);
    repeat (count) @(negedge clk_csr);
  endtask

  function automatic int csr_post(input logic write, input logic [7:0] addr, input logic [31:0] data, input logic slow);
    csr_command_t command;
    command.write = write;
    command.addr = addr;
    command.data = data;
    command.slow = slow;
    csr_queue.push_back(command);
    csr_issued++;
    return csr_issued - 1;
  endfunction

  task automatic csr_collect(input int id, output logic [31:0] data);
    int unsigned limit;
    limit = cycle + 40000;
    while (csr_completed <= id && cycle < limit) begin
      @(negedge clk_core);
    end
    if (csr_completed <= id) begin
      fail($sformatf("register access %0d never acknowledged", id));
      finish_bench();
    end
    data = csr_result[id];
  endtask

  task automatic csr_read(input logic [7:0] addr, output logic [31:0] data);
    int id;
    id = csr_post(1'b0, addr, '0, 1'b0);
    csr_collect(id, data);
  endtask

  task automatic csr_write_reg(input logic [7:0] addr, input logic [31:0] data, input logic slow);
    int id;
    logic [31:0] unused;
    id = csr_post(1'b1, addr, data, slow);
    csr_collect(id, unused);
  endtask

  task automatic csr_expect(input logic [7:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    csr_read(addr, data);
    if (data !== value) begin
      fail($sformatf("%s read %h, expected %h", name, data, value));
    end
  endtask

  task automatic send(input int port, input logic [KEY_W-1:0] key, input logic [1:0] expect_hit, input logic timed);
    void'(push_request(port, key, expect_hit, timed));
  endtask

  function automatic bit quiet();
    bit idle;
    idle = outstanding.num() == 0 && miss_open.num() == 0 && decoder_queue.size() == 0 && !fill_offering
      && extra_fills.size() == 0 && miss_valid !== 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      idle &= port_queue[port].size() == 0;
    end
    return idle;
  endfunction

  task automatic wait_quiet(input string where);
    int unsigned limit;
    int calm;
    limit = cycle + 20000;
    calm = 0;
    while (calm < 12 && cycle < limit) begin
      @(negedge clk_core);
      calm = quiet() ? calm + 1 : 0;
    end
    if (calm < 12) begin
      fail($sformatf("%s: block did not drain, %0d lookups and %0d misses open", where, outstanding.num(), miss_open.num()));
      finish_bench();
    end
  endtask

  task automatic lookup_one(input int port, input logic [KEY_W-1:0] key, input logic [1:0] expect_hit, input string where);
    int unsigned misses_before;
    int unsigned returns_before;
    misses_before = seen_misses;
    returns_before = seen_returns;
    send(port, key, expect_hit, 1'b1);
    wait_quiet(where);
    if (seen_returns != returns_before + 1) begin
      fail($sformatf("%s: %0d returns for one lookup", where, seen_returns - returns_before));
    end
    if (expect_hit == EXPECT_MISS && seen_misses != misses_before + 1) begin
      fail($sformatf("%s: %0d miss transfers for one missing lookup", where, seen_misses - misses_before));
    end
    if (expect_hit == EXPECT_HIT && seen_misses != misses_before) begin
      fail($sformatf("%s: a hit sent %0d miss transfers", where, seen_misses - misses_before));
    end
  endtask

  task automatic check_counters(input string where);
    logic [31:0] values [11];
    int ids [11];
    logic [7:0] addresses [11];
    addresses = '{ADDR_LOOKUPS, ADDR_HITS, ADDR_MISSES, ADDR_FILLS, ADDR_RETURNS, ADDR_MERGES,
                  ADDR_REPLAYS, ADDR_PARITY, ADDR_DROPPED, ADDR_STATUS, ADDR_CTRL};
    foreach (addresses[index]) begin
      ids[index] = csr_post(1'b0, addresses[index], '0, 1'b0);
    end
    foreach (addresses[index]) begin
      csr_collect(ids[index], values[index]);
    end
    compare_counter(where, "LOOKUPS", values[0], seen_lookups);
    compare_counter(where, "HITS", values[1], seen_hits);
    compare_counter(where, "MISSES", values[2], seen_misses);
    compare_counter(where, "FILLS", values[3], seen_fills);
    compare_counter(where, "RETURNS", values[4], seen_returns);
    compare_counter(where, "MERGES", values[5], seen_forwards - seen_misses);
    compare_counter(where, "PARITY", values[7], expect_parity);
    compare_counter(where, "DROPPED", values[8], expect_dropped);
    if (replay_rule == REPLAYS_NONE && values[6] !== 0) begin
      fail($sformatf("%s: REPLAYS read %0d, expected none", where, values[6]));
    end
    if (replay_rule == REPLAYS_SOME && (values[6] === 0 || $isunknown(values[6]))) begin
      fail($sformatf("%s: REPLAYS read %0d, expected some", where, values[6]));
    end
    if (values[9] !== 32'h0) begin
      fail($sformatf("%s: STATUS read %h on an idle block, expected 0", where, values[9]));
    end
    if (values[10] !== 32'h0) begin
      fail($sformatf("%s: CTRL read %h, expected 0", where, values[10]));
    end
  endtask

  function automatic void compare_counter(input string where, input string name, input logic [31:0] value, input int unsigned count);
    if (value !== count) begin
      fail($sformatf("%s: %s read %0d, the bench counted %0d", where, name, value, count));
    end
  endfunction

  task automatic wait_core_reset_done();
    int unsigned limit;
    limit = cycle + 1000;
    while (!(core_port && core_ready_seen) && cycle < limit) begin
      @(negedge clk_core);
    end
  endtask

  task automatic core_reset(input int length);
    core_low_left = length;
    @(negedge clk_core);
    while (!core_falling && !core_reset_seen) begin
      @(negedge clk_core);
    end
    wait_core_reset_done();
  endtask

  task automatic start_traffic(input int pool_size);
    traffic_keys.delete();
    for (int index = 0; index < pool_size; index++) begin
      traffic_keys.push_back(pool_key(index));
    end
    traffic_on = 1;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
  endtask

  // tests
  task automatic test_workload();
    int unsigned warmup;
    int unsigned window;
    int unsigned rate;
    int unsigned floor_rate;
    warmup = 5000;
    window = 8000;
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));
    floor_rate = slices == 8 ? 3000 : 2500;
    replay_rule = REPLAYS_FREE;
    bvh_on = 1;
    start_traffic(slices == 8 ? 2926 : 1463);
    core_wait(warmup);
    measuring = 1;
    core_wait(window);
    measuring = 0;

    // run on until the lookup and return counters pass 16 bits
    while (seen_lookups < 66000 && cycle < watchdog_cycles - 5000) begin
      core_wait(100);
    end
    stop_traffic();
    rate = window_lookups * 1000 / window;
    $display("FIGURE lookups_per_kcycle %0d", rate);
    $display("FIGURE hit_rate_pct %0d", window_returns > 0 ? window_hits * 100 / window_returns : 0);
    $display("workload: %0d slices, %0d lookups and %0d returns in %0d cycles, %0d fill_ready low cycles",
             slices, window_lookups, window_returns, window, fill_ready_low_cycles);
    if (rate < floor_rate) begin
      fail($sformatf("workload: %0d lookups per 1000 cycles, below %0d", rate, floor_rate));
    end
    wait_quiet("workload");
    bvh_on = 0;
    check_counters("workload");
  endtask

  // three slices that queue a return for one port in the same cycle, in groups that put
  // neighbouring slices at every step of the arbiter's rotation
  localparam int RETURN_GROUPS [4][3] = '{'{0, 5, 2}, '{6, 3, 1}, '{0, 1, 2}, '{4, 5, 7}};
  localparam int ROTATION_STEPS = 8;
  localparam int GROUP_TRIALS = 128;

  task automatic test_latency();
    logic [KEY_W-1:0] keys [PORTS][8];
    int unsigned first;
    int trial;
    for (int slice = 0; slice < slices; slice++) begin
      for (int port = 0; port < PORTS; port++) begin
        keys[port][slice] = fresh_key(slice, random_below(SETS));
        lookup_one(port, keys[port][slice], EXPECT_MISS, "isolated miss");
        lookup_one(port, keys[port][slice], EXPECT_HIT, "isolated hit");
      end
    end
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    if (hit_latency_max > HIT_LATENCY_LIMIT) begin
      fail($sformatf("hit latency %0d cycles, above the limit of %0d", hit_latency_max, HIT_LATENCY_LIMIT));
    end

    // every slice answers one port in one burst
    slots_on();
    first = seen_returns;
    for (int slice = 0; slice < slices; slice++) begin
      send(0, keys[slice % PORTS][slice], EXPECT_HIT, 1'b0);
    end
    core_wait(HIT_LATENCY + slices + 8);
    if (seen_returns != first + slices) begin
      fail($sformatf("%0d of %0d hits from every slice to port 0 returned in time", seen_returns - first, slices));
    end
    wait_quiet("slices to one port");

    // every port to every slice at once
    first = seen_returns;
    for (int slice = 0; slice < slices; slice++) begin
      for (int port = 0; port < PORTS; port++) begin
        send(port, keys[(port + slice) % PORTS][(slice + port) % slices], EXPECT_HIT, 1'b0);
      end
    end
    wait_quiet("all ports to all slices");
    if (seen_returns != first + PORTS * slices) begin
      fail("all ports to all slices: returns missing");
    end

    // two slices to one port, every pair of slices on every port
    trial = 0;
    for (int low = 0; low < slices; low++) begin
      for (int high = low + 1; high < slices; high++) begin
        for (int port = 0; port < PORTS; port++) begin
          returns_together(port, '{low, high}, trial % ROTATION_STEPS, '{keys[0][low], keys[0][high]});
          trial++;
        end
      end
    end

    // three slices to one port, at every port and rotation step
    for (trial = 0; trial < PORTS * $size(RETURN_GROUPS) * ROTATION_STEPS; trial++) begin
      int group [$];
      logic [KEY_W-1:0] resident [$];
      for (int index = 0; index < 3; index++) begin
        group.push_back(RETURN_GROUPS[(trial / ROTATION_STEPS) % $size(RETURN_GROUPS)][index] % slices);
        resident.push_back(keys[0][group[index]]);
      end
      returns_together(trial / ($size(RETURN_GROUPS) * ROTATION_STEPS), group, trial % ROTATION_STEPS, resident);
    end

    // five or more slices to one port in one cycle, every slice at every port and rotation step
    // first, then smaller groups, every other one of neighbouring slices, with later returns
    for (trial = 0; trial < GROUP_TRIALS; trial++) begin
      int group [$];
      int later [$];
      for (int slice = 0; slice < slices; slice++) begin
        group.insert(random_below(group.size() + 1), slice);
      end
      if (trial >= PORTS * ROTATION_STEPS) begin
        int size;
        int start;
        size = slices > 5 ? 5 + random_below(slices - 4) : slices;
        if (trial % 2 == 1) begin
          start = random_below(slices);
          group.delete();
          for (int step = 0; step < size; step++) begin
            group.push_back((start + step) % slices);
          end
        end
        repeat (slices - size) begin
          void'(group.pop_back());
        end
        for (int step = 1; step < group.size(); step++) begin
          later.push_back(random_below(2) ? 8 * random_below(PORTS) + random_below(slices) : -1);
        end
      end
      group_to_one_port((trial / ROTATION_STEPS) % PORTS, trial % ROTATION_STEPS, group, later, keys[0]);
    end
    slots_off();

    for (int slice = 0; slice < slices; slice++) begin
      hammer_slice(slice, keys[0][slice]);
    end
    check_counters("latency");
  endtask

  function automatic string join_numbers(input int values [$]);
    string text;
    text = "";
    foreach (values[index]) begin
      text = {text, index > 0 ? " " : "", $sformatf("%0d", values[index])};
    end
    return text;
  endfunction

  // Each slice of the group gets hits for other ports ahead of its lookup, one fewer in each later
  // slice, so that all lookups of the group reach compare together. Those hits leave earlier, on
  // other ports. The returns of the group then wait for the port from the same cycle. The arbiter
  // grants the port to one slice a cycle and acts on a waiting return in the next cycle, so the
  // returns must come in consecutive cycles.
  task automatic returns_together(input int port, input int group [$], input int phase,
                                  input logic [KEY_W-1:0] resident [$]);
    string counts [4] = '{"no", "one", "two", "three"};
    string places [3] = '{"first", "second", "third"};
    int others [$];
    logic [RAY_W+1:0] watched [$];
    int due [$];
    int seen [$];

    for (int other = 0; other < PORTS; other++) begin
      if (other != port) begin
        others.push_back(other);
      end
    end
    while (cycle % ROTATION_STEPS != phase) begin
      core_wait(1);
    end
    watched_return.delete();
    watched_due.delete();
    foreach (group[step]) begin
      for (int index = 0; index < group.size() - step; index++) begin
        send(others[index], resident[step], EXPECT_HIT, 1'b0);
      end
      core_wait(1);
      watched.push_back({2'(port), push_request(port, resident[step], EXPECT_HIT, 1'b0)});
      watched_return[watched[step]] = 0;
    end
    wait_quiet($sformatf("%s slices to one port", counts[group.size()]));

    foreach (watched[index]) begin
      due.push_back(watched_due.exists(watched[index]) ? watched_due[watched[index]] : 0);
      seen.push_back(int'(watched_return[watched[index]]));
    end
    due.sort();
    if (due[0] != due[due.size() - 1]) begin
      fail($sformatf("%s slices to port %0d: the bench's lookups are due in cycles %s, not in one cycle",
                     counts[group.size()], port, join_numbers(due)));
    end
    seen.sort();
    if (seen[0] == 0) begin
      fail($sformatf("%s slices to port %0d: a return was not seen", counts[group.size()], port));
      return;
    end
    for (int index = 1; index < seen.size(); index++) begin
      if (seen[index] != seen[index - 1] + 1) begin
        fail($sformatf("%s slices to port %0d: %s return %0d cycles after the %s, expected 1 (slices %s, returns at %s)",
                       counts[group.size()], port, places[index], seen[index] - seen[index - 1], places[index - 1],
                       join_numbers(group), join_numbers(seen)));
      end
    end
  endtask

  // A group of slices queues a return for one port in the same cycle. The port takes one lookup a
  // cycle, so the lookup sent first must find one lookup queued ahead of it in its slice for each
  // lookup after it. Those are misses, four rays to a key, whose fills the decoder holds until the
  // port's returns have left, so that no other return asks for a slice meanwhile.
  localparam int PLAN_CYCLES = 32;
  localparam int RAYS_PER_KEY = 4;

  int miss_plan [PLAN_CYCLES][PORTS];

  // The plan is built backwards from the cycle before the last lookup, a row a cycle, and holds
  // the place in the send order of the slice that each port's miss goes to. need[] counts the
  // misses that must still wait in a slice's queue at the start of a cycle. One cycle earlier it
  // is one more, for the lookup issued in that cycle, less the misses sent then. It stays below
  // the group's size, which keeps every queue within its credits.
  function automatic int plan_queued_misses(input int size);
    int need [8];
    int give [8];
    bit served [8];
    int capacity;
    int rows;

    foreach (miss_plan[row, slot]) begin
      miss_plan[row][slot] = -1;
    end
    foreach (need[place]) begin
      need[place] = 0;
    end
    rows = 0;
    for (int send_cycle = size - 2; rows < PLAN_CYCLES; send_cycle--) begin
      bit open;
      int slot;
      if (send_cycle >= -1) begin
        need[send_cycle + 1] = size - 2 - send_cycle;
      end
      open = 0;
      foreach (need[place]) begin
        open |= need[place] > 0;
      end
      if (!open && send_cycle < 0) begin
        return rows;
      end

      // the port itself is free until its first lookup
      capacity = send_cycle < 0 ? PORTS : PORTS - 1;

      // queues at the bound first, then the shortest, so that they are done
      foreach (give[place]) begin
        give[place] = need[place] >= size - 1 ? need[place] + 2 - size : 0;
        capacity -= give[place];
        served[place] = 0;
      end
      if (capacity < 0) begin
        return -1;
      end
      for (int pass = 0; pass < size; pass++) begin
        int pick;
        int more;
        pick = -1;
        for (int place = size - 1; place >= 0; place--) begin
          if (need[place] > 0 && !served[place] && (pick < 0 || need[place] < need[pick])) begin
            pick = place;
          end
        end
        if (pick < 0) begin
          break;
        end
        served[pick] = 1;
        more = need[pick] + 1 - give[pick] < capacity ? need[pick] + 1 - give[pick] : capacity;
        give[pick] += more;
        capacity -= more;
      end

      slot = 0;
      foreach (give[place]) begin
        repeat (give[place]) begin
          miss_plan[rows][slot] = place;
          slot++;
        end
        if (need[place] > 0) begin
          need[place] += 1 - give[place];
        end
      end
      rows++;
    end
    return -1;
  endfunction

  task automatic group_to_one_port(input int port, input int phase, input int group [$], input int later [$],
                                   input logic [KEY_W-1:0] resident [8]);
    int size;
    int total;
    bit crossing;
    int slice_sent [$];
    int rows;
    int senders [$];
    logic [KEY_W-1:0] miss_key [8];
    int rays [8];
    logic [RAY_W+1:0] watched [$];
    int due [$];
    int seen [$];
    int missing;
    int listed;
    string order;
    int unsigned limit;

    size = group.size();
    rows = plan_queued_misses(size);
    if (rows < 0) begin
      fail($sformatf("no plan that sends %0d lookups to port %0d for one cycle within %0d cycles", size, port, PLAN_CYCLES));
      return;
    end
    for (int other = 0; other < PORTS; other++) begin
      if (other != port) begin
        senders.push_back(other);
      end
    end
    senders.push_back(port);
    foreach (rays[place]) begin
      rays[place] = 0;
    end
    while (cycle % ROTATION_STEPS != phase) begin
      core_wait(1);
    end
    watched_return.delete();
    watched_due.delete();
    decoder_hold = 1;

    // misses in sets that the resident lines do not use, then one lookup a cycle on the port, then
    // the later lookups, one a cycle as port * 8 + slice, or below 0 for a cycle without one
    crossing = 0;
    for (int send_cycle = size - 1 - rows; send_cycle < size + later.size(); send_cycle++) begin
      int row;
      row = size - 2 - send_cycle;
      if (row >= 0 && row < rows) begin
        for (int slot = 0; slot < PORTS; slot++) begin
          int place;
          place = miss_plan[row][slot];
          if (place < 0) begin
            continue;
          end
          if (rays[place] % RAYS_PER_KEY == 0) begin
            miss_key[place] = fresh_key(group[place], (set_of(resident[group[place]]) + 1 + random_below(SETS - 1)) % SETS);
          end
          rays[place]++;
          send(senders[slot], miss_key[place], EXPECT_MISS, 1'b0);
        end
      end
      if (send_cycle >= 0 && send_cycle < size) begin
        watched.push_back({2'(port), push_request(port, resident[group[send_cycle]], EXPECT_HIT, 1'b0)});
        watched_return[watched[watched.size() - 1]] = 0;
        slice_sent.push_back(group[send_cycle]);
      end else if (send_cycle >= size && later[send_cycle - size] >= 0) begin
        int later_port;
        int later_slice;
        later_port = later[send_cycle - size] / 8;
        later_slice = later[send_cycle - size] % 8;
        if (later_port == port) begin
          watched.push_back({2'(port), push_request(port, resident[later_slice], EXPECT_HIT, 1'b0)});
          watched_return[watched[watched.size() - 1]] = 0;
          slice_sent.push_back(later_slice);
        end else begin
          send(later_port, resident[later_slice], EXPECT_HIT, 1'b0);
          crossing = 1;
        end
      end
      core_wait(1);
    end

    // the fills wait until the port's returns are out
    total = watched.size();
    limit = cycle + SLICE_ENTRY + HIT_LATENCY + 3 * total;
    missing = total;
    while (missing > 0 && cycle < limit) begin
      core_wait(1);
      missing = 0;
      foreach (watched[place]) begin
        missing += watched_return[watched[place]] == 0;
      end
    end
    decoder_hold = 0;
    wait_quiet($sformatf("%0d slices to one port", size));

    foreach (watched[place]) begin
      if (place < size) begin
        due.push_back(watched_due.exists(watched[place]) ? watched_due[watched[place]] : 0);
      end
      seen.push_back(int'(watched_return[watched[place]]));
    end
    order = "";
    for (int step = 0; step < total; step++) begin
      int pick;
      pick = -1;
      for (int place = 0; place < total; place++) begin
        if (seen[place] > (step > 0 ? seen[listed] : 0) && (pick < 0 || seen[place] < seen[pick])) begin
          pick = place;
        end
      end
      if (pick < 0) begin
        break;
      end
      listed = pick;
      order = {order, step > 0 ? " " : "", $sformatf("%0d", slice_sent[pick])};
    end
    due.sort();
    if (due[0] != due[size - 1]) begin
      fail($sformatf("%0d slices to port %0d: the bench's lookups are due in cycles %s, not in one cycle",
                     size, port, join_numbers(due)));
      return;
    end

    // one return a cycle from the cycle in which the first was due, unless other ports take slices
    seen.sort();
    if (!crossing && (seen[0] != due[0] || seen[total - 1] != due[0] + total - 1)) begin
      fail($sformatf("%0d slices to port %0d: returns in cycles %s, expected %0d to %0d (slices in return order: %s)",
                     size, port, join_numbers(seen), due[0], due[0] + total - 1, order));
    end
  endtask

  // four ports on one idle slice: its 16 request credits and the two places of each port buffer
  // let the first 24 lookups in at four a cycle
  localparam int SLICE_CREDITS = 16;
  localparam int PORT_BUFFER = 2;
  localparam int HAMMER = 12;

  // cycles beyond one return a cycle that a port may take to return a burst of forwarded rays,
  // about twice what the fills and the slices' pipelines add
  localparam int RETURN_SLACK = 80;

  task automatic hammer_slice(input int slice, input logic [KEY_W-1:0] key);
    int unsigned first;
    int unsigned limit;
    int burst_cycles;
    first = seen_lookups;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < HAMMER; index++) begin
        send(port, key, EXPECT_HIT, 1'b0);
      end
    end
    limit = cycle + 20;
    while (seen_lookups == first && cycle < limit) begin
      @(negedge clk_core);
    end
    burst_cycles = (SLICE_CREDITS + PORTS * PORT_BUFFER) / PORTS;
    for (int step = 1; step < burst_cycles; step++) begin
      @(negedge clk_core);
    end
    if (seen_lookups != first + PORTS * burst_cycles) begin
      fail($sformatf("four ports on idle slice %0d: %0d lookups taken in the first %0d cycles, expected %0d",
                     slice, seen_lookups - first, burst_cycles, PORTS * burst_cycles));
    end
    wait_quiet("four ports on one slice");
  endtask

  // victim choice against a model: the lowest invalid way, else a 3-bit tree whose nodes point away
  // from the half and the way used last (bit 0 the half, bit 1 ways 0 and 1, bit 2 ways 2 and 3).
  // Every set of every slice runs its own order of six keys at once, one lookup a set in each step.
  // A set starts up to three steps after its neighbours and ends on random lookups, so that sets
  // hold different states side by side.
  localparam int REPLACEMENT_SKEW = 3;

  task automatic replacement_sweep(input int random_lookups);
    int groups;
    int steps;
    logic [KEY_W-1:0] pool [][6];
    logic [KEY_W-1:0] way_key [][WAYS];
    bit way_valid [][WAYS];
    logic [2:0] tree [];
    int order [][];
    int prefix [10];

    // ways 0 to 3 filled, 0 and 1 used again, so the next miss takes way 2
    prefix = '{0, 1, 2, 3, 0, 1, 4, 3, 2, 5};
    groups = slices * SETS;
    steps = REPLACEMENT_SKEW + $size(prefix) + random_lookups;
    pool = new[groups];
    way_key = new[groups];
    way_valid = new[groups];
    tree = new[groups];
    order = new[groups];
    for (int group = 0; group < groups; group++) begin
      foreach (pool[group][index]) begin
        pool[group][index] = fresh_key(group % slices, group / slices);
      end
      foreach (way_valid[group][way]) begin
        way_valid[group][way] = 0;
      end
      tree[group] = '0;
      order[group] = new[steps];
      for (int step = 0; step < steps; step++) begin
        int offset;
        offset = step - (group / slices) % (REPLACEMENT_SKEW + 1);
        if (offset < 0) begin
          order[group][step] = -1;
        end else if (offset < $size(prefix)) begin
          order[group][step] = prefix[offset];
        end else begin
          order[group][step] = random_below(6);
        end
      end
    end

    for (int step = 0; step < steps; step++) begin
      for (int group = 0; group < groups; group++) begin
        logic [KEY_W-1:0] key;
        int way;
        if (order[group][step] < 0) begin
          continue;
        end
        key = pool[group][order[group][step]];
        way = -1;
        for (int candidate = 0; candidate < WAYS; candidate++) begin
          if (way_valid[group][candidate] && way_key[group][candidate] == key) begin
            way = candidate;
          end
        end
        send(group % PORTS, key, way >= 0 ? EXPECT_HIT : EXPECT_MISS, 1'b0);
        if (way < 0) begin
          for (int candidate = WAYS - 1; candidate >= 0; candidate--) begin
            if (!way_valid[group][candidate]) begin
              way = candidate;
            end
          end
          if (way < 0) begin
            way = tree[group][0] ? 2 + int'(tree[group][2]) : int'(tree[group][1]);
          end
          way_key[group][way] = key;
          way_valid[group][way] = 1;
        end
        tree[group][0] = way < 2;
        if (way < 2) begin
          tree[group][1] = way == 0;
        end else begin
          tree[group][2] = way == 2;
        end
      end
      wait_quiet($sformatf("replacement sweep, step %0d", step));
    end
  endtask

  task automatic test_refill();
    logic [KEY_W-1:0] keys [$];
    logic [KEY_W-1:0] target;
    int set;
    int unsigned forwards_before;
    bit evicted;

    // eight keys through one set: every way is written more than once
    set = random_below(SETS);
    for (int index = 0; index < 8; index++) begin
      keys.push_back(fresh_key(1 % slices, set));
      lookup_one(index % PORTS, keys[index], EXPECT_MISS, "refill miss");
      lookup_one((index + 1) % PORTS, keys[index], EXPECT_HIT, "refill hit");
    end

    // new data for one key: once evicted, it must come back with the new data
    target = keys[0];
    key_version[target] = 12'd1;
    evicted = 0;
    for (int round = 0; round < 8 && !evicted; round++) begin
      for (int index = 0; index < WAYS; index++) begin
        logic [KEY_W-1:0] other;
        other = fresh_key(1 % slices, set);
        lookup_one(0, other, EXPECT_MISS, "refill eviction");
      end
      forwards_before = seen_forwards;
      lookup_one(1, target, EXPECT_ANY, "refill probe");
      evicted = seen_forwards != forwards_before;
    end
    if (!evicted) begin
      fail("refill: key never left a set after 32 other keys");
    end
    lookup_one(2, target, EXPECT_HIT, "refill new data");
    check_counters("refill");

    // an invalidate empties every set, and the first four fills of each set then fix its tree
    csr_write_reg(ADDR_CTRL, CTRL_INVALIDATE, 1'b1);
    replay_rule = REPLAYS_FREE;
    replacement_sweep(12);
    check_counters("replacement");
  endtask

  // the next line written in every slice carries a wrong parity bit
  task automatic test_parity();
    logic [KEY_W-1:0] keys [$];
    logic [KEY_W-1:0] bad [2][8];
    logic [31:0] status;

    csr_write_reg(ADDR_CTRL, CTRL_INJECT, 1'b0);
    csr_read(ADDR_STATUS, status);
    if (status !== 32'h2) begin
      fail($sformatf("STATUS read %h after INJECT, expected 2", status));
    end
    keys.delete();
    for (int slice = 0; slice < slices; slice++) begin
      keys.push_back(fresh_key(slice, random_below(SETS)));
      lookup_one(slice % PORTS, keys[slice], EXPECT_MISS, "parity fill");
      if (slice == slices - 2) begin
        csr_read(ADDR_STATUS, status);
        if (status !== 32'h2) begin
          fail($sformatf("STATUS read %h with one slice still armed, expected 2", status));
        end
      end
    end
    for (int slice = 0; slice < slices; slice++) begin
      lookup_one((slice + 1) % PORTS, keys[slice], EXPECT_MISS, "parity hit");
      expect_parity++;
      lookup_one((slice + 2) % PORTS, keys[slice], EXPECT_HIT, "parity refill");
    end
    check_counters("parity");

    // Two bad lines in every slice, read beside a full miss table between new keys that replay.
    // The failed hits come back to the replay queue while four new keys already wait in it, which
    // takes the queue to its last place.
    for (int copy = 0; copy < 2; copy++) begin
      csr_write_reg(ADDR_CTRL, CTRL_INJECT, 1'b0);
      for (int slice = 0; slice < slices; slice++) begin
        bad[copy][slice] = fresh_key(slice, 2 * slice + copy);
        lookup_one(slice % PORTS, bad[copy][slice], EXPECT_MISS, "second parity fill");
      end
    end
    replay_rule = REPLAYS_SOME;
    for (int slice = 0; slice < slices; slice++) begin
      decoder_hold = 1;
      for (int index = 0; index < MISS_ENTRIES; index++) begin
        send(index % PORTS, fresh_key(slice, 20 + index), EXPECT_MISS, 1'b0);
      end
      core_wait(40);
      send(0, fresh_key(slice, 40), EXPECT_MISS, 1'b0);
      send(1, fresh_key(slice, 41), EXPECT_MISS, 1'b0);
      send(2, bad[0][slice], EXPECT_MISS, 1'b0);
      send(3, bad[1][slice], EXPECT_MISS, 1'b0);
      core_wait(1);
      send(0, fresh_key(slice, 42), EXPECT_MISS, 1'b0);
      send(1, fresh_key(slice, 43), EXPECT_MISS, 1'b0);
      expect_parity += 2;
      core_wait(40);
      decoder_hold = 0;
      wait_quiet("two bad lines beside a full miss table");
    end
    check_counters("two bad lines beside a full miss table");
  endtask

  task automatic test_merge();
    logic [KEY_W-1:0] key;
    logic [KEY_W-1:0] resident;
    logic [KEY_W-1:0] table_keys [$];
    int unsigned misses_before;
    int unsigned returns_before;
    int unsigned sent_at;

    // four ports, one key, one cycle
    key = fresh_key(2 % slices, random_below(SETS));
    misses_before = seen_misses;
    for (int port = 0; port < PORTS; port++) begin
      send(port, key, EXPECT_MISS, 1'b0);
    end
    wait_quiet("four rays");
    if (seen_misses != misses_before + 1) begin
      fail($sformatf("four rays on one key sent %0d misses", seen_misses - misses_before));
    end
    check_counters("four rays");

    // a fifth ray is replayed and hits once the entry is filled
    key = fresh_key(4 % slices, random_below(SETS));
    decoder_hold = 1;
    misses_before = seen_misses;
    for (int port = 0; port < PORTS; port++) begin
      send(port, key, EXPECT_MISS, 1'b0);
    end
    core_wait(2);
    send(2, key, EXPECT_HIT, 1'b0);
    core_wait(60);
    if (outstanding.num() != 5) begin
      fail($sformatf("fifth ray: %0d of five rays open before the fill", outstanding.num()));
    end
    decoder_hold = 0;
    replay_rule = REPLAYS_SOME;
    wait_quiet("fifth ray");
    if (seen_misses != misses_before + 1) begin
      fail($sformatf("five rays on one key sent %0d misses", seen_misses - misses_before));
    end
    check_counters("fifth ray");

    // full miss table in one slice
    resident = fresh_key(5 % slices, 0);
    lookup_one(0, resident, EXPECT_MISS, "table resident");
    decoder_hold = 1;
    misses_before = seen_misses;
    for (int index = 0; index < MISS_ENTRIES; index++) begin
      table_keys.push_back(fresh_key(5 % slices, 1 + index));
      send(index % PORTS, table_keys[index], EXPECT_MISS, 1'b0);
    end
    core_wait(40);
    key = fresh_key(5 % slices, 20);
    send(1, key, EXPECT_MISS, 1'b0);
    send(2, table_keys[3], EXPECT_MISS, 1'b0);
    core_wait(80);
    if (seen_misses != misses_before + MISS_ENTRIES) begin
      fail($sformatf("full miss table: %0d misses sent, expected %0d", seen_misses - misses_before, MISS_ENTRIES));
    end
    returns_before = seen_returns;
    sent_at = cycle;
    send(3, resident, EXPECT_HIT, 1'b0);
    while (seen_returns == returns_before && cycle < sent_at + 40) begin
      @(negedge clk_core);
    end
    if (seen_returns == returns_before) begin
      fail("full miss table: a hit in the same slice was held up");
    end
    decoder_hold = 0;
    wait_quiet("full miss table");
    if (seen_misses != misses_before + MISS_ENTRIES + 1) begin
      fail($sformatf("full miss table: %0d misses in all, expected %0d", seen_misses - misses_before, MISS_ENTRIES + 1));
    end
    check_counters("full miss table");

    // every miss entry of slice 0 with four rays, which reach the pipeline in consecutive slots,
    // and a fifth ray each, which waits in the replay queue for its fill
    table_keys.delete();
    decoder_hold = 1;
    misses_before = seen_misses;
    returns_before = seen_returns;
    for (int index = 0; index < MISS_ENTRIES; index++) begin
      table_keys.push_back(fresh_key(0, random_below(SETS)));
      for (int port = 0; port < PORTS; port++) begin
        send(port, table_keys[index], EXPECT_MISS, 1'b0);
      end
    end
    core_wait(MISS_ENTRIES * 2 + 40);
    for (int index = 0; index < MISS_ENTRIES; index++) begin
      send(index % PORTS, table_keys[index], EXPECT_HIT, 1'b0);
    end
    core_wait(80);
    if (seen_misses != misses_before + MISS_ENTRIES || seen_returns != returns_before) begin
      fail($sformatf("five rays on each of %0d keys: %0d misses and %0d returns before the fills", MISS_ENTRIES,
                     seen_misses - misses_before, seen_returns - returns_before));
    end
    decoder_hold = 0;
    wait_quiet("five rays on every entry");
    if (seen_returns != returns_before + MISS_ENTRIES * (PORTS + 1)) begin
      fail($sformatf("five rays on every entry: %0d returns, expected %0d", seen_returns - returns_before,
                     MISS_ENTRIES * (PORTS + 1)));
    end
    check_counters("five rays on every entry");

    // Four rays of port 0 wait on one key in every slice and on two more keys in slice 1, and the
    // fills release them together. Every ray must come back soon after, although port 0 returns
    // at most one a cycle. Meanwhile the other ports hit in slice 1, whose return queue the rays
    // of port 0 fill, so its input queue fills up behind them.
    resident = fresh_key(1 % slices, 0);
    lookup_one(1, resident, EXPECT_MISS, "rays on port 0, resident");
    decoder_hold = 1;
    misses_before = seen_misses;
    for (int index = 0; index < slices + 2; index++) begin
      key = fresh_key(index < slices ? index : 1 % slices, 1 + index);
      for (int ray = 0; ray < PORTS; ray++) begin
        send(0, key, EXPECT_MISS, 1'b0);
      end
    end
    core_wait(PORTS * (slices + 2) + 40);
    if (seen_misses != misses_before + slices + 2) begin
      fail($sformatf("rays on port 0: %0d misses for %0d keys", seen_misses - misses_before, slices + 2));
    end
    returns_before = seen_returns;
    sent_at = cycle;
    decoder_hold = 0;
    for (int port = 1; port < PORTS; port++) begin
      for (int index = 0; index < HAMMER; index++) begin
        send(port, resident, EXPECT_HIT, 1'b0);
      end
    end
    while (outstanding.num() > 0 && cycle < sent_at + PORTS * (slices + 2) + RETURN_SLACK) begin
      @(negedge clk_core);
    end
    if (outstanding.num() > 0) begin
      fail($sformatf("rays on port 0: %0d lookups open %0d cycles after the fills were released", outstanding.num(),
                     PORTS * (slices + 2) + RETURN_SLACK));
    end
    $display("rays on port 0: %0d returns in %0d cycles", seen_returns - returns_before, cycle - sent_at);
    wait_quiet("rays on port 0");
    check_counters("rays on port 0");

    // Four rays of a held key wait in the replay queue of slice 1, so no lookup leaves its input
    // queue, and hits from ports 1 to 3 fill that queue until the fill. A lookup from the input
    // queue needs fewer than four replays waiting or in flight, so none of the hits may return
    // before it. Each round moves the input queue on by 25 entries, so over 16 rounds the full
    // queue ends once at each of its entries.
    resident = fresh_key(1 % slices, 2);
    lookup_one(1, resident, EXPECT_MISS, "input queue resident");
    for (int round = 0; round < SLICE_CREDITS; round++) begin
      decoder_hold = 1;
      key = fresh_key(1 % slices, 3 + round);
      for (int ray = 0; ray < 2 * PORTS; ray++) begin
        send(ray % PORTS, key, ray < PORTS ? EXPECT_MISS : EXPECT_HIT, 1'b0);
      end
      core_wait(40);
      returns_before = seen_returns;
      for (int index = 0; index < SLICE_CREDITS; index++) begin
        send(1 + index % 3, resident, EXPECT_HIT, 1'b0);
      end
      core_wait(40);
      if (seen_returns != returns_before) begin
        fail($sformatf("full input queue, round %0d: %0d hits returned past four waiting replays", round,
                       seen_returns - returns_before));
      end
      decoder_hold = 0;
      wait_quiet("full input queue");
      lookup_one(0, resident, EXPECT_HIT, "full input queue, one entry on");
    end
    check_counters("full input queue");
  endtask

  // the cases where requests meet on one key or one set
  task automatic test_collide();
    logic [KEY_W-1:0] key;
    logic [KEY_W-1:0] hash;
    logic [KEY_W-1:0] first;
    logic [KEY_W-1:0] second;
    logic [KEY_W-1:0] orphan;
    logic [KEY_W-1:0] keys [$];
    int unsigned misses_before;
    int set;

    // two ports, one key, one cycle
    key = fresh_key(3 % slices, random_below(SETS));
    misses_before = seen_misses;
    send(1, key, EXPECT_MISS, 1'b0);
    send(3, key, EXPECT_MISS, 1'b0);
    wait_quiet("two rays");
    if (seen_misses != misses_before + 1) begin
      fail($sformatf("two rays on one key sent %0d misses", seen_misses - misses_before));
    end

    // a lookup against its own key's fill, at every offset around the fill
    for (int offset = -8; offset <= 12; offset++) begin
      int unsigned fill_at;
      key = fresh_key((offset + 8) % slices, random_below(SETS));
      misses_before = seen_misses;
      send(0, key, EXPECT_MISS, 1'b0);
      while (!miss_cycle.exists(key) && cycle < watchdog_cycles) begin
        @(negedge clk_core);
      end
      fill_at = miss_cycle[key] + decoder_latency;
      while (int'(cycle) < int'(fill_at) + offset) begin
        @(negedge clk_core);
      end
      send(1 + (offset & 1), key, EXPECT_ANY, 1'b0);
      wait_quiet("lookup against its fill");
      if (seen_misses != misses_before + 1) begin
        fail($sformatf("lookup %0d cycles from its fill sent %0d misses", offset, seen_misses - misses_before));
      end
    end

    // two fills to one set: the second chooses its way after the first
    set = random_below(SETS);
    for (int index = 0; index < WAYS + 2; index++) begin
      keys.push_back(fresh_key(6 % slices, set));
    end
    for (int index = 0; index < WAYS; index++) begin
      lookup_one(index, keys[index], EXPECT_MISS, "set filled");
    end
    send(0, keys[WAYS], EXPECT_MISS, 1'b0);
    send(1, keys[WAYS + 1], EXPECT_MISS, 1'b0);
    wait_quiet("two fills to one set");
    lookup_one(2, keys[WAYS], EXPECT_HIT, "first of two fills");
    lookup_one(3, keys[WAYS + 1], EXPECT_HIT, "second of two fills");
    check_counters("collide");
    keys.delete();

    if (slices == 4) begin
      // keys that differ only in h[2] share slice, set and stored tag
      do begin
        hash = KEY_W'(random64());
        first = unmix_key(hash & ~KEY_W'(4));
        second = unmix_key(hash | KEY_W'(4));
      end while (used_key.exists(first) || used_key.exists(second));
      used_key[first] = first;
      used_key[second] = second;
      lookup_one(0, first, EXPECT_MISS, "alias first");
      lookup_one(1, first, EXPECT_HIT, "alias first");
      lookup_one(2, second, EXPECT_MISS, "alias second");
      expect_parity++;
      lookup_one(3, second, EXPECT_HIT, "alias second");
      lookup_one(0, first, EXPECT_MISS, "alias first again");
      expect_parity++;
      lookup_one(1, first, EXPECT_HIT, "alias first again");

      // both in flight: the second fill overwrites the first one's way
      do begin
        hash = KEY_W'(random64());
        first = unmix_key(hash & ~KEY_W'(4));
        second = unmix_key(hash | KEY_W'(4));
      end while (used_key.exists(first) || used_key.exists(second));
      used_key[first] = first;
      used_key[second] = second;
      send(0, first, EXPECT_MISS, 1'b0);
      core_wait(3);
      send(1, second, EXPECT_MISS, 1'b0);
      wait_quiet("alias pair");
      lookup_one(2, second, EXPECT_HIT, "alias pair second");
      lookup_one(3, first, EXPECT_MISS, "alias pair first");
      expect_parity++;
      lookup_one(0, first, EXPECT_HIT, "alias pair first");
      check_counters("alias");
    end

    // keys of one slice and set with different tags
    set = random_below(SETS);
    for (int index = 0; index < WAYS + 1; index++) begin
      keys.push_back(fresh_key(7 % slices, set));
      send(index % PORTS, keys[index], EXPECT_MISS, 1'b0);
    end
    wait_quiet("one set");
    for (int index = 1; index < WAYS + 1; index++) begin
      lookup_one(index % PORTS, keys[index], EXPECT_ANY, "one set");
    end

    // a fill that arrives with no entry after a core reset, while its key is resident
    orphan = fresh_key(2 % slices, random_below(SETS));
    decoder_hold = 1;
    decoder_keep_stale = 1;
    send(0, orphan, EXPECT_MISS, 1'b0);
    core_wait(40);
    core_reset(12);
    decoder_keep_stale = 0;
    decoder_hold = 0;
    key_version[orphan] = 12'd5;
    lookup_one(1, orphan, EXPECT_MISS, "resident before the old fill");
    foreach (stale_fills[index]) begin
      extra_fills.push_back(stale_fills[index]);
    end
    stale_fills.delete();
    wait_quiet("old fill with no entry");
    lookup_one(2, orphan, EXPECT_HIT, "after the old fill");
    lookup_one(3, orphan, EXPECT_HIT, "after the old fill");
    check_counters("alias after reset");
  endtask

  // A new key reaches compare one slot behind the fill that frees an entry of the full miss
  // table. The fill's wake-up has then passed the replay queue already, so the key must take
  // the freed entry at that compare. The key is sent a few edges after the fill, to meet that
  // slot at either half of the spine.
  localparam int WAKE_OFFSETS = 5;
  localparam int WAKE_LIMIT = 40;

  task automatic test_replay_wake();
    logic [KEY_W-1:0] key;
    int port;
    int unsigned limit;

    replay_rule = REPLAYS_FREE;
    for (int slice = 0; slice < slices; slice++) begin
      for (int offset = 0; offset < WAKE_OFFSETS; offset++) begin
        // full miss table, fills held
        decoder_hold = 1;
        for (int index = 0; index < MISS_ENTRIES; index++) begin
          send(index % PORTS, fresh_key(slice, random_below(SETS)), EXPECT_MISS, 1'b0);
        end
        limit = cycle + 200;
        while (decoder_queue.size() < MISS_ENTRIES && cycle < limit) begin
          core_wait(1);
        end
        if (decoder_queue.size() < MISS_ENTRIES) begin
          fail($sformatf("replay wake-up, slice %0d: %0d misses for %0d new keys", slice, decoder_queue.size(),
                         MISS_ENTRIES));
          finish_bench();
        end

        // one fill, then a new key
        extra_fills.push_back(decoder_queue.pop_front());
        core_wait(offset);
        key = fresh_key(slice, random_below(SETS));
        port = offset % PORTS;
        send(port, key, EXPECT_MISS, 1'b0);
        limit = cycle + 200;
        while ((port_queue[port].size() > 0 || extra_fills.size() > 0 || fill_offering) && cycle < limit) begin
          core_wait(1);
        end
        limit = request_taken[port] + WAKE_LIMIT;
        while (!miss_cycle.exists(key) && cycle < limit) begin
          core_wait(1);
        end
        if (!miss_cycle.exists(key)) begin
          fail($sformatf("replay wake-up, slice %0d: a new key taken %0d edges after the fill that freed an entry of the full miss table sent no miss in %0d cycles, expected it to allocate the freed entry",
                         slice, int'(request_taken[port]) - int'(fill_taken), WAKE_LIMIT));
        end
        decoder_hold = 0;
        wait_quiet("replay wake-up");
      end
    end
    check_counters("replay wake-up");
  endtask

  // A fill that no miss asked for meets the allocation of its key, in an entry that an earlier
  // key has just left. The fill is sent a few edges before or after the lookup, to meet the
  // compare behind the allocation at either half of the spine.
  localparam int UNASKED_FIRST = -2;
  localparam int UNASKED_LAST = 3;
  localparam int UNASKED_LIMIT = 200;

  task automatic test_unasked_fill();
    logic [KEY_W-1:0] earlier;
    logic [KEY_W-1:0] key;
    logic [RAY_W+1:0] ray;
    fill_t unasked;
    int unsigned limit;
    int offset_seen;

    for (int slice = 0; slice < slices; slice++) begin
      for (int offset = UNASKED_FIRST; offset <= UNASKED_LAST; offset++) begin
        // earlier key on ports 1 and 2
        earlier = fresh_key(slice, random_below(SETS));
        send(1, earlier, EXPECT_MISS, 1'b0);
        send(2, earlier, EXPECT_MISS, 1'b0);
        wait_quiet("unasked fill, earlier key");

        // new key on port 2, with an unasked fill of it
        key = fresh_key(slice, random_below(SETS));
        unasked.key = key;
        unasked.due = cycle;
        unasked.version = 12'd1;
        unasked.stale = 1'b0;
        if (offset < 0) begin
          extra_fills.push_back(unasked);
          core_wait(-offset);
        end
        // The key's own miss may leave after the unasked fill has answered it, so the key is
        // kept in flight for the monitor's miss check until then.
        inflight_key[key] = 1;
        watched_return.delete();
        ray = {2'd2, push_request(2, key, EXPECT_MISS, 1'b0)};
        watched_return[ray] = 0;
        if (offset >= 0) begin
          core_wait(offset);
          extra_fills.push_back(unasked);
        end
        limit = cycle + UNASKED_LIMIT;
        while ((port_queue[2].size() > 0 || extra_fills.size() > 0 || fill_offering) && cycle < limit) begin
          core_wait(1);
        end
        offset_seen = int'(fill_taken) - int'(request_taken[2]);

        // The monitor checks the return against the last fill of the key taken before it, which is
        // the fill that answers it, because the unasked fill comes long before the key's own.
        while ((watched_return[ray] == 0 || !miss_cycle.exists(key)) && cycle < limit) begin
          core_wait(1);
        end
        if (watched_return[ray] == 0) begin
          fail($sformatf("unasked fill, slice %0d: a lookup on port 2 with an unasked fill of its key %0d edges after it got no return in %0d cycles, expected exactly one",
                         slice, offset_seen, UNASKED_LIMIT));
          outstanding.delete(ray);
        end
        inflight_key.delete(key);
        wait_quiet("unasked fill");

        // Exactly one of the key's two fills finds no entry and is dropped, the unasked one if it
        // reaches compare before the allocation and the key's own otherwise.
        expect_dropped++;
      end
    end
    check_counters("unasked fill");
  endtask

  task automatic test_backpressure();
    int pairs [$];

    replay_rule = REPLAYS_FREE;
    decoder_shuffle = 1;
    bvh_on = 1;
    start_traffic(slices * 80);
    core_wait(2500);
    stop_traffic();
    wait_quiet("back-pressure");
    decoder_shuffle = 0;
    miss_stall_left = 0;
    $display("back-pressure: %0d lookups, %0d misses, fill_ready low in %0d cycles", seen_lookups, seen_misses, fill_ready_low_cycles);

    // twelve fills for one slice at once
    decoder_hold = 1;
    for (int index = 0; index < MISS_ENTRIES; index++) begin
      send(index % PORTS, fresh_key(0, index), EXPECT_MISS, 1'b0);
    end
    core_wait(60);
    decoder_hold = 0;
    wait_quiet("fill burst");
    if (fill_ready_low_cycles == 0) begin
      fail("twelve fills for one slice never held fill_ready low");
    end
    check_counters("back-pressure");

    // two slices of one half of the spine, with misses waiting from the same cycle, send them in turn
    if (slices == 8) begin
      pairs = '{0, 1, 2, 3, 0, 2, 1, 3, 4, 5, 6, 7, 4, 6, 5, 7};
    end else begin
      pairs = '{0, 1, 2, 3};
    end
    for (int pair = 0; pair < pairs.size() / 2; pair++) begin
      int chosen [2];
      int left [2];
      chosen[0] = pairs[2 * pair];
      chosen[1] = pairs[2 * pair + 1];
      miss_log.delete();
      miss_log_on = 1;
      for (int index = 0; index < MISS_ENTRIES; index++) begin
        send(index % 2, fresh_key(chosen[0], index), EXPECT_MISS, 1'b0);
        send(2 + index % 2, fresh_key(chosen[1], index), EXPECT_MISS, 1'b0);
      end
      wait_quiet("misses of two slices");
      miss_log_on = 0;
      left = '{MISS_ENTRIES, MISS_ENTRIES};
      foreach (miss_log[index]) begin
        int side;
        side = miss_log[index] == chosen[0] ? 0 : 1;
        if (miss_log[index] != chosen[side]) begin
          fail($sformatf("miss from slice %0d, expected only slices %0d and %0d", miss_log[index], chosen[0], chosen[1]));
          break;
        end
        if (index > 0 && miss_log[index - 1] == miss_log[index] && left[1 - side] > 0) begin
          fail($sformatf("slice %0d sent two misses in a row while slice %0d had %0d waiting",
                         chosen[side], chosen[1 - side], left[1 - side]));
          break;
        end
        left[side]--;
      end
    end
    check_counters("misses in turn");
  endtask

  task automatic test_invalidate();
    logic [KEY_W-1:0] resident [$];
    logic [KEY_W-1:0] waiting [$];
    logic [KEY_W-1:0] stale;
    int id;
    int unsigned lookups_before;
    logic [31:0] unused;

    for (int slice = 0; slice < slices; slice++) begin
      resident.push_back(fresh_key(slice, random_below(SETS)));
      lookup_one(slice % PORTS, resident[slice], EXPECT_MISS, "invalidate resident");
    end

    // misses outstanding when the invalidate arrives
    decoder_hold = 1;
    for (int slice = 0; slice < slices; slice++) begin
      waiting.push_back(fresh_key(slice, random_below(SETS)));
      send(slice % PORTS, waiting[slice], EXPECT_MISS, 1'b0);
      send((slice + 1) % PORTS, waiting[slice], EXPECT_MISS, 1'b0);
      send((slice + 2) % PORTS, resident[slice], EXPECT_HIT, 1'b0);
    end
    core_wait(30);
    foreach (resident[index]) begin
      key_version[resident[index]] = 12'd1;
    end
    lookups_before = seen_lookups;
    invalidate_watch = 1;
    id = csr_post(1'b1, ADDR_CTRL, CTRL_INVALIDATE, 1'b1);
    while (!invalidate_low_seen && cycle < watchdog_cycles) begin
      @(negedge clk_core);
    end
    for (int port = 0; port < PORTS; port++) begin
      send(port, resident[port], EXPECT_MISS, 1'b0);
    end
    core_wait(100);
    if (seen_lookups != lookups_before) begin
      fail($sformatf("%0d lookups taken while an invalidate waits for misses", seen_lookups - lookups_before));
    end
    if (csr_completed > id) begin
      fail("invalidate acknowledged with misses outstanding");
    end
    decoder_hold = 0;
    csr_collect(id, unused);
    if (invalidate_clears == 0) begin
      fail("invalidate: req_ready never fell and rose again");
    end
    if (outstanding.num() != 0 && invalidate_watch) begin
      fail("invalidate acknowledged before the lookups taken before it returned");
    end
    wait_quiet("invalidate");
    foreach (resident[index]) begin
      lookup_one(index % PORTS, resident[index], index < PORTS ? EXPECT_HIT : EXPECT_MISS, "after invalidate");
    end
    check_counters("invalidate");

    // a fill held from before a core reset, offered after an invalidate, must not be written
    stale = fresh_key(1 % slices, random_below(SETS));
    decoder_hold = 1;
    decoder_keep_stale = 1;
    send(0, stale, EXPECT_MISS, 1'b0);
    core_wait(40);
    core_reset(20);
    decoder_keep_stale = 0;
    decoder_hold = 0;
    key_version[stale] = 12'd2;
    csr_write_reg(ADDR_CTRL, CTRL_INVALIDATE, 1'b1);
    foreach (stale_fills[index]) begin
      extra_fills.push_back(stale_fills[index]);
    end
    stale_fills.delete();
    wait_quiet("stale fill");
    if (expect_dropped != 1) begin
      fail($sformatf("stale fill: %0d fills offered with no entry, expected 1", expect_dropped));
    end
    lookup_one(1, stale, EXPECT_MISS, "after stale fill");
    lookup_one(2, stale, EXPECT_HIT, "after stale fill");
    check_counters("stale fill");
  endtask

  task automatic test_reset_core();
    logic [KEY_W-1:0] keys [$];
    logic [KEY_W-1:0] orphan;
    logic [31:0] data;
    int id_during;
    int id_after;
    int unsigned returns_at_reset;

    replay_rule = REPLAYS_FREE;
    bvh_on = 1;
    bvh_percent = 100;
    start_traffic(400);
    core_wait(600);

    // fresh lookups of resident keys wait on every port through the reset
    keys.delete();
    for (int port = 0; port < PORTS; port++) begin
      keys.push_back(traffic_keys[port * 7]);
    end
    core_low_left = 40;
    core_wait(1);
    stop_traffic();
    core_wait(8);
    id_during = csr_post(1'b0, ADDR_ID, '0, 1'b1);
    core_wait(6);
    returns_at_reset = seen_returns;
    for (int port = 0; port < PORTS; port++) begin
      port_queue[port].delete();
      send(port, keys[port], EXPECT_MISS, 1'b0);
    end
    orphan = fresh_key(0, 3);
    begin
      fill_t item;
      item.key = orphan;
      item.due = 0;
      item.version = 12'd7;
      item.stale = 1'b1;
      extra_fills.push_back(item);
    end
    core_lookups_after_reset = 0;
    wait_core_reset_done();
    core_wait(1);
    if (core_lookups_after_reset != PORTS) begin
      fail($sformatf("%0d lookups taken after the core reset, expected %0d", core_lookups_after_reset, PORTS));
    end
    for (int port = 0; port < PORTS; port++) begin
      if (request_taken[port] != core_first_ready) begin
        fail($sformatf("port %0d took no lookup in the first cycle after the core reset", port));
      end
    end
    if (fill_taken != core_first_ready) begin
      fail("the fill port took no fill in the first cycle after the core reset");
    end
    if (bvh_taken != core_first_ready) begin
      fail("the BVH port took no node in the first cycle after the core reset");
    end
    core_lookups_after_reset = -1;
    bvh_percent = 50;
    id_after = csr_post(1'b0, ADDR_STATUS, '0, 1'b1);
    csr_collect(id_during, data);
    if (data !== {24'h4D5443, 8'(slices)}) begin
      fail($sformatf("ID read during the core reset returned %h", data));
    end
    if (csr_ack_time[id_during] < core_rise_time) begin
      fail("a register access was acknowledged during the core reset");
    end
    csr_collect(id_after, data);
    wait_quiet("after core reset");
    bvh_on = 0;
    replay_rule = REPLAYS_NONE;
    check_counters("core reset");
    foreach (keys[index]) begin
      lookup_one(index, keys[index], EXPECT_HIT, "after core reset");
    end
    lookup_one(1, orphan, EXPECT_MISS, "fill with no entry");
    check_counters("core reset");

    // scan_mode takes the reset straight from the port
    scan_mode = 1'b1;
    bvh_on = 1;
    core_reset(5);
    bvh_on = 0;
    lookup_one(2, keys[0], EXPECT_MISS, "after scan_mode reset");
    scan_mode = 1'b0;
    check_counters("scan_mode reset");
  endtask

  task automatic test_reset_csr();
    logic [31:0] data;
    logic [KEY_W-1:0] resident;
    logic [KEY_W-1:0] waiting [$];
    int id;
    int id_after;
    int unsigned lookups_before;
    real period_fast;

    // reset in the middle of a read, with traffic running
    replay_rule = REPLAYS_FREE;
    bvh_on = 1;
    start_traffic(300);
    core_wait(200);
    id = csr_post(1'b0, ADDR_HITS, '0, 1'b1);
    csr_wait(2);
    lookups_before = seen_lookups;
    csr_start_delay = 1;
    csr_low_left = 2;
    id_after = csr_post(1'b0, ADDR_ID, '0, 1'b0);
    csr_collect(id_after, data);
    if (!csr_abandoned.exists(id) || !csr_abandoned[id]) begin
      fail("a read was acknowledged across the register port reset");
    end
    if (data !== {24'h4D5443, 8'(slices)}) begin
      fail($sformatf("ID read in the first cycle after the register port reset returned %h", data));
    end
    if (seen_lookups == lookups_before) begin
      fail("lookups stopped during the register port reset");
    end
    stop_traffic();
    wait_quiet("register port reset");
    bvh_on = 0;
    check_counters("register port reset");

    // an invalidate waits for misses, the register port is reset, and a read follows at once
    resident = fresh_key(0, 0);
    lookup_one(0, resident, EXPECT_MISS, "resident before the invalidate");
    key_version[resident] = 12'd3;
    decoder_hold = 1;
    for (int slice = 0; slice < slices; slice++) begin
      waiting.push_back(fresh_key(slice, random_below(SETS)));
      send(slice % PORTS, waiting[slice], EXPECT_MISS, 1'b0);
    end
    core_wait(30);
    invalidate_watch = 1;
    id = csr_post(1'b1, ADDR_CTRL, CTRL_INVALIDATE, 1'b1);
    while (!invalidate_low_seen) begin
      @(negedge clk_core);
    end
    csr_wait(1);
    csr_start_delay = 3;
    csr_low_left = 2;
    lookups_before = seen_lookups;
    id = csr_post(1'b0, ADDR_LOOKUPS, '0, 1'b1);
    csr_wait(30);
    if (csr_completed > id) begin
      fail("read acknowledged while the invalidate still waits for misses");
    end
    decoder_hold = 0;
    csr_collect(id, data);
    if (data !== lookups_before) begin
      fail($sformatf("read after the register port reset returned %h, expected LOOKUPS %0d", data, lookups_before));
    end
    wait_quiet("invalidate across the register port reset");
    if (invalidate_clears == 0) begin
      fail("the invalidate in progress did not complete");
    end
    lookup_one(0, resident, EXPECT_MISS, "invalidate across the register port reset");
    check_counters("invalidate across the register port reset");

    // an idle invalidate abandoned at each point of its course; it may or may not take effect
    for (int delay = 0; delay < 6; delay++) begin
      lookup_one(delay % PORTS, resident, EXPECT_ANY, "before an abandoned invalidate");
      void'(csr_post(1'b1, ADDR_CTRL, CTRL_INVALIDATE, 1'b1));
      csr_wait(delay + 1);
      csr_start_delay = 2 + delay % 2;
      csr_low_left = 2;
      lookups_before = seen_lookups;
      id = csr_post(1'b0, ADDR_LOOKUPS, '0, 1'b1);
      csr_collect(id, data);
      if (data !== lookups_before) begin
        fail($sformatf("read after an abandoned invalidate returned %h, expected LOOKUPS %0d", data, lookups_before));
      end
      lookup_one((delay + 1) % PORTS, resident, EXPECT_ANY, "after an abandoned invalidate");
    end
    check_counters("abandoned invalidates");

    // clk_core at its shift rate of 100 MHz widens the windows in which an abandoned access
    // meets the next one
    period_fast = period_ns;
    period_ns = 10.0;
    csr_core_slow = 1;
    csr_start_delay = 1;
    core_wait(4);

    // The requester abandons an access that has no effect and then drives a CLEAR to CTRL with
    // csr_req low. Each access differs from that CLEAR in one field.
    csr_idle_write = 1'b1;
    csr_idle_addr = ADDR_CTRL;
    csr_idle_data = CTRL_CLEAR;
    for (int field = 0; field < 3; field++) begin
      for (int delay = 1; delay <= 5; delay++) begin
        case (field)
          0: id = csr_post(1'b1, ADDR_ID, CTRL_CLEAR, 1'b1);
          1: id = csr_post(1'b0, ADDR_CTRL, CTRL_CLEAR, 1'b1);
          default: id = csr_post(1'b1, ADDR_CTRL, '0, 1'b1);
        endcase
        csr_abandon_after = delay;
        csr_collect(id, data);
        csr_expect(ADDR_LOOKUPS, seen_lookups,
                   $sformatf("LOOKUPS after access %0d abandoned %0d cycles in", field, delay));
      end
    end
    csr_idle_write = 1'b0;
    csr_idle_addr = '0;
    csr_idle_data = '0;

    // an idle invalidate abandoned at each point of its course, and a read right after the reset
    for (int delay = 1; delay <= 30; delay++) begin
      lookup_one(delay % PORTS, resident, EXPECT_ANY, "before an abandoned invalidate");
      id = csr_post(1'b1, ADDR_CTRL, CTRL_INVALIDATE, 1'b1);
      csr_abandon_after = delay;
      csr_collect(id, data);
      lookups_before = seen_lookups;
      id = csr_post(1'b0, ADDR_LOOKUPS, '0, 1'b1);
      csr_collect(id, data);
      if (data !== lookups_before) begin
        fail($sformatf("read after an invalidate abandoned %0d cycles in returned %h, expected LOOKUPS %0d",
                       delay, data, lookups_before));
      end
    end
    period_ns = period_fast;
    csr_core_slow = 0;
    csr_start_delay = 3;
    core_wait(4);
    check_counters("slow core clock");
  endtask

  task automatic test_bvh();
    logic [KEY_W-1:0] key;

    // every cycle, then every other cycle or so, with lookups alongside
    bvh_on = 1;
    bvh_percent = 100;
    core_wait(300);
    bvh_percent = 40;
    key = fresh_key(0, 0);
    lookup_one(0, key, EXPECT_MISS, "lookup beside the BVH bus");
    core_wait(200);

    // a core reset while nodes are in flight on every station
    bvh_percent = 100;
    core_reset(10);
    core_wait(100);
    if (bvh_nodes < 400) begin
      fail($sformatf("only %0d BVH nodes passed", bvh_nodes));
    end
    bvh_percent = 50;
    check_counters("bvh");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [KEY_W-1:0] key;
    int ids [6];
    logic [31:0] values [6];
    logic [7:0] unmapped [6];

    csr_expect(ADDR_CTRL, 32'h0, "CTRL");
    csr_expect(ADDR_STATUS, 32'h0, "STATUS");
    csr_expect(8'h03, {24'h4D5443, 8'(slices)}, "ID at 0x03");
    unmapped = '{8'h0C, 8'h34, 8'h38, 8'h3C, 8'h40, 8'h80};
    foreach (ids[index]) begin
      ids[index] = csr_post(1'b0, unmapped[index], '0, 1'b0);
    end
    foreach (ids[index]) begin
      csr_collect(ids[index], values[index]);
      if (values[index] !== 32'h0) begin
        fail($sformatf("unmapped address %h read %h", unmapped[index], values[index]));
      end
    end
    csr_expect(8'hFC, 32'h0, "unmapped 0xFC");
    check_counters("after reset");

    // writes to read-only and unmapped addresses change nothing
    csr_write_reg(ADDR_ID, 32'hFFFF_FFFF, 1'b0);
    csr_write_reg(ADDR_LOOKUPS, 32'h1234_5678, 1'b0);
    csr_write_reg(8'h40, 32'hFFFF_FFFF, 1'b0);
    csr_write_reg(ADDR_CTRL, 32'h0, 1'b0);
    csr_expect(ADDR_ID, {24'h4D5443, 8'(slices)}, "ID after a write");

    // counted traffic, then the counters one after another
    bvh_on = 1;
    bvh_percent = 100;
    for (int slice = 0; slice < slices; slice++) begin
      key = fresh_key(slice, random_below(SETS));
      lookup_one(slice % PORTS, key, EXPECT_MISS, "register traffic");
      lookup_one((slice + 1) % PORTS, key, EXPECT_HIT, "register traffic");
    end
    send(0, key, EXPECT_HIT, 1'b0);
    send(1, key, EXPECT_HIT, 1'b0);
    send(2, fresh_key(0, 0), EXPECT_MISS, 1'b0);
    wait_quiet("register traffic");
    check_counters("register traffic");
    csr_expect(ADDR_LOOKUPS + 8'h3, seen_lookups, "LOOKUPS at 0x13");

    // STATUS.BUSY with a miss in flight
    decoder_hold = 1;
    key = fresh_key(3 % slices, 9);
    send(3, key, EXPECT_MISS, 1'b0);
    core_wait(30);
    csr_read(ADDR_STATUS, data);
    if (data !== 32'h1) begin
      fail($sformatf("STATUS read %h with a miss in flight, expected 1", data));
    end
    decoder_hold = 0;
    wait_quiet("busy");
    bvh_on = 0;
    check_counters("busy");

    // CLEAR, then INVALIDATE on an idle block
    csr_write_reg(ADDR_CTRL, CTRL_CLEAR, 1'b0);
    seen_lookups = 0;
    seen_hits = 0;
    seen_misses = 0;
    seen_fills = 0;
    seen_returns = 0;
    seen_forwards = 0;
    check_counters("after CLEAR");
    invalidate_watch = 0;
    csr_write_reg(ADDR_CTRL, CTRL_INVALIDATE, 1'b1);
    epoch++;
    lookup_one(0, key, EXPECT_MISS, "after an idle invalidate");
    check_counters("after an idle invalidate");
  endtask

  // each warm slice, asked by the four ports and by each pair, with a hit offered every cycle
  localparam int SHARE_KEYS = 4;
  localparam int SHARE_FOUR_CYCLES = 300;
  localparam int SHARE_PAIR_CYCLES = 150;

  // A port is due every fourth lookup at a slice that all four ports ask for, so its req_ready
  // stays low about three cycles at a time. The limit allows four such turns.
  localparam int SHARE_WAIT_LIMIT = 16;

  // The slice runs out of credits within a few cycles of a window and then gets one back a cycle.
  // Two ports then take the turn in alternation, so each in turn must be refused the one credit
  // that the other gets; with four ports asking, only the port right after the turn is ever one
  // credit short. One credit granted to two ports overruns the slice's input queue, and returns go
  // missing or come twice.
  task automatic share_window(input int slice, input int group [$], input logic [KEY_W-1:0] keys [$],
                              input int cycles, inout int longest);
    int unsigned total;

    foreach (wait_run[port]) begin
      wait_run[port] = 0;
      wait_longest[port] = 0;
      wait_taken[port] = 0;
    end
    wait_watch = 1;
    repeat (cycles) begin
      foreach (group[index]) begin
        while (port_queue[group[index]].size() < 2) begin
          send(group[index], keys[random_below(keys.size())], EXPECT_HIT, 1'b0);
        end
      end
      @(negedge clk_core);
    end
    wait_watch = 0;
    wait_quiet($sformatf("port sharing, slice %0d, ports %s", slice, join_numbers(group)));

    total = 0;
    foreach (wait_taken[port]) begin
      total += wait_taken[port];
    end
    if (group.size() == PORTS) begin
      $display("share: slice %0d, %0d lookups in %0d cycles, by port %0d %0d %0d %0d, longest waits %0d %0d %0d %0d cycles",
               slice, total, cycles, wait_taken[0], wait_taken[1], wait_taken[2], wait_taken[3],
               wait_longest[0], wait_longest[1], wait_longest[2], wait_longest[3]);
    end
    foreach (group[index]) begin
      int port;
      port = group[index];
      longest = wait_longest[port] > longest ? wait_longest[port] : longest;
      if (wait_longest[port] > SHARE_WAIT_LIMIT) begin
        fail($sformatf("port %0d held a lookup for slice %0d with req_ready low for %0d cycles, more than %0d, beside ports %s: a lookup offered on a port must be taken in bounded time",
                       port, slice, wait_longest[port], SHARE_WAIT_LIMIT, join_numbers(group)));
      end
      if (wait_taken[port] * 2 * group.size() < total) begin
        fail($sformatf("port %0d took %0d of the %0d lookups that ports %s made to busy slice %0d, less than half an even share: ports asking for one slice must share it",
                       port, wait_taken[port], total, join_numbers(group), slice));
      end
    end
  endtask

  task automatic test_share();
    logic [KEY_W-1:0] warm [$];
    int start;
    int windows;
    int longest;

    // resident keys, one a set
    slots_on();
    start = random_below(SETS);
    for (int slice = 0; slice < slices; slice++) begin
      for (int index = 0; index < SHARE_KEYS; index++) begin
        warm.push_back(fresh_key(slice, (start + index) % SETS));
        send((slice + index) % PORTS, warm[$], EXPECT_MISS, 1'b0);
      end
    end
    wait_quiet("warm slices");

    // The slot plan is off, because it takes a lookup to reach its slice three edges after its
    // transfer, and here lookups wait in the port buffers.
    slots_off();
    windows = 0;
    longest = 0;
    for (int slice = 0; slice < slices; slice++) begin
      logic [KEY_W-1:0] keys [$];
      keys = warm[slice * SHARE_KEYS : slice * SHARE_KEYS + SHARE_KEYS - 1];
      share_window(slice, '{0, 1, 2, 3}, keys, SHARE_FOUR_CYCLES, longest);
      windows++;
      for (int first = 0; first < PORTS; first++) begin
        for (int second = first + 1; second < PORTS; second++) begin
          share_window(slice, '{first, second}, keys, SHARE_PAIR_CYCLES, longest);
          windows++;
        end
      end
    end
    $display("share: %0d windows on %0d slices, longest wait %0d cycles", windows, slices, longest);
    check_counters("port sharing");
  endtask

  // rst_core_n falls a given number of core cycles after csr_req rises
  task automatic reset_after_request(input int offset, input int length);
    while (csr_req !== 1'b1) begin
      @(negedge clk_core);
    end
    core_wait(offset - 1);
    core_low_left = length;
    @(negedge clk_core);
  endtask

  task automatic test_reset_access();
    logic [31:0] identity;
    logic [7:0] addresses [2];
    string names [2];
    logic [31:0] expected [2];
    logic [31:0] data;
    logic [KEY_W-1:0] keys [$];
    int unsigned fill_cycle [int];
    int id;
    int id_read;
    int reads;
    int later_lines;

    // An INVALIDATE write with a read of ID queued behind it, met by a core reset, and one lookup
    // of each of 16 new keys from the first cycle after the reset. A line filled after the
    // write's acknowledge must stay valid, and the write must not hold req_ready low after it.
    identity = {24'h4D5443, 8'(slices)};
    later_lines = 0;
    for (int trial = 0; trial < 7; trial++) begin
      int offset;
      int unsigned acknowledged;
      int unsigned limit;
      int calm;
      bit held;
      int later;
      int lost;

      offset = 40 + 3 * trial;
      keys.delete();
      fill_cycle.delete();
      for (int index = 0; index < 16; index++) begin
        keys.push_back(fresh_key(index % slices, (trial * 16 + index) / slices));
      end
      while (csr_req !== 1'b0) begin
        @(negedge clk_core);
      end
      id = csr_post(1'b1, ADDR_CTRL, CTRL_INVALIDATE, 1'b1);
      id_read = csr_post(1'b0, ADDR_ID, '0, 1'b1);
      reset_after_request(offset, 7 + trial);
      while (!core_reset_seen) begin
        @(negedge clk_core);
      end
      foreach (keys[index]) begin
        send(index % PORTS, keys[index], EXPECT_MISS, 1'b0);
      end

      acknowledged = 0;
      held = 0;
      calm = 0;
      limit = cycle + 4000;
      while (calm < 12 && cycle < limit) begin
        @(negedge clk_core);
        if (acknowledged == 0 && csr_completed > id) begin
          acknowledged = cycle;
        end
        foreach (keys[index]) begin
          if (!fill_cycle.exists(index) && filled_version.exists(keys[index])) begin
            fill_cycle[index] = cycle;
          end
        end
        if (acknowledged != 0 && core_settled() && req_ready !== '1 && !held) begin
          fail($sformatf("req_ready %b, %0d cycles after the acknowledge of an INVALIDATE write met by a core reset %0d cycles after csr_req rose: a write's acknowledge must come after its effect",
                         req_ready, cycle - acknowledged, offset));
          held = 1;
        end
        calm = acknowledged != 0 && csr_completed > id_read && quiet() ? calm + 1 : 0;
      end
      if (calm < 12) begin
        fail($sformatf("INVALIDATE write met by a core reset %0d cycles after csr_req rose: no acknowledge or no drain", offset));
        finish_bench();
      end
      csr_collect(id_read, data);
      if (data !== identity) begin
        fail($sformatf("ID read behind an INVALIDATE write met by a core reset returned %h, expected %h", data, identity));
      end

      // lines filled after the acknowledge hit, the others may have been invalidated
      later = 0;
      lost = 0;
      foreach (keys[index]) begin
        int unsigned misses_before;
        misses_before = seen_misses;
        send(index % PORTS, keys[index], EXPECT_ANY, 1'b0);
        wait_quiet("lines after an INVALIDATE write met by a core reset");
        if (fill_cycle.exists(index) && fill_cycle[index] > acknowledged) begin
          later++;
          lost += seen_misses != misses_before;
        end
      end
      if (lost > 0) begin
        fail($sformatf("%0d of %0d lines filled after the acknowledge of an INVALIDATE write met by a core reset %0d cycles after csr_req rose were invalid later: a write's acknowledge must come after its effect",
                       lost, later, offset));
      end
      later_lines += later;
    end
    check_counters("INVALIDATE across a core reset");

    // reads, the reset falling at every third core cycle of their course
    addresses = '{ADDR_ID, ADDR_STATUS};
    names = '{"ID", "STATUS"};
    expected = '{identity, 32'h0};
    reads = 0;
    for (int offset = 10; offset <= 100; offset += 3) begin
      foreach (addresses[index]) begin
        while (csr_req !== 1'b0) begin
          @(negedge clk_core);
        end
        id = csr_post(1'b0, addresses[index], '0, 1'b0);
        reset_after_request(offset, 9);
        csr_collect(id, data);
        reads++;
        if (data !== expected[index]) begin
          fail($sformatf("%s read with a core reset %0d cycles after csr_req rose returned %h, expected %h: csr_rdata must be valid with csr_ack",
                         names[index], offset, data, expected[index]));
        end
        wait_core_reset_done();
      end
    end
    check_counters("reads across a core reset");
    $display("reset_access: %0d reads across a core reset, %0d lines filled after an INVALIDATE acknowledge", reads, later_lines);
  endtask

  initial begin
    int unsigned limit;
    string tests [$];
    int start;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slices=%d", slices));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    check_reset_timing = test_name == "reset_core";
    random_state ^= mix64(64'(seed));
    for (int port = 0; port < PORTS; port++) begin
      next_tag[port] = 16'(random64());
    end

    limit = 400;
    while (!core_started || !core_ready_seen) begin
      @(negedge clk_core);
      limit--;
      if (limit == 0) begin
        fail("core reset never ended");
        finish_bench();
      end
    end
    csr_expect(ADDR_ID, {24'h4D5443, 8'(slices)}, "ID");

    // a run may name several tests, which follow one another on the same block
    start = 0;
    for (int position = 0; position <= test_name.len(); position++) begin
      if (position == test_name.len() || test_name[position] == ",") begin
        tests.push_back(test_name.substr(start, position - 1));
        start = position + 1;
      end
    end
    foreach (tests[index]) begin
      case (tests[index])
        "workload": test_workload();
        "latency": test_latency();
        "refill": test_refill();
        "parity": test_parity();
        "merge": test_merge();
        "collide": test_collide();
        "replay_wake": test_replay_wake();
        "unasked_fill": test_unasked_fill();
        "bvh": test_bvh();
        "backpressure": test_backpressure();
        "invalidate": test_invalidate();
        "reset_core": test_reset_core();
        "reset_csr": test_reset_csr();
        "registers": test_registers();
        "share": test_share();
        "reset_access": test_reset_access();
        default: fail($sformatf("unknown test %s", tests[index]));
      endcase
      wait_quiet(tests[index]);
    end
    wait_quiet("end");
    bvh_on = 0;
    core_wait(BVH_LATENCY + 4);
    if (!bvh_failed && bvh_expected.size() != 0) begin
      fail("BVH nodes still expected at the end");
    end
    $display("%s: %0d cycles, %0d lookups, %0d returns, %0d BVH nodes", test_name, cycle, seen_lookups, seen_returns, bvh_nodes);
    finish_bench();
  end

endmodule
