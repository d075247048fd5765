set top sqm_engine

# LAYERS
set signal_layers Metal2-Metal5
set pin_layer Metal4

# FLOORPLAN
# In the slot of the core sized with the measured growth (1085.28 x 781.20
# um), global routing overflowed at the east end of the drain channel and
# above the SRAM stack until the channel was 130 um and the sparse strip
# east of the stack 80 um wide (run r06). The self-test's selects and read
# path add wires round the stack's east end, where the 1.4 engine overflowed
# by 6 to 16 tracks until the channel was 150 um and the strip held cells
# to 20% (run r19). The 1.5 placements overflowed at the channel's east
# exit, under the snapshot's south-east corner (up to 104% of what detailed
# routing can fill). Keeping the channel's last 40 um sparse piled its cells
# up just west of that (23 tracks), and a placement density of 0.64 gave 9
# tracks before the tree. A channel of 165 um routes with no overflow
# before and after the tree, its exit the tightest area at 96 to 97%; at
# 180 um the overflow moved north of the state SRAM (run r21).
set core_margin 4.0          ;# port edge to rows, room for the pins
set rail_margin 0.42         ;# south edge to rows, one Metal3 track
set halo_pin_edge 15.0       ;# SRAM pin edge to rows
set halo_back_edge 5.0       ;# other SRAM edges to rows
set drain_channel 165.0      ;# accumulator to snapshot, pin edges facing
set back_gap 10.0            ;# snapshot to state, back to back
set pin_spacing 2.0
# The self-test's 60 ports join the host and scan ports on the east edge,
# which then needs 439 um at the pin spacing.
set east_reach 460.0         ;# side pins within this of the port edge
set corner_relief 80.0       ;# sparse cells along the stack's east side
set corner_density 20

# RESET TREES
# The engine's reset synchronizer drives every register's reset pin.
set reset_tree_min_loads 64
set reset_leaf_bin 60.0      ;# um
set reset_leaf_loads 8         ;# the kit's fanout limit, which repair no longer enforces on the kept trees
set reset_branch_loads 8
set reset_leaf_cell sg13g2_buf_4
set reset_branch_cell sg13g2_buf_16

# PLACEMENT
set port_buffers 1
set place_density 0.68

# SPARE CELLS
# Groups of 15 cells on a 150 um grid where it meets free rows, and one or
# two more beside each module whose logic is most often fixed, for about
# 2.5% of the engine's logic cells. A grid point over an SRAM gets no group.
set spare_pitch 150.0
set spare_grid_reach 30.0
set spare_modules {u_control.* 2 u_drain.* 2 u_l1.* 1 u_l2.* 1 u_words.* 2 u_host.* 2}
set spare_module_spread 40.0
set spare_module_reach 150.0

# SCAN
set scan_enable_source scan_en
set scan_split_axis x
set scan_chains {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
}
# A chain may not end on the reset synchronizer's first stage.
set scan_never_last {*first_q*}

# VIEWS
set write_views 1

# CLOCK TREE AND REPAIR
set clock_cluster_size 8     ;# the kit's fanout limit binds the tree too
set clock_max_skew 0.15
set clock_max_slew 0.18      ;# slow corner, for 150 ps at the typical one
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_reach 50.0     ;# um from a register to a leaf that takes it from across an SRAM
set sram_clock_lead 0.70     ;# SRAM clock pins ahead of the register leaves
set setup_margin 0.05
set route_setup_margin 0.5
set hold_margin 0.05
set hold_margin_sram 0.10
set clock_hold_uncertainty 0.05   ;# the constraints' hold uncertainty on every clock

# ROUTING
# Lower layers keep room for pin access and the detailed router. With 0.4
# on Metal3 the release 1.4 placement overflowed global routing before the
# clock tree by one track on Metal3 at the state SRAM's north-east corner,
# and a strip widened to 100 um moved the overflow after the tree (5 tracks
# round the stack's east end). The detailed router had cleared that layout
# in 5 of its 64 iterations, so Metal3 keeps less back: with 0.35 the same
# placement routes with no overflow before and after the tree, and the
# detailed router ends clean (run r20). The release 1.5 placement, with
# the self-test's clock gates, overflowed the routed stage by one track at
# the drain channel's east exit, and a sparse patch there pushed cells west
# and gave 23. Every one of those edges had free tracks under the reserve,
# so Metal3 keeps 30% back. The overflow then moved to one Metal4 track
# beside the snapshot's south-east corner, again with free tracks, on a
# layer a quarter used, so Metal4 and Metal5 keep 10% back (run r21).
set layer_adjustments {Metal2 0.6 Metal3 0.30 Metal4-Metal5 0.10}
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
set extraction_options {}
# The drain's squaring paths came out of the ECO at +0.020 ns on the flow's
# own extraction with a margin of 0.05 (release 1.2), which flat timing
# reads too. 0.20 leaves +0.14 ns there after the ECO's routing.
set eco_setup_margin 0.20
set eco_hold_margin 0.05
set eco_rounds 3
# The first round of run r22 repaired the self-test select into the state
# write data to +0.22 ns, and routing its nets again left +0.036 ns.
set eco_setup_floor 0.10
set clock_pin_slew 0.19      ;# slow corner: a wire-bound 0.208 ns here was 163 ps at typical (r06)
