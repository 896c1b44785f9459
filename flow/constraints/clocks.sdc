create_clock -name clk -period $core_period [get_ports clk]

# cfg_clk is divided from clk outside the block, with rising edges aligned, so it is a generated clock on its own port
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by $config_divide [get_ports cfg_clk]

# clock edges, at every pin of both trees and in every mode
set_max_transition -clock_path 50 [all_clocks]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the chip may deliver the two clock pins up to 20 ps apart, so paths between them carry that on top
foreach {launch capture} {clk cfg_clk cfg_clk clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup 50
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold 28
}
