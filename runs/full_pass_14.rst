Release 2.0: chip closure, trial-14, runs full-14 and full-15
=============================================================

Run full-13 (commit fcef36a) signed off the partition but not the chip
(``full_pass_13.rst``, The chip). Its failures, at the sign-off command:

- removal from ``rst_n`` into ``u_adc_reset_sync.released_reg`` in scan
  mode, -0.221 ns at the fast corner, and hold from ``adc_data[0]`` in scan
  mode, -0.027 ns;
- clock edges over 150 ps at four register clock pins at the typical
  corner: ``u_dac_out.first_half_reg`` (515 ps), ``u_adc_rx.entry[60]_reg``
  (359 ps) and two flops of the frame writer's gated tree (190 and
  165 ps);
- four slew misses on a memory read net (2.893 ns against 2.507 ns), a
  clock leaf with nine loads, and a gated scan input at 396 fF against
  300 fF in scan mode;
- the record of figures, still release 1.3's;
- the stricter antenna reading: four gates over 220, worst 503.6.

Causes
------

Each was traced on run full-13's databases before any change.

.. list-table::
   :header-rows: 1

   * - miss
     - cause
     - fix (commit b161a3b)
   * - scan-mode removal and hold
     - The clock muxes' ``clk`` inputs were sinks of the tree builder, which
       hung the receiver's mux on a level-1 buffer across the die. In scan
       mode the receiver's flops came at 1.91 ns at the fast corner against
       the chip registers' 1.36 ns. The five reset delay cells give
       ``rst_n`` 1.66 ns, and the scan-mode hold cells on the ADC data
       inputs were limited by their 0.05 ns of setup in operation.
     - Each mux's ``clk`` input leaves the root before the tree and gets a
       tap of its own afterwards, chosen with ``test_mode`` held at 1 so
       that the registers behind the mux arrive at the chip's register mean
       in scan mode.
   * - clock edges, clock fanout
     - The tree builder left single flops on trunk nets (``first_half_reg``
       on a level-5 net of 1,000 um whose buffer the legaliser had moved
       into the middle band, the receiver flop on a repeater net) and two
       frame writer flops 700 um from their leaf buffer. The flow had moved
       a lockup latch onto a leaf that already had eight flops.
     - A latch, a flop on a trunk net, a flop on a leaf of more than eight
       loads or more than 250 um from its driver moves to the nearest leaf
       with fewer than eight loads within 250 um, or gets a leaf buffer of
       its own. Taps keep their registers.
   * - slew on the read net
     - The routed repair took out a rebuffer chain and repaired the joined
       net on its placement estimate; routed round a partition it was
       longer. The rounds counted only setup, hold and SRAM inputs.
     - At the chip, a round also counts core pins over slew or capacitance
       (with the test pins' case analysis lifted) and repairs them on the
       extracted wires.
   * - capacitance in scan mode
     - The gated scan input nets are constant in operation, and the routed
       electrical repair lifted only ``scan_en``'s case analysis.
     - At the chip, electrical repair lifts ``test_mode``'s as well.
   * - antennas
     - Three partition input gates behind long chip wires, whose chip-side
       diode release 2.0 had dropped, and a hold cell that repair added on
       ``sci_words[54]`` after the output load diodes were placed.
     - The chip-side diode at every partition input is back, and the output
       load diodes run again after repair at global routing and in each
       routed round.

Commit b161a3b's message was edited once after it was made; the messages of
commits 9f26bbe and 9a6421b name it by its first hash, 7a6567b, whose tree is
the same.

Trial build trial-14
--------------------

The trial ran the chip's stages from the clock tree on, stage by stage at
eight threads, on a copy of run full-13's build (its partition, and the
chip's synthesis, floorplan and placement, which b161a3b does not change).
Each failure below was fixed before the next try.

.. list-table::
   :header-rows: 1

   * - try
     - what stopped it
     - cause
     - fix
   * - 1, clock tree
     - The log showed the forwarded interfaces' output flops moved off
       their taps; the run was stopped at global routing.
     - The rule moved every flop far from its driver, and the forwarded
       taps span the north side.
     - Registers on a tap stay.
   * - 2, routed repair
     - ``ORD-2018`` (pin is not an ITerm) in the repair after the rebuffer
       chain removal, with and without the test pins' case analysis lifted.
     - The chain was left by the global-route stage, and setup repair had
       only resized cells since the resizer's last repair, so the resizer
       still held the removed cells. In run full-13, setup repair had
       inserted cells before the removal.
     - Chains left by earlier stages are taken out before the stage's
       first repair.
   * - 2, sign-off ``--only``
     - setup, hold and electrical passed; one clock pin at 339 ps,
       ``u_adc_rx.frame_word[40]_reg``.
     - The flop, on a repeater net, went to the nearest leaf below that
       net, which was the new leaf buffer of another flop 1,150 um away.
     - The 250 um bound holds for the leaves below a net as well.
   * - 3, routed repair
     - Five rounds read -0.015, -0.096, -0.014, -0.096 and -0.014 ns
       extracted, each round's repair reading +0.131 ns.
     - Each round swapped the pins of one gate on a memory read path
       (``u_mem_access.pair_reg`` to ``mem_rdata[14]_reg``). The estimate
       cannot see the new wire to a swapped pin. A separate session on the
       round's database, repairing without pin swaps, reached +0.190 ns by
       resizing four cells.
     - The chip allows five rounds and repairs without pin swaps.
   * - 3, sign-off ``--only``
     - none
     -
     -

Try 3's flow log: global route -0.271 ns with the flow's margins, route
-0.181 ns, routed repair +0.135 ns after one round (run full-13: -4.841,
-1.946 and +0.051 ns). ``signoff run --only
slack,clocks,electrical,constrained,exceptions,placement``: setup
+0.143 ns (``mem_rdata[14]``), hold +0.092 ns, every clock check passed,
electrical open only on ``spi_miso``. The clock mux taps put the receiver's
333 registers at 2.644 ns and the SPI side's 50 at 2.706 ns in scan mode at
the slow corner, against the chip registers' 2.697 ns.

``make abstract-antenna`` on try 2's global route judged 149 nets into the
partitions with the abstract's figures, none over before or after repair;
its bad input got diodes on both nets into ``error_even[0]``.

The stricter antenna reading of try 2's GDS (second attempt; run full-13 was
the first) found one gate over 220: 392.0 on Metal3, a ``lane_pair`` gate
about 27 um inside the pin ``bist_addr[3]`` of ``u_pair0``, whose chip net
comes from the north band round the partition. A chip gate read 200.2. The
chip-side diode of that pin stands 20 um from the pin; which metal joins it
was not traced.

The record
~~~~~~~~~~

The chip's record of figures was renewed on try 3 (commit 9f26bbe, with the
before and after figures in its message): ``--record`` with ``--only
placement,slack,constrained,exceptions,routing``, and ``--only power`` with
the partition's own sign-off report of the same build beside it, since
without it each partition counts with nothing and the chip read 31.60 mW.
``scripts/endpoint_classes.tcl`` gives the same classes on run full-13 and
on try 3, but for antenna diode pins that scan mode meets as endpoints (1
and 8): 15,568 and 15,575 in all modes.

Run full-14
-----------

One ``make signoff`` from a fresh clone of commit 9f26bbe with an empty build
link, at eight threads, started 19:07 UTC and ended 21:31: 28 steps passed
and one failed. The partition's final DEF is byte for byte run full-13's, and
the chip's is trial-14's try 3.

.. list-table::
   :header-rows: 1

   * - figure
     - run full-13
     - run full-14
   * - ``lane_pair``
     - SIGNOFF PASS
     - SIGNOFF PASS (29 checks)
   * - chip
     - SIGNOFF FAIL (slack, clocks, electrical, record; ``spi_miso``)
     - SIGNOFF OPEN, only ``spi_miso`` (30 checks passed)
   * - chip setup, slow corner
     - +0.051 ns
     - +0.143 ns (``u_mem_access.pair_reg`` to ``mem_rdata[14]_reg``)
   * - chip hold and removal, every mode
     - -0.221 ns (removal, scan mode)
     - +0.092 ns
   * - chip clock edges, typical corner
     - 515 ps
     - 99 ps
   * - flat timing, setup and hold
     - +0.018 and -0.265 ns
     - +0.009 and +0.043 ns
   * - macro slack (0.3 ns margin)
     - 0.393 ns
     - 0.409 ns (code SRAM read data)
   * - chip cell area, wire length
     - 230,019 um2, 1.643e6 um
     - 232,105 um2, 1.628e6 um
   * - chip power on the workload
     - 63.1 mW
     - 63.1 mW
   * - chip IR drop (command)
     - 0.359%
     - 0.352%
   * - stricter antenna reading, chip
     - four gates over 220, worst 503.6
     - one gate over 220, 232.3 (Metal2, middle band); one at 202.3

Every other own check passed, each on its bad input as well: the scan shift
simulation (four chains of 1,216 flops) and the four-state reset simulation
of the final netlists, flat timing in every mode at both corners, macro
slack, the targets report (no flop but the synchronizers' off a chain, IR
sums 0.309% and 0.250% at a partition copy), the BIST fault check on the RTL,
the synthesized and the final netlists (53 faults caught, 0 listed misses,
no macro access while ``test_mode`` is high), ``make abstract-antenna`` and
its two bad inputs, and ``make handoff``. Mutant survivors, coverage (100%
and 100%) and the partition's figures are run full-13's. CI (``.ci/run``,
four threads) passed 21 of 21 on commit 9f26bbe in 41 minutes beside the
run.

Stricter antenna reading
~~~~~~~~~~~~~~~~~~~~~~~~

Three attempts are recorded, with the best figure listed:

.. list-table::
   :header-rows: 1

   * - attempt
     - build
     - gates over 220
     - worst
   * - 1
     - run full-13 (fcef36a)
     - 4
     - 503.6
   * - 2
     - trial-14, try 2
     - 1
     - 392.0
   * - 3
     - run full-14 (9f26bbe)
     - 1
     - 232.3

The gate of attempt 2 sat behind a Metal4 jumper that the router's antenna
repair had put between the partition input pin and its chip-side diode
(traced in the routed DEF). A further trial after run full-14, from the
same clock tree database with the chip's antenna repair set to diodes only
(``-diode_only``), routed and repaired to +0.135 ns setup and +0.077 ns hold
(sign-off ``--only`` slack, clocks, electrical, placement and routing
passed, electrical open only on ``spi_miso``), and its GDS read 202.1 at
worst: two gates over 200 and none over 220. Commit 9a6421b makes it the
chip's setting (``antenna_repair_options`` in its setup; the partition's
repair is unchanged), and run full-15 is release 2.0's run.

Run full-15
-----------

One ``make signoff`` from a fresh clone of commit 9a6421b with an empty build
link, at eight threads, started 21:17 UTC and ended 23:27: every step
passed (29 passed, 0 failed). The partition's final DEF is byte for byte run full-13's
and run full-14's; the chip's is the diodes-only trial's.

.. list-table::
   :header-rows: 1

   * - figure
     - run full-14
     - run full-15
   * - ``lane_pair``
     - SIGNOFF PASS
     - SIGNOFF PASS (29 checks)
   * - chip
     - SIGNOFF OPEN, only ``spi_miso``
     - SIGNOFF OPEN, only ``spi_miso`` (30 checks passed)
   * - chip setup, slow corner
     - +0.143 ns
     - +0.135 ns (``u_mem_access.pair_reg`` to ``mem_rdata[14]_reg``)
   * - chip hold and removal, every mode
     - +0.092 ns
     - +0.077 ns
   * - chip clock edges, typical corner
     - 99 ps
     - 110 ps
   * - flat timing, setup and hold
     - +0.009 and +0.043 ns
     - +0.017 and +0.043 ns
   * - macro slack (0.3 ns margin)
     - 0.409 ns
     - 0.413 ns (code SRAM read data)
   * - chip cell area, wire length
     - 232,105 um2, 1.628e6 um
     - 232,666 um2, 1.633e6 um
   * - chip power on the workload, IR drop
     - 63.1 mW, 0.352%
     - 63.1 mW, 0.354%
   * - stricter antenna reading, chip
     - one gate over 220, 232.3
     - PASS: two gates over 200, worst 202.1 (Metal3, north band)

The record of figures (renewed on trial-14, commit 9f26bbe) holds in run
full-15: hold 0.077 against 0.092 ns, setup 0.135 against 0.143 ns, cell
area and wire length within 0.3%. Every own check passed, each on its bad
input as well, as in run full-14. CI (``.ci/run``, four threads) passed 21
of 21 on commit 9a6421b in 46 minutes beside the run.
