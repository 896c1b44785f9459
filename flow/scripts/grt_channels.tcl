# channel groups after the repair on global routes
source $::env(FLOW_SCRIPTS)/channel_groups.tcl

# the stock step has legalized and routed already, so cells that left a group are moved and rerouted here
if {$evicted} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}
