set platform $::env(FLOW_PLATFORM)
set corner [string toupper $::env(HANDOFF_CORNER)]
set name orrville_hmb_[string tolower $corner]

# one corner's libraries, one file a cell group and threshold
set libraries {}
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R}VT_${corner}_nldm_2*.lib*]] {
  regexp {asap7sc7p5t_([A-Z]+_[LR]VT)_} [file tail $file] -> group
  if {![dict exists $libraries $group]} {
    dict set libraries $group $file
  }
}
foreach file [dict values $libraries] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(HANDOFF_DB)

# parasitics
# the kit's rules hold one process corner, so the three files carry the same wiring
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_DIR)/$name.spef
