EQ_DIR ?= build/eq
EQ_SELFTEST_DIR ?= build/eq-selftest
EQ_NETLIST ?= build/flow/orrville_hmb_placed.v
EQ_STAGES ?= build/synth/stages
EQ_THREADS ?= 4
EQ_BUDGET ?= 3600
EQ_RTL ?= $(sort $(wildcard rtl/*.v))

EQ_LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBERTY := $(foreach vt,LVT RVT SLVT,$(wildcard $(EQ_LIBRARY)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) $(EQ_LIBRARY)/fakeram_256x64.lib

.PHONY: eq eq-selftest

# the flow writes its netlist after placement, with the scan chains stitched
build/flow/orrville_hmb_placed.v: build/flow/place.stamp

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs in in/, the Liberty files unpacked there
define eq_inputs
	rm -rf $(1)
	mkdir -p $(1)/in/lib $(1)/out
	@for lib in $(EQ_LIBERTY); do case $$lib in *.gz) gzip -dc $$lib > $(1)/in/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(1)/in/lib/ ;; esac; done
	cp -r $(EQ_STAGES) $(1)/in/stages
	@echo "gatesyn ref: rtl/ to $(1)/in/ref.v"
	@gatesyn ref --top orrville_hmb $(addprefix --lib ,$(EQ_LIBERTY)) $(if $(READ_WINDOW),-G READ_WINDOW=$(READ_WINDOW)) --remove-port scan_out -o $(1)/in/ref.v $(EQ_RTL) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
	perl tools/eq/drop_port.pl scan_out < $(EQ_NETLIST) > $(1)/in/net.v
	sed -e "s|@LIBERTY@|$$(cd $(1) && ls in/lib/* | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')|" -e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET)|' tools/eq/job.yaml > $(1)/job.yaml
endef

# only exit 0 passes, since a real fault can also end as 2 (no answer)
eq: $(EQ_NETLIST)
	$(call eq_inputs,$(EQ_DIR))
	cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml > out/run.txt 2>&1; status=$$?; tail -n 20 out/run.txt; echo "eqcheck exit $$status"; test $$status -eq 0

# the candidate's lkup_rsp_valid is inverted, and eqcheck must call that not equivalent (exit 1)
eq-selftest: $(EQ_NETLIST)
	$(call eq_inputs,$(EQ_SELFTEST_DIR))
	perl tools/eq/invert_output.pl lkup_rsp_valid < $(EQ_SELFTEST_DIR)/in/net.v > $(EQ_SELFTEST_DIR)/in/changed.v
	mv $(EQ_SELFTEST_DIR)/in/changed.v $(EQ_SELFTEST_DIR)/in/net.v
	cd "$$(realpath $(EQ_SELFTEST_DIR))" && eqcheck --config job.yaml > out/run.txt 2>&1; status=$$?; tail -n 20 out/run.txt; echo "eqcheck exit $$status"; test $$status -eq 1
