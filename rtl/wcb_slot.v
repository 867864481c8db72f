// Side bus slot register
module wcb_slot (
  input              core_clk,
  input              rst_n,
  input              scan_en,
  input              store_valid,
  input  [1:0]       store_slice,
  input  [38:0]      store_tag,
  input              store_beat,
  input  [255:0]     store_data,
  input  [31:0]      store_mask,
  input              store_stream,
  input  [2:0]       store_epoch,
  input              store_release,
  input              store_waited,
  input              marker_valid,
  input  [1:0]       marker_close,
  input              snoop_valid,
  input  [41:0]      snoop_line,
  output reg [3:0]   st_valid,
  output reg [38:0]  st_tag,
  output reg         st_beat,
  output reg [255:0] st_data,
  output reg [31:0]  st_mask,
  output reg         st_stream,
  output reg [2:0]   st_epoch,
  output reg         st_release,
  output reg         st_waited,
  output reg         mk_valid,
  output reg [1:0]   mk_close,
  output reg         sn_valid,
  output reg [41:0]  sn_line
);

  // gate the store fields, loaded only with a store
  wire store_clk;

  wcb_clkgate u_store_gate (
    .clk         (core_clk),
    .enable      (store_valid),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always @(posedge store_clk) begin
    st_tag <= store_tag;
    st_beat <= store_beat;
    st_data <= store_data;
    st_mask <= store_mask;
    st_stream <= store_stream;
    st_epoch <= store_epoch;
    st_release <= store_release;
    st_waited <= store_waited;
  end

  // decode the slice select
  always @(posedge core_clk) begin
    if (!rst_n) begin
      st_valid <= 4'b0000;
      mk_valid <= 1'b0;
      mk_close <= 2'b00;
      sn_valid <= 1'b0;
    end else begin
      st_valid[0] <= store_valid & (store_slice == 2'd0);
      st_valid[1] <= store_valid & (store_slice == 2'd1);
      st_valid[2] <= store_valid & (store_slice == 2'd2);
      st_valid[3] <= store_valid & (store_slice == 2'd3);
      mk_valid <= marker_valid;
      mk_close <= marker_close;
      sn_valid <= snoop_valid;
    end
  end

  // hold the snoop line
  always @(posedge core_clk) begin
    if (snoop_valid) begin
      sn_line <= snoop_line;
    end
  end

endmodule
