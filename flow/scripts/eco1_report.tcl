set platform $::env(FLOW_PLATFORM)
set corner $::env(ECO_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]

source $platform/liberty_suppressions.tcl
set libraries {}
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R}VT_${kit_corner}_nldm_2*.lib*]] {
  regexp {asap7sc7p5t_([A-Z]+_[LR]VT)_} [file tail $file] -> group
  if {![dict exists $libraries $group]} {
    dict set libraries $group $file
  }
}
foreach file [dict values $libraries] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $::env(FLOW_RESULTS)/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_RESULTS)/6_final.spef

set report [open $::env(ECO_REPORT) w]

# leaf nets that the new flops join, read in the start layout as well
set file [open $::env(ECO_LEAF_NETS)]
set leaf_nets [split [string trim [read $file]] \n]
close $file
foreach name $leaf_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 170 "no net $name"
  }
  set arrivals {}
  set slews {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max_rise]
  }
  if {![llength $arrivals]} {
    utl::error FLW 171 "$name has no sinks"
  }
  puts $report [format "%s clock %s sinks %d arrival %.1f to %.1f ps, skew %.1f ps, slew up to %.1f ps" $corner $name \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [tcl::mathfunc::max {*}$slews]]
}

# new paths, from the registers and ports of the cone table
set registers {}
set ports {}
if {$::env(ECO_CONE) ne ""} {
  set file [open $::env(ECO_CONE)]
  foreach line [split [read $file] \n] {
    set fields [split $line " "]
    switch [lindex $fields 0] {
      register {lappend registers [string map {[ \\[ ] \\]} [lindex $fields 1]]}
      output {lappend ports [lindex $fields 1]}
    }
  }
  close $file
}
foreach name $registers {
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    utl::error FLW 173 "no register $name"
  }
  set pins [list [sta::db_to_sta_pin [$flop findITerm D]] [sta::db_to_sta_pin [$flop findITerm SI]]]
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  foreach pin $pins {
    set slacks {}
    foreach side {max min} {
      set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
      if {![llength $paths]} {
        utl::error FLW 172 "no $side path ends at [get_full_name $pin]"
      }
      lappend slacks [get_property [lindex $paths 0] slack]
    }
    puts $report [format "%s path %s setup %.1f ps hold %.1f ps" $corner [get_full_name $pin] {*}$slacks]
  }
}
foreach port $ports {
  set slacks {}
  foreach side {max min} {
    lappend slacks [get_property [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0] slack]
  }
  puts $report [format "%s path %s setup %.1f ps hold %.1f ps" $corner $port {*}$slacks]
}
close $report
