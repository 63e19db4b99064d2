Kimbolton-CDM architecture plan
===============================

Kimbolton-CDM closes 256 flux-locked loops of a code-division TES camera. Four
columns of 64 pixels share one SQUID output and one feedback DAC per column. In
every row dwell of 256 core cycles the chip averages each column's ADC samples,
updates the PI loop of every pixel under the current code row, and sends the
signed sum of the 64 feedback values under the next row to the DAC. The chip is
built in IHP SG13G2 at 137.5 MHz inside a 64-pad ring.

This is the architecture part of the specification. What is seen at the pins
and registers is in the Kimbolton-CDM interface specification, and the
partition's ports and arithmetic are in Lane pair partition. Cell counts and
the die outline are those of the frozen netlist. The band heights and region
areas of the floorplan are planned figures, which the floorplan notes replace
with measured ones. Macro sizes come from the kit's LEF and timing figures
from its Liberty tables.

Levels and units
----------------

We harden one partition, ``lane_pair``, and place it twice. Each copy holds two
PI lanes and the three SRAMs that only those lanes read, so the widest traffic
of the chip (a 128-bit gain and integrator word per pixel) stays inside the
partition. The rest is top-level logic in ``kimbolton``.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
     - own logic cells (planned)
   * - top
     - ``kimbolton``
     - 1
     - pad ring, receiver, averager, sequencer, code store, DAC output, frame
       writer, SPI port, registers, memory access, BIST controller, clocks,
       resets and test muxes
     - 9,326
   * - partition
     - ``lane_pair``
     - ``u_pair0`` (columns 0 and 1), ``u_pair1`` (columns 2 and 3)
     - two ``pi_lane``, gain and integrator SRAMs, BIST collars, memory access
       and initialization
     - 13,826 each

The Statement of Work estimates about 31,000 cells for the chip. The planned
size is that of the frozen netlist at ``GAIN_WIDTH`` = 12: 36,978 logic cells,
13,826 in each ``lane_pair`` and 9,326 at the top. Logic cells are the figure
of the sign-off command's size check, which counts the cells of each level's
synthesized netlist with buffers and tie cells aside, and the top without its
partitions. The same netlists hold 39,961 standard cells when buffers and ties
are counted as well (14,806 in each ``lane_pair`` and 10,349 at the top), and
the die is sized from that full count and its area (Outline at RTL freeze).
Both counts come from the synthesized netlists of commit 8829dfd, whose RTL is
the one frozen at commit b33df78. The logic count is the same as at the
first synthesis.

``GAIN_WIDTH`` sets the width of the multipliers and is the sizing parameter.
A wider gain only adds cells, so 12, the smallest value that the Statement of
Work accepts, is the one nearest the estimate, and the first synthesis set it
there. No value in the accepted range reaches 31,000, and the design is
neither padded nor cut to reach a planned size.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - level
     - job
   * - ``adc_rx``
     - ``u_adc_rx``
     - top, west edge
     - deserializes the eight ADC lanes on ``adc_dco`` and writes the four
       columns' words of each frame-clock period into one 64-bit FIFO
   * - ``averager``
     - ``u_averager``
     - top
     - drops the settle words, sums the next N, subtracts the lock point and
       saturates the error ``e``
   * - ``sequencer``
     - ``u_sequencer``
     - top
     - dwell, row, pixel and frame counters, code rows r and r' in registers,
       bank select, sweep start, frame sync, late dwell
   * - ``code_store``
     - ``u_code_store``
     - top
     - code matrix SRAM, Walsh fill after reset and after BIST, SPI access
   * - ``dac_out``
     - ``u_dac_out``
     - top, north edge
     - scales and clamps the four sums, drives the DAC bus, row strobes and
       ``dac_clk``
   * - ``frame_writer``
     - ``u_frame_writer``
     - top
     - captures feedback and signed error into the science SRAM and streams the
       frame on four bits
   * - ``spi_port``, ``reg_file``
     - ``u_spi_port``, ``u_reg_file``
     - top, east edge
     - SPI slave on ``spi_sclk``, register map, alarm
   * - ``mem_access``
     - ``u_mem_access``
     - top
     - indirect 32-bit memory access, held to the lane access window
   * - ``bist_ctrl``
     - ``u_bist_ctrl``
     - top
     - one March C- controller for all eight SRAMs
   * - ``pi_lane``
     - two per ``lane_pair``
     - partition
     - signs ``e`` by the code bit, multiplies by Kp and Ki, updates the
       integrator, forms the feedback and the encode sum

SRAMs, clock gates, synchronizers, clock muxes and pads sit behind wrappers
(``sram_64x64``, ``sram_256x32_2p``, ``clock_gate``, ``sync_2ff``,
``reset_sync``, ``clock_mux`` and the pad wrappers).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - level
     - macro
     - size (um)
     - contents
   * - ``u_gain_ram``
     - ``lane_pair``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - address = pixel, bits 31:0 even column, 63:32 odd column, Kp and Ki of
       ``GAIN_WIDTH`` bits each
   * - ``u_int0_ram``, ``u_int1_ram``
     - ``lane_pair``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - integrator banks 0 and 1, 32-bit signed, same layout
   * - ``u_code_ram``
     - top
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - address = code row, bit p = sign of pixel p (1 negative)
   * - ``u_sci_ram``
     - top
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - address ``64c + p``, word ``{s, f}``. Port A written by the capture, port
       B read by the stream

There are seven 64x64 macros (three per partition and the code RAM) and one
two-port 256x32 macro, 0.450 mm2 in all. Across the two partitions the gain and
integrator macros give the 128-bit word of one pixel in all four columns.

A sweep reads one integrator bank and writes the other, and the banks swap after
every sweep. Gain and integrator reads do not depend on ``e``, so the partition
prefetches them from ``sweep_start`` and only the arithmetic after ``e`` counts
toward the loop bound.

Loop timing
-----------

A dwell is 256 core cycles (1.862 us) and a frame is 64 dwells (119.2 us, a
frame rate of 8.39 kHz). The receiver delivers one 64-bit FIFO entry, a word for
every column, each 16 core cycles. The averager counts entries as they leave the
FIFO from ``t = 0``, so the first one leaves at ``t = 0`` to 15 and entry ``k``
(from 0) at ``t = 16k`` or later. Because all four columns share one FIFO and one pointer
synchronizer, they always count the same samples.

.. list-table::
   :header-rows: 1

   * - t
     - event
   * - 0
     - load transfer, row strobes, pending frame sync taken, ``AVERAGE``,
       ``LOCK_POINT`` and ``DAC_SHIFT`` latched, word count restarts
   * - 0 to 3
     - sequencer reads the next code row (priority over SPI)
   * - 0 to 19, 240 to 255
     - lane memory access window, with no sweep running
   * - 24
     - ``sweep_start``, gain and integrator prefetch
   * - 34 or later
     - earliest ``e`` (S = 2, N = 1)
   * - 162 at the latest
     - ``e`` registered with S + N at most 10, at any ADC phase
   * - 166
     - late limit: the latest sweep start, with ``e`` from a last word that
       left at 165, or with ``e = 0`` when the dwell is late. The unfinished
       sum is dropped
   * - 235 at the latest
     - ``sum_valid`` of a late sweep
   * - 248 (254 late) at the latest
     - last DAC byte

``sweep_start`` at ``t = 24`` is at least 10 cycles ahead of the earliest pixel
0, against the 8 that the partition needs. The late limit comes from the end of
the dwell. A sweep that starts at ``t = 166`` registers ``e`` at 167 and puts
the last byte on the bus by ``t = 254``, so its transfer ends ahead of the load
at 256.

Settle count
~~~~~~~~~~~~

A word that leaves the receiver at ``t`` had its first bit captured at most
20 cycles earlier: 14 cycles of serialization and up to 6 of receiver
latency, or up to 5 where the pointer synchronizer resolves in time. With
``S`` words discarded the first counted word can leave at ``t = 16 S``, so its
first bit can be captured as early as ``t = 16 S - 20``. With ``S = 1`` that is
``t = -4``, a sample taken before the load, which is why ``S`` below 2 acts as 2.
The ADC drives that bit one ``adc_dco`` period (two core cycles) before the
capture, and the DAC moves at ``t = 1``. That leaves ``16 S - 23`` cycles for
the ADC's latency and the settling of the DAC and the SQUID, which gives the
figures of the interface specification (Averager): 65 ns for ``S = 2`` and
182 ns for ``S = 3``.

Latency budget
~~~~~~~~~~~~~~

The loop latency and its end points at the pins are defined in the interface
specification (Dwell timing). The steps below are planned in core cycles, and
the bench measures the total in every dwell.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - total
   * - sample on ``adc_dco`` and FIFO write
     - 2
     - 2
   * - Gray pointer synchronizer and FIFO read register
     - 3
     - 5
   * - accumulate
     - 1
     - 6
   * - scale, subtract lock point, saturate, into the ``lane_pair`` input
       register (``e``)
     - 1
     - 7
   * - sweep of 64 pixels until pixel 63 leaves multiplier stage 1
     - 64
     - 71
   * - multiplier stage 2, integrate, feedback, encode accumulate
     - 4
     - 75
   * - ``lane_pair`` output register (``sum_valid``)
     - 1
     - 76
   * - clamp and offset into the DAC word register
     - 1
     - 77
   * - wait for the ``dac_clk`` phase
     - 1
     - 78
   * - eight bytes, two cycles apart
     - 15
     - 93

The specification's bound is 96, so the margin is three cycles at the end of the
chain. It belongs to no unit, and a stage added after ``e`` must be paid for by
one taken out elsewhere. The partition's share is fixed by its own rule that
``sum_valid`` comes at most 7 cycles after the cycle of pixel 63, which covers
the input register, multiplier stage 1, the four stages and the output
register. That rule has no slack of its own.

After ``e`` the chain takes 86 cycles, so ``e`` at ``t = 162`` puts the last
byte at ``t = 248``. The bench prints the worst dwell as ``FIGURE loop_cycles``
and the spacing of DAC loads as ``FIGURE dwell_cycles``.

SRAM read path
~~~~~~~~~~~~~~

Macro read data reaches DOUT about 5.2 ns after the macro clock at the slow
corner. The clock tree taps every SRAM clock pin about 0.7 ns ahead of the
registers around it. This was chosen for input hold, and it also lends the read
path 0.7 ns.

.. list-table::
   :header-rows: 1

   * - term (slow corner)
     - ns
   * - clock period
     - 7.273
   * - macro clock ahead of the capture register
     - +0.700
   * - setup uncertainty
     - -0.220
   * - DOUT after the macro clock
     - -5.200
   * - 5% OCV on that arc
     - -0.260
   * - register setup (``sg13g2_dfrbp_1``, sharp slews)
     - -0.190
   * - slack with the register at the macro pins
     - 2.103
   * - specification's slack requirement
     - -0.300
   * - left for wire and logic before the first register
     - 1.803

The OCV on the clock branches that the macro and the register do not share is
not in this figure. It costs about 10% of their unshared latency, so the SRAM taps
branch off late in the tree. Every read is registered within a few tens of
microns of the macro pins, and no read that can be issued early is issued late.

The early clock costs the input paths the same 0.7 ns. A register next to the
macro launches with 0.43 ns of clock-to-Q after OCV, and the largest setup in
the macro's slow table is 0.97 ns (``A_MEN``, ``A_WEN``). That path keeps
7.27 - 0.70 - 0.22 - 0.43 - 0.97 = 4.95 ns of slack before any wire or address
mux, far above the 0.3 ns requirement.

Input hold at the slow corner is 0.41 + 0.70 - 0.99 - 0.05 = 0.07 ns before OCV.
The 0.99 ns figure applies at a macro clock slew of about 0.16 ns. In the kit's
table the address hold is 0.94 ns at a clock slew of 0.11 ns and 1.16 ns at
0.35 ns, so the SRAM clock slew must stay at about 0.16 ns or below.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - reaches
   * - ``clk``
     - pad ``clk``, south
     - 7.2727 ns (func, bist), 40 ns (scan)
     - all core logic and both partitions, one root at the south pad
   * - ``adc_dco``
     - pad ``adc_dco``, west
     - 14.5454 ns
     - receiver capture and FIFO write side, kept at the west pads.
       Asynchronous to ``clk``
   * - ``spi_sclk``
     - pad ``spi_sclk``, east
     - 100 ns
     - SPI shift logic. Asynchronous, runs only during a transaction
   * - ``dac_clk``
     - generated on port ``dac_clk``
     - 14.5454 ns
     - DAC bus and row strobes. Forwarded core/2, gated so that it runs only
       during transfers
   * - ``sci_clk``
     - generated on port ``sci_clk``
     - 14.5454 ns
     - science stream. Forwarded core/2, free-running

Each forwarded clock comes from a divider flop on ``clk`` followed by a gate
cell (``u_dac_clk_buf``, ``u_sci_clk_buf``), where the generated clock is
defined. The output flops run on ``clk`` with a phase enable and change at the
``clk`` edge where the forwarded clock falls. The sampling edge then comes one
core period later, so against the 6.5 ns output budget the data pad paths may
lag the clock pad path by at most 7.27 - 6.5 - 0.22 = 0.55 ns. We balance these
paths by hand and plan for about 0.3 ns of slack at the slow corner.

The ADC data may change up to 9.4 ns after the rising ``adc_dco``, which leaves
5.15 ns to the next rising edge. Its hold budget is 0 ns, so the ``adc_dco``
insertion delay at the capture flops must stay below the data pad delay, which
is why those flops stay in a strip at the west pads.

Every clock has 0.22 ns setup and 50 ps hold uncertainty and 5% OCV.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST enables 0
     - the loop and every interface
   * - ``bist``
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST enables 1
     - BIST controller and macro BIST ports at 137.5 MHz, every interface
   * - ``scan``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - shift at 25 MHz. ``clock_mux`` wrappers put the ``adc_dco`` and
       ``spi_sclk`` flops on ``clk``

Resets
------

.. list-table::
   :header-rows: 1

   * - domain
     - reset
     - release
   * - ``clk``
     - ``rst_n`` low, asserted asynchronously
     - two-flop ``reset_sync`` on ``clk``
   * - ``adc_dco``
     - ``rst_n`` low or ``CONTROL.rx_reset``
     - two-flop ``reset_sync`` on ``adc_dco``. The FIFO read side is cleared
       synchronously in ``clk`` by ``rx_reset``
   * - ``spi_sclk``
     - bit counter and command by ``spi_cs_n`` high, live flag by ``rst_n``
       low
     - no synchronizer, because ``spi_sclk`` runs only inside a transaction

The minimum ``rst_n`` pulse is 16 ``adc_dco`` periods (233 ns, 32 core cycles),
enough for both synchronizers and the FIFO pointers. With ``test_mode`` at 1 the
internal resets follow ``rst_n`` directly and ``spi_cs_n`` resets nothing.

The SPI live flag is cleared by ``rst_n`` low and set only at the first edge of
a transaction that began after ``spi_cs_n`` was high. Writes commit only while
it is set. A transaction that ``rst_n`` interrupts is then ignored to its end,
and the next one works normally.

After ``rst_n`` rises the code store writes the Walsh matrix in 64 cycles, and
each partition writes zero into its gain SRAM and both integrator banks in 64
cycles plus up to four of pipeline (``init_busy``). The first dwell waits for
this and starts with row 0 within 100 core cycles. The same initialization runs
again when BIST ends. ``loop_enable`` resets to 0, so the sweeps run with
``e = 0`` and every DAC word is 0x8000 until software writes the gains and sets
the enable. ``clear_integrators`` zeroes the integrators through a sweep
(``sweep_clear``) without a reset. Which sweep takes a clear is given in the
interface specification (Requests that meet).

Floorplan
---------

The die is square and sized from 53% starting utilization, counted as the
standard cells of both levels plus the SRAMs over the core area. The table
below is the estimate made before synthesis, and Outline at RTL freeze derives
the outline again from the frozen netlist's cell area.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - basis
   * - standard cells, both levels
     - 0.50 mm2
     - planned, about 16 um2 a cell over 31,000 cells
   * - SRAM
     - 0.450 mm2
     - seven 64x64 and one 256x32 two-port macro, kit LEF
   * - core area
     - 0.950 / 0.53 = 1.792 mm2
     - planned
   * - core side
     - 1,339 um
     - planned
   * - die side
     - 1,339 + 2 x 345 = 2,029 um (4.12 mm2)
     - planned
   * - ring width
     - 345 um
     - 70 seal ring offset, 70 bond pad, 180 pad cell, 25 core ring

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at the netlist that both levels were routed from. Its cell
area, from Yosys at synthesis with the kit's SRAM sizes from their LEF, gives
the outline:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``lane_pair`` standard cells (each)
     - 14,806 cells, 200,799 um2
   * - ``kimbolton`` standard cells (own)
     - 10,349 cells, 153,138 um2
   * - standard cells, both levels
     - 2 x 200,799 + 153,138 = 554,736 um2
   * - SRAM
     - 7 x 50,489 + 96,267 = 449,691 um2
   * - core area at 53%
     - 1,004,427 / 0.53 = 1,895,145 um2, 1,376.6 um a side
   * - die side
     - 2,086.56 um
   * - core
     - 1,394.40 x 1,391.04 um, 51.8% starting utilization

The die origin, the 0.48 um site grid and the 3.78 um row grid meet every
30.24 um, so the die side is a multiple of 30.24 um. With rings of at least
345 um, 68 steps (2,056.32 um) leave a core of 1,366.08 x 1,360.80 um, which
is smaller than 1,895,145 um2, and 69 steps give the outline above. The
outline did not change from the first synthesis.

Each side carries 16 pads of 80 um, 1,280 um in all, between two 180 um corner
cells.
The pad row of a 2,029 um die is 2,029 - 2 x 140 - 2 x 180 = 1,389 um long, so
the die is set by the core with 109 um to spare on each side. The pads alone
would allow a die down to 1,920 um.

All eight macros are 703 to 784 um wide and only 64 or 137 um tall, with every
pin on one long edge and Metal1 to Metal4 blocked over them. Metal5 runs
horizontally, so no signal crosses a macro from south to north. The chip is
therefore a stack of horizontal bands in which each macro faces the logic it
feeds and signals pass a macro only at its ends.

The top, south to north, in a column about 1,060 um wide:

- the south band (30 um) with clock entry, reset synchronizers and test-mode
  muxes
- ``u_pair1`` in R0, pin edge north (460 um)
- the middle band (160 um) with ``u_code_ram``, its pins facing the band logic,
  and the sequencer, code row registers, averagers, capture mux and sum
  pipeline. Both partitions' pin edges face this band
- ``u_pair0`` in MX, pin edge south (460 um)
- the north band (180 um) with ``u_sci_ram`` in MX, pins up, and above it a
  strip with the ``dac_out`` flops along the north pads

A west strip about 50 um wide holds the ``adc_dco`` capture flops and the FIFO
write side. An east column about 230 um wide holds the SPI port and registers,
the frame writer stream, the BIST controller at mid-height and the alarm logic.

The core height budget is 30 + 460 + 160 + 460 + 180 = 1,290 um against 1,339,
so 49 um remain. The width is 50 + 1,060 + 230 = 1,340 um, the full core side.
The east column can yield width if it is needed, since its logic needs little
more than a fifth of its area.

Inside ``lane_pair`` (1,060 x 460 um), north to south:

- a 40 um boundary strip with the pins, gain read registers, access and gain
  collar logic
- ``u_gain_ram`` in MX, pins up into that strip
- ``u_int0_ram`` in R0, back to back with it, pins down
- the lane band (about 210 um), with the even lane under the left half of the
  macros and the odd lane under the right half
- ``u_int1_ram`` in MX, pins up

The macros are centred, so passages about 130 um wide at both ends carry gains
and lane signals between the strip and the lane band. The height budget is
40 + 3 x 64.36 + 210 = 443 um, which leaves 17 um for halos and row rounding.

.. list-table::
   :header-rows: 1

   * - region (planned)
     - area
     - cells
     - macros
     - cells over free area
     - cells and macros over area
   * - one ``lane_pair``
     - 0.488 mm2
     - 0.177 mm2
     - 0.151 mm2
     - 53%
     - 67%
   * - top outside the partitions
     - 0.817 mm2
     - 0.145 mm2
     - 0.147 mm2
     - 22%
     - 36%
   * - core
     - 1.792 mm2
     - 0.50 mm2
     - 0.450 mm2
     - 37%
     - 53%

The partitions are the dense part of the chip. Their cells fill about 53% of the
area that their macros leave free. That is the same number as the chip's
starting utilization but a different measure, since the chip's 53% counts the
macros as used area. A partition 1,000 um wide would have put its figure at
57.5%.

Power
-----

The core ring and straps are on TopMetal1 and TopMetal2, with followpins on
Metal1. Metal5 straps run across every SRAM to reach its Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins. ``VDDARRAY!`` is joined to the core supply, so
the chip has one core supply domain. The partition has its own grid with supply
pins on TopMetal1, and the top joins it from TopMetal2.

Eight core supply pairs enter on the west (two), east (two) and south (four)
sides, and each side has one I/O supply pair. The north side has no core supply
pad, so the north band is fed across the core from the east and west pairs.

The Statement of Work allows 3% static drop per rail. The partition's grid hangs
from the top's at its TopMetal1 pins. Those pins already sit lower by the top's
drop, and the partition's own drop is measured from its pins to its cells, so a
cell inside the partition sees the sum of the two. We give 2% (24 mV at 1.2 V)
to the top and 1% (12 mV) to ``lane_pair``, and each level is checked against
its own share.

Test
----

There are four scan chains at 25 MHz. Chain k enters on ``adc_data[k]`` and
leaves on ``sci_data[k]``. Each chain is one of the four partition chains (two
per copy) with a quarter of the top flops stitched ahead of it, so the lengths
match by construction and must lie within 10% of their mean. Every flop outside
the synchronizers is on a chain, the ``adc_dco`` and ``spi_sclk`` flops
included, with a lockup latch where a chain changes clock branch. Clock gates
with a test enable sit on each lane and on the frame writer. The chain lengths
are known after scan insertion.

``bist_ctrl`` runs March C- (10 operations a word) through the macros' BIST
ports in three passes:

.. list-table::
   :header-rows: 1

   * - pass
     - macros
     - words
     - cycles
     - time
   * - 1
     - the seven 64x64 macros together
     - 64
     - 640
     - 4.65 us
   * - 2
     - ``u_sci_ram`` port A
     - 256
     - 2,560
     - 18.6 us
   * - 3
     - ``u_sci_ram`` port B
     - 256
     - 2,560
     - 18.6 us

The three passes take 5,760 cycles (41.9 us), after a wait of up to 4,608
cycles for a science capture and its stream to finish and before the
initialization (interface specification, BIST). The two science ports never
run together, because the macro does not resolve a same-address conflict
between them. The controller drives the top macros directly and the partition
macros through their BIST group. The partition's collars repeat the background
bit over the word, compare the read data and keep a sticky fail per macro. Every functional memory enable is low for one cycle
before and after each change of a BIST enable.

Main risks
----------

- The loop bound has three cycles of margin, and the partition's 7-cycle share
  has none.
- SRAM input hold at the slow corner has about 0.07 ns before OCV and depends on
  the SRAM clock slew staying at about 0.16 ns or below.
- The core height has 49 um of slack and the width none, and the partitions run
  at 53% of their free area. These band figures rest on planned cell areas,
  and the floorplan notes give the measured ones.
- The forwarded core/2 interfaces allow 0.55 ns between data and clock pad
  paths and are balanced by hand across corners.
- The ADC capture hold depends on keeping the ``adc_dco`` insertion delay below
  the data pad delay at the west edge.
