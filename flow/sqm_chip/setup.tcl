set top sqm_chip

# LAYERS
set signal_layers Metal2-TopMetal1
set pin_layer Metal4

# CORE SIZE
set target_utilization 0.52
# Clock tree, timing repair, spare cells and antenna diodes add cell area
# after synthesis, which the 52% must cover. The routed chip of release 1.3
# held 868,317 um2 of cells against 761,941 um2 synthesized with scan flops
# (run r18), and that measured growth sizes the core.
set repair_growth 1.14

# PAD RING
set seal_space 70.0          ;# die edge to the bond pads, for the seal ring
set bond_space 70.0          ;# outside the pad cells, for the bond pads
set core_space 50.0          ;# pads to core, for the core ring
set west_pads  {west_iovss l2_data3 l2_data2 l2_clk l2_data1 l2_data0 west_vss west_vdd l1_data0 l1_data1 l1_clk l1_data2 l1_data3 west_iovdd}
set south_pads {south_iovdd south_vdd0 south_vss0 south_iovss epoch rst_n clk_core south_vdd1 south_vss1 spi_sclk spi_cs_n spi_mosi spi_miso alarm}
set east_pads  {east_iovss scan_in0 scan_out0 scan_in1 scan_out1 east_vdd east_vss test_mode scan_en scan_in2 scan_out2 scan_in3 scan_out3 east_iovdd}
set north_pads {north_vdd0 north_vss0 north_iovdd north_vdd1 north_vss1 north_vdd2 north_vss2 north_iovss north_vdd3 north_vss3 - - - -}

# FLOORPLAN
set keepout_side 300.0
set buffer_halo 10.0
# The buffers' self-test, the port-B selects and the observe registers
# joined the front ends and read registers in the west strip, where global
# routing then ran one Metal4 track short at 60 um (run r19).
set west_strip 70.0          ;# buffer pin edges to the engines, front ends and read registers
set spine 40.0               ;# between the engines' port edges
# Engine 0 stands this far north of the core's south edge, so that the rows
# in front of the clock pad take its buffer past the engine's halo. Six
# rows leave three after the halo.
set clock_strip 22.68
set spine_density 20         ;# cell density allowed in the spine, percent
set spine_gap 60.0           ;# um free of that limit in the spine's middle, for the clock trunk
set junction_reach 25.0      ;# um of the west strip north and south of the spine under that limit
set east_channel 20.0        ;# engines to the top logic column
set place_density 0.60
set port_buffers 0           ;# the pads stand at the ports
set grid_fed_by_pads 1

# SPARE CELLS
# Groups of 15 cells on a 250 um grid where it meets free rows, and more
# beside the control and host logic, for about 2.5% of the top's logic
# cells.
set spare_pitch 250.0
set spare_grid_reach 30.0
set spare_modules {u_scheduler.* 2 u_spi_slave.* 1 u_register_file.* 1 u_peak_monitor.* 2 u_host_bridge.* 1 u_read_arbiter.l1_read_data_q* 1 u_read_arbiter.l2_read_data_q* 1}
set spare_module_spread 40.0
set spare_module_reach 150.0

# SCAN
# scan_en reaches the engines' registers through their own scan-enable
# trees, which their views carry, so at half the core period behind the pad
# it cannot meet the core clock. It switches only between shift and capture
# cycles at the tester's 40 ns, which the shift constraints time, so under
# the operating constraints the flow gives it the whole core period, enough
# for a tree to the top's flops.
set scan_enable_budget 0.0
set scan_enable_source u_pad_scan_en.u_cell/p2c
set scan_split_axis y
# Each chain runs from its input pad through a quarter of the top's flops,
# the last of them its link register, whose output drives an engine chain,
# whose output already drives the output pad.
set scan_chains {
  {u_pad_scan_in0.u_cell/p2c last:u_scan_link.link_q?0?$*}
  {u_pad_scan_in1.u_cell/p2c last:u_scan_link.link_q?1?$*}
  {u_pad_scan_in2.u_cell/p2c last:u_scan_link.link_q?2?$*}
  {u_pad_scan_in3.u_cell/p2c last:u_scan_link.link_q?3?$*}
}
set scan_never_last {*stage_q?0?* *first_q*}
# The constraints bound the crossings between the core clock and each other
# clock, and the other clocks share no path, so a chain changes between two
# of them only through core flops.
set scan_home_clock clk_core

# RESET TREES
# Nets that reach this many reset pins get a tree of buffers by location.
set reset_tree_min_loads 64
set reset_leaf_bin 60.0      ;# um
set reset_leaf_loads 8         ;# the kit's fanout limit, which repair no longer enforces on the kept trees
set reset_branch_loads 8
set reset_leaf_cell sg13g2_buf_4
set reset_branch_cell sg13g2_buf_16

# CLOCK TREE AND REPAIR
set clock_cluster_size 8     ;# the kit's fanout limit binds the tree too
set clock_max_skew 0.15
set clock_max_slew 0.18      ;# slow corner, for 150 ps at the typical one
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_reach 50.0     ;# um from a register to a leaf that takes it from across an SRAM
# With the engines fed from the pad buffer, the routed top gained 0.22 ns
# on them at the slow corner over the estimate (run r18, 0.10 allowed).
set engine_clock_allowance 0.40
set engine_clock_delay_cell sg13g2_buf_2
set engine_clock_step 0.10        ;# ns that a delay buffer adds, slow corner
set sram_clock_lead 0.45     ;# buffer clock pins ahead of the register leaves
set setup_margin 0.05
set remove_placement_buffers 1
set route_setup_margin 0.5
set hold_margin 0.05
set hold_margin_sram 0.10
set clock_hold_uncertainty 0.05   ;# the constraints' hold uncertainty on every clock
# Flat timing of the 1.4 top read the buffers' self-test result capture and
# the host bridge's wider register select at +0.085 and +0.11 ns with 0.05
# here (run r19), under the +0.10 ns kept since release 1.3.
set eco_setup_margin 0.20
set eco_hold_margin 0.05
set sram_input_slew 0.50     ;# ns at slow, against the SRAMs' 0.595 ns limit
set eco_rounds 3
set clock_pin_slew 0.19      ;# slow corner: a wire-bound 0.208 ns in the engine was 163 ps at typical (r06)

# ROUTING
# Lower layers keep room for pin access and the detailed router. Metal2
# and Metal3 keep less than in the engine, because they carry the read
# buses through the junction and along the spine, and the chip's cells are
# sparse elsewhere.
set layer_adjustments {Metal2 0.1 Metal3 0.25 Metal4-TopMetal1 0.05}
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
# A pad's net has no wire where its bond pad abuts the pad's pin, which
# the extraction takes for an open.
set extraction_options -allow_connection_faults
