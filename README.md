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

**Status: second full pass, RTL frozen, partition signed off, chip not yet.**
Both levels reach a GDS, the chip's with seal ring and fill. In run full-2
(commit 116e56b) the partition `lane_pair` ends SIGNOFF PASS and the chip
SIGNOFF OPEN, with 27 checks passed, DRC and LVS clean. Its remaining
misses are one DAC pad path (-0.50 ns at the slow corner), clock
edges of 167 ps on the frame writer's gated tree and the `spi_miso` pad's
load at the end of the kit's tables; each stands in `signoff/pending` with
its figure. The RTL is frozen: the die and core outline that goes with it is
derived in the architecture plan (Outline at RTL freeze), and later changes
are ECOs.

![Chip after routing, run full-2](runs/kimbolton_route.png)

## Targets and results

Figures of run full-2 come from `signoff run` at each level on the databases
that `make` built from commit 116e56b, unless the row names another run.

| target (Statement of Work) | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at the slow corner with 5% OCV and 0.22 ns uncertainty | 137.5 MHz (7.2727 ns) | partition +0.116 ns (+0.074 ns at the output ports), pass; chip -0.503 ns on one path into the DAC pad flop `u_pad_dac_addr1`, all other 3,690 endpoints met | full-2, 116e56b |
| hold at the fast corner, 50 ps uncertainty | 0 ns or more | partition +0.048 ns; chip passes in func, bist and scan (scan-mode hold and removal at the tester pins repaired) | full-2, 116e56b |
| loop latency, last ADC word at the pins to last DAC word | at most 96 core cycles | 92, on RTL, the synthesized and the final netlist (gatesim, four starts each) | full-2, 116e56b |
| all 256 loops updated in every dwell | 256 core cycles | 256 | full-2, 116e56b |
| BIST pass on every macro | 8 of 8 | 8 of 8 (`BIST_RESULT` 0x300) on RTL and both netlists | full-2, 116e56b |
| cells | about 31,000 (estimate) | 39,961 cells at synthesis (14,806 in each `lane_pair`, 10,349 at the top); the planned size is corrected to 37,000 logic cells | synthesis, c5ed306 |
| starting utilization | 53% | 51.8% (die 2,086.56 um square, core 1,394.40 x 1,391.04 um) | plan, Outline at RTL freeze |
| scan chains | 4, within 10% of the mean | 1,206, 1,205, 1,205 and 1,205 flops (0.06% from the mean); the scan shift simulation flushes all four on the final netlists | targets script, full-2 |
| static IR drop | 3% per rail (2% chip, 1% partition) | command on the workload: partition 0.088% (VDD) and 0.080% (VSS), chip 0.344% and 0.287%; the targets script, on default activity, reads the partition at 1.23% and 1.00% | full-2, 116e56b |
| DRC and LVS, seal ring and fill | clean | both levels DRC (with fill density) and LVS clean | full-2, 116e56b |
| macro paths, 0.3 ns setup slack | 0.3 ns | 0.418 ns worst (science SRAM read data to its BIST register), pass | macro slack script, full-2 |
| coverage of the RTL | 90% of lines and branches | 100% and 100% at both levels | full-2, 116e56b |
| mutants caught by the bench | 26 of 30, 14 of 20 in control logic | chip 26 of 30 and 18 of 20, partition 28 of 30 and 15 of 20 | full-2, 116e56b |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command;
only its SIGNOFF PASS counts as signed off), `yosys`, `openroad`,
`verilator`, `iverilog`, `klayout` and Python 3. The kit is IHP SG13G2 under
`$PDK_ROOT/ihp-sg13g2`. The flow reads the OpenROAD platform files of that kit
under `$FLOW_HOME/platforms/ihp-sg13g2` at run time.

## Flow

`make LEVEL-STAGE` runs one stage of a level and every stage before it whose
inputs changed. The stages are `synth`, `floorplan`, `place_global`, `place`,
`cts`, `grt` (global route with electrical and timing repair), `route`
(detailed route with antenna repair and extraction), `eco` and `gds` (fill
cells, final netlist, extraction and GDS; for the chip also the merge of the
partition, the seal ring and metal fill). The `eco` stage repairs the routed
database on the route stage's extraction: hold delay cells that sit on
setup misses are taken out, then electrical, setup and hold repair run, and
only the nets that changed are routed again. Each stage saves its database
as `build/LEVEL/N_STAGE.odb`. `make lane_pair-views` writes the partition's
abstract and one timing view a corner, and the chip reads them.

## Test command

`.ci/run` installs what it needs and runs `make ci`. That runs the model's
self-test, the flow through global placement of `lane_pair` with its gate
(a constraint that matches nothing, an unconstrained endpoint, an illegal
macro or an unconnected supply fails it) and its floorplan check, the chip
through placement on the partition's placement views with its floorplan and
scan check, the scan shift and four-state reset simulations, `signoff run
--early` on both levels, and `signoff run --only
lock,design,bench,coverage,mutants` on both levels. Each of the project's own
checks also runs once on a bad input from `tests/cases/`, where it must fail.
The run ends with a line `N passed, M failed` and takes about eleven minutes
on 15 cores.

`make signoff` builds both levels from the checkout to GDS (about two hours on
eight threads), runs `signoff run` at the partition and then at the chip, and
then the project's own checks on the final databases: the scan shift and
four-state reset simulations of the final netlists, flat timing across both
levels in every mode at both corners, the 0.3 ns macro slack check, and the
targets report (utilization of the flat content, clock skew and insertion
delay, chain lengths, clock gates, IR drop share by level). Each own check
then runs on its bad input.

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

- One chip path misses setup by 0.503 ns at the slow corner: from the
  sequencer to the DAC pad flop `u_pad_dac_addr1.core_reg`, across about
  1 mm. The ECO stage repairs setup with both corners loaded, where the
  forwarded ports read 3.7 ns short and take the repair's effort; the next
  step is setup repair in a session with the slow corner alone. Flat timing
  across both levels reads the same path at -0.601 ns.
- Clock edges of 167 ps against 150 ps on 13 pins of the frame writer's
  gated tree, at the typical corner, cause not yet found.
- `spi_miso` drives the board's 10 pF plus its own 0.34 pF, past the end of
  the tables of every tri-state pad in the kit (10 pF).
- The targets script reads the partition's IR drop at 1.23% (VDD) and 1.00%
  (VSS) against its 1% share, on OpenSTA's default activity (118 mW against
  15.5 mW on the workload); the command's ir check passes at both levels on
  the workload.
- The chip's levels check passes on the partition's SIGNOFF PASS. Every
  miss and its figure is in `signoff/pending`.
