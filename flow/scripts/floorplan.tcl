set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# macros by name, keyed by ring, row and column
# in two rows a ring's banks stand one over the other, and a pair holds a bank's two halves. in a single row a
# pair holds the ring's two banks, bank 0 to the west. row 0 is the upper row and row 1 the lower
set ring_rows [env_or FLOORPLAN_RING_ROWS 2]
set ring_type [env_or FLOORPLAN_RING_MACRO fakeram_256x64]
set journal_type [env_or FLOORPLAN_JOURNAL_MACRO fakeram_256x64]
set ring_macros [dict create]
set journal_macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  set type [[$inst getMaster] getName]
  if {[regexp {^u_ring([0-3])[./]u_collar_b([01])(?:h([01]))?[./]u_sram[./]u_macro$} $name -> ring bank half]
      && $type eq $ring_type && ($half eq "") == ($ring_rows == 1)} {
    if {$ring_rows == 1} {
      dict set ring_macros $ring,1,$bank $inst
    } else {
      dict set ring_macros $ring,$bank,$half $inst
    }
  } elseif {[regexp {^u_journal[./]u_collar_([01])[./]u_sram[./]u_macro$} $name -> half] && $type eq $journal_type} {
    dict set journal_macros $half $inst
  } else {
    utl::error FLW 2 "macro $name ($type) has no place in the floorplan"
  }
}
if {[dict size $ring_macros] != 8 * $ring_rows || [dict size $journal_macros] != 2} {
  utl::error FLW 3 "found [dict size $ring_macros] ring and [dict size $journal_macros] journal macros"
}
set rows_used [expr {$ring_rows == 1 ? {1} : {0 1}}]

set master [[dict get $ring_macros 0,1,0] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set journal_height [[[dict get $journal_macros 0] getMaster] getHeight]
# the channel between the macros of a pair and the gap between the macro rows, as requested before the
# macros snap to sites and to rows whose pins meet M4 tracks
set channel [expr {round([env_or FLOORPLAN_CHANNEL 12.0] * $dbu)}]
set gap [expr {round([env_or FLOORPLAN_GAP 24.0] * $dbu)}]
set pair_width [expr {2 * $macro_width + $channel}]

# placement grid
# a macro stands on a site and a row, and its M4 pins on M4 tracks; rows and tracks agree every 2.16 um,
# in a phase that depends on whether the orientation mirrors the macro about x
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set m4_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]

set grid [dict create core_lx $core_lx core_ly $core_ly site $site_width row $row_height \
  m4_origin $m4_origin m4_pitch $m4_pitch]

proc place_on_grid {inst x y orient search grid} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set height [$master getHeight]
  set pin_box [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getBBox]
  set pin [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  dict with grid {
    set x [expr {$core_lx + ($x - $core_lx) / $site * $site}]
    set first_row [expr {($y - $core_ly) / $row}]
    foreach step $search {
      set candidate [expr {$core_ly + ($first_row + $step) * $row}]
      set pin_y [expr {$orient in {MX R180} ? $candidate + $height - $pin : $candidate + $pin}]
      if {($pin_y - $m4_origin) % $m4_pitch == 0} {
        place_macro -macro_name [$inst getName] -orientation $orient -exact \
          -location [list [expr {double($x) / $dbu}] [expr {double($candidate) / $dbu}]]
        return
      }
    }
  }
  utl::error FLW 7 "no row near [expr {$y / 1000.0}] puts the pins of $orient [$inst getName] on M4 tracks"
}

set upward {0 1 2 3 4 5 6 7 8}
set downward {0 -1 -2 -3 -4 -5 -6 -7 -8}
set nearest {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8}

# ring array flush with the south and east core edges
# the pins sit on the macro's west edge and the read data at its south end, so each pair faces its channel,
# the rows face the gap, and a single lower row faces north
set orient_of {0,0 MY 0,1 R0 1,0 R180 1,1 MX}
foreach key [dict keys $ring_macros] {
  lassign [split $key ,] ring row column
  set x [expr {$core_ux - (4 - $ring) * $pair_width + $column * ($macro_width + $channel)}]
  if {$row == 0} {
    place_on_grid [dict get $ring_macros $key] $x [expr {$core_ly + $macro_height + $gap}] \
      [dict get $orient_of $row,$column] $nearest $grid
  } else {
    place_on_grid [dict get $ring_macros $key] $x $core_ly [dict get $orient_of $row,$column] $upward $grid
  }
}

# pairs stand back to back, and snapping to sites can leave a sliver between two macros' M4 obstructions
# narrower than the M4 spacing, so the west macro of such a pair moves east by whole sites
set m4_spacing [[[[ord::get_db] getTech] findLayer M4] getSpacing]
for {set ring 1} {$ring < 4} {incr ring} {
  foreach row $rows_used {
    set east [[dict get $ring_macros [expr {$ring - 1}],$row,1] getBBox]
    set west [dict get $ring_macros $ring,$row,0]
    lassign [$west getLocation] x y
    set gap [expr {$x - [$east xMax]}]
    if {$gap > 0 && $gap < $m4_spacing} {
      set shift [expr {int(ceil(double($m4_spacing - $gap) / $site_width)) * $site_width}]
      $west setPlacementStatus PLACED
      $west setLocation [expr {$x + $shift}] $y
      utl::report "[plain_name $west] moved [expr {double($shift) / $dbu}] um east, off its neighbour's obstruction"
    }
  }
}

# journal pair in the north-west corner, facing its own channel
foreach half {0 1} {
  set x [expr {$core_lx + $half * ($macro_width + $channel)}]
  place_on_grid [dict get $journal_macros $half] $x [expr {$core_uy - $journal_height}] \
    [expr {$half == 0 ? "MY" : "R0"}] $downward $grid
}

# halos
set halo [expr {round(1.08 * $dbu)}]
foreach inst [concat [dict values $ring_macros] [dict values $journal_macros]] {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {double([$box xMin] - $halo) / $dbu}] [expr {double([$box yMin] - $halo) / $dbu}] \
    [expr {double([$box xMax] + $halo) / $dbu}] [expr {double([$box yMax] + $halo) / $dbu}]]
}

# channel mouths
# a single row's ring channels carry all of a pair's read and write data out at their north ends, so placement
# keeps the band's cells off each mouth and the wires fan out over the macros before they cross the row's top
# edge. the blockage is soft because the tap cells stand under it, and repair may still use it
set mouth [env_or FLOORPLAN_MOUTH_KEEPOUT {}]
if {$mouth ne "" && $ring_rows == 1} {
  lassign $mouth mouth_width mouth_height
  for {set ring 0} {$ring < 4} {incr ring} {
    set left [[dict get $ring_macros $ring,1,0] getBBox]
    set right [[dict get $ring_macros $ring,1,1] getBBox]
    set centre [expr {double([$left xMax] + [$right xMin]) / 2 / $dbu}]
    set bottom [expr {double([$left yMax] + $halo) / $dbu}]
    create_blockage -soft -region [list [expr {$centre - $mouth_width / 2}] $bottom \
      [expr {$centre + $mouth_width / 2}] [expr {$bottom + $mouth_height}]]
  }
}

# channel fences
# only the two collars of a pair and the unit's registers that drive the macro address and enables may
# sit in the channel between the macros, and hold buffers must join the group when they are added
proc collar_members {block prefix unit macro} {
  set members {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string first $prefix $name] == 0 && $inst != $macro} {
      lappend members $inst
    }
  }

  set frontier {}
  foreach iterm [$macro getITerms] {
    if {[regexp {^(addr_in|ce_in|we_in)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
          if {[lsearch -exact $members $driver] < 0 && [string first $unit [plain_name $driver]] == 0} {
            lappend members $driver
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $members
}

# a register whose output reaches a port through inverters and buffers (a collar's fail flag)
proc drives_port {inst} {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    return 0
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} {
        return 1
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets [lmap net $next {if {$net eq "NULL"} continue; set net}]
  }
  return 0
}

proc channel_fence {block name box members} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst [lsort -unique $members] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  utl::report "$name: [llength [$group getInsts]] cells"
}

for {set ring 0} {$ring < 4} {incr ring} {
  foreach row $rows_used {
    set left [[dict get $ring_macros $ring,$row,0] getBBox]
    set right [[dict get $ring_macros $ring,$row,1] getBBox]
    set members {}
    foreach column {0 1} {
      set macro [dict get $ring_macros $ring,$row,$column]
      set prefix [regsub {u_sram[./]u_macro$} [plain_name $macro] {}]
      lappend members {*}[collar_members $block $prefix u_ring$ring $macro]
    }
    # a single row's channels are a whole macro high, and the flag of a collar register at the south end of one
    # would climb 84 um before it could turn west to its pin, so such registers stay out of the fence
    if {$ring_rows == 1} {
      set members [lmap inst $members {if {[drives_port $inst]} continue; set inst}]
    }
    set name [expr {$ring_rows == 1 ? "channel_r$ring" : "channel_r${ring}_b$row"}]
    channel_fence $block $name \
      [list [expr {[$left xMax] + $halo}] [$left yMin] [expr {[$right xMin] - $halo}] [$left yMax]] $members
  }
}
set left [[dict get $journal_macros 0] getBBox]
set right [[dict get $journal_macros 1] getBBox]
set members {}
foreach half {0 1} {
  set macro [dict get $journal_macros $half]
  set prefix [regsub {u_sram[./]u_macro$} [plain_name $macro] {}]
  lappend members {*}[collar_members $block $prefix u_journal $macro]
}
channel_fence $block channel_journal \
  [list [expr {[$left xMax] + $halo}] [$left yMin] [expr {[$right xMin] - $halo}] [$left yMax]] $members

# pins
# each edge takes its groups in data-flow order, spread evenly over the span given and set on tracks
proc track_positions {block layer_name from to count} {
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set inside {}
  foreach track $tracks {
    if {$track >= $from && $track <= $to} {
      lappend inside $track
    }
  }
  if {[llength $inside] < $count} {
    utl::error FLW 4 "$count pins do not fit on [llength $inside] $layer_name tracks"
  }
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [lindex $inside [expr {int(($index + 0.5) * [llength $inside] / $count)}]]
  }
  return $positions
}

# a name in FLOORPLAN_EMPTY_PINS is a port that this level lacks. it keeps its place in the order on its edge,
# and the place stays empty, so that every other pin stands where the block has it
proc ports_matching {block patterns} {
  global pins_taken
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [plain_name $bterm]
      if {[string match $pattern $name]} {
        if {[info exists pins_taken($name)]} {
          utl::error FLW 6 "port $name matches two pin groups"
        }
        set pins_taken($name) 1
        lappend group $name
      }
    }
    foreach name [env_or FLOORPLAN_EMPTY_PINS {}] {
      if {[string match $pattern $name] && ![info exists pins_taken($name)]} {
        if {[$block findBTerm $name] ne "NULL"} {
          utl::error FLW 8 "port $name is present, and its place was to stay empty"
        }
        set pins_taken($name) 1
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc place_edge {block edge layer_name from to patterns} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set names [ports_matching $block $patterns]
  set positions [track_positions $block $layer_name $from $to [llength $names]]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set length [expr {10 * $width}]
  set placed 0
  foreach name $names position $positions {
    if {$name in [env_or FLOORPLAN_EMPTY_PINS {}]} {
      continue
    }
    incr placed
    set at [expr {double($position) / $dbu}]
    switch $edge {
      north {
        set location [list $at [expr {double([$die yMax]) / $dbu - $length / 2}]]
        set size [list $width $length]
      }
      south {
        set location [list $at [expr {double([$die yMin]) / $dbu + $length / 2}]]
        set size [list $width $length]
      }
      west {
        set location [list [expr {double([$die xMin]) / $dbu + $length / 2}] $at]
        set size [list $length $width]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
  }
  return $placed
}

set placed 0
incr placed [place_edge $block north M5 $core_lx $core_ux {
  m_axi_aw* m_axi_w* m_axi_b* m_axi_ar* m_axi_r*
}]
set journal_bottom [expr {$core_uy - $journal_height - 2 * $halo}]
incr placed [place_edge $block west M4 $core_ly $journal_bottom {
  lkup_rsp_* rst_n clk lkup_req_* upd_req_*
}]
set array_left [expr {$core_ux - 4 * $pair_width - 2 * $halo}]
incr placed [place_edge $block south M5 $core_lx $array_left {
  s_axil_* cfg_rst_n cfg_clk bist_* scan_en scan_in* scan_out*
}]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 5 "placed $placed of [llength [$block getBTerms]] ports"
}
foreach name [env_or FLOORPLAN_EMPTY_PINS {}] {
  if {![info exists ::pins_taken($name)]} {
    utl::error FLW 9 "empty pin place $name is in no pin group"
  }
}
