# Kimbolton-CDM chip top: the specification's limits (Statement of Work, Targets)
kind = "block"
kit = "ihp-sg13g2"
cells = 18000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"

[decks]
density = true

[timing]
max_delay_ns = 7.2727

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "adc_dco"
modes = ["func", "bist"]
period_ns = 14.5454
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["dac_clk", "sci_clk"]
modes = ["func", "bist"]
period_ns = 14.5454
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["dac_clk", "sci_clk"]
modes = ["scan"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.22]
optional = true

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

# PORTS

[[timing.port]]
name = ["adc_data*", "adc_fco"]
modes = ["func", "bist"]
input_ns = [0.0, 9.4]

[[timing.port]]
name = ["dac_data*", "dac_addr*", "dac_load", "row_advance", "row_frame_start"]
modes = ["func", "bist"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["sci_data*", "sci_frame"]
modes = ["func", "bist"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 50.0]

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 50.0]

[[timing.port]]
name = ["adc_data*", "scan_en"]
modes = ["scan"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "sci_data*"
modes = ["scan"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# GOALS

[[goal]]
figure = "bench_loop_cycles"
max = 96

[[goal]]
figure = "bench_dwell_cycles"
max = 256

# OUTLINE AT RTL FREEZE
# Square die of 2,086.56 um a side: the frozen netlist's cells of both levels
# and the eight SRAMs at 53% starting utilization, on the 30.24 um grid step.

[[goal]]
figure = "die_area_um2"
max = 4353734
