Ninth and tenth full passes
===========================

Run full-7 had been named release 1.2. Its chip GDS was then read with the
stricter copy of the kit's antenna deck, which counts a diode only where
the gate's own metal reaches it. This found nine gates above 200 and up to
441, six of them above the 220 that the sign-off command's notes on
closing allow for this reading, most of them on nets that the partitions
drive. Run full-8, which had diodes at the partitions' output loads, had
one above 220. Commit c0aee55 makes those diodes the default
(``OUTPUT_LOAD_DIODES`` now 1), so release 1.2 is now the layout of run
full-9.

Run full-9 is one ``make signoff`` from a fresh clone of commit c0aee55,
with ``build/`` a new, empty link, at eight threads, from 22:13 to
00:40 (UTC). Run full-10 is the same commit with ``OUTPUT_LOAD_DIODES=0``,
from its own fresh clone and empty build folder, started at the same
time: the second placement, without the 391 diodes. Two earlier starts
from commit 807ff9e were stopped after 27 minutes, in the partition's
layout, when the antenna reading changed the default.

Results
-------

.. code-block:: text

   run full-9
   PASS  lane_pair_layout (1939 s)
   PASS  kimbolton_layout (2897 s)
   PASS  lane_pair_signoff (777 s)
         SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  kimbolton_signoff (1535 s)
         SIGNOFF OPEN kimbolton (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults
   PASS  scan_sim, reset_sim, flat_timing, macro_slack, targets, bist_faults
   PASS  every own check on its bad input, handoff
   BIST FAULTS MISS run test_mode: 748 macro pin failures in scan shift, listed in tb/bist_fault_misses.txt
   BIST FAULTS PASS netlist: 36 faults caught, 17 listed misses (functional address and data pins), fault-free case clean, 14 runs, no macro pin failure
   19 passed, 0 failed

Run full-10 ended the same way: 19 passed, the partition SIGNOFF PASS and
the chip SIGNOFF OPEN, open only on the ``spi_miso`` row. The record check
passed in both against ``runs/signoff.csv`` as run full-7 left it.
Both levels were then judged again on run full-9's build with
``signoff run --record``, so that the committed record holds the
release's figures.

The flow repeats exactly at a fixed thread count. The final netlists,
DEF files and timing views of the partition are byte for byte those of
runs full-7 and full-8, the chip's final DEF of run full-9 is that of run
full-8, and that of run full-10 is that of run full-7. The GDS files differ
only in the dates of their library and structure headers, compared record
by record with those dates left out. The figures of run
full-9 are therefore those of run full-8, and of run full-10 those of run
full-7, now from the commit that carries them.

Figures
-------

Setup is at the slow corner and hold at the fast corner, worst over the
three modes. Flat timing is the project's own check on both final
netlists.

.. list-table::
   :header-rows: 1

   * - figure
     - full-9 (release, diodes)
     - full-10 (no diodes)
   * - flat setup / hold, ns
     - +0.082 / +0.033
     - +0.082 / +0.034
   * - reset recovery into the partitions, flat, ns
     - +0.662
     - +0.774
   * - worst SRAM path (0.3 ns margin), ns
     - 0.378
     - 0.493
   * - forwarded ports (``sci_data[2]``), ns
     - +0.226
     - +0.229
   * - mean clock arrival, chip / partitions, slow, ns
     - 2.708 / 2.666
     - 2.745 / 2.737
   * - mean clock arrival, chip / partitions, fast, ns
     - 1.259 / 1.233
     - 1.279 / 1.275
   * - partition to chip, setup / hold, ns
     - 0.462 / 0.249
     - 0.275 / 0.258
   * - chip to partition, setup / hold, ns
     - 0.641 / 0.208
     - 0.508 / 0.178
   * - chip setup at registers / hold, sign-off, ns
     - +0.413 / +0.080
     - +0.287 / +0.081
   * - partition setup / hold, sign-off, ns
     - +0.151 / +0.050
     - +0.151 / +0.050
   * - chip cell area, um2
     - 223,612
     - 221,549
   * - chip power on the workload, mW
     - 62.1
     - 62.1
   * - chip IR drop (command), %
     - 0.346
     - 0.344
   * - chip clock edges at the typical corner, ps
     - 91
     - 103
   * - stricter antenna reading, chip GDS, gates over 200
     - 2 (211.0 at the chip, 228.7 in the partition)
     - 9, up to 441.4 (run full-7's GDS)

Antenna ratios by the stricter reading
--------------------------------------

The reading is the kit's ``antenna.drc`` with the three substitutions
given in the sign-off command's notes on closing, run by KLayout on the
chip's final GDS (about 16 minutes each). Run full-7's GDS, the same
layout as run full-10, has nine gates above 200:

.. code-block:: text

   441.4  u_pair0/hold2265, behind partition input mem_addr[4]
   424.9  hold2713 on sci_words[50]
   403.9  hold2220 on sci_words[56]
   272.9  _16364_/B_N on sci_words[114]
   270.4  _16963_/B_N on sci_words[127]
   228.7  lane_pair: inside u_int0_ram.u_macro, at its address pins
   217.7  hold2243 on sci_words[38]
   216.2  hold2711 on sci_words[102]
   200.7  fanout1234 on net1240

Six of them are chip gates on ``sci_words``, which the partitions drive.
There the router knew the partition's side of each net only from its
abstract, which has no antenna figures. The output load diodes of commit
c0aee55 put a diode beside each such gate, and all six are gone in run
full-9. The gate at 441.4 lies inside the partition, behind an input whose
diode stands on the chip's side of the pin, and the deck did not count
that diode for it. We did not trace the wiring between them. In run
full-9 the chip routes the net otherwise and the gate reads below 200,
but nothing in the flow makes sure of that, so it is listed. On run
full-9's GDS two gates remain above 200:

.. code-block:: text

   lane_pair  228.7  inside u_int0_ram.u_macro, at its address pins (both copies)
   kimbolton  211.0  inside u_code_store.u_code_ram.u_macro, at its address pins

Both are gates inside an SRAM, beside its address and BIST address pins.
The router's own check, which knows the macro only from its LEF (a gate
area of 0.20085 um2 and the partial metal areas of each pin), passes the
nets on the nearest pins of the partition's macro: 68.5 on ``A_ADDR[2]``
and 165.9 on ``A_BIST_ADDR[3]``, both below its repair margin. The deck
reads the macro's own wiring and gates from the GDS. We did not trace
which gate and which net the deck reports, nor which of the two readings
accounts for the difference. The gate at 228.7 stays above the 220 that
the notes allow, and is listed. Diodes at the SRAM address pins, or a
run-time copy of the SRAM LEFs whose figures give the deck's ratios, would
be the next attempts; neither was made here. The command's antenna check
and the kit's own deck pass at both levels in both runs.

What was not run
----------------

- ``signoff run --release`` at the chip, which cannot pass while the
  ``spi_miso`` row is pending.
- The stricter antenna reading of run full-10's GDS, whose layout is run
  full-7's.
- A scan shift simulation with chip mutant 8 on a netlist.
