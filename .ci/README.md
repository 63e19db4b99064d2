## Test command

`.ci/run` installs what it needs and runs `make ci`. Its four groups of
steps run side by side, each sign-off run on `THREADS` cores, and the run
ends with a line `N passed, M failed`.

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
  no fuzz. A stale and a fuzzy hunk (`tests/cases/eco_patch_*.patch`) must
  each make it fail. There `signoff run --only
  lock,design,bench,coverage,mutants` judges `eco/release_2.1/kimbolton.toml`
  and `signoff/lane_pair.toml`. The lock reads N/A in the copy, since no
  lock lies beside it, and is judged at the root.

We moved the following from CI to `make signoff`, which runs them on the
final databases: the chip's placement, the scan shift and four-state reset
simulations, the BIST fault, macro pin and production test bench on the RTL
and the synthesized netlists, the bad inputs of all three, and coverage and
mutants of release 2.0. CI no longer places `lane_pair` in detail either.

A whole CI run on commit 87d1410 took 19 minutes (1,155 s) at
`THREADS=4` on four cores, beside an eight-thread flow run, with 18 of 18
steps passed. The release 2.1 chip configuration in that run was a copy of
`signoff/kimbolton.toml`. Steps of one group run in turn, and the groups
start together.

| group | step | time (s) |
|---|---|---|
| model | `model` | 2 |
| model | `model_bad_input` | 0 |
| flow | `lane_pair_place_global` | 193 |
| flow | `lane_pair_gate` | 5 |
| flow | `lane_pair_gate_bad_input` | 4 |
| flow | `lane_pair_floorplan` | 1 |
| flow | `lane_pair_floorplan_bad_input` | 0 |
| flow | `lane_pair_early` | 36 |
| flow | `lane_pair_views` | 13 |
| flow | `kimbolton_synth` | 8 |
| flow | `kimbolton_early` | 15 |
| release 2.0 | `release_2.0_lane_pair` | 308 |
| release 2.0 | `release_2.0_kimbolton` | 223 |
| release 2.1 | `release_2.1_tree` | 0 |
| release 2.1 | `release_2.1_tree_stale_bad_input` | 0 |
| release 2.1 | `release_2.1_tree_fuzzy_bad_input` | 1 |
| release 2.1 | `release_2.1_kimbolton` (beside the next) | 1,145 |
| release 2.1 | `release_2.1_lane_pair` | 1,154 |

The two release 2.1 runs set the length of CI. Each builds the chip's bench
three times (bench, coverage and mutants), and they share the four cores
with the release 2.0 runs and the flow for the first nine minutes.
