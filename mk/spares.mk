SPARES_DIR = build/checks/spares
SPARES_CHECK = openroad -python -exit scripts/check_spares.py --platform $(FLOW_PLATFORM)

# the routed layout that the checks and the map read, its stamp, its list of taken spares and its committed
# map; the ECO targets set them all for the ECO layout
SPARES_STAMP ?= $(FLOW_WORK)/finish.stamp
SPARES_DEF ?= $(FLOW_WORK)/orrville_hmb_routed.def
SPARES_TAKEN ?=
SPARES_MAP_OUT ?= doc/spares.rst
SPARES_MAP_TITLE ?= Orrville-HMB spare cell map
SPARES_MAP_TARGET ?= spare-map
SPARES_TAKEN_OPTION = $(if $(SPARES_TAKEN),--taken $(SPARES_TAKEN))

# the generated map is named after the committed one, so the base map and the ECO map never share a file
SPARES_MAP = $(SPARES_DIR)/$(notdir $(SPARES_MAP_OUT))

# the ECO stage of release 1.5 (tools/eco.mk), where exactly the spares of eco/taken_spares.txt leave their ties
SPARES_ECO_WORK = build/eco2/stage
SPARES_ECO_TAKEN = eco/taken_spares.txt
SPARES_ECO = SPARES_STAMP=$(SPARES_ECO_WORK)/eco.stamp SPARES_DEF=$(SPARES_ECO_WORK)/orrville_hmb_routed.def \
	SPARES_TAKEN=$(SPARES_ECO_TAKEN)

.PHONY: check-spares check-spares-routed check-spares-selftest spare-map spare-map-check
.PHONY: check-spares-eco check-spares-eco-selftest

check-spares: $(FLOW_WORK)/place.stamp
	$(SPARES_CHECK) --def $(FLOW_WORK)/orrville_hmb_placed.def

# the same rules after the tree, repair and routing
check-spares-routed: $(SPARES_STAMP) $(SPARES_TAKEN)
	$(SPARES_CHECK) --def $(SPARES_DEF) $(SPARES_TAKEN_OPTION)

# the undamaged layout must pass, and each damaged copy must fail in the rule that it breaks and name the group
check-spares-selftest: $(FLOW_WORK)/place.stamp
	rm -rf $(SPARES_DIR)/selftest
	openroad -python -exit tests/damage_spares.py --platform $(FLOW_PLATFORM) \
	  --def $(FLOW_WORK)/orrville_hmb_placed.def --out $(SPARES_DIR)/selftest

$(SPARES_MAP): $(SPARES_STAMP) $(SPARES_TAKEN)
	mkdir -p $(SPARES_DIR)
	openroad -python -exit scripts/spare_map.py --platform $(FLOW_PLATFORM) \
	  --def $(SPARES_DEF) $(SPARES_TAKEN_OPTION) --title "$(SPARES_MAP_TITLE)" --target $(SPARES_MAP_TARGET) --out $@

spare-map: $(SPARES_MAP)
	cp $< $(SPARES_MAP_OUT)

# the committed map must be the one that the routed layout gives
spare-map-check: $(SPARES_MAP)
	diff -u $(SPARES_MAP_OUT) $<

check-spares-eco: $(SPARES_ECO_WORK)/eco.stamp
	$(MAKE) --no-print-directory check-spares-routed $(SPARES_ECO)

check-spares-eco-selftest: $(SPARES_ECO_WORK)/eco.stamp
	rm -rf $(SPARES_DIR)/selftest-eco
	openroad -python -exit tests/damage_spares.py --platform $(FLOW_PLATFORM) \
	  --def $(SPARES_ECO_WORK)/orrville_hmb_routed.def --taken $(SPARES_ECO_TAKEN) --out $(SPARES_DIR)/selftest-eco
