Chip closure trials of full-3
=============================

Run full-2 left the chip with one setup miss at the slow corner, -0.503 ns
from the sequencer's dwell counter into ``u_pad_dac_addr1.core_reg``, and
167 ps clock edges at the typical corner on 13 registers of the frame
writer's gated tree. Before the release run we built the chip four times
from the same partition database (commit 8e558c5 plus the changes below, 8
threads), each from the stage that the change touched, and judged each at
global routing or later. The partition was built once and not changed.

Forwarded ports with two corners loaded
---------------------------------------

Every flow session loads the slow and the fast corner, and every one of them
read the DAC and science ports 3.5 to 3.7 ns short. On the trial's clock
tree database, ``dac_data[1]`` reads as follows:

.. code-block:: text

   corners loaded   u_pad_dac_clk.u_cell/pad delay   slack
   slow fast        1.728 ns                          -3.495 ns (VIOLATED)
   slow             3.915 ns                          +0.312 ns (MET)

With both corners loaded, OpenSTA builds the source latency of the
generated port clock ``dac_clk`` with the pad's fast delay, and times the
slow data against it. The repairs at the tree, at global routing and in the
ECO stage had spent their effort on these ports. In run full-2 the ECO then
strung rebuffer cells into the DAC path and left it 0.50 ns short. Paths to
``dac_clk`` and ``sci_clk`` are now false in every flow session with two
corners (``hide_forwarded_clocks``), and the sign-off command times them one
corner at a time.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
     - kept
   * - 3a
     - forwarded clocks left out of two-corner sessions
     - global route -0.271 ns; the DAC path read +0.817 ns on placement
       parasitics, and its last two gates stood 800 um from their pad flop,
       between the partitions
     - yes
   * - 3b
     - 3a, the frame writer's gated buffers at their loads, and the last
       two gate levels ahead of each forwarded flop moved beside it
     - global route -0.898 ns on ``u_pad_dac_data1``: the byte control net
       then ran from the middle of the chip to the north pads with 22 loads,
       and the gate at its end took 2.0 ns
     - no
   * - 3c
     - 3a, the frame writer's gated buffers at their loads, and the
       forwarded tap at the latest launching register (2.887 ns against the
       tree's mean of 2.415 ns)
     - global route -1.507 ns into the code SRAM's input registers
     - no
   * - 3d
     - 3a and the gated buffers at their loads, forwarded tap at the mean
     - global route -0.351 ns, routed +0.293 ns, ECO +0.293 ns with hold
       +0.039 ns (both corners loaded, forwarded ports left out)
     - yes

Trial 3d was then judged by the sign-off command (``--only clocks,slack``)
on its final database. Setup passed (+0.062 ns, at ``sci_data[2]``) and the
clock edges passed (the frame writer's registers had come from 2.97 to
2.44 ns, against the tree's mean of 2.42 ns), but scan-mode hold failed:

.. code-block:: text

   fail hold/scan/slow_1p08V_125C: -0.025339 ns, u_spi_port.write_toggle_reg/Q to u_spi_port.u_sync_request.stage[1]_reg/D
   fail hold/scan/typ_1p20V_25C:   -0.078461 ns, 8 of 3695 endpoints miss
   fail hold/scan/fast_1p32V_m40C: -0.11329 ns, request_data[24]_reg/Q to mem_wdata[24]_reg/D; 16 of 3695 endpoints miss

The ECO stage now adds delay cells where scan mode leaves hold under
0.05 ns, no more than each endpoint's setup slack in operation pays for. On
the same routed database it added 27 cells in one round, and each corner
timed alone then read hold of at least +0.04 ns in func, bist and scan, and
setup of at least +0.06 ns. This is the flow of the release run, full-3.

Two of the trials missed, and their changes were taken out again. Moving
gates next to the pads pulled a shared control net to them (3b). Holding
the DAC tap back to the latest launching register put a hold delay cell on
that register's output, shared by every path from it (3c).
