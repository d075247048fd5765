# SCAN FLOPS
# Each flop is replaced by its scan twin under the same name. The scan
# enable is joined here and the scan data pins when the chains are stitched
# after the first placement.
set block [ord::get_db_block]
set scan_enable [terminal_net [stitch_terminal $scan_enable_source]]

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twin $plain]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set twin [[ord::get_db] findMaster [dict get $scan_twin $plain]]
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"
