// Core supply pad of the ring.
module pad_vdd;

  // The flow connects the supply rings and the bond pad.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadVdd u_cell ();
  /* verilator lint_on PINMISSING */

endmodule
