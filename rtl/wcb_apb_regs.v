// APB registers and settings transfer
module wcb_apb_regs #(
  parameter ENTRIES = 32
) (
  input         apb_pclk,
  input         rst_n,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  input  [3:0]  apb_pstrb,
  input  [2:0]  apb_pprot,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  output        set_req,
  output [21:0] set_data,
  input         set_ack,
  input         fetch_req,
  input         stat_req,
  input  [39:0] stat_data,
  output        stat_ack
);

  localparam [31:0] ID_VALUE = 32'h5743_4201;
  localparam [5:0]  WATERMARK_RESET = 6'd4;
  localparam [15:0] TIMEOUT_RESET = 16'd1024;

  // Decode the access
  wire address_id = (apb_paddr == 12'h000);
  wire address_watermark = (apb_paddr == 12'h004);
  wire address_timeout = (apb_paddr == 12'h008);
  wire address_status = (apb_paddr == 12'h00c);
  wire address_dropped = (apb_paddr == 12'h010);
  wire address_listed = address_id | address_watermark | address_timeout | address_status | address_dropped;
  wire address_writable = address_watermark | address_timeout;

  wire access = apb_psel & apb_penable & rst_n;
  wire error = ~address_listed | (apb_pwrite & ~address_writable);
  wire write_watermark = access & apb_pwrite & address_watermark;
  wire write_timeout = access & apb_pwrite & address_timeout;

  // Hold the watermark between 1 and ENTRIES
  wire [5:0] watermark_held = (apb_pwdata[5:0] == 6'd0) ? 6'd1 :
                              (apb_pwdata[5:0] > ENTRIES) ? ENTRIES[5:0] : apb_pwdata[5:0];

  reg [5:0]  watermark_q;
  reg [15:0] timeout_q;

  always @(posedge apb_pclk) begin
    if (!rst_n) begin
      watermark_q <= WATERMARK_RESET;
      timeout_q <= TIMEOUT_RESET;
    end else begin
      if (write_watermark & apb_pstrb[0])
        watermark_q <= watermark_held;
      if (write_timeout & apb_pstrb[0])
        timeout_q[7:0] <= apb_pwdata[7:0];
      if (write_timeout & apb_pstrb[1])
        timeout_q[15:8] <= apb_pwdata[15:8];
    end
  end

  // Synchronize the core's handshake lines
  wire set_ack_sync;
  wire fetch_sync;
  wire stat_req_sync;

  wcb_sync u_set_ack_sync (
    .clk   (apb_pclk),
    .rst_n (rst_n),
    .d     (set_ack),
    .q     (set_ack_sync)
  );

  wcb_sync u_fetch_sync (
    .clk   (apb_pclk),
    .rst_n (rst_n),
    .d     (fetch_req),
    .q     (fetch_sync)
  );

  wcb_sync u_stat_req_sync (
    .clk   (apb_pclk),
    .rst_n (rst_n),
    .d     (stat_req),
    .q     (stat_req_sync)
  );

  // Send a set after each write and on the core's fetch request. The transfer
  // register has no reset and loads only as the request rises, once request and
  // acknowledge have both been seen low. An APB reset of 4 cycles holds the
  // request low far longer than the core takes to drop its acknowledge, so the
  // next handshake starts clean. The core loads only on a rise of the request,
  // so it keeps either the old or the new set.
  reg        set_req_q;
  reg        set_dirty_q;
  reg [21:0] set_data_q;

  wire set_idle = ~set_req_q & ~set_ack_sync;
  wire set_start = set_idle & (set_dirty_q | fetch_sync);

  always @(posedge apb_pclk) begin
    if (!rst_n) begin
      set_req_q <= 1'b0;
      set_dirty_q <= 1'b0;
    end else begin
      if (set_start)
        set_req_q <= 1'b1;
      else if (set_ack_sync)
        set_req_q <= 1'b0;
      set_dirty_q <= write_watermark | write_timeout | (set_dirty_q & ~set_start);
    end
  end

  always @(posedge apb_pclk) begin
    if (set_start)
      set_data_q <= {timeout_q, watermark_q};
  end

  assign set_req = set_req_q;
  assign set_data = set_data_q;

  // Take each report on the rise of its request
  reg        stat_ack_q;
  reg [39:0] report_q;

  wire report_take = stat_req_sync & ~stat_ack_q;

  always @(posedge apb_pclk) begin
    if (!rst_n) begin
      stat_ack_q <= 1'b0;
      report_q <= {16'd0, 2'd0, TIMEOUT_RESET, WATERMARK_RESET};
    end else begin
      stat_ack_q <= stat_req_sync;
      if (report_take)
        report_q <= stat_data;
    end
  end

  // Keep the last reported set that the core runs on. Until the core has taken
  // a set after its reset, its report carries a settings register that no reset
  // clears, so reads show the set kept here instead.
  reg [21:0] shown_q;

  always @(posedge apb_pclk) begin
    if (!rst_n)
      shown_q <= {TIMEOUT_RESET, WATERMARK_RESET};
    else if (report_q[23])
      shown_q <= report_q[21:0];
  end

  wire [21:0] settings_read = report_q[23] ? report_q[21:0] : shown_q;

  assign stat_ack = stat_ack_q;

  // Read back the last report. A set that the core has not acknowledged yet
  // counts as pending.
  wire [1:0] status = {report_q[23], report_q[22] | set_req_q | set_dirty_q};
  reg [31:0] read_data;

  always @(*) begin
    read_data = 32'd0;
    if (address_id)
      read_data = ID_VALUE;
    if (address_watermark)
      read_data[5:0] = settings_read[5:0];
    if (address_timeout)
      read_data[15:0] = settings_read[21:6];
    if (address_status)
      read_data[1:0] = status;
    if (address_dropped)
      read_data[15:0] = report_q[39:24];
  end

  assign apb_prdata = (apb_psel & ~apb_pwrite & rst_n) ? read_data : 32'd0;
  assign apb_pready = rst_n;
  assign apb_pslverr = access & error;

endmodule
