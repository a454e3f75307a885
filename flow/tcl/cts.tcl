# Clock tree: the tree builder's tree below a buffered trunk from the southwest clock pin,
# its upper levels rebuilt with fewer and longer stages, then balanced at the slow corner
source $::env(FLOW_TCL)/common.tcl
flow_open

set block [ord::get_db_block]

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# New buffer at a location in um, between two nets
proc place_buffer { master name x y input output } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc new_clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc is_falling_flop { inst } {
  return [regexp {^(SDFL|DFFL)} [[$inst getMaster] getName]]
}

proc is_flop { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Unit gates are the clock gates instantiated in the top module, one per unit (walker, QK array,
# softmax, PV array, normalizer). Every other gate is a local gate of one register group, on
# the free clock.
proc is_unit_gate { inst } {
  return [expr { [is_gate $inst] && [regexp {^[^/]+/[^/]+$} [$inst getName]] }]
}

proc clock_input { inst } {
  return [$inst findITerm [expr { [is_gate $inst] ? "CLK" : "A" }]]
}

proc clock_output { inst } {
  return [$inst findITerm [expr { [is_gate $inst] ? "GCLK" : "Y" }]]
}

# The first clock gate met going up from a net to the clock port, or ""
proc gate_above { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [is_gate $inst] } {
      return $inst
    }
    set net [[clock_input $inst] getNet]
    if { $net eq "NULL" } {
      return ""
    }
  }
  error "cts: no clock port within 64 levels above [$net getName]"
}

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well before the flops
# around them; they leave the clock net now and join the leaf net of their own input registers.
set macro_clock_nets [dict create]
foreach inst [flow_macro_insts] {
  set iterm [$inst findITerm clk]
  dict set macro_clock_nets [$inst getName] [$iterm getNet]
  $iterm disconnect
}

repair_clock_inverters

# Tree
# The builder's leaf clusters (up to 30 sinks within 80 um) and its split into a free tree
# and one tree behind each clock gate are kept. Its levels above the leaf buffers, and the
# wire from the pin to its roots, are replaced below.
set buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $buffers \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 80

# Each macro joins the free clock net that reaches most of the flops in its wrapper. The
# wrapper's address and write-data registers sit behind clock gates, and a macro clocked from
# there would miss every edge with its gate closed: only flops that no gate drives vote (the
# chip-enable and write-enable registers).
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set halo [[odb::dbDoubleProperty_find $block flow_halo] getValue]
foreach inst [flow_macro_insts] {
  set wrapper [file dirname [$inst getName]]
  set votes [dict create]
  foreach flop [$block getInsts] {
    if { [string first $wrapper/ [$flop getName]] != 0 || ![is_flop $flop] } {
      continue
    }
    set net [[$flop findITerm CLK] getNet]
    if { $net ne "NULL" && [gate_above $net] eq "" } {
      dict incr votes [$net getName]
    }
  }
  if { [dict size $votes] == 0 } {
    # No registers in the wrapper: back on the net it had.
    [$inst findITerm clk] connect [dict get $macro_clock_nets [$inst getName]]
    continue
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  # A macro's clock pin loads 25 fF, as much as 40 flops. On its registers' leaf it made that
  # leaf the slowest of the tree and its flops' clock slew the worst (71.6 ps at TT in run
  # release_2, against 60). The macro gets a leaf buffer of its own beside its clock pin,
  # driven from the same net as its registers' leaf buffer, so both see one arrival.
  set leaf_driver [[net_driver [$block findNet $leaf]] getInst]
  set leaf_input [[$leaf_driver findITerm A] getNet]
  set pin_box [[$inst findITerm clk] getBBox]
  set macro_box [$inst getBBox]
  set pin_x [ord::dbu_to_microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
  set pin_y [ord::dbu_to_microns [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
  if { abs([$pin_box xMin] - [$macro_box xMin]) < abs([$macro_box xMax] - [$pin_box xMax]) } {
    set x [expr { [ord::dbu_to_microns [$macro_box xMin]] - $halo - 2.0 }]
  } else {
    set x [expr { [ord::dbu_to_microns [$macro_box xMax]] + $halo + 1.0 }]
  }
  set name [string map {/ _} [$inst getName]]_clkbuf
  set output [new_clock_net ${name}_net]
  place_buffer $macro_clock_buffer $name $x $pin_y $leaf_input $output
  [$inst findITerm clk] connect $output
  puts "cts: [$inst getName] clk on its own buffer beside [$leaf_driver getName]"
}

# Builder's delay chains
# The builder delays a tree whose latency is short of the others' by a chain of buffers ahead
# of its root (26 of them ahead of the free tree, with the local gates on the gates' tree).
# The trunk and the balance below take that over: a root whose only load is one repeater
# gives its place to that repeater, until every root drives more than one cell.
set clock_net [[$block findBTerm clk] getNet]
set collapsed 0
set changed 1
while { $changed } {
  set changed 0
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if { ![is_repeater $inst] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set loads [lsearch -all -inline -not [$output getITerms] [$inst findITerm Y]]
    if { [llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]] } {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    [lindex $loads 0] connect $clock_net
    incr collapsed
    set changed 1
    break
  }
}
puts "cts: $collapsed buffers of delay chains ahead of the roots removed"

# Trunk
# The tree's roots sit at the centre of the logic. The trunk runs from the pin east along
# the south strip at the pin's height, then north to the roots; the northward leg moves off
# any macro it would cross, to the side nearer the roots.
set clock_net [[$block findBTerm clk] getNet]
set roots {}
foreach iterm [$clock_net getITerms] {
  lappend roots [$iterm getInst]
}
set sum_x 0.0
set sum_y 0.0
foreach inst $roots {
  lassign [inst_center $inst] x y
  set sum_x [expr { $sum_x + $x }]
  set sum_y [expr { $sum_y + $y }]
}
set tap_x [expr { $sum_x / [llength $roots] }]
set tap_y [expr { $sum_y / [llength $roots] }]

set pin_box [[$block findBTerm clk] getBBox]
set pin_x [ord::dbu_to_microns [$pin_box xMax]]
set pin_y [ord::dbu_to_microns [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
set core [$block getCoreArea]
set trunk_y [expr { max($pin_y, [ord::dbu_to_microns [$core yMin]] + 1.0) }]
set leg_x $tap_x
foreach inst [flow_macro_insts] {
  set box [$inst getBBox]
  set x0 [expr { [ord::dbu_to_microns [$box xMin]] - $halo - 2.0 }]
  set x1 [expr { [ord::dbu_to_microns [$box xMax]] + $halo + 2.0 }]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if { $leg_x > $x0 && $leg_x < $x1 && $y0 < $tap_y && $y1 > $trunk_y } {
    set leg_x [expr { $tap_x - $x0 < $x1 - $tap_x ? $x0 : $x1 }]
  }
}
set east_length [expr { $leg_x - $pin_x }]
set north_length [expr { $tap_y - $trunk_y }]
set trunk_length [expr { $east_length + $north_length + abs($tap_x - $leg_x) }]

# Repeaters
# BUFx24 at SS has about 25 ps of its own delay; with the M5 estimate (19 ohm and 0.17 fF a
# um) a stage costs least per um at about 100 um. The stage count is the one nearest to that
# spacing: rounded up, a trunk of 220 um took three repeaters where 211 um took two, and on
# the global routes of run gated_trial_1 the roots were clocked 22 ps later than release
# 1.0's (100.5 against 78.4 ps at SS). The first repeater sits at the pin; the last stage's
# wire ends at the roots.
set trunk_buffer BUFx24_ASAP7_75t_SL
set repeater_spacing 110.0
set stages [expr { max(1, int(round($trunk_length / $repeater_spacing))) }]
set step [expr { $trunk_length / $stages }]
foreach inst $roots {
  [$inst findITerm A] disconnect
}
set trunk_nets [list $clock_net]
for { set stage 0 } { $stage < $stages } { incr stage } {
  set distance [expr { $stage == 0 ? 1.0 : $stage * $step }]
  if { $distance <= $east_length } {
    set x [expr { $pin_x + $distance }]
    set y $trunk_y
  } else {
    set x $leg_x
    set y [expr { min($tap_y, $trunk_y + $distance - $east_length) }]
  }
  set net [new_clock_net clk_trunk_$stage]
  place_buffer $trunk_buffer clk_trunk_buffer_$stage $x $y [lindex $trunk_nets end] $net
  lappend trunk_nets $net
}
set tap_net [lindex $trunk_nets end]
foreach inst $roots {
  [$inst findITerm A] connect $tap_net
}
puts [format "cts: trunk %.0f um east and %.0f um north, %d repeaters, to %d roots at (%.1f, %.1f)" \
  $east_length $north_length $stages [llength $roots] $tap_x $tap_y]

# A root whose only load is the next root buffer is one stage too many: the next one takes
# the tap.
foreach inst $roots {
  set output [[$inst findITerm Y] getNet]
  set loads [lsearch -all -inline -not [$output getITerms] [$inst findITerm Y]]
  if { [llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]] } {
    continue
  }
  set next [lindex $loads 0]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $next connect $tap_net
  lset roots [lsearch -exact $roots $inst] [$next getInst]
  puts "cts: root [[$next getInst] getName] on the tap"
}

# Trunk wires: five times the minimum width, double spacing
# The kit allows only the widths of each layer's width table (M4 and M5 0.024, 0.12, ...; M6
# and M7 0.032, 0.16, ...), and its deck marks an even multiple of the minimum (M4.W.3 to
# M7.W.3): the double width of run release_5 left such markers at a trunk wire's end. With the
# minimum width the trunk's two 105 um stages put the latest sink at 386.3 ps on the global
# routes of run release_6, 33 ps later than release_5's double width, so the trunk takes the
# next width of the table. The 1 um from the pin to the first repeater keeps the default rule.
# Spacing: each layer's spacing table asks 0.072 um beside a wire wider than the minimum
# (M4 and M5 above 0.025 um, M6 and M7 above 0.033 um), and the rule states that figure. With
# twice the minimum spacing in the rule (0.048 um on M5), the router left a signal wire within
# 0.072 um of the trunk's 0.12 um M5 wire in run release_6, and sign-off's run of the router's
# checker marked it (M5 Metal Spacing at 124.068 97.475 um).
create_ndr -name clock_trunk -spacing {M4:M7 0.072} -width {M4:M5 0.12 M6:M7 0.16}
foreach net [lrange $trunk_nets 1 end] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Upper levels
# The builder's H-tree spends a buffer level on every halving of a region, and its last
# level drives up to 15 leaf buffers across a wide region. Below each tree's root buffer the
# levels between it and the leaf buffers are replaced: the leaf buffers are cut by repeated
# halving into at most four parts, each driven by a BUFx24 at the part's centre, and the
# parts alike, until a part holds at most 16 leaf buffers, so two levels take 256 leaf items.
# A star of eight parts across the die was 150 ps to its far end, and five parts of at most 14
# (run gated_trial_5) clocked the lowest spines 5 ps later than four parts of 16.
set spine_buffer BUFx24_ASAP7_75t_SL
set leaves_per_spine 16
set spine_fanout 4

proc drives_sink { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && ([is_flop [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock]) } {
      return 1
    }
  }
  return 0
}

# Leaf buffers (driving a sink) and the levels above them, below a net
proc collect_levels { net } {
  upvar 1 leaves leaves
  upvar 1 levels levels
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" } {
      # The builder's dummy load
      lappend levels $inst
      continue
    }
    if { ![is_repeater $inst] } {
      error "cts: [$inst getName] ([[$inst getMaster] getName]) inside the tree"
    }
    if { [drives_sink $output] } {
      lappend leaves [list $inst {*}[inst_center $inst]]
    } else {
      lappend levels $inst
      collect_levels $output
    }
  }
}

# Items {inst x y} cut into parts by repeated halving across the longer side
proc split_items { items parts } {
  if { $parts <= 1 } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -real -index [expr { $wide ? 1 : 2 }] $items]
  set first [expr { $parts / 2 }]
  set cut [expr { int(round(double([llength $sorted]) * $first / $parts)) }]
  return [concat [split_items [lrange $sorted 0 [expr { $cut - 1 }]] $first] \
    [split_items [lrange $sorted $cut end] [expr { $parts - $first }]]]
}

# A buffer that drives leaf buffers sits at their centre. One that drives further buffers
# sits halfway between that centre and the point of its part's box nearest to the driver
# above, so that no path doubles back.
proc build_levels { net items from_x from_y } {
  if { [llength $items] <= $::leaves_per_spine } {
    foreach item $items {
      [clock_input [lindex $item 0]] connect $net
    }
    return
  }
  set parts [expr { min($::spine_fanout, int(ceil(double([llength $items]) / $::leaves_per_spine))) }]
  foreach part [split_items $items $parts] {
    set xs [lmap item $part { lindex $item 1 }]
    set ys [lmap item $part { lindex $item 2 }]
    set x [expr { [tcl::mathop::+ {*}$xs] / [llength $part] }]
    set y [expr { [tcl::mathop::+ {*}$ys] / [llength $part] }]
    if { [llength $part] > $::leaves_per_spine } {
      set near_x [expr { max([tcl::mathfunc::min {*}$xs], min([tcl::mathfunc::max {*}$xs], $from_x)) }]
      set near_y [expr { max([tcl::mathfunc::min {*}$ys], min([tcl::mathfunc::max {*}$ys], $from_y)) }]
      set x [expr { ($x + $near_x) / 2.0 }]
      set y [expr { ($y + $near_y) / 2.0 }]
    }
    set name clk_spine_[incr ::spine_count]
    set output [new_clock_net ${name}_net]
    place_buffer $::spine_buffer $name $x $y $net $output
    build_levels $output $part $x $y
  }
}

# Trees that feed unit gates
proc has_gate { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_unit_gate $inst] } {
      return 1
    }
    if { [is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL" && [has_gate [[$inst findITerm Y] getNet]] } {
      return 1
    }
  }
  return 0
}

# Clock gates
# The builder feeds the gates through a top tree of its own (run release_4: its root at the
# centre drove five gates across the die through 300 um of wire, 35 to 38 ps to each gate,
# then the gate and the gated tree's root buffer). The gates now sit beside that root at the
# tap and take its output directly, and each gate drives one wire to its tree's root buffer,
# which moves to the centre of its leaf buffers. That wire is the gate's whole load, so the
# gate is the kit's strongest (ICGx8DC, SLVT). The top tree's levels go.

proc reaches_sink { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [is_flop $inst] || [$master isBlock] || [string match ICG* [$master getName]] } {
      return 1
    }
    set output [$inst findITerm Y]
    if { $output ne "NULL" && [$output getNet] ne "NULL" && [reaches_sink [$output getNet]] } {
      return 1
    }
  }
  return 0
}

# A buffer and every cell below it, dummy loads included; returns the count
proc remove_tree { inst } {
  set output [$inst findITerm Y]
  set net [expr { $output eq "NULL" ? "NULL" : [$output getNet] }]
  odb::dbInst_destroy $inst
  if { $net eq "NULL" } {
    return 1
  }
  set count 1
  foreach iterm [$net getITerms] {
    incr count [remove_tree [$iterm getInst]]
  }
  odb::dbNet_destroy $net
  return $count
}

# Local gates
# A local gate drives at most 32 registers (the RTL gates wide registers in slices), so it
# takes the place of one leaf buffer of the free tree: it leaves the builder's tree of gates,
# drives its registers directly from the centre of them, and joins the free tree's leaf
# buffers when that tree's levels are rebuilt below. Its registers then see as many cells
# below the tap as the free registers do.
set leaf_cluster 30
set local_gate_limit 40

# Buffers and register clock pins below a net
proc gate_tree { net } {
  upvar 1 buffers buffers
  upvar 1 sinks sinks
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_flop $inst] } {
      lappend sinks $iterm
    } elseif { [is_repeater $inst] } {
      lappend buffers $inst
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        gate_tree $output
      }
    } elseif { [string match clkload* [$inst getName]] } {
      # The builder's dummy loads go with its levels.
      lappend buffers $inst
    } else {
      error "cts: [$inst getName] ([[$inst getMaster] getName]) below a local clock gate"
    }
  }
}

# The local gates hang on the free tree's lowest spines beside its leaf buffers. The kit's DC
# gates load the clock with 5.9 fF, the plain ones with 2.2 fF, as a leaf buffer does (BUFx16f
# 2.3 fF): with DC gates the lowest spine nets of run gated_trial_1 carried 69 to 107 fF
# against 45 to 72 fF on release 1.0, and their leaves' inputs came 14 ps later on average at
# global route. The plain ICGx5 and ICGx4 brought them back 14 ps and left the gated
# registers' own arrivals as they were.
#
# An ICGx5 drives 32 registers within 17 um (about 20 fF) with a clock slew of 50 to 57 ps at
# SS on the global routes of run gated_trial_2; result port slices spread over 34 to 57 um (32
# to 34 fF) had 87 to 101 ps, and a slice of the K ring's fill write register spread over 118 um
# (45 fF) 139 ps. On the placement, 118 of the 151 groups lie within 30 um and 7 spread over
# more than 80 um. A group spread over more than 30 um gets the ICGx8DC, and one over more than
# 80 um is cut in two, until no part is. Cut at 30 um, the groups made 104 copies, and at 60 um
# 39: the free tree then had 264 leaf items, over the 256 that two spine levels take.
set gate_spread 80.0
set wide_gate_spread 30.0
proc items_spread { items } {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}
proc spread_parts { items } {
  if { [items_spread $items] <= $::gate_spread || [llength $items] < 2 } {
    return [list $items]
  }
  set parts {}
  foreach half [split_items $items 2] {
    lappend parts {*}[spread_parts $half]
  }
  return $parts
}

set local_gates {}
set gate_copies 0
set small_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set large_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set wide_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
# The gates are listed first: the block's instance list would take in the copies as they come.
set netlist_gates {}
foreach inst [$block getInsts] {
  if { [is_gate $inst] && ![is_unit_gate $inst] } {
    lappend netlist_gates $inst
  }
}
foreach gate $netlist_gates {
  [$gate findITerm CLK] disconnect
  set gated [[$gate findITerm GCLK] getNet]
  set buffers {}
  set sinks {}
  gate_tree $gated
  if { [llength $sinks] == 0 || [llength $sinks] > $local_gate_limit } {
    error "cts: local clock gate [$gate getName] drives [llength $sinks] registers"
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $buffers {
    set output [expr { [is_repeater $inst] ? [[$inst findITerm Y] getNet] : "NULL" }]
    odb::dbInst_destroy $inst
    if { $output ne "NULL" } {
      foreach iterm [$output getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $output
    }
  }
  # Registers spread wider than the gate can drive are shared out among copies of the gate,
  # with the same enables, each at the centre of its part.
  set items [lmap iterm $sinks { list $iterm {*}[inst_center [$iterm getInst]] }]
  set copy 0
  foreach part [spread_parts $items] {
    if { $copy == 0 } {
      set inst $gate
      set output $gated
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$copy]
      foreach term {ENA SE} {
        [$inst findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      set output [new_clock_net [$gated getName]_copy_$copy]
      [$inst findITerm GCLK] connect $output
      $inst setPlacementStatus PLACED
      incr gate_copies
    }
    incr copy
    foreach item $part {
      [lindex $item 0] connect $output
    }
    set xs [lmap item $part { lindex $item 1 }]
    set ys [lmap item $part { lindex $item 2 }]
    $inst setLocation [ord::microns_to_dbu [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]] \
      [ord::microns_to_dbu [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
    if { [items_spread $part] > $wide_gate_spread } {
      $inst swapMaster $wide_gate_master
    } else {
      $inst swapMaster [expr { [llength $part] > $leaf_cluster / 2 ? $large_gate_master : $small_gate_master }]
    }
    lappend local_gates [list $inst {*}[inst_center $inst]]
  }
}
puts "cts: [llength $local_gates] local clock gates at the centres of their registers, $gate_copies of them copies"

set gate_root ""
foreach inst $roots {
  if { [has_gate [[$inst findITerm Y] getNet]] } {
    set gate_root $inst
  }
}
if { $gate_root eq "" } {
  error "cts: no root on the tap feeds the clock gates"
}
set gate_net [[$gate_root findITerm Y] getNet]
$gate_root setLocation [ord::microns_to_dbu $tap_x] [ord::microns_to_dbu $tap_y]

set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set gate_row 0
foreach inst [$block getInsts] {
  if { ![is_unit_gate $inst] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $gate_net
  $inst swapMaster $gate_master
  $inst setLocation [ord::microns_to_dbu [expr { $tap_x + 3.0 }]] \
    [ord::microns_to_dbu [expr { $tap_y - 1.0 + 0.54 * $gate_row }]]
  incr gate_row

  set gated_net [[$inst findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not [$gated_net getITerms] [$inst findITerm GCLK]]
  if { [llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]] } {
    error "cts: clock gate [$inst getName] does not drive one root buffer"
  }
  set root [[lindex $loads 0] getInst]
  set leaves {}
  set levels {}
  collect_levels [[$root findITerm Y] getNet]
  set xs [lmap item $leaves { lindex $item 1 }]
  set ys [lmap item $leaves { lindex $item 2 }]
  set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  $root setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  puts [format "cts: %s beside %s, its root %s at (%.1f, %.1f), the centre of %d leaf buffers" \
    [$inst getName] [$gate_root getName] [$root getName] $x $y [llength $leaves]]
}

set removed 0
foreach iterm [$gate_net getITerms] {
  if { [$iterm isOutputSignal] || [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    continue
  }
  set output [[$iterm getInst] findITerm Y]
  if { $output eq "NULL" || [$output getNet] eq "NULL" || ![reaches_sink [$output getNet]] } {
    incr removed [remove_tree [$iterm getInst]]
  }
}
puts "cts: $removed cells of the top tree removed"

set free_root_nets {}
foreach inst $roots {
  if { ![has_gate [[$inst findITerm Y] getNet]] } {
    lappend free_root_nets [[$inst findITerm Y] getNet]
  }
}
if { [llength $free_root_nets] != 1 } {
  error "cts: [llength $free_root_nets] roots on the tap without unit gates, one expected"
}

# The builder's leaf clusters reach 80 um across. On run gated_trial_4 the latest sinks of the
# free tree were on a leaf of 22 registers spread over 86 um (338.2 ps at SS on the global
# routes, with a clock slew of 75 ps). A leaf buffer whose sinks spread over more than the
# local gates' limit is shared out among copies of it, as the gates are.
proc split_wide_leaf { item } {
  set inst [lindex $item 0]
  if { [is_gate $inst] } {
    return [list $item]
  }
  set output [[$inst findITerm Y] getNet]
  set loads [lsearch -all -inline -not [$output getITerms] [$inst findITerm Y]]
  set parts [spread_parts [lmap iterm $loads { list $iterm {*}[inst_center [$iterm getInst]] }]]
  if { [llength $parts] == 1 } {
    return [list $item]
  }
  set items {}
  set copy 0
  foreach part $parts {
    if { $copy == 0 } {
      set buffer $inst
    } else {
      set buffer [odb::dbInst_create [ord::get_db_block] [$inst getMaster] [$inst getName]_copy_$copy]
      $buffer setPlacementStatus PLACED
      set net [new_clock_net [$output getName]_copy_$copy]
      [$buffer findITerm Y] connect $net
      foreach load $part {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      incr ::leaf_copies
    }
    incr copy
    set xs [lmap load $part { lindex $load 1 }]
    set ys [lmap load $part { lindex $load 2 }]
    set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
    set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    lappend items [list $buffer $x $y]
  }
  return $items
}
set leaf_copies 0

set spine_count 0
set tree_roots {}
foreach net [$block getNets] {
  if { [string match clknet_0_* [$net getName]] } {
    lappend tree_roots $net
  }
}
foreach net $free_root_nets {
  if { [lsearch -exact $tree_roots $net] < 0 } {
    lappend tree_roots $net
  }
}
foreach net $tree_roots {
  # The top tree, which feeds the clock gates, keeps its levels; a root that drives registers
  # itself has none.
  if { [has_gate $net] || [drives_sink $net] } {
    continue
  }
  set leaves {}
  set levels {}
  collect_levels $net
  if { [lsearch -exact $free_root_nets $net] >= 0 } {
    lappend leaves {*}$local_gates
  }
  if { [llength $leaves] <= $leaves_per_spine } {
    continue
  }
  set leaves [concat {*}[lmap item $leaves { split_wide_leaf $item }]]
  foreach item $leaves {
    [clock_input [lindex $item 0]] disconnect
  }
  foreach inst $levels {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $output ne "NULL" && [llength [$output getITerms]] == 0 } {
      odb::dbNet_destroy $output
    }
  }
  set before $spine_count
  build_levels $net $leaves {*}[inst_center [[net_driver $net] getInst]]
  puts "cts: [$net getName]: [llength $leaves] leaf buffers, [llength $levels] level buffers replaced by [expr { $spine_count - $before }]"
}
puts "cts: $leaf_copies copies of wide leaf buffers"

foreach item $local_gates {
  if { [[[lindex $item 0] findITerm CLK] getNet] eq "NULL" } {
    error "cts: local clock gate [[lindex $item 0] getName] joined no net of the free tree"
  }
}

# Root and spine nets keep the default rule. With the trunk's double width on M4 to M7 they
# left Rect Only markers on M4 and M5 in the detailed route of run release_3 (a wide wire that
# ends on a via to a leaf buffer's pin is not a rectangle): 1,097 after the first pass and
# still 390 after the eighth.

global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Buffers of the top tree and the builder's delay buffers left without loads
set changed 1
while { $changed } {
  set changed 0
  foreach inst [$block getInsts] {
    if { ![is_repeater $inst] || !([string match clkbuf_* [$inst getName]] || [string match *delaybuf* [$inst getName]]) } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set changed 1
    }
  }
}
estimate_parasitics -placement

# Tree balance
# The builder's own delay buffers, which balanced its levels, went with the clock gates'
# move. Trees whose latest sink comes early get delay buffers at their input below.

# Latency of a sink's active edge at the slow corner, in ps; the fall edge is half a period late
set half_period [expr { [get_property [get_clocks clk] period] / 2.0 }]
proc sink_latency { iterm } {
  set inst [$iterm getInst]
  set edge [expr { [is_falling_flop $inst] ? "fall" : "rise" }]
  set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] end] $edge max]
  if { $path eq "NULL" } {
    error "cts: no clock arrival at [$inst getName]"
  }
  set latency [expr { [$path arrival] * 1e12 }]
  return [expr { $edge eq "fall" ? $latency - $::half_period : $latency }]
}

# Sink pins (flop and macro clock pins) below a net, through buffers and clock gates
proc tree_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [is_flop $inst] || [$master isBlock] } {
      lappend sinks $iterm
    } elseif { [regexp {^(BUF|ICG)} [$master getName]] } {
      # The tree builder's dummy loads drive nothing.
      set output [[clock_output $inst] getNet]
      if { $output ne "NULL" } {
        lappend sinks {*}[tree_sinks $output]
      }
    }
  }
  return $sinks
}

proc mean_latency { sinks } {
  # Arrivals are brought up to date by a slack query; the path lookup alone does not.
  sta::worst_slack_cmd max
  set sum 0.0
  foreach iterm $sinks {
    set sum [expr { $sum + [sink_latency $iterm] }]
  }
  return [expr { $sum / [llength $sinks] }]
}

# Tree inputs: the unit gates, and each root on the tap whose tree has no unit gate; the local
# gates are leaves of the free tree
set tree_inputs {}
foreach inst [$block getInsts] {
  if { [is_unit_gate $inst] } {
    lappend tree_inputs [$inst findITerm CLK]
  }
}
foreach inst $roots {
  if { ![has_gate [[$inst findITerm Y] getNet]] } {
    lappend tree_inputs [$inst findITerm A]
  }
}
set tree_sink_lists [dict create]
foreach input $tree_inputs {
  set inst [$input getInst]
  set output [expr { [string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y" }]
  dict set tree_sink_lists [$inst getName] [tree_sinks [[$inst findITerm $output] getNet]]
}

# Late leaves keep their place in the tree. Moving a late leaf up one level, onto its parent
# spine's input net, loaded the nets above it: on run dev_1 28 leaves moved (margin 30 ps), the
# softmax tree's root net, which spans the unit's three placement clusters, took 100 ps, and
# the latest sink went from 368 to 436 ps on the stage's estimate. The delay rounds below and
# the clock balance after global route act on early leaves only.
estimate_parasitics -placement

# Rounds of delay buffers: each round measures every tree once, and a tree whose latest
# sink comes before the latest sink of all gets as many buffers as fit into the difference,
# at the step seen in the first round. The latest sink does not move.
set delay_buffer BUFx2_ASAP7_75t_L
set step 25.0
# The rounds aim this far below the latest sink. The estimate prices every clock wire at M5's
# resistance, so a wire-bound tree reads later here than on its routes, more than a tree whose
# delay is in buffer cells: on the placement of run release_4 the free tree read about 18 ps less
# on its global routes than here, the two trees delayed here about 9 ps less.
set estimate_margin 10.0
set added [dict create]
set first_means [dict create]
for { set round 0 } { $round < 3 } { incr round } {
  sta::worst_slack_cmd max
  set highs [dict create]
  dict for {name sinks} $tree_sink_lists {
    set latencies [lmap iterm $sinks { sink_latency $iterm }]
    dict set highs $name [tcl::mathfunc::max {*}$latencies]
    if { $round == 0 } {
      dict set first_means $name [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
    }
  }
  if { $round == 0 } {
    set target [expr { [tcl::mathfunc::max {*}[dict values $highs]] - $estimate_margin }]
  }
  set inserted 0
  foreach input $tree_inputs {
    set name [[$input getInst] getName]
    set count [expr { int(floor(($target - [dict get $highs $name]) / $step)) }]
    for { set i 0 } { $i < $count } { incr i } {
      set index [expr { [dict exists $added $name] ? [dict get $added $name] : 0 }]
      set load [sta::find_pin $name/[[$input getMTerm] getName]]
      insert_buffer -buffer_cell $delay_buffer -net [[$input getNet] getName] -load_pins [list $load] \
        -buffer_name [string map {/ _} $name]_delay_$index -net_name [string map {/ _} $name]_delayed_$index
      dict set added $name [expr { $index + 1 }]
      incr inserted
    }
  }
  if { $inserted == 0 } {
    break
  }
  estimate_parasitics -placement
  # Step of one delay buffer, from the trees that got one in this round
  if { $round == 0 } {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    dict for {name sinks} $tree_sink_lists {
      if { [dict exists $added $name] } {
        set high [tcl::mathfunc::max {*}[lmap iterm $sinks { sink_latency $iterm }]]
        set sum [expr { $sum + ($high - [dict get $highs $name]) / [dict get $added $name] }]
        incr count
      }
    }
    set step [expr { $count ? max(10.0, $sum / $count) : $step }]
  }
}
dict for {name sinks} $tree_sink_lists {
  puts [format "cts: tree of %s: mean latency %.1f ps, %d delay buffers, now %.1f ps" $name \
    [dict get $first_means $name] [expr { [dict exists $added $name] ? [dict get $added $name] : 0 }] \
    [mean_latency $sinks]]
}

# Leaf trim
# Within a tree the leaves nearest its root come early. A leaf whose earliest sink comes more
# than the trim window before the latest sink of all, and whose latest sink has room for one
# more buffer's delay, gets a buffer ahead of its sinks, at their centre. The stage's
# placement can still move it: the trim of clkbuf_leaf_18_clk_regs in the result port ended
# the stage beside that buffer, at the west end of its 30 registers over 58 um.
#
# A BUFx12f there gave 64.0 ps of clock slew at TT on the extracted wires of run
# gated_full_3, and 61.3 ps behind a result port gate (32 registers over 51 um), against the
# limit of 60 ps; elsewhere BUFx12f trims over 60 to 80 um gave 40 to 46 ps. A trim whose
# registers spread over more than 40 um (half perimeter) is a BUFx24.
set trim_buffer BUFx12f_ASAP7_75t_SL
set wide_trim_buffer BUFx24_ASAP7_75t_SL
set wide_trim_spread 40.0
set trim_window 45.0
set trim_step 25.0
set leaf_nets [dict create]
dict for {name sinks} $tree_sink_lists {
  foreach iterm $sinks {
    dict lappend leaf_nets [[$iterm getNet] getName] $iterm
  }
}
for { set round 0 } { $round < 2 } { incr round } {
  sta::worst_slack_cmd max
  set leaf_spans [dict create]
  set latest 0.0
  dict for {net sinks} $leaf_nets {
    set latencies [lmap iterm $sinks { sink_latency $iterm }]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    dict set leaf_spans $net [list $low $high]
    set latest [expr { max($latest, $high) }]
  }
  set trimmed 0
  dict for {net span} $leaf_spans {
    lassign $span low high
    if { $low >= $latest - $trim_window || $high + $trim_step > $latest } {
      continue
    }
    # A macro's centre is far from its clock pin: a macro's leaf keeps the buffer beside its driver.
    set sink_insts [lmap iterm [dict get $leaf_nets $net] { $iterm getInst }]
    if { [llength [lsearch -all -inline -not [lmap inst $sink_insts { is_flop $inst }] 1]] } {
      lassign [inst_center [[net_driver [$block findNet $net]] getInst]] x y
    } else {
      set points [lmap inst $sink_insts { inst_center $inst }]
      set x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
      set y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
    }
    set loads [lmap iterm [dict get $leaf_nets $net] { sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set spread [items_spread [lmap inst $sink_insts { list $inst {*}[inst_center $inst] }]]
    set buffer_cell [expr { $spread > $wide_trim_spread ? $wide_trim_buffer : $trim_buffer }]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name ${net}_trim -net_name ${net}_trimmed
    # The tool appends a number to the new net's name: it is read back from a sink.
    set sinks [dict get $leaf_nets $net]
    dict unset leaf_nets $net
    dict set leaf_nets [[[lindex $sinks 0] getNet] getName] $sinks
    incr trimmed
  }
  puts [format "cts: leaf trim round %d: latest sink %.1f ps, %d leaves trimmed" $round $latest $trimmed]
  if { $trimmed == 0 } {
    break
  }
  estimate_parasitics -placement
}

# Wide gates after the trim
# A local gate that the trim left driving its registers itself, over more than 50 um, is cut
# in two, and the copy takes the gate's clock net, enables and a part of its registers. On run
# gated_full_2 such ICGx8DC gates (fill unit and result port slices over 57 to 66 um) gave 48
# to 67 ps of clock slew at TT on the extracted wires, against the limit of 60 ps.
set late_gate_spread 50.0
set late_copies 0
set wide_gates {}
foreach inst [$block getInsts] {
  if { [is_gate $inst] && ![is_unit_gate $inst] } {
    lappend wide_gates $inst
  }
}
foreach gate $wide_gates {
  set output [[$gate findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not [$output getITerms] [$gate findITerm GCLK]]
  if { [llength $loads] < 2 || [llength [lsearch -all -inline -not [lmap iterm $loads { is_flop [$iterm getInst] }] 1]] } {
    continue
  }
  set items [lmap iterm $loads { list $iterm {*}[inst_center [$iterm getInst]] }]
  if { [items_spread $items] <= $late_gate_spread } {
    continue
  }
  set base [regsub {_copy_[0-9]+$} [$gate getName] {}]
  set net_base [regsub {_copy_[0-9]+$} [$output getName] {}]
  set number 1
  while { [$block findInst ${base}_copy_$number] ne "NULL" || [$block findNet ${net_base}_copy_$number] ne "NULL" } {
    incr number
  }
  lassign [split_items $items 2] kept moved
  set copy [odb::dbInst_create $block [$gate getMaster] ${base}_copy_$number]
  foreach term {CLK ENA SE} {
    [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
  }
  set copy_output [new_clock_net ${net_base}_copy_$number]
  [$copy findITerm GCLK] connect $copy_output
  $copy setPlacementStatus PLACED
  foreach item $moved {
    [lindex $item 0] disconnect
    [lindex $item 0] connect $copy_output
  }
  foreach pair [list [list $gate $kept] [list $copy $moved]] {
    lassign $pair inst part
    set xs [lmap item $part { lindex $item 1 }]
    set ys [lmap item $part { lindex $item 2 }]
    $inst setLocation [ord::microns_to_dbu [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]] \
      [ord::microns_to_dbu [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
    if { [items_spread $part] > $wide_gate_spread } {
      $inst swapMaster $wide_gate_master
    } else {
      $inst swapMaster [expr { [llength $part] > $leaf_cluster / 2 ? $large_gate_master : $small_gate_master }]
    }
  }
  puts [format "cts: %s over %.1f um cut in two, copy %s" [$gate getName] [items_spread $items] [$copy getName]]
  incr late_copies
}
puts "cts: $late_copies wide local gates cut in two after the trim"
estimate_parasitics -placement

# Scan chains in clock leaf order
# A scan link between flops on different leaves needed a hold buffer in most cases: the
# leaves' arrivals differ, and the derates apply below their common point. Each chain keeps
# its flops, its ports and its edge order (falling-edge flops lead); within each part the
# chain now visits the flops leaf by leaf, from scan_in, and the rising part ends at scan_out.

# SI pins and repeaters reached from a net through repeaters
proc scan_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SI" } {
      lappend found [list si $iterm]
    } elseif { [is_repeater $inst] } {
      lappend found [list repeater $inst]
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Clock port behind a clock net, through buffers and clock gates
proc clock_port { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set net [[$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]] getNet]
  }
  return ""
}

proc point_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Tour over {inst x y} points from a start point: the leaf nearest to the current point
# next, and within it the nearest flop next
proc leaf_order { points start } {
  set groups [dict create]
  foreach point $points {
    dict lappend groups [[[[lindex $point 0] findITerm CLK] getNet] getName] $point
  }
  set order {}
  set here $start
  while { [dict size $groups] } {
    set best ""
    foreach leaf [dict keys $groups] {
      foreach point [dict get $groups $leaf] {
        set distance [point_distance $here [lrange $point 1 2]]
        if { $best eq "" || $distance < $best_distance } {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    set remaining [dict get $groups $best]
    dict unset groups $best
    while { [llength $remaining] } {
      set index 0
      set best_distance ""
      for { set i 0 } { $i < [llength $remaining] } { incr i } {
        set distance [point_distance $here [lrange [lindex $remaining $i] 1 2]]
        if { $best_distance eq "" || $distance < $best_distance } {
          set index $i
          set best_distance $distance
        }
      }
      set point [lindex $remaining $index]
      set remaining [lreplace $remaining $index $index]
      lappend order [lindex $point 0]
      set here [lrange $point 1 2]
    }
  }
  return $order
}

proc port_point { name } {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc leaf_changes { flops } {
  set changes 0
  for { set i 1 } { $i < [llength $flops] } { incr i } {
    if { [[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops [expr { $i - 1 }]] findITerm CLK] getNet] } {
      incr changes
    }
  }
  return $changes
}

set scan_chain_count 8
set scan_repeaters {}
set chain_report [open [flow_report_file scan_chains_cts.txt] w]
puts $chain_report [format "%-5s %-6s %6s %7s %6s %8s %12s %12s" chain domain length falling rising wire_um "leaf changes" "(stitched)"]
for { set chain 0 } { $chain < $scan_chain_count } { incr chain } {
  # Chain as stitched: from the scan_in port's buffers to scan_out
  set head_net [[$block findBTerm scan_in\[$chain\]] getNet]
  while { 1 } {
    set loads [lsearch -all -inline -not [$head_net getITerms] [net_driver $head_net]]
    if { [llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]] } {
      break
    }
    set head_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set net $head_net
  set flops {}
  while { 1 } {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -index 0 $loads si]
    foreach item [lsearch -all -inline -index 0 $loads repeater] {
      lappend scan_repeaters [[lindex $item 1] getName]
    }
    if { [llength $next] == 0 } {
      break
    }
    if { [llength $next] > 1 } {
      error "cts: scan chain $chain forks after [llength $flops] flops"
    }
    set flop [[lindex $next 0 1] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }

  # The scan_out port's repeater input that the last flop drives
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set tail_load ""
  while { 1 } {
    set driver [net_driver $port_net]
    if { $driver eq "" || ![is_repeater [$driver getInst]] } {
      break
    }
    set tail_load [[$driver getInst] findITerm A]
    set port_net [$tail_load getNet]
    if { [llength [$port_net getITerms]] != 2 } {
      break
    }
  }
  if { $tail_load eq "" || [net_driver $net] eq "" } {
    error "cts: scan chain $chain does not end at a repeater of scan_out\[$chain\]"
  }

  # New order
  set falling_points {}
  set rising_points {}
  set seen_rising 0
  foreach flop $flops {
    set point [list $flop {*}[inst_center $flop]]
    if { [is_falling_flop $flop] } {
      if { $seen_rising } {
        error "cts: scan chain $chain has a falling-edge flop behind a rising-edge one"
      }
      lappend falling_points $point
    } else {
      set seen_rising 1
      lappend rising_points $point
    }
  }
  set order [concat [leaf_order $falling_points [port_point scan_in\[$chain\]]] \
    [lreverse [leaf_order $rising_points [port_point scan_out\[$chain\]]]]]

  # Stitching
  set previous $head_net
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail_load disconnect
  $tail_load connect $previous

  set wire 0.0
  set here [port_point scan_in\[$chain\]]
  foreach flop $order {
    set point [inst_center $flop]
    set wire [expr { $wire + [point_distance $here $point] }]
    set here $point
  }
  set falling_count [llength $falling_points]
  puts $chain_report [format "%-5d %-6s %6d %7d %6d %8.1f %12d %12d" $chain \
    [clock_port [[[lindex $order 0] findITerm CLK] getNet]] [llength $order] $falling_count \
    [expr { [llength $order] - $falling_count }] $wire [leaf_changes $order] [leaf_changes $flops]]
}
close $chain_report
puts [exec cat [flow_report_file scan_chains_cts.txt]]

# Repeaters of the old scan links that now drive nothing
set removed_count 0
set changed 1
while { $changed } {
  set changed 0
  foreach name [lsort -unique $scan_repeaters] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]]) } {
      continue
    }
    odb::dbInst_destroy $inst
    if { $output ne "NULL" } {
      odb::dbNet_destroy $output
    }
    incr removed_count
    set changed 1
  }
}
puts "cts: $removed_count repeaters of old scan links removed"

# Port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -hold -hold_margin 10 -repair_tns 100
detailed_placement

# The repair moves the mean clock arrival: the port budgets are taken again from the
# register now nearest to it, and the hold misses that this uncovers are repaired.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Clock nets take the default rule
# The builder gives each root and gate output net a rule of double spacing on every layer. On
# M1 and M2 that rule meets the supply rails at the cells' pins: the first route of a database
# ends without a marker, but a later route that reaches those nets does not. On run
# gated_full_1 the ECO's route, and a route of two passes with no change, found 8,123 M1 and
# M2 spacing markers at local gate outputs and trim nets, which 30 passes did not remove. On
# run gated_full_4, with only leaf nets and local gate outputs on the default rule, the ECO's
# retry after a pin without access point (DRT-1231) left 108 markers, 98 of them M1 and M2
# spacing at the 58 clock nets that kept the builder's rule (trim nets between two trim
# buffers, roots, unit gate outputs, the clock ports' nets) and the rails. Every clock net
# but the trunk takes the default rule; the trunk's own rule widens and spaces M4 to M7 only.
set leaf_rules 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule eq "NULL" || [$rule getName] eq "clock_trunk" } {
    continue
  }
  $net setNonDefaultRule NULL
  incr leaf_rules
}
puts "cts: $leaf_rules clock nets back on the default rule, the trunk keeps its own"

# No macro clock pin may sit behind a clock gate: a closed gate would stop its reads.
foreach inst [flow_macro_insts] {
  set gate [gate_above [[$inst findITerm clk] getNet]]
  if { $gate ne "" } {
    error "cts: the clock of [$inst getName] passes the clock gate [$gate getName]"
  }
}
puts "cts: [llength [flow_macro_insts]] macro clock pins on the free clock"

# No clock gate may sit behind another: each gate is the one gate of its group.
set gate_count 0
foreach inst [$block getInsts] {
  if { ![is_gate $inst] } {
    continue
  }
  set gate [gate_above [[$inst findITerm CLK] getNet]]
  if { $gate ne "" } {
    error "cts: the clock gate [$inst getName] is in series with [$gate getName]"
  }
  incr gate_count
}
puts "cts: $gate_count clock gates, each on the free clock"

flow_save
