# Hand-off views of the final database, one step per session (VIEWS_STEP):
#   abstract        NAME.lef: pins on their edges, mesh straps as supply pins, obstructions
#   parasitics      NAME_CORNER.spef for VIEWS_CORNER
#   constraints     NAME_MODE.sdc for VIEWS_MODE, from the mode's SDC in FLOW_SDC
#   timing_model    NAME_CORNER.lib for VIEWS_CORNER, from FLOW_SDC without set_driving_cell
source $::env(FLOW_TCL)/common.tcl

set views $::env(VIEWS_DIR)
file mkdir $views

# The supply mesh: M8 and M9 carry only VDD and VSS, and their straps are the block's supply pins.
set ::views_mesh_layers {M8 M9}

# Extraction model of each corner. The kit's rcx_patterns.rules holds one model (index 0), so both
# corners are extracted with it and their SPEF files carry the same parasitics.
set ::views_rc_model {SS 0 FF 0}

proc views_name { } {
  return [[ord::get_db_block] getName]
}

proc views_spef { corner } {
  return $::views/[views_name]_$corner.spef
}

# A rectangle is {x0 y0 x1 y1} in database units.
proc rect_overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

# The parts of the rectangles that lie outside the cut: each overlapped rectangle is split into
# the pieces left and right of the cut at full height, and below and above it at the cut's width.
proc rects_subtract { rects cut } {
  lassign $cut cx0 cy0 cx1 cy1
  set kept {}
  foreach rect $rects {
    if { ![rect_overlaps $rect $cut] } {
      lappend kept $rect
      continue
    }
    lassign $rect x0 y0 x1 y1
    set mx0 [expr { max($x0, $cx0) }]
    set mx1 [expr { min($x1, $cx1) }]
    foreach piece [list \
        [list $x0 $y0 $cx0 $y1] \
        [list $cx1 $y0 $x1 $y1] \
        [list $mx0 $y0 $mx1 $cy0] \
        [list $mx0 $cy1 $mx1 $y1]] {
      lassign $piece px0 py0 px1 py1
      if { $px1 > $px0 && $py1 > $py0 } {
        lappend kept $piece
      }
    }
  }
  return $kept
}

# Every pin shape of the block by layer name, each widened by the layer's spacing for its size,
# so that a wire of the chip that lands on the pin keeps its distance to the obstruction.
proc pin_keepouts { } {
  set keepouts [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set width [expr { min([$box getDX], [$box getDY]) }]
        set length [expr { max([$box getDX], [$box getDY]) }]
        set space [$layer getSpacing $width $length]
        dict lappend keepouts [$layer getName] [list \
          [expr { [$box xMin] - $space }] [expr { [$box yMin] - $space }] \
          [expr { [$box xMax] + $space }] [expr { [$box yMax] + $space }]]
      }
    }
  }
  return $keepouts
}

# The supply straps on the mesh layers become pins of their supply ports, beside the pins that the
# grid stage made (pdn.tcl makes pins on M9 only). The database is not saved.
proc add_mesh_supply_pins { } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    set bterms [$net getBTerms]
    if { [llength $bterms] != 1 } {
      error "supply net [$net getName] has [llength $bterms] ports, not one"
    }
    set bterm [lindex $bterms 0]
    set pinned {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pinned [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach layer_name $::views_mesh_layers {
      set layer [$tech findLayer $layer_name]
      set bpin ""
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE" } {
            continue
          }
          set shape [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if { $shape in $pinned } {
            continue
          }
          if { $bpin eq "" } {
            set bpin [odb::dbBPin_create $bterm]
            $bpin setPlacementStatus FIRM
          }
          odb::dbBox_create $bpin $layer {*}[lrange $shape 1 end]
          lappend pinned $shape
        }
      }
      if { [llength [lsearch -all -index 0 $pinned $layer_name]] == 0 } {
        error "supply net [$net getName] has no strap on $layer_name"
      }
    }
  }
}

# A length in database units as LEF writes it: microns with no trailing zeros
proc microns { value dbu } {
  set digits [expr { int(ceil(log10($dbu))) }]
  return [string trimright [string trimright [format %.${digits}f [expr { double($value) / $dbu }]] 0] .]
}

# The obstructions of write_abstract_lef cover each used layer whole, pins included; each routing
# layer's obstruction is cut back around the pins on that layer. Other layers keep the tool's.
proc cut_obstructions { file_name keepouts } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set in [open $file_name r]
  set lines [split [string trimright [read $in] "\n"] "\n"]
  close $in

  set start [lsearch -exact $lines "  OBS"]
  if { $start < 0 } {
    error "[file tail $file_name] has no OBS section"
  }
  set end [lsearch -exact -start $start $lines "  END"]
  set layers {}
  set rects [dict create]
  foreach line [lrange $lines [expr { $start + 1 }] [expr { $end - 1 }]] {
    if { [regexp {^\s*LAYER (\S+) ;$} $line -> layer] } {
      lappend layers $layer
    } elseif { [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1] } {
      dict lappend rects $layer [lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $dbu) } }]
    } else {
      error "unexpected line in the OBS section of [file tail $file_name]: $line"
    }
  }

  set section [list "  OBS"]
  foreach layer $layers {
    set kept [dict get $rects $layer]
    if { [dict exists $keepouts $layer] } {
      foreach keepout [dict get $keepouts $layer] {
        set kept [rects_subtract $kept $keepout]
      }
    }
    lappend section "    LAYER $layer ;"
    foreach rect [lsort -index 1 -integer [lsort -index 0 -integer $kept]] {
      lappend section "     RECT  [join [lmap value $rect { microns $value $dbu }]] ;"
    }
  }
  lappend section "  END"

  set out [open $file_name w]
  puts $out [join [concat [lrange $lines 0 [expr { $start - 1 }]] $section [lrange $lines [expr { $end + 1 }] end]] "\n"]
  close $out
}

# Puts a line before the text of a file.
proc prepend_line { file_name line } {
  set in [open $file_name r]
  set text [read $in]
  close $in
  set out [open $file_name w]
  puts -nonewline $out "$line\n$text"
  close $out
}

proc views_abstract { } {
  read_db $::env(FLOW_IN)
  set block [ord::get_db_block]
  set lef $::views/[views_name].lef

  # Clock ports are written as USE CLOCK, taken from the nets that the tree drives.
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      $bterm setSigType CLOCK
    }
  }
  add_mesh_supply_pins

  # Every layer the block uses is blocked, then opened around the pins.
  write_abstract_lef -bloat_occupied_layers $lef.tmp
  cut_obstructions $lef.tmp [pin_keepouts]
  prepend_line $lef.tmp "# Abstract of [views_name], written by flow/tcl/views.tcl (make views)"
  file rename -force $lef.tmp $lef
}

proc views_parasitics { } {
  set corner $::env(VIEWS_CORNER)
  read_db $::env(FLOW_IN)
  if { ![design_is_routed] } {
    error "[file tail $::env(FLOW_IN)] is not routed; the views are made from the routed database"
  }
  define_process_corner -ext_model_index [dict get $::views_rc_model $corner] $corner
  extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
  write_spef [views_spef $corner].tmp
  file rename -force [views_spef $corner].tmp [views_spef $corner]
}

# Libraries, database and each corner's parasitics, then the SDC. The SDC is read after the
# parasitics, so that the port budgets refer to the routed tree.
proc views_open_timing { corners } {
  flow_read_libraries $corners
  read_db $::env(FLOW_IN)
  foreach corner $corners {
    read_spef -corner $corner [views_spef $corner]
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# The integrator's SDC of a mode is write_sdc of the mode's SDC, read after the routed tree with the
# slow and the fast corner loaded, as the stages read it.
proc views_constraints { } {
  set mode $::env(VIEWS_MODE)
  views_open_timing {SS FF}
  set sdc $::views/[views_name]_$mode.sdc
  write_sdc -no_timestamp $sdc.tmp
  file rename -force $sdc.tmp $sdc
}

# One corner per timing model session. With several corners loaded, write_timing_model gives the
# fast model the slow corner's clock-to-output delays and so hides its hold misses. These
# constraints have no set_driving_cell, since the model would add the clock port's driver to
# every arc.
proc views_timing_model { } {
  set corner $::env(VIEWS_CORNER)
  views_open_timing [list $corner]
  set name [views_name]
  set lib $::views/${name}_$corner.lib
  write_timing_model -library_name ${name}_$corner -cell_name $name $lib.tmp
  finish_timing_model $lib.tmp
  prepend_line $lib.tmp "/* Timing model of $name at $corner, written by flow/tcl/views.tcl (make views) */"
  file rename -force $lib.tmp $lib
}

# Replaces the one match of a pattern in the text of a model, or stops.
proc replace_once { text pattern replacement what } {
  if { [regsub -all -- $pattern $text $replacement text] != 1 } {
    error "the timing model has not exactly one $what"
  }
  return $text
}

# Two edits of the written model:
# - its comment gives each clock's mean arrival at the registers, from which the SDC's port budgets
#   count (at_mean_arrival), while the arcs count from the clock pin; it is measured under the
#   model's own constraints, as the arcs are;
# - the supply ports, which write_timing_model writes as input pins, become pg_pin groups at the
#   corner's voltage.
proc finish_timing_model { file_name } {
  set in [open $file_name r]
  set text [read $in]
  close $in

  set arrivals {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    lappend arrivals [format "%s %.1f ps" $clock_name [mean_clock_arrival $clock_name]]
  }
  set comment "Port budgets count from the mean clock arrival at the registers: [join $arrivals {, }]"
  set text [replace_once $text {comment(\s*): "";} "comment\\1: \"$comment\";" "empty comment"]

  if { ![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+);} $text -> indent voltage] } {
    error "the timing model has no nom_voltage"
  }
  set maps {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set supply [$bterm getName]
    set pg_type [expr { $type eq "POWER" ? "primary_power" : "primary_ground" }]
    lappend maps "${indent}voltage_map ($supply, [expr { $type eq "POWER" ? $voltage : 0.0 }]);"
    set text [replace_once $text \
      "\n(\\s*)pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}" \
      "\n\\1pg_pin(\"$supply\") {\n\\1  voltage_name : $supply;\n\\1  pg_type : $pg_type;\n\\1}" \
      "input pin $supply without arcs"]
  }
  set text [replace_once $text {(\n\s*nom_voltage\s*:\s*[0-9.]+;)} "\\1\n[join $maps \n]" "nom_voltage"]

  set out [open $file_name w]
  puts -nonewline $out $text
  close $out
}

switch $::env(VIEWS_STEP) {
  abstract { views_abstract }
  parasitics { views_parasitics }
  constraints { views_constraints }
  timing_model { views_timing_model }
  default { error "unknown VIEWS_STEP $::env(VIEWS_STEP)" }
}
