# Orrville-HMB derivative of release 1.5 on 256x128 ring macros (1.1 GHz grade), the specification's limits: the grade's, in the block's outline

kind = "block"
kit = "asap7"

# planned size about 52,000 cells; ceiling at twice that
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks: core 1.1 GHz, configuration 550 MHz divided from it, scan shift 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "mbist"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets in ns as at 1.0 GHz, since they come from where the partners sit

# AXI4 master: the PCIe controller sits across the die
[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# lookup and update ports: the translation cores are adjacent
[[timing.port]]
name = ["lkup_*", "upd_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# AXI4-Lite configuration slave and its reset, on the configuration clock
[[timing.port]]
name = ["s_axil_*", "cfg_rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# other ports in the core-clock modes: clocks, core reset, BIST status
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# every port in scan shift, half the shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# sustained prefetch across four streams, in bytes a cycle with the bench's host latency of 1,000 cycles
[[goal]]
figure = "bench_prefetch_bytes_per_cycle"
min = 15.75

# one lookup a cycle on hits
[[goal]]
figure = "bench_hit_lookups_per_cycle"
min = 1.0

# lookup hit within 5 cycles of acceptance, without contention
[[goal]]
figure = "bench_hit_latency_max_cycles"
max = 5

# the outline of the block: core 239.436 x 159.570 um
[[goal]]
figure = "die_area_um2"
max = 41373

# workload power at TT, as at 1.0 GHz since release 1.1
[[goal]]
figure = "power_mw"
max = 55
