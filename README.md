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

![Chip after placement](runs/kimbolton_place_small.png)

**Status: trial netlist.** The RTL is complete at full size and all nine runs
of the testbench pass on it. Both levels are placed on their designed floorplans. Routing, GDS and
sign-off have not been run yet, so the chip is **not signed off**.

## Targets and results

| target (Statement of Work) | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.22 ns uncertainty | 137.5 MHz (7.2727 ns) | met at placement parasitics after the clock tree: `lane_pair` +0.02 ns, chip +0.01 ns (DAC bus +0.29 ns, science +0.69 ns), hold +0.02 ns and +0.03 ns at the fast corner | run place-2, 078e359 |
| loop latency, last ADC word at the pins to last DAC byte | at most 96 core cycles | 92 (RTL, worst dwell) | bench `test=workload`, 8d3a7af |
| all 256 loops updated in every dwell | 256 core cycles | 256 | bench `test=workload`, 8d3a7af |
| BIST pass on every macro | 8 of 8 | 8 of 8 on RTL (`BIST_RESULT` 0x300) | bench `test=bist`, 8d3a7af |
| cells | about 31,000 (estimate) | 36,978 logic cells (13,826 in each `lane_pair`, 9,326 at the top); the planned size is corrected to 37,000 | synthesis of run place-2, 078e359 |
| starting utilization | 53% | 51.9% (die 2,086.56 um square, core 1,394.40 x 1,391.04 um) | floorplan of run place-2, 078e359 |
| scan chains | 4, within 10% of the mean | 4 chains of 1,206, 1,205, 1,205 and 1,205 flops, each flushed by the scan shift simulation | run place-2, 078e359 |
| static IR drop | 3% per rail (2% top, 1% partition) | not run | |
| DRC and LVS, seal ring and fill | clean | not run | |
| netlist simulation of the loop bound and BIST | pass | not run | |
| mutants caught by the bench | 26 of 30, 14 of 20 in control logic | 26 of 30, 17 of 20 | `signoff run --only mutants`, 8d3a7af |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command;
only its SIGNOFF PASS counts as signed off), `yosys`, `openroad`,
`verilator`, `iverilog`, `klayout` and Python 3. The kit is IHP SG13G2 under
`$PDK_ROOT/ihp-sg13g2`. The flow reads the OpenROAD platform files of that kit
under `$FLOW_HOME/platforms/ihp-sg13g2` at run time.

## Test command

`.ci/run` installs what it needs and runs `make ci`. That runs the model's
self-test, the flow through global placement of `lane_pair` with its gate
(a constraint that matches nothing, an unconstrained endpoint, an illegal
macro or an unconnected supply fails it) and its floorplan check, the chip
through placement with its floorplan and scan check, the scan shift and
four-state reset simulations, `signoff run --early` on both levels, and
`signoff run --only lock,design,bench,mutants` on both levels. Each of the
project's own checks also runs once on a bad input from `tests/cases/`, where
it must fail. The run ends with a line `N passed, M failed` and takes about
ten minutes on 15 cores.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, which reads only the pins |
| `model/` | the bit-accurate reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated bench cases and the bad inputs that checks are seen to fail on |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the per-level setup, floorplan, power, placement, clock and ECO scripts |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, plan, partition, floorplan, pads, constraints, integration notes and design review |
| `runs/` | run table, run records and layout pictures |

## Open items

- Routing, GDS with seal ring and fill, DRC, LVS, antennas, IR drop and the
  full `signoff run` at both levels have not been run. The partition's first
  global route overflowed, and that is the next work.
- Timing so far is on placement parasitics. Scan-mode hold at the tester
  inputs still misses at the chip (-2.3 ns at the slow corner before repair
  in scan mode).
- The scan shift and four-state reset simulations pass on the placed and
  synthesized netlists of run place-2 (`make scan-sim reset-sim`), but not
  yet on routed netlists. Gate-level simulation by `signoff`, coverage, flat
  timing across the hierarchy and the 0.3 ns macro slack check have not been
  run or written yet.
- The partition's timing views used at the chip come from its placement, not
  from its routed layout.
