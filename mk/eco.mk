# ECO 1: the frozen rtl and bench are copied to $(ECO_DIR)/src and patched there; the patched copies feed
# synthesis, the bench and the ECO stage on the frozen routed database

ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_CONFIG := signoff/orrville_hmb_eco1.toml

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/stamp

# each patch must apply with no fuzz and no rejected hunk
$(ECO_SRC)/stamp: $(call content,eco-sources,$(sort $(wildcard rtl/*.v tb/*.sv tb/*.svh tb/*.v tb/unit/*.sv)) $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	ln -s $(CURDIR)/flow $(ECO_SRC)/flow
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F 0 -N --no-backup-if-mismatch -r - -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

# the ECO stage on the frozen routed database: the changed registers' cones from the patched netlist,
# placed into free sites with every start cell held, routed, filled and reported as a variant of its own
ECO_FLOW := $(ECO_DIR)/flow
ECO_RESULTS = $(ECO_FLOW)/results/asap7/orrville_hmb/eco1
ECO_REPORTS = $(ECO_FLOW)/reports/asap7/orrville_hmb/eco1
ECO_REGISTERS := 'u_cfg.write_error_q$$_SDFFE_PP0P_' 'u_cfg.read_error_q$$_SDFFE_PP0P_'
ECO_PORTS := 's_axil_bresp[1]' 's_axil_rresp[1]'
ECO_LIBERTY = $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib*) \
	$(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib
ECO_VIEW = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp FLOW_PLATFORM=$(FLOW_PLATFORM) \
	FLOW_WORK=$(CURDIR)/$(ECO_FLOW) openroad -threads $(FLOW_THREADS) -exit

# hold at both corners with the flow's margin, in ps, repaired by buffers of the kind the flow used
ECO_SETTINGS = ECO_CONE=$(CURDIR)/$(ECO_FLOW)/cone.txt ECO_RESULTS=$(CURDIR)/$(ECO_RESULTS) \
	ECO_REPORTS=$(CURDIR)/$(ECO_REPORTS) ECO_SDC=$(FLOW_SDC) ECO_FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
	PLATFORM_DIR=$(FLOW_PLATFORM) SCAN_CHAINS_REPORT=$(CURDIR)/$(FLOW_REPORTS)/scan_chains.rpt SCAN_CHAIN_LIMIT=500 \
	ECO_HOLD_MARGIN=15 ECO_HOLD_CELL=BUFx2_ASAP7_75t_L ECO_HOLD_BUFFER_LIMIT=12

.PHONY: eco-flow

eco-flow: $(ECO_FLOW)/eco.stamp

$(ECO_FLOW)/eco.stamp: $(FLOW_WORK)/finish.stamp $(ECO_DIR)/synth/orrville_hmb.v \
  $(call content,eco-flow,scripts/eco_cone.py $(wildcard flow/scripts/eco1*.tcl) mk/eco.mk tools/eco.mk)
	rm -rf $(ECO_FLOW)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	start=$$(date +%s); \
	python3 scripts/eco_cone.py --netlist $(ECO_SYNTH_DIR)/orrville_hmb.v --liberty $(ECO_LIBERTY) \
	  --register $(ECO_REGISTERS) --port $(ECO_PORTS) --output $(ECO_FLOW)/cone.txt || exit 1; \
	$(ECO_SETTINGS) $(FLOW_RUN) flow/scripts/eco1_edit.tcl > $(ECO_FLOW)/eco1_edit.log 2>&1 \
	  || { grep -E 'ERROR|FLW-' $(ECO_FLOW)/eco1_edit.log | tail -n 5; exit 1; }; \
	grep -E '^(cone|cells|tie|fillers|hold|nets routed|new paths|  [us]|whole design|u_cfg|s_axil)' $(ECO_FLOW)/eco1_edit.log; \
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	$(ECO_ORFS) do-6_report do-gds > $(ECO_FLOW)/report_gds.log 2>&1 || { tail -n 20 $(ECO_FLOW)/report_gds.log; exit 1; }; \
	$(ECO_RUN) flow/scripts/write_final.tcl > $(ECO_FLOW)/write_final.log 2>&1 \
	  || { tail -n 5 $(ECO_FLOW)/write_final.log; exit 1; }; \
	tail -n 1 $(ECO_FLOW)/write_final.log; \
	$(ECO_VIEW) flow/scripts/picture_routed.tcl > $(ECO_FLOW)/picture_routed.log 2>&1 \
	  || { tail -n 5 $(ECO_FLOW)/picture_routed.log; exit 1; }; \
	cat $(ECO_REPORTS)/6_corner_timing.rpt; \
	for corner in slow fast; do \
	  ECO_SDC=$(FLOW_SDC) ECO_CORNER=$$corner ECO_LEAF_NETS=$(ECO_REPORTS)/joined_nets.txt ECO_CONE= \
	    ECO_REPORT=$(ECO_REPORTS)/start_$$corner.rpt $(FLOW_RUN) flow/scripts/eco1_report.tcl \
	    > $(ECO_FLOW)/report_start_$$corner.log 2>&1 || { tail -n 5 $(ECO_FLOW)/report_start_$$corner.log; exit 1; }; \
	  ECO_SDC=$(FLOW_SDC) ECO_CORNER=$$corner ECO_LEAF_NETS=$(ECO_REPORTS)/joined_nets.txt ECO_CONE=$(ECO_FLOW)/cone.txt \
	    ECO_REPORT=$(ECO_REPORTS)/eco_$$corner.rpt $(ECO_RUN) flow/scripts/eco1_report.tcl \
	    > $(ECO_FLOW)/report_eco_$$corner.log 2>&1 || { tail -n 5 $(ECO_FLOW)/report_eco_$$corner.log; exit 1; }; \
	  sed 's/^/start: /' $(ECO_REPORTS)/start_$$corner.rpt; sed 's/^/eco: /' $(ECO_REPORTS)/eco_$$corner.rpt; \
	done; \
	echo "ECO stage: $$(( $$(date +%s) - start )) s"
	touch $@

# scan shift through every chain of the ECO netlist, with the ECO's own chain report
.PHONY: eco-scan-shift

eco-scan-shift: $(ECO_FLOW)/eco.stamp
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(ECO_DIR)/scan SCAN_NETLIST=$(ECO_RESULTS)/6_final.v \
	  SCAN_CHAINS_REPORT=$(ECO_REPORTS)/scan_chains.rpt
