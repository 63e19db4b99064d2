First full pass, trial runs
===========================

Before the full pass we took both levels to GDS in trial runs and ran the
sign-off command on them, to find what the flow still lacked. Each trial is
listed with what it showed and the change that followed. None of them is the
pass that is recorded in the run table.

Partition, first routed trial
-----------------------------

The floorplan of ``lane_pair_route_2.rst`` routed with no global-route
overflow, no detailed-route violation and no antenna violation. Timed one
corner a session on its extraction, setup missed by 0.35 ns at the slow
corner (``bank_addr[10]``) and hold by 0.05 ns at the fast corner, on the
scan input wired straight from its port to the first flop of a chain. A run
of the sign-off command on the routed partition of the previous day passed
drc, lvs, routing, antenna, grid and ir, and failed electrical:

.. code-block:: text

   fail capacitance: worst u_gain_ram.u_macro/A_DOUT[48] 77.46 fF (at most 64)
   fail slew: 23 pins over; worst ANTENNA_56/A 2.733 ns (at most 2.507)
   fail port_buffers: 173 ports meet logic with no buffer or pad between

Changes: every partition port gets a buffer (``buffer_ports``), global-route
repair takes slew and capacitance margins of 30 and 40%, and a strap pair is
added at each end of the SRAM passages, where the targets script found row
ends 2.3% (VDD) and 2.8% (VSS) down.

Chip, first trial
-----------------

The chip was routed on the partition's placement views and went through the
sign-off command. Findings and fixes:

.. list-table::
   :header-rows: 1

   * - finding
     - fix
   * - 40 port nets above Metal5: the port pins sat on the bond pads'
       TopMetal2, and each port had a second pin on the pad cell's edge,
       which the detailed router refused (DRT-0302)
     - one pin per port, on the bond pad's Metal5
   * - 2,576 Metal2 spacing and 6,144 off-grid markers, all inside the
       partitions' SRAM bit cells
     - the partition's GDS had brought its own SRAM copies in under new
       names, so they were no longer taken for the kit's macros. The merge
       now reads the partition after the DEF and keeps the kit's cells
   * - ``scan_en`` edges of 89 ns on 1,747 pins
     - the chip builds the ``scan_en`` and ``test_mode`` trees with their
       case analysis lifted, as the partition does
   * - setup -1.24 ns from ``u_pair0/sci_valid``
     - came from the placement view, and is gone with routed views
   * - a clock leaf driving 700 um of wire, 218 ps edge
     - repeaters on long clock wires in the chip's tree
   * - hold -0.06 ns at the science SRAM's data inputs
     - SRAM input hold repaired with a 0.15 ns margin before global routing
   * - nets that share a name with their driving cell (clock taps, scan
       input delays), which Yosys and read_spef refuse
     - renamed before the final netlist and SPEF are written
   * - ``spi_miso`` pad at 10.25 pF against 10 pF
     - moved to the 30 mA tri-state pad, which did not cure it (see below)

Partition, second and third trials
----------------------------------

With port buffers, the partition's worst path became an input port:

.. code-block:: text

   5.000    7.024 ^ input external delay
   1.821    8.875 ^ input49/X (sg13g2_buf_1)
   0.414    9.288 ^ mem_addr_q[2]_reg/D (sg13g2_sdfrbpq_1)
                   -1.094   slack (VIOLATED)

Global-route repair had fixed ``input49``, but timing repair later in the
same stage left it driving 0.42 pF again. Electrical repair now runs once
more after timing repair. A trial that also gave every six tie-high pins a
tie cell of their own placed differently, took 561 hold repairs at global
route and did not converge in detailed routing (96 violations after 17
rounds, in one spot of the odd lane), so the tie groups stayed at twelve.

Chip, second trial
------------------

On the routed views of the second partition trial the chip reached setup
-0.03 ns and hold -0.03 ns, and passed routing, grid, ir, power, macros and
gatesim (all ten bench runs on the synthesized and the final netlist, four
starts each). Remaining findings and what followed:

- The SRAM mask pins of the chip saw a 1.1 ns edge from one shared
  tie-high cell. The chip now places a tie cell beside each tie-high pin.
- A lockup latch of the ``spi_sclk`` segment feeds a partition's scan input,
  which the crossings check lists as unlisted in the functional modes. It is
  listed now, with its reason.
- The equivalence checks compare the partitions' scan inputs, which the
  flow rewires from tie cells to the chains. They are listed as inserted.
- Both tri-state pads of the kit end their tables at 10 pF, and timing adds
  the pad's own 0.34 pF, so ``spi_miso`` stands at 10.35 pF in every trial.
- The rtl check finds the next state of ``row_advance_out`` different from
  the RTL. That flop is the copy that the flow makes of the DAC load flop,
  which synthesis shares between two pads at opposite ends of the north
  side. The cause is not found yet.
- The clock edges at the lockup latches reach 285 ps at the typical corner.

Run full-1
----------

Commit c5ed306, ``make kimbolton-gds`` at eight threads (the partition is
built first), then ``signoff run --record`` at the partition and at the chip.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_pair``
     - ``kimbolton``
   * - verdict
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF FAIL, 23 passed
   * - setup, slow corner
     - -1.53 ns, 4 endpoints
     - -1.06 ns, 9 endpoints
   * - hold, fast corner
     - -0.001 ns
     - -0.07 ns (scan mode -2.35 ns at the slow corner)
   * - DRC, LVS
     - clean, clean
     - 5 rules open, clean
   * - antenna, routing, grid, IR
     - pass
     - pass
   * - gatesim (ten runs, both netlists)
     - pass
     - pass, loop cycles 92, BIST 0x300

The own checks on the final databases: the scan shift simulation flushes all
four chains, the four-state reset simulation passes, and the macro slack
check passes at 0.507 ns or more on every macro. Flat timing fails with the
misses above, and the targets report fails on the partition's IR share in
its own model (1.08% and 1.38% against 1%). The Metal2 spacing markers of
the first chip trial are gone with the new merge. No layout picture of the
routed levels was made in this run.
