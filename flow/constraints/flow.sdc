set constraints [file dirname [info script]]

# scan_en and the collar select stay free, so one layout meets the timing of every mode.
set core_period 909
set config_divide 2
source $constraints/clocks.sdc

source $constraints/derates.sdc

set scan_shift 0
source $constraints/ports.sdc

# scan_en switches only between shift and capture, and every sign-off mode holds it constant. here it is
# timed against clk only so that its tree is buffered and the shift paths get hold repair, so it takes the
# whole period, not the 500 ps budget, which at 909 ps sent repair after its 11,780 loads
set_input_delay {*}[dict get $outside clk] -max 0 [get_ports scan_en]

# the configuration slave's write data lost 10 ps of hold at FF between the repair after the tree and the
# routed layout (run 011, run 2: 15 ps repaired, 5.9 ps at sign-off), so the flow repairs those inputs 10 ps
# early. sign-off keeps the minimum input delay of 0
set_input_delay {*}[dict get $outside cfg_clk] -min -10 [get_ports -filter "direction == input" s_axil_*]
