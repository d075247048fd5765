source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

read_kit
read_db $build_dir/place.odb
read_constraints
cut_scan_crossings
set_routing_layers -signal $signal_layers

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $report_dir/congestion.rpt
log_begin $report_dir/global_route.log
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
log_end
set overflow [route_overflow $report_dir/global_route.log]

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 > $report_dir/grt_setup.rpt
report_stage grt
set channel [open $report_dir/grt.rpt a]
puts $channel [format "route overflow   %12d tracks" $overflow]
close $channel
write_db $build_dir/grt.odb

# Each level must route at its planned density without overflow.
if {$overflow > 0} {
  fail "global route overflows by $overflow tracks, see $report_dir/congestion.rpt"
}
