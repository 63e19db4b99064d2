Pad list
========

The ring holds 64 pads, 16 on each side, with a ``sg13g2_Corner`` cell in
each corner and I/O fillers in every gap, so no two pads abut. Every pad has
a 70 um bond pad outside it. The order below runs once around the die, from
the south end of the west side up, along the north side to the east, down the
east side and back along the south side. This is the board's pinout (Statement
of Work, Pads): the ADC group on the west, the DAC bus and row strobes on the
north, the science stream and SPI on the east, and clock, reset, frame sync,
the test pins and ``alarm`` on the south.

Each pad's RTL instance is ``u_pad_<signal>``, with bus bits written out
(``u_pad_adc_data0``), and its cell is ``u_cell`` inside that wrapper. Supply
pads are named by side (``u_pad_vdd_w0``, ``u_pad_iovss_n``).

Placement
---------

The floorplan places each side's pads in board order at a pitch of 90 um.
The corner cell, the bond pad and the seal ring offset take 320 um at each
end, which leaves 1,446.56 um on a die of 2,086.56 um. Sixteen pitches use
1,440 um, and the rest is split between the two ends, so the first pad's edge
is at 328 um and its centre at 368 um. Positions below are pad centres along
the side, measured from the die's lower left corner (x on the north and south
sides, y on the west and east sides). We read every pad's cell and centre back
from the chip's floorplan database built at commit 8829dfd, and all 64 agree
with the list.

- The ADC group fills the west side. ``adc_dco`` has four data pads below it
  and ``adc_fco`` and four data pads above.
- ``dac_clk`` sits mid-north between its I/O supply pair, with four bus pads
  on each side.
- ``clk`` sits mid-south between the core pair ``vdd_s1`` and ``vss_s1``.
- Each side has one I/O supply pair. The north side has no core pair, so the
  north band draws its supply through the core ring from the west and east.

Cells and supplies
------------------

Inputs use ``sg13g2_IOPadIn``. Outputs use the 30 mA pad, except ``alarm``
(16 mA), and ``spi_miso`` uses the 30 mA tri-state pad, which drives while
``spi_cs_n`` is low and releases the pin while it is high. The four supply
rings run through the pads, fillers and corners by abutment, and every pad
cell joins all four. A signal pad's outside pin runs from ``IOVDD`` (3.3 V),
and its side towards the core from ``VDD`` (1.2 V).

Every tri-state pad of the kit, at 4, 16 or 30 mA and with or without an input
stage, has delay tables that end at 10 pF, while its own pin capacitance (0.34
pF for the 30 mA pad at the slow corner) adds to the board's 10 pF. The
``spi_miso`` pad therefore stands 0.34 pF beyond its tables (Chip integration
notes, Open items). The outputs without a tri-state stage carry no pin
capacitance, and their tables reach 15 pF (16 mA) and 30 pF (30 mA).

.. list-table::
   :header-rows: 1

   * - pad
     - side
     - position (um)
     - cell
     - signal
     - dir
     - drive (mA)
     - supply
   * - 1
     - west
     - 368
     - ``sg13g2_IOPadVdd``
     - -
     - power
     - -
     - ``VDD`` (1.2 V)
   * - 2
     - west
     - 458
     - ``sg13g2_IOPadVss``
     - -
     - ground
     - -
     - ``VSS``
   * - 3
     - west
     - 548
     - ``sg13g2_IOPadIOVdd``
     - -
     - power
     - -
     - ``IOVDD`` (3.3 V)
   * - 4
     - west
     - 638
     - ``sg13g2_IOPadIn``
     - ``adc_data[0]``
     - in
     - -
     - ``IOVDD`` (3.3 V)
   * - 5
     - west
     - 728
     - ``sg13g2_IOPadIn``
     - ``adc_data[1]``
     - in
     - -
     - ``IOVDD`` (3.3 V)
   * - 6
     - west
     - 818
     - ``sg13g2_IOPadIn``
     - ``adc_data[2]``
     - in
     - -
     - ``IOVDD`` (3.3 V)
   * - 7
     - west
     - 908
     - ``sg13g2_IOPadIn``
     - ``adc_data[3]``
     - in
     - -
     - ``IOVDD`` (3.3 V)
   * - 8
     - west
     - 998
     - ``sg13g2_IOPadIn``
     - ``adc_dco``
     - in
     - -
     - ``IOVDD`` (3.3 V)
   * - 9
     - west
     - 1088
     - ``sg13g2_IOPadIn``
     - ``adc_fco``
     - in
     - -
     - ``IOVDD`` (3.3 V)
   * - 10
     - west
     - 1178
     - ``sg13g2_IOPadIn``
     - ``adc_data[4]``
     - in
     - -
     - ``IOVDD`` (3.3 V)
   * - 11
     - west
     - 1268
     - ``sg13g2_IOPadIn``
     - ``adc_data[5]``
     - in
     - -
     - ``IOVDD`` (3.3 V)
   * - 12
     - west
     - 1358
     - ``sg13g2_IOPadIn``
     - ``adc_data[6]``
     - in
     - -
     - ``IOVDD`` (3.3 V)
   * - 13
     - west
     - 1448
     - ``sg13g2_IOPadIn``
     - ``adc_data[7]``
     - in
     - -
     - ``IOVDD`` (3.3 V)
   * - 14
     - west
     - 1538
     - ``sg13g2_IOPadIOVss``
     - -
     - ground
     - -
     - ``IOVSS``
   * - 15
     - west
     - 1628
     - ``sg13g2_IOPadVss``
     - -
     - ground
     - -
     - ``VSS``
   * - 16
     - west
     - 1718
     - ``sg13g2_IOPadVdd``
     - -
     - power
     - -
     - ``VDD`` (1.2 V)
   * - 17
     - north
     - 368
     - ``sg13g2_IOPadOut30mA``
     - ``row_frame_start``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 18
     - north
     - 458
     - ``sg13g2_IOPadOut30mA``
     - ``row_advance``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 19
     - north
     - 548
     - ``sg13g2_IOPadOut30mA``
     - ``dac_addr[0]``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 20
     - north
     - 638
     - ``sg13g2_IOPadOut30mA``
     - ``dac_addr[1]``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 21
     - north
     - 728
     - ``sg13g2_IOPadOut30mA``
     - ``dac_data[0]``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 22
     - north
     - 818
     - ``sg13g2_IOPadOut30mA``
     - ``dac_data[1]``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 23
     - north
     - 908
     - ``sg13g2_IOPadOut30mA``
     - ``dac_data[2]``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 24
     - north
     - 998
     - ``sg13g2_IOPadOut30mA``
     - ``dac_data[3]``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 25
     - north
     - 1088
     - ``sg13g2_IOPadIOVdd``
     - -
     - power
     - -
     - ``IOVDD`` (3.3 V)
   * - 26
     - north
     - 1178
     - ``sg13g2_IOPadOut30mA``
     - ``dac_clk``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 27
     - north
     - 1268
     - ``sg13g2_IOPadIOVss``
     - -
     - ground
     - -
     - ``IOVSS``
   * - 28
     - north
     - 1358
     - ``sg13g2_IOPadOut30mA``
     - ``dac_data[4]``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 29
     - north
     - 1448
     - ``sg13g2_IOPadOut30mA``
     - ``dac_data[5]``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 30
     - north
     - 1538
     - ``sg13g2_IOPadOut30mA``
     - ``dac_data[6]``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 31
     - north
     - 1628
     - ``sg13g2_IOPadOut30mA``
     - ``dac_data[7]``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 32
     - north
     - 1718
     - ``sg13g2_IOPadOut30mA``
     - ``dac_load``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 33
     - east
     - 1718
     - ``sg13g2_IOPadVdd``
     - -
     - power
     - -
     - ``VDD`` (1.2 V)
   * - 34
     - east
     - 1628
     - ``sg13g2_IOPadVss``
     - -
     - ground
     - -
     - ``VSS``
   * - 35
     - east
     - 1538
     - ``sg13g2_IOPadOut30mA``
     - ``sci_frame``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 36
     - east
     - 1448
     - ``sg13g2_IOPadOut30mA``
     - ``sci_data[3]``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 37
     - east
     - 1358
     - ``sg13g2_IOPadOut30mA``
     - ``sci_data[2]``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 38
     - east
     - 1268
     - ``sg13g2_IOPadOut30mA``
     - ``sci_data[1]``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 39
     - east
     - 1178
     - ``sg13g2_IOPadOut30mA``
     - ``sci_data[0]``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 40
     - east
     - 1088
     - ``sg13g2_IOPadIOVss``
     - -
     - ground
     - -
     - ``IOVSS``
   * - 41
     - east
     - 998
     - ``sg13g2_IOPadOut30mA``
     - ``sci_clk``
     - out
     - 30
     - ``IOVDD`` (3.3 V)
   * - 42
     - east
     - 908
     - ``sg13g2_IOPadIOVdd``
     - -
     - power
     - -
     - ``IOVDD`` (3.3 V)
   * - 43
     - east
     - 818
     - ``sg13g2_IOPadTriOut30mA``
     - ``spi_miso``
     - out, tri-state
     - 30
     - ``IOVDD`` (3.3 V)
   * - 44
     - east
     - 728
     - ``sg13g2_IOPadIn``
     - ``spi_mosi``
     - in
     - -
     - ``IOVDD`` (3.3 V)
   * - 45
     - east
     - 638
     - ``sg13g2_IOPadIn``
     - ``spi_cs_n``
     - in
     - -
     - ``IOVDD`` (3.3 V)
   * - 46
     - east
     - 548
     - ``sg13g2_IOPadIn``
     - ``spi_sclk``
     - in
     - -
     - ``IOVDD`` (3.3 V)
   * - 47
     - east
     - 458
     - ``sg13g2_IOPadVss``
     - -
     - ground
     - -
     - ``VSS``
   * - 48
     - east
     - 368
     - ``sg13g2_IOPadVdd``
     - -
     - power
     - -
     - ``VDD`` (1.2 V)
   * - 49
     - south
     - 1718
     - ``sg13g2_IOPadVss``
     - -
     - ground
     - -
     - ``VSS``
   * - 50
     - south
     - 1628
     - ``sg13g2_IOPadVdd``
     - -
     - power
     - -
     - ``VDD`` (1.2 V)
   * - 51
     - south
     - 1538
     - ``sg13g2_IOPadVss``
     - -
     - ground
     - -
     - ``VSS``
   * - 52
     - south
     - 1448
     - ``sg13g2_IOPadVdd``
     - -
     - power
     - -
     - ``VDD`` (1.2 V)
   * - 53
     - south
     - 1358
     - ``sg13g2_IOPadOut16mA``
     - ``alarm``
     - out
     - 16
     - ``IOVDD`` (3.3 V)
   * - 54
     - south
     - 1268
     - ``sg13g2_IOPadIn``
     - ``test_mode``
     - in
     - -
     - ``IOVDD`` (3.3 V)
   * - 55
     - south
     - 1178
     - ``sg13g2_IOPadIOVss``
     - -
     - ground
     - -
     - ``IOVSS``
   * - 56
     - south
     - 1088
     - ``sg13g2_IOPadVss``
     - -
     - ground
     - -
     - ``VSS``
   * - 57
     - south
     - 998
     - ``sg13g2_IOPadIn``
     - ``clk``
     - in
     - -
     - ``IOVDD`` (3.3 V)
   * - 58
     - south
     - 908
     - ``sg13g2_IOPadVdd``
     - -
     - power
     - -
     - ``VDD`` (1.2 V)
   * - 59
     - south
     - 818
     - ``sg13g2_IOPadIOVdd``
     - -
     - power
     - -
     - ``IOVDD`` (3.3 V)
   * - 60
     - south
     - 728
     - ``sg13g2_IOPadIn``
     - ``scan_en``
     - in
     - -
     - ``IOVDD`` (3.3 V)
   * - 61
     - south
     - 638
     - ``sg13g2_IOPadIn``
     - ``frame_sync``
     - in
     - -
     - ``IOVDD`` (3.3 V)
   * - 62
     - south
     - 548
     - ``sg13g2_IOPadIn``
     - ``rst_n``
     - in
     - -
     - ``IOVDD`` (3.3 V)
   * - 63
     - south
     - 458
     - ``sg13g2_IOPadVdd``
     - -
     - power
     - -
     - ``VDD`` (1.2 V)
   * - 64
     - south
     - 368
     - ``sg13g2_IOPadVss``
     - -
     - ground
     - -
     - ``VSS``
