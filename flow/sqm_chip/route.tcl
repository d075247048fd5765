# ENGINE EDGE DIODES
# The engine's abstract carries no antenna values, so a net across its edge
# can break the rule while the check passes. Each engine input gets a diode
# beside its pin, and each gate that an engine drives one beside the gate.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set spots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sqm_engine"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend spots [list $net [iterm_point $iterm]]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          lappend spots [list $net [iterm_point $load]]
        }
      }
    }
  }
}
set index 0
foreach spot $spots {
  lassign $spot net point
  set cell [odb::dbInst_create $block $diode "engine_diode_$index"]
  $cell setLocation {*}$point
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  incr index
}
puts "Antennas: $index diodes at the engines' edges"
detailed_placement
global_connect
