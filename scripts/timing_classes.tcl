set platform $::env(FLOW_PLATFORM)
set mode $::env(CLASSES_MODE)
set corner $::env(CLASSES_CORNER)
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
set threshold [expr {[info exists ::env(CLASSES_SLACK)] ? $::env(CLASSES_SLACK) : 0}]
# the level's macro types, each given as type:count
set ::macro_types [lmap entry $::env(CLASSES_MACROS) {lindex [split $entry :] 0}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach type $::macro_types {
  read_lef $platform/lef/$type.lef
}
source $platform/liberty_suppressions.tcl
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${kit_corner}_nldm_2*.lib*]] {
  read_liberty $file
}
foreach type $::macro_types {
  read_liberty $platform/lib/NLDM/$type.lib
}
read_def $::env(CLASSES_DEF)
read_spef $::env(CLASSES_SPEF)
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# the class of one path, from its start and end points and their clocks
proc path_class {start_pin end_pin start_clock end_clock} {
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name $end_pin]
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
    return "clk to cfg_clk"
  }
  if {[string first / $start_name] < 0 || [string first / $end_name] < 0} {
    return "port paths"
  }
  set start_cell [get_property [get_cells -of_objects [get_pins $start_name]] ref_name]
  if {$start_cell in $::macro_types} {
    if {[string match u_ring* $start_name]} {
      return "ring read"
    }
    return "other macro read"
  }
  set end_cell [get_property [get_cells -of_objects [get_pins $end_name]] ref_name]
  if {[string match ICG* $end_cell]} {
    return "clock-gate enables"
  }
  if {$end_cell in $::macro_types} {
    return "into macros"
  }
  return "register to register"
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $threshold -sort_by_slack]
# a start or end point by port name without its index, or by unit and cell kind
proc point_group {name} {
  if {[string first / $name] < 0} {
    return [regsub {\[[0-9]+\]$} $name ""]
  }
  set cell [get_property [get_cells -of_objects [get_pins $name]] ref_name]
  set kind [expr {[string match ICG* $cell] ? "gate" : ($cell in $::macro_types ? "macro" : "register")}]
  return "[lindex [split $name .] 0] $kind"
}

set classes {}
set groups {}
foreach end $ends {
  set path [$end path]
  set pins [$path pins]
  # the path holds the clock tree too: the data path starts at the last register clock pin, else at the input port
  set start_pin [lindex $pins end]
  foreach pin [lreverse $pins] {
    if {[get_property $pin is_register_clock]} {
      set start_pin $pin
    }
  }
  set end_pin [$end pin]
  set start_clock ""
  set end_clock ""
  catch {set start_clock [get_name [[$end path] clock]]}
  catch {set end_clock [get_name [$end target_clk]]}
  set class [path_class $start_pin $end_pin $start_clock $end_clock]
  set slack [expr {[$end slack] * 1e12}]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack "[get_full_name $start_pin] -> [get_full_name $end_pin]" [expr {[llength $pins] / 2}]]
  }
  set group "[point_group [get_full_name $start_pin]] -> [point_group [get_full_name $end_pin]]"
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 $slack]
  }
  dict set groups $group [list [expr {[lindex [dict get $groups $group] 0] + 1}] [lindex [dict get $groups $group] 1]]
  set entry [dict get $classes $class]
  lset entry 0 [expr {[lindex $entry 0] + 1}]
  dict set classes $class $entry
}

set out [open $::env(CLASSES_OUT) w]
puts $out "mode $mode, corner $corner, endpoints below $threshold ps: [llength $ends]"
puts $out [format "%-22s %9s %10s  %s" class endpoints "worst ps" "worst path (start -> end, stages)"]
foreach class {"port paths" "ring read" "other macro read" "register to register" "clock-gate enables" "into macros" "clk to cfg_clk"} {
  if {[dict exists $classes $class]} {
    lassign [dict get $classes $class] count worst path stages
    puts $out [format "%-22s %9d %10.1f  %s, %d stages" $class $count $worst $path $stages]
  } else {
    puts $out [format "%-22s %9d %10s  -" $class 0 "-"]
  }
}
puts $out ""
puts $out [format "%-60s %9s %10s" "start -> end (port, or unit and kind)" endpoints "worst ps"]
foreach group [dict keys $groups] {
  lassign [dict get $groups $group] count worst
  puts $out [format "%-60s %9d %10.1f" $group $count $worst]
}
close $out
puts "timing classes written to $::env(CLASSES_OUT)"
