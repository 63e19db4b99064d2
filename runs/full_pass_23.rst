Run full-23: release 2.5, both levels on the kit's Liberty
=========================================================

Release 2.5 lays out both levels again with synthesis, every layout stage,
the partition's views and both levels' sign-off reading the kit's own
standard-cell and pad Liberty (standard cells revision 0.1.4) in place of
the OpenROAD platform's copy (revision 0.1.3), which the flat timing check
never read. The routed ``fix`` stage now runs at both levels and mends
registers with slow clock edges. The RTL changes in ``ID`` alone, which
reads 0x4B434D07.

How the run was made
--------------------

Run full-23 was made at eight threads by ``make signoff`` from clones, in
three starts:

- 19:50 (UTC), commit 4aaf077 (the kit's Liberty and ``ID``), from an empty
  build. The partition's layout took 5,434 s. Its sign-off failed two items:
  the clocks check, 164.16 ps at ``u_lane_even.code_next_c_reg/CLK`` at the
  typical corner (2 of 1,645 pins over 150 ps), and the record's cell area
  (260,270 against 254,990 um2). The chip's layout went on and was stopped
  during its GDS fill at 22:44; none of its figures is used here.
- 22:26, commit 9ecc93c (the fix stage at both levels, clock edge limit
  0.15 ns), in a second build folder that held copies of the first one's
  partition stages up to the routed repair (``5_2_eco``) and of the chip's
  synthesized netlist, whose inputs had not changed. The partition ran its
  fix stage, final stage and views, the chip its layout from the
  floorplan. Stopped at 23:27 during the chip's GDS fill, because the chip's
  fix stage had buffered seven DAC interface registers (0.163 to 0.177 ns
  slow) and moved the partitions' clock taps some 840 um.
- 23:27, commit 7edbffa (limit 0.18 ns, standard cells only), in the same
  folder. The partition's fix stage wrote the same database byte for byte,
  so its final stage and views stood; the chip ran its fix stage (no clock
  edge over the limit) and final stage (``kimbolton_layout`` 3,775 s for
  the two), then every sign-off step and own check.

The partition's record row (cell area) was renewed at f4bf72c by
``signoff run --only placement --record``; its full sign-off passed at
f4bf72c in a folder of its own, and in the release run at 7edbffa. The
chip's sign-off at 7edbffa failed its record check alone, on the wire
length (1.588e6 against 1.517e6 um); that row was renewed at 7473d57 by
``signoff run --only routing --record`` and the chip's sign-off run again
at that commit into a folder of its own. The layout picture was drawn by
the two commands of ``make runs/kimbolton_route.png`` on this run's
``5_2_eco`` database. CI at commit f4bf72c passed 13 of 13 steps in
1,299 s at four threads, beside the chip's layout.

The release run's summary at 7edbffa:

.. code-block:: text

   PASS  lane_pair_layout (274 s)
   PASS  kimbolton_layout (3775 s)
   PASS  kimbolton_floorplan (3 s)
   PASS  kimbolton_floorplan_bad_input (0 s)
   PASS  lane_pair_signoff (0 s)
   FAIL  kimbolton_signoff (1998 s), last lines of build/signoff/all/kimbolton_signoff.log:
   PASS  scan_sim (103 s)
   PASS  reset_sim (37 s)
   PASS  flat_timing (158 s)
   PASS  macro_slack (46 s)
   PASS  read_window (32 s)
   PASS  targets (301 s)
   PASS  bist_faults (1188 s)
   PASS  bist_faults_synth (0 s)
   PASS  scan_sim_bad_input (70 s)
   PASS  reset_sim_bad_input (27 s)
   PASS  flat_timing_bad_input (80 s)
   PASS  macro_slack_bad_input (41 s)
   PASS  read_window_bad_input (29 s)
   PASS  targets_bad_input (11 s)
   PASS  targets_workload_bad_input (47 s)
   PASS  bist_faults_bad_input (0 s)
   PASS  bist_faults_test_mode_men_bad_input (0 s)
   PASS  bist_faults_test_mode_bist_men_bad_input (0 s)
   PASS  bist_faults_test_mode_port_b_bad_input (0 s)
   PASS  bist_faults_production_bad_input (0 s)
   PASS  bist_faults_production_dac_bad_input (0 s)
   PASS  bench_read_window_bad_input (0 s)
   PASS  bench_rx_reset_bad_input (0 s)
   FAIL  antenna_strict (0 s), last lines of build/signoff/all/antenna_strict.log:
   PASS  antenna_strict_bad_input (7 s)
   PASS  tm2_wide_space_bad_input (8 s)
   PASS  abstract_antenna (92 s)
   PASS  abstract_antenna_bad_input (83 s)
   PASS  abstract_antenna_plain_bad_input (4 s)
   PASS  handoff (297 s)
   PASS  handoff_bad_input (7 s)
   failed: kimbolton_signoff antenna_strict
   35 passed, 2 failed
   chip sign-off again at 7473d57, with the renewed record row:
   PASS  record       18 of 18 items passed
         SIGNOFF OPEN kimbolton (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

The stricter antenna reading fails at the chip:

.. code-block:: text

     262.5  Ant.b_Metal3       (1251.42,1024.98;1251.42,1025.82;1251.55,1025.82;1251.55,1024.98)
     262.5  Ant.b_Metal3       (1251.42,1026.85;1251.42,1027.4;1251.55,1027.4;1251.55,1026.85)
     200.9  Ant.b_Metal3       (634.25,293.12;634.25,294.12;634.38,294.12;634.38,293.12)
   2 gates over 220, 0 unread items, worst 262.5
   ANTENNA STRICT FAIL build/kimbolton/6_final.gds

Both markers lie on the input of ``rebuffer2711`` (``sg13g2_buf_1``,
added by timing repair, net ``net2711``). The kit's antenna deck in the
chip's sign-off and OpenROAD's check pass it. No diode was added and no
attempt at it was made; the row ``antenna_strict`` of ``signoff/pending``
lists it. The partition reads 4 gates over 200, worst 200.9.

The standard-cell Liberty
-------------------------

The platform's copy and the kit's differ in 80 of their 84 cells at the
slow corner. Before the change, the flat check read release 2.4's chip at
setup -0.023 ns and the sign-off at +0.118 ns on the same path. Release
2.4's partition, read again by ``signoff run --only timing`` with the
kit's cells named under each corner (a probe on run full-22's databases,
not committed), gave:

.. code-block:: text

   FAIL  slack        60 of 63 items passed
         fail hold/func/fast_1p32V_m40C: -0.024921 ns (at least 0), pixel_index[3] to pixel_index_q[3]_reg/D; 3 of 3896 endpoints miss
   figures: setup_slack_ns=0.035477 hold_slack_ns=-0.024921

So the miss was not the chip's path alone: both levels were repaired on
tables that none of the binding checks should have read. With every step
on the kit's tables, the flow's last reading and the sign-off agree: the
partition's final stage read +0.152 ns setup and +0.050 ns hold, its
sign-off +0.156 and +0.050 ns; the chip's final stage +0.205 and +0.082
ns, its sign-off +0.205 and +0.082 ns.

The partition's clock edges
---------------------------

The partition's integrator and gain SRAMs stand one on the other, a wall
785 um wide and 129 um high (y 306 to 435 um), with each lane's registers
on both sides. In the first layout two registers' clock nets crossed it over
Metal5:

.. code-block:: text

   clknet_4_15__leaf_u_lane_even.datapath_clk  driver clkbuf_4_15__f (buf_16) at (664.3, 272.2)
     loads clkbuf_leaf_32 (748.8, 472.5), clkbuf_leaf_30 (639.8, 480.1), u_lane_even.code_next_c_reg (725.3, 461.2)
     0.181 pF, 790 ohm; edge at code_next_c_reg/CLK 0.201 ns slow, 164 ps typical (sign-off)
   clknet_5_7_0_clk_regs  driver clkbuf_5_7_0 (buf_16) at (507.8, 294.8)
     loads access_valid_pipe[2]_reg (548.2, 287.3), clkbuf_leaf_11 (531.8, 294.8), sci_word_even[28]_reg (513.6, 468.7)
     edge at sci_word_even[28]_reg/CLK 0.195 ns slow

Three ways were tried on the routed partition, each by the fix stage on a
copy of ``5_2_eco``:

.. list-table::
   :header-rows: 1

   * - change
     - result in the flow's reading
   * - each register moved to the nearest leaf buffer's net
     - fanout 9 at two leaf buffers (limit 8); the level-4 net rerouted to
       0.31 pF, its leaf branches 0.27 ns later at the fast corner, hold
       -0.173 ns
   * - a clock buffer (buf_8) beside each register
     - edges 0.04 and 0.06 ns; the level-4 net rerouted to 0.33 pF over
       1,583 um of wire (928 um before), hold -0.198 ns
   * - the level-4 buffer moved to the centre of its loads, a buffer beside
       the other register (committed)
     - worst register edge 0.07 ns typical, setup +0.152 ns, hold
       +0.050 ns

The third is the rule in ``flow/lib/run_fix.tcl``. In the sign-off the
partition's worst clock pin now reads 69.1 ps at the typical corner.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.4 (run full-22)
     - release 2.5 (run full-23)
   * - chip setup, slow corner
     - +0.118 ns
     - +0.205 ns
   * - chip hold, fast corner
     - +0.084 ns
     - +0.082 ns
   * - chip scan mode: hold (fast), setup (slow)
     - +0.101 ns, +16.95 ns
     - +0.101 ns, +13.77 ns
   * - partition setup and hold
     - +0.130 ns, +0.005 ns
     - +0.156 ns, +0.050 ns
   * - flat timing setup and hold (kit's Liberty)
     - **-0.023 ns**, +0.029 ns
     - +0.156 ns, +0.067 ns
   * - clock edges at the typical corner, chip and partition
     - 105.4 ps, 66.9 ps
     - 111.4 ps, 69.1 ps
   * - macro slack (0.3 ns)
     - 0.369 ns (code SRAM read data)
     - 0.395 ns (code SRAM read data)
   * - chip cell area, wire length
     - 227,451 um2, 1.516e6 um
     - 229,828 um2, 1.588e6 um
   * - partition cell area
     - 254,880 um2
     - 260,290 um2
   * - chip synthesized cells at the top
     - 10,475
     - 10,398
   * - power on the workload, chip and partition
     - 62.9 mW, 15.8 mW
     - 63.5 mW, 15.8 mW
   * - IR drop, chip and partition
     - 0.355%, 0.103%
     - 0.399%, 0.098%
   * - stricter antenna reading, chip worst
     - 203.7 (2 gates over 200)
     - **262.5** (2 gates over 220)
   * - read window lead
     - 0.051 to 0.676 ns
     - 0.012 to 0.783 ns
   * - chip mutants, partition mutants
     - 27/30 and 19/20, 29/30 and 15/20
     - 27/30 and 19/20, 29/30 and 15/20

The read window check's figures, with one ``dlygate4sd3_1`` after the
routed trim:

.. code-block:: text

   corner fast clock 1.2886 1.4846 request 0.9450 1.1022 lead 0.1863 0.5396
   corner slow clock 2.6785 3.0716 request 2.2883 2.6669 lead 0.0116 0.7833
   corner typ clock 1.8014 2.0694 request 1.4332 1.6712 lead 0.1302 0.6362

The flat check at 7edbffa:

.. code-block:: text

   func slow setup    0.156 ns (tns 0.00)  hold    0.283 ns (tns 0.00)  cells 47036/47036 of 47036
   func fast setup    0.398 ns (tns 0.00)  hold    0.067 ns (tns 0.00)  cells 47036/47036 of 47036
   scan slow setup   13.773 ns (tns 0.00)  hold    0.298 ns (tns 0.00)
   scan fast setup   17.162 ns (tns 0.00)  hold    0.067 ns (tns 0.00)
   FLAT TIMING PASS
