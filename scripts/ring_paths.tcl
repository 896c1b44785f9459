set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
source $platform/liberty_suppressions.tcl
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R}VT_SS_nldm_2*.lib*]] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_def $::env(PATHS_DEF)
read_sdc $::env(PATHS_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# the worst path of a class for one ring, with the distance from its start to its end cell
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centre {inst} {
  set box [[sta::sta_to_db_inst $inst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc worst {label ring from to} {
  global dbu
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    utl::error FLW 70 "no $label path of ring $ring"
  }
  set end [lindex $ends 0]
  set start [[get_property $end startpoint] instance]
  set stop [[get_property $end endpoint] instance]
  lassign [centre $start] x0 y0
  lassign [centre $stop] x1 y1
  set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  puts [format "%-14s ring %d  slack %7.1f ps  arrival %6.1f ps  start-end %6.1f um  %s -> %s" $label $ring \
    [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end data_arrival_time]] $distance [get_full_name $start] \
    [get_full_name [get_property $end endpoint]]]
}

# slow corner, ideal clocks, placement parasitics
for {set ring 0} {$ring < 4} {incr ring} {
  set macros [get_cells u_ring$ring.*u_macro]
  worst "ring read" $ring $macros [get_pins u_lookup.q_ppa*/D]
  worst "write-through" $ring $macros [get_pins u_ring$ring.port_wdata*/D]
  worst "fill" $ring [get_cells u_ring$ring.f_data*] [get_pins u_ring$ring.port_wdata*/D]
  worst "write data" $ring [get_cells u_ring$ring.port_wdata*] [get_pins u_ring$ring.*u_macro/wd_in*]
}

# worst path of each class in full
report_checks -from [get_cells u_ring*.*u_macro] -to [get_pins u_lookup.q_ppa*/D] -fields {capacitance slew} -digits 1
report_checks -from [get_cells u_ring*.*u_macro] -to [get_pins u_ring*.port_wdata*/D] -fields {capacitance slew} -digits 1
report_checks -from [get_cells u_ring*.f_data*] -to [get_pins u_ring*.port_wdata*/D] -fields {capacitance slew} -digits 1
report_checks -from [get_cells u_ring*.port_wdata*] -to [get_pins u_ring*.*u_macro/wd_in*] -fields {capacitance slew} -digits 1
