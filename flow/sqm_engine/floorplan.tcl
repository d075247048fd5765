source $flow_dir/sqm_chip/size.tcl

# DIE AND ROWS
# The engine takes the whole slot that the chip leaves it, so the spare
# room goes to routing inside the engine.
set width $size::engine_width
set height $size::engine_height
# Rows reach the die on three sides, so no routing sliver is left beside
# the SRAM stack. The port edge keeps a margin for its pins. The first row
# starts one track up, or half of its supply rail and the straps that end
# on it would stick out of the die.
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 $rail_margin $width [expr {$height - $core_margin}]]
read_tracks
puts [format "Engine die %.2f x %.2f um" $width $height]

# SRAM STACK
# The stack stands in the south-west corner. The accumulator faces the
# snapshot across the drain channel, and the state SRAM sits back to back
# with the snapshot, its pins facing the NCOs at the input corner. The port
# edge is the north edge.
set accum [find_macro u_accum]
set snapshot [find_macro u_snapshot]
set state [find_macro u_state]

set core [[ord::get_db_block] getCoreArea]
set x [microns [$core xMin]]
set y [microns [$core yMin]]
place_macro -macro_name [$accum getName] -location [list $x $y] -orientation MX -exact
set y [expr {$y + [macro_height $accum] + $drain_channel}]
place_macro -macro_name [$snapshot getName] -location [list $x $y] -orientation R0 -exact
set y [expr {$y + [macro_height $snapshot] + $back_gap}]
place_macro -macro_name [$state getName] -location [list $x $y] -orientation MX -exact

# HALOS
# Rows are cut at the back halo all round, and pin edges get a blockage out
# to the wider halo, for the pin escapes.
cut_rows -halo_width_x $halo_back_edge -halo_width_y $halo_back_edge
foreach inst [list $accum $snapshot $state] {
  set pins_on_top [expr {[$inst getOrient] eq "MX"}]
  set below [expr {$pins_on_top ? 0 : $halo_pin_edge}]
  set above [expr {$pins_on_top ? $halo_pin_edge : 0}]
  add_halo $inst 0 $below 0 $above
}

# Wires between the port edge and the drain channel run down the east side
# of the stack, so the cells there, up to past its north-east corner, are
# kept sparse.
set stack_east [microns [[$state getBBox] xMax]]
set stack_top [microns [[$state getBBox] yMax]]
create_blockage -max_density $corner_density -region [list \
  [expr {$stack_east + $halo_back_edge}] [microns [[$accum getBBox] yMax]] \
  [expr {$stack_east + $halo_back_edge + $corner_relief}] [expr {$stack_top + $halo_pin_edge + $corner_relief}]]

# PORT PINS
# Read requests and schedule ports sit at the input corner (west end of the
# port edge) and the clock mid-edge. The read data come in on the west edge
# next to the port edge, from the read registers in the chip's west strip,
# and host and scan ports sit on the east edge next to the port edge,
# facing the chip's top logic column. Both keep their wires out of the
# spine between the engines, which has too few tracks for them.
set corner_pins [ports_matching {l1_read_enable l1_read_address* l2_read_enable l2_read_address* read_turn rst_n sched_ready slot_start slot_index* block_* snapshot_done}]
set west_pins [ports_matching {l1_read_data* l2_read_data*}]
set east_pins [ports_matching {host_* scan_* test_mode bist_*}]
# Pin slots fall on every fifth Metal4 track at the 2 um spacing.
set slot [expr {ceil($pin_spacing / 0.48) * 0.48}]
set middle [expr {$width / 2}]
set corner_end [expr {20.0 + ([llength $corner_pins] + 4) * $slot}]
set side_slot [expr {ceil($pin_spacing / 0.42) * 0.42}]
set side_top [expr {$height - $core_margin - 10.0}]
set east_bottom [expr {$side_top - ([llength $east_pins] + 4) * $side_slot}]
set west_bottom [expr {$side_top - ([llength $west_pins] + 4) * $side_slot}]
if {$corner_end >= $middle || min($east_bottom, $west_bottom) < $height - $east_reach} {
  fail "the engine's edges are too short for their pins"
}

place_pin -pin_name clk_core -layer $pin_layer -location [list $middle $height] -force_to_die_boundary
set_io_pin_constraint -pin_names $corner_pins -region top:20-$corner_end
set_io_pin_constraint -pin_names $east_pins -region right:$east_bottom-$side_top
set_io_pin_constraint -pin_names $west_pins -region left:$west_bottom-$side_top
place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance $pin_spacing
