# Scan chain stitching by placement: seven balanced clk chains and one pclk chain
source $::env(FLOW_TCL)/common.tcl
flow_open

set block [ord::get_db_block]

# Settings
set chain_count 8
set pclk_chain 7
set port_buffer BUFx4_ASAP7_75t_L

# The two stages of every reset_sync and sync_bit instance stay plain flops off the chains.
set synchronizer_patterns {*reset_sync/sync_stage1* *reset_sync/sync_stage2* *u_sync_*/sync_stage1* *u_sync_*/q*}

proc is_synchronizer_stage { name } {
  foreach pattern $::synchronizer_patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc input_port { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [$bterm getName]
    }
  }
  return ""
}

# Clock source of a net through buffers, inverters and clock gates: {port inverted}
set clock_sources [dict create]
proc clock_source { net } {
  set name [$net getName]
  if { [dict exists $::clock_sources $name] } {
    return [dict get $::clock_sources $name]
  }
  set inverted 0
  set source ""
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set port [input_port $net]
    if { $port ne "" } {
      set source [list $port $inverted]
      break
    }
    set driver [net_driver $net]
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^(INV|CKINV)} $master] } {
      set inverted [expr { !$inverted }]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  dict set ::clock_sources $name $source
  return $source
}

# Input port behind a net through buffers only
set buffered_ports [dict create]
proc buffered_port { net } {
  set name [$net getName]
  if { [dict exists $::buffered_ports $name] } {
    return [dict get $::buffered_ports $name]
  }
  set port ""
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set port [input_port $net]
    if { $port ne "" } {
      break
    }
    set driver [net_driver $net]
    if { $driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set ::buffered_ports $name $port
  return $port
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc port_center { name } {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Position of a point on a Hilbert curve over a 2^order grid
proc hilbert_index { x y order } {
  set side [expr { 1 << $order }]
  set index 0
  for { set step [expr { $side >> 1 }] } { $step > 0 } { set step [expr { $step >> 1 }] } {
    set rx [expr { ($x & $step) > 0 }]
    set ry [expr { ($y & $step) > 0 }]
    set index [expr { $index + $step * $step * ((3 * $rx) ^ $ry) }]
    if { $ry == 0 } {
      if { $rx == 1 } {
        set x [expr { $side - 1 - $x }]
        set y [expr { $side - 1 - $y }]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Greedy nearest-neighbour tour (Manhattan) from a start point over {inst x y} points,
# searched in rings of grid buckets of about four points each
proc nearest_neighbour_order { points start_x start_y } {
  set count [llength $points]
  if { $count == 0 } {
    return {}
  }
  set x_min $start_x
  set x_max $start_x
  set y_min $start_y
  set y_max $start_y
  foreach point $points {
    lassign $point inst x y
    set x_min [expr { min($x_min, $x) }]
    set x_max [expr { max($x_max, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set y_max [expr { max($y_max, $y) }]
  }
  set area [expr { double($x_max - $x_min + 1) * ($y_max - $y_min + 1) }]
  set size [expr { max(1, int(sqrt(4.0 * $area / $count))) }]
  set columns [expr { ($x_max - $x_min) / $size + 1 }]
  set rows [expr { ($y_max - $y_min) / $size + 1 }]
  set max_ring [expr { max($columns, $rows) }]

  array set buckets {}
  foreach point $points {
    lassign $point inst x y
    lappend buckets([expr { ($x - $x_min) / $size }],[expr { ($y - $y_min) / $size }]) $point
  }

  set order {}
  set x $start_x
  set y $start_y
  for { set step 0 } { $step < $count } { incr step } {
    set column [expr { ($x - $x_min) / $size }]
    set row [expr { ($y - $y_min) / $size }]
    set best ""
    set best_distance 0
    for { set ring 0 } { $ring <= $max_ring } { incr ring } {
      set keys {}
      if { $ring == 0 } {
        lappend keys $column,$row
      } else {
        for { set offset -$ring } { $offset <= $ring } { incr offset } {
          lappend keys [expr { $column + $offset }],[expr { $row - $ring }]
          lappend keys [expr { $column + $offset }],[expr { $row + $ring }]
        }
        for { set offset [expr { 1 - $ring }] } { $offset < $ring } { incr offset } {
          lappend keys [expr { $column - $ring }],[expr { $row + $offset }]
          lappend keys [expr { $column + $ring }],[expr { $row + $offset }]
        }
      }
      foreach key $keys {
        if { ![info exists buckets($key)] } {
          continue
        }
        foreach point $buckets($key) {
          set distance [expr { abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y) }]
          if { $best eq "" || $distance < $best_distance } {
            set best $point
            set best_distance $distance
            set best_key $key
          }
        }
      }

      # Points in the next ring lie at least ring * size away.
      if { $best ne "" && $best_distance <= $ring * $size } {
        break
      }
    }
    set position [lsearch -exact $buckets($best_key) $best]
    set buckets($best_key) [lreplace $buckets($best_key) $position $position]
    if { [llength $buckets($best_key)] == 0 } {
      unset buckets($best_key)
    }
    lappend order [lindex $best 0]
    lassign $best inst x y
  }
  return $order
}

# Flops
set scan_flops {}
set kept_stages {}
set errors {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { [regexp {^SDF[HL]x} $master] } {
    if { [is_synchronizer_stage $name] } {
      lappend errors "synchronizer stage is a scan flop: $name"
    }
    lappend scan_flops $inst
  } elseif { [regexp {^DFF[HL]Q} $master] } {
    if { ![is_synchronizer_stage $name] } {
      lappend errors "flop without scan: $name ($master)"
    }
    lappend kept_stages $inst
  } elseif { [regexp {^(DFFASR|DHL|DLL)} $master] } {
    lappend errors "register with no scan twin: $name ($master)"
  }
}

# Domain and active edge of each scan flop
# An SDFL flop shifts on the falling edge, and so does an SDFH flop behind an odd number of
# clock inverters.
set domain_flops [dict create clk {} pclk {}]
set falling [dict create]
foreach inst $scan_flops {
  set source [clock_source [[$inst findITerm CLK] getNet]]
  lassign $source port inverted
  if { ![dict exists $domain_flops $port] } {
    lappend errors "flop on no known clock: [$inst getName] ([expr { $source eq "" ? "none" : $port }])"
    continue
  }
  dict lappend domain_flops $port $inst
  set falling_master [string match SDFL* [[$inst getMaster] getName]]
  dict set falling [$inst getName] [expr { $falling_master ^ $inverted }]
}

# Scan enable
# Every SE pin must be driven from scan_en through buffers; an open SE joins the others' net.
set enable_net ""
set open_enables {}
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  if { $net eq "NULL" } {
    lappend open_enables $inst
  } elseif { [buffered_port $net] ne "scan_en" } {
    lappend errors "SE not driven by scan_en: [$inst getName]"
  } elseif { $enable_net eq "" } {
    set enable_net $net
  }
}
if { [llength $open_enables] && $enable_net eq "" } {
  set enable_net [[$block findBTerm scan_en] getNet]
}
foreach inst $open_enables {
  [$inst findITerm SE] connect $enable_net
}

if { [llength $errors] } {
  foreach error $errors {
    puts "scan stitch: $error"
  }
  error "scan stitch: [llength $errors] errors"
}

# Chain groups
# clk flops are cut into equal runs along a Hilbert curve over the die, so that each chain
# covers one compact region; pclk flops form the last chain.
set die [$block getDieArea]
set order 10
set cells [expr { (1 << $order) - 1 }]
set keyed {}
foreach inst [dict get $domain_flops clk] {
  lassign [inst_center $inst] x y
  set column [expr { int(double($x - [$die xMin]) / [$die dx] * $cells) }]
  set row [expr { int(double($y - [$die yMin]) / [$die dy] * $cells) }]
  lappend keyed [list [hilbert_index $column $row $order] [$inst getName] $inst]
}
set keyed [lsort -integer -index 0 [lsort -index 1 $keyed]]

set clk_chains [expr { $chain_count - 1 }]
set clk_count [llength $keyed]
set groups [dict create]
set start 0
for { set chain 0 } { $chain < $clk_chains } { incr chain } {
  set length [expr { $clk_count / $clk_chains + ($chain < $clk_count % $clk_chains) }]
  dict set groups $chain [lmap item [lrange $keyed $start [expr { $start + $length - 1 }]] { lindex $item 2 }]
  incr start $length
}
dict set groups $pclk_chain [dict get $domain_flops pclk]

# Chain order
# Falling-edge flops lead each chain: a rising-edge flop ahead of a falling-edge one would
# pass its new value on within the same cycle, and the bit behind it would be lost.
# The head runs from scan_in, and the tail is ordered back from scan_out, so that the last
# flop sits next to its pin: functional mode times that path too.
set chains [dict create]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set falling_points {}
  set rising_points {}
  foreach inst [dict get $groups $chain] {
    set point [list $inst {*}[inst_center $inst]]
    if { [dict get $falling [$inst getName]] } {
      lappend falling_points $point
    } else {
      lappend rising_points $point
    }
  }
  if { [llength $rising_points] == 0 } {
    set rising_points $falling_points
    set falling_points {}
  }
  lassign [port_center scan_in\[$chain\]] x y
  set head [nearest_neighbour_order $falling_points $x $y]
  lassign [port_center scan_out\[$chain\]] x y
  set tail [lreverse [nearest_neighbour_order $rising_points $x $y]]
  dict set chains $chain [concat $head $tail]
}

# Scan output of the chain's last flop
# The RTL ties scan_out low: the tie is replaced by the flop, through the port's buffers.
proc connect_scan_out { chain net } {
  set block [ord::get_db_block]
  set port scan_out\[$chain\]
  set bterm [$block findBTerm $port]
  set load $bterm
  set tie_net [$bterm getNet]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver [net_driver $tie_net]
    if { $driver eq "" } {
      error "scan stitch: $port has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match TIE* $master] } {
      break
    }
    if { ![regexp {^(BUF|HB)} $master] } {
      error "scan stitch: $port is driven by $master, not by a tie"
    }
    set load [[$driver getInst] findITerm A]
    set tie_net [$load getNet]
  }
  set tie [$driver getInst]

  if { $load eq $bterm } {
    # Tied straight at the port: a port buffer takes the tie's place.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] scan_out${chain}_output]
    lappend ::port_buffers $buffer
    $buffer setLocation {*}[$tie getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    $driver disconnect
    [$buffer findITerm Y] connect $tie_net
    odb::dbInst_destroy $tie
    return
  }

  $load disconnect
  $load connect $net
  if { [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# Net of a flop's QN, created when the output is unused
proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Stitching
# SDFH and SDFL have only QN, so each flop inverts the bit it shifts.
set wire_length [dict create]
set port_buffers {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set flops [dict get $chains $chain]
  if { [llength $flops] == 0 } {
    error "scan stitch: chain $chain has no flops"
  }
  set port scan_in\[$chain\]
  lassign [port_center $port] x y
  set hops {}
  set previous [[$block findBTerm $port] getNet]
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    set previous [output_net $inst]
    lassign [inst_center $inst] next_x next_y
    lappend hops [expr { abs($next_x - $x) + abs($next_y - $y) }]
    set x $next_x
    set y $next_y
  }
  connect_scan_out $chain $previous
  lassign [port_center scan_out\[$chain\]] next_x next_y
  lappend hops [expr { abs($next_x - $x) + abs($next_y - $y) }]

  # Total, scan_in to the first flop, the longest link between flops, the last flop to scan_out
  set links [lrange $hops 1 end-1]
  dict set wire_length $chain [list [tcl::mathop::+ {*}$hops] [lindex $hops 0] \
    [expr { [llength $links] ? [tcl::mathfunc::max {*}$links] : 0 }] [lindex $hops end]]

  # Port buffer at the scan input pin
  lassign [port_center $port] x y
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax], $x)) }]
  set y [expr { max([$core yMin], min([$core yMax], $y)) }]
  insert_buffer -buffer_cell $port_buffer -net [get_nets $port] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name scan_in${chain}_input -net_name scan_in${chain}_buffered
  lappend port_buffers [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
}

# Supply pins of the new port buffers
foreach inst $port_buffers {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type eq "POWER" } {
      $iterm connect [$block findNet VDD]
    } elseif { $type eq "GROUND" } {
      $iterm connect [$block findNet VSS]
    }
  }
}

# Reports
# scan_chains.txt: one line a chain; scan_chains_order.txt: every flop in shift order.
set report [open [flow_report_file scan_chains.txt] w]
puts $report "scan flops [llength $scan_flops] (clk [llength [dict get $domain_flops clk]], pclk [llength [dict get $domain_flops pclk]]), falling-edge [llength [lsearch -all [dict values $falling] 1]], synchronizer stages off the chains [llength $kept_stages]"
puts $report [format "%-5s %-6s %6s %7s %6s %8s %6s %6s %6s  %s" chain domain length falling rising wire_um in_um link_um out_um "first / last flop"]
set order_report [open [flow_report_file scan_chains_order.txt] w]
puts $order_report "# chain position edge flop (position 0 follows scan_in)"
set total_length 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set flops [dict get $chains $chain]
  set falling_count 0
  set position 0
  foreach inst $flops {
    set edge [expr { [dict get $falling [$inst getName]] ? "fall" : "rise" }]
    if { $edge eq "fall" } {
      incr falling_count
    }
    puts $order_report "$chain $position $edge [$inst getName]"
    incr position
  }
  set domain [expr { $chain == $pclk_chain ? "pclk" : "clk" }]
  set microns [lmap value [dict get $wire_length $chain] { ord::dbu_to_microns $value }]
  set total_length [expr { $total_length + [lindex $microns 0] }]
  puts $report [format "%-5d %-6s %6d %7d %6d %8.1f %6.1f %6.1f %6.1f  %s / %s" $chain $domain [llength $flops] \
    $falling_count [expr { [llength $flops] - $falling_count }] {*}$microns \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
puts $report [format "total scan wire %.1f um (Manhattan between cell centres and pins; link_um: longest flop to flop)" $total_length]
close $report
close $order_report
puts [exec cat [flow_report_file scan_chains.txt]]

flow_save
