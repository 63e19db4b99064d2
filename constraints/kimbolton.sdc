if {![info exists mode] || $mode ni {func bist scan}} {
    error "kimbolton.sdc is sourced by kimbolton_func.sdc, kimbolton_bist.sdc or kimbolton_scan.sdc"
}
set functional [expr {$mode ne "scan"}]

proc gate_output {pattern} {
    set cells [get_cells -hierarchical $pattern]
    if {[llength $cells] != 1} {
        error "kimbolton.sdc: $pattern matches [llength $cells] cells, not one"
    }
    return [get_pins -of_objects $cells -filter "direction == output"]
}

# CORE CLOCK
set core_period [expr {$functional ? 7.2727 : 40.0}]
create_clock -name clk -period $core_period [get_ports clk]

# ADC INTERFACE
# The ADC launches a bit at each rising adc_dco and may change it up to 9.4 ns
# later at the pins. The chip samples it at the next rising edge.
if {$functional} {
    create_clock -name adc_dco -period 14.5454 [get_ports adc_dco]
    set adc_inputs [get_ports {adc_data[*] adc_fco}]
    set_input_delay -clock adc_dco -max 9.4 $adc_inputs
    set_input_delay -clock adc_dco -min 0.0 $adc_inputs
}

# SPI INTERFACE
# The host changes spi_mosi and spi_cs_n up to 50 ns after a rising spi_sclk,
# and samples spi_miso at the next rising edge.
if {$functional} {
    create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
    set spi_inputs [get_ports {spi_mosi spi_cs_n}]
    set_input_delay -clock spi_sclk -max 50.0 $spi_inputs
    set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
    set_output_delay -clock spi_sclk -max 50.0 [get_ports spi_miso]
    set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

    # spi_cs_n enables the spi_miso pad directly. The host first samples
    # spi_miso at rising edge 17, sixteen periods after spi_cs_n has fallen,
    # and ignores it once spi_cs_n has risen, so the enable gets two periods
    # instead of none. The bench checks at the pins that spi_miso is driven at
    # every sampling edge and released while spi_cs_n is high.
    set_multicycle_path 2 -setup -from [get_ports spi_cs_n] -to [get_ports spi_miso]
    set_multicycle_path 1 -hold -from [get_ports spi_cs_n] -to [get_ports spi_miso]
}

# DAC AND ROW INTERFACE
# dac_clk is a divider flop on clk followed by a buffer and the pad. The
# divided clock is created on the buffer, because the tree builder fails on a
# clock created at a register output, and the port clock follows that buffer
# through the pad alone.
if {$functional} {
    set dac_gate [gate_output *u_dac_clk_buf]
    create_generated_clock -name dac_clk_divided -source [get_ports clk] -divide_by 2 $dac_gate
    create_generated_clock -name dac_clk -source $dac_gate -master_clock dac_clk_divided -combinational [get_ports dac_clk]
    set dac_outputs [get_ports {dac_data[*] dac_addr[*] dac_load row_advance row_frame_start}]
    set_output_delay -clock dac_clk -max 6.5 $dac_outputs
    set_output_delay -clock dac_clk -min 0.0 $dac_outputs

    # The outputs change only at the clk edge where dac_clk falls, one clk
    # period before the rising edge that samples them. Hold is checked against
    # the rising edge before that change, not the same edge. The testbench
    # checks at the pins that every output is stable around each rising dac_clk.
    set_multicycle_path -hold 1 -start -from [get_clocks clk] -to $dac_outputs
}

# SCIENCE INTERFACE
# sci_clk is built like dac_clk and runs all the time.
if {$functional} {
    set science_gate [gate_output *u_sci_clk_buf]
    create_generated_clock -name sci_clk_divided -source [get_ports clk] -divide_by 2 $science_gate
    create_generated_clock -name sci_clk -source $science_gate -master_clock sci_clk_divided -combinational [get_ports sci_clk]
    set science_outputs [get_ports {sci_data[*] sci_frame}]
    set_output_delay -clock sci_clk -max 6.5 $science_outputs
    set_output_delay -clock sci_clk -min 0.0 $science_outputs

    # The stream changes only at the clk edge where sci_clk falls, as on the
    # DAC bus, so hold is checked against the previous rising sci_clk. The
    # testbench checks the stream at the pins around each rising sci_clk.
    set_multicycle_path -hold 1 -start -from [get_clocks clk] -to $science_outputs
}

# UNCERTAINTY AND OCV
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Liberty capacitance is in pF, so the 10 pF board load is written as 10.
# Left out where the hand-off timing views are written, as in the
# partition's constraints.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 10.0 [all_outputs]

# ASYNCHRONOUS PINS
# rst_n is asserted at any time and released into each clock through its
# reset synchronizer. It also clears the SPI domain directly, which is safe
# because spi_sclk is stopped outside a transaction. The bound keeps the pin
# within one core period of every flop it reaches.
if {$functional} {
    set_max_delay 7.2727 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}

# frame_sync is a board strobe with no clock, taken into clk through a
# two-flop synchronizer.
if {$functional} {
    set_max_delay 7.2727 -ignore_clock_latency -from [get_ports frame_sync]
    set_false_path -hold -from [get_ports frame_sync]
}

# alarm is a level that the board reads with no clock.
if {$functional} {
    set_max_delay 7.2727 -ignore_clock_latency -to [get_ports alarm]
    set_false_path -hold -to [get_ports alarm]
}

# CLOCK CROSSINGS
# The receiver's Gray write pointer enters clk through a two-flop
# synchronizer, and a FIFO entry is read only once that pointer shows it, two
# core cycles after the write. One core period keeps the pointer bits within a
# write period of each other and the entry settled before it is read.
if {$functional} {
    set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks adc_dco] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks adc_dco] -to [get_clocks clk]
}

# The receiver reset from the register file enters the adc_dco domain only
# at the clear of its reset synchronizer.
if {$functional} {
    set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_dco]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_dco]
}

# An SPI request toggles a level that enters clk through a two-flop
# synchronizer. The address and write data it qualifies have held since an
# earlier spi_sclk edge.
if {$functional} {
    set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
}

# Read data is held in clk from a few core cycles after edge 8 of a
# transaction, and the SPI side loads it at edge 16, about 700 ns later.
if {$functional} {
    set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
}

# SCAN SHIFT
# The tester drives and strobes every pin against clk.
if {!$functional} {
    set tester_inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ne "clk"} {
            lappend tester_inputs $port
        }
    }
    set_input_delay -clock clk -max 10.0 $tester_inputs
    set_input_delay -clock clk -min 0.0 $tester_inputs
    set_output_delay -clock clk -max 10.0 [all_outputs]
    set_output_delay -clock clk -min 0.0 [all_outputs]
}
