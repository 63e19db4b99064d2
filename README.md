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

**Status: release 2.5 (commit 7edbffa; run full-23). The partition is signed off; the chip is open only on the `spi_miso` row of `signoff/pending` in the sign-off command (SIGNOFF OPEN at commit 7473d57, after its record row was renewed). Flat timing across both levels passes: setup +0.156 ns, hold +0.067 ns. One own check misses: the stricter antenna reading finds one gate of the chip at 262.5 against 220 (Open items), so the chip is not signed off on it either.**
Release 2.5 is a new layout of both levels, and reads 0x4B434D07 in `ID`.
It mends the flat timing miss of release 2.4 at its cause:

- Synthesis, the layout stages and the sign-off command read the OpenROAD
  platform's copy of the standard-cell Liberty (revision 0.1.3), while the
  project's flat timing check across both levels read the kit's own
  (revision 0.1.4), which times the slow corner some 2% slower. Release
  2.4's chip was therefore closed on tables that the flat check does not
  use: it met setup by 0.118 ns in the sign-off and missed by 0.023 ns in
  the flat check. Read again with the kit's cells, release 2.4's partition
  gave setup +0.035 ns and hold -0.025 ns at three input ports in its own
  sign-off, a miss that no check of that release read.
- Synthesis, every layout stage and the partition's views now read the
  kit's Liberty for standard cells and pads (`CELL_LIB_DIR` and
  `PAD_LIB_DIR` in the Makefile), and both levels' sign-off configurations
  name it for each corner (`lib` under each `[[corner]]`). The flow, the
  sign-off command and the flat check read the same tables.
- The first layout on the kit's tables left two partition registers with
  clock edges of 164 ps at the typical corner, against 150 ps, each at the
  end of a clock net that crosses the partition's stacked SRAMs. The routed
  `fix` stage now runs at both levels and mends such registers (Flow,
  below). The partition's worst register edge is 69.1 ps in this run.

On the kit's tables the chip reads setup +0.205 ns and hold +0.082 ns in the sign-off, and the flat check reads +0.156 ns and +0.067 ns, against -0.023 and +0.029 ns in release 2.4. Releases 2.4, 2.3, 2.2, 2.1, 2.0 and 1.3 are
built from their own commits (Releases, below).

![Chip of release 2.5, run full-23, with the spare groups in red](runs/kimbolton_2.5_route_small.png)

## Targets and results

Figures come from run full-23, the release run of release 2.5, at eight
threads (`runs/full_pass_23.rst`, which says how the run was made: its
`make signoff` ran at commits 4aaf077, 9ecc93c and 7edbffa in turn, each
start reusing the stages whose inputs had not changed, the record rows
were renewed at f4bf72c and 7473d57, and the chip's sign-off ran again at
7473d57). A cell in bold misses its target.

| target (Statement of Work) | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at the slow corner with 5% OCV and 0.22 ns uncertainty | 137.5 MHz (7.2727 ns) | chip +0.205 ns; partition +0.156 ns; flat timing across both levels +0.156 ns (every mode); all on the kit's standard-cell Liberty | full-23, 7edbffa |
| hold, every mode and corner | 0 ns or more | chip +0.082 ns; partition +0.050 ns; flat timing +0.067 ns (fast corner, every mode) | full-23, 7edbffa |
| `scan_en` in scan test, 0 to 10 ns after `clk` | timed, setup and hold met | timed at both levels; the chip's scan mode reads hold +0.101 ns and removal +0.354 ns (fast), setup +13.77 ns (slow), the partition's hold +0.050 ns and setup +17.6 ns (fast); the figures from `scan_en` alone were not read out of this run | full-23, 7edbffa |
| clock edges at the typical corner | at most 150 ps | chip 111.4 ps, partition 69.1 ps (the sign-off's clocks check) | full-23, 7edbffa |
| loop latency, last ADC word at the pins to last DAC word | at most 96 core cycles | 92, on RTL, the synthesized and the final netlist (gatesim) | full-23, 7edbffa |
| all 256 loops updated in every dwell | 256 core cycles | 256 | full-23, 7edbffa |
| BIST pass on every macro, and a fault found | 8 of 8 | `BIST_RESULT` 0x300; the BIST fault, macro pin and production test bench catches 76 planted faults with 1 listed miss (a gain bit above `GAIN_WIDTH`, which the access interface always writes as 0), on RTL, the synthesized and the final netlists, and no macro is enabled while `test_mode` is high | full-23, 7edbffa |
| planned size | 31,000 cells (estimate) | 38,420 synthesized cells at `GAIN_WIDTH` 12 (14,011 in each `lane_pair`, 10,398 at the top by the sign-off's count), buffers and ties included | full-23, 7edbffa |
| outline | at most 4,353,734 um2 | 2,086.56 um square, 4,353,733 um2 | full-23, 7edbffa |
| scan chains | 4, within 10% of the mean | 1,216 flops each (0.00%), spares included; no flop but the synchronizers' off a chain; the scan shift simulation flushes all four on the final netlists | full-23, 7edbffa |
| static IR drop | 3% per rail (2% chip, 1% partition) | command on the workload: chip 0.399%, partition 0.098%; targets script, sum at a partition copy on the workload, 0.333% (VDD) and 0.266% (VSS) | full-23, 7edbffa |
| DRC and LVS, seal ring and fill | clean | both levels clean, fill density included; the chip's GDS also clean in the own TM2.bR deck | full-23, 7edbffa |
| macro paths, 0.3 ns setup slack | 0.3 ns | 0.395 ns worst (code SRAM read data) | full-23, 7edbffa |
| `spi_miso` load | at most the pad's table, 10 pF | **10.35 pF** (kit's pad tables, pending) | full-23, 7edbffa |
| coverage of the RTL | 90% of lines and branches | the coverage check passes at both levels | full-23, 7edbffa |
| mutants caught by the bench | 26 of 30, 14 of 20 in control logic | chip 27 of 30 and 19 of 20, partition 29 of 30 and 15 of 20 | full-23, 7edbffa |
| power on the workload, typical corner | (reported) | chip 63.5 mW, partition 15.8 mW | full-23, 7edbffa |
| stricter antenna reading (sign-off notes on closing) | at most 220 | **chip: 2 gates over 220, worst 262.5** (one repair buffer's input, pending); partition: 4 gates over 200, worst 200.9, none over 220 | full-23, 7edbffa |
| SPI read window (interface specification, Read window) | the request leads `clk` at its synchronizer by 0 to under 1 ns | 0.012 to 0.783 ns over the three corners (slow 0.012 to 0.783 ns, typical 0.130 to 0.636 ns, fast 0.186 to 0.540 ns) | full-23, 7edbffa |
| mask revision in `ID` (interface specification, Chip revision) | a value no earlier release reads | 0x4B434D07 on the RTL, its synthesis and the final netlist (bench, gatesim, reset simulation) | full-23, 7edbffa |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command;
only its SIGNOFF PASS counts as signed off), `yosys`, `openroad`, `sta`,
`verilator`, `iverilog`, `klayout` and Python 3 with `tkinter` for the I/O
budget table. The kit is IHP SG13G2 under `$PDK_ROOT/ihp-sg13g2`. The flow
reads the OpenROAD platform files of that kit under
`$FLOW_HOME/platforms/ihp-sg13g2` at run time (technology and cell LEF,
layer RC), and the kit's own Liberty for standard cells, pads and SRAMs
under `$PDK_ROOT/ihp-sg13g2/libs.ref` (`CELL_LIB_DIR`, `PAD_LIB_DIR` and
`SRAM_DIR` in the Makefile), which both levels' sign-off configurations
also name for each corner. The platform's own standard-cell Liberty is an
older revision (0.1.3 against the kit's 0.1.4) and is not read.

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
cells where scan mode leaves hold short. Both levels have one more stage,
`fix` (`make LEVEL-fix`, `flow/lib/run_fix.tcl`), which puts a buffer beside
each gate with an edge slower than 0.5 ns on a setup path that the routed
repair left under its target, puts a buffer halfway along each net on such
a path whose wire alone takes over 0.3 ns, mends each standard-cell
register whose clock edge is over 0.18 ns at the slow corner (the clock
buffer moves to the centre of its loads where all of them stand over
100 um from it, or else the register gets a clock buffer of its own),
at the chip sizes the delay cells ahead of
the SPI read request's synchronizer again on the extracted chip (timing
constraints, Read request delay), and routes the changed nets. Every flow session loads the slow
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

The checkout builds release 2.5. Every earlier release is built and signed
off from its own commit: `scripts/release_tree.sh` extracts the commit named
in `eco/release_VERSION/commit` to `build/release_VERSION/tree`, checks its
RTL against `eco/release_VERSION/rtl.sha256` and its sign-off
configurations against the copies beside it, and runs that commit's own
`make signoff` there. This needs the repository's history, which a clone
carries.

| command | builds |
|---|---|
| `make signoff` | release 2.5, the default (`scripts/signoff_all.sh`): both levels from this checkout's RTL to GDS, sign-off and the project's own checks |
| `make signoff RELEASE=2.4` | release 2.4 at commit f2eb46d, which builds the same files as commit 6c2090a of run full-22, with the record row that commit c07af47 renewed |
| `make signoff RELEASE=2.3` | release 2.3 at commit f4ae514, which builds the same files as commit 9736720 of run full-21, with the two record rows that commit e65ef0d renewed |
| `make signoff RELEASE=2.2` | release 2.2 at commit 55125d4, which builds the same files as commit 9c97c31 of run full-20 |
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
databases. CI on commit 2150683 passed 13 of 13 steps in 1,544 s at four
threads, beside the release run's own checks. The commits after it change
`signoff/pending` and documents.

`make signoff` builds both levels to GDS, writes the partition's views,
runs the chip's floorplan check and its bad input, judges the lock, signs
off the partition and then the chip (whose DRC runs the own TopMetal2
deck, `signoff/rules/tm2_wide_space.drc`, beside the kit's), and runs the project's own checks on
the final databases: the scan shift and four-state reset simulations of the
final netlists, flat timing across both levels in every mode at both
corners, the 0.3 ns macro slack check, the read window check, the targets
report (utilization of the flat content, clock skew and insertion delay,
chain lengths and every flop on a chain but the synchronizers', clock
gates, the IR drop sum on the workload's power), the BIST fault, macro pin
and production test check on the final and the synthesized netlists, the
stricter antenna reading of the kit's deck on both GDS (`make
antenna-strict`), the abstract's antenna figures (`make abstract-antenna`)
and the hand-off views. Each own check also runs on its bad input (the
TopMetal2 deck on `make own-deck-bad`'s four pairs of lines, the bench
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
| `eco/` | what builds releases 2.3, 2.2, 2.1, 2.0 and 1.3 again from their commits, and the scripts of the 2.1 ECO |
| `signoff/` | sign-off configuration, the specification's locked limits, the pending list and the chip's own DRC deck (`rules/`) |
| `doc/` | specification, plan, partition, floorplan, pads, constraints, integration notes and design review |
| `runs/` | run table, run records, sign-off figures and layout pictures |

## Open items

- **The stricter antenna reading misses at the chip** (run full-23, `make
  antenna-strict`, row `antenna_strict` of `signoff/pending`): 2 gates over
  220, worst 262.5 on Metal3, at (1251.42, 1024.98) and (1251.42, 1026.85),
  both on the input of `rebuffer2711`, a `sg13g2_buf_1` that timing repair
  added. The kit's antenna deck in the sign-off and OpenROAD's check pass
  it. No diode was added and no attempt at it was made in this release, so
  the chip is not signed off on this check. Release 2.4's chip read 203.7
  at worst.
- Two ECO attempts at the partition's slow clock edges failed before the
  committed one, on run full-23's routed partition (probes, not
  committed): moving each register to the nearest leaf buffer's net broke
  the fanout limit of 8 there and, with the trunk net routed again, left
  hold at -0.173 ns; a clock buffer beside each register rerouted the
  level-4 net with a longer detour over the SRAMs (0.20 to 0.33 pF) and
  left hold at -0.198 ns. The committed rule moves that net's buffer to
  its loads instead. The cause, a clock tree whose buffers stand on the
  other side of the stacked SRAMs from their loads, is left in the tree
  builder's placement; the fix stage mends only registers whose edge is
  over its limit.
- The fix stage judges clock edges at the slow corner, with 0.18 ns
  standing for the sign-off's 150 ps at the typical corner by the ratio of
  one register (1.23). A register whose typical edge is over 150 ps with a
  slow edge under 0.18 ns would pass the stage and fail the sign-off's
  clocks check.
- The kit's wide-line spacing rules for Metal1 to Metal5 (M1.e, M1.f, Mn.e,
  Mn.f) are written like TM2.bR, with the shielded measure, so they too pass
  a gap between two wide lines. The own deck covers TM2.bR alone. A probe
  of those rules without shielding, which is not committed, found no gap
  on the partition's GDS at any of them and none on the chip's GDS (before
  fill) at Metal2 to Metal5 and at M1.f; M1.e on the chip was still running
  at the end of the session and gave no figure.
- The sign-off command's chip mutants leave three survivors in the whole
  set: a synchronizer output never reset, `bist_check_q` never reset, and
  the clock gate's test enable inverted at the frame writer's gate; and one
  in the control set, `element == 3'd0` inverted in the BIST controller's
  `op_write` (runs full-21 and full-22; run full-23 catches the same counts, 27 of 30 and 19 of 20, and the last lines of its log name the second and third of these and the control survivor again). No bench run holds `scan_en` at its operating
  value while checking the frame writer's clock, so the third needs a test
  of its own. No test was added for any of them in this release.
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
  SRAMs are (72.7% at the end, run full-23; 72.6% in run full-22, against
  59.25% of cells and SRAMs at placement). The floorplan and targets checks count cells and
  SRAMs; the record was left as it is.
- The partition abstract carries partial metal areas per layer, but
  OpenROAD's antenna check reads only a block pin's gate and diffusion
  areas, so the partition's own wire from a pin to its gates is never added
  to the chip's wire on that net. Every partition input has a diode inside
  the partition, which the abstract's diffusion area carries, and since
  commit b161a3b one beside its pin on the chip's side as well.
- The chip's wire length (1.588e6 um in run full-23, 1.516e6 um in run full-22, 1.633e6 um in run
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
  corner (0.012 to 0.783 ns in run full-23). The bench places edge 8 at
  least a quarter cycle from a `clk` edge, so it does not exercise the
  window's edges.
- The chip's routed repair does not split long wires: in run full-21 it
  left a code SRAM read path at 0.199 ns against the 0.3 ns that SRAM paths
  keep, and the `fix` stage's split brought it to 0.380 ns. The split sees
  only the paths that the flow reads under its setup target with its own
  margins.
- The read request delay is one cell in run full-23 (`dlygate4sd3_1` after
  the routed trim), whose slow leads span 0.77 ns of the 1 ns window; the
  trim keeps every corner's leads within 0.1 to 0.9 ns where a master does,
  and otherwise takes the one nearest. In runs full-22 and full-23 none
  did, and in run full-23 the slow leads start at 0.012 ns, 12 ps inside
  the window (the flow's own reading at the trim: 0.002 ns).
- `make signoff RELEASE=2.4`, and those of releases 2.3, 2.2, 2.1, 2.0 and
  1.3, were not run at this commit; release 2.4's folder in `eco/` was
  written by `scripts/release_tree.sh sums 2.4` and copies of commit
  f2eb46d's sign-off configurations.
