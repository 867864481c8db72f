// Reset synchronizer
module wcb_reset_sync (
  input  clk,
  input  rst_n_in,
  input  scan_mode,
  output rst_n_out
);

  reg first;
  reg second;

  // assert at once, release after two edges
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Scan test drives the reset straight from the pin, so that capture cycles control it.
  assign rst_n_out = scan_mode ? rst_n_in : second;

endmodule
