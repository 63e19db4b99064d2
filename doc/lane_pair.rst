Lane pair partition
===================

``lane_pair`` holds two PI lanes and the three SRAMs that only those lanes
read. It is hardened once and placed twice: ``u_pair0`` serves columns 0 and 1,
``u_pair1`` serves columns 2 and 3. Within a copy the even lane serves the
lower column and the odd lane the upper one. The 128-bit read word of the
loop (gain and integrator of one pixel in both columns) never leaves the
partition.

Every input is registered next to its pin and every output leaves a register,
so no path crosses the partition edge without a register on the inside.

Arithmetic
----------

For each pixel ``p`` of a dwell with current code row ``r`` and next code row
``r'``, a lane computes the following. ``w`` is the code bit of pixel ``p`` in
row ``r`` and ``w'`` its bit in row ``r'`` (1 means negative). ``e`` is the
column error, a signed 16-bit value in the range -32767 to 32767. ``Kp`` and
``Ki`` are unsigned ``GAIN_WIDTH``-bit gains and ``I`` is the signed 32-bit
integrator read from the bank that the sweep reads.

.. code-block:: text

   s      = w ? -e : e                                  signed 16 bits
   I_new  = clamp(I + s * Ki, -2^31, 2^31 - 1)          signed 32 bits
   f      = clamp(floor((I_new + s * Kp) / 2^16), -32767, 32767)
   sum   += w' ? -f : f                                 signed 22 bits, from 0

``I_new`` is written to the other bank at the same address. When the sweep
carries ``sweep_clear``, ``I_new`` and ``f`` are forced to zero for every
pixel. The lane flags saturation for the dwell when ``I_new`` or ``f`` was
clamped for any pixel. The 64 terms of ``sum`` never exceed 22 bits, because
``f`` is at most 32767 in magnitude.

Memories
--------

Each SRAM is an ``RM_IHPSG13_1P_64x64_c2_bm_bist`` behind the ``sram_64x64``
wrapper. The address is the pixel. Bits 31:0 belong to the even column and bits
63:32 to the odd column.

.. list-table::
   :header-rows: 1

   * - instance
     - contents of one 32-bit column half
   * - ``u_gain_ram``
     - ``Kp`` in bits ``GAIN_WIDTH-1:0``, ``Ki`` in bits ``16+GAIN_WIDTH-1:16``, other bits zero
   * - ``u_int0_ram``, ``u_int1_ram``
     - integrator, signed 32 bits. Bank 0 and bank 1

A sweep reads the bank that ``sweep_bank`` names and writes the other. The top
toggles ``sweep_bank`` after each ``sum_valid``, so outside a sweep
``sweep_bank`` always names the bank holding the current integrators.

After reset, and again when ``bist_en`` falls, the partition writes zero into
all 64 words of the three SRAMs. ``init_busy`` is high from reset (or from the
fall of ``bist_en``) until the last of those writes, which takes 64 cycles plus
at most four cycles of pipeline.

Ports
-----

.. list-table::
   :header-rows: 1

   * - group
     - port
     - dir
     - meaning
   * - clock
     - ``clk``, ``rst_n``
     - in
     - core clock and asynchronous active-low reset, released synchronously by the top
   * - sweep
     - ``sweep_start``
     - in
     - one-cycle pulse at least 8 cycles before pixel 0. The partition prefetches gains and integrators from here
   * -
     - ``sweep_bank``
     - in
     - integrator bank that the coming sweep reads, and that memory accesses use
   * -
     - ``sweep_clear``
     - in
     - the coming sweep writes zero integrators and zero feedback. Sampled with ``sweep_start``
   * -
     - ``pixel_valid``, ``pixel_index[5:0]``
     - in
     - high for 64 consecutive cycles with pixels 0 to 63 in order
   * -
     - ``code_sign``, ``code_next``
     - in
     - bits ``w`` and ``w'`` of the pixel on ``pixel_index``
   * - error
     - ``error_even[15:0]``, ``error_odd[15:0]``
     - in
     - column errors ``e``. Captured in the cycle of pixel 0, which is the only ``e`` register of the loop
   * - sums
     - ``sum_even[21:0]``, ``sum_odd[21:0]``, ``sum_valid``
     - out
     - encode sums. ``sum_valid`` is a one-cycle pulse at most 7 cycles after the cycle of pixel 63. Sums hold until the next pulse
   * - science
     - ``sci_word_even[31:0]``, ``sci_word_odd[31:0]``, ``sci_valid``
     - out
     - ``{s, f}`` of each pixel in order, one pixel a cycle for 64 consecutive cycles while ``sci_valid`` is high
   * - status
     - ``sat_even``, ``sat_odd``
     - out
     - saturation of the sweep, valid with ``sum_valid``
   * -
     - ``init_busy``
     - out
     - memory initialization in progress
   * - access
     - ``mem_sel[1:0]``
     - in
     - 0 gain SRAM, 1 integrator bank ``sweep_bank``. 2 and 3 are reserved and complete with zero data
   * -
     - ``mem_addr[5:0]``, ``mem_column``
     - in
     - pixel, and column within the pair (0 even, 1 odd)
   * -
     - ``mem_wdata[31:0]``, ``mem_write``, ``mem_read``
     - in
     - a one-cycle ``mem_write`` or ``mem_read`` pulse starts one access
   * -
     - ``mem_rdata[31:0]``, ``mem_ready``
     - out
     - ``mem_ready`` pulses once when the access is done, with read data, which holds until the next access
   * - BIST
     - ``bist_en``
     - in
     - selects the SRAMs' BIST ports. The top keeps every functional access away for one cycle around each change
   * -
     - ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr[5:0]``
     - in
     - one March operation a cycle, applied to the three SRAMs together
   * -
     - ``bist_data``
     - in
     - background bit, repeated over all 64 data bits, for writes and for the expected read value
   * -
     - ``bist_check``
     - in
     - given with a read operation. The collar compares that read's data with ``bist_data`` when it returns
   * -
     - ``bist_fail[2:0]``
     - out
     - sticky miscompare of gain, bank 0 and bank 1. Cleared in the first cycle of ``bist_en``
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in/out
     - two chains, stitched by the flow. The RTL ties ``scan_out`` low. While ``test_mode`` is high every enable of the three SRAMs is held low. ``test_mode`` is static and has no register

Rules for the top
-----------------

- A memory access is started only while no sweep is active (from
  ``sweep_start`` to ``sum_valid``), ``init_busy`` is low and ``bist_en`` is
  low. The top meets this by granting lane memory accesses only at dwell
  cycles 240 to 255 and 0 to 19, and by issuing ``sweep_start`` at cycle 24.
- ``sweep_bank`` and ``sweep_clear`` are stable from ``sweep_start`` to
  ``sum_valid``.
- The latency from the cycle of pixel 63 to ``sum_valid`` is part of the loop
  budget (Kimbolton-CDM architecture plan, Loop timing), so it must not grow.
