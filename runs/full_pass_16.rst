Run full-16: release 1.3 built whole again
==========================================

Release 2.0 checked ``make signoff RELEASE=1.3`` only up to its start. Run
full-16 is one whole ``make signoff RELEASE=1.3`` from a fresh clone of
commit 5eb9423, with ``build/`` a new, empty link, at eight threads, from
00:31 to 02:57 (UTC). ``scripts/release_tree.sh`` extracted commit 45083b6
into ``build/release_1.3/tree``, found its 28 RTL files equal to
``eco/release_1.3/rtl.sha256`` and its two sign-off configurations equal to
those in ``eco/release_1.3``, and ran that commit's own ``make signoff``,
which builds release 1.2 in ``build/base`` and applies the ECO of release
1.3.

.. code-block:: text

   release 1.3: commit 45083b6aa37b129ce8b6dc539a7d82a308c1a007, 28 RTL files match, sign-off configuration as in eco/release_1.3
   PASS  lane_pair_layout (1669 s)
   PASS  kimbolton_layout (2705 s)
   PASS  base_check (1 s)
   PASS  base_check_bad_input (2 s)
   PASS  lane_pair_signoff (957 s)
         SIGNOFF PASS lane_pair: 29 passed; not applicable: lock, rebuilt, levels, goals, faults
   PASS  kimbolton_signoff (1212 s)
         SIGNOFF OPEN kimbolton (not signed off): 30 passed; open: electrical; not applicable: lock, rebuilt, faults
   PASS  scan_sim, reset_sim, flat_timing, macro_slack, targets
   PASS  bist_faults (691 s)
         BIST FAULTS PASS rtl: 36 faults caught, 17 listed misses (functional address and data pins), ...
   PASS  bist_faults_synth (312 s)
   PASS  every own check on its bad input
   PASS  antenna_strict (0 s)
   PASS  antenna_strict_bad_input (164 s)
   PASS  handoff (159 s)
   PASS  handoff_bad_input (4 s)
   25 passed, 0 failed

The lock reads N/A at both levels, since the extracted tree has no lock
beside it. Run full-12 ran at the checkout's root, where the lock lay. The
chip is open only on the ``spi_miso`` row, as in run full-12.

Against run full-12
-------------------

Every figure that run full-12 recorded comes out the same. The final DEF
files of run full-12 were not kept, so the layouts were compared by their
figures alone.

.. list-table::
   :header-rows: 1

   * - figure
     - run full-12
     - run full-16
   * - partition setup / hold, ns
     - +0.199 / +0.050
     - +0.199 / +0.050
   * - chip setup at the ports (``sci_data[2]``) / hold, ns
     - +0.226 / +0.076
     - +0.226 / +0.076
   * - flat setup / hold, ns
     - +0.119 / +0.032
     - +0.119 / +0.032
   * - worst SRAM path (0.3 ns margin), ns
     - 0.374 (science SRAM read)
     - 0.374 (science SRAM read, ``sci_bist_rdata_a[21]_reg``)
   * - worst SRAM input, ns
     - 3.044
     - 3.044 (code SRAM ``A_BIST_WEN``)
   * - chip clock slew at the typical corner, ps
     - 96
     - 96 (95.7)
   * - cell area, partition / chip, um2
     - 260,196 / 225,016
     - 260,196 / 225,016
   * - power on the workload, partition / chip, mW
     - 15.5 / 62.1
     - 15.5 / 62.1
   * - static IR drop, partition / chip
     - 0.091% / 0.347%
     - 0.091% / 0.347%
   * - mutants, partition / chip (all, control)
     - 29 of 30, 15 of 20 / 27 of 30, 18 of 20
     - 29 of 30, 15 of 20 / 27 of 30, 18 of 20
   * - BIST fault check
     - 36 caught, 17 listed misses
     - 36 caught, 17 listed misses

The chip's reset recovery, which run full-12 did not list, is +1.262 ns at
the slow corner (``rst_n`` to ``request_data[4]_reg``), and its wire length
is 1,480,433 um.

Stricter antenna reading
------------------------

Release 1.3's ``signoff_all.sh`` still writes the ``antenna_strict`` step's
output over the background run's log (fixed in commit bb0b719 of release
2.0), so its PASS rests on the exit status alone and its log shows the bad
input's run on the base partition (228.7). As after run full-12, the head's
script was run again on its own on run full-16's GDS files:

.. code-block:: text

   ANTENNA STRICT PASS build/release_1.3/build/lane_pair/6_final.gds: 0 gates over 200, worst 0.0, limit 220
   ANTENNA STRICT PASS build/release_1.3/build/kimbolton/6_final.gds: 2 gates over 200, worst 211.0, limit 220

Both equal run full-12's reading.
