# Parasitics for a report: extracted on a routed database, estimated before routing

proc report_is_routed { } {
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
      return 1
    }
  }
  return 0
}

# The extracted file is read once for each loaded corner: one read alone is taken by the
# first corner only, and the fast corner's hold then rests on estimates.
proc report_parasitics { corners } {
  if { [report_is_routed] } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
    set spef [file join $::env(TMPDIR) report_[pid].spef]
    write_spef $spef
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    file delete $spef
    return extracted
  }
  if { [info exists ::env(REPORT_GLOBAL_ROUTE)] } {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    return "global route"
  }
  estimate_parasitics -placement
  return placement
}
