# Ring read paths: from the clock pin of each ring bank, through its read-data outputs, to the
# first register, on the final database with extracted parasitics
#
# The ring banks are the instances of fakeram7_256x256 (doc/plan.rst: the K ring and the
# transposed-V ring, four banks each); their read outputs are their output pins, and their clock
# pin is the pin that launches those outputs (the macro's clock-to-output arcs). For each bank the
# report gives, at SS, TT and FF, the worst setup slack over these paths, the endpoint, arrival and
# required time of that path, and the number of endpoints.
#
# It then shows that no timing exception of the functional SDC (FLOW_SDC) or of the shift SDC
# (FLOW_SHIFT_SDC) touches these paths:
#   A. Every set_false_path, set_multicycle_path, set_max_delay, set_min_delay, set_disable_timing
#      and set_case_analysis of both files is recorded as the STA session evaluates it, with its
#      objects resolved, and each recorded call is matched to its line in the file. Every object is
#      intersected with the ring read paths: the pins, nets and cells of the launch clock network
#      and of the data paths, and their launch and capture clock. Constants set by case analysis
#      are looked up on every pin of the paths.
#   B. In the functional session, every timing edge of the paths (clock network, clock-to-output
#      arcs of the macros, nets, cell arcs, the registers' setup and hold checks) is checked for
#      being disabled (set_disable_timing, constants, loops), and every endpoint is checked to be
#      timed from each bank as a setup check of clk against the next clk edge.
#
# The report fails (non-zero exit; the report is then written to REPORT_OUT.failed) when it finds
# no bank or not eight, a bank without paths, a read output or an endpoint it cannot time, an
# exception it cannot evaluate, or an exception that touches the paths.

source $::env(FLOW_TCL)/common.tcl
source [file join [file dirname [info script]] report_parasitics.tcl]

namespace eval ::ring_reads {
  variable master fakeram7_256x256
  # doc/plan.rst: two rings of four banks each
  variable banks_expected 8
  variable corners {SS TT FF}
  variable exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay \
    set_disable_timing set_case_analysis}
  # Commands that also remove paths or set constants but that this report does not evaluate
  variable other_commands {set_clock_groups set_logic_zero set_logic_one set_logic_dc set_clock_sense set_sense}
  variable calls {}
  variable failures {}
  variable lines {}
}

proc ::ring_reads::fail { text } {
  variable failures
  lappend failures $text
}

proc ::ring_reads::out { {text ""} } {
  variable lines
  lappend lines $text
}

# Progress in the log, with the seconds since the start
proc ::ring_reads::progress { text } {
  variable start
  puts "report_ring_reads: [expr { [clock seconds] - $start }] s: $text"
}

proc ::ring_reads::ps { seconds } {
  return [format %.1f [expr { $seconds * 1e12 }]]
}

# ------------------------------------------------------------------------------
# Recording of the exception commands as read_sdc evaluates them
# ------------------------------------------------------------------------------

# Each call is kept with the file being read and the line of the command in it (read_sdc keeps
# the line in ::sta::include_line), and its arguments after substitution.
proc ::ring_reads::record_exceptions { } {
  variable exception_commands
  foreach command $exception_commands {
    if { [info commands ::ring_reads::sta_$command] ne "" } {
      continue
    }
    rename ::$command ::ring_reads::sta_$command
    proc ::$command { args } [string map [list @COMMAND@ $command] {
      set line [expr { [info exists ::sta::include_line] ? $::sta::include_line : 0 }]
      lappend ::ring_reads::calls [list [file normalize [info script]] $line @COMMAND@ $args]
      uplevel 1 [linsert $args 0 ::ring_reads::sta_@COMMAND@]
    }]
  }
}

# The commands of an SDC file as read_sdc splits them: lines are joined until the command is
# complete; each command is returned with its last line, which is the line read_sdc reports.
proc ::ring_reads::sdc_commands { file } {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set commands {}
  set command ""
  set line 0
  foreach row [split $text \n] {
    incr line
    append command $row \n
    if { [string index $row end] ne "\\" && [info complete $command] } {
      lappend commands [list $line $command]
      set command ""
    }
  }
  if { [string trim $command] ne "" } {
    error "[file tail $file]: incomplete command at the end of the file"
  }
  return $commands
}

# The exception commands written in an SDC file, as {line command}; any other mention of an
# exception command (inside a loop, a procedure, after a semicolon, through a namespace) and any
# command of other_commands is a failure, since its effect is not evaluated here.
proc ::ring_reads::scan_sdc { file } {
  variable exception_commands
  variable other_commands
  set names [concat $exception_commands $other_commands]
  set pattern "\\m([join $names |])\\M"
  set found {}
  foreach entry [sdc_commands $file] {
    lassign $entry line text
    set trimmed [string trim $text]
    if { $trimmed eq "" || [string index $trimmed 0] eq "#" } {
      continue
    }
    set mentions [regexp -all -inline $pattern $trimmed]
    if { ![llength $mentions] } {
      continue
    }
    regexp {^(\S+)} $trimmed -> first
    set excerpt [string range [regsub -all {\s+} $trimmed " "] 0 100]
    if { [llength $mentions] == 2 && $first in $exception_commands } {
      lappend found [list $line $first]
    } elseif { $first in $other_commands } {
      fail "[file tail $file] line $line: $first is not evaluated by this report: $excerpt"
    } else {
      fail "[file tail $file] line $line: exception command not written as a command of its own, cannot be evaluated: $excerpt"
    }
  }
  return $found
}

# Arguments of a recorded call: {flags, from, throughs, to, positional, lib_from, lib_to}.
# Errors on anything the grammar below does not know.
proc ::ring_reads::parse_call { command words } {
  set path_keys {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through -comment}
  switch -- $command {
    set_false_path { set flags {-setup -hold -rise -fall -reset_path}; set keys $path_keys; set count 0 }
    set_multicycle_path { set flags {-setup -hold -rise -fall -start -end -reset_path}; set keys $path_keys; set count 1 }
    set_max_delay - set_min_delay { set flags {-rise -fall -ignore_clock_latency -reset_path -probe}; set keys $path_keys; set count 1 }
    set_disable_timing { set flags {}; set keys {-from -to}; set count 1 }
    set_case_analysis { set flags {}; set keys {}; set count 2 }
    default { error "unknown command $command" }
  }
  set parsed [dict create flags {} from {} throughs {} to {} positional {} lib_from {} lib_to {}]
  while { [llength $words] } {
    set words [lassign $words word]
    if { [string index $word 0] eq "-" && ![string is double -strict $word] } {
      if { $word in $flags } {
        dict lappend parsed flags $word
        continue
      }
      if { $word ni $keys } {
        error "option $word not known to this report"
      }
      if { ![llength $words] } {
        error "option $word without a value"
      }
      set words [lassign $words value]
      if { $command eq "set_disable_timing" } {
        dict set parsed [expr { $word eq "-from" ? "lib_from" : "lib_to" }] $value
      } elseif { [string match *from $word] } {
        dict set parsed from [concat [dict get $parsed from] $value]
      } elseif { [string match *through $word] } {
        dict lappend parsed throughs $value
      } elseif { [string match *to $word] } {
        dict set parsed to [concat [dict get $parsed to] $value]
      }
      continue
    }
    dict lappend parsed positional $word
  }
  if { [llength [dict get $parsed positional]] != $count } {
    error "[llength [dict get $parsed positional]] positional arguments, $count expected"
  }
  return $parsed
}

# Objects of one list, resolved as the session resolves them: {type name object} each.
# kinds: path (clocks, instances, ports, pins, nets), disable (library cells and pins, instances,
# ports, pins, timing edges and arc sets) or case (ports, pins, nets).
proc ::ring_reads::resolve { list kind } {
  set resolved {}
  foreach element $list {
    if { [sta::is_object $element] } {
      set objects [list $element]
    } else {
      set clks {}; set libcells {}; set libports {}; set insts {}; set ports {}; set pins {}
      set nets {}; set edges {}; set arcsets {}
      switch -- $kind {
        path { sta::get_object_args [list $element] clks {} {} {} insts ports pins nets {} {} }
        disable { sta::get_object_args [list $element] {} libcells libports {} insts ports pins {} edges arcsets }
        case { sta::get_object_args [list $element] {} {} {} {} {} ports pins nets {} {} }
      }
      set objects [concat $clks $libcells $libports $insts $ports $pins $nets $edges $arcsets]
      if { ![llength $objects] } {
        error "object '$element' not found"
      }
    }
    foreach object $objects {
      set type [sta::object_type $object]
      switch -- $type {
        Clock - Instance - Pin - Port - Net { set name [get_full_name $object] }
        LibertyCell { set name [$object name] }
        LibertyPort { set name "[[$object cell] name]/[$object name]" }
        Edge { set name [$object to_string] }
        TimingArcSet { set name [$object full_name] }
        default { error "object of type $type not known to this report" }
      }
      lappend resolved [list $type $name $object]
    }
  }
  return $resolved
}

# ------------------------------------------------------------------------------
# The ring read paths
# ------------------------------------------------------------------------------

# Set membership by full name
proc ::ring_reads::member { set_name key } {
  variable $set_name
  return [info exists ${set_name}($key)]
}

# Leaf pins of a pin: itself, or for a hierarchical pin the leaf pins of its net
proc ::ring_reads::leaf_pins { pin } {
  if { ![$pin is_hierarchical] } {
    return [list $pin]
  }
  set found {}
  set iterator [$pin connected_pin_iterator]
  while { [$iterator has_next] } {
    set other [$iterator next]
    if { ![$other is_hierarchical] } {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

proc ::ring_reads::net_pins { net } {
  set found {}
  set iterator [$net connected_pin_iterator]
  while { [$iterator has_next] } {
    set pin [$iterator next]
    if { ![$pin is_hierarchical] } {
      lappend found $pin
    }
  }
  $iterator finish
  return $found
}

# The pins of the clock network before a clock pin: nets and combinational arcs are followed
# backwards to the clock's source (the fanin search of the session stops at clock pins)
proc ::ring_reads::clock_network { pin } {
  set found [dict create]
  set queue [list $pin]
  while { [llength $queue] } {
    set queue [lassign $queue current]
    set name [get_full_name $current]
    if { [dict exists $found $name] } {
      continue
    }
    dict set found $name $current
    foreach vertex [$current vertices] {
      set edges [$vertex in_edge_iterator]
      while { [$edges has_next] } {
        set edge [$edges next]
        if { [$edge role] in {wire combinational} } {
          lappend queue [$edge from_pin]
        }
      }
      $edges finish
    }
  }
  return [dict values $found]
}

proc ::ring_reads::count { count noun } {
  return "$count $noun[expr { $count == 1 ? "" : "s" }]"
}

# Why an object lies on the ring read paths, or "" when it does not. Clocks are not path objects;
# they are matched by role in exception_verdict.
proc ::ring_reads::object_on_paths { type object } {
  switch -- $type {
    Pin {
      foreach pin [leaf_pins $object] {
        if { [member path_pins [get_full_name $pin]] } {
          return "pin [get_full_name $pin] on the paths"
        }
      }
    }
    Port {
      foreach pin [sta::get_port_pins_error pins [list $object]] {
        if { [member path_pins [get_full_name $pin]] } {
          return "port pin [get_full_name $pin] on the paths"
        }
      }
    }
    Net {
      foreach pin [net_pins $object] {
        if { [member path_pins [get_full_name $pin]] } {
          return "net pin [get_full_name $pin] on the paths"
        }
      }
    }
    Instance {
      if { [member path_insts [get_full_name $object]] } {
        return "cell [get_full_name $object] on the paths"
      }
    }
    LibertyCell {
      if { [member path_cells [$object name]] } {
        return "library cell [$object name] used on the paths"
      }
    }
    LibertyPort {
      if { [member path_cells [[$object cell] name]] } {
        return "library cell [[$object cell] name] used on the paths"
      }
    }
    Edge {
      if { [member path_pins [get_full_name [$object from_pin]]] && [member path_pins [get_full_name [$object to_pin]]] } {
        return "edge [$object to_string] on the paths"
      }
    }
    TimingArcSet {
      if { [member path_cells [[[$object from] cell] name]] } {
        return "arcs of [[[$object from] cell] name], used on the paths"
      }
    }
  }
  return ""
}

# Verdict on one recorded call: {touches text}
proc ::ring_reads::exception_verdict { command parsed } {
  variable launch_clocks
  variable capture_clocks
  set notes {}
  set touches 0
  if { $command eq "set_case_analysis" || $command eq "set_disable_timing" } {
    set kind [expr { $command eq "set_case_analysis" ? "case" : "disable" }]
    set objects [resolve [lindex [dict get $parsed positional] end] $kind]
    foreach entry $objects {
      lassign $entry type name object
      set why [object_on_paths $type $object]
      if { $why ne "" } {
        set touches 1
        lappend notes $why
      }
    }
    if { !$touches } {
      lappend notes "[count [llength $objects] object], none on the paths"
    }
    return [list $touches [join $notes "; "]]
  }

  # Path exceptions: a list (-from, each -through, -to) matches when one of its objects lies on
  # the paths, or, for -from and -to, when one of its clocks launches or captures the paths. An
  # object on the paths touches them; an exception whose lists all match applies to them.
  set lists {}
  if { [llength [dict get $parsed from]] } {
    lappend lists [list -from [dict get $parsed from]]
  }
  foreach through [dict get $parsed throughs] {
    lappend lists [list -through $through]
  }
  if { [llength [dict get $parsed to]] } {
    lappend lists [list -to [dict get $parsed to]]
  }
  set all_match 1
  foreach entry $lists {
    lassign $entry option list
    set matched {}
    set count 0
    foreach resolved [resolve $list path] {
      lassign $resolved type name object
      incr count
      if { $type eq "Clock" } {
        if { $option eq "-from" && [member launch_clocks $name] } {
          lappend matched "clock $name launches them"
        } elseif { $option eq "-to" && [member capture_clocks $name] } {
          lappend matched "clock $name captures them"
        }
        continue
      }
      set why [object_on_paths $type $object]
      if { $why ne "" } {
        set touches 1
        lappend matched $why
      }
    }
    if { [llength $matched] } {
      lappend notes "$option: [join [lsort -unique $matched] {, }]"
    } else {
      set all_match 0
      lappend notes "$option: [count $count object], none on the paths"
    }
  }
  if { $all_match } {
    set touches 1
    lappend notes "applies to the paths"
  }
  return [list $touches [join $notes "; "]]
}

# Short form of a recorded call, objects by name
proc ::ring_reads::call_text { command words } {
  set text $command
  foreach word $words {
    set names {}
    set objects 1
    foreach element $word {
      if { [sta::is_object $element] } {
        set type [sta::object_type $element]
        if { $type in {Clock Instance Pin Port Net} } {
          lappend names [get_full_name $element]
        } else {
          lappend names $type
        }
      } else {
        set objects 0
      }
    }
    if { $objects && [llength $names] } {
      if { [llength $names] > 3 } {
        set names [concat [lrange $names 0 2] "... ([llength $names])"]
      }
      append text " {[join $names { }]}"
    } else {
      append text " $word"
    }
  }
  return $text
}

# Checks the exception commands of one SDC file, read into the session just before
proc ::ring_reads::check_sdc { file mode calls } {
  set file [file normalize $file]
  set written [scan_sdc $file]
  out "$mode mode: [file tail $file], [llength $written] exception commands"
  set used {}
  foreach entry $written {
    lassign $entry line command
    set indices [lsearch -all -exact -index 1 $calls $line]
    set matches {}
    foreach index $indices {
      lassign [lindex $calls $index] call_file call_line call_command
      if { $call_file eq $file && $call_command eq $command } {
        lappend matches $index
      }
    }
    if { [llength $matches] != 1 } {
      fail "[file tail $file] line $line: $command written, [llength $matches] calls recorded"
      continue
    }
    lappend used [lindex $matches 0]
  }
  set index -1
  foreach call $calls {
    incr index
    lassign $call call_file line command words
    if { $call_file eq $file && $index ni $used } {
      fail "[file tail $file] line $line: $command issued but not written there as a command"
    }
    set where [expr { $call_file eq $file ? "line $line" : "[file tail $call_file] (read at line $line)" }]
    if { [catch { set parsed [parse_call $command $words] } message] } {
      fail "[file tail $file] $where: $command cannot be evaluated: $message"
      out [format "  %-9s %s" $where "CANNOT BE EVALUATED: $message: [call_text $command $words]"]
      continue
    }
    if { [catch { lassign [exception_verdict $command $parsed] touches notes } message] } {
      fail "[file tail $file] $where: $command cannot be evaluated: $message"
      out [format "  %-9s %s" $where "CANNOT BE EVALUATED: $message: [call_text $command $words]"]
      continue
    }
    out [format "  %-9s %s" $where [call_text $command $words]]
    out [format "  %-9s -> %s: %s" "" [expr { $touches ? "TOUCHES the ring read paths" : "clear" }] $notes]
    if { $touches } {
      fail "[file tail $file] $where: [call_text $command $words] touches the ring read paths: $notes"
    }
  }
}

# Constants on the paths: any path pin with a constant fails; constants on the other inputs of
# the cells on the paths are listed by library pin and value.
proc ::ring_reads::check_constants { mode } {
  variable path_pins
  variable path_insts
  set constant {}
  foreach name [array names path_pins] {
    set value [sta::pin_sim_logic_value $path_pins($name)]
    if { $value ne "X" } {
      lappend constant "$name=$value"
    }
  }
  if { [llength $constant] } {
    fail "$mode mode: [llength $constant] pins of the ring read paths hold a constant: [lrange [lsort $constant] 0 9]"
    out "  constants on pins of the paths: [llength $constant] (FAIL): [lrange [lsort $constant] 0 9]"
  } else {
    out "  constants on pins of the paths: none of [array size path_pins] pins"
  }
  set side [dict create]
  foreach name [array names path_insts] {
    set iterator [$path_insts($name) pin_iterator]
    while { [$iterator has_next] } {
      set pin [$iterator next]
      if { [get_property $pin direction] ne "input" || [member path_pins [get_full_name $pin]] } {
        continue
      }
      set value [sta::pin_sim_logic_value $pin]
      if { $value ne "X" } {
        dict incr side "[[$path_insts($name) cell] name]/[[$pin liberty_port] name]=$value"
      }
    }
    $iterator finish
  }
  if { [dict size $side] } {
    set listed {}
    dict for {key count} $side {
      lappend listed "$key on $count"
    }
    out "  constants on other inputs of the cells of the paths (not on the paths): [join [lsort $listed] {, }]"
  } else {
    out "  constants on other inputs of the cells of the paths: none"
  }
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

if { ![info exists ::env(FLOW_SHIFT_SDC)] } {
  error "report_ring_reads: FLOW_SHIFT_SDC is not set"
}
set ::ring_reads::start [clock seconds]
flow_open $::ring_reads::corners
set ::clock_tree_built 1
::ring_reads::record_exceptions
set ::ring_reads::calls {}
read_sdc $::env(FLOW_SDC)
set functional_calls $::ring_reads::calls
set_propagated_clock [all_clocks]
::ring_reads::progress "database and functional SDC read"
set parasitics [report_parasitics $::ring_reads::corners]
::ring_reads::progress "parasitics $parasitics"

# Banks: the instances of the ring master; read outputs: their output pins; clock pin: the pin
# that launches the outputs
set banks {}
foreach inst [flow_macro_insts] {
  if { [[$inst getMaster] getName] eq $::ring_reads::master } {
    lappend banks [$inst getName]
  }
}
set banks [lsort $banks]
if { [llength $banks] != $::ring_reads::banks_expected } {
  ::ring_reads::fail "[llength $banks] instances of $::ring_reads::master found, $::ring_reads::banks_expected expected: $banks"
}

array set ::ring_reads::path_pins {}
array set ::ring_reads::path_insts {}
array set ::ring_reads::path_cells {}
array set ::ring_reads::launch_clocks {}
array set ::ring_reads::capture_clocks {}
set bank_data [dict create]
foreach bank $banks {
  set inst [sta::find_instance $bank]
  set outputs {}
  set clock_pins {}
  set iterator [$inst pin_iterator]
  while { [$iterator has_next] } {
    set pin [$iterator next]
    if { [get_property $pin direction] ne "output" || [$pin is_pwr_gnd] } {
      continue
    }
    lappend outputs $pin
    foreach vertex [$pin vertices] {
      set edges [$vertex in_edge_iterator]
      while { [$edges has_next] } {
        set edge [$edges next]
        if { [$edge role] eq "Reg Clk to Q" } {
          dict set clock_pins [get_full_name [$edge from_pin]] [$edge from_pin]
        }
      }
      $edges finish
    }
  }
  $iterator finish
  if { ![llength $outputs] || [dict size $clock_pins] != 1 } {
    ::ring_reads::fail "$bank: [llength $outputs] output pins, clock pins [dict keys $clock_pins]; one clock pin expected"
    continue
  }
  set clock_pin [lindex [dict values $clock_pins] 0]
  set ::ring_reads::path_insts($bank) $inst
  set ::ring_reads::path_cells([[$inst cell] name]) 1

  # The launch clock network: the clock pin and every pin before it on the clock
  foreach pin [::ring_reads::clock_network $clock_pin] {
    set ::ring_reads::path_pins([get_full_name $pin]) $pin
    if { ![$pin is_top_level_port] } {
      set cell_inst [$pin instance]
      set ::ring_reads::path_insts([get_full_name $cell_inst]) $cell_inst
      set ::ring_reads::path_cells([[$cell_inst cell] name]) 1
    }
  }

  # Structural paths, through disabled arcs and constants: every pin after the outputs up to the
  # first register, and the endpoints
  set cone [sta::find_fanout_pins $outputs 1 0 0 0 1 1]
  set ends [sta::find_fanout_pins $outputs 1 1 0 0 1 1]
  foreach pin $cone {
    set ::ring_reads::path_pins([get_full_name $pin]) $pin
    set cell_inst [$pin instance]
    set ::ring_reads::path_insts([get_full_name $cell_inst]) $cell_inst
    set ::ring_reads::path_cells([[$cell_inst cell] name]) 1
  }
  set end_names {}
  foreach pin $ends {
    lappend end_names [get_full_name $pin]
  }
  # Read outputs that reach no endpoint
  set unreached 0
  foreach pin $outputs {
    if { ![llength [sta::find_fanout_pins [list $pin] 1 1 0 0 1 1]] } {
      incr unreached
    }
  }
  if { $unreached } {
    ::ring_reads::fail "$bank: $unreached read outputs reach no register"
  }
  dict set bank_data $bank [dict create clock_pin $clock_pin outputs $outputs ends [lsort -unique $end_names] \
    cone [llength $cone]]
}

# Endpoints have to be register data pins
set register_data {}
foreach pin [all_registers -edge_triggered -data_pins] {
  dict set register_data [get_full_name $pin] 1
}

# Timing: for each bank and corner, the worst path to each endpoint
set timing [dict create]
dict for {bank data} $bank_data {
  foreach end [dict get $data ends] {
    if { ![dict exists $register_data $end] } {
      ::ring_reads::fail "$bank: endpoint $end is not the data pin of a flip-flop"
    }
  }
  foreach corner $::ring_reads::corners {
    set found [dict create]
    foreach path_end [find_timing_paths -from [dict get $data clock_pin] -through [dict get $data outputs] \
        -path_delay max -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack] {
      set end [get_full_name [$path_end pin]]
      dict set found $end [dict create slack [$path_end slack] arrival [$path_end data_arrival_time] \
        required [$path_end data_required_time] is_check [$path_end is_check] \
        is_path_delay [$path_end is_path_delay] role [$path_end check_role] \
        launch [get_name [get_property $path_end startpoint_clock]] \
        capture [get_name [get_property $path_end endpoint_clock]]]
    }
    dict set timing $bank $corner $found
    if { ![dict size $found] } {
      ::ring_reads::fail "$bank: no path at $corner"
      continue
    }
    set missing {}
    foreach end [dict get $data ends] {
      if { ![dict exists $found $end] } {
        lappend missing $end
      }
    }
    if { [llength $missing] } {
      ::ring_reads::fail "$bank: [llength $missing] endpoints not timed at $corner: [lrange $missing 0 4]"
    }
    dict for {end path} $found {
      if { $end ni [dict get $data ends] } {
        ::ring_reads::fail "$bank: timed endpoint $end at $corner is not on the structural paths"
      }
      # A finite slack is below a microsecond; an unconstrained path reports about 1e30 s.
      if { ![dict get $path is_check] || [dict get $path is_path_delay] || [dict get $path role] ne "setup" \
          || abs([dict get $path slack]) > 1e-6 } {
        ::ring_reads::fail "$bank: the path to $end at $corner is not a timed register setup check\
          (check [dict get $path is_check], path delay [dict get $path is_path_delay],\
          role [dict get $path role], slack [dict get $path slack] s)"
      }
      set ::ring_reads::launch_clocks([dict get $path launch]) 1
      set ::ring_reads::capture_clocks([dict get $path capture]) 1
    }
  }
}

::ring_reads::progress "timing of [dict size $bank_data] banks"

# Worst path of each bank at SS, in full
set detail_file [file join $::env(TMPDIR) ring_reads_[pid].txt]
sta::redirect_file_begin $detail_file
dict for {bank data} $bank_data {
  report_checks -from [dict get $data clock_pin] -through [dict get $data outputs] -path_delay max \
    -corner SS -fields {fanout cap slew} -digits 1
}
sta::redirect_file_end
set stream [open $detail_file]
set detail [read $stream]
close $stream
file delete $detail_file

# B. Session state of the paths in the functional mode
set session {}
# Capture edge: with clock reconvergence pessimism removal off, required - capture clock latency +
# setup time is the capture edge less the setup uncertainty, the same on every path; one period
# after the launch at 0 it lies in (0, period]. A multicycle path moves it by whole periods.
set period [expr { [get_property [get_clocks clk] period] * 1e-12 }]
sta::set_crpr_enabled 0
set edge_values {}
dict for {bank data} $bank_data {
  foreach path_end [find_timing_paths -from [dict get $data clock_pin] -through [dict get $data outputs] \
      -path_delay max -corner SS -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend edge_values [expr { [$path_end data_required_time] - [$path_end target_clk_delay] + [$path_end margin] }]
  }
}
sta::set_crpr_enabled 1
set edge_values [lsort -real $edge_values]
if { ![llength $edge_values] } {
  ::ring_reads::fail "no path for the capture edge check"
} else {
  set low [lindex $edge_values 0]
  set high [lindex $edge_values end]
  set one_cycle [expr { $low > 0 && $high <= $period && $high - $low < 1e-15 }]
  lappend session "capture edge: required - capture clock latency + setup time, CRPR off, at SS on\
 [llength $edge_values] paths: [::ring_reads::ps $low] to [::ring_reads::ps $high] ps, clk period\
 [::ring_reads::ps $period] ps (edge one period after launch, less [::ring_reads::ps [expr { $period - $high }]] ps\
 setup uncertainty): [expr { $one_cycle ? "one cycle" : "FAIL" }]"
  if { !$one_cycle } {
    ::ring_reads::fail "capture edge of the ring read paths not one clk period after launch:\
      [::ring_reads::ps $low] to [::ring_reads::ps $high] ps against a period of [::ring_reads::ps $period] ps"
  }
}

# Every timing edge of the structural paths: the clock-to-output arcs, nets and cell arcs between
# path pins, and the setup and hold checks at the endpoints
set edge_count 0
set check_count 0
set disabled {}
set conditional {}
foreach name [array names ::ring_reads::path_pins] {
  set pin $::ring_reads::path_pins($name)
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while { [$edges has_next] } {
      set edge [$edges next]
      set from [get_full_name [$edge from_pin]]
      set role [$edge role]
      set is_check [expr { $role in {setup hold} }]
      if { !$is_check && ![::ring_reads::member path_pins $from] } {
        continue
      }
      set reasons {}
      if { [$edge is_disabled_constraint] } { lappend reasons set_disable_timing }
      if { [$edge is_disabled_loop] } { lappend reasons loop }
      if { [$edge is_disabled_cond_default] } { lappend reasons "default arc" }
      if { [$edge is_disabled_constant] || [$edge sim_timing_sense] eq "none" } { lappend reasons constant }
      if { $is_check } {
        incr check_count
        # A check whose when-condition is false under the mode's constants is left for the
        # conditions that hold; a check disabled otherwise fails.
        if { $reasons eq "constant" && [$edge cond] ne "" } {
          lappend conditional "[$edge cond]"
          continue
        }
      } else {
        incr edge_count
      }
      if { [llength $reasons] } {
        lappend disabled "[$edge to_string] ([join $reasons {, }])"
      }
    }
    $edges finish
  }
}
lappend session "timing edges of the paths: $edge_count arcs and nets, $check_count setup and hold checks at\
 the endpoints; disabled: [llength $disabled]"
if { [llength $conditional] } {
  lappend session "conditional checks off under the functional constants: [llength $conditional]\
 ([join [lsort -unique $conditional] {, }])"
}
if { [llength $disabled] } {
  ::ring_reads::fail "[llength $disabled] timing edges of the ring read paths are disabled: [lrange $disabled 0 4]"
}

::ring_reads::progress "session state of the paths"

# A. Exceptions of the functional SDC, in the functional session
::ring_reads::out "Exceptions of the two SDC files (method A)"
::ring_reads::check_sdc $::env(FLOW_SDC) functional $functional_calls
::ring_reads::check_constants functional

# Shift mode: the functional constants and disabled arcs are removed so that the constants seen
# are the shift SDC's own; its exceptions are recorded as it is read on top.
foreach call $functional_calls {
  lassign $call file line command words
  if { $command eq "set_case_analysis" } {
    unset_case_analysis [lindex $words end]
  } elseif { $command eq "set_disable_timing" } {
    unset_disable_timing {*}$words
  }
}
set ::ring_reads::calls {}
read_sdc $::env(FLOW_SHIFT_SDC)
::ring_reads::out
::ring_reads::check_sdc $::env(FLOW_SHIFT_SDC) shift $::ring_reads::calls
::ring_reads::check_constants shift
::ring_reads::progress "exceptions of both SDC files"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set exception_lines $::ring_reads::lines
set ::ring_reads::lines {}
::ring_reads::out "database [file tail $::env(FLOW_IN)], parasitics $parasitics"
::ring_reads::out "Ring read paths: from the clock pin of each $::ring_reads::master bank through its read-data\
 outputs to the first register; setup, ps. Worst path per bank: slack, arrival, required, endpoint;\
 endpoints: registers reached."
::ring_reads::out
::ring_reads::out [format "%-26s %7s %9s %6s %8s %8s %8s  %s" bank outputs endpoints corner slack arrival required "worst endpoint"]
set worst {}
foreach bank $banks {
  if { ![dict exists $timing $bank] } {
    ::ring_reads::out [format "%-26s %s" $bank "no paths"]
    continue
  }
  set data [dict get $bank_data $bank]
  set first 1
  foreach corner $::ring_reads::corners {
    set found [dict get $timing $bank $corner]
    if { ![dict size $found] } {
      ::ring_reads::out [format "%-26s %7s %9s %6s %s" $bank "" "" $corner "no paths"]
      continue
    }
    set low ""
    dict for {end path} $found {
      if { $low eq "" || [dict get $path slack] < [dict get $found $low slack] } {
        set low $end
      }
    }
    set path [dict get $found $low]
    ::ring_reads::out [format "%-26s %7s %9s %6s %8s %8s %8s  %s" \
      [expr { $first ? $bank : "" }] [expr { $first ? [llength [dict get $data outputs]] : "" }] \
      [dict size $found] $corner [::ring_reads::ps [dict get $path slack]] \
      [::ring_reads::ps [dict get $path arrival]] [::ring_reads::ps [dict get $path required]] $low]
    set first 0
    if { $corner eq "SS" && ($worst eq "" || [dict get $path slack] < [lindex $worst 1]) } {
      set worst [list $bank [dict get $path slack] $low]
    }
  }
}
if { $worst ne "" } {
  ::ring_reads::out
  ::ring_reads::out "worst at SS: [::ring_reads::ps [lindex $worst 1]] ps, [lindex $worst 0] -> [lindex $worst 2]"
}
::ring_reads::out "launch clocks: [lsort [array names ::ring_reads::launch_clocks]];\
 capture clocks: [lsort [array names ::ring_reads::capture_clocks]]"
::ring_reads::out "pins on the paths: [array size ::ring_reads::path_pins] (launch clock network up to the banks' clock\
 pins, read outputs, cells up to the register data pins)"
::ring_reads::out
::ring_reads::out "Method. A path exception (set_false_path, set_multicycle_path, set_max_delay, set_min_delay)"
::ring_reads::out "applies to a path only when its -from names the path's startpoint, cell or launch clock, each"
::ring_reads::out "-through names a pin, net or cell of the path, and its -to names the endpoint, cell or capture"
::ring_reads::out "clock. Each call of both SDC files is recorded as read_sdc evaluates it, its objects resolved"
::ring_reads::out "in the session, and matched to its line in the file; every object is intersected with all"
::ring_reads::out "structural ring read paths (the launch clock network from the clock's source to the banks'"
::ring_reads::out "clock pins, and every pin in the fanout of the read outputs up to the first register, both"
::ring_reads::out "found through disabled arcs and constants), clocks by role. An object on the paths, or an"
::ring_reads::out "exception whose lists all match, fails the check."
::ring_reads::out "set_disable_timing and set_case_analysis act through the graph: their objects are intersected"
::ring_reads::out "the same way, the constants of each mode are looked up on every pin of the paths, and in the"
::ring_reads::out "functional session every arc, net and setup check of the paths is checked for being disabled."
::ring_reads::out "The session check also times every structural endpoint from each bank as a setup check"
::ring_reads::out "(not a path delay) whose capture edge is the next clk edge. An SDC line that mentions an"
::ring_reads::out "exception command other than as a command of its own fails, since its calls cannot be"
::ring_reads::out "matched to the file. This covers every way these six commands can change a ring read path:"
::ring_reads::out "a path exception has to apply to it, and set_disable_timing and set_case_analysis have to"
::ring_reads::out "disable one of its arcs or hold one of its pins or its clock constant."
::ring_reads::out
foreach line $exception_lines {
  ::ring_reads::out $line
}
::ring_reads::out
::ring_reads::out "Session state of the paths in the functional mode (method B)"
foreach line $session {
  ::ring_reads::out "  $line"
}
::ring_reads::out
if { [llength $::ring_reads::failures] } {
  ::ring_reads::out "ring read paths: FAIL, [llength $::ring_reads::failures] findings"
  foreach failure $::ring_reads::failures {
    ::ring_reads::out "  $failure"
  }
} else {
  ::ring_reads::out "ring read paths: PASS, [llength $banks] banks timed at [join $::ring_reads::corners {, }], no exception touches them"
}
::ring_reads::out
::ring_reads::out "Worst path of each bank at SS"
::ring_reads::out $detail

set out $::env(REPORT_OUT)
set written [expr { [llength $::ring_reads::failures] ? "$out.failed" : $out }]
file delete -force $out $out.failed
set stream [open $written w]
puts $stream [join $::ring_reads::lines \n]
close $stream
if { [llength $::ring_reads::failures] } {
  puts "report_ring_reads: FAIL, report in $written"
  foreach failure $::ring_reads::failures {
    puts "  $failure"
  }
  exit 1
}
