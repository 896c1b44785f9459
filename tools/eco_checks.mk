# the project's own checks on the ECO level: the patched rtl and the ECO layout, with the patched bench
ECO_NETLIST = $(ECO_RESULTS)/6_final.v
ECO_DEF = $(ECO_FLOW)/orrville_hmb_routed.def
ECO_BENCH_TB = $(addprefix $(ECO_SRC)/,$(BENCH_TB))
ECO_POPPY = poppy sim --threads 1 --timescale 1ns/1ps -nospecify -I$(ECO_SRC)/tb
ECO_JOINED_NETS = $(ECO_REPORTS)/joined_nets.txt
ECO_CLOCK_NETS = clknet_leaf_1_cfg_clk clknet_leaf_2_cfg_clk

.PHONY: eco-checks eco-xcheck eco-xcheck-netlist eco-bist-macros eco-clock-report eco-check-floorplan eco-handoff \
	eco-handoff-checks

eco-checks: eco-scan-shift eco-xcheck eco-xcheck-netlist eco-bist-macros eco-clock-report eco-check-floorplan

eco-xcheck: $(ECO_SRC)/stamp
	$(MAKE) --no-print-directory xcheck BENCH_DIR=$(ECO_DIR)/bench BENCH_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.v))"

eco-xcheck-netlist: $(ECO_FLOW)/eco.stamp
	$(MAKE) --no-print-directory xcheck-netlist SCAN_NETLIST=$(ECO_NETLIST) XCHECK_NETLIST_DIR=$(ECO_DIR)/xcheck-netlist

# BIST once for each macro on the ECO netlist, with the kit's cell models
eco-bist-macros: $(ECO_FLOW)/eco.stamp $(SCAN_DIR)/lvt/stamp
	$(MAKE) --no-print-directory bist-macros BIST_DIR=$(ECO_DIR)/bist-macros BENCH_RTL=$(ECO_NETLIST) \
	  BENCH_TB="$(ECO_BENCH_TB)" BENCH_KIT="$(SCAN_KIT) $(wildcard $(SCAN_DIR)/lvt/*.v)" POPPY_BENCH="$(ECO_POPPY)"

# the joined leaf nets and their neighbours, measured on the ECO layout; make signoff measures the same nets
# on the frozen layout
eco-clock-report: $(ECO_FLOW)/eco.stamp
	test -s $(ECO_JOINED_NETS)
	for net in $$(cat $(ECO_JOINED_NETS)); do echo " $(ECO_CLOCK_NETS) " | grep -q " $$net " \
	  || { echo "joined net $$net is not among ECO_CLOCK_NETS"; exit 1; }; done
	$(MAKE) --no-print-directory clock-report CLOCK_LAYOUT=$(ECO_DEF) CLOCK_PARASITICS=$(ECO_RESULTS)/6_final.spef \
	  CLOCK_DIR=$(ECO_DIR)/clock CLOCK_NETS="$(ECO_CLOCK_NETS)"

eco-check-floorplan: $(ECO_FLOW)/eco.stamp
	openroad -python -exit scripts/check_floorplan.py --platform $(FLOW_PLATFORM) --config flow/config.mk \
	  --netlist $(ECO_SYNTH_DIR)/orrville_hmb.v --def $(ECO_DEF)

# the hand-off views of release 1.2 come from the ECO database
ECO_HANDOFF = FLOW_RESULTS=$(ECO_RESULTS) HANDOFF_STAMP=$(ECO_FLOW)/eco.stamp HANDOFF_LAYOUT_DEF=$(ECO_DEF)

eco-handoff: $(ECO_FLOW)/eco.stamp
	$(MAKE) --no-print-directory -j 4 handoff $(ECO_HANDOFF)

eco-handoff-checks: eco-handoff
	$(MAKE) --no-print-directory handoff-check handoff-check-selftest handoff-timing handoff-timing-selftest \
	  handoff-layout handoff-layout-selftest pin-table-check pin-table-selftest $(ECO_HANDOFF)
