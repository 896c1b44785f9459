# level orrville_hmb_eco2: the patched netlist laid out by the base flow with the block's settings, in a build
# folder of its own
ECO_FLOW := $(ECO_DIR)/flow
ECO_RESULTS = $(ECO_FLOW)/results/asap7/orrville_hmb/base
ECO_REPORTS = $(ECO_FLOW)/reports/asap7/orrville_hmb/base
ECO_VARS = FLOW_WORK=$(ECO_FLOW) FLOW_CONTENT=flow-eco2 FLOW_NETLIST=$(ECO_SYNTH_DIR)/orrville_hmb.v
ECO_LAYOUT = $(MAKE) --no-print-directory $(ECO_VARS)

.PHONY: eco-floorplan eco-place eco-grt eco-finish eco-early eco-check-floorplan-routed eco-check-spares \
	eco-check-spares-routed eco-spare-map eco-spare-map-check eco-pictures

eco-floorplan eco-place eco-grt eco-finish: eco-%: $(ECO_SYNTH_DIR)/orrville_hmb.v
	$(ECO_LAYOUT) $*

eco-early: eco-place
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --early $(ECO_FLOW)/orrville_hmb_placed.def --out build/signoff-early-eco2

eco-check-floorplan-routed: eco-finish
	$(ECO_LAYOUT) check-floorplan-routed

eco-check-spares: eco-place
	$(SPARES_CHECK) --def $(ECO_FLOW)/orrville_hmb_placed.def

eco-check-spares-routed: eco-finish
	$(SPARES_CHECK) --def $(ECO_DEF)

ECO_SPARES = SPARES_STAMP=$(ECO_FLOW)/finish.stamp SPARES_DEF=$(ECO_DEF) SPARES_MAP_OUT=doc/spares_eco2.rst \
	SPARES_MAP_TITLE="Orrville-HMB spare cell map of the ECO level" SPARES_MAP_TARGET=eco-spare-map

eco-spare-map: eco-finish
	$(MAKE) --no-print-directory spare-map $(ECO_SPARES)

eco-spare-map-check: eco-finish
	$(MAKE) --no-print-directory spare-map-check $(ECO_SPARES)

# the level's pictures in doc/, from the same scripts as the base level's
eco-pictures: eco-finish
	$(ECO_LAYOUT) picture
	cp $(ECO_FLOW)/orrville_hmb_layout_small.png doc/eco2_layout.png
