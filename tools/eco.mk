# synthesis of the patched rtl, run from the folder that holds it as rtl/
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

# the ECO stage's sessions: laypnr on the frozen database, and the ORFS final stages on the ECO's own variant
ECO_RUN = FLOW_RESULTS=$(CURDIR)/$(ECO_RESULTS) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_WORK=$(CURDIR)/$(ECO_FLOW) \
	$(LAYPNR) -threads $(FLOW_THREADS) -exit
ECO_ORFS = $(ORFS) WORK_HOME=$(CURDIR)/$(ECO_FLOW) FLOW_VARIANT=eco1
