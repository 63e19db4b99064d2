Timing constraints
==================

Kimbolton-CDM is timed in three modes at both levels: functional, BIST and
scan test. The core runs from one clock pin at 137.5 MHz, the ADC data clock
and the SPI clock come in asynchronously, and the DAC bus and science stream
leave on forwarded core/2 clocks. Every mode is timed at the slow corner
(1.08 V, 125 C) with maximum RC and at the fast corner with minimum RC, with
5% derates early and late on cells and nets, 0.22 ns of setup uncertainty and
50 ps of hold uncertainty on every clock (Statement of Work, Targets).

The top reads ``constraints/kimbolton_func.sdc``, ``kimbolton_bist.sdc`` or
``kimbolton_scan.sdc``. Each holds the case analysis of its mode and sources
``kimbolton.sdc``, which is arranged by clock and interface. The partition
reads ``constraints/lane_pair.sdc`` and takes its mode from the sign-off
session (functional outside one).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (func, bist)
     - period (scan)
   * - ``clk``
     - pin ``clk``
     - 7.2727 ns
     - 40 ns
   * - ``adc_dco``
     - pin ``adc_dco``
     - 14.5454 ns
     - not defined, its flops run on ``clk``
   * - ``spi_sclk``
     - pin ``spi_sclk``
     - 100 ns
     - not defined, its flops run on ``clk``
   * - ``dac_clk_divided``, ``sci_clk_divided``
     - output of ``u_dac_clk_buf`` and ``u_sci_clk_buf``, divided by 2 from
       ``clk``
     - 14.5454 ns
     - not defined
   * - ``dac_clk``, ``sci_clk``
     - output pins, combinational from the divided clocks through the pads
     - 14.5454 ns
     - not defined, the pins are timed as data on ``clk``

The three input clocks are asynchronous to each other. We give them no clock
groups, so every path between them keeps a bound (Exceptions below). Each
forwarded clock is divided on the buffer that follows its divider flop and
then passes through its pad to the pin. The divided clock sits on the buffer
and not on the flop, because the clock tree builder fails on a generated clock
at a register output. The port clock follows the buffer combinationally, so
the timer counts its latency through the flop, the buffer and the pad, the
same way as the data that it samples.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - what changes
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - all interfaces at their budgets
   * - ``bist``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - the same constraints as ``func``
   * - ``scan``
     - ``test_mode`` = 1
     - ``clk`` at 40 ns drives every flop through the clock muxes, and every
       pin is timed against ``clk``, ``scan_en`` among them, so shift and
       capture paths are both timed

BIST is started over SPI with both test pins low, so no pin selects it. Each
SRAM selects its BIST port inside, and none of its Liberty arcs depends on
``A_BIST_EN``, so a case value on the BIST enables would not change what is
timed. The ``bist`` mode therefore times the same paths as ``func``, and the
BIST ports of the macros are timed in both.

Pin budgets
-----------

The budgets stand at the pins (Kimbolton-CDM interface specification, Pin
timing), so each delay counts from the clock edge at its own pin. The input
clocks and the forwarded clocks carry their pad and tree delay to the
registers, as the board sees them. Every input is driven by ``sg13g2_buf_4``
and every output sees the board's 10 pF (the Liberty unit is pF). Each budget
is a share of the period of the clock that times the port (Statement of Work,
Targets):

.. list-table::
   :header-rows: 1

   * - interface
     - port clock
     - share
     - budget at the pins
     - left to the chip
   * - ADC data and frame clock
     - ``adc_dco``, 14.545 ns
     - 65%, flex cable and converter skew
     - inputs change up to 9.4 ns after the rising edge
     - 14.545 - 9.4 - 0.22 = 4.93 ns for pad, wire and flop setup
   * - DAC bus, row strobes, science stream
     - ``dac_clk``, ``sci_clk``, 14.545 ns
     - 45%
     - outputs valid 6.5 ns before the rising edge
     - 7.273 - 6.5 - 0.22 = 0.55 ns of data path behind the clock path
   * - SPI
     - ``spi_sclk``, 100 ns
     - 50%
     - inputs change up to 50 ns after the rising edge, ``spi_miso`` valid
       50 ns after it
     - 50 - 0.22 = 49.78 ns for each direction

65% of the ADC period is 9.45 ns and 45% of the forwarded period is 6.55 ns.
The specification states 9.4 ns and 6.5 ns, and the SDC uses those figures.
The chip samples an ADC bit at the rising edge after the one that launched
it, so it keeps the rest of the period. A forwarded output is launched at the
``clk`` edge where its clock falls, one core period (7.273 ns) before the
rising edge that samples it, so only the difference between the data pad path
and the clock pad path counts (Forwarded interfaces). ``spi_miso`` is launched
at a rising ``spi_sclk`` and sampled by the host at the next one, so its 50 ns
must cover the clock's pad and tree, the flop and a 30 mA pad into 10 pF
(about 4.1 ns at the slow corner).

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - input delay (min, max)
     - output delay (min, max)
   * - ``adc_data[7:0]``, ``adc_fco``
     - ``adc_dco``
     - 0, 9.4 ns
     - -
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk``
     - 0, 50 ns
     - -
   * - ``spi_miso``
     - ``spi_sclk``
     - -
     - 0, 50 ns
   * - ``dac_data``, ``dac_addr``, ``dac_load``, ``row_advance``,
       ``row_frame_start``
     - ``dac_clk``
     - -
     - 0, 6.5 ns
   * - ``sci_data[3:0]``, ``sci_frame``
     - ``sci_clk``
     - -
     - 0, 6.5 ns
   * - every pin but ``clk`` (scan)
     - ``clk``
     - 0, 10 ns
     - 0, 10 ns
   * - ``rst_n``, ``frame_sync``, ``alarm`` (func, bist)
     - none
     - bounded (Exceptions)
     - bounded (Exceptions)

In scan test the tester drives and strobes every pin against ``clk`` at
25 MHz with 10 ns of the 40 ns period on each side. The I/O budget table
gives every port in each mode with its clock, delays, driver and load, and the
slack that a sign-off run measured at each corner. ``scripts/io_budget.py``
generates it from these SDC files and the run's timing reports.

The minimum input delays of 0 ns mean that the ADC and SPI capture flops need
hold delay on their data, because the clock reaches them through a pad, a
clock mux and the tree. The flow repairs that at the fast corner.

The 10 pF board load lies above the output pads' own capacitance limit (0.7 to
2.6 pF), so the pads' outside pins are listed in the sign-off configuration
and held to the range of their delay tables. The 10 pF lies inside the tables
of every output pad but the tri-state pad of ``spi_miso`` (Chip integration
notes, Open items).

Forwarded interfaces
~~~~~~~~~~~~~~~~~~~~

The DAC bus, the row strobes and the science stream are launched by ``clk``
flops at the edge where the forwarded clock falls, and the board samples them
at the next rising edge, one core period later. The setup budget is therefore
7.27 - 6.5 - 0.22 = 0.55 ns. Data and clock take matching paths through a
30 mA pad into 10 pF (about 4.1 ns at the slow corner), but the derates count
the data path late and the clock path early, which costs about 0.4 ns. The
clock path also holds the divider flop and its buffer, which the data path
lacks. Hold has a full core period less the difference of the two paths,
more than 5 ns.

This margin holds only while data and clock pass equal wires from equal
clock arrivals, so the flow fixes every output flop, and each divider flop
with its buffer, in the row beside its own pad before global placement.
Synthesis merges the ``dac_load`` and ``row_advance`` flops, whose pads lie
at opposite ends of the north side, so the flow gives ``row_advance`` a copy
of its own. The flops of each interface hang on a small tree of their own,
tapped from the chip's tree at its mean arrival, so they lie within 50 ps of
each other.

.. list-table::
   :header-rows: 1

   * - interface
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - DAC bus and row strobes
     - +0.29 ns
     - +0.42 ns
     - +6.16 ns
     - +6.50 ns
   * - science stream
     - +0.69 ns
     - +0.57 ns
     - +5.63 ns
     - +6.32 ns

These figures are from the clock tree stage, on placement parasitics, with
one corner loaded at a time, as sign-off reads them. Before the tree the
forwarded clocks are ideal and leave out the pads, so these ports read about
-4.3 ns. A session with both corners loaded mixes them on a generated clock
(slow data against a fast clock) and reads about -3.5 ns. Neither figure
means anything. The science stream keeps more margin because its divider
flop also drives the stream logic and so switches later.

Partition budgets
-----------------

Every ``lane_pair`` port has a register next to its pin inside the partition
(Lane pair partition), so a port path inside the partition is one buffer, a
short wire and a register. We give the top 5.0 ns of the 7.27 ns cycle, which
covers the averager's final subtract and saturate ahead of the ``e`` register,
and the wire from a partition's pins to the DAC word register at the north
edge. The partition keeps 7.27 - 0.22 - 5.0 = 2.05 ns for each port path.
``rst_n`` gets 3.6 ns at the top. That is what the chip's side took in run
full-6 from its reset synchronizer to the partition pin (3.55 ns), and the
partition's reset tree must fit in the rest of the cycle with its recovery
time.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - top's share (max)
     - minimum
   * - every input but ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - func, bist
     - 5.0 ns
     - 0 ns
   * - every output
     - func, bist
     - 5.0 ns
     - 0 ns
   * - ``rst_n``
     - func, bist
     - 3.6 ns
     - 0 ns
   * - every port but ``clk`` and ``test_mode``
     - scan
     - 20 ns of 40 ns
     - 0 ns

In scan shift the chain ends reach the chip's scan pins through the top, whose
10 ns pin budgets and pads take up to about 15 ns, so the top gets half of the
40 ns cycle. The budgets count from the mean clock arrival at the partition's
registers, so the partition and the top can build their trees apart. The
partition's inputs are driven by ``sg13g2_buf_4`` and its outputs see 50 fF,
about 250 um of routing to the top's first buffer. ``scan_en`` and
``test_mode`` are 0 by case analysis in ``func`` and ``bist``. In ``scan``
the tester moves ``scan_en`` between shift and capture, so it has the same
budget as every other input, while ``test_mode`` is 1 by case analysis there
and gets no budget. ``test_mode`` only holds the SRAM enables low,
through one gate each. A budget could not be met there: with the 5.0 ns
share, the SRAMs' early clock and their enable setup, about 0.4 ns would be
left for the pin, the wire and the gate, against a 0.3 ns margin and 0.34 ns
of hold. A registered copy would sit on a chain, where shift could set it.

Exceptions
----------

Every exception below has its reason written above it in the SDC.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
     - covered by
   * - ``set_multicycle_path -hold 1 -start`` from ``clk`` to the DAC and row
       outputs, and to ``sci_data`` and ``sci_frame``
     - func, bist
     - the outputs change only at the ``clk`` edge where the forwarded clock
       falls, so hold is checked against the rising edge before that change,
       one ``clk`` period earlier than the default same-edge check
     - the testbench checks at the pins that every output is stable around
       each rising ``dac_clk`` and ``sci_clk``
   * - ``set_multicycle_path -setup 2`` (``-hold 1``) from ``spi_cs_n`` to ``spi_miso``
     - func, bist
     - ``spi_cs_n`` enables the ``spi_miso`` pad directly. The host first
       samples ``spi_miso`` at rising edge 17, sixteen periods after
       ``spi_cs_n`` has fallen, and ignores it once ``spi_cs_n`` has risen. With
       both port budgets at 50 ns the single-cycle check would leave no time at
       all, so the enable gets two periods
     - the SPI runs of the testbench check that ``spi_miso`` is driven at every
       sampling edge and high impedance while ``spi_cs_n`` is high
   * - ``set_max_delay`` 7.2727 ns with ``set_false_path -hold`` from ``rst_n``
     - func, bist
     - asserted at any time and released through the reset synchronizers. It
       also clears the SPI domain directly while ``spi_sclk`` is stopped
     - crossings check (reset scheme), reset runs of the testbench
   * - the same from ``frame_sync``
     - func, bist
     - a board strobe with no clock, taken through a two-flop synchronizer
     - crossings check (synchronizer)
   * - the same to ``alarm``
     - func, bist
     - a level that the board reads with no clock
     - none needed
   * - the same from ``adc_dco`` to ``clk``
     - func, bist
     - Gray write pointer through a two-flop synchronizer, and FIFO entries
       read two core cycles after their write
     - crossings check (synchronizer, qualified)
   * - the same from ``clk`` to ``adc_dco``
     - func, bist
     - ``CONTROL.rx_reset`` enters the ``adc_dco`` domain only at the clear of
       its reset synchronizer
     - crossings check (reset scheme)
   * - the same from ``spi_sclk`` to ``clk``
     - func, bist
     - request toggles through a two-flop synchronizer, and address and write
       data held since an earlier ``spi_sclk`` edge
     - crossings check (synchronizer, qualified)
   * - the same from ``clk`` to ``spi_sclk``
     - func, bist
     - read data is held in ``clk`` from a few core cycles after edge 8 of a
       transaction, and loaded at edge 16, about 700 ns later
     - listed as scheme other, and the register runs of the testbench
   * - case analysis 0 on ``test_mode`` and ``scan_en``
     - func, bist
     - both pins are tied low in operation and in BIST
     -
   * - case analysis 1 on ``test_mode``
     - scan
     - the pin is held high through every scan pattern, shift and capture
     -

Every bound is one core period, 7.2727 ns, the specification's longest
``set_max_delay``. One core period keeps the bits of the Gray pointer within a
write period of each other, and a FIFO entry or a held SPI word settled long
before it is read.

In ``scan`` there is only ``clk``, and the reset synchronizers are bypassed by
``test_mode``, so ``rst_n`` and ``frame_sync`` are timed as tester inputs
like every other pin.

Scan-mode hold
--------------

In ``scan`` every input is timed against ``clk`` with a minimum delay of 0 ns,
while the clock reaches the flops 2 to 3.5 ns after its pin. Before run full-2
the reset synchronizers (``rst_n``), the frame sync synchronizer
(``frame_sync``), the SPI and receiver flops, and paths from the SPI branch
into the core missed hold by up to 2.35 ns, because the flow repaired hold in
``func`` alone. Five delay cells now stand behind the ``rst_n`` pad, and delay
cells stand in front of each flop's data, scan or reset input that scan mode
leaves with too little hold or removal, no more than that pin's functional
setup or recovery slack pays for. Reset inputs count since a trial layout of
release 2.3, whose core reset synchronizer read -0.12 ns of removal from
``rst_n`` after the routed repair. In
run full-2 hold and removal pass in every mode at both corners.

``scan_en`` reaches 4,864 scan enables and the test enables of the lane and
frame-writer clock gates through one buffer tree, which at the chip reaches
the first enables about 2 ns before the clock reaches their flops at the
fast corner. Delay cells at each enable would run to thousands, so the flow
puts them between the pad and the tree instead (``add_scan_enable_delays``),
one at a time, until hold from the pin keeps 0.2 ns after global routing
and 0.1 ns in the routed repair. Each cell adds 0.23 ns at the fast corner
and about 0.8 ns at the slow one, against more than 20 ns of setup slack on
these paths in the 40 ns cycle. Inside the partition the tree meets hold
from the port's budget without them (+0.56 ns). In run full-20 the chip
took seven cells after global routing, where hold from the pin read
-1.36 ns before them, and none in the routed repair. Its sign-off reads
hold from ``scan_en`` at +0.876 ns (fast corner) and setup at +15.36 ns
(slow corner) over 1,577 endpoints, and the partition's +0.558 ns and
+11.65 ns.

Read request delay
------------------

The read window (interface specification, Read window) needs the SPI read
request to reach the synchronizer's first flop no later than ``clk`` does
there, and less than 1 ns before it, each counted from its own pin edge.
The crossing is constrained by its maximum delay alone, with hold false
(Exceptions), so no repair sees the lead. The request flop stands beside
the synchronizer while ``clk`` comes through the whole tree, and in run
full-20 the request led by 0.801 to 1.351 ns at the slow corner. The chip's
flow therefore puts delay cells between the two flops, in two steps:

- After global routing (``add_read_request_delays``) each round adds the one
  cell, of ``dlygate4sd2_1``, ``dlygate4sd1_1`` or ``buf_1``, that brings
  the middle of the slow corner's leads nearest 0.42 ns with no corner's
  shortest lead under 0.02 ns, and the rounds end when no cell brings it
  nearer.
- The ``fix`` stage, on the routed and extracted chip
  (``trim_read_request_delays``), gives each of those cells in turn the
  master, of ``dlygate4sd3_1``, ``dlygate4sd2_1``, ``dlygate4sd1_1`` or
  ``buf_1``, that brings the middle of the slow leads nearest 0.5 ns with
  every corner's leads between 0.1 and 0.9 ns. A new master keeps its nets'
  extracted wires, so each trial reads the lead as the final check does.

The second step is there because the estimate after global routing read the
slow leads 0.07 to 0.15 ns shorter than the final database on run full-20's
chip, and 0.25 to 0.30 ns shorter on a trial layout of release 2.3.
``make read-window`` judges the final database at all three corners.

Flow margins
------------

The flow repairs three kinds of path to more than these constraints ask.
In its own sessions, from clock tree synthesis to the routed repair, it
adds a maximum delay of one period less the margin, from registers on
``clk``:

.. list-table::
   :header-rows: 1

   * - paths
     - level
     - margin
     - reason
   * - into every input of a kit SRAM, and from its read data to the first
       register
     - both
     - 0.3 ns
     - the specification's margin on SRAM paths, which run full-5 missed
       (0.286 ns) after a change of placement alone
   * - into every input of a partition
     - chip
     - 0.3 ns
     - the partition's timing view leaves out the edge that the chip drives
       into the pin, which cost the reset about 0.15 ns in flat timing

Sign-off never reads these. Each stage's log prints the worst path of each
kind with its margin taken off, and the routed repair of each level goes on
for up to two more rounds while its worst setup slack, margins included,
stays under its target (0.1 ns in the partition, because flat timing read
the partition's worst path 0.07 ns worse than the partition alone in run
full-6, and 0.05 ns at the chip).

The forwarded ports' paths are left out of every session with both corners
loaded, so after global routing the chip runs two more sessions on them
alone: setup repair with the slow corner loaded, to 0.2 ns, and hold repair
with the fast corner loaded.

Open points
-----------

- One path from the sequencer to the DAC pad flop ``u_pad_dac_addr1`` misses
  setup by 0.503 ns at the slow corner in ``func`` and ``bist`` (run full-2).
  It is a core path inside one ``clk`` period, not a pin budget, and the
  forwarded DAC ports themselves meet their 6.5 ns.
- ``--early`` runs take port delays as written and clocks as ideal. Slack,
  clock latencies and what a port delay counts from are judged only in a
  whole run.
