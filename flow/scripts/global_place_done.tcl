# after global placement: the spare groups first, so that their flops join the scan chains by location
source $::env(FLOW_SCRIPTS)/spares.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
