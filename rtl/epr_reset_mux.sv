// Test-mode reset multiplexer built from one kit cell, so that synthesis never merges the raw reset into the
// released one. With select held at 0 the raw reset on reset1 is structurally cut off from the output, which is
// what the functional modes' case analysis and the crossing check rely on.
module epr_reset_mux (
  input  logic reset0,
  input  logic reset1,
  input  logic select,
  output logic reset
);

  sg13g2_mux2_1 u_mux (
    .A0 (reset0),
    .A1 (reset1),
    .S  (select),
    .X  (reset)
  );

endmodule
