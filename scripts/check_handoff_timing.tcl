set platform $::env(FLOW_PLATFORM)
set work $::env(HANDOFF_TIMING_WORK)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set model $::env(HANDOFF_MODEL)
set library $::env(HANDOFF_MODEL_LIBRARY)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set top orrville_hmb
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc finish {} {
  puts "handoff timing $::mode $::corner: $::failures failures"
  exit [expr {$::failures > 0}]
}

proc port_clock {name} {
  return [expr {[string match s_axil_* $name] || $name eq "cfg_rst_n" ? "cfg_clk" : "clk"}]
}

# the same constraints in both sessions, in ps and fF
# the func model is written with scan_en held at 0, the shift model with it free and both clocks at 100 MHz
set periods [dict get {func {clk 1000 cfg_clk 2000} shift {clk 10000 cfg_clk 10000}} $mode]
set scan_enable [dict get {func 0 shift free} $mode]
set output_load 10.0
proc constrain {} {
  dict for {clock period} $::periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }

  if {$::scan_enable ne "free"} {
    set_case_analysis $::scan_enable [get_ports scan_en]
  }
  foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in {clk cfg_clk}} {
      continue
    }
    set clock [port_clock $name]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
      set_load $::output_load $port
    }
  }
}

# worst setup and hold slack through every port, INF where no path is timed
# an input port that drives nothing reads a slack of zero, so a zero is checked by a path search
proc write_slacks {file} {
  set channel [open $file w]
  foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] {list [get_name $port] $port}]] {
    lassign $port name handle
    if {$name in {clk cfg_clk}} {
      continue
    }
    set direction [get_property $handle direction]
    set slacks {}
    foreach {property delay} {slack_max max slack_min min} {
      set slack [get_property $handle $property]
      if {$slack == 0} {
        set ends [expr {$direction eq "input"
          ? [find_timing_paths -from $handle -path_delay $delay -group_path_count 1]
          : [find_timing_paths -to $handle -path_delay $delay -group_path_count 1]}]
        if {![llength $ends]} {
          set slack INF
        }
      }
      lappend slacks $slack
    }
    puts $channel [list $name $direction {*}$slacks]
  }
  close $channel
}

proc check_units {} {
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15 || abs([sta::unit_scale capacitance] - 1e-15) > 1e-18} {
    fail "session $::env(HANDOFF_TIMING_SESSION): units are not ps and fF"
  }
}

# session A, the routed netlist with its parasitics
if {[info exists ::env(HANDOFF_TIMING_SESSION)] && $::env(HANDOFF_TIMING_SESSION) eq "netlist"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  source flow/scripts/handoff_liberty.tcl
  foreach type [macro_types $::env(HANDOFF_MACROS)] {
    read_lef $platform/lef/$type.lef
  }
  read_kit_liberty $platform $corner
  read_macro_liberty $platform $::env(HANDOFF_MACROS)
  read_verilog $netlist
  link_design $top
  read_spef $spef
  check_units
  constrain
  set_propagated_clock [all_clocks]

  # every register sees a rising clock edge, through its gate or not, or its ports would read untimed here
  # an arrival report that is not understood counts as no edge
  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend macros [$master getName]
      }
    }
  }
  set registers 0
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell in $macros || [string match ICG* $cell]} {
      continue
    }
    incr registers
    with_output_to_variable arrivals [list report_arrival $pin]
    if {![regexp -line {^\s*\(\S+ \^\) r -?[0-9.]+:-?[0-9.]+ } $arrivals]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  puts "registers without a rising clock edge: [llength $unclocked] of $registers"
  if {[llength $unclocked]} {
    fail "netlist: [llength $unclocked] registers without a rising clock edge, such as [lindex [lsort $unclocked] 0]"
  }
  write_slacks $work/netlist.txt
  finish
}

# session B, the timing model in a one-instance wrapper
if {[info exists ::env(HANDOFF_TIMING_SESSION)] && $::env(HANDOFF_TIMING_SESSION) eq "model"} {
  read_liberty $model
  set cell [get_lib_cells -quiet $library/$top]
  if {![llength $cell]} {
    fail "model: no cell $top in library $library"
    finish
  }

  # ports of the wrapper from the pin list of the model, buses by their bit range
  set ranges {}
  set directions {}
  set pins {}
  foreach pin [get_lib_pins $library/$top/*] {
    if {[$pin is_bus]} {
      continue
    }
    set name [get_name $pin]
    set direction [get_property $pin direction]
    append pins "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE SIGNAL ;\n\
    PORT\n      LAYER M1 ;\n        RECT 0 0 0.018 0.018 ;\n    END\n  END $name\n"
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    dict set directions $name $direction
    if {$index ne ""} {
      dict lappend ranges $name $index
    }
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $ranges $name]} {
      set indices [lsort -integer [dict get $ranges $name]]
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set channel [open $work/wrapper.v w]
  puts $channel "module ${top}_wrapper ([join [dict keys $directions] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $top u_block (\n[join $connections ,\n]\n  );"
  puts $channel "endmodule"
  close $channel

  # an abstract for linking, each pin with one small shape
  set channel [open $work/wrapper.lef w]
  puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  puts $channel "MACRO $top\n  CLASS BLOCK ;\n  SIZE 10 BY 10 ;\n$pins\END $top\nEND LIBRARY"
  close $channel

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $work/wrapper.lef
  read_verilog $work/wrapper.v
  link_design ${top}_wrapper
  check_units

  # a port left open by the wrapper would read as met
  foreach port [get_ports *] {
    set name [get_name $port]
    set reached 0
    set iterator [[sta::find_pin $name] connected_pin_iterator]
    while {[$iterator has_next]} {
      if {[get_full_name [$iterator next]] eq "u_block/$name"} {
        set reached 1
      }
    }
    $iterator finish
    if {!$reached} {
      fail "model: port $name does not reach the instance"
    }
  }
  constrain

  # the model carries the clock insertion as clock tree paths, which only a propagated clock applies
  set_propagated_clock [all_clocks]
  write_slacks $work/model.txt
  finish
}

# both sessions run apart, then the slacks are compared port by port
foreach name {model netlist spef} {
  if {![file readable [set $name]]} {
    fail "$name [set $name] is missing"
  }
}
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
if {$failures} {
  finish
}
file mkdir $work
file delete -force $work/netlist.txt $work/model.txt
foreach session {netlist model} {
  set ::env(HANDOFF_TIMING_SESSION) $session
  set start [clock seconds]
  set status [catch {exec [info nameofexecutable] -no_splash -no_init -exit -threads 2 [info script] \
    > $work/$session.log 2>@1} result]
  puts "session $session: [expr {[clock seconds] - $start}] s, log $work/$session.log"
  if {$status} {
    fail "session $session stopped: [lindex [split $result \n] 0]"
  }

  # the kit's own timing groups on outputs (STA-1212) and the warnings named in HANDOFF_TIMING_ALLOW are the
  # only messages let through
  set allowed [list STA-1212 {*}[expr {[info exists ::env(HANDOFF_TIMING_ALLOW)] ? $::env(HANDOFF_TIMING_ALLOW) : ""}]]
  set channel [open $work/$session.log]
  set log [read $channel]
  close $channel
  foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\n]*} $log] {
    if {![regexp {^\[WARNING (\S+)\]} $line -> id] || $id ni $allowed} {
      fail "session $session: $line"
    }
  }
  foreach line [regexp -all -inline -line {^(?:FAIL |registers without)[^\n]*} $log] {
    puts "session $session: $line"
  }
}
unset ::env(HANDOFF_TIMING_SESSION)

proc read_slacks {file} {
  set slacks {}
  if {![file readable $file]} {
    return $slacks
  }
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    dict set slacks [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $slacks
}

proc timed {slack} {
  return [expr {![string is double -strict $slack] ? 0 : abs($slack) < 1e20}]
}

set netlist_slacks [read_slacks $work/netlist.txt]
set model_slacks [read_slacks $work/model.txt]
if {![dict size $netlist_slacks] || ![dict size $model_slacks]} {
  fail "no slacks from [expr {[dict size $netlist_slacks] ? "the model" : "the netlist"}]"
  finish
}

# The model takes the early clock tree path for capture at setup and the late one
# for hold, so it may read pessimistic against the netlist and the comparison is
# one-sided. A model more optimistic than the netlist by more than the table
# interpolation error fails, and so does one more pessimistic than the 5% OCV of
# the sign-off applied to a whole cycle of the port's clock.
set optimism 5.0
set pessimism_share 0.05
set compared 0
set untimed 0
set worst {}
foreach name [lsort -dictionary [dict keys [dict merge $netlist_slacks $model_slacks]]] {
  if {![dict exists $netlist_slacks $name] || ![dict exists $model_slacks $name]} {
    fail "port $name is only in the [expr {[dict exists $netlist_slacks $name] ? "netlist" : "model"}]"
    continue
  }
  lassign [dict get $netlist_slacks $name] direction netlist_setup netlist_hold
  lassign [dict get $model_slacks $name] model_direction model_setup model_hold
  if {$direction ne $model_direction} {
    fail "port $name is $direction in the netlist, $model_direction in the model"
    continue
  }
  foreach check {setup hold} {
    set a [set netlist_$check]
    set b [set model_$check]
    set kind "$direction $check"
    if {![timed $a] && ![timed $b]} {
      incr untimed
      continue
    }
    if {![timed $a] || ![timed $b]} {
      fail "$kind $name is timed only in the [expr {[timed $a] ? "netlist" : "model"}] (netlist $a, model $b)"
      continue
    }
    incr compared
    set difference [expr {$b - $a}]
    if {![dict exists $worst $kind]} {
      dict set worst $kind [list $difference $name $difference $name]
    }
    lassign [dict get $worst $kind] low low_name high high_name
    if {$difference < $low} {
      dict set worst $kind [list $difference $name $high $high_name]
    } elseif {$difference > $high} {
      dict set worst $kind [list $low $low_name $difference $name]
    }
    set pessimism [expr {$pessimism_share * [dict get $periods [port_clock $name]]}]
    if {$difference > $optimism || $difference < -$pessimism} {
      fail [format "%s %s: netlist %.1f ps, model %.1f ps, model minus netlist %.1f ps, outside %.1f to %.1f ps" \
        $kind $name $a $b $difference -$pessimism $optimism]
    }
  }
}
foreach kind [lsort [dict keys $worst]] {
  lassign [dict get $worst $kind] low low_name high high_name
  puts [format "%s: model minus netlist from %.1f ps (%s) to %.1f ps (%s)" $kind $low $low_name $high $high_name]
}
puts "compared $compared slacks, $untimed untimed in both,\
  model minus netlist allowed from -[expr {100 * $pessimism_share}]% of the period to $optimism ps"
if {!$compared} {
  fail "no slack compared"
}
finish
