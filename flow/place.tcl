source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl
source $flow_dir/scan_cells.tcl

read_kit
read_db $build_dir/floorplan.odb
read_constraints
cut_scan_crossings
set_routing_layers -signal $signal_layers

# FIRST PLACEMENT
# Only for the order of the scan chains.
global_placement -density $place_density
source $flow_dir/scan_stitch.tcl
cut_scan_crossings
# Reset trees by location, before timing-driven placement buffers the
# reset nets for fanout.
if {[info exists reset_tree_min_loads]} {
  source $flow_dir/reset_tree.tcl
}

# Every tied macro pin gets its own tie cell, because one tie cell for all
# the tied pins along an SRAM edge is a long net through the pin channels.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# PORT BUFFERS
# A block's ports each get a buffer, so that the level above sees one cell
# at each pin and not the logic behind it. The chip's ports have pads.
if {$port_buffers} {
  buffer_ports
}

# SPARE CELLS
source $flow_dir/spares.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
if {[catch {check_placement -verbose -report_file_name $report_dir/check_placement.rpt} result]} {
  fail "placement is not legal: $result"
}

# CHECKS AND REPORTS
estimate_parasitics -placement
check_endpoints
check_macros
check_supplies
report_stage place
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_limits.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
# Early views let the chip's floorplan start before the engine is routed.
if {[info exists write_views] && $write_views} {
  file mkdir $build_dir/place_views
  write_abstract_lef -bloat_occupied_layers $build_dir/place_views/$top.lef
  write_timing_model -library_name ${top}_slow $build_dir/place_views/${top}_slow.lib
}
