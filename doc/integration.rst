Chip integration notes
======================

Kimbolton-CDM is one chip, ``kimbolton``, with a 64-pad ring and two copies of
one hardened partition, ``lane_pair``. The partition holds two PI lanes and
their gain and integrator SRAMs. Everything else, the pads included, is
top-level logic placed and routed around the two copies. The pins and
registers are specified in the Kimbolton-CDM interface specification and the
partition in Lane pair partition. Sizes given here are planned until the layout
measures them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instance
     - columns
     - placement (planned)
   * - top
     - ``kimbolton``
     - (top)
     - all
     - square die of about 2.03 mm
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
each through one buffer at its pin, so the Liberty model has only clock-to-output arcs, setup and hold
checks against ``clk``, and recovery and removal on ``rst_n``. The top meets the partition's port budgets, which
stand in the partition's sign-off configuration, with registers of its own in
the middle band.

The top routes no signal over a partition, because Metal1 to Metal5 are blocked
there. Its TopMetal2 straps cross both copies and drop onto the TopMetal1 supply
pins.

The top's timing uses the Liberty model as given, so paths inside the partition
are judged by the partition's own sign-off. A flat run reads both levels' final
netlists and parasitics (the partition's with its instance path) to check the
crossings together. Each Liberty view is written in a session that loads one
corner only, from an SDC without a driving cell on the clock port. Otherwise
the model carries the slow clock-to-output into every view, or the driving
cell's delay into every arc.

In simulation the partition stays as RTL inside the top's design. The top's
testbench exercises both copies.

The top must keep the partition's rules (Lane pair partition, Rules for the
top). Lane memory accesses are granted only at dwell cycles 240 to 255 and 0 to
19, ``sweep_start`` comes at cycle 24, and ``sweep_bank`` and ``sweep_clear``
stay stable from ``sweep_start`` to ``sum_valid``.

Pads
----

The pad order, with each pad's cell, instance name and position, is in the pad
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

Inputs use ``sg13g2_IOPadIn``. Outputs use ``sg13g2_IOPadOut30mA``, except
``alarm`` (``sg13g2_IOPadOut16mA``) and ``spi_miso``
(``sg13g2_IOPadTriOut30mA``, enabled while ``spi_cs_n`` is low). The board load
is up to 10 pF on every output. The pin budgets are in the interface
specification (Pin timing).

In scan mode chain k enters on ``adc_data[k]`` and leaves on ``sci_data[k]``
(k = 0 to 3), with 10 ns input and output budgets at 25 MHz.

Clocks at the pins
------------------

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - frequency
     - notes
   * - ``clk``
     - in
     - 137.5 MHz, 25 MHz in scan
     - core clock from the board, one root at the south pad
   * - ``adc_dco``
     - in
     - 68.75 MHz
     - from the ADC, asynchronous to ``clk``. The receiver keeps up to 1.1
       times this rate
   * - ``spi_sclk``
     - in
     - 10 MHz at most
     - runs only while ``spi_cs_n`` is low
   * - ``dac_clk``
     - out
     - 68.75 MHz
     - forwarded ``clk``/2, one pulse per DAC bus transfer, low in between.
       Nine transfers a dwell
   * - ``sci_clk``
     - out
     - 68.75 MHz
     - forwarded ``clk``/2, free-running

``adc_fco`` is sampled as data on ``adc_dco``. In scan mode ``test_mode`` puts
the ``adc_dco`` and ``spi_sclk`` flops on ``clk``, so only ``clk`` runs.

Resets
------

``rst_n`` is asynchronous and active low. Its minimum pulse is 16 ``adc_dco``
periods (233 ns). Release is synchronized in the ``clk`` and ``adc_dco`` domains,
and the SPI domain is cleared by ``spi_cs_n`` high as well. ``frame_sync`` is
asynchronous and acts on its rising edge. The sync is taken at the next dwell
start and row 0 is applied at the load after that, so the frame restarts at
most about two dwells (3.7 us) after the edge. ``scan_en`` and ``test_mode``
must be held at 0 on the board in operation.

``CONTROL.rx_reset`` resets the receiver alone. The dwell that it touches sees no
words and is late, so it sets ``ALARM`` bit 0 and counts in ``LATE_COUNT``.

After reset
~~~~~~~~~~~

The chip fills the code SRAM with the Walsh matrix and zeroes the gains and both
integrator banks in about 70 core cycles. The first dwell starts with row 0
within 100 core cycles (0.73 us) of the rise of ``rst_n``. Until then the DAC
bus and the science stream are quiet, and the first load applies no words of
this chip.

The first accesses follow these rules:

- Keep ``spi_cs_n`` high while ``rst_n`` is low, or raise it before the first
  transaction. A transaction that was under way when ``rst_n`` pulsed is
  ignored to its end, and the next one works normally.
- Register reads and writes are served at once.
- A memory command is accepted, and ``busy`` stays 1 until initialization
  ends. One SPI transaction (48 bits, 4.8 us at 10 MHz) is longer than the
  initialization.
- ``STATUS`` resets to 1 (``init_busy``), which reads 0 once initialization is
  done.

If the ADC is not running yet, every dwell is late. The late bit is unmasked
from reset (``ALARM_MASK`` = 0x1F), so ``alarm`` rises until software clears
``ALARM``.

Software then brings the loops up:

#. Poll ``STATUS`` until ``init_busy`` is 0, and check ``ID`` (0x4B434D01).
#. Write ``AVERAGE``, ``DAC_SHIFT``, ``LOCK_POINT0`` to ``LOCK_POINT3`` and
   ``ALARM_MASK``.
#. Write a code matrix of its own, if Walsh is not wanted (64 rows in two
   halves, 128 writes).
#. Write the gains of all 64 pixels of the four columns, 256 writes. For each,
   write ``MEM_ADDR`` and ``MEM_WDATA``, write ``MEM_COMMAND`` bit 1, and poll
   until ``busy`` is 0 before touching ``MEM_ADDR`` again.
#. Write 0x1F to ``ALARM`` to clear what was raised during start-up.
#. Set ``CONTROL.loop_enable``, leaving ``rx_reset`` at 0.

The integrators start at zero, so no clear is needed. At the fastest SPI timing
a memory write takes four transactions of 5.15 us (48 bits, ``spi_cs_n`` lead,
lag and high time), so the 256 gain writes take about 5.3 ms.

After BIST
~~~~~~~~~~

``COMMAND.bist_start`` waits for a science stream in progress, then clears
``loop_enable`` and stops the sweep, the capture and the DAC byte transfers.
Load transfers and row strobes go on, so the DAC receives no new words during
the test. From the command to the fall of ``bist_busy`` takes at most about
9,930 core cycles (72 us), made of up to 4,096 waiting for the stream, 5,760 of
March C- and about 70 of initialization.

Software then:

#. Polls ``STATUS`` until ``bist_busy`` is 0.
#. Reads ``BIST_RESULT``. Bit 9 is pass, bit 8 done, and bits 7:0 flag the
   failing macros in the order of the interface specification (BIST).
#. Rewrites the gains and any code matrix of its own, since initialization has
   zeroed the gains and restored Walsh. The integrators are zero.
#. Clears ``ALARM`` and sets ``loop_enable`` again.

A capture that BIST cuts short produces no stream, so the frame in progress is
lost.

Power
-----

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

The north side carries no core supply, so the north band draws its current
across the core from the west and east pairs. The SRAMs' ``VDDARRAY!`` is tied
to the core supply, and the chip has one core supply domain. Each partition
copy has ``VDD`` and ``VSS`` pins on TopMetal1, fed from the top's TopMetal2
straps.

The static IR drop limit of 3% per rail is shared as 2% for the top grid and 1%
inside ``lane_pair``. The two add, because the partition's drop is measured from
its pins, which already sit below the pads by the top's drop.

Open items
----------

Both levels are placed and through their clock trees (run place-2), so the
outline, pad positions and cell counts are measured, and timing is known on
placement parasitics. The partition's views are written from its placement.
Routing, GDS, IR drop and sign-off have not been run, so the views, the
timing at the partition edge and the IR split are still planned figures.
