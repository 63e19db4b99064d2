Lane pair route, second run: where global routing overflowed
============================================================

The partition placed and built its clock tree cleanly (setup +0.02 ns, hold
+0.03 ns, 61% density), but global routing stopped on congestion with the
flat reserve of 30% on every layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           68648         38988           56.79%             1 /  3 / 1021
   Metal3           84668         58609           69.22%             5 /  1 / 381
   Metal4           68866         13910           20.20%             1 /  3 / 405
   Metal5           82312         27580           33.51%             4 /  0 / 103
   Total           304494        139087           45.68%            11 /  7 / 1910
   [ERROR GRT-0116] Global routing finished with congestion.

A reserve of 65%, 50% and 15% on Metal2, Metal3 and Metal4 to Metal5 gave
2,001.

Diagnosis
---------

We sorted the router's congestion report by place and read its guides. Of
1,881 overflowing edges in a repeat of the run, 1,327 were vertical edges
over the stack of gain SRAM and bank 0, where the capacity is zero, and 362
were horizontal edges over the same stack. The rest lay in the pin strip,
at both ends of the gain SRAM:

.. code-block:: text

   vertical, over the gain SRAM          685   capacity 0
   vertical, over bank 0                 642   capacity 0
   horizontal, over the gain SRAM        241   219 with capacity 0
   horizontal, pin strip                 123
   horizontal, over bank 0               121   capacity 0

A cut across the stack found 72 to 101 nets routed straight through it, and
about 600 more through the two passages. The passages themselves were below
their capacity. The binding place was the strip, which holds the pins of
the gain SRAM and the ports, and which must carry every wire from the gain
SRAM and the ports along the SRAM to a passage. At its west end 213 wires
crossed a strip of 45 um, against about 150 tracks. Of those, about 100 were
wires of logic that global placement had spread into the strip and the
passages at the same density as the band. It sees a net from the strip
to the band as 180 um long, and the router then takes it 600 um round a
passage. An example is ``feedback_even[14]_reg``, placed in the strip at
x = 460 um with its data gate in the band directly below.

The global router also gives Metal5 no capacity over any SRAM when Metal5 is
the top signal layer. Thinning the SRAMs' own Metal5 straps to half changed
no resource figure, and removing every supply wire left Metal5 over the
macros at zero. So Metal5 cannot relieve the strip in this model.

Trials at global route
----------------------

Each trial took the same netlist through the clock tree and then into global
routing alone, 30 congestion rounds.

.. list-table::
   :header-rows: 1

   * - change
     - overflow, reserve 30%
     - overflow, reserve 30/15/15/15%
   * - none
     - 1,851
     - 873
   * - passages beside the stack kept free of cells (hard blockage)
     - 1,511
     - 140
   * - partial blockages at 80% over passages and strip
     - 54,844
     - -
   * - port registers fenced into the strip
     - placement diverged (GPL-0305)
     - -
   * - routability from the global router in placement
     - 1,929
     - -
   * - free passages, strip two rows taller from the band
     - -
     - 710
   * - free passages, pin edges aligned to routing cells, strip one row lower
     - -
     - 1,388
   * - free passages, two routing rows above the gain SRAM taken from the strip
     - -
     - 780
   * - free passages, two routing rows above the gain SRAM taken from the band
     - 1,179
     - 0
   * - the same, with the ports packed over the east passage
     - -
     - 107
   * - free passages, four routing rows above the gain SRAM
     - 638
     - 0

The partial blockages acted as hard ones and put every cell into the band.
The fence failed because global placement counted the SRAMs against the
strip region (utilization -12%). Rows of cells added to the strip filled with
more lane logic and brought their own wires, while rows kept free of cells
added capacity alone. Packing the ports over the east passage crowded its
mouth instead.

Fix
---

- Soft blockages keep global placement out of both passages beside the stack
  and out of four rows above the gain SRAM's keep-out, in
  ``flow/lane_pair/floorplan.tcl``. Repair may still place buffers there.
- The lane band gives up four rows, 238 um against 253 um, so the outline
  stays 1,108.80 by 498.96 um.
- Global routing keeps back 30% of Metal2, through which the cell pins are
  reached, and 15% of Metal3 to Metal5, in ``flow/lib/setup.tcl``.

The chosen floorplan routed with no overflow at 30/15/15/15% and at
35/20/20/20%, and overflowed on 638 edges at a flat 30%. With the tie and
scan enable buffers of the second run in place, two rows above the gain SRAM
overflowed on 129 edges in the flow's own global route, and four rows on
none, so four were kept.

Not checked here
----------------

These trials judged global routing only. Timing and detailed routing are in
the second run.
