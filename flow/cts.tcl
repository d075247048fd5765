source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl
source $flow_dir/clock_tree.tcl

read_kit_corners
read_db $build_dir/place.odb
read_constraints
cut_scan_crossings
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# CLOCK TREE
source $flow_dir/$level/clock.tcl
buffer_bare_clocks
detailed_placement

# TIMING AFTER THE TREE
# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_constraints
cut_scan_crossings
estimate_parasitics -placement
report_stage tree

add_sram_hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
if {[catch {check_placement -verbose -report_file_name $report_dir/check_placement.rpt} result]} {
  fail "placement after the clock tree is not legal: $result"
}

# CHECKS AND REPORTS
estimate_parasitics -placement
check_endpoints
check_supplies
report_clock_levels [lmap clock [all_clocks] {get_name $clock}] $report_dir/clock.rpt
report_stage cts
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/cts_hold.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
