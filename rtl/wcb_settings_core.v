// Settings register and status report
module wcb_settings_core (
  input         core_clk,
  input         rst_n,
  input         set_req,
  input  [21:0] set_data,
  output        set_ack,
  output        fetch_req,
  output        stat_req,
  output [39:0] stat_data,
  input         stat_ack,
  input         ack_dropped,
  output [5:0]  watermark,
  output [15:0] timeout,
  output        settings_valid
);

  // Synchronize the APB side's handshake lines
  wire set_req_sync;
  wire stat_ack_sync;

  wcb_sync u_set_req_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (set_req),
    .q     (set_req_sync)
  );

  wcb_sync u_stat_ack_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (stat_ack),
    .q     (stat_ack_sync)
  );

  // Take a set on the rise of its request. The APB side loads new data only as
  // its request rises after a whole apb_pclk cycle low, which is longer than the
  // three core_clk cycles from a sampled request to this load, so the load sees
  // the complete old or new set.
  //
  // After a core reset a request that is already high is acknowledged but not
  // taken, because it was loaded before the reset and may be older than an APB
  // reset that has begun since. The set is then fetched afresh, and the APB side
  // loads it from its registers as the fetch request is seen. The synchronizer
  // shows its reset value for two cycles, so the request is judged from the
  // third cycle on.
  reg [1:0]  settle_q;
  reg        armed_q;
  reg        set_ack_q;
  reg        valid_q;
  reg        fetch_q;
  reg [21:0] settings_q;

  wire take = armed_q & set_req_sync & ~set_ack_q;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      settle_q <= 2'd0;
      armed_q <= 1'b0;
      set_ack_q <= 1'b0;
      valid_q <= 1'b0;
      fetch_q <= 1'b0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      armed_q <= armed_q | (settle_q[1] & ~set_req_sync);
      set_ack_q <= set_req_sync;
      valid_q <= valid_q | take;
      fetch_q <= ~(valid_q | take);
    end
  end

  always @(posedge core_clk) begin
    if (take)
      settings_q <= set_data;
  end

  assign set_ack = set_ack_q;
  assign fetch_req = fetch_q;
  assign settings_valid = valid_q;
  assign watermark = settings_q[5:0];
  assign timeout = settings_q[21:6];

  // Count dropped acknowledges, saturating, while the core runs on a set
  reg [15:0] dropped_q;

  always @(posedge core_clk) begin
    if (!rst_n)
      dropped_q <= 16'd0;
    else if (ack_dropped & valid_q & (dropped_q != 16'hffff))
      dropped_q <= dropped_q + 16'd1;
  end

  // Hold the report request low for 32 cycles after a reset. A reset of 4
  // core_clk cycles can fall between the APB side sampling the request and
  // loading the report, which takes up to three apb_pclk cycles (about 29
  // core_clk cycles), so the report register must not change before that.
  reg [4:0] quiet_q;
  reg       quiet_done_q;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      quiet_q <= 5'd0;
      quiet_done_q <= 1'b0;
    end else if (!quiet_done_q) begin
      quiet_q <= quiet_q + 5'd1;
      quiet_done_q <= (quiet_q == 5'd31);
    end
  end

  // Send reports continuously, each loaded as the request rises
  reg        stat_req_q;
  reg [39:0] report_q;

  wire pending = fetch_q | set_req_sync | set_ack_q;
  wire report_start = quiet_done_q & ~stat_req_q & ~stat_ack_sync;

  always @(posedge core_clk) begin
    if (!rst_n)
      stat_req_q <= 1'b0;
    else if (report_start)
      stat_req_q <= 1'b1;
    else if (stat_ack_sync)
      stat_req_q <= 1'b0;
  end

  always @(posedge core_clk) begin
    if (report_start)
      report_q <= {dropped_q, valid_q, pending, settings_q};
  end

  assign stat_req = stat_req_q;
  assign stat_data = report_q;

endmodule
