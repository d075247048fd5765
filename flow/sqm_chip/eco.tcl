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
  # A pass that runs after another finds the pins already there.
  set box [$inst getBBox]
  set placed 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[$pin_box xMin] == [$box xMin] && [$pin_box yMin] == [$box yMin]} {
          set placed 1
        }
      }
    }
  }
  if {$placed} {
    continue
  }
  set count [llength [$net getBTerms]]
  set name [expr {$count == 0 ? [$net getName] : "[$net getName].$count"}]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
}
