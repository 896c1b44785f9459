# views of another routed layout: HANDOFF_STAMP= with FLOW_RESULTS at its 6_final.odb and 6_final.gds
HANDOFF_DIR = build/handoff
HANDOFF_STAMP ?= $(FLOW_WORK)/finish.stamp
HANDOFF_LAYOUT_DEF ?= $(FLOW_WORK)/orrville_hmb_routed.def
HANDOFF_WORK = build/handoff-work
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func mbist shift
HANDOFF_LIB_MODES = func shift
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_LIB_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).lib))
HANDOFF_MODELS = $(addprefix $(HANDOFF_DIR)/orrville_hmb,.lef .v $(HANDOFF_LIBS) \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_VIEWS = $(HANDOFF_DIR)/orrville_hmb.gds $(HANDOFF_MODELS)

# views are written by laypnr from its own final database, one session each, so make -j4 runs four at a time.
# the level's macros (FLOW_MACROS) give the macro views to read and the count of each type that the netlist holds
HANDOFF_RUN = FLOW_PLATFORM=$(FLOW_PLATFORM) HANDOFF_DB=$(FLOW_RESULTS)/6_final.odb HANDOFF_MACROS="$(FLOW_MACROS)" \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) $(LAYPNR) -threads 1 -exit
HANDOFF_CHECK = FLOW_PLATFORM=$(FLOW_PLATFORM) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_MACROS="$(FLOW_MACROS)" \
	openroad -no_splash -threads 1 -exit scripts/check_handoff.tcl

.PHONY: handoff handoff-check handoff-check-selftest

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/orrville_hmb.gds: $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $@

$(HANDOFF_DIR)/orrville_hmb.lef $(HANDOFF_DIR)/orrville_hmb.v &: $(HANDOFF_STAMP) flow/scripts/handoff_abstract.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(HANDOFF_RUN) flow/scripts/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log \
	  || { tail -n 5 $(HANDOFF_WORK)/abstract.log; exit 1; }
	grep 'reserved M7' $(HANDOFF_WORK)/abstract.log

# the timing models are written from the constraints of the layout without set_driving_cell
$(HANDOFF_WORK)/constraints/flow.sdc: $(wildcard flow/constraints/*.sdc)
	rm -rf $(HANDOFF_WORK)/constraints
	mkdir -p $(HANDOFF_WORK)/constraints
	cp flow/constraints/*.sdc $(HANDOFF_WORK)/constraints
	sed -i '/^ *set_driving_cell/d' $(HANDOFF_WORK)/constraints/*.sdc
	! grep -n set_driving_cell $(HANDOFF_WORK)/constraints/*.sdc

$(HANDOFF_DIR)/orrville_hmb_%.spef: $(HANDOFF_STAMP) flow/scripts/handoff_spef.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_CORNER=$* $(HANDOFF_RUN) flow/scripts/handoff_spef.tcl > $(HANDOFF_WORK)/spef_$*.log \
	  || { tail -n 5 $(HANDOFF_WORK)/spef_$*.log; exit 1; }

# one timing model a mode and corner, each in a session of its own, because with several corners loaded the
# fast model would take the slow corner's delays
define handoff_lib
$(HANDOFF_DIR)/orrville_hmb_$(1)_$(2).lib: $(HANDOFF_DIR)/orrville_hmb_$(2).spef $(HANDOFF_WORK)/constraints/flow.sdc \
	  flow/scripts/handoff_lib.tcl flow/scripts/handoff_liberty.tcl
	HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_SDC=$(HANDOFF_WORK)/constraints/$(1).sdc \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/orrville_hmb_$(2).spef \
	  $(HANDOFF_RUN) flow/scripts/handoff_lib.tcl > $(HANDOFF_WORK)/lib_$(1)_$(2).log \
	  || { tail -n 5 $(HANDOFF_WORK)/lib_$(1)_$(2).log; exit 1; }
	grep 'ports with an arc through a macro' $(HANDOFF_WORK)/lib_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_LIB_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib,$(mode),$(corner)))))

$(HANDOFF_DIR)/orrville_hmb_%.sdc: $(HANDOFF_STAMP) $(HANDOFF_DIR)/orrville_hmb_ss.spef \
	  $(wildcard flow/constraints/*.sdc) flow/scripts/handoff_sdc.tcl flow/scripts/handoff_liberty.tcl
	HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=flow/constraints HANDOFF_SPEF=$(HANDOFF_DIR)/orrville_hmb_ss.spef \
	  $(HANDOFF_RUN) flow/scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log \
	  || { tail -n 5 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

handoff-check: $(HANDOFF_MODELS)
	HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_CHECK) > $(HANDOFF_WORK)/check.log \
	  || { grep FAIL $(HANDOFF_WORK)/check.log | head -20; tail -n 3 $(HANDOFF_WORK)/check.log; exit 1; }
	grep -E '^(netlist|lef|lib|spef|sdc|handoff check)[ :]' $(HANDOFF_WORK)/check.log

# each case damages one view of a copy, and the check must fail on it with the message given
HANDOFF_CASES = lef_port lef_supply netlist_macro lib_port lib_corner lib_shift_tree lib_shift_enable spef_net sdc_port
HANDOFF_CASE_LOGS = $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/selftest/$(case).log)

$(HANDOFF_WORK)/selftest/lef_port.log: DAMAGE = orrville_hmb.lef
$(HANDOFF_WORK)/selftest/lef_port.log: EDIT = /^  PIN lkup_req_valid$$/,/^  END lkup_req_valid$$/d
$(HANDOFF_WORK)/selftest/lef_port.log: EXPECTED = FAIL lef: port lkup_req_valid has no pin
$(HANDOFF_WORK)/selftest/lef_supply.log: DAMAGE = orrville_hmb.lef
$(HANDOFF_WORK)/selftest/lef_supply.log: EDIT = /^  PIN VSS$$/,/^  END VSS$$/d
$(HANDOFF_WORK)/selftest/lef_supply.log: EXPECTED = FAIL lef: no ground pin
$(HANDOFF_WORK)/selftest/netlist_macro.log: DAMAGE = orrville_hmb.v
$(HANDOFF_WORK)/selftest/netlist_macro.log: EDIT = 0,/^ fakeram_256x64 /s// fakeram_256x65 /
$(HANDOFF_WORK)/selftest/netlist_macro.log: EXPECTED = LEF master fakeram_256x65 not found
$(HANDOFF_WORK)/selftest/lib_port.log: DAMAGE = orrville_hmb_func_tt.lib
$(HANDOFF_WORK)/selftest/lib_port.log: EDIT = s/pin("bist_done")/pin("bist_dune")/
$(HANDOFF_WORK)/selftest/lib_port.log: EXPECTED = FAIL lib func TT: port bist_done is missing
$(HANDOFF_WORK)/selftest/lib_corner.log: DAMAGE = orrville_hmb_func_ff.lib
$(HANDOFF_WORK)/selftest/lib_corner.log: SOURCE = orrville_hmb_func_ss.lib
$(HANDOFF_WORK)/selftest/lib_corner.log: EDIT = s/^library (orrville_hmb_func_ss)/library (orrville_hmb_func_ff)/; s/nom_voltage : 0.63/nom_voltage : 0.77/
$(HANDOFF_WORK)/selftest/lib_corner.log: EXPECTED = FAIL lib func: the clk insertion does not fall
$(HANDOFF_WORK)/selftest/lib_shift_tree.log: DAMAGE = orrville_hmb_shift_ss.lib
$(HANDOFF_WORK)/selftest/lib_shift_tree.log: EDIT = /max_clock_tree_path/{n;n;s/values("\([0-9]*\)\./values("\19./}
$(HANDOFF_WORK)/selftest/lib_shift_tree.log: EXPECTED = FAIL lib shift SS: clk max clock tree path
$(HANDOFF_WORK)/selftest/lib_shift_enable.log: DAMAGE = orrville_hmb_shift_ss.lib
$(HANDOFF_WORK)/selftest/lib_shift_enable.log: EDIT = /pin("scan_en") {/,/^    }$$/s/related_pin : "[a-z_]*";/related_pin : "scan_en";/
$(HANDOFF_WORK)/selftest/lib_shift_enable.log: EXPECTED = FAIL lib shift SS: input scan_en has the checks
$(HANDOFF_WORK)/selftest/spef_net.log: DAMAGE = orrville_hmb_ff.spef
$(HANDOFF_WORK)/selftest/spef_net.log: EDIT = /^\*D_NET \*3 /,/^\*END/d
$(HANDOFF_WORK)/selftest/spef_net.log: EXPECTED = is not annotated
$(HANDOFF_WORK)/selftest/sdc_port.log: DAMAGE = orrville_hmb_shift.sdc
$(HANDOFF_WORK)/selftest/sdc_port.log: EDIT = $$a set_input_delay 1 -clock clk [get_ports no_such_port]
$(HANDOFF_WORK)/selftest/sdc_port.log: EXPECTED = FAIL sdc shift: [WARNING STA-0366] port 'no_such_port' not found

.PHONY: handoff-selftest-always
$(HANDOFF_CASE_LOGS): $(HANDOFF_WORK)/selftest/%.log: $(HANDOFF_MODELS) scripts/check_handoff.tcl handoff-selftest-always
	rm -rf $(HANDOFF_WORK)/selftest/$* $@
	mkdir -p $(HANDOFF_WORK)/selftest/$*
	ln -s $(abspath $(HANDOFF_MODELS)) $(HANDOFF_WORK)/selftest/$*/
	rm $(HANDOFF_WORK)/selftest/$*/$(DAMAGE)
	sed '$(EDIT)' $(HANDOFF_DIR)/$(or $(SOURCE),$(DAMAGE)) > $(HANDOFF_WORK)/selftest/$*/$(DAMAGE)
	! cmp -s $(HANDOFF_DIR)/$(DAMAGE) $(HANDOFF_WORK)/selftest/$*/$(DAMAGE)
	if HANDOFF_DIR=$(HANDOFF_WORK)/selftest/$* $(HANDOFF_CHECK) > $@.run 2>&1; then \
	  echo "the hand-off check passed the damaged copy $*"; exit 1; fi
	grep -F -m 1 "$(EXPECTED)" $@.run
	mv $@.run $@

handoff-check-selftest: $(HANDOFF_CASE_LOGS)

# the func and shift timing models against the netlist and SPEF on every port path, at SS and FF, under
# constraints that the script sets itself; the model may be pessimistic by up to 5% of the period and optimistic
# by up to 5 ps
# both sessions run in laypnr, because openroad leaves the registers behind a gate unclocked in shift. laypnr
# warns (STA-9716) of every model pin without a timing group, which are the tied and unused ports, and the script
# still fails where such a port is timed in the netlist
HANDOFF_TIMING = FLOW_PLATFORM=$(FLOW_PLATFORM) HANDOFF_TIMING_ALLOW=STA-9716 HANDOFF_MACROS="$(FLOW_MACROS)" \
	$(LAYPNR) -no_splash -no_init -exit -threads 2 scripts/check_handoff_timing.tcl
handoff_timing_run = HANDOFF_TIMING_WORK=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODEL=$(3) \
	HANDOFF_MODEL_LIBRARY=$(basename $(notdir $(3))) HANDOFF_NETLIST=$(or $(6),$(HANDOFF_DIR)/orrville_hmb.v) \
	HANDOFF_SPEF=$(HANDOFF_DIR)/orrville_hmb_$(4).spef HANDOFF_MODE=$(5) $(HANDOFF_TIMING)

.PHONY: handoff-timing handoff-timing-selftest

handoff-timing: $(HANDOFF_MODELS)
	rm -rf $(HANDOFF_WORK)/timing
	mkdir -p $(HANDOFF_WORK)/timing
	status=0; for mode in $(HANDOFF_LIB_MODES); do for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  $(call handoff_timing_run,$(HANDOFF_WORK)/timing/$${mode}_$$lower,$$corner,$(HANDOFF_DIR)/orrville_hmb_$${mode}_$$lower.lib,$$lower,$$mode) \
	    > $(HANDOFF_WORK)/timing/$${mode}_$$lower.log 2>&1 || status=1; \
	  grep -E '^(FAIL|session netlist: registers|handoff timing)' $(HANDOFF_WORK)/timing/$${mode}_$$lower.log | tail -n 5; \
	done; done; exit $$status

# the check must fail on a model whose setup of lkup_req_valid is 50 ps too long, and in shift on a netlist in
# which the clock pin of the first register behind a gate is left open, naming that register
handoff-timing-selftest: $(HANDOFF_MODELS)
	rm -rf $(HANDOFF_WORK)/timing-selftest
	mkdir -p $(HANDOFF_WORK)/timing-selftest
	python3 tests/damage_model.py $(HANDOFF_DIR)/orrville_hmb_func_ss.lib setup \
	  $(HANDOFF_WORK)/timing-selftest/orrville_hmb_func_ss.lib 50
	if $(call handoff_timing_run,$(HANDOFF_WORK)/timing-selftest/run,SS,$(HANDOFF_WORK)/timing-selftest/orrville_hmb_func_ss.lib,ss,func) \
	  > $(HANDOFF_WORK)/timing-selftest/run.log 2>&1; then echo 'the timing check passed a damaged model'; exit 1; fi
	grep -m 1 'FAIL input setup lkup_req_valid' $(HANDOFF_WORK)/timing-selftest/run.log
	line=$$(awk 'FNR == NR {if (match($$0, /\.GCLK\([^)]*\)/)) gated[substr($$0, RSTART + 6, RLENGTH - 7)] = 1; next} \
	  $$1 == "SDFHx1_ASAP7_75t_L" && match($$0, /\(\.CLK\([^)]*\)/) && substr($$0, RSTART + 6, RLENGTH - 7) in gated \
	  {print FNR; exit}' $(HANDOFF_DIR)/orrville_hmb.v $(HANDOFF_DIR)/orrville_hmb.v); \
	test -n "$$line" || { echo 'no gated register to cut'; exit 1; }; \
	name=$$(awk -v line=$$line 'NR == line {sub(/^\\/, "", $$2); print $$2}' $(HANDOFF_DIR)/orrville_hmb.v); \
	awk -v line=$$line 'NR == line {sub(/\(\.CLK\([^)]*\)/, "(.CLK()")} {print}' $(HANDOFF_DIR)/orrville_hmb.v \
	  > $(HANDOFF_WORK)/timing-selftest/orrville_hmb.v; \
	cmp -s $(HANDOFF_DIR)/orrville_hmb.v $(HANDOFF_WORK)/timing-selftest/orrville_hmb.v && { echo 'the cut netlist is unchanged'; exit 1; }; \
	if $(call handoff_timing_run,$(HANDOFF_WORK)/timing-selftest/unclocked,SS,$(HANDOFF_DIR)/orrville_hmb_shift_ss.lib,ss,shift,$(HANDOFF_WORK)/timing-selftest/orrville_hmb.v) \
	  > $(HANDOFF_WORK)/timing-selftest/unclocked.log 2>&1; then \
	  echo "the timing check passed $$name without a clock"; exit 1; fi; \
	grep -F -x "session netlist: FAIL netlist: 1 registers without a rising clock edge, such as $$name/CLK" \
	  $(HANDOFF_WORK)/timing-selftest/unclocked.log \
	  || { grep FAIL $(HANDOFF_WORK)/timing-selftest/unclocked.log | head -5; echo "the failure does not name $$name alone"; exit 1; }

# the abstract's outline and signal pins against the routed DEF, and the GDS cell inside the outline
HANDOFF_LAYOUT = python3 scripts/check_handoff_layout.py
.PHONY: handoff-layout handoff-layout-selftest

handoff-layout: $(HANDOFF_VIEWS)
	$(HANDOFF_LAYOUT) $(HANDOFF_DIR)/orrville_hmb.lef $(HANDOFF_LAYOUT_DEF) $(HANDOFF_DIR)/orrville_hmb.gds \
	  > $(HANDOFF_WORK)/layout.log || { grep FAIL $(HANDOFF_WORK)/layout.log | head -20; exit 1; }
	tail -n 3 $(HANDOFF_WORK)/layout.log

# the check must fail on an abstract whose lkup_req_valid pin has moved along its edge
handoff-layout-selftest: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_WORK)/layout-selftest
	sed '/^  PIN lkup_req_valid$$/,/^  END lkup_req_valid$$/s/RECT .*/RECT 0 80 0.24 80.024 ;/' \
	  $(HANDOFF_DIR)/orrville_hmb.lef > $(HANDOFF_WORK)/layout-selftest/orrville_hmb.lef
	! cmp -s $(HANDOFF_DIR)/orrville_hmb.lef $(HANDOFF_WORK)/layout-selftest/orrville_hmb.lef
	if $(HANDOFF_LAYOUT) $(HANDOFF_WORK)/layout-selftest/orrville_hmb.lef $(HANDOFF_LAYOUT_DEF) \
	  $(HANDOFF_DIR)/orrville_hmb.gds > $(HANDOFF_WORK)/layout-selftest/run.log 2>&1; then \
	  echo 'the layout check passed a moved pin'; exit 1; fi
	grep -m 1 'FAIL pin lkup_req_valid' $(HANDOFF_WORK)/layout-selftest/run.log
