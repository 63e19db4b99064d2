Kimbolton-CDM interface specification
======================================

Kimbolton-CDM closes 256 flux-locked loops of a code-division TES camera. It
reads four SQUID columns through a quad 16-bit ADC, runs one PI loop for each
of the 64 pixels of every column, and drives one feedback DAC per column with
the signed sum of the 64 feedback values under the next Walsh code row. This
document gives what is seen at the pins and in the registers, fully enough to
verify the chip from. The architecture and budgets are in the Kimbolton-CDM
architecture plan, and the partition interface in Lane pair partition.

The RTL that this document describes is frozen. A later change to it is made
as an ECO on the frozen design's database, with the RTL change as a patch, and
is specified here with its own revision note. The die and core outline that
goes with the frozen netlist is derived in the architecture plan (Outline at
RTL freeze).

All times below are in core cycles of ``clk`` (137.5 MHz, 7.2727 ns) unless a
unit is given. Cycle ``t`` counts from 0 to 255 within a dwell.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - side
     - dir
     - clock
     - function
   * - ``adc_dco``
     - west
     - in
     - (clock)
     - ADC data clock, 68.75 MHz, asynchronous to ``clk``
   * - ``adc_fco``
     - west
     - in
     - ``adc_dco``
     - ADC frame clock, high for the first four bits of each word
   * - ``adc_data[7:0]``
     - west
     - in
     - ``adc_dco``
     - two lanes per column. Column ``c`` uses bits ``2c`` and ``2c+1``. Scan-in of chain ``k`` on bit ``k`` in scan mode
   * - ``dac_clk``
     - north
     - out
     - (clock)
     - forwarded core/2 clock. Runs only during DAC bus transfers
   * - ``dac_data[7:0]``, ``dac_addr[1:0]``
     - north
     - out
     - ``dac_clk``
     - DAC bus byte and column address
   * - ``dac_load``
     - north
     - out
     - ``dac_clk``
     - load strobe: the DAC moves its four input words to its outputs
   * - ``row_advance``, ``row_frame_start``
     - north
     - out
     - ``dac_clk``
     - row strobes to the row-select board
   * - ``sci_clk``
     - east
     - out
     - (clock)
     - forwarded core/2 clock, free-running
   * - ``sci_data[3:0]``, ``sci_frame``
     - east
     - out
     - ``sci_clk``
     - science stream nibble and frame valid. Scan-out of chain ``k`` on ``sci_data[k]`` in scan mode
   * - ``spi_sclk``
     - east
     - in
     - (clock)
     - SPI clock, 10 MHz at most, runs only during a transaction
   * - ``spi_cs_n``, ``spi_mosi``
     - east
     - in
     - ``spi_sclk``
     - SPI select and data in
   * - ``spi_miso``
     - east
     - out (tri-state)
     - ``spi_sclk``
     - SPI data out. High impedance while ``spi_cs_n`` is high
   * - ``clk``
     - south
     - in
     - (clock)
     - core clock
   * - ``rst_n``
     - south
     - in
     - async
     - chip reset, active low
   * - ``frame_sync``
     - south
     - in
     - async
     - rising edge requests a frame restart at row 0. Each level must last at least two core cycles (Frame sync)
   * - ``scan_en``, ``test_mode``
     - south
     - in
     - static
     - scan shift enable and scan test mode. Both 0 in operation
   * - ``alarm``
     - south
     - out
     - async
     - high while an unmasked alarm status bit is set

Outputs use 30 mA pads, except ``alarm`` (16 mA). The board load is up to
10 pF on every output.

Pin timing
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - reference
     - budget at the pins
   * - ADC data and frame
     - rising ``adc_dco``
     - the ADC launches each bit at a rising edge, and the bit may change up to 9.4 ns after that edge. The chip samples it at the next rising edge
   * - DAC bus and row strobes
     - rising ``dac_clk``
     - valid at least 6.5 ns before the rising edge, held at least 0 ns after it
   * - science stream
     - rising ``sci_clk``
     - valid at least 6.5 ns before the rising edge, held at least 0 ns after it
   * - SPI inputs
     - rising ``spi_sclk``
     - ``spi_mosi`` and ``spi_cs_n`` may change up to 50 ns after a rising edge
   * - SPI output
     - rising ``spi_sclk``
     - ``spi_miso`` changes within 50 ns after a rising edge, and the host samples it at the next rising edge
   * - scan
     - ``clk`` at 25 MHz
     - scan inputs and outputs 10 ns

The forwarded clocks come from a divider flop on ``clk``. Their outputs change
at the ``clk`` edge where the forwarded clock falls (or stays low), so each
value is stable for one full forwarded period around the rising edge that
samples it.

Dwell timing
------------

A dwell lasts exactly 256 cycles. At ``t = 0`` the chip starts a DAC bus load
transfer, which applies the DAC words formed in the previous dwell and moves the
row-select board to the next code row. The row applied at that ``t = 0`` is the
dwell's current row ``r``. A frame is 64 dwells, rows 0 to 63. The dwell
sequence never stops while ``rst_n`` is high, whatever the loop enable, BIST or
the ADC do.

Each dwell then does the following:

#. ADC words that leave the receiver from ``t = 0`` on are counted. The first
   ``S`` are discarded, and the next ``N`` are averaged for every column.
#. One cycle after the last averaged word leaves the receiver, the sweep
   starts: pixel 0 and the column error ``e`` go to the partitions, which
   register them in the next cycle. The sweep updates the 64 loops of each
   column, one pixel a cycle, in all four columns in lockstep.
#. The four column sums are encoded into DAC words and sent on the DAC bus as
   eight bytes, before the end of the dwell.

A dwell is late when its last averaged word leaves the receiver after
``t = 165``. The sweep then starts at ``t = 166``, the latest start of an
on-time sweep, with ``e = 0`` in every column, so the integrators hold and the
DAC words are the held feedback encoded under the next row. Words that the
averager has not finished are dropped, and no error is taken after
``t = 166``. The late-dwell alarm bit is set. A dwell without a sweep (during
BIST) is never late.

The loop latency is measured from the pins. It runs from the rising
``adc_dco`` edge that samples the last bit of the last averaged word to the
``clk`` edge at which the last DAC byte of that dwell appears at ``dac_data``,
and is at most 96 core cycles in every dwell.

Receiver
~~~~~~~~

At every rising edge of ``adc_dco`` the chip samples ``adc_data`` and
``adc_fco``. A word starts at the sample in which ``adc_fco`` is 1 and was 0 in
the sample before, and takes eight samples. In sample ``j`` (0 to 7) of a word,
lane ``2c+1`` carries bit ``15-j`` and lane ``2c`` carries bit ``7-j`` of
column ``c``'s word. Words are signed 16-bit two's complement. A word whose
eight samples are cut short by a new rise of ``adc_fco`` is dropped. After the
receiver leaves reset, the sample before its first one counts as
``adc_fco = 1``, so the first word starts at the first rise of ``adc_fco``
that the receiver sees.

The four columns' words of one frame-clock period are written together into a
single FIFO, one 64-bit entry, so the columns are always averaged over the same
samples. A word is written into the FIFO at the ``adc_dco`` edge after its last
sample, and leaves the receiver in the cycle that starts at the third rising
``clk`` edge after that edge, or the fourth where the pointer synchronizer does
not resolve in time. The FIFO is read in the core as soon as an entry is
visible, so it cannot fill while ``adc_dco`` is slower than 1.1 times its
nominal frequency.

Averager
~~~~~~~~

``S`` (settle) and ``N`` (count) come from register ``AVERAGE``. ``S`` below 2
is taken as 2, because the first word to leave after ``t = 0`` may have been
sampled before the load. ``N`` is 1, 2, 4 or 8. For each column ``c``, with
``x_k`` the ``k``-th counted word:

.. code-block:: text

   avg_c = floor( (x_S + ... + x_(S+N-1)) / N )
   e_c   = clamp(avg_c - LOCK_POINT_c, -32767, 32767)

``e_c`` is forced to 0 in every column while ``CONTROL.loop_enable`` is 0 and
in a late dwell. With the default ``S = 2`` and ``N = 8``, and an ADC that is
running, no dwell is late at any phase of the ADC words.

The chip can capture the first bit of the first counted word as early as
``t = 16 S - 20``, or ``t = 16 S - 19`` where the pointer synchronizer
resolves in time (Receiver). The ADC drives that bit one ``adc_dco`` period
(two core cycles) before the capture edge, and the DAC moves at the rising
``dac_clk`` one cycle after ``t = 0``. ``S`` must therefore be chosen so that
``16 S - 23`` core cycles cover the ADC's conversion latency, counted from
its sample to its first output bit, and the settling of the DAC and the
SQUID after the load (65 ns for ``S = 2``, 182 ns for ``S = 3``). With a
longer latency the chip still averages words ``S`` to ``S + N - 1``, so the
first of them can be a sample from before the load, and no alarm shows it.

Loop update
~~~~~~~~~~~

The sweep applies, for every pixel ``p`` and column ``c``, the arithmetic of
Lane pair partition (Arithmetic): the error signed by the code bit of ``p`` in
row ``r``, the saturating integrator update with ``Ki``, the feedback
``f = clamp(floor((I_new + s * Kp) / 2^16), -32767, 32767)``, and the column sum
of ``f`` signed by the code bit of ``p`` in the next row ``r'``. ``r'`` is
``r + 1`` modulo 64, or 0 when a frame sync was taken at the end of the dwell
before. The code bit is 1 for a negative sign. Both rows are read from the
code SRAM in every dwell, row ``r`` at ``t = 1`` and row ``r'`` at ``t = 2``, so
a row written over SPI is used from the next dwell that reads it. A row that
is rewritten after it was read as ``r'`` is read again as ``r`` in the next
dwell. That dwell then signs its errors under the new row, while the DAC words
that it applied were encoded under the old one. The loops see one such dwell
for each rewritten row unless ``loop_enable`` is 0 while the matrix is
written.

The integrators are double-buffered. A sweep reads one bank and writes the
other, and the banks swap after every sweep. Outside a sweep, the bank that the
next sweep reads holds the current integrators, and that is the bank that SPI
accesses reach.

DAC bus
~~~~~~~

For each column the 22-bit sum is turned into a 16-bit DAC word:

.. code-block:: text

   D_c  = clamp(floor(sum_c / 2^DAC_SHIFT), -32768, 32767)
   word = D_c + 32768                       offset binary

Every DAC bus transfer takes one ``dac_clk`` period, two core cycles. The
outputs change at the start of the transfer while ``dac_clk`` is low, and
``dac_clk`` rises in the middle of it. Between transfers ``dac_clk`` stays low,
so the DAC and the row board see one rising edge for each transfer.

.. list-table::
   :header-rows: 1

   * - transfer
     - ``dac_load``
     - ``dac_addr``
     - ``dac_data``
     - ``row_advance``
     - ``row_frame_start``
   * - load, at ``t = 0``
     - 1
     - 0
     - 0
     - 1
     - 1 if the new row is 0
   * - byte, eight a dwell
     - 0
     - column
     - high byte of the column's word, then low byte
     - 0
     - 0

The eight bytes go in the order column 0 high, column 0 low, column 1 high,
and so on to column 3 low, in eight consecutive transfers, starting on an even
cycle. The DAC keeps a byte pointer for each address, which the load transfer
clears, so two consecutive bytes with the same address form one word. All
outputs are 0 between transfers. The first load after reset applies no words of
this chip, because none have been sent yet.

Frame sync
~~~~~~~~~~

A rising edge on ``frame_sync`` is synchronized into the core and kept pending.
``frame_sync`` must stay at each level for at least two core cycles
(14.6 ns), because a shorter pulse can be missed. A pending sync is taken only
at the end of a dwell (``t = 255``). The dwell that starts there keeps its
current row but encodes its DAC words under row 0, and the next load transfer
starts row 0 with ``row_frame_start``. A rising edge that reaches the pin by
``t = 252`` is taken at the end of that dwell, one at ``t = 253`` there or at
the next dwell end, and a later one at the next. A sync that arrives while one
is pending is merged with it. A science stream in progress goes on to its end.
Because the sync is taken only at a dwell boundary, the DAC words always match
the row that the board applies with them.

A ``frame_sync`` that is already high when the reset ends is not an edge,
because the synchronizer starts from the high level. The first frame then
starts at the first rising edge after the reset. For that edge to count,
``frame_sync`` must be low for at least eight core cycles after ``rst_n``
rises. A sync that is pending when the first dwell after a reset starts is
taken there, so that dwell has row 0, encodes under row 0, and row 0 follows
with ``row_frame_start``.

Science stream
~~~~~~~~~~~~~~

The science frame is captured in the last four dwells of a frame, one column a
dwell: rows 60, 61, 62 and 63 capture columns 0, 1, 2 and 3. For each pixel the
captured word is ``{s, f}``, the error signed by the pixel's code bit in bits
31:16 and the feedback in bits 15:0, both two's complement, at address
``64c + p`` of the science SRAM.

When all four columns of a frame have been captured, the next frame streams
the 256 words, starting in the dwell of row 0. ``sci_frame`` is high for
exactly 2,048 ``sci_clk`` periods, one nibble each, words in address order and
each word most significant nibble first. ``sci_data`` and ``sci_frame`` change
at the ``clk`` edge where ``sci_clk`` falls, and ``sci_data`` is 0 while
``sci_frame`` is low. The stream takes 4,096 core cycles, 16 dwells, and
finishes long before row 60 comes again. A capture that is cut short (by a frame
sync at the end of a dwell of rows 59 to 61, a reset or BIST) produces no
stream.

SPI port
--------

The port is an SPI mode 0 slave at up to 10 MHz, with one exception: the chip
changes ``spi_miso`` after each rising edge of ``spi_sclk``, and the host
samples it at the next rising edge. Every transaction has 48 bits, most
significant first:

.. list-table::
   :header-rows: 1

   * - rising edges
     - ``spi_mosi``
     - ``spi_miso``
   * - 1
     - 1 for a write, 0 for a read
     - 0
   * - 2 to 8
     - register address, bit 6 first
     - 0
   * - 9 to 16
     - ignored (turnaround)
     - 0
   * - 17 to 48
     - write data, bit 31 first
     - read data, bit 31 sampled by the host at edge 17

``spi_cs_n`` falls at least 50 ns before the first rising edge, rises at least
100 ns after edge 48, and stays high at least 200 ns. A write takes effect in
the core within 8 core cycles of edge 48. A transaction with fewer than 48 edges
writes nothing, and edges after the 48th are ignored. Every transaction reads
its register, so in a write ``spi_miso`` carries the value from before the
write. ``spi_miso`` is high impedance while ``spi_cs_n`` is high.

Read window
~~~~~~~~~~~

Edge 8 raises a read request, which crosses into ``clk`` through a two-flop
synchronizer. The synchronizer's first flop takes the request at the first
rising ``clk`` edge after edge 8, or at the second where that flop does not
resolve in time. Two ``clk`` edges later the port loads the register as it was
in the cycle before, and edge 16 sends that value. We count cycle ``n`` from
the ``n``-th rising ``clk`` edge after edge 8. A read then returns the register
as it was in cycle 2 or in cycle 3 after edge 8, and either value is correct:

.. list-table::
   :header-rows: 1

   * - the register changes at the start of
     - a read returns
   * - cycle 2 or earlier
     - the new value
   * - cycle 3
     - the old or the new value
   * - cycle 4 or later
     - the old value

The edges are counted at the pins. ``clk`` has the longer path inside the
chip, and delay cells hold the request back ahead of the synchronizer, so
the request reaches the synchronizer's first flop 0.01 to 0.78 ns earlier,
measured against ``clk``, than edge 8 comes at the pins (release 2.5, run
full-23). A rising ``clk`` edge less than 1 ns before edge 8 may therefore
count as the first edge after it. The read window check
(``make read-window``) measures that lead on the chip's final database at
the slow, typical and fast corners in the functional mode, and fails if the
request could reach the flop after ``clk`` or lead it by 1 ns or more.

The row and frame count fields of ``STATUS`` change at ``t = 0``, the cycle in
which the load transfer starts. ``LATE_COUNT`` and ``ALARM`` bit 0 change at
``t = 167`` of a late dwell. For example, a read of ``STATUS`` with edge 8 at
``t = 200.5`` returns the row of that dwell, although the row changes before
edge 16. With edge 8 at ``t = 253.5``, cycle 3 starts at the next ``t = 0``,
so the read returns either row.

Registers
---------

Registers are 32 bits wide. Undefined bits read 0 and writes to them are
ignored. Addresses not listed read 0. Writes to R registers and to addresses
not listed change nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - R
     - by revision
     - bits 31:8 are 0x4B434D. Bits 7:0 give the mask revision (Chip revision)
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``loop_enable``. Bit 1 ``rx_reset``: holds the receiver in reset while 1
   * - 0x02
     - ``COMMAND``
     - W
     - 0
     - write 1 to start. Bit 0 ``clear_integrators``, bit 1 ``bist_start``. Reads 0
   * - 0x03
     - ``STATUS``
     - R
     - 1
     - bit 0 ``init_busy``, bit 1 ``bist_busy``, bit 2 ``stream_busy``, bit 3 ``clear_pending``, bits 13:8 current row, bits 31:16 frame count (0 in the first frame after reset, plus 1 at each later start of row 0, modulo 65536)
   * - 0x04
     - ``AVERAGE``
     - RW
     - 0x32
     - bits 3:0 ``S``, bits 5:4 log2 ``N``
   * - 0x05
     - ``DAC_SHIFT``
     - RW
     - 6
     - bits 2:0
   * - 0x08 to 0x0B
     - ``LOCK_POINT0`` to ``LOCK_POINT3``
     - RW
     - 0
     - bits 15:0, signed lock point of column 0 to 3
   * - 0x0C
     - ``ALARM``
     - R, W1C
     - 0
     - sticky. Bit 0 late dwell, bits 4:1 saturation of column 0 to 3
   * - 0x0D
     - ``ALARM_MASK``
     - RW
     - 0x1F
     - a 1 lets the matching ``ALARM`` bit raise the ``alarm`` pin
   * - 0x0E
     - ``BIST_RESULT``
     - R
     - 0
     - bits 7:0 fail of each macro, bit 8 done, bit 9 pass (done with no fail)
   * - 0x0F
     - ``LATE_COUNT``
     - R
     - 0
     - late dwells since reset, saturating at 0xFFFFFFFF
   * - 0x10
     - ``MEM_ADDR``
     - RW
     - 0
     - bits 1:0 memory, bits 3:2 column or half, bits 11:4 address
   * - 0x11
     - ``MEM_WDATA``
     - RW
     - 0
     - write data
   * - 0x12
     - ``MEM_RDATA``
     - R
     - 0
     - data of the last completed read
   * - 0x13
     - ``MEM_COMMAND``
     - RW
     - 0
     - write bit 0 to start a read, bit 1 to start a write. Reads bit 0 ``busy`` and 0 in bits 31:1

The ``alarm`` pin follows ``ALARM & ALARM_MASK`` one core cycle later, and is
high while it is not zero. A saturation bit is set when a sweep clamped an
integrator or a feedback value in that column.

``BIST_RESULT`` fail bits, one per macro:

.. list-table::
   :header-rows: 1

   * - bit
     - macro
   * - 0
     - ``u_code_ram``
   * - 1, 2, 3
     - ``u_pair0`` gain, integrator bank 0, integrator bank 1
   * - 4, 5, 6
     - ``u_pair1`` gain, integrator bank 0, integrator bank 1
   * - 7
     - ``u_sci_ram`` (either port)

Memory access
~~~~~~~~~~~~~

The memories are reached indirectly. Software writes ``MEM_ADDR`` (and
``MEM_WDATA`` for a write), writes ``MEM_COMMAND``, polls until ``busy`` is 0,
and reads ``MEM_RDATA`` after a read. ``busy`` falls by ``t = 26`` after a gain
or integrator access, and at most 80 cycles after any other access may leave. A
command written while ``busy`` is 1 is ignored, and so is a command with both
bits set. The access uses ``MEM_ADDR`` and ``MEM_WDATA`` as they were when the
command was written, so both may be rewritten while ``busy`` is 1. Each access
moves 32 bits in one operation, so a word is never torn. Addresses wrap at the
depth of each memory.

.. list-table::
   :header-rows: 1

   * - memory
     - name
     - bits 3:2
     - address
     - word
   * - 0
     - gain
     - column 0 to 3
     - pixel
     - ``Kp`` in bits ``GAIN_WIDTH-1:0``, ``Ki`` in bits ``16+GAIN_WIDTH-1:16``. Other bits read 0
   * - 1
     - integrator
     - column 0 to 3
     - pixel
     - signed 32 bits, in the bank that the next sweep reads
   * - 2
     - code
     - bit 2 is the half (0 for pixels 0 to 31, 1 for 32 to 63), bit 3 is ignored
     - row
     - bit ``i`` is the sign of pixel ``32h + i`` (1 negative)
   * - 3
     - science
     - ignored
     - ``64c + p``
     - ``{s, f}``. Read only. A write completes at once, without waiting for the stream, and changes nothing

``GAIN_WIDTH`` is 12, set by the first synthesis (Kimbolton-CDM architecture plan, Levels and units).

Chip revision
~~~~~~~~~~~~~

``ID`` tells mask revisions apart. Bits 31:8 never change, and bits 7:0 are
the revision. Every later mask change, an ECO in metal alone included, gives
``ID`` a value that no earlier revision reads.

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
     - change that the revision marks
   * - 1.0 to 2.0
     - 0x4B434D01
     - none. These releases changed what is seen at the pins (SRAMs idle in
       test mode, the ``frame_sync`` level at reset) without a new value
   * - 2.1
     - 0x4B434D03
     - the revision itself, made in metal on release 2.0's layout
   * - 2.2
     - 0x4B434D04
     - a new layout of both levels. The receiver no longer frames a word that
       was in flight when its reset ended (Receiver), and scan test times
       ``scan_en``
   * - 2.3
     - 0x4B434D05
     - a new layout of both levels. The SPI read request's lead at its
       synchronizer is back inside the read window (Read window), and the
       SRAM inputs' antenna ratios count the SRAMs' inner metal
   * - 2.4
     - 0x4B434D06
     - a new layout of the chip. Its two core supply rings stand 5 um apart
       instead of 2 um, as the kit's TM2.bR asks beside TopMetal2 lines
       wider than 5 um. Nothing seen at the pins changes
   * - 2.5
     - 0x4B434D07
     - a new layout of both levels, synthesized, placed, repaired and
       signed off on the kit's own standard-cell Liberty (revision 0.1.4)
       in place of an older copy. Nothing seen at the pins changes

The 2.1 value sets bit 1 and keeps bit 0, because that is what the spare
gates build most cheaply. Setting one bit changes the read logic of that bit
alone, through one spare mux or a spare inverter and NOR gate. A value such
as 0x02 would change bit 0 as well and take a second set of spares. A later
revision may set or clear any of bits 7:0 as long as its value is new.

Requests that meet
~~~~~~~~~~~~~~~~~~

Where two requests can meet on one memory, register or transfer, the outcome
is as follows.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - SPI gain or integrator access against the sweep
     - the access leaves for its partition only while ``t`` is 240 to 255 or 0
       to 19, and reaches the SRAM by ``t = 22``. The sweep's first SRAM read
       comes at ``t = 27`` and its last write by ``t = 234``, so the two never
       meet. An access that misses the window waits for the next one. It never
       changes a sweep in progress, and it reaches the integrator bank that the
       next sweep reads
   * - SPI integrator write against ``clear_integrators``
     - a word written before the clearing sweep is read by that sweep and
       replaced by zero. A word written after it is kept
   * - SPI code access against the row reads
     - the row reads at ``t = 1`` and 2 go first, and the access waits at most
       two cycles. A written row is used from the next dwell (Loop update)
   * - SPI science read against the capture and the stream
     - the read waits while ``stream_busy`` is 1, which is from the last
       capture write of row 63 to the last nibble of the stream. During a
       capture it takes a cycle in which port A is not written, so the two
       ports never meet in one cycle, and it returns the word as the capture
       has left it in that cycle
   * - capture (port A) against the stream (port B) of the science SRAM
     - never meet. The stream starts in the dwell of row 0 and ends in the
       dwell of row 16, and the capture runs in rows 60 to 63. BIST tests the
       two ports in separate passes
   * - any SPI memory access against initialization or BIST
     - the access waits until both have finished, and ``busy`` stays 1
       meanwhile. An access already sent to its memory finishes first, because
       BIST starts only while no access is out. An access that has not left for
       its memory when ``bist_start`` is written, or that is commanded while
       BIST waits to start, waits until BIST and the initialization after it
       have ended
   * - ``clear_integrators`` against the sweep
     - the next sweep to start writes zero integrators and sends zero feedback.
       A clear that takes effect by ``t = 20`` goes to that dwell's sweep, one
       that takes effect after its pixel 0 to the next dwell's, and one
       between them to either. The clearing sweep's science words carry the
       signed error and feedback 0, and it sets no saturation bit. The sweep
       after it reads zeros. ``clear_pending`` is 1 from the command to the end
       of the clearing sweep (its ``sum_valid``)
   * - ``clear_integrators`` while initialization or BIST runs
     - held pending, and applied by the first sweep after them. One written
       with ``bist_start``, or while BIST waits to start, goes to the next
       sweep to start, before or after BIST
   * - frame sync against a dwell
     - taken at the end of a dwell only (Frame sync). A sync taken at the end
       of a dwell of rows 59 to 61 cuts the science capture short, and that
       frame has no stream
   * - ``bist_start`` against the stream and SPI accesses
     - BIST starts at the end of the first dwell at which ``stream_busy`` is 0
       and no SPI memory access is out. A capture that has finished but not yet
       been streamed keeps ``stream_busy`` at 1, so the start can wait up to
       4,608 cycles. ``bist_busy`` is 1 from the command
   * - ``bist_start`` against the capture
     - a capture of rows 60 to 63 that is in progress stops at the dwell end at
       which BIST starts, and that frame has no stream
   * - ``bist_start`` while ``bist_busy`` is 1
     - ignored. ``BIST_RESULT`` is cleared only when a command is taken
   * - register write against the logic that uses it
     - ``AVERAGE`` and ``LOCK_POINT`` are taken at ``t = 0`` and ``DAC_SHIFT``
       at ``t = 255`` for the DAC words of the next dwell, so a dwell never
       mixes old and new settings
   * - ``loop_enable`` written mid-dwell
     - taken in the cycle of pixel 0, when the partitions register ``e``. A
       sweep whose pixel 0 follows the write uses the new value, and a sweep
       in progress keeps its ``e``
   * - ``loop_enable`` written to 1 while BIST runs
     - lost. BIST holds ``loop_enable`` at 0 from its start to the end of its
       third pass. ``rx_reset`` in the same write is taken
   * - ``ALARM`` clear against a new event on the same bit in the same cycle
     - the event wins, and the bit stays set

BIST
----

Writing ``bist_start`` starts the memory self-test once any science stream has
finished. The chip clears ``loop_enable``, stops the sweep, the capture and the
DAC byte transfers (load transfers and row strobes go on), and tests all eight
macros with March C- at the core clock through their BIST ports:

#. the seven 64-word macros together, 640 cycles;
#. port A of the science SRAM over 256 addresses, 2,560 cycles;
#. port B of the science SRAM over 256 addresses, 2,560 cycles.

The two ports of the science SRAM are never tested together. Every functional
memory enable is held low for at least one cycle before and after each change
of a BIST enable. When the test ends, ``BIST_RESULT`` shows done and the fail
bits, the memories are initialized as after reset, and ``bist_busy`` falls once
that initialization is done. Software then rewrites the gains and any code
matrix of its own, and sets ``loop_enable``.

``bist_busy`` falls at most 10,520 cycles (76.5 us) after the command: up to
4,608 waiting for the start (Requests that meet), 5,840 of test (the three
passes with eight idle cycles around each change of a BIST enable) and 65 of
initialization, so ``bist_busy`` falls 5,905 cycles after the dwell end at
which BIST starts. The dwell in which ``bist_busy`` falls may or may not run a
sweep, and every later dwell does.

Resets and initialization
-------------------------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - minimum length
   * - ``rst_n`` low
     - the whole chip. Asserted asynchronously, released through two-flop synchronizers in the ``clk`` and ``adc_dco`` domains
     - 16 ``adc_dco`` periods (233 ns), which is also 32 core cycles
   * - ``CONTROL.rx_reset``
     - the ``adc_dco`` domain and the FIFO read side. No word leaves the receiver while the bit is 1, so a dwell is late when the bit keeps its last averaged word from leaving by ``t = 165``
     - as long as the bit is 1. Two SPI writes are always more than 16 ``adc_dco`` periods apart
   * - ``spi_cs_n`` high
     - the SPI bit counter and command. Register contents are kept
     - 200 ns
   * - ``clear_integrators``
     - the integrators, through the next sweep
     - one command

After ``rst_n`` rises, the chip initializes its memories for about 70 cycles:
the code SRAM receives the Walsh matrix (``W[r][p] = parity(r AND p)``), and the
gain SRAMs and both integrator banks receive zeros. The first dwell starts, with
row 0, within 100 core cycles of the rise of ``rst_n``. Memory accesses wait for
the initialization, while register accesses are served at once.

No port accepts a transfer while the logic behind it is in reset. The SPI port
writes nothing while ``rst_n`` is low. If ``rst_n`` is low at the first rising
``spi_sclk`` edge of a transaction, or falls after that edge, the rest of the
transaction is ignored, and the next transaction (after ``spi_cs_n`` has been
high) works normally. A transaction whose first rising edge comes at least
10 ns after ``rst_n`` rises works normally, even if ``spi_cs_n`` fell while
``rst_n`` was low. With less, it may be ignored. While the receiver is in
reset it forms no words. The DAC bus and the science stream are quiet while
``rst_n`` is low and until the first dwell starts, though ``sci_clk`` runs
from the end of the reset.

``rst_n`` resets every register to the value in the register table, so after a
reset ``loop_enable`` is 0 and every DAC word is 0x8000 until software sets
gains and enables the loops.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - behaviour
   * - functional
     - 0
     - 0
     - as above
   * - BIST
     - 0
     - 0
     - started by ``bist_start``, at 137.5 MHz
   * - scan shift
     - 1
     - 1
     - four chains at 25 MHz, chain ``k`` from ``adc_data[k]`` to ``sci_data[k]``, every flop but the synchronizers' on a chain. ``adc_dco`` and ``spi_sclk`` flops are clocked by ``clk``
   * - scan capture
     - 1
     - 0
     - every flop takes its functional input, with ``adc_dco`` and ``spi_sclk`` flops clocked by ``clk``. Dwells, the DAC bus and the row strobes run as in operation, but every SRAM is idle, so the DAC words are not defined. ``sci_data`` carries the chains' outputs, and the SPI port is not defined

With ``test_mode`` at 1 the internal resets follow ``rst_n`` directly, without
synchronizers, and ``spi_cs_n`` resets nothing.

Scan never accesses the SRAMs. While ``test_mode`` is high, every memory
enable of the eight macros is held low, functional and BIST, on both ports of
the science SRAM, through one gate at each enable pin. ``test_mode`` is
static, so this holds in shift and in a capture of any length, whatever the
chains load into the BIST enables, the memory enables and the state machines
behind them. The macro contents are not kept through scan, and the macro
outputs are not defined there. The pattern generator treats the macros as
black boxes.

``test_mode`` may change only while ``rst_n`` is low. Every memory enable and
every ``BIST_EN`` source has an asynchronous reset, so when ``test_mode``
falls under reset the macros see every enable low and ``BIST_EN`` low, and
the first access after the reset follows the macro rules of the BIST
section: enables low in the cycle before, the cycle of and the cycle after a
change of ``BIST_EN``, and never two ports of the science SRAM at one address
with a write. A change of ``test_mode`` with ``rst_n`` high is not supported,
because the enables would then be released onto a state that the chains
loaded.
