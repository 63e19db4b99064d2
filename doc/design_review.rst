Design review
=============

The architecture plan was reviewed twice against the Statement of Work. Every
row below is a fault shown on a concrete case. The fix is in the
specification, and the last columns name the bench run (by its ``test=``
plusarg) or the flow and sign-off run that covers it.

No row is closed by a run yet. The testbench has the seven runs named below,
but none has run against the complete RTL. The four-state reset simulation, the
floorplan check and the macro slack script are not written, and no layout has
been timed. Each entry in the last column says what its run must show.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The late-dwell test sat at ``t = 160``, before the core could see the
       sample window close. A word at the pins at ``t = 156`` leaves the FIFO at
       161, so 7 of the 16 ADC phases were zeroed as late and the loop stayed
       open for long stretches while the phase drifted.
     - critical
     - Words are counted at the FIFO output from ``t = 0``. With S + N at most
       10 ``e`` is registered by ``t = 162``, and a dwell is late only when
       ``e`` is not registered by ``t = 166``.
     - ``test=phase`` (all 16 ADC phases give no late dwell, and a stopped ADC
       gives late dwells, held integrators and the alarm)
   * - R2
     - The loop budget left out the partition's own input and output registers.
       With them the total was 97 cycles against the bound of 96.
     - critical
     - The ``lane_pair`` input register is the only ``e`` register, and clamp
       and format share the DAC word register. The total is 93.
     - ``test=workload``, ``FIGURE loop_cycles`` on RTL and on the final
       netlist
   * - R3
     - Nothing wrote the gain SRAMs after reset. Simulation carried X through
       the integrators, sums and ``alarm``, and on silicon random gains would
       rail every integrator within about four dwells until the next reset.
     - major
     - Initialization also zeroes the gain SRAMs. ``loop_enable`` resets to 0
       and forces ``e = 0``, ``clear_integrators`` clears without a reset, and
       initialization runs again after BIST.
     - four-state reset simulation, and ``test=resets`` checking DAC words
       before and after the enable
   * - R4
     - A two-flop reset synchronizer on ``spi_sclk``, which runs only during a
       transaction, swallowed the first two bits of the first access after
       every reset.
     - major
     - The SPI domain has no synchronizer. Its counter and command are reset
       asynchronously by ``rst_n`` low or ``spi_cs_n`` high, and ``test_mode``
       holds that reset off.
     - ``test=resets`` (an access in the first transaction after each reset)
   * - R5
     - A BIST started mid-frame sent March data on port B as science words, and
       a functional access in the cycle next to a BIST enable change broke the
       macro's timing rule and lost a code row.
     - major
     - BIST waits for the stream to end and clears ``loop_enable``. Every
       functional memory enable is low for one cycle either side of a BIST
       enable change.
     - ``test=bist`` (BIST requested during a stream, then the loop resumed)
   * - R6
     - The average minus the lock point needs 17 bits and wrapped to the wrong
       sign. Negating -32768 wrapped too, and an all-negative code row
       overflowed the sum.
     - major
     - ``e`` saturates to plus or minus 32767 in the averager, and the feedback
       clamps to plus or minus 32767, so 64 terms fit in 22 bits.
     - ``test=rails`` (inputs at both rails and an all-negative code row)
   * - R7
     - BIST drove both ports of the science SRAM at one address in one cycle,
       which is undefined for this macro although its ideal model passed. A
       single 256-address walk also revisited each 64-word macro four times
       and failed it.
     - major
     - Three passes: the seven 64-word macros over 64 addresses, then science
       port A, then port B over 256 addresses each.
     - ``test=bist`` on RTL and netlist (a pass on every macro, and a seeded
       fault in one macro fails only that macro)
   * - R8
     - At 1,000 x 460 um the partition's cells filled 57.5% of the area left by
       its macros, against 53% planned, and a 2.0 mm die left 10 um a side for
       the core ring.
     - major
     - The partition is 1,060 um wide, taken from the east column. The die side
       is the core side plus 2 x 345 um, and the outline is derived again from
       the first synthesis.
     - floorplan check script in CI and the first placement run record
   * - R9
     - ``spi_miso`` launched on the falling edge had nothing left of its 50 ns
       budget. With the pad driving 10 pF the slack was -5.0 ns.
     - major
     - ``spi_miso`` changes after the rising edge and the host samples it at
       the next rising edge. Outputs use only 16 mA or 30 mA pads.
     - sign-off timing in ``func`` and ``bist``, and the bench's SPI model,
       which samples on the rising edge in every run
   * - R10
     - SRAM input hold of up to 0.99 ns against 0.41 ns of clock-to-Q at the
       slow corner needed a delay cell on about 2,000 macro pins, counted
       neither in the area nor in the cells.
     - major
     - The SRAM clock pins are tapped about 0.7 ns ahead of their registers,
       which also gives the read path 0.7 ns.
     - routed sign-off timing at both corners and the macro slack script
       (0.3 ns)
   * - R11
     - The 31,000-cell estimate was not built from the units. A bottom-up count
       gives 20,000 to 25,000, and the gain width moves it by only about 1,400.
     - minor
     - The first synthesis decides, and the planned size in the documents is
       corrected to it.
     - first synthesis run record

Second plan review
------------------

Each case was worked through the plan as it stood. All six held and were fixed
in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 8 26 20

   * - id
     - failing case
     - held
     - severity
     - fix in the specification
     - covered by
   * - S1
     - With one FIFO per column, each Gray pointer had its own synchronizer.
       When an ``adc_dco`` edge fell close to a ``clk`` edge, column 0's word
       could leave at ``t = 255`` and column 1's at ``t = 0``, so with S = 2
       and N = 8 the columns averaged different samples. Waiting for the late
       column instead took the latency to 108 cycles.
     - yes
     - critical
     - One 64-bit FIFO with one write pointer and one synchronizer carries all
       four columns.
     - ``test=phase`` (the phase swept across the ``clk`` edge with different
       data in every column)
   * - S2
     - A frame sync could change the row after the DAC words were encoded for
       another. A sync at ``t = 200`` of row 20 made the load apply row 21's
       sums while the row lines selected row 0, and restarting the dwell at
       once cut the sweep short.
     - yes
     - major
     - A pending sync is taken only at ``t = 0``. That dwell encodes under row
       0, and row 0 starts at the next ``t = 0``.
     - ``test=frame_sync`` (syncs at many points of a dwell and two syncs
       within one dwell)
   * - S3
     - With S = 1 the word leaving at ``t = 16`` had its first bit at the pins
       at ``t = -3``, a sample from before the load. S = 2 fails in the same way
       when the ADC's latency exceeds about 13 core cycles (95 ns).
     - yes
     - major
     - S below 2 acts as 2. The rule for choosing S on the board (ADC latency
       and settling within ``16 S - 19`` cycles) is in the architecture plan.
     - ``test=phase`` with the ADC model's latency swept, and S written as 0
       and 1
   * - S4
     - A late averager result overwrote ``e`` during the forced zero-error
       sweep, for example a tenth word leaving at ``t = 170``.
     - yes
     - major
     - At ``t = 166`` the unfinished sum is dropped, and neither ``e`` writes
       nor sweep requests are taken until the next ``t = 0``.
     - ``test=phase`` with a slowed ADC whose tenth word leaves after
       ``t = 166``
   * - S5
     - SPI integrator writes could land in the bank that the sweep then
       overwrote and be lost, and a 32-bit integrator read as two 16-bit halves
       could be torn by a sweep between them.
     - yes
     - major
     - SPI sees one integrator memory, mapped to the bank that the next sweep
       reads. Lane accesses run only at ``t = 240`` to 255 and 0 to 19, and move
       32 bits at once.
     - ``test=regs_mem`` (integrator writes and reads under a running loop)
   * - S6
     - ``rst_n`` could release the SPI port in the middle of a transaction with
       ``spi_cs_n`` already low, so the shifted remainder executed as a command.
     - yes
     - major
     - A live flag, cleared by ``rst_n`` low and set only at the first edge of a
       transaction that began with ``spi_cs_n`` high, gates every write.
     - ``test=resets`` (``rst_n`` pulsed during a transaction, then a normal
       transaction)

Partition interface changes
---------------------------

The specification changed the ``lane_pair`` ports of the plan. The 32-bit access
port replaces ``mem_half`` and the 16-bit data with ``mem_column`` and 32-bit
data, and ``sweep_clear``, ``sci_valid`` and ``init_busy`` are new.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A 32-bit integrator moved as two 16-bit halves could straddle a sweep. A
       read then joined halves of two dwells, and a write left a word of mixed
       halves or, with the bank fixed at the first half, put the second half
       into the bank that the next sweep overwrites.
     - major
     - ``mem_column``, ``mem_wdata[31:0]`` and ``mem_rdata[31:0]``. One access
       moves one 32-bit word in one operation, inside the access window, so the
       torn-word and lost-write cases cannot occur.
     - ``test=regs_mem``
   * - P2
     - A clear of the integrators had no defined order against the sweep.
       Zeroing both banks takes at least 64 writes, more than the 36 cycles
       between sweeps, and a sweep running meanwhile wrote values from the
       uncleared bank back.
     - major
     - ``sweep_clear`` is sampled with ``sweep_start``. That sweep writes zero
       integrators and sends zero feedback, and the next one reads zeros.
     - ``test=regs_mem`` (``clear_integrators`` under a running loop)
   * - P3
     - The frame writer could find the science words only by counting the lane
       pipeline depth from ``pixel_valid``, so a change of depth inside the
       partition would shift every captured pixel with nothing at the boundary
       to show it.
     - minor
     - ``sci_valid`` is high for the 64 cycles of each sweep's science words.
     - ``test=workload`` (the science stream against the reference model)
   * - P4
     - After reset and after BIST the partition fills its SRAMs with zero for
       64 cycles plus up to four. The top could only assume a count, and an
       access or a sweep that came early was overwritten by the fill.
     - major
     - ``init_busy`` is an output. The top holds the first dwell, memory
       accesses and ``bist_busy`` on it.
     - ``test=resets`` (a memory access in the first cycle after reset) and
       ``test=bist`` (one right after BIST)
