// I/O supply pad of the ring.
module pad_iovdd;

  // The flow connects the supply rings and the bond pad.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadIOVdd u_cell ();
  /* verilator lint_on PINMISSING */

endmodule
