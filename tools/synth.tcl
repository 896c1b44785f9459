lassign $argv out_dir threads read_window
set_thread_count $threads

# slow corner, lvt first since it sets the units, the macro last
set cells $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $cells/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $cells/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $cells/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $cells/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $cells/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $cells/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $cells/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $cells/fakeram_256x64.lib

# the wide derivative's rings are 256x128 macros, read only where the rtl wraps one
if {[file exists rtl/sram_256x128.v]} {
    read_liberty $cells/fakeram_256x128.lib
}

# rvt is read only for the buffer that the rtl instantiates. clock gates come only from the rtl's
# instances, which layout may size
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DHL* DLL*}

# every flop must have a scan twin (SDFHx*), which has QN only and no asynchronous pins
set_dont_use {DFFHQx4* DFFLQ* DFFASRHQN*}

set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

set window {}
if {$read_window ne ""} {
    set window [list -parameter READ_WINDOW=$read_window]
}
read_rtl -top orrville_hmb -language 1364-2005 {*}$window [lsort [glob rtl/*.v]]

# units stay apart only for the count by unit, the netlist is written flat
set_keep_hierarchy -all -across

# registers pair by name and polarity with the rtl for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc flow/constraints/flow.sdc -read_dir /opt/signoff

# the collar select carries the mbist case analysis, and the clock gates must survive when always enabled
set_dont_touch [get_cells u_mbist/u_sel_buf]
set_dont_touch [get_cells -hierarchical -quiet *u_icg]

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_self_check > $out_dir/self_check.txt
write_netlist -flat -paths $out_dir/orrville_hmb.v
