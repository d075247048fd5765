# CLOCK
# Far shorter than the four inverters between the flops, so setup fails.
create_clock -name clk -period 0.3 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
