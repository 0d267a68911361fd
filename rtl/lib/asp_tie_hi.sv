// Tie-high cell
module asp_tie_hi (
  output logic high
);

  TIEHIx1_ASAP7_75t_R u_tie (
    .H(high)
  );

endmodule
