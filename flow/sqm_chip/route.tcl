# ENGINE INPUT DIODES
# The sign-off's antenna check reads the engines' inputs against their
# abstracts more strictly than the router's own check: in run r18 it found
# host_write_data[15] of u_engine1 at a ratio of 206.7 on Metal4, where the
# router's check read 141.8 and repaired nothing. Each engine input gets a
# diode beside its pin, outside the halo, before the global route.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sqm_engine"} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [iterm_point $iterm] x y
    set x [expr {$x > ([$outline xMin] + [$outline xMax]) / 2 ? [$outline xMax] + [dbu 12.0] : [$outline xMin] - [dbu 14.0]}]
    set diode [odb::dbInst_create $block $diode_master "engine_diode_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    # A reset tree's nets are kept from repair, and the diode joins one
    # where an engine's reset input hangs on a tree leaf.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    incr diodes
  }
}
if {$diodes == 0} {
  fail "no engine input found for a diode"
}
global_connect
detailed_placement
puts "Route: $diodes diodes beside the engines' inputs"
