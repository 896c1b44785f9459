# the project's own checks on the ECO level: the patched rtl and the ECO layout, with the patched bench
ECO_NETLIST = $(ECO_RESULTS)/6_final.v
ECO_DEF = $(ECO_FLOW)/orrville_hmb_routed.def
ECO_BENCH_TB = $(addprefix $(ECO_SRC)/,$(BENCH_TB))
ECO_POPPY = poppy sim --threads 1 --timescale 1ns/1ps -nospecify -I$(ECO_SRC)/tb
ECO_JOINED_NETS = $(ECO_REPORTS)/joined_nets.txt
ECO_CLOCK_NETS = clknet_leaf_1_cfg_clk clknet_leaf_2_cfg_clk

.PHONY: eco-checks eco-xcheck eco-xcheck-netlist eco-bist-macros eco-clock-report eco-check-floorplan eco-handoff \
	eco-handoff-checks eco-check-floorplan-selftest

eco-checks: eco-scan-shift eco-xcheck eco-xcheck-netlist eco-bist-macros eco-clock-report eco-check-floorplan \
	eco-check-floorplan-selftest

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

# the check is written for the placed layout, and on the routed layout of release 1.1 it already fails on cells
# that timing repair put into macro channels. the ECO layout must fail on exactly the same lines, no more
ECO_FLOORPLAN = openroad -python -exit scripts/check_floorplan.py --platform $(FLOW_PLATFORM) --config flow/config.mk
ECO_FLOORPLAN_START = $(ECO_FLOORPLAN) --netlist $(SYNTH_DIR)/orrville_hmb.v --def $(FLOW_WORK)/orrville_hmb_routed.def
ECO_FLOORPLAN_DEF ?= $(ECO_DEF)

eco-check-floorplan: $(ECO_FLOW)/eco.stamp
	rm -rf $(ECO_DIR)/floorplan
	mkdir -p $(ECO_DIR)/floorplan
	$(ECO_FLOORPLAN_START) > $(ECO_DIR)/floorplan/start.log 2>&1 || true
	$(ECO_FLOORPLAN) --netlist $(ECO_SYNTH_DIR)/orrville_hmb.v --def $(ECO_FLOORPLAN_DEF) > $(ECO_DIR)/floorplan/eco.log 2>&1 || true
	for run in start eco; do grep -q '^floorplan check' $(ECO_DIR)/floorplan/$$run.log \
	  || { tail -n 5 $(ECO_DIR)/floorplan/$$run.log; echo "the floorplan check did not finish on the $$run layout"; exit 1; }; \
	  grep '^FAIL' $(ECO_DIR)/floorplan/$$run.log > $(ECO_DIR)/floorplan/$$run.fail || true; done
	grep -E '^ +(outline|utilization|macros|M7|scan):' $(ECO_DIR)/floorplan/eco.log
	diff $(ECO_DIR)/floorplan/start.fail $(ECO_DIR)/floorplan/eco.fail \
	  || { echo 'the ECO layout fails the floorplan check on lines that release 1.1 does not'; exit 1; }
	echo "floorplan check on the ECO layout: $$(wc -l < $(ECO_DIR)/floorplan/eco.fail) failed lines, the same as on the routed layout of release 1.1"

# the hand-off views of release 1.2 come from the ECO database
ECO_HANDOFF = FLOW_RESULTS=$(ECO_RESULTS) HANDOFF_STAMP=$(ECO_FLOW)/eco.stamp HANDOFF_LAYOUT_DEF=$(ECO_DEF)

eco-handoff: $(ECO_FLOW)/eco.stamp
	$(MAKE) --no-print-directory -j 4 handoff $(ECO_HANDOFF)

eco-handoff-checks: eco-handoff
	$(MAKE) --no-print-directory handoff-check handoff-check-selftest handoff-timing handoff-timing-selftest \
	  handoff-layout handoff-layout-selftest pin-table-check pin-table-selftest $(ECO_HANDOFF)

# the check must fail on a copy of the ECO layout whose read response flop sits in the channel of ring 0 bank 0
eco-check-floorplan-selftest: $(ECO_FLOW)/eco.stamp
	rm -rf $(ECO_DIR)/floorplan-selftest
	mkdir -p $(ECO_DIR)/floorplan-selftest
	place=$$(grep -m 1 -E '^ +- u_ring0\.u_collar_b0h0\.\S+ SDF\S+ \+ PLACED' $(ECO_DEF) | grep -o '( [0-9]* [0-9]* )'); \
	test -n "$$place" || { echo 'no collar flop of ring 0 bank 0'; exit 1; }; \
	sed -E "s/^( +- u_cfg\.read_error_q\S+ \S+ \+ PLACED )\( [0-9]+ [0-9]+ \)/\1$$place/" $(ECO_DEF) \
	  > $(ECO_DIR)/floorplan-selftest/moved.def
	! cmp -s $(ECO_DEF) $(ECO_DIR)/floorplan-selftest/moved.def
	if $(MAKE) --no-print-directory eco-check-floorplan ECO_FLOORPLAN_DEF=$(ECO_DIR)/floorplan-selftest/moved.def \
	  > $(ECO_DIR)/floorplan-selftest/check.log 2>&1; then echo 'the floorplan check passed a flop in a macro channel'; exit 1; fi
	grep 'FAIL keep-outs: channel of ring 0 bank 0 .*u_cfg.read_error_q' $(ECO_DIR)/floorplan-selftest/check.log
