// Kit cells of the top's RTL, for the slice bench

// The slice's own bench has the rest of the top as plain RTL around the
// slice, so the kit's OR2 in the drain joins needs a model here; the top's
// bench takes it from the kit.
module OR2x2_ASAP7_75t_R (
  output Y,
  input  A,
  input  B
);

  assign Y = A | B;

endmodule
