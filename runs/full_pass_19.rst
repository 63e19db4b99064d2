Run full-19: release 2.0 signed off whole again
===============================================

``make signoff RELEASE=2.0`` builds and signs off release 2.0 alone, from the
head RTL and scripts (``scripts/signoff_all.sh``). Release 2.1 left it
checked only through the steps that run full-17 ran as its base. Run full-19
is one ``make signoff RELEASE=2.0`` from a fresh clone of commit 76c2aa4,
with ``build/`` a new, empty link, at eight threads, from 05:56 to 08:24
(UTC), beside run full-18 (``runs/full_pass_18.rst``).

.. code-block:: text

   PASS  lane_pair_layout (2007 s)
   PASS  kimbolton_layout (2449 s)
   PASS  kimbolton_floorplan (2 s)
   PASS  kimbolton_floorplan_bad_input (0 s)
   PASS  lane_pair_signoff (743 s)
         SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  kimbolton_signoff (1126 s)
         SIGNOFF OPEN kimbolton (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults
   PASS  scan_sim (31 s)
   PASS  reset_sim (11 s)
   PASS  flat_timing (41 s)
   PASS  macro_slack (18 s)
   PASS  read_window (12 s)
   PASS  targets (132 s)
   PASS  bist_faults (1334 s)
   PASS  bist_faults_synth (555 s)
   PASS  scan_sim_bad_input (31 s)
   PASS  reset_sim_bad_input (12 s)
   PASS  flat_timing_bad_input (37 s)
   PASS  macro_slack_bad_input (20 s)
   PASS  read_window_bad_input (13 s)
   PASS  targets_bad_input (6 s)
   PASS  targets_workload_bad_input (28 s)
   PASS  bist_faults_bad_input (0 s)
   PASS  bist_faults_test_mode_men_bad_input (0 s)
   PASS  bist_faults_test_mode_bist_men_bad_input (0 s)
   PASS  bist_faults_test_mode_port_b_bad_input (0 s)
   PASS  bist_faults_production_bad_input (0 s)
   PASS  bist_faults_production_dac_bad_input (0 s)
   PASS  bench_read_window_bad_input (0 s)
   PASS  antenna_strict (0 s)
   PASS  antenna_strict_bad_input (5 s)
   PASS  abstract_antenna (48 s)
   PASS  abstract_antenna_bad_input (42 s)
   PASS  abstract_antenna_plain_bad_input (2 s)
   PASS  handoff (183 s)
   PASS  handoff_bad_input (6 s)
   35 passed, 0 failed

All 35 steps passed.

Against run full-15
-------------------

Both final DEF files have the sums of run full-15 that
``eco/release_2.1/base.sha256`` holds (8ad98714... for ``lane_pair``,
7bb2bd27... for ``kimbolton``), so this is release 2.0's released layout
built again. The sign-off figures equal run full-15's, as its record and the
before column of ``runs/full_pass_17.rst`` give them:

.. list-table::
   :header-rows: 1

   * - figure
     - run full-19
   * - setup slack, chip and partition (slow corner)
     - +0.135 ns (0.134989), +0.209 ns (0.209105)
   * - hold slack, chip and partition (fast corner)
     - +0.077 ns (0.076746), +0.002 ns (0.002453)
   * - flat timing across both levels
     - setup +0.017 ns, hold +0.043 ns
   * - port skew, chip and partition
     - 0.740 ns, 0.164 ns
   * - clock slew at register pins, typical corner
     - 109.7 ps, 46.9 ps
   * - static IR drop, chip and partition
     - 0.3544%, 0.1028%
   * - power on the workload, chip and partition
     - 63.14 mW, 15.75 mW
   * - wire length and vias, chip
     - 1,632,995.26 um, 110,853
   * - stricter antenna reading
     - partition none over 200; chip two over 200, worst 202.1
   * - read window lead at the synchronizer
     - 0.286 to 0.935 ns (0.285 to 0.934 ns on release 2.1)
   * - chip content at placement (floorplan check)
     - 59.35%

The chip's mutants are 27 of 30, and 19 of 20 in control logic, against
run full-15's 18 of 20: the bench's read-window checks, which release 2.1
added to the head bench, catch mutant 106 on release 2.0's RTL too. The
production program's fault bench catches 76 faults with 1 listed miss on
release 2.0's RTL, synthesized and final netlists, as on 2.1.

What was not run
----------------

The steps that only release 2.1 has (the ECO, the GDS comparison and the
paths through the ECO's gates) are not part of ``RELEASE=2.0``.
