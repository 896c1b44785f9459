read_db $::env(ECO_START)
set block [ord::get_db_block]

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_iterm {reference} {
  set split [string last / $reference]
  set name [string range $reference 0 [expr {$split - 1}]]
  set pin [string range $reference [expr {$split + 1}] end]
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 200 "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 201 "$name has no pin $pin"
  }
  return $iterm
}

proc tie_low_net {group} {
  set tie [[ord::get_db_block] findInst spare_${group}_tielo]
  if {$tie eq "NULL"} {
    utl::error FLW 202 "group $group has no tie-low cell"
  }
  return [[$tie findITerm L] getNet]
}

# the change
# spare pin, then the pin whose net it joins; a spare output without a net gets a new one under the given name
set joins {
  spare_r05_dffb/D      spare_r05_and2/Y
  spare_r05_aoi22/A1    u_cfg._1493_/Y
  spare_r05_aoi22/A2    {u_cfg.w_data_q[1]$_DFFE_PP_/QN}
  spare_r05_aoi22/B1    u_cfg._1494_/Y
  spare_r05_aoi22/B2    spare_r05_dffb/QN
  spare_r05_and2/A      u_cfg._1495_/A1
  spare_r05_and2/B      spare_r05_aoi22/Y
  spare_r05_inv3/A      spare_r05_dffb/QN
  spare_r05_nand2a/A    u_cfg._0834_/Y
  spare_r05_nand2a/B    spare_r05_inv3/Y
  spare_r05_inv1/A      u_cfg._0846_/Y
  spare_r05_nand2b/A    spare_r05_inv1/Y
  spare_r05_nand2b/B    spare_r05_nand2a/Y
  spare_r11_dffb/D      spare_r05_inv3/Y
  spare_r11_nand2b/A    rebuffer1889/Y
  spare_r11_nand2b/B    spare_r11_dffb/QN
  spare_r11_inv2/A      spare_r11_nand2b/Y
}
set new_nets {
  spare_r05_aoi22/Y     eco2_no_prefetch_next
  spare_r05_and2/Y      eco2_no_prefetch_d
  spare_r05_inv3/Y      eco2_no_prefetch
  spare_r05_nand2a/Y    eco2_config_bit1_n
  spare_r05_inv1/Y      eco2_read_word1_n
  spare_r05_nand2b/Y    eco2_read_word1
  spare_r11_nand2b/Y    eco2_prefetch_enable_n
  spare_r11_inv2/Y      eco2_prefetch_enable
}
# logic pins that move to a new driver, with the net that they leave
set moves {
  u_cfg._0847_/A2       spare_r05_nand2b/Y    u_cfg._0846_/Y
  u_cfg._0847_/A3       spare_r05_nand2b/Y    u_cfg._0846_/Y
  u_streams._09824_/C   spare_r11_nand2b/Y    rebuffer1888/Y
  _09072_/A             spare_r11_nand2b/Y    rebuffer1888/Y
  u_streams._09922_/B   spare_r11_inv2/Y      rebuffer1889/Y
  u_streams._09968_/B   spare_r11_inv2/Y      rebuffer1889/Y
  u_streams._10018_/B   spare_r11_inv2/Y      rebuffer1889/Y
  u_streams._10066_/B   spare_r11_inv2/Y      rebuffer1889/Y
}

set changed {}
proc mark {net} {
  global changed
  if {$net ne "NULL" && [lsearch -exact $changed [$net getName]] < 0} {
    lappend changed [$net getName]
  }
}

# a start as expected
# every spare pin that is taken sits on its group's tie-low net, and every moved pin on the net it leaves
foreach {pin source} $joins {
  set iterm [find_iterm $pin]
  regexp {^spare_([a-z0-9]+)_} $pin -> group
  if {[$iterm getNet] ne [tie_low_net $group]} {
    utl::error FLW 203 "$pin is not on the tie-low net of group $group"
  }
}
foreach {pin driver old} $moves {
  if {[[find_iterm $pin] getNet] ne [[find_iterm $old] getNet]} {
    utl::error FLW 204 "$pin is not on the net of $old"
  }
}
foreach {pin name} $new_nets {
  if {[[find_iterm $pin] getNet] ne "NULL"} {
    utl::error FLW 205 "$pin already drives a net"
  }
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 206 "net $name already exists"
  }
}

# the spares and their ties are don't-touch against repair; the change lifts that for its own edits only
set held {}
foreach {pin source} $joins {
  set inst [[find_iterm $pin] getInst]
  regexp {^spare_([a-z0-9]+)_} $pin -> group
  foreach object [list $inst [tie_low_net $group]] {
    if {[$object isDoNotTouch] && [lsearch -exact $held $object] < 0} {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
}

# new nets on spare outputs
foreach {pin name} $new_nets {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  [find_iterm $pin] connect $net
  mark $net
}

# spare inputs off their ties
foreach {pin source} $joins {
  set iterm [find_iterm $pin]
  mark [$iterm getNet]
  $iterm disconnect
  set net [[find_iterm $source] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 207 "$source has no net"
  }
  $iterm connect $net
  mark $net
}

# logic pins to their new drivers
foreach {pin driver old} $moves {
  set iterm [find_iterm $pin]
  mark [$iterm getNet]
  $iterm disconnect
  $iterm connect [[find_iterm $driver] getNet]
}

foreach object $held {
  $object setDoNotTouch 1
}

# the changed nets lose their wiring and nothing else does
foreach name $changed {
  set net [$block findNet [db_name $name]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setWireOrdered 0
}

set list [open $::env(ECO_CHANGED) w]
foreach name [lsort $changed] {
  puts $list $name
}
close $list
utl::report "changed nets: [llength $changed]"
foreach name [lsort $changed] {
  set net [$block findNet [db_name $name]]
  utl::report [format "  %-28s %2d pins" $name [llength [$net getITerms]]]
}

write_db $::env(ECO_EDITED).odb
write_def $::env(ECO_EDITED).def
