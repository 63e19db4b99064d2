Netlist simulations of run full-3
=================================

All figures come from the final netlists of run full-3 (commit 31d7c12),
written from ``6_final.odb`` of each level. Every simulation is two-state
and zero-delay. The SRAMs are the kit's behavioural Verilog models, which
model function only, so no figure here rests on SRAM timing.

Loop bound and workload
-----------------------

The sign-off command's gatesim check ran all twelve bench runs on the
synthesized and on the final netlists of the chip, each from three random
starts and from all ones (24 items, all pass). ``test=workload`` measures
the loop at the pins: ``FIGURE loop_cycles`` 92 against the bound of 96, and
``dwell_cycles`` 256. The same run gives the activity for power: 62.1 mW for
the chip and 15.5 mW for each ``lane_pair``, at the typical corner, on
1.88 ms of the sustained workload.

BIST
----

``make bist-faults BIST_STAGE=6_final`` ran the bench of
``tb/kimbolton_fault_tb.sv`` on the final netlists. With no fault,
``BIST_RESULT`` is 0x300, a pass on all eight macros. A stuck read-data bit
forced on one macro port while its BIST runs gives exactly that macro's
fail bit:

.. list-table::
   :header-rows: 1

   * - fault site
     - stuck-at-0 bit
     - stuck-at-1 bit
     - ``BIST_RESULT``
   * - code SRAM, port A
     - 5
     - 58
     - 0x101
   * - ``u_pair0`` gain, integrator 0, integrator 1
     - 12, 63, 31
     - 33, 0, 32
     - 0x102, 0x104, 0x108
   * - ``u_pair1`` gain, integrator 0, integrator 1
     - 40, 1, 47
     - 17, 62, 20
     - 0x110, 0x120, 0x140
   * - science SRAM, port A
     - 9
     - 31
     - 0x180
   * - science SRAM, port B
     - 30
     - 2
     - 0x180

The checkers on the macro pins found no enable change next to a BIST_EN
change and no cycle with both science ports enabled, in the fault run and
in all twelve bench runs (``BIST FAULTS PASS netlist: 19 fault cases and 13
runs``). The result has one bit for both science ports, so it does not
show which port failed.

Scan shift
----------

``make scan-sim SCAN_STAGE=6_final`` shifts a 16-bit LFSR sequence, with a
different seed for each chain, into ``adc_data[k]`` with ``test_mode`` and
``scan_en`` high and the reset held off, and compares ``sci_data[k]`` after
exactly as many shifts as the chain has flops. Every bit after the first
pass must equal the bit sent that many cycles before, with no unknown.

.. code-block:: text

   SCAN PASS chain 0: adc_data[0] to sci_data[0], 1206 flops, 96 bits arrived unchanged after 1206 shifts
   SCAN PASS chain 1: adc_data[1] to sci_data[1], 1205 flops, 97 bits arrived unchanged after 1205 shifts
   SCAN PASS chain 2: adc_data[2] to sci_data[2], 1205 flops, 97 bits arrived unchanged after 1205 shifts
   SCAN PASS chain 3: adc_data[3] to sci_data[3], 1205 flops, 97 bits arrived unchanged after 1205 shifts

The four-state reset simulation of the final netlists (Icarus) found no
unknown control output after a minimum ``rst_n`` and read the ``ID``
register over SPI (``4b434d01``).
