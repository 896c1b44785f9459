set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

# cfg_clk delay at the root
# paths between the two clocks are timed, so buffers go between the cfg_clk port and its tree until its
# registers are clocked as late as the clk registers, at the slow corner
set target [mean_latency clk]
set latency [mean_latency cfg_clk]
set root [[$block findBTerm cfg_clk] getNet]
set location [list [expr {double([[[$block findBTerm cfg_clk] getBBox] xMin]) / $dbu}] \
  [expr {double([$core yMin]) / $dbu + 1.0}]]
set added 0
set step 0.0
while {$target - $latency > $step / 2 && $added < 40} {
  insert_buffer -net [$root getName] -buffer_cell $::env(CLOCK_DELAY_CELL) -location $location \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delay
  incr added
  set previous $latency
  set latency [mean_latency cfg_clk]
  set step [expr {$latency - $previous}]
}
utl::report [format "clk latency %.1f ps, cfg_clk %.1f ps after %d delay buffers at its root" $target $latency $added]

# clock tree buffers by their input net, and the leaf buffers that clock registers
set leaves {}
set frontier [list [[$block findBTerm clk] getNet]]
set visited {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB)} $master] || [dict exists $visited [$inst getName]]} {
        continue
      }
      dict set visited [$inst getName] 1
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      set clocks_registers 0
      foreach load [[$output getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
          set clocks_registers 1
          break
        }
      }
      if {$clocks_registers && [string match BUF* $master]} {
        lappend leaves $inst
      }
      lappend next [$output getNet]
    }
  }
  set frontier $next
}
if {![llength $leaves]} {
  utl::error FLW 40 "no leaf buffer found on the clk tree"
}

# macro clock gates
# each macro's gate is fed from the net one level above the leaf buffer nearest the macro's clock pin, and
# a buffer of its own beside the pin drives the 25 fF pin from the gate, so the gate and that buffer stand
# in for the leaf level and the macro is clocked about as late as the registers.
# a net feeds one gate at most, because two taps and their wires on one net broke the clock slew limit.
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

proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        return [[$inst findITerm A] getNet]
      }
    }
  }
  return $net
}

set macros 0
set hung 0
set tapped {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [[$gate findITerm CLK] getNet] ne "NULL"} {
    continue
  }
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set distance 0
  foreach leaf $leaves {
    set tap [driver_input [[$leaf findITerm A] getNet]]
    if {[dict exists $tapped [$tap getName]]} {
      continue
    }
    lassign [$leaf getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $tap
      set distance $d
    }
  }
  dict set tapped [$nearest getName] 1
  [$gate findITerm CLK] connect $nearest

  set macro [$inst getBBox]
  set side [expr {abs($pin_x - [$macro xMin]) < abs($pin_x - [$macro xMax]) ? -1 : 1}]
  set buffer_x [expr {$pin_x + $side * round(2.0 * $dbu)}]
  set gate_x [expr {$pin_x + $side * round(4.0 * $dbu)}]
  set buffer [insert_buffer -buffer_cell $::env(MACRO_CLOCK_CELL) \
    -load_pins [get_pins "[$inst getName]/clk"] \
    -location [list [expr {double($buffer_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name macro_clock -net_name macro_clock]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  $gate setLocation $gate_x $pin_y
  $gate setPlacementStatus PLACED
  set group [fence_at $block $buffer_x $pin_y]
  if {$group ne "NULL"} {
    $group addInst $buffer_inst
    if {[$gate getGroup] eq "NULL"} {
      $group addInst $gate
    }
  }
  incr hung
}
if {$hung != $macros} {
  utl::error FLW 42 "$hung of $macros macro clock gates hung on the register tree"
}
utl::report "macro clock gates hung on the register tree: $hung"

# constraints with the built tree
# port delays now count from the mean register clock arrival
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_tns
report_wns
report_worst_slack -min

# timing and hold repair
repair_timing_helper

# fences
# cells that repair put inside a pair channel join its group, so legalization keeps them beside the macro
# instead of moving them out of the region
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set group [fence_at $block [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$group ne "NULL"} {
    $group addInst $inst
    incr joined
  }
}
utl::report "cells joined to the channel fences after repair: $joined"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
