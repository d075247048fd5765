source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl
source $flow_dir/scan_cells.tcl

read_kit
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $top
read_constraints

source $flow_dir/$level/floorplan.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/$level/pdn.tcl

check_macros
check_supplies
report_stage floorplan

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
