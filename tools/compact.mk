# the region table that chose the floorplan: the cells of release 1.5's routed layout counted in each region,
# against the regions of the two candidate floorplans (A: the gap one row step lower, B: each pair channel one
# step narrower), each built by the floorplan stage alone in a folder of its own
COMPACT_CANDIDATES = a:21.72:12.0 b:24.0:9.84
COMPACT_REGIONS = $(COMPACT_DIR)/regions

.PHONY: compact-regions

compact-regions: eco-finish $(COMPACT_NETLIST)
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

.PHONY: compact-bist-macros

# BIST once for each macro on the compact netlist, with the patched bench
compact-bist-macros: compact-finish $(ECO_SRC)/stamp $(SCAN_DIR)/lvt/stamp
	$(MAKE) --no-print-directory bist-macros BIST_DIR=$(COMPACT_DIR)/bist-macros BENCH_RTL=$(COMPACT_FINAL) \
	  BENCH_TB="$(ECO_BENCH_TB)" BENCH_KIT="$(SCAN_KIT) $(SCAN_DIR)/lvt/*.v" POPPY_BENCH="$(ECO_POPPY)"
