set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(FLOW_WORK)/orrville_hmb_routed.def
set block [ord::get_db_block]

set changed {}
set list [open $::env(ECO_CHANGED)]
while {[gets $list name] >= 0} {
  dict set changed $name 1
}
close $list

# the changed nets and the cells on them, over the macros; every other wire and cell is taken out of this
# session's copy of the layout
set kept {}
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} {
    foreach iterm [$net getITerms] {
      dict set kept [[$iterm getInst] getName] 1
    }
  } elseif {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $kept [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
set options {
  -display_option {{Misc/Instances/Names} false}
  -display_option {{Nets/Power} false}
  -display_option {{Nets/Ground} false}
}
save_image -width 1600 {*}$options $::env(FLOW_WORK)/orrville_hmb_eco2.png

