source $::env(FLOW_PLATFORM)/liberty_suppressions.tcl
foreach file [lsort [glob $::env(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_{L,R}VT_SS_nldm_2*.lib*]] {
  read_liberty $file
}
read_liberty $::env(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(FLOW_PLATFORM)/lib/NLDM/fakeram_256x128.lib
read_db $::env(FLOW_RESULTS)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
estimate_parasitics -placement

# slow corner, func constraints, ideal clocks
report_design_area
report_tns -digits 1
report_wns -digits 1
puts "setup violations: [sta::endpoint_violation_count max]"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {fanout capacitance slew} -digits 1

# congestion of a trial global route on M2 to M7 with the reserved tracks
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $::env(FLOW_WORK)/congestion.rpt
