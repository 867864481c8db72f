// Drain bus join
module wcb_drain_join (
  input  [336:0] near,
  input  [336:0] far,
  output [336:0] joined
);

  // Instantiate each bit's OR as a cell, so that synthesis keeps each join
  // apart from the next and placement can put it in its channel
  genvar i;
  generate
    for (i = 0; i < 337; i = i + 1) begin : bit_or
      OR2x2_ASAP7_75t_R u_or (
        .A (near[i]),
        .B (far[i]),
        .Y (joined[i])
      );
    end
  endgenerate

endmodule
