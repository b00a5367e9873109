module mtc_slice_tags
  import mtc_pkg::*;
#(
  parameter int BUFFER_DEPTH = 3
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             read,
  input  logic [SET_W-1:0] read_set,
  input  logic             compare,
  input  logic [SET_W-1:0] compare_set,
  input  logic [SETS-1:0]  compare_select,
  input  logic [TAG_W-1:0] compare_tag,
  input  logic             compare_same_set,
  output logic             hit,
  output logic [1:0]       hit_way,
  output logic [1:0]       fill_way,
  output logic [2:0]       hit_lru,
  output logic [2:0]       fill_lru,
  input  logic             update_valid,
  input  logic             update_lru,
  input  logic [SET_W-1:0] update_set,
  input  logic [1:0]       update_way,
  input  logic [TAG_W-1:0] update_tag,
  input  logic [2:0]       update_lru_value,
  output logic             buffer_full,
  output logic             buffer_busy,
  input  logic             invalidate,
  input  logic [SET_W-1:0] invalidate_set,
  input  logic [1:0]       invalidate_way,
  input  logic             clear
);

  localparam int COUNT_W = $clog2(BUFFER_DEPTH + 1);

  // a fill's tag waits in the buffer of its way until an edge without a tag read
  logic [WAYS-1:0][BUFFER_DEPTH-1:0][SET_W-1:0] buffer_set;
  logic [WAYS-1:0][BUFFER_DEPTH-1:0][TAG_W:0]   buffer_word;
  logic [WAYS-1:0][COUNT_W-1:0]                 buffer_count;
  logic [WAYS-1:0]                              drain;
  logic [WAYS-1:0]                              push;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      drain[way] = !read && buffer_count[way] != '0;
      push[way]  = update_valid && update_way == 2'(way);
    end
  end

  assign buffer_full = update_valid && 32'(buffer_count[update_way]) == BUFFER_DEPTH;
  assign buffer_busy = buffer_count != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= '0;
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        buffer_count[way] <= buffer_count[way] + COUNT_W'(push[way]) - COUNT_W'(drain[way]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        if (push[way] && 32'(buffer_count[way]) - 32'(drain[way]) == entry) begin
          buffer_set[way][entry]  <= update_set;
          buffer_word[way][entry] <= {^update_tag, update_tag};
        end else if (drain[way] && entry < BUFFER_DEPTH - 1) begin
          buffer_set[way][entry]  <= buffer_set[way][entry+1];
          buffer_word[way][entry] <= buffer_word[way][entry+1];
        end
      end
    end
  end

  // one SRAM a way
  logic [TAG_W:0] read_word [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    mtc_sram_tag u_sram (
      .clk       (clk),
      .enable    (read || drain[way]),
      .write     (drain[way]),
      .address   (read ? read_set : buffer_set[way][0]),
      .write_data(buffer_word[way][0]),
      .read_data (read_word[way])
    );
  end

  // newest tag of the compared set that is not yet in its SRAM: the fill slot one edge past its
  // compare, else the latest buffer entry; each candidate is compared on its own to keep the
  // selection after the compare
  logic [WAYS-1:0] bypass;
  logic [WAYS-1:0] bypass_match;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      bypass[way]       = 1'b0;
      bypass_match[way] = 1'b0;
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        if (32'(entry) < 32'(buffer_count[way]) && buffer_set[way][entry] == compare_set) begin
          bypass[way]       = 1'b1;
          bypass_match[way] = buffer_word[way][entry][TAG_W-1:0] == compare_tag;
        end
      end
      if (update_valid && update_way == 2'(way) && compare_same_set) begin
        bypass[way]       = 1'b1;
        bypass_match[way] = update_tag == compare_tag;
      end
    end
  end

  // valid bits and pseudo-LRU state, updated one edge after the compare and bypassed to the next
  // compare, which is told whether the slot ahead of it had the same set
  logic [SETS-1:0][WAYS-1:0] valid;
  logic [SETS-1:0][2:0]      lru;
  logic [WAYS-1:0]           set_valid;
  logic [2:0]                set_lru;

  logic [WAYS-1:0] stored_valid;
  logic [2:0]      stored_lru;

  always_comb begin
    stored_valid = '0;
    stored_lru   = '0;
    for (int set = 0; set < SETS; set++) begin
      stored_valid = stored_valid | ({WAYS{compare_select[set]}} & valid[set]);
      stored_lru   = stored_lru | ({3{compare_select[set]}} & lru[set]);
    end
  end

  always_comb begin
    set_valid = stored_valid;
    if (update_valid && compare_same_set) begin
      set_valid[update_way] = 1'b1;
    end
    set_lru = (update_lru && compare_same_set) ? update_lru_value : stored_lru;
  end

  // tag compare
  logic [WAYS-1:0] way_hit;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (bypass[way]) begin
        way_hit[way] = set_valid[way] && bypass_match[way];
      end else begin
        way_hit[way] = set_valid[way] && read_word[way][TAG_W-1:0] == compare_tag;
      end
    end
  end

  assign hit = compare && (|way_hit);

  always_comb begin
    hit_way = 2'd0;
    for (int way = 0; way < WAYS; way++) begin
      if (way_hit[way]) begin
        hit_way = 2'(way);
      end
    end
  end

  // a fill takes the way holding its tag, else the lowest invalid way, else the pseudo-LRU way
  logic [1:0] victim_way;

  always_comb begin
    if (set_lru[0]) begin
      victim_way = {1'b1, set_lru[2]};
    end else begin
      victim_way = {1'b0, set_lru[1]};
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!set_valid[way]) begin
        victim_way = 2'(way);
      end
    end
  end

  assign fill_way = (|way_hit) ? hit_way : victim_way;

  function automatic logic [2:0] touch(input logic [2:0] state, input logic [1:0] way);
    logic [2:0] touched;
    touched = state;
    if (way[1]) begin
      touched[0] = 1'b0;
      touched[2] = !way[0];
    end else begin
      touched[0] = 1'b1;
      touched[1] = !way[0];
    end
    return touched;
  endfunction

  assign hit_lru  = touch(set_lru, hit_way);
  assign fill_lru = touch(set_lru, fill_way);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      valid <= '0;
    end else begin
      if (invalidate) begin
        valid[invalidate_set][invalidate_way] <= 1'b0;
      end
      if (update_valid) begin
        valid[update_set][update_way] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lru <= '0;
    end else if (update_lru) begin
      lru[update_set] <= update_lru_value;
    end
  end

  // Gate-level runs start from random state, so the checks below wait for a
  // reset of eight cycles. The spine's reset pipeline starts random too and
  // can pulse the slice's reset for a few cycles before the real one arrives.
  // Neither register has a load in the netlist, so synthesis drops both.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always_ff @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + 1 : 0;
    if (reset && reset_cycles >= 7) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset && compare) begin
      assert ((way_hit & (way_hit - 1'b1)) == '0);
    end
    if (reset_seen && !reset && update_valid) begin
      assert (32'(buffer_count[update_way]) < BUFFER_DEPTH || drain[update_way]);
    end
  end

endmodule
