# CLOCK
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Test mode bypasses the reset synchronizer and holds the SRAMs' enables off.
set_case_analysis 1 [get_ports test_mode]

# BOUNDARY LOADS
# Timing views are written with ::timing_view set to 1 and no driving cells, because a driver on clk_core would
# otherwise be counted into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.05 [all_outputs]

# PORT BUDGETS
# Every boundary path runs from a register on one side to a register on the other, and each side gets half the period.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set half_period 20.0

# Core reset
# Test mode bypasses the top's synchronizer and the engine's, so rst_n is the tester's input, changing 22 ns after
# the rising edge at the latest. With the top's pad and wiring it arrives up to 25.55 ns after the mean clock
# arrival here at the slow corner (integration notes, section Port budgets), so it gets more than half the period.
set reset_arrival 26.0
set_input_delay {*}$core_clock -max $reset_arrival [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]

# Schedule
set schedule_inputs [get_ports {slot_start slot_index* block_l1_word* block_l2_base* block_fresh block_swap block_fold}]
set_input_delay {*}$core_clock -max $half_period $schedule_inputs
set_input_delay {*}$core_clock -min 0.0 $schedule_inputs
set_output_delay {*}$core_clock -max $half_period [get_ports {sched_ready snapshot_done}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {sched_ready snapshot_done}]

# Sample buffer reads
set buffer_inputs [get_ports {read_turn l1_read_data* l2_read_data*}]
set buffer_outputs [get_ports {l1_read_enable l1_read_address* l2_read_enable l2_read_address*}]
set_input_delay {*}$core_clock -max $half_period $buffer_inputs
set_input_delay {*}$core_clock -min 0.0 $buffer_inputs
set_output_delay {*}$core_clock -max $half_period $buffer_outputs
set_output_delay {*}$core_clock -min 0.0 $buffer_outputs

# Host port
set host_inputs [get_ports {host_request host_write host_address* host_write_data*}]
set host_outputs [get_ports {host_ack host_read_data*}]
set_input_delay {*}$core_clock -max $half_period $host_inputs
set_input_delay {*}$core_clock -min 0.0 $host_inputs
set_output_delay {*}$core_clock -max $half_period $host_outputs
set_output_delay {*}$core_clock -min 0.0 $host_outputs

# Self-test
# bist_run and the results are level signals of the top's self-test control, timed as any other port.
set_input_delay {*}$core_clock -max $half_period [get_ports bist_run]
set_input_delay {*}$core_clock -min 0.0 [get_ports bist_run]
set_output_delay {*}$core_clock -max $half_period [get_ports {bist_done bist_fail* bist_address* bist_bit* bist_pass*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {bist_done bist_fail* bist_address* bist_bit* bist_pass*}]

# Scan chains and scan enable
# scan_en is free, so this mode times shift cycles, capture cycles and the switch between them.
set_input_delay {*}$core_clock -max $half_period [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core_clock -max $half_period [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]
