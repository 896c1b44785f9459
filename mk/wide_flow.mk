# level orrville_hmb_wide laid out by the base flow with the settings of flow/config_wide.mk, in a build folder of
# its own
WIDE_FLOW := $(WIDE_DIR)/flow
WIDE_NETLIST := $(WIDE_DIR)/synth/orrville_hmb.v
WIDE_SETTINGS := flow/config_wide.mk
WIDE_VARS = FLOW_WORK=$(WIDE_FLOW) FLOW_CONFIG=$(WIDE_SETTINGS) FLOW_CONTENT=flow-wide FLOW_NETLIST=$(WIDE_NETLIST)
WIDE = $(MAKE) --no-print-directory $(WIDE_VARS)
WIDE_CHECKS = $(WIDE_DIR)/checks

# the routed layout of the ECO level, whose cells fill the region tables. WIDE_REGION_LAYOUT points at another
# copy of it, and WIDE_REGION_STAMP= then leaves that layout's build out
WIDE_REGION_LAYOUT ?= $(ECO_FLOW)/orrville_hmb_routed.def
WIDE_REGION_STAMP ?= $(ECO_FLOW)/finish.stamp
WIDE_REGIONS = $(WIDE_DIR)/regions

.PHONY: wide-floorplan wide-place wide-grt wide-finish wide-picture wide-early

wide-floorplan wide-place wide-grt wide-finish: wide-%: $(WIDE_NETLIST)
	$(WIDE) $*

wide-picture: wide-place
	$(WIDE) picture

# the wide level's pictures in doc/, from the same scripts as the base level's
.PHONY: wide-pictures

wide-pictures: wide-finish
	$(WIDE) picture
	cp $(WIDE_FLOW)/orrville_hmb_layout_small.png doc/wide_layout.png
	cp $(WIDE_FLOW)/orrville_hmb_density_small.png doc/wide_density.png
	cp $(WIDE_FLOW)/orrville_hmb_spares.png doc/wide_spares.png

wide-early: wide-place
	signoff run $(WIDE_CONFIG) -j $(SIGNOFF_CORES) --early $(WIDE_FLOW)/orrville_hmb_placed.def \
	  --out build/signoff-early-wide

# floorplan check with the level's own figures, and every pin at the place of the block's pin table, whose
# order and places are release 1.2's
WIDE_FLOORPLAN_CHECK = openroad -python -exit scripts/check_floorplan.py --platform $(FLOW_PLATFORM) \
	--config $(WIDE_SETTINGS) --netlist $(WIDE_NETLIST) --pin-table doc/pins.rst

.PHONY: wide-check-floorplan wide-check-floorplan-routed wide-check-floorplan-selftest

wide-check-floorplan: wide-place
	$(WIDE_FLOORPLAN_CHECK) --def $(WIDE_FLOW)/orrville_hmb_placed.def

wide-check-floorplan-routed: wide-finish
	$(WIDE_FLOORPLAN_CHECK) --def $(WIDE_FLOW)/orrville_hmb_routed.def

# the wide layout must fail the block's own settings on the macros that the wide settings change (eight
# 256x128 ring macros in one row), and the damaged copies must fail under the wide settings, a pin moved into
# the empty place of a missing one among them
wide-check-floorplan-selftest: wide-place
	mkdir -p $(WIDE_CHECKS)
	if openroad -python -exit scripts/check_floorplan.py --platform $(FLOW_PLATFORM) --config flow/config.mk \
	  --netlist $(WIDE_NETLIST) --def $(WIDE_FLOW)/orrville_hmb_placed.def > $(WIDE_CHECKS)/floorplan_base.log 2>&1; \
	  then echo 'the wide layout passed the floorplan check with the base settings'; exit 1; fi
	grep '^FAIL macros: u_ring[0-3].u_collar_b[01].u_sram.u_macro is not a ring or journal macro' \
	  $(WIDE_CHECKS)/floorplan_base.log | head -n 2
	grep '^FAIL macros: 0 ring and 2 journal macros, not 16 and 2' $(WIDE_CHECKS)/floorplan_base.log
	tail -n 1 $(WIDE_CHECKS)/floorplan_base.log
	$(WIDE_FLOORPLAN_CHECK) --def $(WIDE_FLOW)/orrville_hmb_placed.def --selftest $(WIDE_CHECKS)/floorplan-selftest

# spare check with the level's group counts and its two groups in each ring channel
.PHONY: wide-check-spares wide-check-spares-routed wide-check-spares-selftest

wide-check-spares: wide-place
	$(SPARES_CHECK) --config $(WIDE_SETTINGS) --def $(WIDE_FLOW)/orrville_hmb_placed.def

wide-check-spares-routed: wide-finish
	$(SPARES_CHECK) --config $(WIDE_SETTINGS) --def $(WIDE_FLOW)/orrville_hmb_routed.def

# the wide layout must fail the block's spare figures (its group counts, a gap and one group in each channel),
# and each damaged copy must fail under its own settings, a ring channel's group moved out of its channel and
# one moved to the channel's middle among them
wide-check-spares-selftest: wide-place
	mkdir -p $(WIDE_CHECKS)
	sed -e 's|^include .*|include $(CURDIR)/flow/config.mk|' -e '/^export SPARE_/d' $(WIDE_SETTINGS) \
	  > $(WIDE_CHECKS)/block_spares.mk
	if $(SPARES_CHECK) --config $(WIDE_CHECKS)/block_spares.mk --def $(WIDE_FLOW)/orrville_hmb_placed.def \
	  > $(WIDE_CHECKS)/spares_block.log 2>&1; then echo 'the wide layout passed the spare check with the block spare figures'; exit 1; fi
	grep -E '^FAIL mix: spare_r26_tielo belongs to no known group$$' $(WIDE_CHECKS)/spares_block.log
	grep -E '^FAIL mix: 0 gap groups, not 9$$' $(WIDE_CHECKS)/spares_block.log
	grep -E '^FAIL mix: spare_cr0s_tielo belongs to no known group$$' $(WIDE_CHECKS)/spares_block.log
	grep -E '^FAIL mix: cr0 has no cells$$' $(WIDE_CHECKS)/spares_block.log
	grep -E '^FAIL mix: [0-9]+ row groups in the south-west corner, not 6$$' $(WIDE_CHECKS)/spares_block.log
	tail -n 1 $(WIDE_CHECKS)/spares_block.log
	rm -rf $(WIDE_CHECKS)/spares-selftest
	openroad -python -exit tests/damage_spares.py --platform $(FLOW_PLATFORM) --config $(WIDE_SETTINGS) \
	  --def $(WIDE_FLOW)/orrville_hmb_placed.def --out $(WIDE_CHECKS)/spares-selftest

# the region table's regions on the placed layout with its own cells, and the global route's overflow markers
# by region once the route exists (the regions of the wide floorplan come from tools/wide_flow.mk)
WIDE_CONGESTION = $(WIDE_FLOW)/reports/asap7/orrville_hmb/base/congestion.rpt
comma := ,

.PHONY: wide-regions-placed

wide-regions-placed: $(WIDE_REGION_STAMP) wide-place
	mkdir -p $(WIDE_REGIONS)
	$(REGION_TABLE) --reference $(WIDE_REGION_LAYOUT) --candidate placed=$(WIDE_FLOW)/orrville_hmb_placed.def \
	  $(if $(wildcard $(WIDE_FLOW)/grt.stamp),--overflow wide=$(WIDE_FLOW)/orrville_hmb_placed.def$(comma)$(WIDE_CONGESTION)) \
	  --out $(WIDE_REGIONS)/regions_placed.csv | grep -v -E '^\[|^OpenROAD|^Features|license|honored'

# the ring read (macro to response register), write-through (macro to port register), fill (buffer to port
# register) and write data (port register to macro) paths of each ring at placement, on the wide layout and on
# release 1.5's layout, both with placement parasitics and ideal clocks at SS
WIDE_PATHS = FLOW_PLATFORM=$(FLOW_PLATFORM) PATHS_SDC=$(CURDIR)/flow/constraints/flow.sdc \
	openroad -threads 4 -exit scripts/ring_paths.tcl

.PHONY: wide-paths

wide-paths: $(WIDE_REGION_STAMP) wide-place
	mkdir -p $(WIDE_DIR)/paths
	for layout in wide=$(WIDE_FLOW)/orrville_hmb_placed.def block=$(WIDE_REGION_LAYOUT); do \
	  PATHS_DEF=$${layout#*=} $(WIDE_PATHS) > $(WIDE_DIR)/paths/$${layout%%=*}.log 2>&1 \
	    || { tail -n 5 $(WIDE_DIR)/paths/$${layout%%=*}.log; exit 1; }; \
	  echo "$${layout%%=*}:"; grep -E '^(ring read|write-through|fill|write data) ' $(WIDE_DIR)/paths/$${layout%%=*}.log; \
	done
