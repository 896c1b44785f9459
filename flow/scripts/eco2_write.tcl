set platform $::env(FLOW_PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(ECO_SPLICED)

# the layout is the start's with the changed nets' wiring, so its instances and fill are the start's
set block [ord::get_db_block]
set filler 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr filler
  }
}
utl::report "instances: [llength [$block getInsts]], fillers $filler, nets [llength [$block getNets]]"

write_db $::env(FLOW_RESULTS)/6_1_fill.odb
