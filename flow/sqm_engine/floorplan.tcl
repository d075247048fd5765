source $flow_dir/sqm_chip/size.tcl

# DIE AND ROWS
# The engine takes the whole slot that the chip leaves it, so the spare
# room goes to routing inside the engine.
set width $size::engine_width
set height $size::engine_height
# Rows reach the die on three sides, so no routing sliver is left beside
# the SRAM stack. The port edge keeps a margin for its pins.
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width [expr {$height - $core_margin}]]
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

# PORT PINS
# Read and schedule ports sit at the input corner (west end of the port
# edge), the clock mid-edge, host and scan ports east of it towards the top
# logic column.
set corner_pins [ports_matching {l1_read_* l2_read_* read_turn rst_n sched_ready slot_start slot_index* block_* snapshot_done}]
set host_pins [ports_matching {host_*}]
set scan_pins [ports_matching {scan_*}]
# Pin slots fall on every fifth Metal4 track at the 2 um spacing.
set slot [expr {ceil($pin_spacing / 0.48) * 0.48}]
set middle [expr {$width / 2}]
set corner_end [expr {20.0 + ([llength $corner_pins] + 4) * $slot}]
set host_start [expr {$middle + 10.0}]
set host_end [expr {$host_start + ([llength $host_pins] + 4) * $slot}]
set scan_end [expr {$host_end + 10.0 + ([llength $scan_pins] + 4) * $slot}]
if {$corner_end >= $middle || $scan_end >= $width - 10.0} {
  fail "the port edge is too short for its pins"
}

place_pin -pin_name clk_core -layer $pin_layer -location [list $middle $height] -force_to_die_boundary
set_io_pin_constraint -pin_names $corner_pins -region top:20-$corner_end
set_io_pin_constraint -pin_names $host_pins -region top:$host_start-$host_end
set_io_pin_constraint -pin_names $scan_pins -region top:[expr {$host_end + 10.0}]-$scan_end
place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance $pin_spacing
