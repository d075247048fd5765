# LIBRARIES
set_thread_count $::env(THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN
# Registers pair by name with the RTL so that the equivalence and sign-off
# checks can follow them, at some 5% more cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) -include rtl {*}$blackboxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SDC_HELPERS) $::env(SYNTH_SDC)

# SYNTHESIS
synthesize
write_netlist $::env(SYNTH_NETLIST)

# REPORTS
set reports $::env(SYNTH_REPORTS)
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 5 > $reports/synth_timing.rpt
