# ECO EDITS
# No functional edit so far. The stage repairs timing on the routed chip and
# routes the touched nets again.

# SUPPLY PINS
# The chip takes its supplies at the bond pads of its supply pads, so each of
# those gets a block pin on TopMetal2 over its bond pad. Sign-off feeds the
# drop analysis there.
set block [ord::get_db_block]
set pin_layer [[[ord::get_db] getTech] findLayer TopMetal2]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
    continue
  }
  set net [[$inst findITerm pad] getNet]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set count [llength [$net getBTerms]]
  set name [expr {$count == 0 ? [$net getName] : "[$net getName].$count"}]
  if {[$block findBTerm $name] ne "NULL"} {
    continue
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  set box [$inst getBBox]
  odb::dbBox_create $bpin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
}
