# CHIP CORE AND ENGINE SLOT
# The core side is set so that the standard cells of the top and of both
# engines fill the target share of the core that SRAMs, halos and the
# keep-out leave. Both floorplans source this file, so they agree.

namespace eval size {}

# Each level's settings and cell areas are read in an interpreter of their
# own, because the files of both levels set the same names.
proc size::read_values {files} {
  set reader [interp create]
  foreach file $files {
    $reader eval [list source $file]
  }
  set values {}
  foreach name [$reader eval {info globals}] {
    if {![$reader eval [list array exists $name]]} {
      dict set values $name [$reader eval [list set $name]]
    }
  }
  interp delete $reader
  return $values
}

proc size::master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no LEF for $name"
  }
  return [list [::microns [$master getWidth]] [::microns [$master getHeight]]]
}

proc size::derive {} {
  set engine [read_values [list $::env(ENGINE_AREA) [file join $::flow_dir sqm_engine setup.tcl]]]
  set chip [read_values [list $::env(CHIP_AREA) [file join $::flow_dir sqm_chip setup.tcl]]]

  # Engine SRAMs keep the pin-edge halo on one side and the back halo on the others.
  set halo_back [dict get $engine halo_back_edge]
  set halo_pin [dict get $engine halo_pin_edge]
  set engine_sram_area 0.0
  foreach name [dict get $engine area_macros] {
    lassign [master_size $name] width height
    set engine_sram_area [expr {$engine_sram_area + ($width + 2 * $halo_back) * ($height + $halo_pin + $halo_back)}]
  }

  set halo [dict get $chip buffer_halo]
  set buffer_area 0.0
  lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] buffer_length buffer_depth
  foreach name [lsearch -all -inline [dict get $chip area_macros] RM_*] {
    lassign [master_size $name] width height
    set buffer_area [expr {$buffer_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
  }

  set target [dict get $chip target_utilization]
  set growth [dict get $chip repair_growth]
  set keepout [dict get $chip keepout_side]
  set cells [expr {[dict get $chip area_cells] + 2 * [dict get $engine area_cells]}]
  set scan [expr {[dict get $chip area_scan_growth] + 2 * [dict get $engine area_scan_growth]}]
  set grown [expr {($cells + $scan) * $growth}]
  set core_area [expr {$grown / $target + $buffer_area + 2 * $engine_sram_area + $keepout ** 2}]
  # The side is a whole number of site widths and of row heights, so the
  # rows fill a square core exactly.
  set step [expr {0.48 * 63}]
  variable core_side [expr {ceil(sqrt($core_area) / $step) * $step}]

  lassign [master_size sg13g2_IOPadIn] pad_width pad_depth
  variable die_side [expr {$core_side + 2 * ([dict get $chip seal_space] + [dict get $chip bond_space] + $pad_depth + [dict get $chip core_space])}]

  # Engine slot west of the keep-out and the top column, one on each side
  # of the spine, in whole Metal4 and Metal3 pitches. The clock strip along
  # the south edge holds the clock pad's buffer.
  set free_width [expr {$core_side - $buffer_depth - [dict get $chip west_strip] - [dict get $chip east_channel] - $keepout}]
  variable engine_width [expr {floor($free_width / 0.48) * 0.48}]
  variable engine_height [expr {floor(($core_side - [dict get $chip spine] - [dict get $chip clock_strip]) / 2 / 0.42) * 0.42}]

  set lines {}
  lappend lines [format "top cells                        %10.0f um2" [dict get $chip area_cells]]
  lappend lines [format "engine cells, each               %10.0f um2" [dict get $engine area_cells]]
  lappend lines [format "scan flop growth, all levels     %10.0f um2" $scan]
  lappend lines [format "repair growth                    %10.2f" $growth]
  lappend lines [format "cells after repair               %10.0f um2" $grown]
  lappend lines [format "at %.0f%% of the free core         %10.0f um2" [expr {100 * $target}] [expr {$grown / $target}]]
  lappend lines [format "buffers with halos               %10.0f um2" $buffer_area]
  lappend lines [format "engine SRAMs with halos, both    %10.0f um2" [expr {2 * $engine_sram_area}]]
  lappend lines [format "keep-out                         %10.0f um2" [expr {$keepout ** 2}]]
  lappend lines [format "core area                        %10.0f um2" $core_area]
  lappend lines [format "core side, in steps of %.2f um   %10.2f um" $step $core_side]
  lappend lines [format "die side                         %10.0f um" $die_side]
  lappend lines [format "engine slot                      %10.2f x %.2f um" $engine_width $engine_height]
  set report [join $lines \n]
  set channel [open $::report_dir/core_size.rpt w]
  puts $channel $report
  close $channel
  puts "Core size derivation\n$report"
}

size::derive
