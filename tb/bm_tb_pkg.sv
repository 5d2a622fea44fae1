// Testbench rules and types

package bm_tb_pkg;

  localparam int BUFFER_UNITS = 262144;
  localparam int BLOCK_UNITS  = 64;
  localparam int DEFAULT_LIMIT = 4096;
  localparam int DEFAULT_TIMEOUT = 256;
  localparam int DEFAULT_CREDITS = 4;

  // Register addresses
  localparam logic [15:0] REG_ID       = 16'h0000;
  localparam logic [15:0] REG_STATUS   = 16'h0004;
  localparam logic [15:0] REG_TIMEOUT  = 16'h0008;
  localparam logic [15:0] REG_CREDITS  = 16'h000C;
  localparam logic [15:0] REG_RX       = 16'h0010;
  localparam logic [15:0] REG_ADMITTED = 16'h0014;
  localparam logic [15:0] REG_DROPLEN  = 16'h0018;
  localparam logic [15:0] REG_DROPQ    = 16'h001C;
  localparam logic [15:0] REG_DROPBUF  = 16'h0020;
  localparam logic [15:0] REG_LENERR   = 16'h0024;
  localparam logic [15:0] REG_FREECLR  = 16'h0028;
  localparam logic [15:0] REG_TX       = 16'h002C;
  localparam logic [15:0] REG_LIMIT    = 16'h1000;
  localparam logic [31:0] ID_VALUE     = 32'h424D_0001;

  // Ready patterns of the sinks
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTY = 2;
  localparam int READY_NEVER  = 3;

  // Orders of read returns of the memory model
  localparam int RETURN_COMMAND = 0;
  localparam int RETURN_BANK    = 1;
  localparam int RETURN_PARITY  = 2;

  // Admission classes
  localparam int CLASS_NONE  = 0;
  localparam int CLASS_ADMIT = 1;
  localparam int CLASS_MAYBE = 2;
  localparam int CLASS_DROP  = 3;

  typedef struct packed {
    logic [1:0] pool_a;
    logic       two;
    logic [1:0] pool_b;
  } cover_t;

  // Packet as seen at the ingress port
  typedef struct {
    int          queue;
    int          length;
    int          beats;
    int          taken;
    int          base;
    bit          error;
    bit          complete;
    longint      first_cycle;
    int          cls;
    bit          can_queue;
    bit          can_buffer;
    bit          resolved;
    bit          admitted;
    int          units;
    logic [63:0] desc;
    longint      desc_cycle;
    bit          dequeued;
    bit          sent;
  } packet_t;

  // Packet as the source offers it
  typedef struct {
    int queue;
    int length;
    int send_beats;
    bit last_flag;
    int stall_after;
    int stall_cycles;
    int gap_before;
    int beat_gap;
    int later_user;
  } send_t;

  // AHB-Lite transfer and its outcome
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          select;
  } ahb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          waits;
  } ahb_response_t;

  function automatic int beats_of(int length);
    return (length + 63) / 64;
  endfunction

  // Cover of least waste, from the segmentation table
  function automatic cover_t cover_of(int beats);
    cover_t c;
    c.two = 1'b0;
    c.pool_b = 2'd0;
    if (beats <= 1) c.pool_a = 2'd0;
    else if (beats == 2) c.pool_a = 2'd1;
    else if (beats == 3) begin c.pool_a = 2'd1; c.two = 1'b1; c.pool_b = 2'd0; end
    else if (beats == 4) begin c.pool_a = 2'd1; c.two = 1'b1; c.pool_b = 2'd1; end
    else if (beats <= 8) c.pool_a = 2'd2;
    else if (beats == 9) begin c.pool_a = 2'd2; c.two = 1'b1; c.pool_b = 2'd0; end
    else if (beats == 10) begin c.pool_a = 2'd2; c.two = 1'b1; c.pool_b = 2'd1; end
    else if (beats <= 16) c.pool_a = 2'd3;
    else if (beats == 17) begin c.pool_a = 2'd3; c.two = 1'b1; c.pool_b = 2'd0; end
    else if (beats == 18) begin c.pool_a = 2'd3; c.two = 1'b1; c.pool_b = 2'd1; end
    else if (beats <= 24) begin c.pool_a = 2'd3; c.two = 1'b1; c.pool_b = 2'd2; end
    else begin c.pool_a = 2'd3; c.two = 1'b1; c.pool_b = 2'd3; end
    return c;
  endfunction

  function automatic int pool_units(logic [1:0] pool);
    case (pool)
      2'd0: return 1;
      2'd1: return 2;
      2'd2: return 8;
      default: return 16;
    endcase
  endfunction

  function automatic int packet_units(int beats);
    cover_t c;
    c = cover_of(beats);
    return pool_units(c.pool_a) + (c.two ? pool_units(c.pool_b) : 0);
  endfunction

  // Beats held by the first segment
  function automatic int first_beats(int beats);
    cover_t c;
    c = cover_of(beats);
    return (beats < pool_units(c.pool_a)) ? beats : pool_units(c.pool_a);
  endfunction

  function automatic logic [3:0] seg_bank(logic [17:0] segment);
    logic [13:0] chunk;
    chunk = segment[17:4];
    return chunk[3:0] ^ chunk[7:4];
  endfunction

  function automatic logic [13:0] seg_addr(logic [17:0] segment);
    logic [13:0] chunk;
    chunk = segment[17:4];
    return {chunk[13:4], segment[3:0]};
  endfunction

  // Memory unit index of a bank and bank-local address
  function automatic int unit_index(logic [3:0] bank, logic [13:0] addr);
    return int'({bank, addr});
  endfunction

  function automatic int seg_unit(logic [17:0] segment, int offset);
    return unit_index(seg_bank(segment), seg_addr(segment) + 14'(offset));
  endfunction

  function automatic bit seg_aligned(logic [17:0] segment, logic [1:0] pool);
    return (int'(segment[3:0]) % pool_units(pool)) == 0;
  endfunction

  function automatic logic [63:0] last_keep(int length, int beats);
    int bytes;
    bytes = length - 64 * (beats - 1);
    if (bytes >= 64) return '1;
    return (64'd1 << bytes) - 64'd1;
  endfunction

  // Byte mask of a keep vector
  function automatic logic [511:0] keep_mask(logic [63:0] keep);
    logic [511:0] mask;
    for (int i = 0; i < 64; i++) mask[i*8 +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  function automatic logic [63:0] make_desc(int queue, int length, logic [17:0] seg_a,
                                            logic [17:0] seg_b, logic [7:0] tag);
    return {8'(queue), 12'(length), seg_a, seg_b, tag};
  endfunction

  // A failure message without its numbers, so that repeats of one check can be told apart
  function automatic string message_kind(string message);
    string kind;
    int i;
    kind = "";
    i = 0;
    while (i < message.len()) begin
      if (message[i] == "0" && i + 1 < message.len() && message[i + 1] == "x") begin
        i += 2;
        while (i < message.len() && message[i] inside {["0":"9"], ["a":"f"], ["A":"F"]}) i++;
      end else begin
        if (!(message[i] inside {["0":"9"]})) kind = {kind, string'(message[i])};
        i++;
      end
    end
    return kind;
  endfunction

  // Random numbers (xorshift), kept per model so that runs repeat
  function automatic longint unsigned rng_next(inout longint unsigned state);
    longint unsigned x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    state = x;
    return x;
  endfunction

  function automatic int rng_below(inout longint unsigned state, input int bound);
    longint unsigned x;
    x = rng_next(state);
    if (bound <= 1) return 0;
    return int'((x >> 11) % longint'(bound));
  endfunction

  function automatic longint unsigned rng_seed(int seed, int stream);
    longint unsigned x;
    x = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20) ^ longint'(stream);
    if (x == 0) x = 64'h1;
    for (int i = 0; i < 8; i++) void'(rng_next(x));
    return x;
  endfunction

  function automatic logic [511:0] rng_beat(inout longint unsigned state);
    logic [511:0] beat;
    for (int i = 0; i < 8; i++) beat[i*64 +: 64] = rng_next(state);
    return beat;
  endfunction

endpackage
