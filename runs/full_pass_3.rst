Third full pass (release run)
=============================

Run full-3 is one ``make signoff`` from a fresh clone of commit 31d7c12,
with ``build/`` a new, empty link, at eight threads. It built both levels
to GDS, ran the sign-off command at the partition and then at the chip, and
then the project's own checks and ``make handoff``. It started at 00:00 and
ended at 02:08 (UTC), 2 h 8 min in all, layout 80 min of it. The partition
ends **SIGNOFF PASS**. The chip passes 29 checks and is **not signed off**:
``electrical`` stays open on the ``spi_miso`` pad load, and ``record`` failed
because the chip's figures of run full-2 had moved.

.. code-block:: text

   PASS  lane_pair_layout (2024 s)
   PASS  kimbolton_layout (2774 s)
   PASS  lane_pair_signoff (460 s)
         SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   FAIL  kimbolton_signoff (1063 s)
         SIGNOFF FAIL kimbolton (not signed off): 29 passed; failed: record; open: electrical; not applicable: frozen, rebuilt, faults
   PASS  scan_sim, reset_sim, flat_timing, macro_slack, bist_faults
   FAIL  targets (the script of commit 31d7c12, on default activity)
   PASS  every own check on its bad input, handoff, handoff_bad_input
   16 passed, 2 failed

The chip's two non-passing checks, as the command gave them:

.. code-block:: text

   electrical  capacitance/func/slow_1p08V_125C  u_pad_spi_miso.u_cell/pad 1.035e+04 fF (at most 1e+04)   pending
   record      setup_slack_ns: 0.0617, recorded as -0.50279 (within 0.145)
               excepted_endpoints: 1336, recorded as 1340 (within 0.02)

After the run, ``signoff run signoff/kimbolton.toml --only
slack,exceptions,constrained,record --record`` on the same databases wrote
the moved figures into ``runs/signoff.csv`` (the three checks pass again),
and the chip's cell area, power and wire length were copied there from the
run's own report. The targets script of commit 39b2916, which reads the
command's workload power, was run on the run's databases afterwards (below).

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - class (full-2)
     - cause found
     - fix in full-3
   * - chip setup -0.503 ns into ``u_pad_dac_addr1.core_reg``
     - every flow session loads the slow and the fast corner, and OpenSTA
       then builds the source latency of the port clocks ``dac_clk`` and
       ``sci_clk`` with the pads' fast delays (1.73 ns against 3.92 ns at
       the slow corner), so the forwarded ports read 3.5 to 3.7 ns short and
       the repairs at the tree, at global routing and in the ECO spent their
       effort there (``chip_trials_3.rst``)
     - paths to the forwarded clocks are false in every flow session with
       two corners, and the command times them one corner at a time
   * - clock edges of 167 ps on 13 registers of the frame writer's gated tree
     - the tree builder left the gated leaf buffers up to 800 um from their
       registers, and the gated registers came 0.56 ns after the tree's mean
     - the buffers below a clock gate move to the centre of their loads,
       leaves first, before the taps are chosen
   * - scan-mode hold in the trial chip, -0.113 ns fast on 16 endpoints
     - hold repair after routing worked in operation only
     - the ECO adds delay cells where scan mode leaves hold under 0.05 ns,
       within each endpoint's setup slack in operation (27 cells)
   * - partition output 16 ps short in an earlier ECO
     - port buffers were held dont_touch through setup repair
     - setup repair may size every buffer and removes none
   * - IR drop share in the targets script (1.23% on default activity)
     - default activity, the platform's layer resistances (Metal1 at ten
       times the kit's), and set powers that add to the timer's own
     - workload power per instance from the command, grid solved before
       Liberty is read, the technology LEF's resistances
   * - ``spi_miso`` pad at 10.35 pF
     - every pad of the kit that can release the pin ends its tables at
       10 pF and adds 0.16 to 0.37 pF of its own (integration notes)
     - none possible in the kit; the row stays pending

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off command)
     - full-2
     - full-3
   * - chip setup, slow corner, registers
     - -0.503 ns (DAC pad flop)
     - +0.293 ns (code SRAM input register)
   * - chip setup, output ports
     - pass
     - +0.062 ns (``sci_data[2]``)
   * - chip hold, all modes
     - +0.036 ns
     - +0.037 ns (scan +0.037 ns fast, +0.097 ns slow)
   * - chip clock edges, typical corner
     - 167 ps, 13 of 1,585 pins over 150 ps
     - 93 ps, none over
   * - chip ``spi_miso`` load
     - 10.35 pF
     - 10.35 pF
   * - chip IR drop (command, workload)
     - 0.344% / 0.287%
     - 0.349% (VDD)
   * - chip power, workload, typical
     - 62.3 mW
     - 62.1 mW
   * - chip cell area
     - 219,709 um2
     - 219,889 um2
   * - partition setup / hold
     - +0.074 / +0.048 ns
     - +0.074 / +0.048 ns
   * - mutants (chip, control)
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result (run full-3)
   * - scan shift, final netlists
     - pass, chains of 1,206, 1,205, 1,205 and 1,205 flops
   * - four-state reset, final netlists
     - pass
   * - flat timing across both levels
     - pass: setup +0.005 ns slow, hold +0.019 ns fast (func and bist),
       scan hold +0.011 ns fast, on the flow's extraction
   * - macro slack, 0.3 ns
     - pass, 0.488 ns worst (code SRAM read data to ``code_bist_rdata[55]``)
   * - BIST faults and macro pin rules, RTL and final netlists
     - pass, 19 fault cases and 13 runs
   * - targets, script of 31d7c12
     - fail on the partition's IR share on default activity (1.23% and 1.00%)
   * - targets, script of 39b2916 on the same databases, run afterwards
     - pass: IR drop sum on the workload 0.290% (VDD) and 0.244% (VSS) at
       ``u_pair0``, against 3% per rail (bounds on default activity 1.90%
       and 1.58%); chains, clock gates, skew and insertion pass. Its
       ``targets-workload-bad`` fails on the same databases, as it must
   * - hand-off views
     - pass, 22 read-back checks
   * - each own check on its bad input
     - fails as it must

Unchecked and open
------------------

- The chip is not signed off: ``spi_miso`` drives the board's 10 pF plus the
  pad's own 0.34 pF, past the end of the kit's tables.
- ``signoff run --release`` passed at the partition (SIGNOFF PASS, 29
  checks) and was not run at the chip, since its pending row bars a release.
- The forwarded ports are left out of every flow session with two corners,
  so the flow's own figures never show them; only the command's timing does.
- The chip's main clock tree still has leaves up to 1 ns after its mean at
  the slow corner, which the forwarded-tap trial of ``chip_trials_3.rst``
  showed but did not cure.
