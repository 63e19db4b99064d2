Run full-20: release 2.2, a new layout of both levels
====================================================

Release 2.2 mends two faults of releases 2.0 and 2.1, the receiver's
framing after a reset and the untimed ``scan_en`` in scan test, and lays
both levels out again from the RTL. ``ID`` reads 0x4B434D04.

How the run was made
--------------------

Run full-20 was made in one build folder, ``build/`` a new, empty link, at
eight threads, in three parts, each of which reused what the one before had
built, since a stage runs again only when the content of one of its inputs
changes:

- ``make lane_pair-gds lane_pair-views kimbolton-gds`` from a fresh clone of
  commit 4fe5c9a, from 15:29 (UTC). The partition was built whole. Its final
  DEF has the same SHA-256 as run full-18's (8ad98714...), because none of
  its layout inputs changed but the scan-mode text of its constraints.
- ``make signoff`` at commit cea5e6d from 17:02, stopped at 17:50 once the
  chip's final database showed a setup miss of -0.11 ns (below). Its
  partition sign-off had failed only the record check, on the timed
  endpoints that ``scan_en`` adds.
- The chip's new ``fix`` stage and its final stage at commit dfdfd4d
  (``make kimbolton-gds``, 17:53 to 18:59), then ``make signoff`` at commit
  9c97c31 from 18:59, which reused every layout stage (``kimbolton_layout``
  took 7 s) and ran every step.

Between 4fe5c9a and 9c97c31 no layout input changed but those of the chip's
new ``fix`` stage and its final stage, which read it. The record rows of
``runs/signoff.csv`` were written by ``signoff run --record`` on the
partition's final database (``--only timing``) and on the chip's
(``--only size,placement,routing,power`` and the timing checks) before the
last ``make signoff``.

.. code-block:: text

   PASS  lane_pair_layout (2 s)
   PASS  kimbolton_layout (7 s)
   PASS  kimbolton_floorplan (7 s)
   PASS  kimbolton_floorplan_bad_input (0 s)
   PASS  lane_pair_signoff (1129 s)
         SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  kimbolton_signoff (2178 s)
         SIGNOFF OPEN kimbolton (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults
   PASS  scan_sim (48 s)
   PASS  reset_sim (23 s)
   PASS  flat_timing (98 s)
   PASS  macro_slack (31 s)
   FAIL  read_window (21 s), last lines of build/signoff/all/read_window.log:
   PASS  targets (244 s)
   PASS  bist_faults (0 s)
   PASS  bist_faults_synth (0 s)
   PASS  scan_sim_bad_input (49 s)
   PASS  reset_sim_bad_input (23 s)
   PASS  flat_timing_bad_input (63 s)
   PASS  macro_slack_bad_input (36 s)
   PASS  read_window_bad_input (24 s)
   PASS  targets_bad_input (10 s)
   PASS  targets_workload_bad_input (39 s)
   ...   (steps still running when this record was written, at 20:40)
   PASS  bist_faults_bad_input, bist_faults_test_mode_men_bad_input,
         bist_faults_test_mode_bist_men_bad_input, bist_faults_test_mode_port_b_bad_input,
         bist_faults_production_bad_input, bist_faults_production_dac_bad_input
         (each failed on its bad input as it must; saved, not yet shown as steps)
   ...   bench_read_window_bad_input, bench_rx_reset_bad_input: running
   FAIL  antenna_strict (its background run: 2 gates over 220, worst 245.2 at the chip)
         antenna_strict_bad_input, abstract_antenna and its two bad inputs, handoff and
         its bad input: not reached

The receiver
------------

``rtl/adc_rx.sv`` reset ``sample_fco`` to 0 and ``previous_fco`` to 1. At
the first ``adc_dco`` edge after a release, ``previous_fco`` took that 0
while ``sample_fco`` took the first sample, so a first sample with
``adc_fco = 1`` started a word. With a gap after the word in flight, that
word reached the FIFO and the dwell counted it as ``x_0``. ``sample_fco``
now resets to 1.

The bench's run ``test=resets +sweep`` releases ``rx_reset`` at the sample
before a word and at each of its eight samples, with four samples of
``adc_fco = 0`` after it and three words back to back, and compares that
dwell's DAC words with the bench's model, which frames only words whose
``adc_fco`` rise the receiver saw. On the old reset value
(``make bench-rx-reset-framing-mutant``, a step of this run) it fails at
samples 0 to 3, each with four column lines such as:

.. code-block:: text

   ERROR 4132726.320 ns: dwell 2222: DAC words differ from the model after the receiver release at sample 0 of a word
   dwell 2222 (row 33) DAC word of column 0: 0x7eb8, expected 0x7edf
   BENCH SIM FAIL runs test=resets,sweep on the RTL changed by tests/cases/adc_rx_fco_reset_low.sed

The same run passes on the fixed RTL with 17,418 checks and no error. The
chip synthesizes to 10,526 cells at the top (10,461 in run full-15's
record), and the sign-off's ``equiv`` and ``rtl`` checks prove the final
netlist against it.

Scan enable
-----------

``constraints/kimbolton_scan.sdc`` and the scan mode of
``constraints/lane_pair.sdc`` held ``scan_en`` at 1, so no path started at
the pin. Both now leave it free in scan test, and the partition port takes
the scan budget of every other partition input (0 to 20 ns). The
partition's views are written with the pin's case value lifted, so that the
chip times its arcs (hold -0.092 ns and setup 1.915 ns at the fast corner,
none before). On the same routed partition:

.. list-table::
   :header-rows: 1

   * - partition, scan mode
     - before
     - after
   * - timed endpoints (all modes)
     - 12,147
     - 13,794
   * - exceptions
     - 4
     - 3
   * - paths from ``scan_en``
     - none
     - 1,647 endpoints a corner
   * - hold from ``scan_en`` (fast)
     - not timed
     - +0.558 ns (``int1_read_data[62]_reg/SCE``)
   * - setup from ``scan_en`` (slow)
     - not timed
     - +11.646 ns (the even lane's clock gate)

At the chip the tree reached the first scan enables before the clock, and
a trial global route with the partition's placement views read -2.17 ns.
The flow puts delay cells between the pad and the tree, one a round, until
hold from the pin keeps 0.2 ns after global routing and 0.1 ns in the
routed repair:

.. code-block:: text

   scan enable: hold -1.357 ns at the fast corner
   ...
   scan enable: hold 0.290 ns at the fast corner
   scan enable delay cells: 7 added, 7 in all
   scan enable: hold 0.878 ns at the fast corner        (routed repair, extracted)
   scan enable delay cells: 0 added, 7 in all

The chip's sign-off times 1,577 endpoints from ``scan_en`` a corner: hold
+0.876 ns at the fast corner (``u_frame_writer.a_din[0]_reg/SCE``), setup
+15.363 ns at the slow corner (``u_pair1/scan_en``). The chip's timed
endpoints went from 15,561 to 17,138, and its exceptions from 24 to 23.

The setup fix stage
-------------------

The chip's routed repair ended at -0.112 ns on ``bist_result[0]_reg/D``
(slow corner, operation), a BIST compare path behind an a22oi and two nand4
gates with 0.7 to 1.7 ns edges on long wires. The kit has those gates in one
size, and repair could not buffer their nets (RSZ-0075). A session of our
own with the slow corner alone read the same -0.11 ns. The new ``fix``
stage buffers each driver with an edge over 0.5 ns on a path under the
chip's setup target:

.. code-block:: text

   setup miss -0.112 ns at bist_result[0]_reg/D
   buffered _17670_/Y (sg13g2_nand4_1) onto net _03329_
   buffered _17715_/Y (sg13g2_nand4_1) onto net _03374_
   buffered _17671_/Y (sg13g2_a22oi_1) onto net _03330_
   buffered _17716_/Y (sg13g2_nand3_1) onto net _03375_
   end          setup wns   0.162 tns     0.00 (slow)  hold wns   0.093 (fast)

Figures
-------

Both sign-off verdicts of the last ``make signoff``:

.. code-block:: text

   SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF OPEN kimbolton (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run full-18)
     - release 2.2 (run full-20)
   * - chip setup, slow corner
     - +0.135 ns
     - +0.158 ns
   * - chip hold, fast corner
     - +0.077 ns
     - +0.093 ns
   * - partition setup and hold
     - +0.209 ns, +0.002 ns
     - +0.209 ns, +0.002 ns
   * - flat timing setup and hold
     - +0.017 ns, +0.043 ns
     - +0.082 ns, +0.043 ns
   * - scan mode at the chip, setup and hold
     - not recorded here
     - +13.81 ns, +0.117 ns
   * - macro slack (0.3 ns)
     - 0.413 ns
     - 0.435 ns
   * - chip cell area, wire length
     - 232,666 um2, 1.633e6 um
     - 228,990 um2, 1.579e6 um
   * - chip power on the workload
     - 63.1 mW
     - 63.0 mW
   * - IR drop, chip and partition
     - 0.3545%, 0.103%
     - 0.400%, 0.103%
   * - stricter antenna reading, chip worst
     - 202.1
     - **245.2** (2 gates over 220)
   * - read window lead
     - 0.285 to 0.934 ns
     - **0.422 to 1.351 ns**
   * - chip mutants, partition mutants
     - 27/30 and 19/20, 29/30 and 15/20
     - 27/30 and 19/20, 29/30 and 15/20

The chip's floorplan check reads 59.36% at placement. The BIST fault bench
catches 76 faults with its 1 listed miss on the RTL, the synthesized and the
final netlists. The chip's scan chains hold 1,216 flops each.

Two own checks fail on the new layout:

.. code-block:: text

   slow  clk at the first flop 2.557 to 2.883 ns, request 1.532 to 1.756 ns, request leads by 0.801 to 1.351 ns
   READ WINDOW FAIL slow: the request can lead clk by 1.351 ns, 1.0 ns allowed
   2 gates over 220, 0 unread items, worst 245.2
   ANTENNA STRICT FAIL .../build/kimbolton/6_final.gds

The request reaches the synchronizer 0.6 ns earlier than on release 2.1,
while ``clk`` there is 0.15 ns earlier. The bench's reads still hold, since
it places edge 8 a quarter cycle (1.82 ns) from ``clk``, but the
specification's 1 ns does not. The two antenna gates were not traced.
Neither was mended in this run.

What was not run
----------------

- The mutant survivor at the frame writer's clock gate (its test enable
  inverted) has no test of its own yet.
- The chip's route picture was drawn from the ``fix`` stage's database
  (``make runs/kimbolton_route.png ROUTED_STAGE=5_3_fix``) and copied to
  ``kimbolton_2.2_route.png``. No picture of the partition was drawn again,
  since its DEF equals run full-18's.
- ``make signoff RELEASE=2.1``, ``RELEASE=2.0`` and ``RELEASE=1.3`` were not
  run with the new ``scripts/release_tree.sh``; its checks of the commit,
  the RTL sums and the configurations were run with a stand-in ``make``.
- The last ``make signoff`` had not ended when this record was written:
  its two bench bad inputs were running, and the steps after them were not
  reached. ``make abstract-antenna`` and ``make handoff`` were run apart on
  the same build at 20:34 (commit dfdfd4d's scripts): ``ABSTRACT ANTENNA
  PASS 145 nets into partition inputs judged with the abstract's figures``
  and ``HANDOFF PASS 22 read-back checks``. Their bad inputs were not run.
  The bench on the receiver's old reset value was seen to fail once at
  16:00 on commit 0aaa526's bench (``BENCH SIM FAIL runs test=resets,sweep``).
- CI ran on commit a440c3c (13 of 13 steps in 1,661 s, beside this run's
  layout), not on 9c97c31.
