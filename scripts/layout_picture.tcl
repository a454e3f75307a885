# Layout picture of a database (PNG): cells coloured by unit, macros, no wires, and a legend
#
#   PICTURE_DB           database to draw
#   PICTURE_OUT          picture: the layout at 800 pixels of die height, the legend on its right
#   PICTURE_SMALL_OUT    optional: a smaller copy, the layout part PICTURE_SMALL_WIDTH pixels wide
#                        (default 640) and the legend beside it at full size
#
# OpenROAD draws the rows, cells and macros; ImageMagick then paints each unit's cells in the
# unit's colour from the table below, which the legend is drawn from too.

# Units: legend name, colour, instance patterns. A macro takes its unit's colour, shaded.
set units {
  {"QK array"                 #3cb44b {u_qk_array/*}}
  {"softmax"                  #ffe119 {u_softmax/*}}
  {"PV array"                 #42d4f4 {u_pv_array/*}}
  {"K and V rings"            #f032e6 {u_k_ring/* u_v_ring/*}}
  {"query and output buffers" #e6194b {u_query_buffer/* u_out_buffer/*}}
  {"fill, walker, sequencer"  #f58231 {u_fill/* u_walker/* u_sequencer/*}}
  {"normalizer, result port"  #4363d8 {u_normalizer/* u_result_port/*}}
  {"APB registers, core CDC"  #ffffff {u_apb_regs/* u_core_cdc/*}}
}

# Picture settings
set die_height_pixels 800
set border_pixels 10
set scale_bar_microns 50
set font DejaVu-Sans
set font_bold DejaVu-Sans-Bold
set legend_width 270

# Cells and macros of each unit, in pixels of the layout image: a list per unit of
# {cells macros cell_count}, each rectangle {x0 y0 x1 y1} with y down from the die's top
proc unit_rectangles { x_origin y_top resolution } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scale [expr { 1.0 / ($dbu * $resolution) }]
  set result {}
  foreach unit $::units {
    lappend result {{} {} 0}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      continue
    }
    set name [$inst getName]
    set index 0
    foreach unit $::units {
      set matched 0
      foreach pattern [lindex $unit 2] {
        if { [string match $pattern $name] } {
          set matched 1
          break
        }
      }
      if { $matched } {
        break
      }
      incr index
    }
    if { !$matched } {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr { int(floor(([$box xMin] - $x_origin) * $scale)) }]
    set x1 [expr { max($x0, int(ceil(([$box xMax] - $x_origin) * $scale)) - 1) }]
    set y0 [expr { int(floor(($y_top - [$box yMax]) * $scale)) }]
    set y1 [expr { max($y0, int(ceil(($y_top - [$box yMin]) * $scale)) - 1) }]
    lassign [lindex $result $index] cells macros count
    if { [$master isBlock] } {
      lappend macros [list $x0 $y0 $x1 $y1]
    } else {
      lappend cells [list $x0 $y0 $x1 $y1]
      incr count
    }
    lset result $index [list $cells $macros $count]
  }

  # A pattern that finds nothing means the table no longer fits the design.
  set index 0
  foreach unit $::units {
    if { [lindex $result $index 2] == 0 } {
      error "layout picture: no cells match unit \"[lindex $unit 0]\" ([lindex $unit 2])"
    }
    incr index
  }
  return $result
}

# Legend strip: one row a unit, then the macros' shading and a scale bar at the given
# microns per pixel of the layout beside it; at least the given height
proc write_legend { file_name height resolution macro_unit } {
  set row_height 38
  set box 18
  set left 14
  set text_left [expr { $left + $box + 10 }]
  set command [list -font $::font_bold -pointsize 16 -fill white -annotate +$left+28 "Units"]
  set y 44
  foreach unit $::units {
    lassign $unit label colour patterns
    lappend command -fill $colour -draw "rectangle $left,$y [expr { $left + $box - 1 }],[expr { $y + $box - 1 }]"
    lappend command -font $::font -pointsize 14 -fill white -annotate +$text_left+[expr { $y + 14 }] $label
    set names [lmap pattern $patterns { regsub {/\*$} $pattern "" }]
    lappend command -pointsize 12 -fill #b4b4b4 -annotate +$text_left+[expr { $y + 30 }] [join $names {, }]
    incr y $row_height
  }

  # Macros (shown in the colour of the first unit that has any) and the cells left uncoloured
  incr y 6
  lappend command -pointsize 13 -fill white
  if { $macro_unit ne "" } {
    set colour [lindex $::units $macro_unit 1]
    lappend command -draw "fill $colour fill-opacity 0.4 stroke $colour stroke-width 2\
      rectangle [expr { $left + 1 }],[expr { $y + 1 }] [expr { $left + $box - 2 }],[expr { $y + $box - 2 }]"
    lappend command -annotate +$text_left+[expr { $y + 14 }] "SRAM macro, in its unit's colour"
    incr y 28
  }
  lappend command -annotate +$left+[expr { $y + 14 }] "Grey: every other cell (fill, taps,"
  lappend command -annotate +$left+[expr { $y + 31 }] "clock tree, top-level logic)"

  # Scale bar
  incr y 50
  set bar [expr { int(round($::scale_bar_microns / $resolution)) }]
  lappend command -draw "rectangle $left,$y [expr { $left + $bar - 1 }],[expr { $y + 5 }]"
  lappend command -annotate +$left+[expr { $y + 24 }] "$::scale_bar_microns um"
  set height [expr { max($height, $y + 34) }]
  exec convert -size ${::legend_width}x$height xc:black {*}$command $file_name
}

proc layout_picture_save { } {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false

  # Fonts of the legend
  set fonts [exec convert -list font]
  foreach font [list $::font $::font_bold] {
    if { ![regexp -line "^\\s*Font: $font\\s*$" $fonts] } {
      error "layout picture: ImageMagick has no font $font"
    }
  }

  set out $::env(PICTURE_OUT)
  set comment "Layout picture of [file tail $::env(PICTURE_DB)], written by scripts/layout_picture.tcl"
  set parts $out.parts
  file delete -force $parts
  file mkdir $parts

  # The die at a fixed resolution, so that a database point maps to one pixel
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set resolution [expr { [ord::dbu_to_microns [$die dy]] / double($::die_height_pixels) }]
  save_image -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -resolution $resolution $parts/die.png

  # Unit colours over the cells; macros shaded and outlined
  set rectangles [unit_rectangles [$die xMin] [$die yMax] $resolution]
  set draw [open $parts/units.mvg w]
  puts $draw "viewbox 0 0 [image_width $parts/die.png] [image_height $parts/die.png]"
  set macro_unit ""
  set index 0
  foreach unit $::units {
    lassign [lindex $rectangles $index] cells macros
    if { $macro_unit eq "" && [llength $macros] } {
      set macro_unit $index
    }
    set colour [lindex $unit 1]
    puts $draw "fill $colour"
    puts $draw "fill-opacity 0.4"
    puts $draw "stroke $colour"
    puts $draw "stroke-width 2"
    foreach rectangle $macros {
      lassign $rectangle x0 y0 x1 y1
      puts $draw "rectangle [expr { $x0 + 1 }],[expr { $y0 + 1 }] [expr { $x1 - 1 }],[expr { $y1 - 1 }]"
    }
    puts $draw "fill-opacity 1"
    puts $draw "stroke none"
    foreach rectangle $cells {
      lassign $rectangle x0 y0 x1 y1
      puts $draw "rectangle $x0,$y0 $x1,$y1"
    }
    incr index
  }
  close $draw
  exec convert $parts/die.png ( -background none +antialias mvg:$parts/units.mvg ) -composite \
    -bordercolor black -border $::border_pixels $parts/layout.png

  # Layout and legend side by side
  write_legend $parts/legend.png [image_height $parts/layout.png] $resolution $macro_unit
  exec convert $parts/layout.png $parts/legend.png -background black -gravity north +append +repage -depth 8 \
    -set comment $comment $out

  # Smaller copy: the layout part scaled, the legend at full size
  if { [info exists ::env(PICTURE_SMALL_OUT)] && $::env(PICTURE_SMALL_OUT) ne "" } {
    set width [expr { [info exists ::env(PICTURE_SMALL_WIDTH)] ? $::env(PICTURE_SMALL_WIDTH) : 640 }]
    exec convert $parts/layout.png -resize ${width}x $parts/layout_small.png
    set small_resolution [expr { $resolution * [image_width $parts/layout.png] / double([image_width $parts/layout_small.png]) }]
    write_legend $parts/legend_small.png [image_height $parts/layout_small.png] $small_resolution $macro_unit
    exec convert $parts/layout_small.png $parts/legend_small.png -background black -gravity north +append \
      +repage -depth 8 -set comment $comment $::env(PICTURE_SMALL_OUT)
  }
  file delete -force $parts
}

proc image_width { file_name } {
  return [exec identify -format %w $file_name]
}

proc image_height { file_name } {
  return [exec identify -format %h $file_name]
}

read_db $::env(PICTURE_DB)
gui::show "layout_picture_save" false
