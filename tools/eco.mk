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
