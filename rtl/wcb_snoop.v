// Snoop controller
module wcb_snoop (
  input            core_clk,
  input            rst_n,
  input            settings_valid,
  input            snp_valid,
  output           snp_ready,
  input  [47:6]    snp_addr,
  input  [3:0]     snp_id,
  output           snoop_valid,
  output [41:0]    snoop_line,
  input  [7:0]     sn_done,
  input  [7:0]     granted_lines,
  input  [7:0]     written_lines,
  output reg       snp_ack_valid,
  output reg [3:0] snp_ack_id
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] LOOKUP = 2'd1;
  localparam [1:0] WRITE = 2'd2;

  reg        snp_ready_q;
  reg        accepted;
  reg [1:0]  state;
  reg [41:0] line;
  reg [3:0]  id;
  reg [7:0]  answered;
  reg [7:0]  sn_done_q;
  reg [7:0]  target;

  wire       accept = snp_valid & snp_ready_q;
  wire [7:0] answered_d = answered | sn_done_q;
  wire       lookup_end = (state == LOOKUP) & (&answered_d);
  wire       write_end = (state == WRITE) & (written_lines == target);

  assign snp_ready = snp_ready_q;
  assign snoop_valid = accepted;
  assign snoop_line = line;

  // capture the snoop
  always @(posedge core_clk) begin
    if (accept) begin
      line <= snp_addr;
      id <= snp_id;
    end
  end

  // register the slice answers at the centre
  always @(posedge core_clk) begin
    if (!rst_n) begin
      sn_done_q <= 8'd0;
    end else begin
      sn_done_q <= sn_done;
    end
  end

  // Wait for all eight answers, then for every line granted by then to finish its last
  // beat on l2w. Lines leave the drain in grant order, so the written count reaches the
  // granted count taken at the last answer without skipping it.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      accepted <= 1'b0;
      answered <= 8'd0;
      target <= 8'd0;
      snp_ready_q <= 1'b0;
      snp_ack_valid <= 1'b0;
      snp_ack_id <= 4'd0;
    end else begin
      accepted <= accept;
      snp_ack_valid <= write_end;
      if (write_end) begin
        snp_ack_id <= id;
      end
      case (state)
        IDLE: begin
          answered <= 8'd0;
          if (accept) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          answered <= answered_d;
          if (lookup_end) begin
            state <= WRITE;
            target <= granted_lines;
          end
        end
        WRITE: begin
          if (write_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      snp_ready_q <= settings_valid & (state == IDLE) & !accept;
    end
  end

  // check the answers
  // The checks wait for the first reset edge, since a random start state can break them until then.
  reg reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert ((state == LOOKUP) || (sn_done_q == 8'd0))
        else $error("snoop: slice answer with no lookup in flight");
      assert (!(state == LOOKUP && (answered & sn_done_q) != 8'd0))
        else $error("snoop: slice answers twice");
    end
  end

endmodule
