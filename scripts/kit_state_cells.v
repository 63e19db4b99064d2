`timescale 1ns/10ps

// SEQUENTIAL
// Flops update with nonblocking assignments, so that in a zero-delay netlist a
// flop behind a gated clock takes the old value of the flop ahead of it.
// Latches are transparent at once. That is right for the clock gates, whose
// latch opens on the falling edge, but a flop clocked on the edge that opens
// a latch would take the latch's new value.
module ihp_dff_r (output reg q, input v, input clk, input d, input r, input xcr);
  always @(posedge clk or posedge r)
    if (r)
      q <= 1'b0;
    else
      q <= d;
endmodule

module ihp_dff_sr_1 (output reg q, input v, input clk, input d, input s, input r, input xcr);
  always @(posedge clk or posedge s or posedge r)
    if (s)
      q <= 1'b1;
    else if (r)
      q <= 1'b0;
    else
      q <= d;
endmodule

module ihp_latch (output reg q, input v, input clk, input d);
  always_latch
    if (clk)
      q = d;
endmodule

module ihp_latch_r (output reg q, input v, input clk, input d, input r);
  always_latch
    if (r)
      q = 1'b0;
    else if (clk)
      q = d;
endmodule

// COMBINATIONAL
module ihp_mux2 (output z, input a, input b, input s);
  assign z = s ? b : a;
endmodule

module ihp_mux4 (output z, input a, input b, input c, input d, input s0, input s1);
  assign z = s1 ? (s0 ? d : c) : (s0 ? b : a);
endmodule
