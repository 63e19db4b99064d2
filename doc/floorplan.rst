Floorplan
=========

The chip is a stack of horizontal bands, because all eight SRAMs are 703 to
784 um wide, only 64 or 137 um tall, and bring every pin out on one long
edge. Metal1 to Metal4 are blocked over them and Metal5 runs horizontally, so
no signal crosses a macro from south to north. Each macro therefore faces
the logic that it feeds, and signals pass it only at its ends. The partition
``lane_pair`` is hardened once and placed twice, with its pin edge facing
the chip's middle band in both copies.

Synthesis
---------

We size from the cell area at synthesis, counted before scan flops are
swapped in and before ABC's buffers are removed. The figures below are from
the RTL as synthesized for the first placement.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area (um2)
     - SRAM area (um2)
   * - ``lane_pair`` (each)
     - 14,806
     - 1,631
     - 200,799
     - 151,467 (three 64x64)
   * - ``kimbolton`` (own)
     - 10,374
     - 1,574
     - 154,635
     - 146,756 (64x64 and 256x32)
   * - chip
     - 39,986
     - 4,836
     - 556,233
     - 449,690

These are all cells of the netlist, buffers and ties included. Counted as
logic cells, buffers and ties aside, the chip has 36,978 (13,826 in each
partition and 9,326 at the top) against the Statement of Work's estimate of
31,000, and the plan's size is corrected to that count. Two synthesis choices raise the count, and both are needed
to close the 33-bit integrator and feedback sums inside one cycle:

- Yosys runs without its internal ABC pass and maps carry chains as
  Han-Carlson prefix trees. With the stock mapping the sums came out as
  ripple chains, and the integrator path missed by 0.8 ns after placement.
- The ABC delay script (``map -B 0.9`` with sizing) is used for mapping.

Together they cost about 13% of cell area against a synthesis that keeps
Yosys's internal ABC pass.

Chip outline
------------

The core holds the cells of both levels and every SRAM at a starting
utilization of 53%:

.. code-block:: text

   core area = (556,233 + 449,690) / 0.53 = 1,897,968 um2, side 1,377.7 um

The ring around the core is 345 um a side: 70 um of seal ring offset, 70 um
of bond pad, 180 um of pad and 25 um for the core supply ring. The core must
start on the site grid (0.48 um) in x and on the row grid (3.78 um) in y, and
the die must stay square, which the smallest grid point above 1,377.7 um
meets at:

.. list-table::
   :header-rows: 1

   * - figure
     - x
     - y
   * - core size
     - 1,394.40
     - 1,391.04
   * - ring, each side
     - 346.08
     - 347.76
   * - die size
     - 2,086.56
     - 2,086.56

This gives a starting utilization of 51.9% over the core. Each side carries
16 pads of 80 um between the 180 um corner cells. The span of 1,446.56 um
gives an even pitch of 90 um, and fillers close the 10 um gaps.

Utilization as the checks count it
----------------------------------

The floorplan check (``scripts/floorplan_check.tcl``) holds the placed chip
to a window of 45 to 61% at the floorplan and 45 to 70% at placement. It
counts the chip's own row cells, antenna diodes included, the two top-level
SRAMs at their outline, and each partition copy at the cells and SRAMs of the
partition database that its views are written from. Fill and decap cells
count at neither level. The targets check counts the same way on the final
databases.

The flow record (``build/flow_runs.txt``, the ``util`` column) counts a
partition copy at the area that its timing view gives, and
``write_timing_model`` sums every instance of the partition there, fill
cells too. A view written from the routed partition therefore counts
110,263 um2 of fill in each copy (run full-17), and the record reads the
chip some 11 points fuller than its cells and SRAMs are: 70.73% at placement
in run full-17 against 59.35% counted as above. The CI flow, which placed
the chip on the partition's placement views, had no fill in them. The
check judged the record's figure until commit dbc6121 and failed on the full
build of run full-17; its bad input
``tests/cases/floorplan_partition_fill_counted.txt`` counts the partition's
fill as cells and must fail at 70.72%.

Partition outline
-----------------

The partition's width is taken from the chip's middle column, and its height
from its own cell area at the chip's density.

.. code-block:: text

   free area   = 200,799 / 0.53          = 378,866 um2
   core area   = 378,866 + 151,467       = 530,333 um2
   core height = 530,333 / 1,106.88      = 479.1 um

South to north inside the partition:

.. list-table::
   :header-rows: 1

   * - strip
     - height (um)
     - contents
   * - margin
     - 3.78
     - one row, keeps rails and straps inside the outline
   * - ``u_int1_ram`` (MX, pins up)
     - 64.36
     - integrator bank 1
   * - lane band
     - 238.04
     - even lane under the west half, odd lane under the east half
   * - ``u_int0_ram`` (R0, pins down)
     - 64.36
     - integrator bank 0
   * - ``u_gain_ram`` (MX, pins up)
     - 64.36
     - gains, back to back with bank 0
   * - routing channel
     - 22.68
     - the gain SRAM's keep-out and four more rows, wires only
   * - pin strip
     - 37.60
     - ports, input and output registers, access logic
   * - margin
     - 3.78
     -
   * - total
     - 498.96
     - 132 rows

The outline is 1,108.80 by 498.96 um. It is 12 um taller than the derived
479.1 um core needs, which covers an earlier synthesis of 207,590 um2 at
52.9%. At the current synthesis the cells fill 51.2% of the area that the
SRAMs leave free, and 57% after the scan flop swap at placement. The macros
are centred, which leaves a passage of 153 um inside the keep-outs at each
end between the pin strip and the lane band.

Routing channels
~~~~~~~~~~~~~~~~

No signal crosses the stack of gain SRAM and bank 0 from south to north, so
every wire between the pin strip and the lane band runs along the strip to
one of the two passages and through it. At placement about 440 wires do so:
the ports of the lanes, the gain SRAM's data in and out, its controls, and
the clock, reset and scan enable trees. Each passage has about 640 tracks on
Metal2 and Metal4 across its width. The strip carries the wires to both ends
of the SRAM on Metal3 and Metal5, with 4.8 tracks for each micron of its
height.

With cells in the passages and a strip of 45 um, global routing overflowed
on 1,910 edges, and about 90 wires ran straight across the SRAMs, where no
vertical track exists (Lane pair route, second run). We therefore keep the
passages beside the stack and four rows above the gain SRAM's keep-out free
of cells. Soft blockages hold global placement out of both, and repair may
still place buffers there. The rows come from the lane band, which is 238 um
against the 253 um of the first floorplan, so the outline is unchanged. The
cells then fill 72% of the remaining rows after placement.

The plan had 1,060 by 460 um. Its width is now taken from the east column,
which keeps 235.60 um (the plan asked for about 230), and its height grew with
the cell area above.

Pins
----

Every port lies on the north edge, which faces the chip's middle band in
both placements (``u_pair0`` is mirrored). The groups run west to east at
1.04 um a pin, on Metal2 and Metal4 at two tracks or more apart, and end
4.8 um from the east corner. That puts all 255 ports over the last 270 um of
the edge, nearest the east column where the register file and the BIST
controller sit, and clear of the code SRAM in the middle band.

.. list-table::
   :header-rows: 1

   * - group
     - ports
   * - clock
     - ``clk``, ``rst_n``
   * - sweep
     - ``sweep_*``, ``pixel_*``, ``code_sign``, ``code_next``
   * - error
     - ``error_even``, ``error_odd``
   * - sums
     - ``sum_even``, ``sum_odd``, ``sum_valid``
   * - science
     - ``sci_word_even``, ``sci_word_odd``, ``sci_valid``
   * - status
     - ``sat_even``, ``sat_odd``, ``init_busy``
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - BIST
     - ``bist_*``
   * - access
     - ``mem_*``

Chip bands
----------

In core coordinates, with the partitions at the west side of the core:

.. list-table::
   :header-rows: 1

   * - band
     - y from (um)
     - height (um)
     - contents
   * - south band
     - 0
     - 30.00
     - clock entry, reset synchronizers, test-mode muxes
   * - ``u_pair1`` (R0)
     - 30.00
     - 498.96
     - columns 2 and 3, pins up
   * - middle band
     - 528.96
     - 160.00
     - ``u_code_ram`` (R0, pins down, west end), sequencer, averagers,
       capture mux, sum pipeline
   * - ``u_pair0`` (MX)
     - 688.96
     - 498.96
     - columns 0 and 1, pins down
   * - north band
     - 1,187.92
     - 203.12
     - ``u_sci_ram`` (MX, pins up, east end), DAC strip under the north pads

A west strip of 50 um keeps the ``adc_dco`` capture flops and the FIFO write
side at their pads. The east column of 235.60 um holds the SPI port, the
register file, the frame writer's stream and the BIST controller. The code
SRAM sits at the west end of the middle band so that it stays clear of the
partition pins, which occupy the band's east end. The science SRAM sits at
the east end of the north band, next to the frame writer.

Keep-outs and layers
--------------------

Every macro and partition has a keep-out of 8.16 um at its ends and 7.56 um
(two rows) along its long edges. Rows are cut there and a hard placement
blockage covers the same area, so that global placement stays out as well.
Signals route on Metal2 to Metal5, with Metal1 for pin access only. Metal1
to Metal5 carry tracks at 0.48 um in x and 0.42 um in y, which is the cells'
own pin grid. Global routing takes 30% of Metal2 out of the capacity
estimate, because the cell pins are reached through it, and 12% of Metal3 to
Metal5. Release 1.3 took 15% there. In trials of release 2.0 the partition's
incremental router stopped on three gcells one track over at the corners of
the gain SRAM's pin edge, where every wire between the pin strip and the
lane band turns, and the chip's initial routing left two gcells over on
Metal3 above the science SRAM's pin edge.

Spare cells and antenna diodes
------------------------------

Spare groups (integration notes, Spare cells) stand FIRM from the floorplan
on:

- a 5 by 5 grid in the partition, of which 12 points fall clear of the SRAMs,
  the routing channels and the rows' ends, all in the lane band and beside
  integrator bank 1, and one group 27.6 um past the pin edge of each
  integrator SRAM. The gain SRAM's pin edge faces the routing channel below
  the pin strip and gets none.
- a 6 by 6 grid in the chip, of which 13 points fall clear of the partitions,
  the SRAMs and the pads: five in the middle band between the partitions,
  two in the north band beside the science SRAM and six in the column east
  of the partitions. One more group stands past the pin edge of the code
  SRAM and one past the science SRAM's.

At the chip, every net into a partition input gets an antenna diode beside
the pin on the chip's side, and every gate that a partition output drives
gets one beside it, again after timing repair at global routing and in
each routed repair round for the gates that repair added. The router
judges the nets into the partition with the gate and diffusion areas of the
partition's abstract; the stricter antenna reading counts no driver that
only a higher metal joins, and read up to 420 at partition input gates
without the input diodes in run full-13.

Every SRAM address pin, functional and BIST, gets an antenna diode before
global routing, 20 um out from the pin (10 um for the gain SRAM, inside the
routing channel, to keep them off the pin strip). The stricter antenna
reading found 228.7 behind an integrator SRAM's address pins in release 1.2.

The router's antenna check and repair leave out the metal inside an SRAM
between an input pin and its gates, which the kit's LEF gives as the
macro's own ratio on each layer (ANTENNAMAXAREACAR, 3 to 80 on Metal2) and
the kit's deck counts. The floorplan of both levels therefore reads a copy
of each SRAM LEF whose input gate areas are scaled by ``(200 - C) / 200``,
with ``C`` the macro's own ratio on that layer, so that the router's ratio
passes the limit of 200 exactly where the deck's does
(``flow/lib/macro_antenna_lef.py``, written into the build). Sign-off and
the GDS read the kit's own files. Without the copies the router read 171.9
behind the science SRAM's ``A_BIST_ADDR[4]`` in release 2.2, where the
stricter reading found 245.2, because its diode joined the pin only on
Metal4.

Power grid
----------

- Cells take VDD and VSS from Metal1 followpins.
- Inside the partition, TopMetal1 straps of 2.64 um at a pitch of 50.40 um
  run north to south and are the partition's supply pins. They reach the
  followpins through stacked vias at every row.
- Metal5 pairs of 1.80 um at a pitch of 8.00 um cross every SRAM and pick up
  its VDD!, VDDARRAY! and VSS! columns on Metal4. TopMetal1 joins them from
  above.
- The chip has a core ring on TopMetal1 and TopMetal2, a VDD ring and a
  VSS ring of 8 um each, 5 um apart, since the kit asks for 5 um beside a
  TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR).
  Together they reach 24 um out from the core, 2.08 um short of the pads
  in x and 3.76 um in y. The ring is fed by the
  eight core supply pairs, TopMetal1 straps (2.64 um) and TopMetal2 straps
  (4.00 um) at 50.40 um, and joins each partition by TopVia2 where its
  TopMetal2 straps cross the partition's TopMetal1 pins.

The strap pitch gives the chip a TopVia2 landing on each partition pin every
50 um. At that pitch the Metal1 rail drop between straps is negligible. A
rail of 0.44 um has 0.31 ohm/um, and at an assumed 30 mW a partition draws
about 1.7e-4 mA per micron of rail, which gives 0.02 mV between two straps.
The drop is set by the via stacks (four cut levels of 20 ohm), at about
0.4 mV per crossing, well inside the partition's 1% share of the IR limit.
Sign-off measures the real figure.

Scan
----

The flow swaps flops for scan flops at floorplan, before the power grid is
built, and stitches the chains by location after global placement. The
synchronizer flops are kept plain and stay off the chains.

The partition has two chains from ``scan_in[k]`` to ``scan_out[k]``, of 816
and 815 flops. Its flops are walked row by row, alternately east and west, and
cut into equal runs, so each chain is a compact patch and consecutive flops are
neighbours. The last flop reaches its port through a buffer.

At the chip, chain k runs from the ``adc_data[k]`` pad through a quarter of
the chip's own 1,559 flops into one partition chain, and leaves on
``sci_data[k]``. Each chain starts with a quarter of the receiver flops at the
west pads, then takes flops of the core clock, the frame writer's gated clock
and the SPI clock, in that order, so that no chain passes from the receiver
clock to the SPI clock. A lockup latch sits at each change of clock branch and
ahead of each partition, and each scan input has four delay cells for shift
hold.

.. list-table::
   :header-rows: 1

   * - chain
     - chip flops
     - lockup latches
     - partition chain
     - flops in all
   * - 0
     - 390
     - 2
     - ``u_pair0/scan_in[0]``, 816
     - 1,206
   * - 1
     - 390
     - 2
     - ``u_pair0/scan_in[1]``, 815
     - 1,205
   * - 2
     - 389
     - 2
     - ``u_pair1/scan_in[0]``, 816
     - 1,205
   * - 3
     - 390
     - 4
     - ``u_pair1/scan_in[1]``, 815
     - 1,205

The chains differ by one flop, against the specification's 10% of the mean.
The scan shift simulation (``make scan-sim``) flushes all four chains of the
placed netlists of run place-2 at exactly their lengths (Scan shift
simulation, first run).

Placement results
-----------------

The figures are from run place-1, which took both levels through their clock
trees. Setup is read at the slow corner and hold at the fast corner, each
corner in a session of its own, with 5% OCV, 0.22 ns setup and 0.05 ns hold
uncertainty, on placement parasitics. Clocks are ideal at placement and
propagated after the tree.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - cell area (um2)
   * - ``lane_pair``
     - placed
     - +0.018
     - -0.527
     - 220,901
   * - ``lane_pair``
     - clock tree
     - +0.02
     - +0.02
     - 240,092
   * - ``kimbolton``
     - placed
     - -4.47 (ideal forwarded clocks)
     - -2.32
     - 184,809
   * - ``kimbolton``
     - clock tree
     - +0.01 (DAC bus +0.29, science +0.69)
     - +0.03
     - 204,730

After placement the partition's cells fill 56.3% of the area that its SRAMs
leave free, and the chip's cells of both levels with the SRAMs fill 55.5% of
its core. The chip has 11,023 cells of its own.

The partition's hold misses before the tree are the SRAM inputs, which the
tree's early SRAM taps then cover. Its worst setup path at placement runs from
the sign and gain registers into the partial product registers of the odd lane
(``code_sign_q`` to ``u_lane_odd.integral_b``).

The chip's figures at placement are not real. With ideal clocks the forwarded
clocks leave out their divider and pad, and the partitions' views add their
insertion delay only when the clock is propagated. After the tree the worst
``clk`` path ends at ``u_code_store.macro_addr[4]_reg`` (+0.006 ns). The SRAM
clocks lead their registers by 0.67 to 0.69 ns, and hold is +0.05 ns at the
slow corner (``u_code_ram`` A_DIN) and +0.03 ns at the fast corner. In scan
mode the tester inputs still miss hold by up to 2.30 ns, because the flow
repairs hold only in ``func``.

The chip's figures rest on the partition's timing views written from its
placed database, so they are estimates until the partition is routed. Neither
level has been routed yet.
