# Scan flop replacement: DFFHQN -> SDFH, DFFLQN -> SDFL, synchronizer stages kept
source $::env(FLOW_TCL)/common.tcl
flow_open

set block [ord::get_db_block]
set db [ord::get_db]

# Unloaded logic
# Synthesis keeps the module boundaries, so tag bits that travel with the data and that no
# later unit reads keep their registers and gates; they are removed before the scan swap.
eliminate_dead_logic

# Inputs asynchronous to both clocks
set asynchronous_ports {rst_n presetn}

proc flop_edge { inst } {
  if { [regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> edge size vt] } {
    return $edge
  }
  return ""
}

proc is_flop { inst } {
  return [expr { [flop_edge $inst] ne "" || [string match SDF* [[$inst getMaster] getName]] }]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return ""
}

proc inst_clocks { inst } {
  set pin [get_pins [$inst getName]/CLK]
  return [lsort [get_full_name [get_property $pin clocks]]]
}

# Source of a D pin through buffers and inverters: a flop instance, a port name, or "logic"
proc d_source { inst } {
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [net_driver $net]
    if { $driver eq "" } {
      return [list logic ""]
    }
    set source [$driver getInst]
    if { [is_flop $source] } {
      return [list flop $source]
    }
    if { ![is_repeater $source] } {
      return [list logic ""]
    }
    set net [input_net $source]
  }
  return [list logic ""]
}

# Flops reached from an output net through combinational cells
proc fanout_flops { net depth } {
  set found {}
  if { $depth > 4 } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [is_flop $load] } {
      lappend found $load
    } elseif { ![[$load getMaster] isBlock] } {
      foreach out [$load getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend found {*}[fanout_flops [$out getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $found
}

# Synchronizer first stages: D fed, through repeaters only, by another clock's flop or an
# asynchronous input. Second stages: every flop that a first stage feeds.
set first_stages {}
foreach inst [$block getInsts] {
  if { [flop_edge $inst] eq "" } {
    continue
  }
  lassign [d_source $inst] kind source
  if { $kind eq "port" && $source in $asynchronous_ports } {
    lappend first_stages $inst
  } elseif { $kind eq "flop" && [inst_clocks $source] ne [inst_clocks $inst] } {
    lappend first_stages $inst
  }
}
set kept [dict create]
foreach inst $first_stages {
  dict set kept [$inst getName] first
  foreach next [fanout_flops [[$inst findITerm QN] getNet] 0] {
    dict set kept [$next getName] second
  }
}

# Replacement
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open [flow_report_file scan_replace.txt] w]
set replaced 0
foreach inst [$block getInsts] {
  set edge [flop_edge $inst]
  if { $edge eq "" } {
    continue
  }
  set name [$inst getName]
  if { [dict exists $kept $name] } {
    puts $report "kept [dict get $kept $name] stage: $name"
    continue
  }
  regexp {x([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> size vt
  set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_${vt}]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  $inst rename ${name}_replaced
  set scan [odb::dbInst_create $block $master $name]
  odb::dbInst_destroy $inst
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable

  # Each scan input loops back to its own flop until the chains are stitched.
  [$scan findITerm SI] connect [dict get $nets QN]
  incr replaced
}
puts $report "replaced $replaced flops, kept [dict size $kept] synchronizer stages"
close $report
puts "scan: replaced $replaced flops, kept [dict size $kept] synchronizer stages"

flow_save
