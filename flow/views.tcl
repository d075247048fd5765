source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

# One corner a session, with the libraries of that corner alone.
set corner $::env(CORNER)
foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_LEFS)] {
  read_lef $lef
}
foreach lib $::env(KIT_CORNER_LIBS) {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/${top}_$corner.spef

# The view's arcs leave out any driver on the ports, which the SDC then
# skips, because a driver on the clock port would be counted into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)

# SCAN ENABLE
# The views are written with scan_en free, so that they hold the arcs of
# both modes: scan_en's own checks, and for every other pin the worse of
# operation and shift. The chip's operating constraints hold scan_en low,
# which leaves out the shift arcs, and its shift constraints leave it free,
# so that shift, capture and the switch of scan_en are timed.
if {[llength [get_ports -quiet scan_en]] > 0} {
  unset_case_analysis [get_ports scan_en]
}

write_timing_model -library_name ${top}_$corner $build_dir/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
}
