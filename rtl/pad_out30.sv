// 30 mA output pad of the ring.
module pad_out30 (
  input  logic core,
  output wire  pad
);

  // Supply pins are joined by the flow.
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadOut30mA u_cell (
    .pad (pad),
    .c2p (core)
  );
  /* verilator lint_on PINMISSING */

endmodule
