Scan shift simulation, first run
================================

The first flush of the four chains (``make scan-sim``) on the placed
netlists of run place-1 passed chains 1 and 3 and failed chains 0 and 2:

.. code-block:: text

   SCAN PASS chain 1: adc_data[1] to sci_data[1], 1205 flops, 97 bits arrived unchanged after 1205 shifts
   SCAN FAIL chain 0: ... 44 of 96 bits wrong (0 unknown ...), output follows adc_data[1] after 1205 shifts

Each failing chain left on its neighbour's pin, so the fault sat inside the
partition. In the partition's synthesized netlist one tie-low net drives both
``scan_out`` port buffers and the D pins of four flops that hold a constant
(the rail flags ``rail_high_feedback_d[15]`` and ``rail_low_feedback_d[11]``
of each lane). The floorplan stage removes the buffers, so the two ports and
the four pins end up on one net. Stitching took that whole net for the end of
chain 0, and stitching chain 1 then found the same net and moved it to its
own end. Both ports carried chain 1, chain 0's last flop drove nothing, and
the four flops took chain 1's last flop in operation, a functional fault as
well as a scan fault.

``free_port_net`` in ``flow/lib/scan.tcl`` now moves a port whose net is
shared with other ports or with inputs to a net of its own, and leaves the
tie net with the flops. Run place-2 (commit 078e359) repeats place-1 with the
fix:

.. list-table::
   :header-rows: 1

   * - chain
     - place-1
     - place-2
   * - 0 (1,206 flops)
     - fail, follows ``adc_data[1]``
     - pass
   * - 1 (1,205 flops)
     - pass
     - pass
   * - 2 (1,205 flops)
     - fail, follows ``adc_data[3]``
     - pass
   * - 3 (1,205 flops)
     - pass
     - pass

The same run also showed that the chip's netlist from ``write_verilog`` named
each scan-input delay cell and its output net alike, which Verilog does not
allow. The nets are now named ``scan_in_delayed_K_N``.

The four-state reset simulation (``make reset-sim``) on the synthesized
netlists of place-2 passed: every control output was known in all 2,328 core
cycles after a minimum ``rst_n`` from an all-X start, and the 32 DAC words
after the first load were all 0x8000. Not checked: the placed netlists, the
other resets, and more than one start state. Both simulations run at zero
delay apart from 0.1 ns from clock to Q.
