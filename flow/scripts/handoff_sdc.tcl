set platform $::env(FLOW_PLATFORM)
set mode $::env(HANDOFF_MODE)

# slow corner, as the port budgets are set there
source [file dirname [info script]]/handoff_liberty.tcl
read_kit_liberty $platform SS
read_macro_liberty $platform $::env(HANDOFF_MACROS)
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# the port delays count from the mean clock arrival, which the committed constraints measure on the
# routed tree; write_sdc keeps the reference pins they chose, so the result reads without that helper
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_DIR)/orrville_hmb_$mode.sdc
