Run full-21: release 2.3, a new layout of both levels
====================================================

Release 2.3 mends the two own checks that release 2.2's layout failed, the
read window and the stricter antenna reading, and lays both levels out
again. The RTL changes in ``ID`` alone, which reads 0x4B434D05.

How the run was made
--------------------

Run full-21 was made in one build folder, new and empty at its start, at
eight threads, by ``make signoff`` from a clone that was moved forward
four times. Each start reused the stages whose inputs had not changed,
since a stage runs again only when the content of one of its inputs
changes:

- 21:48 (UTC), commit 73b6f3f, from an empty build: the partition was built
  whole (``lane_pair_layout`` 4,454 s). Stopped at 23:03, during the chip's
  floorplan, once a trial chip layout in another folder (the same commit's
  chip with release 2.2's partition views) showed the scan-mode removal miss
  below.
- 23:03, commit c6c6982, which counts reset pins in scan-mode hold repair.
  That file is read by every level's global route, so the partition ran
  again from global routing. Stopped at 23:15 for the routed trim of the read
  request delay, which the same trial needed.
- 23:15, commit 2acd13f: the partition from global routing to its views
  (``lane_pair_layout`` 3,926 s, the same figures at every stage as the
  start at 73b6f3f), then the chip from its floorplan to GDS. Stopped at
  01:32 at the start of the chip's sign-off, once the final database read
  0.199 ns on a code SRAM read path (below).
- 01:32, commit 9736720, which splits long wires in the chip's ``fix``
  stage. Only the chip's ``fix`` and final stages ran again, and then every
  step of the sign-off and the own checks.

Between 2acd13f and 9736720 no layout input changed but the ``fix`` stage's
script. The partition's sign-off and the bench checks on bad RTL ran beside
the chip's layout in the last start. The record rows of
``runs/signoff.csv`` were run full-20's, and the chip's sign-off failed only
its record check, on the wire length (1.5173e6 um against 1.5792e6) and the
excepted endpoints (1,336 against 1,340). Those two rows were renewed by
``signoff run --only routing,exceptions --record`` on this run's final
database and committed (e65ef0d), and the chip's sign-off was run again at
that commit, on the same build, into a folder of its own.

.. code-block:: text

   PASS  lane_pair_layout (2 s)
   PASS  kimbolton_layout (5321 s)
   PASS  kimbolton_floorplan (5 s)
   PASS  kimbolton_floorplan_bad_input (0 s)
   PASS  lane_pair_signoff (0 s)
         SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   FAIL  kimbolton_signoff (2382 s), its verdict:
         SIGNOFF FAIL kimbolton (not signed off): 29 passed; failed: record; open: electrical; not applicable: frozen, rebuilt, faults
   PASS  scan_sim (57 s)
   PASS  reset_sim (22 s)
   PASS  flat_timing (96 s)
   PASS  macro_slack (44 s)
   PASS  read_window (29 s)
   PASS  targets (307 s)
   PASS  bist_faults (1044 s)
   PASS  bist_faults_synth (0 s)
   PASS  scan_sim_bad_input (89 s)
   PASS  reset_sim_bad_input (40 s)
   PASS  flat_timing_bad_input (96 s)
   PASS  macro_slack_bad_input (49 s)
   PASS  read_window_bad_input (34 s)
   PASS  targets_bad_input (11 s)
   PASS  targets_workload_bad_input (44 s)
   PASS  bist_faults_bad_input (0 s)
   PASS  bist_faults_test_mode_men_bad_input (0 s)
   PASS  bist_faults_test_mode_bist_men_bad_input (0 s)
   PASS  bist_faults_test_mode_port_b_bad_input (0 s)
   PASS  bist_faults_production_bad_input (0 s)
   PASS  bist_faults_production_dac_bad_input (0 s)
   PASS  bench_read_window_bad_input (0 s)
   PASS  bench_rx_reset_bad_input (0 s)
   PASS  antenna_strict (0 s)
   PASS  antenna_strict_bad_input (9 s)
   PASS  abstract_antenna (112 s)
   PASS  abstract_antenna_bad_input (94 s)
   PASS  abstract_antenna_plain_bad_input (3 s)
   PASS  handoff (348 s)
   PASS  handoff_bad_input (10 s)
   failed: kimbolton_signoff
   35 passed, 1 failed
   chip sign-off again at e65ef0d, with the renewed record rows:
   PASS  record       18 of 18 items passed
         SIGNOFF OPEN kimbolton (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

The read request
----------------

In run full-20 the request led ``clk`` at the synchronizer's first flop by
0.801 to 1.351 ns at the slow corner. After global routing the chip now
adds delay cells between the request flop and the first flop, and the
``fix`` stage sizes them again on the extracted chip:

.. code-block:: text

   global route, estimated wires
   read request: slow lead 0.418 to 1.066 ns          (no cell)
   read request: fast lead 0.227 to 0.527 ns
   read request: slow lead -0.021 to 0.665 ns         (trial: dlygate4sd2_1)
   read request: slow lead 0.075 to 0.747 ns          (trial: dlygate4sd1_1)
   read request: slow lead 0.196 to 0.883 ns          (trial: buf_1)
   read request: read_request_delay_0 is sg13g2_dlygate4sd1_1
   read request delay cells: 1 added, 1 in all, slow lead 0.075 to 0.747 ns
   fix stage, extracted wires
   read request trim: 1 cells, slow lead 0.352 to 0.963 ns
   read request: slow lead -0.041 to 0.601 ns         (trial: dlygate4sd3_1)
   read request: slow lead 0.259 to 0.883 ns          (trial: dlygate4sd2_1)
   read request: slow lead 0.479 to 1.085 ns          (trial: buf_1)
   read request trim: read_request_delay_0 becomes sg13g2_dlygate4sd2_1
   read request trim: slow lead 0.259 to 0.883 ns
   read request trim: fast lead 0.196 to 0.454 ns

The trial layout, made at commit 73b6f3f with release 2.2's partition views,
showed why the second step is needed: global routing placed one
``dlygate4sd1_1`` for slow leads of 0.071 to 0.746 ns, and its final
database read 0.372 to 0.993 ns, just inside the bound. A new master keeps
its nets' extracted wires, and on that trial the trim's reading (0.278 to
0.912 ns) equalled the read window check's on its final database (0.279 to
0.912 ns).

The SRAM antenna views
----------------------

On run full-20's chip, OpenROAD's antenna check read 171.9 on Metal3 behind
the science SRAM's ``A_BIST_ADDR[4]``, and the stricter reading found 245.2
at that pin's gate inside the SRAM: the diode 20 um out was joined to the
pin only on Metal4, and the LEF gives the macro's own ratio on Metal2 as
72.9 (ANTENNAMAXAREACAR), which OpenROAD leaves out. Over both levels of run
full-20, the router's ratio plus the macro's own reached 243.9 at that pin
and at most 186.7 at any partition SRAM pin. The floorplan now reads copies
of the SRAM LEFs with each input gate area scaled by ``(200 - C) / 200``
(``flow/lib/macro_antenna_lef.py``): 279 and 310 gate areas on 278 and 308
input pins. The partition's global route then put 16 diodes where run
full-20 put 16, with one net more jumpered (38 jumpers on 31 nets).

.. code-block:: text

   ANTENNA STRICT PASS .../build/lane_pair/6_final.gds: 0 gates over 200, worst 0.0, limit 220
     203.7  Ant.b_Metal2       (346.7,1144.115;346.7,1144.535;346.83,1144.535;346.83,1144.115)
     203.7  Ant.b_Metal2       (346.7,1142.15;346.7,1142.57;346.83,1142.57;346.83,1142.15)
     202.4  Ant.b_Metal2       (1654.9,671.51;1654.9,672.25;1655.03,672.25;1655.03,671.51)
     202.4  Ant.b_Metal2       (1655.785,669.78;1655.785,670.78;1655.915,670.78;1655.915,669.78)
   ANTENNA STRICT PASS .../build/kimbolton/6_final.gds: 4 gates over 200, worst 203.7, limit 220

The chip's global route put 269 diodes in its first repair where run full-20
put 228, and its detailed route 40 where run full-20 put 24. The four gates
between 200 and 220 are two gate pairs on Metal2, which were not traced; the
trial layout read the same 203.7 at the first pair.

Scan-mode removal at the core reset synchronizer
-------------------------------------------------

The trial layout's routed repair went round all five rounds with scan-mode
hold at -0.120 ns: the removal check from ``rst_n`` at
``u_core_reset_sync.stage_reg`` and ``released_reg``, whose ``RESET_B``
pins the repair did not count. A single-corner session on that trial's
routed database also showed the receiver's flops at up to -0.47 ns in scan
mode, which the routed repair's delay cells (118) mended, as they did in
run full-20. Reset pins now count, within their recovery slack in
operation, and in this run the routed repair ended with scan-mode hold at
+0.106 ns.

The code SRAM read path
-----------------------

The chip's routed repair ended at -0.101 ns with the flow's 0.3 ns SRAM
margin on ``code_bist_rdata[63]_reg/D``, which the sign-off's single-corner
timing of the final database read at +0.199 ns, under the 0.3 ns that SRAM
read paths keep. The code SRAM's ``A_DOUT[63]`` is at the east end of its
776 um pin edge, and the BIST capture register west of the SRAM: the path
ran through four buffers, with 0.903 ns on one 930 um wire behind a buf_16
driving 0.545 pF. The ``fix`` stage now puts a buffer halfway along any net
on a path under the setup target whose wire alone takes over 0.3 ns:

.. code-block:: text

   setup miss -0.101 ns at code_bist_rdata[63]_reg/D
   long wire 0.514 ns from wire1382/X to wire1380/A
   long wires split: 1
   end          setup wns   0.109 tns     0.00 (slow)  hold wns   0.083 (fast)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (run full-20)
     - release 2.3 (run full-21)
   * - chip setup, slow corner
     - +0.158 ns
     - +0.184 ns
   * - chip hold, fast corner
     - +0.093 ns
     - +0.083 ns
   * - chip scan mode: hold, removal (fast), setup (slow)
     - +0.117 ns, not recorded here, +13.81 ns
     - +0.106 ns, +0.201 ns, +16.80 ns
   * - partition setup and hold
     - +0.209 ns, +0.002 ns
     - +0.130 ns, +0.005 ns
   * - flat timing setup and hold
     - +0.082 ns, +0.043 ns
     - +0.035 ns, +0.029 ns
   * - macro slack (0.3 ns)
     - 0.435 ns
     - 0.380 ns (code SRAM read data)
   * - chip cell area, wire length
     - 228,990 um2, 1.579e6 um
     - 228,034 um2, 1.517e6 um
   * - chip synthesized cells at the top
     - 10,526
     - 10,407
   * - chip power on the workload
     - 63.0 mW
     - 62.9 mW
   * - IR drop, chip and partition
     - 0.400%, 0.103%
     - 0.370%, 0.103%
   * - stricter antenna reading, chip worst
     - **245.2** (2 gates over 220)
     - 203.7 (none over 220)
   * - read window lead
     - **0.422 to 1.351 ns**
     - 0.192 to 0.872 ns
   * - chip mutants, partition mutants
     - 27/30 and 19/20, 29/30 and 15/20
     - 27/30 and 19/20, 29/30 and 15/20

The read window check's figures:

.. code-block:: text

   slow  request leads by 0.248 to 0.872 ns
   typ   request leads by 0.207 to 0.597 ns
   fast  request leads by 0.192 to 0.450 ns
   READ WINDOW PASS the request leads clk by 0.192 to 0.872 ns at the first synchronizer flop

The chip's floorplan check reads 59.22% at placement, and the targets
script 61.2% of the core. The BIST fault bench catches 76 faults with its 1
listed miss on the final netlist. The chip's scan chains hold 1,216 flops
each. The chip's mutant survivors are a synchronizer output never reset,
``bist_check_q`` never reset, the frame writer clock gate's test enable
inverted, and in the control set ``element == 3'd0`` inverted in the BIST
controller's ``op_write``.

What was not run
----------------

- The figures of paths from ``scan_en`` alone (run full-20 read them with
  a session of its own) were not read out of this run; the sign-off's scan
  mode times them among the rest.
- The four chip gates between 200 and 220 in the stricter antenna reading
  were not traced.
- The mutant survivors above have no test of their own yet.
- The chip's route picture was drawn from the final database
  (``scripts/layout_image.tcl`` and ``scripts/layout_image.py`` on
  ``6_final.odb``) and copied to ``kimbolton_2.3_route.png``. No picture of
  the partition was drawn again.
- Only the record rows of the two figures that failed were renewed
  (``--only routing,exceptions --record``); the others stay run full-20's
  and lie within 2% of this run's.
- ``make signoff RELEASE=2.2``, ``2.1``, ``2.0`` and ``1.3`` were not run.
- CI ran on commit 33860b9 (13 of 13 steps in 1,499 s, beside this run's
  layout); the later commits change the ``fix`` stage, which no CI step
  runs, the record and documents.
