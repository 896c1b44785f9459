COMPACT_SETTINGS = flow/config_compact.mk
COMPACT_CHECKS = $(COMPACT_DIR)/checks

.PHONY: compact-check-floorplan-routed compact-check-floorplan-selftest
.PHONY: compact-check-spares compact-check-spares-routed compact-check-spares-selftest

compact-check-floorplan-routed: compact-finish
	$(COMPACT) check-floorplan-routed

compact-check-spares: compact-place
	$(SPARES_CHECK) --config $(COMPACT_SETTINGS) --def $(COMPACT_FLOW)/orrville_hmb_placed.def

compact-check-spares-routed: compact-finish
	$(SPARES_CHECK) --config $(COMPACT_SETTINGS) --def $(COMPACT_FLOW)/orrville_hmb_routed.def

# the compact layout must fail the block's own settings on each figure that the compact settings change (the
# outline, the utilization and the pair channels), and the damaged copies must fail under the compact settings as
# the base layout's do under the base settings
compact-check-floorplan-selftest: compact-place
	mkdir -p $(COMPACT_CHECKS)
	if openroad -python -exit scripts/check_floorplan.py --platform $(FLOW_PLATFORM) --config flow/config.mk \
	  --netlist $(COMPACT_NETLIST) --def $(COMPACT_FLOW)/orrville_hmb_placed.def > $(COMPACT_CHECKS)/floorplan_base.log 2>&1; \
	  then echo 'the compact layout passed the floorplan check with the base settings'; exit 1; fi
	grep '^FAIL outline: core is ' $(COMPACT_CHECKS)/floorplan_base.log
	grep '^FAIL utilization: ' $(COMPACT_CHECKS)/floorplan_base.log
	grep '^FAIL macros: ring [0-3] bank [01] channel is ' $(COMPACT_CHECKS)/floorplan_base.log
	grep '^FAIL macros: journal channel is ' $(COMPACT_CHECKS)/floorplan_base.log
	tail -n 1 $(COMPACT_CHECKS)/floorplan_base.log
	$(COMPACT) check-floorplan-selftest

# the compact layout must fail the block's own group counts, and each damaged copy must fail under its own
compact-check-spares-selftest: compact-place
	mkdir -p $(COMPACT_CHECKS)
	if $(SPARES_CHECK) --config flow/config.mk --def $(COMPACT_FLOW)/orrville_hmb_placed.def \
	  > $(COMPACT_CHECKS)/spares_base.log 2>&1; then echo 'the compact layout passed the spare check with the base counts'; exit 1; fi
	grep -E '^FAIL mix: [0-9]+ row groups, not [0-9]+$$' $(COMPACT_CHECKS)/spares_base.log
	grep -E '^FAIL mix: [0-9]+ row groups in the south-west corner, not [0-9]+$$' $(COMPACT_CHECKS)/spares_base.log
	tail -n 1 $(COMPACT_CHECKS)/spares_base.log
	rm -rf $(COMPACT_CHECKS)/spares-selftest
	openroad -python -exit tests/damage_spares.py --platform $(FLOW_PLATFORM) --config $(COMPACT_SETTINGS) \
	  --def $(COMPACT_FLOW)/orrville_hmb_placed.def --out $(COMPACT_CHECKS)/spares-selftest
