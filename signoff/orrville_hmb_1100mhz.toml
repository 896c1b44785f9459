include = "signoff/orrville_hmb_1100mhz.limits.toml"
design = "design.json"

# cfg_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "cfg_clk"]]

# another routed layout is timed with -D synth=... -D layout=... -D gds=...
[vars]
synth = "build/synth/orrville_hmb.v"
layout = "build/flow/orrville_hmb_routed.def"
gds = "build/flow/results/asap7/orrville_hmb/base/6_final.gds"

[files]
synth = "$synth"
def = "$layout"
gds = "$gds"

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

# the macro's own view carries its power, so nothing is added to it
[power]
workload = "test=workload"

# workload power at the typical corner, with the clocks gated
[[goal]]
figure = "power_mw"
max = 55

[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_awlen", "m_axi_wlast", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "every delta write is one beat on AWID 0, and the configuration slave answers OKAY or SLVERR, never EXOKAY or DECERR"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "SLVERR and DECERR both have bit 1 set, so bit 0 decides nothing; registers are 32-bit words, so address bits 1:0 are ignored"

# the two write-response faults of ECO 1, which the bench's response checks must catch
[[fault]]
patch = "tests/faults/write_error_from_pins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/write_error_on_w_handshake.patch"
fails = "bench"

# the four faults of the page and stream tables that the port cases of tests/port_cases.patch must catch; the
# units are the same at every level
[[fault]]
patch = "tests/faults/journal_empty_slots_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/release_waits_for_writes.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/chunk_zero_after_top.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/confirmation_lost_in_claim.patch"
fails = "bench"

# three faults of a release with writes of its slot awaiting B, which the release_slot port case must catch: the
# slot opened again and a late error poisoning it, which the message model's release variants show, and a read of
# the page let through, which no model sees
[[fault]]
patch = "tests/faults/released_slot_reused.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/late_error_poisons_released.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/read_during_retire.patch"
fails = "bench"
