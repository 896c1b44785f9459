source $::env(FLOW_PLATFORM)/liberty_suppressions.tcl
foreach file [lsort [glob $::env(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_{L,R}VT_SS_nldm_2*.lib*]] {
  read_liberty $file
}
foreach entry $::env(FLOW_MACROS) {
  read_liberty $::env(FLOW_PLATFORM)/lib/NLDM/[lindex [split $entry :] 0].lib
}
read_db $::env(FLOW_RESULTS)/$::env(FLOW_STAGE).odb

set block [ord::get_db_block]
set failures {}

proc fail {message} {
  upvar failures failures
  lappend failures $message
  puts "FAIL $message"
}

# constraints
# every warning that reading the constraints gives counts, a pattern that matches nothing among them
tee -quiet -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "constraints: $line"
  }
}

tee -quiet -variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set endpoints 0
regexp {There are (\d+) unconstrained endpoints} $setup_log -> endpoints
if {$endpoints > 0} {
  fail "$endpoints unconstrained endpoints"
}
foreach line [split $setup_log \n] {
  if {[regexp {^Warning} $line] && ![regexp {unconstrained endpoints} $line]} {
    fail "check_setup: $line"
  }
}

# macros
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % [$site getWidth] != 0 || ($y - [$core yMin]) % [$site getHeight] != 0} {
    fail "macro $name is off the placement grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first == $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] != 18} {
  fail "[llength $macros] macros, not 18"
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins on no net"
}
# standard cells are not yet legal in rows here, so the grid is checked with the macros and taps alone
foreach net {VDD VSS} {
  if {[catch {tee -quiet -variable grid_log [list check_power_grid -net $net -floorplanning]} message]} {
    fail "check_power_grid $net: $message"
  } elseif {[regexp -line {^.*(WARNING|ERROR).*$} $grid_log line]} {
    fail "check_power_grid $net: $line"
  }
}

if {[llength $failures]} {
  puts "ci checks: [llength $failures] failed"
  exit 1
}
puts "ci checks: constraints, [llength $macros] macros and both supplies pass"
