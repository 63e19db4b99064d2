Fourth full pass, antenna probe and BIST fault classes
=====================================================

Run full-4
----------

Run full-4 is one ``make signoff`` from a fresh clone of commit fede6d3,
with ``build/`` a new, empty link, at eight threads. The flow, the RTL and
the constraints are those of run full-3 (commit 31d7c12); the commits
between change the targets script, documents and records. It started at
03:11 and ended at 05:33 (UTC), 2 h 22 min in all. Every step passed:

.. code-block:: text

   PASS  lane_pair_layout (2148 s)
   PASS  kimbolton_layout (2990 s)
   PASS  lane_pair_signoff (672 s)
         SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  kimbolton_signoff (1293 s)
         SIGNOFF OPEN kimbolton (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults
   PASS  scan_sim (37 s), reset_sim (15 s), flat_timing (48 s), macro_slack (24 s)
   PASS  targets (151 s), bist_faults (720 s)
   PASS  each own check on its bad input, handoff (134 s), handoff_bad_input
   19 passed, 0 failed

The step ``kimbolton_signoff`` counts as passed because the command's only
open item is the pending ``spi_miso`` row; the chip is not signed off. The
figures equal run full-3's to the last digit, and the record check passes
on them (18 of 18 items):

.. code-block:: text

   lane_pair  setup_slack_ns=0.073848 hold_slack_ns=0.048398 cell_area_um2=2.5942e+05 power_mw=15.538
   kimbolton  setup_slack_ns=0.0617 hold_slack_ns=0.037292 cell_area_um2=2.1989e+05 power_mw=62.099
              excepted_endpoints=1336 timed_endpoints=15862
   electrical capacitance/func/slow_1p08V_125C: u_pad_spi_miso.u_cell/pad 1.035e+04 fF (at most 1e+04)  pending

The own checks gave the same figures as in full-3: flat timing +0.005 ns
setup (slow) and +0.011 ns hold (scan, fast); macro slack 0.488 ns; the IR
drop sum on the workload 0.290% (VDD) at ``u_pair0``; the BIST fault check
with its 19 cases on RTL and the final netlists; 22 hand-off read-backs.

Antenna ratios by the stricter deck
-----------------------------------

The command's antenna check and the kit's deck pass both levels. The kit's
deck counts a gate as protected once any driver joins its net, even where
only a higher metal makes the join, so a gate can take charge from the
lower metals before its driver is connected. We ran a stricter reading of
the kit's deck, in which a diode protects a gate only where it shares the
gate's metal at that level (the deck edited at run time in ``/tmp``, not
kept), on the merged GDS of both levels of run full-3:

.. code-block:: text

   lane_pair   no marker                                      2 min 52 s
   kimbolton   3 nets, cumulative ratio against 200:          9 min 16 s
               200.5  net1104 into fanout1104/A
               200.6  net2377 into hold2205/A
               213.9  lane_rdata1[9], from u_pair1/mem_rdata[9] into _13291_/A2

The third net is driven from inside a partition. Its driver joins it only
on the upper metals, and the chip's flow put diodes only on the nets into
the partitions. The chip's ECO script now also puts a diode beside every
gate that a partition output drives (382 diodes).

Trial D2
--------

Trial D2 rebuilt the chip from its clock tree database of run full-3 with
the diodes, at four threads, on the partition of full-3. The flow's figures
after each stage, and the command's (``--only`` the layout, timing, decks
and logic checks):

.. list-table::
   :header-rows: 1

   * - figure
     - full-3
     - trial D2
   * - global route WNS (flow, both corners)
     - -0.351 ns
     - +0.042 ns
   * - after the ECO, setup / hold (flow)
     - +0.293 / +0.039 ns
     - +0.330 / +0.026 ns
   * - chip setup, slow (command)
     - +0.062 ns
     - +0.069 ns
   * - chip hold, fast (command)
     - +0.037 ns
     - +0.024 ns
   * - cell area
     - 219,889 um2
     - 220,426 um2
   * - stricter antenna deck
     - 3 nets, up to 213.9
     - 1 net at 201.9
   * - BIST fault check, final netlists (new bench, below)
     - -
     - pass

Structure, crossings, antenna, placement, grid, parasitics, slack, corners,
routing, clocks, power, macros, ir, rtl and equiv passed. The first DRC and
LVS of the trial failed: its output folder held no partition run, so the
command checked inside the partitions and stopped on 2,576 Metal2 spacing
and 6,144 off-grid pin markers in the kit's SRAM cells there. With the
partition's run of full-3 beside it, both passed (``--only drc,lvs``). The
net left at 201.9 is a top-level net, within the ratio of 220 that the
stricter reading allows.

BIST fault classes
------------------

The fault bench planted only stuck read-data bits. It now also plants an
address bit stuck at 0 and a data bit stuck at 1 on every macro port, in
two places:

- on the BIST address and data pins (``A_BIST_ADDR``, ``A_BIST_DIN``,
  ``B_BIST_ADDR``, ``B_BIST_DIN``), which the March C- controller drives:
  18 cases, each flagging exactly its macro, on RTL and on trial D2's final
  netlists;
- on the functional pins (``A_ADDR``, ``A_DIN``, ``B_ADDR``): 17 cases, all
  missed. While ``A_BIST_EN`` is high the macro takes address and data from
  its BIST pins, so these faults never reach the array during BIST, and
  scan does not observe the macro's inputs either. The cases stay in the
  bench as listed misses (``tb/bist_fault_misses.txt``). The check fails
  if one of them is caught or if an unlisted case is missed, and it failed
  on a list with one line taken out.

.. code-block:: text

   BIST FAULTS PASS rtl: 36 faults caught, 17 listed misses (functional address and data pins), fault-free case clean, 14 runs, no macro pin failure
   BIST FAULTS PASS netlist: 36 faults caught, 17 listed misses (functional address and data pins), fault-free case clean, 14 runs, no macro pin failure

The netlist line is from trial D2's final netlists. Coupling faults are not
planted.

Clock arrival at the partitions
-------------------------------

Run full-3 recorded that the chip's main tree has leaves up to 1 ns after
its mean. Read again in run full-4: at the slow corner the chip's own
registers are clocked 2.08 to 2.66 ns after the ``clk`` pin (mean 2.28 ns).
The chip reaches each partition's clock pin at 1.14 ns, 0.58 ns after the
root buffer and the earliest point of the tree, and the partition's own
tree adds 1.90 to 2.37 ns. Inside the partition the clock port feeds the
early SRAM taps directly and the register tree through two buffer stages of
0.78 ns at the slow corner (``delaybuf_0_clk`` and ``clkbuf_regs_0_clk``). The partitions' registers are therefore clocked at 3.04 to
3.52 ns, up to 1.24 ns after the chip's mean. Flat timing times every path
across the boundary with these arrivals and passes. A delay at the root of
the chip's register tree would bring the two together; it was not tried.
