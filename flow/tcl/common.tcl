# Libraries, corners, constraints and parasitics shared by the stages

set ::flow_platform $::env(PLATFORM_DIR)
set ::flow_macros {fakeram7_256x256 fakeram7_64x256 fakeram_256x128}

# Liberty files of one corner (SS, TT or FF) for the LVT and SLVT flavours
proc flow_corner_libs { corner } {
  set dir $::flow_platform/lib/NLDM
  set files {}
  foreach vt {LVT SLVT} {
    lappend files $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }

  # The macros have one (typical) view, used at every corner under a larger derate.
  foreach macro $::flow_macros {
    lappend files $dir/$macro.lib
  }
  return $files
}

# Slow and fast corners for optimization; reports add the typical one.
proc flow_read_libraries { corners } {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [flow_corner_libs $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc flow_set_parasitics { } {
  source $::flow_platform/setRC.tcl

  # Clock nets run on M5 and above; the platform's default clock resistance is M1's.
  set_wire_rc -clock -layer M5
}

# Signals on M2 to M7, clocks from M4; a quarter of each layer's capacity kept back
proc flow_set_routing { } {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

proc flow_set_dont_use { } {
  set_dont_use $::env(FLOW_DONT_USE)
}

# Open the stage's input database with its libraries and the functional constraints.
proc flow_open { {corners {SS FF}} } {
  flow_read_libraries $corners
  read_db $::env(FLOW_IN)
  read_sdc $::env(FLOW_SDC)
  flow_set_parasitics
  flow_set_dont_use
}

proc flow_save { } {
  write_db $::env(FLOW_OUT)
}

# Reports of a stage go to the flow's report folder, one file each.
proc flow_report_file { name } {
  file mkdir $::env(FLOW_REPORTS)
  return $::env(FLOW_REPORTS)/$name
}

# Cell area of the standard cells (macros, taps and fill left out), in um2
proc flow_std_cell_area { } {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isPad] || [$master isEndCap] } {
      continue
    }
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
      continue
    }
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
  return $area
}

# Macro instances, found by their masters
proc flow_macro_insts { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend found $inst
    }
  }
  return $found
}
