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

**Status: release 1.3 (commit 45083b6, run full-12). The partition is
signed off; the chip is not signed off.** Release 1.3 is release 1.2's
routed layout (commit c0aee55, run full-9) with a functional ECO at each
level: no SRAM is accessed in scan shift or in the two cycles after it, a
`frame_sync` that is high when the reset ends is no longer an edge, diodes
stand at the partition SRAMs' address pins, and spare gates are spread over
both levels (`runs/full_pass_11.rst`). Run full-12 is one `make signoff` from
a fresh clone of commit 45083b6, at eight threads, and every step of it
passed. It rebuilds release 1.2 from its RTL, shows both routed bases byte
for byte equal to run full-9's, and places only new cells and routes only
their nets. The partition `lane_pair` ends SIGNOFF PASS, with the command's
frozen, equiv and rtl checks passing against the base and the new RTL. The
chip passes every check of the command but one: the `spi_miso` pad drives
the board's 10 pF plus its own 0.34 pF, past the 10 pF end of the tables of
every pad in the kit that can release the pin. That row stands in
`signoff/pending`, so the chip cannot be signed off with this kit and this
board load, and `--release` was not run at the chip. The first release run,
full-11, failed the record of figures, which the change had moved, and three
own checks on paths of the patched build; commits 6b80587 to 45083b6 fixed
them.

![Chip after the ECO's routing, run full-11, whose final DEF run full-12 repeats byte for byte](runs/kimbolton_route_small.png)

## Targets and results

Figures come from run full-12: `make signoff` from a fresh clone of commit
45083b6, at eight threads (`runs/full_pass_11.rst`). Its final DEF files
and netlists are byte for byte those of run full-11, and every sign-off
figure but the bench's run time equals run full-11's.

| target (Statement of Work) | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at the slow corner with 5% OCV and 0.22 ns uncertainty | 137.5 MHz (7.2727 ns) | chip +0.408 ns at registers, +0.226 ns at the output ports (`sci_data[2]`); partition +0.199 ns; flat timing across both levels +0.119 ns | full-12, 45083b6 |
| hold, every mode and corner | 0 ns or more | chip +0.076 ns, partition +0.050 ns; flat timing +0.032 ns | full-12, 45083b6 |
| clock edges at the typical corner | at most 150 ps | chip 96 ps worst, partition 79 ps | full-12, 45083b6 |
| loop latency, last ADC word at the pins to last DAC word | at most 96 core cycles | 92, on RTL, the synthesized and the final netlist (gatesim, four starts each) | full-12, 45083b6 |
| all 256 loops updated in every dwell | 256 core cycles | 256 | full-12, 45083b6 |
| BIST pass on every macro, and a fault found | 8 of 8 | `BIST_RESULT` 0x300; each of 36 planted stuck bits on the read-data, BIST address and BIST data pins flags exactly its macro, on RTL, the synthesized and the final netlists; 17 faults on the functional address and data pins are listed misses. No macro is enabled in scan shift, and the enable guard and the two-port rule hold across 24 scan bursts on the final netlists | full-12, 45083b6 |
| planned size | 31,000 cells (estimate) | 37,389 logic cells at `GAIN_WIDTH` 12 (13,998 in each `lane_pair`, 9,393 at the top), spares included; 40,447 in the synthesized netlists with buffers and ties | full-12, 45083b6 |
| outline | at most 4,353,734 um2 | 2,086.56 um square, 4,353,733 um2 | full-12, 45083b6 |
| scan chains | 4, within 10% of the mean | 1,206, 1,205, 1,205 and 1,205 flops (0.06%); the scan shift simulation flushes all four on the final netlists | full-12, 45083b6 |
| static IR drop | 3% per rail (2% chip, 1% partition) | command on the workload: chip 0.347%, partition 0.091%; targets script, sum at a partition copy on the workload, 0.293% (VDD) and 0.243% (VSS) | full-12, 45083b6 |
| DRC and LVS, seal ring and fill | clean | both levels clean, fill density included | full-12, 45083b6 |
| macro paths, 0.3 ns setup slack | 0.3 ns | 0.374 ns worst (science SRAM read data), 0.551 ns at the code SRAM | full-12, 45083b6 |
| `spi_miso` load | at most the pad's table, 10 pF | 10.35 pF, **open** (kit's pad tables) | full-12, 45083b6 |
| coverage of the RTL | 90% of lines and branches | 100% and 100% at both levels | full-12, 45083b6 |
| mutants caught by the bench | 26 of 30, 14 of 20 in control logic | chip 27 of 30 and 18 of 20, partition 29 of 30 and 15 of 20 | full-12, 45083b6 |
| power on the workload, typical corner | (reported) | chip 62.1 mW, partition 15.5 mW | full-12, 45083b6 |
| stricter antenna reading (sign-off notes on closing) | at most 220 | partition: no gate above 200; chip: two gate shapes on one net at 211.0 inside the code SRAM (release 1.2: 228.7 behind an integrator SRAM's address pins) | full-12, 45083b6 |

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

### Releases

Release 2.0, the default, is one full build of both levels from the RTL and
scripts of the checkout, partition first; its RTL and scripts are the frozen
design from here on. A later change that must keep a routed layout follows
the ECO rule in `eco/README.rst`: an RTL patch that make applies to a copy, a
script on the frozen database, and a sign-off configuration of its own with
a `[frozen]` table. `make signoff RELEASE=1.3` builds and signs off release
1.3 from its own commit (45083b6): `scripts/release_tree.sh` extracts it to
`build/release_1.3/tree`, checks its RTL against `eco/release_1.3/rtl.sha256`
and its sign-off configurations against `eco/release_1.3/*.toml` (the
`[frozen]` tables that hold it to release 1.2's routed database), and runs
its own `make signoff` there, which rebuilds release 1.2 as its base. This
needs the repository's history, which a clone carries.

## Test command

`.ci/run` installs what it needs and runs `make ci`. That runs the model's
self-test, the flow through global placement of `lane_pair` with its gate
(a constraint that matches nothing, an unconstrained endpoint, an illegal
macro or an unconnected supply fails it) and its floorplan check, the chip
through placement on the partition's placement views with its floorplan and
scan check, the scan shift and four-state reset simulations, the BIST
fault, macro pin and production test check on the RTL and the synthesized
netlists, `signoff run --early` on both levels, and `signoff run --only
lock,design,bench,coverage,mutants` on both levels. Each of the project's own
checks also runs once on a bad input from `tests/cases/`, where it must fail.
The run ends with a line `N passed, M failed` and takes about forty minutes
on 15 cores at four threads, longer than the twenty it aims at, because the
fault bench is built three times.

`make signoff` builds both levels from the checkout to GDS (about two hours on
eight threads), runs `signoff run` at the partition and then at the chip, and
then the project's own checks on the final databases: the scan shift and
four-state reset simulations of the final netlists, flat timing across both
levels in every mode at both corners, the 0.3 ns macro slack check, the
targets report (utilization of the flat content, clock skew and insertion
delay, chain lengths and every flop on a chain but the synchronizers', clock
gates, the IR drop sum on the workload's power), the BIST fault, macro pin
and production test check on the final and the synthesized netlists, the
stricter antenna reading of the kit's deck on both GDS (`make
antenna-strict`), and the check that the chip's antenna repair reads the
partition abstract's figures (`make abstract-antenna`). Each own check also
runs on its bad input (the bench checks on bad copies of the RTL beside the
layout), and `make handoff` ends the run.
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
| `eco/` | the rule for later ECOs, and what builds release 1.3 again from its commit |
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
  passes flat timing by 0.032 ns in runs full-11 and full-12.
- The BIST fault check plants stuck address, data and read-data bits on the
  pins that BIST drives and reads (36 faults, each found). The same
  address and data faults on the functional pins (17) are not found,
  because the macro takes its BIST pins while BIST runs; they stay in the
  bench as listed misses. Coupling faults inside the array are not planted.
- The macro hold-off covers shift and the two cycles after it. A capture
  of three cycles or more runs the macros from the state that the chains
  loaded, so the pattern generator must keep captures to two cycles and
  treat the macros as black boxes (integration notes, Scan test). The BIST
  fault check judges the boundaries only on the final netlists; a hold-off
  without its two cycles was seen to fail it only on run full-9's netlists
  with the gates added by hand, not on a netlist that the flow built.
- The hold-off flops must stay off the scan chains, and release 1.3 adds
  them by ECO as plain flops. The flow's own scan insertion has no
  exclusion for them yet, so a full build of release 1.3's RTL (as CI makes
  through placement) would stitch them into a chain. That belongs to the
  next full build.
- There are no spare flops: one with its clock on a tie cell fails the
  sign-off command's check that every register is clocked, and one on the
  clock tree would add loads to its leaves.
- The interface specification lets the SPI read data be sampled at any
  instant between SCLK edges 8 and 16, looser than the crossing needs. A
  mutant that reloads the read data every cycle until edge 16 survives for
  that reason. The surviving mutants and the argument for each are in
  `runs/full_pass_7.rst`.
- A stricter reading of the kit's antenna deck, in which only a diode on the
  gate's own metal protects it (`make antenna-strict`), found a gate at
  228.7 inside an integrator SRAM of the partition in release 1.2, beside
  its address pins. The router's own check, which knows the macro only from
  its LEF, passed those nets. Release 1.3 puts a diode at each SRAM address
  pin of the partition; on the GDS of runs full-11 and full-12 the reading
  finds no gate above 200 in the partition, and at the chip two gate shapes
  on one net at 211.0 inside the code SRAM. The sign-off command's notes on
  closing accept up to 220 for this reading. The partition's abstract still
  carries no antenna figures, so the chip routes nets into `lane_pair`
  without them: run full-7's gate at 441.4 behind `mem_addr[4]` went away by
  routing alone, and nothing in the flow ensures that. That belongs to the
  next full build. The command's antenna check and the kit's deck pass at
  both levels.
