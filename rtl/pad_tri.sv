// 30 mA tri-state output pad of the ring.
module pad_tri (
  input  logic core,
  input  logic enable,
  output wire  pad
);

  // Supply pins are joined by the flow.
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadTriOut30mA u_cell (
    .pad    (pad),
    .c2p    (core),
    .c2p_en (enable)
  );
  /* verilator lint_on PINMISSING */

endmodule
