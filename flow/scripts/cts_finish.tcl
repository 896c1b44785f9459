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

# macro clock gates
# every macro's gate must hang on the clk tree, with its buffer at the macro
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set driver ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set gate ""
  if {$driver ne "" && [[$driver getMaster] getName] eq $::env(MACRO_CLOCK_CELL)} {
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
  }
  if {$gate eq "" || [[$gate findITerm CLK] getNet] eq "NULL"} {
    utl::error FLW 42 "[$inst getName] is not clocked from the tree through its gate and buffer"
  }
}
utl::report "macro clock gates on the register tree: $macros"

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

# channel groups
source $::env(FLOW_SCRIPTS)/channel_groups.tcl

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
