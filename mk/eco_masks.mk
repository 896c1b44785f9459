# the masks that ECO 2 changes, from a layer-by-layer comparison of the GDS of release 1.4 and of the ECO stage,
# which runs at commit 6c3a67d
ECO_MASKS := 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0
ECO_MASK_COMPARE = $(PYTHON_EXE) scripts/gds_layers.py --names $(FLOW_PLATFORM)/KLayout/asap7.lyp

.PHONY: eco-masks eco-masks-selftest

# the differing layers must be exactly V1 to M7
eco-masks: $(ECO_STAGE)/eco.stamp
	mkdir -p $(ECO_DIR)/masks
	$(ECO_MASK_COMPARE) --start $(FLOW_RESULTS)/6_final.gds --final $(ECO_STAGE_RESULTS)/6_final.gds > $(ECO_DIR)/masks/layers.txt
	grep -v '^same' $(ECO_DIR)/masks/layers.txt
	test "$$(awk '$$1 == "differs" {print $$2}' $(ECO_DIR)/masks/layers.txt | xargs)" = "$(ECO_MASKS)" \
	  || { echo 'the ECO changes other masks than $(ECO_MASKS)'; exit 1; }

# the start compared with itself differs nowhere, so the same test must fail on it
eco-masks-selftest: $(FLOW_WORK)/finish.stamp
	mkdir -p $(ECO_DIR)/masks-selftest
	$(ECO_MASK_COMPARE) --start $(FLOW_RESULTS)/6_final.gds --final $(FLOW_RESULTS)/6_final.gds \
	  > $(ECO_DIR)/masks-selftest/layers.txt
	tail -n 1 $(ECO_DIR)/masks-selftest/layers.txt
	! test "$$(awk '$$1 == "differs" {print $$2}' $(ECO_DIR)/masks-selftest/layers.txt | xargs)" = "$(ECO_MASKS)"
