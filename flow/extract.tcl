source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl
source $flow_dir/clock_tree.tcl

read_kit
read_db $build_dir/final.odb

# PARASITICS
write_corner_spefs $build_dir/$top

# CONSTRAINTS AFTER THE TREE
# The hand-off SDC is the committed one as read with the clock propagated,
# with port budgets taken from the routed tree.
read_spef $build_dir/${top}_slow.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $build_dir/final.sdc

# CLOCK LATENCY OF THE ROUTED LEVEL
# The mean late arrival of clk_core at the registers at the slow corner, from
# the extracted wires, which the chip's tree allows for at the engines'
# clock pins. The estimate at the tree stage reads 0.15 ns less (run r16).
set pins [register_clock_pins clk_core]
set arrivals [lmap pin $pins {late_arrival $pin}]
set arrivals [lmap value $arrivals {expr {$value eq "" ? [continue] : $value}}]
if {[llength $arrivals] == 0} {
  fail "no clock arrival at the registers"
}
set channel [open $report_dir/final_clock.rpt w]
puts $channel [format "%-10s %-16s %6s %9s %9s %9s" clock group pins "late min" "late max" "late mean"]
puts $channel [format "%-10s %-16s %6d %9.3f %9.3f %9.3f" clk_core register [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $channel
puts [exec cat $report_dir/final_clock.rpt]
