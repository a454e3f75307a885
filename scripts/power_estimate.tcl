# Power estimate of a database before sign-off, at TT, from the workload's gate duties
#
# OpenSTA gives every pin of a propagated clock network the clock's activity, whatever
# set_power_activity says of a clock gate's output (seen on this flow's clock-tree database: a
# gate's GCLK set to 0.02 left the gate's and its buffer's power as they were). The estimate
# therefore reads each instance's power at full clock activity and scales the cells behind each
# clock gate: the buffers and registers that a gate drives, down to the registers, switch in the
# cycles that the gate is open, so their internal and switching power is taken at the gate's
# duty as scripts/enable_duty/run.sh measured it for its clock_gate instance in the workload
# run (gate_binds.sv); their leakage stays. The gate's own switching power (its output net) is
# scaled too; its internal power, which its free clock input draws, is not. Data nets keep one
# mean activity. Estimates of the same kind on two databases compare their clock and register
# power; they are not sign-off's figures.
source $::env(FLOW_TCL)/common.tcl
flow_read_libraries {TT}
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
flow_set_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] report_parasitics.tcl]
set parasitics [report_parasitics {TT}]

# Gate duties: lines "DUTY <bench path of the gate's probe> gate_open HIGH CYCLES PERCENT"
set duty_file $::env(GATE_DUTY)
set duties [dict create]
set stream [open $duty_file r]
while { [gets $stream line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  if { [llength $line] != 6 || [lindex $line 0] ne "DUTY" || [lindex $line 2] ne "gate_open" } {
    error "power estimate: unread line in $duty_file: $line"
  }
  # seguidilla_attn_tb.dut.u_k_ring.u_bank0.u_data_gate.u_duty_probe -> u_k_ring/u_bank0/u_data_gate/u_icg
  set path [lrange [split [lindex $line 1] .] 2 end-1]
  dict set duties "[join $path /]/u_icg" [expr { [lindex $line 5] / 100.0 }]
}
close $stream

# Data nets: the registers' mean output toggle rate of release 1.0's workload run, 0.094 per
# cycle (runs/power/release_9_groups.txt), on every net that is not a clock
set data_activity 0.094
set_power_activity -global -activity $data_activity -duty 0.5

set block [ord::get_db_block]
set gate_duty [dict create]
set measured_gates [dict create]
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  # The database joins generate blocks with a dot and escapes brackets; the clock-tree stage's
  # copies of a gate (name_copy_N) take the gate's duty.
  set key [regsub {_copy_[0-9]+$} [string map {\\ {} . /} $name] {}]
  if { ![dict exists $duties $key] } {
    error "power estimate: no measured duty for the clock gate $name"
  }
  set duty [dict get $duties $key]
  dict set gate_duty $name $duty
  dict set measured_gates $key 1
}
set gates [dict size $gate_duty]
if { [dict size $measured_gates] != [dict size $duties] } {
  error "power estimate: [dict size $duties] gates measured, [dict size $measured_gates] of them in the database"
}


# Cells behind a gate: from its GCLK through buffers and inverters to the registers; another
# gate on the way is a gate of its own and is not counted twice.
proc gated_cells { gate } {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match ICG* $master] } {
        continue
      }
      lappend found [$inst getName]
      if { [regexp {^(BUF|INV|HB)} $master] } {
        set out [$inst findITerm Y]
        if { $out ne "NULL" && [$out getNet] ne "NULL" } {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

# Instance power lines of report_power -instances: internal switching leakage total name
proc instance_powers { names } {
  set powers [dict create]
  if { [llength $names] == 0 } {
    return $powers
  }
  # One name at a time: a list of names escapes their brackets once more.
  set cells {}
  foreach name $names {
    lappend cells {*}[get_cells $name]
  }
  sta::redirect_string_begin
  report_power -instances $cells -digits 9
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if { [llength $line] == 5 && [string is double -strict [lindex $line 0]] } {
      dict set powers [string map {\\ {}} [lindex $line 4]] [lrange $line 0 2]
    }
  }
  if { [dict size $powers] != [llength [lsort -unique $names]] } {
    error "power estimate: [llength $names] instances asked, [dict size $powers] read: [string range $text 0 600]"
  }
  return $powers
}

set saving 0.0
set gated_registers 0
set gated_buffers 0
dict for {name duty} $gate_duty {
  set gate [$block findInst $name]
  set cells [gated_cells $gate]
  set powers [instance_powers [concat $cells [list $name]]]
  set dynamic 0.0
  dict for {cell values} $powers {
    lassign $values internal switching leakage
    if { $cell eq [string map {\\ {}} $name] } {
      set dynamic [expr { $dynamic + $switching }]
    } else {
      set dynamic [expr { $dynamic + $internal + $switching }]
    }
  }
  set saving [expr { $saving + (1.0 - $duty) * $dynamic }]
  foreach cell $cells {
    if { [regexp {^(BUF|INV|HB)} [[[$block findInst $cell] getMaster] getName]] } {
      incr gated_buffers
    } else {
      incr gated_registers
    }
  }
}

sta::redirect_string_begin
report_power -digits 6
set full [sta::redirect_string_end]
set total ""
foreach line [split $full "\n"] {
  if { [lindex $line 0] eq "Total" && [llength $line] >= 5 } {
    set total [lindex $line 4]
  }
}
if { ![string is double -strict $total] } {
  error "power estimate: no total in report_power"
}

set out $::env(REPORT_OUT)
set stream [open $out w]
puts $stream "database [file tail $::env(FLOW_IN)], parasitics $parasitics, TT, data activity $data_activity per cycle"
puts $stream "$gates clock gates at their duties from [file tail $duty_file]; behind them $gated_registers registers and $gated_buffers clock buffers"
puts $stream ""
puts $stream "all clocks free (OpenSTA's figures):"
puts $stream $full
puts $stream [format "gated cells' dynamic power saved at the measured duties: %.3f mW" [expr { $saving * 1e3 }]]
puts $stream [format "estimate with the gates: %.3f mW in total" [expr { ($total - $saving) * 1e3 }]]
close $stream
