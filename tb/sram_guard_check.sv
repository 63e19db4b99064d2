`timescale 1ns/1ps

module sram_guard_check (
  input logic clk,
  input logic rst_n,       // chip pin, a change under reset is not judged
  input logic test_mode,   // chip pin
  input logic men,
  input logic bist_en,
  input logic bist_men
);

  // The pins are sampled at the falling clock, which gives the values that the
  // macro takes at the next rising edge in a zero-delay netlist as well.
  string  name;
  longint samples = 0;
  int     changes = 0;
  int     failures = 0;
  longint test_samples = 0;
  int     test_accesses = 0;
  logic   en_before = 1'b0;
  logic   idle_before = 1'b1;
  logic   after_due = 1'b0;
  logic   idle;
  string  enables;

  initial name = $sformatf("%m");

  function automatic void fail(string what);
    failures++;
    if (failures <= 10)
      $display("MACRO PIN FAIL %s guard: %s at %0.3f ns", name, what, $realtime);
  endfunction

  always @(negedge clk) begin
    idle = !men && !bist_men;
    if (after_due && !idle)
      fail($sformatf("enable high the cycle after BIST_EN went to %b", en_before));
    after_due = 1'b0;
    if (samples > 0 && bist_en != en_before && rst_n) begin
      changes++;
      if (!idle_before)
        fail($sformatf("enable high the cycle before BIST_EN went to %b", bist_en));
      if (!idle)
        fail($sformatf("enable high as BIST_EN went to %b", bist_en));
      after_due = 1'b1;
    end

    // Both enables are judged whatever BIST_EN selects, since the chains can
    // load BIST_EN with either value in shift and in any capture.
    if (samples > 0 && test_mode) begin
      test_samples++;
      if (men || bist_men) begin
        test_accesses++;
        if (men && bist_men)
          enables = "MEN and BIST_MEN";
        else if (men)
          enables = "MEN";
        else
          enables = "BIST_MEN";
        if (test_accesses <= 3)
          $display("MACRO PIN FAIL %s test_mode: %s high in test mode at %0.3f ns", name, enables, $realtime);
      end
    end

    en_before = bist_en;
    idle_before = idle;
    samples++;
  end

  final begin
    $display("MACRO PIN CHECKED %s guard: %0d edges, %0d BIST_EN changes, %0d failures",
             name, samples, changes, failures);
    $display("MACRO PIN TEST MODE %s guard: %0d edges in test mode, %0d accesses",
             name, test_samples, test_accesses);
  end

endmodule
