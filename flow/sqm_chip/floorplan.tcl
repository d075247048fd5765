source $flow_dir/sqm_chip/size.tcl

# DIE AND CORE
set core_side $size::core_side
set die_side $size::die_side
lassign [size::master_size sg13g2_IOPadIn] pad_width pad_depth
set ring_offset [expr {$seal_space + $bond_space}]
set core_x0 [expr {ceil(($ring_offset + $pad_depth + $core_space) / 0.48) * 0.48}]
set core_y0 [expr {ceil(($ring_offset + $pad_depth + $core_space) / 3.78) * 3.78}]
set core_x1 [expr {$core_x0 + $core_side}]
set core_y1 [expr {$core_y0 + $core_side}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
read_tracks
set core [[ord::get_db_block] getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}] core_x0 core_y0 core_x1 core_y1
puts [format "Chip die %.2f um, core %.2f x %.2f um" $die_side [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# PAD RING
# Each side has 14 lead sites at one pitch. The four north-east sites stay
# as filler for the process monitor of the next revision.
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $ring_offset
set side_length [expr {$die_side - 2 * ($ring_offset + $pad_depth)}]
set pitch [expr {$side_length / 14}]
foreach {row pads} [list IO_WEST $west_pads IO_SOUTH $south_pads IO_EAST $east_pads IO_NORTH $north_pads] {
  if {[llength $pads] != 14} {
    fail "$row lists [llength $pads] sites, not 14"
  }
  set site 0
  foreach pad $pads {
    if {$pad ne "-"} {
      set location [expr {$ring_offset + $pad_depth + ($site + 0.5) * $pitch - $pad_width / 2}]
      place_pad -row $row -location [snap $location 1.0] [[find_pad $pad] getName]
    }
    incr site
  }
}
place_corners sg13g2_Corner
foreach row {IO_WEST IO_SOUTH IO_EAST IO_NORTH} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Bond pads stand outside the pad cells, in the space left for them.
set pad_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
lassign [size::master_size bondpad_70x70] bond_width bond_depth
place_bondpad -bond bondpad_70x70 -offset [list [expr {($pad_width - $bond_width) / 2}] [expr {-$bond_depth}]] $pad_cells
remove_io_rows
check_pad_count

# Each signal port gets one block pin, on TopMetal1 over its pad cell's pad
# pin, which abuts the bond pad, in place of those that the pad placement
# made on the pad and the bond pad. Signals stay below TopMetal2, and a port
# with one pin is what the router's checker reads.
set block [ord::get_db_block]
set port_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm pad]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set bterms [[$iterm getNet] getBTerms]
  if {[llength $bterms] != 1} {
    fail "the pad net of [$inst getName] has [llength $bterms] ports, not one"
  }
  set bterm [lindex $bterms 0]
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  set box [$iterm getBBox]
  odb::dbBox_create $bpin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] != 1} {
    fail "port [$bterm getName] has [llength [$bterm getBPins]] pins, not one"
  }
}

# SAMPLE BUFFERS
# West column, turned so that their pin edges face east. L1 is in the north
# half, L2 in the south half, and the junction between them is level with
# the spine, which the clock strip moves north of the core's middle.
set middle [expr {$core_y0 + ($core_side + $clock_strip) / 2}]
set l1_buffer [find_macro u_l1_buffer]
set l2_buffer [find_macro u_l2_buffer]
set buffer_length [macro_width $l1_buffer]
place_macro -macro_name [$l1_buffer getName] -orientation R90 -exact \
  -location [list $core_x0 [snap [expr {$middle + $spine / 2}] 0.42]]
place_macro -macro_name [$l2_buffer getName] -orientation R90 -exact \
  -location [list $core_x0 [snap [expr {$middle - $spine / 2 - $buffer_length}] 0.42]]

# ENGINES
# Stacked with their port edges on the spine: engine 0 above the clock
# strip at the south edge, engine 1 mirrored at the north edge, both west of
# the top logic column.
set engine_x [snap [expr {$core_x0 + [macro_width $l1_buffer] + $west_strip}] 0.48]
set engine0 [[ord::get_db_block] findInst u_engine0]
set engine1 [[ord::get_db_block] findInst u_engine1]
place_macro -macro_name u_engine0 -orientation R0 -exact -location [list $engine_x [expr {$core_y0 + $clock_strip}]]
set engine_height [macro_height $engine0]
place_macro -macro_name u_engine1 -orientation MX -exact \
  -location [list $engine_x [snap [expr {$core_y1 - $engine_height}] 0.42]]
if {[microns [[$engine0 getBBox] xMax]] > $core_x1 - $keepout_side - $east_channel} {
  fail "the engines reach into the top logic column"
}

# The spine carries the clock trunk and the wires between the junction and
# the top logic column. Left open, it fills with top logic, whose local
# wires then block the way through.
# Its middle, above the clock pad, stays free of the limit: the tree
# builder legalized its trunk buffers from there to the spine's west end
# and back east, 1.5 mm of trunk wire (run r19).
# The limit starts at the buffers' pin edges, since the junction between
# them, where the spine's wires turn into the west column, overflowed the
# routed stage by up to five tracks when left open (run r21).
set spine_y0 [microns [[$engine0 getBBox] yMax]]
set spine_y1 [microns [[$engine1 getBBox] yMin]]
set spine_x0 [microns [[$l1_buffer getBBox] xMax]]
set spine_x1 [microns [[$engine0 getBBox] xMax]]
set spine_middle [expr {($engine_x + $spine_x1) / 2}]
create_blockage -max_density $spine_density \
  -region [list $spine_x0 $spine_y0 [expr {$spine_middle - $spine_gap / 2}] $spine_y1]
create_blockage -max_density $spine_density \
  -region [list [expr {$spine_middle + $spine_gap / 2}] $spine_y0 $spine_x1 $spine_y1]
# The corners of the west strip beside the junction, where the spine's wires
# turn north and south along the buffers' pin edges, take the same limit:
# with the SRAM inputs' hold margin in effect the north corner overflowed
# the routed stage by three vertical tracks, 4 to 11 um above the spine
# (run r22).
create_blockage -max_density $spine_density \
  -region [list $spine_x0 [expr {$spine_y0 - $junction_reach}] $engine_x $spine_y0]
create_blockage -max_density $spine_density \
  -region [list $spine_x0 $spine_y1 $engine_x [expr {$spine_y1 + $junction_reach}]]

# HALOS AND KEEP-OUT
# The keep-out in the north-east corner of the core holds no cells and no
# wiring below TopMetal2.
cut_rows -halo_width_x $buffer_halo -halo_width_y $buffer_halo
set keepout [list [expr {$core_x1 - $keepout_side}] [expr {$core_y1 - $keepout_side}] $core_x1 $core_y1]
remove_rows_in $keepout
create_blockage -region $keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value $keepout {dbu $value}]
}
