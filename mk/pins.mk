PIN_TABLE_DIR ?= build/pins
PIN_TABLE_LEF = $(HANDOFF_DIR)/orrville_hmb.lef
# the compact level names its own table, source, title and the abstract whose pin order it keeps
PIN_TABLE_DOC ?= doc/pins.rst
PIN_TABLE_FLAGS ?= --source build/handoff/orrville_hmb.lef
PIN_TABLE = python3 scripts/pin_table.py $(PIN_TABLE_FLAGS)

.PHONY: pin-table pin-table-check pin-table-selftest

pin-table: $(PIN_TABLE_LEF) scripts/pin_table.py
	mkdir -p $(PIN_TABLE_DIR)
	$(PIN_TABLE) $(PIN_TABLE_LEF) > $(PIN_TABLE_DIR)/pins.rst
	mv $(PIN_TABLE_DIR)/pins.rst $(PIN_TABLE_DOC)

# the committed table must follow the abstract
pin-table-check: $(PIN_TABLE_LEF) scripts/pin_table.py
	mkdir -p $(PIN_TABLE_DIR)
	$(PIN_TABLE) $(PIN_TABLE_LEF) > $(PIN_TABLE_DIR)/check.rst
	diff -u $(PIN_TABLE_DOC) $(PIN_TABLE_DIR)/check.rst > $(PIN_TABLE_DIR)/check.diff \
	  || { head -n 20 $(PIN_TABLE_DIR)/check.diff; echo '$(PIN_TABLE_DOC) differs from the abstract'; exit 1; }

# each case damages a copy of the abstract, and the table must fail on it with the message given
# with a reference order, two neighbouring north pins swapped by name must fail too. a level adds cases of its
# own in PIN_TABLE_LEVEL_CASES
PIN_TABLE_CASES = off_edge no_port no_macro $(if $(findstring --order-of,$(PIN_TABLE_FLAGS)),swapped) $(PIN_TABLE_LEVEL_CASES)
PIN_TABLE_CASE_LOGS = $(foreach case,$(PIN_TABLE_CASES),$(PIN_TABLE_DIR)/selftest/$(case).log)

$(PIN_TABLE_DIR)/selftest/off_edge.log: EDIT = /^  PIN lkup_req_valid$$/,/^  END lkup_req_valid$$/s/RECT .*/RECT  120 80 120.024 80.24 ;/
$(PIN_TABLE_DIR)/selftest/off_edge.log: EXPECTED = pin lkup_req_valid is on no edge of the outline
$(PIN_TABLE_DIR)/selftest/no_port.log: EDIT = /^  PIN bist_done$$/,/^  END bist_done$$/{/^    PORT$$/,/^    END$$/d}
$(PIN_TABLE_DIR)/selftest/no_port.log: EXPECTED = pin bist_done has no port shape
$(PIN_TABLE_DIR)/selftest/no_macro.log: EDIT = /^MACRO /,/^END orrville_hmb$$/d
$(PIN_TABLE_DIR)/selftest/no_macro.log: EXPECTED = no MACRO in the file
$(PIN_TABLE_DIR)/selftest/swapped.log: EDIT = s/ m_axi_awaddr\[0\]$$/ swapped/; s/ m_axi_awaddr\[1\]$$/ m_axi_awaddr[0]/; s/ swapped$$/ m_axi_awaddr[1]/
$(PIN_TABLE_DIR)/selftest/swapped.log: EXPECTED = pin 0 on the north edge (M5) is m_axi_awaddr[1], the reference has m_axi_awaddr[0]

.PHONY: pin-table-selftest-always
$(PIN_TABLE_CASE_LOGS): $(PIN_TABLE_DIR)/selftest/%.log: $(PIN_TABLE_LEF) scripts/pin_table.py pin-table-selftest-always
	mkdir -p $(PIN_TABLE_DIR)/selftest
	rm -f $@ $(PIN_TABLE_DIR)/selftest/$*.lef
	sed '$(EDIT)' $(PIN_TABLE_LEF) > $(PIN_TABLE_DIR)/selftest/$*.lef
	! cmp -s $(PIN_TABLE_LEF) $(PIN_TABLE_DIR)/selftest/$*.lef
	if $(PIN_TABLE) $(PIN_TABLE_DIR)/selftest/$*.lef > /dev/null 2> $@.run; then \
	  echo "the pin table passed the damaged copy $*"; exit 1; fi
	grep -F "$(EXPECTED)" $@.run
	mv $@.run $@
	rm $(PIN_TABLE_DIR)/selftest/$*.lef

pin-table-selftest: $(PIN_TABLE_CASE_LOGS)
