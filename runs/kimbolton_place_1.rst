Chip placement: forwarded interfaces and scan chains
====================================================

The first chip placement read the DAC and science outputs 4.2 to 4.9 ns
short and left the chip's own flops off every scan chain. This run places
the forwarded interfaces at their pads and stitches the four chains.

Forwarded interfaces
--------------------

With ideal clocks the forwarded clocks leave out the divider and the pad,
so the first figures said nothing. With the generated clocks propagated
from an ideal ``clk`` the DAC bus still missed by 0.74 ns:

.. code-block:: text

   0.306    7.579 ^ dac_load_out_reg/Q (sg13g2_dfrbpq_2)
   0.147    7.726 ^ rebuffer1512/X (sg13g2_buf_16)
   0.196    7.922 ^ wire1341/X (sg13g2_buf_16)
   4.549   12.471 ^ u_pad_dac_load.u_cell/pad (sg13g2_IOPadOut30mA)
          -0.740   slack (VIOLATED)

Global placement had put the output flops anywhere along the north band, up
to 1,100 um from their pads, and repair had buffered the wires. Synthesis
had also merged the ``dac_load`` and ``row_advance`` flops, which are equal
in the RTL, so one flop drove two pads 1,260 um apart. The science flops sat
500 um from their pads by the science SRAM.

The fix is in ``flow/kimbolton/place.tcl``. Before global placement the
merged flop is copied for ``row_advance``, and every output flop, the
science output muxes and each divider flop with its clock buffer are fixed
in the row beside their own pads:

.. code-block:: text

   copied dac_load_out_reg for row_advance
   port dac_clk: u_dac_out.u_dac_clk_buf u_dac_out.clock_divider_reg fixed next to u_pad_dac_clk.u_cell
   port sci_data[0]: _09515_ {sci_data_functional\[0\]_reg} fixed next to u_pad_sci_data0.u_cell

The pads were already matched (30 mA for data and clock on both
interfaces), and the constraints agree with the interface specification.
The clocks of each interface come from the clock tree stage (Chip clock
tree, first run), which gives the final margins.

Scan chains
-----------

The synchronizer flops are kept plain at the scan swap, and the chip's
other 1,559 flops are stitched after global placement. Each chain takes a
quarter of the receiver flops at the west pads, then flops of the core
clock, the frame writer's gated clock and the SPI clock, in that order, so
that no chain passes from the receiver clock to the SPI clock. A lockup
latch goes at each change of branch and ahead of each partition, and each
scan input has four delay cells for shift hold.

.. code-block:: text

   scan chain 0: 390 chip flops and 2 lockup latches from scan_in[0] into u_pair0/scan_in[0], 1206 flops in all
   scan chain 3: 390 chip flops and 4 lockup latches from scan_in[3] into u_pair1/scan_in[1], 1205 flops in all
   floorplan check: kimbolton place: all targets met

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - DAC setup, generated clocks propagated, ideal ``clk``
     - -0.74 ns
     - -0.39 ns
   * - science setup, same
     - -0.93 ns
     - -0.55 ns
   * - ``clk`` setup at placement, ideal clocks
     - -0.04 ns
     - -0.95 ns
   * - cells after placement
     - 10,904
     - 11,023
   * - scan chains (flops, partition chain included)
     - none at the chip
     - 1,206, 1,205, 1,205, 1,205
   * - early sign-off
     - not run
     - PARTIAL, 4 checks passed

The remaining miss of the forwarded ports here is the divider's own
clock-to-output and buffer, which an ideal ``clk`` leaves out. The worst
``clk`` path at placement is now the half-cycle path from the last lockup
latch into ``u_pair0/scan_in[0]``, which the partition's placed view times
without its insertion delay. After the tree it has 0.45 ns at the slow
corner.

Not checked: the chains are not flushed in simulation yet, and global
placement still leaves 84 cells on macro keep-outs (97 without the fixed
interface cells), which legalisation clears. The top was resynthesized from
the RTL of the testbench commit for this run, while the partition views are
from the partition's earlier placement.
