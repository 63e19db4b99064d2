Run full-17: release 2.1
========================

Release 2.1 gives ``ID`` its revision field (0x4B434D03) by a metal-only
ECO on release 2.0's final chip database (``eco/README.rst``). Run full-17 is
one ``make signoff`` from a fresh clone of commit e69d7a4, with ``build/`` a
new, empty link, at eight threads, from 02:33 to 05:01 (UTC), for its first
25 minutes beside run full-16 and CI. ``make signoff`` builds release 2.1 by
default (``scripts/signoff_eco.sh``).

.. code-block:: text

   PASS  lane_pair_layout (1846 s)
   PASS  kimbolton_layout (2339 s)
   FAIL  kimbolton_floorplan (0 s), last lines of build/release_2.1/build/signoff/all/kimbolton_floorplan.log:
         FAIL utilisation 70.73% outside 45 to 70% at place
         floorplan check: kimbolton place: 1 failed
   PASS  eco_base_check (0 s)
   PASS  eco_base_check_bad_input (0 s)
   PASS  eco_tree (1 s)
   PASS  eco_synth (6 s)
   PASS  eco_layout (81 s)
   PASS  eco_gds (554 s)
   PASS  gds_compare (11 s)
   PASS  gds_compare_bad_input (14 s)
   PASS  eco_paths (26 s)
   PASS  lock_lane_pair (1 s)
         SIGNOFF PARTIAL lane_pair: lock 1 of 1 (every other check not run)
   PASS  lock_kimbolton (0 s)
         SIGNOFF PARTIAL kimbolton: lock 1 of 1 (every other check not run)
   PASS  lane_pair_signoff (530 s)
         SIGNOFF PASS lane_pair: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   PASS  kimbolton_signoff (1097 s)
         SIGNOFF OPEN kimbolton (not signed off): 30 passed; open: electrical; not applicable: lock, rebuilt, faults
   PASS  scan_sim (29 s)
   PASS  reset_sim (11 s)
   PASS  flat_timing (50 s)
   PASS  macro_slack (23 s)
   PASS  targets (142 s)
   PASS  bist_faults (1223 s)
   PASS  bist_faults_synth (541 s)
   PASS  scan_sim_bad_input (37 s)
   PASS  reset_sim_bad_input (14 s)
   PASS  flat_timing_bad_input (34 s)
   PASS  macro_slack_bad_input (19 s)
   PASS  targets_bad_input (3 s)
   PASS  targets_workload_bad_input (22 s)
   PASS  bist_faults_bad_input (0 s)
   PASS  bist_faults_test_mode_men_bad_input (0 s)
   PASS  bist_faults_test_mode_bist_men_bad_input (0 s)
   PASS  bist_faults_test_mode_port_b_bad_input (0 s)
   PASS  bist_faults_production_bad_input (1 s)
   PASS  antenna_strict (0 s)
   PASS  antenna_strict_bad_input (4 s)
   PASS  handoff (183 s)
   PASS  handoff_bad_input (4 s)
   failed: kimbolton_floorplan
   37 passed, 1 failed

One step failed, the chip's floorplan check, which CI used to run on a chip
placed with the partition's placement views (below).

Release 2.0 rebuilt
-------------------

Both levels were built from the head at eight threads, the count that
``eco/release_2.1/base.sha256`` gives, and both final DEF files match run
full-15's sums, so the ECO ran on release 2.0's released layout:

.. code-block:: text

   ECO BASE PASS 2 final DEF files match eco/release_2.1/base.sha256

Its bad input, the same sums with one digit of the partition's changed,
failed as it must:

.. code-block:: text

   ECO BASE FAIL lane_pair/6_final.def differs from the released database (8ad98714...)

The ECO
-------

The stage found the ID address decode (``_08046_``, ``request_address ==
0``) and the load gate of ``read_data[1]`` by their structure, and took the
nearest spare group, ``spare_11``, 354 um from the three pins that the change
joins. Its mux came first. Its output pin lies under a Metal2 wire of
another net, so the router could reach it only through a short:

.. code-block:: text

   ECO: spare spare_11:mux at 1638240 1392930, 354.1 um to its three pins, tie net spare_11_low
   violation type: Short
   	srcs: net:VDD net:id_revision_1
   	bbox = (1640.0800, 1394.6000) - (1640.2400, 1395.0400) on Layer Metal1
   ECO: spare_11:mux left routing violations, passed over
   ECO: spare spare_11:inv_nor at 1638240 1392930, 354.1 um to its three pins, tie net spare_11_low
   ECO: cells used: spare_11_inv_2 spare_11_nor2_2
   ECO: spare_11:inv_nor routed on attempt 2
   ECO: _08297_ wired, 148.5 um
   ECO: _08046_ wired, 346.3 um
   ECO: id_revision_1 wired, 157.1 um
   ECO: spare_11_low wired, 23.0 um
   ECO: id_revision_1_value wired, 5.6 um

The same group's inverter and NOR gate routed clean, with every other net
held as special wiring: 623 um of new wire on Metal2 and Metal3 with
Metal1 and Via1 at the pins, no antenna violation on the five nets, and
no other net touched. In an earlier trial on run full-15's database the
next groups' muxes, ``spare_12`` (1,046 um) and ``spare_9`` (1,099 um),
routed too, but put 420 um of wire on the read value's NOR4 output (2.1 ns
of slew and 0.57 ns of setup slack left at ``read_data[1]``), which is why
the stage tries the near group's inverter and NOR gate before the farther
groups. The close view shows the five nets in red
(``runs/kimbolton_2.1_eco.png``).

Masks and GDS
-------------

The five masks that change are Metal1, Via1, Metal2, Via2 and Metal3.
``make eco-gds`` took every other layer from release 2.0's final GDS and
filled Metal1 to Metal3 again (554 s), and the comparison found no change
outside the five:

.. code-block:: text

   GDS COMPARE PASS 40 layers, 823574 shapes and 244916 placements in 293 cells compared, layers excluded: Metal1 Via1 Metal2 Via2 Metal3 (11 s)

Its bad input, release 2.0's GDS with one Activ fill square moved, failed
on Activ:

.. code-block:: text

   GDS COMPARE FAIL Activ.filler 1/22 in cell kimbolton: 2 placements differ, first only in the first file: Act_FILL_CELL r0 *1 2030800,45000

Sign-off
--------

The lock was judged at the checkout's root (steps ``lock_lane_pair`` and
``lock_kimbolton``, 1 of 1 each), since the copy has none beside it. In the
copy the partition was signed off again on its unchanged databases, and the
chip with ``eco/release_2.1/kimbolton.toml``:

.. code-block:: text

   SIGNOFF PASS lane_pair: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF OPEN kimbolton (not signed off): 30 passed; open: electrical; not applicable: lock, rebuilt, faults
   PASS  frozen       12 of 12 items passed
         base_layers, pins, outline, clock_tree: 0 changes
         layer/Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
         figures: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 5
   PASS  goals        7 of 7 items passed (the loop latency, the dwell, the outline, and cells added,
                      removed, moved and resized, each at most 0)
   PASS  equiv        6 of 6 items passed (1575 of 1575 registers' next states against the patched RTL's synthesis)
   PASS  rtl          6 of 6 items passed
   PASS  levels       lane_pair build/signoff/lane_pair/report.json says PASS

The only open item is the ``spi_miso`` pad load of ``signoff/pending``, in
every mode and corner as in release 2.0. ``frozen`` lists each held layer,
which shows that ``layers`` names the layers that must not change.
``equiv`` compares the final netlist with the patched RTL's synthesis and
``rtl`` with the patched RTL. The bench on the final netlist (``gatesim``)
and the four-state reset simulation read the new value:

.. code-block:: text

   RESET PASS SPI read of ID: 4b434d03

The chip's mutants are 27 of 30 and 19 of 20 in control logic (run full-15:
18 of 20), since the bench's read-window checks now catch mutant 106
(``runs/test_gaps_2_1.rst``). The partition's are 29 of 30 and 15 of 20, as
before. Coverage is 100% of lines and branches at both levels.

Paths through the new gates
---------------------------

``make eco-paths`` times every path through the outputs of ``spare_11_inv_2``
and ``spare_11_nor2_2`` in each mode, setup at the slow corner and hold at
the fast one, each in a session of its own with the final extraction. The
worst of each:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - through
     - slack (ns)
     - path
   * - func, bist
     - slow (setup)
     - inverter, NOR
     - +1.890
     - ``request_address[0]_reg`` to ``read_data[1]_reg`` (``spi_sclk`` to ``clk``, 7.27 ns maximum delay)
   * - func, bist
     - fast (hold)
     - inverter, NOR
     - +0.503
     - ``bist_result[1]_reg`` to ``read_data[1]_reg``
   * - scan
     - slow (setup)
     - inverter, NOR
     - +34.427
     - ``request_address[0]_reg`` to ``read_data[1]_reg``
   * - scan
     - fast (hold)
     - NOR (ID select)
     - +0.448
     - ``request_address[2]_reg`` to ``read_data[1]_reg``

Every one meets release 2.0's flow margins (0.3 ns of setup at SRAM and
partition pins, 0.08 ns of hold after repair) with room. Before the ECO the
worst setup path into ``read_data[1]`` had +2.65 ns.

Before and after
----------------

Written by ``scripts/eco_figures.py`` from run full-15's sign-off folder and
run full-17's (``build/release_2.1/tree/build/signoff``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (before)
     - release 2.1 (after)
     - change
   * - setup slack, kimbolton
     - 0.13499 ns, func slow_1p08V_125C, ``u_mem_access.pair_reg/Q`` to ``mem_rdata[14]_reg/D``
     - 0.13509 ns, func slow_1p08V_125C, ``u_mem_access.pair_reg/Q`` to ``mem_rdata[14]_reg/D``
     - +0.00010 ns
   * - setup slack, lane_pair
     - 0.20911 ns, func slow_1p08V_125C, ``access_done_target[0]_reg/Q`` to ``mem_rdata[10]_reg/D``
     - 0.20911 ns, func slow_1p08V_125C, ``access_done_target[0]_reg/Q`` to ``mem_rdata[10]_reg/D``
     - 0
   * - hold slack, kimbolton
     - 0.076746 ns, func fast_1p32V_m40C, ``bist_addr[2]_reg/Q`` to ``u_frame_writer.u_sci_ram.u_macro/A_BIST_ADDR[2]``
     - 0.076743 ns, func fast_1p32V_m40C, ``bist_addr[2]_reg/Q`` to ``u_frame_writer.u_sci_ram.u_macro/A_BIST_ADDR[2]``
     - -0.000003 ns
   * - hold slack, lane_pair
     - 0.002453 ns, func fast_1p32V_m40C, ``pixel_index[3]`` to ``pixel_index_q[3]_reg/D``
     - 0.002453 ns, func fast_1p32V_m40C, ``pixel_index[3]`` to ``pixel_index_q[3]_reg/D``
     - 0
   * - recovery slack, kimbolton
     - 0.85655 ns, func slow_1p08V_125C, ``rst_n`` to ``request_address[2]_reg/RESET_B``
     - 0.85657 ns, func slow_1p08V_125C, ``rst_n`` to ``request_address[2]_reg/RESET_B``
     - +0.00002 ns
   * - recovery slack, lane_pair
     - 0.59437 ns, func slow_1p08V_125C, ``rst_n`` to ``u_gain_collar.expected_pipe[0]_reg/RESET_B``
     - 0.59437 ns, func slow_1p08V_125C, ``rst_n`` to ``u_gain_collar.expected_pipe[0]_reg/RESET_B``
     - 0
   * - removal slack, kimbolton
     - 0.1551 ns, scan fast_1p32V_m40C, ``rst_n`` to ``u_core_reset_sync.stage_reg/RESET_B``
     - 0.15509 ns, scan fast_1p32V_m40C, ``rst_n`` to ``u_core_reset_sync.stage_reg/RESET_B``
     - -0.00001 ns
   * - removal slack, lane_pair
     - 0.2442 ns, func fast_1p32V_m40C, ``rst_n`` to ``u_lane_even.valid_d_reg/RESET_B``
     - 0.2442 ns, func fast_1p32V_m40C, ``rst_n`` to ``u_lane_even.valid_d_reg/RESET_B``
     - 0
   * - output setup slack, kimbolton
     - 0.30618 ns, func slow_1p08V_125C, ``sci_data_functional[2]_reg/Q`` to ``sci_data[2]``
     - 0.30607 ns, func slow_1p08V_125C, ``sci_data_functional[2]_reg/Q`` to ``sci_data[2]``
     - -0.00011 ns
   * - output setup slack, lane_pair
     - 0.25411 ns, func slow_1p08V_125C, ``sum_even[20]_reg/Q`` to ``sum_even[20]``
     - 0.25411 ns, func slow_1p08V_125C, ``sum_even[20]_reg/Q`` to ``sum_even[20]``
     - 0
   * - output hold slack, kimbolton
     - 1.1167 ns, func fast_1p32V_m40C, ``spi_cs_n`` to ``spi_miso``
     - 1.1167 ns, func fast_1p32V_m40C, ``spi_cs_n`` to ``spi_miso``
     - 0
   * - output hold slack, lane_pair
     - 0.22265 ns, func fast_1p32V_m40C, ``mem_rdata[20]_reg/Q`` to ``mem_rdata[20]``
     - 0.22265 ns, func fast_1p32V_m40C, ``mem_rdata[20]_reg/Q`` to ``mem_rdata[20]``
     - 0
   * - flat setup slack, whole chip
     - 0.017 ns, func slow, ``u_pair0/sum_valid_reg`` to ``u_dac_out.word[1]_reg/D``
     - 0.017 ns, func slow, ``u_pair0/sum_valid_reg`` to ``u_dac_out.word[1]_reg/D``
     - 0
   * - flat hold slack, whole chip
     - 0.043 ns, func fast, ``u_pair0/u_gain_ram.din[47]_reg`` to ``u_pair0/u_lane_odd.integral_c[18]_reg/SCD``
     - 0.043 ns, func fast, ``u_pair0/u_gain_ram.din[47]_reg`` to ``u_pair0/u_lane_odd.integral_c[18]_reg/SCD``
     - 0
   * - macro input slack, whole chip
     - 2.885 ns, ``u_pair0/u_int0_ram.u_macro/A_BIST_MEN``
     - 2.885 ns, ``u_pair0/u_int0_ram.u_macro/A_BIST_MEN``
     - 0
   * - macro read slack, whole chip
     - 0.413 ns, ``u_code_store.u_code_ram.u_macro`` to ``code_bist_rdata[60]_reg/D``
     - 0.413 ns, ``u_code_store.u_code_ram.u_macro`` to ``code_bist_rdata[60]_reg/D``
     - 0
   * - port skew, kimbolton
     - 0.73992 ns (at most 1.2), scan slow_1p08V_125C clk, ``u_adc_rx.entry[225]_reg/CLK``
     - 0.73997 ns (at most 1.2), scan slow_1p08V_125C clk, ``u_adc_rx.entry[225]_reg/CLK``
     - +0.00005 ns
   * - port skew, lane_pair
     - 0.16397 ns (at most 0.5), func slow_1p08V_125C clk, ``sci_word_even[15]_reg/CLK``
     - 0.16397 ns (at most 0.5), func slow_1p08V_125C clk, ``sci_word_even[15]_reg/CLK``
     - 0
   * - clock slew at register pins, kimbolton
     - 109.69 ps (at most 150), func typ_1p20V_25C, ``u_pad_dac_data3.core_reg/CLK``
     - 109.7 ps (at most 150), func typ_1p20V_25C, ``u_pad_dac_data3.core_reg/CLK``
     - +0.01 ps
   * - clock slew at register pins, lane_pair
     - 46.859 ps (at most 150), func typ_1p20V_25C, ``u_lane_odd.integrator_c[14]_reg/CLK``
     - 46.859 ps (at most 150), func typ_1p20V_25C, ``u_lane_odd.integrator_c[14]_reg/CLK``
     - 0
   * - static IR drop VDD, kimbolton
     - 0.35442 % (4.25 mV at ``clkbuf_0_clock_root_regs``)
     - 0.3545 % (4.25 mV at ``clkbuf_0_clock_root_regs``)
     - +0.00008 %
   * - static IR drop VDD, lane_pair
     - 0.10275 % (1.23 mV at ``clkbuf_1_1_1_u_lane_even.datapath_clk``)
     - 0.10275 % (1.23 mV at ``clkbuf_1_1_1_u_lane_even.datapath_clk``)
     - 0
   * - static IR drop VSS, kimbolton
     - 0.322 % (3.86 mV at ``clkbuf_5_23_0_clock_root_regs``)
     - 0.322 % (3.86 mV at ``clkbuf_5_23_0_clock_root_regs``)
     - 0
   * - static IR drop VSS, lane_pair
     - 0.083417 % (1 mV at ``clkbuf_leaf_8_clk_regs``)
     - 0.083417 % (1 mV at ``clkbuf_leaf_8_clk_regs``)
     - 0
   * - static IR drop VDD, both levels summed
     - 0.309 % on the workload at ``u_pair0`` (0.183 % at its pins and 0.127 % inside), 1.50 % on default activity
     - 0.309 % on the workload at ``u_pair0`` (0.183 % at its pins and 0.127 % inside), 1.50 % on default activity
     - 0
   * - static IR drop VSS, both levels summed
     - 0.250 % on the workload at ``u_pair0`` (0.147 % at its pins and 0.103 % inside), 1.36 % on default activity
     - 0.250 % on the workload at ``u_pair0`` (0.147 % at its pins and 0.103 % inside), 1.36 % on default activity
     - 0
   * - power, kimbolton
     - 63.14 mW (test=workload, func, typ_1p20V_25C)
     - 63.14 mW (test=workload, func, typ_1p20V_25C)
     - 0
   * - power, lane_pair
     - 15.75 mW (test=workload, func, typ_1p20V_25C)
     - 15.75 mW (test=workload, func, typ_1p20V_25C)
     - 0
   * - wire length, kimbolton
     - 1,632,995.26 um
     - 1,633,347.25 um
     - +351.99 um
   * - wire length, lane_pair
     - 1,010,488.58 um
     - 1,010,488.58 um
     - 0
   * - vias, kimbolton
     - 110,853 vias
     - 110,910 vias
     - +57 vias
   * - vias, lane_pair
     - 122,298 vias
     - 122,298 vias
     - 0
   * - nets rerouted, kimbolton
     - not applicable
     - 5
     - not applicable
   * - cells added, kimbolton
     - not applicable
     - 0
     - not applicable
   * - cells removed, kimbolton
     - not applicable
     - 0
     - not applicable
   * - cells moved, kimbolton
     - not applicable
     - 0
     - not applicable
   * - cells resized, kimbolton
     - not applicable
     - 0
     - not applicable
   * - spare gates used
     - not applicable
     - 2 in 1 group
     - not applicable
   * - spare gates used, ``spare_11``
     - not applicable
     - ``inv_2``, ``nor2_2``
     - not applicable


Own checks
----------

Every own check passed on the 2.1 databases in the copy, and each failed on
its bad input: the scan shift simulation through all four chains and the
four-state reset simulation of the final netlists, flat timing across both
levels (+0.017 ns setup, +0.043 ns hold), the 0.3 ns macro slack check
(0.413 ns), the targets report (4 chains of 1,216 flops), the BIST fault,
macro pin and production test check (76 faults caught, 1 listed miss, on
the RTL, the synthesized and the final netlists), the stricter antenna
reading (partition: none over 200; chip: two gates over 200, worst 202.1,
as in release 2.0, none on the ECO's nets) and the hand-off views.

What failed or was not run
--------------------------

- ``kimbolton_floorplan`` failed. ``make signoff`` runs the chip's floorplan
  and scan target check since CI stopped placing the chip, and this is the
  first time it read the full build. The chip's utilization at placement is
  70.73% against the window of 45 to 70%. In the full build the partitions
  count with the area of their routed netlists, which their timing views
  give, and the chip reads 69.6% already at its floorplan (run full-15's
  flow record gives the same), where the plan's 53% counted them at their
  synthesized area and CI read them from placement views. Neither the
  window nor the floorplan was changed, and the item stays open in the
  README.
- Two bad inputs came after the run's commit (commit 25a13a5 adds them to
  ``make signoff``): the production program with its DAC compare cut, and
  the bench on RTL that reloads the read data every cycle. Both were run in
  a patched copy of commit 25a13a5 beside run full-17 and failed as they
  must:

  .. code-block:: text

     BIST FAULTS FAIL case u_pad_dac_data0 c2p stuck-at-0 missed, log build/ownchecks/build/bist_faults_production_dac_bad/production.log
     BENCH SIM FAIL runs test=regs_mem on the RTL changed by tests/cases/read_data_reload.sed, logs in build/ownchecks/build/bench_read_window_mutant

- ``make abstract-antenna`` was not run on release 2.1, since the ECO's
  nets touch no partition pin; run full-15 ran it on the same partition and
  the same chip wiring at the partition pins.
- The ECO's router session reports antenna violations on the changed nets
  but has no repair of its own by layer change; on this change it found
  none, and the command's antenna check and the stricter reading pass.
- ``make signoff RELEASE=2.0`` was not run whole. Its layout steps are
  those that run full-17 ran as its base.
