# the project's own checks on level orrville_hmb_eco2: the patched rtl and bench, and the level's layout
ECO_NETLIST = $(ECO_RESULTS)/6_final.v
ECO_DEF = $(ECO_FLOW)/orrville_hmb_routed.def
ECO_RTL = $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.v)))
ECO_BENCH_TB = $(addprefix $(ECO_SRC)/,$(BENCH_TB))
ECO_POPPY = poppy sim --threads 1 --timescale 1ns/1ps -I$(ECO_SRC)/tb

.PHONY: eco-checks eco-scan-shift eco-xcheck eco-xcheck-netlist eco-bist-macros eco-clock-report \
	eco-check-floorplan eco-check-vt eco-handoff eco-handoff-checks

eco-checks: eco-scan-shift eco-xcheck eco-xcheck-netlist eco-bist-macros eco-clock-report eco-check-floorplan \
	eco-check-vt

eco-scan-shift: eco-finish
	$(ECO_LAYOUT) scan-shift SCAN_DIR=$(ECO_DIR)/scan

eco-xcheck: $(ECO_SRC)/stamp
	$(MAKE) --no-print-directory xcheck BENCH_DIR=$(ECO_DIR)/bench BENCH_RTL="$(ECO_RTL)"

eco-xcheck-netlist: eco-finish
	$(ECO_LAYOUT) xcheck-netlist SCAN_DIR=$(ECO_DIR)/scan XCHECK_NETLIST_DIR=$(ECO_DIR)/xcheck-netlist

# BIST once for each macro on the level's netlist, with the patched bench
eco-bist-macros: eco-finish $(ECO_SRC)/stamp
	$(MAKE) --no-print-directory bist-macros BIST_DIR=$(ECO_DIR)/bist-macros BENCH_RTL=$(ECO_NETLIST) \
	  BENCH_TB="$(ECO_BENCH_TB)" BENCH_KIT="$(SCAN_KIT) $(wildcard $(SCAN_DIR)/lvt/*.v)" POPPY_BENCH="$(ECO_POPPY)"

eco-clock-report: eco-finish
	$(ECO_LAYOUT) clock-report CLOCK_DIR=$(ECO_DIR)/clock

eco-check-floorplan: eco-finish
	openroad -python -exit scripts/check_floorplan.py --platform $(FLOW_PLATFORM) --config flow/config.mk \
	  --netlist $(ECO_SYNTH_DIR)/orrville_hmb.v --def $(ECO_DEF)

eco-check-vt: eco-finish
	python3 scripts/check_vt.py $(ECO_DEF)

# hand-off views of the level from its own database, in folders of their own
ECO_HANDOFF = FLOW_RESULTS=$(ECO_RESULTS) HANDOFF_STAMP=$(ECO_FLOW)/finish.stamp HANDOFF_LAYOUT_DEF=$(ECO_DEF) \
	HANDOFF_DIR=build/handoff-eco2 HANDOFF_WORK=build/handoff-eco2-work

eco-handoff: eco-finish
	$(MAKE) --no-print-directory -j 4 handoff $(ECO_HANDOFF)

eco-handoff-checks: eco-handoff
	$(MAKE) --no-print-directory -k handoff-check handoff-check-selftest handoff-timing handoff-timing-selftest \
	  handoff-layout handoff-layout-selftest pin-table-check pin-table-selftest $(ECO_HANDOFF)

# the splice must refuse a routed session in which a changed net is left unrouted, and one with a via of its own.
# it reads the ECO stage's files, so it runs where that stage does
.PHONY: eco-splice-selftest

eco-splice-selftest: $(ECO_STAGE)/eco.stamp
	rm -rf $(ECO_DIR)/splice-selftest
	mkdir -p $(ECO_DIR)/splice-selftest
	net=$$(head -n 1 $(ECO_STAGE_REPORTS)/changed_nets.txt); \
	NET="$$net" perl -0pe 's/(\n    - \Q$$ENV{NET}\E \([^\n]*?\+ USE SIGNAL)\n.*?;\n/$$1 ;\n/s or die "no net\n"' \
	  $(ECO_STAGE)/routed_session.def > $(ECO_DIR)/splice-selftest/unrouted.def; \
	if python3 scripts/eco_splice.py --edited $(ECO_STAGE)/edited.def --routed $(ECO_DIR)/splice-selftest/unrouted.def \
	  --changed $(ECO_STAGE_REPORTS)/changed_nets.txt --out $(ECO_DIR)/splice-selftest/unrouted_out.def \
	  > $(ECO_DIR)/splice-selftest/unrouted.log 2>&1; then echo "the splice took $$net unrouted"; exit 1; fi; \
	grep -x "net $$net is not routed" $(ECO_DIR)/splice-selftest/unrouted.log
	sed -E 's/^VIAS ([0-9]+) ;/VIAS 999 ;/' $(ECO_STAGE)/routed_session.def > $(ECO_DIR)/splice-selftest/vias.def
	if python3 scripts/eco_splice.py --edited $(ECO_STAGE)/edited.def --routed $(ECO_DIR)/splice-selftest/vias.def \
	  --changed $(ECO_STAGE_REPORTS)/changed_nets.txt --out $(ECO_DIR)/splice-selftest/vias_out.def \
	  > $(ECO_DIR)/splice-selftest/vias.log 2>&1; then echo 'the splice took a session with other vias'; exit 1; fi
	grep -x "the routed session's vias differ from the edited layout's" $(ECO_DIR)/splice-selftest/vias.log
