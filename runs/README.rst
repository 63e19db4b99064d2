Runs
====

Each row is one run of the flow. Setup and hold are the worst slack of the
core clock group, setup at the slow corner (1.08 V, 125 C) and hold at the
fast corner, each corner timed in a session of its own, with 5% derates and
0.22 ns (setup) and 0.05 ns (hold) uncertainty. Run place-2 is timed on
placement parasitics, run full-1 by the sign-off command on extracted
parasitics in all three modes.
Forwarded interfaces are listed where they bind. Area is standard-cell area
without the SRAMs. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - place-2
     - 078e359
     - ``lane_pair``
     - placement
     - +0.018
     - 0
     - -0.527 (before the tree)
     - -
     - -
     - 220,939
   * - place-2
     - 078e359
     - ``lane_pair``
     - clock tree
     - +0.02
     - 0
     - +0.02
     - -
     - -
     - 240,130
   * - place-2
     - 078e359
     - ``kimbolton``
     - placement
     - -4.47 (ideal forwarded clocks)
     - -80.6
     - -2.32 (ideal clocks)
     - -
     - -
     - 184,809
   * - place-2
     - 078e359
     - ``kimbolton``
     - clock tree
     - +0.01 (DAC bus +0.29, science +0.69)
     - 0
     - +0.03
     - -
     - -
     - 204,730
   * - full-1
     - c5ed306
     - ``lane_pair``
     - GDS, full sign-off
     - -1.53
     - -3.13
     - -0.001
     - 0
     - 0
     - 256,886
   * - full-1
     - c5ed306
     - ``kimbolton``
     - GDS with seal ring and fill, full sign-off
     - -1.06
     - -4.10
     - -0.07
     - 0
     - 5 rules (pending)
     - 224,311
   * - full-2
     - 116e56b
     - ``lane_pair``
     - GDS, full sign-off, PASS
     - +0.074
     - 0
     - +0.048
     - 0
     - 0
     - 259,423
   * - full-2
     - 116e56b
     - ``kimbolton``
     - GDS with seal ring and fill, full sign-off
     - -0.503
     - -0.50
     - +0.036
     - 0
     - 0
     - 219,891
   * - full-3
     - 31d7c12
     - ``lane_pair``
     - GDS, full sign-off, PASS (``--release`` PASS)
     - +0.074
     - 0
     - +0.048
     - 0
     - 0
     - 259,423
   * - full-3
     - 31d7c12
     - ``kimbolton``
     - GDS with seal ring and fill, full sign-off, not signed off
       (``spi_miso`` load pending)
     - +0.062 (registers +0.293)
     - 0
     - +0.037
     - 0
     - 0
     - 219,889
   * - full-4
     - fede6d3
     - ``lane_pair``
     - GDS, full sign-off, PASS
     - +0.074
     - 0
     - +0.048
     - 0
     - 0
     - 259,423
   * - full-4
     - fede6d3
     - ``kimbolton``
     - GDS with seal ring and fill, full sign-off, not signed off
       (``spi_miso`` load pending)
     - +0.062 (registers +0.293)
     - 0
     - +0.037
     - 0
     - 0
     - 219,889
   * - full-5
     - a172018
     - ``lane_pair``
     - GDS, full sign-off, PASS
     - +0.074
     - 0
     - +0.048
     - 0
     - 0
     - 259,423
   * - full-5
     - a172018
     - ``kimbolton``
     - GDS with seal ring and fill, full sign-off, not signed off
       (``spi_miso`` load pending)
     - +0.069 (flat timing -0.026)
     - 0
     - +0.024 (flat timing -0.004)
     - 0
     - 0
     - 220,430
   * - full-6
     - d33d226
     - ``lane_pair``
     - GDS, full sign-off, PASS
     - +0.074
     - 0
     - +0.048
     - 0
     - 0
     - 259,423
   * - full-6
     - d33d226
     - ``kimbolton``
     - GDS with seal ring and fill, full sign-off, not signed off
       (``spi_miso`` load pending)
     - +0.062 (registers +0.293)
     - 0
     - +0.037
     - 0
     - 0
     - 219,889
   * - full-7
     - 196d130
     - ``lane_pair``
     - GDS, full sign-off, PASS
     - +0.151
     - 0
     - +0.050
     - 0
     - 0
     - 258,334
   * - full-7
     - 196d130
     - ``kimbolton``
     - GDS with seal ring and fill, full sign-off, not signed off
       (``spi_miso`` load pending; record renewed with ``--record``)
     - +0.229 (registers +0.287; flat timing +0.082)
     - 0
     - +0.081 (flat timing +0.034)
     - 0
     - 0
     - 221,549
   * - full-8
     - 196d130
     - ``kimbolton``
     - as full-7, with 391 diodes at the partition output loads
     - +0.226 (registers +0.413; flat timing +0.082)
     - 0
     - +0.080 (flat timing +0.033)
     - 0
     - 0
     - 223,612
   * - full-9
     - c0aee55
     - ``lane_pair``
     - GDS, full sign-off, PASS (byte for byte run full-7's netlist and views)
     - +0.151
     - 0
     - +0.050
     - 0
     - 0
     - 258,334
   * - full-9
     - c0aee55
     - ``kimbolton``
     - GDS with seal ring and fill, full sign-off, not signed off
       (``spi_miso`` load pending); the layout of run full-8, release 1.2
     - +0.226 (registers +0.413; flat timing +0.082)
     - 0
     - +0.080 (flat timing +0.033)
     - 0
     - 0
     - 223,612
   * - full-10
     - c0aee55
     - ``kimbolton``
     - as full-9 with ``OUTPUT_LOAD_DIODES=0``; the layout of run full-7
     - +0.229 (registers +0.287; flat timing +0.082)
     - 0
     - +0.081 (flat timing +0.034)
     - 0
     - 0
     - 221,549
   * - full-11
     - 8903947
     - ``lane_pair``
     - ECO on run full-9's routed database, GDS, full sign-off; PASS once
       the record was renewed (45083b6)
     - +0.199
     - 0
     - +0.050
     - 0
     - 0
     - 260,196
   * - full-11
     - 8903947
     - ``kimbolton``
     - ECO on run full-9's routed database, GDS with seal ring and fill,
       full sign-off, not signed off (``spi_miso`` load pending)
     - +0.226 (registers +0.408; flat timing +0.119)
     - 0
     - +0.076 (flat timing +0.032)
     - 0
     - 0
     - 225,016
   * - full-12
     - 45083b6
     - ``lane_pair``
     - as full-11, GDS, full sign-off, PASS (byte for byte run full-11's DEF
       and netlist)
     - +0.199
     - 0
     - +0.050
     - 0
     - 0
     - 260,196
   * - full-12
     - 45083b6
     - ``kimbolton``
     - as full-11, GDS with seal ring and fill, full sign-off, not signed off
       (``spi_miso`` load pending); release 1.3
     - +0.226 (registers +0.408; flat timing +0.119)
     - 0
     - +0.076 (flat timing +0.032)
     - 0
     - 0
     - 225,016
   * - trial-13
     - 3ae0a8b
     - ``lane_pair``
     - GDS, full sign-off with ``--record``, PASS
     - +0.209
     - 0
     - +0.002
     - 0
     - 0
     - 254,992
   * - full-13
     - fcef36a
     - ``lane_pair``
     - GDS, full sign-off, PASS (byte for byte trial-13's DEF)
     - +0.209
     - 0
     - +0.002
     - 0
     - 0
     - 254,992
   * - full-13
     - fcef36a
     - ``kimbolton``
     - GDS with seal ring and fill, full sign-off, not signed off (scan-mode
       removal and hold, a clock edge, slew and fanout, record, ``spi_miso``);
       release 2.0
     - +0.051
     - 0
     - -0.221 (removal, scan mode)
     - 0
     - 0
     - 230,019
   * - trial-14
     - b161a3b
     - ``kimbolton``
     - routed repair and final database (try 3), sign-off ``--only`` slack,
       clocks, electrical, placement and more, then ``--record``; try 2 to
       GDS with seal ring and fill for the stricter antenna reading
     - +0.143
     - 0
     - +0.092
     - 0
     - -
     - 232,105
   * - full-14
     - 9f26bbe
     - ``lane_pair``
     - GDS, full sign-off, PASS (byte for byte run full-13's DEF)
     - +0.209
     - 0
     - +0.002
     - 0
     - 0
     - 254,992
   * - full-14
     - 9f26bbe
     - ``kimbolton``
     - GDS with seal ring and fill, full sign-off, OPEN (``spi_miso``; byte
       for byte trial-14's DEF)
     - +0.143 (flat timing +0.009)
     - 0
     - +0.092 (flat timing +0.043)
     - 0
     - 0
     - 232,105
   * - full-15
     - 9a6421b
     - ``lane_pair``
     - GDS, full sign-off, PASS (byte for byte run full-13's DEF)
     - +0.209
     - 0
     - +0.002
     - 0
     - 0
     - 254,992
   * - full-15
     - 9a6421b
     - ``kimbolton``
     - GDS with seal ring and fill, full sign-off, OPEN (``spi_miso``);
       antenna repair with diodes only; release 2.0
     - +0.135 (flat timing +0.017)
     - 0
     - +0.077 (flat timing +0.043)
     - 0
     - 0
     - 232,666
   * - full-16
     - 5eb9423 (45083b6)
     - ``lane_pair``
     - ``RELEASE=1.3``: release 1.2 rebuilt, ECO, GDS, full sign-off, PASS
     - +0.199
     - 0
     - +0.050
     - 0
     - 0
     - 260,196
   * - full-16
     - 5eb9423 (45083b6)
     - ``kimbolton``
     - ``RELEASE=1.3``: as full-12, OPEN (``spi_miso``); release 1.3
     - +0.226 (flat timing +0.119)
     - 0
     - +0.076 (flat timing +0.032)
     - 0
     - 0
     - 225,016
   * - full-17
     - e69d7a4
     - ``lane_pair``
     - release 2.0 rebuilt (byte for byte run full-15's DEF), signed off
       again in the patched copy, PASS
     - +0.209
     - 0
     - +0.002
     - 0
     - 0
     - 254,992
   * - full-17
     - e69d7a4
     - ``kimbolton``
     - release 2.0 rebuilt (byte for byte run full-15's DEF), metal-only
       ECO on spare gates, GDS from 2.0's outside Metal1 to Metal3, full
       sign-off with ``[frozen]``, OPEN (``spi_miso``); chip floorplan check
       failed (70.73% at placement); release 2.1
     - +0.135 (flat timing +0.017; ECO gates +1.890)
     - 0
     - +0.077 (flat timing +0.043; ECO gates +0.448)
     - 0
     - 0
     - 232,666
   * - full-18
     - 76c2aa4
     - ``lane_pair``
     - as full-17, PASS
     - +0.209
     - 0
     - +0.002
     - 0
     - 0
     - 254,992
   * - full-18
     - 76c2aa4
     - ``kimbolton``
     - as full-17 (same final DEF), OPEN (``spi_miso``); chip floorplan
       check on cells and SRAMs passed (59.35% at placement); all 43 steps
       passed; release 2.1
     - +0.135 (flat timing +0.017; ECO gates +1.890)
     - 0
     - +0.077 (flat timing +0.043; ECO gates +0.448)
     - 0
     - 0
     - 232,666
   * - full-19
     - 76c2aa4
     - ``lane_pair``
     - ``RELEASE=2.0``: run full-15's DEF again, PASS
     - +0.209
     - 0
     - +0.002
     - 0
     - 0
     - 254,992
   * - full-19
     - 76c2aa4
     - ``kimbolton``
     - ``RELEASE=2.0``: run full-15's DEF again, OPEN (``spi_miso``); all
       35 steps passed; release 2.0
     - +0.135 (flat timing +0.017)
     - 0
     - +0.077 (flat timing +0.043)
     - 0
     - 0
     - 232,666
   * - full-20
     - 9c97c31
     - ``lane_pair``
     - GDS, full sign-off with ``scan_en`` timed in scan test, PASS (byte
       for byte run full-18's DEF)
     - +0.209
     - 0
     - +0.002
     - 0
     - 0
     - 254,992
   * - full-20
     - 9c97c31
     - ``kimbolton``
     - new layout from the RTL with the receiver's reset value, ``scan_en``
       timed and seven delay cells at its tree's root, the ``fix`` stage
       (four drivers buffered), GDS with seal ring and fill, full sign-off,
       OPEN (``spi_miso``); read window and stricter antenna checks failed, the last steps not reached when recorded; release 2.2
     - +0.158 (flat timing +0.082)
     - 0
     - +0.093 (flat timing +0.043)
     - 0
     - 0
     - 228,990
   * - full-21
     - 9736720
     - ``lane_pair``
     - GDS from the SRAM antenna views, full sign-off, PASS
     - +0.130
     - 0
     - +0.005
     - 0
     - 0
     - 254,880
   * - full-21
     - 9736720, e65ef0d
     - ``kimbolton``
     - new layout with the SRAM antenna views, the read request delay (one
       cell, trimmed on the extracted chip) and the reset pins in scan-mode
       hold repair, the ``fix`` stage (one long wire split), GDS with seal
       ring and fill, full sign-off at e65ef0d after the record rows were
       renewed, OPEN (``spi_miso``); every own check passed; release 2.3
     - +0.184 (flat timing +0.035)
     - 0
     - +0.083 (flat timing +0.029)
     - 0
     - 0
     - 228,034
   * - full-22
     - 6c2090a
     - ``lane_pair``
     - GDS from the same inputs as run full-21, full sign-off, PASS
     - +0.130
     - 0
     - +0.005
     - 0
     - 0
     - 254,880
   * - full-22
     - 6c2090a, c07af47
     - ``kimbolton``
     - new layout with the core rings 5 um apart and ``ID`` 0x4B434D06, the
       ``fix`` stage (no change but the read request trim), GDS with seal
       ring and fill, full sign-off with the own TopMetal2 deck at c07af47
       after the record row was renewed, OPEN (``spi_miso``); flat timing missed
       by 0.023 ns, every other own check passed; release 2.4
     - +0.118 (**flat timing -0.023**)
     - 0
     - +0.084 (flat timing +0.029)
     - 0
     - 0
     - 227,451
   * - full-23
     - 4aaf077
     - ``lane_pair``
     - first layout on the kit's Liberty, sign-off FAIL on two registers'
       clock edges (164.16 ps typical) and the record's cell area
     - +0.123
     - 0
     - +0.050
     - 0
     - 0
     - 260,267
   * - full-23
     - 9ecc93c, 7edbffa, f4bf72c
     - ``lane_pair``
     - the same layout through the routed ``fix`` stage (one clock buffer
       moved to its loads, one register buffered), full sign-off PASS at
       7edbffa with the record row renewed at f4bf72c
     - +0.152
     - 0
     - +0.050
     - 0
     - 0
     - 260,290
   * - full-23
     - 9ecc93c, 7edbffa
     - ``kimbolton``
     - new layout on the kit's Liberty and the new partition views, the
       ``fix`` stage (no clock edge over its limit; the read request trim),
       GDS with seal ring and fill, full sign-off at 7edbffa FAIL on the
       record's wire length alone (open: ``spi_miso``), the record row
       renewed at 7473d57 and the sign-off OPEN (``spi_miso``) there; flat
       timing passed, the stricter antenna reading failed (262.5), every
       other own check passed; release 2.5
     - +0.205 (flat timing +0.156)
     - 0
     - +0.082 (flat timing +0.067)
     - 0
     - 0
     - 229,828

Run place-1 (commit a23ea22) gave the same timing and areas within 40 um2,
but its partition had the scan stitching fault of ``scan_sim_1.rst``. Run
place-2 was made from the commit named, with
``make BUILD=/var/cache/kimbolton/land lane_pair-cts kimbolton-cts`` at four
threads, and its timing by ``flow/lib/run_timing.tcl`` with ``CORNERS`` set
to one corner a session. The chip's ideal-clock figures at placement are not
real: the forwarded clocks leave out their divider and pad, and the
partitions' views add their insertion delay only with a propagated clock
(Chip clock tree, first run).

Records
-------

- ``kimbolton_place_1.rst``: forwarded interfaces placed at their pads, scan
  chains stitched.
- ``kimbolton_cts_1.rst``: the chip's first clock tree.
- ``scan_sim_1.rst``: the first scan shift simulation, a stitching fault
  and its fix, and the first four-state reset simulation.
- ``lane_pair_route_1.rst``: the partition's first global route, which
  overflowed, and a trial floorplan, not yet committed, that routed with no
  overflow and no violations.

- ``lane_pair_route_2.rst``: where the partition's global route overflowed,
  and the soft blockages that cured it.
- ``full_pass_1.rst``: the trial runs to GDS at both levels, what the
  sign-off command found in them, and run full-1.
- ``full_pass_2.rst``: the causes of run full-1's misses, the ECO stage on
  the routed database, and run full-2. Layout pictures of both levels after
  routing: ``lane_pair_route.png`` and ``kimbolton_route.png``.

Run full-1 was made from the commit named with ``make kimbolton-gds`` at eight
threads, which builds the partition first, and judged with ``signoff run
signoff/lane_pair.toml --record`` and then ``signoff/kimbolton.toml``. Its
figures are in ``signoff.csv``, and its misses in ``signoff/pending``.

Run full-2 was made with ``make lane_pair-views kimbolton-gds`` at eight
threads, and the chip's ECO and final stages were run again from commits
64d1e64 and 116e56b as the ECO stage changed, as ``full_pass_2.rst``
describes. The partition was not rerun after 64d1e64, since the later
change finds no rebuffer chain in it. Both levels were judged with
``signoff run --record``.

- ``chip_trials_3.rst``: the forwarded-clock latency with two corners
  loaded, four chip trials, and scan-mode hold after routing.
- ``full_pass_3.rst``: the release run, one ``make signoff`` from a fresh
  clone, with the cause and fix of each class of full-2's misses. Layout
  pictures after routing: ``lane_pair_route.png`` and ``kimbolton_route.png``.
- ``simulations_full_3.rst``: loop bound, BIST with planted faults and scan
  shift on the final netlists of full-3.

Run full-3 was made with ``make signoff`` from a fresh clone of the commit
named, with an empty build folder, at eight threads.

- ``full_pass_4.rst``: run full-4, the antenna ratios by a stricter reading
  of the kit's deck, trial D2 with diodes at the partitions' output loads,
  the BIST fault classes and the clock arrival at the partitions.

Run full-4 was made like run full-3, from the commit named.

- ``full_pass_5.rst``: run full-5 with diodes at the partitions' output
  loads, which failed two own checks, the release run full-6 without them,
  and the three attempts on the ``spi_miso`` load.

Runs full-5 and full-6 were made like run full-3, from the commits named,
on a new machine of the same kind.

- ``full_pass_7.rst``: the release run full-7 and run full-8 on another
  placement, with the cause and fix of each margin that run full-6 met by
  placement alone, the boundary figures of runs full-5 to full-8, and the
  surviving mutants.

Run full-7 was made like run full-3, from the commit named. Run full-8 was
made from the same commit with ``OUTPUT_LOAD_DIODES=1``, starting from a
copy of run full-7's partition folder.

- ``full_pass_9.rst``: the release run full-9 with diodes at the
  partitions' output loads by default, run full-10 without them, and the
  antenna ratios by the stricter reading on runs full-7 and full-9.

Runs full-9 and full-10 were made like run full-3, each from its own fresh
clone of the commit named and side by side, run full-10 with
``OUTPUT_LOAD_DIODES=0``.

- ``full_pass_11.rst``: release 1.3, a functional ECO on release 1.2's
  routed databases at both levels, run full-11, the steps that were run
  again on its build after their fixes, and the release run full-12.

Runs full-11 and full-12 were made like run full-3, each from a fresh clone
of the commit named, and build release 1.2 in ``build/base`` before the
ECO.

- ``full_pass_13.rst``: release 2.0, a full build from the RTL, its trial
  build with each stage's failure and fix, and the release run full-13.

The trial build trial-13 was made stage by stage in a build folder of its
own at eight threads, with the fixes of commits 3d08d40 to fcef36a as they
came. Run full-13 was made like run full-3, from a fresh clone of the commit
named.

- ``full_pass_14.rst``: the chip's closure in release 2.0, the causes of run
  full-13's misses, the trial build trial-14 with each try's failure and
  fix, run full-14, the stricter antenna reading's attempts, and the
  release run full-15 with the chip's antenna repair set to diodes only.

Trial-14 ran the chip's stages from the clock tree on, at eight threads, on
a copy of run full-13's build. Runs full-14 and full-15 were made like run
full-3, each from a fresh clone of the commit named.

- ``test_gaps_2_1.rst``: the two test gaps that release 2.0 left open, the
  production program's write-data bits stuck at 0 and DAC data pads and the
  SPI read window, with the fault bench on run full-15's netlists and the
  mutant that reloads the read data.

The fault bench of ``test_gaps_2_1.rst`` was run from a worktree of the
commit named, at four threads, on run full-15's build folder through
``OWN_DB``.

- ``full_pass_16.rst``: release 1.3 built whole again with ``make signoff
  RELEASE=1.3``, against run full-12.
- ``full_pass_17.rst``: release 2.1, a metal-only ECO on release 2.0's
  routed chip, and its release run full-17.

Runs full-16 and full-17 were made like run full-3, each from a fresh clone
of the commit named, run full-17 for its first 25 minutes beside run
full-16.

- ``full_pass_18.rst``: release 2.1 again, after the chip's floorplan check
  counted each partition copy as its cells and SRAMs in place of its timing
  view's area, with the read window check added; every step passed.
- ``full_pass_19.rst``: release 2.0 alone, ``make signoff RELEASE=2.0``,
  against run full-15.

Runs full-18 and full-19 were made like run full-3, each from a fresh clone
of the commit named, side by side at eight threads each.

- ``full_pass_20.rst``: release 2.2, a new layout of both levels with the
  receiver's framing after a reset mended and ``scan_en`` timed in scan
  test, the root delays of the scan enable tree and the chip's ``fix``
  stage. Layout picture: ``kimbolton_2.2_route.png`` and its small copy.

Run full-20 was made in one build folder, new and empty at its start, in
three parts from the commits that its record names, each reusing the
stages whose inputs had not changed.

- ``full_pass_21.rst``: release 2.3, a new layout of both levels with the
  SRAM antenna views, the read request delay and its routed trim, reset
  pins in scan-mode hold repair and the ``fix`` stage's long-wire split.
  Layout picture: ``kimbolton_2.3_route.png`` and its small copy.
- ``full_pass_22.rst``: release 2.4, the chip laid out again with its core
  rings 5 um apart and the own TopMetal2 deck in its sign-off. Layout
  picture: ``kimbolton_2.4_route.png`` and its small copy.

- ``full_pass_23.rst``: release 2.5, both levels laid out again on the
  kit's standard-cell Liberty, and the routed ``fix`` stage at both levels
  with its clock edge rule. Layout picture: ``kimbolton_2.5_route.png`` and
  its small copy.

Run full-21 was made in one build folder, new and empty at its start, from
four commits in turn, each start reusing the stages whose inputs had not
changed, and the chip's sign-off was run again at the commit that renewed
its record rows.

Run full-22 was made in one build folder, new and empty at its start, from
two commits in turn, the second start reusing the partition's stages up to
its clock tree, and the chip's sign-off was run again at the commit that
renewed its record row.

Run full-23 was made from three commits in turn: at the first, from an
empty build folder; at the second and third, in a second folder that
held copies of the first folder's partition stages up to its routed
repair and of the chip's synthesized netlist, whose inputs had not
changed, each start reusing the stages whose inputs had not changed.
