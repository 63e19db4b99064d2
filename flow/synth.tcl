yosys -import

set top $::env(TOP)
set out $::env(NETLIST)
set threads $::env(THREADS)
set period_ps [expr {round($::env(CLOCK_PERIOD_NS) * 1000)}]
set cell_lib $::env(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib

# CELL AND MACRO VIEWS
read_liberty -lib $cell_lib
read_liberty -lib $::env(PAD_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# ELABORATION
set slang_args [list --threads $threads --top $top --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Pad, SRAM and lane pair instances have no logic behind them, and their
# supply pads drive nothing, so they are kept by hand.
setattr -set keep 1 t:sg13g2_IOPad*
setattr -set keep 1 t:RM_IHPSG13_*
foreach module $::env(BLACKBOXES) {
  setattr -set keep 1 t:$module
}

# GENERIC SYNTHESIS
synth -top $top -flatten -run :fine
synth -top $top -noabc -extra-map +/choices/han-carlson.v -run fine:check
opt -purge

# MAPPING
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# Flops take the name of the register they hold, so that timing reports
# and scan chains can be read against the RTL.
yosys rename -wire -suffix _reg t:sg13g2_df*
setundef -zero

set constraints [file rootname $out].abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel

# The delay script maps with map -B rather than the area flow, because it met
# the period where the default script left logic 1.25 ns slow on this kit.
abc -D $period_ps -constr $constraints -liberty $cell_lib {*}$dont_use_args \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# NETLIST CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# A hardened block is instantiated with its defaults, so the parameters
# that the front end copied onto its instances are dropped for the netlist
# readers, which take none on a cell.
foreach module $::env(BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

tee -o [file rootname $out].check.txt check -mapped
tee -o [file rootname $out].stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $::env(MACRO_LIBS) {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out
