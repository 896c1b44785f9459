set platform $::env(FLOW_PLATFORM)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set kit_corner [dict get {slow SS fast FF typical TT} $corner]

# the level's macro types, each given as type:count
set macro_types [lmap entry $::env(CLOCK_MACROS) {lindex [split $entry :] 0}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach type $macro_types {
  read_lef $platform/lef/$type.lef
}
source $platform/liberty_suppressions.tcl

source flow/scripts/handoff_liberty.tcl
read_kit_liberty $platform $kit_corner
foreach type $macro_types {
  read_liberty $platform/lib/NLDM/$type.lib
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

# clock-path slew limits as the constraints set them
# set_max_transition is watched while the SDC is read, because OpenSTA has no query for the limit
set ::clock_slew_limits {}
proc note_slew_limit {command operation} {
  set words [lrange $command 1 end]
  if {"-clock_path" ni $words} {
    return
  }
  foreach word $words {
    if {[string is double -strict $word]} {
      lappend ::clock_slew_limits $word
      return
    }
  }
}
trace add execution set_max_transition enter note_slew_limit
set ::clock_tree_built 1
if {[info exists ::env(CLOCK_SDC)]} {
  read_sdc $::env(CLOCK_SDC)
} else {
  read_sdc flow/constraints/$mode.sdc
}
trace remove execution set_max_transition enter note_slew_limit
set_propagated_clock [all_clocks]

set limit ""
if {[llength $::clock_slew_limits]} {
  set limit [tcl::mathfunc::min {*}$::clock_slew_limits]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# rising clock edges at a pin, as {clock ps}, midway between early and late as sign-off takes it
# an arrival line that is not understood stops the report, so that a change of format cannot read as unclocked.
# timing is brought up to date first, so that its messages stay out of the arrival reports.
worst_slack -max
set rise_times {}
foreach clock [all_clocks] {
  dict set rise_times [get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]
}
proc rising_edges {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set found {}
  foreach line [split [string trim $text] \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f \S+:\S+$} [string trim $line] -> clock edge early late]} {
      puts "FAIL arrival at [get_full_name $pin] not understood: $line"
      exit 1
    }
    if {$edge eq "^" && [string is double -strict $early] && [string is double -strict $late]} {
      dict set found $clock [expr {($early + $late) / 2 - [dict get $::rise_times $clock]}]
    }
  }
  return $found
}

# register clock latency
# macros are left out, as in the port budgets, and reported on their own
set macro_names {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_names [$master getName]
    }
  }
}
set latencies {}
set registers 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {$cell in $macro_names || [string match ICG* $cell]} {
    continue
  }
  incr registers
  set edges [rising_edges $pin]
  if {![dict size $edges]} {
    lappend unclocked [get_full_name $pin]
  }
  dict for {clock time} $edges {
    dict set latencies $clock $pin $time
  }
}

set clocks {clk cfg_clk}
set means {}
puts "clock report: mode $mode, corner $corner"
foreach clock $clocks {
  if {![dict exists $latencies $clock]} {
    puts "FAIL $clock reaches no register"
    exit 1
  }
  set times [dict values [dict get $latencies $clock]]
  dict set means $clock [mean $times]
  puts [format "%-8s registers %6d  insertion mean %6.1f ps  min %6.1f  max %6.1f  spread %5.1f ps" $clock \
    [llength $times] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
puts [format "cfg_clk minus clk insertion: %.1f ps" [expr {[dict get $means cfg_clk] - [dict get $means clk]}]]

# every register sees a rising clock edge, through its gate or not
puts "registers without a rising clock edge: [llength $unclocked] of $registers"
foreach name [lrange [lsort -dictionary $unclocked] 0 9] {
  puts "FAIL no rising clock edge at $name"
}

# registers behind clock gates, found by following each gate's output through buffers and inverters
set block [ord::get_db_block]
set behind_gate {}
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gate_count
  set frontier [list [[$inst findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$load getMaster] getName]]} {
          lappend next [[$load findITerm Y] getNet]
        } else {
          dict set behind_gate [string map {\\ ""} [$load getName]] 1
        }
      }
    }
    set frontier $next
  }
}

# insertion and skew across gated and ungated registers
foreach clock $clocks {
  set gated {}
  set free {}
  dict for {pin time} [dict get $latencies $clock] {
    if {[dict exists $behind_gate [string map {\\ ""} [get_full_name [$pin instance]]]]} {
      lappend gated $time
    } else {
      lappend free $time
    }
  }
  foreach kind {gated ungated} times [list $gated $free] {
    if {[llength $times]} {
      puts [format "%-8s %-8s registers %6d  insertion mean %6.1f ps  min %6.1f  max %6.1f  spread %5.1f ps" \
        $clock $kind [llength $times] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    } else {
      puts [format "%-8s %-8s registers %6d" $clock $kind 0]
    }
  }
  if {[llength $gated] && [llength $free]} {
    set all [concat $gated $free]
    puts [format "%-8s gated minus ungated insertion %+.1f ps, skew across both %.1f ps" $clock \
      [expr {[mean $gated] - [mean $free]}] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
}
puts "clock gates $gate_count, registers behind them [dict size $behind_gate]"

# macro clock pins
set macro_times {}
set macro_pins 0
set macro_unclocked {}
foreach inst [concat {*}[lmap name $macro_names {get_cells -hierarchical -filter "ref_name == $name"}]] {
  set pin [get_pins -of_objects $inst -filter "name == clk"]
  incr macro_pins
  set edges [rising_edges $pin]
  if {[dict exists $edges clk]} {
    lappend macro_times [dict get $edges clk]
  } else {
    lappend macro_unclocked [get_full_name $pin]
  }
}
if {[llength $macro_times]} {
  puts [format "macros   pins %6d      insertion mean %6.1f ps  min %6.1f  max %6.1f, against clk registers %+.1f ps" \
    [llength $macro_times] [mean $macro_times] [tcl::mathfunc::min {*}$macro_times] \
    [tcl::mathfunc::max {*}$macro_times] [expr {[mean $macro_times] - [dict get $means clk]}]]
}
puts "macro clock pins without a rising clk edge: [llength $macro_unclocked] of $macro_pins"
foreach name [lsort -dictionary $macro_unclocked] {
  puts "FAIL no rising clk edge at $name"
}

# registers on port paths
# clock ports and ports held by case analysis start no timed path
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clocks && [sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat -trace_arcs enabled] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach clock $clocks {
  set worst 0.0
  set worst_pin ""
  set count 0
  dict for {pin time} [dict get $latencies $clock] {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
      continue
    }
    incr count
    set off [expr {$time - [dict get $means $clock]}]
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%-8s port registers %5d  farthest from the mean %+6.1f ps at %s" $clock $count $worst $worst_pin]
}

# slew at every pin of both clock networks, by kind of pin
proc pin_kind {pin} {
  set cell [get_property [$pin instance] ref_name]
  if {$cell in $::macro_names} {
    return macro
  }
  switch -glob -- $cell {
    ICG* { return gate }
    BUF* - INV* - CKINV* - HB* { return buffer }
    DFF* - SDF* - ASYNC* - DHL* - DLL* { return register }
    default { return logic }
  }
}

set kinds {port buffer gate logic register macro}
foreach kind $kinds {
  dict set counts $kind 0
  dict set worsts $kind [list 0.0 ""]
}
set slews {}
foreach port [get_ports $clocks] {
  dict set slews [get_full_name $port] [list port [expr {max([get_property $port slew_max_rise], \
    [get_property $port slew_max_fall])}]]
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    dict set slews [get_full_name $pin] [list [pin_kind $pin] \
      [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
  }
}

set over {}
dict for {name entry} $slews {
  lassign $entry kind slew
  dict incr counts $kind
  if {$slew > [lindex [dict get $worsts $kind] 0]} {
    dict set worsts $kind [list $slew $name]
  }
  if {$limit ne "" && $slew > $limit} {
    lappend over [list $slew $name $kind]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  lassign $entry slew name kind
  puts [format "FAIL clock slew %.1f ps over %.1f ps at %s (%s)" $slew $limit $name $kind]
}
foreach kind $kinds {
  lassign [dict get $worsts $kind] slew name
  if {[dict get $counts $kind]} {
    puts [format "slew %-9s pins %6d  worst %5.1f ps at %s" $kind [dict get $counts $kind] $slew $name]
  } else {
    puts [format "slew %-9s pins %6d" $kind 0]
  }
}

# both trees have ports, buffers, gates and registers, and clk reaches the macros through gates, so an empty
# kind means a broken trace. the block has no clock mux, and a logic pin is read like any other.
set failures {}
foreach kind {port buffer gate register macro} {
  if {[dict get $counts $kind] == 0} {
    lappend failures "no $kind pin found on the clock networks"
  }
}
if {$limit eq ""} {
  lappend failures "no clock-path slew limit in the constraints"
} elseif {[llength $over]} {
  lappend failures "[llength $over] clock network pins over the $limit ps limit"
} else {
  puts [format "clock slew within the %s ps limit at %d pins" $limit [dict size $slews]]
}

# named leaf nets, so that one layout can be set against another
# arrival is the rising edge midway between early and late, as above
if {[info exists ::env(CLOCK_NETS)]} {
  foreach name $::env(CLOCK_NETS) {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      lappend failures "no net $name"
      continue
    }
    set driver ""
    set worst [list 0.0 ""]
    set times {}
    foreach pin [get_pins -of_objects $net] {
      set pin_name [get_full_name $pin]
      if {[get_property $pin direction] eq "output"} {
        set driver $pin_name
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew $pin_name]
      }
      set edges [rising_edges $pin]
      if {[dict size $edges] != 1} {
        lappend failures "$name: $pin_name has a rising edge of [dict size $edges] clocks"
        continue
      }
      lappend times [lindex [dict values $edges] 0]
    }
    if {$driver eq "" || ![llength $times]} {
      lappend failures "$name has no driver or no clocked sink"
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "leaf net %s  driver %s  sinks %d  worst slew %.1f ps at %s  arrival min %.1f ps  max %.1f ps  skew %.1f ps" \
      $name $driver [llength $times] {*}$worst $low $high [expr {$high - $low}]]
  }
}

if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] registers without a rising clock edge"
}
if {[llength $macro_unclocked]} {
  lappend failures "[llength $macro_unclocked] macro clock pins without a rising clk edge"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
