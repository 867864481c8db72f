// Two-flop synchronizer
module wcb_sync (
  input      clk,
  input      rst_n,
  input      d,
  output     q
);

  reg first;
  reg second;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= d;
      second <= first;
    end
  end

  assign q = second;

endmodule
