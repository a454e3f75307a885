# Standard-cell power by unit and cell class, and the flops' activity by unit:
# POWER_ODB=final.odb POWER_INSTANCES=instances.tsv POWER_ACTIVITY=activity.tcl POWER_OUTPUT=table POWER_RUN=name
#   [POWER_REFERENCE=report.json] openroad -exit -no_init scripts/power_groups.tcl

proc fail {message} {
  puts stderr "FAIL: $message"
  exit 1
}

proc plain {name} {
  string map {\\ {}} $name
}

# Unit: first hierarchy component, "top" for top-level instances
proc unit_of {name} {
  set parts [split [plain $name] /]
  if {[llength $parts] == 1} {
    return top
  }
  lindex $parts 0
}

# Class of a master: macro, physical, gate (clock gate), sequential or logic
proc master_class {master} {
  set name [$master getName]
  set type [$master getType]
  set physical_name [regexp {^(FILLER|DECAP|TAPCELL)} $name]
  set physical_type [expr {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
  if {$type eq "BLOCK"} {
    return macro
  }
  if {$physical_name && $type in {CORE_SPACER CORE_WELLTAP}} {
    return physical
  }
  if {$physical_name || $physical_type || $type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    fail "cannot decide the class of master $name (type $type)"
  }
  if {[regexp {^ICG} $name]} {
    return gate
  }
  if {[regexp {^(SDF|DFF|DLL|DHL)} $name]} {
    return sequential
  }
  return logic
}

proc value_or_zero {dictionary key {zero 0}} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $zero
}

proc array_value {name key} {
  upvar 1 $name values
  if {[info exists values($key)]} {
    return $values($key)
  }
  return 0
}

proc is_clock_pin {iterm} {
  expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]}
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc main {} {
  foreach var {POWER_ODB POWER_INSTANCES POWER_ACTIVITY POWER_OUTPUT POWER_RUN} {
    if {![info exists ::env($var)] || $::env($var) eq ""} {
      fail "environment variable $var is not set"
    }
  }
  set inputs [list $::env(POWER_ODB) $::env(POWER_INSTANCES) $::env(POWER_ACTIVITY)]
  set reference ""
  if {[info exists ::env(POWER_REFERENCE)] && $::env(POWER_REFERENCE) ne ""} {
    set reference $::env(POWER_REFERENCE)
    lappend inputs $reference
  }
  foreach file $inputs {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }

  # Database
  read_db $::env(POWER_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "no block in $::env(POWER_ODB)"
  }
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set class($inst) [master_class [$inst getMaster]]
    set inst_of($name) $inst
  }

  # Per-instance power, W
  set stream [open $::env(POWER_INSTANCES)]
  set header [gets $stream]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "unexpected header in $::env(POWER_INSTANCES): $header"
  }
  set line_number 1
  while {[gets $stream line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      fail "$::env(POWER_INSTANCES):$line_number: [llength $fields] fields"
    }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} {
        fail "$::env(POWER_INSTANCES):$line_number: not a number: $value"
      }
    }
    if {![info exists inst_of($name)]} {
      fail "$::env(POWER_INSTANCES):$line_number: instance $name not in the database"
    }
    set inst $inst_of($name)
    if {[[$inst getMaster] getName] ne $cell} {
      fail "$::env(POWER_INSTANCES):$line_number: $name is $cell, the database has [[$inst getMaster] getName]"
    }
    if {[info exists power($inst)]} {
      fail "$::env(POWER_INSTANCES):$line_number: $name listed twice"
    }
    set power($inst) [list $internal $switching $leakage $total]
  }
  close $stream
  foreach name [array names inst_of] {
    if {![info exists power($inst_of($name))]} {
      fail "instance $name of the database has no power in $::env(POWER_INSTANCES)"
    }
  }

  # Activity: set "::so::activity(KEY)" {toggles_per_second duty}, then the applier loop
  set stream [open $::env(POWER_ACTIVITY)]
  set line_number 0
  set applier 0
  while {[gets $stream line] >= 0} {
    incr line_number
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key rate duty]} {
      if {$applier || ![string is double -strict $rate] || ![string is double -strict $duty]} {
        fail "$::env(POWER_ACTIVITY):$line_number: cannot read: $line"
      }
      set activity([subst -nocommands -novariables $key]) $rate
    } elseif {[string trim $line] eq ""} {
      continue
    } elseif {$applier || [string match {foreach {objects setter} *} $line]} {
      set applier 1
    } else {
      fail "$::env(POWER_ACTIVITY):$line_number: cannot read: $line"
    }
  }
  close $stream
  if {[array size activity] == 0} {
    fail "no activity in $::env(POWER_ACTIVITY)"
  }

  # Clock roots: walk back from every clock pin through clock buffers, inverters and gates to a port
  foreach inst [$block getInsts] {
    if {$class($inst) ni {sequential macro gate}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![is_clock_pin $iterm] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      while {![info exists root_seen([$net getName])]} {
        set root_seen([$net getName]) 1
        if {[llength [$net getBTerms]] > 0} {
          foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
              set roots([$bterm getName]) $net
            }
          }
          break
        }
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq ""} {
          fail "clock net [$net getName] has no driver"
        }
        set inputs {}
        foreach candidate [$driver getITerms] {
          if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
            if {$class($driver) ne "gate" || [is_clock_pin $candidate]} {
              lappend inputs $candidate
            }
          }
        }
        if {$class($driver) ni {logic gate} || [llength $inputs] != 1} {
          fail "clock net [$net getName] is driven by [plain [$driver getName]] ([[$driver getMaster] getName]), not a buffer, inverter or clock gate"
        }
        set net [[lindex $inputs 0] getNet]
      }
    }
  }
  if {[array size roots] == 0} {
    fail "no clock port found"
  }

  # Clock network: every cell a clock reaches from a root, up to the clock pins of flops and macros
  set queue {}
  foreach port [array names roots] {
    lappend queue [list $roots($port) $port]
    set port_sinks($port) 0
  }
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net port
    set queue [lrange $queue 1 end]
    if {[info exists net_seen([$net getName])]} {
      continue
    }
    set net_seen([$net getName]) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch $class($inst) {
        logic -
        gate {
          if {$class($inst) eq "gate" && ![is_clock_pin $iterm]} {
            continue
          }
          set clock_cell($inst) 1
          foreach out [output_nets $inst] {
            lappend children($inst) $out
            lappend queue [list $out $port]
          }
        }
        sequential -
        macro {
          if {[is_clock_pin $iterm]} {
            set sink($inst) 1
            set sink_root($inst) $port
          }
        }
      }
    }
  }
  foreach inst [array names clock_cell] {
    if {$class($inst) eq "sequential"} {
      fail "[plain [$inst getName]] is both a register and a clock-network cell"
    }
  }

  # Sinks below each clock-network cell, by unit
  proc sinks_below {inst} {
    upvar #0 ::sinks_memo memo
    if {[info exists memo($inst)]} {
      return $memo($inst)
    }
    set counts [dict create]
    foreach net [lindex [array get ::children_of $inst] 1] {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[info exists ::clock_cell_of($load)] && ($::class_of($load) ne "gate" || [is_clock_pin $iterm])} {
          dict for {unit count} [sinks_below $load] {
            dict incr counts $unit $count
          }
        } elseif {[info exists ::sink_of($load)] && [is_clock_pin $iterm]} {
          dict incr counts [unit_of [$load getName]]
        }
      }
    }
    set memo($inst) $counts
    return $counts
  }
  array set ::children_of [array get children]
  array set ::clock_cell_of [array get clock_cell]
  array set ::class_of [array get class]
  array set ::sink_of [array get sink]

  # Sums, W: by unit and class; clock cells split over units by their sink count
  set classes {macro clock sequential combinational physical}
  set falling_pattern {^(SDFL|DFFL)}
  set frequency ""
  set core_port ""
  set most 0
  set unsinked 0
  set unsinked_w 0.0
  set units {}
  foreach inst [$block getInsts] {
    lassign $power($inst) internal switching leakage total
    set unit [unit_of [$inst getName]]
    if {[info exists clock_cell($inst)]} {
      set cls clock
    } else {
      switch $class($inst) {
        macro { set cls macro }
        physical { set cls physical }
        sequential { set cls sequential }
        logic { set cls combinational }
        gate { fail "clock gate [plain [$inst getName]] is not reached by a clock" }
      }
    }
    if {$cls eq "clock"} {
      set counts [sinks_below $inst]
      set below 0
      dict for {sink_unit count} $counts {
        incr below $count
      }
      # A cell with no clock pin below it (a tree builder's load cell) is split as the clock cell driving it
      set upper $inst
      while {$below == 0} {
        set driver ""
        foreach iterm [$upper getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ($class($upper) ne "gate" || [is_clock_pin $iterm])} {
            foreach candidate [[$iterm getNet] getITerms] {
              if {[$candidate isOutputSignal] && [info exists clock_cell([$candidate getInst])]} {
                set driver [$candidate getInst]
              }
            }
          }
        }
        if {$driver eq ""} {
          fail "clock-network cell [plain [$inst getName]] has no clock pin below it and no clock cell above it"
        }
        set upper $driver
        set counts [sinks_below $upper]
        dict for {sink_unit count} $counts {
          incr below $count
        }
      }
      if {$upper ne $inst} {
        incr unsinked
        set unsinked_w [expr {$unsinked_w + $total}]
      }
      dict for {sink_unit count} $counts {
        set share [expr {double($count) / $below}]
        set sum($sink_unit,clock) [expr {[array_value sum $sink_unit,clock] + $share * $total}]
        set clock_cells($sink_unit) [expr {[array_value clock_cells $sink_unit] + $share}]
        if {$sink_unit ni $units} {
          lappend units $sink_unit
        }
      }
    } else {
      set sum($unit,$cls) [expr {[array_value sum $unit,$cls] + $total}]
      if {$unit ni $units} {
        lappend units $unit
      }
    }
    set class_total($cls) [expr {[array_value class_total $cls] + $total}]
    set class_count($cls) [expr {[array_value class_count $cls] + 1}]
  }

  # Core clock: the root with the most clock pins below it; its port's toggle rate is twice its frequency
  foreach port [array names roots] {
    set net $roots($port)
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[info exists clock_cell($load)]} {
        dict for {sink_unit n} [sinks_below $load] {
          incr count $n
        }
      } elseif {[info exists sink($load)]} {
        incr count
      }
    }
    set port_sinks($port) $count
    if {$count > $most} {
      set most $count
      set core_port $port
    }
  }
  if {![info exists activity($core_port)] || $activity($core_port) <= 0} {
    fail "no activity for clock port $core_port"
  }
  set frequency [expr {$activity($core_port) / 2.0}]

  # Flops by unit: count, output toggle rate, internal and switching power
  set no_output 0
  foreach name {flops toggle_sum flop_internal flop_switching zero falling_flops zero_internal zero_falling zero_falling_internal zero_all zero_core} {
    set $name [dict create]
  }
  foreach inst [$block getInsts] {
    if {$class($inst) ne "sequential"} {
      continue
    }
    set unit [unit_of [$inst getName]]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {Q QN}} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      fail "register [plain [$inst getName]] has no Q or QN pin"
    }
    if {[$output getNet] eq "NULL"} {
      incr no_output
      continue
    }
    set key "[string map {/ .} [plain [$inst getName]]].[[$output getMTerm] getName]"
    if {![info exists activity($key)]} {
      fail "no activity for $key"
    }
    set toggles [expr {$activity($key) / $frequency}]
    if {![info exists sink_root($inst)]} {
      fail "register [plain [$inst getName]] is not reached by a clock"
    }
    lassign $power($inst) internal switching leakage total
    set falling [regexp $falling_pattern [[$inst getMaster] getName]]
    dict incr flops $unit
    dict set toggle_sum $unit [expr {[value_or_zero $toggle_sum $unit 0.0] + $toggles}]
    dict set flop_internal $unit [expr {[value_or_zero $flop_internal $unit 0.0] + $internal}]
    dict set flop_switching $unit [expr {[value_or_zero $flop_switching $unit 0.0] + $switching}]
    dict incr zero $unit 0
    dict incr falling_flops $unit $falling
    if {$activity($key) == 0} {
      dict incr zero $unit
      dict set zero_internal $unit [expr {[value_or_zero $zero_internal $unit 0.0] + $internal}]
      dict incr zero_all count
      dict set zero_all internal [expr {[value_or_zero $zero_all internal 0.0] + $internal}]
      if {$falling} {
        dict incr zero_falling $unit
        dict set zero_falling_internal $unit [expr {[value_or_zero $zero_falling_internal $unit 0.0] + $internal}]
        dict incr zero_all falling_count
        dict set zero_all falling_internal [expr {[value_or_zero $zero_all falling_internal 0.0] + $internal}]
      }
      if {$sink_root($inst) eq $core_port} {
        dict incr zero_core count
        dict set zero_core internal [expr {[value_or_zero $zero_core internal 0.0] + $internal}]
        if {$falling} {
          dict incr zero_core falling_count
          dict set zero_core falling_internal [expr {[value_or_zero $zero_core falling_internal 0.0] + $internal}]
        }
      }
    }
  }

  # Sign-off's own class figures, mW
  if {$reference ne ""} {
    set stream [open $reference]
    set text [read $stream]
    close $stream
    foreach {figure key} {total power_mw macro macro_power_mw clock clock_power_mw sequential sequential_power_mw combinational combinational_power_mw} {
      if {![regexp "\"$key\": (\[0-9.eE+-\]+)" $text -> value]} {
        fail "no $key in $reference"
      }
      set signoff($figure) $value
    }
  }

  # Table
  set out [open $::env(POWER_OUTPUT) w]
  set all_total 0.0
  foreach unit $units {
    set unit_total($unit) 0.0
    foreach cls $classes {
      set unit_total($unit) [expr {$unit_total($unit) + [array_value sum $unit,$cls] + 0.0}]
    }
    set all_total [expr {$all_total + $unit_total($unit)}]
  }
  set units [lsort -command [list apply {{totals a b} {
    set d [expr {[dict get $totals $b] - [dict get $totals $a]}]
    expr {$d > 0 ? 1 : ($d < 0 ? -1 : 0)}
  }} [array get unit_total]] $units]
  set mw 1e3
  puts $out "# Generated by scripts/power_groups.tcl from run $::env(POWER_RUN)'s sign-off power check ([file tail $::env(POWER_ODB)], [file tail $::env(POWER_INSTANCES)], [file tail $::env(POWER_ACTIVITY)])"
  puts $out "# Power in mW by unit and class. Clock: the cells a clock reaches from the ports [join [lsort [array names roots]] {, }] up to the clock pins of flops and macros ([llength [array names clock_cell]] cells, clock gates included); each is split over units by the number of flop and macro clock pins below it."
  puts $out ""
  puts $out [format "%-22s %9s %9s %10s %13s %9s %9s %9s" unit macro clock sequential combinational physical total clock_cells]
  foreach unit $units {
    set row [format "%-22s" $unit]
    foreach cls $classes {
      append row [format " %*.3f" [expr {$cls eq "sequential" ? 10 : ($cls eq "combinational" ? 13 : 9)}] [expr {([array_value sum $unit,$cls] + 0.0) * $mw}]]
    }
    append row [format " %9.3f %9.1f" [expr {$unit_total($unit) * $mw}] [expr {[array_value clock_cells $unit] + 0.0}]]
    puts $out $row
  }
  set row [format "%-22s" total]
  foreach cls $classes {
    append row [format " %*.3f" [expr {$cls eq "sequential" ? 10 : ($cls eq "combinational" ? 13 : 9)}] [expr {([array_value class_total $cls] + 0.0) * $mw}]]
  }
  append row [format " %9.3f %9d" [expr {$all_total * $mw}] [llength [array names clock_cell]]]
  puts $out $row
  puts $out [format "%-22s %9d %9d %10d %13d %9d" cells [array_value class_count macro] [array_value class_count clock] [array_value class_count sequential] [array_value class_count combinational] [array_value class_count physical]]
  if {$reference ne ""} {
    puts $out [format "%-22s %9.3f %9.3f %10.3f %13.3f %9s %9.3f" sign-off $signoff(macro) $signoff(clock) $signoff(sequential) $signoff(combinational) - $signoff(total)]
    set differences {}
    foreach {figure cls} {macro macro clock clock sequential sequential combinational combinational} {
      set mine [expr {([array_value class_total $cls] + 0.0) * $mw}]
      if {$cls eq "combinational"} {
        set mine [expr {$mine + ([array_value class_total physical] + 0.0) * $mw}]
      }
      lappend differences "$figure [format %+.3f [expr {$mine - $signoff($figure)}]]"
    }
    lappend differences "total [format %+.3f [expr {$all_total * $mw - $signoff(total)}]]"
    puts $out "# Against sign-off's figures (mW, physical cells counted as combinational as sign-off does): [join $differences {, }]"
  }
  if {$unsinked > 0} {
    puts $out "# $unsinked clock-network cells ([format %.3f [expr {$unsinked_w * $mw}]] mW) drive no clock pin (load cells of the tree); each is split as the clock cell driving it."
  }
  set ports {}
  foreach port [lsort [array names roots]] {
    lappend ports "$port $port_sinks($port)"
  }
  puts $out ""
  puts $out [format "# Flops (masters SDF*, DFF*, DLL*, DHL*) by unit. toggles: mean output (Q/QN) toggles per cycle of %s at %.4f GHz; zero: flops whose output never toggles; clock-only: mean internal power of those, uW (all, falling-edge SDFL/DFFL)" $core_port [expr {$frequency / 1e9}]]
  puts $out "# Clock pins below each port: [join $ports {, }]"
  if {$no_output > 0} {
    puts $out "# $no_output flops with an unconnected output are left out of the flop columns."
  }
  puts $out [format "%-22s %7s %8s %8s %7s %12s %13s %11s %11s" unit flops falling toggles zero internal_mw switching_mw clock_only falling_c_o]
  set total_flops 0
  set total_falling 0
  set total_toggles 0.0
  set total_zero 0
  set total_internal 0.0
  set total_switching 0.0
  foreach unit $units {
    if {![dict exists $flops $unit]} {
      continue
    }
    set n [dict get $flops $unit]
    set z [dict get $zero $unit]
    set zf [value_or_zero $zero_falling $unit 0]
    set clock_only [expr {$z > 0 ? [format %.3f [expr {[dict get $zero_internal $unit] / $z * 1e6}]] : "-"}]
    set falling_only [expr {$zf > 0 ? [format %.3f [expr {[dict get $zero_falling_internal $unit] / $zf * 1e6}]] : "-"}]
    puts $out [format "%-22s %7d %8d %8.4f %7d %12.3f %13.3f %11s %11s" $unit $n [dict get $falling_flops $unit] [expr {[dict get $toggle_sum $unit] / $n}] $z [expr {[dict get $flop_internal $unit] * $mw}] [expr {[dict get $flop_switching $unit] * $mw}] $clock_only $falling_only]
    incr total_flops $n
    incr total_falling [dict get $falling_flops $unit]
    set total_toggles [expr {$total_toggles + [dict get $toggle_sum $unit]}]
    incr total_zero $z
    set total_internal [expr {$total_internal + [dict get $flop_internal $unit]}]
    set total_switching [expr {$total_switching + [dict get $flop_switching $unit]}]
  }
  set zc [value_or_zero $zero_all count 0]
  set zfc [value_or_zero $zero_all falling_count 0]
  puts $out [format "%-22s %7d %8d %8.4f %7d %12.3f %13.3f %11s %11s" total $total_flops $total_falling [expr {$total_toggles / $total_flops}] $total_zero [expr {$total_internal * $mw}] [expr {$total_switching * $mw}] [expr {$zc > 0 ? [format %.3f [expr {[dict get $zero_all internal] / $zc * 1e6}]] : "-"}] [expr {$zfc > 0 ? [format %.3f [expr {[dict get $zero_all falling_internal] / $zfc * 1e6}]] : "-"}]]
  foreach {label group} [list "all flops" $zero_all "flops on $core_port" $zero_core] {
    set n [value_or_zero $group count]
    set nf [value_or_zero $group falling_count]
    set mean [expr {$n > 0 ? [format "%.3f uW" [expr {[dict get $group internal] / $n * 1e6}]] : "-"}]
    set mean_falling [expr {$nf > 0 ? [format "%.3f uW" [expr {[dict get $group falling_internal] / $nf * 1e6}]] : "-"}]
    puts $out "# Clock-only internal power of a held flop (output never toggles), $label: $mean over $n flops; falling-edge $mean_falling over $nf flops"
  }
  close $out
}

if {[catch {main} message]} {
  puts stderr "FAIL: $message"
  exit 1
}
