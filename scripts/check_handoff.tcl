set platform $::env(FLOW_PLATFORM)
set views $::env(HANDOFF_DIR)
set corners {SS TT FF}
set modes {func mbist shift}
set lib_modes {func shift}
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# one corner's kit libraries, one file a cell group and threshold
proc kit_libraries {platform corner} {
  set libraries {}
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R}VT_${corner}_nldm_2*.lib*]] {
    regexp {asap7sc7p5t_([A-Z]+_[LR]VT)_} [file tail $file] -> group
    if {![dict exists $libraries $group]} {
      dict set libraries $group $file
    }
  }
  return [dict values $libraries]
}

proc nominal_voltage {file} {
  set channel [open $file]
  if {[file extension $file] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel 20000]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
    return ""
  }
  return $voltage
}

# runs a command with its messages captured; every warning or error message fails but those that match
# the expected pattern, which are counted in ::expected
# returns the number of failing messages, or -1 where the command stopped with an error
proc quiet_run {what command {expected {}}} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} result]
  set log [sta::redirect_string_end]
  set problems {}
  set ::expected 0
  foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $log] {
    if {$expected ne "" && [regexp $expected $line]} {
      incr ::expected
      continue
    }
    lappend problems $line
    fail "$what: $line"
  }
  if {$status} {
    fail "$what: $result"
    return -1
  }
  return [llength $problems]
}

proc finish {} {
  puts "handoff check: $::failures failures"
  exit [expr {$::failures > 0}]
}

# loads and drivers on the net of a pin, top-level ports included
proc connected {pin kind} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_$kind]} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

# an output held by a tie cell, or an input that drives nothing, has no timing arc
proc port_is_idle {name direction} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 0
  }
  if {$direction eq "input"} {
    return [expr {![llength [connected $pin load]]}]
  }
  set drivers [lsearch -all -inline -not -exact [connected $pin driver] $pin]
  if {![llength $drivers]} {
    return 0
  }
  foreach driver $drivers {
    if {[$driver is_top_level_port] || ![string match TIE* [get_property [$driver instance] ref_name]]} {
      return 0
    }
  }
  return 1
}

# the first entry of the clk insertion table in a timing model
proc clock_insertion {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  if {$start < 0
      || ![regexp -start $start {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> delay]} {
    return ""
  }
  return $delay
}

# the first rising entry of each clock's min and max clock tree path in a timing model, as {clock kind} delay
proc clock_tree_paths {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set paths {}
  foreach clock {clk cfg_clk} {
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
      continue
    }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set pin [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    foreach kind {min max} {
      set pattern [format {%s_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $kind]
      if {[regexp $pattern $pin -> delay]} {
        dict set paths [list $clock $kind] $delay
      }
    }
  }
  return $paths
}

# the level's macros, given as type:count
set macro_counts {}
foreach entry $::env(HANDOFF_MACROS) {
  lassign [split $entry :] type count
  dict set macro_counts $type $count
}

# kit and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach type [dict keys $macro_counts] {
  read_lef $platform/lef/$type.lef
}
foreach file [kit_libraries $platform SS] {
  read_liberty $file
}
foreach type [dict keys $macro_counts] {
  read_liberty $platform/lib/NLDM/$type.lib
}
if {[quiet_run netlist [list read_verilog $views/orrville_hmb.v]]
    || [quiet_run netlist {link_design orrville_hmb}]} {
  finish
}

set ports {}
foreach port [get_ports *] {
  dict set ports [get_name $port] [get_property $port direction]
}
set clock_ports {clk cfg_clk}
puts "netlist: [dict size $ports] ports"

# every cell of the netlist is a kit cell or the macro, with a timing view
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
foreach master [dict keys $masters] {
  if {![llength [get_lib_cells -quiet */$master]]} {
    fail "netlist: $master has no timing view"
  }
}
set scan_flops 0
dict for {master count} $masters {
  if {[string match SDFH* $master]} {
    incr scan_flops $count
  }
}
set macros 0
dict for {type count} $macro_counts {
  incr macros [expr {[dict exists $masters $type] ? [dict get $masters $type] : 0}]
}
set scan_ins [llength [get_ports -quiet scan_in*]]
set scan_outs [llength [get_ports -quiet scan_out*]]
puts "netlist: [llength [$block getInsts]] cells, $scan_flops scan flops, $macros macros, $scan_ins scan inputs, $scan_outs scan outputs"
if {$scan_flops == 0 || $scan_ins == 0 || $scan_ins != $scan_outs} {
  fail "netlist: scan is missing or its ports do not pair"
}
dict for {type count} $macro_counts {
  set found [expr {[dict exists $masters $type] ? [dict get $masters $type] : 0}]
  if {$found != $count} {
    fail "netlist: $found $type macros, not $count"
  }
}

# abstract
quiet_run lef [list read_lef $views/orrville_hmb.lef]
set master [[ord::get_db] findMaster orrville_hmb]
if {$master eq "NULL"} {
  fail "lef: no macro orrville_hmb"
  finish
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "lef: %.3f x %.3f um, %d pins" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
  [llength [$master getMTerms]]]

# pin edges of the floorplan, first match wins
set edges {
  clk       west
  rst_n     west
  cfg_clk   south
  cfg_rst_n south
  m_axi_*   north
  lkup_*    west
  upd_*     west
  s_axil_*  south
  scan_*    south
  bist_*    south
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {$type in {POWER GROUND}} {
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    dict lappend supplies $type $name
    if {"M9" ni $layers || [llength [lsearch -all -inline -not -regexp $layers {^M[89]$}]]} {
      fail "lef: supply pin $name is on $layers, not on the M9 straps"
    }
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  set expected ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set found {}
  foreach box $boxes {
    if {[$box xMin] == 0} { lappend found west }
    if {[$box xMax] == $width} { lappend found east }
    if {[$box yMin] == 0} { lappend found south }
    if {[$box yMax] == $height} { lappend found north }
  }
  set found [lsort -unique $found]
  if {$expected eq "" || $found ne [list $expected]} {
    fail "lef: pin $name is on the edge '$found', expected '$expected'"
  }
}
foreach type {POWER GROUND} {
  if {![dict exists $supplies $type]} {
    fail "lef: no [string tolower $type] pin"
  } else {
    puts "lef: [string tolower $type] pins [dict get $supplies $type]"
  }
}
dict for {name direction} $ports {
  if {![dict exists $lef_pins $name]} {
    fail "lef: port $name has no pin"
  } elseif {[dict get $lef_pins $name] ne $direction} {
    fail "lef: pin $name is [dict get $lef_pins $name], the netlist port $direction"
  }
}
dict for {name direction} $lef_pins {
  if {![dict exists $ports $name]} {
    fail "lef: pin $name is no port of the netlist"
  }
}

# reserved M7 tracks stay free of obstruction
set reserved {}
set channel [open $::env(HANDOFF_WORK)/reserved_m7.txt]
foreach line [split [string trim [read $channel]] \n] {
  lappend reserved $line
}
close $channel
set covered 0
set m7_shapes 0
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] ne "M7"} {
    continue
  }
  incr m7_shapes
  set low [expr {double([$box xMin]) / $dbu}]
  set high [expr {double([$box xMax]) / $dbu}]
  foreach track $reserved {
    lassign $track track_low track_high
    if {$low < $track_high && $high > $track_low} {
      incr covered
      break
    }
  }
}
puts "lef: [llength $reserved] reserved M7 tracks, $m7_shapes M7 obstructions, $covered on reserved tracks"
if {![llength $reserved] || $covered > 0} {
  fail "lef: $covered M7 obstructions on reserved tracks"
}

# timing models, one a mode and corner
# in func scan_en is held at 0, so the scan inputs reach no check. in shift scan_en is free, so every scan
# input, scan_en included, must have its checks and every scan output its arc. the func model read first has
# no check on scan_en, and the analysis warns of that for each shift model: those warnings alone are expected
set scan_enable_groups {^\[WARNING STA-1111\] cell orrville_hmb_shift_[a-z]+/orrville_hmb (clk|cfg_clk) -> scan_en timing group (setup|hold) not found in cell orrville_hmb_func_[a-z]+/orrville_hmb\.$}
foreach mode $lib_modes {
  foreach corner $corners {
    set name orrville_hmb_${mode}_[string tolower $corner]
    set file $views/$name.lib
    set what "lib $mode $corner"
    if {[quiet_run $what [list read_liberty $file] [expr {$mode eq "shift" ? $scan_enable_groups : ""}]] < 0} {
      continue
    }
    if {$::expected} {
      puts "$what: $::expected warnings of scan_en checks that the func model lacks"
    }
    set kit_voltage [nominal_voltage [lindex [kit_libraries $platform $corner] 0]]
    set voltage [nominal_voltage $file]
    if {$voltage eq "" || $voltage != $kit_voltage} {
      fail "$what: nominal voltage '$voltage', the kit's $corner corner $kit_voltage"
    }
    set cell [get_lib_cells -quiet $name/orrville_hmb]
    if {![llength $cell]} {
      fail "$what: no cell orrville_hmb in library $name"
      continue
    }
    set cell [lindex [get_lib_cells $name/orrville_hmb] 0]
    set lib_ports {}
    foreach pin [get_lib_pins $name/orrville_hmb/*] {
      if {![$pin is_bus]} {
        dict set lib_ports [get_name $pin] [get_property $pin direction]
      }
    }
    set checked {}
    set driven {}
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs from] eq "NULL" || [get_name [$arcs from]] ni $clock_ports} {
        continue
      }
      set to [get_name [$arcs to]]
      switch [$arcs role] {
        setup - hold {
          dict lappend checked $to [$arcs role]
        }
        "Reg Clk to Q" {
          dict set driven $to 1
        }
      }
    }
    set idle {}
    dict for {port direction} $ports {
      if {![dict exists $lib_ports $port]} {
        fail "$what: port $port is missing"
        incr missing
        continue
      }
      if {[dict get $lib_ports $port] ne $direction} {
        fail "$what: port $port is [dict get $lib_ports $port], the netlist port $direction"
      }
      if {$port in $clock_ports} {
        continue
      }
      if {$mode eq "shift" && ![string match scan_* $port]} {
        continue
      }
      if {$mode eq "func" && ([string match scan_in* $port] || $port eq "scan_en")} {
        lappend idle $port
        continue
      }
      if {$direction eq "input"} {
        set roles [expr {[dict exists $checked $port] ? [lsort -unique [dict get $checked $port]] : {}}]
        if {$roles eq {hold setup}} {
          continue
        }
        if {$roles eq {} && [port_is_idle $port input]} {
          lappend idle $port
          continue
        }
        fail "$what: input $port has the checks '$roles', not setup and hold"
      } elseif {![dict exists $driven $port]} {
        if {[port_is_idle $port output]} {
          lappend idle $port
          continue
        }
        fail "$what: output $port has no arc from a clock"
      }
    }
    dict for {port direction} $lib_ports {
      if {![dict exists $ports $port]} {
        fail "$what: port $port is no port of the netlist"
      }
    }
    puts "$what: [dict size $lib_ports] ports, [dict size $checked] with setup and hold,\
      [dict size $driven] driven from a clock, [llength $idle] tied, unused or held without an arc, nominal $voltage V"
    if {$corner eq [lindex $corners 0]} {
      puts "$what: tied, unused or held [lsort -dictionary $idle]"
    }
  }
}

# a view written with several corners loaded carries the slow corner's delays at every corner
foreach mode $lib_modes {
  set insertions {}
  foreach corner $corners {
    lappend insertions [clock_insertion $views/orrville_hmb_${mode}_[string tolower $corner].lib]
  }
  puts "lib $mode: clk insertion [join [lmap corner $corners delay $insertions {format "%s %s ps" $corner $delay}] {, }]"
  if {"" in $insertions || !([lindex $insertions 0] > [lindex $insertions 1] && [lindex $insertions 1] > [lindex $insertions 2])} {
    fail "lib $mode: the clk insertion does not fall from SS to TT to FF"
  }
}

# both modes run one tree, so a shift model whose clock tree paths differ from the func model's was written with
# registers unclocked, as behind a gate that the analysis takes to be shut while scan_en holds it open
foreach corner $corners {
  set lower [string tolower $corner]
  set func_paths [clock_tree_paths $views/orrville_hmb_func_$lower.lib]
  set shift_paths [clock_tree_paths $views/orrville_hmb_shift_$lower.lib]
  set same 0
  foreach clock {clk cfg_clk} {
    foreach kind {min max} {
      set key [list $clock $kind]
      if {![dict exists $func_paths $key] || ![dict exists $shift_paths $key]} {
        fail "lib $corner: no $kind clock tree path of $clock in the [expr {[dict exists $func_paths $key] ? "shift" : "func"}] model"
        continue
      }
      set func_delay [dict get $func_paths $key]
      set shift_delay [dict get $shift_paths $key]
      if {abs($shift_delay - $func_delay) > 0.5} {
        fail "lib shift $corner: $clock $kind clock tree path $shift_delay ps, func $func_delay ps"
      } else {
        incr same
      }
    }
  }
  puts "lib shift $corner: $same of 4 clock tree paths as in func"
}

# parasitics, one a corner, each under its own name so that no corner sees another's
# a driver whose net has no load carries no wire, so it is counted apart and does not fail
foreach corner $corners {
  set file $views/orrville_hmb_[string tolower $corner].spef
  if {[quiet_run "spef $corner" [list read_spef -name $corner $file]] < 0} {
    continue
  }
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    fail "spef $corner: the annotation report was not understood"
    continue
  }
  set unloaded 0
  foreach line [split $report \n] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match Found* $pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
      fail "spef $corner: driver $pin_name is not in the netlist"
      continue
    }
    set loads [connected $pin load]
    if {[llength $loads]} {
      fail "spef $corner: driver $pin_name is not annotated"
    } else {
      incr unloaded
    }
  }
  if {$partial > 0} {
    fail "spef $corner: $partial drivers partially annotated"
  }
  puts "spef $corner: $unannotated drivers without parasitics, $unloaded of them without a load, $partial partial"
}

# constraints, one mode each
foreach mode $modes {
  set file $views/orrville_hmb_$mode.sdc
  if {[quiet_run "sdc $mode" [list read_sdc -mode $mode $file]] == 0} {
    puts "sdc $mode: read without warnings, [llength [all_clocks]] clocks"
  }
}

finish
