# CLOCK
# With test_mode high the clock muxes put clk_core on every register, so it is the only clock of this mode.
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
# Test mode selects clk_core at every clock mux, takes every reset from rst_n alone and gates off the soft resets
# and spi_cs_n.
set_case_analysis 1 [get_ports test_mode]
# The clock muxes leave the band and SPI clock pins unused, and the tester holds them low.
set_case_analysis 0 [get_ports {l1_clk l2_clk spi_sclk}]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# TESTER
# The tester changes inputs at the falling edge of clk_core, within 2 ns of it, so that they hold past the rising
# edge at every register however late the tree brings it, and strobes outputs 10 ns ahead of the next rising edge.
# With inputs that changed 1 ns after the rising edge, the hold repair of run r05 put 5.8 ns of delay cells at the
# slow corner behind spi_cs_n, where operation leaves about 4.2 ns from the pad to its synchronizer.
# scan_en is one of these inputs and is left free, so this mode times shift cycles, capture cycles and the switch
# between them.
# rst_n is another. In test mode it drives every register's reset through the bypass muxes, so its release is
# checked for recovery against the next rising edge and for removal against the one before. A reset pulse that
# must end before a capture edge therefore needs the tester to leave out one rising edge of clk_core.
set tester_inputs [get_ports {l1_data* l2_data* spi_cs_n spi_mosi scan_in* scan_en rst_n}]
set_input_delay -clock clk_core -max 22.0 $tester_inputs
set_input_delay -clock clk_core -min 18.0 $tester_inputs
set_output_delay -clock clk_core -max 10.0 [all_outputs]
set_output_delay -clock clk_core -min 0.0 [all_outputs]

# ASYNCHRONOUS INPUTS
# epoch still enters through its synchronizers, now clocked by clk_core, and keeps the bound it has in operation.
# The strobe has no clock of its own. A zero input delay on clk_core gives its synchronizers' first stages an
# arrival, so they are timed, and the maximum delay below is the bound that counts.
set_input_delay -clock clk_core 0.0 [get_ports epoch]
set_max_delay -ignore_clock_latency 6.982 -from [get_ports epoch]
set_false_path -hold -from [get_ports epoch]
