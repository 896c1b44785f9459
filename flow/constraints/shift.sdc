set constraints [file dirname [info script]]

# the tester shifts both clock pins at 100 MHz in phase
set core_period 10000
set config_divide 1
source $constraints/clocks.sdc

# scan_en is left free: this mode times shifting, the capture cycle between two shifts with both clocks in
# phase, and scan_en itself into every SE pin and every clock gate's test enable, on the shift port budget

source $constraints/derates.sdc

# every port gets half the shift period outside
set scan_shift 1
source $constraints/ports.sdc
