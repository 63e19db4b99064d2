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

**Status: release 2.2 (commit 9c97c31, run full-20). The partition is
signed off; the chip is open only on the `spi_miso` row of
`signoff/pending`. Two of the project's own checks fail on the new layout:
the read window check (the SPI request leads `clk` by up to 1.351 ns
against 1 ns) and the stricter antenna reading at the chip (worst 245.2
against 220); both are listed under Open items.** Release 2.2 is a new layout of both levels from the
RTL, and reads 0x4B434D04 in `ID`. It mends two faults that releases 2.0 and
2.1 carry:

- After its reset ended, the receiver framed the word in flight when its
  first sample had `adc_fco = 1`, and with a gap of `adc_fco = 0` after that
  word the dwell counted it as `x_0`, so its error came from one word early.
  `sample_fco` now resets to 1, so the sample before the first one counts as
  `adc_fco = 1` (interface specification, Receiver). The bench releases
  `rx_reset` at the sample before a word and at each of its eight samples,
  with a gap after it, and compares that dwell's DAC words with its model;
  on the old reset value it fails at samples 0 to 3.
- The scan constraints held `scan_en` at 1, so no path from it was timed
  and its 0 to 10 ns budget was met by nothing. It is now timed in scan test
  at both levels. At the chip, seven delay cells between the pad and the
  enable tree give hold from the pin +0.876 ns at the fast corner, with
  +15.36 ns of setup at the slow corner; in the partition the tree meets
  hold without them (+0.558 ns).

The chip's new layout left one BIST compare path at -0.11 ns after the
routed repair, behind gates that the kit has in one size only, so the chip
has a scripted `fix` stage that buffers such drivers on the routed database
(`flow/lib/run_fix.tcl`). Releases 2.1 and 2.0 are built from commit
a4b4eed, and release 1.3 from its own commit (Releases, below).

![Chip of release 2.2, run full-20, with the spare groups in red](runs/kimbolton_2.2_route_small.png)

## Targets and results

Figures come from run full-20, the release run of release 2.2, at eight
threads (`runs/full_pass_20.rst`, which says how the run was made). A cell
in bold misses its target.

| target (Statement of Work) | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at the slow corner with 5% OCV and 0.22 ns uncertainty | 137.5 MHz (7.2727 ns) | chip +0.158 ns; partition +0.209 ns; flat timing across both levels +0.082 ns | full-20, 9c97c31 |
| hold, every mode and corner | 0 ns or more | chip +0.093 ns; partition +0.002 ns; flat timing +0.043 ns (fast corner, every mode) | full-20, 9c97c31 |
| `scan_en` in scan test, 0 to 10 ns after `clk` | timed, setup and hold met | chip: hold +0.876 ns (fast), setup +15.36 ns (slow), 1,577 endpoints; partition: hold +0.558 ns, setup +11.65 ns, 1,647 endpoints | full-20, 9c97c31 |
| clock edges at the typical corner | at most 150 ps | the sign-off's clocks check passes at both levels (27 and 15 items); the edge figure itself was not read out of this run | full-20, 9c97c31 |
| loop latency, last ADC word at the pins to last DAC word | at most 96 core cycles | 92, on RTL, the synthesized and the final netlist (gatesim) | full-20, 9c97c31 |
| all 256 loops updated in every dwell | 256 core cycles | 256 | full-20, 9c97c31 |
| BIST pass on every macro, and a fault found | 8 of 8 | `BIST_RESULT` 0x300; the BIST fault, macro pin and production test bench catches 76 planted faults with 1 listed miss (a gain bit above `GAIN_WIDTH`, which the access interface always writes as 0), on RTL, the synthesized and the final netlists, and no macro is enabled while `test_mode` is high | full-20, 9c97c31 |
| planned size | 31,000 cells (estimate) | 38,548 synthesized cells at `GAIN_WIDTH` 12 (14,011 in each `lane_pair`, 10,526 at the top by the sign-off's count), buffers and ties included | full-20, 9c97c31 |
| outline | at most 4,353,734 um2 | 2,086.56 um square, 4,353,733 um2 | full-20, 9c97c31 |
| scan chains | 4, within 10% of the mean | 1,216 flops each (0.00%), spares included; no flop but the synchronizers' off a chain; the scan shift simulation flushes all four on the final netlists | full-20, 9c97c31 |
| static IR drop | 3% per rail (2% chip, 1% partition) | command on the workload: chip 0.400%, partition 0.103%; targets script, sum at a partition copy on the workload, 0.310% (VDD) and 0.250% (VSS) | full-20, 9c97c31 |
| DRC and LVS, seal ring and fill | clean | both levels clean, fill density included | full-20, 9c97c31 |
| macro paths, 0.3 ns setup slack | 0.3 ns | 0.435 ns worst (code SRAM read data) | full-20, 9c97c31 |
| `spi_miso` load | at most the pad's table, 10 pF | **10.35 pF** (kit's pad tables, pending) | full-20, 9c97c31 |
| coverage of the RTL | 90% of lines and branches | the coverage check passes at both levels | full-20, 9c97c31 |
| mutants caught by the bench | 26 of 30, 14 of 20 in control logic | chip 27 of 30 and 19 of 20, partition 29 of 30 and 15 of 20 | full-20, 9c97c31 |
| power on the workload, typical corner | (reported) | chip 63.0 mW, partition 15.7 mW | full-20, 9c97c31 |
| stricter antenna reading (sign-off notes on closing) | at most 220 | **chip: 2 gates over 220, worst 245.2** (the own check fails); partition: none over 200 | full-20, 9c97c31 |
| mask revision in `ID` (interface specification, Chip revision) | a value no earlier release reads | 0x4B434D04 on the RTL, its synthesis and the final netlist (bench, gatesim, reset simulation) | full-20, 9c97c31 |
| receiver framing after a reset (interface specification, Receiver) | a word whose `adc_fco` rise the receiver did not see is never framed | the bench's releases at each sample of a word pass; the old reset value fails at samples 0 to 3 | full-20, 9c97c31 |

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
cells where scan mode leaves hold short. The chip has one more stage, `fix`
(`make kimbolton-fix`, `flow/lib/run_fix.tcl`), which puts a buffer beside
each gate with an edge slower than 0.5 ns on a setup path that the routed
repair left under its target, and routes the changed nets. Every flow session loads the slow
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

The checkout builds release 2.2. Every earlier release is built and signed
off from its own commit: `scripts/release_tree.sh` extracts the commit named
in `eco/release_VERSION/commit` to `build/release_VERSION/tree`, checks its
RTL against `eco/release_VERSION/rtl.sha256` and its sign-off
configurations against the copies beside it, and runs that commit's own
`make signoff` there. This needs the repository's history, which a clone
carries.

| command | builds |
|---|---|
| `make signoff` | release 2.2, the default (`scripts/signoff_all.sh`): both levels from this checkout's RTL to GDS, sign-off and the project's own checks |
| `make signoff RELEASE=2.1` | release 2.1 at commit a4b4eed: release 2.0 from its RTL, the check of its final DEF files against run full-15's sums, then the metal-only ECO of `eco/release_2.1` in a patched copy, where 2.1 is signed off (`eco/README.rst`) |
| `make signoff RELEASE=2.0` | release 2.0 alone at commit a4b4eed, as in run full-15 |
| `make signoff RELEASE=1.3` | release 1.3 at commit 45083b6, which rebuilds release 1.2 as its base |

The scripts of the 2.1 ECO (`eco/release_2.1`, `scripts/eco.mk`,
`scripts/eco_checks.mk`, `scripts/signoff_eco.sh`, `scripts/eco_tree.sh`
and the scripts they call) stay in the tree, and run at commit a4b4eed.
Neither the head's make nor CI calls them. Commit a4b4eed builds the same
files as commit 76c2aa4 of runs full-18 (release 2.1) and full-19 (release
2.0), and differs from it in documents alone. Run full-16 made release 1.3.

## Test command

`.ci/run` installs what it needs and runs `make ci` (`scripts/ci.sh`). Three
groups of steps run side by side, each sign-off run on `THREADS` cores, and
the run ends with a line `N passed, M failed`.

- Model: the reference model's self-test, and its bad input.
- Flow: `lane_pair` through global placement with its gate (a constraint
  that matches nothing, an unconstrained endpoint, an illegal macro or an
  unconnected supply fails it) and its floorplan and scan check, each also
  on its bad input. Then `signoff run --early` on the partition's placed
  database, and on the chip's synthesized netlist with the partition's views
  written from that placement.
- Release: `signoff run --only lock,design,bench,coverage,mutants` of both
  levels at the checkout's root.

The chip's placement, the scan shift and four-state reset simulations, the
BIST fault, macro pin and production test bench with their bad inputs, and
everything after global placement run in `make signoff`, on the final
databases. CI on commit a440c3c passed 13 of 13 steps in 1,661 s at four
threads, beside the release run's layout. The commits after it change the
release script, the chip's `fix` stage, the sign-off record and documents,
which change nothing that a CI step runs.

`make signoff` builds both levels to GDS, writes the partition's views,
runs the chip's floorplan check and its bad input, judges the lock, signs
off the partition and then the chip, and runs the project's own checks on
the final databases: the scan shift and four-state reset simulations of the
final netlists, flat timing across both levels in every mode at both
corners, the 0.3 ns macro slack check, the read window check, the targets
report (utilization of the flat content, clock skew and insertion delay,
chain lengths and every flop on a chain but the synchronizers', clock
gates, the IR drop sum on the workload's power), the BIST fault, macro pin
and production test check on the final and the synthesized netlists, the
stricter antenna reading of the kit's deck on both GDS (`make
antenna-strict`), the abstract's antenna figures (`make abstract-antenna`)
and the hand-off views. Each own check also runs on its bad input (the bench
checks on bad copies of the RTL). `make images` draws the layout pictures,
and `make io-budget` writes `doc/io_budget.rst` from the chip's sign-off
timing.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, which reads only the pins |
| `model/` | the bit-accurate reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated bench cases and the bad inputs that checks are seen to fail on |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the per-level setup, floorplan, power, placement, clock and ECO scripts |
| `eco/` | what builds releases 2.1, 2.0 and 1.3 again from their commits, and the scripts of the 2.1 ECO |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, plan, partition, floorplan, pads, constraints, integration notes and design review |
| `runs/` | run table, run records, sign-off figures and layout pictures |

## Open items

- **Read window lead.** The read window check fails on release 2.2: at the
  slow corner the SPI read request can reach the synchronizer's first flop
  up to 1.351 ns before `clk`, against the 1 ns that the interface
  specification (Read window) states and the check allows (0.801 to
  1.351 ns slow, 0.549 to 0.898 ns typical, 0.422 to 0.653 ns fast; run
  full-20). The new layout brings the request 0.6 ns earlier than release
  2.1's. So a `clk` edge up to 1.35 ns before edge 8 can count as the first
  one after it. The bench places edge 8 at least a quarter cycle (1.82 ns)
  from a `clk` edge, so its read judgements still hold, but the stated
  bound does not. Delay on the request ahead of the synchronizer would
  bring it back, and was not made in this release.
- **Stricter antenna reading at the chip.** Two gates read over 220 on the
  chip's final GDS, worst 245.2 (run full-20; release 2.1 read 202.1 at
  worst). The sign-off command's own antenna check passes, and the
  partition reads none over 200. The gates were not traced in this release.
- The sign-off command's chip mutants leave three survivors: a
  synchronizer output never reset, `bist_check_q` never reset, and the
  clock gate's test enable inverted at the frame writer's gate. No bench
  run holds `scan_en` at its operating value while checking the frame
  writer's clock, so the last needs a test of its own.
- The bench's receiver releases rest on the RTL's latencies: a `CONTROL`
  write takes effect at the third `clk` edge after SCLK edge 48, and the
  receiver takes its first sample at the third `adc_dco` rise after that.
  The interface specification only bounds a write's effect to eight core
  cycles, so a change of these latencies would fail the fixed RTL rather
  than pass silently.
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
  SRAMs are (72.7% at the end, run full-20, against 59.36% of cells and
  SRAMs at placement). The floorplan and targets checks count cells and
  SRAMs; the record was left as it is, since release 2.2 changes only what
  its two faults need.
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
- The chip's wire length (1.579e6 um in run full-20, 1.633e6 um in run
  full-15) is above release 1.3's: its global placement is 7% longer than release 1.2's with or
  without the spares, and the code store's SPI side sits beside
  `u_mem_access` in the east column, so memory read paths run round a
  partition. In run full-15 the worst setup path (+0.135 ns) was one of them. This was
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
  corner (0.285 to 0.934 ns in run full-18; release 2.2 fails it, above).
  The bench places edge 8 at least
  a quarter cycle from a `clk` edge, so it does not exercise the window's
  edges.
