  // full-line vector stores, a new random line every two stores
  task automatic probe_random_lines();
    longint window_start;
    longint in_start;
    longint out_start;
    int ready_low;
    watchdog_cycles = 60000;
    l2_ack_min = 1;
    l2_ack_max = 60;
    bring_up();
    for (int i = 0; i < 12500; i++)
      full_line(random_line());
    while (cycle < 3000)
      wait_cycles(1);
    window_start = cycle;
    in_start = ref_in_beats;
    out_start = ref_out_beats;
    ready_low = 0;
    while (cycle < window_start + 20000) begin
      wait_cycles(1);
      if (!vst_ready)
        ready_low++;
    end
    $display("SWEEP random in %0.4f out %0.4f ready_low %0d", real'(ref_in_beats - in_start) / 20000.0,
             real'(ref_out_beats - out_start) / 20000.0, ready_low);
    drain("random lines", 200000);
  endtask

  // 8-byte vector stores to random lines of a pool, to count merges
  task automatic probe_pool();
    line_t pool[$];
    int size;
    size = 96;
    void'($value$plusargs("pool=%d", size));
    watchdog_cycles = 200000;
    l2_ack_min = 1;
    l2_ack_max = 60;
    bring_up();
    for (int i = 0; i < size; i++)
      pool.push_back(random_line());
    for (int i = 0; i < 20000; i++)
      vector_store(pool[rnd() % size], 1'(rnd()), 32'h0000_00ff << (8 * (rnd() % 4)));
    drain("pool", 200000);
    $display("SWEEP pool %0d stores %0d lines %0d cycles %0d", size, ref_stores_accepted, ref_lines_written, cycle);
  endtask
