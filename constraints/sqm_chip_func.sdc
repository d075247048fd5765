# CLOCKS
# The test clock muxes are held by test_mode below, so each clock reaches its own domain through the mux and
# needs no generated clock there.
create_clock -name clk_core -period 6.982 [get_ports clk_core]
create_clock -name l1_clk -period 48.875 [get_ports l1_clk]
create_clock -name l2_clk -period 48.875 [get_ports l2_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Operation holds test_mode low, so the clock muxes pass the band and SPI clocks and every reset comes through
# its own synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Operation holds scan_en low, so the scan flops take their functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# L1 AND L2 SAMPLES
# The front ends launch data on the clocks they forward, so these delays count from the clock at its pad.
set_input_delay -clock l1_clk -max 20.0 [get_ports l1_data*]
set_input_delay -clock l1_clk -min 2.0 [get_ports l1_data*]
set_input_delay -clock l2_clk -max 20.0 [get_ports l2_data*]
set_input_delay -clock l2_clk -min 2.0 [get_ports l2_data*]

# SPI
# In mode 0 the host changes spi_cs_n and spi_mosi on the falling edge of spi_sclk and samples spi_miso on the
# rising edge.
set_input_delay -clock spi_sclk -clock_fall -max 40.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max 35.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# ALARM
set_output_delay -clock clk_core -max 0.0 [get_ports alarm]
set_output_delay -clock clk_core -min 0.0 [get_ports alarm]
# alarm_q changes once per monitor pass, or when a restart clears it, and the receiver samples the pin on its own
# clock. The pad, which takes about 4.6 ns into the board's 10 pF at the slow corner, gets two core periods.
set_multicycle_path -setup 2 -to [get_ports alarm]
set_multicycle_path -hold 1 -to [get_ports alarm]

# SCAN
# Operation holds the scan inputs low. Only the link registers at the ends of the chains' top segments sample
# them, and only the engines' scan flops read those, in shift.
set_case_analysis 0 [get_ports scan_in*]
set_output_delay -clock clk_core -max 10.0 [get_ports scan_out*]
set_output_delay -clock clk_core -min 0.0 [get_ports scan_out*]
# The tester reads scan_out only in shift, where the shift mode times it. In operation the pins carry nothing, so
# only their hold check is kept.
set_false_path -setup -to [get_ports scan_out*]

# ASYNCHRONOUS INPUTS
# rst_n asserts at once and is released through a synchronizer in each domain, and since it also resets the SPI
# command registers directly it spans the die. Its bound keeps every assertion and release within 20 ns of the pin,
# a tenth of the 200 ns minimum pulse; the release is taken up by each domain's synchronizer or, for the SPI
# registers, happens while spi_sclk is stopped.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# epoch is synchronized separately into L1, L2 and the core, and its bound keeps the three captures together.
# The strobe has no clock of its own. A zero input delay on clk_core gives its synchronizers' first stages an
# arrival, so they are timed, and the maximum delay below is the bound that counts.
set_input_delay -clock clk_core 0.0 [get_ports epoch]
set_max_delay -ignore_clock_latency 6.982 -from [get_ports epoch]
set_false_path -hold -from [get_ports epoch]

# CROSSINGS
# The band clocks and the SPI clock share no path in operation, and the scan chains pass between them only through
# core flops, so every crossing is between clk_core and one other clock. Scan links across such a crossing carry
# data in shift alone, where every register runs on clk_core, and take the crossing's bound in operation.
# Band pointers and epoch stamps enter the core through synchronizers and toggles. One core period bounds every
# bit, so a Gray pointer stays coherent and a stamp settles before its toggle is seen.
set_max_delay -ignore_clock_latency 6.982 -from [get_clocks l1_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks l1_clk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 6.982 -from [get_clocks l2_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks l2_clk] -to [get_clocks clk_core]
# Band soft resets leave the core through the band reset synchronizers.
set_max_delay -ignore_clock_latency 6.982 -from [get_clocks clk_core] -to [get_clocks l1_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks l1_clk]
set_max_delay -ignore_clock_latency 6.982 -from [get_clocks clk_core] -to [get_clocks l2_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks l2_clk]
# Host commands and read answers are held in their registers and qualified by toggles that cross through
# synchronizers. The same bound covers spi_enable_q, whose rise only asserts the frame reset while spi_cs_n is
# high, so every later release comes from spi_cs_n.
set_max_delay -ignore_clock_latency 6.982 -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 6.982 -from [get_clocks clk_core] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]
# spi_cs_n also enters the core through a synchronizer. Its input delay already holds the 40 ns that the host
# takes after the falling spi_sclk edge, so the bound is that plus one core period for the wire to the first stage.
set_max_delay -ignore_clock_latency 46.982 -from [get_ports spi_cs_n] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk_core]
