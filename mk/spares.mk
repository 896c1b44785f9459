SPARES_DIR = build/checks/spares
SPARES_CHECK = openroad -python -exit scripts/check_spares.py --platform $(FLOW_PLATFORM)

.PHONY: check-spares check-spares-routed check-spares-selftest spare-map spare-map-check

check-spares: $(FLOW_WORK)/place.stamp
	$(SPARES_CHECK) --def $(FLOW_WORK)/orrville_hmb_placed.def

# the same rules after the tree, repair and routing
check-spares-routed: $(FLOW_WORK)/finish.stamp
	$(SPARES_CHECK) --def $(FLOW_WORK)/orrville_hmb_routed.def

# the undamaged layout must pass, and each damaged copy must fail in the rule that it breaks and name the group
check-spares-selftest: $(FLOW_WORK)/place.stamp
	rm -rf $(SPARES_DIR)/selftest
	openroad -python -exit tests/damage_spares.py --platform $(FLOW_PLATFORM) \
	  --def $(FLOW_WORK)/orrville_hmb_placed.def --out $(SPARES_DIR)/selftest

$(SPARES_DIR)/spares.rst: $(FLOW_WORK)/finish.stamp
	mkdir -p $(SPARES_DIR)
	openroad -python -exit scripts/spare_map.py --platform $(FLOW_PLATFORM) \
	  --def $(FLOW_WORK)/orrville_hmb_routed.def --out $@

spare-map: $(SPARES_DIR)/spares.rst
	cp $< doc/spares.rst

# the committed map must be the one that the routed layout gives
spare-map-check: $(SPARES_DIR)/spares.rst
	diff -u doc/spares.rst $<
