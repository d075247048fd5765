source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

read_kit_corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
cut_scan_crossings
add_sram_hold_margin
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[file exists $flow_dir/$level/route.tcl]} {
  source $flow_dir/$level/route.tcl
}

# GLOBAL ROUTE
file delete $report_dir/route_congestion.rpt
log_begin $report_dir/route_global.log
global_route -allow_congestion -congestion_report_file $report_dir/route_congestion.rpt -verbose
log_end
set overflow [route_overflow $report_dir/route_global.log]
if {$overflow > 0} {
  write_db $build_dir/route_global.odb
  fail "global route overflows by $overflow tracks, see $report_dir/route_congestion.rpt"
}
estimate_parasitics -global_routing
report_stage route_global

# REPAIR ON THE GLOBAL ROUTES
# Wires that lead round the SRAM stack are longer than the placement
# estimated, and the estimates still read some 0.5 ns better than the
# extracted routes, hence the wide setup margin.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage route_repair

# ANTENNAS
# Diodes go in on the global routes, and the detailed router bridges what
# is left.
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement
if {[catch {check_placement -verbose -report_file_name $report_dir/check_placement.rpt} result]} {
  fail "placement after antenna repair is not legal: $result"
}

# FILLERS
# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_supplies

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set_thread_count $::env(THREADS)

set antennas [check_antennas -report_file $report_dir/route_antenna.rpt]
set violations [router_violations $report_dir/route_drc.rpt]

# REPORTS
write_db $build_dir/route.odb
write_def $build_dir/route.def
read_routed_parasitics
report_stage route
set channel [open $report_dir/route.rpt a]
puts $channel [format "router violations %11d" $violations]
puts $channel [format "antenna faults   %12d" $antennas]
close $channel
report_checks -path_delay max -group_path_count 10 > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/route_hold.rpt

# Router violations are left to the ECO stage, which ends on none.
if {$antennas > 0} {
  fail "$antennas nets break the antenna rules, see $report_dir/route_antenna.rpt"
}
