Chip clock tree, first run
==========================

This is the first clock tree of the chip (``make kimbolton-cts``). It had
to answer two questions from placement: what the forwarded interfaces keep
once their clocks are real, and whether the 2.4 ns hold miss into the frame
writer is real.

Hold into the frame writer
--------------------------

At placement the worst hold path started at a partition:

.. code-block:: text

   0.000    0.000 ^ u_pair0/clk (lane_pair)
  -2.475   -2.475 v u_pair0/sci_word_even[15] (lane_pair)
          -2.413   slack (VIOLATED)

The partition's view gives its clock-to-output less the insertion delay of
its own tree, and adds that insertion only when the clock is propagated. With
ideal clocks the miss is an artefact. Once the tree is built the path holds
(+0.13 ns at the fast corner with views written from the partition's clock
tree stage).

Tree
----

The first tree, with the partition's settings and only the SRAMs taken off
it, reached the registers at 3.0 ns on average. The tree builder put the
partitions and the frame writer's gate on a separate macro tree, so the
partitions' clock pins came up to 0.8 ns after the registers and the gated
registers 1.3 ns late. The DAC flops spread over 0.75 ns, which left the DAC
bus between -0.32 and +0.31 ns, and the science SRAM, hung on the root,
came 1.6 ns early. ``flow/kimbolton/clock.tcl`` now:

- puts a ``sg13g2_buf_16`` beside the clock pad, which drove the whole trunk
  with a 1 ns edge
- builds the tree with clusters of up to 100 um and a buffer every 200 um
  (mean insertion 2.4 ns, 190 fewer buffers than at 60 and 100 um)
- moves the frame writer's gate to the centre of its registers and taps it
  from the root, since its own tree is deep
- hangs each forwarded interface on a small tree of its own at the mean
  arrival
- taps each SRAM 0.7 ns ahead of the registers within 150 um
- taps each partition ahead by the longest clock tree path of its slow view

.. code-block:: text

   tree: 1033 registers, mean arrival 2.433 ns
   gate u_frame_writer.u_clock_gate.u_cell from clock_root, 140 registers at 2.993 ns
   forwarded flops on the top side from clknet_2_2_0_clock_root_regs: 2.420 to 2.464 ns
   forwarded flops on the right side from clknet_2_0_1_clock_root_regs: 2.437 to 2.452 ns
   sram u_code_store.u_code_ram.u_macro from clknet_1_0_0_clock_root_regs, 0.672 ns ahead of 35 registers
   sram u_frame_writer.u_sci_ram.u_macro from clknet_2_2_1_clock_root_regs, 0.686 ns ahead of 39 registers
   WARNING: u_pair0 needs its clock 7.98607 ns ahead of the registers, more than the tree can give

Results
-------

Figures are on placement parasitics, each corner in a session of its own,
since a session with both corners reads the forwarded ports 3.5 ns short
(slow data against a fast generated clock).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``clk`` setup
     - DAC setup
     - science setup
     - hold
   * - func and bist, slow
     - +0.006 ns (``u_code_store.macro_addr[4]_reg``)
     - +0.29 ns
     - +0.69 ns
     - +0.05 ns (``u_code_ram`` A_DIN)
   * - func and bist, fast
     - +1.98 ns (``u_pair1/scan_in[0]``)
     - +0.42 ns
     - +0.57 ns
     - +0.03 ns
   * - scan, slow
     - +13.6 ns
     -
     -
     - -2.30 ns, 20 endpoints
   * - scan, fast
     - +17.1 ns
     -
     -
     - -1.40 ns, 97 endpoints

Setup TNS is 0 in every mode. The registers on the main tree and behind the
gate lie between 2.50 and 3.50 ns (5th to last percentile at the slow
corner), which is still a wide spread for a 7.27 ns clock.

Open
----

- The partition views in the build come from its placement. Their clock
  pin gives an insertion of 2.7 to 8.0 ns, from its unbuffered clock net,
  which no tap can meet, and their arcs misled hold repair here: one delay
  cell that it put on a shared net cost 0.8 ns of setup in an earlier run
  of this stage. With views written from the partition's clock tree stage,
  with clocks propagated, the partitions need 1.87 ns of lead and get about
  1.5 ns, and every path into and out of them passes at both corners.
- In scan the tester inputs miss hold: the reset and frame sync
  synchronizers, the SPI inputs and the paths from the SPI branch into
  ``mem_wdata``. The flow repairs hold only in func.
- The routed figures are not known yet.
