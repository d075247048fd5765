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
tidy_clock_leaves $clock_leaf_reach $clock_cluster_size
estimate_parasitics -placement

hang_sram_pins clk_core $root $sram_pins $sram_clock_lead

# PORT BUFFER
# The tree's root buffer stands among the registers, some 530 um from the
# clock port, and that wire loaded the chip's tree with 0.125 pF at each
# engine pin (run r06). A buffer beside the port takes the wire.
set port_box [lindex [[lindex [[[ord::get_db_block] findBTerm clk_core] getBPins] 0] getBoxes] 0]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set port_buffer [insert_buffer -net $root -buffer_cell sg13g2_buf_16 -location [list $port_x [expr {$port_y - 8.0}]] \
                   -buffer_name clock_port -net_name clock_port]
puts "Clock: port buffer [get_full_name $port_buffer] at $port_x, [expr {$port_y - 8.0}]"
