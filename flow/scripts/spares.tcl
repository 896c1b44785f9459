set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# spare cell groups, placed right after global placement as fixed instances, so that repair, the clock tree
# and legalization build around them. Every figure below is read from the floorplan: the core, the macro
# array, the gap between its rows, the pair channels and the rows.

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master {name} {
  set found [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
  if {$found eq "NULL"} {
    utl::error FLW 60 "no cell ${name}_ASAP7_75t_L"
  }
  return $found
}

# the mix: name in the group, cell, and what it is for (the specification's section on spare cells)
set row_mix {
  tielo TIELOx1 tiehi TIEHIx1
  inv1 INVx1 inv2 INVx2 inv3 INVx3
  buf2 BUFx2 buf4 BUFx4
  nand2a NAND2x1 nand2b NAND2x1 nor2a NOR2x1 nor2b NOR2x1
  and2 AND2x2 or2 OR2x2 xor2 XOR2x2
  aoi22 AOI22x1 oai22 OAI22x1
  hb HB1xp67
  dffa SDFHx1 dffb SDFHx1
}
set channel_mix {
  tielo TIELOx1 tiehi TIEHIx1
  inv1 INVx1 inv2 INVx2
  nand2a NAND2x1 nor2a NOR2x1 aoi22 AOI22x1
  hb HB1xp67
  dffa SDFHx1
}
set clocks_of {dffa clk dffb clk}
set corner_clocks_of {dffa clk dffb cfg_clk}
set channel_clocks_of {dffa clk}

# floorplan figures
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set halo [um 1.08]
set ring_boxes {}
set journal_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match *u_journal* [$inst getName]]} {
    lappend journal_boxes [$inst getBBox]
  } else {
    lappend ring_boxes [$inst getBBox]
  }
}
set ring_rows [expr {[info exists ::env(FLOORPLAN_RING_ROWS)] ? $::env(FLOORPLAN_RING_ROWS) : 2}]
if {[llength $ring_boxes] != 8 * $ring_rows || [llength $journal_boxes] != 2} {
  utl::error FLW 61 "found [llength $ring_boxes] ring and [llength $journal_boxes] journal macros"
}
set array_lx [tcl::mathfunc::min {*}[lmap box $ring_boxes {$box xMin}]]
set array_uy [tcl::mathfunc::max {*}[lmap box $ring_boxes {$box yMax}]]
set journal_ly [tcl::mathfunc::min {*}[lmap box $journal_boxes {$box yMin}]]
set journal_ux [tcl::mathfunc::max {*}[lmap box $journal_boxes {$box xMax}]]
set lower_uy [tcl::mathfunc::min {*}[lmap box $ring_boxes {$box yMax}]]
set upper_ly [tcl::mathfunc::max {*}[lmap box $ring_boxes {$box yMin}]]
set gap_y [expr {($lower_uy + $upper_ly) / 2}]

# the channels are the fences that the floorplan made, each with its group
# a single row's ring channels are a whole ring macro high, and get as many groups as the level sets
set channels {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL" || ![regexp {^channel_(r[0-3])(?:_(b[01]))?$|^channel_(journal)$} [$group getName] -> ring bank journal]} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set tag [expr {$journal ne "" ? "cj" : "c$ring$bank"}]
  lappend channels [list $tag $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $channels] != 4 * $ring_rows + 1} {
  utl::error FLW 62 "found [llength $channels] pair channels, not [expr {4 * $ring_rows + 1}]"
}
set ring_channel_groups [expr {[info exists ::env(SPARE_RING_CHANNEL_GROUPS)] ? $::env(SPARE_RING_CHANNEL_GROUPS) : 1}]

# places, as group centres
# rows: a grid of about 25 um over the west strip below the journal pair and over the north strip, each
# strip cut into the whole number of steps nearest to 25 um, so that no point of a strip is more than about
# 14 um from a centre in x or in y
set pitch [um 25.0]
proc spread {from to pitch} {
  set count [expr {max(1, int(round(double($to - $from) / $pitch)))}]
  set step [expr {double($to - $from) / $count}]
  lmap index [lsearch -all [lrepeat $count x] x] {expr {round($from + ($index + 0.5) * $step)}}
}
set places {}
set index 0
foreach y [spread $core_ly [expr {$journal_ly - $halo}] $pitch] {
  foreach x [spread $core_lx [expr {$array_lx - $halo}] $pitch] {
    lappend places [list [format r%02d $index] row $x $y]
    incr index
  }
}
foreach y [spread [expr {$array_uy + $halo}] $core_uy $pitch] {
  foreach x [spread [expr {$journal_ux + $halo}] $core_ux $pitch] {
    lappend places [list [format r%02d $index] row $x $y]
    incr index
  }
}

# gap: on its centre line at each channel mouth, and midway between the array's west edge, the mouths and
# the east core edge, so that no point of the gap is more than about 11.4 um from a centre in x
set mouths [lsort -integer [lsort -unique [lmap channel $channels {
  if {[lindex $channel 0] eq "cj"} continue
  expr {([lindex $channel 2] + [lindex $channel 4]) / 2}
}]]]
set gap_x {}
set previous $array_lx
foreach mouth [concat $mouths $core_ux] {
  lappend gap_x [expr {($previous + $mouth) / 2}]
  if {$mouth != $core_ux} {
    lappend gap_x $mouth
  }
  set previous $mouth
}
set index 0
if {$ring_rows == 2} {
  foreach x $gap_x {
    lappend places [list g$index gap $x $gap_y]
    incr index
  }
}

# channels: one small group in the middle of each, or in a ring channel of a single row a group at a quarter
# and at three quarters of its height, since the address and enable cells by the pins at its south end would
# be over 30 um from a group in the middle
foreach channel $channels {
  lassign $channel tag group lx ly ux uy
  set count [expr {$tag eq "cj" ? 1 : $ring_channel_groups}]
  set suffixes [dict get {1 {{}} 2 {s n}} $count]
  for {set index 0} {$index < $count} {incr index} {
    set y [expr {$ly + (2 * $index + 1) * ($uy - $ly) / (2 * $count)}]
    lappend places [list $tag[lindex $suffixes $index] channel [expr {($lx + $ux) / 2}] $y $group $lx $ux]
  }
}

# obstacles: fixed cells and hard blockages, by row
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
# hooks are sourced inside a procedure, so what the procedures share lives in ::spare
set ::spare(taken) [dict create]
set ::spare(row_height) $row_height
proc take {y lx ux} {
  dict lappend ::spare(taken) $y [list $lx $ux]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take [$box yMin] [$box xMin] [$box xMax]
  }
}
set ::spare(hard) {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::spare(hard) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# the first free x at or after x in the row at y for a cell of width w, between lx and ux
proc free_x {y x w lx ux} {
  set top [expr {$y + $::spare(row_height)}]
  for {set tries 0} {$tries < 1000} {incr tries} {
    if {$x < $lx || $x + $w > $ux} {
      return ""
    }
    set moved 0
    if {[dict exists $::spare(taken) $y]} {
      foreach span [dict get $::spare(taken) $y] {
        lassign $span from to
        if {$x < $to && $x + $w > $from} {
          set x $to
          set moved 1
        }
      }
    }
    foreach {bx0 by0 bx1 by1} $::spare(hard) {
      if {$y < $by1 && $top > $by0 && $x < $bx1 && $x + $w > $bx0} {
        set x $bx1
        set moved 1
      }
    }
    if {!$moved} {
      return $x
    }
  }
  return ""
}

# the clock nets that ungated registers of each clock share, past any port buffer
proc clock_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}
set clock_nets [dict create clk [clock_net clk] cfg_clk [clock_net cfg_clk]]

# scan enable: the net on the SE pin of the scan flop nearest to the group
set ::spare(scan_flops) [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set inst
}]
proc nearest_scan_enable {x y} {
  set best ""
  set distance 0
  foreach flop $::spare(scan_flops) {
    lassign [$flop getLocation] fx fy
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $flop
      set distance $d
    }
  }
  [$best findITerm SE] getNet
}

# groups in the south-west corner, beside the configuration slave and the BIST controller, hold one flop on
# each clock: row groups west of the array and below the top of the gap, or of a single macro row
set corner_top [expr {$ring_rows == 2 ? $upper_ly : $array_uy}]
proc in_corner {kind x y array_lx corner_top} {
  expr {$kind eq "row" && $x < $array_lx && $y < $corner_top}
}

set cells 0
set flops 0
set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report "group kind x_um y_um cells clocks"
foreach place $places {
  lassign $place tag kind cx cy group channel_lx channel_ux
  if {$kind eq "channel"} {
    set mix $channel_mix
    set clocks $channel_clocks_of
    set lx [expr {$channel_lx + $site_width}]
    set ux [expr {$channel_ux - $site_width}]
    set lines 3
  } else {
    set mix $row_mix
    set clocks [expr {[in_corner $kind $cx $cy $array_lx $corner_top] ? $corner_clocks_of : $clocks_of}]
    set lx $core_lx
    set ux $core_ux
    set lines 3
  }

  # cells go to the line with the least width so far, the widest first, and each line is centred on cx
  set widths [dict create]
  foreach {name cell} $mix {
    dict set widths $name [[master $cell] getWidth]
  }
  set order [lsort -integer -decreasing -stride 2 -index 1 $widths]
  set line_cells [lrepeat $lines {}]
  set line_width [lrepeat $lines 0]
  foreach {name width} $order {
    set best 0
    for {set line 1} {$line < $lines} {incr line} {
      if {[lindex $line_width $line] < [lindex $line_width $best]} {
        set best $line
      }
    }
    lset line_cells $best [concat [lindex $line_cells $best] $name]
    lset line_width $best [expr {[lindex $line_width $best] + $width}]
  }

  # the middle line on the row that holds cy
  set middle [expr {$core_ly + (($cy - $core_ly) / $row_height) * $row_height}]
  set low_net [odb::dbNet_create $block spare_${tag}_lo]
  set names {}
  set group_clocks {}
  for {set line 0} {$line < $lines} {incr line} {
    set y [expr {$middle + ($line - $lines / 2) * $row_height}]
    set row [lindex [lsearch -inline -integer -index 0 $rows $y] 1]
    if {$row eq ""} {
      utl::error FLW 63 "group $tag: no row at [expr {double($y) / $dbu}] um"
    }
    set orient [$row getOrient]
    set start [expr {$core_lx + (($cx - [lindex $line_width $line] / 2 - $core_lx) / $site_width) * $site_width}]
    set x $start
    foreach name [lindex $line_cells $line] {
      set cell [dict get $mix $name]
      set width [dict get $widths $name]
      set x [free_x $y $x $width $lx $ux]
      if {$x eq ""} {
        utl::error FLW 64 "group $tag: no room for $name on the row at [expr {double($y) / $dbu}] um"
      }
      set inst [odb::dbInst_create $block [master $cell] spare_${tag}_$name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      take $y $x [expr {$x + $width}]
      set x [expr {$x + $width}]
      if {$kind eq "channel"} {
        $group addInst $inst
      }
      lappend names $name

      if {$cell eq "TIELOx1"} {
        [$inst findITerm L] connect $low_net
        $inst setDoNotTouch 1
      } elseif {$cell eq "TIEHIx1"} {
        $inst setDoNotTouch 1
      } elseif {$cell eq "SDFHx1"} {
        # not held: the tree builder must reach the clock pin
        set clock [dict get $clocks $name]
        [$inst findITerm D] connect $low_net
        [$inst findITerm CLK] connect [dict get $clock_nets $clock]
        [$inst findITerm SE] connect [nearest_scan_enable $cx $cy]
        lappend group_clocks $clock
        incr flops
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low_net
          }
        }
        $inst setDoNotTouch 1
      }
      incr cells
    }
  }
  $low_net setDoNotTouch 1
  puts $report "$tag $kind [format %.3f [expr {double($cx) / $dbu}]] [format %.3f [expr {double($cy) / $dbu}]]\
    [llength $names] [join $group_clocks ,]"
}
close $report
global_connect
utl::report "spare cells: [llength $places] groups, $cells cells, $flops flops"
