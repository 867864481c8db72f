diff -ruN a/tb/wcb_ref.sv b/tb/wcb_ref.sv
--- a/tb/wcb_ref.sv
+++ b/tb/wcb_ref.sv
@@ -1,7 +1,10 @@
 // Brackley-WCB reference model and port checker
 module wcb_ref
   import wcb_tb_pkg::*;
-(
+#(
+  parameter int REVISION = 0
+) (
+
   input          core_clk,
   input          core_rst_n,
   input          apb_pclk,
@@ -57,9 +60,11 @@
   localparam int MAX_OUTSTANDING = 7;
   localparam int SNOOP_LIMIT = 8000;
 
-  // The lookup shares the slot of a store accepted one edge after the snoop, or two when a waiting store
-  // holds the snoop back, and stores matched up to 8 cycles after the lookup may still merge.
-  localparam int SNOOP_MERGE_LIMIT = 10;
+  // Revision 0 is the base, 1 the ECO. The router puts a snoop into the slot two edges after its acceptance,
+  // which it shares with a store accepted one edge after it, or with one accepted at its own edge that waited
+  // for its side bus. In the base, stores matched up to 8 cycles after the lookup may still merge. In the ECO
+  // only the store in the lookup's own slot may.
+  localparam int SNOOP_MERGE_LIMIT = (REVISION == 0) ? 10 : 1;
   localparam bit [31:0] ID_VALUE = 32'h5743_4201;
   localparam bit [5:0] WATERMARK_RESET = 6'd4;
   localparam bit [15:0] TIMEOUT_RESET = 16'd1024;
@@ -561,8 +566,9 @@
       return;
     foreach (written.stores[i])
       if (written.stores[i].accepted > covered + SNOOP_MERGE_LIMIT) begin
-        fail($sformatf("snooped line %s took a store accepted %0d cycles after the snoop, beyond the 8-cycle window",
-                       hex_line(written.line), written.stores[i].accepted - covered));
+        fail($sformatf("snooped line %s took a store accepted %0d cycles after the snoop, beyond the %s window",
+                       hex_line(written.line), written.stores[i].accepted - covered,
+                       REVISION == 0 ? "base revision's 8-cycle" : "ECO revision's one-edge"));
         break;
       end
   endfunction
diff -ruN a/tb/wcb_tb.sv b/tb/wcb_tb.sv
--- a/tb/wcb_tb.sv
+++ b/tb/wcb_tb.sv
@@ -4,6 +4,9 @@
 
   localparam int ENTRIES = 32;
 
+  // revision under test: 0 base, 1 ECO
+  localparam int REVISION = 1;
+
   // Lines reach l2w within this many cycles of closing when nothing holds them; the specification gives
   // no bound here, so the bench allows the pipeline to the slice, drain select, the grant and the skid buffer.
   localparam int DRAIN_SLACK = 40;
@@ -134,7 +137,7 @@
     .scan_out       (scan_out)
   );
 
-  wcb_ref u_ref (
+  wcb_ref #(.REVISION(REVISION)) u_ref (
     .core_clk       (core_clk),
     .core_rst_n     (core_rst_n),
     .apb_pclk       (apb_pclk),
diff -ruN a/tb/wcb_tb_tests.svh b/tb/wcb_tb_tests.svh
--- a/tb/wcb_tb_tests.svh
+++ b/tb/wcb_tb_tests.svh
@@ -636,7 +636,7 @@
     int expected;
     int id;
     // last edge after the snoop's, as counted, of a store that the snooped line takes
-    window = 9;
+    window = (REVISION == 1) ? 1 : 9;
     what = $sformatf("snoop at E and stores to its line from E+%0d that lost their side bus, %s side, scheme %0d",
                      offset, side_name(side), scheme);
     wait_idle(2000, what);
@@ -903,6 +903,279 @@
     end
   endtask
 
+  // ECO: a store to an open snooped line, accepted at an offset from the snoop. Offsets 0 and 1 reach the
+  // slot ahead of the lookup's or the lookup's own and merge; offsets 2 to 5, one to four slots after the
+  // lookup, open a new line. With lost_side, a vector store to the same side takes the bus at the snoop's
+  // edge and the scalar store waits into the lookup's slot.
+  task automatic eco_offset(int offset, bit stream, bit lost_side);
+    line_t line;
+    line_t other;
+    bit [2:0] slice;
+    longint start;
+    longint accepted;
+    int expected;
+    string what;
+    what = $sformatf("ECO offset %0d, %s store", offset, stream ? "vector" : "scalar");
+    if (lost_side)
+      what = {what, " after a lost side bus"};
+    line = random_line();
+    if (stream)
+      vector_store(line, 1'b0, 32'h0000_ffff);
+    else
+      scalar_store(line, 3'd0, 8'h0f);
+    wait_queues(100, what);
+    wait_cycles(10);
+    start = cycle + 2;
+    snoop(line, start);
+    if (lost_side) begin
+      slice = slice_of(line);
+      other = line_in_slice(random_line(), {slice[2], 2'(rnd())});
+      vector_store(other, 1'b1, 32'hffff_ffff, start);
+    end
+    if (stream)
+      vector_store(line, 1'b1, 32'hff00_00ff, start + offset);
+    else
+      scalar_store(line, 3'd5, 8'hf0, start + offset);
+    wait_queues(100, what);
+    accepted = stream ? vector_accepted_at : scalar_accepted_at;
+    if (accepted - snoop_accepted_at != offset)
+      fail($sformatf("%s: store accepted %0d cycles after the snoop", what, accepted - snoop_accepted_at));
+    wait_snoop_done(500, what);
+    drain(what);
+    expected = offset >= 2 ? 2 : 1;
+    if (lines_of(line) != expected)
+      fail($sformatf("%s: line written %0d times, expected %0d", what, lines_of(line), expected));
+  endtask
+
+  // ECO revision: where the refusal starts, and the lines it must leave alone
+  task automatic snoops_eco();
+    line_t line;
+    line_t neighbour;
+    line_t snooped;
+    line_t slow;
+    longint start;
+    int id;
+    int scalar_before;
+    int waited[2];
+    bit [2:0] slice;
+
+    // stores from the snoop's edge to four slots after the lookup, both streams
+    for (int offset = 0; offset <= 5; offset++) begin
+      eco_offset(offset, 1'b1, 1'b0);
+      eco_offset(offset, 1'b0, 1'b0);
+    end
+    eco_offset(0, 1'b0, 1'b1);
+
+    // The pipeline model's counterexample: a store at the snoop's edge that waited for its side bus opens the
+    // line in the lookup's own slot, and the store of the next slot must not merge into it. Scheme 0 offers a
+    // store on each port to one side at the snoop's edge. In scheme 1 both ports store to that side one edge
+    // earlier, so that the port that won then waits at the snoop's edge. A store that comes one edge late
+    // instead is not covered, and the next store merges into its line.
+    waited = '{0, 0};
+    for (int round = 0; round < 8; round++) begin
+      bit stream;
+      bit side;
+      longint first_edge;
+      int expected;
+      string what;
+      stream = round[0];
+      side = 1'(rnd());
+      what = $sformatf("ECO line opened in the lookup's slot, %s store, scheme %0d", stream_name(stream), round[1]);
+      wait_idle(2000, what);
+      line = unused_line(side);
+      start = cycle + 3;
+      if (round[1]) begin
+        stream_store(1'b0, unused_line(side), 3'(rnd()), 32'h0000_00ff, start - 1);
+        stream_store(1'b1, unused_line(side), 3'(rnd()), 32'hffff_ffff, start - 1);
+      end
+      snoop(line, start);
+      stream_store(stream, line, 3'd2, 32'h0000_003c, start);
+      if (!round[1])
+        stream_store(!stream, unused_line(side), 3'(rnd()), 32'hffff_ffff, start);
+      stream_store(stream, line, 3'd2, 32'h0000_00c3, start + 2);
+      wait_queues(100, what);
+      first_edge = edge_of(stream, line);
+      if (snoop_accepted_at != start + 1 || first_edge < start + 1 || first_edge > start + 2 ||
+          edge_of(stream, line, 1) != start + 3)
+        fail($sformatf("%s: not run as planned, snoop accepted at %0d and the stores at %0d and %0d (planned %0d)",
+                       what, snoop_accepted_at, first_edge, edge_of(stream, line, 1), start + 1));
+      if (first_edge == snoop_accepted_at && lost_side_bus(stream, first_edge))
+        waited[stream]++;
+      expected = (first_edge == snoop_accepted_at) ? 2 : 1;
+      wait_snoop_done(500, what);
+      drain(what);
+      if (lines_of(line) != expected)
+        fail($sformatf("%s: first store %0d edges after the snoop, line written %0d times, expected %0d", what,
+                       first_edge - snoop_accepted_at, lines_of(line), expected));
+    end
+    for (int stream = 0; stream < 2; stream++)
+      if (waited[stream] == 0)
+        fail($sformatf("ECO line opened in the lookup's slot: no %s store at the snoop's edge waited for its side bus",
+                       stream_name(stream[0])));
+    note("snoops: ECO offsets done");
+
+    // A line in the drain buffer: three lines fill the skid buffer under l2w_ready low, so the snooped line
+    // closes by timeout and waits in its slice for a grant. Stores after the snoop open a new line.
+    configure(4, 16);
+    for (int round = 0; round < 2; round++) begin
+      line = random_line();
+      slice = slice_of(line);
+      l2_ready_percent = 0;
+      for (int i = 0; i < 4; i++)
+        full_line(line_in_slice(random_line(), slice ^ 3'(i + 1)));
+      wait_queues(100, "ECO drain buffer");
+      wait_cycles(60);
+      full_line(line);
+      wait_queues(100, "ECO drain buffer");
+      wait_cycles(60);
+      start = cycle + 2;
+      snoop(line, start);
+      for (int i = 2; i <= 5; i++)
+        vector_store(line, 1'(i), 32'h00ff_ff00, start + i);
+      wait_cycles(60);
+      if (!ref_snoop_busy)
+        fail("ECO drain buffer: snp_ack came before the snooped line left under l2w_ready low");
+      l2_ready_percent = 100;
+      wait_snoop_done(500, "ECO drain buffer");
+      drain("ECO drain buffer");
+      if (lines_of(line) != 2)
+        fail($sformatf("ECO drain buffer: line written %0d times, expected 2", lines_of(line)));
+    end
+    configure(4, 0);
+    note("snoops: ECO drain buffer done");
+
+    // A neighbouring slice holds an open line with the same tag. The snoop marks nothing there, so stores
+    // after it still merge into that line, which stays until the fence.
+    for (int round = 0; round < 4; round++) begin
+      line = random_line();
+      neighbour = line ^ 42'(round + 1);
+      vector_store(neighbour, 1'b0, 32'h0f0f_0f0f);
+      if (round % 2 == 1)
+        vector_store(line, 1'b0, 32'hffff_ffff);
+      wait_queues(100, "ECO neighbour");
+      wait_cycles(10);
+      start = cycle + 2;
+      snoop(line, start);
+      for (int i = 1; i <= 5; i++)
+        vector_store(neighbour, 1'(i), 32'hf0f0_0000 >> i, start + i);
+      wait_snoop_done(500, "ECO neighbour");
+      wait_cycles(40);
+      if (lines_of(neighbour) != 0)
+        fail("ECO neighbour: a snoop drained an open line with its tag in another slice");
+      drain("ECO neighbour");
+      if (lines_of(neighbour) != 1)
+        fail($sformatf("ECO neighbour: line written %0d times, expected 1", lines_of(neighbour)));
+    end
+    note("snoops: ECO neighbour done");
+
+    // A slice full of vector lines that a fence holds behind a slowly acknowledged line. The snooped vector
+    // line's refused stores must allocate at the credit level, and the scalar stream still gets its reserve.
+    for (int round = 0; round < 2; round++) begin
+      slice = 3'(rnd());
+      l2_ack_min = 400;
+      l2_ack_max = 400;
+      slow = line_in_slice(random_line(), slice ^ 3'd4);
+      vector_store(slow, 1'b0, 32'hffff_ffff);
+      id = fence(2'b11);
+      wait_lines(slow, 1, 200, "ECO full slice");
+      l2_ack_min = 0;
+      l2_ack_max = 8;
+      for (int i = 0; i < 24; i++) begin
+        line = line_in_slice(random_line(), slice);
+        vector_store(line, 1'(i), 32'hffff_ffff);
+        if (i == 20)
+          snooped = line;
+      end
+      wait_queues(400, "ECO full slice");
+      wait_cycles(20);
+      start = cycle + 2;
+      snoop(snooped, start);
+      for (int i = 2; i <= 5; i++)
+        vector_store(snooped, 1'(i), 32'h0000_ff00 << (4 * i), start + i);
+      scalar_before = scalar_count;
+      for (int i = 0; i < 4; i++)
+        scalar_store(line_in_slice(random_line(), slice), 3'(i), 8'hff, start + 2 + i);
+      wait_cycles(100);
+      if (scalar_count == scalar_before)
+        fail("ECO full slice: the held vector lines stopped the scalar port");
+      if (!ref_snoop_busy)
+        fail("ECO full slice: snp_ack came while the snooped line was held");
+      wait_snoop_done(2000, "ECO full slice");
+      wait_done(id, 2000, "ECO full slice");
+      drain("ECO full slice");
+      if (lines_of(snooped) < 2)
+        fail($sformatf("ECO full slice: snooped line written %0d times, expected a second line", lines_of(snooped)));
+    end
+    note("snoops: ECO full slice done");
+
+    // The 8-cycle count still closes a snooped line. An acquire holds every vector line that follows. Filler
+    // lines take the slice's lowest entries, so that the snooped line lands in a chosen entry: up to four
+    // open scalar lines, which the vector stream's free entries do not count, then vector lines closed by a
+    // fence. Ten vector lines in all leave the stream with 18 free entries, just above its close level, so
+    // the slice holds at most 14 lines and entry 12 is the highest that the snooped line can take. The scalar
+    // lines leave at a fence of their own before the snoop. A merging store then puts the stream one entry
+    // short for a cycle, and the single capacity close that follows must take the oldest line still open, the
+    // second, since the snooped one has closed. A later store to the second line opens a new line.
+    foreach (window_entries[round]) begin
+      line_t second;
+      line_t last;
+      int release_id;
+      int fence_id;
+      int scalar_id;
+      int scalar_lines;
+      int vector_lines;
+      slice = 3'(rnd());
+      scalar_lines = (window_entries[round] < 4) ? window_entries[round] : 4;
+      vector_lines = window_entries[round] - scalar_lines;
+      release_id = free_release_id();
+      source.release_busy[release_id] = 1;
+      acquire(2'b10, release_id);
+      wait_queues(100, "ECO window close");
+      for (int i = 0; i < scalar_lines; i++)
+        scalar_store(line_in_slice(random_line(), slice), 3'(i), 8'h01);
+      wait_queues(200, "ECO window close");
+      for (int i = 0; i < vector_lines; i++)
+        vector_store(line_in_slice(random_line(), slice), 1'(i), 32'h0000_0001);
+      wait_queues(200, "ECO window close");
+      fence_id = fence(2'b10);
+      wait_queues(200, "ECO window close");
+      wait_cycles(10);
+      snooped = line_in_slice(random_line(), slice);
+      vector_store(snooped, 1'b0, 32'h0000_000f);
+      second = line_in_slice(random_line(), slice);
+      vector_store(second, 1'b0, 32'h0000_00f0);
+      last = second;
+      for (int i = vector_lines + 2; i < 10; i++) begin
+        last = line_in_slice(random_line(), slice);
+        vector_store(last, 1'(i), 32'hffff_ffff);
+      end
+      wait_queues(200, "ECO window close");
+      wait_cycles(10);
+      fence_when_free(2'b01, scalar_id);
+      wait_done(scalar_id, 2000, "ECO window close");
+      snoop(snooped);
+      wait_queues(100, "ECO window close");
+      wait_cycles(30);
+      vector_store(last, 1'b0, 32'h0f00_0000);
+      wait_queues(100, "ECO window close");
+      wait_cycles(20);
+      vector_store(second, 1'b0, 32'h0000_0f00);
+      wait_queues(100, "ECO window close");
+      wait_cycles(10);
+      scalar_store(random_line(), 3'd4, 8'h18, 0, 2'b01, 4'(release_id));
+      wait_done(release_id, 2000, "ECO window close");
+      wait_done(fence_id, 2000, "ECO window close");
+      wait_snoop_done(2000, "ECO window close");
+      drain("ECO window close");
+      if (lines_of(second) != 2)
+        fail($sformatf("ECO window close, snooped line in entry %0d: the second line written %0d times, expected 2",
+                       window_entries[round], lines_of(second)));
+    end
+    note("snoops: ECO window close done");
+  endtask
+
+  int window_entries[4] = '{0, 5, 8, 12};
+
   // snoops to open, held, draining and absent lines
   task automatic test_snoops();
     line_t line;
@@ -911,6 +1184,8 @@
     watchdog_cycles = 60000;
     bring_up();
     configure(4, 0);
+    if (REVISION == 1)
+      snoops_eco();
 
     // open line
     line = random_line();
@@ -1570,10 +1845,11 @@
       fail($sformatf("%s: snoop accepted %0d cycles after the first store, planned 8", what,
                      snoop_accepted_at - first_edge));
 
-    // check the line count once a fence has written everything
+    // Check the line count once a fence has written everything. The ECO revision refuses the stores after
+    // the snoop's next edge, so they open a second line.
     wait_snoop_done(500, what);
     vector_fence(2000, what);
-    expected = 1;
+    expected = (REVISION == 1) ? 2 : 1;
     if (lines_of(line) != expected)
       fail($sformatf("%s: line written %0d times, expected %0d", what, lines_of(line), expected));
   endtask
@@ -2041,8 +2317,9 @@
     // cases of slice 0
     for (int k = 0; k < 8; k++)
       snooped_line_in_flight(3'(k), $sformatf("snooped line in flight, slice %0d", k));
+    // The ECO revision's refused stores open a second vector line, which takes one more entry.
     for (int k = 0; k < 8; k++)
-      in_flight_entries(3'(k), 12);
+      in_flight_entries(3'(k), (REVISION == 1) ? 11 : 12);
     note("review: snooped lines in flight above held lines done");
     entry_cases();
     note("review: entry cases done");
