# Netlist of a stitched database and its scan chains as traced from scan_in to scan_out
read_db $::env(SCAN_DB)

set block [ord::get_db_block]
set out $::env(SCAN_OUT)
set chain_count 8
set pclk_chain 7
set synchronizer_patterns {*reset_sync/sync_stage1* *reset_sync/sync_stage2* *u_sync_*/sync_stage1* *u_sync_*/q*}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_repeater { master } {
  return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

proc is_scan_flop { inst } {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# Clock port behind a net through buffers, inverters and clock gates: {port inverted}
set clock_sources [dict create]
proc clock_source { net } {
  set name [$net getName]
  if { [dict exists $::clock_sources $name] } {
    return [dict get $::clock_sources $name]
  }
  set inverted 0
  set source ""
  for { set depth 0 } { $depth < 64 && $source eq "" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set source [list [$bterm getName] $inverted]
      }
    }
    set driver [net_driver $net]
    if { $source ne "" || $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_repeater $master] } {
      set inverted [expr { $inverted ^ [regexp {INV} $master] }]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  dict set ::clock_sources $name $source
  return $source
}

# Scan inputs and scan_out ports reached from a net through repeaters: {kind object inverted}
proc scan_loads { net } {
  set found {}
  set queue [list [list $net 0]]
  while { [llength $queue] } {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI" } {
        lappend found [list flop $inst $inverted]
      } elseif { [is_repeater $master] } {
        set output [$inst findITerm Y]
        if { [$output getNet] ne "NULL" } {
          lappend queue [list [$output getNet] [expr { $inverted ^ [regexp {INV} $master] }]]
        }
      }
    }
  }
  return $found
}

# Input port behind a net through buffers only
set buffered_ports [dict create]
proc buffered_port { net } {
  set name [$net getName]
  if { [dict exists $::buffered_ports $name] } {
    return [dict get $::buffered_ports $name]
  }
  set port ""
  for { set depth 0 } { $depth < 64 && $port eq "" } { incr depth } {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    set driver [net_driver $net]
    if { $port ne "" || $driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set ::buffered_ports $name $port
  return $port
}

set checks {}
proc check { name passed detail } {
  lappend ::checks [list $name [expr { $passed ? "ok" : "fail" }] $detail]
}

# Netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/seguidilla_attn_scan.v

# Chains
set report [open $out/scan_chains.txt w]
puts $report "# Scan chains of [file tail $::env(SCAN_DB)], traced from scan_in through the SI pins to scan_out"
puts $report [format "%-5s %-6s %6s %7s %6s %-9s  %s" chain domain length falling rising output "first / last flop"]
set on_chain [dict create]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set flops {}
  set inversions 0
  set end "open"
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      set names [lmap load $loads { expr { [lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1] } }]
      set last [expr { [llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$chain\]" }]
      set end [expr { [llength $loads] ? "fork after $last to [join $names {, }]" : "open after $last" }]
      break
    }
    lassign [lindex $loads 0] kind object inverted
    set inversions [expr { $inversions ^ $inverted }]
    if { $kind eq "port" } {
      set end $object
      break
    }
    if { [dict exists $on_chain [$object getName]] } {
      set end "loop at [$object getName]"
      break
    }
    dict set on_chain [$object getName] $chain
    lappend flops $object
    set inversions [expr { $inversions ^ 1 }]
    set net [[$object findITerm QN] getNet]
    if { $net eq "NULL" } {
      set end "open after [$object getName]"
      break
    }
  }

  # Domain and shift order
  set domains {}
  set falling 0
  set order_error ""
  set position 0
  foreach inst $flops {
    lassign [clock_source [[$inst findITerm CLK] getNet]] port inverted
    if { $port ni $domains } {
      lappend domains $port
    }
    set is_falling [expr { [string match SDFL* [[$inst getMaster] getName]] ^ $inverted }]
    if { $is_falling } {
      incr falling
      if { $order_error eq "" && $falling <= $position } {
        set order_error "falling-edge [$inst getName] behind a rising-edge flop"
      }
    }
    incr position
  }
  set expected_domain [expr { $chain == $pclk_chain ? "pclk" : "clk" }]
  set length [llength $flops]
  if { $length } {
    set ends "[[lindex $flops 0] getName] / [[lindex $flops end] getName]"
  } else {
    set ends "-"
  }
  puts $report [format "%-5d %-6s %6d %7d %6d %-9s  %s" $chain [join $domains ,] $length $falling \
    [expr { $length - $falling }] [expr { $inversions ? "inverted" : "true" }] $ends]
  check "chain $chain ends" [expr { $end eq "scan_out\[$chain\]" }] "length $length, ends at $end"
  check "chain $chain domain" [expr { $domains eq [list $expected_domain] }] "[join $domains ,] (expected $expected_domain)"
  check "chain $chain edge order" [expr { $order_error eq "" }] \
    [expr { $order_error eq "" ? "$falling falling-edge flops lead" : $order_error }]
}
close $report

# Coverage: every scan flop on one chain, plain flops only in synchronizers
set missing {}
set scan_count 0
set unscanned {}
set open_enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [is_scan_flop $inst] } {
    incr scan_count
    if { ![dict exists $on_chain [$inst getName]] } {
      lappend missing [$inst getName]
    }
    set net [[$inst findITerm SE] getNet]
    if { $net eq "NULL" || [buffered_port $net] ne "scan_en" } {
      lappend open_enables [$inst getName]
    }
  } elseif { [regexp {^(DFF|DHL|DLL)} $master] } {
    set synchronizer 0
    foreach pattern $synchronizer_patterns {
      if { [string match $pattern [$inst getName]] } {
        set synchronizer 1
      }
    }
    if { !$synchronizer } {
      lappend unscanned [$inst getName]
    }
  }
}
check "every scan flop on a chain" [expr { [llength $missing] == 0 }] \
  "$scan_count scan flops, [llength $missing] on no chain[expr { [llength $missing] ? ", first [lindex $missing 0]" : "" }]"
check "scan enable" [expr { [llength $open_enables] == 0 }] \
  "[llength $open_enables] SE pins not driven by scan_en[expr { [llength $open_enables] ? ", first [lindex $open_enables 0]" : "" }]"
check "full scan" [expr { [llength $unscanned] == 0 }] \
  "[llength $unscanned] plain registers outside the synchronizers[expr { [llength $unscanned] ? ", first [lindex $unscanned 0]" : "" }]"

set report [open $out/scan_chains.txt a]
foreach item $checks {
  puts $report "check [lindex $item 1]: [lindex $item 0]: [lindex $item 2]"
}
close $report
puts [exec cat $out/scan_chains.txt]
