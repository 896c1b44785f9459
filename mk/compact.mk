# level orrville_hmb_compact: the netlist of release 1.5 (the patched rtl) laid out again in the compact outline,
# by the base flow with the settings of flow/config_compact.mk, in a build folder of its own
COMPACT_DIR := build/compact
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_CONFIG := signoff/orrville_hmb_compact.toml
COMPACT_NETLIST := $(ECO_DIR)/synth/orrville_hmb.v
COMPACT_VARS = FLOW_WORK=$(COMPACT_FLOW) FLOW_CONFIG=flow/config_compact.mk FLOW_CONTENT=flow-compact \
	FLOW_NETLIST=$(COMPACT_NETLIST)
COMPACT = $(MAKE) --no-print-directory $(COMPACT_VARS)

.PHONY: compact-floorplan compact-place compact-grt compact-finish compact-early compact-early-netlist compact-check-floorplan

compact-floorplan compact-place compact-grt compact-finish: compact-%: $(COMPACT_NETLIST)
	$(COMPACT) $*

compact-early: compact-place
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) --early $(COMPACT_FLOW)/orrville_hmb_placed.def \
	  --out build/signoff-early-compact

compact-check-floorplan: compact-place
	$(COMPACT) check-floorplan

REGION_TABLE = openroad -python -exit scripts/region_table.py --platform $(FLOW_PLATFORM)

.PHONY: compact-regions-placed

# the same regions on the placed and the routed compact layout, with its own cells
compact-regions-placed: eco-finish compact-place
	$(REGION_TABLE) --reference $(ECO_FLOW)/orrville_hmb_routed.def --candidate placed=$(COMPACT_FLOW)/orrville_hmb_placed.def \
	  $(if $(wildcard $(COMPACT_FLOW)/orrville_hmb_routed.def),--candidate routed=$(COMPACT_FLOW)/orrville_hmb_routed.def) \
	  --out $(COMPACT_DIR)/regions_placed.csv | grep -v -E '^\[|^OpenROAD|^Features|license|honored'

# the project's own checks on the compact layout, each the base target with the compact level's files
COMPACT_RESULTS = $(COMPACT_FLOW)/results/asap7/orrville_hmb/base
COMPACT_DEF = $(COMPACT_FLOW)/orrville_hmb_routed.def
COMPACT_FINAL = $(COMPACT_RESULTS)/6_final.v

.PHONY: compact-checks compact-scan-shift compact-xcheck-netlist compact-clock-report compact-check-vt \
	compact-spare-map compact-spare-map-check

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

# the same early run on the synthesized netlist, for CI, where the compact layout is not built
compact-early-netlist: $(COMPACT_NETLIST)
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) --early $(COMPACT_NETLIST) --out build/signoff-early-compact-netlist
