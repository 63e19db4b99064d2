include = "signoff/lane_pair.limits.toml"
design = "designs/lane_pair.json"

[vars]
synth = "build/lane_pair/1_synth.v"
odb = "build/lane_pair/6_final.odb"
gds = "build/lane_pair/6_final.gds"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/lane_pair.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lane_pair.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/lane_pair.sdc"]

# PORT BUDGETS

# The reset arrives from the chip 3.6 ns after the mean clock arrival, as
# the chip drove it in run full-6.
[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 50

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The partition is tested where it stands, in the chip's bench, which needs
# the chip's other macro and the pads' Liberty.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# CORNERS
# The standard cells are timed by the kit's own Liberty (revision 0.1.4), as
# in the flow and the flat timing check, in place of the OpenROAD platform's
# older copy.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps scan flops and stitches the two chains after synthesis, and the RTL ties scan_out low"

# COVERAGE

[[coverage.exclude]]
module = "lane_bist_collar"
text = ["read_data != {64{expected_pipe[1]}}"]
reason = "a March C- read returns the background that the test wrote, because the sweep and SPI accesses to the lane SRAMs are held off while the test runs. Only a defective macro sets the fail bit, and the macro models have no defects."
