# Timing ECO on the routed block: repair on extracted parasitics, reroute of the touched nets
#
# The first pass (stage eco) also balances the clock leaves on the extracted wires; the second
# (stage eco_timing, flow/tcl/eco_timing.tcl) repairs only what the first one's reroute left.
if { ![info exists ::eco_clock_balance] } {
  set ::eco_clock_balance 1
}
source $::env(FLOW_TCL)/common.tcl
set ::clock_tree_built 1
flow_open
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(FLOW_TCL)/clock_balance.tcl

# Skew window of the clock balance at SS, in ps: the plan's 60 ps, within the limit of 80
set clock_window 60.0

# Extracted parasitics, from a session of their own, read once for each corner
set spef [file join $::env(TMPDIR) seguidilla_attn_eco_[pid].spef]
exec env EXTRACT_OUT=$spef openroad -exit -no_init -threads 8 $::env(FLOW_TCL)/extract.tcl \
  >@ stdout 2>@ stderr
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
file delete $spef

set summary [flow_report_file [expr { $::eco_clock_balance ? "eco.txt" : "eco_timing.txt" }]]
proc report_eco_timing { file_name title } {
  set out [open $file_name a]
  puts $out $title
  foreach corner {SS FF} {
    puts $out [format "%s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  close $out
}
file delete -force $summary
report_eco_timing $summary "routed, extracted"

# Cells before the changes, with their masters and places
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
# The detailed placer is set up before any insertion (a cell it moves counts as moved below).
set_placement_padding -global -left 1 -right 1
detailed_placement

# Clock balance on the extracted wires
# The global-route stage balanced the leaves on its estimate; what that estimate missed is
# taken up here. Each delay buffer sits on its leaf buffer, so the parasitics read stay valid
# for the measurement.
# Late trees
# The clock-tree stage put delay buffers ahead of some clock gates, so that each gated tree's
# latest sink met the latest of all on that stage's estimate. Where a delayed tree now holds
# the latest sink on extracted wires (on run release_3's global routes, the normalizer's tree
# came 5.7 ps after any other), the delay buffer at its gate is taken out, which cuts the
# insertion delay; the early leaves are then delayed to the new latest sink below.
proc gated_tree_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDF|DFF)} $master] || [[$inst getMaster] isBlock] } {
      lappend sinks $iterm
    } elseif { [regexp {^BUF} $master] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend sinks {*}[gated_tree_sinks $output]
      }
    }
  }
  return $sinks
}

set removed_delays 0
set eco_touched_nets [dict create]
if { $::eco_clock_balance } {
  for { set round 0 } { $round < 3 } { incr round } {
    sta::worst_slack_cmd max
    set trees [dict create]
    set latest 0.0
    foreach inst [$block getInsts] {
      if { ![string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      set times [lmap iterm [gated_tree_sinks [[$inst findITerm GCLK] getNet]] { clock_balance::latency $iterm }]
      dict set trees [$inst getName] [tcl::mathfunc::max {*}$times]
    }
    dict for {name spans} [clock_balance::spans [clock_balance::leaves]] {
      set latest [expr { max($latest, [lindex $spans 1]) }]
    }
    set removed 0
    dict for {name high} $trees {
      if { $high < $latest - 5.0 } {
        continue
      }
      set clock_pin [[$block findInst $name] findITerm CLK]
      set delayed [$clock_pin getNet]
      set driver ""
      foreach iterm [$delayed getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" || ![string match *_delay_* [$driver getName]] || [llength [$delayed getITerms]] != 2 } {
        continue
      }
      set input [[$driver findITerm A] getNet]
      set driver_name [$driver getName]
      $clock_pin disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $delayed
      $clock_pin connect $input
      dict set eco_touched_nets [$input getName] $input
      set out [open $summary a]
      puts $out [format "late tree: %s held the latest sink (%.1f ps); its delay buffer %s removed" $name $high $driver_name]
      close $out
      incr removed
    }
    incr removed_delays $removed
    if { $removed == 0 } {
      break
    }
  }
}

set clock_buffers 0
if { $::eco_clock_balance } {
  set clock_buffers [clock_balance::run $clock_window $summary {}]
}

if { $clock_buffers == 0 && $removed_delays == 0 && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 } {
  global_route -end_incremental
  set out [open $summary a]
  puts $out "no violation and no clock leaf to delay: the routed database is kept as it is"
  close $out
  file copy -force $::env(FLOW_IN) $::env(FLOW_OUT)
  file mtime $::env(FLOW_OUT) [clock seconds]
  return
}

# Repair
# Buffers are only added, never removed, so that every net whose pins change belongs to a new,
# resized or moved cell. Nets that keep their wires keep their extracted parasitics here.
repair_timing -setup -hold -setup_margin 5 -hold_margin 5 -repair_tns 100 -skip_buffer_removal

# Only new and resized cells move: every other placed cell is locked while the placer runs, so
# that no routed cell moves under its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Touched nets lose their wires and are routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] \
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}
# Nets that lost a removed delay buffer
dict for {name net} $eco_touched_nets {
  dict set touched $name $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set out [open $summary a]
puts $out "cells new, resized or moved: $changed; nets rerouted: [dict size $touched]"
close $out

# Same seed, thread count and pass limit as the detailed-route stage
# The router can stop on a pin that it finds without access points while it repairs markers
# (DRT-1231 in run release_5, after its first pass, on a cell 40 um from any cell that the
# ECO changed; a pin access run on the same database gives that pin an access point). The
# nets of that pin's cell then lose their wires too, and the route runs again, three times
# at most.
set_thread_count 12
set route_log [file join $::env(TMPDIR) seguidilla_attn_eco_route_[pid].log]
set route_markers [flow_report_file [expr { $::eco_clock_balance ? "eco_route_violations.rpt" : "eco_timing_route_violations.rpt" }]]
for { set attempt 0 } { 1 } { incr attempt } {
  if { ![catch { tee -file $route_log [list detailed_route -or_seed 17 -droute_end_iter 30 -output_drc $route_markers -verbose 1] } message] } {
    break
  }
  set in [open $route_log r]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $in]]
  close $in
  if { $attempt >= 3 || ![string match *DRT-1231* $message] || [llength $pins] == 0 } {
    error $message
  }
  global_route -start_incremental
  foreach {line pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    if { $inst eq "NULL" } {
      error "eco: no cell for the pin $pin that the router named"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set out [open $summary a]
    puts $out "route attempt $attempt: no access point on $pin; the nets of [$inst getName] are routed again"
    close $out
  }
  global_route -end_incremental
}
file delete $route_log
set violations [detailed_route_num_drvs]
flow_save

set out [open $summary a]
puts $out "router violations after the ECO: $violations"
close $out
if { $violations > 0 } {
  error "the ECO route left $violations violations"
}
if { ![design_is_routed] } {
  error "the ECO route left unrouted nets"
}

# Timing on parasitics extracted again, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
file delete $spef
report_eco_timing $summary "after the ECO, extracted"
