# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 track pattern
# of every three tracks from the die origin the first two stay with the block, and the third goes to
# the top level (reserve_tracks.tcl)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m7_tracks [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set m7_origin [lindex $m7_tracks 0]
set m7_pitch [expr {[lindex $m7_tracks 1] - $m7_origin}]
set period [expr {3 * $m7_pitch}]

# strap offsets locate centre lines
# M5 straps centred on track 0 of a period, so that the stacks up to M8 stand on block tracks
# a pitch of 28 periods keeps every strap in phase, and the pair splits it in half
set m5_width 0.120
set m5_pitch [expr {28.0 * $period / $dbu}]
set first [expr {$m7_origin + $period * int(ceil(double([$core xMin] + 2 * $period - $m7_origin) / $period))}]
set m5_offset [expr {double($first - [$core xMin]) / $dbu}]
set m5_spacing [expr {$m5_pitch / 2 - $m5_width}]

# M6 straps on the row grid, M8 straps midway between them so the stack pads on M6 clear them
set m6_width 0.288
set m6_pitch 5.400
set m6_offset 0.513
set m8_width 1.600
set m8_pitch 10.800
set m8_offset [expr {$m6_offset + $m6_pitch / 4}]
set m9_width 1.600
set m9_pitch [expr {4 * $m5_pitch}]
set m9_offset [expr {$m5_offset + $m5_pitch / 2}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -spacing $m5_spacing -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# M8 lands on M5 through one column of cuts, leaving a minimum-width pad on M7
# six rows keep the stack's wrong-way M6 pad under the 640 nm limit, and give V6 and V7 the same row
# count, since a longer V7 column leaves its end cut without M7 enclosure
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows 6 -cut_pitch {0.078 0.078}

# M6 straps
# they form a grid of their own because pdngen splits a connection at any strap layer of the same grid
# between its ends, and would then join M8 to nothing
define_pdn_grid -name core_m6 -voltage_domains CORE
add_pdn_stripe -grid core_m6 -layer M6 -width $m6_width -pitch $m6_pitch -spacing [expr {$m6_pitch / 2 - $m6_width}] \
  -offset $m6_offset
add_pdn_connect -grid core_m6 -layers {M5 M6}

# macros
# the M5 straps cross the macros' M4 supply pins
set macro_cells [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_cells \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
