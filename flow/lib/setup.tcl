set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set_thread_count $::env(THREADS)

# Kit SRAMs come from the PDK and hardened blocks from their own build folder.
proc view_file {name kind {corner ""}} {
  set folder $::sram_dir
  if {[lsearch -exact $::env(BLOCKS) $name] >= 0} {
    set folder [file dirname $::build]/$name
    if {$kind eq "lef"} {
      return $folder/$name.lef
    }
    return $folder/${name}_$corner.lib
  }
  if {$kind eq "lef"} {
    # The flow's copy with the macro's inner antenna metal (Makefile, MACRO
    # ANTENNA VIEWS) where the session has one.
    if {[info exists ::env(MACRO_LEF_DIR)] && $::env(MACRO_LEF_DIR) ne ""} {
      set copy $::env(MACRO_LEF_DIR)/$name.lef
      if {![file readable $copy]} {
        error "no antenna view $copy of macro $name"
      }
      return $copy
    }
    return $folder/lef/$name.lef
  }
  set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  return $folder/lib/${name}_$suffix.lib
}

# The database carries the technology once it exists, so LEF is read only for
# the first stage of a level.
proc read_views {{with_lef 1}} {
  if {$with_lef} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    if {$::env(PADS)} {
      read_lef $::platform/lef/sg13g2_io.lef
      read_lef $::platform/lef/bondpad_70x70.lef
    }
    foreach name [concat $::env(MACROS) $::env(BLOCKS)] {
      read_lef [view_file $name lef]
    }
  }

  if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
  } else {
    set corners {slow fast}
  }
  set cell_libs {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
  }
  set pad_libs {
    slow sg13g2_io_slow_1p08V_3p0V_125C
    typ sg13g2_io_typ_1p2V_3p3V_25C
    fast sg13g2_io_fast_1p32V_3p6V_m40C
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(CELL_LIB_DIR)/[dict get $cell_libs $corner].lib
    if {$::env(PADS)} {
      read_liberty -corner $corner $::env(PAD_LIB_DIR)/[dict get $pad_libs $corner].lib
    }
    foreach name [concat $::env(MACROS) $::env(BLOCKS)] {
      read_liberty -corner $corner [view_file $name lib $corner]
    }
  }
}

proc read_constraints {} {
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
}

# CELL RESTRICTIONS
# Input pads pass for buffers in the resizer's eyes, so every pad cell is
# barred from repair along with the platform's own exclusions.
proc restrict_cells {} {
  set_dont_use [get_lib_cells -quiet {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* bondpad_*}]
  set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
  set_dont_use [get_lib_cells {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}]
}

# TRACKS
# The platform's own track file misses the cell pin grid on this kit.
proc make_signal_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# ROUTING LAYERS
# Metal2 keeps 30% back from the global router's capacity, since cell pins
# are reached through it. The layers above keep 15%, or a level's own
# upper_layer_adjustment. The setting is made only before global routing,
# because the placer reads it too and inflates cells with it.
# Options of every antenna repair: a level may list its own
# (antenna_repair_options), such as -diode_only.
proc antenna_repair_options {} {
  if {[info exists ::antenna_repair_options]} {
    return $::antenna_repair_options
  }
  return {}
}

proc set_routing_adjustments {} {
  set upper 0.15
  if {[info exists ::upper_layer_adjustment]} {
    set upper $::upper_layer_adjustment
  }
  set_global_routing_layer_adjustment Metal2 0.30
  foreach layer {Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $upper
  }
}

proc open_stage {input} {
  if {[file extension $input] eq ".odb"} {
    read_db $input
    read_views 0
  } else {
    read_views 1
    read_verilog $input
    link_design $::env(DESIGN)
  }
  read_constraints
  restrict_cells
  if {[file extension $input] eq ".odb"} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  }
}

# FORWARDED CLOCKS
# With two corners loaded, OpenSTA gives a generated clock a source latency
# that mixes the corners, so that a forwarded port is timed with slow data
# against a fast strobe. The chip's DAC and science ports then read 3.7 ns
# short at the slow corner, and setup repair spent its effort on them. Paths
# that a forwarded clock captures are left out of such a session. Sign-off
# times them with one corner loaded at a time.
proc hide_forwarded_clocks {} {
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
  if {![info exists ::forwarded_clocks] || [llength $corners] < 2} {
    return
  }
  set clocks [get_clocks -quiet $::forwarded_clocks]
  if {[llength $clocks] > 0} {
    set_false_path -to $clocks
    puts "left out with [llength $corners] corners loaded: paths to [lmap clock $clocks {get_name $clock}]"
  }
}

# FLOW MARGINS
# Repair aims above the sign-off constraints on three kinds of path. Each
# gets a maximum delay of one period less its margin, from registers on clk,
# read in the flow's sessions only:
# - inputs of a kit SRAM, and its read data to the first register, by the
#   specification's 0.3 ns SRAM margin, which run full-5 missed at 0.286 ns
#   after a change of placement alone
# - inputs of a partition at the chip, by 0.3 ns, because the partition's
#   view leaves out the edge that the chip drives into the pin and the chip's
#   own driver of its clock. In run full-5 the view read the reset into
#   u_pair1 0.8 ns better than flat timing did, and after the views were
#   written without driving cells the edge still costs about 0.15 ns.
# A path under a false path or a maximum delay of its own keeps it.
set macro_margin 0.3
set partition_input_margin 0.3

proc flow_margin_pins {} {
  set pins [dict create macro_inputs {} macro_reads {} partition_inputs {}]
  foreach inst [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![string match *CLK [get_name $pin]]} {
        dict lappend pins macro_inputs $pin
      }
    }
    dict lappend pins macro_reads {*}[get_pins -quiet [get_full_name $inst]/*_DOUT*]
  }
  foreach name $::env(BLOCKS) {
    foreach inst [get_cells -quiet -filter "ref_name == $name" *] {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_name $pin] ne "clk"} {
          dict lappend pins partition_inputs $pin
        }
      }
    }
  }
  return $pins
}

proc set_flow_margins {} {
  set clock [get_clocks -quiet clk]
  if {[llength $clock] != 1} {
    error "flow margins: no clock clk"
  }
  set period [get_property $clock period]
  set pins [flow_margin_pins]
  set macro_limit [expr {$period - $::macro_margin}]
  if {[llength [dict get $pins macro_inputs]] > 0} {
    set_max_delay $macro_limit -from $clock -to [dict get $pins macro_inputs]
    set_max_delay $macro_limit -from $clock -through [dict get $pins macro_reads] -to [all_registers -data_pins]
  }
  if {[llength [dict get $pins partition_inputs]] > 0} {
    set_max_delay [expr {$period - $::partition_input_margin}] -from $clock -to [dict get $pins partition_inputs]
  }
  set ::flow_margins 1
  puts [format "flow margins: %d SRAM inputs and %d read data pins at %.2f ns, %d partition inputs at %.2f ns" \
    [llength [dict get $pins macro_inputs]] [llength [dict get $pins macro_reads]] $::macro_margin \
    [llength [dict get $pins partition_inputs]] $::partition_input_margin]
}

# The worst path of each kind, with the flow's margin already taken off.
proc report_flow_margins {label} {
  set pins [flow_margin_pins]
  foreach {kind option} {macro_inputs -to macro_reads -through partition_inputs -to} {
    if {[llength [dict get $pins $kind]] == 0} {
      continue
    }
    set ends {}
    if {$kind eq "macro_reads"} {
      set ends [list -to [all_registers -data_pins]]
    }
    set worst {}
    foreach path [find_timing_paths $option [dict get $pins $kind] {*}$ends -path_delay max -group_path_count 1 -sort_by_slack] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      puts "$label worst $kind path: none"
      continue
    }
    puts [format "%s worst %s path: %.3f ns beyond its margin, %s to %s" $label $kind [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
