// Four-state reset testbench
`timescale 1ns/1ps

module four_state_tb;

  // Every register and input starts at X. The agents drive their valids
  // from the reset on, and their other inputs from its release.
  reg          core_clk = 1'b0;
  reg          apb_pclk = 1'b0;
  reg          core_rst_n;
  reg          apb_presetn;
  reg          vst_valid;
  reg  [47:5]  vst_addr;
  reg  [255:0] vst_data;
  reg  [31:0]  vst_mask;
  reg  [1:0]   vst_ord;
  reg  [3:0]   vst_ord_id;
  reg          sst_valid;
  reg  [47:3]  sst_addr;
  reg  [63:0]  sst_data;
  reg  [7:0]   sst_mask;
  reg  [1:0]   sst_ord;
  reg  [3:0]   sst_ord_id;
  reg          fnc_valid;
  reg  [1:0]   fnc_kind;
  reg  [1:0]   fnc_stream;
  reg  [3:0]   fnc_id;
  reg          l2w_ready;
  reg          l2b_valid;
  reg  [5:0]   l2b_id;
  reg          snp_valid;
  reg  [47:6]  snp_addr;
  reg  [3:0]   snp_id;
  reg          apb_psel;
  reg          apb_penable;
  reg          apb_pwrite;
  reg  [11:0]  apb_paddr;
  reg  [31:0]  apb_pwdata;
  reg  [3:0]   apb_pstrb;
  reg  [2:0]   apb_pprot;
  reg          scan_en;
  reg          scan_mode;
  reg  [28:0]  scan_in;
  wire         vst_ready;
  wire         sst_ready;
  wire         fnc_ready;
  wire         fnc_done_valid;
  wire [3:0]   fnc_done_id;
  wire         l2w_valid;
  wire [47:6]  l2w_addr;
  wire         l2w_last;
  wire [255:0] l2w_data;
  wire [31:0]  l2w_mask;
  wire [5:0]   l2w_id;
  wire         snp_ready;
  wire         snp_ack_valid;
  wire [3:0]   snp_ack_id;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [28:0]  scan_out;

  wcb dut (
    .vst_valid (vst_valid), .vst_ready (vst_ready), .vst_addr (vst_addr), .vst_data (vst_data),
    .vst_mask (vst_mask), .vst_ord (vst_ord), .vst_ord_id (vst_ord_id),
    .sst_valid (sst_valid), .sst_ready (sst_ready), .sst_addr (sst_addr), .sst_data (sst_data),
    .sst_mask (sst_mask), .sst_ord (sst_ord), .sst_ord_id (sst_ord_id),
    .fnc_valid (fnc_valid), .fnc_ready (fnc_ready), .fnc_kind (fnc_kind), .fnc_stream (fnc_stream),
    .fnc_id (fnc_id), .fnc_done_valid (fnc_done_valid), .fnc_done_id (fnc_done_id),
    .l2w_valid (l2w_valid), .l2w_ready (l2w_ready), .l2w_addr (l2w_addr), .l2w_last (l2w_last),
    .l2w_data (l2w_data), .l2w_mask (l2w_mask), .l2w_id (l2w_id),
    .l2b_valid (l2b_valid), .l2b_id (l2b_id),
    .snp_valid (snp_valid), .snp_ready (snp_ready), .snp_addr (snp_addr), .snp_id (snp_id),
    .snp_ack_valid (snp_ack_valid), .snp_ack_id (snp_ack_id),
    .core_clk (core_clk), .core_rst_n (core_rst_n), .apb_pclk (apb_pclk), .apb_presetn (apb_presetn),
    .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite), .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata), .apb_pstrb (apb_pstrb), .apb_pprot (apb_pprot),
    .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
    .scan_en (scan_en), .scan_mode (scan_mode), .scan_in (scan_in), .scan_out (scan_out)
  );

  // 937.5 MHz and 100 MHz, unrelated phases
  always #0.533 core_clk = ~core_clk;
  initial begin
    #3.7;
    forever #5 apb_pclk = ~apb_pclk;
  end

  // Idle buses read 0, or X with +idle_x
  reg idle;
  initial idle = $test$plusargs("idle_x") ? 1'bx : 1'b0;

  integer cycle = 0;
  integer failures = 0;
  reg     core_checking = 1'b0;
  reg     apb_checking = 1'b0;
  reg     core_in_reset = 1'b0;
  reg     apb_in_reset = 1'b0;

  // Watched outputs, from the runner: names, cycle counts and the checks
  integer watched_cycles [0:63];
  integer unknown_cycles [0:63];
  real    first_unknown [0:63];
  reg [8*24-1:0] watched_name [0:63];

  task watch(input integer index, input value);
    begin
      watched_cycles[index] = watched_cycles[index] + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown_cycles[index] == 0) begin
          first_unknown[index] = $realtime;
          $display("four_state_tb: %0s is %b at %0.3f ns", watched_name[index], value, $realtime);
        end
        unknown_cycles[index] = unknown_cycles[index] + 1;
      end
    end
  endtask

  // Write ports of every slice's data macros
  wire [31:0]      macro_write;
  wire [32*64-1:0] macro_data;
  wire [32*64-1:0] macro_mask;

  `include "four_state_watch.vh"

  // Outputs that the interface holds low while their reset is asserted
  integer low_checked = 0;
  integer low_wrong = 0;
  always @(negedge core_clk) begin
    if (core_in_reset) begin
      low_checked = low_checked + 1;
      if ({vst_ready, sst_ready, fnc_ready, snp_ready, l2w_valid, fnc_done_valid, snp_ack_valid} !== 7'd0)
        low_wrong = low_wrong + 1;
    end
  end
  always @(negedge apb_pclk) begin
    if (apb_in_reset) begin
      low_checked = low_checked + 1;
      if (apb_pready !== 1'b0)
        low_wrong = low_wrong + 1;
    end
  end

  // Store words carry a marker, their lane and a serial number, so that a
  // write seen at a macro names its store.
  localparam STORES = 512;
  integer accepted_at [0:STORES-1];
  integer written_at [0:STORES-1];
  integer stores_accepted = 0;
  function [63:0] store_word(input integer serial, input integer lane);
    store_word = {16'hc0de, lane[7:0], 8'h00, serial[31:0]};
  endfunction

  // Take acceptances, macro writes and L2 beats at each core edge
  reg         vector_taken = 1'b0;
  reg         scalar_taken = 1'b0;
  reg         request_taken = 1'b0;
  reg         snoop_taken = 1'b0;
  integer     vector_serial;
  integer     scalar_serial;
  integer     beats = 0;
  integer     fences_done = 0;
  integer     snoops_done = 0;
  reg [5:0]   ack_queue [0:255];
  integer     ack_due [0:255];
  integer     ack_head = 0;
  integer     ack_tail = 0;
  integer     slot;
  integer     serial;
  reg [47:5]  vst_addr_last;

  always @(posedge core_clk) begin
    vector_taken = vst_valid === 1'b1 && vst_ready === 1'b1;
    scalar_taken = sst_valid === 1'b1 && sst_ready === 1'b1;
    request_taken = fnc_valid === 1'b1 && fnc_ready === 1'b1;
    snoop_taken = snp_valid === 1'b1 && snp_ready === 1'b1;
    if (vector_taken) begin
      accepted_at[vector_serial] = cycle;
      vst_addr_last = vst_addr;
    end
    if (scalar_taken)
      accepted_at[scalar_serial] = cycle;
    stores_accepted = stores_accepted + vector_taken + scalar_taken;
    for (slot = 0; slot < 32; slot = slot + 1) begin
      if (macro_write[slot] === 1'b1 && &macro_mask[64*slot +: 64] && macro_data[64*slot+48 +: 16] == 16'hc0de) begin
        serial = macro_data[64*slot +: 32];
        if (serial < STORES && written_at[serial] < 0 && macro_data[64*slot+40 +: 8] == slot % 4)
          written_at[serial] = cycle;
      end
    end
    if (l2w_valid === 1'b1 && l2w_ready === 1'b1) begin
      beats = beats + 1;
      if (l2w_last === 1'b1) begin
        ack_queue[ack_tail % 256] = l2w_id;
        ack_due[ack_tail % 256] = cycle + 4;
        ack_tail = ack_tail + 1;
      end
    end
    if (fnc_done_valid === 1'b1)
      fences_done = fences_done + 1;
    if (snp_ack_valid === 1'b1)
      snoops_done = snoops_done + 1;
    cycle = cycle + 1;
  end

  // L2 acknowledges each line four cycles after its last beat
  always @(negedge core_clk) begin
    if (core_checking) begin
      l2b_valid = 1'b0;
      l2b_id = {6{idle}};
      if (ack_head < ack_tail && ack_due[ack_head % 256] <= cycle) begin
        l2b_valid = 1'b1;
        l2b_id = ack_queue[ack_head % 256];
        ack_head = ack_head + 1;
      end
    end
  end

  // Store agents: each offers its stores in turn, holding valid until taken
  integer vector_goal = 0;
  integer scalar_goal = 0;
  integer vector_sent = 0;
  integer scalar_sent = 0;
  integer next_serial = 0;
  reg [31:0] random_state = 32'h2545f491;

  function [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    begin
      value = state ^ (state << 13);
      value = value ^ (value >> 17);
      next_random = value ^ (value << 5);
    end
  endfunction

  always @(negedge core_clk) begin
    if (vst_valid === 1'b1 && vector_taken) begin
      vst_valid = 1'b0;
      vst_addr = {43{idle}};
      vst_data = {256{idle}};
      vst_mask = {32{idle}};
      vector_sent = vector_sent + 1;
    end
    if (vst_valid !== 1'b1 && vector_sent < vector_goal) begin
      random_state = next_random(random_state);
      vector_serial = next_serial;
      next_serial = next_serial + 1;
      vst_valid = 1'b1;
      vst_addr = {13'h0, random_state[29:0]};
      vst_data = {store_word(vector_serial, 3), store_word(vector_serial, 2), store_word(vector_serial, 1),
                  store_word(vector_serial, 0)};
      vst_mask = 32'hffff_ffff;
      vst_ord = 2'b00;
    end
    if (sst_valid === 1'b1 && scalar_taken) begin
      sst_valid = 1'b0;
      sst_addr = {45{idle}};
      sst_data = {64{idle}};
      sst_mask = {8{idle}};
      scalar_sent = scalar_sent + 1;
    end
    if (sst_valid !== 1'b1 && scalar_sent < scalar_goal) begin
      random_state = next_random(random_state);
      scalar_serial = next_serial;
      next_serial = next_serial + 1;
      sst_valid = 1'b1;
      sst_addr = {15'h0, random_state[29:0]};
      sst_data = store_word(scalar_serial, random_state[1:0]);
      sst_mask = 8'hff;
      sst_ord = 2'b00;
    end
    if (fnc_valid === 1'b1 && request_taken) begin
      fnc_valid = 1'b0;
      fnc_kind = {2{idle}};
      fnc_stream = {2{idle}};
      fnc_id = {4{idle}};
    end
    if (snp_valid === 1'b1 && snoop_taken) begin
      snp_valid = 1'b0;
      snp_addr = {42{idle}};
      snp_id = {4{idle}};
    end
  end

  // APB requester: one access, setup then access phase
  task apb_access(input write, input [11:0] address, input [31:0] data);
    begin
      @(negedge apb_pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? data : {32{idle}};
      apb_pstrb = write ? 4'hf : 4'h0;
      apb_pprot = 3'b000;
      @(negedge apb_pclk);
      apb_penable = 1'b1;
      @(negedge apb_pclk);
      while (apb_pready !== 1'b1)
        @(negedge apb_pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_paddr = {12{idle}};
      apb_pwdata = {32{idle}};
    end
  endtask

  task wait_core(input integer count);
    repeat (count) @(posedge core_clk);
  endtask

  integer index;
  integer waited;
  integer latest;
  integer missing;
  integer late;
  integer histogram [0:8];
  integer lane;

  initial begin
    for (index = 0; index < 64; index = index + 1) begin
      watched_cycles[index] = 0;
      unknown_cycles[index] = 0;
    end
    for (index = 0; index < STORES; index = index + 1) begin
      accepted_at[index] = -1;
      written_at[index] = -1;
    end

    // Assert both resets asynchronously, with the agents and test controls reset
    #0.3;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    core_in_reset = 1'b1;
    apb_in_reset = 1'b1;
    vst_valid = 1'b0;
    sst_valid = 1'b0;
    fnc_valid = 1'b0;
    snp_valid = 1'b0;
    l2w_ready = 1'b1;
    l2b_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    $display("four_state_tb: resets asserted at %0.3f ns", $realtime);

    // Release each reset after its minimum length, 4 cycles of its clock
    fork
      begin
        #(4 * 1.066 + 0.05);
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
        {vst_addr, vst_data, vst_mask, vst_ord, vst_ord_id} = {337{idle}};
        {sst_addr, sst_data, sst_mask, sst_ord, sst_ord_id} = {123{idle}};
        {fnc_kind, fnc_stream, fnc_id, l2b_id, snp_addr, snp_id, scan_in} = {89{idle}};
        $display("four_state_tb: core reset released at %0.3f ns, idle buses %b", $realtime, idle);
        @(posedge core_clk);
        core_checking = 1'b1;
      end
      begin
        #(4 * 10 + 0.5);
        apb_presetn = 1'b1;
        apb_in_reset = 1'b0;
        {apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb, apb_pprot} = {52{idle}};
        $display("four_state_tb: APB reset released at %0.3f ns", $realtime);
        @(posedge apb_pclk);
        apb_checking = 1'b1;
      end
    join

    // Wait for the settings fetch
    waited = 0;
    while (!(vst_ready === 1'b1 && sst_ready === 1'b1 && fnc_ready === 1'b1 && snp_ready === 1'b1) && waited < 400) begin
      wait_core(1);
      waited = waited + 1;
    end
    if (waited >= 400) begin
      $display("FAIL ports not ready 400 core cycles after both resets");
      failures = failures + 1;
    end else begin
      $display("four_state_tb: ports ready at cycle %0d", cycle);
    end

    // Idle, then registers: a write, a read and an unlisted address
    wait_core(20);
    apb_access(1'b1, 12'h004, 32'd4);
    apb_access(1'b0, 12'h000, 32'd0);
    apb_access(1'b0, 12'h0f0, 32'd0);
    $display("four_state_tb: APB write, read and error access done at cycle %0d", cycle);

    // Stores on both ports, many bound for one side at one edge
    vector_goal = STORES / 2;
    scalar_goal = STORES / 2;
    waited = 0;
    while ((vector_sent < vector_goal || scalar_sent < scalar_goal) && waited < 20000) begin
      wait_core(1);
      waited = waited + 1;
      if (waited % 200 == 0)
        $display("four_state_tb: cycle %0d, %0d stores accepted, %0d beats written", cycle, stores_accepted, beats);
    end
    $display("four_state_tb: %0d stores accepted by cycle %0d", stores_accepted, cycle);

    // A fence on both streams, then a snoop of the last vector store's line
    @(negedge core_clk);
    fnc_valid = 1'b1;
    fnc_kind = 2'b00;
    fnc_stream = 2'b11;
    fnc_id = 4'd5;
    @(negedge core_clk);
    snp_valid = 1'b1;
    snp_addr = vst_addr_last[47:6];
    snp_id = 4'd9;
    waited = 0;
    while ((fences_done == 0 || snoops_done == 0) && waited < 20000) begin
      wait_core(1);
      waited = waited + 1;
    end
    wait_core(50);
    $display("four_state_tb: %0d fences and %0d snoops answered, %0d beats written, by cycle %0d", fences_done,
      snoops_done, beats, cycle);

    // Results: control outputs
    for (index = 0; index < WATCHED; index = index + 1) begin
      if (watched_cycles[index] > 0 && unknown_cycles[index] == 0) begin
        $display("PASS %0s known in all %0d cycles after its reset", watched_name[index], watched_cycles[index]);
      end else begin
        $display("FAIL %0s X or Z in %0d of %0d cycles after its reset, first at %0.3f ns", watched_name[index],
          unknown_cycles[index], watched_cycles[index], first_unknown[index]);
        failures = failures + 1;
      end
    end
    if (low_checked > 0 && low_wrong == 0) begin
      $display("PASS ready, valid and pready outputs low in all %0d cycles in reset", low_checked);
    end else begin
      $display("FAIL ready, valid or pready outputs not low in %0d of %0d cycles in reset", low_wrong, low_checked);
      failures = failures + 1;
    end

    // Results: traffic and store latency
    if (stores_accepted == STORES && fences_done == 1 && snoops_done == 1 && beats > 0) begin
      $display("PASS traffic: %0d stores, %0d beats to L2, fence and snoop answered", stores_accepted, beats);
    end else begin
      $display("FAIL traffic: %0d of %0d stores accepted, %0d beats to L2, %0d fences and %0d snoops answered",
        stores_accepted, STORES, beats, fences_done, snoops_done);
      failures = failures + 1;
    end
    latest = 0;
    missing = 0;
    late = 0;
    for (index = 0; index <= 8; index = index + 1)
      histogram[index] = 0;
    for (index = 0; index < STORES; index = index + 1) begin
      if (accepted_at[index] >= 0) begin
        if (written_at[index] < 0) begin
          if (missing < 5)
            $display("four_state_tb: store %0d accepted at cycle %0d never reached its macros", index, accepted_at[index]);
          missing = missing + 1;
        end else begin
          if (written_at[index] - accepted_at[index] > latest)
            latest = written_at[index] - accepted_at[index];
          if (written_at[index] - accepted_at[index] > 7)
            late = late + 1;
          histogram[(written_at[index] - accepted_at[index] > 8) ? 8 : written_at[index] - accepted_at[index]] =
            histogram[(written_at[index] - accepted_at[index] > 8) ? 8 : written_at[index] - accepted_at[index]] + 1;
        end
      end
    end
    $display("FIGURE store_latency_cycles_max %0d", latest);
    $display("four_state_tb: store latency 5 cycles %0d, 6 cycles %0d, 7 cycles %0d, more %0d, other %0d",
      histogram[5], histogram[6], histogram[7], histogram[8],
      stores_accepted - missing - histogram[5] - histogram[6] - histogram[7] - histogram[8]);
    if (stores_accepted > 0 && missing == 0 && late == 0) begin
      $display("PASS store latency: every accepted store reached its macros within %0d cycles (limit 7)", latest);
    end else begin
      $display("FAIL store latency: %0d stores never reached their macros, %0d took more than 7 cycles", missing, late);
      failures = failures + 1;
    end

    $display("four_state_tb: done, %0d failed", failures);
    $finish;
  end

endmodule
