Seventh and eighth full passes
==============================

Release 1.1 (run full-6) met three margins by where the placer happened to
put cells: flat timing across both levels +0.005 ns, the 0.3 ns SRAM
margin at 0.488 ns, and the chip's forwarded ports +0.062 ns. Run full-5,
which differed only by 382 antenna diodes, missed the first two. This pass
finds the cause of each in the flow, fixes it there, and shows the margins
again on a second placement.

Run full-7 is one ``make signoff`` from a fresh clone of commit 196d130,
with ``build/`` a new, empty link, at eight threads, from 17:21 to 19:41
(UTC). Run full-8 is the same commit with ``OUTPUT_LOAD_DIODES=1``, which
brings back trial D2's diodes at the partitions' output loads (391 diodes)
and so changes the chip's placement from global routing on. It started at
17:55 from a copy of run full-7's partition folder, at eight threads. The
switch enters the global-route stamp of both levels, so run full-8 built
the partition again from global routing; its final netlist and timing
views are byte for byte those of run full-7.

Results
-------

.. code-block:: text

   run full-7
   PASS  lane_pair_layout (2028 s)
   PASS  kimbolton_layout (2877 s)
   PASS  lane_pair_signoff (499 s)
         SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   FAIL  kimbolton_signoff (1324 s)
         FAIL  record  fail setup_slack_ns: 0.22866, recorded as 0.0617 (within 0.145)
         SIGNOFF FAIL kimbolton (not signed off): 29 passed; failed: record; open: electrical
   PASS  scan_sim, reset_sim, flat_timing, macro_slack, targets
   FAIL  bist_faults (765 s)
         BIST FAULTS FAIL run test_mode: 744 guard failures, 4 port failures
   PASS  every own check on its bad input, handoff
   17 passed, 2 failed

Run full-8 gave the same 17 passes and the same two failures, for the
same reasons: the partition SIGNOFF PASS, the chip 29 passed with the
record and the ``spi_miso`` row, flat timing, macro slack and every other
own check passing. Its flat setup is the partition's internal path of run
full-7, and its SRAM margin is now held by the flow on a placement that
the flow had not seen: 0.378 ns at the science SRAM's read data, against
0.286 ns in run full-5 with the same diodes.

Both failures are of the kind that a changed design brings, and neither
is a timing or layout miss:

- The record check holds the main figures to ``runs/signoff.csv`` within
  2% (0.145 ns for a slack). The chip's worst setup moved from +0.062 to
  +0.229 ns because the forwarded ports are now repaired. As the
  command's help says for a change that moves a figure, both levels were
  judged again on run full-7's build with ``signoff run --record``, and
  the new ``runs/signoff.csv`` is committed with this record. Judged once
  more against it, without ``--record``, on the same build:

  .. code-block:: text

     SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
     SIGNOFF OPEN kimbolton (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

- The scan shift added to ``test=test_mode`` (to catch chip mutant 19)
  drives every macro pin from the chains on the final netlist, and the
  BIST fault check's macro pin checkers judged that as operation. See
  Scan shift at the macros below.

Figures
-------

Flat timing is the project's own check on both final netlists. Setup is
at the slow corner and hold at the fast corner, worst over the three
modes. The boundary columns compare the mean clock arrival of the chip's
registers on ``clk`` with the partitions' registers, and give the worst
flat paths each way across the partition boundary. Forwarded port slack is
the sign-off command's ``output_setup`` at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - full-5 (a172018)
     - full-6 (d33d226)
     - full-7 (196d130)
     - full-8 (196d130, diodes)
   * - flat setup, ns
     - -0.026
     - +0.005
     - +0.082
     - +0.082
   * - flat hold, ns
     - -0.004
     - +0.011
     - +0.034
     - +0.033
   * - reset recovery into the partitions, flat, ns
     - -0.026
     - +0.356
     - +0.774
     - +0.662
   * - worst SRAM path (0.3 ns margin), ns
     - 0.286
     - 0.488
     - 0.493
     - 0.378
   * - forwarded ports, ns
     - +0.069
     - +0.062
     - +0.229
     - +0.226
   * - mean clock arrival, chip / partitions, slow, ns
     - 2.396 / 2.866
     - 2.408 / 2.867
     - 2.745 / 2.737
     - 2.708 / 2.666
   * - mean clock arrival, chip / partitions, fast, ns
     - 1.147 / 1.413
     - 1.152 / 1.413
     - 1.279 / 1.275
     - 1.259 / 1.233
   * - partition to chip, setup / hold, ns
     - 0.919 / 0.378
     - 0.925 / 0.416
     - 0.275 / 0.258
     - 0.462 / 0.249
   * - chip to partition, setup / hold, ns
     - -0.026 / 0.111
     - 0.356 / 0.111
     - 0.508 / 0.178
     - 0.641 / 0.208
   * - chip setup (registers) / hold, sign-off, ns
     - +0.069 / +0.024
     - +0.062 (+0.293) / +0.037
     - +0.229 (+0.287) / +0.081
     - +0.226 (+0.413) / +0.080
   * - partition setup / hold, sign-off, ns
     - +0.074 / +0.048
     - +0.074 / +0.048
     - +0.151 / +0.050
     - +0.151 / +0.050

Full-5 and full-6 figures for the boundary were read again with this
commit's flat timing script on those runs' final netlists. In run full-7
the two register populations meet within 0.01 ns at both corners. The
paths out of the partitions lost the 0.46 ns that the late partition clock
had given them (0.925 to 0.275 ns setup), and the reset into them, which
that late clock had been helping, still has 0.774 ns.

Other figures of run full-7: chip cell area 221,549 um2 (+0.75%), power
62.1 mW on the workload, IR drop 0.344% (command) and 0.286% / 0.243% for
the VDD and VSS sums at a partition copy (targets script), chip clock
edges at most 103 ps; partition cell area 258,334 um2, power 15.5 mW.
Scan chains 1,206, 1,205, 1,205 and 1,205 flops, each flushed by the scan
shift simulation. Mutants caught: chip 27 of 30 and 18 of 20 in control
logic, partition 28 of 30 and 15 of 20.

Causes and fixes
----------------

Each margin that run full-6 met by placement alone had a cause in the flow.

The reset into the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's timing view carries the reset as a scalar setup of
0.996 ns on ``rst_n`` against ``clk``: the recovery check through the
partition's reset tree, as seen from its pins. The chip read run full-6's
reset into ``u_pair1`` with 1.306 ns of slack on that view; flat timing
read +0.356 ns, and in run full-5 -0.026 ns. Two things made the view
optimistic:

- The views were written with ``set_drive 0`` on every input, on top of
  the SDC's ``set_driving_cell``. OpenSTA keeps the driving cell, so a
  ``buf_4`` driving the 0.42 pF clock net inside the partition added
  0.37 ns to every clock path of the view, and the recovery check read
  that much later than at the chip, where a ``buf_16`` tap drives the pin.
  Written without the driving cell, the reset's setup is 1.477 ns, and the
  longest clock path 1.878 ns instead of 2.372 ns.
- The view has no input edge. The chip drove the pin with a 0.46 ns edge,
  which the first buffer inside turned into about 0.13 ns more delay.

The chip's repair therefore saw over a nanosecond to spare, and the
``buf_1`` with its 0.97 ns edge was within the kit's 2.5 ns slew limit, so
neither repair touched it. The views are now written without a driving
cell (the constraints leave it out when ``::timing_view`` is set), the
chip's flow keeps 0.3 ns more on every partition input, and the
partition's reset budget is 3.6 ns, what the chip's side took in run
full-6, so that its own reset tree is built against that arrival.

Repair to a margin
~~~~~~~~~~~~~~~~~~

The routed repair of the partition aimed at 0.1 ns on an estimate of the
new wires: run full-6 read +0.110 ns there, -0.016 ns on the flow's own
extraction after routing, and flat timing +0.005 ns. The repair now goes
on, on the extracted wires, for up to two more rounds while the extracted
worst setup slack is under 0.1 ns at the partition (the difference of
0.069 ns between the partition alone and flat timing, and the flow's own
extraction reads 0.09 ns worse than sign-off) or 0.05 ns at the chip, or
hold under 0.03 ns in operation or scan mode.

SRAM paths get their 0.3 ns in the flow itself: every flow session from
the clock tree on adds a maximum delay of one period less 0.3 ns from
``clk`` into each SRAM input and from each read-data pin to the first
register, at both levels. Sign-off never reads it. Each stage's log prints
the worst path of each kind with the margin taken off, for example in run
full-7's chip:

.. code-block:: text

   grt worst macro_reads path: 0.060 ns beyond its margin, u_code_store.u_code_ram.u_macro/A_DOUT[51] to code_bist_rdata[51]_reg/D
   route worst macro_reads path: 0.241 ns beyond its margin, u_frame_writer.u_sci_ram.u_macro/A_DOUT[21] to sci_bist_rdata_a[21]_reg/D
   eco worst macro_reads path: 0.229 ns beyond its margin, u_frame_writer.u_sci_ram.u_macro/B_DOUT[6] to sci_bist_rdata_b[6]_reg/D
   eco worst partition_inputs path: 0.874 ns beyond its margin, _17484_/Q to u_pair0/error_even[14]

The partition's routed repair needed its second round in run full-7:

.. code-block:: text

   extracted: setup 0.076 ns (target 0.10), hold 0.050 ns, scan-mode hold 1.000 ns (floor 0.03)
   round 2      setup wns   0.151 tns     0.00 (slow)  hold wns   0.050 (fast)

Clock arrival across the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip tapped each partition's clock pin at the root, because the tap
that its view asked for (the chip's mean less the view's longest clock
path, 2.37 ns) lay before the root. In run full-6's flat timing the
partitions' registers came 0.46 ns after the chip's on average at the slow
corner (2.867 against 2.408 ns) and 0.26 ns at the fast corner. The
partition now writes its registers' mean clock arrival beside each view,
and the chip puts buffers between its root and its own register tree until
its registers' mean meets the partitions' (pin arrival plus that mean). In
run full-7:

.. code-block:: text

   root delay: 2 buffers, chip registers at 2.699 ns against the partitions' 2.727 ns
   partition u_pair0: clock pin at 1.190 ns, registers at 2.732 ns

The first buffer, a ``buf_16``, takes the long wire off the root, which
brings the partition pins earlier, so one ``buf_2`` more was enough.
Gates, forwarded flops and SRAMs are tapped afterwards against the delayed
mean.

The new buffers showed a fault that had been in the flow since the first
clock tree: taps are named like their output nets, and read_spef then
drops those nets' inner nodes, until the final stage renamed them. In a
trial before run full-7 the root delay read 0.22 ns short at the fast corner in
the routed repair, which then saw a scan-mode input path into the receiver
at +0.22 ns where the final database read -0.011 ns. The nets are now
renamed when the clock tree is built.

The forwarded ports
~~~~~~~~~~~~~~~~~~~

Each forwarded data port leaves a flop on the same tap as its divider flop
and drives 10 pF through a 30 mA pad, as the clock port does. The path to
``sci_data[2]`` in a trial before run full-7:

.. code-block:: text

   9.920  sci_data_functional[2]_reg/CLK
  10.290  sci_data_functional[2]_reg/Q
  10.574  _09506_/X (sg13g2_mux2_2)
  14.947  u_pad_sci_data2.u_cell/pad (sg13g2_IOPadOut30mA), 4.373 ns into 10 pF
          clock: u_frame_writer.clock_divider_reg/Q at 17.298,
          u_pad_sci_clk.u_cell/pad at 21.433 (3.911 ns, early derate)
  15.016  data required time
   0.070  slack (MET)

The 5% derate on the two pads, late on the data and early on the clock,
costs about 0.4 ns, and no repair can reach a pad. After global routing
the chip now runs two more sessions with one corner loaded each, because a
session with both corners mixes them in the forwarded clocks' latency: the
slow one puts ``sg13g2_buf_1`` cells in front of each interface's clock
buffer until its data ports keep 0.2 ns, at most four, and then repairs
setup to 0.2 ns; the fast one repairs hold. Hold at these ports is checked
against the previous rising edge and had over 6 ns. In run full-7:

.. code-block:: text

   forwarded ports before repair (slow, max): 0.123 ns
   dac_clk: data ports at 0.400 ns
   sci_clk: data ports at 0.123 ns
   sci_clk: data ports at 0.187 ns
   sci_clk: data ports at 0.270 ns
   forwarded ports after repair (slow, max): 0.287 ns

Sign-off read +0.229 ns at ``sci_data[2]`` on the routed chip. Setup
repair alone, in the first trial before run full-7, moved the port from
+0.114 to +0.120 ns.

Hold margins are now set per level. At the chip, the routed repair's hold
margin is 0.08 ns and its scan-mode hold margin 0.1 ns, because a trial of
this run read the science SRAM's data inputs at -0.006 ns in flat timing
after a repair to 0.03 ns. The partition's is 0.05 ns.

Scan shift at the macros
------------------------

``test=test_mode`` now shifts zeros through every chain. On the final
netlist that drives every macro pin from chain data: enables change as
``BIST_EN`` changes, and both ports of the science SRAM meet at one address
(744 guard and 4 port failures in run full-7, all while shifting). The macros
take no hold-off from ``scan_en``; that is a weakness of the design, which
we list and do not fix here. Their contents are lost in shift, which scan
does not need, and no macro model says what such an access does. The
checkers now count failures while ``test_mode`` and ``scan_en`` are high on
a line of their own, and the BIST fault check reports them as the listed
miss ``scan shift`` in ``tb/bist_fault_misses.txt``. Failures outside shift
are judged as before. On run full-7's final netlists:

.. code-block:: text

   BIST FAULTS MISS run test_mode: 748 macro pin failures in scan shift, listed in tb/bist_fault_misses.txt
   BIST FAULTS PASS netlist: 36 faults caught, 17 listed misses (functional address and data pins), fault-free case clean, 14 runs, no macro pin failure

This check was run again with commit f444908's bench on run full-7's
build and on run full-8's, with the same two lines on each, not within the
make runs. No ``make signoff`` of a commit after 196d130 has been run end
to end.

Surviving mutants
-----------------

Run full-6 left four survivors at the chip (8, 19, 96, 105) and seven at
the partition (4, 31, 92, 105, 110, 112, 114), with the never-reset
mutants 0 and 2 at the chip. One of them now fails a bench test, and we
argue for the rest that no test at the pins can tell them from the design.
The RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - result
   * - chip 19
     - scan-out bit 3 inverted in test mode
     - Caught by ``test=test_mode``, which now shifts zeros through every
       chain (1,300 shifts, past the longest chain of 1,206 flops) and
       requires ``sci_data`` to read 0 for 200 cycles. Seen to fail on the
       mutant by hand and to pass on the design.
   * - chip 0, chip 2, pair 92, pair 110
     - ``u_sync_request.q``, ``bist_check_q``, ``sweep_start_q`` and
       ``sci_valid`` never reset
     - Each loads a register that reset clears, on every clock edge, so it
       is 0 from the first edge of any reset. The 32-cycle minimum reset
       runs with the clock going, and every reader is held in reset until
       that edge. The tool's proof does not settle these, because it does
       not assume a running clock in reset.
   * - chip 8
     - the clock gates' test enable inverted
     - With ``scan_en`` low every gate is held open. Each frame writer
       register on the gated clock has its own load condition inside the
       gate's enable, and every lane output is taken only with a valid
       flag, by which time the stages hold that pixel again. On a netlist
       the mutant would stop the shift through gated flops, which the scan
       shift simulation would show; that was not run on a mutated netlist.
   * - chip 96
     - ``op_write`` inverted on the first March element
     - The first write element is dropped and each read of elements 1 to 5
       also writes the expected background. The macros write through, so
       on fault-free macros every compare passes and ``BIST_RESULT`` stays
       0x300. The bench's macro models have no defects, so no bench test
       can see it. ``make bist-faults`` does: with this mutant BIST passes
       all nine BIST address stuck-at-0 faults (27 of 54 caught against 36
       on the design).
   * - chip 105
     - ``request_read`` taken from ``~toggle_seen[0]``
     - After every second request ``read_data`` reloads each cycle until
       edge 16, and the value sampled is the register one or two core
       cycles before that edge. The interface specification asks only for
       the register as it was at one instant between edges 8 and 16, which
       this still meets, so a test written from it cannot reject the
       mutant. The specification is looser than the crossing needs; this
       is listed as a weakness.
   * - pair 4
     - address bit 3 of an integrator SRAM inverted
     - Every functional access to this single-port macro passes the one
       address pin, so the mutant is a fixed permutation of its words. The
       fill writes all 64 words, and BIST uses its own address pins.
   * - pair 31
     - a bit of the unclamped low-rail quotient stuck at 0
     - The unclamped branch is used only when the integrator plus the
       integral term falls below the negative rail, which needs a negative
       error. The proportional term then is at most 0 and the quotient at
       most -32768, so the clamp is always taken and the mutated branch
       never reaches the feedback.
   * - pair 105
     - ``~init_active`` stuck at 1 in ``prefetch_start``
     - It matters only if a sweep start or a pending prefetch coincides
       with initialization. The sequencer starts sweeps only when
       initialization and BIST are idle, and initialization restarts only
       with BIST, at least eight cycles after BIST has stopped new sweeps.
       The partition's prefetch-after-initialization rule is therefore
       unreachable in the chip.
   * - pair 112
     - the odd lane's ``valid_e`` stuck at 0 in its clock gate enable
     - A sweep's 64 pixels come in consecutive cycles, so ``valid_e``
       alone opens the gate only in the cycle after pixel 63 reaches stage
       E. The final sum leaves in that cycle, and the next sweep starts its
       sum from 0, with every stage register loaded again before its next
       valid pixel.
   * - pair 114
     - ``bist_ren_q`` stuck at 1
     - The macros read on the BIST pins only while BIST enable and BIST
       select are high, so the mutant adds a write-through read to each
       BIST write. That data reaches the read registers in a cycle in
       which the collar's compare is idle, and sweeps and SPI accesses are
       held off during BIST.

With the new test the mutants check gives 27 of 30 and 18 of 20 in control
logic at the chip, and 28 of 30 and 15 of 20 at the partition, in run
full-7 as in a run of ``--only mutants`` on commit 277c0d6. The bench passes
at both levels.

What was not run
----------------

- ``signoff run --release`` at the chip, which cannot pass while the
  ``spi_miso`` row is pending.
- The stricter antenna reading of the kit's deck on run full-7's GDS.
- A scan shift simulation with chip mutant 8 on a netlist.
