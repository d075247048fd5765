# ECO EDITS
# No functional edit so far. The stage repairs timing on the routed chip and
# routes the touched nets again.

# SAMPLE BUFFER INPUTS
# Sign-off's extraction read u_l2_buffer A_ADDR[5] at 0.600 ns where the
# flow's read 0.591 ns, against the SRAM's limit of 0.595 ns (run r18). A
# net into an SRAM input whose slew is over sram_input_slew gets a buf_4
# beside its driver, as a violation would.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins -quiet [iterm_name $iterm]]
    set slew [expr {$pin eq "" ? 0.0 : max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $sram_input_slew} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
        set location [lmap value [[$other getInst] getLocation] {microns $value}]
        set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location $location]
        puts [format "ECO: %s drives %s into %s, %.3f ns, for slew" [get_full_name $buffer] [$net getName] [iterm_name $iterm] $slew]
      }
    }
  }
}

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
