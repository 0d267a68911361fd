// Tie-low cell
module asp_tie_lo (
  output logic low
);

  TIELOx1_ASAP7_75t_R u_tie (
    .L(low)
  );

endmodule
