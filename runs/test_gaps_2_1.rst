Test gaps of release 2.0, closed for release 2.1
================================================

Release 2.0 left two gaps in the bench open. The production program did not
check write-data bits stuck at 0 on the science SRAM's upper half, the gain
bits that the access interface masks, or ``dac_data``. The interface
specification let a read return its register at any instant between SCLK
edges 8 and 16, so a mutant that reloads the read data every cycle until
edge 16 survived (``full_pass_7.rst``, chip mutant 105 there and 106 in run
full-15's draw). Both gaps hold for
release 2.0 and 2.1 alike. The fixes change the bench, the fault bench and
the documents, and no RTL.

The fault bench and mutant runs below are on commit 94c244b, the sign-off
runs on the last commit of this work, which differs from it only in
documents and comments. The netlists are those of run full-15, read from its
build folder with ``OWN_DB`` and never written there.

Production program
------------------

The program ran with ``loop_enable`` at 0, so every science word was
``{0, f}`` and a science write-data bit stuck at 0 in the upper half could
not show. Nothing compared ``dac_data``, and the fault bench planted no fault
there. While closing this we found a third hole: the integrator word of ones,
``~(1 << (16 + c))`` in column ``c``, left bit ``16 + c`` at 0, so two
write-data bits of every integrator SRAM were never seen stuck at 0.

The program now works as follows (integration notes, Production test):

- The ADC pins carry constant words, -1 in columns 0, 2 and 3 and -2 in
  column 1, and the lock points stay 0, so a column's error is its ADC word.
- After the integrator writes, ``loop_enable`` is set while every gain is
  still 0. The integrators hold, and the captured science words carry ``s``
  of 0xFFFF, 0x0001, 0xFFFE or 0x0002, which puts every bit of the upper half
  at 0 and at 1.
- The integrator word of ones is 0xFFFFFFFF. The science words of the four
  columns still differ, in ``s``, as the science address faults need.
- The DAC words of four dwells are compared: with the one feedback of -1 at
  pixel 41 they are 0x7FFF or 0x8000 by that pixel's sign in the next row,
  so every ``dac_data`` pin is seen at 0 and at 1.
- The gains are written and read back after ``loop_enable`` is cleared again.
- A pass with a fault stops at its first mismatch, as a tester does. The pass
  without a fault runs the whole program.

The fault bench plants, besides the 54 cases of release 2.0, a write-data bit
stuck at 0 at each of the eight ports that write in function (in BIST, which
misses them, and in the program), and each of the eight DAC data pad inputs
(``c2p``) stuck at 0 and at 1 (in the program alone). The bench's monitor
leaves a held ``dac_data`` pin to the program's compare, and the fault is
planted and released while ``rst_n`` is low, so that the pin never moves
against a rising ``dac_clk``. Two of the integrator bits stuck at 0 are the
former holes, bits 16 and 51.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run full-15)
     - this commit
   * - fault cases (BIST runs and pad cases)
     - 54
     - 78
   * - production passes
     - 18
     - 42
   * - functional-pin and pad faults flagged by the program
     - 17 of 17
     - 40 of 41
   * - listed misses
     - 0
     - 1
   * - program length, pass without a fault
     - 80,300 cycles
     - 80,131 cycles
   * - production run, simulated time (RTL)
     - 10.46 ms
     - 9.25 ms
   * - production run, wall time on the final netlists
     - 125 s
     - 115 s

The check passes on all three, with the same first mismatch for every fault
on the RTL and both netlists:

.. code-block:: text

   make bist-faults-rtl
   BIST FAULTS PASS rtl: 76 faults caught, 1 listed misses (functional address and data pins, dac_data pads), fault-free case clean, 17 runs, no macro pin failure, no macro access in test mode
   make bist-faults-netlist BIST_STAGE=1_synth OWN_DB=<run full-15 build>
   BIST FAULTS PASS netlist: 76 faults caught, 1 listed misses (functional address and data pins, dac_data pads), fault-free case clean, 17 runs, no macro pin failure, no macro access in test mode
   make bist-faults-netlist BIST_STAGE=6_final OWN_DB=<run full-15 build>
   BIST FAULTS PASS netlist: 76 faults caught, 1 listed misses (functional address and data pins, dac_data pads), fault-free case clean, 17 runs, no macro pin failure, no macro access in test mode

A few first mismatches, from ``production.log``:

.. code-block:: text

   production u_sci_ram A_DIN[25] stuck-at-0: first mismatch science word 0 0xfdff0000, expected 0xffff0000
   production u_pair0 u_int0_ram A_DIN[16] stuck-at-0: first mismatch memory 1 select 0 address 41 0xfffeffff, expected 0xffffffff
   production u_pad_dac_data7 c2p stuck-at-1: first mismatch DAC word of column 0 under next row 54 0x00008080, expected 0x00008000
   PRODUCTION MISS u_pair0 u_gain_ram A_DIN[45] stuck-at-0: 0 mismatches in 292 compares, 79877 tester cycles

The one miss is listed in ``tb/bist_fault_misses.txt``. Bit 45 of the first
gain SRAM is bit 13 of column 1's word, above ``GAIN_WIDTH`` (12). The access
interface masks the write data, so these bits are always written as 0, a read
returns the 0, and the lanes take only the ``GAIN_WIDTH`` bits of each gain.
A bit stuck at 0 there changes nothing at any pin or in the loops, so no
program can find it, and none needs to. The same bit stuck at 1 would read
back in the zero word. One address bit of each macro is still all that is
checked, and no coupling fault inside the arrays is planted.

The bad inputs still fail as the sign-off script expects, and the new one
fails on all sixteen pad faults. The cut gain read-back now misses two gain
faults, not four, because the gain write-data faults stuck at 1 also show in
the DAC words once the loops run with the gains that the fill wrote through
the faulty pin.

.. list-table::
   :header-rows: 1

   * - target
     - failure line
   * - ``bist-faults-production-bad``
     - ``case u_pair0 u_gain_ram A_ADDR[5] stuck-at-0 missed``, and the same
       at ``u_pair1``, 2 problems
   * - ``bist-faults-production-dac-bad`` (new)
     - ``case u_pad_dac_data0 c2p stuck-at-0 missed`` and the other fifteen
       pad cases, 16 problems
   * - ``bist-faults-bad``
     - 28 problems, 52 faults caught
   * - ``bist-faults-test-mode-bad-men``
     - ``u_gain_ram.u_macro.u_guard_check_a test_mode: MEN high in test mode``
   * - ``bist-faults-test-mode-bad-bist-men``
     - ``u_code_ram.u_macro.u_guard_check_a test_mode: BIST_MEN high in test
       mode``
   * - ``bist-faults-test-mode-bad-port-b``
     - ``u_sci_ram.u_macro.u_guard_check_b test_mode: MEN high in test mode``

SPI read window
---------------

Edge 8 toggles ``read_toggle`` in the SPI domain. A two-flop synchronizer
brings it into ``clk``, ``request_read`` is high for one cycle after its
second flop changes, and ``reg_file`` loads ``read_data`` at the end of that
cycle. Edge 16 shifts ``read_data`` out without a synchronizer. With cycle
``n`` starting at the ``n``-th rising ``clk`` edge after edge 8, the register
is taken as it was in cycle 2, or in cycle 3 where the first flop resolves a
cycle late. The interface specification now names these two cycles (Read
window) with a table of which value a change at each instant gives, and the
instants at which ``STATUS`` (row and frame count, ``t = 0``), ``LATE_COUNT``
and ``ALARM`` bit 0 (``t = 167`` of a late dwell) change.

The pins see edge 8 and ``clk`` at other instants than the synchronizer does.
We timed run full-15's final database in OpenROAD sessions of one corner
each, with its extracted parasitics and ``constraints/kimbolton_func.sdc``:
``report_arrival`` on the two clock pins, and ``report_checks`` from
``read_toggle_reg/CLK`` to ``u_sync_request.stage[0]_reg/D``, the maximum
under the crossing's ``set_max_delay`` and the minimum with
``-unconstrained``, since the crossing has no hold check.

.. list-table::
   :header-rows: 1

   * - corner
     - ``spi_sclk`` to ``read_toggle_reg``
     - ``clk`` to ``stage[0]_reg``
     - ``read_toggle`` to ``stage[0]_reg/D``
     - request ahead of ``clk``
   * - slow
     - 1.19 to 1.38 ns
     - 2.71 to 3.05 ns
     - 0.925 to 1.047 ns
     - 0.28 to 0.94 ns
   * - typical
     - 0.75 to 0.87 ns
     - 1.81 to 2.04 ns
     - 0.580 to 0.653 ns
     - 0.29 to 0.71 ns
   * - fast
     - 0.49 to 0.56 ns
     - 1.29 to 1.44 ns
     - 0.390 to 0.431 ns
     - 0.30 to 0.56 ns

The request therefore meets ``clk`` 0.3 to 0.9 ns earlier at the
synchronizer than edge 8 comes at the pins, and the specification lets a
``clk`` edge less than 1 ns before edge 8 count as the first edge after it.
The flop's setup time only narrows that. The sessions are not a script of
the project, so no check repeats these figures.

The bench places edge 8 of a judged read half a cycle clear of ``clk`` and
takes the bench model's value in the middle of cycles 2 and 3. ``regs_mem``
reads ``STATUS`` with edge 8 at ``t`` = 230.5, 252.5, 253.5 and 254.5, and
``ALARM`` and ``LATE_COUNT`` in late dwells at ``t`` = 150.5, 120.5, 164.5
and 165.5, so that the change falls after the window, in cycle 3 and before
it. It requires two reads in each group whose register changes between the
window and edge 16, since only those reject a late sample. ``status_read``
uses the same window. ``make bench-read-window-mutant`` runs every bench
run on a copy of the RTL whose ``read_data`` reloads in every cycle
(``tests/cases/read_data_reload.sed``). Only ``regs_mem`` fails, on exactly
the four reads across a change (the first and last lines are the script's,
the others come from the run's log):

.. code-block:: text

   run test=regs_mem: fail, ERROR 163183.859 ns: STATUS row and frame count with edge 8 at t = 230.5: 0x00011500, expected 0x00011400 (cycle 2) or 0x00011400 (cycle 3)
   ERROR 168917.292 ns: STATUS row and frame count with edge 8 at t = 252.5: 0x00011800, expected 0x00011700 (cycle 2) or 0x00011700 (cycle 3)
   ERROR 266850.470 ns: ALARM late bit with edge 8 at t = 150.5: 0x00000001, expected 0x00000000 (cycle 2) or 0x00000000 (cycle 3)
   ERROR 277817.157 ns: LATE_COUNT with edge 8 at t = 120.5: 0x00000007, expected 0x00000006 (cycle 2) or 0x00000006 (cycle 3)
   BENCH SIM FAIL runs test=regs_mem on the RTL changed by tests/cases/read_data_reload.sed, logs in build/ownchecks/build/bench_read_window_mutant

The sign-off command's own draw has a mutant of this kind. Its chip mutant
106, ``toggle_synced[0]`` stuck at 1 in ``request_read``, makes
``request_read`` the inverse of the synchronized toggle, so after every
second request ``read_data`` reloads in every cycle until edge 16. It
survived in run full-15 and is now caught by ``test=regs_mem``:

.. list-table::
   :header-rows: 1

   * - mutants caught
     - run full-15
     - this work
   * - chip, all modules
     - 27 of 30
     - 27 of 30
   * - chip, control logic
     - 18 of 20
     - 19 of 20
   * - partition, all modules
     - 29 of 30
     - 29 of 30
   * - partition, control logic
     - 15 of 20
     - 15 of 20

Every other verdict of both draws is the one of run full-15. Coverage stays
at 100% of lines and branches at both levels.

Commands and what was not run
-----------------------------

The fault bench and the bad inputs ran two at a time at two threads each,
and each took 8 to 12 minutes, about six of them in the build:

.. list-table::
   :header-rows: 1

   * - command
     - result
     - wall time
   * - ``make bist-faults-rtl``
     - BIST FAULTS PASS
     - 528 s
   * - ``make bist-faults-netlist BIST_STAGE=1_synth OWN_DB=...``
     - BIST FAULTS PASS
     - 539 s
   * - ``make bist-faults-netlist BIST_STAGE=6_final OWN_DB=...``
     - BIST FAULTS PASS
     - 727 s, netlists written included
   * - ``make bist-faults-production-bad``, ``-production-dac-bad``,
       ``bist-faults-bad``, ``-test-mode-bad-men``, ``-bist-men``,
       ``-port-b``
     - each fails as above
     - 505 to 554 s
   * - ``make bench-read-window-mutant``
     - BENCH SIM FAIL on ``test=regs_mem``
     - 193 s
   * - ``signoff run signoff/kimbolton.toml -j 4 --only design,bench``
     - PASS, 17 of 17 bench items
     - 128 s
   * - ``signoff run signoff/lane_pair.toml -j 4 --only design,bench``
     - PASS, 13 of 13 bench items (through the chip's bench)
     - 137 s
   * - ``signoff run signoff/kimbolton.toml -j 4 --only coverage,mutants``
     - PASS, 27 of 30 and 19 of 20 mutants, 100% lines and branches
     - 526 s
   * - ``signoff run signoff/lane_pair.toml -j 4 --only coverage,mutants``
     - PASS, 29 of 30 and 15 of 20 mutants, 100% lines and branches
     - 545 s

Not run here: the sign-off command's gatesim check, which runs every bench
run on the netlists from random starts (the fault bench ran them all on
both netlists from one start), and the rest of ``make signoff`` and CI.
``make bench-read-window-mutant`` and ``make
bist-faults-production-dac-bad`` are not yet steps of ``scripts/ci.sh`` or
``scripts/signoff_all.sh``. The production run adds 24 passes but stops each
faulty one at its first mismatch, so the fault bench takes about as long as
before, and its build still dominates CI's time.
