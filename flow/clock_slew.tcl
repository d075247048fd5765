# CLOCK-PIN SLEW
# From one level's hand-off netlist and one corner's SPEF: the worst rising
# slew at the registers' clock pins, with the leaf that drives each. Spare
# flops, whose clocks are tied, are left out.
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLEW_NETLIST)
link_design $::env(SLEW_TOP)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)

set rows {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $slew]} {
    puts "CLOCK SLEW FAIL: no slew at [get_full_name $pin]"
    exit 1
  }
  lappend rows [list [expr {1000.0 * $slew}] [get_full_name $pin]]
}
if {[llength $rows] == 0} {
  puts "CLOCK SLEW FAIL: no register clock pin"
  exit 1
}
set rows [lsort -real -decreasing -index 0 $rows]
set channel [open $::env(SLEW_REPORT) w]
puts $channel [format "%-9s %-56s %-26s %-14s %s" "slew (ps)" "clock pin" "leaf buffer" cell registers]
foreach row [lrange $rows 0 4] {
  lassign $row slew name
  set net [get_nets -of_objects [get_pins $name]]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
  set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
  puts $channel [format "%9.1f %-56s %-26s %-14s %d" $slew $name [get_full_name $driver] [get_property $driver ref_name] $loads]
}
puts $channel [format "%d clock pins, %d over 150 ps (%s corner)" [llength $rows] \
  [llength [lmap row $rows {expr {[lindex $row 0] > 150.0 ? 1 : [continue]}}]] $::env(SLEW_CORNER)]
close $channel
puts [exec cat $::env(SLEW_REPORT)]
