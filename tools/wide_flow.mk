# the region table of the wide floorplan, before its first placement: the cells of release 1.5's routed layout
# counted in each region of the floorplan that the floorplan stage builds, the gap's and north strip's into the
# band
.PHONY: wide-regions

wide-regions: $(WIDE_REGION_STAMP) wide-floorplan
	mkdir -p $(WIDE_REGIONS)
	FLOW_RESULTS=$(CURDIR)/$(WIDE_FLOW)/results/asap7/orrville_hmb/base FLOW_WORK=$(CURDIR)/$(WIDE_FLOW) \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/scripts/write_floorplan.tcl > $(WIDE_REGIONS)/write_floorplan.log 2>&1 \
	  || { tail -n 5 $(WIDE_REGIONS)/write_floorplan.log; exit 1; }
	$(REGION_TABLE) --reference $(WIDE_REGION_LAYOUT) --candidate wide=$(WIDE_FLOW)/orrville_hmb_floorplan.def \
	  --out $(WIDE_REGIONS)/regions.csv | grep -v -E '^\[|^OpenROAD|^Features|license|honored'
