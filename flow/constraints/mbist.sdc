set constraints [file dirname [info script]]

set core_period 909
set config_divide 2
source $constraints/clocks.sdc

# scan is off while the march test runs
set_case_analysis 0 [get_ports scan_en]

# the collars pass the BIST controller's macro ports, so the engine's paths into the macros are not timed here
set_case_analysis 1 [get_pins u_mbist.u_sel_buf/Y]

source $constraints/derates.sdc

set scan_shift 0
source $constraints/ports.sdc
