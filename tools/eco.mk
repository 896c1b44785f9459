# synthesis of the patched rtl (ECO 2), run from the folder that holds it as rtl/: the netlist that the
# equivalence check compares with the ECO layout
ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_DIR)/orrville_hmb.v

$(ECO_SYNTH_DIR)/orrville_hmb.v: $(ECO_SRC)/stamp $(call content,eco-synth,tools/synth.tcl $(SYNTH_SDC))
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SRC) && gatesyn --run-record $(CURDIR)/$(ECO_SYNTH_DIR)/run_record.txt $(CURDIR)/tools/synth.tcl \
	  $(CURDIR)/$(ECO_SYNTH_DIR) $(SYNTH_THREADS) > $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR)' $(ECO_SYNTH_DIR)/synth.log || true

# the ECO stage of release 1.5 on the routed database of release 1.4: the spares reconnected, the changed nets
# routed with every other net held, then the final report, GDS and sign-off DEF of the ECO's own variant. its
# edits name nets of that database, so it runs at commit 6c3a67d, where rtl/ still builds it; the level's own
# layout is built by mk/eco_layout.mk, and neither make signoff nor CI runs this stage
ECO_STAGE := $(ECO_DIR)/stage
ECO_STAGE_RESULTS = $(ECO_STAGE)/results/asap7/orrville_hmb/eco2
ECO_STAGE_REPORTS = $(ECO_STAGE)/reports/asap7/orrville_hmb/eco2
ECO_RUN = FLOW_RESULTS=$(CURDIR)/$(ECO_STAGE_RESULTS) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_WORK=$(CURDIR)/$(ECO_STAGE) \
	$(LAYPNR) -threads $(FLOW_THREADS) -exit
ECO_ORFS = $(ORFS) WORK_HOME=$(CURDIR)/$(ECO_STAGE) FLOW_VARIANT=eco2
ECO_VIEW = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp FLOW_PLATFORM=$(FLOW_PLATFORM) \
	FLOW_WORK=$(CURDIR)/$(ECO_STAGE) openroad -threads $(FLOW_THREADS) -exit
ECO_FILES = ECO_START=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb ECO_EDITED=$(CURDIR)/$(ECO_STAGE)/edited \
	ECO_CHANGED=$(CURDIR)/$(ECO_STAGE_REPORTS)/changed_nets.txt ECO_GUIDES=$(CURDIR)/$(ECO_STAGE)/route.guide \
	ECO_DRC=$(CURDIR)/$(ECO_STAGE_REPORTS)/route_drc.rpt ECO_ROUTED=$(CURDIR)/$(ECO_STAGE)/routed_session.def \
	ECO_SPLICED=$(CURDIR)/$(ECO_STAGE)/spliced.def

.PHONY: eco-flow

eco-flow: $(ECO_STAGE)/eco.stamp

$(ECO_STAGE)/eco.stamp: $(FLOW_WORK)/finish.stamp \
  $(call content,eco-flow,scripts/eco_splice.py $(wildcard flow/scripts/eco2_*.tcl) flow/scripts/picture_eco.tcl tools/eco.mk)
	rm -rf $(ECO_STAGE)
	mkdir -p $(ECO_STAGE_RESULTS) $(ECO_STAGE_REPORTS)
	start=$$(date +%s); \
	$(ECO_FILES) $(ECO_RUN) flow/scripts/eco2_edit.tcl > $(ECO_STAGE)/edit.log 2>&1 \
	  || { grep -E 'ERROR|FLW-' $(ECO_STAGE)/edit.log | tail -n 5; exit 1; }; \
	grep -E '^(changed nets|  )' $(ECO_STAGE)/edit.log; \
	$(ECO_FILES) $(ECO_RUN) flow/scripts/eco2_route.tcl > $(ECO_STAGE)/route.log 2>&1 \
	  || { grep -E 'ERROR|FLW-' $(ECO_STAGE)/route.log | tail -n 5; exit 1; }; \
	grep -E '^held nets|GRT-0018|DRT-0199' $(ECO_STAGE)/route.log | tail -n 3; \
	test ! -s $(ECO_STAGE_REPORTS)/route_drc.rpt || { echo 'the router left violations'; exit 1; }; \
	python3 scripts/eco_splice.py --edited $(ECO_STAGE)/edited.def --routed $(ECO_STAGE)/routed_session.def \
	  --changed $(ECO_STAGE_REPORTS)/changed_nets.txt --out $(ECO_STAGE)/spliced.def || exit 1; \
	$(ECO_FILES) $(ECO_RUN) flow/scripts/eco2_write.tcl > $(ECO_STAGE)/write.log 2>&1 \
	  || { tail -n 5 $(ECO_STAGE)/write.log; exit 1; }; \
	grep '^instances' $(ECO_STAGE)/write.log; \
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_STAGE_RESULTS)/6_1_fill.sdc; \
	$(ECO_ORFS) do-6_report do-gds > $(ECO_STAGE)/report_gds.log 2>&1 || { tail -n 20 $(ECO_STAGE)/report_gds.log; exit 1; }; \
	$(ECO_RUN) flow/scripts/write_final.tcl > $(ECO_STAGE)/write_final.log 2>&1 \
	  || { tail -n 5 $(ECO_STAGE)/write_final.log; exit 1; }; \
	tail -n 1 $(ECO_STAGE)/write_final.log; \
	ECO_CHANGED=$(CURDIR)/$(ECO_STAGE_REPORTS)/changed_nets.txt $(ECO_VIEW) flow/scripts/picture_eco.tcl > $(ECO_STAGE)/picture_eco.log 2>&1 \
	  || { tail -n 5 $(ECO_STAGE)/picture_eco.log; exit 1; }; \
	cat $(ECO_STAGE_REPORTS)/6_corner_timing.rpt; \
	for corner in slow fast; do \
	  for layout in start eco; do \
	    results=$$([ $$layout = start ] && echo $(FLOW_RESULTS) || echo $(ECO_STAGE_RESULTS)); \
	    $(ECO_FILES) ECO_CORNER=$$corner ECO_LAYOUT=$(CURDIR)/$$results ECO_SDC=$(CURDIR)/flow/constraints/func.sdc \
	      ECO_REPORT=$(CURDIR)/$(ECO_STAGE_REPORTS)/paths_$${layout}_$$corner.rpt $(ECO_RUN) flow/scripts/eco2_report.tcl \
	      > $(ECO_STAGE)/paths_$${layout}_$$corner.log 2>&1 || { tail -n 5 $(ECO_STAGE)/paths_$${layout}_$$corner.log; exit 1; }; \
	    grep '^to ' $(ECO_STAGE_REPORTS)/paths_$${layout}_$$corner.rpt | sed "s/^/$$layout $$corner: /"; \
	  done; \
	done; \
	echo "ECO stage: $$(( $$(date +%s) - start )) s"
	touch $@
