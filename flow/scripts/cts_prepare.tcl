set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fence_at {block x y} {
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

# macro clock gates
# each macro is clocked through its own gate, which drives only a buffer beside the macro's 25 fF clock pin.
# the buffer and its nets are held, so the tree builder takes the gate as a sink with the buffer's delay
# behind it and balances the macro pin against the registers, and repair leaves the buffer as it is.
# an ICGx1 gave 52 ps of slew at the buffer's input at SS, so the gates are sized up here.
set gate_master [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set gate ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
  }
  if {$gate eq "" || [llength [$net getITerms]] != 2} {
    utl::error FLW 41 "[$inst getName] is not clocked by a gate of its own"
  }

  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro [$inst getBBox]
  set side [expr {abs($pin_x - [$macro xMin]) < abs($pin_x - [$macro xMax]) ? -1 : 1}]
  set buffer_x [expr {$pin_x + $side * round(2.0 * $dbu)}]
  set buffer [insert_buffer -buffer_cell $::env(MACRO_CLOCK_CELL) -load_pins [get_pins "[$inst getName]/clk"] \
    -location [list [expr {double($buffer_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name macro_clock -net_name macro_clock]
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer]]
  $gate swapMaster $gate_master
  $gate setLocation [expr {$pin_x + $side * round(4.0 * $dbu)}] $pin_y
  $gate setPlacementStatus PLACED

  # the pair channels are fences, and a cell outside their group would be legalized out of the channel
  set group [fence_at $block $buffer_x $pin_y]
  if {$group ne "NULL"} {
    foreach cell [list [$block findInst [get_full_name $buffer]] $gate] {
      if {[$cell getGroup] eq "NULL"} {
        $group addInst $cell
      }
    }
  }

  # a gate at the south end of a channel a whole ring macro high would take the tree's leaf wire all the way
  # from the band, so a held buffer at the channel's north end feeds it
  if {$group ne "NULL" && [info exists ::env(FLOORPLAN_RING_ROWS)] && $::env(FLOORPLAN_RING_ROWS) == 1} {
    set fence [lindex [[$group getRegion] getBoundaries] 0]
    set feed_y [expr {[$fence yMax] - round(2.0 * $dbu)}]
    if {$feed_y - $pin_y > round(30.0 * $dbu)} {
      set feed [insert_buffer -buffer_cell $::env(MACRO_CLOCK_CELL) -load_pins [get_pins "[$gate getName]/CLK"] \
        -location [list [expr {double($pin_x + $side * round(4.0 * $dbu)) / $dbu}] [expr {double($feed_y) / $dbu}]] \
        -buffer_name macro_gate_feed -net_name macro_gate_feed]
      set_dont_touch $feed
      set_dont_touch [get_nets -of_objects [get_pins -of_objects $feed -filter "direction == output"]]
      $group addInst [$block findInst [get_full_name $feed]]
    }
  }
  incr gates
}
utl::report "macro clock gates, each with a held buffer at its macro: $gates"
detailed_placement
