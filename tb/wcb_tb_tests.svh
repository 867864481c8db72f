// Brackley-WCB bench runs

  // sustained workload: full-line vector stores to distinct lines, L2 always ready
  task automatic test_workload();
    line_t base;
    int lines;
    longint start;
    longint window_start;
    longint window_end;
    longint in_start;
    longint out_start;
    realtime start_ns;
    real in_rate;
    real out_rate;
    lines = 4000;
    watchdog_cycles = 70000;
    l2_ack_min = 2;
    l2_ack_max = 24;
    bring_up();
    base = random_line();
    base[13:0] = 14'h0;
    for (int i = 0; i < lines; i++)
      full_line(base + 42'(i));
    while (vector_count == 0)
      wait_cycles(1);
    start = cycle;
    note("workload: stores flowing");
    while (cycle < start + 1000)
      wait_cycles(1);
    window_start = cycle;
    start_ns = $realtime;
    in_start = ref_in_beats;
    out_start = ref_out_beats;
    while (vector_count < 2 * lines - 200)
      wait_cycles(1);
    window_end = cycle;
    in_rate = real'(ref_in_beats - in_start) / real'(window_end - window_start);
    out_rate = real'(ref_out_beats - out_start) / real'(window_end - window_start);
    $display("FIGURE in_beats_per_cycle %0.4f", in_rate);
    $display("FIGURE out_beats_per_cycle %0.4f", out_rate);
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    note($sformatf("workload: window %0d cycles, %0d beats in, %0d beats out", window_end - window_start,
                   ref_in_beats - in_start, ref_out_beats - out_start));
    if (in_rate < 0.99)
      fail($sformatf("workload accepts %0.4f beats per cycle, below 0.99", in_rate));
    if (out_rate < 0.99)
      fail($sformatf("workload writes %0.4f beats per cycle, below 0.99", out_rate));
    drain("workload");
    check_registers("workload");
    random_workload();
  endtask

  // keep the vector port offered: full lines, each to a new random line address
  task automatic feed_random_lines();
    while (source.vector_queue.size() < 8)
      full_line(random_line());
  endtask

  // the sustained workload from reset, at the reset settings, with a random line address every two stores
  task automatic random_workload();
    int low;
    int idle;
    int count_before;
    longint start;
    longint window_start;
    longint in_start;
    longint out_start;
    real in_rate;
    real out_rate;
    core_reset(4);
    wait_ports_up("random workload");
    apb_cycles(26);
    apb_expect(12'h004, 32'd4, "random workload");
    apb_expect(12'h008, 32'd1024, "random workload");
    l2_ack_min = 1;
    l2_ack_max = 60;
    count_before = vector_count;
    feed_random_lines();
    while (vector_count == count_before)
      wait_cycles(1);
    start = cycle;
    note("workload: random lines flowing");

    // 3,000 cycles of warm-up, then 20,000 measured
    while (cycle < start + 3000) begin
      feed_random_lines();
      wait_cycles(1);
    end
    window_start = cycle;
    in_start = ref_in_beats;
    out_start = ref_out_beats;
    low = 0;
    idle = 0;
    while (cycle < window_start + 20000) begin
      feed_random_lines();
      if (!vst_ready)
        low++;
      if (!vst_valid)
        idle++;
      wait_cycles(1);
    end
    in_rate = real'(ref_in_beats - in_start) / 20000.0;
    out_rate = real'(ref_out_beats - out_start) / 20000.0;
    $display("FIGURE random_in_beats_per_cycle %0.4f", in_rate);
    $display("FIGURE random_out_beats_per_cycle %0.4f", out_rate);
    note($sformatf("workload: random lines, window 20000 cycles, %0d beats in, %0d beats out, vst_ready low in %0d cycles",
                   ref_in_beats - in_start, ref_out_beats - out_start, low));
    if (idle != 0)
      fail($sformatf("random workload: vst_valid low in %0d cycles of the window, so the port was not kept busy", idle));
    if (in_rate < 0.99)
      fail($sformatf("random workload accepts %0.4f beats per cycle, below 0.99", in_rate));
    if (out_rate < 0.99)
      fail($sformatf("random workload writes %0.4f beats per cycle, below 0.99", out_rate));
    drain("random workload");
    check_registers("random workload");
  endtask

  // mixed scalar and vector streams over a small pool, so that lines merge
  task automatic test_mixed();
    watchdog_cycles = 60000;
    idle_noise = 1;
    l2_ready_percent = 85;
    l2_ack_max = 30;
    bring_up();
    configure(rnd_range(2, 8), rnd_range(16, 120));
    make_pool(16, 30);
    traffic_vector_percent = 45;
    traffic_scalar_percent = 50;
    traffic_fence_permille = 8;
    traffic_release_permille = 4;
    traffic_snoop_permille = 5;
    for (int phase = 0; phase < 4; phase++) begin
      random_traffic(2500);
      note($sformatf("mixed: phase %0d, %0d stores, %0d lines", phase, ref_stores_accepted, ref_lines_written));
      if (phase == 1)
        make_pool(6, 50);
    end
    settle_traffic("mixed");
    check_registers("mixed");
  endtask

  // eight vector stores to new lines of one slice: how many close at once, as a watermark probe
  task automatic watermark_probe(output int quick);
    bit [2:0] slice;
    int lines_before;
    int count_before;
    longint first;
    slice = 3'(rnd());
    lines_before = ref_lines_written;
    count_before = vector_count;
    for (int i = 0; i < 8; i++)
      vector_store(line_in_slice(random_line(), slice), 1'b0, 32'hffff_ffff);
    while (vector_count == count_before)
      wait_cycles(1);
    first = vector_accepted_at;
    while (cycle < first + 40)
      wait_cycles(1);
    quick = ref_lines_written - lines_before;
  endtask

  // one scalar store to a new line: cycles until it is written, or -1 if not within the limit
  task automatic close_probe(int limit, output int taken);
    line_t line;
    longint accepted;
    line = random_line();
    scalar_store(line, 3'(rnd()), 8'hff);
    wait_queues(500, "close probe");
    accepted = scalar_accepted_at;
    while (lines_of(line) == 0 && cycle < accepted + limit)
      wait_cycles(1);
    taken = lines_of(line) != 0 ? int'(ref_first_beat_of[line] - accepted) : -1;
  endtask

  // every closing cause
  task automatic test_closing();
    line_t line;
    line_t other;
    int id;
    int release_id;
    int lines_before;
    int quick;
    int taken;
    bit [2:0] slice;
    watchdog_cycles = 60000;
    bring_up();

    // fence alone closes a line when the timeout is off
    configure(1, 0);
    line = random_line();
    scalar_store(line, 3'd0, 8'hff);
    wait_cycles(60);
    scalar_store(line, 3'd5, 8'h0f);
    vector_store(line, 1'b1, 32'h00ff_ff00);
    wait_queues(200, "fence close");
    wait_cycles(150);
    if (lines_of(line) != 0)
      fail("closing: a line closed with no fence, capacity or timeout");
    id = fence(2'b01);
    wait_done(id, 2000, "fence close");
    if (lines_of(line) != 1)
      fail($sformatf("closing: scalar stores 60 cycles apart gave %0d lines, expected one merged line", lines_of(line)));
    id = fence(2'b10);
    wait_done(id, 2000, "fence close");
    if (lines_of(line) != 2)
      fail("closing: vector fence did not close the vector line");
    note("closing: fence done");

    // release closes older open lines of its stream with the timeout off
    line = random_line();
    other = random_line();
    vector_store(line, 1'b0, 32'hffff_ffff);
    vector_store(other, 1'b1, 32'h0000_ffff);
    wait_queues(200, "release close");
    wait_cycles(20);
    release_id = free_release_id();
    source.release_busy[release_id] = 1;
    vector_store(random_line(), 1'b0, 32'h0f0f_0f0f, 0, 2'b01, 4'(release_id));
    wait_idle(1000, "release close");
    if (lines_of(line) != 1 || lines_of(other) != 1)
      fail("closing: release did not close the older open lines");
    acquire(2'b11, release_id);
    wait_done(release_id, 1000, "release close");
    note("closing: release done");

    // capacity at WATERMARK = ENTRIES closes every line at once
    foreach (timeout_choice[k]) begin
      configure(ENTRIES, timeout_choice[k]);
      line = random_line();
      vector_store(line, 1'b0, 32'hffff_ffff);
      wait_queues(200, "capacity");
      wait_lines(line, 1, DRAIN_SLACK + 20, "capacity at ENTRIES");
      vector_store(line, 1'b0, 32'h0000_ff00);
      wait_lines(line, 2, DRAIN_SLACK + 40, "capacity at ENTRIES");
      wait_idle(2000, "capacity");
    end
    note("closing: watermark ENTRIES done");

    // capacity at watermark 1 keeps both ports going with no timeout
    foreach (timeout_choice[k]) begin
      configure(1, timeout_choice[k]);
      for (int stream = 0; stream < 2; stream++) begin
        slice = 3'(rnd());
        lines_before = ref_lines_written;
        for (int i = 0; i < 48; i++) begin
          if (stream == 1)
            vector_store(line_in_slice(random_line(), slice), 1'(i), 32'hffff_ffff);
          else
            scalar_store(line_in_slice(random_line(), slice), 3'(i), 8'hff);
        end
        wait_queues(3000, "capacity at watermark 1");
        wait_cycles(100);
        if (ref_lines_written - lines_before < 48 - ENTRIES)
          fail($sformatf("closing: watermark 1 with 48 lines in slice %0d wrote only %0d lines", slice,
                         ref_lines_written - lines_before));
        drain("capacity at watermark 1");
      end
    end
    note("closing: watermark 1 done");

    // watermark probe at the default and at 28
    configure(4, 0);
    watermark_probe(quick);
    if (quick != 0)
      fail($sformatf("closing: watermark 4 closed %0d of 8 new lines in one slice at once", quick));
    drain("watermark probe");
    configure(28, 0);
    watermark_probe(quick);
    if (quick < 4)
      fail($sformatf("closing: watermark 28 closed only %0d of 8 new lines in one slice at once", quick));
    drain("watermark probe");

    // timeout bounds
    foreach (timeout_bound[k]) begin
      configure(4, timeout_bound[k]);
      timeout_probe(timeout_bound[k], $sformatf("timeout %0d", timeout_bound[k]));
    end
    configure(4, 65535);
    close_probe(3000, taken);
    if (taken >= 0)
      fail($sformatf("closing: timeout 65535 closed a line after %0d cycles", taken));
    drain("timeout 65535");
    note("closing: timeouts done");
  endtask

  int timeout_choice[2] = '{0, 65535};
  int timeout_bound[5] = '{1, 2, 7, 37, 200};

  string edge_kind_name[4] = '{"fence", "acquire", "release", "snoop"};

  function automatic string side_name(bit side);
    return side ? "east" : "west";
  endfunction

  function automatic string mask_name(bit full);
    if (full)
      return "a full";
    return "an empty";
  endfunction

  function automatic string lost_text(bit lost);
    if (lost)
      return " after losing its side bus";
    return "";
  endfunction

  task automatic fence_when_free(bit [1:0] streams, output int id);
    id = fence(streams);
    while (id < 0) begin
      wait_cycles(1);
      id = fence(streams);
    end
  endtask

  // snp_ack, once the driver has logged its edge
  task automatic wait_snoop_acked(int limit, string what);
    wait_snoop_done(limit, what);
    wait_cycles(1);
  endtask

  // A release of the other stream that has completed, for an acquire that then returns at once
  task automatic completed_release(bit stream, output int id, input string what);
    id = free_release_id();
    source.release_busy[id] = 1;
    stream_store(!stream, unused_line(1'(rnd())), 3'(rnd()), 32'h0000_00ff, 0, 2'b01, 4'(id));
    wait_idle(1000, what);
  endtask

  // A line that nothing closes stays open for 200 cycles after its store, and a later store merges into it, so
  // that it reaches L2 once, at a fence of its own stream.
  task automatic check_stays_open(bit stream, line_t line, bit [2:0] word, bit [31:0] mask, longint accepted,
                                  string what);
    bit [2:0] next_word;
    bit [31:0] next_mask;
    bit [63:0] expected;
    int id;
    while (cycle < accepted + 200)
      wait_cycles(1);
    if (lines_of(line) != 0)
      fail($sformatf("%s: line %s written %0d cycles after its store, with no ordering request, release, capacity or timeout of its own",
                     what, hex(line), ref_first_beat_of[line] - accepted));
    next_word = stream ? {~word[2], 2'(rnd())} : word ^ 3'd5;
    next_mask = stream ? 32'h00ff_ff00 : 32'h0000_003c;
    expected = line_mask(stream, word, mask) | line_mask(stream, next_word, next_mask);
    stream_store(stream, line, next_word, next_mask);
    wait_queues(100, what);
    fence_when_free(stream_mask(stream), id);
    wait_done(id, 1000, what);
    if (lines_of(line) != 1 || first_mask_of(line) != expected)
      fail($sformatf("%s: line %s written %0d times, the first with mask %h, expected once with both stores (mask %h)",
                     what, hex(line), lines_of(line), first_mask_of(line), expected));
  endtask

  // A boundary at edge E (kind 0 fence, 1 acquire, 2 release) and a store of its stream to an unused line at
  // E + offset. At offset 1 the store shares the slot of the boundary's marker, and its line must stay open.
  task automatic store_after_boundary(int kind, bit stream, bit side, bit full, bit with_store, int offset,
                                      bit both = 0);
    string what;
    line_t line;
    line_t ahead;
    line_t release_line;
    longint start;
    longint boundary_edge;
    longint store_edge;
    int id;
    bit [1:0] streams;
    bit [2:0] word;
    bit [31:0] mask;
    streams = both ? 2'b11 : stream_mask(stream);
    if (kind == 1 && both)
      streams = stream ? 2'b11 : 2'b00;
    what = $sformatf("%s (streams %b) at E, %s store at E+%0d to the %s side with %s mask", edge_kind_name[kind],
                     kind == 2 ? stream_mask(stream) : streams, stream_name(stream), offset, side_name(side),
                     mask_name(full));
    if (with_store)
      what = {what, ", another store of the stream at E"};
    wait_idle(2000, what);
    if (kind == 1)
      completed_release(stream, id, what);
    line = unused_line(side);
    word = 3'(rnd());
    mask = full ? 32'hffff_ffff : 32'h0;
    start = cycle + 2;
    case (kind)
      0: id = fence(streams, start);
      1: acquire(streams, id, start);
      default: begin
        id = free_release_id();
        source.release_busy[id] = 1;
        release_line = unused_line(1'(rnd()));
        stream_store(stream, release_line, 3'(rnd()), 32'h0000_0f0f, start, 2'b01, 4'(id));
      end
    endcase
    if (with_store) begin
      ahead = unused_line(1'(rnd()));
      stream_store(stream, ahead, 3'(rnd()), 32'hffff_ffff, start);
    end
    stream_store(stream, line, word, mask, start + offset);
    wait_queues(100, what);

    // check the handshakes
    boundary_edge = (kind == 2) ? edge_of(stream, release_line) : request_edge[id];
    store_edge = edge_of(stream, line);
    if (boundary_edge != start + 1 || store_edge != start + 1 + offset || lost_side_bus(stream, store_edge) ||
        (with_store && edge_of(stream, ahead) != start + 1))
      fail($sformatf("%s: not run as planned, %s accepted at %0d and the store at %0d%s (planned %0d and %0d)", what,
                     edge_kind_name[kind], boundary_edge, store_edge,
                     lost_text(lost_side_bus(stream, store_edge)), start + 1,
                     start + 1 + offset));

    // the boundary acts on the stores up to its edge
    case (kind)
      0: wait_done(id, 1000, what);
      1: begin
        wait_done(id, 200, what);
        if (with_store)
          wait_lines(ahead, 1, 300, what);
      end
      default: wait_lines(release_line, 1, 300, what);
    endcase
    check_stays_open(stream, line, word, mask, store_edge, what);
    if (kind == 2) begin
      acquire(stream_mask(!stream), id);
      wait_done(id, 500, what);
    end
    wait_idle(2000, what);
  endtask

  // Control: a store at the edge of a boundary or snoop (kind 0 to 3) that waits a cycle for its side bus is
  // still ahead of it. For a release the waiting store is the release itself, behind an open line of its
  // stream. Scheme 0 offers a store on each port to one side at edge E. In scheme 1 both ports store to that
  // side at E - 1, so that the store of the port that won then waits at E; if the stream's port lost at E - 1
  // instead, its store comes at E + 1, after the boundary, and its line must stay open.
  task automatic waited_store_at_edge(int kind, bit stream, int scheme, inout int waited);
    string what;
    line_t line;
    line_t other;
    line_t early[2];
    line_t older;
    longint start;
    longint boundary_edge;
    longint store_edge;
    int id;
    int taken;
    bit side;
    bit [2:0] word;
    bit [31:0] mask;
    side = 1'(rnd());
    what = $sformatf("%s with a %s store at its edge to the %s side, scheme %0d", edge_kind_name[kind],
                     stream_name(stream), side_name(side), scheme);
    wait_idle(2000, what);
    if (kind == 1)
      completed_release(stream, id, what);
    if (kind == 2) begin
      older = unused_line(1'(rnd()));
      stream_store(stream, older, 3'(rnd()), 32'h0000_ff00);
      wait_queues(100, what);
      id = free_release_id();
      source.release_busy[id] = 1;
    end
    line = unused_line(side);
    word = 3'(rnd());
    mask = (kind == 2) ? 32'h00f0_0f00 : 32'hffff_ffff;
    start = cycle + 3;
    if (scheme == 1) begin
      early[0] = unused_line(side);
      early[1] = unused_line(side);
      stream_store(1'b0, early[0], 3'(rnd()), 32'h0000_00ff, start - 1);
      stream_store(1'b1, early[1], 3'(rnd()), 32'hffff_ffff, start - 1);
    end
    case (kind)
      0: id = fence(stream_mask(stream), start);
      1: acquire(stream_mask(stream), id, start);
      3: snoop(line, start);
      default: ;
    endcase
    stream_store(stream, line, word, mask, start, kind == 2 ? 2'b01 : 2'b00, 4'(id));
    if (scheme == 0) begin
      other = unused_line(side);
      stream_store(!stream, other, 3'(rnd()), 32'hffff_ffff, start);
    end
    wait_queues(100, what);

    // check the handshakes
    store_edge = edge_of(stream, line);
    case (kind)
      2: boundary_edge = store_edge;
      3: boundary_edge = snoop_accepted_at;
      default: boundary_edge = request_edge[id];
    endcase
    if ((kind == 2 ? store_edge < start + 1 || store_edge > start + 2 : boundary_edge != start + 1) ||
        (scheme == 0 && (store_edge != start + 1 || edge_of(!stream, other) != start + 1)) ||
        (scheme == 1 && (edge_of(1'b0, early[0]) != start || edge_of(1'b1, early[1]) != start ||
                         store_edge < start + 1 || store_edge > start + 2)))
      fail($sformatf("%s: not run as planned, %s accepted at %0d and the store at %0d (planned %0d)", what,
                     edge_kind_name[kind], boundary_edge, store_edge, start + 1));
    if (store_edge == boundary_edge && lost_side_bus(stream, store_edge))
      waited++;

    // A store at the edge is ahead: its line closes, and the boundary or snoop waits for it. With TIMEOUT 0 a
    // line left open hangs the fence, so the wait is bounded.
    if (store_edge == boundary_edge) begin
      case (kind)
        0: begin
          taken = 0;
          while (source.request_busy[id] && taken < 1000) begin
            wait_cycles(1);
            taken++;
          end
          if (source.request_busy[id])
            give_up($sformatf("%s: fence not done within 1000 cycles, with the line of the store at its edge written %0d times",
                              what, lines_of(line)));
          if (lines_of(line) != 1)
            fail($sformatf("%s: line of the store at the fence's edge written %0d times by fnc_done", what,
                           lines_of(line)));
        end
        1: begin
          wait_done(id, 200, what);
          wait_lines(line, 1, 300, what);
        end
        2: begin
          wait_lines(older, 1, 300, what);
          wait_lines(line, 1, 300, what);
          acquire(stream_mask(!stream), id);
          wait_done(id, 500, what);
        end
        default: begin
          wait_snoop_done(500, what);
          if (lines_of(line) != 1)
            fail($sformatf("%s: snp_ack came with the line of the store at the snoop's edge written %0d times",
                           what, lines_of(line)));
        end
      endcase
    end else begin
      case (kind)
        0, 1: wait_done(id, 1000, what);
        default: wait_snoop_done(500, what);
      endcase
      check_stays_open(stream, line, word, mask, store_edge, what);
    end
    drain(what);
  endtask

  // stores just after a fence, acquire or release (kind 0 to 2), and the controls around them
  task automatic boundary_cases(int kind);
    int waited[2];
    string name;
    name = edge_kind_name[kind];

    // every stream, side and mask, with and without another store of the stream at the boundary's edge
    for (int c = 0; c < 16; c++)
      if (kind != 2 || c[3] == 0)
        store_after_boundary(kind, c[0], c[1], c[2], c[3], 1, c[1] ^ c[2]);
    note($sformatf("%s: %s cases with a store one edge later done", test_name, name));

    // two to four edges after it
    for (int offset = 2; offset <= 4; offset++)
      for (int stream = 0; stream < 2; stream++)
        store_after_boundary(kind, stream[0], 1'(rnd()), 1'(rnd()), kind != 2 && chance(50), offset);
    note($sformatf("%s: %s cases with a store two to four edges later done", test_name, name));

    // a store at its edge that waits for its side bus
    waited = '{0, 0};
    for (int round = 0; round < 8; round++)
      waited_store_at_edge(kind, round[0], round[1], waited[round[0]]);
    for (int stream = 0; stream < 2; stream++)
      if (waited[stream] == 0)
        fail($sformatf("%s: no %s store at the %s's edge waited for its side bus, so that control did not run",
                       test_name, stream_name(stream[0]), name));
    note($sformatf("%s: %s cases with a waiting store at its edge done (%0d scalar, %0d vector)", test_name, name, waited[0],
                   waited[1]));
  endtask

  // A snoop at edge E for a line that the block does not hold, and a store to it at E + offset: the store is
  // not covered, its line stays open, and snp_ack comes as for a snoop that matches no line.
  task automatic store_after_snoop(bit stream, bit side, bit full, int offset);
    string what;
    line_t line;
    line_t probe;
    longint start;
    longint store_edge;
    int empty_latency;
    bit [2:0] word;
    bit [31:0] mask;
    what = $sformatf("snoop at E, %s store at E+%0d to the %s side with %s mask", stream_name(stream), offset,
                     side_name(side), mask_name(full));
    wait_idle(2000, what);
    line = unused_line(side);

    // the acknowledge of a snoop in the same slice that matches no line
    do
      probe = line_in_slice(random_line(), slice_of(line));
    while (lines_of(probe) != 0);
    start = cycle + 2;
    snoop(probe, start);
    wait_snoop_acked(300, what);
    empty_latency = int'(snoop_acked_at - snoop_accepted_at);
    wait_cycles(4);

    word = 3'(rnd());
    mask = full ? 32'hffff_ffff : 32'h0;
    start = cycle + 2;
    snoop(line, start);
    stream_store(stream, line, word, mask, start + offset);
    wait_queues(100, what);
    store_edge = edge_of(stream, line);
    if (snoop_accepted_at != start + 1 || store_edge != start + 1 + offset || lost_side_bus(stream, store_edge))
      fail($sformatf("%s: not run as planned, snoop accepted at %0d and the store at %0d%s (planned %0d and %0d)",
                     what, snoop_accepted_at, store_edge,
                     lost_text(lost_side_bus(stream, store_edge)), start + 1,
                     start + 1 + offset));
    wait_snoop_acked(300, what);
    if (snoop_acked_at - snoop_accepted_at != empty_latency)
      fail($sformatf("%s: snp_ack %0d cycles after the snoop, against %0d for a snoop that matches no line", what,
                     snoop_acked_at - snoop_accepted_at, empty_latency));
    check_stays_open(stream, line, word, mask, store_edge, what);
    wait_idle(2000, what);
  endtask

  // A snoop at E to line A, which holds an open line of each stream with a store that the snoop covers, both
  // held by a fence behind a slowly acknowledged line. Both ports then store to A's side so that a store to
  // A accepted at E + offset loses its side bus. In scheme 0 both ports store to other lines one edge
  // earlier, and the port that wins there loses at E + offset with its store to A. In scheme 1 they do so two
  // edges earlier, and the port that lost there loses at E + offset with its store to A. A store that lost
  // its side bus counts from the edge after its own, and the snooped line takes the stores counted up to its
  // window's end.
  task automatic lost_store_after_snoop(bit side, int scheme, int offset, inout int lost_at_offset[2]);
    string what;
    line_t line;
    line_t slow;
    longint start;
    longint snoop_edge;
    longint store_edge[2];
    bit lost[2];
    int window;
    int expected;
    int id;
    // last edge after the snoop's, as counted, of a store that the snooped line takes
    window = 9;
    what = $sformatf("snoop at E and stores to its line from E+%0d that lost their side bus, %s side, scheme %0d",
                     offset, side_name(side), scheme);
    wait_idle(2000, what);

    // hold both streams behind a slow line
    l2_ack_min = 500;
    l2_ack_max = 500;
    slow = unused_line(1'(rnd()));
    vector_store(slow, 1'b0, 32'hffff_ffff);
    fence_when_free(2'b11, id);
    wait_lines(slow, 1, 200, what);
    l2_ack_min = 0;
    l2_ack_max = 8;

    // the covered store of each stream
    line = unused_line(side);
    scalar_store(line, 3'd0, 8'hff);
    vector_store(line, 1'b1, 32'h0000_ffff);
    wait_queues(100, what);
    wait_cycles(10);

    // the snoop at E, then each port's store to another line of the side and its store to A
    start = cycle + 3;
    snoop(line, start);
    for (int stream = 0; stream < 2; stream++) begin
      stream_store(stream[0], unused_line(side), 3'(rnd()), 32'hffff_ffff, start + offset - 1 - scheme);
      stream_store(stream[0], line, stream ? 3'd6 : 3'd1, stream ? 32'h00ff_0000 : 32'h0000_000f, start - 1);
    end
    wait_queues(100, what);

    // check the handshakes
    snoop_edge = snoop_accepted_at;
    for (int stream = 0; stream < 2; stream++) begin
      store_edge[stream] = edge_of(stream[0], line, 1);
      lost[stream] = lost_side_bus(stream[0], store_edge[stream]);
    end
    if (snoop_edge != start + 1 || !lost[0] || !lost[1] ||
        !(store_edge[0] == snoop_edge + offset || store_edge[1] == snoop_edge + offset) ||
        store_edge[0] + store_edge[1] != 2 * (snoop_edge + offset) + 1 - 2 * scheme)
      fail($sformatf("%s: not run as planned, snoop at %0d, scalar store to its line at %0d%s, vector at %0d%s (E planned at %0d)",
                     what, snoop_edge, store_edge[0], lost_text(lost[0]), store_edge[1], lost_text(lost[1]), start + 1));
    for (int stream = 0; stream < 2; stream++)
      if (store_edge[stream] == snoop_edge + offset && lost[stream])
        lost_at_offset[stream]++;

    // each stream's line of A takes its store or leaves it to a second line
    expected = 0;
    for (int stream = 0; stream < 2; stream++)
      expected += (store_edge[stream] + longint'(lost[stream]) - snoop_edge <= window) ? 1 : 2;
    wait_done(id, 2000, what);
    wait_snoop_done(2000, what);
    drain(what);
    if (lines_of(line) != expected)
      fail($sformatf("%s: line written %0d times, expected %0d (stores at E+%0d%s and E+%0d%s)", what, lines_of(line),
                     expected, store_edge[0] - snoop_edge, lost_text(lost[0]), store_edge[1] - snoop_edge,
                     lost_text(lost[1])));
  endtask

  // stores just after a snoop, and the controls around them
  task automatic snoop_edge_cases();
    int waited[2];
    for (int c = 0; c < 8; c++)
      store_after_snoop(c[0], c[1], c[2], 1);
    for (int stream = 0; stream < 2; stream++)
      store_after_snoop(stream[0], 1'(rnd()), 1'(rnd()), 2);
    note("snoops: stores after a snoop done");
    foreach (lost_offset[k]) begin
      waited = '{0, 0};
      for (int round = 0; round < 4; round++)
        lost_store_after_snoop(round[0], round[1], lost_offset[k], waited);
      for (int stream = 0; stream < 2; stream++)
        if (waited[stream] == 0)
          fail($sformatf("snoops: no %s store at E+%0d lost its side bus, so that case did not run",
                         stream_name(stream[0]), lost_offset[k]));
      note($sformatf("snoops: stores to a snooped line at E+%0d that lost their side bus done (%0d scalar, %0d vector)",
                     lost_offset[k], waited[0], waited[1]));
    end
    waited = '{0, 0};
    for (int round = 0; round < 8; round++)
      waited_store_at_edge(3, round[0], round[1], waited[round[0]]);
    for (int stream = 0; stream < 2; stream++)
      if (waited[stream] == 0)
        fail($sformatf("snoops: no %s store at the snoop's edge waited for its side bus, so that control did not run",
                       stream_name(stream[0])));
    note($sformatf("snoops: snoop cases with a waiting store at its edge done (%0d scalar, %0d vector)", waited[0],
                   waited[1]));
  endtask

  // the snoop's next edge, and the two edges at the end of the base revision's window
  int lost_offset[3] = '{1, 8, 9};

  // fences on each stream and on both
  task automatic test_fences();
    int id;
    watchdog_cycles = 60000;
    idle_noise = 1;
    l2_ack_max = 40;
    bring_up();
    configure(4, 0);
    make_pool(12, 40);
    traffic_vector_percent = 40;
    traffic_scalar_percent = 40;
    traffic_fence_permille = 0;
    traffic_release_permille = 0;
    traffic_snoop_permille = 0;
    for (int round = 0; round < 60; round++) begin
      bit [1:0] streams;
      random_traffic(rnd_range(5, 60));
      streams = 2'(rnd());
      // a fence at the edge of a store, and runs of fences in consecutive cycles
      case (rnd() % 4)
        0: begin
          vector_store(pool[rnd() % pool.size()], 1'(rnd()), random_vector_mask(), cycle + 2);
          scalar_store(pool[rnd() % pool.size()], 3'(rnd()), random_scalar_mask(), cycle + 2);
          void'(fence(streams, cycle + 2));
        end
        1: begin
          void'(fence(2'b01, cycle + 1));
          void'(fence(2'b10, cycle + 2));
          void'(fence(2'b11, cycle + 3));
        end
        default: void'(fence(streams));
      endcase
      if (round % 10 == 9)
        note($sformatf("fences: round %0d, %0d requests done", round + 1, request_count));
    end
    settle_traffic("fences");

    // more than seven fences per stream with slow acknowledges: fnc_ready must hold them back
    l2_ack_min = 150;
    l2_ack_max = 250;
    for (int round = 0; round < 12; round++) begin
      vector_store(pool[rnd() % pool.size()], 1'(rnd()), 32'hffff_ffff);
      scalar_store(pool[rnd() % pool.size()], 3'(rnd()), 8'hff);
      void'(fence(round % 3 == 0 ? 2'b11 : 2'b10));
    end
    settle_traffic("fence limit");
    l2_ack_min = 0;
    l2_ack_max = 40;

    // a fence on no stream completes
    id = fence(2'b00);
    wait_done(id, 2000, "empty fence");

    // stores at and just after a fence's edge, with the timeout off
    configure(4, 0);
    boundary_cases(0);
    check_registers("fences");
  endtask

  // release and acquire pairs in both orders
  task automatic test_acquire();
    int id;
    line_t line;
    line_t other;
    bit [2:0] slice;
    watchdog_cycles = 80000;
    l2_ack_max = 30;
    bring_up();
    configure(4, 64);
    make_pool(10, 30);

    // release on the vector stream ahead of its scalar acquire
    for (int i = 0; i < 6; i++)
      vector_store(pool[i], 1'(i), 32'hffff_ffff);
    id = free_release_id();
    source.release_busy[id] = 1;
    vector_store(random_line(), 1'b0, 32'h00ff_00ff, 0, 2'b01, 4'(id));
    acquire(2'b01, id);
    for (int i = 0; i < 20; i++)
      scalar_store(pool[rnd() % pool.size()], 3'(rnd()), 8'hff);
    wait_done(id, 3000, "release then acquire");
    wait_idle(3000, "release then acquire");
    note("acquire: release first done");

    // acquire on the vector stream ahead of a scalar release, holding many lines
    l2_ack_min = 60;
    l2_ack_max = 120;
    for (int i = 0; i < 8; i++)
      scalar_store(random_line(), 3'(rnd()), 8'hff);
    id = free_release_id();
    source.release_busy[id] = 1;
    acquire(2'b10, id);
    for (int i = 0; i < 40; i++)
      vector_store(random_line(), 1'(rnd()), 32'hffff_ffff);
    scalar_store(random_line(), 3'd2, 8'h3c, cycle + 30, 2'b01, 4'(id));
    wait_done(id, 4000, "acquire then release");
    wait_idle(4000, "acquire then release");
    l2_ack_min = 0;
    l2_ack_max = 30;
    note("acquire: acquire first done");

    // an acquire on both streams after its release completed returns at once
    id = free_release_id();
    source.release_busy[id] = 1;
    scalar_store(random_line(), 3'd7, 8'hff, 0, 2'b01, 4'(id));
    wait_idle(2000, "late acquire");
    acquire(2'b11, id);
    wait_done(id, 200, "late acquire");

    // an acquire on no stream holds the scalar stream alone until its vector release completes
    id = free_release_id();
    source.release_busy[id] = 1;
    acquire(2'b00, id);
    wait_queues(200, "acquire on no stream");
    line = random_line();
    other = random_line();
    scalar_store(line, 3'd3, 8'hff);
    vector_store(other, 1'b1, 32'hffff_ffff);
    wait_queues(200, "acquire on no stream");
    wait_cycles(300);
    if (lines_of(line) != 0)
      fail("acquire: a scalar line reached L2 past an acquire on no stream whose release was not sent");
    if (lines_of(other) != 1)
      fail("acquire: an acquire on no stream held a vector line");
    vector_store(random_line(), 1'b0, 32'hffff_ffff, 0, 2'b01, 4'(id));
    wait_done(id, 2000, "acquire on no stream");
    wait_idle(2000, "acquire on no stream");
    if (lines_of(line) != 1)
      fail("acquire: the scalar line held by an acquire on no stream was not written after its release");
    note("acquire: acquire on no stream done");

    // vector acquire ahead of the scalar release while the vector stream fills one slice
    slice = 3'(rnd());
    id = free_release_id();
    source.release_busy[id] = 1;
    acquire(2'b10, id);
    wait_queues(200, "filled slice");
    for (int i = 0; i < 64; i++)
      vector_store(line_in_slice(random_line(), slice), 1'(i), 32'hffff_ffff);
    wait_cycles(200);
    scalar_store(line_in_slice(random_line(), slice), 3'd1, 8'hff, 0, 2'b01, 4'(id));
    wait_done(id, 4000, "filled slice");
    wait_idle(6000, "filled slice");
    note("acquire: filled slice done");

    // random pairs with traffic
    traffic_vector_percent = 40;
    traffic_scalar_percent = 40;
    traffic_fence_permille = 3;
    traffic_release_permille = 25;
    traffic_snoop_permille = 0;
    for (int phase = 0; phase < 3; phase++) begin
      random_traffic(2000);
      note($sformatf("acquire: phase %0d, %0d requests", phase, request_count));
    end
    settle_traffic("acquire");

    // stores at and just after an acquire's or a release's edge, with the timeout off
    configure(4, 0);
    boundary_cases(1);
    boundary_cases(2);
    check_registers("acquire");
  endtask

  task automatic wait_snoop_done(int limit, string what);
    int waited;
    waited = 0;
    while (source.snoop_queue.size() > 0 || ref_snoop_busy) begin
      wait_cycles(1);
      waited++;
      if (waited > limit)
        give_up($sformatf("%s: snoop not acknowledged after %0d cycles", what, limit));
    end
  endtask

  // snoops to open, held, draining and absent lines
  task automatic test_snoops();
    line_t line;
    int id;
    int lines_before;
    watchdog_cycles = 60000;
    bring_up();
    configure(4, 0);

    // open line
    line = random_line();
    vector_store(line, 1'b0, 32'hffff_ffff);
    scalar_store(line, 3'd6, 8'hf0);
    wait_queues(100, "open line");
    wait_cycles(20);
    snoop(line);
    wait_snoop_done(500, "open line");
    if (lines_of(line) == 0)
      fail("snoops: snp_ack came without writing the open line");
    note("snoops: open line done");

    // line held by an acquire: holds outrank the snoop
    id = free_release_id();
    source.release_busy[id] = 1;
    acquire(2'b01, id);
    line = random_line();
    scalar_store(line, 3'd1, 8'hff, cycle + 4);
    wait_queues(100, "held line");
    snoop(line);
    wait_cycles(200);
    if (!ref_snoop_busy)
      fail("snoops: snp_ack came while the snooped line was held by an acquire");
    vector_store(random_line(), 1'b1, 32'hff00_00ff, 0, 2'b01, 4'(id));
    wait_snoop_done(1000, "held line");
    wait_done(id, 1000, "held line");
    note("snoops: held line done");

    // A fence over both streams behind a slowly acknowledged line holds every later line. The slice is
    // filled with 24 vector lines and then 6 scalar lines, as far as the credits allow, and the fourth
    // scalar line is snooped. The last scalar lines must still close for capacity.
    drain("full slice");
    for (int slice = 0; slice < 8; slice++) begin
      line_t slow;
      line_t snooped;
      string what;
      what = $sformatf("full slice %0d", slice);
      l2_ack_min = 500;
      l2_ack_max = 500;
      slow = line_in_slice(random_line(), 3'(slice ^ 4));
      vector_store(slow, 1'b0, 32'hffff_ffff);
      id = fence(2'b11);
      wait_lines(slow, 1, 200, what);
      l2_ack_min = 0;
      l2_ack_max = 8;
      for (int i = 0; i < 24; i++)
        vector_store(line_in_slice(random_line(), 3'(slice)), 1'(i), 32'hffff_ffff);
      wait_queues(200, what);
      for (int i = 0; i < 6; i++) begin
        line = line_in_slice(random_line(), 3'(slice));
        scalar_store(line, 3'(i), 8'hff);
        if (i == 3)
          snooped = line;
      end
      wait_queues(1000, what);
      wait_cycles(20);
      snoop(snooped);
      wait_cycles(150);
      if (!ref_snoop_busy)
        fail($sformatf("snoops: snp_ack came while the snooped line in full slice %0d was held", slice));
      wait_snoop_done(2000, what);
      wait_done(id, 2000, what);
      wait_idle(2000, what);
    end
    note("snoops: full slice done");

    // line waiting at the centre under l2w_ready low
    for (int round = 0; round < 4; round++) begin
      line = random_line();
      l2_ready_percent = 0;
      vector_store(line, 1'b0, 32'hffff_ffff);
      vector_store(line, 1'b1, 32'h0000_ffff);
      for (int i = 0; i < 6; i++)
        vector_store(random_line(), 1'(i), 32'hffff_ffff);
      id = fence(2'b10);
      wait_queues(200, "waiting line");
      wait_cycles(30 + 5 * round);
      snoop(round % 2 == 1 ? line : random_line());
      wait_cycles(40);
      l2_ready_percent = 100;
      wait_snoop_done(1000, "waiting line");
      wait_done(id, 2000, "waiting line");
    end
    note("snoops: waiting line done");

    // absent line
    snoop(random_line());
    wait_snoop_done(300, "absent line");

    // stores every cycle to the snooped open line
    line = random_line();
    for (int i = 0; i < 200; i++)
      vector_store(line, 1'(i), random_vector_mask(), cycle + 5 + i);
    snoop(line, cycle + 60);
    wait_snoop_done(2000, "continuous stores");
    wait_queues(1000, "continuous stores");
    drain("continuous stores");

    // continuous stores in every slice
    for (int slice = 0; slice < 8; slice++) begin
      line = line_in_slice(random_line(), 3'(slice));
      for (int i = 0; i < 40; i++)
        vector_store(line, 1'(i), random_vector_mask(), cycle + 2 + i);
      snoop(line, cycle + 12);
      wait_snoop_done(1000, $sformatf("continuous stores in slice %0d", slice));
      drain($sformatf("continuous stores in slice %0d", slice));
    end
    note("snoops: continuous stores done");

    // neighbouring line in another slice: same tag, no drain
    line = random_line();
    scalar_store(line, 3'd3, 8'hff);
    wait_queues(100, "neighbour");
    snoop(line ^ 42'h1);
    snoop(line ^ 42'h5, cycle + 50);
    wait_snoop_done(600, "neighbour");
    wait_cycles(100);
    if (lines_of(line) != 0)
      fail("snoops: a snoop to a neighbouring line drained an open line of another slice");
    drain("neighbour");

    // random traffic with frequent snoops
    l2_ready_percent = 70;
    make_pool(8, 40);
    traffic_vector_percent = 45;
    traffic_scalar_percent = 45;
    traffic_fence_permille = 4;
    traffic_release_permille = 3;
    traffic_snoop_permille = 60;
    configure(4, 200);
    for (int phase = 0; phase < 3; phase++) begin
      random_traffic(2000);
      note($sformatf("snoops: phase %0d, %0d snoops", phase, snoop_count));
    end
    settle_traffic("snoops");

    // stores at and just after a snoop's edge, with the timeout off
    l2_ready_percent = 100;
    configure(4, 0);
    snoop_edge_cases();
    check_registers("snoops");
  endtask

  // L2 back-pressure: random and long l2w_ready low, slow and spurious acknowledges
  task automatic test_backpressure();
    int lines_before;
    watchdog_cycles = 60000;
    idle_noise = 1;
    bring_up();
    configure(rnd_range(2, 6), 50);
    make_pool(24, 30);
    l2_ready_percent = 60;
    l2_stall_percent = 15;
    l2_stall_max = 300;
    l2_ack_min = 0;
    l2_ack_max = 200;
    l2_spurious_percent = 3;
    traffic_vector_percent = 50;
    traffic_scalar_percent = 50;
    traffic_fence_permille = 4;
    traffic_release_permille = 3;
    traffic_snoop_permille = 4;
    for (int phase = 0; phase < 4; phase++) begin
      random_traffic(2500);
      note($sformatf("backpressure: phase %0d, %0d lines, %0d spurious acknowledges", phase, ref_lines_written,
                     l2_spurious_sent));
    end
    l2_spurious_percent = 0;
    settle_traffic("backpressure");
    l2_ready_percent = 100;
    l2_stall_percent = 0;

    // With acknowledges withheld, the drain uses each of its 64 write ids once and then stops
    l2_ack_min = 1500;
    l2_ack_max = 1500;
    lines_before = ref_lines_written;
    for (int i = 0; i < 80; i++)
      full_line(random_line());
    wait_queues(1000, "write id pool");
    void'(fence(2'b10));
    wait_cycles(300);
    if (ref_lines_written - lines_before != 64)
      fail($sformatf("backpressure: %0d lines written while no acknowledge came back, expected the 64 write ids",
                     ref_lines_written - lines_before));
    l2_ack_min = 0;
    l2_ack_max = 200;
    drain("write id pool", 4000);
    check_registers("backpressure");
  endtask

  // APB settings at their extremes and the register access rules
  task automatic test_apb();
    bit [31:0] data;
    bit error;
    int taken;
    watchdog_cycles = 40000;
    bring_up();
    apb_expect(12'h000, 32'h5743_4201, "ID");
    apb_cycles(26);
    apb_expect(12'h004, 32'd4, "WATERMARK reset");
    apb_expect(12'h008, 32'd1024, "TIMEOUT reset");
    apb_expect(12'h00c, 32'h2, "STATUS");
    apb_expect(12'h010, 32'h0, "DROPPED_ACKS reset");

    // watermark held to 1..ENTRIES
    foreach (watermark_write[k]) begin
      apb_write(12'h004, watermark_write[k]);
      apb_cycles(26);
      apb_expect(12'h004, watermark_read[k], "WATERMARK range");
    end

    // timeout extremes
    foreach (timeout_write[k]) begin
      apb_write(12'h008, timeout_write[k]);
      apb_cycles(26);
      apb_expect(12'h008, timeout_write[k], "TIMEOUT range");
    end

    // byte strobes
    apb_write(12'h008, 32'h0000_1234);
    apb_write(12'h008, 32'h0000_ab56, 4'b0001);
    apb_cycles(26);
    apb_expect(12'h008, 32'h0000_1256, "TIMEOUT strobe 0");
    apb_write(12'h008, 32'h0000_cd78, 4'b0010);
    apb_cycles(26);
    apb_expect(12'h008, 32'h0000_cd56, "TIMEOUT strobe 1");
    apb_write(12'h004, 32'h0000_0009, 4'b1110);
    apb_write(12'h004, 32'h0000_0007, 4'b0001);
    apb_cycles(26);
    apb_expect(12'h004, 32'd7, "WATERMARK strobes");

    // unlisted addresses and read-only registers
    foreach (unlisted[k]) begin
      apb_access(1'b0, unlisted[k], 32'h0, 4'h0, data, error);
      if (!error || data != 0)
        fail($sformatf("APB read of 0x%03h: pslverr %b data 0x%08h", unlisted[k], error, data));
      apb_access(1'b1, unlisted[k], 32'hffff_ffff, 4'hf, data, error);
      if (!error)
        fail($sformatf("APB write to 0x%03h without pslverr", unlisted[k]));
    end
    foreach (read_only[k]) begin
      apb_access(1'b1, read_only[k], 32'h5a5a_0003, 4'hf, data, error);
      if (!error)
        fail($sformatf("APB write to read-only 0x%03h without pslverr", read_only[k]));
    end
    apb_cycles(26);
    apb_expect(12'h000, 32'h5743_4201, "ID after writes");
    apb_expect(12'h004, 32'd7, "WATERMARK after bad writes");
    apb_expect(12'h008, 32'h0000_cd56, "TIMEOUT after bad writes");
    apb_expect(12'h00c, 32'h2, "STATUS after writes");
    apb_expect(12'h010, 32'h0, "DROPPED_ACKS after writes");

    // back-to-back accesses
    for (int i = 0; i < 20; i++) begin
      bit [11:0] addr;
      addr = 12'(4 * (rnd() % 6));
      apb_access(chance(30), addr, 32'(rnd_range(0, 40)), 4'hf, data, error);
    end

    // the core takes a new timeout within 12 apb_pclk cycles of the write
    configure(4, 0);
    apb_write(12'h008, 32'd20);
    apb_cycles(12);
    close_probe(timeout_latest(20) + 10, taken);
    if (!timeout_in_window(20, taken))
      fail($sformatf("APB: line closed %0d cycles after its store, 12 apb_pclk cycles after TIMEOUT = 20 (allowed %0d to %0d)",
                     taken, timeout_earliest(20), timeout_latest(20)));
    wait_idle(1000, "new timeout");

    // dropped acknowledges counted and reported
    l2_spurious_percent = 20;
    wait_cycles(400);
    l2_spurious_percent = 0;
    wait_cycles(4);
    note($sformatf("APB: %0d spurious acknowledges, model counts %0d dropped", l2_spurious_sent, ref_dropped_acks));
    check_registers("dropped acknowledges");
    make_pool(8, 20);
    traffic_vector_percent = 30;
    traffic_scalar_percent = 30;
    traffic_fence_permille = 5;
    traffic_release_permille = 0;
    traffic_snoop_permille = 5;
    l2_spurious_percent = 5;
    fork
      random_traffic(1500);
      begin
        for (int i = 0; i < 40; i++)
          apb_access(1'b0, 12'(4 * (rnd() % 5)), 32'h0, 4'h0, data, error);
      end
    join
    l2_spurious_percent = 0;
    settle_traffic("APB with traffic");
    check_registers("APB");
  endtask

  bit [31:0] watermark_write[6] = '{32'd0, 32'd63, 32'd32, 32'd33, 32'd1, 32'd31};
  bit [31:0] watermark_read[6] = '{32'd1, 32'd32, 32'd32, 32'd32, 32'd1, 32'd31};
  bit [31:0] timeout_write[4] = '{32'd0, 32'd65535, 32'd1, 32'd1024};
  bit [11:0] unlisted[6] = '{12'h014, 12'h001, 12'h006, 12'h0fc, 12'h800, 12'hffc};
  bit [11:0] read_only[3] = '{12'h000, 12'h00c, 12'h010};

  // both settings probes: the watermark from eight lines of one slice, the timeout from one line
  task automatic settings_probe(output bit high_watermark, output int taken);
    int quick;
    close_probe(700, taken);
    if (taken < 0)
      drain("settings probe");
    wait_idle(2000, "settings probe");
    watermark_probe(quick);
    high_watermark = quick >= 3;
    drain("settings probe");
  endtask

  // store, fence and snoop offered from the first cycle after a reset
  task automatic access_after_reset();
    vector_store(random_line(), 1'b0, 32'hffff_ffff);
    scalar_store(random_line(), 3'd4, 8'hff);
    if (release_accepted(quiet_until))
      void'(fence(2'b11));
    snoop(random_line());
  endtask

  task automatic check_set(bit high_watermark, int taken, bit expect_high, int timeout, string what);
    if (high_watermark != expect_high)
      fail($sformatf("%s: core runs on watermark %s, expected %0s", what, high_watermark ? "28" : "4",
                     expect_high ? "28" : "4"));
    if (!timeout_in_window(timeout, taken))
      fail($sformatf("%s: line closed after %0d cycles, expected a timeout of %0d (%0d to %0d)", what, taken, timeout,
                     timeout_earliest(timeout), timeout_latest(timeout)));
  endtask

  // core reset alone: mid-traffic, at its minimum length, across a settings transfer
  task automatic test_core_reset();
    bit high_watermark;
    int taken;
    bit [31:0] data;
    watchdog_cycles = 120000;
    idle_noise = 1;
    bring_up();
    configure(6, 40);
    make_pool(12, 30);
    traffic_vector_percent = 50;
    traffic_scalar_percent = 50;
    traffic_fence_permille = 6;
    traffic_release_permille = 4;
    traffic_snoop_permille = 8;
    l2_ack_min = 10;
    l2_ack_max = 80;
    l2_ready_percent = 80;
    l2_keep_late = 1;
    l2_send_late = 1;
    for (int round = 0; round < 6; round++) begin
      clear_pending_acquires();
      fork
        random_traffic(rnd_range(400, 900));
        begin
          wait_cycles(rnd_range(100, 350));
          core_reset(4);
          clear_pending_acquires();
          access_after_reset();
          wait_ports_up("core reset");
        end
      join
      settle_traffic("core reset");
      check_registers("core reset");
      note($sformatf("core reset: round %0d, %0d late acknowledges", round, l2_late_sent));
    end
    if (l2_late_sent == 0)
      fail("core reset: no late acknowledge was sent after a reset");

    // reset from the pin in scan mode, mid-traffic
    // Scan mode rises ahead of two APB reads, so that at least two apb_pclk edges see the APB reset pin high
    // through the bypass whatever the phase of the clocks. Both reads must complete in their first access cycle
    // with the settings. Scan mode is lowered two edges after the core pin rises, when the synchronizer has
    // released too, and before the fetch can raise any ready.
    clear_pending_acquires();
    fork
      random_traffic(700);
      begin
        wait_cycles(rnd_range(100, 300));
        scan_mode = 1'b1;
        apb_expect(12'h004, 32'd6, "scan-mode reset, APB read in scan mode");
        apb_expect(12'h008, 32'd40, "scan-mode reset, APB read in scan mode");
        core_reset(4);
        clear_pending_acquires();
        access_after_reset();
        wait_cycles(3);
        if (vst_ready || sst_ready || fnc_ready || snp_ready)
          fail("scan-mode reset: a ready rose before the settings fetch");
        scan_mode = 1'b0;
        wait_ports_up("scan-mode reset");
      end
    join
    settle_traffic("scan-mode reset");
    check_registers("scan-mode reset");
    note("core reset: scan-mode reset done");

    // the core keeps using the APB settings after its reset
    l2_ready_percent = 100;
    timeout_probe(40, "core reset settings");

    // sweep the reset across a settings transfer and report
    for (int step = 0; step < 14; step++) begin
      bit [5:0] watermark;
      int timeout;
      configure(28, 300);
      watermark = (step % 2 == 0) ? 6'd4 : 6'd28;
      timeout = (step % 2 == 0) ? 60 : 300;
      apb_write(12'h004, 32'(watermark));
      apb_write(12'h008, 32'(timeout));
      fork
        begin
          apb_cycles(step);
          #(real'(rnd() % 10));
          core_reset(4);
        end
        access_after_reset_late();
      join
      wait_ports_up("core reset sweep");
      wait_idle(3000, "core reset sweep");
      apb_cycles(26);
      apb_expect(12'h004, 32'(watermark), "core reset sweep");
      apb_expect(12'h008, 32'(timeout), "core reset sweep");
      settings_probe(high_watermark, taken);
      check_set(high_watermark, taken, watermark == 28, timeout, $sformatf("core reset sweep step %0d", step));
      check_registers("core reset sweep");
    end
    l2_send_late = 0;
  endtask

  task automatic access_after_reset_late();
    while (core_rst_n)
      wait_cycles(1);
    while (!core_rst_n)
      wait_cycles(1);
    access_after_reset();
  endtask

  // APB reset alone: mid-traffic, at its minimum length, across a settings transfer
  task automatic test_apb_reset();
    bit high_watermark;
    int taken;
    bit [31:0] data;
    bit error;
    watchdog_cycles = 150000;
    idle_noise = 1;
    bring_up();
    configure(28, 300);
    make_pool(12, 30);
    traffic_vector_percent = 50;
    traffic_scalar_percent = 50;
    traffic_fence_permille = 6;
    traffic_release_permille = 4;
    traffic_snoop_permille = 8;
    l2_ready_percent = 80;

    // core traffic runs on through the APB reset
    for (int round = 0; round < 3; round++) begin
      fork
        random_traffic(1200);
        begin
          apb_cycles(rnd_range(5, 30));
          apb_reset(4);
          apb_access(1'b0, 12'h000, 32'h0, 4'h0, data, error, 1'b1);
          if (data != 32'h5743_4201 || error)
            fail($sformatf("APB reset: first read after the reset returned 0x%08h, pslverr %b", data, error));
        end
      join
      settle_traffic("APB reset");
      note($sformatf("APB reset: round %0d done", round));
    end

    // the core kept its settings
    l2_ready_percent = 100;
    settings_probe(high_watermark, taken);
    check_set(high_watermark, taken, 1'b1, 300, "APB reset");

    // the next write sends a complete set, with reset values where not written
    apb_write(12'h008, 32'd60);
    apb_cycles(26);
    apb_expect(12'h004, 32'd4, "APB reset then write");
    apb_expect(12'h008, 32'd60, "APB reset then write");
    settings_probe(high_watermark, taken);
    check_set(high_watermark, taken, 1'b0, 60, "APB reset then write");
    check_registers("APB reset then write");

    // sweep the reset across a settings transfer: the core keeps the old set or takes the new one
    for (int step = 0; step < 14; step++) begin
      configure(28, 300);
      apb_reset(4);
      apb_cycles(2);
      apb_write(12'h008, 32'd60);
      apb_cycles(step);
      #(real'(rnd() % 10));
      apb_reset(4);
      apb_access(1'b0, 12'h004, 32'h0, 4'h0, data, error, 1'b1);
      settings_probe(high_watermark, taken);
      // The reset ends before the probe's store, so the core runs on one complete set for the whole line.
      if (!timeout_in_window(high_watermark ? 300 : 60, taken))
        fail($sformatf("APB reset sweep step %0d: core runs on watermark %0s and closed a line after %0d cycles, neither the old set (28, 300) nor the new one (4, 60)",
                       step, high_watermark ? "28" : "4", taken));
      note($sformatf("APB reset sweep: step %0d, core on %s set", step, high_watermark ? "the old" : "the new"));
    end
    check_registers("APB reset sweep");
  endtask

  // both resets together, with the reset swept across a settings transfer
  task automatic test_both_resets();
    bit high_watermark;
    int taken;
    bit [31:0] data;
    bit error;
    watchdog_cycles = 120000;
    idle_noise = 1;
    bring_up();
    make_pool(12, 30);
    traffic_vector_percent = 50;
    traffic_scalar_percent = 50;
    traffic_fence_permille = 6;
    traffic_release_permille = 4;
    traffic_snoop_permille = 8;
    l2_ack_min = 10;
    l2_ack_max = 60;
    l2_keep_late = 1;
    l2_send_late = 1;
    for (int step = 0; step < 14; step++) begin
      configure(28, 300);
      apb_write(12'h008, 32'(step % 2 == 0 ? 60 : 500));
      fork
        random_traffic(600);
        begin
          apb_cycles(step);
          #(real'(rnd() % 10));
          fork
            apb_reset(4);
            begin
              #(real'(rnd() % 5));
              core_reset(4);
            end
          join
          fork
            access_after_reset();
            apb_access(1'b0, 12'h008, 32'h0, 4'h0, data, error, 1'b1);
          join
          wait_ports_up("both resets");
        end
      join
      settle_traffic("both resets");
      // the core fetched the APB domain's reset values
      apb_cycles(26);
      apb_expect(12'h004, 32'd4, "both resets");
      apb_expect(12'h008, 32'd1024, "both resets");
      check_registers("both resets");
      if (step % 4 == 0) begin
        settings_probe(high_watermark, taken);
        if (high_watermark || (taken >= 0 && taken < 700))
          fail($sformatf("both resets step %0d: core not on the reset settings (watermark probe %b, closed after %0d)",
                         step, high_watermark, taken));
      end
      note($sformatf("both resets: step %0d done, %0d late acknowledges", step, l2_late_sent));
    end
  endtask

  // Probe the entries of one slice in turn, lowest first. Scalar lines held by an acquire fill the entries
  // below the probe, one more each round, and the probes use the vector stream, which the acquire leaves
  // free. The watermark is set so that a line closes for capacity in the cycle after it opens.
  task automatic entry_sweep(bit [2:0] slice, int deepest);
    int release_id;
    int probe_id;
    int id;
    line_t line;
    string what;
    release_id = free_release_id();
    source.release_busy[release_id] = 1;
    acquire(2'b01, release_id);
    wait_queues(200, "entry sweep");
    for (int entry = 0; entry <= deepest; entry++) begin
      what = $sformatf("entry sweep, slice %0d entry %0d", slice, entry);

      // Two lines of one address: the older takes two stores and closes, and the younger opens one edge
      // after a snoop, in the slot of its lookup. Only the older is snoop-pending, capacity closes both,
      // and the older must still reach L2 first.
      line = line_in_slice(random_line(), slice);
      vector_store(line, 1'b0, 32'h0000_00ff, cycle + 4);
      vector_store(line, 1'b0, 32'h0000_ff00, cycle + 5);
      snoop(line, cycle + 5);
      vector_store(line, 1'b0, 32'h00ff_0000, cycle + 6);
      wait_snoop_done(500, what);
      if (snoop_accepted_at + 1 != vector_accepted_at)
        note($sformatf("%s: snoop not accepted one edge ahead of the last store", what));
      wait_lines(line, 2, 200, what);
      if (lines_of(line) != 2 || first_mask_of(line) != 64'h0000_ffff)
        fail($sformatf("%s: %0d lines, the first with mask %h, expected two with the first two stores merged",
                       what, lines_of(line), first_mask_of(line)));

      // a store one edge after a fence opens a line of the new epoch beside the open line of the old one
      line = line_in_slice(random_line(), slice);
      vector_store(line, 1'b1, 32'h0000_00ff, cycle + 4);
      id = fence(2'b10, cycle + 4);
      vector_store(line, 1'b1, 32'h00ff_0000, cycle + 5);
      wait_done(id, 1000, what);
      wait_lines(line, 2, 500, what);
      if (request_accepted_at + 1 != vector_accepted_at)
        note($sformatf("%s: fence not accepted one edge ahead of the last store", what));

      // a release in this entry completes, and its acquire returns
      probe_id = free_release_id();
      source.release_busy[probe_id] = 1;
      vector_store(line_in_slice(random_line(), slice), 1'b0, 32'hff00_00ff, 0, 2'b01, 4'(probe_id));
      acquire(2'b10, probe_id);
      wait_done(probe_id, 1000, what);

      // one more held line fills this entry
      if (entry < deepest) begin
        wait_cycles(10);
        scalar_store(line_in_slice(random_line(), slice), 3'(entry), 8'hff);
        wait_queues(100, what);
        wait_cycles(10);
      end
    end
    vector_store(random_line(), 1'b0, 32'hffff_ffff, 0, 2'b01, 4'(release_id));
    wait_done(release_id, 2000, "entry sweep");
    wait_idle(3000, "entry sweep");
  endtask

  // A vector fence, retried until a request id is free
  task automatic vector_fence(int limit, string what);
    int id;
    id = fence(2'b10);
    while (id < 0) begin
      wait_cycles(1);
      id = fence(2'b10);
    end
    wait_done(id, limit, what);
  endtask

  // A snooped open line takes a store every second cycle from eight cycles before the snoop to six after it.
  // Each store keeps a write in flight until the next one arrives, so drain select cannot pick the line while
  // they last, and in the base revision all of them reach L2 in one line.
  task automatic snooped_line_in_flight(bit [2:0] slice, string what);
    line_t line;
    longint first_edge;
    int expected;
    line = line_in_slice(random_line(), slice);
    vector_store(line, 1'b0, 32'h0000_000f);
    wait_queues(100, what);
    wait_cycles(10);

    // stores at E - 8, E - 6 and on to E + 6, the snoop at E
    for (int k = 0; k < 8; k++)
      vector_store(line, 1'(k), 32'h0000_0010 << k, cycle + 4 + 2 * k);
    snoop(line, cycle + 12);
    wait_queues(100, what);
    first_edge = edge_of(1'b1, line, 1);
    for (int k = 1; k < 8; k++)
      if (edge_of(1'b1, line, k + 1) != first_edge + 2 * k)
        fail($sformatf("%s: store %0d accepted at %0d, planned %0d", what, k, edge_of(1'b1, line, k + 1),
                       first_edge + 2 * k));
    if (snoop_accepted_at != first_edge + 8)
      fail($sformatf("%s: snoop accepted %0d cycles after the first store, planned 8", what,
                     snoop_accepted_at - first_edge));

    // check the line count once a fence has written everything
    wait_snoop_done(500, what);
    vector_fence(2000, what);
    expected = 1;
    if (lines_of(line) != expected)
      fail($sformatf("%s: line written %0d times, expected %0d", what, lines_of(line), expected));
  endtask

  // scalar lines of one slice, held by an acquire, in the lowest free entries
  task automatic hold_lines(bit [2:0] slice, int count, string what);
    for (int i = 0; i < count; i++)
      scalar_store(line_in_slice(random_line(), slice), 3'(i), 8'hff);
    wait_queues(100, what);
    wait_cycles(10);
  endtask

  // The snooped line with writes in flight in entries 1 to deepest of one slice, each time above one more
  // scalar line held by an acquire. The case's vector lines and a merging store must leave the vector stream
  // at 18 free entries or more, or capacity closing takes one of them, so one vector line allows 12 held lines.
  task automatic in_flight_entries(bit [2:0] slice, int deepest);
    int release_id;
    int id;
    string what;
    what = $sformatf("snooped line in flight in slice %0d", slice);
    release_id = free_release_id();
    source.release_busy[release_id] = 1;
    acquire(2'b01, release_id);
    wait_queues(200, what);
    for (int entry = 1; entry <= deepest; entry++) begin
      hold_lines(slice, 1, what);
      snooped_line_in_flight(slice, $sformatf("%s, entry %0d", what, entry));
    end

    // close the held lines and complete the release
    fence_when_free(2'b01, id);
    vector_store(unused_line(1'(rnd())), 1'b0, 32'h00ff_ff00, 0, 2'b01, 4'(release_id));
    wait_done(release_id, 3000, what);
    wait_done(id, 3000, what);
    wait_idle(3000, what);
  endtask

  // Lines of slice 0 in chosen entries, below scalar lines held by an acquire: a snooped line with writes in
  // flight in entry 9, and merges in entry 19 in three epochs in a row. Entry 9 is freed below entry 16 on
  // the way, so that the held lines leave in an age order unlike their entry order.
  task automatic entry_cases();
    int release_id;
    int id;
    line_t line;
    line_t probe;
    string what;
    release_id = free_release_id();
    source.release_busy[release_id] = 1;
    acquire(2'b01, release_id);
    wait_queues(200, "entry cases");

    // snooped line in entry 9
    hold_lines(3'd0, 9, "entry cases");
    snooped_line_in_flight(3'd0, "entry cases, snooped line in entry 9");

    // Entry 9 takes a vector line, held lines fill entries 10 to 16, and the vector line then leaves.
    what = "entry cases, entry 9 freed below entry 16";
    line = line_in_slice(random_line(), 3'd0);
    vector_store(line, 1'b0, 32'hffff_ffff);
    wait_queues(100, what);
    hold_lines(3'd0, 7, what);
    vector_fence(2000, what);
    wait_lines(line, 1, 500, what);

    // held lines in entries 9, 17 and 18
    hold_lines(3'd0, 3, what);

    // Two back-to-back stores in entry 19 merge. Three epochs in a row give every value of the epoch's
    // middle bit.
    for (int round = 0; round < 3; round++) begin
      what = $sformatf("entry cases, merge in entry 19, round %0d", round);
      probe = line_in_slice(random_line(), 3'd0);
      vector_store(probe, 1'b0, 32'h0000_00ff, cycle + 4);
      vector_store(probe, 1'b0, 32'h0000_ff00, cycle + 5);
      wait_queues(100, what);
      if (edge_of(1'b1, probe, 1) != edge_of(1'b1, probe) + 1)
        fail($sformatf("%s: stores not accepted on consecutive edges", what));
      vector_fence(2000, what);
      if (lines_of(probe) != 1 || first_mask_of(probe) != 64'h0000_ffff)
        fail($sformatf("%s: %0d lines, the first with mask %h, expected one with mask 0000ffff", what,
                       lines_of(probe), first_mask_of(probe)));
    end

    // close the held lines and complete the release, so that they leave oldest first
    what = "entry cases, held lines leave";
    id = fence(2'b01);
    while (id < 0) begin
      wait_cycles(1);
      id = fence(2'b01);
    end
    vector_store(random_line(), 1'b0, 32'hffff_ffff, 0, 2'b01, 4'(release_id));
    wait_done(release_id, 3000, what);
    wait_done(id, 3000, what);
    wait_idle(3000, what);
  endtask

  // A release on the scalar stream completes a vector acquire, so that the lines it held can leave
  task automatic release_vector_hold(int release_id, string what);
    scalar_store(unused_line(1'(rnd())), 3'd4, 8'h18, 0, 2'b01, 4'(release_id));
    wait_done(release_id, 3000, what);
  endtask

  // A snooped line in entry 8 of slice 0 is held by a vector acquire, so only its merge window closes it.
  // Eight held lines below it are closed by a fence, and one open line above it leaves the vector stream at
  // its close level. A store that merges into that line puts the stream one entry short for a cycle, and
  // the one capacity close that follows must take it as the oldest line still open, so that a later store
  // to it opens a second line.
  task automatic snooped_line_window_close();
    string what;
    line_t snooped;
    line_t open_line;
    int release_id;
    int fence_id;
    what = "capacity close after a snoop window, entry 8";
    wait_idle(2000, what);
    release_id = free_release_id();
    source.release_busy[release_id] = 1;
    acquire(2'b10, release_id);
    wait_queues(100, what);

    // held lines in entries 0 to 7, closed
    for (int i = 0; i < 8; i++)
      vector_store(line_in_slice(random_line(), 3'd0), 1'(i), 32'h0000_0001 << i);
    wait_queues(200, what);
    fence_when_free(2'b10, fence_id);
    wait_queues(100, what);
    wait_cycles(10);

    // the snooped line in entry 8, the open line in entry 9
    snooped = line_in_slice(random_line(), 3'd0);
    vector_store(snooped, 1'b0, 32'h0000_000f);
    open_line = line_in_slice(random_line(), 3'd0);
    vector_store(open_line, 1'b0, 32'h0000_00f0);
    wait_queues(100, what);
    wait_cycles(10);
    snoop(snooped);
    wait_queues(100, what);
    wait_cycles(30);

    // one merge, one capacity close, then a store to the closed line
    vector_store(open_line, 1'b0, 32'h0000_0f00);
    wait_queues(100, what);
    wait_cycles(20);
    vector_store(open_line, 1'b0, 32'h0000_f000);
    wait_queues(100, what);
    wait_cycles(10);

    release_vector_hold(release_id, what);
    wait_done(fence_id, 3000, what);
    wait_snoop_done(3000, what);
    wait_idle(3000, what);
    if (lines_of(open_line) != 2 || first_mask_of(open_line) != 64'h0000_0ff0)
      fail($sformatf("%s: open line written %0d times, the first with mask %h, expected twice, the first with mask 00000ff0",
                     what, lines_of(open_line), first_mask_of(open_line)));
    note("review: capacity close after a snoop window done");
  endtask

  // The last store that a line took, as an index of its stores: its first line's mask has one bit per store
  function automatic int last_merged(line_t line);
    bit [63:0] mask;
    mask = first_mask_of(line);
    for (int k = 0; k < 64; k++)
      if (!mask[k])
        return k - 1;
    return 63;
  endfunction

  // Capacity closes of slice 0 with the vector stream short throughout. Vector lines held by an acquire in
  // entries 0 to 8 and 10 to 15 are closed oldest first while line A in entry 16 waits for its turn. A
  // scalar line keeps entry 9 until A has opened, and line B takes the entry once that line has left, so
  // that B is younger than A. Stores to A and B on alternate cycles show when each line closed. Capacity
  // closes in one slice are at least three cycles apart, so B must take a store at least two edges later
  // than the last one that A takes.
  task automatic capacity_close_order();
    string what;
    line_t line_a;
    line_t line_b;
    line_t scalar_line;
    int release_id;
    int fence_id;
    int stores;
    int last_a;
    int last_b;
    longint edge_a;
    longint edge_b;
    what = "capacity close order, entries 16 and 9";
    stores = 30;
    wait_idle(2000, what);
    release_id = free_release_id();
    source.release_busy[release_id] = 1;
    acquire(2'b10, release_id);
    wait_queues(100, what);

    // held lines in entries 0 to 8, the scalar line in entry 9, held lines in entries 10 to 15, A in 16
    for (int i = 0; i < 9; i++)
      vector_store(line_in_slice(random_line(), 3'd0), 1'(i), 32'h0000_0001 << i);
    wait_queues(200, what);
    scalar_line = line_in_slice(random_line(), 3'd0);
    scalar_store(scalar_line, 3'd0, 8'hff);
    wait_queues(100, what);
    for (int i = 0; i < 6; i++)
      vector_store(line_in_slice(random_line(), 3'd0), 1'(i), 32'hffff_ffff);
    line_a = line_in_slice(random_line(), 3'd0);
    vector_store(line_a, 1'b0, 32'h0000_0001);
    wait_queues(100, what);

    // free entry 9 for B, then store to A and B in turn, one byte each
    fence_when_free(2'b01, fence_id);
    wait_lines(scalar_line, 1, 300, what);
    line_b = line_in_slice(random_line(), 3'd0);
    vector_store(line_b, 1'b0, 32'h0000_0001);
    for (int k = 1; k < stores; k++) begin
      vector_store(line_a, 1'(k / 32), 32'h1 << (k % 32));
      vector_store(line_b, 1'(k / 32), 32'h1 << (k % 32));
    end
    wait_queues(300, what);

    release_vector_hold(release_id, what);
    wait_done(fence_id, 3000, what);
    wait_idle(3000, what);

    // compare the last stores that the two lines took
    last_a = last_merged(line_a);
    last_b = last_merged(line_b);
    if (last_a < 1 || last_a >= stores - 1 || last_b < 0 || last_b >= stores - 1) begin
      fail($sformatf("%s: not run as planned, A took stores 0 to %0d and B 0 to %0d of %0d", what, last_a, last_b,
                     stores));
      return;
    end
    edge_a = edge_of(1'b1, line_a, last_a);
    edge_b = edge_of(1'b1, line_b, last_b);
    note($sformatf("%s: A took stores 0 to %0d, the last at %0d, and B 0 to %0d, the last at %0d", what, last_a,
                   edge_a, last_b, edge_b));
    if (edge_b < edge_a + 2)
      fail($sformatf("%s: A took its last store at %0d and B at %0d, so the two closed less than three cycles apart",
                     what, edge_a, edge_b));
    note("review: capacity close order done");
  endtask

  // cases of the design review
  task automatic test_review();
    line_t line;
    line_t other;
    int id;
    int release_id;
    int lines_before;
    bit [2:0] slice;
    watchdog_cycles = 100000;
    bring_up();
    configure(4, 0);

    // R1: a scalar store then a scalar fence one cycle later to a far slice, with a same-side vector conflict
    for (int round = 0; round < 8; round++) begin
      bit [2:0] near;
      bit [2:0] far;
      near = (round % 2 == 0) ? 3'd3 : 3'd4;
      far = (round % 2 == 0) ? 3'd0 : 3'd7;
      wait_idle(2000, "R1");
      line = line_in_slice(random_line(), far);
      other = line_in_slice(random_line(), near);
      if (round < 4) begin
        vector_store(other, 1'b0, 32'hffff_ffff, cycle + 2);
        scalar_store(line, 3'd2, 8'hff, cycle + 2);
        id = fence(2'b01, cycle + 3);
      end else begin
        // the same with the streams swapped
        scalar_store(other, 3'd2, 8'hff, cycle + 2);
        vector_store(line, 1'b1, 32'hffff_ffff, cycle + 2);
        id = fence(2'b10, cycle + 3);
      end
      wait_done(id, 2000, "R1");
      if (request_accepted_at != (round < 4 ? scalar_accepted_at : vector_accepted_at) + 1 ||
          scalar_accepted_at != vector_accepted_at)
        note("R1: stimulus not accepted on consecutive edges");
      if (lines_of(line) != 1)
        fail("R1: fence done without the line of the store ahead of it");
      drain("R1");
    end
    note("review: R1 done");

    // R2: a snoop whose line waits at the centre under l2w_ready low
    for (int round = 0; round < 6; round++) begin
      line = random_line();
      l2_ready_percent = 0;
      for (int i = 0; i < round; i++)
        full_line(random_line());
      full_line(line);
      id = fence(2'b10);
      wait_queues(200, "R2");
      wait_cycles(20 + 3 * round);
      snoop(line);
      wait_cycles(30);
      l2_ready_percent = 100;
      wait_snoop_done(1000, "R2");
      wait_done(id, 2000, "R2");
    end
    note("review: R2 done");

    // R3: a store in the cycle after its line is selected for drain
    for (int round = 0; round < 6; round++) begin
      line = random_line();
      vector_store(line, 1'b0, 32'h0000_00ff);
      wait_queues(100, "R3");
      wait_cycles(10);
      id = fence(2'b10, cycle + 2);
      for (int i = 0; i < 12; i++)
        vector_store(line, 1'(i), random_vector_mask(), cycle + i + round % 3);
      wait_done(id, 2000, "R3");
      drain("R3");
    end
    configure(ENTRIES, 0);
    line = random_line();
    for (int i = 0; i < 120; i++)
      scalar_store(line, 3'(i), random_scalar_mask(), cycle + i);
    drain("R3 at watermark ENTRIES");
    configure(4, 0);

    // R3: a store every cycle into one line while a fence waits
    l2_ack_min = 100;
    l2_ack_max = 140;
    line = random_line();
    vector_store(line, 1'b0, 32'hffff_ffff);
    id = fence(2'b10, cycle + 3);
    for (int i = 0; i < 200; i++)
      vector_store(line, 1'(i), random_vector_mask(), cycle + 4 + i);
    wait_done(id, 2000, "R3 waiting fence");
    drain("R3 waiting fence");
    l2_ack_min = 0;
    l2_ack_max = 8;
    note("review: R3 done");

    // R4: a release after stores to two open lines with the timeout off
    line = random_line();
    other = random_line();
    scalar_store(line, 3'd0, 8'hff);
    scalar_store(other, 3'd7, 8'hff);
    release_id = free_release_id();
    source.release_busy[release_id] = 1;
    scalar_store(random_line(), 3'd3, 8'h81, cycle + 10, 2'b01, 4'(release_id));
    wait_idle(1000, "R4");
    acquire(2'b01, release_id);
    wait_done(release_id, 500, "R4");
    note("review: R4 done");

    // R6: same-side vector and scalar conflicts under full slices
    configure(1, 0);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 150; i++) begin
        vector_store(line_in_slice(random_line(), 3'(4 * round + i % 2)), 1'(i), 32'hffff_ffff);
        scalar_store(line_in_slice(random_line(), 3'(4 * round + 2 + i % 2)), 3'(i), 8'hff);
      end
      wait_queues(4000, "R6");
      drain("R6");
    end
    note("review: R6 done");

    // R9: watermark 1 and ENTRIES, timeout 0 and maximum, vector stores each opening a new line in one slice
    foreach (review_watermark[k]) begin
      configure(review_watermark[k], review_timeout[k]);
      slice = 3'(rnd());
      for (int i = 0; i < 80; i++)
        vector_store(line_in_slice(random_line(), slice), 1'(i), 32'hffff_ffff);
      wait_queues(4000, "R9");
      drain("R9");
    end
    configure(4, 0);
    note("review: R9 done");

    // R10: a snoop to a neighbouring line held in another slice causes no drain
    line = random_line();
    vector_store(line, 1'b1, 32'hffff_ffff);
    wait_queues(100, "R10");
    wait_cycles(10);
    for (int k = 1; k < 8; k++) begin
      snoop(line ^ 42'(k));
      wait_snoop_done(300, "R10");
    end
    wait_cycles(50);
    if (lines_of(line) != 0)
      fail("R10: a snoop to a neighbouring line drained an open line");
    drain("R10");
    note("review: R10 done");

    // vector acquire ahead of the scalar release while the vector stream fills one slice
    slice = 3'(rnd());
    release_id = free_release_id();
    source.release_busy[release_id] = 1;
    acquire(2'b10, release_id);
    for (int i = 0; i < 80; i++)
      vector_store(line_in_slice(random_line(), slice), 1'(i), 32'hffff_ffff);
    scalar_store(line_in_slice(random_line(), slice), 3'd5, 8'hff, cycle + 100, 2'b01, 4'(release_id));
    wait_done(release_id, 4000, "acquire with a filled slice");
    drain("acquire with a filled slice");
    note("review: filled slice done");

    // scalar and vector stores sharing a line across a vector-only fence
    for (int round = 0; round < 4; round++) begin
      line = random_line();
      scalar_store(line, 3'd1, 8'hff);
      vector_store(line, 1'b0, 32'hffff_ffff);
      id = fence(2'b10, cycle + 3);
      scalar_store(line, 3'd2, 8'hff, cycle + 4);
      vector_store(line, 1'b0, 32'h00ff_ff00, cycle + 4);
      scalar_store(line, 3'd1, 8'h0f, cycle + 6);
      wait_done(id, 2000, "shared line");
      drain("shared line");
    end
    note("review: shared line done");

    // watermark 1, timeout 0, vector stores each opening a new line in one slice
    configure(1, 0);
    slice = 3'(rnd());
    for (int i = 0; i < 100; i++)
      vector_store(line_in_slice(random_line(), slice), 1'b0, 32'hffff_ffff);
    wait_queues(4000, "watermark 1 one slice");
    drain("watermark 1 one slice");
    configure(4, 0);

    // continuous stores to a snooped open line
    line = random_line();
    for (int i = 0; i < 300; i++)
      scalar_store(line, 3'(i), random_scalar_mask(), cycle + 2 + i);
    snoop(line, cycle + 40);
    wait_snoop_done(2000, "snooped open line");
    drain("snooped open line");
    note("review: snooped open line done");

    // two lines of one address outstanding at L2: memory ends with the younger data
    configure(ENTRIES, 0);
    l2_ack_min = 300;
    l2_ack_max = 320;
    for (int round = 0; round < 3; round++) begin
      line = random_line();
      vector_store(line, 1'b0, 32'hffff_ffff);
      vector_store(line, 1'b0, 32'hffff_ffff, cycle + 80);
      wait_lines(line, 2, 400, "two lines outstanding");
      wait_idle(2000, "two lines outstanding");
    end
    l2_ack_min = 0;
    l2_ack_max = 8;
    note("review: two lines outstanding done");

    // empty stores: a line of their own, and merged between two others
    configure(4, 0);
    for (int round = 0; round < 4; round++) begin
      line = random_line();
      other = random_line();
      if (round % 2 == 0) begin
        vector_store(line, 1'(round), 32'h0);
        vector_store(other, 1'b0, 32'h0000_00ff);
        vector_store(other, 1'b1, 32'h0);
        vector_store(other, 1'b1, 32'hff00_0000);
      end else begin
        scalar_store(line, 3'(round), 8'h0);
        scalar_store(other, 3'd1, 8'h0f);
        scalar_store(other, 3'd6, 8'h0);
        scalar_store(other, 3'd6, 8'h80);
      end
      drain("empty stores");
      if (lines_of(line) != 1 || lines_of(other) != 1)
        fail("review: empty stores did not give one line each");
    end

    // snooped lines with writes in flight in every slice, in entry 0 and in entries 1 to 12, then the entry
    // cases of slice 0
    for (int k = 0; k < 8; k++)
      snooped_line_in_flight(3'(k), $sformatf("snooped line in flight, slice %0d", k));
    for (int k = 0; k < 8; k++)
      in_flight_entries(3'(k), 12);
    note("review: snooped lines in flight above held lines done");
    entry_cases();
    note("review: entry cases done");

    // capacity closes in chosen entries of slice 0
    snooped_line_window_close();
    capacity_close_order();

    // The entries of every slice, one slice probed to its 25th entry. At watermark 31 the store in flight
    // is enough to close a line in the cycle after it opens, even in an empty slice.
    configure(ENTRIES - 1, 0);
    slice = 3'(rnd());
    for (int k = 0; k < 8; k++)
      entry_sweep(3'(k), 3'(k) == slice ? 24 : 10);
    note("review: entry sweep done");
    check_registers("review");
  endtask

  int review_watermark[4] = '{1, 1, 32, 32};
  int review_timeout[4] = '{0, 65535, 0, 65535};
