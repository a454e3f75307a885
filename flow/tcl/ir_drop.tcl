# Static IR drop per rail at the typical corner: a grid-planning estimate
#
# Sign-off's ir check gives the drop that counts. This estimate judges a grid change on a placed or
# routed database before a full run, with the instance power of an earlier sign-off run. The
# limit is doc/plan.rst's: at most 3% of 0.7 V (21 mV) on each rail.
#
# Power: each instance draws the total of its row in a power table (IR_POWER, the power/instances.tsv
# of sign-off's power check: instance, cell, internal_w, switching_w, leakage_w, total_w). With
# IR_MACRO_MODE=table (the default) each macro draws its row too, as in sign-off. With replace it
# draws the specification's figure instead (doc/plan.rst, Power grid), by master; with add the
# figure is added to the macro's row.
#
# No Liberty is read: with Liberty in the session, analyze_power_grid adds OpenSTA's own power
# of every instance (default activity, 206 mW at TT with the functional SDC on run release_5's
# database) to the power set with set_pdnsim_inst_power.
#
# Resistances: the platform's figures in setRC.tcl (kohm per um at the layer's minimum width, kohm
# per cut), and for M8 and M9, which setRC.tcl leaves out, the platform's extraction rules
# (rcx_patterns.rules, RESOVER: kohm per um at the rule's width). They are written into the
# technology as ohm per square and ohm per cut, as set_layer_rc does; set_layer_rc itself takes
# its units from Liberty.
#
# Supply: each rail is fed at its block pins, all on their top layer (M9); analyze_power_grid
# takes a net's block pins as its sources.
#
# Fails (non-zero exit) on a rail over the limit, a missing database or power table, an unparsed
# line, an instance without power or a table row without instance, a macro master without a
# figure, a rail that is not fully connected, a pin below the top layer, or a layer without
# resistance. The report (REPORT_OUT) is written in every case and says what was not analysed.
#
# Environment: FLOW_TCL, PLATFORM_DIR, FLOW_IN (database), IR_POWER (power table),
# IR_MACRO_MODE (table, replace or add), REPORT_OUT, and IR_SPICE_DIR (optional: a folder that gets
# each rail's grid as written by write_pg_spice, RAIL.sp). The node voltages of each rail are
# written beside the report (NAME_VDD.csv, NAME_VSS.csv).
source $::env(FLOW_TCL)/common.tcl

set supply 0.7
set limit_pct 3.0
# doc/plan.rst, Power grid: mW per macro
set macro_mw [dict create fakeram7_256x256 2.0 fakeram7_64x256 1.0 fakeram_256x128 1.2]

set report $::env(REPORT_OUT)
file delete $report
set report_lines {}
set failures {}

proc ir_line { text } {
  lappend ::report_lines $text
}

proc ir_fail { text } {
  lappend ::failures $text
}

# Writes the report; stops with an error after any failure.
proc ir_stop { {not_analysed ""} } {
  if { [llength $::failures] == 0 && $not_analysed eq "" } {
    return
  }
  set out [open $::report w]
  puts $out [join $::report_lines \n]
  foreach text $::failures {
    puts $out "FAIL  $text"
  }
  if { $not_analysed ne "" } {
    puts $out "not analysed: $not_analysed"
  }
  puts $out "ir drop: FAIL"
  close $out
  puts [exec cat $::report]
  error "ir_drop: FAIL (report in $::report)"
}

set mode [expr { [info exists ::env(IR_MACRO_MODE)] ? $::env(IR_MACRO_MODE) : "table" }]
if { $mode ni {table replace add} } {
  ir_fail "IR_MACRO_MODE is '$mode', not table, replace or add"
}
set table [expr { [info exists ::env(IR_POWER)] ? $::env(IR_POWER) : "" }]
set spice_dir [expr { [info exists ::env(IR_SPICE_DIR)] ? $::env(IR_SPICE_DIR) : "" }]

ir_line "Static IR drop per rail at TT, $supply V; a grid-planning estimate, not sign-off's ir check"
ir_line "database     $::env(FLOW_IN)"
ir_line "power table  $table"
if { ![file isfile $::env(FLOW_IN)] } {
  ir_fail "no database $::env(FLOW_IN)"
}
if { $table eq "" || ![file isfile $table] } {
  ir_fail "no power table '$table' (IR_POWER)"
}
ir_stop [expr { [llength $failures] ? "every rail (missing input)" : "" }]

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Resistances
# ------------------------------------------------------------------------------

# setRC.tcl: one set_layer_rc per layer or via
set kohm [dict create]
set width_um [dict create]
set stream [open $::flow_platform/setRC.tcl]
set number 0
foreach row [split [read $stream] \n] {
  incr number
  if { ![regexp {^\s*set_layer_rc\M} $row] } {
    continue
  }
  if { [regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(\s|$)} $row -> kind name value] \
    && [string is double -strict $value] } {
    dict set kohm $name $value
  } else {
    ir_fail "setRC.tcl line $number not parsed: $row"
  }
}
close $stream

# rcx_patterns.rules: the first resistance row of 'Metal N RESOVER 0' and the rule's width
set stream [open $::flow_platform/rcx_patterns.rules]
set rows [split [read $stream] \n]
close $stream
set rule_kohm [dict create]
for { set i 0 } { $i < [llength $rows] } { incr i } {
  if { [regexp {^Metal (\d+) RESOVER 0$} [lindex $rows $i] -> level] } {
    if { [regexp {^DIST count \d+ width (\S+)$} [lindex $rows [expr { $i + 1 }]] -> width] \
      && [llength [lindex $rows [expr { $i + 2 }]]] == 4 \
      && [string is double -strict [lindex $rows [expr { $i + 2 }] 3]] } {
      dict set rule_kohm M$level [list [lindex $rows [expr { $i + 2 }] 3] $width]
    } else {
      ir_fail "rcx_patterns.rules line [expr { $i + 2 }]: no resistance row after 'Metal $level RESOVER 0'"
    }
  }
}
# The rules and setRC.tcl agree on M7, so both are in kohm per um.
if { ![dict exists $rule_kohm M7] || ![dict exists $kohm M7]
  || abs([lindex [dict get $rule_kohm M7] 0] / [dict get $kohm M7] - 1.0) > 0.01 } {
  ir_fail "rcx_patterns.rules and setRC.tcl do not agree on M7's resistance"
}
foreach name {M8 M9} {
  if { [dict exists $kohm $name] } {
    continue
  }
  if { ![dict exists $rule_kohm $name] } {
    ir_fail "no resistance for $name in setRC.tcl or rcx_patterns.rules"
    continue
  }
  lassign [dict get $rule_kohm $name] value width
  dict set kohm $name $value
  dict set width_um $name $width
}

# Written into the technology: ohm per square and ohm per cut
dict for {name value} $kohm {
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" } {
    ir_fail "setRC.tcl names layer $name, which the technology does not have"
  } elseif { [$layer getType] eq "ROUTING" } {
    set width [expr { [dict exists $width_um $name] ? [dict get $width_um $name] : [ord::dbu_to_microns [$layer getWidth]] }]
    $layer setResistance [expr { $value * 1e3 * $width }]
  } else {
    $layer setResistance [expr { $value * 1e3 }]
  }
}

# ------------------------------------------------------------------------------
# Rails and their pins
# ------------------------------------------------------------------------------

set rails {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    lappend rails $net
  }
}
if { [llength $rails] == 0 } {
  ir_fail "no power or ground net in the database"
}
set top_level 0
foreach net $rails {
  set pin_layers [dict create]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if { [dict size $pin_layers] == 0 } {
    ir_fail "[$net getName] has no block pin"
    continue
  }
  set top [lindex [lsort -integer -decreasing [lmap name [dict keys $pin_layers] { [$tech findLayer $name] getRoutingLevel }]] 0]
  set top_name [[$tech findRoutingLayer $top] getName]
  set top_level [expr { max($top_level, $top) }]
  if { [dict size $pin_layers] > 1 } {
    ir_fail "[$net getName] has block pins below $top_name ($pin_layers); sign-off feeds the top layer only"
  }
  ir_line [format "supply       %s fed at %d block pin shapes on %s" [$net getName] [dict get $pin_layers $top_name] $top_name]
}

# Every routing and cut layer from M1 to the top pin layer needs a resistance.
set sheet {}
set started 0
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == 1 } {
    set started 1
  }
  if { !$started || [$layer getType] ni {ROUTING CUT} } {
    continue
  }
  if { [$layer getResistance] <= 0.0 } {
    ir_fail "no resistance for layer [$layer getName]"
  }
  lappend sheet [format "%s %.4g" [$layer getName] [$layer getResistance]]
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $top_level } {
    break
  }
}
ir_line "resistance   ohm/sq and ohm/cut: [join $sheet {, }]"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

set watts [dict create]
set cells [dict create]
set stream [open $table]
set header [split [gets $stream] \t]
set instance_column [lsearch -exact $header instance]
set cell_column [lsearch -exact $header cell]
set total_column [lsearch -exact $header total_w]
if { $instance_column < 0 || $cell_column < 0 || $total_column < 0 } {
  ir_fail "power table header has no instance, cell or total_w column: [join $header { }]"
}
set number 1
while { $total_column >= 0 && [gets $stream row] >= 0 } {
  incr number
  set fields [split $row \t]
  set name [lindex $fields $instance_column]
  set value [lindex $fields $total_column]
  if { [llength $fields] != [llength $header] || $name eq "" || ![string is double -strict $value] || $value < 0.0 } {
    ir_fail "power table line $number not parsed: $row"
  } elseif { [dict exists $watts $name] } {
    ir_fail "power table line $number: $name listed twice"
  } else {
    dict set watts $name $value
    dict set cells $name [lindex $fields $cell_column]
  }
}
close $stream
if { $total_column >= 0 && [dict size $watts] == 0 } {
  ir_fail "power table has no rows"
}
ir_stop [expr { [llength $failures] ? "every rail (the inputs above failed)" : "" }]

# Instance names in the table are the database's without its escapes.
set total 0.0
set macro_total 0.0
set macro_counts [dict create]
set missing {}
set other_cell {}
set used [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if { ![dict exists $watts $name] } {
    lappend missing $name
    continue
  }
  dict set used $name 1
  if { [dict get $cells $name] ne $master } {
    lappend other_cell "$name ([dict get $cells $name], $master in the database)"
  }
  set power [dict get $watts $name]
  if { [[$inst getMaster] isBlock] } {
    dict incr macro_counts $master
    if { $mode eq "table" } {
      set macro_total [expr { $macro_total + $power }]
      set total [expr { $total + $power }]
      set_pdnsim_inst_power -inst [$inst getName] -power $power
      continue
    }
    if { ![dict exists $macro_mw $master] } {
      ir_fail "no specification figure for macro $name ($master)"
      continue
    }
    set figure [expr { [dict get $macro_mw $master] * 1e-3 }]
    set power [expr { $mode eq "add" ? $power + $figure : $figure }]
    set macro_total [expr { $macro_total + $power }]
  }
  set total [expr { $total + $power }]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
if { [llength $missing] } {
  ir_fail "no power for [llength $missing] of [llength [$block getInsts]] instances, as [join [lrange $missing 0 2] {, }]"
}
if { [llength $other_cell] } {
  ir_fail "power table rows with another cell than the database's: [llength $other_cell], as [join [lrange $other_cell 0 2] {, }]"
}
set extra [expr { [dict size $watts] - [dict size $used] }]
if { $extra > 0 } {
  ir_fail "power table rows that name no instance of the database: $extra"
}

set macro_text {}
dict for {master count} $macro_counts {
  if { $mode eq "table" } {
    lappend macro_text "$count x $master"
  } elseif { [dict exists $macro_mw $master] } {
    lappend macro_text "$count x $master [dict get $macro_mw $master] mW"
  }
}
set macro_source [dict get {table "the table's" replace "the specification's figure" \
  add "the table's plus the specification's figure"} $mode]
ir_line [format "macro power  %.2f mW, %s: %s" [expr { $macro_total * 1e3 }] $macro_source \
  [join $macro_text {, }]]
ir_line [format "total power  %.2f mW (standard cells %.2f mW), %d instances" [expr { $total * 1e3 }] \
  [expr { ($total - $macro_total) * 1e3 }] [dict size $used]]
if { $total <= 0.0 } {
  ir_fail "the power table gives no power"
}
ir_line "solver       analyze_power_grid with the table's power only (no Liberty in the session)"
ir_stop [expr { [llength $failures] ? "every rail (the power above failed)" : "" }]

# ------------------------------------------------------------------------------
# Analysis per rail
# ------------------------------------------------------------------------------

foreach net $rails {
  set name [$net getName]
  set voltage [expr { [$net getSigType] eq "POWER" ? $supply : 0.0 }]
  set_pdnsim_net_voltage -net $name -voltage $voltage
  set unconnected [file rootname $report]_${name}_unconnected.txt
  file delete $unconnected
  # check_power_grid stops with PSM-0069 on an open rail.
  if { [catch { check_power_grid -net $name -error_file $unconnected } connected] || !$connected } {
    ir_fail "$name is not fully connected, not analysed (see $unconnected)"
    continue
  }
  set csv [file rootname $report]_$name.csv
  file delete $csv
  if { [catch { tee -variable solver_log [list analyze_power_grid -net $name -voltage_file $csv] } message] } {
    ir_fail "$name: analyze_power_grid stopped: $message"
    continue
  }
  if { $spice_dir ne "" } {
    # The rail's grid as a netlist, for scripts/ir_layers.py (make ir-layers)
    file mkdir $spice_dir
    write_pg_spice -net $name [file join $spice_dir $name.sp]
  }
  if { ![regexp {Worstcase IR drop:\s*(\S+)\s*V} $solver_log -> solver_drop]
    || ![regexp {Total power\s*:\s*(\S+)\s*W} $solver_log -> solver_power] } {
    ir_fail "$name: no worst drop or total power in the solver's report"
    continue
  }
  if { abs($solver_power - $total) > 0.01 * $total } {
    ir_fail [format "%s: the solver's total power %.4g W is not the table's %.4g W" $name $solver_power $total]
    continue
  }

  # Worst instance terminal: Instance,Terminal,Layer,X location,Y location,Voltage
  set stream [open $csv]
  gets $stream
  set worst -1.0
  set worst_row {}
  set number 1
  set parsed 1
  while { [gets $stream row] >= 0 } {
    incr number
    set fields [split $row ,]
    if { [llength $fields] < 6 || ![string is double -strict [lindex $fields end]] } {
      ir_fail "$name: voltage file line $number not parsed: $row"
      set parsed 0
      break
    }
    set drop [expr { abs($voltage - [lindex $fields end]) }]
    if { $drop > $worst } {
      set worst $drop
      set worst_row $fields
    }
  }
  close $stream
  if { !$parsed } {
    continue
  }
  if { $worst < 0.0 } {
    ir_fail "$name: no node in the voltage file $csv"
    continue
  }
  # The solver prints three digits.
  if { abs($worst - $solver_drop) > 0.006 * $solver_drop + 1e-6 } {
    ir_fail "$name: the voltage file's worst drop ($worst V) is not the solver's ($solver_drop V)"
    continue
  }
  set pct [expr { 100.0 * $worst / $supply }]
  set verdict [expr { $pct <= $limit_pct ? "PASS" : "FAIL" }]
  set place [format "%s %s at (%s, %s) um on %s" [join [lrange $worst_row 0 end-5] ,] \
    [lindex $worst_row end-4] [lindex $worst_row end-2] [lindex $worst_row end-1] [lindex $worst_row end-3]]
  ir_line [format "%s  %s  worst drop %.2f mV  %.2f%%  limit %.1f%% (%.1f mV); worst node %s" $verdict $name \
    [expr { $worst * 1e3 }] $pct $limit_pct [expr { $limit_pct * $supply * 10.0 }] $place]
  if { $verdict eq "FAIL" } {
    ir_fail [format "%s drops %.2f%%, over %.1f%%" $name $pct $limit_pct]
  }
}

ir_stop
set out [open $report w]
puts $out [join $report_lines \n]
puts $out "ir drop: PASS"
close $out
puts [exec cat $report]
