// Slice capacity, timeout and snoop control
module wcb_slice_ctrl #(parameter ENTRIES = 32) (
  input                          core_clk,
  input                          reset_n,
  input                          store_valid,
  input                          store_stream,
  input                          allocate,
  input                          free,
  input                          free_stream,
  input  [ENTRIES-1:0]           open_scalar,
  input  [ENTRIES-1:0]           open_vector,
  input  [ENTRIES*ENTRIES-1:0]   older,
  input  [5:0]                   watermark,
  input  [15:0]                  timeout,
  input                          snoop_valid,
  input  [ENTRIES-1:0]           pending,
  output [ENTRIES-1:0]           capacity_close,
  output                         timeout_tick,
  output                         snoop_expired,
  output                         snoop_done
);

  localparam RESERVE = 4;
  localparam CREDIT_LEVEL = 4;
  localparam [7:0] RESERVE_COUNT = RESERVE;
  localparam DRAIN_AHEAD = 14;
  localparam integer CLOSE_LEVEL = ENTRIES - CREDIT_LEVEL - DRAIN_AHEAD;

  // Entries owned per stream. An allocation is counted a cycle late, to keep
  // the counters off the match path, and is held as in flight meanwhile.
  reg [5:0] used_scalar_q;
  reg [5:0] used_vector_q;
  reg       allocated_scalar_q;
  reg       allocated_vector_q;
  wire      free_scalar;
  wire      free_vector;
  assign free_scalar = free & ~free_stream;
  assign free_vector = free & free_stream;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      allocated_scalar_q <= 1'b0;
      allocated_vector_q <= 1'b0;
      used_scalar_q <= 6'd0;
      used_vector_q <= 6'd0;
    end else begin
      allocated_scalar_q <= allocate & ~store_stream;
      allocated_vector_q <= allocate & store_stream;
      used_scalar_q <= used_scalar_q + {5'd0, allocated_scalar_q} - {5'd0, free_scalar};
      used_vector_q <= used_vector_q + {5'd0, allocated_vector_q} - {5'd0, free_vector};
    end
  end

  // Entries are counted as the centre's credits count them, closed lines that
  // wait for the drain included. A stream closes its oldest open line once its
  // free entries fall within DRAIN_AHEAD of the ready level. The margin covers
  // bursts of new lines into one slice, which drains at most one line every
  // five cycles, about ten cycles after the close. Random line addresses need
  // 14 entries to keep ready high. The store in the input register and the
  // line opened at the last edge, which the counts do not hold yet, count as
  // used.
  wire [7:0] claim_scalar;
  wire [7:0] claim_vector;
  wire [7:0] reserve_scalar;
  wire [7:0] reserve_vector;
  wire       short_scalar;
  wire       short_vector;
  wire       short_total;
  assign claim_scalar = {2'd0, used_scalar_q} + {7'd0, allocated_scalar_q} + {7'd0, store_valid & ~store_stream};
  assign claim_vector = {2'd0, used_vector_q} + {7'd0, allocated_vector_q} + {7'd0, store_valid & store_stream};
  assign reserve_scalar = (claim_scalar > RESERVE_COUNT) ? claim_scalar : RESERVE_COUNT;
  assign reserve_vector = (claim_vector > RESERVE_COUNT) ? claim_vector : RESERVE_COUNT;
  assign short_scalar = claim_scalar + reserve_vector > CLOSE_LEVEL[7:0];
  assign short_vector = claim_vector + reserve_scalar > CLOSE_LEVEL[7:0];
  assign short_total = claim_scalar + claim_vector + {2'd0, watermark} >= ENTRIES[7:0];

  // Space capacity closes three cycles apart. The counts fall only when a
  // closed line has drained, so without the gap one shortfall would close a
  // line every cycle until the first entry frees.
  reg [2:0] short_q;
  reg [1:0] holdoff_q;
  wire      closing;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      short_q <= 3'd0;
    end else begin
      short_q <= {short_total, short_vector, short_scalar};
    end
  end

  // pick the oldest open line to close
  wire [ENTRIES-1:0] close_candidate;
  wire [ENTRIES-1:0] close_pick;
  assign close_candidate = holdoff_q != 2'd0 ? {ENTRIES{1'b0}}
                         : ((open_scalar & {ENTRIES{short_q[0] | short_q[2]}}) | (open_vector & {ENTRIES{short_q[1] | short_q[2]}}));

  wcb_slice_pick #(.ENTRIES(ENTRIES)) u_close_pick (
    .candidate (close_candidate),
    .older     (older),
    .pick      (close_pick)
  );

  assign closing = |close_pick;
  assign capacity_close = close_pick;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      holdoff_q <= 2'd0;
    end else if (closing) begin
      holdoff_q <= 2'd3;
    end else if (holdoff_q != 2'd0) begin
      holdoff_q <= holdoff_q - 2'd1;
    end
  end

  // timeout prescaler, counting down from the setting
  // Reload at once when a smaller setting arrives, so that a new timeout takes
  // effect within a cycle and not after the old count has run out.
  reg [15:0] prescale_q;
  reg        tick_q;

  always @(posedge core_clk) begin
    if (!reset_n || timeout == 16'd0) begin
      prescale_q <= 16'd0;
      tick_q <= 1'b0;
    end else if (prescale_q[15:1] == 15'd0 || prescale_q > timeout) begin
      prescale_q <= timeout;
      tick_q <= 1'b1;
    end else begin
      prescale_q <= prescale_q - 16'd1;
      tick_q <= 1'b0;
    end
  end

  assign timeout_tick = tick_q;

  // Count cycles since the snoop lookup. Only one snoop is in flight, so every
  // pending line belongs to it. Stores matched in the 8 cycles after the
  // lookup may still merge into a pending line.
  reg [3:0] snoop_age_q;
  reg       snoop_busy_q;
  reg       snoop_done_q;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      snoop_age_q <= 4'd8;
    end else if (snoop_valid) begin
      snoop_age_q <= 4'd0;
    end else if (!snoop_age_q[3]) begin
      snoop_age_q <= snoop_age_q + 4'd1;
    end
  end

  assign snoop_expired = snoop_age_q[3];

  // answer once every pending line has left
  always @(posedge core_clk) begin
    if (!reset_n) begin
      snoop_busy_q <= 1'b0;
      snoop_done_q <= 1'b0;
    end else if (snoop_valid) begin
      snoop_busy_q <= 1'b1;
      snoop_done_q <= 1'b0;
    end else if (snoop_busy_q && !(|pending)) begin
      snoop_busy_q <= 1'b0;
      snoop_done_q <= 1'b1;
    end else begin
      snoop_done_q <= 1'b0;
    end
  end

  assign snoop_done = snoop_done_q;

  // check entry counts
  // The check waits for the first reset edge, since a random start state can break it until then.
  reg reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen) begin
      assert ({2'd0, used_scalar_q} + {2'd0, used_vector_q} <= ENTRIES[7:0]) else $error("wcb_slice_ctrl: more lines than entries");
    end
  end

endmodule
