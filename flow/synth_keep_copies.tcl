# Yosys hook after reading the RTL: registers written as copies of one another stay copies
#
# opt_merge folds registers with identical inputs into one flop, which undoes replication that
# the RTL asks for (the reset tree's stage per unit, registers placed apart on purpose).

package require json

set copies_file $::env(OBJECTS_DIR)/register_copies.json
write_json $copies_file
set channel [open $copies_file r]
set design [json::json2dict [read $channel]]
close $channel

set register_types {$dff $dffe $sdff $sdffe $sdffce}
set kept 0
dict for {module_name module} [dict get $design modules] {
  if { ![dict exists $module cells] } {
    continue
  }

  # Registers grouped by everything but their output
  set groups [dict create]
  dict for {cell_name cell} [dict get $module cells] {
    if { [dict get $cell type] ni $register_types } {
      continue
    }
    set key [list [dict get $cell type] [dict get $cell parameters] \
      [dict remove [dict get $cell connections] Q]]
    dict lappend groups $key $cell_name
  }

  dict for {key cell_names} $groups {
    if { [llength $cell_names] < 2 } {
      continue
    }
    foreach cell_name $cell_names {
      # Selection patterns are globs: brackets and wildcards in names are matched literally.
      set pattern [string map {[ {[[]} * {[*]} ? {[?]}} $cell_name]
      setattr -set keep 1 "$module_name/c:$pattern"
      incr kept
    }
  }
}
file delete $copies_file
puts "register copies kept apart: $kept"
