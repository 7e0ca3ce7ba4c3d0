// Equivalence point of equiv_make as an assertion: readers take the reference's value
(* techmap_celltype = "$equiv" *)
module equiv_assert (A, B, Y);
  input A;
  input B;
  output Y;

  assign Y = A;

  \$assert #() check (
    .A(A == B),
    .EN(1'b1)
  );
endmodule
