# orrville_hmb: make test (CI), make signoff (full sign-off), make model (ordering models)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := test

CONFIG := signoff/orrville_hmb_1100mhz.toml
SIGNOFF_CORES ?= 8

# a stage is redone when its inputs' content changes, not their dates: $(call content,NAME,FILES) names a
# file under build/content/ that is rewritten only when the files' content changes
content = $(shell mkdir -p build/content; sum=$$(cat $(2) | sha1sum); \
	[ "$$(cat build/content/$(1).sha 2>/dev/null)" = "$$sum" ] || echo "$$sum" > build/content/$(1).sha; \
	echo build/content/$(1).sha)

include mk/cases.mk
include tools/sim.mk
include tools/trace.mk
include tools/synth.mk
include tools/flow.mk
include tools/scan.mk
include tools/eq.mk
include tools/handoff.mk
include mk/pins.mk
include mk/model.mk
include mk/formal.mk
include mk/spares.mk
include mk/eco.mk
include tools/eco.mk
include mk/eco_layout.mk
include tools/eco_checks.mk
include tools/eco_bench.mk
include mk/eco_masks.mk
include mk/compact.mk
include mk/compact_checks.mk
include tools/compact.mk
include mk/wide.mk
include tools/wide.mk
include tools/wide_bench.mk
include mk/wide_flow.mk
include tools/wide_flow.mk
include mk/wide_checks.mk
include mk/wide_mutants.mk
include tools/wide_mutants.mk
include mk/ir.mk

.PHONY: test test-function test-selftests test-layout test-compact test-wide function function-eco function-compact early signoff signoff-scripts timing-classes doc-pictures check-vt check-vt-selftest clean

# what CI runs on every landing: five chains side by side, once the patched sources and the simulation
# models that several of them read are in place. each chain's log ends with its exit code and time
TEST_CHAINS := function selftests layout compact wide

test: base-sources eco-sources wide-sources $(KIT_SEQ_LVT)
	start=$$(date +%s); \
	for chain in $(TEST_CHAINS); do \
	  ( begin=$$(date +%s); $(MAKE) --no-print-directory test-$$chain > build/test-$$chain.log 2>&1; code=$$?; \
	    echo "test-$$chain: exit $$code after $$(( $$(date +%s) - begin )) s" >> build/test-$$chain.log; exit $$code ) & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for chain in $(TEST_CHAINS); do cat build/test-$$chain.log; done; \
	grep -h '^test-[a-z]*: exit' $(addprefix build/test-,$(addsuffix .log,$(TEST_CHAINS))); \
	echo "make test: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# the block's bench, coverage and mutants, and the ECO level's bench
test-function: function function-eco

# own checks and their self-tests that need no layout
test-selftests: sram-model-test sram-model-test-stock xcheck xcheck-selftest bist-macros bist-macros-selftest \
	formal-drain formal-drain-selftest formal-gates formal-gates-selftest workload-1us-selftest mutant-tests \
	mutant-tests-selftest port-cases-selftest

# the block's synthesis and placement, with the checks on them and their self-tests
test-layout: flow-ci flow-ci-selftest eq eq-selftest early check-floorplan check-floorplan-selftest check-vt-selftest \
	check-spares check-spares-selftest

# the derivatives' early sign-off runs on their synthesized netlists, since their placements run in make signoff
test-compact: function-compact compact-early-netlist eco-unit-cfg eco-unit-cfg-selftest

test-wide: function-wide wide-early-netlist wide-bist-macros wide-stride-fill-selftest wide-unit-mbist wide-unit-mbist-selftest wide-unit-cfg wide-unit-cfg-selftest \
	wide-ring-fill wide-ring-fill-selftest wide-unit-collar wide-unit-collar-selftest wide-workload-1us wide-workload-no-prefetch \
	wide-formal-pop wide-formal-pop-selftest

function: base-sources
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff-function

# the ECO level's lock, design and bench on the patched copies
function-eco: eco-sources
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-function-eco

# the compact level's lock and design, on the same patched copies
function-compact: eco-sources
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) --only lock,design --out build/signoff-function-compact

# the wide level's lock, design and bench on its own sources
function-wide: wide-sources
	signoff run $(WIDE_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-function-wide

early: place base-sources
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_WORK)/orrville_hmb_placed.def --out build/signoff-early

# the four levels at the release bars: the block, the ECO level, the compact derivative and the wide derivative.
# the layouts are built side by side, each at the thread count at which it repeats exactly (the wide level at 8,
# the others at 4), then the whole sign-off runs follow one at a time, with the IR runs at full macro activity and
# the project's scripts and hand-off views of every level beside them
SIGNOFF_BARS ?= --release
SIGNOFF_LEVELS := orrville_hmb_1100mhz:$(CONFIG) orrville_hmb_eco2:$(ECO_CONFIG) orrville_hmb_compact:$(COMPACT_CONFIG) \
	orrville_hmb_wide:$(WIDE_CONFIG)

signoff:
	$(MAKE) --no-print-directory base-sources eco-sources wide-sources eco-synth wide-synth
	status=0; \
	( $(MAKE) --no-print-directory finish FLOW_THREADS=4 && $(MAKE) --no-print-directory eco-finish FLOW_THREADS=4 ) \
	  > build/signoff-build-block.log 2>&1 & block=$$!; \
	$(MAKE) --no-print-directory compact-finish FLOW_THREADS=4 > build/signoff-build-compact.log 2>&1 & compact=$$!; \
	$(MAKE) --no-print-directory wide-finish FLOW_THREADS=8 > build/signoff-build-wide.log 2>&1 & wide=$$!; \
	for pid in $$block $$compact $$wide; do wait $$pid || status=1; done; \
	for level in block compact wide; do echo "== $$level"; tail -n 4 build/signoff-build-$$level.log; done; \
	test $$status -eq 0 || exit 1; \
	$(MAKE) --no-print-directory -k signoff-scripts > build/signoff-scripts.log 2>&1 & scripts=$$!; \
	$(MAKE) --no-print-directory -k -j 2 signoff-ir IR_CORES=2 > build/signoff-ir.log 2>&1 & ir=$$!; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run $${level#*:} -j $(SIGNOFF_CORES) $(SIGNOFF_BARS) --out build/signoff/$${level%%:*} || status=1; \
	done; \
	wait $$ir || { status=1; echo 'an IR run at full macro activity failed'; }; \
	cat build/signoff-ir.log; \
	wait $$scripts || { status=1; echo 'the project scripts failed'; }; \
	cat build/signoff-scripts.log; \
	exit $$status

# own scripts on the layouts of the block, the ECO level, the compact level and the wide level, then the hand-off
# views of the four levels and their checks
signoff-scripts: finish
	status=0; \
	$(MAKE) --no-print-directory -k scan-shift clock-report clock-report-selftest check-floorplan check-floorplan-routed \
	  check-spares check-spares-routed spare-map-check check-vt xcheck xcheck-netlist bist-macros gate-activity \
	  formal-gates formal-mutant formal-mutant-15 workload-1us CLOCK_JOBS=2 || status=1; \
	$(MAKE) --no-print-directory -k eco-checks eco-check-floorplan-routed eco-check-spares eco-check-spares-routed \
	  eco-spare-map-check eco-workload-no-prefetch CLOCK_JOBS=2 || status=1; \
	$(MAKE) --no-print-directory -k compact-checks compact-check-floorplan compact-check-floorplan-routed \
	  compact-check-floorplan-selftest compact-check-spares compact-check-spares-routed compact-check-spares-selftest \
	  CLOCK_JOBS=2 || status=1; \
	$(MAKE) --no-print-directory -k wide-checks wide-checks-selftest wide-check-floorplan wide-check-floorplan-routed \
	  wide-check-floorplan-selftest wide-check-spares wide-check-spares-routed wide-check-spares-selftest \
	  wide-bist-macros wide-bist-macros-selftest wide-formal-gates wide-formal-gates-selftest wide-formal-mutant \
	  wide-formal-mutant-selftest CLOCK_JOBS=2 || status=1; \
	$(MAKE) --no-print-directory -j 4 handoff || status=1; \
	$(MAKE) --no-print-directory -k handoff-check handoff-check-selftest handoff-timing handoff-timing-selftest \
	  handoff-layout handoff-layout-selftest pin-table-check pin-table-selftest || status=1; \
	$(MAKE) --no-print-directory -k eco-handoff-checks || status=1; \
	$(MAKE) --no-print-directory -k compact-handoff-checks || status=1; \
	$(MAKE) --no-print-directory -k wide-handoff-checks || status=1; \
	exit $$status

# failing setup endpoints of a routed layout by class, at SS in func and mbist
CLASSES_DIR = build/backend/classes
CLASSES_LAYOUT ?= $(FLOW_WORK)/orrville_hmb_routed.def
CLASSES_PARASITICS ?= $(FLOW_RESULTS)/6_final.spef
CLASSES_SLACK ?= 0

timing-classes: $(CLASSES_LAYOUT)
	mkdir -p $(CLASSES_DIR)
	for mode in func mbist; do \
	  FLOW_PLATFORM=$(FLOW_PLATFORM) CLASSES_DEF=$(CLASSES_LAYOUT) CLASSES_SPEF=$(CLASSES_PARASITICS) CLASSES_MODE=$$mode \
	    CLASSES_MACROS="$(FLOW_MACROS)" \
	    CLASSES_CORNER=slow CLASSES_SLACK=$(CLASSES_SLACK) CLASSES_OUT=$(CLASSES_DIR)/$${mode}_slow.txt \
	    openroad -threads 4 -exit scripts/timing_classes.tcl > $(CLASSES_DIR)/$${mode}_slow.log 2>&1 \
	    || { tail -n 5 $(CLASSES_DIR)/$${mode}_slow.log; exit 1; }; \
	  cat $(CLASSES_DIR)/$${mode}_slow.txt; \
	done

# SLVT share of the logic cells on the routed layout
check-vt: finish
	python3 scripts/check_vt.py $(FLOW_WORK)/orrville_hmb_routed.def

# the check must fail on a layout whose cells are all SLVT
check-vt-selftest: place
	mkdir -p build/checks
	sed -E 's/(_ASAP7_75t_)L( |$$)/\1SL\2/' $(FLOW_WORK)/orrville_hmb_placed.def > build/checks/all_slvt.def
	if python3 scripts/check_vt.py build/checks/all_slvt.def; then echo 'an all-SLVT layout passed'; exit 1; fi

# the pictures in doc/ come from flow/scripts/picture.tcl and picture_routed.tcl
doc-pictures: picture finish
	cp $(FLOW_WORK)/orrville_hmb_layout_small.png doc/layout.png
	cp $(FLOW_WORK)/orrville_hmb_placed_small.png doc/placement.png
	cp $(FLOW_WORK)/orrville_hmb_density_small.png doc/density.png
	cp $(FLOW_WORK)/orrville_hmb_spares.png doc/spares.png

clean:
	rm -rf build/*
