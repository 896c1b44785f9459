# level orrville_hmb_compact: the netlist of release 1.5 (the patched rtl) laid out again in the compact outline,
# by the base flow with the settings of flow/config_compact.mk, in a build folder of its own
COMPACT_DIR := build/compact
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_CONFIG := signoff/orrville_hmb_compact.toml
COMPACT_NETLIST := $(ECO_DIR)/synth/orrville_hmb.v
COMPACT_VARS = FLOW_WORK=$(COMPACT_FLOW) FLOW_CONFIG=flow/config_compact.mk FLOW_CONTENT=flow-compact \
	FLOW_NETLIST=$(COMPACT_NETLIST)
COMPACT = $(MAKE) --no-print-directory $(COMPACT_VARS)

.PHONY: compact-floorplan compact-place compact-grt compact-finish compact-early compact-check-floorplan

compact-floorplan compact-place compact-grt compact-finish: compact-%: $(COMPACT_NETLIST)
	$(COMPACT) $*

compact-early: compact-place
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) --early $(COMPACT_FLOW)/orrville_hmb_placed.def \
	  --out build/signoff-early-compact

compact-check-floorplan: compact-place
	$(COMPACT) check-floorplan

# the region table that chose the floorplan: the cells of release 1.5's routed layout counted in each region,
# against the regions of the two candidate floorplans (A: the gap one row step lower, B: each pair channel one
# step narrower), each built by the floorplan stage alone in a folder of its own
COMPACT_CANDIDATES = a:21.72:12.0 b:24.0:9.84
COMPACT_REGIONS = $(COMPACT_DIR)/regions
REGION_TABLE = openroad -python -exit scripts/region_table.py --platform $(FLOW_PLATFORM)

.PHONY: compact-regions compact-regions-placed

compact-regions: $(ECO_FLOW)/eco.stamp $(COMPACT_NETLIST)
	mkdir -p $(COMPACT_REGIONS)
	for candidate in $(COMPACT_CANDIDATES); do \
	  IFS=: read name gap channel <<< "$$candidate"; \
	  work=$(COMPACT_REGIONS)/$$name; \
	  $(MAKE) --no-print-directory floorplan $(COMPACT_VARS) FLOW_WORK=$$work FLOW_CONTENT=flow-compact-$$name \
	    FLOORPLAN_GAP=$$gap FLOORPLAN_CHANNEL=$$channel > $$work.log 2>&1 || { tail -n 20 $$work.log; exit 1; }; \
	  FLOW_RESULTS=$(CURDIR)/$$work/results/asap7/orrville_hmb/base FLOW_WORK=$(CURDIR)/$$work \
	    $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/scripts/write_floorplan.tcl >> $$work.log 2>&1 || exit 1; \
	done
	$(REGION_TABLE) --reference $(ECO_FLOW)/orrville_hmb_routed.def \
	  $(foreach candidate,$(COMPACT_CANDIDATES),--candidate $(firstword $(subst :, ,$(candidate)))=$(COMPACT_REGIONS)/$(firstword $(subst :, ,$(candidate)))/orrville_hmb_floorplan.def) \
	  --out $(COMPACT_REGIONS)/regions.csv | grep -v -E '^\[|^OpenROAD|^Features|license|honored'

# the same regions on the placed and the routed compact layout, with its own cells
compact-regions-placed: $(ECO_FLOW)/eco.stamp compact-place
	$(REGION_TABLE) --reference $(ECO_FLOW)/orrville_hmb_routed.def --candidate placed=$(COMPACT_FLOW)/orrville_hmb_placed.def \
	  $(if $(wildcard $(COMPACT_FLOW)/orrville_hmb_routed.def),--candidate routed=$(COMPACT_FLOW)/orrville_hmb_routed.def) \
	  --out $(COMPACT_DIR)/regions_placed.csv | grep -v -E '^\[|^OpenROAD|^Features|license|honored'

# the project's own checks on the compact layout, each the base target with the compact level's files
COMPACT_RESULTS = $(COMPACT_FLOW)/results/asap7/orrville_hmb/base
COMPACT_DEF = $(COMPACT_FLOW)/orrville_hmb_routed.def
COMPACT_FINAL = $(COMPACT_RESULTS)/6_final.v

.PHONY: compact-checks compact-scan-shift compact-xcheck-netlist compact-clock-report compact-check-vt \
	compact-bist-macros compact-spare-map compact-spare-map-check

compact-checks: compact-scan-shift compact-xcheck-netlist compact-clock-report compact-check-vt compact-bist-macros \
	compact-spare-map-check

compact-scan-shift: compact-finish
	$(COMPACT) scan-shift SCAN_DIR=$(COMPACT_DIR)/scan

compact-xcheck-netlist: compact-finish
	$(COMPACT) xcheck-netlist SCAN_DIR=$(COMPACT_DIR)/scan XCHECK_NETLIST_DIR=$(COMPACT_DIR)/xcheck-netlist

# the constraints' 50 ps limit fails the report, and the tree is built to 45 ps (flow/config_compact.mk)
compact-clock-report: compact-finish
	$(COMPACT) clock-report CLOCK_DIR=$(COMPACT_DIR)/clock

compact-check-vt: compact-finish
	python3 scripts/check_vt.py $(COMPACT_DEF)

# BIST once for each macro on the compact netlist, with the patched bench
compact-bist-macros: compact-finish $(ECO_SRC)/stamp $(SCAN_DIR)/lvt/stamp
	$(MAKE) --no-print-directory bist-macros BIST_DIR=$(COMPACT_DIR)/bist-macros BENCH_RTL=$(COMPACT_FINAL) \
	  BENCH_TB="$(ECO_BENCH_TB)" BENCH_KIT="$(SCAN_KIT) $(SCAN_DIR)/lvt/*.v" POPPY_BENCH="$(ECO_POPPY)"

COMPACT_SPARES = SPARES_STAMP=$(COMPACT_FLOW)/finish.stamp SPARES_DEF=$(COMPACT_DEF) SPARES_MAP_OUT=doc/spares_compact.rst \
	SPARES_MAP_TITLE="Orrville-HMB spare cell map of the compact derivative" SPARES_MAP_TARGET=compact-spare-map

compact-spare-map: compact-finish
	$(MAKE) --no-print-directory spare-map $(COMPACT_SPARES)

compact-spare-map-check: compact-finish
	$(MAKE) --no-print-directory spare-map-check $(COMPACT_SPARES)

# hand-off views from the compact database, and its pin table, whose order on each edge must be release 1.2's
COMPACT_HANDOFF = FLOW_RESULTS=$(COMPACT_RESULTS) HANDOFF_STAMP=$(COMPACT_FLOW)/finish.stamp \
	HANDOFF_LAYOUT_DEF=$(COMPACT_DEF) HANDOFF_DIR=build/handoff-compact HANDOFF_WORK=build/handoff-compact-work \
	PIN_TABLE_DIR=build/pins-compact PIN_TABLE_DOC=doc/pins_compact.rst \
	PIN_TABLE_FLAGS="--source build/handoff-compact/orrville_hmb.lef --title 'Orrville-HMB pins of the compact derivative' \
	  --target compact-pin-table --order-of build/handoff/orrville_hmb.lef"

.PHONY: compact-handoff compact-handoff-checks compact-pin-table

compact-handoff: compact-finish
	$(MAKE) --no-print-directory -j 4 handoff $(COMPACT_HANDOFF)

compact-handoff-checks: compact-handoff build/handoff/orrville_hmb.lef
	$(MAKE) --no-print-directory -k handoff-check handoff-check-selftest handoff-timing handoff-timing-selftest \
	  handoff-layout handoff-layout-selftest pin-table-check pin-table-selftest $(COMPACT_HANDOFF)

compact-pin-table: compact-handoff build/handoff/orrville_hmb.lef
	$(MAKE) --no-print-directory pin-table $(COMPACT_HANDOFF)

# the compact level's pictures in doc/, from the same scripts as the base level's
.PHONY: compact-pictures

compact-pictures: compact-finish
	$(COMPACT) picture
	cp $(COMPACT_FLOW)/orrville_hmb_layout_small.png doc/compact_layout.png
	cp $(COMPACT_FLOW)/orrville_hmb_density_small.png doc/compact_density.png
	cp $(COMPACT_FLOW)/orrville_hmb_spares.png doc/compact_spares.png
