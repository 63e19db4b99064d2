Partition routing, first attempts
=================================

The first global route of ``lane_pair`` on the floorplan of run place-1
overflowed:

.. code-block:: text

   1,910 overflows with a flat 0.3 adjustment on Metal2 to Metal5
   2,001 overflows with 0.65, 0.5 and 0.15 on Metal2, Metal3 and above

The congestion maps put the overflow in the two passages beside the gain SRAM
and bank 0 and along the gain SRAM's pin edge. About 440 wires run between
the pin strip and the lane band, and all of them must use those passages,
because Metal1 to Metal4 are blocked over the SRAMs and Metal5 runs
horizontally. The placer had filled the passages and the pin edge with cells,
so global routing sent about a hundred wires across the SRAMs, where there is
no vertical track.

A trial variant, built in a copy of the flow under
``build/lane_pair/try/r5_ch4`` and not yet in the repository, puts soft
placement blockages over both passages and over two rows along the gain
SRAM's pin edge, and moves 15 um from the lane band to the pin strip
(band 237.88 um, strip 56.70 um). With it:

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - trial variant
   * - global route overflow
     - 1,910
     - 0
   * - detailed route violations
     - not run
     - 0
   * - antenna violations
     - not run
     - 0
   * - setup WNS at the route stage (flow's own report)
     - not run
     - -3.49 ns, not yet read path by path

The trial's scripts are not committed, so no figure here comes from a
commit, and its timing after routing has not been diagnosed. The variant has
to land as a change to ``flow/lane_pair/floorplan.tcl``, and the routed
timing has to be read one corner a session, before it counts as a run.
