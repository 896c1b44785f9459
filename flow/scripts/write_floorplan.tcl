read_db $::env(FLOW_RESULTS)/2_floorplan.odb
write_def $::env(FLOW_WORK)/orrville_hmb_floorplan.def
