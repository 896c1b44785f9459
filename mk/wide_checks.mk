# WIDE_FLOW may point at another routed copy of the level, and WIDE_LAYOUT= then leaves the flow out
WIDE_LAYOUT ?= wide-finish
WIDE_RESULTS = $(WIDE_FLOW)/results/asap7/orrville_hmb/base
WIDE_REPORTS = $(WIDE_FLOW)/reports/asap7/orrville_hmb/base
WIDE_DEF = $(WIDE_FLOW)/orrville_hmb_routed.def
WIDE_FINAL = $(WIDE_RESULTS)/6_final.v
WIDE_MACROS = $(shell python3 scripts/flow_settings.py --macros $(WIDE_SETTINGS))
WIDE_CHECK_MODELS = $(WIDE_SRC)/tb/fakeram_256x64.v $(WIDE_MACRO_MODEL)

# ten macro gates and 118 bank gates, against the block's 18 and 126
WIDE_GATES := 128

.PHONY: wide-checks wide-checks-selftest wide-scan-shift wide-scan-shift-selftest wide-xcheck-netlist \
	wide-clock-report wide-clock-report-selftest wide-check-vt wide-spare-map wide-spare-map-check

wide-checks: wide-scan-shift wide-xcheck-netlist wide-clock-report wide-check-vt wide-spare-map-check

wide-checks-selftest: wide-scan-shift-selftest wide-clock-report-selftest

WIDE_SCAN = SCAN_DIR=$(WIDE_DIR)/scan SCAN_NETLIST=$(WIDE_FINAL) SCAN_CHAINS_REPORT=$(WIDE_REPORTS)/scan_chains.rpt \
	SCAN_MODELS="$(WIDE_CHECK_MODELS)"

wide-scan-shift: $(WIDE_LAYOUT) $(WIDE_SRC)/stamp
	$(MAKE) --no-print-directory scan-shift $(WIDE_SCAN)

wide-scan-shift-selftest: $(WIDE_LAYOUT) $(WIDE_SRC)/stamp
	$(MAKE) --no-print-directory scan-shift-selftest $(WIDE_SCAN)

# the bench's 18-bit bist_fail takes the level's ten bits zero-extended. the gate count must fail on the same log
# with one gate's probe line taken out
WIDE_XCHECK = $(WIDE_DIR)/xcheck-netlist
WIDE_XCHECK_FILES = $(addprefix $(WIDE_SRC)/tb/,hmb_bench_pkg.sv hmb_host.sv xcheck_tb.sv) $(WIDE_CHECK_MODELS) \
	$(WIDE_SRC)/tb/gate_reset_probe.sv

wide-xcheck-netlist: $(WIDE_LAYOUT) $(WIDE_SRC)/stamp
	$(MAKE) --no-print-directory xcheck-netlist $(WIDE_SCAN) XCHECK_NETLIST_DIR=$(WIDE_XCHECK) \
	  XCHECK_FILES="$(WIDE_XCHECK_FILES)" GATE_MIN_GATES=$(WIDE_GATES)
	awk '/GATE RESET / && !dropped {dropped = 1; next} {print}' $(WIDE_XCHECK)/sim.log > $(WIDE_XCHECK)/one_gate_less.log
	if python3 scripts/check_gate_reset.py $(GATE_NO_RESET) --min-gates $(WIDE_GATES) $(WIDE_XCHECK)/one_gate_less.log \
	  > $(WIDE_XCHECK)/one_gate_less.txt; then echo 'the gate reset check passed a log with a gate missing'; exit 1; fi
	grep -x "FAIL $$(( $(WIDE_GATES) - 1 )) gates reported, at least $(WIDE_GATES) expected" \
	  $(WIDE_XCHECK)/one_gate_less.txt

# the constraints' 50 ps limit fails the report, and the tree is built to 45 ps (flow/config_wide.mk)
WIDE_CLOCK = CLOCK_LAYOUT=$(WIDE_DEF) CLOCK_PARASITICS=$(WIDE_RESULTS)/6_final.spef \
	CLOCK_STAMP=$(WIDE_FLOW)/finish.stamp FLOW_MACROS="$(WIDE_MACROS)"

wide-clock-report: $(WIDE_LAYOUT)
	$(MAKE) --no-print-directory clock-report $(WIDE_CLOCK) CLOCK_DIR=$(WIDE_DIR)/clock

wide-clock-report-selftest: $(WIDE_LAYOUT)
	$(MAKE) --no-print-directory clock-report-selftest $(WIDE_CLOCK) CLOCK_DIR=$(WIDE_DIR)/clock

wide-check-vt: $(WIDE_LAYOUT)
	python3 scripts/check_vt.py $(WIDE_DEF)

WIDE_SPARES = SPARES_STAMP=$(WIDE_FLOW)/finish.stamp SPARES_DEF=$(WIDE_DEF) SPARES_MAP_OUT=doc/spares_wide.rst \
	SPARES_MAP_TITLE="Orrville-HMB spare cell map of the wide derivative" SPARES_MAP_TARGET=wide-spare-map

wide-spare-map: $(WIDE_LAYOUT)
	$(MAKE) --no-print-directory spare-map $(WIDE_SPARES)

wide-spare-map-check: $(WIDE_LAYOUT)
	$(MAKE) --no-print-directory spare-map-check $(WIDE_SPARES)

# hand-off views from the wide database, and its pin table, whose order on each edge must be the block's with
# the places of bist_fail[17:10] left empty, and whose BIST table is keyed to the ID values of both levels
WIDE_BLOCK_LEF ?= build/handoff/orrville_hmb.lef
WIDE_HANDOFF_WORK := build/handoff-wide-work
WIDE_PINS := build/pins-wide
WIDE_HANDOFF = FLOW_RESULTS=$(WIDE_RESULTS) HANDOFF_STAMP=$(WIDE_FLOW)/finish.stamp HANDOFF_LAYOUT_DEF=$(WIDE_DEF) \
	HANDOFF_DIR=build/handoff-wide HANDOFF_WORK=$(WIDE_HANDOFF_WORK) FLOW_MACROS="$(WIDE_MACROS)" \
	HANDOFF_CASES="$(HANDOFF_CASES) netlist_count" PIN_TABLE_LEVEL_CASES="filled bist_width" \
	PIN_TABLE_DIR=$(WIDE_PINS) PIN_TABLE_DOC=doc/pins_wide.rst \
	PIN_TABLE_FLAGS="--source build/handoff-wide/orrville_hmb.lef --title 'Orrville-HMB pins of the wide derivative' \
	  --target wide-pin-table --order-of $(WIDE_BLOCK_LEF) --empty-pins-of $(WIDE_SETTINGS) \
	  --id-of wide/rtl/cfg_regs.v --reference-id-of rtl/cfg_regs.v"

# the level's own damaged views: a ring macro taken out of the netlist, a pin moved into the empty place of
# bist_fail[10], and bist_fail[9] taken out of the abstract
$(WIDE_HANDOFF_WORK)/selftest/netlist_count.log: DAMAGE = orrville_hmb.v
$(WIDE_HANDOFF_WORK)/selftest/netlist_count.log: EDIT = /^ fakeram_256x128 \\u_ring3\.u_collar_b1\.u_sram\.u_macro /,/;$$/d
$(WIDE_HANDOFF_WORK)/selftest/netlist_count.log: EXPECTED = FAIL netlist: 7 fakeram_256x128 macros, not 8
$(WIDE_PINS)/selftest/filled.log: EDIT = /^  PIN bist_fail\[9\]$$/,/^  END bist_fail\[9\]$$/s/RECT .*/RECT  41.712 0 41.736 0.24 ;/
$(WIDE_PINS)/selftest/filled.log: EXPECTED = pin bist_fail[9] stands in the place of bist_fail[10] (41.724, 0.120)
$(WIDE_PINS)/selftest/bist_width.log: EDIT = /^  PIN bist_fail\[9\]$$/,/^  END bist_fail\[9\]$$/d
$(WIDE_PINS)/selftest/bist_width.log: EXPECTED = the abstract has 9 bist_fail pins, and ID 0x484D5701 has 10 macros

.PHONY: wide-handoff wide-handoff-checks wide-pin-table

wide-handoff: $(WIDE_LAYOUT)
	$(MAKE) --no-print-directory -j 4 handoff $(WIDE_HANDOFF)

wide-handoff-checks: wide-handoff $(WIDE_BLOCK_LEF)
	$(MAKE) --no-print-directory -k handoff-check handoff-check-selftest handoff-timing handoff-timing-selftest \
	  handoff-layout handoff-layout-selftest pin-table-check pin-table-selftest $(WIDE_HANDOFF)

wide-pin-table: wide-handoff $(WIDE_BLOCK_LEF)
	$(MAKE) --no-print-directory pin-table $(WIDE_HANDOFF)
