FLOW_WORK ?= build/flow
FLOW_THREADS ?= 8
FLOW_NETLIST ?= build/synth/orrville_hmb.v
# another level's settings and its own content record
FLOW_CONFIG ?= flow/config.mk
FLOW_CONTENT ?= flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/orrville_hmb/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/orrville_hmb/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/orrville_hmb/base
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
# the level's macros as type:count, from its settings
FLOW_MACROS ?= $(shell python3 scripts/flow_settings.py --macros $(FLOW_CONFIG))
FLOW_SOURCES := $(sort flow/config.mk $(FLOW_CONFIG)) $(wildcard flow/constraints/*.sdc) $(filter-out \
	$(addprefix flow/scripts/,handoff_% picture% report_placement.tcl write_views.tcl write_floorplan.tcl ci_% eco2_%), $(wildcard flow/scripts/*.tcl))

# place and route runs the stock ORFS stages with the project's hooks
LAYPNR = /usr/local/bin/laypnr
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	SYNTH_NETLIST=$(abspath $(FLOW_NETLIST)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS)

# fresh sessions on a saved stage: laypnr for its own databases, openroad for DEF and pictures
FLOW_SDC ?= $(CURDIR)/flow/constraints/flow.sdc
FLOW_RUN = FLOW_RESULTS=$(CURDIR)/$(FLOW_RESULTS) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_WORK=$(CURDIR)/$(FLOW_WORK) \
	FLOW_MACROS="$(FLOW_MACROS)" $(LAYPNR) -threads $(FLOW_THREADS) -exit
FLOW_VIEW = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_WORK=$(CURDIR)/$(FLOW_WORK) \
	openroad -threads $(FLOW_THREADS) -exit
FLOW_CHECK = openroad -python -exit scripts/check_floorplan.py --platform $(FLOW_PLATFORM) \
	--config $(FLOW_CONFIG) --netlist $(FLOW_NETLIST)

.PHONY: floorplan place cts grt route finish clock-report clock-report-selftest flow-ci flow-ci-selftest picture check-floorplan check-floorplan-routed check-floorplan-selftest

floorplan: $(FLOW_WORK)/floorplan.stamp

$(FLOW_WORK)/floorplan.stamp: $(FLOW_NETLIST) $(call content,$(FLOW_CONTENT),$(FLOW_SOURCES))
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_WORK)/objects $(FLOW_WORK)/reports
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/flow/constraints/flow.sdc" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

place: $(FLOW_WORK)/place.stamp

$(FLOW_WORK)/place.stamp: $(FLOW_WORK)/floorplan.stamp
	$(ORFS) do-place
	$(FLOW_RUN) flow/scripts/write_views.tcl > $(FLOW_WORK)/write_views.log
	FLOW_SDC=$(FLOW_SDC) $(FLOW_RUN) flow/scripts/report_placement.tcl > $(FLOW_WORK)/placement_report.txt
	touch $@

cts: $(FLOW_WORK)/cts.stamp

$(FLOW_WORK)/cts.stamp: $(FLOW_WORK)/place.stamp
	$(ORFS) do-cts
	touch $@

grt: $(FLOW_WORK)/grt.stamp

$(FLOW_WORK)/grt.stamp: $(FLOW_WORK)/cts.stamp
	$(ORFS) do-5_1_grt
	touch $@

route: $(FLOW_WORK)/route.stamp

$(FLOW_WORK)/route.stamp: $(FLOW_WORK)/grt.stamp
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# final report, GDS, and the DEF that sign-off reads
finish: $(FLOW_WORK)/finish.stamp

$(FLOW_WORK)/finish.stamp: $(FLOW_WORK)/route.stamp
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(FLOW_RUN) flow/scripts/write_final.tcl > $(FLOW_WORK)/write_final.log || { tail -n 5 $(FLOW_WORK)/write_final.log; exit 1; }
	tail -n 1 $(FLOW_WORK)/write_final.log
	$(FLOW_VIEW) flow/scripts/picture_routed.tcl > $(FLOW_WORK)/picture_routed.log
	cat $(FLOW_REPORTS)/6_corner_timing.rpt
	touch $@

# clock latency, skew and slew on the routed layout, one session for each mode and corner
# the report runs in laypnr, because openroad takes an ICG cell whose SE is held at 1 to pass no rising edge, so
# in shift it would leave every register behind a gate unclocked
# CLOCK_NETS names leaf nets to measure on their own. CLOCK_LAYOUT and CLOCK_PARASITICS point at another routed
# layout, and CLOCK_STAMP= then leaves the flow out. FLOW_MACROS names the macro views that the report reads
CLOCK_DIR = build/backend/clock
CLOCK_RUNS = func:slow func:typical func:fast mbist:slow mbist:typical mbist:fast shift:slow shift:typical shift:fast
CLOCK_JOBS ?= 4
CLOCK_STAMP ?= $(FLOW_WORK)/finish.stamp
CLOCK_LAYOUT ?= $(FLOW_WORK)/orrville_hmb_routed.def
CLOCK_PARASITICS ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_NETS ?=
clock_report = FLOW_PLATFORM=$(FLOW_PLATFORM) CLOCK_DEF=$(1) CLOCK_SPEF=$(CLOCK_PARASITICS) \
	CLOCK_NETS="$(CLOCK_NETS)" CLOCK_MACROS="$(FLOW_MACROS)" $(LAYPNR) -threads 2 -exit scripts/clock_report.tcl

clock-report: $(CLOCK_STAMP)
	rm -rf $(CLOCK_DIR)
	mkdir -p $(CLOCK_DIR)
	printf '%s\n' $(CLOCK_RUNS) | xargs -P $(CLOCK_JOBS) -I RUN sh -c 'mode=$${0%:*}; corner=$${0#*:}; \
	  CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(call clock_report,$(CLOCK_LAYOUT)) > $(CLOCK_DIR)/$${mode}_$$corner.log 2>&1 \
	  || { grep -h FAIL $(CLOCK_DIR)/$${mode}_$$corner.log; echo "clock report $$0 failed"; exit 1; }' RUN
	for run in $(subst :,_,$(CLOCK_RUNS)); do sed -n '/^clock report:/,$$p' $(CLOCK_DIR)/$$run.log; done \
	  | tee $(CLOCK_DIR)/summary.txt

# the report must fail on a layout whose widest clk buffer is swapped for the smallest one, and in shift on one
# in which the clock pin of the first register behind a gate is cut from its net, and name that buffer and register
clock-report-selftest: $(CLOCK_STAMP)
	rm -rf $(CLOCK_DIR)-selftest
	mkdir -p $(CLOCK_DIR)-selftest
	buffer=$$(grep -m 1 -o -E '^ +- clkbuf_[0-9_]+_clk BUFx1[26]f_ASAP7_75t_L' $(CLOCK_LAYOUT) | awk '{print $$2}'); \
	test -n "$$buffer" || { echo 'no clock buffer to damage'; exit 1; }; \
	sed -E "s/^( +- $$buffer )BUFx1[26]f_ASAP7_75t_L /\1BUFx2_ASAP7_75t_L /" $(CLOCK_LAYOUT) \
	  > $(CLOCK_DIR)-selftest/damaged.def; \
	cmp -s $(CLOCK_LAYOUT) $(CLOCK_DIR)-selftest/damaged.def && { echo 'the damaged layout is unchanged'; exit 1; }; \
	if CLOCK_MODE=func CLOCK_CORNER=slow $(call clock_report,$(CLOCK_DIR)-selftest/damaged.def) \
	  > $(CLOCK_DIR)-selftest/damaged.log 2>&1; then echo "the clock report passed $$buffer as BUFx2"; exit 1; fi; \
	grep -q "FAIL clock slew .* at $$buffer/Y" $(CLOCK_DIR)-selftest/damaged.log \
	  || { tail -n 5 $(CLOCK_DIR)-selftest/damaged.log; echo "the failure does not name $$buffer"; exit 1; }
	grep -m 3 'FAIL clock slew' $(CLOCK_DIR)-selftest/damaged.log
	tail -n 1 $(CLOCK_DIR)-selftest/damaged.log
	line=$$(awk '/^NETS /{nets = 1} nets && $$1 == "-" && $$5 == "GCLK" && $$9 == "CLK" {print NR; exit}' $(CLOCK_LAYOUT)); \
	test -n "$$line" || { echo 'no gated register to cut'; exit 1; }; \
	register=$$(awk -v line=$$line 'NR == line {print $$8}' $(CLOCK_LAYOUT)); \
	cut="( $$register CLK ) " awk -v line=$$line 'NR == line {at = index($$0, ENVIRON["cut"]); \
	  $$0 = substr($$0, 1, at - 1) substr($$0, at + length(ENVIRON["cut"]))} {print}' $(CLOCK_LAYOUT) \
	  > $(CLOCK_DIR)-selftest/unclocked.def; \
	cmp -s $(CLOCK_LAYOUT) $(CLOCK_DIR)-selftest/unclocked.def && { echo 'the cut layout is unchanged'; exit 1; }; \
	name=$$(printf '%s' "$$register" | tr -d '\\'); \
	if CLOCK_MODE=shift CLOCK_CORNER=slow $(call clock_report,$(CLOCK_DIR)-selftest/unclocked.def) \
	  > $(CLOCK_DIR)-selftest/unclocked.log 2>&1; then echo "the clock report passed $$name without a clock"; exit 1; fi; \
	grep -F -x "FAIL no rising clock edge at $$name/CLK" $(CLOCK_DIR)-selftest/unclocked.log \
	  && grep -E '^registers without a rising clock edge: 1 of ' $(CLOCK_DIR)-selftest/unclocked.log \
	  || { tail -n 5 $(CLOCK_DIR)-selftest/unclocked.log; echo "the failure does not name $$name alone"; exit 1; }
	tail -n 1 $(CLOCK_DIR)-selftest/unclocked.log

flow-ci: $(FLOW_WORK)/place.stamp
	FLOW_STAGE=3_3_place_gp FLOW_SDC=$(FLOW_SDC) $(FLOW_RUN) flow/scripts/ci_checks.tcl > $(FLOW_WORK)/ci_checks.log \
	  || { grep FAIL $(FLOW_WORK)/ci_checks.log; exit 1; }
	tail -n 1 $(FLOW_WORK)/ci_checks.log

# the checks must fail on constraints that name a missing pin or leave the outputs unconstrained, and on
# a macro off its site and a cell without ground
flow-ci-selftest: $(FLOW_WORK)/place.stamp
	echo "source $(CURDIR)/flow/constraints/flow.sdc" > $(FLOW_WORK)/ci_missing_pin.sdc
	echo "set_false_path -to [get_pins no_such_cell/D]" >> $(FLOW_WORK)/ci_missing_pin.sdc
	echo "create_clock -name clk -period 1000 [get_ports clk]" > $(FLOW_WORK)/ci_clock_only.sdc
	for sdc in ci_missing_pin ci_clock_only; do \
	  if FLOW_STAGE=3_3_place_gp FLOW_SDC=$(CURDIR)/$(FLOW_WORK)/$$sdc.sdc $(FLOW_RUN) flow/scripts/ci_checks.tcl \
	    > $(FLOW_WORK)/$$sdc.log; then echo "$$sdc passed the ci checks"; exit 1; fi; \
	  grep FAIL $(FLOW_WORK)/$$sdc.log | head -3; \
	done
	$(FLOW_RUN) flow/scripts/ci_damage.tcl > $(FLOW_WORK)/ci_damage.log
	if FLOW_STAGE=3_3_place_gp_damaged FLOW_SDC=$(FLOW_SDC) $(FLOW_RUN) flow/scripts/ci_checks.tcl \
	  > $(FLOW_WORK)/ci_damaged.log; then echo "the damaged layout passed the ci checks"; exit 1; fi
	grep FAIL $(FLOW_WORK)/ci_damaged.log

picture: $(FLOW_WORK)/place.stamp
	$(FLOW_VIEW) flow/scripts/picture.tcl > $(FLOW_WORK)/picture.log

check-floorplan: $(FLOW_WORK)/place.stamp
	$(FLOW_CHECK) --def $(FLOW_WORK)/orrville_hmb_placed.def

# the same rules on the routed layout, where timing repair after the tree and after routing has added cells
check-floorplan-routed: $(FLOW_WORK)/finish.stamp
	$(FLOW_CHECK) --def $(FLOW_WORK)/orrville_hmb_routed.def

check-floorplan-selftest: $(FLOW_WORK)/place.stamp
	$(FLOW_CHECK) --def $(FLOW_WORK)/orrville_hmb_placed.def --selftest $(FLOW_WORK)/selftest
