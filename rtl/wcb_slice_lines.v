// Slice line array and match
module wcb_slice_lines #(parameter ENTRIES = 32) (
  input                      core_clk,
  input                      reset_n,
  input                      store_valid,
  input  [38:0]              store_tag,
  input                      store_stream,
  input  [2:0]               store_epoch,
  input                      store_release,
  input                      store_waited,
  input                      marker_valid,
  input  [1:0]               marker_close,
  input                      snoop_lookup,
  input  [38:0]              snoop_tag,
  input                      snoop_expired,
  input                      timeout_tick,
  input  [ENTRIES-1:0]       capacity_close,
  input  [ENTRIES-1:0]       drain_pick,
  input  [ENTRIES-1:0]       drain_line,
  input                      drain_free,
  input  [ENTRIES-1:0]       write_busy,
  input  [7:0]               released_scalar,
  input  [7:0]               released_vector,
  output                     merge,
  output                     allocate,
  output [4:0]               entry,
  output [ENTRIES-1:0]       first_free,
  output [ENTRIES-1:0]       drain_candidate,
  output [ENTRIES-1:0]       pending,
  output [ENTRIES-1:0]       open_scalar,
  output [ENTRIES-1:0]       open_vector,
  output [38:0]              drain_tag,
  output                     drain_stream,
  output [2:0]               drain_epoch,
  output                     drain_release
);

  reg  [ENTRIES-1:0] valid_q;
  reg  [ENTRIES-1:0] open_q;
  reg  [ENTRIES-1:0] stream_q;
  reg  [ENTRIES-1:0] release_q;
  reg  [ENTRIES-1:0] pending_q;
  reg  [ENTRIES-1:0] ticked_q;
  reg  [ENTRIES-1:0] chosen_q;
  reg  [3*ENTRIES-1:0]  epoch_q;
  reg  [39*ENTRIES-1:0] tag_q;

  wire [ENTRIES-1:0] merge_allowed;
  wire [ENTRIES-1:0] hit;
  wire [ENTRIES-1:0] snoop_hit;
  wire [ENTRIES-1:0] released;
  wire [ENTRIES-1:0] close;
  wire               store_snooped;

  genvar i;

  // match array
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : match
      wire tag_equal;
      wire key_equal;
      assign tag_equal = tag_q[39*i +: 39] == store_tag;
      assign key_equal = (stream_q[i] == store_stream) & (epoch_q[3*i +: 3] == store_epoch);

      // A snoop-pending line refuses merges once its snoop has expired. The
      // coherence revision gates this term with the snoops in flight.
      assign merge_allowed[i] = ~(pending_q[i] & snoop_expired);

      assign hit[i] = valid_q[i] & open_q[i] & tag_equal & key_equal & ~release_q[i] & merge_allowed[i];
      assign snoop_hit[i] = snoop_lookup & valid_q[i] & (tag_q[39*i +: 39] == snoop_tag);
    end
  endgenerate

  // The entry for the next allocation is chosen a cycle ahead, from the free
  // entries of this cycle less the one that this cycle's store may take. An
  // entry freed at the edge waits one cycle before it can be chosen.
  reg  [ENTRIES-1:0] next_free_q;
  reg  [4:0]         next_index_q;
  wire [ENTRIES-1:0] free_now;
  wire [ENTRIES-1:0] free_other;
  wire [ENTRIES-1:0] lowest_now;
  wire [ENTRIES-1:0] lowest_other;
  wire [4:0]         lowest_now_index;
  wire [4:0]         lowest_other_index;

  assign free_now = ~valid_q;
  assign free_other = ~valid_q & ~next_free_q;
  assign lowest_now = free_now & (~free_now + {{(ENTRIES-1){1'b0}}, 1'b1});
  assign lowest_other = free_other & (~free_other + {{(ENTRIES-1){1'b0}}, 1'b1});

  wcb_slice_encode #(.ENTRIES(ENTRIES)) u_now_index (
    .onehot (lowest_now),
    .index  (lowest_now_index)
  );

  wcb_slice_encode #(.ENTRIES(ENTRIES)) u_other_index (
    .onehot (lowest_other),
    .index  (lowest_other_index)
  );

  always @(posedge core_clk) begin
    if (!reset_n) begin
      next_free_q <= {{(ENTRIES-1){1'b0}}, 1'b1};
      next_index_q <= 5'd0;
    end else if (allocate) begin
      next_free_q <= lowest_other;
      next_index_q <= lowest_other_index;
    end else begin
      next_free_q <= lowest_now;
      next_index_q <= lowest_now_index;
    end
  end

  assign first_free = next_free_q;

  // merge or allocate
  assign merge = store_valid & ~store_release & (|hit);
  assign allocate = store_valid & ~merge;

  // encode the entry index
  wire [4:0] hit_index;

  wcb_slice_encode #(.ENTRIES(ENTRIES)) u_hit_index (
    .onehot (hit),
    .index  (hit_index)
  );

  assign entry = merge ? hit_index : next_index_q;

  // A snoop in the slot of a store that waited for its side bus is applied
  // after the store, so a line that the store opens is marked pending at once.
  // Any other store in the snoop's slot was accepted after it.
  assign store_snooped = snoop_lookup & store_waited & (store_tag == snoop_tag);

  // close causes
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : closing
      wire by_marker;
      assign by_marker = marker_valid & (stream_q[i] ? marker_close[1] : marker_close[0]);
      assign close[i] = by_marker | capacity_close[i] | drain_pick[i] | (timeout_tick & ticked_q[i]) | (pending_q[i] & snoop_expired);
    end
  endgenerate

  // Line state changes at the match edge. The store of the next cycle sees a
  // line that this store opened and merges into it, and sees a line closed at
  // this edge (drain pick, marker, capacity) as closed and opens a new one. A
  // marker in the store's own slot closes the store's line too if the store
  // waited for its side bus, the one case in which it is ahead of the marker.
  // A line stays valid, and visible to snoops, until its second beat has left
  // the slice.
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : state
      wire take;
      wire leave;
      assign take = allocate & first_free[i];
      assign leave = drain_free & drain_line[i];

      always @(posedge core_clk) begin
        if (!reset_n) begin
          valid_q[i] <= 1'b0;
          open_q[i] <= 1'b0;
          pending_q[i] <= 1'b0;
          ticked_q[i] <= 1'b0;
          chosen_q[i] <= 1'b0;
        end else if (leave) begin
          valid_q[i] <= 1'b0;
          open_q[i] <= 1'b0;
          pending_q[i] <= 1'b0;
          chosen_q[i] <= 1'b0;
        end else if (take) begin
          valid_q[i] <= 1'b1;
          open_q[i] <= ~store_release & ~(marker_valid & store_waited & (store_stream ? marker_close[1] : marker_close[0]));
          pending_q[i] <= store_snooped;
          ticked_q[i] <= 1'b0;
          chosen_q[i] <= 1'b0;
        end else begin
          if (close[i]) begin
            open_q[i] <= 1'b0;
          end
          if (snoop_hit[i]) begin
            pending_q[i] <= 1'b1;
          end
          if (drain_pick[i]) begin
            chosen_q[i] <= 1'b1;
          end
          if (timeout_tick & open_q[i]) begin
            ticked_q[i] <= 1'b1;
          end
        end
      end

      // The next free entry is loaded with every store, merge or not. It holds
      // no line, and this keeps the merge decision off the tag enables.
      always @(posedge core_clk) begin
        if (store_valid & first_free[i]) begin
          tag_q[39*i +: 39] <= store_tag;
          stream_q[i] <= store_stream;
          epoch_q[3*i +: 3] <= store_epoch;
          release_q[i] <= store_release;
        end
      end
    end
  endgenerate

  // drain candidates
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : candidate
      assign released[i] = stream_q[i] ? released_vector[epoch_q[3*i +: 3]] : released_scalar[epoch_q[3*i +: 3]];
      assign drain_candidate[i] = valid_q[i] & (~open_q[i] | pending_q[i]) & released[i] & ~chosen_q[i] & ~write_busy[i];
    end
  endgenerate

  assign pending = pending_q;
  assign open_scalar = valid_q & open_q & ~stream_q;
  assign open_vector = valid_q & open_q & stream_q;

  // read out the chosen line
  genvar b;
  generate
    for (b = 0; b < 39; b = b + 1) begin : read_tag
      wire [ENTRIES-1:0] column;
      for (i = 0; i < ENTRIES; i = i + 1) begin : bit_of
        assign column[i] = tag_q[39*i+b];
      end
      assign drain_tag[b] = |(drain_line & column);
    end
    for (b = 0; b < 3; b = b + 1) begin : read_epoch
      wire [ENTRIES-1:0] column;
      for (i = 0; i < ENTRIES; i = i + 1) begin : bit_of
        assign column[i] = epoch_q[3*i+b];
      end
      assign drain_epoch[b] = |(drain_line & column);
    end
  endgenerate

  assign drain_stream = |(drain_line & stream_q);
  assign drain_release = |(drain_line & release_q);

  // check allocation
  // The check waits for the first reset edge, since a random start state can break it until then.
  reg reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen && allocate) begin
      assert (|first_free) else $error("wcb_slice_lines: allocation with no free entry");
    end
  end

endmodule
