include = "signoff/orrville_hmb_eco2.limits.toml"
design = "design_eco2.json"

# cfg_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "cfg_clk"]]

[vars]
synth = "build/eco2/synth/orrville_hmb.v"
layout = "build/eco2/flow/orrville_hmb_routed.def"
gds = "build/eco2/flow/results/asap7/orrville_hmb/eco2/6_final.gds"

[files]
synth = "$synth"
def = "$layout"
gds = "$gds"

# the ECO starts from the routed layout of release 1.4 in the same build. layers: the masks that a metal-only
# change keeps, M1 apart from the V1 enclosures on the changed nets
[frozen]
start = "build/flow/orrville_hmb_routed.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M1", "V7", "M8", "V8", "M9"]
except = ["eco2_config_bit1_n", "eco2_no_prefetch", "eco2_no_prefetch_d", "eco2_no_prefetch_next", "eco2_prefetch_enable", "eco2_prefetch_enable_n", "eco2_read_word1", "eco2_read_word1_n", "net1845", "net1846", "net4805", "spare_r05_dffb_scan", "spare_r05_lo", "spare_r11_dffb_scan", "spare_r11_lo", "u_cfg._0002_", "u_cfg._0126_", "u_cfg._0774_"]
reason = "M1 changes only by the V1 enclosures (VIA12 pads) that the change adds or removes: the spare pins taken off their ties, the tapped nets and the new nets. The stage reroutes 20 nets with every other net held; u_cfg._0114_ and u_cfg._0773_ keep their V1 where it was, so the check reports M1 changes on the other 18"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"

# workload power at the typical corner, with the clocks gated
[[goal]]
figure = "power_mw"
max = 55

# the ECO's own targets against the start layout: spares only, and no net rerouted but the twenty that the
# stage lists in changed_nets.txt
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_awlen", "m_axi_wlast", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "every delta write is one beat on AWID 0, and the configuration slave answers OKAY or SLVERR, never EXOKAY or DECERR"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "SLVERR and DECERR both have bit 1 set, so bit 0 decides nothing; registers are 32-bit words, so address bits 1:0 are ignored"

# the two faults of ECO 2, planted in the patched RTL, which the patched bench must catch
[[fault]]
patch = "tests/faults/no_prefetch_not_applied.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_prefetch_on_line_reads.patch"
fails = "bench"
