package mtc_pkg;

  // sizes
  localparam int PORTS = 4;
  localparam int KEY_W = 36;
  localparam int RAY_W = 16;
  localparam int DATA_W = 720;
  localparam int LINE_W = 768;
  localparam int PARITY_W = 12;
  localparam int SETS = 64;
  localparam int SET_W = 6;
  localparam int WAYS = 4;
  localparam int TAG_W = 27;
  localparam int MISS_ENTRIES = 12;
  localparam int RAYS_PER_ENTRY = 4;
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CHAINS = 8;
  localparam int BVH_W = 512;

  // queue sizes from the performance model
  localparam int INPUT_DEPTH = 16;
  localparam int RETURN_DEPTH = 8;
  localparam int FILL_DEPTH = 3;
  localparam int REPLAY_DEPTH = 4;
  localparam int TAG_BUFFER = 3;

  // key mix, three shift-and-XOR steps
  function automatic logic [KEY_W-1:0] key_mix(input logic [KEY_W-1:0] key);
    logic [KEY_W-1:0] a;
    logic [KEY_W-1:0] b;
    a = key ^ (key >> 18);
    b = a ^ (a << 9);
    return b ^ (b >> 5);
  endfunction

  // key_mix in two parts, key_mix(k) == key_mix_late(key_mix_early(k)), so that a
  // register can sit between them
  function automatic logic [KEY_W-1:0] key_mix_early(input logic [KEY_W-1:0] key);
    logic [KEY_W-1:0] a;
    a = key ^ (key >> 18);
    return a ^ (a << 9);
  endfunction

  function automatic logic [KEY_W-1:0] key_mix_late(input logic [KEY_W-1:0] b);
    return b ^ (b >> 5);
  endfunction

  // inverse of key_mix, steps undone in reverse order
  function automatic logic [KEY_W-1:0] key_unmix(input logic [KEY_W-1:0] hash);
    logic [KEY_W-1:0] b;
    logic [KEY_W-1:0] a;
    b = hash ^ (hash >> 5) ^ (hash >> 10) ^ (hash >> 15) ^ (hash >> 20) ^ (hash >> 25) ^ (hash >> 30) ^ (hash >> 35);
    a = b ^ (b << 9) ^ (b << 18) ^ (b << 27);
    return a ^ (a >> 18);
  endfunction

endpackage
