# Clock leaf balance on the parasitics in use
#
# The clock-tree stage balances the tree on its estimate of the clock wires, which prices every
# wire at M5's resistance. On routed wires run release_2 read 96.7 ps of skew at SS where that
# estimate read 54: the long spine wires and the ring channels' leaves came out later than
# estimated. This step measures every sink of clk on the parasitics that the calling stage has
# loaded (global routes, or extracted wires), and delays the early leaves: a leaf buffer whose
# earliest sink comes more than the window before the latest sink of all gets delay buffers at
# its input, as many as close the gap without taking its own latest sink past the latest of
# all. The latest sink does not move, so the insertion delay does not grow.
#
#   clock_balance::run WINDOW_PS REPORT_FILE UPDATE    returns the number of buffers added
#
# UPDATE is a script, run at the global level after each round of insertions, that brings the
# new cells' places and parasitics up to date (at global route: an incremental route and the
# estimate from it; on extracted wires: nothing, since each buffer sits on its leaf buffer).

namespace eval clock_balance {
  variable delay_cell BUFx2_ASAP7_75t_L
  variable rounds 3
}

proc clock_balance::is_falling { inst } {
  return [regexp {^(SDFL|DFFL)} [[$inst getMaster] getName]]
}

# Latency of a sink's active edge, in ps, at the slow corner (the worst late arrival over the
# corners loaded); a falling-edge flop's edge comes half a period after the rising one.
proc clock_balance::latency { iterm } {
  set inst [$iterm getInst]
  set fall [is_falling $inst]
  set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] end] \
    [expr { $fall ? "fall" : "rise" }] max]
  if { $path eq "NULL" } {
    error "clock balance: no clock arrival at [$inst getName]"
  }
  set latency [expr { [$path arrival] * 1e12 }]
  if { $fall } {
    set latency [expr { $latency - [get_property [get_clocks clk] period] / 2.0 }]
  }
  return $latency
}

# Sinks of clk: register clock pins and the macros' clock pins, by leaf driver
proc clock_balance::leaves { } {
  set leaves [dict create]
  set block [ord::get_db_block]
  set sinks {}
  foreach pin [all_registers -clock clk -clock_pins] {
    lappend sinks [sta::sta_to_db_pin $pin]
  }
  foreach inst [flow_macro_insts] {
    lappend sinks [$inst findITerm clk]
  }
  foreach iterm $sinks {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "" } {
      error "clock balance: the clock pin of [[$iterm getInst] getName] has no driving cell"
    }
    dict lappend leaves [$driver getName] $iterm
  }
  return $leaves
}

# The clock input of a leaf driver: a buffer's A, a clock gate's CLK
proc clock_balance::input_pin { inst } {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    return [$inst findITerm CLK]
  }
  if { [regexp {^(BUF|HB)} $master] } {
    return [$inst findITerm A]
  }
  error "clock balance: leaf driver [$inst getName] is a $master"
}

proc clock_balance::center { inst } {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc clock_balance::spans { leaves } {
  sta::worst_slack_cmd max
  set spans [dict create]
  dict for {name sinks} $leaves {
    set times [lmap iterm $sinks { latency $iterm }]
    dict set spans $name [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $spans
}

proc clock_balance::run { window report_file update } {
  variable delay_cell
  variable rounds
  set block [ord::get_db_block]
  set leaves [leaves]
  set spans [spans $leaves]
  set highs [lmap span [dict values $spans] { lindex $span 1 }]
  set lows [lmap span [dict values $spans] { lindex $span 0 }]
  set latest [tcl::mathfunc::max {*}$highs]
  set out [open $report_file a]
  puts $out [format "clock balance, window %.0f ps: %d leaves, sinks from %.1f to %.1f ps (skew %.1f)" \
    $window [dict size $leaves] [tcl::mathfunc::min {*}$lows] $latest \
    [expr { $latest - [tcl::mathfunc::min {*}$lows] }]]

  # One delay buffer's step is taken from the first round.
  set step 20.0
  set added [dict create]
  set total 0
  for { set round 0 } { $round < $rounds } { incr round } {
    set inserted 0
    set before [dict create]
    dict for {name span} $spans {
      lassign $span low high
      set need [expr { $latest - $window - $low }]
      set room [expr { $latest - $high }]
      if { $need <= 0 } {
        continue
      }
      set count [expr { min(int(ceil($need / $step)), int(floor($room / $step))) }]
      if { $count <= 0 } {
        continue
      }
      dict set before $name [list $high $count]
      set inst [$block findInst $name]
      lassign [center $inst] x y
      for { set i 0 } { $i < $count } { incr i } {
        set index [expr { [dict exists $added $name] ? [dict get $added $name] : 0 }]
        set input [input_pin $inst]
        set base [string map {/ _} $name]_skew_$index
        insert_buffer -buffer_cell $delay_cell -net [[$input getNet] getName] \
          -load_pins [list [sta::find_pin $name/[[$input getMTerm] getName]]] \
          -location [list $x $y] -buffer_name $base -net_name ${base}_net
        dict set added $name [expr { $index + 1 }]
        incr inserted
      }
    }
    incr total $inserted
    if { $inserted == 0 } {
      break
    }
    uplevel #0 $update
    set spans [spans $leaves]
    # Step of one delay buffer, measured on the leaves that got some in this round
    set sum 0.0
    set count 0
    dict for {name item} $before {
      lassign $item high buffers
      set sum [expr { $sum + ([lindex [dict get $spans $name] 1] - $high) / $buffers }]
      incr count
    }
    if { $count } {
      set step [expr { max(8.0, $sum / $count) }]
    }
    puts $out [format "  round %d: %d delay buffers (%s) on %d leaves, step now %.1f ps" \
      $round $inserted $delay_cell $count $step]
  }
  set lows [lmap span [dict values $spans] { lindex $span 0 }]
  set highs [lmap span [dict values $spans] { lindex $span 1 }]
  puts $out [format "  after: sinks from %.1f to %.1f ps (skew %.1f), %d delay buffers on %d leaves" \
    [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
    [expr { [tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows] }] $total [dict size $added]]
  close $out
  return $total
}
