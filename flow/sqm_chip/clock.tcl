# BUFFER CLOCK PINS
# The sample buffers' core-side clock pins leave the register tree and get
# short branches of their own, ahead of the register leaves, because the
# buffer read into the read registers is the tightest path of the core
# clock.
set root [[[find_pad clk_core] findITerm p2c] getNet]
set sram_pins [sram_clock_pins $root]
foreach iterm $sram_pins {
  $iterm disconnect
}

# TREES
# The engines' clock pins are sinks whose own latency comes from their
# timing views, so the tree reaches them that much ahead of the top's
# registers.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -buf_list $clock_buffers -apply_ndr none
estimate_parasitics -placement

hang_sram_pins clk_core $root $sram_pins $sram_clock_lead
