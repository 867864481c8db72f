// Bench types and shared state
package wcb_tb_pkg;

  typedef bit [41:0] line_t;

  // run state shared by the bench's modules
  longint cycle;
  int errors;
  int error_limit = 10;
  bit verbose;

  // report a failed check
  function automatic void fail(string msg);
    errors++;
    if (errors <= error_limit)
      $display("BENCH FAIL cycle %0d t=%0t: %s", cycle, $realtime, msg);
  endfunction

  function automatic void note(string msg);
    $display("[%0d] %s", cycle, msg);
  endfunction

  // xorshift64* generator, seeded from +seed, so that every simulator repeats the stimulus
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void seed_rng(int unsigned seed);
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ {seed, ~seed};
    if (rng_state == 0)
      rng_state = 1;
    repeat (8) void'(rnd());
  endfunction

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    return 32'((rng_state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  // uniform in lo..hi
  function automatic int unsigned rnd_range(int unsigned lo, int unsigned hi);
    if (hi <= lo)
      return lo;
    return lo + (rnd() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int unsigned percent);
    return (rnd() % 100) < percent;
  endfunction

  function automatic bit [255:0] rnd256();
    bit [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = rnd();
    return value;
  endfunction

  // slice index: XOR fold of the line address in 3-bit groups
  function automatic bit [2:0] slice_of(line_t line);
    bit [2:0] fold;
    fold = 3'b000;
    for (int g = 0; g < 14; g++)
      fold = fold ^ line[3*g +: 3];
    return fold;
  endfunction

  // move a line address into a slice by its three low bits
  function automatic line_t line_in_slice(line_t line, bit [2:0] slice);
    bit [2:0] fold;
    fold = 3'b000;
    for (int g = 1; g < 14; g++)
      fold = fold ^ line[3*g +: 3];
    line[2:0] = slice ^ fold;
    return line;
  endfunction

  // slices 0 to 3 are west of the centre, 4 to 7 east
  function automatic bit side_of(line_t line);
    bit [2:0] slice;
    slice = slice_of(line);
    return slice[2];
  endfunction

  function automatic bit [511:0] bytes_to_bits(bit [63:0] mask);
    bit [511:0] bits;
    for (int b = 0; b < 64; b++)
      bits[8*b +: 8] = {8{mask[b]}};
    return bits;
  endfunction

  // one accepted store, placed in its line
  class wcb_store;
    int unsigned serial;
    bit stream;
    line_t line;
    bit beat;
    bit [63:0] mask;
    bit [511:0] data;
    bit release_store;
    bit [3:0] release_id;
    longint accepted;
    int epoch;
    int generation;
    bit written;
    bit acked;
    longint beat_time;
    longint first_beat_time;
    longint ack_time;
    int line_serial;
  endclass

  class wcb_store_queue;
    wcb_store items[$];
  endclass

  // one line written to L2
  class wcb_line;
    int serial;
    line_t line;
    bit stream;
    bit [5:0] id;
    bit release_line;
    longint first_beat_time;
    longint last_beat_time;
    bit acked;
    longint ack_time;
    wcb_store stores[$];
  endclass

  // fence or acquire
  class wcb_request;
    int serial;
    bit acquire;
    bit [1:0] streams;
    bit [3:0] id;
    longint accepted;
    int generation;
    bit done;
    longint done_time;
    bit satisfied;
    longint satisfied_time;
    wcb_store paired_release;
  endclass

  // release paired with an acquire, for the order of the final image
  class wcb_pair;
    bit release_stream;
    longint release_accepted;
    bit [1:0] acquire_streams;
    longint acquire_accepted;
    int generation;
  endclass


  // values a register may read back: each entry, until a newer one has stood for the report lag
  class wcb_history;
    realtime when[$];
    bit [39:0] value[$];
    bit [39:0] other[$];
    bit [39:0] third[$];
    int choices[$];

    function void clear();
      when.delete();
      value.delete();
      other.delete();
      third.delete();
      choices.delete();
    endfunction

    function void push(realtime at, bit [39:0] first, bit [39:0] second, bit [39:0] last, int count);
      when.push_back(at);
      value.push_back(first);
      other.push_back(second);
      third.push_back(last);
      choices.push_back(count);
      if (when.size() > 64) begin
        void'(when.pop_front());
        void'(value.pop_front());
        void'(other.pop_front());
        void'(third.pop_front());
        void'(choices.pop_front());
      end
    endfunction

    function bit allows(realtime at, realtime lag, bit [39:0] seen);
      for (int i = when.size() - 1; i >= 0; i--) begin
        if (when[i] > at)
          continue;
        if (value[i] == seen)
          return 1;
        if (choices[i] > 1 && other[i] == seen)
          return 1;
        if (choices[i] > 2 && third[i] == seen)
          return 1;
        if (when[i] <= at - lag)
          return 0;
      end
      return when.size() == 0;
    endfunction

    function bit [39:0] latest();
      if (value.size() == 0)
        return 40'h0;
      return value[value.size() - 1];
    endfunction
  endclass

  // byte values per line, so that a store never repeats the last 255 values of its bytes
  class wcb_shadow;
    bit [7:0] base[64];
    bit [7:0] count[64];
  endclass

  typedef struct {
    bit [47:0]  addr;
    bit [255:0] data;
    bit [31:0]  mask;
    bit [1:0]   ord;
    bit [3:0]   id;
    longint     not_before;
  } vector_item_t;

  typedef struct {
    bit [47:0] addr;
    bit [63:0] data;
    bit [7:0]  mask;
    bit [1:0]  ord;
    bit [3:0]  id;
    longint    not_before;
  } scalar_item_t;

  typedef struct {
    bit [1:0] kind;
    bit [1:0] streams;
    bit [3:0] id;
    longint   not_before;
  } request_item_t;

  typedef struct {
    line_t    line;
    bit [3:0] id;
    longint   not_before;
  } snoop_item_t;

  // stimulus queues, store data and ids of the cluster, kept in a class so that the simulator builds them once
  class wcb_source;
    vector_item_t vector_queue[$];
    scalar_item_t scalar_queue[$];
    request_item_t request_queue[$];
    snoop_item_t snoop_queue[$];
    wcb_shadow shadows[bit [42:0]];
    bit request_busy[16];
    bit request_is_acquire[16];
    bit release_busy[16];

    function bit [511:0] fresh(bit stream, line_t line, bit [63:0] mask);
      bit [42:0] key;
      wcb_shadow shadow;
      bit [511:0] bytes;
      key = {stream, line};
      if (!shadows.exists(key)) begin
        shadow = new;
        for (int b = 0; b < 64; b++) begin
          shadow.base[b] = 8'(rnd());
          shadow.count[b] = 8'h0;
        end
        shadows[key] = shadow;
      end
      shadow = shadows[key];
      for (int b = 0; b < 64; b++) begin
        if (mask[b]) begin
          bytes[8*b +: 8] = shadow.base[b] + shadow.count[b];
          shadow.count[b] = shadow.count[b] + 8'd1;
        end else begin
          bytes[8*b +: 8] = 8'(rnd());
        end
      end
      return bytes;
    endfunction

    function void vector_store(line_t line, bit beat, bit [31:0] mask, longint not_before, bit [1:0] ord,
                               bit [3:0] id);
      vector_item_t item;
      bit [511:0] bytes;
      bytes = fresh(1'b1, line, beat ? {mask, 32'h0} : {32'h0, mask});
      item.addr = {line, beat, 5'h0};
      item.data = beat ? bytes[511:256] : bytes[255:0];
      item.mask = mask;
      item.ord = ord;
      item.id = id;
      item.not_before = not_before;
      vector_queue.push_back(item);
    endfunction

    // word 0 to 7 of the line: beat word[2], lane word[1:0]
    function void scalar_store(line_t line, bit [2:0] word, bit [7:0] mask, longint not_before, bit [1:0] ord,
                               bit [3:0] id);
      scalar_item_t item;
      bit [511:0] bytes;
      bytes = fresh(1'b0, line, 64'(mask) << (8 * word));
      item.addr = {line, word, 3'h0};
      item.data = bytes[64*word +: 64];
      item.mask = mask;
      item.ord = ord;
      item.id = id;
      item.not_before = not_before;
      scalar_queue.push_back(item);
    endfunction

    // requests: ids stay unique among outstanding requests
    function int fence(bit [1:0] streams, longint not_before, bit [1:0] kind);
      request_item_t item;
      int id;
      id = free_request_id();
      if (id < 0)
        return -1;
      request_busy[id] = 1;
      request_is_acquire[id] = 0;
      item.kind = kind;
      item.streams = streams;
      item.id = 4'(id);
      item.not_before = not_before;
      request_queue.push_back(item);
      return id;
    endfunction

    function void acquire(bit [1:0] streams, int id, longint not_before);
      request_item_t item;
      request_busy[id] = 1;
      request_is_acquire[id] = 1;
      item.kind = 2'b01;
      item.streams = streams;
      item.id = 4'(id);
      item.not_before = not_before;
      request_queue.push_back(item);
    endfunction

    function void snoop(line_t line, longint not_before);
      snoop_item_t item;
      item.line = line;
      item.id = 4'(rnd());
      item.not_before = not_before;
      snoop_queue.push_back(item);
    endfunction

    function void flush();
      vector_queue.delete();
      scalar_queue.delete();
      request_queue.delete();
      snoop_queue.delete();
    endfunction

    function void clear_ids();
      for (int i = 0; i < 16; i++) begin
        request_busy[i] = 0;
        request_is_acquire[i] = 0;
        release_busy[i] = 0;
      end
    endfunction

    // A fence never takes the id of a release whose acquire is still to come, since both would be outstanding
    // under one id.
    function int free_request_id();
      int start;
      start = rnd() % 16;
      for (int k = 0; k < 16; k++)
        if (!request_busy[(start + k) % 16] && !release_busy[(start + k) % 16])
          return (start + k) % 16;
      return -1;
    endfunction

    function int free_release_id();
      int start;
      start = rnd() % 16;
      for (int k = 0; k < 16; k++)
        if (!release_busy[(start + k) % 16] && !request_busy[(start + k) % 16])
          return (start + k) % 16;
      return -1;
    endfunction
  endclass

  // byte image of L2, kept by the L2 model
  class wcb_image;
    bit [511:0] data[line_t];
    bit [63:0] valid[line_t];

    function void write(line_t line, bit [63:0] mask, bit [511:0] bytes);
      bit [511:0] bits;
      bits = bytes_to_bits(mask);
      if (!valid.exists(line)) begin
        valid[line] = 64'h0;
        data[line] = 512'h0;
      end
      data[line] = (data[line] & ~bits) | (bytes & bits);
      valid[line] = valid[line] | mask;
    endfunction
  endclass

  wcb_image l2_image;

  // L2 model controls, set by the tests
  int l2_ready_percent = 100;
  int l2_stall_percent = 0;
  int l2_stall_max = 0;
  int l2_ack_min = 0;
  int l2_ack_max = 8;
  int l2_spurious_percent = 0;
  bit l2_keep_late = 0;
  bit l2_send_late = 0;
  int l2_late_sent;
  int l2_spurious_sent;

  // reference model summary for the tests
  int ref_unacked_stores;
  int ref_open_requests;
  bit ref_snoop_busy;
  int ref_lines_written;
  int ref_stores_accepted;
  int ref_done_serial[16];
  longint ref_done_time[16];
  int ref_dropped_acks;
  bit ref_ports_up;
  longint ref_in_beats;
  longint ref_out_beats;
  int ref_lines_by_address[line_t];
  longint ref_first_beat_of[line_t];
  bit [63:0] ref_first_mask_of[line_t];

endpackage
