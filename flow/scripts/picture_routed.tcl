set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(FLOW_WORK)/orrville_hmb_routed.def

# routed layout with the upper supply mesh left out, so the signal routing and macros show
save_image -width 1600 \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Layers/M8} false} \
  -display_option {{Layers/M9} false} \
  -display_option {{Layers/V7} false} \
  -display_option {{Layers/V8} false} \
  $::env(FLOW_WORK)/orrville_hmb_routed.png

# small copy for the documents
save_image -width 640 \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Layers/M8} false} \
  -display_option {{Layers/M9} false} \
  -display_option {{Layers/V7} false} \
  -display_option {{Layers/V8} false} \
  $::env(FLOW_WORK)/orrville_hmb_layout_small.png

# spare groups, each marked by a box 2 um around it, over the macros and rows with the logic cells taken
# out of this session's copy of the layout
set block [ord::get_db_block]
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $boxes $group]} {
    lassign [dict get $boxes $group] lx ly ux uy
    dict set boxes $group [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
      [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
  } else {
    dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set layer [[[ord::get_db] getTech] findLayer M2]
dict for {group box} $boxes {
  lassign $box lx ly ux uy
  odb::dbObstruction_create $block $layer [expr {$lx - $margin}] [expr {$ly - $margin}] \
    [expr {$ux + $margin}] [expr {$uy + $margin}]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image -width 1600 \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Clock} false} \
  $::env(FLOW_WORK)/orrville_hmb_spares.png
