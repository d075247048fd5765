# SRAM CLOCK PINS
# The SRAMs leave the register tree and get short branches of their own,
# so that their clock pins run ahead of the register leaves. That shortens
# the read path into the registers and helps the address hold.
set root [[[ord::get_db_block] findBTerm clk_core] getNet]
set sram_pins [sram_clock_pins $root]
foreach iterm $sram_pins {
  $iterm disconnect
}

# REGISTER TREE
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -buf_list $clock_buffers -apply_ndr none
estimate_parasitics -placement

hang_sram_pins clk_core $root $sram_pins $sram_clock_lead
