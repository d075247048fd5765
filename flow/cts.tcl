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

# PLACEMENT BUFFERS
# The placement stage's repair strings buffers on paths that the tree then
# moves. The repair after the tree removed all of them in the chip of run
# r16 (1,288) and kept them in a trial of run r17, 800 cells more, which
# moved the chip's spare share across its lower bound. A level that sets
# remove_placement_buffers has them taken out here, and the repair below
# buffers again what needs it.
if {[info exists remove_placement_buffers] && $remove_placement_buffers} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] > 0} {
    puts "Repair: [llength $names] buffers of the placement stage removed"
    remove_buffers {*}$names
  }
}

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
