# Kimbolton-CDM

Kimbolton-CDM is a four-column code-division TES readout controller for the
warm readout board of a bolometer camera, built as a complete IHP SG13G2 chip
at 137.5 MHz. It reads four SQUID columns through a quad 16-bit ADC, runs a PI
loop for each of the 64 pixels of every column in 256-cycle row dwells, and
drives one feedback DAC per column with the signed sum of the 64 feedback
values under the next Walsh code row. A hardened partition, `lane_pair`, holds
two PI lanes with their gain and integrator SRAMs and is placed twice. The chip
has eight SRAM macros, a BIST controller, an SPI register port, a science
stream and a 64-pad ring.

**Status: release 1.2 (commit c0aee55, run full-9). The partition is
signed off; the chip is not signed off.** Run full-9 is one `make signoff`
from a fresh clone of commit c0aee55, at eight threads, and every step of it
passed (`runs/full_pass_9.rst`). The flow repairs the partition boundary,
the SRAM paths and the forwarded ports to margins of their own
(`runs/full_pass_7.rst`), and puts an antenna diode beside each gate that a
partition output drives. The partition `lane_pair` ends SIGNOFF PASS. The
chip passes every check of the command but one: the `spi_miso` pad drives
the board's 10 pF plus its own 0.34 pF, past the 10 pF end of the tables of
every pad in the kit that can release the pin. That row stands in
`signoff/pending`, so the chip cannot be signed off with this kit and this
board load, and `--release` was not run at the chip. Run full-10, the same
commit without the output load diodes and so with another placement,
passed every step as well.

![Chip after routing, run full-9](runs/kimbolton_route_small.png)

## Targets and results

Figures come from run full-9: `make signoff` from a fresh clone of commit
c0aee55, at eight threads (`runs/full_pass_9.rst`).

| target (Statement of Work) | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at the slow corner with 5% OCV and 0.22 ns uncertainty | 137.5 MHz (7.2727 ns) | chip +0.413 ns at registers, +0.226 ns at the output ports (`sci_data[2]`); partition +0.151 ns; flat timing across both levels +0.082 ns | full-9, c0aee55 |
| hold, every mode and corner | 0 ns or more | chip +0.080 ns, partition +0.050 ns; flat timing +0.033 ns | full-9, c0aee55 |
| clock edges at the typical corner | at most 150 ps | chip 91 ps worst, partition pass | full-9, c0aee55 |
| loop latency, last ADC word at the pins to last DAC word | at most 96 core cycles | 92, on RTL, the synthesized and the final netlist (gatesim, four starts each) | full-9, c0aee55 |
| all 256 loops updated in every dwell | 256 core cycles | 256 | full-9, c0aee55 |
| BIST pass on every macro, and a fault found | 8 of 8 | `BIST_RESULT` 0x300; each of 36 planted stuck bits on the read-data, BIST address and BIST data pins flags exactly its macro, on RTL and the final netlists; 17 faults on the functional address and data pins and the macro pins in scan shift are listed misses | full-9, c0aee55 |
| planned size | 31,000 cells (estimate) | 36,978 logic cells at `GAIN_WIDTH` 12 (13,826 in each `lane_pair`, 9,326 at the top); 39,961 with buffers and ties | full-9, c0aee55 |
| outline | at most 4,353,734 um2 | 2,086.56 um square, 4,353,733 um2 | full-9, c0aee55 |
| scan chains | 4, within 10% of the mean | 1,206, 1,205, 1,205 and 1,205 flops (0.06%); the scan shift simulation flushes all four on the final netlists | full-9, c0aee55 |
| static IR drop | 3% per rail (2% chip, 1% partition) | command on the workload: chip 0.346%, partition 0.085%; targets script, sum at a partition copy on the workload, 0.285% (VDD) and 0.243% (VSS) | full-9, c0aee55 |
| DRC and LVS, seal ring and fill | clean | both levels clean, fill density included | full-9, c0aee55 |
| macro paths, 0.3 ns setup slack | 0.3 ns | 0.378 ns worst (science SRAM read data), held by the flow's own 0.3 ns margin; 0.548 ns at the code SRAM | full-9, c0aee55 |
| `spi_miso` load | at most the pad's table, 10 pF | 10.35 pF, **open** (kit's pad tables) | full-9, c0aee55 |
| coverage of the RTL | 90% of lines and branches | 100% and 100% at both levels | full-9, c0aee55 |
| mutants caught by the bench | 26 of 30, 14 of 20 in control logic | chip 27 of 30 and 18 of 20, partition 28 of 30 and 15 of 20 | full-9, c0aee55 |
| power on the workload, typical corner | (reported) | chip 62.1 mW, partition 15.5 mW | full-9, c0aee55 |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command;
only its SIGNOFF PASS counts as signed off), `yosys`, `openroad`, `sta`,
`verilator`, `iverilog`, `klayout` and Python 3 with `tkinter` for the I/O
budget table. The kit is IHP SG13G2 under `$PDK_ROOT/ihp-sg13g2`. The flow
reads the OpenROAD platform files of that kit under
`$FLOW_HOME/platforms/ihp-sg13g2` at run time.

## Flow

`make LEVEL-STAGE` runs one stage of a level and every stage before it whose
inputs changed. The stages are `synth`, `floorplan`, `place_global`, `place`,
`cts`, `grt` (global route with electrical and timing repair), `route`
(detailed route with antenna repair and extraction), `eco` and `gds` (fill
cells, final netlist, extraction and GDS; for the chip also the merge of the
partition, the seal ring and metal fill). The `eco` stage repairs the routed
database on the route stage's extraction: hold delay cells that sit on
setup misses are taken out, then electrical, setup and hold repair run, and
only the nets that changed are routed again; at the chip it also adds delay
cells where scan mode leaves hold short. Every flow session loads the slow
and the fast corner, and with both loaded OpenSTA times the forwarded DAC
and science ports against a clock latency that mixes the corners, so paths
to those port clocks are left out of the flow's sessions and only the
sign-off command, one corner at a time, judges them. Each stage saves its
database as `build/LEVEL/N_STAGE.odb`, and a stage runs again only when the
content of one of its inputs changed. `make lane_pair-views` writes the
partition's abstract and one timing view a corner, each corner in a session
of its own, and the chip reads them. `make handoff` writes the hand-off
views of both levels from the final databases and reads each back (see the
integration notes).

## Test command

`.ci/run` installs what it needs and runs `make ci`. That runs the model's
self-test, the flow through global placement of `lane_pair` with its gate
(a constraint that matches nothing, an unconstrained endpoint, an illegal
macro or an unconnected supply fails it) and its floorplan check, the chip
through placement on the partition's placement views with its floorplan and
scan check, the scan shift and four-state reset simulations, the BIST
fault and macro pin check on the RTL and the synthesized netlists, `signoff run
--early` on both levels, and `signoff run --only
lock,design,bench,coverage,mutants` on both levels. Each of the project's own
checks also runs once on a bad input from `tests/cases/`, where it must fail.
The run ends with a line `N passed, M failed` and takes about twenty minutes
on 15 cores.

`make signoff` builds both levels from the checkout to GDS (about two hours on
eight threads), runs `signoff run` at the partition and then at the chip, and
then the project's own checks on the final databases: the scan shift and
four-state reset simulations of the final netlists, flat timing across both
levels in every mode at both corners, the 0.3 ns macro slack check, and the
targets report (utilization of the flat content, clock skew and insertion
delay, chain lengths, clock gates, the IR drop sum on the workload's power),
and the BIST fault and macro pin check on the final netlists. Each own check
then runs on its bad input, and `make handoff` ends the run.
`make io-budget` writes `doc/io_budget.rst` from the chip's sign-off timing.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, which reads only the pins |
| `model/` | the bit-accurate reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated bench cases and the bad inputs that checks are seen to fail on |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the per-level setup, floorplan, power, placement, clock and ECO scripts |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, plan, partition, floorplan, pads, constraints, integration notes and design review |
| `runs/` | run table, run records, sign-off figures and layout pictures |

## Open items

- **The chip is not signed off.** `spi_miso` drives the board's 10 pF plus
  the pad's own 0.34 pF (10.35 pF), past the 10 pF end of the tables of
  every pad in the kit that can release the pin; the output-only pads reach
  further but cannot release it while `spi_cs_n` is high. A board load of
  9.65 pF or less would be inside the tables. The row stands in
  `signoff/pending`. A transistor-level simulation of the pad at 10.35 pF,
  to check the timer's reading beyond the table, could not be made: the
  kit's pad netlist stops converging in ngspice 2 to 3 ns after its input
  edge (`runs/full_pass_5.rst`). By the tables' own slope the extra 0.35 pF
  adds under 0.04 ns of delay against the 50 ns SPI budget, a figure that
  no simulation confirms.
- The flow holds its margins by its own repair since release 1.2: 0.3 ns
  on SRAM paths and partition inputs, routed repair rounds to a target at
  each level, a clock tree that meets the partitions' registers, and the
  forwarded ports repaired with one corner loaded. Run full-10, without
  the 391 output load diodes and so on another placement, passed flat
  timing, macro slack and the forwarded ports again
  (`runs/full_pass_9.rst`). Hold is repaired to 0.08 ns at the chip and
  passes flat timing by 0.033 ns.
- A `frame_sync` that is already high when `rst_n` rises counts as a rising
  edge (the RTL is frozen; the integration notes ask the board to hold it
  low through reset).
- The BIST fault check plants stuck address, data and read-data bits on the
  pins that BIST drives and reads (36 faults, each found). The same
  address and data faults on the functional pins (17) are not found,
  because the macro takes its BIST pins while BIST runs; they stay in the
  bench as listed misses. Coupling faults inside the array are not planted.
- The macros take no hold-off from `scan_en`, so scan shift drives their
  pins with chain data: enables change with `BIST_EN`, and both ports of
  the science SRAM can meet at one address. The BIST fault check lists this
  as the miss `scan shift`. Memory contents are lost in shift, which scan
  does not need; the macro models do not say what such an access does.
- The interface specification lets the SPI read data be sampled at any
  instant between SCLK edges 8 and 16, looser than the crossing needs. A
  mutant that reloads the read data every cycle until edge 16 survives for
  that reason. The surviving mutants and the argument for each are in
  `runs/full_pass_7.rst`.
- A stricter reading of the kit's antenna deck, in which only a diode on the
  gate's own metal protects it, finds two gates above the deck's 200 in
  run full-9's chip GDS: 228.7 inside an SRAM of the partition, beside its
  address pins, and 211.0 inside the code SRAM. The sign-off command's
  notes on closing accept up to 220 for this reading, so the first is a
  listed miss. The router's own check, which knows the macro only from its
  LEF, passes the nets on the nearest pins, so its repair left them alone.
  Run full-7, without the output load diodes, had nine gates above 200, up
  to 441.4; one of them, behind a partition input whose diode stands on the
  chip's side of the pin, is gone in run full-9 by routing alone. The command's antenna check and the kit's deck pass at both
  levels.
