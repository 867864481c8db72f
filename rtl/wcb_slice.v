// Write-combining slice
module wcb_slice #(parameter ENTRIES = 32) (
  input          core_clk,
  input          rst_n,
  input  [2:0]   slice_id,
  input          st_valid,
  input  [38:0]  st_tag,
  input          st_beat,
  input  [255:0] st_data,
  input  [31:0]  st_mask,
  input          st_stream,
  input  [2:0]   st_epoch,
  input          st_release,
  input          st_waited,
  input          mk_valid,
  input  [1:0]   mk_close,
  input          sn_valid,
  input  [41:0]  sn_line,
  input  [7:0]   rel_scalar,
  input  [7:0]   rel_vector,
  input  [5:0]   watermark,
  input  [15:0]  timeout,
  output         dr_req,
  input          dr_grant,
  output         dr_valid,
  output [41:0]  dr_line,
  output [255:0] dr_data,
  output [31:0]  dr_mask,
  output         dr_last,
  output         dr_stream,
  output [2:0]   dr_epoch,
  output         dr_release,
  output         mk_done,
  output         sn_done,
  output         alloc_valid,
  output         alloc_stream,
  output [2:0]   alloc_epoch,
  output [1:0]   credit_scalar,
  output [1:0]   credit_vector,
  input          scan_en,
  input  [2:0]   scan_in,
  output [2:0]   scan_out
);

  // local reset
  reg reset_n_q;
  always @(posedge core_clk) begin
    reset_n_q <= rst_n;
  end

  // input register, control
  reg        in_valid;
  reg        marker_valid_q;
  reg [1:0]  marker_close_q;
  reg        snoop_valid_q;
  reg [7:0]  released_scalar_q;
  reg [7:0]  released_vector_q;
  reg [5:0]  watermark_q;
  reg [15:0] timeout_q;
  reg        grant_q;

  always @(posedge core_clk) begin
    if (!reset_n_q) begin
      in_valid <= 1'b0;
      marker_valid_q <= 1'b0;
      snoop_valid_q <= 1'b0;
      grant_q <= 1'b0;
    end else begin
      in_valid <= st_valid;
      marker_valid_q <= mk_valid;
      snoop_valid_q <= sn_valid;
      grant_q <= dr_grant;
    end
  end

  reg [2:0]  slice_id_q;

  always @(posedge core_clk) begin
    slice_id_q <= slice_id;
    marker_close_q <= mk_close;
    released_scalar_q <= rel_scalar;
    released_vector_q <= rel_vector;
    watermark_q <= watermark;
    timeout_q <= timeout;
  end

  // input register, store
  wire        in_clk;
  reg [38:0]  in_tag;
  reg         in_beat;
  reg [255:0] in_data;
  reg [31:0]  in_mask;
  reg         in_stream;
  reg [2:0]   in_epoch;
  reg         in_release;
  reg         in_waited;

  wcb_clkgate u_in_gate (
    .clk         (core_clk),
    .enable      (st_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always @(posedge in_clk) begin
    in_tag <= st_tag;
    in_beat <= st_beat;
    in_data <= st_data;
    in_mask <= st_mask;
    in_stream <= st_stream;
    in_epoch <= st_epoch;
    in_release <= st_release;
    in_waited <= st_waited;
  end

  // input register, snoop
  wire        snoop_clk;
  reg [41:0]  snoop_line_q;

  wcb_clkgate u_snoop_gate (
    .clk         (core_clk),
    .enable      (sn_valid),
    .test_enable (scan_en),
    .gated_clk   (snoop_clk)
  );

  always @(posedge snoop_clk) begin
    snoop_line_q <= sn_line;
  end

  // hash the snooped line
  wire [2:0] snoop_hash;
  wire       snoop_lookup;
  assign snoop_hash = snoop_line_q[2:0] ^ snoop_line_q[5:3] ^ snoop_line_q[8:6] ^ snoop_line_q[11:9]
                    ^ snoop_line_q[14:12] ^ snoop_line_q[17:15] ^ snoop_line_q[20:18] ^ snoop_line_q[23:21]
                    ^ snoop_line_q[26:24] ^ snoop_line_q[29:27] ^ snoop_line_q[32:30] ^ snoop_line_q[35:33]
                    ^ snoop_line_q[38:36] ^ snoop_line_q[41:39];
  assign snoop_lookup = snoop_valid_q & (snoop_hash == slice_id_q);

  // match and write stage registers
  reg         match_valid;
  reg [4:0]   match_entry;
  reg         match_beat;
  reg         match_first;
  reg [255:0] match_data;
  reg [31:0]  match_mask;
  reg         write_valid;
  reg [4:0]   write_entry;
  reg         write_beat;
  reg [255:0] write_data;
  reg [31:0]  write_mask;
  reg [63:0]  write_valid_data;
  reg [63:0]  write_valid_mask;

  // write-in-flight lines
  wire [ENTRIES-1:0] write_busy;
  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : busy
      assign write_busy[e] = (match_valid & (match_entry == e)) | (write_valid & (write_entry == e));
    end
  endgenerate

  // line array
  wire               merge;
  wire               allocate;
  wire [4:0]         entry;
  wire [ENTRIES-1:0] first_free;
  wire [ENTRIES-1:0] drain_candidate;
  wire [ENTRIES-1:0] pending;
  wire [ENTRIES-1:0] open_scalar;
  wire [ENTRIES-1:0] open_vector;
  wire [ENTRIES-1:0] capacity_close;
  wire [ENTRIES-1:0] drain_pick;
  wire [ENTRIES-1:0] drain_line;
  wire               drain_free;
  wire               free_stream;
  wire               timeout_tick;
  wire               snoop_expired;
  wire [38:0]        line_tag;
  wire               line_stream;
  wire [2:0]         line_epoch;
  wire               line_release;

  wcb_slice_lines #(.ENTRIES(ENTRIES)) u_lines (
    .core_clk        (core_clk),
    .reset_n         (reset_n_q),
    .store_valid     (in_valid),
    .store_tag       (in_tag),
    .store_stream    (in_stream),
    .store_epoch     (in_epoch),
    .store_release   (in_release),
    .store_waited    (in_waited),
    .marker_valid    (marker_valid_q),
    .marker_close    (marker_close_q),
    .snoop_lookup    (snoop_lookup),
    .snoop_tag       (snoop_line_q[41:3]),
    .snoop_expired   (snoop_expired),
    .timeout_tick    (timeout_tick),
    .capacity_close  (capacity_close),
    .drain_pick      (drain_pick),
    .drain_line      (drain_line),
    .drain_free      (drain_free),
    .write_busy      (write_busy),
    .released_scalar (released_scalar_q),
    .released_vector (released_vector_q),
    .merge           (merge),
    .allocate        (allocate),
    .entry           (entry),
    .first_free      (first_free),
    .drain_candidate (drain_candidate),
    .pending         (pending),
    .open_scalar     (open_scalar),
    .open_vector     (open_vector),
    .drain_tag       (line_tag),
    .drain_stream    (line_stream),
    .drain_epoch     (line_epoch),
    .drain_release   (line_release)
  );

  // age order, the next free entry made youngest with every store
  wire [ENTRIES*ENTRIES-1:0] older;

  wcb_slice_age #(.ENTRIES(ENTRIES)) u_age (
    .core_clk (core_clk),
    .youngest (first_free & {ENTRIES{in_valid}}),
    .older    (older)
  );

  // capacity, timeout and snoop
  wcb_slice_ctrl #(.ENTRIES(ENTRIES)) u_ctrl (
    .core_clk       (core_clk),
    .reset_n        (reset_n_q),
    .store_valid    (in_valid),
    .store_stream   (in_stream),
    .allocate       (allocate),
    .free           (drain_free),
    .free_stream    (free_stream),
    .open_scalar    (open_scalar),
    .open_vector    (open_vector),
    .older          (older),
    .watermark      (watermark_q),
    .timeout        (timeout_q),
    .snoop_valid    (snoop_valid_q),
    .pending        (pending),
    .capacity_close (capacity_close),
    .timeout_tick   (timeout_tick),
    .snoop_expired  (snoop_expired),
    .snoop_done     (sn_done)
  );

  // match register
  wire match_clk;

  wcb_clkgate u_match_gate (
    .clk         (core_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always @(posedge core_clk) begin
    if (!reset_n_q) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= merge | allocate;
    end
  end

  always @(posedge match_clk) begin
    match_entry <= entry;
    match_beat <= in_beat;
    match_first <= allocate;
    match_data <= in_data;
    match_mask <= in_mask;
  end

  // write register beside the macros
  wire write_clk;

  wcb_clkgate u_write_gate (
    .clk         (core_clk),
    .enable      (match_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge core_clk) begin
    if (!reset_n_q) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= match_valid;
    end
  end

  // The first store of a line writes the whole byte-valid word, clearing the
  // bytes of the line's previous owner.
  always @(posedge write_clk) begin
    write_entry <= match_entry;
    write_beat <= match_beat;
    write_data <= match_data;
    write_mask <= match_mask;
    write_valid_data <= match_beat ? {match_mask, 32'd0} : {32'd0, match_mask};
    write_valid_mask <= match_first ? {64{1'b1}} : (match_beat ? {match_mask, 32'd0} : {32'd0, match_mask});
  end

  // drain
  wire         read_enable;
  wire         read_valid_enable;
  wire         read_beat;
  wire [4:0]   read_entry;
  wire [255:0] read_data;
  wire [63:0]  read_valid;

  wcb_slice_drain #(.ENTRIES(ENTRIES)) u_drain (
    .core_clk          (core_clk),
    .reset_n           (reset_n_q),
    .scan_en           (scan_en),
    .slice_id          (slice_id_q),
    .candidate         (drain_candidate),
    .pending           (pending),
    .open              (open_scalar | open_vector),
    .older             (older),
    .line_tag          (line_tag),
    .line_stream       (line_stream),
    .line_epoch        (line_epoch),
    .line_release      (line_release),
    .read_data         (read_data),
    .read_valid        (read_valid),
    .grant             (grant_q),
    .pick              (drain_pick),
    .chosen            (drain_line),
    .read_enable       (read_enable),
    .read_valid_enable (read_valid_enable),
    .read_beat         (read_beat),
    .read_entry        (read_entry),
    .free              (drain_free),
    .free_stream       (free_stream),
    .dr_req            (dr_req),
    .dr_valid          (dr_valid),
    .dr_line           (dr_line),
    .dr_data           (dr_data),
    .dr_mask           (dr_mask),
    .dr_last           (dr_last),
    .dr_stream         (dr_stream),
    .dr_epoch          (dr_epoch),
    .dr_release        (dr_release)
  );

  // data macros, bytes 8k to 8k+7 of the beat in macro k
  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : data_macro
      wire [63:0] bit_mask;
      genvar b;
      for (b = 0; b < 8; b = b + 1) begin : byte_mask
        assign bit_mask[8*b +: 8] = {8{write_mask[8*m+b]}};
      end

      wcb_rf64x64 u_data (
        .clk     (core_clk),
        .wr_en   (write_valid),
        .wr_addr ({write_entry, write_beat}),
        .wr_data (write_data[64*m +: 64]),
        .wr_mask (bit_mask),
        .rd_en   (read_enable),
        .rd_addr ({read_entry, read_beat}),
        .rd_data (read_data[64*m +: 64])
      );
    end
  endgenerate

  // byte-valid macro
  wcb_rf64x64 u_valid (
    .clk     (core_clk),
    .wr_en   (write_valid),
    .wr_addr ({1'b0, write_entry}),
    .wr_data (write_valid_data),
    .wr_mask (write_valid_mask),
    .rd_en   (read_valid_enable),
    .rd_addr ({1'b0, read_entry}),
    .rd_data (read_valid)
  );

  // reports to the centre
  reg       alloc_valid_q;
  reg       alloc_stream_q;
  reg [2:0] alloc_epoch_q;
  reg [1:0] credit_scalar_q;
  reg [1:0] credit_vector_q;
  reg       marker_seen_q;
  reg       marker_done_q;
  wire      merge_scalar;
  wire      merge_vector;
  wire      free_scalar;
  wire      free_vector;

  assign merge_scalar = merge & ~in_stream;
  assign merge_vector = merge & in_stream;
  assign free_scalar = drain_free & ~free_stream;
  assign free_vector = drain_free & free_stream;

  // The marker is reported one cycle after the alloc report of a store in its
  // own slot, so the centre never sees them at the same edge.
  always @(posedge core_clk) begin
    if (!reset_n_q) begin
      alloc_valid_q <= 1'b0;
      credit_scalar_q <= 2'd0;
      credit_vector_q <= 2'd0;
      marker_seen_q <= 1'b0;
      marker_done_q <= 1'b0;
    end else begin
      alloc_valid_q <= allocate;
      credit_scalar_q <= {merge_scalar & free_scalar, merge_scalar ^ free_scalar};
      credit_vector_q <= {merge_vector & free_vector, merge_vector ^ free_vector};
      marker_seen_q <= marker_valid_q;
      marker_done_q <= marker_seen_q;
    end
  end

  always @(posedge core_clk) begin
    if (!reset_n_q) begin
      alloc_stream_q <= 1'b0;
      alloc_epoch_q <= 3'd0;
    end else if (allocate) begin
      alloc_stream_q <= in_stream;
      alloc_epoch_q <= in_epoch;
    end
  end

  assign alloc_valid = alloc_valid_q;
  assign alloc_stream = alloc_stream_q;
  assign alloc_epoch = alloc_epoch_q;
  assign credit_scalar = credit_scalar_q;
  assign credit_vector = credit_vector_q;
  assign mk_done = marker_done_q;

  // scan is stitched after synthesis
  assign scan_out = 3'b000;

  // check the fixed store path, input register to write register
  // The check waits for the first reset edge, since a random start state can break it until then.
  // Its own pipeline clears at that edge too, as the write register does.
  reg check_store_q;
  reg check_match_q;
  reg reset_seen = 1'b0;
  always @(posedge core_clk) begin
    check_store_q <= reset_n_q & in_valid;
    check_match_q <= reset_n_q & check_store_q;
    if (!reset_n_q) begin
      reset_seen <= 1'b1;
    end
    if (reset_n_q && reset_seen) begin
      assert (write_valid == check_match_q) else $error("wcb_slice: store not in the write register two cycles after the input register");
    end
  end

endmodule
