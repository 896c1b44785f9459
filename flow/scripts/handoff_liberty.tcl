# one corner's kit libraries, one file a cell group and threshold, as the flow reads them
# the clock gates come from a copy whose falling arc under "(ENA) + (!ENA * SE)" loses its condition. with SE or
# ENA held at 1 that condition is true, and OpenSTA then disables the unconditional arc, the only one with the
# rising edge. in the L gates both falling arcs have the same tables, so no delay changes.
proc read_kit_liberty {platform corner} {
  set libraries {}
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R}VT_${corner}_nldm_2*.lib*]] {
    regexp {asap7sc7p5t_([A-Z]+_[LR]VT)_} [file tail $file] -> group
    if {![dict exists $libraries $group]} {
      dict set libraries $group $file
    }
  }

  set shipped [expr {[info exists ::env(LIBERTY_AS_SHIPPED)] && $::env(LIBERTY_AS_SHIPPED)}]
  set folder [expr {[info exists ::env(LIBERTY_WORK)] ? $::env(LIBERTY_WORK) : "build/liberty"}]
  dict for {group file} $libraries {
    if {$shipped || ![string match SEQ_* $group]} {
      read_liberty $file
      continue
    }
    set channel [open $file]
    if {[file extension $file] eq ".gz"} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    set gates [regexp -all {\n\s*cell \(ICG} $text]
    set changed [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*} $text {\1} text]
    if {$gates == 0 || $changed != $gates} {
      error "[file tail $file]: $changed falling arcs changed for $gates clock gates"
    }

    # sessions run side by side, so each writes a file of its own and renames it into place
    file mkdir $folder
    set copy $folder/[regsub {\.gz$} [file tail $file] ""]
    set channel [open $copy.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.[pid] $copy
    read_liberty $copy
    puts "clock gates of $group read from $copy, $changed falling arcs without their condition"
  }
}
