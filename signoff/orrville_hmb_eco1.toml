include = "signoff/orrville_hmb_eco1.limits.toml"
design = "design_eco1.json"

# cfg_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/eco1/synth/orrville_hmb.v"
def = "build/eco1/flow/orrville_hmb_routed.def"
gds = "build/eco1/flow/results/asap7/orrville_hmb/eco1/6_final.gds"

# the ECO stage starts from the routed layout of release 1.1. the leaf net that the two flops join,
# clknet_leaf_1_cfg_clk, keeps its buffer and its other sinks, so the check reports the change under the
# flops' names and an entry for the net would match nothing.
[frozen]
start = "build/flow/orrville_hmb_routed.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cfg.write_error_q$_SDFFE_PP0P_", "u_cfg.read_error_q$_SDFFE_PP0P_", "orrville_hmb_16", "orrville_hmb_18"]
reason = "the two response registers are new scan flops whose clock pins join the ungated cfg_clk leaf net clknet_leaf_1_cfg_clk of the neighbouring configuration registers, and the tie cells orrville_hmb_16 and orrville_hmb_18, which drove s_axil_bresp[1] and s_axil_rresp[1], are left without a load and removed"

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
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, the ECO's two flops in the ECO stage"

[power]
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 55

# the ECO's own targets, against the start layout. the two cones in the patched netlist hold 47 cells
# (45 gates and the two flops), and the stage adds two output buffers and no hold cell.
[[goal]]
figure = "cells_added"
max = 94

# only new cells may be resized, and the figure counts start cells
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the two tie cells of the response ports
[[goal]]
figure = "cells_removed"
max = 2

# the nets on the new cells and the two ports, which the stage lists in its changed_nets.txt, and no other
[[goal]]
figure = "nets_rerouted"
max = 77

[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_awlen", "m_axi_wlast", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "every delta write is one beat on AWID 0, and the configuration slave answers OKAY or SLVERR, never EXOKAY or DECERR"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "SLVERR and DECERR both have bit 1 set, so bit 0 decides nothing; registers are 32-bit words, so address bits 1:0 are ignored"
