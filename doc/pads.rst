Pad list
========

The ring holds 64 pads, 16 on each side, with a ``sg13g2_Corner`` cell in
each corner and I/O fillers in every gap, so no two pads abut. Every pad has
a 70 um bond pad outside it. The order below runs once around the die, from
the south end of the west side up, along the north side to the east, down the
east side and back along the south side. Each pad's RTL instance is
``u_pad_<signal>``, with bus bits written out (``u_pad_adc_data0``) and supply
pads named by side (``u_pad_vdd_w0``).

Positions are the pad centre along its side, in microns from the die's lower
left corner, on the die of 2086.56 um a side. Inputs use ``sg13g2_IOPadIn``,
outputs the 30 mA pad except ``alarm`` (16 mA), and ``spi_miso`` the 30 mA
tri-state pad, driven while ``spi_cs_n`` is low. Both of the kit's tri-state
pads have delay tables that end at 10 pF, and timing adds the pad's own input
capacitance (0.25 pF at 16 mA, 0.34 pF at 30 mA) to the board's 10 pF, so
``spi_miso`` stands 0.3 pF over its table at either strength. The 30 mA pad
is kept for its faster edge into the full board load.

Placement follows these rules:

- The ADC group fills the west side. ``adc_dco`` has four data pads below it
  and four above, with ``adc_fco`` next to it.
- ``dac_clk`` sits mid-north between its I/O supply pair, with four data pads
  on each side.
- ``clk`` sits mid-south between the core pair ``vdd_s1`` and ``vss_s1``.
- Each side has one I/O supply pair. The north side has no core pair, so the
  north band draws its supply through the core ring from the west and east.

.. list-table::
   :header-rows: 1

   * - pad
     - side
     - position (um)
     - cell
     - signal
     - direction
   * - 1
     - west
     - y = 368
     - ``sg13g2_IOPadVdd``
     - VDD
     - core supply
   * - 2
     - west
     - y = 458
     - ``sg13g2_IOPadVss``
     - VSS
     - core ground
   * - 3
     - west
     - y = 548
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - I/O supply
   * - 4
     - west
     - y = 638
     - ``sg13g2_IOPadIn``
     - ``adc_data[0]``
     - input
   * - 5
     - west
     - y = 728
     - ``sg13g2_IOPadIn``
     - ``adc_data[1]``
     - input
   * - 6
     - west
     - y = 818
     - ``sg13g2_IOPadIn``
     - ``adc_data[2]``
     - input
   * - 7
     - west
     - y = 908
     - ``sg13g2_IOPadIn``
     - ``adc_data[3]``
     - input
   * - 8
     - west
     - y = 998
     - ``sg13g2_IOPadIn``
     - ``adc_dco``
     - input
   * - 9
     - west
     - y = 1088
     - ``sg13g2_IOPadIn``
     - ``adc_fco``
     - input
   * - 10
     - west
     - y = 1178
     - ``sg13g2_IOPadIn``
     - ``adc_data[4]``
     - input
   * - 11
     - west
     - y = 1268
     - ``sg13g2_IOPadIn``
     - ``adc_data[5]``
     - input
   * - 12
     - west
     - y = 1358
     - ``sg13g2_IOPadIn``
     - ``adc_data[6]``
     - input
   * - 13
     - west
     - y = 1448
     - ``sg13g2_IOPadIn``
     - ``adc_data[7]``
     - input
   * - 14
     - west
     - y = 1538
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - I/O ground
   * - 15
     - west
     - y = 1628
     - ``sg13g2_IOPadVss``
     - VSS
     - core ground
   * - 16
     - west
     - y = 1718
     - ``sg13g2_IOPadVdd``
     - VDD
     - core supply
   * - 17
     - north
     - x = 368
     - ``sg13g2_IOPadOut30mA``
     - ``row_frame_start``
     - output
   * - 18
     - north
     - x = 458
     - ``sg13g2_IOPadOut30mA``
     - ``row_advance``
     - output
   * - 19
     - north
     - x = 548
     - ``sg13g2_IOPadOut30mA``
     - ``dac_addr[0]``
     - output
   * - 20
     - north
     - x = 638
     - ``sg13g2_IOPadOut30mA``
     - ``dac_addr[1]``
     - output
   * - 21
     - north
     - x = 728
     - ``sg13g2_IOPadOut30mA``
     - ``dac_data[0]``
     - output
   * - 22
     - north
     - x = 818
     - ``sg13g2_IOPadOut30mA``
     - ``dac_data[1]``
     - output
   * - 23
     - north
     - x = 908
     - ``sg13g2_IOPadOut30mA``
     - ``dac_data[2]``
     - output
   * - 24
     - north
     - x = 998
     - ``sg13g2_IOPadOut30mA``
     - ``dac_data[3]``
     - output
   * - 25
     - north
     - x = 1088
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - I/O supply
   * - 26
     - north
     - x = 1178
     - ``sg13g2_IOPadOut30mA``
     - ``dac_clk``
     - output
   * - 27
     - north
     - x = 1268
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - I/O ground
   * - 28
     - north
     - x = 1358
     - ``sg13g2_IOPadOut30mA``
     - ``dac_data[4]``
     - output
   * - 29
     - north
     - x = 1448
     - ``sg13g2_IOPadOut30mA``
     - ``dac_data[5]``
     - output
   * - 30
     - north
     - x = 1538
     - ``sg13g2_IOPadOut30mA``
     - ``dac_data[6]``
     - output
   * - 31
     - north
     - x = 1628
     - ``sg13g2_IOPadOut30mA``
     - ``dac_data[7]``
     - output
   * - 32
     - north
     - x = 1718
     - ``sg13g2_IOPadOut30mA``
     - ``dac_load``
     - output
   * - 33
     - east
     - y = 1718
     - ``sg13g2_IOPadVdd``
     - VDD
     - core supply
   * - 34
     - east
     - y = 1628
     - ``sg13g2_IOPadVss``
     - VSS
     - core ground
   * - 35
     - east
     - y = 1538
     - ``sg13g2_IOPadOut30mA``
     - ``sci_frame``
     - output
   * - 36
     - east
     - y = 1448
     - ``sg13g2_IOPadOut30mA``
     - ``sci_data[3]``
     - output
   * - 37
     - east
     - y = 1358
     - ``sg13g2_IOPadOut30mA``
     - ``sci_data[2]``
     - output
   * - 38
     - east
     - y = 1268
     - ``sg13g2_IOPadOut30mA``
     - ``sci_data[1]``
     - output
   * - 39
     - east
     - y = 1178
     - ``sg13g2_IOPadOut30mA``
     - ``sci_data[0]``
     - output
   * - 40
     - east
     - y = 1088
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - I/O ground
   * - 41
     - east
     - y = 998
     - ``sg13g2_IOPadOut30mA``
     - ``sci_clk``
     - output
   * - 42
     - east
     - y = 908
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - I/O supply
   * - 43
     - east
     - y = 818
     - ``sg13g2_IOPadTriOut30mA``
     - ``spi_miso``
     - tri-state output
   * - 44
     - east
     - y = 728
     - ``sg13g2_IOPadIn``
     - ``spi_mosi``
     - input
   * - 45
     - east
     - y = 638
     - ``sg13g2_IOPadIn``
     - ``spi_cs_n``
     - input
   * - 46
     - east
     - y = 548
     - ``sg13g2_IOPadIn``
     - ``spi_sclk``
     - input
   * - 47
     - east
     - y = 458
     - ``sg13g2_IOPadVss``
     - VSS
     - core ground
   * - 48
     - east
     - y = 368
     - ``sg13g2_IOPadVdd``
     - VDD
     - core supply
   * - 49
     - south
     - x = 1718
     - ``sg13g2_IOPadVss``
     - VSS
     - core ground
   * - 50
     - south
     - x = 1628
     - ``sg13g2_IOPadVdd``
     - VDD
     - core supply
   * - 51
     - south
     - x = 1538
     - ``sg13g2_IOPadVss``
     - VSS
     - core ground
   * - 52
     - south
     - x = 1448
     - ``sg13g2_IOPadVdd``
     - VDD
     - core supply
   * - 53
     - south
     - x = 1358
     - ``sg13g2_IOPadOut16mA``
     - ``alarm``
     - output
   * - 54
     - south
     - x = 1268
     - ``sg13g2_IOPadIn``
     - ``test_mode``
     - input
   * - 55
     - south
     - x = 1178
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - I/O ground
   * - 56
     - south
     - x = 1088
     - ``sg13g2_IOPadVss``
     - VSS
     - core ground
   * - 57
     - south
     - x = 998
     - ``sg13g2_IOPadIn``
     - ``clk``
     - input
   * - 58
     - south
     - x = 908
     - ``sg13g2_IOPadVdd``
     - VDD
     - core supply
   * - 59
     - south
     - x = 818
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - I/O supply
   * - 60
     - south
     - x = 728
     - ``sg13g2_IOPadIn``
     - ``scan_en``
     - input
   * - 61
     - south
     - x = 638
     - ``sg13g2_IOPadIn``
     - ``frame_sync``
     - input
   * - 62
     - south
     - x = 548
     - ``sg13g2_IOPadIn``
     - ``rst_n``
     - input
   * - 63
     - south
     - x = 458
     - ``sg13g2_IOPadVdd``
     - VDD
     - core supply
   * - 64
     - south
     - x = 368
     - ``sg13g2_IOPadVss``
     - VSS
     - core ground
