source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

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
