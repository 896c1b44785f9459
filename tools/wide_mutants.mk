# survivor 12 of the derivative's mutant draw: the wide collar with scan_en held high while both ports request
WIDE_COLLAR_UNIT_RTL := mbist_collar_wide.v clock_gate.v sram_256x128.v
WIDE_COLLAR_DIR := $(WIDE_UNIT_DIR)/collar
WIDE_COLLAR_SELFTEST_DIR := $(WIDE_UNIT_DIR)/collar-selftest

.PHONY: wide-unit-collar wide-unit-collar-selftest

wide-unit-collar: $(WIDE_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(WIDE_COLLAR_DIR)
	mkdir -p $(WIDE_COLLAR_DIR)
	$(call wide_unit_files,$(WIDE_COLLAR_DIR),tests/wide_collar_tb.sv,$(addprefix $(WIDE_SRC)/rtl/,$(WIDE_COLLAR_UNIT_RTL)) \
	  $(WIDE_MACRO_MODEL))
	$(POPPY_UNIT) -f $(WIDE_COLLAR_DIR)/files.f --top wide_collar_tb > $(WIDE_COLLAR_DIR)/clean.log 2>&1 \
	  || { tail -n 20 $(WIDE_COLLAR_DIR)/clean.log; exit 1; }
	grep -E '^shift with|checks passed' $(WIDE_COLLAR_DIR)/clean.log

# the mutant itself, scan_en left out of the macro chip enable, must fail the bench with the macro enabled
# during shift and the words written before it overwritten
wide-unit-collar-selftest: $(WIDE_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(WIDE_COLLAR_SELFTEST_DIR)
	mkdir -p $(WIDE_COLLAR_SELFTEST_DIR)
	sed "s/macro_ce = ~scan_en & (bist_sel/macro_ce = 1'b1 \& (bist_sel/" $(WIDE_SRC)/rtl/mbist_collar_wide.v \
	  > $(WIDE_COLLAR_SELFTEST_DIR)/mbist_collar_wide.v
	test $$(diff $(WIDE_SRC)/rtl/mbist_collar_wide.v $(WIDE_COLLAR_SELFTEST_DIR)/mbist_collar_wide.v | grep -c '^>') -eq 1 \
	  || { echo 'the collar copy does not differ in one line'; exit 1; }
	$(call wide_unit_files,$(WIDE_COLLAR_SELFTEST_DIR),tests/wide_collar_tb.sv,$(WIDE_COLLAR_SELFTEST_DIR)/mbist_collar_wide.v \
	  $(addprefix $(WIDE_SRC)/rtl/,$(filter-out mbist_collar_wide.v,$(WIDE_COLLAR_UNIT_RTL))) $(WIDE_MACRO_MODEL))
	if $(POPPY_UNIT) -f $(WIDE_COLLAR_SELFTEST_DIR)/files.f --top wide_collar_tb > $(WIDE_COLLAR_SELFTEST_DIR)/mutant.log 2>&1; then \
	  echo 'the bench passed a collar that enables the macro during shift'; exit 1; fi
	grep -m 1 'shift with functional requests: chip enable at 24 of 24 macro clock edges' $(WIDE_COLLAR_SELFTEST_DIR)/mutant.log
	grep -m 1 'functional word after shift: read 33 gave f*, expected 0123456789abcdef' $(WIDE_COLLAR_SELFTEST_DIR)/mutant.log
	grep 'checks passed' $(WIDE_COLLAR_SELFTEST_DIR)/mutant.log
