source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

read_kit
read_db $build_dir/final.odb
read_spef $build_dir/${top}_slow.spef

# CONSTRAINTS AFTER THE TREE
# The shift constraints are read as the extraction reads the functional
# ones, so their port budgets too come from the routed tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $build_dir/final_shift.sdc
