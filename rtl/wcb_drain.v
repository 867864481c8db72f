// Drain arbiter and L2 write port
module wcb_drain (
  input          core_clk,
  input          rst_n,
  input          scan_en,
  input  [7:0]   dr_req,
  output [7:0]   dr_grant,
  input          west_valid,
  input  [41:0]  west_line,
  input  [255:0] west_data,
  input  [31:0]  west_mask,
  input          west_last,
  input          west_stream,
  input  [2:0]   west_epoch,
  input          west_release,
  input          east_valid,
  input  [41:0]  east_line,
  input  [255:0] east_data,
  input  [31:0]  east_mask,
  input          east_last,
  input          east_stream,
  input  [2:0]   east_epoch,
  input          east_release,
  output         l2w_valid,
  input          l2w_ready,
  output [41:0]  l2w_addr,
  output         l2w_last,
  output [255:0] l2w_data,
  output [31:0]  l2w_mask,
  output [5:0]   l2w_id,
  input          l2b_valid,
  input  [5:0]   l2b_id,
  output         ack_valid,
  output         ack_stream,
  output [2:0]   ack_epoch,
  output         ack_release,
  output         ack_dropped,
  output [7:0]   granted_lines,
  output [7:0]   written_lines
);

  // Grant latency: a grant registered at edge t puts beat 0 in the centre's
  // input register at t+3 and beat 1 at t+4. A beat holds its credit until its
  // l2w transfer (t+5 and t+6 at the earliest), and the arbiter sees the return
  // one cycle later. With a grant every two cycles, five beats are still held
  // when the next grant is decided, so 7 credits keep one beat per cycle: the
  // output register and a skid buffer of 6 beats.
  localparam DEPTH = 6;
  localparam CREDITS = 7;
  localparam BEAT = 336;
  localparam WORD = 337;

  function [2:0] lowest8;
    input [7:0] bits;
    begin
      casez (bits)
        8'b???????1: lowest8 = 3'd0;
        8'b??????10: lowest8 = 3'd1;
        8'b?????100: lowest8 = 3'd2;
        8'b????1000: lowest8 = 3'd3;
        8'b???10000: lowest8 = 3'd4;
        8'b??100000: lowest8 = 3'd5;
        8'b?1000000: lowest8 = 3'd6;
        default: lowest8 = 3'd7;
      endcase
    end
  endfunction

  function [2:0] skid_next;
    input [2:0] pointer;
    begin
      skid_next = (pointer == DEPTH - 1) ? 3'd0 : pointer + 3'd1;
    end
  endfunction

  reg [7:0]  grant_q;
  reg [7:0]  grant_d1;
  reg [7:0]  grant_d2;
  reg [7:0]  upper_q;
  reg [2:0]  credits_q;
  reg [5:0]  next_id_q;
  reg        id_ok_q;
  reg [63:0] free_q;
  reg [63:0] waiting_q;

  // Pick the next slice after the last one granted. A slice clears dr_req
  // within two edges of registering its grant, so its request is ignored for
  // the three grant decisions after its own.
  wire [7:0] req_open = dr_req & ~(grant_q | grant_d1 | grant_d2);
  wire [7:0] req_upper = req_open & upper_q;
  wire [7:0] pick_upper = req_upper & (~req_upper + 8'd1);
  wire [7:0] pick_any = req_open & (~req_open + 8'd1);
  wire [7:0] pick = (|req_upper) ? pick_upper : pick_any;

  // Grant at most every other cycle, so that at most one beat arrives per cycle
  wire grant_now = (|req_open) & ~(|grant_q) & (credits_q >= 3'd2) & id_ok_q;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      grant_q <= 8'd0;
      grant_d1 <= 8'd0;
      grant_d2 <= 8'd0;
      upper_q <= 8'hff;
    end else begin
      grant_q <= grant_now ? pick : 8'd0;
      grant_d1 <= grant_q;
      grant_d2 <= grant_d1;
      if (grant_now)
        upper_q <= ~(pick | (pick - 8'd1));
    end
  end

  assign dr_grant = grant_q;

  // Carry the write id to the arrival of the line
  reg [5:0] grant_id_q;
  reg [5:0] id_d1;
  reg [5:0] id_d2;
  reg [5:0] arrive_id_q;
  reg       granted_d1;
  reg       granted_d2;
  reg       expect_first_q;
  reg       expect_last_q;

  always @(posedge core_clk) begin
    if (grant_now)
      grant_id_q <= next_id_q;
    id_d1 <= grant_id_q;
    id_d2 <= id_d1;
    if (granted_d2)
      arrive_id_q <= id_d2;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      granted_d1 <= 1'b0;
      granted_d2 <= 1'b0;
      expect_first_q <= 1'b0;
      expect_last_q <= 1'b0;
    end else begin
      granted_d1 <= |grant_q;
      granted_d2 <= granted_d1;
      expect_first_q <= granted_d2;
      expect_last_q <= expect_first_q;
    end
  end

  // Register the OR-buses at the centre. The two sides are joined ahead of one
  // input register, which is exact because a bus is all zeros unless it sends,
  // and grants two cycles apart never make both sides send in one cycle.
  reg             in_valid_q;
  reg [BEAT-1:0]  in_beat_q;
  wire            in_clk;

  wire bus_valid = west_valid | east_valid;

  always @(posedge core_clk) begin
    if (!rst_n)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= bus_valid;
  end

  wcb_clkgate u_in_gate (
    .clk         (core_clk),
    .enable      (bus_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always @(posedge in_clk) begin
    in_beat_q <= {west_line | east_line, west_data | east_data, west_mask | east_mask, west_last | east_last,
                  west_stream | east_stream, west_epoch | east_epoch, west_release | east_release};
  end

  wire            in_valid = in_valid_q;
  wire [BEAT-1:0] in_beat = in_beat_q;
  wire [41:0]     in_line = in_beat[335:294];
  wire [255:0]    in_data = in_beat[293:38];
  wire [31:0]     in_mask = in_beat[37:6];
  wire            in_last = in_beat[5];
  wire [4:0]      in_info = in_beat[4:0];
  wire [WORD-1:0] in_word = {in_line, in_data, in_mask, in_last, arrive_id_q};

  // Keep stream, epoch and release per write id for the tracker
  reg [4:0] line_info_q [0:63];

  always @(posedge core_clk) begin
    if (in_valid & ~in_last)
      line_info_q[arrive_id_q] <= in_info;
  end

  // Skid buffer and output register
  reg [2:0]        count_q;
  reg [2:0]        read_q;
  reg [2:0]        write_q;
  reg              out_valid_q;
  reg [WORD-1:0]   out_word_q;
  wire [WORD-1:0]  out_word;
  wire [DEPTH*WORD-1:0] skid_words;
  wire             out_clk;

  wire out_take = out_valid_q & l2w_ready;
  wire out_open = ~out_valid_q | l2w_ready;
  wire skid_empty = (count_q == 3'd0);
  wire pop = out_open & ~skid_empty;
  wire push = in_valid & ~(out_open & skid_empty);
  wire load_out = out_open & (in_valid | ~skid_empty);

  // The checks wait for the first reset edge, since a random start state can break them until then.
  reg reset_seen = 1'b0;

  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : skid
      reg [WORD-1:0] word_q;
      wire           entry_clk;

      wcb_clkgate u_gate (
        .clk         (core_clk),
        .enable      (push & (write_q == k)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word_q <= in_word;
      end

      assign skid_words[k*WORD +: WORD] = word_q;
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!rst_n) begin
      count_q <= 3'd0;
      read_q <= 3'd0;
      write_q <= 3'd0;
      out_valid_q <= 1'b0;
    end else begin
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
      if (pop)
        read_q <= skid_next(read_q);
      if (push)
        write_q <= skid_next(write_q);
      if (out_open)
        out_valid_q <= in_valid | ~skid_empty;
    end
  end

  // Decode the next cycle's source of the output register, the head entry or
  // the input register, once for an output register that opens and once for
  // one that stalls. l2w_ready arrives late in the cycle, so it picks between
  // the two last.
  wire           empty_open = skid_empty | ((count_q == 3'd1) & ~in_valid);
  wire           empty_stall = skid_empty & ~in_valid;
  wire [2:0]     read_open = skid_empty ? read_q : skid_next(read_q);
  wire [DEPTH:0] source_open;
  wire [DEPTH:0] source_stall;

  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : source
      assign source_open[k] = ~empty_open & (read_open == k);
      assign source_stall[k] = ~empty_stall & (read_q == k);
    end
  endgenerate

  assign source_open[DEPTH] = empty_open;
  assign source_stall[DEPTH] = empty_stall;

  wire [DEPTH:0] source_next = out_open ? source_open : source_stall;

  // Select the output word per group of bits from a registered one-hot source.
  // Each group keeps its own copy of the source register, so that no select
  // net drives more than a group's width of gates. The copies are marked keep
  // because synthesis would otherwise merge registers with equal inputs.
  localparam GROUP = 16;
  localparam GROUPS = (WORD + GROUP - 1) / GROUP;

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : part
      localparam BASE = g * GROUP;
      localparam WIDTH = (WORD - BASE < GROUP) ? WORD - BASE : GROUP;
      reg [DEPTH:0]   source_q;
      reg [WIDTH-1:0] bits;
      integer         e;

      (* keep *)
      always @(posedge core_clk) begin
        if (!rst_n)
          source_q <= {1'b1, {DEPTH{1'b0}}};
        else
          source_q <= source_next;
      end

      always @(*) begin
        bits = {WIDTH{source_q[DEPTH]}} & in_word[BASE +: WIDTH];
        for (e = 0; e < DEPTH; e = e + 1)
          bits = bits | ({WIDTH{source_q[e]}} & skid_words[e*WORD + BASE +: WIDTH]);
      end

      assign out_word[BASE +: WIDTH] = bits;

      // Check each copy against the pointers it was decoded from
      always @(posedge core_clk) begin
        if (rst_n && reset_seen) begin
          if (skid_empty)
            assert (source_q == {1'b1, {DEPTH{1'b0}}}) else $error("wcb_drain: output source %0d not the input", g);
          else
            assert (source_q == ({{DEPTH{1'b0}}, 1'b1} << read_q)) else $error("wcb_drain: output source %0d not the head", g);
        end
      end
    end
  endgenerate

  wcb_clkgate u_out_gate (
    .clk         (core_clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_word_q <= out_word;
  end

  // Keep the last-beat flag known from reset, since it qualifies the beat
  reg out_last_q;

  always @(posedge core_clk) begin
    if (!rst_n)
      out_last_q <= 1'b0;
    else if (load_out)
      out_last_q <= out_word[6];
  end

  assign l2w_valid = out_valid_q;
  assign l2w_addr = out_word_q[336:295];
  assign l2w_data = out_word_q[294:39];
  assign l2w_mask = out_word_q[38:7];
  assign l2w_last = out_last_q;
  assign l2w_id = out_word_q[5:0];

  // Count credits for beats granted and not yet written
  always @(posedge core_clk) begin
    if (!rst_n)
      credits_q <= CREDITS[2:0];
    else
      credits_q <= credits_q - (grant_now ? 3'd2 : 3'd0) + {2'd0, out_take};
  end

  // Register the acknowledge at the pins
  reg       l2b_valid_q;
  reg [5:0] l2b_id_q;

  always @(posedge core_clk) begin
    if (!rst_n)
      l2b_valid_q <= 1'b0;
    else
      l2b_valid_q <= l2b_valid;
    l2b_id_q <= l2b_id;
  end

  // Track each write id: free, granted, or written and awaiting its acknowledge
  // An acknowledge sampled at the edge of its line's last beat came too early
  // and is dropped, so the id waits for its own acknowledge.
  reg       done_q;
  reg [5:0] done_id_q;

  wire last_done = out_take & l2w_last;
  wire ack_early = done_q & (done_id_q == l2b_id_q);
  wire ack_hit = l2b_valid_q & waiting_q[l2b_id_q] & ~ack_early;

  always @(posedge core_clk) begin
    if (!rst_n)
      done_q <= 1'b0;
    else
      done_q <= last_done;
    done_id_q <= l2w_id;
  end

  // Decode the ids only when they are used, because an idle id is unknown
  wire [63:0] id_granted = grant_now ? (64'd1 << next_id_q) : 64'd0;
  wire [63:0] id_written = last_done ? (64'd1 << l2w_id) : 64'd0;
  wire [63:0] id_acked = ack_hit ? (64'd1 << l2b_id_q) : 64'd0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      free_q <= {64{1'b1}};
      waiting_q <= 64'd0;
    end else begin
      free_q <= (free_q & ~id_granted) | id_acked;
      waiting_q <= (waiting_q | id_written) & ~id_acked;
    end
  end

  // Find the lowest free id a cycle ahead of its grant
  wire [7:0] group_free;
  wire [2:0] group_pick;
  wire [7:0] group_bits;

  generate
    for (k = 0; k < 8; k = k + 1) begin : group
      assign group_free[k] = |free_q[k*8 +: 8];
    end
  endgenerate

  assign group_pick = lowest8(group_free);
  assign group_bits = free_q[group_pick*8 +: 8];

  always @(posedge core_clk) begin
    if (!rst_n) begin
      next_id_q <= 6'd0;
      id_ok_q <= 1'b0;
    end else begin
      next_id_q <= {group_pick, lowest8(group_bits)};
      id_ok_q <= |group_free;
    end
  end

  // Report acknowledges to the tracker
  reg       ack_valid_q;
  reg       ack_dropped_q;
  reg [4:0] ack_info_q;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
      ack_dropped_q <= 1'b0;
    end else begin
      ack_valid_q <= ack_hit;
      ack_dropped_q <= l2b_valid_q & ~ack_hit;
    end
    if (ack_hit)
      ack_info_q <= line_info_q[l2b_id_q];
  end

  assign ack_valid = ack_valid_q;
  assign ack_stream = ack_info_q[4];
  assign ack_epoch = ack_info_q[3:1];
  assign ack_release = ack_info_q[0];
  assign ack_dropped = ack_dropped_q;

  // Count lines for the snoop controller
  reg [7:0] granted_q;
  reg [7:0] written_q;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      granted_q <= 8'd0;
      written_q <= 8'd0;
    end else begin
      granted_q <= granted_q + {7'd0, grant_now};
      written_q <= written_q + {7'd0, last_done};
    end
  end

  assign granted_lines = granted_q;
  assign written_lines = written_q;

  // Check the invariants of ids, arrivals and the skid buffer
  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      if (grant_now)
        assert (free_q[next_id_q]) else $error("wcb_drain: write id %0d issued twice", next_id_q);
      if (push)
        assert (count_q < DEPTH || pop) else $error("wcb_drain: skid buffer overflow");
      assert (!(west_valid & east_valid)) else $error("wcb_drain: beats from both sides in one cycle");
      assert (in_valid == (expect_first_q | expect_last_q)) else $error("wcb_drain: beat arrived out of its grant slot");
      if (in_valid)
        assert (in_last == expect_last_q) else $error("wcb_drain: dr_last does not match the beat order");
      if (last_done)
        assert (!free_q[l2w_id] && !waiting_q[l2w_id]) else $error("wcb_drain: line %0d written twice", l2w_id);
    end
  end

endmodule
