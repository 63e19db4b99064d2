Second full pass
================

Run full-1 left the partition open on setup, hold and a few electrical
items, and the chip failing on equivalence, fill, timing in scan mode and
clock edges. Run full-2 rebuilt both levels from the placement stage on
with the fixes below, and added an ECO stage on the routed database. The
figures come from commit 116e56b, ``make lane_pair-views kimbolton-gds`` at
eight threads, and ``signoff run --record`` at each level.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - full-1 miss
     - cause found
     - fix in full-2
   * - partition setup -1.53 ns on ``mem_addr`` inputs
     - global placement pulled the input registers up to 550 um from their
       pins, and the port buffer (``sg13g2_buf_1``) drove 0.42 pF; the
       extraction reads long nets of the pin strip at about 0.9 fF/um, over
       four times the platform's estimate
     - input registers whose fan-out keeps 2.5 ns of slack move to their
       pins after global placement (64 of them), and the ECO stage repairs
       the rest on extracted parasitics
   * - chip setup -1.06 ns into ``u_pad_dac_addr1.core_reg``
     - two delay cells from a 0.15 ns hold margin applied to the whole chip
       before global routing sat on the path, with 0.47 to 0.61 ns of hold
       slack left through them
     - the blanket margin is gone; the ECO stage takes such cells out when
       hold keeps 0.05 ns without them
   * - chip equiv and rtl stopped on ``u_pair*/scan_in*``
     - ``[[inserted]]`` takes ports only
     - each partition scan input leaves its chain through an AND gate with
       ``test_mode``, as the RTL gates it, and the entry names the ports
   * - ``row_advance_out`` differs from the RTL
     - the flow's copy of the shared DAC load flop read the original's
       output in its hold term, so it was equal to the RTL only from reset,
       which a proof from matching start states cannot use
     - the copy takes its own two feedback gates
   * - scan-mode hold -2.35 ns and removal -1.35 ns at the tester pins
     - the tester's 0 ns minimum delay meets a 2 to 3 ns clock tree, and the
       flow repaired hold in the functional mode only
     - five delay cells behind the ``rst_n`` pad, and delay cells in front
       of each endpoint that a pin reaches with too little hold in scan
       mode, no more than the endpoint's functional setup slack pays for
   * - clock edge of 401 ps at a lockup latch
     - the tree builder left the latch enable on a trunk net
     - each latch moves to the nearest leaf net below its own
   * - fill density in five windows, 160 off-grid TopVia2 cuts
     - the kit's filler places squares on a fixed raster and misses the
       gaps between routed wires; the strap via centres came from integer
       division
     - a gap fill on Metal1 to Metal5 after the kit's filler
       (``scripts/gap_fill.py``), and via centres rounded to the 5 nm grid
   * - partition SRAM mask pins at 0.51 ns (typical)
     - twelve pins on one tie cell
     - groups of four on the SRAM pins

The ECO stage
-------------

The stage reads the route stage's database and extraction, and takes out
hold delay cells that sit on setup misses, then runs electrical repair,
buffers macro inputs that are still over their slew limit, repairs setup
to a 0.1 ns margin, takes out chains of four or more rebuffer cells, and
repairs hold. Untouched nets keep their extraction, and only the nets that
changed are routed again. Its own figures, with both corners loaded:

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS at start (ns)
     - after repair (ns)
     - after rerouting (ns)
     - hold at start / end (ns)
     - slew / capacitance misses at start / end
     - cells added, removed
   * - ``lane_pair``
     - -1.106
     - +0.110
     - -0.016 (sum_even[18])
     - +0.007 / +0.027
     - 18, 6 / 0, 0
     - 50, 0
   * - ``kimbolton``
     - -3.711 (forwarded ports)
     - -3.711
     - -3.714
     - -0.110 / +0.037
     - 22, 22 / 22, 22 (pads)
     - 39, 25

Rerouting took 0.13 ns from the partition's worst output path, and the
sign-off command, on its own extraction, still read +0.074 ns there. At the
chip, the forwarded ports read 3.7 ns short with both corners loaded, as
they always do in one session with two corners, and setup repair spent its
effort on them. It also strung 25 rebuffer cells into the DAC load flop's
input, which the stage then took out again. The DAC pad path stays 0.50 ns
short at the slow corner. Setup repair at the chip needs a session with the
slow corner alone.

Partition
---------

``lane_pair`` ends SIGNOFF PASS, 28 checks passed.

.. code-block:: text

   slack   setup/func/slow        0.116 ns, pixel_valid_q_reg/Q to gain_addr[0]_reg/D
           output_setup/func/slow 0.074 ns, sum_even[18]_reg/Q to sum_even[18]
   clocks  slew/func/typ          74.5 ps (at most 150); port skew 0.258 ns (at most 0.5)
   ir      drop/VDD 0.088 %, drop/VSS 0.080 % (at most 1)
   power   15.54 mW on test=workload, func, typical corner
   drc, lvs, antenna, routing, grid: pass

Hold at the fast corner is +0.048 ns. The first run of the sign-off command
on the partition failed only on two gain SRAM data pins (0.84 ns edges
against 0.60 ns at the slow corner), 500 um from their buffer, and the ECO
stage now buffers such pins. Its second run passed.

Chip
----

``kimbolton`` ends SIGNOFF OPEN, 27 checks passed, with slack, clocks and
electrical open on the rows of ``signoff/pending``. The command's figures:

.. code-block:: text

   slack   setup/func/slow   -0.503 ns, u_sequencer.time_ahead[0]_reg/Q to u_pad_dac_addr1.core_reg/D, 1 of 3691 endpoints
           hold, removal     pass in func, bist and scan at every corner
   clocks  slew/typ          167 ps (at most 150), u_frame_writer.b_addr[1]_reg/CLK, 13 of 1585 pins
   electrical                u_pad_spi_miso.u_cell/pad 10.35 pF (at most 10 pF), the only miss
   crossings                 13 of 13 entries pass
   drc     pass, with fill density, in 1,326 s; lvs pass
   ir      drop/VDD 0.344 %, drop/VSS 0.287 % (at most 2)
   levels  build/signoff/lane_pair/report.json says PASS
   equiv, rtl, gatesim (loop 92, dwell 256), mutants (26 of 30, 18 of 20): pass

The DAC pad path crosses about 1 mm from the sequencer to the north pad
flops, which stand at their pads so that data and forwarded clock pass
equal wires. Its slack comes from the ECO stage's setup repair, which runs
with both corners loaded (see above). The frame writer's gated clock tree
reached 167 ps at the typical corner, where run full-1 showed 401 ps at a
lockup latch on a trunk net. The latch now sits on a leaf net, and the
cause of the frame writer's edges is not yet found.

The project's own checks on the final databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation, four chains
     - pass, 1,206, 1,205, 1,205 and 1,205 flops; fails on its bad input
   * - four-state reset simulation
     - pass, every control output known after reset; fails on its bad input
   * - flat timing, both levels linked
     - fail, setup -0.601 ns (func and bist, slow) on the DAC pad path;
       hold passes in every mode (scan 0.134 ns slow, 0.012 ns fast)
   * - macro slack, 0.3 ns
     - pass, 0.418 ns worst (science SRAM read data to its BIST register)
   * - targets
     - fail on the partition's IR drop in the script's own default-activity
       model (1.23% VDD, 1.00% VSS against a 1% share); utilization 61.3%,
       chains within 0.06% of the mean, every clock gate with its test
       enable

The scan-sim bad input, a swap of two chains' first scan inputs, had
stopped changing the final netlist once hold delay cells stood in front of
the first flops, and now swaps every load of the two nets.

Open
----

- The DAC pad path, -0.503 ns. Setup repair at the chip is to run in a
  session with the slow corner alone.
- Clock edges of 167 ps on the frame writer's gated tree.
- The ``spi_miso`` pad load, 0.35 pF over the end of the kit's tri-state pad
  tables.
- The targets script's IR drop share of the partition, on default activity.
- The ECO stage holds port buffers ``dont_touch`` through setup repair so
  that it does not remove them, which also keeps it from sizing them; in
  the partition's first ECO run this left an output port 0.016 ns short.
  ``repair_timing -skip_buffer_removal`` would allow sizing, and is not yet
  tried.
