// Slice age matrix
module wcb_slice_age #(parameter ENTRIES = 32) (
  input                          core_clk,
  input  [ENTRIES-1:0]           youngest,
  output [ENTRIES*ENTRIES-1:0]   older
);

  genvar i;
  genvar j;

  // Only the upper triangle is stored: bit (i, j) with i < j is set when entry
  // i is older than entry j, and (j, i) reads its inverse. The matrix needs no
  // reset, because the next free entry is made the youngest with every store,
  // so a line's row and column are written when it opens.
  wire [ENTRIES*ENTRIES-1:0] upper;

  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : row
      for (j = 0; j < ENTRIES; j = j + 1) begin : column
        if (i < j) begin : stored
          reg older_q;
          always @(posedge core_clk) begin
            if (youngest[i]) begin
              older_q <= 1'b0;
            end else if (youngest[j]) begin
              older_q <= 1'b1;
            end
          end
          assign upper[i*ENTRIES+j] = older_q;
        end else begin : unused
          assign upper[i*ENTRIES+j] = 1'b0;
        end
      end
    end
  endgenerate

  // expand to the full matrix
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : full_row
      for (j = 0; j < ENTRIES; j = j + 1) begin : full_column
        if (i < j) begin : above
          assign older[i*ENTRIES+j] = upper[i*ENTRIES+j];
        end else if (i > j) begin : below
          assign older[i*ENTRIES+j] = ~upper[j*ENTRIES+i];
        end else begin : diagonal
          assign older[i*ENTRIES+j] = 1'b1;
        end
      end
    end
  endgenerate

endmodule
