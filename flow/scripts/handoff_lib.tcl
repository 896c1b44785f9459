set platform $::env(FLOW_PLATFORM)
set corner [string toupper $::env(HANDOFF_CORNER)]
set mode $::env(HANDOFF_MODE)
set name orrville_hmb_${mode}_[string tolower $corner]
set file $::env(HANDOFF_DIR)/$name.lib

source [file dirname [info script]]/handoff_liberty.tcl
read_kit_liberty $platform $corner
read_macro_liberty $platform $::env(HANDOFF_MACROS)
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# timing model of one mode
# the constraints lack set_driving_cell, which would otherwise be counted into every arc of the model
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -library_name $name $file

# ports whose data arcs pass through a macro
set macro_types [macro_types $::env(HANDOFF_MACROS)]
set through {}
foreach port [all_inputs] {
  if {[get_name $port] in {clk cfg_clk}} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
    if {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] in $macro_types} {
      lappend through [get_name $port]
      break
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {
    if {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] in $macro_types} {
      lappend through [get_name $port]
      break
    }
  }
}
utl::report "ports with an arc through a macro: [llength $through]"

# the note goes in as a comment after the library line
set channel [open $file]
set text [read $channel]
close $channel
if {[llength $through]} {
  set ports "the arcs of [join [lsort -dictionary $through] {, }] pass through a macro"
} else {
  set ports "no arc of this model passes through a macro"
}
set views [expr {[llength $macro_types] > 1 ? "their typical-only views" : "its typical-only view"}]
set note "  /* mode $mode, corner $corner. paths through [join $macro_types { and }] rest on $views with\
  a 10% derate, and $ports. */"
set text [regsub {(library \([^)]*\) \{\n)} $text "\\1$note\n"]
set channel [open $file w]
puts -nonewline $channel $text
close $channel
