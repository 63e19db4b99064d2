Run full-18: release 2.1 again, with the chip's floorplan check counting cells
=============================================================================

Run full-17, the first release run of release 2.1, failed one step: the
chip's floorplan check read 70.73% utilization at placement against its
bound of 70% (``runs/full_pass_17.rst``). Run full-18 is one ``make
signoff`` from a fresh clone of commit 76c2aa4, with ``build/`` a new, empty
link, at eight threads, from 05:34 to 08:12 (UTC), its first 20 minutes
beside CI on commit dbc6121 and from 05:56 on beside run full-19
(``runs/full_pass_19.rst``). It differs from run full-17's commit e69d7a4 in
three ways, none of which reaches a layout stage:

- The chip's floorplan check counts each partition copy as the cells and
  SRAMs of the database its views come from (commit dbc6121, below).
- A read window check joins the own checks, with its bad input (commit
  76c2aa4, below).
- The two bad inputs that run full-17 ran separately (the production
  program with its DAC compare cut, and the bench on RTL that reloads the
  read data every cycle) are steps of the run.

.. code-block:: text

   PASS  lane_pair_layout (2075 s)
   PASS  kimbolton_layout (2501 s)
   PASS  kimbolton_floorplan (2 s)
   PASS  kimbolton_floorplan_bad_input (0 s)
   PASS  eco_base_check (0 s)
   PASS  eco_base_check_bad_input (0 s)
   PASS  eco_tree (0 s)
   PASS  eco_synth (6 s)
   PASS  eco_layout (86 s)
   PASS  eco_gds (506 s)
   PASS  gds_compare (11 s)
   PASS  gds_compare_bad_input (16 s)
   PASS  eco_paths (25 s)
   PASS  lock_lane_pair (1 s)
         SIGNOFF PARTIAL lane_pair (not signed off): 1 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   PASS  lock_kimbolton (1 s)
         SIGNOFF PARTIAL kimbolton (not signed off): 1 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   PASS  lane_pair_signoff (497 s)
         SIGNOFF PASS lane_pair: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   PASS  kimbolton_signoff (1345 s)
         SIGNOFF OPEN kimbolton (not signed off): 30 passed; open: electrical; not applicable: lock, rebuilt, faults
   PASS  scan_sim (29 s)
   PASS  reset_sim (11 s)
   PASS  flat_timing (49 s)
   PASS  macro_slack (21 s)
   PASS  read_window (12 s)
   PASS  targets (132 s)
   PASS  bist_faults (1233 s)
   PASS  bist_faults_synth (551 s)
   PASS  scan_sim_bad_input (29 s)
   PASS  reset_sim_bad_input (13 s)
   PASS  flat_timing_bad_input (38 s)
   PASS  macro_slack_bad_input (20 s)
   PASS  read_window_bad_input (11 s)
   PASS  targets_bad_input (3 s)
   PASS  targets_workload_bad_input (20 s)
   PASS  bist_faults_bad_input (0 s)
   PASS  bist_faults_test_mode_men_bad_input (0 s)
   PASS  bist_faults_test_mode_bist_men_bad_input (0 s)
   PASS  bist_faults_test_mode_port_b_bad_input (0 s)
   PASS  bist_faults_production_bad_input (0 s)
   PASS  bist_faults_production_dac_bad_input (0 s)
   PASS  bench_read_window_bad_input (0 s)
   PASS  antenna_strict (0 s)
   PASS  antenna_strict_bad_input (5 s)
   PASS  handoff (201 s)
   PASS  handoff_bad_input (5 s)
   43 passed, 0 failed

All 43 steps passed.

The floorplan check
-------------------

The flow record (``build/flow_runs.txt``) counts a partition copy at the
area that its timing view gives. ``write_timing_model`` sums every instance
of the partition there, fill cells too, and the view written from the
routed partition carries 110,263 um2 of fill (31,894 cells) beside its
254,992 um2 of row cells and 151,467 um2 of SRAMs: 516,793 um2, where its
cells and SRAMs are 406,459 um2. The chip's own fill never counts, and CI
placed the chip on the partition's placement views, which have no fill.
The check now takes the partition's structure figures, written by
``scripts/targets_structure.tcl`` from the database its views come from, as
the targets check does:

.. code-block:: text

   floorplan check: kimbolton content 59.35% (1151174 um2 of cells and SRAMs, 2 partition copies at 406460 um2 each); the flow record's utilisation 70.73% counts the partition views' area
   floorplan check: kimbolton place: all targets met

Its bad input counts the partition's fill as cells and fails:

.. code-block:: text

   floorplan check: kimbolton content 70.72% (1371700 um2 of cells and SRAMs, 2 partition copies at 516722 um2 each); the flow record's utilisation 70.73% counts the partition views' area
   FAIL content 70.72% outside 45 to 70% at place

The window (45 to 61% at the floorplan, 45 to 70% at placement) and the
floorplan are unchanged. On run full-17's build the same check read 58.23%
at the floorplan and 59.30% after global placement.

The read window check
---------------------

The interface specification's read window holds while the SPI read request
reaches the synchronizer's first flop no later than ``clk`` and less than
1 ns before it. ``make read-window`` measures both arrivals on the chip's
final database, one session a corner in the functional mode, and judges
them:

.. code-block:: text

   slow  clk at the first flop 2.710 to 3.053 ns, request 2.119 to 2.425 ns, request leads by 0.285 to 0.934 ns
   typ   clk at the first flop 1.813 to 2.038 ns, request 1.333 to 1.521 ns, request leads by 0.292 to 0.705 ns
   fast  clk at the first flop 1.288 to 1.444 ns, request 0.881 to 0.999 ns, request leads by 0.288 to 0.563 ns
   READ WINDOW PASS the request leads clk by 0.285 to 0.934 ns at the first synchronizer flop

Its bad input puts 2 pF on the request flop's output
(``tests/cases/read_window_late_request.tcl``):

.. code-block:: text

   READ WINDOW FAIL slow: the request can reach the first flop 10.852 ns after clk
   READ WINDOW FAIL typ: the request can reach the first flop 6.448 ns after clk
   READ WINDOW FAIL fast: the request can reach the first flop 3.828 ns after clk

The specification gave 0.3 to 0.9 ns from timing sessions on run full-15's
database; it now cites this check.

Release 2.0 rebuilt and the ECO
-------------------------------

Both final DEF files of release 2.0 match run full-15's sums again, and the
ECO took the same path as in run full-17 (``spare_11``'s mux passed over
for a short at its output, its inverter and NOR gate routed on the second
attempt, 5 nets, 623 um):

.. code-block:: text

   ECO BASE PASS 2 final DEF files match eco/release_2.1/base.sha256
   ECO: spare_11:mux left routing violations, passed over
   ECO: cells used: spare_11_inv_2 spare_11_nor2_2
   ECO: spare_11:inv_nor routed on attempt 2
   GDS COMPARE PASS 40 layers, 823574 shapes and 244916 placements in 293 cells compared, layers excluded: Metal1 Via1 Metal2 Via2 Metal3 (10 s)

The 2.1 chip's final DEF has the same SHA-256 as run full-17's (ee7d7d0e...),
and so has the partition's (8ad98714...).
The layout pictures of release 2.1 (``runs/kimbolton_2.1_route.png``, its
small copy, and the close view of the five nets,
``runs/kimbolton_2.1_eco.png``) were drawn by ``make eco-images`` from run
full-17's final database, and were not drawn again from this run's, whose
DEF is the same.

Figures
-------

Every figure of both sign-off reports equals run full-17's but the RTL
simulation time, so the before-and-after table of ``runs/full_pass_17.rst``
stands for this run too:

.. code-block:: text

   SIGNOFF PASS lane_pair: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF OPEN kimbolton (not signed off): 30 passed; open: electrical; not applicable: lock, rebuilt, faults

- Setup +0.135 ns at the chip, +0.209 ns in the partition; hold +0.077 ns
  and +0.002 ns; flat timing +0.017 ns setup and +0.043 ns hold; macro slack
  0.413 ns.
- Paths through the ECO's gates: setup +1.890 ns (func and bist, slow),
  hold +0.448 ns (scan, fast).
- IR drop 0.3545% at the chip, 0.103% in the partition; summed at a
  partition copy 0.309% (VDD) and 0.250% (VSS). Power 63.1 mW and 15.7 mW.
- BIST fault bench: 76 faults caught, 1 listed miss, on the RTL, the
  synthesized and the final netlists; each of its six bad inputs fails.
- Stricter antenna reading: partition none over 200, chip two gates over
  200, worst 202.1.
- Hand-off: 22 read-back checks pass.

What was not run
----------------

The 2.1 configuration's mutants and coverage ran inside the chip's sign-off
command as in every release run. ``make signoff RELEASE=1.3`` was not run
again: run full-16 built it whole. ``make signoff RELEASE=2.0`` was run whole
beside this run, as run full-19.
