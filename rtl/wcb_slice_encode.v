// One-hot to index encoder
module wcb_slice_encode #(parameter ENTRIES = 32) (
  input  [ENTRIES-1:0] onehot,
  output [4:0]         index
);

  genvar b;
  genvar i;

  // OR the entries whose index has bit b set
  generate
    for (b = 0; b < 5; b = b + 1) begin : index_bit
      wire [ENTRIES-1:0] select;
      for (i = 0; i < ENTRIES; i = i + 1) begin : entry
        assign select[i] = ((i >> b) & 1) == 1;
      end
      assign index[b] = |(onehot & select);
    end
  endgenerate

endmodule
