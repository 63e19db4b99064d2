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
    read_liberty -corner $corner $::platform/lib/[dict get $cell_libs $corner].lib
    if {$::env(PADS)} {
      read_liberty -corner $corner $::platform/lib/[dict get $pad_libs $corner].lib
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
# are reached through it. The layers above keep 15%. The setting is made only
# before global routing, because the placer reads it too and inflates cells
# with it.
proc set_routing_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.30
  foreach layer {Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.15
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
