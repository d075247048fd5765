source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl
source $flow_dir/scan_cells.tcl

read_kit
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $top

# CELL AREA
# Cells of a hardened block read with its netlist belong to that block and
# are counted there.
set cell_area 0.0
set scan_growth 0.0
set flops 0
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^u_engine[0-9]+/} $name]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros [$master getName]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twin [$master getName]]} {
      set twin [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
      set scan_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
      set scan_growth [expr {$scan_growth + $scan_area - $area}]
      incr flops
    }
  }
}

set channel [open $build_dir/area.tcl w]
puts $channel "set area_cells $cell_area"
puts $channel "set area_scan_growth $scan_growth"
puts $channel "set area_flops $flops"
puts $channel "set area_macros {[lsort $macros]}"
close $channel
puts [exec cat $build_dir/area.tcl]
