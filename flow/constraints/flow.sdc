set constraints [file dirname [info script]]

# scan_en and the collar select stay free, so one layout meets the timing of every mode.
# scan_en then takes the 500 ps budget of the core clock, which is stricter than in shift.
set core_period 909
set config_divide 2
source $constraints/clocks.sdc

source $constraints/derates.sdc

set scan_shift 0
source $constraints/ports.sdc
