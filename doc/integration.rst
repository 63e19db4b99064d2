Chip integration notes
======================

Kimbolton-CDM is one chip, ``kimbolton``, with a 64-pad ring and two copies of
one hardened partition, ``lane_pair``. The partition holds two PI lanes and
their gain and integrator SRAMs. Everything else, the pads included, is
top-level logic placed and routed around the two copies. The pins and
registers are specified in the Kimbolton-CDM interface specification, the
partition in Lane pair partition and the pads in the pad list.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instance
     - columns
     - placement
   * - top
     - ``kimbolton``
     - (top)
     - all
     - square die of 2,086.56 um, core 1,394.40 x 1,391.04 um
   * - partition
     - ``lane_pair``
     - ``u_pair1``
     - 2 and 3
     - R0 above the south band, pin edge north
   * - partition
     - ``lane_pair``
     - ``u_pair0``
     - 0 and 1
     - MX above the middle band, pin edge south

Both copies face the middle band, where the sequencer, averagers and sum
pipeline sit. The partition is instantiated with no parameter override
(``GAIN_WIDTH`` = 12), so one set of views serves both copies.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/lane_pair/`` and ``build/handoff/kimbolton/``, and then
reads each view back in the tool that consumes it. The views are build
outputs and are not committed. The only flow files that they are made from
are the final database, GDS and extraction of each level (``6_final.odb``,
``6_final.gds`` and ``6_final_<corner>.spef``) and, for the chip, the
partition views that the chip was built with. These enter through a content
stamp, so the target never starts a flow stage, and it stops at once when
one of them is missing. ``make lane_pair-handoff`` and
``make kimbolton-handoff`` do the same for one level.

In the table, ``<level>`` is ``lane_pair`` or ``kimbolton``, ``<corner>`` is
``slow``, ``typ`` or ``fast``, and ``<mode>`` is ``func``, ``bist`` or
``scan``. Every file lies in ``build/handoff/<level>/``.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - File
     - Made from
     - Read back
   * - ``<level>.gds``
     - A copy of ``6_final.gds``. The chip's copy carries the seal ring and
       fill.
     - KLayout: exactly one top cell, named as the LEF macro, shapes on at
       least one layer, and the layout inside the LEF outline.
   * - ``<level>.lef``
     - ``write_abstract_lef`` on ``6_final.odb``, as for the partition view
       in the flow
     - OpenROAD ``read_lef``: a ``BLOCK`` macro named after the level, with
       supply pins, whose signal pins are exactly the ports of the slow
       Liberty view.
   * - ``<level>_<corner>.lib``
     - ``write_timing_model`` on ``6_final.odb`` with the corner's extraction,
       in an OpenROAD session with that one corner loaded
     - OpenSTA, in every session of its corner: the model carries each port
       of the netlist and no other pin apart from the LEF supply pins. The
       chip's sessions also time both partition copies with the partition's
       view.
   * - ``<level>.v``
     - ``write_verilog`` on ``6_final.odb``, with fill cells and without
       bond pads
     - OpenSTA ``link_design`` with no warning. Only I/O fillers and corners
       may lack a timing model.
   * - ``<level>_power.v``
     - ``write_verilog -include_pwr_gnd`` on ``6_final.odb``, with fill cells
       and without bond pads
     - Yosys: the same cells as ``<level>.v``, the LEF supply pins as ports,
       and every cell joined to a supply net.
   * - ``<level>_<corner>.spef``
     - A copy of ``6_final_<corner>.spef``, the final stage's extraction
     - OpenSTA ``read_spef`` with no warning, and no unannotated or partly
       annotated driver in ``report_parasitic_annotation``.
   * - ``<level>_<mode>.sdc``
     - ``write_sdc`` after the mode's constraints were read on
       ``6_final.odb`` with propagated clocks and every corner's extraction
     - OpenSTA ``read_sdc`` with no warning, so every object that the
       constraints name is found in the netlist.

The partition's timing models are the same files as the views that the chip
was built with. The chip's model is written with its generated clocks
deleted, so the forwarded clock ports ``dac_clk`` and ``sci_clk`` get a
clock-to-output arc from ``clk`` like the data ports beside them. With the
generated clocks in place, each of these ports gets an arc from itself,
which OpenSTA drops on reading.

The SDC files hold the constraints that sign-off reads, written back by the
tool as plain SDC, so no script of this repository is needed to read them.
The partition's port budgets follow its clock tree, and each one names its
reference register with ``-reference_pin``. The partition reads one
constraint file in all three modes, so its ``func`` and ``bist`` files are
the same.

OpenSTA reads the netlist with a corner's Liberty and SPEF and a mode's SDC,
in one session for each mode and corner, 18 sessions in all. Each reports
the worst setup and hold slack as a check of the set, and
``build/handoff/work/`` keeps these figures with the logs. The slack is not
judged there, since sign-off does that. Two kinds of net have no wire and so
no parasitics: the net between a chip port and its pad's ``pad`` pin, which
meet through the bond pad, and a driver without a load. Both are counted
apart and listed with the slack.

``make handoff-bad`` reads the partition's ``func`` constraints at the slow
corner together with ``tests/cases/handoff_missing_port.sdc``, which names a
port that the partition does not have. It must fail with the check's own
line, ``HANDOFF FAIL lane_pair func slow: constraints: ...``.

Partition views
~~~~~~~~~~~~~~~

The partition is built once, from RTL to a routed layout, and make writes its
views for the top.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - used at the top for
   * - LEF abstract
     - outline (1,108.80 x 498.96 um), signal pins on the north edge, ``VDD``
       and ``VSS`` pins on TopMetal1, obstruction on Metal1 to Metal5 over the
       whole outline
     - floorplan, placement and routing
   * - Liberty, slow, typical and fast
     - a timing model of the routed partition at each corner
     - static timing of the top in every mode
   * - gate netlist and SPEF
     - the partition's final netlist and its extracted parasitics
     - flat timing across both levels, and LVS of the chip
   * - GDS
     - the routed partition
     - merged into the chip GDS

Every ``lane_pair`` input is registered and every output leaves a register,
each through one buffer at its pin, so the Liberty model has only
clock-to-output arcs, setup and hold checks against ``clk``, and recovery and
removal on ``rst_n``. The top meets the partition's port budgets, which stand
in the partition's sign-off configuration, with registers of its own in the
middle band.

The top routes no signal over a partition, because Metal1 to Metal5 are
blocked there. Its TopMetal2 straps cross both copies and drop onto the
TopMetal1 supply pins.

The top's timing uses the Liberty model as given, so paths inside the
partition are judged by the partition's own sign-off. A flat run reads both
levels' final netlists and parasitics (the partition's with its instance path)
to check the crossings together. Each Liberty view is written in a session
that loads one corner only, from an SDC without a driving cell on the clock
port. Otherwise the model carries the slow clock-to-output into every view, or
the driving cell's delay into every arc.

The top must keep the partition's rules (Lane pair partition, Rules for the
top). Lane memory accesses are granted only at dwell cycles 240 to 255 and 0
to 19, ``sweep_start`` comes at cycle 24, and ``sweep_bank`` and
``sweep_clear`` stay stable from ``sweep_start`` to ``sum_valid``.

Pad ring and supplies
---------------------

The pad order, with each pad's cell, drive, supply and position, is in the pad
list. By side:

.. list-table::
   :header-rows: 1

   * - side
     - signal pads
     - supply pads
   * - west
     - ``adc_dco``, ``adc_fco``, ``adc_data[7:0]``
     - 2 core pairs, 1 I/O pair
   * - north
     - ``dac_clk``, ``dac_data[7:0]``, ``dac_addr[1:0]``, ``dac_load``,
       ``row_advance``, ``row_frame_start``
     - 1 I/O pair
   * - east
     - ``sci_clk``, ``sci_data[3:0]``, ``sci_frame``, ``spi_sclk``,
       ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - 2 core pairs, 1 I/O pair
   * - south
     - ``clk``, ``rst_n``, ``frame_sync``, ``scan_en``, ``test_mode``,
       ``alarm``
     - 4 core pairs, 1 I/O pair

.. list-table::
   :header-rows: 1

   * - supply
     - voltage
     - pads
     - instances
   * - core ``VDD``, ``VSS``
     - 1.2 V
     - eight pairs, ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``
     - ``u_pad_vdd_w0``, ``u_pad_vdd_w1``, ``u_pad_vdd_e0``, ``u_pad_vdd_e1``,
       ``u_pad_vdd_s0`` to ``u_pad_vdd_s3``, and the matching ``u_pad_vss_*``
   * - I/O ``IOVDD``, ``IOVSS``
     - 3.3 V
     - four pairs, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``
     - ``u_pad_iovdd_w``, ``u_pad_iovdd_n``, ``u_pad_iovdd_e``,
       ``u_pad_iovdd_s``, and the matching ``u_pad_iovss_*``

The pad cells abut, so each of the four supplies runs once around the ring.
The north side carries no core supply, so the north band draws its current
across the core from the west and east pairs. The SRAMs' ``VDDARRAY!`` is
tied to the core supply, and the chip has one core supply domain. Each
partition copy has ``VDD`` and ``VSS`` pins on TopMetal1, fed from the top's
TopMetal2 straps.

The static IR drop limit of 3% per rail is shared as 2% for the top grid and
1% inside ``lane_pair``. The two add, because the partition's drop is measured
from its pins, which already sit below the pads by the top's drop.

Every output drives up to 10 pF on the board. The pin budgets are in the
interface specification (Pin timing) and their derivation in the timing
constraints.

Clocks and their pins
---------------------

.. list-table::
   :header-rows: 1

   * - pin
     - pad
     - direction
     - frequency
     - notes
   * - ``clk``
     - 57, south
     - in
     - 137.5 MHz, 25 MHz in scan
     - core clock from the board, one root at the south pad
   * - ``adc_dco``
     - 8, west
     - in
     - 68.75 MHz
     - from the ADC, asynchronous to ``clk``. The receiver keeps up to 1.1
       times this rate
   * - ``spi_sclk``
     - 46, east
     - in
     - 10 MHz at most
     - runs only while ``spi_cs_n`` is low
   * - ``dac_clk``
     - 26, north
     - out
     - 68.75 MHz
     - forwarded ``clk``/2, one pulse per DAC bus transfer, low in between.
       Nine transfers a dwell, and only the load transfer during BIST
   * - ``sci_clk``
     - 41, east
     - out
     - 68.75 MHz
     - forwarded ``clk``/2, free-running from the end of reset

``adc_fco`` is sampled as data on ``adc_dco``. In scan mode ``test_mode`` puts
the ``adc_dco`` and ``spi_sclk`` flops on ``clk``, so only ``clk`` runs.

The ``clk`` tree starts at a ``buf_16`` beside the pad. Each partition's
clock pin hangs on that root, and the partition's own tree brings its
registers about 1.5 ns later at the slow corner. The chip's register tree
sits behind buffers on the root (two in run full-9), chosen so that the
mean clock arrival of the chip's registers meets the partitions'. Each
partition writes that mean beside its timing views, because a view gives
only the longest clock path. Clock gates and forwarded flops are tapped at
the chip's mean, and each SRAM clock about 0.7 ns ahead of the registers
around it. The ``clk`` input of each clock mux has a tap of its own, chosen
with ``test_mode`` high, so that in scan mode the receiver and SPI flops
arrive at the chip's mean as well. A flop or lockup latch that the tree
builder leaves on a trunk net, on a crowded leaf or more than 250 um from
its leaf buffer moves to a nearby leaf, or gets a leaf buffer of its own. Each forwarded clock passes one or more ``buf_1`` cells behind
its divider flop, which the flow adds until the interface's data ports keep
0.2 ns of setup at the slow corner.

Reset order
-----------

``rst_n`` is asynchronous and active low. Its minimum pulse is 16 ``adc_dco``
periods (233 ns). Release is synchronized in each clock domain: the core
leaves reset at the second ``clk`` edge after the rise and the receiver at the
second ``adc_dco`` edge, so while ``adc_dco`` is stopped the receiver stays in
reset and every dwell is late. The board brings the chip up in this order:

#. Hold ``test_mode`` and ``scan_en`` at 0 and ``spi_cs_n`` high.
   ``frame_sync`` may be at either level. One that is high when the reset
   ends is not an edge, and the first frame starts at its next rising edge
   (interface specification, Frame sync).
#. Start ``clk`` and ``adc_dco``, and hold ``rst_n`` low for at least 233 ns.
#. Release ``rst_n``. Which transactions a reset voids, and how soon after
   the rise the first ``spi_sclk`` edge may come, is stated once in the
   interface specification, Resets and initialization.

The chip then fills the code SRAM with the Walsh matrix and zeroes the gains
and both integrator banks in about 70 core cycles. The first dwell starts with
row 0 within 100 core cycles (0.73 us) of the rise of ``rst_n``. Until then
the DAC bus and the science stream are quiet, and the first load applies no
words of this chip. Register reads and writes are served at once. A memory
command is accepted and ``busy`` stays 1 until initialization ends, and one
SPI transaction (48 bits, 4.8 us at 10 MHz) is longer than the
initialization. ``STATUS`` reads 1 (``init_busy``) until initialization is
done.

If the ADC is not running yet, every dwell is late. The late bit is unmasked
from reset (``ALARM_MASK`` = 0x1F), so ``alarm`` rises until software clears
``ALARM``.

Software then brings the loops up:

#. Poll ``STATUS`` until ``init_busy`` is 0, check bits 31:8 of ``ID``
   (0x4B434D), and read the revision from bits 7:0 (interface specification,
   Chip revision).
#. Write ``AVERAGE``, ``DAC_SHIFT``, ``LOCK_POINT0`` to ``LOCK_POINT3`` and
   ``ALARM_MASK``.
#. Write a code matrix of its own, if Walsh is not wanted (64 rows in two
   halves, 128 writes).
#. Write the gains of all 64 pixels of the four columns, 256 writes. For each,
   write ``MEM_ADDR`` and ``MEM_WDATA``, write ``MEM_COMMAND`` bit 1, and poll
   until ``busy`` is 0 before touching ``MEM_ADDR`` again.
#. Write 0x1F to ``ALARM`` to clear what was raised during start-up.
#. Set ``CONTROL.loop_enable``, leaving ``rx_reset`` at 0.

The integrators start at zero, so no clear is needed. At the fastest SPI
timing a memory write takes four transactions of 5.15 us (48 bits and the
``spi_cs_n`` lead, lag and high times), so the 256 gain writes take about
5.3 ms.

``frame_sync`` is asynchronous and acts on its rising edge. The sync is taken
at the next dwell end and row 0 is applied at the load after that, so the
frame restarts at most about two dwells (3.7 us) after the edge.
``CONTROL.rx_reset`` resets the receiver alone. The dwells that it makes late
(interface specification, Resets and initialization) set ``ALARM`` bit 0 and
count in ``LATE_COUNT``.

Test pins on the board
----------------------

.. list-table::
   :header-rows: 1

   * - pin
     - in operation
     - in scan test
   * - ``test_mode``
     - tied to 0
     - 1, from the tester
   * - ``scan_en``
     - tied to 0
     - 1 to shift, 0 for a capture cycle
   * - ``adc_data[3:0]`` (scan inputs of chains 0 to 3)
     - ADC data lanes. Inside, each scan input is gated by ``test_mode``, so
       the lanes never reach the chains in operation
     - driven by the tester, so the ADC must release them or stay off
   * - ``sci_data[3:0]`` (scan outputs of chains 0 to 3)
     - science stream
     - chain outputs, selected by ``test_mode``
   * - ``rst_n``
     - board reset
     - driven by the tester. With ``test_mode`` at 1 every internal reset
       follows the pin without its synchronizer
   * - ``clk``
     - 137.5 MHz
     - 25 MHz shift clock

Both test pins must be at a fixed level whenever the chip is in operation.
``test_mode`` may change only while ``rst_n`` is low. With ``test_mode`` at 1
the ``adc_dco`` and ``spi_sclk`` flops run on ``clk``, ``spi_cs_n`` no longer
resets the SPI domain, and every SRAM is idle.

Memory BIST
-----------

BIST is started and read over SPI with both test pins at 0. Software writes
``COMMAND`` bit 1 (``bist_start``), polls ``STATUS`` until ``bist_busy`` is 0,
and reads ``BIST_RESULT``. Bit 9 is pass, bit 8 done, and bits 7:0 flag the
failing macros in the order of the interface specification (BIST). A chip
whose eight macros pass reads 0x300. The time to the fall of ``bist_busy`` is
bounded in the interface specification (BIST).

The test first waits for a science stream in progress, then clears
``loop_enable`` and stops the sweep, the capture and the DAC byte transfers.
Load transfers and row strobes go on, so the DAC receives no new words during
the test. A capture that BIST cuts short produces no stream, so the frame in
progress is lost. Afterwards software:

#. Rewrites the gains and any code matrix of its own, since initialization
   has zeroed the gains and restored Walsh. The integrators are zero.
#. Clears ``ALARM`` and sets ``loop_enable`` again.

Scan test
---------

The chip has four scan chains, entering on ``adc_data[k]`` and leaving on
``sci_data[k]`` (k = 0 to 3), shifted at 25 MHz with 10 ns input and output
budgets. Each chain is one of the four partition chains (two per copy) with a
quarter of the top flops ahead of it. In run full-2 they held 1,206, 1,205,
1,205 and 1,205 flops, and the scan shift simulation flushed all four on the
final netlists. Every flop is on a chain except the synchronizer flops, and
the spare flops are on the chains too. A lockup latch stands wherever a
chain changes clock branch and ahead of each partition chain.

A pattern is shifted with ``test_mode`` and ``scan_en`` at 1 and ``rst_n``
high, and captured with ``scan_en`` at 0 for one ``clk`` cycle. In a capture
cycle the flops take their functional inputs, and the SPI port is not
defined. The tester may change ``scan_en`` 0 to 10 ns after a rising ``clk``
at the pins, like every other input, and the scan constraints time it there
in shift and capture (Kimbolton-CDM timing constraints, Modes).

No SRAM is enabled while ``test_mode`` is high (interface specification,
Test modes), so a capture of any length makes no SRAM access, and the macro
outputs are not defined in scan. The pattern generator must treat the macros
as black boxes. ``test_mode`` must change only while ``rst_n`` is low.

Production test
---------------

BIST passes by the macros' functional address and write-data pins, and no
BIST reaches the DAC data pads, so a short program applied at the chip's pins
checks them. It runs with both test pins at 0 and constant ADC words, -1 in
columns 0, 2 and 3 and -2 in column 1, so that with the lock points at their
reset value of 0 the error of each column is its ADC word whenever the loops
run. It uses pixel and row 9 and 41, which differ only in address bit 5:

.. list-table::
   :header-rows: 1

   * - step
     - SPI transactions
   * - integrator words of columns 0 to 3: pixel 9 = 0, pixel 41 = 0xFFFFFFFF
     - 20
   * - ``loop_enable`` = 1, with every gain still 0 from the reset, so the integrators hold
     - 1
   * - compare the DAC words of four dwells on ``dac_data``: 0x7FFF in every column where row ``r'`` gives pixel 41 a positive sign, 0x8000 where it gives a negative one
     - none
   * - code rows 9 (zeros) and 41 (ones), both halves
     - 10
   * - read back the 8 integrator words and the 4 code words (``MEM_ADDR``, a timed ``MEM_COMMAND``, ``MEM_RDATA``)
     - 36
   * - compare the 256 words of the first science frame captured five dwells or more after ``loop_enable`` on ``sci_data``: ``{s, f}`` with ``s`` the column's error or its negative by the code bit of the capture row, and ``f`` 0xFFFF at pixel 41 and 0 elsewhere
     - none
   * - ``loop_enable`` = 0
     - 1
   * - gain words of columns 0 to 3: pixel 9 = 0, pixel 41 = 0x0FFF0FFF
     - 18
   * - read back those 8 gain words
     - 24

The gains are written last, because a gain other than 0 would move the
integrators while the loops run. The feedback of pixel 41 is -1 and every
other feedback is 0, so with ``DAC_SHIFT`` at 6 each DAC word is 0x7FFF or
0x8000, and the dwells of an even row ``r'`` and the row after it carry both.
That puts every ``dac_data`` pin at 0 and at 1. In the science words ``s`` is
0xFFFF, 0x0001, 0xFFFE or 0x0002, which puts every bit of the upper half at 0
and at 1, and the words of the four columns differ in ``s``, since their
capture rows 60 to 63 differ, which the science address faults need.

The 110 SPI transactions and 292 compares take 80,131 ``clk`` cycles from
``rst_n`` falling to the last compare (0.58 ms at 137.5 MHz). Every expected
value is a constant of the program. The fault bench plants each of 25
functional-pin faults and 16 faults at the DAC data pads in turn, stops a
pass at its first mismatch as a tester would, and sees all but one flagged at
the pins. The first mismatch is the same on the RTL and the netlists:

.. list-table::
   :header-rows: 1

   * - fault
     - first found by
   * - code SRAM ``A_ADDR[5]`` stuck at 0, ``A_DIN[44]`` stuck at 1, ``A_DIN[17]`` stuck at 0
     - code rows 9 and 41 read back
   * - gain SRAM ``A_ADDR[5]`` stuck at 0 (both copies)
     - gain pixel 9 read back
   * - gain SRAM ``A_DIN[7]`` and ``A_DIN[3]`` stuck at 1
     - DAC words (the fill after reset writes every gain with the bit set, and the loops run)
   * - second gain SRAM ``A_DIN[59]`` stuck at 0 (``Ki`` bit 11 of column 3)
     - gain pixel 41 read back
   * - first gain SRAM ``A_DIN[45]`` stuck at 0 (bit 13 of column 1, above ``GAIN_WIDTH``)
     - not found, see below
   * - integrator SRAM ``A_ADDR[5]`` stuck at 0 (four banks), ``A_DIN[26]`` and ``A_DIN[60]`` stuck at 1
     - DAC words
   * - integrator SRAM ``A_DIN[51]`` and ``A_DIN[38]`` stuck at 1
     - integrator pixel 9 read back
   * - integrator SRAM ``A_DIN`` bits 16, 44, 33, 51 stuck at 0
     - integrator pixel 41 read back
   * - science SRAM ``A_ADDR[7]`` and ``B_ADDR[7]`` stuck at 0, ``A_DIN[14]`` stuck at 1, ``A_DIN[25]`` stuck at 0 (bit 9 of ``s``)
     - science stream
   * - each of ``dac_data[7:0]`` stuck at 0 and at 1 at its pad's input
     - DAC words

The program checks one address bit of each macro (bit 5, bit 7 at the science
SRAM), every write-data bit stuck at 1, every write-data bit stuck at 0 but
the gain bits above ``GAIN_WIDTH``, and every ``dac_data`` pin. Those gain
bits, 12 to 15 and 28 to 31 of each column's word, cannot be found stuck at
0. The access interface always writes them as 0, a read returns that 0, and
the lanes never read them, so such a fault changes nothing at any pin or in
the loops. Stuck at 1, they read back in the zero word. Each further address
bit needs one more pair of writes and reads per memory half, about 12
transactions.

Spare cells
-----------

Each level holds spare gates and spare flops, so that a later fix can be
made in metal alone and can add state. They stand in groups, placed FIRM
before global placement:

- on a grid over each core, 5 by 5 points in ``lane_pair`` and 6 by 6 in the
  chip, where a point within 20 um of a macro, a partition, a pad or a
  placement blockage, or off the rows, is skipped
- in the middle of each SRAM's pin edge, on the first free row 20 um or more
  past its keep-out, so that the rows next to the edge stay with the wires
  that leave the pins

Each group holds one of each of these cells:

.. list-table::
   :header-rows: 1

   * - cell
     - function
     - name
     - inputs
   * - ``sg13g2_inv_2``
     - inverter
     - ``spare_G_inv_2``
     - on ``spare_G_low``
   * - ``sg13g2_nand2_2``
     - NAND2
     - ``spare_G_nand2_2``
     - on ``spare_G_low``
   * - ``sg13g2_nor2_2``
     - NOR2
     - ``spare_G_nor2_2``
     - on ``spare_G_low``
   * - ``sg13g2_a21oi_1``
     - AND-OR-invert
     - ``spare_G_a21oi_1``
     - on ``spare_G_low``
   * - ``sg13g2_mux2_1``
     - 2-to-1 mux
     - ``spare_G_mux2_1``
     - on ``spare_G_low``
   * - ``sg13g2_sdfrbpq_1``
     - scan flop with reset
     - ``spare_G_flop``
     - ``D`` on ``spare_G_flop_low``, ``RESET_B`` on ``spare_G_flop_high``

The gates' inputs share one ``sg13g2_tielo`` (``spare_G_low_tie``). The flop
enters the netlist as a plain flop before the scan swap, so it is swapped,
stitched into a chain and clocked by the tree like any other flop. Its clock
is the level's core clock (``clk`` in the partition, the clock pad's core
pin at the chip), ``D`` is tied low and ``RESET_B`` high by tie cells of its
own, so it holds 0 from the first clock edge and passes chain data in shift.
The gates, their tie cell and net are ``dont_touch`` from the floorplan on,
and the flops, their tie cells and nets from the final stage on, since the
routed repairs may buffer a flop's scan input. The groups are listed by
``grep spare_ build/LEVEL/6_final.def``, and drawn as red squares in the
layout pictures in ``runs/``.

Open items
----------

After run full-23 (commit 7edbffa), the release run of release 2.5,
``signoff/pending`` holds two rows. The partition signs off. The chip passes
every other check of the sign-off command, so the first row alone keeps it
from being signed off there. The project's own checks pass, flat timing
across both levels among them, but for the stricter antenna reading at the
chip, the second row, on which the chip is not signed off either. The
other rows below are no misses, but an integrator should know them.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - state
   * - ``spi_miso`` pad load
     - 10.35 pF against the 10 pF end of the pad's tables
     - no pad of the kit removes it (below)
   * - stricter antenna reading of the chip
     - 2 gates over 220, worst 262.5 on Metal3, at the input of one repair
       buffer (``rebuffer2711``)
     - missed; the kit's deck and OpenROAD's check pass it, and no diode
       was added in release 2.5
   * - flat timing across both levels
     - setup +0.156 ns, hold +0.067 ns (fast corner), every mode, on the
       kit's standard-cell Liberty (run full-23)
     - met; release 2.4 missed setup by 0.023 ns on the platform's older tables
   * - standard-cell Liberty
     - the kit's own (revision 0.1.4) in synthesis, layout, views, sign-off
       and the flat check
     - no step reads the OpenROAD platform's older standard-cell copy (0.1.3)
   * - partition input hold
     - +0.050 ns at the fast corner
     - met
   * - partition abstract antenna figures
     - partial metal areas per layer are written but not read by OpenROAD
     - every partition input has a diode on both sides of its pin
   * - SPI read window
     - cycle 2 or 3 after SCLK edge 8; the request leads ``clk`` at the
       synchronizer by 0.012 to 0.783 ns (run full-23)
     - ``make read-window`` holds the lead between 0 and 1 ns at every corner
       in ``make signoff``
   * - ``ID``
     - 0x4B434D07 in release 2.5, 0x4B434D06 in release 2.4, 0x4B434D05 in release 2.3, 0x4B434D04 in
       release 2.2, 0x4B434D03 in
       release 2.1, 0x4B434D01 in releases 1.0 to 2.0
     - board software tells the mask revisions apart by bits 7:0

``spi_miso`` load
~~~~~~~~~~~~~~~~~

Timing adds the pad pin's own capacitance to the board's 10 pF, and the
tri-state pad's tables end at 10 pF. We read the load index of every timing
table and the pin capacitance of the ``pad`` pin of every output and tri-state
cell in the kit's I/O Liberty files, at all six corners (slow, typical and
fast at both core voltages). The dummy library has no timing tables.

.. list-table::
   :header-rows: 1

   * - cell
     - kind
     - last load index (pF)
     - ``pad`` pin capacitance (pF)
   * - ``sg13g2_IOPadOut4mA``
     - output
     - 10
     - none given
   * - ``sg13g2_IOPadOut16mA``
     - output
     - 15
     - none given
   * - ``sg13g2_IOPadOut30mA``
     - output
     - 30
     - none given
   * - ``sg13g2_IOPadTriOut4mA``
     - tri-state
     - 10
     - 0.160 to 0.166
   * - ``sg13g2_IOPadTriOut16mA``
     - tri-state
     - 10
     - 0.235 to 0.249
   * - ``sg13g2_IOPadTriOut30mA``
     - tri-state
     - 10
     - 0.321 to 0.345
   * - ``sg13g2_IOPadInOut4mA``
     - tri-state, with input
     - 10
     - 0.187 to 0.191
   * - ``sg13g2_IOPadInOut16mA``
     - tri-state, with input
     - 10
     - 0.260 to 0.272
   * - ``sg13g2_IOPadInOut30mA``
     - tri-state, with input
     - 10
     - 0.345 to 0.366

Every cell that can release the pin ends its tables at 10 pF and adds 0.16 pF
or more of its own, so with the board's 10 pF each of them lies beyond its
tables. The output cells stay inside theirs, but they drive the pin all the
time, and the specification releases ``spi_miso`` while ``spi_cs_n`` is high,
so none of them is a fix. The 4 mA tri-state pad would come closest (10.17
pF), still beyond the table and against the rule of 16 mA or 30 mA outputs.
We keep the 30 mA tri-state pad, and the row stays in ``signoff/pending`` as a
limit of the kit's I/O library. Its timing at 10.35 pF is read 3.5% beyond
the last table point. A board that keeps its own load on ``spi_miso`` at
9.65 pF or less would put the pad inside its tables.
