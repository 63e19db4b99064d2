// Input pad of the ring.
module pad_in (
  input  wire  pad,
  output logic core
);

  // Supply pins are joined by the flow.
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (core)
  );
  /* verilator lint_on PINMISSING */

endmodule
