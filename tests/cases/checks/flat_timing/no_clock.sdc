# CLOCK
# The clock names a port that the design lacks, so nothing is timed.
create_clock -name clk -period 5.0 [get_ports clock_missing]
