# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
# Bond pads of the supply pads go on their pad's supply net.
add_global_connection -net VDD -inst_pattern {^IO_BOND_u_pad_[a-z]+_vdd[0-9]*$} -pin_pattern {^pad$}
add_global_connection -net VSS -inst_pattern {^IO_BOND_u_pad_[a-z]+_vss[0-9]*$} -pin_pattern {^pad$}
add_global_connection -net IOVDD -inst_pattern {^IO_BOND_u_pad_[a-z]+_iovdd$} -pin_pattern {^pad$}
add_global_connection -net IOVSS -inst_pattern {^IO_BOND_u_pad_[a-z]+_iovss$} -pin_pattern {^pad$}
# Pad supply pins that the ring's abutment has joined are moved onto the
# named supply nets.
global_connect -force
# The abutment made a net with a terminal for each supply ring of the pad
# cells. Once the pins sit on the supply nets these nets are empty, and
# their terminals, placed on bond pads, would short them.
foreach net [[ord::get_db_block] getNets] {
  if {[string match *_RING [$net getName]] && [llength [$net getITerms]] == 0} {
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
    odb::dbNet_destroy $net
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# A ring on TopMetal1 and TopMetal2 fed from the core supply pads, TopMetal2
# straps over the whole core, and TopMetal1 straps where the engines and
# the keep-out leave room. Every TopMetal2 line is under 5 um wide or keeps
# 5 um from its neighbour, for the kit's rule on wide parallel lines.
set rail_width [supply_rail_width]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.0 -offset 30.0 -spacing 46.0 -extend_to_core_ring
# The TopMetal2 straps, horizontal every 50 um, lie symmetric about the
# core's middle, so that the mirrored engine meets them where the other one
# does and both engines see the same grid.
set strap_width 4.0
set strap_step 50.0
set strap_offset [expr {fmod($core_y1 - $core_y0 - $strap_width, $strap_step) / 2 + $strap_step / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch [expr {2 * $strap_step}] -offset $strap_offset \
  -spacing [expr {$strap_step - $strap_width}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SAMPLE BUFFER GRID
# Turned buffers have their Metal4 supply pins running east to west, beside
# the horizontal Metal5. Vertical TopMetal1 straps cross them with via
# stacks and meet the TopMetal2 straps.
define_pdn_grid -name buffers -macro -cells {RM_IHPSG13_2P_.*} -grid_over_boundary
add_pdn_stripe -grid buffers -layer TopMetal1 -width 4.0 -pitch 30.0 -offset 8.0 -spacing 11.0
add_pdn_connect -grid buffers -layers {Metal4 TopMetal1}
add_pdn_connect -grid buffers -layers {TopMetal1 TopMetal2}

# ENGINE GRID
# The engines' supply pins are their TopMetal1 straps, which the TopMetal2
# straps cross.
define_pdn_grid -name engines -macro -cells {sqm_engine} -grid_over_boundary
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

pdngen
