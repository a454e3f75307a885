# Fill, supplies, and the final database, DEF, netlist and GDS
source $::env(FLOW_TCL)/common.tcl

# Geometry only: this stage changes no timing, so no libraries are read.
read_db $::env(FLOW_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# The final files share the database's name: NAME.odb, NAME.def, NAME.v, NAME.gds.
regsub {\.odb(\.tmp)?$} $::env(FLOW_OUT) "" final
file mkdir [file dirname $final]

# Scan chain report
# The clock tree stage reorders the chains stitched at placement and writes them in their final
# order to scan_chains_cts.txt. The report is kept beside the final database as scan_chains.txt,
# where the scan flush of that database reads the chain lengths; it has to list one line per
# scan_in port, and its lengths have to add up to the database's scan flops.
set chain_source [flow_report_file scan_chains_cts.txt]
if { ![file exists $chain_source] } {
  error "finish: no chain report $chain_source from the clock tree stage"
}
set stream [open $chain_source]
set chain_text [read $stream]
close $stream
set chains {}
set chain_flops 0
foreach line [split $chain_text \n] {
  if { [regexp {^(\d+)\s+\S+\s+(\d+)\s} $line -> chain length] } {
    lappend chains $chain
    incr chain_flops $length
  }
}
set scan_inputs 0
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[\d+\]$} [$bterm getName]] } {
    incr scan_inputs
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set expected_chains {}
for { set chain 0 } { $chain < $scan_inputs } { incr chain } {
  lappend expected_chains $chain
}
if { [lsort -integer $chains] ne $expected_chains || $chain_flops != $scan_flops } {
  error "finish: $chain_source lists chains {$chains} with $chain_flops flops;\
    the database has $scan_inputs scan inputs and $scan_flops scan flops"
}

# Fill
# The platform's spacers and decaps in both flavours: a gap takes the threshold implant of
# the cells beside it.
set fill_masters {}
foreach flavour {L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
check_placement

# Every row full: the standard cells cover every site of the rows.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + double([$box dx]) * [$box dy] }]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  }
}
if { $cell_area != $row_area } {
  set dbu_area [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
  error [format "rows not filled: %.3f um2 of %.3f um2 left empty" \
    [expr { ($row_area - $cell_area) / $dbu_area }] [expr { $row_area / $dbu_area }]]
}

# Supplies of the fill cells
global_connect

# Database, DEF, netlist and the scan chain report
flow_save
write_def $final.def
set report [open [file dirname $final]/scan_chains.txt w]
puts $report "# Scan chains of [file tail $final].odb in their final order, from the clock tree\
  stage's [file tail $chain_source] ([llength $chains] chains, $scan_flops scan flops)"
puts -nonewline $report $chain_text
close $report

# The netlist leaves out the cells that have no function (fill and taps).
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final.v

# GDS
# The LEF files the database was read from, by its technology's and libraries' names, and
# every cell layout of the kit; the macros have no layout in the kit and stay empty cells.
set lefs [list $::flow_platform/lef/[[$db getTech] getName].lef]
foreach lib [$db getLibs] {
  lappend lefs $::flow_platform/lef/[$lib getName].lef
}
foreach file_name $lefs {
  if { ![file exists $file_name] } {
    error "no LEF file $file_name"
  }
}
set layouts [lsort [glob $::flow_platform/gds/*.gds]]
set stream_log [exec klayout -zz -r $::env(FLOW_TCL)/gds.py \
  -rd tech=$::flow_platform/KLayout/asap7.lyt \
  -rd lefs=[join $lefs] \
  -rd gds_files=[join $layouts] \
  -rd black_boxes=[join $::flow_macros |] \
  -rd def_file=$final.def \
  -rd top=[$block getName] \
  -rd out_file=$final.gds 2>@1]
puts $stream_log
