set block [ord::get_db_block]

# channel groups after repair
# repair puts the cells that it adds or rebuilds into the group of the cells they replace or serve. A member
# stays only if it is a collar cell, a register of the ring, a cell whose loads are all collar cells or
# registers of the group, or a buffer whose source is one, or a cell of the channel's own spare group. Any
# other member leaves the group, so that legalization moves it out of the channel.
proc collar_cell {inst group prefixes unit} {
  set name [$inst getName]
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  expr {[string first $unit $name] == 0 && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
        && [$inst getGroup] eq $group}
}

proc repeater {inst} {
  regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]
}

# cells reached through repeaters of other logic, forward to the loads or back to the source
proc path_ends {nets forward group prefixes unit} {
  set ends {}
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    if {[llength [$net getBTerms]]} {
      lappend ends port
    }
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[repeater $inst] && ![collar_cell $inst $group $prefixes $unit]} {
        foreach next [$inst getITerms] {
          if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
            lappend nets [$next getNet]
          }
        }
      } else {
        lappend ends $inst
      }
    }
  }
  return $ends
}

proc all_collar {ends group prefixes unit} {
  if {![llength $ends]} {
    return 0
  }
  foreach end $ends {
    if {$end eq "port" || ![collar_cell $end $group $prefixes $unit]} {
      return 0
    }
  }
  return 1
}

proc signal_nets {inst output} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {($output ? [$iterm isOutputSignal] : [$iterm isInputSignal]) && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

set rebuilt 0
set evicted 0
foreach group [$block getGroups] {
  set name [$group getName]
  if {[regexp {^channel_r([0-3])_b([01])$} $name -> ring bank]} {
    set prefixes [list u_ring$ring.u_collar_b${bank}h0. u_ring$ring.u_collar_b${bank}h1.]
    set unit u_ring$ring
    set spares spare_cr${ring}b${bank}_
  } elseif {[regexp {^channel_r([0-3])$} $name -> ring]} {
    set prefixes [list u_ring$ring.u_collar_b0. u_ring$ring.u_collar_b1.]
    set unit u_ring$ring
    set spares spare_cr$ring
  } elseif {$name eq "channel_journal"} {
    set prefixes {u_journal.u_collar_0. u_journal.u_collar_1.}
    set unit u_journal
    set spares spare_cj_
  } else {
    continue
  }

  set pending {}
  foreach inst [$group getInsts] {
    # the channel's own spare group stays, whatever it drives
    if {[string first $spares [$inst getName]] == 0} {
      continue
    }
    if {![collar_cell $inst $group $prefixes $unit]} {
      lappend pending $inst
    }
  }

  foreach inst $pending {
    if {[all_collar [path_ends [signal_nets $inst 1] 1 $group $prefixes $unit] $group $prefixes $unit]} {
      incr rebuilt
      continue
    }
    if {[repeater $inst] &&
        [all_collar [path_ends [signal_nets $inst 0] 0 $group $prefixes $unit] $group $prefixes $unit]} {
      incr rebuilt
      continue
    }
    utl::warn FLW 44 "[$inst getName] ([[$inst getMaster] getName]) serves other logic and leaves $name"
    $group removeInst $inst
    incr evicted
  }
}
utl::report "channel groups: $rebuilt cells on the collars' own nets kept, $evicted cells of other logic taken out"
