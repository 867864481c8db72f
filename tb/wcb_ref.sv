// Brackley-WCB reference model and port checker
module wcb_ref
  import wcb_tb_pkg::*;
(
  input          core_clk,
  input          core_rst_n,
  input          apb_pclk,
  input          apb_presetn,
  input          vst_valid,
  input          vst_ready,
  input  [47:5]  vst_addr,
  input  [255:0] vst_data,
  input  [31:0]  vst_mask,
  input  [1:0]   vst_ord,
  input  [3:0]   vst_ord_id,
  input          sst_valid,
  input          sst_ready,
  input  [47:3]  sst_addr,
  input  [63:0]  sst_data,
  input  [7:0]   sst_mask,
  input  [1:0]   sst_ord,
  input  [3:0]   sst_ord_id,
  input          fnc_valid,
  input          fnc_ready,
  input  [1:0]   fnc_kind,
  input  [1:0]   fnc_stream,
  input  [3:0]   fnc_id,
  input          fnc_done_valid,
  input  [3:0]   fnc_done_id,
  input          l2w_valid,
  input          l2w_ready,
  input  [47:6]  l2w_addr,
  input          l2w_last,
  input  [255:0] l2w_data,
  input  [31:0]  l2w_mask,
  input  [5:0]   l2w_id,
  input          l2b_valid,
  input  [5:0]   l2b_id,
  input          snp_valid,
  input          snp_ready,
  input  [47:6]  snp_addr,
  input  [3:0]   snp_id,
  input          snp_ack_valid,
  input  [3:0]   snp_ack_id,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  input  [3:0]   apb_pstrb,
  input  [31:0]  apb_prdata,
  input          apb_pready,
  input          apb_pslverr
);

  localparam int ENTRIES = 32;
  localparam int MAX_OUTSTANDING = 7;
  localparam int SNOOP_LIMIT = 8000;

  // The lookup shares the slot of a store accepted one edge after the snoop, or two when a waiting store
  // holds the snoop back, and stores matched up to 8 cycles after the lookup may still merge.
  localparam int SNOOP_MERGE_LIMIT = 10;
  localparam bit [31:0] ID_VALUE = 32'h5743_4201;
  localparam bit [5:0] WATERMARK_RESET = 6'd4;
  localparam bit [15:0] TIMEOUT_RESET = 16'd1024;

  // Reports and transfers each take up to 12 apb_pclk cycles; one more covers the edge that starts them.
  localparam realtime REPORT_LAG = 250.0;

  real period_ns;
  initial begin
    period_ns = 1.06667;
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // core-domain model state
  wcb_store_queue pending[bit [42:0]];
  wcb_store live[2][$];
  longint popped_ack_time[2];
  wcb_request requests[2][$];
  wcb_request open_requests[$];
  int open_request_count[2];
  int open_release_count[2];
  int epoch[2];
  int generation;
  wcb_store release_open[16];
  wcb_request acquire_waiting[16];
  wcb_line outstanding[64];
  wcb_line last_line[bit [42:0]];
  int line_serial;
  int request_serial;
  int unsigned store_serial;

  // hb evidence for the final image
  longint both_fence_time[$];
  int both_fence_generation[$];
  wcb_pair pairs[$];

  // last writer of each byte per stream
  wcb_store last_scalar[bit [47:0]];
  wcb_store last_vector[bit [47:0]];

  // line in flight on l2w
  bit in_progress;
  line_t progress_line;
  bit [5:0] progress_id;
  bit [255:0] progress_data;
  bit [31:0] progress_mask;
  longint progress_time;

  // snoop in flight
  bit snoop_busy;
  bit [3:0] snoop_id;
  line_t snoop_line;
  longint snoop_time;
  bit snoop_deferred;
  line_t deferred_line;
  longint deferred_covered;
  longint deferred_ack;
  bit snoop_late_reported;

  // reset and ready tracking
  bit reset_seen;
  bit reset_prev;
  bit ports_up;
  bit side_conflict_prev;
  bit [3:0] ready_mid;
  longint ready_mid_cycle;
  bit ready_mid_reset_n;

  // dropped acknowledges and settings, shared with the APB side
  int dropped;
  bit [5:0] apb_watermark;
  bit [15:0] apb_timeout;
  bit [21:0] core_set;
  bit [21:0] core_set_before;
  realtime last_write_time;
  wcb_history settings_history;
  wcb_history dropped_history;

  initial begin
    settings_history = new;
    dropped_history = new;
    l2_image = new;
    generation = 0;
    reset_seen = 0;
    reset_prev = 0;
    ports_up = 0;
    in_progress = 0;
    snoop_busy = 0;
    snoop_deferred = 0;
    side_conflict_prev = 0;
    ready_mid = 4'h0;
    ready_mid_cycle = -1;
    ready_mid_reset_n = 0;
    dropped = 0;
    line_serial = 0;
    request_serial = 0;
    store_serial = 0;
    ref_lines_written = 0;
    ref_stores_accepted = 0;
    ref_in_beats = 0;
    ref_out_beats = 0;
    ref_ports_up = 0;
    for (int i = 0; i < 16; i++) begin
      ref_done_serial[i] = 0;
      ref_done_time[i] = 0;
    end
    apb_watermark = WATERMARK_RESET;
    apb_timeout = TIMEOUT_RESET;
    core_set = {TIMEOUT_RESET, WATERMARK_RESET};
    core_set_before = core_set;
    last_write_time = -1.0e9;
    clear_core();
  end

  // discard everything that a core reset discards
  function automatic void clear_core();
    pending.delete();
    last_line.delete();
    for (int s = 0; s < 2; s++) begin
      live[s].delete();
      requests[s].delete();
      popped_ack_time[s] = 0;
      open_request_count[s] = 0;
      open_release_count[s] = 0;
      epoch[s] = 0;
    end
    open_requests.delete();
    for (int i = 0; i < 16; i++) begin
      release_open[i] = null;
      acquire_waiting[i] = null;
    end
    for (int i = 0; i < 64; i++)
      outstanding[i] = null;
    in_progress = 0;
    snoop_busy = 0;
    snoop_deferred = 0;
    snoop_late_reported = 0;
    ref_unacked_stores = 0;
    ref_open_requests = 0;
    ref_snoop_busy = 0;
    dropped = 0;
    ref_dropped_acks = 0;
  endfunction

  function automatic string hex_line(line_t line);
    return $sformatf("0x%0h", {line, 6'h0});
  endfunction

  // store bookkeeping
  function automatic void accept_store(bit stream, line_t line, bit beat, bit [63:0] mask, bit [511:0] data,
                                       bit [1:0] ord, bit [3:0] release_id);
    wcb_store st;
    bit [42:0] key;
    st = new;
    st.serial = store_serial++;
    st.stream = stream;
    st.line = line;
    st.beat = beat;
    st.mask = mask;
    st.data = data;
    st.release_store = (ord == 2'b01);
    st.release_id = release_id;
    st.accepted = cycle;
    st.epoch = epoch[stream];
    st.generation = generation;
    st.written = 0;
    st.acked = 0;
    key = {stream, line};
    if (!pending.exists(key))
      pending[key] = new;
    pending[key].items.push_back(st);
    live[stream].push_back(st);
    ref_unacked_stores++;
    ref_stores_accepted++;
    if (verbose)
      note($sformatf("store %0d %s line %s beat %0d mask %h ord %b id %0d epoch %0d", st.serial, stream ? "vector" : "scalar",
                     hex_line(line), beat, mask, ord, release_id, st.epoch));
    if (st.release_store) begin
      open_release_count[stream]++;
      epoch[stream]++;
      if (acquire_waiting[release_id] != null) begin
        pair_up(acquire_waiting[release_id], st);
        acquire_waiting[release_id] = null;
      end else begin
        if (release_open[release_id] != null)
          note($sformatf("release id %0d reused before its acquire", release_id));
        release_open[release_id] = st;
      end
    end
  endfunction

  function automatic void pair_up(wcb_request acquire, wcb_store release_store);
    wcb_pair pair;
    acquire.paired_release = release_store;
    if (release_store.acked) begin
      acquire.satisfied = 1;
      acquire.satisfied_time = cycle;
    end
    pair = new;
    pair.release_stream = release_store.stream;
    pair.release_accepted = release_store.accepted;
    pair.acquire_streams = acquire.streams;
    pair.acquire_accepted = acquire.accepted;
    pair.generation = generation;
    pairs.push_back(pair);
  endfunction

  function automatic void accept_request(bit [1:0] kind, bit [1:0] streams, bit [3:0] id);
    wcb_request req;
    req = new;
    req.serial = request_serial++;
    req.acquire = (kind == 2'b01);
    // take an acquire on no stream as one on the scalar stream
    if (req.acquire && streams == 2'b00)
      streams = 2'b01;
    req.streams = streams;
    req.id = id;
    req.accepted = cycle;
    req.generation = generation;
    req.done = 0;
    req.satisfied = 0;
    foreach (open_requests[i])
      if (open_requests[i].id == id)
        note($sformatf("request id %0d reused while outstanding", id));
    open_requests.push_back(req);
    for (int s = 0; s < 2; s++)
      if (streams[s]) begin
        requests[s].push_back(req);
        open_request_count[s]++;
        epoch[s]++;
      end
    if (!req.acquire && streams == 2'b11) begin
      both_fence_time.push_back(cycle);
      both_fence_generation.push_back(generation);
    end
    if (req.acquire) begin
      if (release_open[id] != null) begin
        pair_up(req, release_open[id]);
        release_open[id] = null;
      end else begin
        acquire_waiting[id] = req;
      end
    end
    ref_open_requests = open_requests.size();
    if (verbose)
      note($sformatf("request %s id %0d streams %b", req.acquire ? "acquire" : "fence", id, streams));
  endfunction

  // longest run of the oldest pending stores of one stream that gives the line seen
  function automatic int match_run(bit stream, line_t line, bit [63:0] seen_mask, bit [511:0] seen_data);
    wcb_store_queue queue;
    bit [42:0] key;
    bit [63:0] mask;
    bit [511:0] data;
    bit [511:0] bits;
    int best;
    key = {stream, line};
    if (!pending.exists(key))
      return 0;
    queue = pending[key];
    mask = 64'h0;
    data = 512'h0;
    best = 0;
    for (int i = 0; i < queue.items.size(); i++) begin
      wcb_store st;
      st = queue.items[i];
      if (i > 0 && (st.epoch != queue.items[0].epoch || st.release_store || queue.items[0].release_store))
        break;
      bits = bytes_to_bits(st.mask);
      data = (data & ~bits) | (st.data & bits);
      mask = mask | st.mask;
      if ((mask & ~seen_mask) != 64'h0)
        break;
      bits = bytes_to_bits(mask);
      if (mask == seen_mask && (data & bits) == (seen_data & bits))
        best = i + 1;
    end
    return best;
  endfunction

  // attribute a complete line to the stores it holds, then check its order
  function automatic void line_written(line_t line, bit [5:0] id, bit [63:0] seen_mask, bit [511:0] seen_data,
                                       longint first_time, longint last_time);
    int run[2];
    bit stream;
    bit [42:0] key;
    wcb_line written;
    wcb_store first;

    run[0] = match_run(1'b0, line, seen_mask, seen_data);
    run[1] = match_run(1'b1, line, seen_mask, seen_data);
    // An empty line may also be an empty store that the previous run took; prefer that when the pending one is held.
    if (seen_mask == 64'h0) begin
      for (int s = 0; s < 2; s++)
        if (run[s] != 0 && held_at(s[0], pending[{s[0], line}].items[0].accepted, first_time))
          run[s] = 0;
      if (run[0] == 0 && run[1] == 0 && take_trailing_empty(line, id, first_time, last_time))
        return;
      run[0] = match_run(1'b0, line, seen_mask, seen_data);
      run[1] = match_run(1'b1, line, seen_mask, seen_data);
    end
    if (run[0] == 0 && run[1] == 0) begin
      fail($sformatf("l2w line %s id %0d mask %h matches no run of the oldest pending stores (scalar %0d, vector %0d pending)",
                     hex_line(line), id, seen_mask,
                     pending.exists({1'b0, line}) ? pending[{1'b0, line}].items.size() : 0,
                     pending.exists({1'b1, line}) ? pending[{1'b1, line}].items.size() : 0));
      for (int s = 0; s < 2; s++)
        if (pending.exists({s[0], line}))
          foreach (pending[{s[0], line}].items[i])
            if (i < 4)
              note($sformatf("  pending %s store accepted %0d mask %h epoch %0d%s", s ? "vector" : "scalar",
                             pending[{s[0], line}].items[i].accepted, pending[{s[0], line}].items[i].mask,
                             pending[{s[0], line}].items[i].epoch,
                             pending[{s[0], line}].items[i].release_store ? " release" : ""));
      // keep the id outstanding so that its acknowledge is not taken as dropped
      written = new;
      written.serial = line_serial++;
      written.line = line;
      written.id = id;
      outstanding[id] = written;
      return;
    end
    if (run[0] != 0 && run[1] != 0)
      stream = pending[{1'b1, line}].items[0].accepted < pending[{1'b0, line}].items[0].accepted;
    else
      stream = (run[1] != 0);

    key = {stream, line};
    written = new;
    written.serial = line_serial++;
    written.line = line;
    written.stream = stream;
    written.id = id;
    written.first_beat_time = first_time;
    written.last_beat_time = last_time;
    written.acked = 0;
    for (int i = 0; i < run[stream]; i++) begin
      wcb_store st;
      st = pending[key].items.pop_front();
      st.written = 1;
      st.first_beat_time = first_time;
      st.beat_time = st.beat ? last_time : first_time;
      st.line_serial = written.serial;
      written.stores.push_back(st);
      for (int b = 0; b < 64; b++)
        if (st.mask[b]) begin
          if (stream)
            last_vector[{line, b[5:0]}] = st;
          else
            last_scalar[{line, b[5:0]}] = st;
        end
    end
    if (pending[key].items.size() == 0)
      pending.delete(key);
    first = written.stores[0];
    written.release_line = first.release_store;
    outstanding[id] = written;
    last_line[key] = written;
    ref_lines_written++;
    if (ref_lines_by_address.exists(line))
      ref_lines_by_address[line]++;
    else
      ref_lines_by_address[line] = 1;
    ref_first_beat_of[line] = first_time;
    if (!ref_first_mask_of.exists(line))
      ref_first_mask_of[line] = seen_mask;

    // holds of every request ahead of the line in its stream
    foreach (requests[stream][i]) begin
      wcb_request req;
      req = requests[stream][i];
      if (req.accepted >= first.accepted)
        break;
      if (!req.satisfied || req.satisfied_time > first_time)
        fail($sformatf("line %s (%s store accepted at %0d) reached l2w at %0d while %s id %0d accepted at %0d was not satisfied",
                       hex_line(line), stream ? "vector" : "scalar", first.accepted, first_time,
                       req.acquire ? "acquire" : "fence", req.id, req.accepted));
    end

    // a release line waits for every older line of its stream
    if (written.release_line) begin
      if (popped_ack_time[stream] > first_time)
        fail($sformatf("release id %0d line reached l2w at %0d before an older line's acknowledge at %0d",
                       first.release_id, first_time, popped_ack_time[stream]));
      foreach (live[stream][i]) begin
        wcb_store older;
        older = live[stream][i];
        if (older.accepted >= first.accepted)
          break;
        if (!older.acked || older.ack_time > first_time) begin
          fail($sformatf("release id %0d line reached l2w at %0d before the line of an older store (accepted %0d, line %s) was acknowledged",
                         first.release_id, first_time, older.accepted, hex_line(older.line)));
          break;
        end
      end
    end

    // snoop window of 8 cycles
    if (snoop_busy && snoop_line == line)
      check_window(written, snoop_time);
    else if (snoop_deferred && deferred_line == line)
      check_window(written, deferred_covered);

    // a snoop acknowledged while this line was between its beats
    if (snoop_deferred && deferred_line == line) begin
      foreach (written.stores[i])
        if (written.stores[i].accepted <= deferred_covered && written.stores[i].beat_time > deferred_ack)
          fail($sformatf("beat of snooped line %s (store accepted %0d) written at %0d after snp_ack at %0d",
                         hex_line(line), written.stores[i].accepted, written.stores[i].beat_time, deferred_ack));
      check_covered(deferred_line, deferred_covered, deferred_ack);
      snoop_deferred = 0;
    end
  endfunction

  // Empty stores left at the head of a queue after the block wrote their line: they were merged into it.
  function automatic void absorb_empty(bit [42:0] key);
    wcb_line earlier;
    if (!pending.exists(key) || !last_line.exists(key))
      return;
    earlier = last_line[key];
    if (earlier.release_line || earlier.stores.size() == 0)
      return;
    while (pending[key].items.size() > 0 && pending[key].items[0].mask == 64'h0 &&
           pending[key].items[0].epoch == earlier.stores[0].epoch) begin
      wcb_store st;
      st = pending[key].items.pop_front();
      st.written = 1;
      st.first_beat_time = earlier.first_beat_time;
      st.beat_time = earlier.last_beat_time;
      st.line_serial = earlier.serial;
      earlier.stores.push_back(st);
      if (earlier.acked) begin
        st.acked = 1;
        st.ack_time = earlier.ack_time;
        ref_unacked_stores--;
      end
    end
    if (pending[key].items.size() == 0)
      pending.delete(key);
    for (int s = 0; s < 2; s++)
      while (live[s].size() > 0 && live[s][0].acked)
        void'(live[s].pop_front());
  endfunction

  function automatic bit held_at(bit stream, longint accepted, longint at);
    foreach (requests[stream][i]) begin
      if (requests[stream][i].accepted >= accepted)
        break;
      if (!requests[stream][i].satisfied || requests[stream][i].satisfied_time > at)
        return 1;
    end
    return 0;
  endfunction

  // An empty-mask store at the end of a run is taken into the longest matching run; when the block wrote
  // it as a line of its own, move it to that line.
  function automatic bit take_trailing_empty(line_t line, bit [5:0] id, longint first_time, longint last_time);
    for (int s = 0; s < 2; s++) begin
      wcb_line earlier;
      wcb_line written;
      if (!last_line.exists({s[0], line}))
        continue;
      earlier = last_line[{s[0], line}];
      if (earlier.stores.size() < 2 || earlier.stores[earlier.stores.size() - 1].mask != 64'h0)
        continue;
      written = new;
      written.serial = line_serial++;
      written.line = line;
      written.stream = s[0];
      written.id = id;
      written.first_beat_time = first_time;
      written.last_beat_time = last_time;
      while (earlier.stores.size() > 1 && earlier.stores[earlier.stores.size() - 1].mask == 64'h0) begin
        wcb_store st;
        st = earlier.stores.pop_back();
        st.first_beat_time = first_time;
        st.beat_time = st.beat ? last_time : first_time;
        st.line_serial = written.serial;
        written.stores.push_front(st);
      end
      outstanding[id] = written;
      last_line[{s[0], line}] = written;
      ref_lines_written++;
      ref_lines_by_address[line]++;
      ref_first_beat_of[line] = first_time;
      return 1;
    end
    return 0;
  endfunction

  // A line with a store that the snoop covers takes no store accepted after the window
  function automatic void check_window(wcb_line written, longint covered);
    bit holds_covered;
    holds_covered = 0;
    foreach (written.stores[i])
      if (written.stores[i].accepted <= covered)
        holds_covered = 1;
    if (!holds_covered)
      return;
    foreach (written.stores[i])
      if (written.stores[i].accepted > covered + SNOOP_MERGE_LIMIT) begin
        fail($sformatf("snooped line %s took a store accepted %0d cycles after the snoop, beyond the 8-cycle window",
                       hex_line(written.line), written.stores[i].accepted - covered));
        break;
      end
  endfunction

  // every store covered by a snoop must be written by its acknowledge
  function automatic void check_covered(line_t line, longint covered, longint acked_at);
    for (int s = 0; s < 2; s++)
      if (pending.exists({s[0], line})) begin
        wcb_store st;
        st = pending[{s[0], line}].items[0];
        if (st.accepted <= covered)
          fail($sformatf("snp_ack for line %s at %0d before the %s store accepted at %0d was written",
                         hex_line(line), acked_at, s ? "vector" : "scalar", st.accepted));
      end
  endfunction

  function automatic void line_acked(bit [5:0] id);
    wcb_line done_line;
    done_line = outstanding[id];
    outstanding[id] = null;
    done_line.acked = 1;
    done_line.ack_time = cycle;
    foreach (done_line.stores[i]) begin
      wcb_store st;
      st = done_line.stores[i];
      if (!st.acked) begin
        st.acked = 1;
        st.ack_time = cycle;
        ref_unacked_stores--;
      end
      if (verbose)
        note($sformatf("ack id %0d store %0d accepted %0d", id, st.serial, st.accepted));
    end
    for (int s = 0; s < 2; s++)
      while (live[s].size() > 0 && live[s][0].acked) begin
        wcb_store st;
        st = live[s].pop_front();
        if (st.ack_time > popped_ack_time[s])
          popped_ack_time[s] = st.ack_time;
      end
    if (done_line.release_line) begin
      wcb_store rel;
      rel = done_line.stores[0];
      open_release_count[rel.stream]--;
      foreach (open_requests[i]) begin
        wcb_request req;
        req = open_requests[i];
        if (req.acquire && req.paired_release == rel && !req.satisfied) begin
          req.satisfied = 1;
          req.satisfied_time = cycle;
        end
      end
    end
  endfunction

  function automatic void request_done(bit [3:0] id);
    wcb_request req;
    int index;
    index = -1;
    foreach (open_requests[i])
      if (open_requests[i].id == id && index < 0)
        index = i;
    if (index < 0) begin
      fail($sformatf("fnc_done id %0d with no request outstanding", id));
      return;
    end
    req = open_requests[index];
    for (int s = 0; s < 2; s++)
      if (req.streams[s])
        while (live[s].size() > 0 && !live[s][0].written && live[s][0].mask == 64'h0 &&
               live[s][0].accepted <= req.accepted && last_line.exists({s[0], live[s][0].line}) &&
               pending.exists({s[0], live[s][0].line}) && pending[{s[0], live[s][0].line}].items[0] == live[s][0]) begin
          int before_size;
          before_size = live[s].size();
          absorb_empty({s[0], live[s][0].line});
          if (live[s].size() == before_size)
            break;
        end
    for (int s = 0; s < 2; s++)
      if (req.streams[s]) begin
        if (!req.acquire && live[s].size() > 0 && live[s][0].accepted <= req.accepted)
          fail($sformatf("fence id %0d done before the line of a %s store accepted at %0d (line %s, %s) was acknowledged",
                         id, s ? "vector" : "scalar", live[s][0].accepted, hex_line(live[s][0].line),
                         live[s][0].written ? $sformatf("written at %0d", live[s][0].first_beat_time) : "not written"));
        foreach (requests[s][i]) begin
          if (requests[s][i] == req)
            break;
          if (!requests[s][i].done)
            fail($sformatf("fnc_done id %0d ahead of id %0d, accepted earlier on the same stream", id, requests[s][i].id));
        end
      end
    if (req.acquire) begin
      if (req.paired_release == null)
        fail($sformatf("acquire id %0d done before its release was accepted", id));
      else if (!req.paired_release.acked)
        fail($sformatf("acquire id %0d done before its release's line was acknowledged", id));
    end
    req.done = 1;
    req.done_time = cycle;
    if (!req.acquire) begin
      req.satisfied = 1;
      req.satisfied_time = cycle;
    end
    for (int s = 0; s < 2; s++)
      if (req.streams[s])
        open_request_count[s]--;
    open_requests.delete(index);
    ref_open_requests = open_requests.size();
    ref_done_serial[id]++;
    ref_done_time[id] = cycle;
  endfunction

  function automatic void count_dropped();
    if (dropped < 65535)
      dropped++;
    ref_dropped_acks = dropped;
    dropped_history.push($realtime, 40'(dropped), 40'h0, 40'h0, 1);
  endfunction

  function automatic bit [63:0] place(bit beat, bit [31:0] mask);
    return beat ? {mask, 32'h0} : {32'h0, mask};
  endfunction

  // core-domain checks, once per edge
  always @(posedge core_clk) begin
    bit [3:0] ready_now;
    bit vst_take;
    bit sst_take;
    bit mid_sampled;
    mid_sampled = (ready_mid_cycle == cycle);
    cycle++;
    ready_now = {vst_ready, sst_ready, fnc_ready, snp_ready};

    if (verbose && (!core_rst_n || reset_prev))
      note($sformatf("reset edge: core_rst_n %b ready %b l2w_valid %b", core_rst_n, ready_now, l2w_valid));
    if (!core_rst_n) begin
      if (!reset_prev) begin
        clear_core();
        generation++;
        dropped_history.push($realtime, 40'h0, 40'h0, 40'h0, 1);
      end else begin
        if (ready_now != 4'h0)
          fail($sformatf("ready high during core reset (vst %b sst %b fnc %b snp %b)",
                         vst_ready, sst_ready, fnc_ready, snp_ready));
        if (l2w_valid || fnc_done_valid || snp_ack_valid)
          fail("l2w_valid, fnc_done_valid or snp_ack_valid high during core reset");
      end
      reset_prev = 1;
      reset_seen = 1;
      ports_up = 0;
      ref_ports_up = 0;
      side_conflict_prev = 0;
    end else if (reset_seen) begin
      if (reset_prev) begin
        reset_prev = 0;
        // the core fetches the APB domain's settings after its reset
        core_set_before = core_set;
        core_set = {apb_timeout, apb_watermark};
        settings_history.push($realtime, 40'(core_set), 40'h0, 40'h0, 1);
      end

      // ready comes from a register
      if (mid_sampled && ready_mid_reset_n && ready_now != ready_mid)
        fail($sformatf("ready changed inside a cycle (was %b, now %b): it depends on an input", ready_mid, ready_now));

      if (!ports_up) begin
        if (l2w_valid || fnc_done_valid || snp_ack_valid)
          fail("l2w_valid, fnc_done_valid or snp_ack_valid high before the ports came up after reset");
        if (ready_now != 4'h0) begin
          ports_up = 1;
          ref_ports_up = 1;
        end
      end

      // loser of the side bus drops its ready for one cycle
      if (side_conflict_prev && vst_ready && sst_ready)
        fail("vector and scalar stores to one side accepted together, but neither ready dropped the next cycle");
      side_conflict_prev = 0;

      // one snoop at a time
      if (snoop_busy && snp_ready)
        fail($sformatf("snp_ready high while snoop id %0d awaits its acknowledge", snoop_id));

      if (verbose && (l2b_valid || (l2w_valid && l2w_ready) || fnc_done_valid || (fnc_valid && fnc_ready)))
        note($sformatf("l2b %b/%0d l2w %b%b/%0d %s last %b mask %h done %b/%0d fnc %b/%0d", l2b_valid, l2b_id, l2w_valid,
                       l2w_ready, l2w_id, hex_line(l2w_addr), l2w_last, l2w_mask, fnc_done_valid, fnc_done_id,
                       fnc_valid && fnc_ready, fnc_id));

      // acknowledges
      if (l2b_valid) begin
        if (outstanding[l2b_id] != null)
          line_acked(l2b_id);
        else if (ports_up)
          count_dropped();
      end

      // write beats
      if (in_progress && !l2w_valid)
        fail($sformatf("l2w_valid fell between the beats of line %s id %0d", hex_line(progress_line), progress_id));
      if (l2w_valid && l2w_ready) begin
        ref_out_beats++;
        if (!in_progress) begin
          if (l2w_last)
            fail($sformatf("l2w beat 1 of line %s id %0d without its beat 0", hex_line(l2w_addr), l2w_id));
          else begin
            if (outstanding[l2w_id] != null)
              fail($sformatf("l2w_id %0d reused while line %s awaits its acknowledge", l2w_id,
                             hex_line(outstanding[l2w_id].line)));
            in_progress = 1;
            progress_line = l2w_addr;
            progress_id = l2w_id;
            progress_data = l2w_data;
            progress_mask = l2w_mask;
            progress_time = cycle;
          end
        end else begin
          if (!l2w_last)
            fail($sformatf("l2w line %s id %0d: second beat without l2w_last", hex_line(progress_line), progress_id));
          if (l2w_addr != progress_line || l2w_id != progress_id)
            fail($sformatf("l2w beats interleave: beat 0 %s id %0d, beat 1 %s id %0d",
                           hex_line(progress_line), progress_id, hex_line(l2w_addr), l2w_id));
          in_progress = 0;
          line_written(progress_line, progress_id, {l2w_mask, progress_mask}, {l2w_data, progress_data},
                       progress_time, cycle);
        end
      end

      // stores, which belong ahead of a request at their edge
      vst_take = vst_valid && vst_ready;
      sst_take = sst_valid && sst_ready;
      if (vst_take) begin
        ref_in_beats++;
        accept_store(1'b1, vst_addr[47:6], vst_addr[5], place(vst_addr[5], vst_mask),
                     vst_addr[5] ? {vst_data, 256'h0} : {256'h0, vst_data}, vst_ord, vst_ord_id);
      end
      if (sst_take) begin
        bit [8:0] shift;
        bit [63:0] mask;
        bit [511:0] data;
        shift = {3'b000, sst_addr[5:3], 3'b000};
        mask = 64'(sst_mask) << shift;
        data = 512'(sst_data) << (shift * 8);
        accept_store(1'b0, sst_addr[47:6], sst_addr[5], mask, data, sst_ord, sst_ord_id);
      end
      if (vst_take && sst_take && side_of(vst_addr[47:6]) == side_of(sst_addr[47:6]))
        side_conflict_prev = 1;

      // completions go before new requests, so that an id can return at once
      if (fnc_done_valid)
        request_done(fnc_done_id);
      if (fnc_valid && fnc_ready)
        accept_request(fnc_kind, fnc_stream, fnc_id);

      // snoops
      if (snp_ack_valid) begin
        if (!snoop_busy)
          fail($sformatf("snp_ack id %0d with no snoop outstanding", snp_ack_id));
        else begin
          if (snp_ack_id != snoop_id)
            fail($sformatf("snp_ack id %0d, expected %0d", snp_ack_id, snoop_id));
          if (in_progress && progress_line == snoop_line) begin
            snoop_deferred = 1;
            deferred_line = snoop_line;
            deferred_covered = snoop_time;
            deferred_ack = cycle;
          end else begin
            check_covered(snoop_line, snoop_time, cycle);
          end
          snoop_busy = 0;
        end
      end
      if (snp_valid && snp_ready) begin
        snoop_busy = 1;
        snoop_id = snp_id;
        snoop_line = snp_addr;
        snoop_time = cycle;
        snoop_late_reported = 0;
      end
      if (snoop_busy && !snoop_late_reported && cycle - snoop_time > SNOOP_LIMIT) begin
        fail($sformatf("snoop id %0d for line %s not acknowledged after %0d cycles", snoop_id, hex_line(snoop_line),
                       SNOOP_LIMIT));
        snoop_late_reported = 1;
      end
      ref_snoop_busy = snoop_busy;

      // seven requests and releases per stream
      for (int s = 0; s < 2; s++)
        if (open_request_count[s] + open_release_count[s] > MAX_OUTSTANDING)
          fail($sformatf("%0d requests and releases outstanding on the %s stream", open_request_count[s] +
                         open_release_count[s], s ? "vector" : "scalar"));
    end
  end

  // sample ready again inside the cycle, before the inputs change
  always @(posedge core_clk) begin
    #(period_ns * 0.25);
    ready_mid = {vst_ready, sst_ready, fnc_ready, snp_ready};
    ready_mid_reset_n = core_rst_n && reset_seen && !reset_prev;
    ready_mid_cycle = cycle;
  end

  // APB domain
  bit apb_reset_prev;
  bit apb_reset_seen;
  int apb_edges_since_reset;
  int apb_wait_cycles;

  function automatic bit [5:0] held_watermark(bit [5:0] value);
    if (value == 6'd0)
      return 6'd1;
    if (value > 6'(ENTRIES))
      return 6'(ENTRIES);
    return value;
  endfunction

  function automatic void apb_transfer();
    bit listed;
    bit [31:0] expect_data;
    listed = (apb_paddr == 12'h000) || (apb_paddr == 12'h004) || (apb_paddr == 12'h008) ||
             (apb_paddr == 12'h00c) || (apb_paddr == 12'h010);
    if (apb_pwrite) begin
      if (!listed || apb_paddr == 12'h000 || apb_paddr == 12'h00c || apb_paddr == 12'h010) begin
        if (!apb_pslverr)
          fail($sformatf("APB write to 0x%03h completed without pslverr", apb_paddr));
        return;
      end
      if (apb_pslverr)
        fail($sformatf("APB write to 0x%03h completed with pslverr", apb_paddr));
      if (apb_paddr == 12'h004 && apb_pstrb[0])
        apb_watermark = held_watermark(apb_pwdata[5:0]);
      if (apb_paddr == 12'h008) begin
        if (apb_pstrb[0])
          apb_timeout[7:0] = apb_pwdata[7:0];
        if (apb_pstrb[1])
          apb_timeout[15:8] = apb_pwdata[15:8];
      end
      core_set_before = core_set;
      core_set = {apb_timeout, apb_watermark};
      last_write_time = $realtime;
      settings_history.push($realtime, 40'(core_set), 40'h0, 40'h0, 1);
      return;
    end
    if (!listed) begin
      if (!apb_pslverr)
        fail($sformatf("APB read of unlisted 0x%03h completed without pslverr", apb_paddr));
      if (apb_prdata != 32'h0)
        fail($sformatf("APB read of unlisted 0x%03h returned 0x%08h, not zero", apb_paddr, apb_prdata));
      return;
    end
    if (apb_pslverr)
      fail($sformatf("APB read of 0x%03h completed with pslverr", apb_paddr));
    case (apb_paddr)
      12'h000: begin
        if (apb_prdata != ID_VALUE)
          fail($sformatf("ID reads 0x%08h", apb_prdata));
      end
      12'h004: begin
        if (apb_prdata[31:6] != 0 || !allows_setting(1'b0, apb_prdata))
          fail($sformatf("WATERMARK reads 0x%08h, not a value of a set the core may run on", apb_prdata));
      end
      12'h008: begin
        if (apb_prdata[31:16] != 0 || !allows_setting(1'b1, apb_prdata))
          fail($sformatf("TIMEOUT reads 0x%08h, not a value of a set the core may run on", apb_prdata));
      end
      12'h00c: begin
        if (apb_prdata[31:2] != 0)
          fail($sformatf("STATUS reads 0x%08h", apb_prdata));
      end
      12'h010: begin
        if (apb_prdata[31:16] != 0 || !dropped_history.allows($realtime, REPORT_LAG, 40'(apb_prdata[15:0])))
          fail($sformatf("DROPPED_ACKS reads %0d, model counts %0d", apb_prdata, dropped));
      end
      default: ;
    endcase
  endfunction

  // one field of a recent set, including the alternatives that a reset leaves open
  function automatic bit allows_setting(bit timeout_field, bit [31:0] seen);
    for (int i = settings_history.when.size() - 1; i >= 0; i--) begin
      bit [39:0] options[3];
      if (settings_history.when[i] > $realtime)
        continue;
      options[0] = settings_history.value[i];
      options[1] = settings_history.other[i];
      options[2] = settings_history.third[i];
      for (int k = 0; k < settings_history.choices[i]; k++) begin
        if (timeout_field && options[k][21:6] == seen[15:0])
          return 1;
        if (!timeout_field && options[k][5:0] == seen[5:0])
          return 1;
      end
      if (settings_history.when[i] <= $realtime - REPORT_LAG)
        return 0;
    end
    return 0;
  endfunction

  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      if (apb_reset_prev && apb_pready)
        fail("apb_pready high during the APB reset");
      if (!apb_reset_prev) begin
        apb_watermark = WATERMARK_RESET;
        apb_timeout = TIMEOUT_RESET;
        // Reads show the reset values until the core's next report, which may come at any time.
        if ($realtime - last_write_time < REPORT_LAG)
          settings_history.push($realtime, {18'h0, TIMEOUT_RESET, WATERMARK_RESET}, 40'(core_set),
                                40'(core_set_before), 3);
        else
          settings_history.push($realtime, {18'h0, TIMEOUT_RESET, WATERMARK_RESET}, 40'(core_set), 40'h0, 2);
        dropped_history.push($realtime, 40'h0, 40'(dropped), 40'h0, 2);
      end
      apb_reset_prev = 1;
      apb_reset_seen = 1;
      apb_edges_since_reset = 0;
      apb_wait_cycles = 0;
    end else if (apb_reset_seen) begin
      apb_reset_prev = 0;
      apb_edges_since_reset++;
      if (apb_psel && apb_penable) begin
        if (!apb_pready) begin
          // The reset synchronizer may hold the APB logic for two edges after the pin rises.
          if (apb_edges_since_reset > 3)
            fail($sformatf("apb_pready low in access cycle %0d to 0x%03h", apb_wait_cycles + 1, apb_paddr));
          apb_wait_cycles++;
        end else begin
          apb_wait_cycles = 0;
          apb_transfer();
        end
      end
    end
  end

  initial begin
    apb_reset_prev = 0;
    apb_reset_seen = 0;
    apb_edges_since_reset = 0;
    apb_wait_cycles = 0;
  end

  // state at a stall, for the log
  function automatic void dump();
    int count;
    string text;
    foreach (open_requests[i]) begin
      wcb_request req;
      req = open_requests[i];
      text = "";
      if (req.acquire && req.paired_release == null)
        text = ", release not accepted";
      else if (req.acquire && req.paired_release.acked)
        text = ", release complete";
      else if (req.acquire)
        text = $sformatf(", release accepted %0d %s", req.paired_release.accepted,
                         req.paired_release.written ? "written" : "not written");
      note($sformatf("  open %s id %0d streams %b accepted %0d%s", req.acquire ? "acquire" : "fence", req.id,
                     req.streams, req.accepted, text));
    end
    for (int s = 0; s < 2; s++) begin
      count = 0;
      foreach (live[s][i])
        if (!live[s][i].written)
          count++;
      text = "";
      if (live[s].size() > 0)
        text = $sformatf(", oldest accepted %0d line %s %s", live[s][0].accepted, hex_line(live[s][0].line),
                         live[s][0].written ? "written" : "not written");
      note($sformatf("  %s stream: %0d stores unacknowledged, %0d unwritten, epoch %0d, %0d releases open%s",
                     s ? "vector" : "scalar", live[s].size(), count, epoch[s], open_release_count[s], text));
    end
    count = 0;
    for (int i = 0; i < 64; i++)
      if (outstanding[i] != null)
        count++;
    note($sformatf("  %0d lines await acknowledges, snoop %s", count, snoop_busy ? hex_line(snoop_line) : "none"));
  endfunction

  // happens-before between stores of different streams
  function automatic bit ordered(wcb_store first, wcb_store second);
    if (first.generation != second.generation)
      return first.generation < second.generation;
    if (first.acked && first.ack_time < second.accepted)
      return 1;
    foreach (both_fence_time[i])
      if (both_fence_generation[i] == first.generation && first.accepted <= both_fence_time[i] &&
          both_fence_time[i] < second.accepted)
        return 1;
    foreach (pairs[i])
      if (pairs[i].generation == first.generation && pairs[i].release_stream == first.stream &&
          first.accepted <= pairs[i].release_accepted && pairs[i].acquire_streams[second.stream] &&
          pairs[i].acquire_accepted < second.accepted)
        return 1;
    return 0;
  endfunction

  // end of a run: everything drained, and L2's image is one that the rules allow
  task automatic final_check();
    int checked;
    int mismatches;
    bit [42:0] keys[$];
    foreach (pending[key])
      keys.push_back(key);
    foreach (keys[i])
      absorb_empty(keys[i]);
    if (in_progress)
      fail($sformatf("line %s left between its beats", hex_line(progress_line)));
    foreach (pending[key])
      if (pending[key].items.size() > 0)
        fail($sformatf("%0d %s stores to line %s never reached L2 (first accepted at %0d)", pending[key].items.size(),
                       key[42] ? "vector" : "scalar", hex_line(key[41:0]), pending[key].items[0].accepted));
    for (int i = 0; i < 64; i++)
      if (outstanding[i] != null)
        fail($sformatf("line %s id %0d never acknowledged", hex_line(outstanding[i].line), i));
    foreach (open_requests[i])
      fail($sformatf("%s id %0d accepted at %0d never completed", open_requests[i].acquire ? "acquire" : "fence",
                     open_requests[i].id, open_requests[i].accepted));
    if (snoop_busy)
      fail($sformatf("snoop id %0d never acknowledged", snoop_id));

    checked = 0;
    mismatches = 0;
    foreach (l2_image.valid[line]) begin
      for (int b = 0; b < 64; b++) begin
        bit [47:0] key;
        wcb_store scalar_writer;
        wcb_store vector_writer;
        bit [7:0] seen;
        bit allowed;
        key = {line, b[5:0]};
        scalar_writer = last_scalar.exists(key) ? last_scalar[key] : null;
        vector_writer = last_vector.exists(key) ? last_vector[key] : null;
        seen = l2_image.data[line][8*b +: 8];
        if (!l2_image.valid[line][b]) begin
          if (scalar_writer != null || vector_writer != null) begin
            mismatches++;
            if (mismatches <= 3)
              fail($sformatf("L2 image: byte %0d of line %s never written", b, hex_line(line)));
          end
          continue;
        end
        checked++;
        allowed = 0;
        if (scalar_writer != null && !(vector_writer != null && ordered(scalar_writer, vector_writer)))
          allowed = allowed || (scalar_writer.data[8*b +: 8] == seen);
        if (vector_writer != null && !(scalar_writer != null && ordered(vector_writer, scalar_writer)))
          allowed = allowed || (vector_writer.data[8*b +: 8] == seen);
        if (!allowed) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("L2 image: byte %0d of line %s is 0x%02h; scalar last wrote %s, vector last wrote %s",
                           b, hex_line(line), seen,
                           scalar_writer != null ? $sformatf("0x%02h", scalar_writer.data[8*b +: 8]) : "nothing",
                           vector_writer != null ? $sformatf("0x%02h", vector_writer.data[8*b +: 8]) : "nothing"));
        end
      end
    end
    foreach (last_scalar[key])
      if (!l2_image.valid.exists(key[47:6])) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("L2 image: line %s missing", hex_line(key[47:6])));
      end
    foreach (last_vector[key])
      if (!l2_image.valid.exists(key[47:6])) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("L2 image: line %s missing", hex_line(key[47:6])));
      end
    note($sformatf("image: %0d bytes in %0d lines compared, %0d mismatches", checked, l2_image.valid.size(), mismatches));
  endtask

endmodule
