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

**Status: release 2.1 (commit 76c2aa4, run full-18). The partition is
signed off; the chip is open only on the `spi_miso` row of
`signoff/pending`.** Release 2.1 is a metal-only ECO on release 2.0 that
gives `ID` a mask revision field: 2.1 reads 0x4B434D03, and every release
from 1.0 to 2.0 read 0x4B434D01, although 1.2, 1.3 and 2.0 each changed what
is seen at the pins. Two spare gates of release 2.0's chip (`spare_11`'s
inverter and NOR gate) make bit 1 read 1 at the ID address; five nets are
routed again on Metal1 to Metal3, and every other wire, every cell, the
clock tree and every layer from Via3 up stay as in release 2.0
(`eco/README.rst`, `runs/full_pass_17.rst`, `runs/full_pass_18.rst`). The same release closes two
test gaps of release 2.0: the production program now finds write-data bits
stuck at 0 and faults at the DAC data pads, and the specification names the
two-cycle window in which SPI read data is taken, which the bench judges
(`runs/test_gaps_2_1.rst`). CI judges the released design in a patched copy
and takes 12 to 20 minutes.

Run full-18 is one `make signoff` from a fresh clone of commit 76c2aa4 at
eight threads, and all 43 of its steps passed. It rebuilds release 2.0 from
the head, whose final DEF files match run full-15's byte for byte, runs the
ECO in a patched copy of the checkout, and signs off release 2.1 there: the
partition ends SIGNOFF PASS and the chip SIGNOFF OPEN with only `spi_miso`
open, the `[frozen]` check passes with no cell added, removed, moved or
resized and 5 nets rerouted, and the GDS of 2.1 equals 2.0's on every layer
but Metal1, Via1, Metal2, Via2 and Metal3. Its final DEF files and every
sign-off figure equal those of run full-17, the first release run of 2.1,
which failed one step: the chip's floorplan check read 70.73% at placement,
because the flow record counts a partition copy at its timing view's area,
and a view written from the routed partition sums its fill cells too. The
check now counts each copy as its cells and SRAMs (59.35%; `doc/floorplan.rst`,
Utilization as the checks count it). A read window check joined the own
checks in the same run. Release 2.0 (commit 9a6421b, run full-15) stays the
frozen design; `make signoff RELEASE=2.0` was run whole as run full-19, and
release 1.3 in run full-16 (`runs/full_pass_16.rst`).

![Chip of release 2.1, run full-17 (run full-18 made the same final DEF), with the spare groups in red](runs/kimbolton_2.1_route_small.png)

## Targets and results

Figures come from run full-18, the release run of release 2.1: `make
signoff` from a fresh clone of commit 76c2aa4, at eight threads
(`runs/full_pass_18.rst`; every figure equals run full-17's, whose record
has the before-and-after table). A cell in bold misses its target.

| target (Statement of Work) | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at the slow corner with 5% OCV and 0.22 ns uncertainty | 137.5 MHz (7.2727 ns) | chip +0.135 ns; partition +0.209 ns; flat timing across both levels +0.017 ns; paths through the ECO gates +1.890 ns | full-18, 76c2aa4 |
| hold, every mode and corner | 0 ns or more | chip +0.077 ns; partition +0.002 ns; flat timing +0.043 ns (fast corner, every mode); paths through the ECO gates +0.448 ns | full-18, 76c2aa4 |
| clock edges at the typical corner | at most 150 ps | chip 110 ps; partition 47 ps | full-18, 76c2aa4 |
| loop latency, last ADC word at the pins to last DAC word | at most 96 core cycles | 92, on RTL, the synthesized and the final netlist (gatesim) | full-18, 76c2aa4 |
| all 256 loops updated in every dwell | 256 core cycles | 256 | full-18, 76c2aa4 |
| BIST pass on every macro, and a fault found | 8 of 8 | `BIST_RESULT` 0x300; each of 36 stuck bits on the read-data and BIST pins flags its macro in BIST, and of 25 on the functional address and data pins and 16 at the DAC data pads all but one are flagged at the pins by the production program, on RTL, the synthesized and the final netlists (the one is a gain bit above `GAIN_WIDTH`, which the access interface always writes as 0). No macro is enabled while `test_mode` is high over captures of one to eight cycles | full-18, 76c2aa4 |
| planned size | 31,000 cells (estimate) | 38,553 synthesized cells at `GAIN_WIDTH` 12 (14,011 in each `lane_pair`, 10,531 at the top), buffers and ties included, in release 2.0's synthesis, which the layout keeps; the patched RTL of 2.1 synthesizes to 10,471 at the top | full-18, 76c2aa4 |
| outline | at most 4,353,734 um2 | 2,086.56 um square, 4,353,733 um2 | full-18, 76c2aa4 |
| scan chains | 4, within 10% of the mean | 1,216 flops each (0.00%), spares included; no flop but the synchronizers' off a chain; the scan shift simulation flushes all four on the final netlists | full-18, 76c2aa4 |
| static IR drop | 3% per rail (2% chip, 1% partition) | command on the workload: chip 0.3545%, partition 0.103%; targets script, sum at a partition copy on the workload, 0.309% (VDD) and 0.250% (VSS) | full-18, 76c2aa4 |
| DRC and LVS, seal ring and fill | clean | both levels clean, fill density included | full-18, 76c2aa4 |
| macro paths, 0.3 ns setup slack | 0.3 ns | 0.413 ns worst (code SRAM read data), 0.449 ns at the science SRAM | full-18, 76c2aa4 |
| `spi_miso` load | at most the pad's table, 10 pF | **10.35 pF** (kit's pad tables, pending) | full-18, 76c2aa4 |
| coverage of the RTL | 90% of lines and branches | 100% and 100% at both levels | full-18, 76c2aa4 |
| mutants caught by the bench | 26 of 30, 14 of 20 in control logic | chip 27 of 30 and 19 of 20, partition 29 of 30 and 15 of 20 (chip mutant 106 caught since the read-window checks) | full-18, 76c2aa4 |
| power on the workload, typical corner | (reported) | chip 63.1 mW, partition 15.7 mW | full-18, 76c2aa4 |
| stricter antenna reading (sign-off notes on closing) | at most 220 | partition: no gate above 200; chip: two over 200, worst 202.1, none on the ECO's nets (full-14: 232.3 with jumpers in the chip's repair; full-13: 503.6; release 1.3: 211.0) | full-18, 76c2aa4 |
| mask revision in `ID` (interface specification, Chip revision) | a value no earlier release reads | 0x4B434D03 on the patched RTL, its synthesis and the final netlist (bench, gatesim, reset simulation) | full-18, 76c2aa4 |
| metal-only ECO on release 2.0 | no cell added, removed, moved or resized; other layers unchanged | 0, 0, 0, 0; 5 nets rerouted on Metal1 to Metal3; GDS equal to 2.0's on the 40 other layers | full-18, 76c2aa4 |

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

Release 2.0's RTL and scripts in the checkout are the frozen design. A later
change that must keep a routed layout follows the ECO rule in
`eco/README.rst`: an RTL patch that make applies to a copy, a script on the
frozen database, and a sign-off configuration of its own with a `[frozen]`
table.

| command | builds |
|---|---|
| `make signoff` | release 2.1, the default (`scripts/signoff_eco.sh`): release 2.0 from the head at the thread count of its released run, the check of its final DEF files against run full-15's sums, then the ECO of `eco/release_2.1` in a patched copy, `build/release_2.1/tree`, where 2.1 is signed off |
| `make signoff RELEASE=2.0` | release 2.0 alone, from the head, as in run full-15 (`scripts/signoff_all.sh`) |
| `make signoff RELEASE=1.3` | release 1.3 from its own commit (45083b6): `scripts/release_tree.sh` extracts it to `build/release_1.3/tree`, checks its RTL against `eco/release_1.3/rtl.sha256` and its sign-off configurations against `eco/release_1.3/*.toml`, and runs its own `make signoff` there, which rebuilds release 1.2 as its base. This needs the repository's history, which a clone carries |

Run full-18 made release 2.1 (run full-17 before it failed the chip's
floorplan check), run full-19 release 2.0 alone, all 35 steps passed with
final DEF files equal to run full-15's, and run full-16 release 1.3.

## Test command

`.ci/run` installs what it needs and runs `make ci` (`scripts/ci.sh`). Four
groups of steps run side by side, each sign-off run on `THREADS` cores, and
the run ends with a line `N passed, M failed`.

- Model: the reference model's self-test, and its bad input.
- Flow: `lane_pair` through global placement with its gate (a constraint
  that matches nothing, an unconstrained endpoint, an illegal macro or an
  unconnected supply fails it) and its floorplan and scan check, each also
  on its bad input. Then `signoff run --early` on the partition's placed
  database, and on the chip's synthesized netlist with the partition's views
  written from that placement.
- Release 2.0: `signoff run --only lock,design,bench` of both levels at the
  checkout's root.
- Release 2.1: `scripts/eco_tree.sh 2.1` copies the tracked files to
  `build/ci/release_2.1/tree` and applies `eco/release_2.1/rtl.patch` with
  no fuzz; a stale and a fuzzy hunk (`tests/cases/eco_patch_*.patch`) must
  each make it fail. There `signoff run --only
  lock,design,bench,coverage,mutants` judges `eco/release_2.1/kimbolton.toml`
  and `signoff/lane_pair.toml`. The lock reads N/A in the copy, since no
  lock lies beside it, and is judged at the root.

The chip's placement, the scan shift and four-state reset simulations, the
BIST fault, macro pin and production test bench with their bad inputs, and
coverage and mutants of release 2.0 moved from CI to `make signoff`, which
runs each of them on the final databases. CI on commit dbc6121 passed 18 of
18 steps in 1,180 s at four threads pinned to four cores, beside the
eight-thread release run, and on commit f824db8 in 709 s at four threads
with the machine otherwise idle; the two release 2.1 sign-off runs set its
length.

`make signoff` for release 2.1 builds release 2.0 to GDS (about 80 minutes
on eight threads), checks its final DEF files against `eco/release_2.1/base.sha256`
and fails on a bad copy of the sums, makes the patched copy, synthesizes its
RTL for `equiv`, runs the ECO stage (`make eco-layout`), writes the 2.1 GDS
(`make eco-gds`) and compares it with 2.0's on every layer outside the five
of the ECO (`make gds-compare`, and its bad input with one Activ fill square
moved), and reports the paths through the new gates in every mode at both
corners (`make eco-paths`). It judges the lock at the root, signs off the
partition and then the chip in the copy, and runs the project's own checks
there on the 2.1 databases: the scan shift and four-state reset simulations
of the final netlists, flat timing across both levels in every mode at both
corners, the 0.3 ns macro slack check, the read window check, the targets report (utilization of
the flat content, clock skew and insertion delay, chain lengths and every
flop on a chain but the synchronizers', clock gates, the IR drop sum on the
workload's power), the BIST fault, macro pin and production test check on
the final and the synthesized netlists, the stricter antenna reading of the
kit's deck on both GDS (`make antenna-strict`), and the hand-off views. Each
own check also runs on its bad input (the bench checks on bad copies of the
RTL). `make abstract-antenna` runs with release 2.0 only, since the ECO's
nets touch no partition pin. `make eco-images` draws the pictures of 2.1.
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
| `eco/` | the rule for later ECOs, release 2.1's ECO, and what builds release 1.3 again from its commit |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, plan, partition, floorplan, pads, constraints, integration notes and design review |
| `runs/` | run table, run records, sign-off figures and layout pictures |

## Open items

- **`spi_miso` load.** `spi_miso` drives the board's 10 pF plus the pad's
  own 0.34 pF (10.35 pF), past the 10 pF end of the tables of every pad in
  the kit that can release the pin; the output-only pads reach further but
  cannot release it while `spi_cs_n` is high. A board load of 9.65 pF or
  less would be inside the tables. The row stands in `signoff/pending`. A
  transistor-level simulation of the pad at 10.35 pF could not be made: the
  kit's pad netlist stops converging in ngspice 2 to 3 ns after its input
  edge (`runs/full_pass_5.rst`). By the tables' own slope the extra 0.35 pF
  adds under 0.04 ns against the 50 ns SPI budget, a figure that no
  simulation confirms.
- The flow record's `util` column (`build/flow_runs.txt`, and the runs
  table) counts each partition copy at its timing view's area, which takes
  in the partition's fill once the view is written from the routed
  partition, so it reads the chip some 11 points fuller than its cells and
  SRAMs are (72.8% against 61.5% at the end, run full-18). The floorplan and targets
  checks count cells and SRAMs; the record was left as it is, since the
  flow scripts of release 2.0 are frozen.
- The partition's hold slack is 0.002 ns, on the input `pixel_index[3]` at
  the fast corner. The flow reads it 0.06 ns better, because with both
  corners loaded the port's delay counts from a mean clock arrival that
  mixes them, so the flow's hold margin does not reach the ports.
- The partition abstract carries partial metal areas per layer, but
  OpenROAD's antenna check reads only a block pin's gate and diffusion
  areas, so the partition's own wire from a pin to its gates is never added
  to the chip's wire on that net. Every partition input has a diode inside
  the partition, which the abstract's diffusion area carries, and since
  commit b161a3b one beside its pin on the chip's side as well.
- The chip's wire length (1.633e6 um in run full-15) is 10% above release
  1.3's: its global placement is 7% longer than release 1.2's with or
  without the spares, and the code store's SPI side sits beside
  `u_mem_access` in the east column, so memory read paths run round a
  partition. The worst setup path (+0.135 ns) is one of them. This was
  traced but not changed (`runs/full_pass_13.rst`, The chip).
- The production program checks one address bit of each macro, every
  write-data bit stuck at 1, every one stuck at 0 but the gain bits above
  `GAIN_WIDTH`, and every `dac_data` pin (`runs/test_gaps_2_1.rst`). Those
  gain bits cannot be found stuck at 0, since the access interface always
  writes 0 there and the lanes never use them. Further address bits and
  coupling faults inside the arrays are not planted.
- The interface specification names the SPI read window, core cycle 2 or 3
  after SCLK edge 8, and the bench judges reads of `STATUS`, `LATE_COUNT` and
  `ALARM` across a change against it, so a mutant that reloads the read data
  every cycle until edge 16 fails the bench (`make
  bench-read-window-mutant`, `runs/test_gaps_2_1.rst`), and so does the
  sign-off command's chip mutant 106, which survived in run full-15. The
  window rests on the request leading `clk` at the synchronizer by 0 to
  1 ns, which `make read-window` checks on the final database at every
  corner (0.285 to 0.934 ns, run full-18). The bench places edge 8 at least
  a quarter cycle from a `clk` edge, so it does not exercise the window's
  edges.
