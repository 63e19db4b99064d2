# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist scan}} {
    error "lane_pair.sdc: unknown mode $mode"
}

# CLOCK
set period [expr {$mode eq "scan" ? 40.0 : 7.2727}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# Shift enable is low in operation and in BIST. In scan test it moves between
# shift and capture, so it is timed there like a data input.
# test_mode is static: high for every scan pattern and low otherwise. It only
# holds the SRAM enables low, so it gets case analysis in each mode and no
# input budget. A budget could not be met, since the pin reaches the macro
# enables through one gate and the macros take their clock early, and a
# registered copy would sit on a chain and let shift enable the macros.
if {$mode eq "scan"} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set inputs [all_inputs]
set outputs [all_outputs]
# The partition's timing views are written with ideal inputs, because a
# driving cell is counted into every arc of the model. On the clock pin it
# added 0.37 ns to the views' insertion delay at the slow corner in run
# full-6, and set_drive 0 did not take it off.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
}
# Outputs see about 250 um of top-level wire before the first buffer there.
set_load 0.05 $outputs

# PORT BUDGETS
# Every port has a register next to its pin inside the partition, so the top
# gets 5.0 ns of the 7.27 ns cycle for its logic and wire. The partition keeps
# 2.05 ns after the 0.22 ns setup uncertainty for one buffer, a short wire and
# the register's setup or clock-to-output. The reset is budgeted from the
# chip's side: its release left the chip's reset synchronizer 3.55 ns before
# reaching the partition pin in run full-6, so it arrives 3.6 ns after the
# mean and the partition's tree must fit in the rest of the cycle. In scan
# shift the top gets half of the 40 ns cycle, since the chain ends reach the
# chip's scan pads with their 10 ns budgets.
if {$mode eq "scan"} {
    set top_share 20.0
    set reset_share 20.0
} else {
    set top_share 5.0
    set reset_share 3.6
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set other_inputs {clk rst_n test_mode}
if {$mode ne "scan"} {
    lappend other_inputs scan_en
}
set data_inputs {}
foreach port $inputs {
    if {[get_name $port] ni $other_inputs} {
        lappend data_inputs $port
    }
}
set_input_delay {*}$outside -max $top_share $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_input_delay {*}$outside -max $reset_share [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_output_delay {*}$outside -max $top_share $outputs
set_output_delay {*}$outside -min 0.0 $outputs
