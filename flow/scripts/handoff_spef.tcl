set platform $::env(FLOW_PLATFORM)
set corner [string toupper $::env(HANDOFF_CORNER)]
set name orrville_hmb_[string tolower $corner]
set out $::env(HANDOFF_DIR)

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
# the kit's rules hold one process corner, so the three corners differ only in their cells
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$name.spef
read_spef $out/$name.spef

# timing model
# the constraints lack set_driving_cell, which would otherwise be counted into every arc of the model
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -library_name $name $out/$name.lib
