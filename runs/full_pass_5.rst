Fifth and sixth full passes
===========================

Run full-5
----------

Run full-5 is one ``make signoff`` from a fresh clone of commit a172018,
with ``build/`` a new, empty link, at eight threads, on a new machine of the
same kind. Its flow is commit cbbafb7's, which adds a diode beside every
gate that a partition output drives (``runs/full_pass_4.rst``, trial D2).
It started at 05:54 and ended at 08:24 (UTC). The sign-off command gave the
same verdicts as in run full-4, but two of the project's own checks failed:

.. code-block:: text

   PASS  lane_pair_layout (2659 s)
   PASS  kimbolton_layout (2787 s)
   PASS  lane_pair_signoff (647 s)
         SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  kimbolton_signoff (1415 s)
         SIGNOFF OPEN kimbolton (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults
   PASS  scan_sim, reset_sim
   FAIL  flat_timing
         FLAT TIMING FAIL setup slack -0.026 ns (func slow, bist slow); hold slack -0.004 ns (func fast, bist fast, scan fast)
   FAIL  macro_slack
         MACRO SLACK FAIL u_frame_writer.u_sci_ram.u_macro read slack 0.286 ns
   PASS  targets, bist_faults, handoff, each own check on its bad input
   17 passed, 2 failed

The partition's figures equal run full-4's to the last digit. The chip's,
from the command: setup +0.069 ns, hold +0.024 ns, cell area 220,430 um2,
power 62.1 mW, all within the record's tolerance of ``runs/signoff.csv``.

The diodes change the chip's placement from global routing on, and the
three paths that failed were met in run full-4 with little to spare:

- Recovery at ``u_pair1/init_addr[5]_reg/RESET_B``, -0.026 ns. The reset
  leaves ``u_core_reset_sync.released_reg`` at 2.69 ns and crosses the top
  through a chain of small fanout buffers (``fanout825``, a ``buf_1``
  driving 0.15 pF with a 0.97 ns edge) to ``u_pair1/input97`` at 6.59 ns,
  and the partition's own reset tree takes it to 9.40 ns. The command,
  which times the chip on the partition's timing views, passes this path;
  only the flat timing sees the whole of it.
- Hold at ``u_frame_writer.u_sci_ram.u_macro/B_ADDR[2]``, -0.004 ns, fast
  corner.
- The science SRAM's read data to ``sci_bist_rdata_a[22]_reg``: 5.57 ns
  from the macro's clock, then a ``nand2_1`` that takes 0.81 ns on its
  wire, 0.286 ns of slack against the 0.3 ns that macro paths must keep.
  The flow's repairs aim at zero slack, so the 0.3 ns margin is met by
  placement alone.

We took the diodes out again (commit d33d226), which restores run full-4's
flow. Without them the stricter antenna reading finds three nets up to a
ratio of 213.9, within the 220 that the sign-off command's notes on closing
accept for that reading; with them it found one at 201.9 in run full-5's
chip GDS (16 min 32 s). The BIST fault check passed on run full-5's final
netlists with the same line as on RTL:

.. code-block:: text

   BIST FAULTS PASS netlist: 36 faults caught, 17 listed misses (functional address and data pins), fault-free case clean, 14 runs, no macro pin failure

``signoff run signoff/lane_pair.toml --release`` on run full-5's partition
ended SIGNOFF PASS (29 checks).

Run full-6, the release run
---------------------------

Run full-6 is one ``make signoff`` from a fresh clone of commit d33d226,
with ``build/`` a new, empty link, at eight threads. It started at 08:02
and ended at 10:17 (UTC). Every step passed:

.. code-block:: text

   PASS  lane_pair_layout (1961 s)
   PASS  kimbolton_layout (2459 s)
   PASS  lane_pair_signoff (589 s)
         SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  kimbolton_signoff (1393 s)
         SIGNOFF OPEN kimbolton (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults
   PASS  scan_sim (47 s), reset_sim (16 s), flat_timing (42 s), macro_slack (20 s)
   PASS  targets (189 s), bist_faults (794 s)
   PASS  each own check on its bad input, handoff (209 s), handoff_bad_input
   19 passed, 0 failed

The step ``kimbolton_signoff`` counts as passed because the command's only
open item is the pending ``spi_miso`` row, so the chip is not signed off.
The command's figures equal runs full-3 and full-4 to the last digit, and
the record check passes on them:

.. code-block:: text

   lane_pair  setup_slack_ns=0.073848 hold_slack_ns=0.048398 cell_area_um2=2.5942e+05 power_mw=15.538
   kimbolton  setup_slack_ns=0.0617 hold_slack_ns=0.037292 cell_area_um2=2.1989e+05 power_mw=62.099
   setup/func/slow_1p08V_125C   0.29324 ns, _17474_/Q to u_code_store.macro_addr[0]_reg/D
   slew/func/typ_1p20V_25C      92.98 ps (at most 150), 0 of 1585 pins over
   drop/VDD                     0.34892 % (at most 2)
   mutants                      26 of 30 caught, control 18 of 20
   electrical capacitance/func/slow_1p08V_125C: u_pad_spi_miso.u_cell/pad 1.035e+04 fF (at most 1e+04)  pending

The own checks: flat timing +0.005 ns setup (slow) and +0.011 ns hold
(scan, fast); macro slack 0.488 ns (code SRAM read data) and 0.503 ns at
the science SRAM; the IR drop sum on the workload 0.290% (VDD) and 0.244%
(VSS) at ``u_pair0``; the BIST fault check on the final netlists with the
line of run full-5; 22 hand-off read-backs.
``signoff run signoff/lane_pair.toml --release`` on run full-6's partition
ended SIGNOFF PASS (29 checks).
The routed layout pictures in ``runs/`` were made from
run full-3's routed databases; run full-6 ran the same flow and gave the
same figures at every stage.

The ``spi_miso`` load, three attempts
-------------------------------------

The chip's only open item is the ``spi_miso`` pad load, 10.35 pF against
the 10 pF end of the pad's tables. Three attempts have been made on it:

.. list-table::
   :header-rows: 1

   * - attempt
     - run
     - result
   * - the 30 mA tri-state pad in place of the 16 mA one, for its stronger
       drive (commit b33df78)
     - full-1
     - its tables also end at 10 pF and its own pin capacitance is larger,
       so the load went from 10.25 pF to 10.35 pF
   * - every output, tri-state and bidirectional pad of the kit's I/O
       library read at all six corners (integration notes, ``spi_miso``
       load)
     - full-3
     - every pad that can release the pin ends its tables at 10 pF and adds
       0.16 pF or more of its own; the output pads reach 15 and 30 pF but
       drive the pin while ``spi_cs_n`` is high
   * - a transistor-level simulation of the kit's 30 mA tri-state pad at
       10 pF and 10.35 pF, to check the timer's reading beyond the table
     - this record
     - the pad's netlist does not simulate, so no figure replaces the
       extrapolation

The simulation used ngspice 45 with the kit's start-up file, the slow
device corners of its low- and high-voltage transistors and diodes at
125 C, 1.08 V core and 3.0 V pad supply, ``c2p_en`` high and a 0.1 ns edge
on ``c2p``. The operating point solves, but every transient stops 2 to 3 ns
after the edge:

.. code-block:: text

   doAnalyses: TRAN:  Timestep too small; time = 2.34492e-08, timestep = 1.25e-23:
   trouble with node "d.x1.xnclamp.xdgate.d1#internal"

The node is the gate diode inside the pad's clamp (``sg13g2_Clamp_N15N15D``).
Gear integration, a larger ``gmin``, looser tolerances, a 5 ps step limit and
the typical corner at 27 C did not clear it; at 27 C with gear integration
one rising edge came through (2.73 ns) before the same stop. Each part of
the pad (the pad diodes, the output transistors with ideal gate drive, the
level shifters and gate decoder into lumped loads) simulates alone; the
failure needs the decoder driving the real output gates. The kit's own
drive-strength notes record failing simulations at raised temperature. We
did not change the kit's models, since that would no longer be the kit's
pad, and no check was added, since it could only fail.

What the timer reads instead, from the 30 mA pad's slow-corner tables at a
0.1 ns input edge (50% delay, 10 to 90% edge), extrapolated on the line
through the 7 pF and 10 pF points:

.. list-table::
   :header-rows: 1

   * - arc
     - 7 pF (ns)
     - 10 pF (ns)
     - 10.35 pF (ns)
   * - ``c2p`` to pad, rise delay / edge
     - 3.904 / 1.917
     - 4.236 / 2.444
     - 4.274 / 2.505
   * - ``c2p`` to pad, fall delay / edge
     - 3.804 / 2.073
     - 4.077 / 2.485
     - 4.109 / 2.533
   * - ``c2p_en`` to pad, rise delay / edge
     - 3.885 / 1.938
     - 4.218 / 2.454
     - 4.257 / 2.514
   * - ``c2p_en`` to pad, fall delay / edge
     - 3.367 / 1.662
     - 3.671 / 2.155
     - 3.706 / 2.213

The extra 0.35 pF adds less than 0.04 ns of delay and 0.06 ns of edge,
against the 50 ns in which ``spi_miso`` must be valid. No simulation
confirms these figures. No further attempt is open in the kit, so the row
stays in ``signoff/pending``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - full-4 (fede6d3)
     - full-5 (a172018, diodes)
     - full-6 (d33d226)
   * - chip setup, slow (command)
     - +0.062 ns
     - +0.069 ns
     - +0.062 ns
   * - chip hold, fast (command)
     - +0.037 ns
     - +0.024 ns
     - +0.037 ns
   * - flat timing, setup / hold
     - +0.005 / +0.011 ns
     - -0.026 / -0.004 ns
     - +0.005 / +0.011 ns
   * - macro slack, worst
     - 0.488 ns
     - 0.286 ns
     - 0.488 ns
   * - chip cell area
     - 219,889 um2
     - 220,430 um2
     - 219,889 um2
   * - stricter antenna reading, chip
     - 3 nets, up to 213.9 (full-3's GDS)
     - 1 net at 201.9
     - as full-4
   * - own checks in ``make signoff``
     - 19 of 19
     - 17 of 19
     - 19 of 19

Unchecked and open
------------------

- The chip is not signed off, on the ``spi_miso`` load alone. The pending
  row's reason now names every pad of the kit that can release the pin; run
  full-6 read the earlier wording, which named only the tri-state pads. The
  text changes no verdict.
- ``--release`` was not run at the chip, since its pending row bars a
  release.
- The flow's repairs aim at zero slack. The 0.3 ns macro margin and the
  flat timing of the reset into the partitions are met by placement, with
  0.19 ns and 0.005 ns to spare, as run full-5 showed.
- The stricter antenna reading was not run on run full-6's GDS; its layout
  is run full-3's flow, whose GDS that reading was run on.
