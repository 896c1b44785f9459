set platform $::env(FLOW_PLATFORM)
set corner [string toupper $::env(HANDOFF_CORNER)]
set name orrville_hmb_[string tolower $corner]

source [file dirname [info script]]/handoff_liberty.tcl
read_kit_liberty $platform $corner
read_macro_liberty $platform $::env(HANDOFF_MACROS)
read_db $::env(HANDOFF_DB)

# parasitics
# the kit's rules hold one process corner, so the three files carry the same wiring
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_DIR)/$name.spef
