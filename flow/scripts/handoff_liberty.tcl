# one corner's kit libraries as shipped, one file a cell group and threshold, as the flow reads them
proc read_kit_liberty {platform corner} {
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
}

# a level's macros are given as type:count
proc macro_types {macros} {
  lsort -unique [lmap entry $macros {lindex [split $entry :] 0}]
}

proc read_macro_liberty {platform macros} {
  foreach type [macro_types $macros] {
    read_liberty $platform/lib/NLDM/$type.lib
  }
}
