// Oldest candidate pick
module wcb_slice_pick #(parameter ENTRIES = 32) (
  input  [ENTRIES-1:0]           candidate,
  input  [ENTRIES*ENTRIES-1:0]   older,
  output [ENTRIES-1:0]           pick
);

  genvar i;
  genvar j;

  // keep a candidate older than every other candidate
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : row
      wire [ENTRIES-1:0] beaten;
      for (j = 0; j < ENTRIES; j = j + 1) begin : column
        assign beaten[j] = candidate[j] & ~older[i*ENTRIES+j];
      end
      assign pick[i] = candidate[i] & ~(|beaten);
    end
  endgenerate

endmodule
