include = "signoff/kimbolton.limits.toml"

[vars]
synth = "build/kimbolton/1_synth.v"
odb = "build/kimbolton/6_final.odb"
gds = "build/kimbolton/6_final.gds"
partition = "build/lane_pair"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

# OWN DECKS
# The kit's deck finds no TM2.bR gap between two wide TopMetal2 lines, so the
# chip's GDS is held to that rule by a deck of its own as well.

[decks]
own = ["signoff/rules/tm2_wide_space.drc"]

# CORNERS
# The pad ring's cells come from the kit's I/O library, at the core voltage of
# each corner and its I/O supply (3.0, 3.3 and 3.6 V).

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/kimbolton_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/kimbolton_bist.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/kimbolton_scan.sdc"]

# DIVIDED CLOCKS
# Each forwarded clock is divided on the buffer ahead of its pad, and the
# port clock follows that buffer. The divided clock has the port's period.

[[timing.clock]]
name = ["dac_clk_divided", "sci_clk_divided"]
modes = ["func", "bist"]
period_ns = 14.5454

# SCAN PORT BUDGETS
# The tester drives and strobes every other pin against clk in shift as well.

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# PADS

[[timing.macro_pin]]
name = ["u_pad_dac_*/pad", "u_pad_row_*/pad", "u_pad_sci_*/pad", "u_pad_spi_miso*/pad", "u_pad_alarm*/pad"]
reason = "the board load of 10 pF lies above the output pads' own Liberty limit of 0.7 to 2.6 pF, inside their delay tables"

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "lane_pair"
lef = "$partition/lane_pair.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/lane_pair_slow.lib", typical = "$partition/lane_pair_typ.lib", fast = "$partition/lane_pair_fast.lib" }

# CROSSINGS
# Synthesis names a register after one of the nets on its output, which may
# be a port of the synchronizer it feeds, so sources are named by unit and
# each entry is narrowed by its destination.

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every reset straight from the pin"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi_port*", "*request_address", "*request_data"]
modes = ["func", "bist"]
reason = "the SPI domain has no synchronizer because spi_sclk runs only in a transaction, and spi_cs_n falls at least 50 ns before its first edge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "*rx_reset"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through the two-flop reset synchronizers of clk and adc_dco, which rx_reset joins ahead of the adc_dco one"

[[crossing]]
scheme = "synchroniser"
from = ["frame_sync"]
reason = "board strobe with no clock, taken into clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_rx*"]
to = ["u_adc_rx*u_sync_write_gray*"]
reason = "Gray-coded write pointer of the receiver FIFO, one bit changes per write"

[[crossing]]
scheme = "qualified"
from = ["u_adc_rx*entry"]
reason = "a FIFO entry is read only once the synchronized write pointer shows it, two core cycles after the write"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi_port*"]
to = ["u_spi_port*u_sync_request*"]
reason = "SPI read and write requests, each a level that toggles once per request"

[[crossing]]
scheme = "qualified"
from = ["*request_address", "*request_data"]
reason = "address and write data hold from their last spi_sclk edge, and clk takes them only on the request that the synchronized toggle gives"

[[crossing]]
scheme = "other"
from = ["read_data"]
to = ["*request_data", "*spi_miso*"]
reason = "read data holds in clk from a few core cycles after edge 8 of a transaction until edge 16, where the SPI side loads it about 700 ns later"

# SCAN

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, one where a chain changes clock branch and one ahead of each partition chain, each open while its launching clock is low"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en", "test_mode"]
stage = "layout"
reason = "the flow swaps scan flops and stitches four chains after synthesis, which gives both test pins new loads; each partition scan input then comes from its chain through a gate on test_mode, as the RTL gates it"

# COVERAGE

[[coverage.exclude]]
module = "bist_ctrl"
text = ["if (stream_busy) begin"]
reason = "HOLD_IN is entered at a load request (t = 255) with stream_busy low, and stream_busy can then rise only through a capture write, which active blocks from that edge on. The last capture write of a dwell comes at t = 235 at the latest, when a late sweep starts at t = 166."

[[coverage.exclude]]
module = "bist_ctrl"
text = ["pass == WORDS && code_mismatch", "pass != WORDS && sci_mismatch"]
reason = "a March C- read returns the background that the test wrote, because every functional and SPI access to the code and science SRAMs is held off while the test runs. Only a defective macro sets these fail bits, and the macro models have no defects."

[[coverage.exclude]]
module = "lane_bist_collar"
text = ["read_data != {64{expected_pipe[1]}}"]
reason = "a March C- read returns the background that the test wrote, because the sweep and SPI accesses to the lane SRAMs are held off while the test runs. Only a defective macro sets the fail bit, and the macro models have no defects."

[[coverage.exclude]]
module = "mem_access"
text = ["default: begin"]
reason = "the state register uses five of its eight codes and every transition goes to a named state, so no input leads to an unused code"
