# CLOCK ARRIVAL AT BOTH SIDES OF THE ENGINES' EDGE
# Flat, from the hand-off netlists and one corner's SPEF files: the late
# arrival of clk_core at the registers of the engines and of the top, clock
# gates and SRAMs left out. A register more than 2 ns from the median of its
# side is left out of the mean.
foreach lib $::env(EDGE_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(EDGE_NETLISTS) {
  read_verilog $netlist
}
link_design sqm_chip
set handoff $::env(EDGE_HANDOFF)
set corner $::env(EDGE_CORNER)
read_spef $handoff/sqm_chip/sqm_chip_$corner.spef
foreach instance {u_engine0 u_engine1} {
  read_spef -path $instance $handoff/sqm_engine/sqm_engine_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(EDGE_SDC)

set arrivals {}
foreach pin [all_registers -rise_clock clk_core -clock_pins -edge_triggered] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_* $ref] || [string match *lgcp* $ref]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    dict lappend arrivals [expr {[string match u_engine* [get_full_name $pin]] ? "engine" : "top"}] $arrival
  }
}
if {![dict exists $arrivals engine] || ![dict exists $arrivals top]} {
  puts "CLOCK EDGE FAIL: no arrival on one side"
  exit 1
}

set channel [open $::env(EDGE_REPORT) w]
puts $channel [format "%-8s %8s %8s %9s %9s %9s" side registers kept "mean (ns)" "min (ns)" "max (ns)"]
set means {}
foreach side {engine top} {
  set values [lsort -real [dict get $arrivals $side]]
  set median [lindex $values [expr {[llength $values] / 2}]]
  set kept [lmap value $values {expr {abs($value - $median) < 2.0 ? $value : [continue]}}]
  set mean [expr {[tcl::mathop::+ {*}$kept] / [llength $kept]}]
  dict set means $side $mean
  puts $channel [format "%-8s %8d %8d %9.3f %9.3f %9.3f" $side [llength $values] [llength $kept] $mean \
    [tcl::mathfunc::min {*}$kept] [tcl::mathfunc::max {*}$kept]]
}
puts $channel [format "engine mean - top mean: %+.3f ns (%s corner)" \
  [expr {[dict get $means engine] - [dict get $means top]}] $corner]
close $channel
puts [exec cat $::env(EDGE_REPORT)]
