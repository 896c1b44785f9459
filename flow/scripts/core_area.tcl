# cell and macro area of the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core of the target utilization, long side east-west, rounded up to whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_target [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION_TARGET)}]
set core_width [expr {ceil(sqrt($core_target * $::env(CORE_ASPECT)) / $site_width) * $site_width}]
set core_height [expr {ceil($core_target / $core_width / $row_height) * $row_height}]

# the outline fixed at RTL freeze stands for any later netlist, as long as it is on the site and row grid
if {[info exists ::env(CORE_OUTLINE)]} {
  lassign $::env(CORE_OUTLINE) core_width core_height
  foreach {size step} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
      utl::error FLW 2 "fixed core outline $::env(CORE_OUTLINE) is off the site and row grid"
    }
  }
}

# margins keep the die at the same aspect and leave room for the pins outside the rows
# twelve rows put the south core edge where a macro mirrored about x has its pins on M4 tracks
set margin_y [expr {12 * $row_height}]
set margin_x [expr {round($margin_y * $::env(CORE_ASPECT) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]

utl::report [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# the floorplan stage repairs timing before any later stage sets the cells to avoid
set_dont_use $::env(DONT_USE_CELLS)

# the collar select buffer carries the mbist case analysis, and buffer removal must not take it
set select_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^u_mbist[./]u_sel_buf$} [string map {\\ {}} [$inst getName]]]} {
    $inst setDoNotTouch 1
    incr select_buffers
  }
}
if {$select_buffers != 1} {
  utl::error FLW 1 "expected one u_mbist/u_sel_buf, found $select_buffers"
}
