Release 2.0: trial build and run full-13
=========================================

Release 1.3 (commit 45083b6, run full-12) fixed its findings by an ECO on
release 1.2's routed layout and listed what an ECO could not fix. Release
2.0 takes them into the RTL and one full build:

- The hold-off flops (``macro_hold_q``, two at the top and two in each
  partition copy) were off the scan chains, and the full-build flow would
  have stitched them. A capture of three cycles or more ran the macros from
  chain state.
- The partition abstract carried no antenna figures.
- There were no spare flops.
- 17 faults on the macros' functional address and write-data pins were
  listed misses of the BIST fault check.

The RTL change
--------------

Every memory enable of the eight macros, functional and BIST, both ports of
the science SRAM, is ANDed with ``~test_mode`` (commit 72620cf). ``test_mode``
is static, so the macros are idle in shift and in captures of any length,
and the two flops at each level are gone. ``lane_pair`` gains an unregistered
``test_mode`` input with case analysis in each mode and no budget (design
review, R12). ``loop_cycles`` stays 92 and ``dwell_cycles`` 256.

Trial build
-----------

The trial built both levels from the head in ``/var/cache`` at eight
threads, stage by stage, and each failure below was fixed before the next
stage ran. Its partition was then signed off in full, with ``--record``.

.. list-table::
   :header-rows: 1

   * - stage
     - what stopped it
     - cause
     - fix
   * - partition, global route
     - ``GRT-0116``, 39 gcells over, two nets across the gain and bank 0
       SRAMs, where no vertical track exists
     - the wires between the pin strip and the lane band turn at the corners
       of the gain SRAM's pin edge, and a spare group and twelve diodes had
       been put in the rows next to that edge
     - no spare group at a pin edge that faces a routing channel, diodes
       10 um out at the gain SRAM and 20 um at the banks
   * - partition, global route after timing repair
     - ``GRT-0232``, three gcells one track over at the same corners
     - as above
     - 12% of Metal3 to Metal5 kept back, in place of 15% (the router's own
       advice, ``GRT-0704``)
   * - partition, routed repair
     - sign-off ``electrical``: ``u_gain_ram.u_macro/A_DIN[35]`` 0.5959 ns
       against 0.5952 ns
     - round 1's routing left the pin 0.7 ps over, and later rounds looked
       only at setup and hold
     - the rounds also run while an SRAM input is over its slew limit, and
       buffer it (commit 11af65b)
   * - partition, gate-level bench
     - ``test=test_mode``: ``dwell 1 (row 0) DAC word of column 0: 0x84ff,
       expected 0x8000`` from random starts
     - the SRAMs are idle in test mode, so the macro outputs that the loops
       read there are not defined
     - the model is not trusted after a reset that ends in test mode
       (commit 168ec49, specification Test modes)
   * - chip, global route
     - ``GRT-0116``, two Metal3 gcells over above the science SRAM's pin edge
     - local
     - 12% kept back at the chip too (commit fa3fd9e)
   * - chip, routed repair
     - ``GRT-0703`` in ``repair_design`` after ``remove_buffers``
     - rebuffer chains removed inside the incremental routing session
     - the chain cells are taken out by database edits (commit fcef36a)

Removing rebuffer chains right after the global-route repair, with buffering
left out of the repair that followed, took the partition's worst path from
-5.6 ns to -7.4 ns at global route and was taken back; the chains went once
the congestion above was fixed. Moving the partition's spare flops onto the
clock net of their nearest flop after global placement did not lower the
register tree's latency (1.78 ns against 1.76 ns), but it stayed in the
flow, since it keeps the spares as ordinary leaves where logic stands.

Run full-13
-----------

Run full-13 is ``make signoff`` from a fresh clone of commit fcef36a at eight
threads, 13:20 to 16:27 UTC. It ended with 24 steps passed and 5 failed:
``kimbolton_signoff``, ``flat_timing``, ``antenna_strict``,
``abstract_antenna`` and ``abstract_antenna_bad_input``. The partition signs
off (SIGNOFF PASS, 29 checks), and every other own check passed, each bad
input failing as it must. Its final DEF files are byte for byte those of the
trial build at both levels, so the trial's sign-off runs read the same
layouts.

The two abstract antenna steps stopped on global routing congestion
(``GRT-0116``), because the check's second session routed with 15% of the
layers above Metal2 held back where the chip's flow holds 12%. Commit 82eeedb
reads the chip's setup first; run again on run full-13's build, the check
judges 151 chip nets into partition inputs with the abstract's figures, none
over the limit before repair, and its bad input (``error_even[0]``'s gate
area lowered to 0.0001 um2) gets a diode on both nets into that pin:

.. code-block:: text

   abstract antenna: 151 nets into partition inputs judged, 0 over before repair, 0 after, 0 diodes added on them
   ABSTRACT ANTENNA PASS 151 nets into partition inputs judged with the abstract's figures
   ABSTRACT ANTENNA PASS bad input: diode added on net error[0] into u_pair0/error_even[0]
   ABSTRACT ANTENNA PASS bad input: diode added on net error[32] into u_pair1/error_even[0]

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (full-12)
     - release 2.0 (full-13)
   * - partition setup / hold (ns)
     - +0.199 / +0.050
     - +0.209 / +0.002
   * - partition cell area (um2)
     - 260,196
     - 254,992
   * - partition synthesized cells
     - 14,993
     - 14,011
   * - chip setup / hold (ns)
     - +0.226 / +0.076
     - +0.051 / -0.221 (removal in scan mode)
   * - chip clock edge at the typical corner (ps)
     - 96
     - 515
   * - chip cell area (um2)
     - 225,016
     - 230,019
   * - chip wire length (mm)
     - 1,480
     - 1,643
   * - chip power on the workload (mW)
     - 62.1
     - 63.1

The partition's hold slack of 0.002 ns is an input port, ``pixel_index[3]``
to its register, at the fast corner. The flow reads it 0.06 ns better with
both corners loaded, where the port's delay counts from a mean clock arrival
that mixes them.

Timed endpoints
~~~~~~~~~~~~~~~

``make endpoint-classes`` counts, on each level's final database, the
endpoints that each mode's constraints time at the slow corner, by the class
of their pin. Its totals equal the sign-off command's ``timed_endpoints`` in
the partition (12,114 in run full-12). In each mode of the partition:

.. list-table::
   :header-rows: 1

   * - pin class
     - func, bist (1.3 / 2.0)
     - scan (1.3 / 2.0)
   * - SRAM address and data
     - 612 / 612
     - 0 / 0
   * - SRAM enable
     - 18 / 18
     - 0 / 0
   * - flop data
     - 1,620 / 1,619
     - 1,620 / 1,619
   * - flop reset
     - 214 / 212
     - 214 / 212
   * - flop scan data
     - 1,631 / 1,645
     - 1,631 / 1,645
   * - clock gate enable, output port
     - 153 / 153
     - 153 / 153
   * - total
     - 4,248 / 4,259
     - 3,618 / 3,629

The SRAM pins are constant in scan mode in both releases, held there by
``scan_en`` through the hold-off in 1.3 and by ``test_mode`` in 2.0. The two
hold-off flops leave a data and a reset pin each, and the 14 spare flops add
a scan data pin each (their data and reset pins are tied, so not timed). At
the chip the same classes give 15,533 to 15,568 in all: the 15 spare flops'
scan data pins, the two hold-off flops, and one antenna diode pin that the
count meets as an endpoint. Run full-11's fall of 621 partition and 339
chip endpoints (release 1.2 to 1.3) lies within nine of the SRAM pins that
scan mode stopped timing once the enables were held there (612 address and
data pins and 18 enables in the partition, 332 and 16 at the chip); the
count was not run on release 1.2 itself. The partition's record was renewed on
the trial build (commit 8ed7010), with these counts and the other changes
in its message. The chip's record was not renewed, since the chip is not
closed.

The chip
~~~~~~~~

The chip's sign-off fails on these items (trial sign-off with ``--only
timing,layout,logic`` on the same DEF, and run full-13):

.. code-block:: text

   fail removal/scan/fast_1p32V_m40C: -0.22085 ns (at least 0), rst_n to u_adc_reset_sync.released_reg/RESET_B; 2 of 1575 endpoints miss
   fail hold/scan/fast_1p32V_m40C: -0.027148 ns (at least 0), adc_data[0] to u_adc_rx.frame_word[0]_reg/D; 1 of 3362 endpoints miss
   fail slew/func/typ_1p20V_25C: 514.88 ps (at most 150), u_dac_out.first_half_reg/CLK; 4 of 1600 pins over
   fail slew/func/slow_1p08V_125C: 4 pins over; worst _13848_/A 2.893 ns (at most 2.507), _13842_/Y 2.768 ns (at most 2.507)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_35_clock_root_regs/X 9 (at most 8)
   fail capacitance/scan/slow_1p08V_125C: 2 pins over; worst u_pad_spi_miso.u_cell/pad 1.035e+04 fF (at most 1e+04), _09672_/Y 396.4 fF (at most 300)

What we found, without a fix yet:

- The chip's global placement came out 7.5% longer than release 1.2's
  (legalized HPWL 1.273 against 1.181 m), and 7.0% longer without the chip's
  spare groups (1.269 m, a placement run at six threads), so the spares are
  not the cause. The synthesized netlist differs from release 1.2's in
  ABC's mapping, and the code store's SPI side now sits in the east column
  beside ``u_mem_access`` (``u_code_store.spi_at_macro_reg`` at 1513, 1383
  against 668, 1553 um), so the memory read paths run around partition
  ``u_pair0``. The worst of them, ``u_mem_access.state[2]_reg`` to
  ``mem_rdata[0]_reg``, read -4.8 ns at global route and -1.9 ns routed,
  and the routed repair closed it to +0.051 ns.
- The tree builder put a buffer at the centre of loads that lie on both sides
  of the science SRAM, and legalisation moved it 700 um away into the middle
  band (``clkbuf_5_23_0_clock_root_regs`` at 1133, 941 um driving leaves in
  the north band): the 515 ps edge. Twelve buffers of that level stood
  330 to 1,320 um outside the box of their loads. Moving each onto its
  loads after the tree was tried on the trial; it made the routed setup
  worse (-2.51 against -1.95 ns before the routed repair) and was not kept.
- A leaf of the register tree holds eight flops and a lockup latch, one
  over the kit's fanout limit, which the tree builder did not count.

The wire length rose from 1,480 to 1,643 mm and the chip's record of figures
fails on it and on the cell area; it was not renewed.

Stricter antenna reading
~~~~~~~~~~~~~~~~~~~~~~~~

``make antenna-strict`` on run full-13's GDS:

.. code-block:: text

   ANTENNA STRICT PASS .../lane_pair/6_final.gds: 0 gates over 200, worst 0.0, limit 220
     503.6  Ant.b_Metal2       (1372.46,983.39;1372.46,983.81;1372.59,983.81;1372.59,983.39)
     420.3  Ant.b_Metal4       (1411.42,1071.33;1411.42,1071.75;1411.55,1071.75;1411.55,1071.33)
     254.8  Ant.b_Metal3       (1493.5,1082.885;1493.5,1083.305;1493.63,1083.305;1493.63,1082.885)
     229.7  Ant.b_Metal3       (1196.605,869.805;1196.605,870.805;1196.735,870.805;1196.735,869.805)
   8 gates over 220, 0 unread items, worst 503.6

The diodes at the SRAM address pins cleared the partition, where release
1.2 read 228.7. At the chip this is the first of the three attempts that
the target allows. Three of the four gates sit inside the partitions, 35 to
47 um from their pin edges, on nets into partition inputs: release 2.0 took
away the diode that release 1.3 put at every partition input on the chip's
side, since the abstract now carries each pin's gate and diffusion areas and
the router's repair judged those nets with them and added none. The
stricter reading credits only a diode on a gate's own metal, and it does not
credit the partition's own input diode on these nets; at which layer that
diode joins was not traced. The fourth gate (503.6, Metal2, in the middle band) is a chip
gate; it was not traced. The next attempt puts the chip-side diodes back at
the partition inputs that the stricter reading names, or at all of them.

Own checks
~~~~~~~~~~

The BIST fault check on run full-13's final netlists, whose chains carry the
shifted data (3,219 scan flops):

.. code-block:: text

   run                bench  guard fails  port fails  BIST_EN changes  both ports on  test mode edges  test mode accesses
   scan_bursts        PASS   0            0           1782             0              8247             0
   test_mode_exit     PASS   0            0           800              0              4949             0
   test_mode          PASS   0            0           32               0              4976             0
   production program: 80300 tester cycles in the pass without a fault
   BIST FAULTS PASS netlist: 53 faults caught, 0 listed misses (functional address and data pins),
     fault-free case clean, 17 runs, no macro pin failure, no macro access in test mode

The chains load the BIST enables and the enable flops with any value, 1,782
``BIST_EN`` changes in ``scan_bursts``, and no macro sees an enable in 8,247
test-mode clock edges. The same check passed on the RTL, where random values
go into 4,982 flop bits at each shift edge, and each of its five bad inputs
failed (three ``test_mode`` gate cuts, the BIST guard cut, one production
read-back cut).

Flat timing fails on scan-mode hold at the fast corner (-0.265 ns), the
chip's removal miss seen across the hierarchy; its setup is +0.018 ns in
operation. Scan shift and reset simulations, the macro slack (0.393 ns worst)
and the targets report pass.
