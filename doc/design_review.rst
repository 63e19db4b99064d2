Design review
=============

The architecture plan was reviewed twice against the Statement of Work. Every
row below is a fault shown on a concrete case, and the fix is in the
specification. The last column names the bench run (by its ``test=`` plusarg)
or the flow run that checks the case, with its result, and says what is not
covered yet.

All twelve bench runs (``workload``, ``rails``, ``late``, ``regs_mem``,
``bist``, ``resets``, ``phase``, ``frame_sync``, ``test_mode``,
``products``, ``phase,latency`` and ``resets,sweep``) pass on the RTL, with
``FIGURE loop_cycles`` 92 and ``dwell_cycles`` 256. The bench runs two-state and sees only the pins. In run
full-9 (commit c0aee55) the sign-off command's gatesim check ran every bench
run on the synthesized and on the final netlist of each level, from three
random starts and from all ones, and all passed. Layout figures are from run
full-9, routed and extracted, each corner timed on its own.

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
     - ``test=phase`` passes. All 16 ADC word phases give no late dwell at
       ``S = 2``, ``N = 8``, and a stopped ADC gives three late dwells with
       held integrators and the late alarm.
   * - R2
     - The loop budget left out the partition's own input and output registers.
       With them the total was 97 cycles against the bound of 96.
     - critical
     - The ``lane_pair`` input register is the only ``e`` register, and clamp
       and format share the DAC word register. The total is 93.
     - ``test=workload`` passes with ``FIGURE loop_cycles`` 92 on RTL and on
       the synthesized and final netlists of both levels (gatesim, run
       full-9), and the bench fails any measured dwell over 96.
   * - R3
     - Nothing wrote the gain SRAMs after reset. Simulation carried X through
       the integrators, sums and ``alarm``, and on silicon random gains would
       rail every integrator within about four dwells until the next reset.
     - major
     - Initialization also zeroes the gain SRAMs. ``loop_enable`` resets to 0
       and forces ``e = 0``, ``clear_integrators`` clears without a reset, and
       initialization runs again after BIST.
     - ``test=resets`` passes. It reads the gains and integrators as zero
       after ``rst_n`` and checks every DAC word before and after the enable.
       ``test=bist`` checks the memories after BIST. The four-state reset
       simulation (``make reset-sim``) finds no unknown control output after a
       minimum ``rst_n`` from an all-X start, and all DAC words 0x8000, on the
       synthesized netlists and on the final netlists of run full-9.
       ``test=resets,sweep`` restarts the loop bit-exact after minimum
       ``rst_n`` pulses in each core cycle of a receiver word, from start
       states drawn from ``$urandom``.
   * - R4
     - A two-flop reset synchronizer on ``spi_sclk``, which runs only during a
       transaction, swallowed the first two bits of the first access after
       every reset.
     - major
     - The SPI domain has no synchronizer. Its counter and command are reset
       asynchronously by ``rst_n`` low or ``spi_cs_n`` high, and ``test_mode``
       holds that reset off.
     - ``test=resets`` passes. It checks the first transaction after
       ``rst_n`` alone, after ``rst_n`` within a transaction, after each cut
       transaction and after all resets together. ``test=resets,sweep``
       passes with minimum ``rst_n`` pulses in each core cycle after the read
       toggle (edge 8), around the read-back (edge 16) and after the write
       toggle (edge 48), alone and with ``spi_cs_n`` cut at the same instant,
       each followed by a transaction that starts as ``rst_n`` rises.
   * - R5
     - A BIST started mid-frame sent March data on port B as science words, and
       a functional access in the cycle next to a BIST enable change broke the
       macro's timing rule and lost a code row.
     - major
     - BIST waits for the stream to end and clears ``loop_enable``. Every
       functional memory enable is low for one cycle either side of a BIST
       enable change.
     - ``test=bist`` passes. BIST requested during a stream starts when the
       stream ends, no DAC byte is sent during the test, and the loop then
       runs to a checked stream. ``make bist-faults`` checks the enable
       guard, which the kit's SRAM model ignores. A checker bound to every
       macro port finds MEN and BIST_MEN low at the clock edges before, at
       and after every BIST_EN change, in a fault run and in every bench run,
       on the RTL and on the synthesized and final netlists of both levels. A
       BIST_EN change caused by ``rst_n`` is not judged. ``make
       bist-faults-bad`` starts the lane pair fill one cycle early, and the
       check fails on all six lane pair macros.
   * - R6
     - The average minus the lock point needs 17 bits and wrapped to the wrong
       sign. Negating -32768 wrapped too, and an all-negative code row
       overflowed the sum.
     - major
     - ``e`` saturates to plus or minus 32767 in the averager, and the feedback
       clamps to plus or minus 32767, so 64 terms fit in 22 bits.
     - ``test=rails`` passes. Inputs at both rails against full-scale lock
       points, integrators at both limits and all-negative rows give sums of
       plus and minus 2,097,088, checked word for word.
   * - R7
     - BIST drove both ports of the science SRAM at one address in one cycle,
       which is undefined for this macro although its ideal model passed. A
       single 256-address walk also revisited each 64-word macro four times
       and failed it.
     - major
     - Three passes: the seven 64-word macros over 64 addresses, then science
       port A, then port B over 256 addresses each.
     - ``test=bist`` passes with ``BIST_RESULT`` 0x300, a pass on every
       macro, on RTL and on the synthesized and final netlists (gatesim, run
       full-9). ``make bist-faults`` plants one stuck bit at a time on the
       macro pins while that port's BIST enable is high, as test-only fault
       planting in a bench of its own: a read-data bit at 0 and at 1 on each
       of the nine ports, an address bit at 0 on each BIST address pin, and a
       data bit at 1 on each BIST data pin. Each of these 36 faults sets
       exactly its macro's fail bit (0x101 to 0x180), and the run without a
       fault gives 0x300, on the RTL and the synthesized netlists (CI) and
       on the final netlists of both levels (run full-9). The same address and data faults on the
       functional pins (17 cases) are missed, because the macro takes its
       address and data from the BIST pins while BIST runs. They stay in the
       bench as listed misses: the functional wiring into each macro is
       covered by neither BIST nor scan. The result has one bit for both
       science ports, so it cannot show which port failed. A checker on the
       science SRAM pins finds no cycle with both ports enabled in any bench
       run, so the two ports never meet on one address. ``make
       bist-faults-bad`` keeps port A enabled through the port B pass and
       cuts the lane pair compare, and the check fails on the port conflict
       and on the 24 lane pair faults on the read-data and BIST pins.
       Coupling faults are not planted.
   * - R8
     - At 1,000 x 460 um the partition's cells filled 57.5% of the area left by
       its macros, against 53% planned, and a 2.0 mm die left 10 um a side for
       the core ring.
     - major
     - The partition is 1,060 um wide, taken from the east column. The die side
       is the core side plus 2 x 345 um, and the outline is derived again from
       the first synthesis.
     - ``scripts/floorplan_check.tcl`` passes in CI on the partition and on
       the chip (square die of 2,086.56 um). The outline is derived again at
       RTL freeze (architecture plan, Outline at RTL freeze).
   * - R9
     - ``spi_miso`` launched on the falling edge had nothing left of its 50 ns
       budget. With the pad driving 10 pF the slack was -5.0 ns.
     - major
     - ``spi_miso`` changes after the rising edge and the host samples it at
       the next rising edge. Outputs use only 16 mA or 30 mA pads.
     - Every run passes with the bench's host sampling ``spi_miso`` at the
       next rising edge. In run full-9 the routed chip times ``spi_miso`` into
       10 pF with 2.73 ns of output hold and positive setup at the slow
       corner. The pad stands 0.34 pF over the 10 pF end of the kit's
       tri-state pad tables (pending).
   * - R10
     - SRAM input hold of up to 0.99 ns against 0.41 ns of clock-to-Q at the
       slow corner needed a delay cell on about 2,000 macro pins, counted
       neither in the area nor in the cells.
     - major
     - The SRAM clock pins are tapped about 0.7 ns ahead of their registers,
       which also gives the read path 0.7 ns.
     - In run full-9 the chip's SRAM clocks lead their registers by 0.62
       and 0.70 ns at the slow corner, and the macro slack script finds at
       least 0.378 ns on every macro, against 0.3 ns, which the flow now
       keeps as a repair margin of its own. Hold passes at every macro input
       (chip +0.080 ns, flat timing +0.033 ns at the fast corner).
   * - R11
     - The 31,000-cell estimate was not built from the units. A bottom-up count
       gives 20,000 to 25,000, and the gain width moves it by only about 1,400.
     - minor
     - The first synthesis decides, and the planned size in the documents is
       corrected to it.
     - The planned size is 36,978 logic cells at ``GAIN_WIDTH`` 12: 13,826 in
       each ``lane_pair`` and 9,326 at the top, as the sign-off command's size
       check counts them on the frozen netlist (run full-9). The 39,961 cells
       of that netlist include buffers and tie cells. The size check passes
       at both levels.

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
     - ``test=phase`` passes. Each column gets its own ramp over the word
       index, the ADC drifts by 3,900 ppm both ways so that the first counted
       word passes ``t = 0`` in about 36 dwells and ``adc_dco`` passes every
       ``clk`` edge, and the bench confirms every dwell that a one-word shift
       of any single column would change that column's DAC word. The bench is
       two-state, so a metastable synchronizer is not shown.
   * - S2
     - A frame sync could change the row after the DAC words were encoded for
       another. A sync at ``t = 200`` of row 20 made the load apply row 21's
       sums while the row lines selected row 0, and restarting the dwell at
       once cut the sweep short.
     - yes
     - major
     - A pending sync is taken only at ``t = 0``. That dwell encodes under row
       0, and row 0 starts at the next ``t = 0``.
     - ``test=frame_sync`` passes, with syncs from ``t = 20`` to 252 of a
       dwell and two in one dwell. Every DAC word is checked against the
       row that the board applies with it.
   * - S3
     - With S = 1 the word leaving at ``t = 16`` had its first bit at the pins
       at ``t = -3``, a sample from before the load. S = 2 fails in the same way
       when the ADC's latency exceeds about 13 core cycles (95 ns).
     - yes
     - major
     - S below 2 acts as 2. The rule for choosing S on the board (ADC latency
       and settling within ``16 S - 23`` cycles) is in the interface
       specification (Averager).
     - ``test=phase`` passes with S written as 0 and as 1, each over eight
       dwells whose words make S = 1 and S = 2 differ, and ``test=rails`` with
       S written as 0. ``test=phase,latency`` passes. Its ADC samples each
       word a set latency before the edge that captures the first bit, from a
       level that changes at every load. At 13 cycles with S = 2, and at 29
       cycles with S = 3 and N = 4, no averaged word is sampled before the
       load at any word phase, and every DAC word matches. At 21 cycles the
       first averaged word is a sample from before the load in about half the
       dwells. The chip averages it unchanged, and the DAC words show it. At 14
       cycles with S = 2 the run fails. The rule counts from the chip's
       capture edge to ``t = 0``. A datasheet latency, counted from the
       sample to the first bit that the ADC drives, must fit in
       ``16 S - 23`` cycles, because the ADC drives that bit one ``adc_dco``
       period before the capture edge.
   * - S4
     - A late averager result overwrote ``e`` during the forced zero-error
       sweep, for example a tenth word leaving at ``t = 170``.
     - yes
     - major
     - At ``t = 166`` the unfinished sum is dropped, and neither ``e`` writes
       nor sweep requests are taken until the next ``t = 0``.
     - ``test=late`` passes with the last averaged word at ``t = 216``.
       ``test=phase`` passes with the last averaged word leaving in every
       cycle from ``t = 161`` to 169: every dwell sends either the on-time or
       the late words in all four columns, never a mix, and the late bit and
       ``LATE_COUNT`` agree with which one. A last word that leaves at
       ``t = 165`` is on time, and the specification now says so.
   * - S5
     - SPI integrator writes could land in the bank that the sweep then
       overwrote and be lost, and a 32-bit integrator read as two 16-bit halves
       could be torn by a sweep between them.
     - yes
     - major
     - SPI sees one integrator memory, mapped to the bank that the next sweep
       reads. Lane accesses run only at ``t = 240`` to 255 and 0 to 19, and move
       32 bits at once.
     - ``test=regs_mem`` passes. Integrator writes and reads at six points of
       the dwell under a running loop match the bank that the next sweep
       reads.
   * - S6
     - ``rst_n`` could release the SPI port in the middle of a transaction with
       ``spi_cs_n`` already low, so the shifted remainder executed as a command.
     - yes
     - major
     - A live flag, cleared by ``rst_n`` low and set only at the first edge of a
       transaction that began with ``spi_cs_n`` high, gates every write.
     - ``test=resets`` passes, with ``rst_n`` pulsed near edges 20 and 44 of
       a write. ``test=resets,sweep`` passes with minimum pulses after each
       of edges 1 to 7, where the remainder of the address still names
       ``MEM_WDATA`` or ``CONTROL``, and both keep their reset values. A pulse
       in the data bits leaves the address at 0, so it alone cannot show a
       port that executes the remainder. The sweep run fails on a copy of
       the RTL whose live flag ignores ``rst_n``, and ``test=resets`` alone
       passes that copy.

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
     - ``test=regs_mem`` passes, with whole 32-bit integrator reads and
       writes against the sweep.
   * - P2
     - A clear of the integrators had no defined order against the sweep.
       Zeroing both banks takes at least 64 writes, more than the 36 cycles
       between sweeps, and a sweep running meanwhile wrote values from the
       uncleared bank back.
     - major
     - ``sweep_clear`` is sampled with ``sweep_start``. That sweep writes zero
       integrators and sends zero feedback, and the next one reads zeros.
     - ``test=regs_mem`` and ``test=late`` pass. The command is written under
       a running loop, and the DAC words and integrators then match the model.
   * - P3
     - The frame writer could find the science words only by counting the lane
       pipeline depth from ``pixel_valid``, so a change of depth inside the
       partition would shift every captured pixel with nothing at the boundary
       to show it.
     - minor
     - ``sci_valid`` is high for the 64 cycles of each sweep's science words.
     - ``test=workload`` passes. Four streams match the reference model word
       for word.
   * - P4
     - After reset and after BIST the partition fills its SRAMs with zero for
       64 cycles plus up to four. The top could only assume a count, and an
       access or a sweep that came early was overwritten by the fill.
     - major
     - ``init_busy`` is an output. The top holds the first dwell, memory
       accesses and ``bist_busy`` on it.
     - ``test=bist`` passes. A memory write issued during BIST lands after the
       initialization that follows. After ``rst_n`` the fill cannot be reached
       from the pins, because the first memory command takes effect at edge
       48 of its transaction, about 650 cycles after the rise, and the fill
       ends within 100. ``test=resets`` issues that command as the first
       transaction after a minimum ``rst_n`` and reads the filled values.

Release 1.3 changes
-------------------

Release 1.2 listed three weaknesses that a production part should not keep.
Each was fixed in release 1.3 by an ECO on release 1.2's routed layout, and
each fix has a check that fails on release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - In scan shift the chains drive every SRAM's enables, write enables and
       addresses. The BIST fault check's ``test_mode`` run on the final
       netlists of run full-9 read 748 macro pin failures in scan shift:
       enables changed around ``BIST_EN``, and both ports of the science SRAM
       met at one address.
     - major
     - Every memory enable of the eight macros, functional and BIST, is held
       low while ``scan_en`` is high and in the two cycles after it falls
       (interface specification, Test modes).
     - The BIST fault check fails on any enabled port in scan shift, and its
       ``scan_bursts`` run shifts random chain data with captures of one and
       two cycles. On release 1.2 it fails: on the RTL with 2,282 accesses in
       shift in the ``test_mode`` run and 8,844 in ``scan_bursts``, and on the
       final netlists of run full-9 with 39,466 guard and 242 port failures and
       19,115 accesses in ``scan_bursts``. In runs full-11 and full-12 it
       passes on the RTL, the synthesized and the final netlists, with no
       access in shift and no guard or port failure over 1,775 ``BIST_EN``
       changes and 5,936 shift edges of ``scan_bursts``.
   * - E2
     - A ``frame_sync`` that was already high when the reset ended counted as a
       rising edge, because the synchronizer started from 0. Row 0 ran twice
       and the frame count started one high, so the board had to hold the pin
       low through reset.
     - minor
     - The synchronizer carries the inverted level, so that its reset state
       stands for a high pin. The first frame starts at the first rising edge
       after the reset (interface specification, Frame sync).
     - ``test=frame_sync`` holds the pin high from power-on and raises it
       inside a reset of minimum length. On release 1.2 it fails with 10
       errors, among them ``row_frame_start loads with frame_sync high since
       the reset: 0x2, expected 0x1``. In runs full-11 and full-12 it passes on
       the RTL, and on the synthesized and the final netlists of both levels
       (gatesim).
   * - E3
     - The stricter reading of the kit's antenna deck found a gate at a ratio
       of 228.7 behind the address pins of an integrator SRAM of ``lane_pair``
       in run full-9, above the 220 that may stand. The SRAM's LEF gives the
       router a gate area that hides it.
     - minor
     - A diode beside each address pin, functional and BIST, of the three SRAMs
       of ``lane_pair``.
     - ``make antenna-strict``, which fails on release 1.2's partition at
       228.7. On the GDS of runs full-11 and full-12 it finds no gate above 200
       in the partition, and at the chip two gate shapes on one net at 211.0
       inside the code SRAM.

Review of the release 2.0 plan
------------------------------

Release 2.0 takes release 1.3's ECO into the RTL and a full build. Its plan
was reviewed like the first one, and four cases held.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R12
     - A new ``lane_pair`` input ``test_mode`` cannot meet the partition's
       input rules either way. With the 5.0 ns input budget, the SRAMs'
       0.70 ns early clock and 0.97 ns ``A_MEN`` setup, 0.38 ns is left for
       the pin, three macro wires and the AND2 against a 0.3 ns margin, while
       hold needs 0.34 ns. A registered copy would be a flop on a chain, so
       shift would enable the macros again.
     - critical
     - ``test_mode`` is an unregistered static input of ``lane_pair``, like
       ``scan_en``: case analysis in each mode, no input budget, and the
       exception written into the partition rules with its reason
       (constraints, Partition rules).
     - Partition sign-off in every mode (run full-13). The BIST fault
       check's ``scan_bursts`` and ``test_mode`` runs see no macro access
       while ``test_mode`` is high.
   * - R13
     - Spare flops added as release 1.3 added spare gates (inputs on a tie
       cell, ``dont_touch`` at once) miss the scan swap at the floorplan and
       the stitching at placement, get ``RESET_B`` tied low, and are refused
       by the tree builder, so they are off the chains and off the tree and
       fail the command's clocked-register check.
     - major
     - Spare flops enter the netlist before the scan swap, placed FIRM by
       region before global placement, with ``D`` tied low and ``RESET_B``
       tied high. They are made ``dont_touch`` only in the final stage, after
       stitching, the tree and the routed repairs.
     - The targets report finds every flop outside the synchronizers on a
       chain; the command's clock checks pass; the scan shift simulation
       flushes every chain through the spares (run full-13).
   * - R14
     - Raising a pin's gate area or diffusion area in the abstract lowers the
       antenna ratio, so that bad input can never force a repair, and
       figures without the partition's own metal from pin to gate
       under-count every crossing net.
     - major
     - The abstract carries gate area, diffusion area and partial metal area
       per layer for each pin. The bad input lowers one pin's gate area, and
       a diode must appear on each chip net into that pin.
     - ``make abstract-antenna`` and its two bad inputs, and the stricter
       antenna reading of both GDS (run full-13). OpenROAD's antenna check
       reads a block pin's gate and diffusion areas but not its partial
       metal areas (a pin with 5,000 um2 of Metal2 over 0.5 um2 of gate gave
       no violation), so the partition's own wire is not added to a chip
       net. Every partition input has its own diode inside the partition,
       which the abstract's diffusion area carries. The stricter reading of
       run full-13's chip found three partition input gates over 220; since
       commit b161a3b each partition input has a chip-side diode as well
       (F6).
   * - R15
     - On RTL and synthesized netlists there are no chains, so captures there
       are ordinary functional cycles with BIST idle. A ``test_mode`` gate
       missing at one ``BIST_MEN`` passes CI, and only the final netlists
       could catch it.
     - major
     - On the RTL and the synthesized netlists the check writes random values
       into every flop at each shift edge, so that captures start from a
       chain-like state. Bad inputs cut the gate at a ``BIST_MEN`` and at
       science port B as well as at a ``MEN``.
     - The BIST fault check on the RTL, the synthesized and the final
       netlists, and its three bad inputs, each of which fails. The
       ``BIST_MEN`` and port B cuts are found only through the random flop
       state.

Checked and dropped: leaving test mode under ``rst_n`` low (every enable and
``BIST_EN`` source has an asynchronous reset), the 17 functional-pin faults
(SPI reads and writes and the bank copy every dwell reach them), and the cell
ceilings (10,461 of 18,000 at the chip and 14,993 of 22,000 in the partition
at synthesis in release 1.3).

Release 2.0 changes
-------------------

Release 1.3 listed what an ECO could not fix. Release 2.0 takes those items
into the RTL and one full build (run full-13, commit fcef36a), closes the
chip in run full-14 (commit 9f26bbe), and its antenna reading in run full-15
(commit 9a6421b).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The two hold-off flops at each level were off the scan chains, and the
       full-build flow would have stitched them, so CI's netlist was not the
       released one. A capture of three cycles or more ran the macros from
       chain state.
     - major
     - Every memory enable is held low while ``test_mode`` is high (R12), and
       the flops are gone.
     - The targets report lists every plain flop that is not a synchronizer
       stage and fails on one (its bad input adds such a flop); run full-13
       finds none at either level. The BIST fault check sees no macro access
       in test mode over captures of one to eight cycles on the RTL, the
       synthesized and the final netlists.
   * - F2
     - 17 faults on the macros' functional address and write-data pins were
       found by no test that a tester could apply.
     - minor
     - A production program at the pins (integration notes, Production test).
     - The BIST fault check plants each fault, and since
       ``runs/test_gaps_2_1.rst`` also a write-data bit stuck at 0 at every
       writing port and the DAC data pads, and sees the program flag all but
       a gain bit above ``GAIN_WIDTH``, which ``tb/bist_fault_misses.txt``
       lists with its reason. Its bad inputs cut one read-back, and the check
       fails on the two gain address faults, or the DAC compare, and it fails
       on the sixteen pad faults.
   * - F3
     - The SRAM address diodes of release 1.3 were a patch, not a flow step.
     - minor
     - A diode at every SRAM address pin, functional and BIST, at both levels,
       before global routing.
     - ``make antenna-strict`` on both GDS of run full-13: the partition has
       no gate above 200 (release 1.2: 228.7). The chip has four gates over
       220 (worst 503.6), three of them partition input gates that lost
       release 1.3's chip-side diode (F6).
   * - F4
     - There were no spare flops, so a metal-only fix could add no state.
     - minor
     - Spare flops in every spare group (R13).
     - Run full-13: the flops are on the chains and the tree, and the scan
       shift simulation flushes every chain through them.
   * - F5
     - The chip of the full build does not close (run full-13): scan-mode
       removal and hold, a 515 ps clock edge, four slew and one fanout miss,
       and a wire length 11% above release 1.3's.
     - major
     - Commit b161a3b (``runs/full_pass_14.rst``, Causes): the clock muxes'
       ``clk`` inputs get taps of their own at the register mean in scan
       mode; registers that the tree builder left on trunk nets, crowded
       leaves or far from their leaf buffer move to a nearby leaf; the
       routed repair counts core slew and capacitance misses, lifts
       ``test_mode``'s case analysis for electrical repair, takes earlier
       rebuffer chains out first, allows five rounds and swaps no pins.
     - Run full-14 (commit 9f26bbe): the chip is SIGNOFF OPEN with only
       ``spi_miso`` open; setup +0.143 ns, hold +0.092 ns in every mode,
       clock edges 99 ps, flat timing +0.009 and +0.043 ns. Run full-15
       (commit 9a6421b): the same, with setup +0.135 ns and hold
       +0.077 ns.
   * - F6
     - The stricter antenna reading found gates over 220 at the chip in
       run full-13 (worst 503.6), three of them partition input gates.
     - minor
     - The chip-side diode at every partition input is back, and the
       partition output load diodes are placed again after repair.
     - Trial-14 (second attempt): one gate over 220, 392.0 on Metal3 behind
       ``u_pair0/bist_addr[3]``, where the router's antenna repair put a
       Metal4 jumper between the pin and its chip-side diode. Run full-14
       (third attempt): one gate over 220, 232.3 on Metal2 in the middle
       band. Commit 9a6421b repairs the chip's antennas with diodes only:
       run full-15 passes it, two gates over 200 and none over 220, worst 202.1 (``runs/full_pass_14.rst``).

Review of the release 2.1 plan
------------------------------

Release 2.1 is a metal-only ECO on release 2.0's routed chip that gives
``ID`` a revision field from spare gates, with the test gaps of release
2.0's open list, the builds and CI. One reviewer read its plan against the
limits, errors and mode changes of the design, its flow and its sign-off,
and each finding was checked against the sign-off command's help and the
project's scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - ``make`` rebuilds release 2.0 and the ECO's ``[frozen]`` start is
       that rebuild, so nothing compares it with the released layout. A
       rebuild at another thread count or after a tool update moves a cell,
       the ECO routes on it, ``[frozen]`` still passes, and 2.1's metal no
       longer fits 2.0's base masks.
     - critical
     - ``eco/release_2.1/base.sha256`` keeps the sums of run full-15's final
       DEF files at both levels and its thread count. ``make signoff``
       builds 2.0 at that count, and the ECO stage stops unless both files
       match.
     - ``eco_base_check`` in the release run, and its bad input
       (``tests/cases/eco_base_changed.sha256``, one digit changed), which
       must fail. Runs full-17 and full-18: both sums match, and the bad input
       fails.
   * - R17
     - In the patched copy the chip's bench reads a changed
       ``rtl/reg_file.sv``, so the partition's report no longer matches its
       RTL and the chip's ``levels`` check fails. The copy has no lock beside
       it, so its lock check reads N/A while the verdict reads OPEN.
     - major
     - ``lane_pair`` is signed off again in the copy on its unchanged
       databases, with its own output folder, which the 2.1 configuration
       names. The patch touches no locked file, and the release run judges
       the lock at the checkout's root.
     - Runs full-17 and full-18: the chip's ``levels`` check passes in the
       copy on the partition's report written there, and the lock passes at
       the root.
   * - R18
     - ``[frozen]`` base layers compare cell masters and places only, and
       the database holds no fill. The GDS step draws Activ, GatPoly and
       Metal1 to Metal5 fill again, so a 2.1 GDS with changed base-layer or
       untouched-metal fill passes every named check.
     - major
     - ``scripts/eco_gds.sh`` takes every layer outside the ECO's five from
       2.0's final GDS and fills only Metal1 to Metal3 again.
       ``scripts/gds_compare.py`` compares both GDS files on every other
       layer and must find no difference.
     - ``gds_compare`` in the release run, and its bad input (one Activ fill
       square moved by ``tests/cases/gds_fill_moved.py``), which must fail
       on Activ. Runs full-17 and full-18: no difference on the 40 other
       layers; the bad input fails on Activ.
   * - R19
     - CI runs only the head configurations, so a head bench edit that
       breaks the 2.1 patch, or a patched bench that fails, stays green
       until hours into ``make signoff``. Mutants and coverage never see the
       revision field.
     - major
     - CI makes the patched copy with ``scripts/eco_tree.sh`` (no fuzz), and
       runs lock, design, bench, coverage and mutants of the 2.1
       configurations there, with design and bench of 2.0 at the root.
     - CI on every landing; a stale and a fuzzy patch
       (``tests/cases/eco_patch_*.patch``) must each make the copy fail.
       CI on commit e69d7a4: 18 of 18 steps in 1,053 s.
   * - R20
     - SPI edge 8 crosses into ``clk`` through a two-flop synchronizer, so
       the cycle that takes read data varies by one on silicon. A bench that
       names one cycle enforces a simulation artefact on ``STATUS`` and
       ``LATE_COUNT`` reads.
     - minor
     - The interface specification names a two-cycle window (SPI read
       window) in which either value is correct, and the bench judges
       strictly outside it.
     - The bench's reads of changing registers, and the mutant that reloads
       read data until edge 16 (``tests/cases/read_data_reload.sed``),
       which the bench catches (``runs/test_gaps_2_1.rst``). The window
       rests on the request leading ``clk`` at the synchronizer by 0 to
       1 ns, which ``make read-window`` checks at every corner, with a bad
       input that must fail (run full-18: 0.285 to 0.934 ns).

Release 2.2 faults
------------------

Releases 2.0 and 2.1 carry two faults that need the RTL and the constraints
and flow to change, so release 2.2 lays both levels out again once.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R21
     - The receiver reset ``sample_fco`` to 0 and ``previous_fco`` to 1, so
       at the first ``adc_dco`` edge after a release ``previous_fco`` took
       0 while ``sample_fco`` took the first sample. Where that sample had
       ``adc_fco = 1``, the receiver framed the tail of the word in flight,
       and with a gap after it that word reached the FIFO and was counted
       as ``x_0``. The dwell's error then came from one word early, with 16
       core cycles less settling than ``S`` gives.
     - major
     - ``sample_fco`` resets to 1, so the sample before the first one reads
       as ``adc_fco = 1`` (interface specification, Receiver). ``rx_reset``
       and ``rst_n`` both release the receiver through the one ``adc_dco``
       reset synchronizer.
     - The bench's run ``test=resets +sweep`` releases ``rx_reset`` at the
       sample before a word and at each of its eight samples, with a gap
       after it, and compares that dwell's DAC words with its model. On the
       old reset value it fails at samples 0 to 3
       (``make bench-rx-reset-framing-mutant``, a step of the release run).
   * - R22
     - The scan constraints held ``scan_en`` at 1 by case analysis at both
       levels, so no path started at the pin. Its 0 to 10 ns budget in
       ``scan`` was met by nothing, and hold from it to 4,864 scan enables
       and the clock gates' test enables was never reported.
     - major
     - No case value on ``scan_en`` in ``scan`` at either level, with the
       partition port on its scan budget. The partition's timing views carry
       the pin's arcs. At the chip, delay cells between the pad and the
       enable tree repair hold from the pin (Kimbolton-CDM timing
       constraints, Scan-mode hold).
     - The sign-off command's scan mode at both levels, and flat timing. On
       the same routed partition the old constraints timed 12,147 endpoints
       and no path from ``scan_en``, the new ones 13,794, with hold from the
       pin at +0.558 ns. Run full-20: the chip's sign-off times 1,577
       endpoints from ``scan_en``, hold +0.876 ns and setup +15.36 ns.

Release 2.3 faults
------------------

Release 2.2's layout fails two of the project's own checks, so release 2.3
lays both levels out again with the flow changes below. The RTL changes in
``ID`` alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R23
     - The SPI read request led ``clk`` at the synchronizer's first flop by
       up to 1.351 ns at the slow corner (run full-20), against the read
       window's 1 ns, so a ``clk`` edge up to 1.35 ns before edge 8 could
       count as the first one after it. The crossing has only a maximum
       delay, so no repair saw the lead, and the new clock tree had moved
       it 0.6 ns from release 2.1's.
     - major
     - Delay cells between the request flop and the synchronizer, added
       after global routing and sized again on the extracted chip in the
       ``fix`` stage (Kimbolton-CDM timing constraints, Read request
       delay).
     - ``make read-window`` at all three corners, and its bad input, in the
       release run (run full-21: 0.192 to 0.872 ns over the three corners,
       0.248 to 0.872 ns at the slow one).
   * - R24
     - OpenROAD's antenna check leaves out the metal inside an SRAM between
       an input pin and its gates. Behind the science SRAM's
       ``A_BIST_ADDR[4]`` the router read 171.9 where the stricter reading
       of the kit's deck found 245.2 (run full-20), since the pin's diode
       joined it only on Metal4 and the macro's own ratio is 72.9.
     - major
     - The floorplan of both levels reads a copy of each SRAM LEF with its
       input gate areas scaled so that the router's ratio passes 200 where
       the deck's does (Kimbolton-CDM floorplan, Spare cells and antenna
       diodes).
     - ``make antenna-strict`` on both GDS, and its bad input, in the
       release run (run full-21: at the chip 4 gates over 200, worst 203.7,
       against 220; none over 200 in the partition).

Release 2.4 faults
------------------

A spacing rule of the kit that the sign-off command's DRC does not report
was broken on release 2.3's chip, so release 2.4 lays the chip out again
with the change below. The RTL changes in ``ID`` alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R25
     - The core supply rings, 8 um of TopMetal2 each on the north and south
       sides, stood 2 um apart over some 1,440 um, where the kit's TM2.bR
       asks for 5 um beside a TopMetal2 line wider than 5 um over a run of
       more than 50 um: two places, at (1043.28, 335.76) and
       (1043.28, 1750.80). The kit's deck, which the sign-off command runs,
       measures this space with KLayout's shielding, under which each wide
       line hides the other, so it passed them.
     - major
     - The rings stand 5 um apart on both top metals (Kimbolton-CDM
       floorplan, Power grid), and a deck of the project's own holds the
       chip's GDS to TM2.bR without shielding in the chip's sign-off
       (``signoff/rules/tm2_wide_space.drc``, decks.own).
     - The own deck in the chip's sign-off, and its bad input
       (``make own-deck-bad``), in the release run (run full-22: no marker
       on the chip's GDS; on the bad input only the 2 um gap between two
       8 um lines). On a floorplan made with release 2.3's power grid
       script the deck reports the two places above.


Release 2.5 faults
------------------

Release 2.4's chip passed the sign-off command's timing and missed the
project's flat timing check, which reads the kit's standard-cell Liberty,
so release 2.5 lays out both levels again on that Liberty. The RTL changes
in ``ID`` alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R26
     - Synthesis, the layout stages and the sign-off command read the
       OpenROAD platform's copy of the standard-cell Liberty (revision
       0.1.3); the flat timing check reads the kit's own (revision 0.1.4),
       which times the slow corner some 2% slower. Release 2.4's chip met
       setup by 0.118 ns on the older tables and missed by 0.023 ns on the
       kit's, on a path that the repair never saw as short. Read again with
       the kit's cells, release 2.4's partition gave setup +0.035 ns and
       hold -0.025 ns at three input ports in its own sign-off.
     - major
     - Synthesis, every layout stage and the views read the kit's
       Liberty for standard cells and pads (``CELL_LIB_DIR`` and
       ``PAD_LIB_DIR`` in the Makefile), and both levels' sign-off
       configurations name it for each corner (``corner.lib``).
     - The flat timing check and both levels' sign-off in the release run
       (run full-23).
   * - R27
     - In the first layout on the kit's Liberty, two partition registers'
       clock pins read 164 ps at the typical corner against 150 ps. The
       partition's two stacked SRAMs form a wall 785 um wide, and each sat
       at the end of a clock net that crossed it over Metal5: a level-4
       buffer below the wall fed loads that all stood above it, and one
       register above the wall hung on a level-5 net whose other loads
       stood below.
     - major
     - The routed fix stage now runs at both levels and takes each
       register whose slow-corner clock edge is over 0.15 ns: where every
       load of its clock buffer stands over 100 um from that buffer, the
       buffer moves to the centre of its loads; otherwise the register gets
       a clock buffer of its own.
     - The sign-off command's clocks check at both levels in the release
       run (run full-23).
