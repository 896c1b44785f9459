set platform $::env(FLOW_PLATFORM)
set corner $::env(ECO_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]

source $platform/liberty_suppressions.tcl
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${kit_corner}_nldm_2*.lib*]] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $::env(ECO_LAYOUT)/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_LAYOUT)/6_final.spef

proc worst {pins kind {where -through}} {
  set paths [find_timing_paths $where $pins -path_delay $kind -group_path_count 1]
  if {![llength $paths]} {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

# worst setup and hold through each changed net that the layout holds, by its load pins
set report [open $::env(ECO_REPORT) w]
set list [open $::env(ECO_CHANGED)]
foreach name [split [string trim [read $list]] \n] {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    puts $report [format "%-24s not in this layout" $name]
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  if {![llength $pins]} {
    puts $report [format "%-24s no load" $name]
    continue
  }
  lassign [worst $pins max] setup setup_from setup_to
  lassign [worst $pins min] hold hold_from hold_to
  if {$setup eq ""} {
    puts $report [format "%-24s %3d loads  no timed path" $name [llength $pins]]
    continue
  }
  puts $report [format "%-24s %3d loads  setup %8.1f ps  %s -> %s" $name [llength $pins] $setup $setup_from $setup_to]
  puts $report [format "%-24s %3s        hold  %8.1f ps  %s -> %s" "" "" $hold $hold_from $hold_to]
}
close $list

# the new paths by their end: the bit, its copy on clk, and the read data bit that returns it
foreach endpoint {spare_r05_dffb/D spare_r11_dffb/D {u_cfg.rdata_q[1]$_DFFE_PP_/D}} {
  set pin [get_pins [string map {[ \\[ ] \\]} $endpoint]]
  lassign [worst $pin max -to] setup setup_from
  lassign [worst $pin min -to] hold hold_from
  if {$setup eq ""} {
    puts $report [format "to %-21s no timed path" $endpoint]
    continue
  }
  puts $report [format "to %-21s setup %8.1f ps from %s, hold %8.1f ps from %s" $endpoint $setup $setup_from $hold $hold_from]
}
close $report
