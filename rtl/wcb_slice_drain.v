// Slice drain select and drain buffer
module wcb_slice_drain #(parameter ENTRIES = 32) (
  input                          core_clk,
  input                          reset_n,
  input                          scan_en,
  input  [2:0]                   slice_id,
  input  [ENTRIES-1:0]           candidate,
  input  [ENTRIES-1:0]           pending,
  input  [ENTRIES-1:0]           open,
  input  [ENTRIES*ENTRIES-1:0]   older,
  input  [38:0]                  line_tag,
  input                          line_stream,
  input  [2:0]                   line_epoch,
  input                          line_release,
  input  [255:0]                 read_data,
  input  [63:0]                  read_valid,
  input                          grant,
  output [ENTRIES-1:0]           pick,
  output [ENTRIES-1:0]           chosen,
  output                         read_enable,
  output                         read_valid_enable,
  output                         read_beat,
  output [4:0]                   read_entry,
  output                         free,
  output                         free_stream,
  output                         dr_req,
  output                         dr_valid,
  output [41:0]                  dr_line,
  output [255:0]                 dr_data,
  output [31:0]                  dr_mask,
  output                         dr_last,
  output                         dr_stream,
  output [2:0]                   dr_epoch,
  output                         dr_release
);

  localparam IDLE  = 3'd0;
  localparam WAIT  = 3'd1;
  localparam READ0 = 3'd2;
  localparam READ1 = 3'd3;
  localparam FULL  = 3'd4;
  localparam SEND1 = 3'd5;

  reg  [2:0]         state_q;
  reg  [ENTRIES-1:0] candidate_q;
  reg  [ENTRIES-1:0] candidate_open_q;
  reg  [ENTRIES-1:0] chosen_q;
  reg                request_q;
  reg                wait_q;
  reg                read_enable_q;
  reg                read_beat_q;
  reg  [4:0]         read_entry_q;

  // The candidates are registered a cycle ahead of the pick, with the open
  // flags of the same cycle. A line that was closed then takes no merge from
  // the cycle before the pick on, and its last merge is in the macros before
  // the read right after the pick. A line that was open (snoop pending) may
  // still take merges up to the pick edge, so its read waits two cycles. No
  // chosen line is in the vector, since a line is only chosen in IDLE and the
  // vector is rebuilt every cycle before the next IDLE.
  wire [ENTRIES-1:0] pending_candidate;
  assign pending_candidate = candidate & pending;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      candidate_q <= {ENTRIES{1'b0}};
    end else if (|pending_candidate) begin
      candidate_q <= pending_candidate;
    end else begin
      candidate_q <= candidate;
    end
  end

  always @(posedge core_clk) begin
    candidate_open_q <= open;
  end

  // Lines of one stream and address open in age order, the older one closed
  // first and written last before the younger opens, so oldest-first keeps
  // their order through every mask.
  wire [ENTRIES-1:0] oldest;
  wire               picked;
  wire               picked_open;
  wire [4:0]         oldest_index;

  wcb_slice_pick #(.ENTRIES(ENTRIES)) u_pick (
    .candidate (candidate_q),
    .older     (older),
    .pick      (oldest)
  );

  wcb_slice_encode #(.ENTRIES(ENTRIES)) u_oldest_index (
    .onehot (oldest),
    .index  (oldest_index)
  );

  assign picked = (state_q == IDLE) & (|candidate_q);
  assign picked_open = |(oldest & candidate_open_q);
  assign pick = (state_q == IDLE) ? oldest : {ENTRIES{1'b0}};

  wire send_first;
  wire send_second;
  assign send_first = (state_q == FULL) & grant;
  assign send_second = state_q == SEND1;

  // The request rises with the first read. The grant comes back through the
  // centre's grant register and this slice's input register, so the buffer is
  // full before the grant is seen.
  always @(posedge core_clk) begin
    if (!reset_n) begin
      state_q <= IDLE;
      chosen_q <= {ENTRIES{1'b0}};
      request_q <= 1'b0;
      wait_q <= 1'b0;
      read_enable_q <= 1'b0;
      read_beat_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (picked) begin
            chosen_q <= oldest;
            read_entry_q <= oldest_index;
            if (picked_open) begin
              state_q <= WAIT;
              wait_q <= 1'b1;
            end else begin
              state_q <= READ0;
              read_enable_q <= 1'b1;
              read_beat_q <= 1'b0;
              request_q <= 1'b1;
            end
          end
        end
        WAIT: begin
          wait_q <= 1'b0;
          if (!wait_q) begin
            state_q <= READ0;
            read_enable_q <= 1'b1;
            read_beat_q <= 1'b0;
            request_q <= 1'b1;
          end
        end
        READ0: begin
          state_q <= READ1;
          read_beat_q <= 1'b1;
        end
        READ1: begin
          state_q <= FULL;
          read_enable_q <= 1'b0;
          read_beat_q <= 1'b0;
        end
        FULL: begin
          if (grant) begin
            state_q <= SEND1;
            request_q <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
          chosen_q <= {ENTRIES{1'b0}};
        end
      endcase
    end
  end

  assign read_enable = read_enable_q;
  assign read_valid_enable = read_enable_q & ~read_beat_q;
  assign read_beat = read_beat_q;
  assign read_entry = read_entry_q;

  // line details
  reg  [41:0] buffer_line;
  reg         buffer_stream;
  reg  [2:0]  buffer_epoch;
  reg         buffer_release;
  wire [2:0]  tag_fold;

  assign tag_fold = line_tag[2:0] ^ line_tag[5:3] ^ line_tag[8:6] ^ line_tag[11:9] ^ line_tag[14:12]
                  ^ line_tag[17:15] ^ line_tag[20:18] ^ line_tag[23:21] ^ line_tag[26:24]
                  ^ line_tag[29:27] ^ line_tag[32:30] ^ line_tag[35:33] ^ line_tag[38:36];

  always @(posedge core_clk) begin
    if (state_q == READ0) begin
      buffer_line <= {line_tag, slice_id ^ tag_fold};
      buffer_stream <= line_stream;
      buffer_epoch <= line_epoch;
      buffer_release <= line_release;
    end
  end

  // Beat 0 is held in the buffer. Beat 1 and the byte-valid word stay in the
  // macro output registers, which hold until the next read, and no read is
  // issued before beat 1 has left.
  wire       buffer_clk;
  reg [255:0] buffer_data;

  wcb_clkgate u_buffer_gate (
    .clk         (core_clk),
    .enable      (state_q == READ1),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always @(posedge buffer_clk) begin
    buffer_data <= read_data;
  end

  // output register
  wire        out_load;
  wire        out_clk;
  reg         out_valid_q;
  reg [41:0]  out_line_q;
  reg [255:0] out_data_q;
  reg [31:0]  out_mask_q;
  reg         out_last_q;
  reg         out_stream_q;
  reg [2:0]   out_epoch_q;
  reg         out_release_q;

  assign out_load = send_first | send_second | out_valid_q | ~reset_n;

  wcb_clkgate u_out_gate (
    .clk         (core_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // drive zeros unless a beat is sent
  always @(posedge out_clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
      out_line_q <= 42'd0;
      out_data_q <= 256'd0;
      out_mask_q <= 32'd0;
      out_last_q <= 1'b0;
      out_stream_q <= 1'b0;
      out_epoch_q <= 3'd0;
      out_release_q <= 1'b0;
    end else if (send_first) begin
      out_valid_q <= 1'b1;
      out_line_q <= buffer_line;
      out_data_q <= buffer_data;
      out_mask_q <= read_valid[31:0];
      out_last_q <= 1'b0;
      out_stream_q <= buffer_stream;
      out_epoch_q <= buffer_epoch;
      out_release_q <= buffer_release;
    end else if (send_second) begin
      out_valid_q <= 1'b1;
      out_line_q <= buffer_line;
      out_data_q <= read_data;
      out_mask_q <= read_valid[63:32];
      out_last_q <= 1'b1;
      out_stream_q <= buffer_stream;
      out_epoch_q <= buffer_epoch;
      out_release_q <= buffer_release;
    end else begin
      out_valid_q <= 1'b0;
      out_line_q <= 42'd0;
      out_data_q <= 256'd0;
      out_mask_q <= 32'd0;
      out_last_q <= 1'b0;
      out_stream_q <= 1'b0;
      out_epoch_q <= 3'd0;
      out_release_q <= 1'b0;
    end
  end

  assign chosen = chosen_q;
  assign free = send_second;
  assign free_stream = buffer_stream;
  assign dr_req = request_q;
  assign dr_valid = out_valid_q;
  assign dr_line = out_line_q;
  assign dr_data = out_data_q;
  assign dr_mask = out_mask_q;
  assign dr_last = out_last_q;
  assign dr_stream = out_stream_q;
  assign dr_epoch = out_epoch_q;
  assign dr_release = out_release_q;

  // check grants
  // The check waits for the first reset edge, since a random start state can break it until then.
  reg reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen && grant) begin
      assert (state_q == FULL) else $error("wcb_slice_drain: dr_grant with no line waiting");
    end
  end

endmodule
