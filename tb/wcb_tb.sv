// Brackley-WCB top-level testbench
module wcb_tb;
  import wcb_tb_pkg::*;

  localparam int ENTRIES = 32;

  // Lines reach l2w within this many cycles of closing when nothing holds them; the specification gives
  // no bound here, so the bench allows the pipeline to the slice, drain select, the grant and the skid buffer.
  localparam int DRAIN_SLACK = 40;

  // clocks and resets
  real period_ns;
  logic core_clk;
  logic apb_pclk;
  logic core_rst_n;
  logic apb_presetn;
  string test_name;
  int unsigned seed;
  longint watchdog_cycles;
  bit stop_requested;

  // store ports
  logic         vst_valid;
  logic         vst_ready;
  logic [47:5]  vst_addr;
  logic [255:0] vst_data;
  logic [31:0]  vst_mask;
  logic [1:0]   vst_ord;
  logic [3:0]   vst_ord_id;
  logic         sst_valid;
  logic         sst_ready;
  logic [47:3]  sst_addr;
  logic [63:0]  sst_data;
  logic [7:0]   sst_mask;
  logic [1:0]   sst_ord;
  logic [3:0]   sst_ord_id;

  // ordering port
  logic         fnc_valid;
  logic         fnc_ready;
  logic [1:0]   fnc_kind;
  logic [1:0]   fnc_stream;
  logic [3:0]   fnc_id;
  logic         fnc_done_valid;
  logic [3:0]   fnc_done_id;

  // L2 ports
  logic         l2w_valid;
  logic         l2w_ready;
  logic [47:6]  l2w_addr;
  logic         l2w_last;
  logic [255:0] l2w_data;
  logic [31:0]  l2w_mask;
  logic [5:0]   l2w_id;
  logic         l2b_valid;
  logic [5:0]   l2b_id;
  logic         snp_valid;
  logic         snp_ready;
  logic [47:6]  snp_addr;
  logic [3:0]   snp_id;
  logic         snp_ack_valid;
  logic [3:0]   snp_ack_id;

  // APB and scan
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [28:0]  scan_in;
  logic [28:0]  scan_out;

  wcb dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .vst_valid      (vst_valid),
    .vst_ready      (vst_ready),
    .vst_addr       (vst_addr),
    .vst_data       (vst_data),
    .vst_mask       (vst_mask),
    .vst_ord        (vst_ord),
    .vst_ord_id     (vst_ord_id),
    .sst_valid      (sst_valid),
    .sst_ready      (sst_ready),
    .sst_addr       (sst_addr),
    .sst_data       (sst_data),
    .sst_mask       (sst_mask),
    .sst_ord        (sst_ord),
    .sst_ord_id     (sst_ord_id),
    .fnc_valid      (fnc_valid),
    .fnc_ready      (fnc_ready),
    .fnc_kind       (fnc_kind),
    .fnc_stream     (fnc_stream),
    .fnc_id         (fnc_id),
    .fnc_done_valid (fnc_done_valid),
    .fnc_done_id    (fnc_done_id),
    .l2w_valid      (l2w_valid),
    .l2w_ready      (l2w_ready),
    .l2w_addr       (l2w_addr),
    .l2w_last       (l2w_last),
    .l2w_data       (l2w_data),
    .l2w_mask       (l2w_mask),
    .l2w_id         (l2w_id),
    .l2b_valid      (l2b_valid),
    .l2b_id         (l2b_id),
    .snp_valid      (snp_valid),
    .snp_ready      (snp_ready),
    .snp_addr       (snp_addr),
    .snp_id         (snp_id),
    .snp_ack_valid  (snp_ack_valid),
    .snp_ack_id     (snp_ack_id),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  wcb_ref u_ref (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .vst_valid      (vst_valid),
    .vst_ready      (vst_ready),
    .vst_addr       (vst_addr),
    .vst_data       (vst_data),
    .vst_mask       (vst_mask),
    .vst_ord        (vst_ord),
    .vst_ord_id     (vst_ord_id),
    .sst_valid      (sst_valid),
    .sst_ready      (sst_ready),
    .sst_addr       (sst_addr),
    .sst_data       (sst_data),
    .sst_mask       (sst_mask),
    .sst_ord        (sst_ord),
    .sst_ord_id     (sst_ord_id),
    .fnc_valid      (fnc_valid),
    .fnc_ready      (fnc_ready),
    .fnc_kind       (fnc_kind),
    .fnc_stream     (fnc_stream),
    .fnc_id         (fnc_id),
    .fnc_done_valid (fnc_done_valid),
    .fnc_done_id    (fnc_done_id),
    .l2w_valid      (l2w_valid),
    .l2w_ready      (l2w_ready),
    .l2w_addr       (l2w_addr),
    .l2w_last       (l2w_last),
    .l2w_data       (l2w_data),
    .l2w_mask       (l2w_mask),
    .l2w_id         (l2w_id),
    .l2b_valid      (l2b_valid),
    .l2b_id         (l2b_id),
    .snp_valid      (snp_valid),
    .snp_ready      (snp_ready),
    .snp_addr       (snp_addr),
    .snp_id         (snp_id),
    .snp_ack_valid  (snp_ack_valid),
    .snp_ack_id     (snp_ack_id),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  wcb_l2 u_l2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .l2w_valid  (l2w_valid),
    .l2w_ready  (l2w_ready),
    .l2w_addr   (l2w_addr),
    .l2w_last   (l2w_last),
    .l2w_data   (l2w_data),
    .l2w_mask   (l2w_mask),
    .l2w_id     (l2w_id),
    .l2b_valid  (l2b_valid),
    .l2b_id     (l2b_id)
  );

  // clock generation
  initial begin
    period_ns = 1.06667;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #(3.7);
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // cluster agents
  bit vector_took;
  bit scalar_took;
  bit request_took;
  bit snoop_took;
  longint vector_accepted_at;
  longint scalar_accepted_at;
  longint request_accepted_at;
  longint snoop_accepted_at;
  int vector_count;
  int scalar_count;
  int request_count;
  int snoop_count;
  bit idle_noise;

  // handshake log: acceptance edges of each stream's stores per line and of each request id, the store ports'
  // ready at each edge, and the edge of the last snoop acknowledge
  longint store_edges[bit [42:0]][$];
  longint request_edge[16];
  bit [1:0] store_ready_at[1024];
  bit snoop_ack_took;
  longint snoop_acked_at;

  // id bookkeeping of the cluster
  int done_seen[16];
  wcb_source source;

  initial begin
    vst_valid = 1'b0;
    vst_addr = '0;
    vst_data = '0;
    vst_mask = '0;
    vst_ord = '0;
    vst_ord_id = '0;
    sst_valid = 1'b0;
    sst_addr = '0;
    sst_data = '0;
    sst_mask = '0;
    sst_ord = '0;
    sst_ord_id = '0;
    fnc_valid = 1'b0;
    fnc_kind = '0;
    fnc_stream = '0;
    fnc_id = '0;
    snp_valid = 1'b0;
    snp_addr = '0;
    snp_id = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    vector_took = 0;
    scalar_took = 0;
    request_took = 0;
    snoop_took = 0;
    vector_count = 0;
    scalar_count = 0;
    request_count = 0;
    snoop_count = 0;
    vector_accepted_at = 0;
    scalar_accepted_at = 0;
    request_accepted_at = 0;
    snoop_accepted_at = 0;
    snoop_ack_took = 0;
    snoop_acked_at = 0;
    idle_noise = 0;
    quiet_until = 0;
    source = new;
    source.clear_ids();
    for (int i = 0; i < 16; i++)
      done_seen[i] = 0;
  end

  // note acceptance at the edge
  always @(posedge core_clk) begin
    vector_took = vst_valid && vst_ready && core_rst_n;
    scalar_took = sst_valid && sst_ready && core_rst_n;
    request_took = fnc_valid && fnc_ready && core_rst_n;
    snoop_took = snp_valid && snp_ready && core_rst_n;
    snoop_ack_took = snp_ack_valid && core_rst_n;
  end

  // agents are reset with the core
  always @(negedge core_rst_n) begin
    vst_valid = 1'b0;
    sst_valid = 1'b0;
    fnc_valid = 1'b0;
    snp_valid = 1'b0;
    source.flush();
    vector_took = 0;
    scalar_took = 0;
    request_took = 0;
    snoop_took = 0;
    source.clear_ids();
    clear_pending_acquires();
  end

  // drive the ports between edges
  always @(negedge core_clk) begin
    for (int i = 0; i < 16; i++)
      if (done_seen[i] != ref_done_serial[i]) begin
        done_seen[i] = ref_done_serial[i];
        source.request_busy[i] = 0;
        if (source.request_is_acquire[i])
          source.release_busy[i] = 0;
        source.request_is_acquire[i] = 0;
      end
    if (!core_rst_n) begin
      vst_valid = 1'b0;
      sst_valid = 1'b0;
      fnc_valid = 1'b0;
      snp_valid = 1'b0;
    end else begin
      store_ready_at[(cycle + 1) % 1024] = {vst_ready, sst_ready};
      if (snoop_ack_took) begin
        snoop_ack_took = 0;
        snoop_acked_at = cycle;
      end

      if (vector_took) begin
        vector_took = 0;
        store_edges[{1'b1, vst_addr[47:6]}].push_back(cycle);
        void'(source.vector_queue.pop_front());
        vector_accepted_at = cycle;
        vector_count++;
      end
      if (source.vector_queue.size() > 0 && cycle >= source.vector_queue[0].not_before) begin
        vst_valid = 1'b1;
        vst_addr = source.vector_queue[0].addr[47:5];
        vst_data = source.vector_queue[0].data;
        vst_mask = source.vector_queue[0].mask;
        vst_ord = source.vector_queue[0].ord;
        vst_ord_id = source.vector_queue[0].id;
      end else begin
        vst_valid = 1'b0;
        if (idle_noise) begin
          vst_addr = {rnd(), 11'(rnd())};
          vst_data = rnd256();
          vst_mask = rnd();
          vst_ord = 2'(rnd());
          vst_ord_id = 4'(rnd());
        end
      end

      if (scalar_took) begin
        scalar_took = 0;
        store_edges[{1'b0, sst_addr[47:6]}].push_back(cycle);
        void'(source.scalar_queue.pop_front());
        scalar_accepted_at = cycle;
        scalar_count++;
      end
      if (source.scalar_queue.size() > 0 && cycle >= source.scalar_queue[0].not_before) begin
        sst_valid = 1'b1;
        sst_addr = source.scalar_queue[0].addr[47:3];
        sst_data = source.scalar_queue[0].data;
        sst_mask = source.scalar_queue[0].mask;
        sst_ord = source.scalar_queue[0].ord;
        sst_ord_id = source.scalar_queue[0].id;
      end else begin
        sst_valid = 1'b0;
        if (idle_noise) begin
          sst_addr = {rnd(), 13'(rnd())};
          sst_data = {rnd(), rnd()};
          sst_mask = 8'(rnd());
          sst_ord = 2'(rnd());
          sst_ord_id = 4'(rnd());
        end
      end

      if (request_took) begin
        request_took = 0;
        request_edge[fnc_id] = cycle;
        void'(source.request_queue.pop_front());
        request_accepted_at = cycle;
        request_count++;
      end
      if (source.request_queue.size() > 0 && cycle >= source.request_queue[0].not_before) begin
        fnc_valid = 1'b1;
        fnc_kind = source.request_queue[0].kind;
        fnc_stream = source.request_queue[0].streams;
        fnc_id = source.request_queue[0].id;
      end else begin
        fnc_valid = 1'b0;
        if (idle_noise) begin
          fnc_kind = 2'(rnd());
          fnc_stream = 2'(rnd());
          fnc_id = 4'(rnd());
        end
      end

      if (snoop_took) begin
        snoop_took = 0;
        void'(source.snoop_queue.pop_front());
        snoop_accepted_at = cycle;
        snoop_count++;
      end
      if (source.snoop_queue.size() > 0 && cycle >= source.snoop_queue[0].not_before) begin
        snp_valid = 1'b1;
        snp_addr = source.snoop_queue[0].line;
        snp_id = source.snoop_queue[0].id;
      end else begin
        snp_valid = 1'b0;
        if (idle_noise) begin
          snp_addr = {rnd(), 10'(rnd())};
          snp_id = 4'(rnd());
        end
      end
    end
  end

  function automatic void vector_store(line_t line, bit beat, bit [31:0] mask, longint not_before = 0,
                                       bit [1:0] ord = 2'b00, bit [3:0] id = 4'h0);
    source.vector_store(line, beat, mask, not_before, ord, id);
  endfunction

  // word 0 to 7 of the line: beat word[2], lane word[1:0]
  function automatic void scalar_store(line_t line, bit [2:0] word, bit [7:0] mask, longint not_before = 0,
                                       bit [1:0] ord = 2'b00, bit [3:0] id = 4'h0);
    source.scalar_store(line, word, mask, not_before, ord, id);
  endfunction

  function automatic void full_line(line_t line, longint not_before = 0);
    vector_store(line, 1'b0, 32'hffff_ffff, not_before);
    vector_store(line, 1'b1, 32'hffff_ffff, not_before);
  endfunction

  function automatic bit [31:0] random_vector_mask();
    case (rnd() % 4)
      0: return 32'hffff_ffff;
      1: return 32'h0000_ffff << (16 * (rnd() % 2));
      default: begin
        bit [31:0] mask;
        mask = rnd() & rnd();
        if (mask == 0)
          mask = 32'h1 << (rnd() % 32);
        return mask;
      end
    endcase
  endfunction

  function automatic bit [7:0] random_scalar_mask();
    bit [7:0] mask;
    if (chance(40))
      return 8'hff;
    mask = 8'(rnd());
    if (mask == 0)
      mask = 8'h1 << (rnd() % 8);
    return mask;
  endfunction

  // requests: ids stay unique among outstanding requests
  function automatic int free_request_id();
    return source.free_request_id();
  endfunction

  function automatic int free_release_id();
    return source.free_release_id();
  endfunction

  function automatic int fence(bit [1:0] streams, longint not_before = 0, bit [1:0] kind = 2'b00);
    return source.fence(streams, not_before, kind);
  endfunction

  function automatic void acquire(bit [1:0] streams, int id, longint not_before = 0);
    source.acquire(streams, id, not_before);
  endfunction

  function automatic void snoop(line_t line, longint not_before = 0);
    source.snoop(line, not_before);
  endfunction

  function automatic line_t random_line();
    return {10'(rnd()), rnd()};
  endfunction

  function automatic bit queues_empty();
    return source.vector_queue.size() == 0 && source.scalar_queue.size() == 0 && source.request_queue.size() == 0 &&
           source.snoop_queue.size() == 0;
  endfunction

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // stop the run at a failed wait; the run's process ends it
  task automatic give_up(string what);
    fail(what);
    stop_requested = 1;
    forever
      @(negedge core_clk);
  endtask

  task automatic wait_queues(int limit, string what);
    int waited;
    waited = 0;
    while (!queues_empty()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit)
        give_up($sformatf("%s: stimulus not accepted after %0d cycles (vector %0d, scalar %0d, requests %0d, snoops %0d left)",
                          what, limit, source.vector_queue.size(), source.scalar_queue.size(), source.request_queue.size(),
                          source.snoop_queue.size()));
    end
  endtask

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!queues_empty() || ref_unacked_stores != 0 || ref_open_requests != 0 || ref_snoop_busy) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit)
        give_up($sformatf("%s: not idle after %0d cycles (%0d stores unacknowledged, %0d requests, snoop %0d, queues %0d/%0d/%0d/%0d)",
                          what, limit, ref_unacked_stores, ref_open_requests, ref_snoop_busy,
                          source.vector_queue.size(), source.scalar_queue.size(), source.request_queue.size(), source.snoop_queue.size()));
    end
  endtask

  task automatic wait_done(int id, int limit, string what);
    int waited;
    waited = 0;
    while (source.request_busy[id]) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit)
        give_up($sformatf("%s: request id %0d not done after %0d cycles", what, id, limit));
    end
  endtask

  // fence both streams and wait for everything to settle
  task automatic drain(string what, int limit = 20000);
    int id;
    wait_queues(limit, what);
    id = fence(2'b11);
    while (id < 0) begin
      wait_cycles(1);
      id = fence(2'b11);
    end
    wait_done(id, limit, what);
    wait_idle(limit, what);
  endtask

  task automatic wait_lines(line_t line, int count, int limit, string what);
    int waited;
    waited = 0;
    while (!ref_lines_by_address.exists(line) || ref_lines_by_address[line] < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit)
        give_up($sformatf("%s: line %s not written %0d times within %0d cycles", what, hex(line), count, limit));
    end
  endtask

  function automatic int lines_of(line_t line);
    return ref_lines_by_address.exists(line) ? ref_lines_by_address[line] : 0;
  endfunction

  function automatic bit [63:0] first_mask_of(line_t line);
    return ref_first_mask_of.exists(line) ? ref_first_mask_of[line] : 64'h0;
  endfunction

  function automatic string hex(line_t line);
    return $sformatf("0x%0h", {line, 6'h0});
  endfunction

  // acceptance edge of a stream's store to a line, in order from 0, or -1
  function automatic longint edge_of(bit stream, line_t line, int index = 0);
    if (!store_edges.exists({stream, line}) || store_edges[{stream, line}].size() <= index)
      return -1;
    return store_edges[{stream, line}][index];
  endfunction

  // A store that lost its side bus leaves its port's ready low at the next edge. Read within 1000 edges.
  function automatic bit lost_side_bus(bit stream, longint accepted);
    bit [1:0] ready;
    ready = store_ready_at[(accepted + 1) % 1024];
    return !ready[stream];
  endfunction

  // a line on one side of the strip that no store has used
  function automatic line_t unused_line(bit side);
    line_t line;
    do
      line = line_in_slice(random_line(), {side, 2'(rnd())});
    while (store_edges.exists({1'b0, line}) || store_edges.exists({1'b1, line}) || lines_of(line) != 0);
    return line;
  endfunction

  // a store of either stream: scalar word 0 to 7 with the low 8 mask bits, or vector beat word[2]
  function automatic void stream_store(bit stream, line_t line, bit [2:0] word, bit [31:0] mask,
                                       longint not_before = 0, bit [1:0] ord = 2'b00, bit [3:0] id = 4'h0);
    if (stream)
      vector_store(line, word[2], mask, not_before, ord, id);
    else
      scalar_store(line, word, mask[7:0], not_before, ord, id);
  endfunction

  function automatic bit [63:0] line_mask(bit stream, bit [2:0] word, bit [31:0] mask);
    if (stream)
      return word[2] ? {mask, 32'h0} : {32'h0, mask};
    return 64'(mask[7:0]) << (8 * word);
  endfunction

  function automatic bit [1:0] stream_mask(bit stream);
    return stream ? 2'b10 : 2'b01;
  endfunction

  function automatic string stream_name(bit stream);
    return stream ? "vector" : "scalar";
  endfunction

  // APB requester: one process drives the port, the tasks below queue their accesses
  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit [3:0]  strb;
    int        ticket;
  } apb_item_t;

  apb_item_t apb_queue[$];
  int apb_tickets;
  bit [31:0] apb_result_data[int];
  bit apb_result_error[int];
  event apb_kick;

  initial begin
    apb_tickets = 0;
    forever begin
      apb_item_t item;
      int waited;
      @(posedge apb_pclk or apb_kick);
      if (apb_queue.size() == 0)
        continue;
      item = apb_queue.pop_front();
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = item.write;
      apb_paddr = item.addr;
      apb_pwdata = item.write ? item.wdata : 32'(rnd());
      apb_pstrb = item.write ? item.strb : 4'h0;
      apb_pprot = 3'(rnd());
      @(posedge apb_pclk);
      #1;
      apb_penable = 1'b1;
      waited = 0;
      @(posedge apb_pclk);
      while (!apb_pready && waited <= 16) begin
        waited++;
        @(posedge apb_pclk);
      end
      if (waited > 16) begin
        fail($sformatf("APB access to 0x%03h never completed", item.addr));
        stop_requested = 1;
      end
      apb_result_data[item.ticket] = apb_prdata;
      apb_result_error[item.ticket] = apb_pslverr;
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwdata = 32'(rnd());
      apb_paddr = 12'(rnd());
    end
  end

  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, bit [3:0] strb, output bit [31:0] rdata,
                            output bit error, input bit at_once = 0);
    apb_item_t item;
    item.write = write;
    item.addr = addr;
    item.wdata = wdata;
    item.strb = strb;
    item.ticket = apb_tickets++;
    apb_queue.push_back(item);
    if (at_once)
      -> apb_kick;
    while (!apb_result_data.exists(item.ticket))
      @(negedge apb_pclk);
    rdata = apb_result_data[item.ticket];
    error = apb_result_error[item.ticket];
    apb_result_data.delete(item.ticket);
    apb_result_error.delete(item.ticket);
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf);
    bit [31:0] unused;
    bit error;
    apb_access(1'b1, addr, data, strb, unused, error);
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data);
    bit error;
    apb_access(1'b0, addr, 32'h0, 4'h0, data, error);
  endtask

  task automatic apb_expect(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] data;
    apb_read(addr, data);
    if (data != expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  // program both settings and wait until the core runs on them and has reported them
  task automatic configure(int watermark, int timeout);
    apb_write(12'h004, 32'(watermark));
    apb_write(12'h008, 32'(timeout));
    apb_cycles(26);
    apb_expect(12'h004, 32'(watermark < 1 ? 1 : (watermark > ENTRIES ? ENTRIES : watermark)), "settings");
    apb_expect(12'h008, 32'(timeout), "settings");
    note($sformatf("settings: watermark %0d, timeout %0d", watermark, timeout));
  endtask

  // resets at their minimum length from a random point in the cycle
  task automatic core_reset(int cycles = 4);
    real offset;
    offset = period_ns * (0.1 + 0.6 * real'(rnd() % 1000) / 1000.0);
    @(posedge core_clk);
    #(offset);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(offset + 0.05 * period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles = 4);
    real offset;
    offset = 10.0 * (0.1 + 0.6 * real'(rnd() % 1000) / 1000.0);
    @(posedge apb_pclk);
    #(offset);
    apb_presetn = 1'b0;
    repeat (cycles) @(posedge apb_pclk);
    #(offset + 0.5);
    apb_presetn = 1'b1;
  endtask

  // The fetch takes at most 12 apb_pclk cycles once both resets end; ready comes one core edge later.
  task automatic wait_ports_up(string what);
    realtime start;
    start = $realtime;
    while (!(vst_ready && sst_ready && fnc_ready && snp_ready)) begin
      @(negedge core_clk);
      if ($realtime - start > 12 * 10.0 + 4 * period_ns)
        give_up($sformatf("%s: ports not ready %0t after both resets ended", what, $realtime - start));
    end
  endtask

  task automatic bring_up();
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_cycles(6);
    #(1.3);
    apb_presetn = 1'b1;
    #(2.1);
    core_rst_n = 1'b1;
    wait_ports_up("start");
    note("ports up");
  endtask

  task automatic finish_run();
    wait_cycles(4);
    if (!stop_requested)
      u_ref.final_check();
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d stores, %0d lines, %0d requests, %0d snoops, %0d spurious and %0d late acknowledges",
             test_name, ref_stores_accepted, ref_lines_written, request_count, snoop_count, l2_spurious_sent,
             l2_late_sent);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks", errors);
    $finish(0);
  endtask

  // ordering field of a plain store: 1x is taken as plain, with its id ignored
  function automatic bit [1:0] plain_ord();
    if (chance(8))
      return {1'b1, 1'(rnd())};
    return 2'b00;
  endfunction

  // random traffic over a pool of lines
  line_t pool[$];
  int traffic_vector_percent;
  int traffic_scalar_percent;
  int traffic_fence_permille;
  int traffic_release_permille;
  int traffic_snoop_permille;
  int pending_acquire_id[$];
  int pending_acquire_streams[$];
  int pending_acquire_after[$];
  int quiet_until;

  task automatic make_pool(int count, int shared_percent);
    pool.delete();
    for (int i = 0; i < count; i++) begin
      line_t line;
      if (i > 0 && chance(shared_percent))
        line = pool[rnd() % pool.size()] ^ 42'h1;
      else
        line = random_line();
      pool.push_back(line);
    end
  endtask

  task automatic random_traffic(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      if (!core_rst_n)
        continue;
      if (source.vector_queue.size() < 3 && chance(traffic_vector_percent)) begin
        line_t line;
        line = pool[rnd() % pool.size()];
        vector_store(line, 1'(rnd()), random_vector_mask(), 0, plain_ord(), 4'(rnd()));
      end
      if (source.scalar_queue.size() < 3 && chance(traffic_scalar_percent)) begin
        line_t line;
        line = pool[rnd() % pool.size()];
        // Empty masks go only to new lines in the review run: where several runs of one line are pending, an
        // empty line cannot be told apart from another.
        scalar_store(line, 3'(rnd()), random_scalar_mask(), 0, plain_ord(), 4'(rnd()));
      end
      if (source.request_queue.size() < 2 && (rnd() % 1000) < traffic_fence_permille && release_accepted(quiet_until)) begin
        bit [1:0] streams;
        streams = 2'(rnd());
        if (streams == 2'b00 && chance(70))
          streams = 2'b11;
        void'(fence(streams, 0, chance(10) ? {1'b1, 1'(rnd())} : 2'b00));
      end
      if ((rnd() % 1000) < traffic_release_permille && release_accepted(quiet_until))
        release_pair();
      if (source.snoop_queue.size() == 0 && !ref_snoop_busy && (rnd() % 1000) < traffic_snoop_permille)
        snoop(pool[rnd() % pool.size()]);
      // later acquires of earlier releases
      // An acquire that holds the stream of its release goes only after the release is accepted.
      if (pending_acquire_id.size() > 0 && source.request_queue.size() < 2 && chance(2) &&
          release_accepted(pending_acquire_after[0]) && release_accepted(quiet_until)) begin
        int id;
        int streams;
        id = pending_acquire_id.pop_front();
        streams = pending_acquire_streams.pop_front();
        void'(pending_acquire_after.pop_front());
        if (source.release_busy[id])
          acquire(2'(streams), id);
      end
    end
  endtask

  // a release and its acquire, in either order
  task automatic release_pair();
    int id;
    bit stream;
    bit [1:0] streams;
    line_t line;
    id = free_release_id();
    if (id < 0)
      return;
    stream = 1'(rnd());
    line = chance(50) ? pool[rnd() % pool.size()] : random_line();
    source.release_busy[id] = 1;
    if (chance(30)) begin
      // An acquire ahead of its release must not hold the release's own stream, and no other request may come
      // between them: a request on the release's stream would wait for lines that the acquire holds.
      // An acquire on no stream is taken as one on the scalar stream.
      streams = stream ? (chance(30) ? 2'b00 : 2'b01) : 2'b10;
      acquire(streams, id);
      quiet_until = stream ? 65536 + vector_count + source.vector_queue.size() + 1 : scalar_count + source.scalar_queue.size() + 1;
      if (stream)
        vector_store(line, 1'(rnd()), random_vector_mask(), cycle + rnd_range(0, 6), 2'b01, 4'(id));
      else
        scalar_store(line, 3'(rnd()), random_scalar_mask(), cycle + rnd_range(0, 6), 2'b01, 4'(id));
    end else begin
      streams = 2'(rnd_range(0, 3));
      if (stream)
        vector_store(line, 1'(rnd()), random_vector_mask(), 0, 2'b01, 4'(id));
      else
        scalar_store(line, 3'(rnd()), random_scalar_mask(), 0, 2'b01, 4'(id));
      pending_acquire_after.push_back(stream ? 65536 + vector_count + source.vector_queue.size() + 1 :
                                      scalar_count + source.scalar_queue.size() + 1);
      pending_acquire_id.push_back(id);
      pending_acquire_streams.push_back(int'(streams));
    end
  endtask

  function automatic void clear_pending_acquires();
    quiet_until = 0;
    pending_acquire_id.delete();
    pending_acquire_streams.delete();
    pending_acquire_after.delete();
  endfunction

  // the count of accepted stores of a stream that includes the release
  function automatic bit release_accepted(int after);
    if (after >= 65536)
      return vector_count >= after - 65536;
    return scalar_count >= after;
  endfunction

  task automatic settle_traffic(string what);
    wait_queues(20000, what);
    while (pending_acquire_id.size() > 0) begin
      int id;
      int streams;
      id = pending_acquire_id.pop_front();
      streams = pending_acquire_streams.pop_front();
      void'(pending_acquire_after.pop_front());
      if (source.release_busy[id])
        acquire(2'(streams), id);
    end
    drain(what);
  endtask

  // quiet point: everything drained, STATUS and DROPPED_ACKS reported
  task automatic check_registers(string what);
    apb_cycles(26);
    apb_expect(12'h00c, 32'h2, what);
    apb_expect(12'h010, 32'(ref_dropped_acks), what);
  endtask

  // timeout window of beat 0, counted from the store that opened the line
  function automatic int timeout_earliest(int timeout);
    return timeout + 12;
  endfunction

  function automatic int timeout_latest(int timeout);
    return 2 * timeout + 11;
  endfunction

  function automatic bit timeout_in_window(int timeout, longint taken);
    return taken >= timeout_earliest(timeout) && taken <= timeout_latest(timeout);
  endfunction

  // One store to a fresh line, which only its timeout T closes, with l2w_ready high and nothing ahead of it
  task automatic timeout_probe(int timeout, string what);
    line_t line;
    longint accepted;
    longint written;
    int limit;
    line = random_line();
    scalar_store(line, 3'(rnd()), 8'hff);
    wait_queues(200, what);
    accepted = scalar_accepted_at;
    limit = (timeout == 0) ? 3000 : timeout_latest(timeout);
    if (timeout == 0) begin
      wait_cycles(limit);
      if (lines_of(line) != 0)
        fail($sformatf("%s: line written %0d cycles after its store with the timeout off", what,
                       ref_first_beat_of[line] - accepted));
      drain(what);
      return;
    end
    wait_lines(line, 1, limit + 20, what);
    written = ref_first_beat_of[line];
    if (!timeout_in_window(timeout, written - accepted))
      fail($sformatf("%s: timeout %0d closed a line after %0d cycles (allowed %0d to %0d)", what, timeout,
                     written - accepted, timeout_earliest(timeout), limit));
    wait_idle(2000, what);
  endtask

  `include "wcb_tb_tests.svh"

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "closing": test_closing();
      "fences": test_fences();
      "acquire": test_acquire();
      "snoops": test_snoops();
      "backpressure": test_backpressure();
      "apb": test_apb();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "review": test_review();
      default: give_up($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // watchdog
  initial begin
    watchdog_cycles = 400000;
    #1;
    while (cycle < watchdog_cycles)
      #(1000.0);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL: watchdog");
    $finish(0);
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_rng(seed);
    verbose = $test$plusargs("verbose");
    cycle = 0;
    errors = 0;
    $display("run %s seed %0d period %0.5f ns", test_name, seed, period_ns);
    run_test();
    finish_run();
  end

  // a failed wait ends the run here
  initial begin
    stop_requested = 0;
    #1;
    while (!stop_requested)
      @(negedge core_clk);
    u_ref.dump();
    finish_run();
  end

endmodule
