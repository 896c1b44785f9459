set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(FLOW_WORK)/orrville_hmb_placed.def

# placed cells and macros, supply nets left out
save_image -width 1600 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} \
  $::env(FLOW_WORK)/orrville_hmb_placed.png

# placement density
save_image -width 1600 \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(FLOW_WORK)/orrville_hmb_density.png

# small copies for the documents
save_image -width 800 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} \
  $::env(FLOW_WORK)/orrville_hmb_placed_small.png
save_image -width 800 \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(FLOW_WORK)/orrville_hmb_density_small.png
