set platform $::env(FLOW_PLATFORM)

# libraries, one file a cell group and threshold at each corner
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  set libraries {}
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R}VT_${kit_corner}_nldm_2*.lib*]] {
    regexp {asap7sc7p5t_([A-Z]+_[LR]VT)_} [file tail $file] -> group
    if {![dict exists $libraries $group]} {
      dict set libraries $group $file
    }
  }
  foreach file [dict values $libraries] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

read_db $::env(FLOW_RESULTS)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_FLOW_SCRIPTS)/layer_rc.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc new_name {name} {
  set split [string last . $name]
  set hierarchy [string range $name 0 $split]
  set leaf [string trim [string map {[ _ ] _} [string range $name [expr {$split + 1}] end]] _]
  return "${hierarchy}eco1_$leaf"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# cone table
set registers {}
set gates {}
set pins {}
set starts {}
set outputs {}
set table [open $::env(ECO_CONE)]
while {[gets $table line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  set fields [split $line " "]
  switch [lindex $fields 0] {
    register {lappend registers [lrange $fields 1 2]}
    gate {lappend gates [lrange $fields 1 2]}
    pin {lappend pins [lrange $fields 1 4]}
    start {dict set starts [lindex $fields 1] [lrange $fields 2 end]}
    output {lappend outputs [lindex $fields 1]}
    default {utl::error FLW 100 "unknown line in $::env(ECO_CONE): $line"}
  }
}
close $table
utl::report "cone: [llength $registers] registers, [llength $gates] gates, [dict size $starts] start nets"

# start nets in the database
# a register output is its QN net, an input port is the net behind its input buffer
set start_nets {}
set start_cells {}
dict for {net source} $starts {
  lassign $source kind name pin
  if {$kind eq "register"} {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      utl::error FLW 101 "register $name of the cone is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 102 "$name has no net on $pin"
    }
    dict set start_nets $net [$iterm getNet]
    dict set start_cells $net $inst
  } else {
    set port_net [[$block findBTerm $name] getNet]
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      utl::error FLW 103 "input $name does not drive a single input buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    dict set start_nets $net [[$buffer findITerm Y] getNet]
    dict set start_cells $net $buffer
  }
}

# start placement, kept to prove afterwards that no start cell moved
set start_places {}
set filler_masters {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set filler_masters [[$inst getMaster] getName] 1
  }
}

global_route -start_incremental

# new cells
# the new registers become scan flops under their own names, as the swap after the floorplan made the others
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_cells {}
set new_flops {}
foreach register $registers {
  lassign $register name master
  if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_} $master]} {
    utl::error FLW 104 "$name is a $master, which has no scan twin"
  }
  if {[$block findInst [db_name $name]] ne "NULL"} {
    utl::error FLW 105 "register $name is already in the database"
  }
  set inst [odb::dbInst_create $block $scan_master [db_name $name]]
  dict set new_cells $name $inst
  lappend new_flops $inst
}
foreach gate $gates {
  lassign $gate name master
  set cell_name [new_name $name]
  if {[$block findInst $cell_name] ne "NULL"} {
    utl::error FLW 106 "$cell_name is already in the database"
  }
  dict set new_cells $name [odb::dbInst_create $block [$db findMaster $master] $cell_name]
}

# wiring
# cone nets get fresh nets, never the port nets that they carry in the new netlist
# clock pins are joined to the tree further on
set new_nets {}
foreach pin $pins {
  lassign $pin cell pin_name direction net
  set iterm [[dict get $new_cells $cell] findITerm $pin_name]
  if {$direction eq "clock"} {
    continue
  }
  if {[dict exists $start_nets $net]} {
    $iterm connect [dict get $start_nets $net]
    continue
  }
  if {![dict exists $new_nets $net]} {
    set net_name [new_name $net]
    if {[$block findNet $net_name] ne "NULL"} {
      utl::error FLW 107 "net $net_name is already in the database"
    }
    dict set new_nets $net [odb::dbNet_create $block $net_name]
  }
  $iterm connect [dict get $new_nets $net]
}

# changed outputs
# the port is driven by the new logic through an output buffer like those of the other ports of its
# interface, and a tie cell left without a load is removed
set removed_ties {}
foreach port $outputs {
  set port_net [[$block findBTerm $port] getNet]
  set driver [driver_of $port_net]
  if {$driver eq "NULL"} {
    utl::error FLW 110 "$port has no driver in the database"
  }
  set tie [$driver getInst]
  set tie_master [[$tie getMaster] getName]
  utl::report "$port is driven by $tie_master [$tie getName] in the start database"
  if {![string match TIE* $tie_master]} {
    utl::error FLW 111 "$port is driven by [$tie getName], not by a tie cell"
  }

  set interface [lindex [regexp -inline {^[a-z]+_[a-z]+_} $port] 0]
  set buffers {}
  foreach other [$block getBTerms] {
    if {[$other getIoType] ne "OUTPUT" || ![string match ${interface}* [$other getName]]} {
      continue
    }
    set other_driver [driver_of [$other getNet]]
    if {$other_driver ne "NULL" && [string match BUF* [[[$other_driver getInst] getMaster] getName]]} {
      dict incr buffers [[[$other_driver getInst] getMaster] getName]
    }
  }
  if {![dict size $buffers]} {
    utl::error FLW 112 "no output of ${interface}* has an output buffer"
  }
  set buffer_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $buffers] 0]
  utl::report "outputs of ${interface}* with an output buffer: [tcl::mathop::+ {*}[dict values $buffers]],\
    $buffer_master most often"

  $driver disconnect
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] [new_name "output_$port"]]
  [$buffer findITerm A] connect [dict get $new_nets $port]
  [$buffer findITerm Y] connect $port_net
  dict set new_cells "output_$port" $buffer

  set loaded 0
  foreach iterm [$tie getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      incr loaded
    }
  }
  if {!$loaded} {
    lappend removed_ties [$tie getName]
    odb::dbInst_destroy $tie
  }
}
utl::report "tie cells removed: [join $removed_ties {, }]"

# placement
# each new cell starts at the mean of what it connects to, start cells and ports held, and settles over a
# few rounds before the legalizer takes the nearest free sites
set anchors {}
dict for {net source} $starts {
  dict set anchors [dict get $start_nets $net] [center [[dict get $start_cells $net] getBBox]]
}
foreach port $outputs {
  dict set anchors [[$block findBTerm $port] getNet] [center [[$block findBTerm $port] getBBox]]
}
set anchor_x [expr {[tcl::mathop::+ {*}[lmap place [dict values $anchors] {lindex $place 0}]] / [dict size $anchors]}]
set anchor_y [expr {[tcl::mathop::+ {*}[lmap place [dict values $anchors] {lindex $place 1}]] / [dict size $anchors]}]
set places {}
foreach inst [dict values $new_cells] {
  dict set places $inst [list $anchor_x $anchor_y]
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst [dict keys $places] {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[dict exists $anchors $net]} {
        lassign [dict get $anchors $net] x y
        lappend xs $x
        lappend ys $y
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [dict exists $places [$other getInst]]} {
          lassign [dict get $places [$other getInst]] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      dict set places $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# fillers come out of a square around each new cell, grown until the free sites in it hold the cell twice
set xs [lmap place [dict values $places] {lindex $place 0}]
set ys [lmap place [dict values $places] {lindex $place 1}]
set reach [expr {10 * $dbu}]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [center [$inst getBBox]] x y
  if {$x > [tcl::mathfunc::min {*}$xs] - $reach && $x < [tcl::mathfunc::max {*}$xs] + $reach &&
      $y > [tcl::mathfunc::min {*}$ys] - $reach && $y < [tcl::mathfunc::max {*}$ys] + $reach} {
    dict set fillers $inst [list $x $y [expr {[[$inst getBBox] getDX] * [[$inst getBBox] getDY]}]]
  }
}
set removed 0
dict for {inst place} $places {
  lassign $place cell_x cell_y
  set needed [expr {2 * [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  for {set half [expr {$dbu / 2}]} {$half < $reach} {incr half [expr {$dbu / 2}]} {
    set inside {}
    set free 0
    dict for {filler box} $fillers {
      lassign $box x y area
      if {abs($x - $cell_x) < $half && abs($y - $cell_y) < $half} {
        lappend inside $filler
        set free [expr {$free + $area}]
      }
    }
    if {$free >= $needed} {
      break
    }
  }
  foreach filler $inside {
    odb::dbInst_destroy $filler
    dict unset fillers $filler
    incr removed
  }
}
utl::report "fillers removed: $removed"

dict for {inst place} $places {
  lassign $place x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# every start cell is locked while the legalizer runs and set back to PLACED after it
proc legalize {block new_insts} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_insts $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set new_insts {}
foreach inst [dict values $new_cells] {
  dict set new_insts $inst 1
}
legalize $block $new_insts

# clock
# each new flop joins the ungated leaf net nearest to it among those that clock the registers of its own
# cone, so it sits at their depth of the tree. a leaf net drives register clock pins and nothing else.
proc clock_root {net} {
  set depth 0
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  list [[lindex [$net getBTerms] 0] getName] $depth
}

proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] ne "CLK" ||
        [string match ICG* [[[$iterm getInst] getMaster] getName]])} {
      return 0
    }
  }
  return 1
}

proc cone_registers {flop start_cells new_insts} {
  set registers {}
  set seen {}
  set frontier [list [[$flop findITerm D] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $new_insts $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
          lappend frontier [$iterm getNet]
        }
      }
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      dict set registers $inst 1
    }
  }
  dict keys $registers
}

set joined {}
foreach flop $new_flops {
  lassign [$flop getLocation] flop_x flop_y
  set best {}
  foreach register [cone_registers $flop $start_cells $new_insts] {
    set net [[$register findITerm CLK] getNet]
    set root [clock_root $net]
    if {![llength $root] || ![is_leaf $net]} {
      continue
    }
    lassign [[[driver_of $net] getInst] getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $net $distance {*}$root]
    }
  }
  if {![llength $best]} {
    utl::error FLW 120 "no ungated leaf net clocks the registers of [$flop getName]'s cone"
  }
  lassign $best net distance clock depth
  [$flop findITerm CLK] connect $net
  dict set joined [$flop getName] [list $net $clock $depth]
  utl::report [format "%s joins %s (%s, %d buffers deep), driver %.1f um away" [$flop getName] [$net getName] \
    $clock $depth [expr {double($distance) / $dbu}]]
}

set joined_file [open $::env(ECO_REPORTS)/joined_nets.txt w]
puts $joined_file [join [lsort -unique [lmap {flop fields} $joined {[lindex $fields 0] getName}]] \n]
close $joined_file

# scan
# each new flop goes into the chain of its own clock where it adds the least wire, between two flops
set chain_report [open $::env(SCAN_CHAINS_REPORT)]
gets $chain_report header
set chains {}
while {[gets $chain_report line] >= 0} {
  lassign [split $line " "] chain clock count first last
  dict set chains $chain [list $clock $count $first $last]
}
close $chain_report

# the scan input that a net reaches, through the buffers and inverter pairs that repair put on scan paths
proc next_scan_input {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    utl::error FLW 130 "a scan path branches to [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc chain_flops {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[set scan_input [next_scan_input $net]] ne ""} {
    lappend flops [$scan_input getInst]
    set net [[[$scan_input getInst] findITerm QN] getNet]
  }
  return $flops
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

foreach flop $new_flops {
  set clock [lindex [dict get $joined [$flop getName]] 1]
  set best {}
  dict for {chain fields} $chains {
    lassign $fields chain_clock count
    if {$chain_clock ne $clock || $count >= $::env(SCAN_CHAIN_LIMIT)} {
      continue
    }
    set flops [chain_flops $block $chain]
    if {[llength $flops] != $count} {
      utl::error FLW 131 "scan chain $chain has [llength $flops] flops, the report says $count"
    }
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set before [lindex $flops [expr {$index - 1}]]
      set after [lindex $flops $index]
      set cost [expr {[distance $before $flop] + [distance $flop $after] - [distance $before $after]}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $chain $before $after]
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 132 "no $clock scan chain has room for [$flop getName]"
  }
  lassign $best cost chain before after
  [$flop findITerm SE] connect [[$before findITerm SE] getNet]
  [$flop findITerm SI] connect [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect [[$flop findITerm QN] getNet]
  dict set chains $chain [lreplace [dict get $chains $chain] 1 1 [expr {[lindex [dict get $chains $chain] 1] + 1}]]
  utl::report [format "%s joins scan chain %d between %s and %s, %.1f um more wire" [$flop getName] $chain \
    [$before getName] [$after getName] [expr {double($cost) / $dbu}]]
}

set chain_report [open $::env(ECO_REPORTS)/scan_chains.rpt w]
puts $chain_report $header
dict for {chain fields} $chains {
  puts $chain_report "$chain [join $fields { }]"
}
close $chain_report
dict for {chain fields} $chains {
  if {[llength [chain_flops $block $chain]] != [lindex $fields 1]} {
    utl::error FLW 133 "scan chain $chain does not have the [lindex $fields 1] flops reported"
  }
}

# timing of the new paths
# endpoints are the new flops' data and scan inputs, the scan inputs that now follow them and the changed
# ports, each with the pin in front of which a hold buffer goes
set endpoints {}
foreach flop $new_flops {
  foreach pin {D SI} {
    lappend endpoints [list [sta::db_to_sta_pin [$flop findITerm $pin]] [$flop findITerm $pin]]
  }
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend endpoints [list [sta::db_to_sta_pin $iterm] $iterm]
    }
  }
}
foreach port $outputs {
  set buffer [[driver_of [[$block findBTerm $port] getNet]] getInst]
  lappend endpoints [list [get_ports $port] [$buffer findITerm A]]
}

proc worst_slack {pin side} {
  set worst {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -to $pin -path_delay $side -scenes $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack $corner]
      }
    }
  }
  if {![llength $worst]} {
    utl::error FLW 140 "no $side path ends at [get_full_name $pin]"
  }
  return $worst
}

proc report_endpoints {endpoints title} {
  utl::report $title
  foreach endpoint $endpoints {
    set pin [lindex $endpoint 0]
    lassign [worst_slack $pin max] setup setup_corner
    lassign [worst_slack $pin min] hold hold_corner
    utl::report [format "  %-48s setup %7.1f ps (%s)  hold %6.1f ps (%s)" [get_full_name $pin] $setup $setup_corner \
      $hold $hold_corner]
  }
}

proc report_design {title} {
  foreach corner {slow fast} {
    foreach side {max min} {
      set slacks [lmap path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        get_property $path slack
      }]
      utl::report [format "%s: %s %s worst slack %.1f ps" $title $corner $side [tcl::mathfunc::min {*}$slacks]]
    }
  }
}

estimate_parasitics -placement
report_endpoints $endpoints "new paths after placement"
report_design "whole design after placement"

# hold
# a hold buffer goes in front of each endpoint that misses the margin, one at a time, at the pin
set hold_buffers {}
foreach endpoint $endpoints {
  lassign $endpoint pin iterm
  for {set added 0} {[lindex [worst_slack $pin min] 0] < $::env(ECO_HOLD_MARGIN)} {incr added} {
    if {$added >= $::env(ECO_HOLD_BUFFER_LIMIT)} {
      utl::error FLW 141 "[get_full_name $pin] still misses hold after $added buffers"
    }
    set name [new_name "hold_[llength $hold_buffers]"]
    lassign [center [[$iterm getInst] getBBox]] x y
    set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [sta::db_to_sta_pin $iterm] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name]
    set buffer [sta::sta_to_db_inst $buffer]
    lappend hold_buffers $buffer
    dict set new_insts $buffer 1
    estimate_parasitics -placement
  }
}
utl::report "hold buffers: [llength $hold_buffers]"
if {[llength $hold_buffers]} {
  legalize $block $new_insts
  estimate_parasitics -placement
}
report_endpoints $endpoints "new paths after hold repair"
report_design "whole design after hold repair"

# no start cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] &&
      [dict get $start_places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
    utl::warn FLW 150 "start cell $name moved"
    incr moved
  }
}
if {$moved} {
  utl::error FLW 151 "$moved start cells moved"
}

# routing of the changed nets
# every net on a new cell or on a changed port loses its wires and is routed again from its guides
set changed_nets {}
foreach inst [dict keys $new_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets $net 1
    }
  }
}
foreach port $outputs {
  dict set changed_nets [[$block findBTerm $port] getNet] 1
}
foreach net [dict keys $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "nets routed again: [dict size $changed_nets]"
set changed_file [open $::env(ECO_REPORTS)/changed_nets.txt w]
puts $changed_file [join [lsort [lmap net [dict keys $changed_nets] {$net getName}]] \n]
close $changed_file

global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1

# fill and supplies
filler_placement -prefix eco1_FILLER_ [dict keys $filler_masters]
global_connect
foreach inst [dict keys $new_insts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 160 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_placement -verbose

estimate_parasitics -global_routing
report_endpoints $endpoints "new paths after routing, global route estimates"
report_design "whole design after routing, global route estimates"

utl::report [format "cells added: %d (%d registers, %d cone gates, %d output buffers, %d hold buffers), removed: %d" \
  [dict size $new_insts] [llength $new_flops] [llength $gates] [llength $outputs] [llength $hold_buffers] \
  [llength $removed_ties]]
write_db $::env(ECO_RESULTS)/6_1_fill.odb
